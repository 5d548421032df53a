// Schedule of a frame: 32 groups in order, each in the phases prediction, Gram matrix, Cholesky steps,
// weight product, column power and scaling. It issues every product to the multipliers at the
// pre-select stage, two cycles ahead of the operand registers. Streaming phases run in lockstep rounds
// with one job per multiplier, so that all multipliers read the same column of the channel or weight
// registers; the Cholesky steps give each multiplier its own list of jobs. A phase that reads results of
// the one before starts 5 cycles after its last issue, when the last result is in a result register.
module prc_schedule
    import prc_partition_pkg::*;
#(
    parameter int NUM_CMULT = 2
) (
    input  logic                clk,
    input  logic                reset,

    // control port
    input  logic                ctl_start,
    input  logic [1:0]          ctl_slot,
    input  logic [1:0]          ctl_depth,
    input  logic [15:0]         ctl_alpha,
    output logic                ctl_busy,
    output logic [15:0]         alpha,

    // channel writer
    output logic                channel_ready,

    // history and taps memories
    output logic [2:0]          history_read,
    output logic [7:0]          history_address [3],
    output logic                taps_read,
    output logic [5:0]          taps_row,
    output logic                taps_claim,
    input  logic                taps_busy,
    output logic [1:0]          taps_load,

    // products for the operand selects
    output product_t            product [NUM_CMULT],
    output logic [2:0]          channel_antenna,
    output logic [2:0]          weight_antenna,
    output logic                exponent_clear,

    // reciprocal square root
    input  logic                take,
    input  logic                reciprocal_write,
    input  logic [1:0]          reciprocal_slot,

    // weight writer
    output logic                writer_start,
    output logic [4:0]          writer_group,
    input  logic                writer_idle
);

    localparam int USER_GROUPS = (4 + NUM_CMULT - 1) / NUM_CMULT;
    localparam int GRAM_ROUNDS = (10 + NUM_CMULT - 1) / NUM_CMULT;
    localparam int ROW_PERIOD = 12 / NUM_CMULT;
    localparam int PASS_PERIOD = (4 + NUM_CMULT - 1) / NUM_CMULT;

    typedef enum logic [2:0] {
        IDLE,
        PREDICT,
        GRAM,
        CHOLESKY,
        WEIGHT,
        POWER,
        SCALE,
        FINISH
    } phase_t;

    logic               start_request;
    logic [1:0]         start_slot;
    logic [1:0]         start_depth;
    logic [15:0]        start_alpha;

    phase_t             phase;
    logic [4:0]         group;
    logic [1:0]         slot;
    logic               predict;
    logic               busy;
    logic               lock;
    logic               lock_next;

    logic signed [7:0]  cycle;
    logic [2:0]         gap;
    logic [4:0]         round;
    logic [2:0]         part;
    logic [2:0]         step;

    logic [5:0]         job [NUM_CMULT];
    logic [2:0]         job_part [NUM_CMULT];
    logic [NUM_CMULT-1:0] active;
    logic [1:0]         delay [NUM_CMULT];

    logic [3:0]         read_row;
    logic [3:0]         read_timer;
    logic               read_event [3];
    logic [2:0]         read_event_row [3];
    logic [1:0]         taps_strobe;

    logic [3:0]         ready;
    logic [3:0]         ready_now;
    logic               fire;
    logic               phase_done;
    logic [NUM_CMULT-1:0] issuing;
    logic [NUM_CMULT-1:0] more;
    logic [5:0]         start_pipe;

    // Job tables
    function automatic int cholesky_jobs(input logic [2:0] cholesky_step);
        case (cholesky_step)
            3'd0: return 3;
            3'd1: return 4;
            3'd2: return 3;
            3'd3: return 4;
            3'd4: return 3;
            3'd5: return 4;
            3'd6: return 4;
            default: return 9;
        endcase
    endfunction

    function automatic logic [2:0] cholesky_length(input logic [2:0] cholesky_step, input logic [5:0] index);
        case (cholesky_step)
            3'd3: return (index == 6'd3) ? 3'd1 : 3'd2;
            3'd5: return (index == 6'd0 || index == 6'd1) ? 3'd3 : ((index == 6'd2) ? 3'd2 : 3'd1);
            3'd7: begin
                case (index)
                    6'd0: return 3'd4;
                    6'd1: return 3'd3;
                    6'd2: return 3'd2;
                    6'd3: return 3'd3;
                    6'd4: return 3'd2;
                    6'd5: return 3'd2;
                    default: return 3'd1;
                endcase
            end
            default: return 3'd1;
        endcase
    endfunction

    // row being read in the pass-through, which holds each history row for PASS_PERIOD cycles
    function automatic logic [2:0] read_row_pass();
        return 3'(int'(cycle) / PASS_PERIOD);
    endfunction

    // memory that holds H0, H1 or H2
    function automatic logic [1:0] memory_of(input logic [2:0] position);
        case (position)
            3'd0: return slot;
            3'd1: return (slot == 2'd0) ? 2'd2 : slot - 2'd1;
            default: return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
        endcase
    endfunction

    // last product of a multiplier's current job
    function automatic logic [2:0] last_part(input int m);
        case (phase)
            PREDICT: return predict ? 3'd2 : 3'd0;
            default: return cholesky_length(step, job[m]) - 3'd1;
        endcase
    endfunction

    // one product: operands from the work registers
    function automatic product_t work_product(
        input int a,
        input int b,
        input logic b_conjugate,
        input logic first,
        input logic last,
        input logic negate,
        input init_t init,
        input int init_index,
        input shift_t shift,
        input dest_t dest,
        input int dest_index
    );
        product_t result;
        result = '0;
        result.valid = 1'b1;
        result.a_source = SOURCE_WORK;
        result.a_index = 5'(a);
        result.b_source = SOURCE_WORK;
        result.b_index = 5'(b);
        result.b_conjugate = b_conjugate;
        result.first = first;
        result.last = last;
        result.negate = negate;
        result.init = init;
        result.init_index = 4'(init_index);
        result.shift = shift;
        result.dest = dest;
        result.dest_index = 5'(dest_index);
        return result;
    endfunction

    // Cholesky factor, inverse and inverse Gram matrix, as steps of independent jobs
    function automatic product_t cholesky_product(input logic [2:0] cholesky_step, input logic [5:0] index,
                                                  input logic [2:0] position);
        logic first;
        logic last;
        first = position == 3'd0;
        last = position == cholesky_length(cholesky_step, index) - 3'd1;
        case (cholesky_step)

            // L below pivot 0: G times R0
            3'd0: begin
                case (index)
                    6'd0: return work_product(X10, X00, 1'b0, first, last, 1'b0, INIT_ROUND, 0, SHIFT_11, DEST_WORK, X10);
                    6'd1: return work_product(X20, X00, 1'b0, first, last, 1'b0, INIT_ROUND, 0, SHIFT_11, DEST_WORK, X20);
                    default: return work_product(X30, X00, 1'b0, first, last, 1'b0, INIT_ROUND, 0, SHIFT_11, DEST_WORK, X30);
                endcase
            end

            // pivot 1, numerators of column 1, T10
            3'd1: begin
                case (index)
                    6'd0: return work_product(X10, X10, 1'b1, first, last, 1'b1, INIT_WORK, X11, SHIFT_16, DEST_PIVOT, 1);
                    6'd1: return work_product(X20, X10, 1'b1, first, last, 1'b1, INIT_WORK, X21, SHIFT_16, DEST_WORK, TEMP0);
                    6'd2: return work_product(X30, X10, 1'b1, first, last, 1'b1, INIT_WORK, X31, SHIFT_16, DEST_WORK, TEMP1);
                    default: return work_product(X10, X00, 1'b0, first, last, 1'b0, INIT_ROUND, 0, SHIFT_15, DEST_WORK, TEMP2);
                endcase
            end

            // column 1 of L and M10
            3'd2: begin
                case (index)
                    6'd0: return work_product(TEMP0, X11, 1'b0, first, last, 1'b0, INIT_ROUND, 0, SHIFT_11, DEST_WORK, X21);
                    6'd1: return work_product(TEMP1, X11, 1'b0, first, last, 1'b0, INIT_ROUND, 0, SHIFT_11, DEST_WORK, X31);
                    default: return work_product(TEMP2, X11, 1'b0, first, last, 1'b1, INIT_ROUND, 0, SHIFT_12, DEST_WORK, M10);
                endcase
            end

            // pivot 2, numerator of column 2, T20 and T21
            3'd3: begin
                case (index)
                    6'd0: begin
                        if (position == 3'd0) begin
                            return work_product(X20, X20, 1'b1, first, last, 1'b1, INIT_WORK, X22, SHIFT_16, DEST_PIVOT, 2);
                        end
                        return work_product(X21, X21, 1'b1, first, last, 1'b1, INIT_WORK, X22, SHIFT_16, DEST_PIVOT, 2);
                    end
                    6'd1: begin
                        if (position == 3'd0) begin
                            return work_product(X30, X20, 1'b1, first, last, 1'b1, INIT_WORK, X32, SHIFT_16, DEST_WORK, TEMP0);
                        end
                        return work_product(X31, X21, 1'b1, first, last, 1'b1, INIT_WORK, X32, SHIFT_16, DEST_WORK, TEMP0);
                    end
                    6'd2: begin
                        if (position == 3'd0) begin
                            return work_product(X20, X00, 1'b0, first, last, 1'b0, INIT_ROUND, 0, SHIFT_15, DEST_WORK, TEMP1);
                        end
                        return work_product(X21, M10, 1'b0, first, last, 1'b0, INIT_ROUND, 0, SHIFT_15, DEST_WORK, TEMP1);
                    end
                    default: return work_product(X21, X11, 1'b0, first, last, 1'b0, INIT_ROUND, 0, SHIFT_15, DEST_WORK, TEMP2);
                endcase
            end

            // L32, M20 and M21
            3'd4: begin
                case (index)
                    6'd0: return work_product(TEMP0, X22, 1'b0, first, last, 1'b0, INIT_ROUND, 0, SHIFT_11, DEST_WORK, X32);
                    6'd1: return work_product(TEMP1, X22, 1'b0, first, last, 1'b1, INIT_ROUND, 0, SHIFT_12, DEST_WORK, M20);
                    default: return work_product(TEMP2, X22, 1'b0, first, last, 1'b1, INIT_ROUND, 0, SHIFT_12, DEST_WORK, M21);
                endcase
            end

            // pivot 3, T30, T31 and T32
            3'd5: begin
                case (index)
                    6'd0: begin
                        case (position)
                            3'd0: return work_product(X30, X30, 1'b1, first, last, 1'b1, INIT_WORK, X33, SHIFT_16, DEST_PIVOT, 3);
                            3'd1: return work_product(X31, X31, 1'b1, first, last, 1'b1, INIT_WORK, X33, SHIFT_16, DEST_PIVOT, 3);
                            default: return work_product(X32, X32, 1'b1, first, last, 1'b1, INIT_WORK, X33, SHIFT_16, DEST_PIVOT, 3);
                        endcase
                    end
                    6'd1: begin
                        case (position)
                            3'd0: return work_product(X30, X00, 1'b0, first, last, 1'b0, INIT_ROUND, 0, SHIFT_15, DEST_WORK, TEMP0);
                            3'd1: return work_product(X31, M10, 1'b0, first, last, 1'b0, INIT_ROUND, 0, SHIFT_15, DEST_WORK, TEMP0);
                            default: return work_product(X32, M20, 1'b0, first, last, 1'b0, INIT_ROUND, 0, SHIFT_15, DEST_WORK, TEMP0);
                        endcase
                    end
                    6'd2: begin
                        if (position == 3'd0) begin
                            return work_product(X31, X11, 1'b0, first, last, 1'b0, INIT_ROUND, 0, SHIFT_15, DEST_WORK, TEMP1);
                        end
                        return work_product(X32, M21, 1'b0, first, last, 1'b0, INIT_ROUND, 0, SHIFT_15, DEST_WORK, TEMP1);
                    end
                    default: return work_product(X32, X22, 1'b0, first, last, 1'b0, INIT_ROUND, 0, SHIFT_15, DEST_WORK, TEMP2);
                endcase
            end

            // row 3 of M and V33
            3'd6: begin
                case (index)
                    6'd0: return work_product(TEMP0, X33, 1'b0, first, last, 1'b1, INIT_ROUND, 0, SHIFT_12, DEST_WORK, M30);
                    6'd1: return work_product(TEMP1, X33, 1'b0, first, last, 1'b1, INIT_ROUND, 0, SHIFT_12, DEST_WORK, M31);
                    6'd2: return work_product(TEMP2, X33, 1'b0, first, last, 1'b1, INIT_ROUND, 0, SHIFT_12, DEST_WORK, M32);
                    default: return work_product(X33, X33, 1'b1, first, last, 1'b0, INIT_ROUND, 0, SHIFT_14, DEST_WORK, VD3);
                endcase
            end

            // inverse Gram matrix V = M^H M, longest jobs first
            default: begin
                case (index)
                    6'd0: begin
                        case (position)
                            3'd0: return work_product(X00, X00, 1'b1, first, last, 1'b0, INIT_ROUND, 0, SHIFT_14, DEST_WORK, VD0);
                            3'd1: return work_product(M10, M10, 1'b1, first, last, 1'b0, INIT_ROUND, 0, SHIFT_14, DEST_WORK, VD0);
                            3'd2: return work_product(M20, M20, 1'b1, first, last, 1'b0, INIT_ROUND, 0, SHIFT_14, DEST_WORK, VD0);
                            default: return work_product(M30, M30, 1'b1, first, last, 1'b0, INIT_ROUND, 0, SHIFT_14, DEST_WORK, VD0);
                        endcase
                    end
                    6'd1: begin
                        case (position)
                            3'd0: return work_product(M10, X11, 1'b1, first, last, 1'b0, INIT_ROUND, 0, SHIFT_14, DEST_WORK, X10);
                            3'd1: return work_product(M20, M21, 1'b1, first, last, 1'b0, INIT_ROUND, 0, SHIFT_14, DEST_WORK, X10);
                            default: return work_product(M30, M31, 1'b1, first, last, 1'b0, INIT_ROUND, 0, SHIFT_14, DEST_WORK, X10);
                        endcase
                    end
                    6'd2: begin
                        if (position == 3'd0) begin
                            return work_product(M20, X22, 1'b1, first, last, 1'b0, INIT_ROUND, 0, SHIFT_14, DEST_WORK, X20);
                        end
                        return work_product(M30, M32, 1'b1, first, last, 1'b0, INIT_ROUND, 0, SHIFT_14, DEST_WORK, X20);
                    end
                    6'd3: begin
                        case (position)
                            3'd0: return work_product(X11, X11, 1'b1, first, last, 1'b0, INIT_ROUND, 0, SHIFT_14, DEST_WORK, VD1);
                            3'd1: return work_product(M21, M21, 1'b1, first, last, 1'b0, INIT_ROUND, 0, SHIFT_14, DEST_WORK, VD1);
                            default: return work_product(M31, M31, 1'b1, first, last, 1'b0, INIT_ROUND, 0, SHIFT_14, DEST_WORK, VD1);
                        endcase
                    end
                    6'd4: begin
                        if (position == 3'd0) begin
                            return work_product(M21, X22, 1'b1, first, last, 1'b0, INIT_ROUND, 0, SHIFT_14, DEST_WORK, X21);
                        end
                        return work_product(M31, M32, 1'b1, first, last, 1'b0, INIT_ROUND, 0, SHIFT_14, DEST_WORK, X21);
                    end
                    6'd5: begin
                        if (position == 3'd0) begin
                            return work_product(X22, X22, 1'b1, first, last, 1'b0, INIT_ROUND, 0, SHIFT_14, DEST_WORK, VD2);
                        end
                        return work_product(M32, M32, 1'b1, first, last, 1'b0, INIT_ROUND, 0, SHIFT_14, DEST_WORK, VD2);
                    end
                    6'd6: return work_product(M30, X33, 1'b1, first, last, 1'b0, INIT_ROUND, 0, SHIFT_14, DEST_WORK, X30);
                    6'd7: return work_product(M31, X33, 1'b1, first, last, 1'b0, INIT_ROUND, 0, SHIFT_14, DEST_WORK, X31);
                    default: return work_product(M32, X33, 1'b1, first, last, 1'b0, INIT_ROUND, 0, SHIFT_14, DEST_WORK, X32);
                endcase
            end
        endcase
    endfunction

    // prediction: element e is user e / 8 and antenna e mod 8
    function automatic product_t predict_product(input logic [5:0] element, input logic [2:0] position,
                                                 input logic predicting, input logic [1:0] memory);
        product_t result;
        result = '0;
        result.valid = 1'b1;
        result.a_source = predicting ? SOURCE_WORK : SOURCE_UNIT;
        result.a_index = tap_entry(3 * int'(element[4:3]) + int'(position));
        result.b_source = SOURCE_HISTORY;
        result.b_index = {1'b0, memory, element[1:0]};
        result.first = position == 3'd0;
        result.last = !predicting || (position == 3'd2);
        result.init = INIT_ROUND;
        result.shift = SHIFT_14;
        result.narrow = 1'b1;
        result.dest = DEST_CHANNEL;
        result.dest_index = element[4:0];
        return result;
    endfunction

    // Gram matrix: job q is entry (i, j) of the lower triangle in column order, one antenna per product
    function automatic product_t gram_product(input int index, input logic [2:0] position);
        product_t result;
        int row;
        int column;
        row = (index < 4) ? index : ((index < 7) ? index - 3 : ((index < 9) ? index - 5 : 3));
        column = (index < 4) ? 0 : ((index < 7) ? 1 : ((index < 9) ? 2 : 3));
        result = '0;
        result.valid = index < 10;
        result.a_source = SOURCE_CHANNEL;
        result.a_index = 5'(row);
        result.b_source = SOURCE_CHANNEL;
        result.b_index = 5'(column);
        result.b_conjugate = 1'b1;
        result.first = position == 3'd0;
        result.last = position == 3'd7;
        result.init = (row == column) ? INIT_LOADING : INIT_ROUND;
        result.shift = SHIFT_14;
        result.dest = (index == 0) ? DEST_PIVOT : DEST_WORK;
        result.dest_index = x_index(row, column);
        return result;
    endfunction

    // weights: W[a][u] = sum over i of conj(P[i][a]) V[i][u], with V[i][u] = conj(V[u][i]) above the diagonal
    function automatic product_t weight_product(input int user, input logic [2:0] position);
        product_t result;
        int i;
        i = int'(position);
        result = '0;
        result.valid = user < 4;
        result.a_source = SOURCE_WORK;
        if (i > user) begin
            result.a_index = x_index(i, user);
        end else if (i == user) begin
            result.a_index = 5'(VD0 + user);
        end else begin
            result.a_index = x_index(user, i);
            result.a_conjugate = 1'b1;
        end
        result.b_source = SOURCE_CHANNEL;
        result.b_index = 5'(i);
        result.b_conjugate = 1'b1;
        result.first = position == 3'd0;
        result.last = position == 3'd3;
        result.init = INIT_ROUND;
        result.shift = SHIFT_12;
        result.dest = DEST_WEIGHT;
        return result;
    endfunction

    // column power of user u, one antenna per product
    function automatic product_t power_product(input int user, input logic [2:0] position);
        product_t result;
        result = '0;
        result.valid = user < 4;
        result.a_source = SOURCE_WEIGHT;
        result.a_index = 5'(user);
        result.b_source = SOURCE_WEIGHT;
        result.b_index = 5'(user);
        result.b_conjugate = 1'b1;
        result.first = position == 3'd0;
        result.last = position == 3'd7;
        result.init = INIT_ROUND;
        result.shift = SHIFT_14;
        result.dest = DEST_PIVOT;
        result.dest_index = 5'(user);
        return result;
    endfunction

    // output weight: W[a][u] times the column scale on the diagonal
    function automatic product_t scale_product(input int user);
        product_t result;
        result = '0;
        result.valid = user < 4;
        result.a_source = SOURCE_WEIGHT;
        result.a_index = 5'(user);
        result.b_source = SOURCE_WORK;
        result.b_index = x_index(user, user);
        result.first = 1'b1;
        result.last = 1'b1;
        result.init = INIT_ROUND;
        result.shift = SHIFT_11;
        result.narrow = 1'b1;
        result.dest = DEST_WEIGHT;
        return result;
    endfunction

    // Control port

    always_ff @(posedge clk) begin
        if (reset) begin
            start_request <= 1'b0;
        end else begin
            start_request <= ctl_start;
        end
    end

    always_ff @(posedge clk) begin
        start_slot <= ctl_slot;
        start_depth <= ctl_depth;
        start_alpha <= ctl_alpha;
    end

    always_ff @(posedge clk) begin
        if ((phase == IDLE) && start_request) begin
            slot <= start_slot;
            predict <= start_depth == 2'd3;
            alpha <= start_alpha;
        end
    end

    // Readiness of the reciprocals, counting the one written at the end of this cycle. The flags are
    // cleared while no reciprocal is under way: before pivot 0, and between the factor's last reciprocal
    // and the first column scale.

    always_ff @(posedge clk) begin
        if (reset) begin
            ready <= '0;
        end else if ((phase == PREDICT) || (phase == WEIGHT)) begin
            ready <= '0;
        end else if (reciprocal_write) begin
            ready[reciprocal_slot] <= 1'b1;
        end
    end

    always_comb begin
        ready_now = ready;
        if (reciprocal_write) begin
            ready_now[reciprocal_slot] = 1'b1;
        end
    end

    // Issue

    // whether the phase may issue in this cycle
    always_comb begin
        fire = 1'b0;
        case (phase)
            PREDICT: fire = cycle >= 0;
            GRAM: fire = (gap == 3'd0) && !take;
            CHOLESKY: begin
                fire = (gap == 3'd0) && !take;
                case (step)
                    3'd0: fire = fire && ready_now[0];
                    3'd2: fire = fire && ready_now[1];
                    3'd4: fire = fire && ready_now[2];
                    3'd6: fire = fire && ready_now[3];
                    default: ;
                endcase
            end
            WEIGHT: fire = (gap == 3'd0) && !take && writer_idle && (start_pipe == '0);
            POWER: fire = (gap == 3'd0) && !take;
            SCALE: begin
                fire = (gap == 3'd0) && !take;
                for (int user = 0; user < 4; user++) begin
                    if ((user / NUM_CMULT == int'(round[4:3])) && !ready_now[user]) begin
                        fire = 1'b0;
                    end
                end
            end
            default: ;
        endcase
    end

    // products of this cycle
    always_comb begin
        for (int m = 0; m < NUM_CMULT; m++) begin
            product[m] = '0;
            issuing[m] = 1'b0;
            case (phase)
                PREDICT: begin
                    if (predict) begin
                        issuing[m] = active[m] && (delay[m] == 2'd0);
                    end else begin
                        issuing[m] = active[m] && (job[m] <= {1'b0, read_row_pass(), 2'b11});
                    end
                    product[m] = predict_product(job[m], job_part[m], predict, memory_of(job_part[m]));
                end
                GRAM: begin
                    issuing[m] = int'(round) * NUM_CMULT + m < 10;
                    product[m] = gram_product(int'(round) * NUM_CMULT + m, part);
                end
                CHOLESKY: begin
                    issuing[m] = active[m];
                    product[m] = cholesky_product(step, job[m], job_part[m]);
                end
                WEIGHT: begin
                    issuing[m] = (int'(round) % USER_GROUPS) * NUM_CMULT + m < 4;
                    product[m] = weight_product((int'(round) % USER_GROUPS) * NUM_CMULT + m, part);
                    product[m].dest_index = 5'(4 * (int'(round) / USER_GROUPS) + (int'(round) % USER_GROUPS) * NUM_CMULT + m);
                end
                POWER: begin
                    issuing[m] = int'(round) * NUM_CMULT + m < 4;
                    product[m] = power_product(int'(round) * NUM_CMULT + m, part);
                end
                SCALE: begin
                    issuing[m] = int'(round[4:3]) * NUM_CMULT + m < 4;
                    product[m] = scale_product(int'(round[4:3]) * NUM_CMULT + m);
                    product[m].dest_index = 5'(4 * int'(round[2:0]) + int'(round[4:3]) * NUM_CMULT + m);
                end
                default: ;
            endcase
            issuing[m] = issuing[m] && fire;
            product[m].valid = product[m].valid && issuing[m];
        end
    end

    // the prediction cannot wait, and no reciprocal is under way while it runs
    assert property (@(posedge clk) disable iff (reset !== 1'b0) !((phase == PREDICT) && (cycle >= 0) && take))
    else $error("reciprocal square root during the prediction");

    assign channel_antenna = (phase == WEIGHT) ? 3'(int'(round) / USER_GROUPS) : part;
    assign weight_antenna = (phase == SCALE) ? round[2:0] : part;

    // Job pointers of each multiplier

    always_comb begin
        for (int m = 0; m < NUM_CMULT; m++) begin
            more[m] = 1'b0;
            case (phase)
                PREDICT: more[m] = int'(job[m]) + NUM_CMULT < 32;
                CHOLESKY: more[m] = int'(job[m]) + NUM_CMULT < cholesky_jobs(step);
                default: ;
            endcase
        end
    end

    always_comb begin
        phase_done = 1'b0;
        case (phase)
            PREDICT, CHOLESKY: begin
                phase_done = 1'b1;
                for (int m = 0; m < NUM_CMULT; m++) begin
                    if (active[m] && !(issuing[m] && (job_part[m] == last_part(m)) && !more[m])) begin
                        phase_done = 1'b0;
                    end
                end
                phase_done = phase_done && fire;
            end
            GRAM: phase_done = fire && (int'(round) == GRAM_ROUNDS - 1) && (part == 3'd7);
            WEIGHT: phase_done = fire && (int'(round) == 8 * USER_GROUPS - 1) && (part == 3'd3);
            POWER: phase_done = fire && (int'(round) == USER_GROUPS - 1) && (part == 3'd7);
            SCALE: phase_done = fire && (int'(round) == 8 * USER_GROUPS - 1);
            default: ;
        endcase
    end


    for (genvar m = 0; m < NUM_CMULT; m++) begin : g_pointer
        always_ff @(posedge clk) begin
            if (reset) begin
                job[m] <= '0;
                job_part[m] <= '0;
                active[m] <= 1'b0;
                delay[m] <= '0;
            end else if (phase_done || ((phase == IDLE) && start_request)) begin
                // first job of the phase or step that follows
                job[m] <= 6'(m);
                job_part[m] <= '0;
                active[m] <= 1'b1;
                delay[m] <= 2'(m);
                if ((phase == GRAM) || (phase == CHOLESKY)) begin
                    active[m] <= m < cholesky_jobs((phase == GRAM) ? 3'd0 : step + 3'd1);
                end
            end else if ((phase == PREDICT) && fire && predict && (delay[m] != 2'd0)) begin
                delay[m] <= delay[m] - 2'd1;
            end else if (issuing[m] && ((phase == PREDICT) || (phase == CHOLESKY))) begin
                if (job_part[m] == last_part(m)) begin
                    job_part[m] <= '0;
                    job[m] <= job[m] + 6'(NUM_CMULT);
                    active[m] <= more[m];
                end else begin
                    job_part[m] <= job_part[m] + 3'd1;
                end
            end
        end
    end

    // Phases

    always_ff @(posedge clk) begin
        if (reset) begin
            phase <= IDLE;
            group <= '0;
            cycle <= '0;
            gap <= '0;
            round <= '0;
            part <= '0;
            step <= '0;
            busy <= 1'b0;
        end else begin
            if (gap != 3'd0) begin
                gap <= gap - 3'd1;
            end
            if ((phase != PREDICT) && fire) begin
                if (((phase == GRAM) || (phase == POWER)) && (part != 3'd7)) begin
                    part <= part + 3'd1;
                end else if ((phase == WEIGHT) && (part != 3'd3)) begin
                    part <= part + 3'd1;
                end else begin
                    part <= '0;
                    round <= round + 5'd1;
                end
            end
            case (phase)
                IDLE: begin
                    if (start_request) begin
                        phase <= PREDICT;
                        group <= '0;
                        cycle <= -8'sd4;
                        busy <= 1'b1;
                    end
                end
                PREDICT: begin
                    if ((cycle != -8'sd4) || !predict || !taps_busy) begin
                        cycle <= cycle + 8'sd1;
                    end
                    if (phase_done) begin
                        phase <= GRAM;
                        gap <= 3'd6;
                        round <= '0;
                        part <= '0;
                    end
                end
                GRAM: begin
                    if (phase_done) begin
                        phase <= CHOLESKY;
                        step <= '0;
                        gap <= 3'd4;
                    end
                end
                CHOLESKY: begin
                    if (phase_done) begin
                        gap <= 3'd4;
                        if (step == 3'd7) begin
                            phase <= WEIGHT;
                            round <= '0;
                            part <= '0;
                        end else begin
                            step <= step + 3'd1;
                        end
                    end
                end
                WEIGHT: begin
                    if (phase_done) begin
                        phase <= POWER;
                        gap <= 3'd4;
                        round <= '0;
                        part <= '0;
                    end
                end
                POWER: begin
                    if (phase_done) begin
                        phase <= SCALE;
                        gap <= 3'd4;
                        round <= '0;
                        part <= '0;
                    end
                end
                SCALE: begin
                    if (phase_done) begin
                        if (group == 5'd31) begin
                            phase <= FINISH;
                        end else begin
                            phase <= PREDICT;
                            group <= group + 5'd1;
                            cycle <= -8'sd4;
                        end
                    end
                end
                default: begin
                    if (writer_idle && (start_pipe == '0)) begin
                        phase <= IDLE;
                        busy <= 1'b0;
                    end
                end
            endcase
        end
    end

    assign ctl_busy = busy;

    // history writes are held off from the start of a frame until its last group has read its history
    always_comb begin
        lock_next = lock;
        if ((phase == IDLE) && start_request) begin
            lock_next = 1'b1;
        end else if ((phase == GRAM) && (group == 5'd31)) begin
            lock_next = 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            lock <= 1'b0;
            channel_ready <= 1'b0;
        end else begin
            lock <= lock_next;
            channel_ready <= !lock_next;
        end
    end

    // Memory reads of the prediction

    // taps rows at cycles -4 and -3, copied two cycles later
    assign taps_claim = (phase == PREDICT) && (cycle < 0);
    assign taps_read = (phase == PREDICT) && predict && !taps_busy && ((cycle == -8'sd4) || (cycle == -8'sd3));
    assign taps_row = {group, (cycle == -8'sd3)};

    always_ff @(posedge clk) begin
        if (reset) begin
            taps_strobe <= '0;
            taps_load <= '0;
        end else begin
            taps_strobe <= {taps_read && (cycle == -8'sd3), taps_read && (cycle == -8'sd4)};
            taps_load <= taps_strobe;
        end
    end

    // H0 row r at cycle r * period - 2; H1 and H2 one and two cycles later
    always_ff @(posedge clk) begin
        if (reset) begin
            read_row <= '0;
            read_timer <= '0;
        end else if ((phase == PREDICT) && (cycle == -8'sd3)) begin
            read_row <= '0;
            read_timer <= '0;
        end else if ((phase == PREDICT) && (cycle > -8'sd3)) begin
            if (read_timer == 4'd0) begin
                read_timer <= 4'((predict ? ROW_PERIOD : PASS_PERIOD) - 1);
                if (read_row != 4'd8) begin
                    read_row <= read_row + 4'd1;
                end
            end else begin
                read_timer <= read_timer - 4'd1;
            end
        end
    end

    assign read_event[0] = (phase == PREDICT) && (cycle > -8'sd3) && (read_timer == 4'd0) && (read_row != 4'd8);
    assign read_event_row[0] = read_row[2:0];

    always_ff @(posedge clk) begin
        if (reset) begin
            read_event[1] <= 1'b0;
            read_event[2] <= 1'b0;
        end else begin
            read_event[1] <= read_event[0] && predict;
            read_event[2] <= read_event[1];
        end
    end

    always_ff @(posedge clk) begin
        read_event_row[1] <= read_event_row[0];
        read_event_row[2] <= read_event_row[1];
    end

    always_comb begin
        for (int memory = 0; memory < 3; memory++) begin
            history_read[memory] = 1'b0;
            history_address[memory] = {group, read_event_row[0]};
            for (int position = 0; position < 3; position++) begin
                if (read_event[position] && (memory_of(3'(position)) == 2'(memory))) begin
                    history_read[memory] = 1'b1;
                    history_address[memory] = {group, read_event_row[position]};
                end
            end
        end
    end

    assign exponent_clear = (phase == PREDICT) && (cycle == -8'sd4);

    // Weight writer: the last output weight is written 6 cycles after its issue

    always_ff @(posedge clk) begin
        if (reset) begin
            start_pipe <= '0;
        end else begin
            start_pipe <= {start_pipe[4:0], (phase == SCALE) && phase_done};
        end
    end

    always_ff @(posedge clk) begin
        if ((phase == SCALE) && phase_done) begin
            writer_group <= group;
        end
    end

    assign writer_start = start_pipe[5];

endmodule
