Arithmetic
==========

This page defines the weights that a partition computes for one tone group, bit for bit. The
reference model (``model/prc_model_pkg.sv``) and the RTL both follow it, and the testbench compares
every weight word against the model. The order in which the hardware adds products is free, because
every sum below is exact until the named rounding step.

Notation
--------

All values are two's-complement integers with an implied scale. A complex value has an integer real
part and an integer imaginary part of the same width and scale, and every operation acts on both
parts alike unless the text says otherwise.

``RND(x, s)``
   Round half up with an arithmetic shift: ``floor((x + 2^(s-1)) / 2^s)`` for ``s >= 1``. For a
   complex ``x`` it is applied to each part.

``SATn(x)``
   Clamp to ``[-2^(n-1), 2^(n-1) - 1]``, each part separately.

``conj(x)``
   Negates the imaginary part.

Products are exact: an 18-bit by 18-bit complex product has 37-bit parts. Sums of products are
exact. No sum reaches 2^39 for any input, so 40-bit accumulators never overflow.

Formats
-------

.. list-table::
   :header-rows: 1

   * - quantity
     - bits per part
     - scale
     - range
   * - channel estimate ``H`` (input beat element)
     - 16
     - 2^-15
     - [-1, 1)
   * - predictor tap ``t``
     - 16
     - 2^-13
     - [-4, 4)
   * - regularization ``alpha`` (unsigned, real)
     - 16
     - 2^-14
     - [0, 4)
   * - predicted channel ``P`` (Ĥ)
     - 16
     - 2^-14
     - [-2, 2)
   * - normalized channel ``P'`` (``P`` times 2^e)
     - 16
     - 2^-14
     - [-0.5, 0.5), or ``P`` itself when e = 0
   * - Gram matrix ``G``
     - 18
     - 2^-14
     - [-8, 8)
   * - Cholesky factor ``L`` (below the diagonal)
     - 18
     - 2^-15
     - [-4, 4)
   * - pivot ``D``
     - 18, positive, real
     - 2^-14
     - [2^-14, 8)
   * - reciprocal square root ``R``, inverse ``M``
     - 18
     - 2^-12
     - [-32, 32)
   * - partial sum ``T`` of the inverse
     - 18
     - 2^-12
     - [-32, 32)
   * - inverse Gram matrix ``V``
     - 18
     - 2^-10
     - [-128, 128)
   * - unnormalized weight ``W``
     - 18
     - 2^-12
     - [-32, 32)
   * - column power ``Q``
     - 18, positive, real
     - 2^-10
     - [2^-10, 128)
   * - column scale ``S``
     - 18, real
     - 2^-14
     - [0, 8)
   * - output weight ``Y``
     - 16
     - 2^-15
     - [-1, 1)

Users are ``i, j, u`` in 0 to 3 and antennas ``a`` in 0 to 7. ``H0`` is the channel of the current
frame, ``H1`` and ``H2`` those of the two frames before. ``t1[u], t2[u], t3[u]`` are user u's taps.

Prediction
----------

When the predictor is on (``ctl_depth`` = 3)::

   P[u][a] = SAT16(RND(t1[u]*H0[u][a] + t2[u]*H1[u][a] + t3[u]*H2[u][a], 14))

Otherwise the channel passes through, ``P[u][a] = RND(H0[u][a], 1)``, and ``H1``, ``H2`` and the taps
are not used. Unwritten history rows may then hold anything.
The pass-through drops the input's least significant bit, since ``P`` has one more integer bit than
``H``.

Group normalization
-------------------

The group's predicted channel is scaled by a power of two so that its largest part fills the formats
that follow. The exponent ``e`` is the largest integer from 0 to 13 for which every part ``x`` of every
``P[u][a]`` satisfies ``-2^13 <= x * 2^e < 2^13``. A group with a part of 0.5 or more in magnitude fits
no exponent and takes ``e`` = 0. Then::

   P'[u][a] = P[u][a] << e
   A        = min(alpha << 2e, 2^17 - 1)

Scaling the channel by ``c`` and ``alpha`` by ``c^2`` scales the unnormalized weights by ``1/c``, which
the column normalization removes, so the output ``Y`` keeps its meaning. When an exponent fits, every
part is below 0.5 in magnitude and no Gram entry exceeds 4 before loading. All later steps use ``P'``
and ``A``.

Gram matrix and loading
-----------------------

For ``i > j``::

   G[i][j] = SAT18(RND(sum over a of P'[i][a] * conj(P'[j][a]), 14))

