// Bit-exact reference model of one tone group's weights, step by step as in the arithmetic page
package prc_model_pkg;

    typedef struct packed {
        longint re;
        longint im;
    } prc_complex_t;

    // Indexed [user][antenna]
    typedef prc_complex_t prc_channel_t [4][8];

    // Indexed [user][tap - 1]
    typedef prc_complex_t prc_taps_t [4][3];

    // Indexed [row][column]
    typedef prc_complex_t prc_matrix_t [4][4];

    // Indexed [antenna][user]
    typedef prc_complex_t prc_weights_t [8][4];

    // Real values per pivot or per user, imaginary parts 0
    typedef prc_complex_t prc_vector_t [4];

    typedef struct {
        prc_matrix_t lower;
        prc_vector_t reciprocal;
    } prc_factor_t;

    // Rounding and saturation

    function automatic longint prc_round(input longint value, input int shift);
        return (value + (longint'(1) <<< (shift - 1))) >>> shift;
    endfunction

    function automatic longint prc_saturate(input longint value, input int width);
        longint high;
        longint low;
        high = (longint'(1) <<< (width - 1)) - 1;
        low = -(longint'(1) <<< (width - 1));
        if (value > high) begin
            return high;
        end
        if (value < low) begin
            return low;
        end
        return value;
    endfunction

    // Complex helpers

    function automatic prc_complex_t prc_make(input longint re, input longint im);
        prc_complex_t result;
        result.re = re;
        result.im = im;
        return result;
    endfunction

    function automatic prc_complex_t prc_multiply(input prc_complex_t a, input prc_complex_t b);
        return prc_make(a.re * b.re - a.im * b.im, a.re * b.im + a.im * b.re);
    endfunction

    function automatic prc_complex_t prc_scale(input prc_complex_t a, input longint factor);
        return prc_make(a.re * factor, a.im * factor);
    endfunction

    function automatic prc_complex_t prc_add(input prc_complex_t a, input prc_complex_t b);
        return prc_make(a.re + b.re, a.im + b.im);
    endfunction

    function automatic prc_complex_t prc_subtract(input prc_complex_t a, input prc_complex_t b);
        return prc_make(a.re - b.re, a.im - b.im);
    endfunction

    function automatic prc_complex_t prc_conjugate(input prc_complex_t a);
        return prc_make(a.re, -a.im);
    endfunction

    function automatic prc_complex_t prc_round_complex(input prc_complex_t a, input int shift);
        return prc_make(prc_round(a.re, shift), prc_round(a.im, shift));
    endfunction

    function automatic prc_complex_t prc_saturate_complex(input prc_complex_t a, input int width);
        return prc_make(prc_saturate(a.re, width), prc_saturate(a.im, width));
    endfunction

    function automatic prc_matrix_t prc_zero_matrix();
        prc_matrix_t matrix;
        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 4; j++) begin
                matrix[i][j] = prc_make(0, 0);
            end
        end
        return matrix;
    endfunction

    // Seed table: Y0[I] = round(512 / sqrt((I + 0.5) / 64)), halves up
    // Exact in integers: the largest y with (2y - 1)^2 (2I + 1) <= 2^27.
    function automatic longint prc_seed(input longint index);
        longint limit;
        longint root;
        limit = (longint'(1) <<< 27) / (2 * index + 1);
        root = 0;
        for (int bit_index = 13; bit_index >= 0; bit_index--) begin
            if ((root + (longint'(1) <<< bit_index)) * (root + (longint'(1) <<< bit_index)) <= limit) begin
                root = root + (longint'(1) <<< bit_index);
            end
        end
        return (root + 1) >>> 1;
    endfunction

    // C[I] = round(Y0[I]^3 / 2^11), halves up
    function automatic longint prc_seed_cube(input longint index);
        longint seed;
        seed = prc_seed(index);
        return (seed * seed * seed + 1024) >>> 11;
    endfunction

    // RSQRT: D at 2^-14 (1 to 2^17 - 1) to R at 2^-12
    function automatic longint prc_rsqrt(input longint d);
        int shift;
        longint x;
        longint index;
        longint y1;
        int k;
        assert (d >= 1 && d < (longint'(1) <<< 17))
        else $error("prc_rsqrt: input %0d outside 1 to 2^17 - 1", d);

        // normalize
        if (d >= (longint'(1) <<< 16)) begin
            shift = -2;
            x = d >>> 2;
        end
        else begin
            shift = 0;
            while (shift < 14 && (d <<< shift) < (longint'(1) <<< 14)) begin
                shift = shift + 2;
            end
            x = d <<< shift;
        end

        // seed
        index = x >>> 8;

        // Newton step
        y1 = 192 * prc_seed(index) - prc_round(x * prc_seed_cube(index), 15);

        // denormalize
        k = shift / 2 - 4;
        if (k >= 0) begin
            return prc_saturate(y1 <<< k, 18);
        end
        return prc_saturate(prc_round(y1, -k), 18);
    endfunction

    // Sounding beats and taps rows

    function automatic prc_channel_t prc_unpack_channel(input logic [1023:0] beats);
        prc_channel_t channel;
        for (int user = 0; user < 4; user++) begin
            for (int antenna = 0; antenna < 8; antenna++) begin
                channel[user][antenna].re = longint'($signed(beats[256 * user + 32 * antenna +: 16]));
                channel[user][antenna].im = longint'($signed(beats[256 * user + 32 * antenna + 16 +: 16]));
            end
        end
        return channel;
    endfunction

    function automatic prc_taps_t prc_unpack_taps(input logic [511:0] rows);
        prc_taps_t taps;
        int position;
        for (int user = 0; user < 4; user++) begin
            for (int tap = 0; tap < 3; tap++) begin
                position = 256 * (user / 2) + 32 * (3 * (user % 2) + tap);
                taps[user][tap].re = longint'($signed(rows[position +: 16]));
                taps[user][tap].im = longint'($signed(rows[position + 16 +: 16]));
            end
        end
        return taps;
    endfunction

    // Prediction: P at 2^-14
    function automatic prc_channel_t prc_predict(
        input logic [1023:0] h0,
        input logic [1023:0] h1,
        input logic [1023:0] h2,
        input logic [511:0] taps,
        input bit predict
    );
        prc_channel_t current;
        prc_channel_t previous;
        prc_channel_t oldest;
        prc_taps_t tap;
        prc_channel_t predicted;
        prc_complex_t sum;
        current = prc_unpack_channel(h0);

        // pass-through
        if (!predict) begin
            for (int user = 0; user < 4; user++) begin
                for (int antenna = 0; antenna < 8; antenna++) begin
                    predicted[user][antenna] = prc_round_complex(current[user][antenna], 1);
                end
            end
            return predicted;
        end

        // three-tap predictor
        previous = prc_unpack_channel(h1);
        oldest = prc_unpack_channel(h2);
        tap = prc_unpack_taps(taps);
        for (int user = 0; user < 4; user++) begin
            for (int antenna = 0; antenna < 8; antenna++) begin
                sum = prc_multiply(tap[user][0], current[user][antenna]);
                sum = prc_add(sum, prc_multiply(tap[user][1], previous[user][antenna]));
                sum = prc_add(sum, prc_multiply(tap[user][2], oldest[user][antenna]));
                predicted[user][antenna] = prc_saturate_complex(prc_round_complex(sum, 14), 16);
            end
        end
        return predicted;
    endfunction

    // Group normalization exponent
    // A group with a part outside [-2^13, 2^13) fits no exponent and keeps e = 0.
    function automatic int prc_group_exponent(input prc_channel_t predicted);
        longint high;
        longint low;
        int exponent;
        high = 0;
        low = 0;
        for (int user = 0; user < 4; user++) begin
            for (int antenna = 0; antenna < 8; antenna++) begin
                if (predicted[user][antenna].re > high) high = predicted[user][antenna].re;
                if (predicted[user][antenna].im > high) high = predicted[user][antenna].im;
                if (predicted[user][antenna].re < low) low = predicted[user][antenna].re;
                if (predicted[user][antenna].im < low) low = predicted[user][antenna].im;
            end
        end

        exponent = 0;
        for (int candidate = 0; candidate <= 13; candidate++) begin
            if ((high <<< candidate) < (longint'(1) <<< 13) && (low <<< candidate) >= -(longint'(1) <<< 13)) begin
                exponent = candidate;
            end
        end
        return exponent;
    endfunction

    // Group normalization: P' = P << e
    function automatic prc_channel_t prc_normalize(input prc_channel_t predicted, input int exponent);
        prc_channel_t normalized;
        for (int user = 0; user < 4; user++) begin
            for (int antenna = 0; antenna < 8; antenna++) begin
                normalized[user][antenna].re = predicted[user][antenna].re <<< exponent;
                normalized[user][antenna].im = predicted[user][antenna].im <<< exponent;
            end
        end
        return normalized;
    endfunction

    // Group normalization: A = min(alpha << 2e, 2^17 - 1)
    function automatic longint prc_loading(input logic [15:0] alpha, input int exponent);
        longint loading;
        loading = longint'(alpha) <<< (2 * exponent);
        if (loading > (longint'(1) <<< 17) - 1) begin
            loading = (longint'(1) <<< 17) - 1;
        end
        return loading;
    endfunction

    // Gram matrix and loading, lower triangle
    function automatic prc_matrix_t prc_gram(input prc_channel_t normalized, input longint loading);
        prc_matrix_t gram;
        prc_complex_t sum;
        gram = prc_zero_matrix();
        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j <= i; j++) begin
                sum = prc_make(0, 0);
                for (int antenna = 0; antenna < 8; antenna++) begin
                    sum = prc_add(sum, prc_multiply(normalized[i][antenna], prc_conjugate(normalized[j][antenna])));
                end
                if (i == j) begin
                    gram[i][i] = prc_make(prc_saturate(prc_round(sum.re, 14) + loading, 18), 0);
                end
                else begin
                    gram[i][j] = prc_saturate_complex(prc_round_complex(sum, 14), 18);
                end
            end
        end
        return gram;
    endfunction

    // Pivot D[j] at 2^-14, from the factor's columns left of j
    function automatic longint prc_pivot(input prc_matrix_t gram, input prc_matrix_t lower, input int j);
        longint sum;
        longint pivot;
        sum = gram[j][j].re <<< 16;
        for (int k = 0; k < j; k++) begin
            sum = sum - lower[j][k].re * lower[j][k].re;
            sum = sum - lower[j][k].im * lower[j][k].im;
        end
        pivot = prc_saturate(prc_round(sum, 16), 18);
        if (pivot < 1) begin
            pivot = 1;
        end
        return pivot;
    endfunction

    // Cholesky factor below the diagonal and the pivots' reciprocal square roots
    function automatic prc_factor_t prc_cholesky(input prc_matrix_t gram);
        prc_factor_t factor;
        prc_complex_t sum;
        prc_complex_t numerator;
        factor.lower = prc_zero_matrix();
        for (int j = 0; j < 4; j++) begin
            factor.reciprocal[j] = prc_make(prc_rsqrt(prc_pivot(gram, factor.lower, j)), 0);

            for (int i = j + 1; i < 4; i++) begin
                sum = prc_make(gram[i][j].re <<< 16, gram[i][j].im <<< 16);
                for (int k = 0; k < j; k++) begin
                    sum = prc_subtract(sum, prc_multiply(factor.lower[i][k], prc_conjugate(factor.lower[j][k])));
                end
                numerator = prc_saturate_complex(prc_round_complex(sum, 16), 18);
                factor.lower[i][j] = prc_saturate_complex(prc_round_complex(prc_scale(numerator, factor.reciprocal[j].re), 11), 18);
            end
        end
        return factor;
    endfunction

    // Inverse of the factor, lower triangle
    function automatic prc_matrix_t prc_factor_inverse(input prc_factor_t factor);
        prc_matrix_t inverse;
        prc_complex_t sum;
        prc_complex_t partial;
        inverse = prc_zero_matrix();
        for (int j = 0; j < 4; j++) begin
            inverse[j][j] = prc_make(factor.reciprocal[j].re, 0);
            for (int i = j + 1; i < 4; i++) begin
                sum = prc_make(0, 0);
                for (int k = j; k < i; k++) begin
                    sum = prc_add(sum, prc_multiply(factor.lower[i][k], inverse[k][j]));
                end
                partial = prc_saturate_complex(prc_round_complex(sum, 15), 18);

                // negated before rounding
                inverse[i][j] = prc_saturate_complex(prc_round_complex(prc_scale(partial, -factor.reciprocal[i].re), 12), 18);
            end
        end
        return inverse;
    endfunction

    // Inverse Gram matrix, both triangles
    function automatic prc_matrix_t prc_inverse_gram(input prc_matrix_t inverse);
        prc_matrix_t result;
        prc_complex_t sum;
        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j <= i; j++) begin
                sum = prc_make(0, 0);
                for (int k = i; k < 4; k++) begin
                    sum = prc_add(sum, prc_multiply(prc_conjugate(inverse[k][i]), inverse[k][j]));
                end
                result[i][j] = prc_saturate_complex(prc_round_complex(sum, 14), 18);
                result[j][i] = prc_conjugate(result[i][j]);
            end
        end
        return result;
    endfunction

    // Unnormalized weights
    function automatic prc_weights_t prc_weights(input prc_channel_t normalized, input prc_matrix_t inverse_gram);
        prc_weights_t weights;
        prc_complex_t sum;
        for (int antenna = 0; antenna < 8; antenna++) begin
            for (int user = 0; user < 4; user++) begin
                sum = prc_make(0, 0);
                for (int i = 0; i < 4; i++) begin
                    sum = prc_add(sum, prc_multiply(prc_conjugate(normalized[i][antenna]), inverse_gram[i][user]));
                end
                weights[antenna][user] = prc_saturate_complex(prc_round_complex(sum, 12), 18);
            end
        end
        return weights;
    endfunction

    // Column power Q at 2^-10
    function automatic prc_vector_t prc_column_power(input prc_weights_t weights);
        prc_vector_t power;
        longint sum;
        for (int user = 0; user < 4; user++) begin
            sum = 0;
            for (int antenna = 0; antenna < 8; antenna++) begin
                sum = sum + weights[antenna][user].re * weights[antenna][user].re;
                sum = sum + weights[antenna][user].im * weights[antenna][user].im;
            end
            power[user] = prc_make(prc_saturate(prc_round(sum, 14), 18), 0);
            if (power[user].re < 1) begin
                power[user].re = 1;
            end
        end
        return power;
    endfunction

    // Column normalization: S = RSQRT(Q) at 2^-14, Y at 2^-15
    function automatic prc_weights_t prc_normalize_columns(input prc_weights_t weights, input prc_vector_t power);
        prc_weights_t output_weights;
        longint column_scale;
        for (int user = 0; user < 4; user++) begin
            column_scale = prc_rsqrt(power[user].re);
            for (int antenna = 0; antenna < 8; antenna++) begin
                output_weights[antenna][user] = prc_saturate_complex(prc_round_complex(prc_scale(weights[antenna][user], column_scale), 11), 16);
            end
        end
        return output_weights;
    endfunction

    // Weight words: user u at [256u +: 256], antenna a at [32a +: 32]
    function automatic logic [1023:0] prc_pack_weights(input prc_weights_t output_weights);
        logic [1023:0] words;
        for (int user = 0; user < 4; user++) begin
            for (int antenna = 0; antenna < 8; antenna++) begin
                words[256 * user + 32 * antenna +: 16] = output_weights[antenna][user].re[15:0];
                words[256 * user + 32 * antenna + 16 +: 16] = output_weights[antenna][user].im[15:0];
            end
        end
        return words;
    endfunction

    // One tone group
    function automatic logic [1023:0] prc_group_weights(
        input logic [1023:0] h0,
        input logic [1023:0] h1,
        input logic [1023:0] h2,
        input logic [511:0] taps,
        input logic [15:0] alpha,
        input bit predict
    );
        prc_channel_t predicted;
        int exponent;
        prc_channel_t normalized;
        prc_matrix_t gram;
        prc_factor_t factor;
        prc_matrix_t inverse;
        prc_matrix_t inverse_gram;
        prc_weights_t weights;
        predicted = prc_predict(h0, h1, h2, taps, predict);

        exponent = prc_group_exponent(predicted);
        normalized = prc_normalize(predicted, exponent);

        gram = prc_gram(normalized, prc_loading(alpha, exponent));

        factor = prc_cholesky(gram);

        inverse = prc_factor_inverse(factor);

        inverse_gram = prc_inverse_gram(inverse);

        weights = prc_weights(normalized, inverse_gram);

        return prc_pack_weights(prc_normalize_columns(weights, prc_column_power(weights)));
    endfunction

endpackage
