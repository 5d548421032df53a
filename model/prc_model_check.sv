// Reference model against a double-precision calculation of the same weights, and against hand values
module prc_model_check;

    import prc_model_pkg::*;

    localparam int GROUPS_PER_CLASS = 40;
    localparam int RANDOM_SEED = 20231;
    localparam real FULL_SCALE = 32768.0;

    // Bounds on the relative RMS error of Y in dB and on the error of one weight in LSB.
    // Rounding P to 2^-14 sets the error at low levels, 6 dB worse for every halving of the level,
    // and the bound follows it 6 dB above the measured figures. The floor of -46 dB is set by the
    // full-scale classes with loading (about -49 dB), whose groups find no normalization exponent.
    // One weight may be off by an eighth of full scale, against measured maxima below 600 LSB.
    localparam real RMS_BOUND_AT_LEVEL_8 = -32.0;
    localparam real RMS_BOUND_FLOOR = -46.0;
    localparam real MAX_ERROR_BOUND = 4096.0;

    // Column normalization rounds Q, which at Q = 16 allows 1/32 more than unit power
    localparam real UNIT_POWER_BOUND = 1.04;

    // SAT16 on both parts of eight antennas
    localparam real SATURATED_POWER_BOUND = 16.0;

    logic [1023:0] h0;
    logic [1023:0] h1;
    logic [1023:0] h2;
    logic [511:0] taps;
    logic [15:0] alpha;
    bit predict;
    logic [1023:0] result;

    real ideal_re [4][8];
    real ideal_im [4][8];
    real reference_re [8][4];
    real reference_im [8][4];
    real weight_re [8][4];
    real weight_im [8][4];

    real error_square_sum;
    real error_max;
    int error_count;
    int failures;

    // Random numbers

    function automatic real uniform();
        return ($urandom() + 0.5) / 4294967296.0;
    endfunction

    function automatic real gaussian();
        return $sqrt(-2.0 * $ln(uniform())) * $cos(6.283185307179586 * uniform());
    endfunction

    function automatic logic [15:0] quantize(input real value, input int fraction_bits);
        real scaled;
        scaled = value * (2.0 ** fraction_bits);
        if (scaled >= 32767.0) begin
            return 16'sd32767;
        end
        if (scaled <= -32768.0) begin
            return 16'sh8000;
        end
        return 16'($rtoi(scaled + (scaled < 0.0 ? -0.5 : 0.5)));
    endfunction

    function automatic real part(input logic [1023:0] words, input int position);
        return real'($signed(words[position +: 16]));
    endfunction

    // Groups

    // Random channel of the given RMS in P, with taps uniform in [-1, 1) per part when predicting
    task automatic make_random_group(input real level, input bit with_prediction);
        real gain;
        real tap_re [3];
        real tap_im [3];
        int position;
        predict = with_prediction;
        taps = '0;
        for (int user = 0; user < 4; user++) begin
            gain = 1.0;
            if (with_prediction) begin
                gain = 0.0;
                for (int tap = 0; tap < 3; tap++) begin
                    position = 256 * (user / 2) + 32 * (3 * (user % 2) + tap);
                    taps[position +: 16] = quantize(2.0 * uniform() - 1.0, 13);
                    taps[position + 16 +: 16] = quantize(2.0 * uniform() - 1.0, 13);
                    tap_re[tap] = real'($signed(taps[position +: 16])) / 8192.0;
                    tap_im[tap] = real'($signed(taps[position + 16 +: 16])) / 8192.0;
                    gain = gain + tap_re[tap] * tap_re[tap] + tap_im[tap] * tap_im[tap];
                end
                gain = $sqrt(gain);
            end
            for (int antenna = 0; antenna < 8; antenna++) begin
                position = 256 * user + 32 * antenna;
                h0[position +: 16] = quantize(gaussian() * level / gain / $sqrt(2.0), 15);
                h0[position + 16 +: 16] = quantize(gaussian() * level / gain / $sqrt(2.0), 15);
                h1[position +: 16] = quantize(gaussian() * level / gain / $sqrt(2.0), 15);
                h1[position + 16 +: 16] = quantize(gaussian() * level / gain / $sqrt(2.0), 15);
                h2[position +: 16] = quantize(gaussian() * level / gain / $sqrt(2.0), 15);
                h2[position + 16 +: 16] = quantize(gaussian() * level / gain / $sqrt(2.0), 15);
                ideal_re[user][antenna] = part(h0, position) / FULL_SCALE;
                ideal_im[user][antenna] = part(h0, position + 16) / FULL_SCALE;
                if (with_prediction) begin
                    ideal_re[user][antenna] = 0.0;
                    ideal_im[user][antenna] = 0.0;
                    add_tap_product(user, antenna, tap_re[0], tap_im[0], h0);
                    add_tap_product(user, antenna, tap_re[1], tap_im[1], h1);
                    add_tap_product(user, antenna, tap_re[2], tap_im[2], h2);
                end
            end
        end
    endtask

    task automatic add_tap_product(input int user, input int antenna, input real tap_re, input real tap_im, input logic [1023:0] beats);
        real channel_re;
        real channel_im;
        channel_re = part(beats, 256 * user + 32 * antenna) / FULL_SCALE;
        channel_im = part(beats, 256 * user + 32 * antenna + 16) / FULL_SCALE;
        ideal_re[user][antenna] += tap_re * channel_re - tap_im * channel_im;
        ideal_im[user][antenna] += tap_re * channel_im + tap_im * channel_re;
    endtask

    // User target of H0 becomes zero (factor 0), a copy (1) or half (2) of user source.
    // For half, the source's parts are first made multiples of 4, so that the pass-through keeps
    // the two users exactly proportional.
    task automatic make_dependent_user(input int source, input int target, input int factor);
        int position;
        for (int antenna = 0; antenna < 8; antenna++) begin
            for (int half = 0; half < 2; half++) begin
                position = 32 * antenna + 16 * half;
                if (factor == 2) begin
                    h0[256 * source + position +: 2] = 2'b00;
                end
                h0[256 * target + position +: 16] = (factor == 0) ? 16'd0 : 16'($signed(h0[256 * source + position +: 16]) >>> (factor - 1));
            end
            ideal_re[source][antenna] = part(h0, 256 * source + 32 * antenna) / FULL_SCALE;
            ideal_im[source][antenna] = part(h0, 256 * source + 32 * antenna + 16) / FULL_SCALE;
            ideal_re[target][antenna] = part(h0, 256 * target + 32 * antenna) / FULL_SCALE;
            ideal_im[target][antenna] = part(h0, 256 * target + 32 * antenna + 16) / FULL_SCALE;
        end
    endtask

    // Double-precision reference

    // W = P^H (P P^H + alpha I)^-1 over the active users by Gauss-Jordan, columns at unit power
    task automatic compute_reference(input real loading, input bit [3:0] active);
        real matrix_re [4][8];
        real matrix_im [4][8];
        real pivot_re;
        real pivot_im;
        real pivot_magnitude;
        real factor_re;
        real factor_im;
        real swap;
        real norm;
        int best;

        // Gram matrix beside the identity
        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 8; j++) begin
                matrix_re[i][j] = 0.0;
                matrix_im[i][j] = 0.0;
            end
            matrix_re[i][4 + i] = 1.0;
            for (int j = 0; j < 4; j++) begin
                if (active[i] && active[j]) begin
                    for (int antenna = 0; antenna < 8; antenna++) begin
                        matrix_re[i][j] += ideal_re[i][antenna] * ideal_re[j][antenna] + ideal_im[i][antenna] * ideal_im[j][antenna];
                        matrix_im[i][j] += ideal_im[i][antenna] * ideal_re[j][antenna] - ideal_re[i][antenna] * ideal_im[j][antenna];
                    end
                end
            end
            matrix_re[i][i] += active[i] ? loading : 1.0;
        end

        // elimination with partial pivoting
        for (int column = 0; column < 4; column++) begin
            best = column;
            for (int row = column + 1; row < 4; row++) begin
                if (matrix_re[row][column] ** 2 + matrix_im[row][column] ** 2 > matrix_re[best][column] ** 2 + matrix_im[best][column] ** 2) begin
                    best = row;
                end
            end
            for (int j = 0; j < 8; j++) begin
                swap = matrix_re[column][j];
                matrix_re[column][j] = matrix_re[best][j];
                matrix_re[best][j] = swap;
                swap = matrix_im[column][j];
                matrix_im[column][j] = matrix_im[best][j];
                matrix_im[best][j] = swap;
            end
            pivot_magnitude = matrix_re[column][column] ** 2 + matrix_im[column][column] ** 2;
            pivot_re = matrix_re[column][column] / pivot_magnitude;
            pivot_im = -matrix_im[column][column] / pivot_magnitude;
            for (int j = 0; j < 8; j++) begin
                factor_re = matrix_re[column][j] * pivot_re - matrix_im[column][j] * pivot_im;
                factor_im = matrix_re[column][j] * pivot_im + matrix_im[column][j] * pivot_re;
                matrix_re[column][j] = factor_re;
                matrix_im[column][j] = factor_im;
            end
            for (int row = 0; row < 4; row++) begin
                if (row != column) begin
                    factor_re = matrix_re[row][column];
                    factor_im = matrix_im[row][column];
                    for (int j = 0; j < 8; j++) begin
                        matrix_re[row][j] -= factor_re * matrix_re[column][j] - factor_im * matrix_im[column][j];
                        matrix_im[row][j] -= factor_re * matrix_im[column][j] + factor_im * matrix_re[column][j];
                    end
                end
            end
        end

        // weights and column power
        for (int user = 0; user < 4; user++) begin
            norm = 0.0;
            for (int antenna = 0; antenna < 8; antenna++) begin
                reference_re[antenna][user] = 0.0;
                reference_im[antenna][user] = 0.0;
                for (int i = 0; i < 4; i++) begin
                    if (active[i]) begin
                        reference_re[antenna][user] += ideal_re[i][antenna] * matrix_re[i][4 + user] + ideal_im[i][antenna] * matrix_im[i][4 + user];
                        reference_im[antenna][user] += ideal_re[i][antenna] * matrix_im[i][4 + user] - ideal_im[i][antenna] * matrix_re[i][4 + user];
                    end
                end
                norm += reference_re[antenna][user] ** 2 + reference_im[antenna][user] ** 2;
            end
            for (int antenna = 0; antenna < 8; antenna++) begin
                reference_re[antenna][user] = active[user] ? reference_re[antenna][user] / $sqrt(norm) : 0.0;
                reference_im[antenna][user] = active[user] ? reference_im[antenna][user] / $sqrt(norm) : 0.0;
            end
        end
    endtask

    // Model and statistics

    task automatic run_model();
        result = prc_group_weights(h0, h1, h2, taps, alpha, predict);
        if ($isunknown(result)) begin
            $display("FAIL unknown bits in the weights of h0 = %h", h0);
            failures++;
        end
        for (int user = 0; user < 4; user++) begin
            for (int antenna = 0; antenna < 8; antenna++) begin
                weight_re[antenna][user] = part(result, 256 * user + 32 * antenna) / FULL_SCALE;
                weight_im[antenna][user] = part(result, 256 * user + 32 * antenna + 16) / FULL_SCALE;
            end
        end
    endtask

    // Pass-through must not read H1, H2 or the taps
    task automatic check_pass_through_inputs();
        logic [1023:0] unknown_result;
        logic [1023:0] random_result;
        if (!predict) begin
            unknown_result = prc_group_weights(h0, 'x, 'x, 'x, alpha, 1'b0);
            random_result = prc_group_weights(h0, {32{$urandom()}}, {32{$urandom()}}, {16{$urandom()}}, alpha, 1'b0);
            if (unknown_result !== result || random_result !== result) begin
                $display("FAIL pass-through weights depend on H1, H2 or the taps");
                failures++;
            end
        end
    endtask

    task automatic clear_statistics();
        error_square_sum = 0.0;
        error_max = 0.0;
        error_count = 0;
    endtask

    task automatic add_errors(input bit [3:0] users);
        real error;
        for (int user = 0; user < 4; user++) begin
            if (users[user]) begin
                for (int antenna = 0; antenna < 8; antenna++) begin
                    error = ((weight_re[antenna][user] - reference_re[antenna][user]) ** 2 + (weight_im[antenna][user] - reference_im[antenna][user]) ** 2) * FULL_SCALE * FULL_SCALE;
                    error_square_sum += error;
                    error_count++;
                    if ($sqrt(error) > error_max) begin
                        error_max = $sqrt(error);
                    end
                end
            end
        end
    endtask

    function automatic real column_power(input int user);
        real power;
        power = 0.0;
        for (int antenna = 0; antenna < 8; antenna++) begin
            power += weight_re[antenna][user] ** 2 + weight_im[antenna][user] ** 2;
        end
        return power;
    endfunction

    function automatic string padded(input string text, input int width);
        string line;
        line = text;
        while (line.len() < width) begin
            line = {line, " "};
        end
        return line;
    endfunction

    // Element RMS of a unit-power column is 8^-1/2
    task automatic report_class(input string name, input real rms_bound);
        real rms;
        real relative;
        string verdict;
        rms = $sqrt(error_square_sum / (error_count > 0 ? error_count : 1));
        relative = 20.0 * $log10(rms / FULL_SCALE * $sqrt(8.0));
        verdict = "pass";

        // Written so that an empty class or a NaN fails
        if (error_count == 0 || !(relative <= rms_bound) || !(error_max <= MAX_ERROR_BOUND)) begin
            verdict = "FAIL";
            failures++;
        end
        $display("%s %8.1f %8.1f %7.1f %7.1f  %s", padded(name, 34), rms, error_max, relative, rms_bound, verdict);
    endtask

    // Hand values

    task automatic expect_value(input string name, input longint got, input longint expected);
        if (got != expected) begin
            $display("FAIL %s = %0d, expected %0d", name, got, expected);
            failures++;
        end
    endtask

    function automatic logic [1023:0] with_element(input logic [1023:0] words, input int user, input int antenna, input logic [15:0] re, input logic [15:0] im);
        logic [1023:0] updated;
        updated = words;
        updated[256 * user + 32 * antenna +: 16] = re;
        updated[256 * user + 32 * antenna + 16 +: 16] = im;
        return updated;
    endfunction

    task automatic check_hand_channel(input string name, input logic [15:0] loading, input logic [1023:0] expected);
        result = prc_group_weights(h0, 'x, 'x, 'x, loading, 1'b0);
        if (result !== expected) begin
            $display("FAIL %s\n  got      %h\n  expected %h", name, result, expected);
            failures++;
        end
    endtask

    task automatic check_hand_values();
        prc_channel_t predicted;
        prc_channel_t normalized;
        prc_matrix_t gram;
        logic [1023:0] expected;
        logic [511:0] hand_taps;
        real exact;
        real rsqrt_error;
        real rsqrt_error_max;

        // rounding, half up
        expect_value("RND(5, 1)", prc_round(5, 1), 3);
        expect_value("RND(-5, 1)", prc_round(-5, 1), -2);
        expect_value("RND(-6, 2)", prc_round(-6, 2), -1);
        expect_value("RND(6, 2)", prc_round(6, 2), 2);

        // reciprocal square root
        expect_value("RSQRT(4096)", prc_rsqrt(4096), 8192);
        expect_value("RSQRT(16384)", prc_rsqrt(16384), 4096);
        expect_value("RSQRT(1)", prc_rsqrt(1), 131071);
        expect_value("RSQRT(131071)", prc_rsqrt(131071), 1448);

        // Every input against 1/sqrt. The seed table and one Newton step leave at most 2.58 LSB.
        rsqrt_error_max = 0.0;
        for (longint d = 1; d < 131072; d++) begin
            exact = 524288.0 / $sqrt(real'(d));
            rsqrt_error = real'(prc_rsqrt(d)) - exact;
            if (rsqrt_error < 0.0) begin
                rsqrt_error = -rsqrt_error;
            end
            if (exact < 131071.0 && rsqrt_error > rsqrt_error_max) begin
                rsqrt_error_max = rsqrt_error;
            end
        end
        if (rsqrt_error_max > 2.6) begin
            $display("FAIL RSQRT is %f LSB from 1/sqrt", rsqrt_error_max);
            failures++;
        end

        // seed table against its real-valued formula
        for (int index = 64; index < 256; index++) begin
            expect_value($sformatf("Y0[%0d]", index), prc_seed(longint'(index)), longint'($floor(512.0 / $sqrt((index + 0.5) / 64.0) + 0.5)));
            expect_value($sformatf("C[%0d]", index), prc_seed_cube(longint'(index)), longint'($floor($pow($floor(512.0 / $sqrt((index + 0.5) / 64.0) + 0.5), 3.0) / 2048.0 + 0.5)));
        end
        expect_value("Y0[64]", prc_seed(64), 510);
        expect_value("Y0[255]", prc_seed(255), 256);
        expect_value("C[64]", prc_seed_cube(64), 64771);

        // pass-through of odd values
        predicted = prc_predict(with_element('0, 3, 5, 16'sd3, -16'sd3), 'x, 'x, 'x, 1'b0);
        expect_value("pass-through of 3", predicted[3][5].re, 2);
        expect_value("pass-through of -3", predicted[3][5].im, -1);

        // prediction: (2 (0.25 + 0.125j) - 0.125 + 0.5j (0.0625)) at user 1, antenna 6
        hand_taps = '0;
        hand_taps[32 * 3 +: 32] = {16'sd0, 16'sd16384};
        hand_taps[32 * 4 +: 32] = {16'sd0, -16'sd8192};
        hand_taps[32 * 5 +: 32] = {16'sd4096, 16'sd0};
        predicted = prc_predict(with_element('0, 1, 6, 16'sd8192, 16'sd4096), with_element('0, 1, 6, 16'sd4096, 16'sd0), with_element('0, 1, 6, 16'sd2048, 16'sd0), hand_taps, 1'b1);
        expect_value("P[1][6].re", predicted[1][6].re, 6144);
        expect_value("P[1][6].im", predicted[1][6].im, 4608);
        expect_value("P[0][6].re", predicted[0][6].re, 0);
        expect_value("P[1][5].im", predicted[1][5].im, 0);
        expect_value("P[3][6].re", predicted[3][6].re, 0);

        // prediction saturates: tap 1 of user 2 at 4 - 2^-13
        hand_taps = '0;
        hand_taps[256 + 0 +: 32] = {16'sd0, 16'sd32767};
        h0 = '0;
        h0 = with_element(h0, 2, 0, 16'sd32767, 16'sd0);
        h0 = with_element(h0, 2, 1, 16'sd0, 16'sd32767);
        h0 = with_element(h0, 2, 2, 16'sh8000, 16'sd0);
        predicted = prc_predict(h0, '0, '0, hand_taps, 1'b1);
        expect_value("P[2][0].re", predicted[2][0].re, 32767);
        expect_value("P[2][1].im", predicted[2][1].im, 32767);
        expect_value("P[2][2].re", predicted[2][2].re, -32768);

        // normalization exponent
        expect_value("e for a part of 4095", longint'(prc_group_exponent(prc_predict(with_element('0, 2, 3, 16'sd8190, 16'sd0), 'x, 'x, 'x, 1'b0))), 1);
        expect_value("e for a part of 4096", longint'(prc_group_exponent(prc_predict(with_element('0, 2, 3, 16'sd0, 16'sd8192), 'x, 'x, 'x, 1'b0))), 0);
        expect_value("e for a part of -4096", longint'(prc_group_exponent(prc_predict(with_element('0, 0, 7, -16'sd8192, 16'sd0), 'x, 'x, 'x, 1'b0))), 1);
        expect_value("e for a part of 1", longint'(prc_group_exponent(prc_predict(with_element('0, 3, 0, 16'sd1, 16'sd2), 'x, 'x, 'x, 1'b0))), 12);
        expect_value("e for a part of -1", longint'(prc_group_exponent(prc_predict(with_element('0, 3, 0, -16'sd2, 16'sd0), 'x, 'x, 'x, 1'b0))), 13);

        // loading and its saturation in G: a part of 8 takes e = 9
        expect_value("A for alpha 3, e 2", prc_loading(16'd3, 2), 48);
        expect_value("A for alpha 65535, e 9", prc_loading(16'd65535, 9), 131071);
        normalized = prc_normalize(prc_predict(with_element('0, 0, 0, 16'sd16, 16'sd0), 'x, 'x, 'x, 1'b0), 9);
        gram = prc_gram(normalized, prc_loading(16'd65535, 9));
        expect_value("loaded G[0][0]", gram[0][0].re, 131071);

        // Users 0 and 1 share antenna 0, users 2 and 3 stand alone, all at 0.25 in magnitude.
        // G = 1/16 [[1, 1], [1, 2]] for users 0 and 1, so W = [[4, 0], [-4, 4]] on antennas 0 and 1
        // and Y = 2^-1/2 [1, -1] and [0, 1]. User 2 (0.25j at antenna 7) gets -j and user 3
        // (-0.25 at antenna 4) gets -1.
        h0 = '0;
        h0 = with_element(h0, 0, 0, 16'sd8192, 16'sd0);
        h0 = with_element(h0, 1, 0, 16'sd8192, 16'sd0);
        h0 = with_element(h0, 1, 1, 16'sd8192, 16'sd0);
        h0 = with_element(h0, 2, 7, 16'sd0, 16'sd8192);
        h0 = with_element(h0, 3, 4, -16'sd8192, 16'sd0);
        expected = '0;
        expected = with_element(expected, 0, 0, 16'sd23168, 16'sd0);
        expected = with_element(expected, 0, 1, -16'sd23168, 16'sd0);
        expected = with_element(expected, 1, 1, 16'sd32767, 16'sd0);
        expected = with_element(expected, 2, 7, 16'sd0, 16'sh8000);
        expected = with_element(expected, 3, 4, 16'sh8000, 16'sd0);
        check_hand_channel("hand channel", 16'd0, expected);

        // Identical users 0 and 1 (0.25 at antenna 0), users 2 and 3 zero. Pivot 1 clamps and V
        // saturates at 128 - 2^-10 and -128, so W cancels to -2^-12, which the saturated S = 8 turns
        // into Y = -2^-9 in both columns.
        h0 = '0;
        h0 = with_element(h0, 0, 0, 16'sd8192, 16'sd0);
        h0 = with_element(h0, 1, 0, 16'sd8192, 16'sd0);
        expected = '0;
        expected = with_element(expected, 0, 0, -16'sd64, 16'sd0);
        expected = with_element(expected, 1, 0, -16'sd64, 16'sd0);
        check_hand_channel("identical users", 16'd0, expected);

        // User 1 a quarter of user 0 (0.25 at antennas 0 and 1), users 2 and 3 zero. Pivot 1
        // clamps, so M[1][0] = -8, V = [[72, -128], [-128, 128]] with both off-diagonal saturated,
        // and W is 10 and -24 on both antennas. Both Q saturate, S = 0.0884, and Y = 0.884 and -1.
        h0 = '0;
        h0 = with_element(h0, 0, 0, 16'sd8192, 16'sd0);
        h0 = with_element(h0, 0, 1, 16'sd8192, 16'sd0);
        h0 = with_element(h0, 1, 0, 16'sd2048, 16'sd0);
        h0 = with_element(h0, 1, 1, 16'sd2048, 16'sd0);
        expected = '0;
        expected = with_element(expected, 0, 0, 16'sd28960, 16'sd0);
        expected = with_element(expected, 0, 1, 16'sd28960, 16'sd0);
        expected = with_element(expected, 1, 0, 16'sh8000, 16'sd0);
        expected = with_element(expected, 1, 1, 16'sh8000, 16'sd0);
        check_hand_channel("proportional users", 16'd0, expected);

        // Users 0, 1 and 3 on antenna 0 only (1 and 3 identical), user 2 on antennas 0 and 1.
        // Pivots 1 and 3 clamp, and T = 1.33 saturates M[1][0] and M[3][0] at -32, which sets
        // user 2's weights. Worked through the page step by step, not by hand.
        h0 = '0;
        h0 = with_element(h0, 0, 0, 16'sd6000, 16'sd0);
        h0 = with_element(h0, 1, 0, 16'sd8000, 16'sd0);
        h0 = with_element(h0, 2, 0, -16'sd5000, 16'sd0);
        h0 = with_element(h0, 2, 1, -16'sd5000, 16'sd0);
        h0 = with_element(h0, 3, 0, 16'sd8000, 16'sd0);
        expected = '0;
        expected = with_element(expected, 0, 0, 16'sh8000, 16'sd0);
        expected = with_element(expected, 0, 1, -16'sd9164, 16'sd0);
        expected = with_element(expected, 1, 0, 16'sd32767, 16'sd0);
        expected = with_element(expected, 1, 1, 16'sd676, 16'sd0);
        expected = with_element(expected, 2, 0, -16'sd2183, 16'sd0);
        expected = with_element(expected, 2, 1, -16'sd32698, 16'sd0);
        expected = with_element(expected, 3, 0, 16'sd32767, 16'sd0);
        expected = with_element(expected, 3, 1, 16'sd663, 16'sd0);
        check_hand_channel("saturated inverse factor", 16'd0, expected);

        // A full-scale group that finds no normalization exponent, with users 0 and 2 on antenna 0
        // only. Pivot 2 clamps, and T saturates in row 3 of the inverse factor. Worked through the
        // page step by step, not by hand.
        h0 = '0;
        h0 = with_element(h0, 0, 0, 16'sd3000, 16'sd0);
        h0 = with_element(h0, 1, 0, 16'sh8000, 16'sd6000);
        h0 = with_element(h0, 1, 1, 16'sd3000, 16'sd0);
        h0 = with_element(h0, 2, 0, 16'sd7000, 16'sd0);
        h0 = with_element(h0, 3, 0, 16'sh8000, 16'sd0);
        h0 = with_element(h0, 3, 1, -16'sd16000, 16'sd0);
        h0 = with_element(h0, 3, 2, -16'sd16000, 16'sd32767);
        expected = '0;
        expected = with_element(expected, 0, 0, 16'sh8000, 16'sd32767);
        expected = with_element(expected, 1, 0, 16'sh8000, 16'sh8000);
        expected = with_element(expected, 2, 0, 16'sd32767, -16'sd32717);
        expected = with_element(expected, 3, 0, -16'sd32305, 16'sd144);
        expected = with_element(expected, 0, 1, -16'sd7529, -16'sd12593);
        expected = with_element(expected, 1, 1, 16'sd23402, -16'sd152);
        expected = with_element(expected, 2, 1, -16'sd12850, 16'sd3188);
        expected = with_element(expected, 3, 1, 16'sd1235, -16'sd51);
        expected = with_element(expected, 0, 2, 16'sh8000, 16'sh8000);
        expected = with_element(expected, 1, 2, -16'sd10224, -16'sd21728);
        expected = with_element(expected, 2, 2, 16'sd4241, 16'sd5323);
        expected = with_element(expected, 3, 2, -16'sd2353, -16'sd4818);
        check_hand_channel("saturated partial sum", 16'd0, expected);

        // Two groups of full-scale noise with a dependent pair of users, far outside the operating
        // range. G saturates and is no longer positive definite, so N saturates in the first group
        // and L in the second. Worked through the page step by step, not by hand.
        h0 = 1024'h13b680007fffbe5c7ef9800080007fff7fff80007fff7fff7fff80007fff7fff122f7fffb2277fff2c071d908000800080007ffff1d8800080007fff800080007fffedd17fff4dd91d90d3f980007fff7fff7fff80000e287fff7fff80007fff1d014e96000000000000000080007fff000000007fff296580007fff00000000;
        expected = 1024'h7fff80007fff800080008000800080007fff80008000800080008000800080007fff80007fff80007fff800080007fff7fff800080008000800080008000800080007fff80007fff80007fff80007fff80007fff7fff7fff80007fff7fff7fff80007fff7fff7ffff4867fff7fff800000007fff7fff7fff7fff7fff7fff0000;
        check_hand_channel("saturated numerator", 16'd0, expected);
        h0 = 1024'h000000006c9d80007ffffebd800080007fff87ac80007e9380007fff8000d60e3fff3e3c1b59d638000000003fffc00000000000c6513fff3fff12393fffc0007fff06257bfd7fff7fff7fff80007fff7fff7fff0000000080007e777fff7fff7fff7c7936b3ac71000000007fff8000000000008ca37fff7fff24727fff8000;
        expected = 1024'h7fff8000800080008000800080000003800080007fff376480007fff7fff80007fff8000800080008000800080008000800080007fff80007fff7fff7fff80008000800080007ffff1c87fff80007fff80007fff800080007fff80008000800080007fff7fff7fff7fff7fff7fff7fff7fff7fff80007fff8000800080007fff;
        check_hand_channel("saturated factor", 16'd0, expected);
    endtask

    // Classes

    task automatic run_random_class(input int level_exponent, input bit with_prediction, input bit loaded);
        real level;
        real rms_bound;
        string channel_name;
        string alpha_name;
        level = 2.0 ** level_exponent;
        alpha = loaded ? 16'($rtoi(8.0 * level * level * 16384.0 + 0.5)) : 16'd0;
        clear_statistics();
        for (int group = 0; group < GROUPS_PER_CLASS; group++) begin
            make_random_group(level, with_prediction);
            run_model();
            check_pass_through_inputs();
            compute_reference(alpha / 16384.0, 4'b1111);
            add_errors(4'b1111);
        end
        rms_bound = RMS_BOUND_AT_LEVEL_8 - 6.0 * (level_exponent + 8);
        if (rms_bound < RMS_BOUND_FLOOR) begin
            rms_bound = RMS_BOUND_FLOOR;
        end
        channel_name = "passed";
        if (with_prediction) begin
            channel_name = "predicted";
        end
        alpha_name = "0";
        if (loaded) begin
            alpha_name = "diag";
        end
        report_class($sformatf("2^%0d %s alpha %s", level_exponent, padded(channel_name, 9), alpha_name), rms_bound);
    endtask

    // Rank-deficient channels with alpha = 0, at levels 2^-5 to 2^-2
    task automatic run_rank_class(input int kind);
        int target;
        int source;
        int zero_columns;
        real pair_power_max;
        prc_channel_t predicted;
        prc_channel_t normalized;
        prc_weights_t weights;
        prc_vector_t power;
        int saturated_powers;
        alpha = 16'd0;
        zero_columns = 0;
        pair_power_max = 0.0;
        saturated_powers = 0;
        clear_statistics();
        for (int group = 0; group < GROUPS_PER_CLASS; group++) begin
            make_random_group(2.0 ** (-5 + group % 4), 1'b0);
            target = $urandom_range(3);
            source = (target + 1 + $urandom_range(2)) % 4;
            make_dependent_user(source, target, kind);
            run_model();
            compute_reference(0.0, 4'b1111 & ~(4'b0001 << target));

            // zero user: its column is zero and the others are the three-user solution
            if (kind == 0) begin
                if (column_power(target) != 0.0) begin
                    $display("FAIL zero user %0d has a column of power %f", target, column_power(target));
                    failures++;
                end
                add_errors(4'b1111 & ~(4'b0001 << target));
            end

            // identical users: the pair's columns at most unit power, the others unaffected
            if (kind == 1) begin
                for (int user = 0; user < 4; user++) begin
                    if ((user == target || user == source) && column_power(user) == 0.0) begin
                        zero_columns++;
                    end
                    if ((user == target || user == source) && column_power(user) > pair_power_max) begin
                        pair_power_max = column_power(user);
                    end
                end
                add_errors(4'b1111 & ~(4'b0001 << target) & ~(4'b0001 << source));
            end

            // proportional users: both column powers Q saturate, Y at most 16 times unit power
            if (kind == 2) begin
                predicted = prc_predict(h0, 'x, 'x, 'x, 1'b0);
                normalized = prc_normalize(predicted, prc_group_exponent(predicted));
                weights = prc_weights(normalized, prc_inverse_gram(prc_factor_inverse(prc_cholesky(prc_gram(normalized, 0)))));
                power = prc_column_power(weights);
                if (power[target].re == 131071 && power[source].re == 131071) begin
                    saturated_powers++;
                end
                if (column_power(target) > pair_power_max) begin
                    pair_power_max = column_power(target);
                end
                if (column_power(source) > pair_power_max) begin
                    pair_power_max = column_power(source);
                end
                add_errors(4'b1111 & ~(4'b0001 << target) & ~(4'b0001 << source));
            end
        end
        if (kind == 0) begin
            report_class("zero user, other users", RMS_BOUND_FLOOR);
        end
        if (kind == 1) begin
            report_class("identical users, other users", RMS_BOUND_FLOOR);
            $display("  pair columns: %0d of %0d zero, largest power %5.3f (bound %4.2f)", zero_columns, 2 * GROUPS_PER_CLASS, pair_power_max, UNIT_POWER_BOUND);
            if (pair_power_max > UNIT_POWER_BOUND) begin
                $display("FAIL identical users above unit power");
                failures++;
            end
        end
        if (kind == 2) begin
            $display("%s %8.1f %8.1f %7.1f  not bounded", padded("proportional users, other users", 34), $sqrt(error_square_sum / error_count), error_max, 20.0 * $log10($sqrt(error_square_sum / error_count) / FULL_SCALE * $sqrt(8.0)));
            $display("  pair columns: Q saturated in %0d of %0d groups, largest power %5.2f (bound %4.1f)", saturated_powers, GROUPS_PER_CLASS, pair_power_max, SATURATED_POWER_BOUND);
            if (saturated_powers != GROUPS_PER_CLASS || pair_power_max > SATURATED_POWER_BOUND) begin
                $display("FAIL proportional users");
                failures++;
            end
        end
    endtask

    initial begin
        failures = 0;
        void'($urandom(RANDOM_SEED));

        check_hand_values();

        $display("class (RMS of P, prediction, alpha)   rms LSB  max LSB  rel dB   bound");
        for (int with_prediction = 0; with_prediction < 2; with_prediction++) begin
            for (int level_exponent = -8; level_exponent <= -1; level_exponent++) begin
                run_random_class(level_exponent, with_prediction[0], 1'b0);
                run_random_class(level_exponent, with_prediction[0], 1'b1);
            end
        end

        for (int kind = 0; kind < 3; kind++) begin
            run_rank_class(kind);
        end

        if (failures > 0) begin
            $error("prc_model_check: %0d checks failed", failures);
        end
        else begin
            $display("prc_model_check: PASS");
        end
        $finish;
    end

endmodule
