// Types and work-register map shared by the units of the tone-group partition
package prc_partition_pkg;

    // Operand sources of the pre-select
    typedef enum logic [2:0] {
        SOURCE_NONE,
        SOURCE_HISTORY,
        SOURCE_CHANNEL,
        SOURCE_WORK,
        SOURCE_WEIGHT,
        SOURCE_UNIT
    } source_t;

    // Start value of an accumulation
    typedef enum logic [1:0] {
        INIT_ROUND,
        INIT_LOADING,
        INIT_WORK
    } init_t;

    // Rounding shift of a result
    typedef enum logic [2:0] {
        SHIFT_11,
        SHIFT_12,
        SHIFT_14,
        SHIFT_15,
        SHIFT_16
    } shift_t;

    // Where a result goes
    typedef enum logic [1:0] {
        DEST_CHANNEL,
        DEST_WEIGHT,
        DEST_WORK,
        DEST_PIVOT
    } dest_t;

    // One product as the schedule issues it
    typedef struct packed {
        logic        valid;
        source_t     a_source;
        logic [4:0]  a_index;
        logic        a_conjugate;
        source_t     b_source;
        logic [4:0]  b_index;
        logic        b_conjugate;
        logic        first;
        logic        last;
        logic        negate;
        init_t       init;
        logic [3:0]  init_index;
        shift_t      shift;
        logic        narrow;
        dest_t       dest;
        logic [4:0]  dest_index;
    } product_t;

    // Control that travels with a product through the multiplier
    typedef struct packed {
        logic        valid;
        logic        newton;
        logic        a_conjugate;
        logic        b_conjugate;
        logic        first;
        logic        last;
        logic        negate;
        init_t       init;
        logic [3:0]  init_index;
        shift_t      shift;
        logic        narrow;
        dest_t       dest;
        logic [4:0]  dest_index;
    } stage_t;

    // Bypass tag: work register or weight register, as written by a result
    typedef struct packed {
        logic        valid;
        logic        weight;
        logic [4:0]  index;
    } tag_t;

    // Work registers: lower triangle X (Gram matrix, then factor and reciprocals, then inverse Gram
    // matrix below the diagonal and column scales on it), three temporaries, the inverse M below its
    // diagonal and the diagonal of the inverse Gram matrix
    localparam int WORK_COUNT = 23;
    localparam int X00 = 0;
    localparam int X10 = 1;
    localparam int X11 = 2;
    localparam int X20 = 3;
    localparam int X21 = 4;
    localparam int X22 = 5;
    localparam int X30 = 6;
    localparam int X31 = 7;
    localparam int X32 = 8;
    localparam int X33 = 9;
    localparam int TEMP0 = 10;
    localparam int TEMP1 = 11;
    localparam int TEMP2 = 12;
    localparam int M10 = 13;
    localparam int M20 = 14;
    localparam int M21 = 15;
    localparam int M30 = 16;
    localparam int M31 = 17;
    localparam int M32 = 18;
    localparam int VD0 = 19;
    localparam int VD1 = 20;
    localparam int VD2 = 21;
    localparam int VD3 = 22;

    function automatic logic [4:0] x_index(input int row, input int column);
        return 5'(row * (row + 1) / 2 + column);
    endfunction

    // Predictor taps live in the complex work registers while a group is predicted, before the Gram
    // matrix needs them: tap t of user u is tap 3u + t - 1, and taps 0 to 5 come from the group's
    // first taps row, 6 to 11 from its second
    function automatic logic [4:0] tap_entry(input int tap);
        case (tap)
            0: return 5'(X10);
            1: return 5'(X20);
            2: return 5'(X21);
            3: return 5'(X30);
            4: return 5'(X31);
            5: return 5'(X32);
            6: return 5'(M10);
            7: return 5'(M20);
            8: return 5'(M21);
            9: return 5'(M30);
            10: return 5'(M31);
            default: return 5'(M32);
        endcase
    endfunction

    function automatic logic is_real_entry(input int index);
        return (index == X00) || (index == X11) || (index == X22) || (index == X33) || (index >= VD0);
    endfunction

endpackage