On the diagonal the imaginary part is 0 and::

   G[i][i] = SAT18(RND(sum over a of |P'[i][a]|^2, 14) + A)

Cholesky factor and reciprocal square roots
--------------------------------------------

For each pivot ``j`` from 0 to 3, with sums over ``k < j`` empty for ``j = 0``::

   D[j]    = max(SAT18(RND((G[j][j] << 16) - sum over k < j of |L[j][k]|^2, 16)), 1)
   R[j]    = RSQRT(D[j])

and then for each ``i > j``::

   N       = SAT18(RND((G[i][j] << 16) - sum over k < j of L[i][k] * conj(L[j][k]), 16))
   L[i][j] = SAT18(RND(N * R[j], 11))

``N * R[j]`` multiplies a complex value by a real one. The clamp of ``D`` at one LSB keeps a
rank-deficient channel with ``alpha`` = 0 finite: its reciprocal saturates instead.

RSQRT
~~~~~

``RSQRT(D)`` takes an integer ``1 <= D < 2^17`` (scale 2^-14) and returns ``R`` at scale 2^-12 from one
seed lookup and one Newton step.

1. Normalize. If ``D >= 2^16`` then ``s = -2`` and ``X = D >> 2`` (truncating). Otherwise ``s`` is the
   smallest even number ``>= 0`` with ``D << s >= 2^14``, and ``X = D << s``. Then
   ``2^14 <= X < 2^16``.
2. Seed. ``I = X >> 8`` (64 to 255). The table gives ``Y0[I] = round(512 / sqrt((I + 0.5) / 64))``
   (256 to 510, nine bits) and ``C[I] = round(Y0[I]^3 / 2^11)``. Halves round up. The table is fixed
   by this formula and lives in the RTL as constants.
3. Newton step. ``Y1 = 192 * Y0[I] - RND(X * C[I], 15)``. ``Y1`` is 1/sqrt(X * 2^-14) at scale 2^-16.
4. Denormalize. With ``k = s/2 - 4``: ``R = SAT18(Y1 << k)`` for ``k >= 0``, and
   ``R = SAT18(RND(Y1, -k))`` for ``k < 0``.

The product ``X * C[I]`` is computed on complex multiplier 0 with zero imaginary parts. A usable ``R``
must be available within 9 cycles of ``D`` being registered (6 in the planned pipeline, design review
R1), and it enters the operand registers of every multiplier in the next cycle.

Inverse of the factor
---------------------

``M`` is the inverse of the lower-triangular factor whose diagonal is ``1/R``. For each ``j``,
``M[j][j] = R[j]`` (imaginary part 0), and for ``i > j``::

   T       = SAT18(RND(sum over k from j to i-1 of L[i][k] * M[k][j], 15))
   M[i][j] = SAT18(RND(-(T * R[i]), 12))

Here ``L[i][k]`` for ``k < i`` is the factor below the diagonal. Note the negation before rounding.

Inverse Gram matrix
-------------------

For ``i >= j``::

   V[i][j] = SAT18(RND(sum over k from i to 3 of conj(M[k][i]) * M[k][j], 14))

and ``V[j][i] = conj(V[i][j])``. The diagonal's imaginary part comes out 0.

Weights
-------

For each antenna ``a`` and user ``u``::

   W[a][u] = SAT18(RND(sum over i of conj(P'[i][a]) * V[i][u], 12))

Column normalization
--------------------

For each user ``u``::

   Q[u]    = max(SAT18(RND(sum over a of |W[a][u]|^2, 14)), 1)
   S[u]    = RSQRT(Q[u])
   Y[a][u] = SAT16(RND(W[a][u] * S[u], 11))

``RSQRT`` is the same unit as for the pivots. ``Q`` has scale 2^-10 rather than 2^-14, so its true
reciprocal square root is a quarter of what ``RSQRT`` returns at scale 2^-12. ``S`` therefore stands at
scale 2^-14, and the final shift of 11 takes ``W * S`` from 2^-26 to 2^-15.

Operating range and accuracy
----------------------------

With ``alpha`` near the mean Gram diagonal the error of ``Y`` is below -50 dB of a unit-power column
for channel RMS levels from 2^-6 to 2^-2 of full scale and about -49 dB at 2^-1. With ``alpha`` = 0 an
ill-conditioned group can have a much larger error, so no bound is given there. Below 2^-6 the predicted
channel itself, rounded to 2^-14 before the normalization, keeps too few bits, and the error rises by
about 6 dB for each halving of the level (-38 dB at 2^-8). The fixed formats after ``G`` are sized for ``alpha`` up to about the mean Gram
diagonal. Outside that range intermediate values saturate, which is defined and matched by the model
but no longer tracks the double-precision result. The measured figures are in the specification's
accuracy section.

Rank-deficient channels with ``alpha`` = 0 end in these defined outcomes.

* A user whose channel is zero gets an all-zero weight column (``Q`` clamps at one LSB and ``W`` is 0).
  The other users are unaffected.
* Two users whose channels are equal, or differ by a factor of -1 or j, get columns that carry the
  remainder of a cancellation, at up to about unit power and occasionally zero. The other users are
  unaffected.
* Users whose channels differ by another factor usually saturate ``Q`` and then ``Y``, so such a column
  can carry up to 16 times unit power, and the other users' weights lose their accuracy.
