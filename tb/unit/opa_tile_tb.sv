// Self-checking testbench for the tile array, two rows by four columns, with its feeders.
module opa_tile_tb;

    localparam int CYCLES = 8000;
    localparam int START = 24;
    localparam int DRAIN_LATENCY = 12;
    localparam int RANDOM_COMMANDS = 60;
    localparam logic [31:0] SIGN = 32'h80000000;

    // Bit-exact FP32 reference, integer arithmetic only.
    localparam int REF_WIDTH = 320;

    function automatic logic [31:0] ref_round(input logic sign, input logic [REF_WIDTH-1:0] magnitude, input int scale);
        int msb;
        int shift;
        int biased;
        logic [REF_WIDTH-1:0] keep;
        logic [REF_WIDTH-1:0] rest;
        logic [REF_WIDTH-1:0] half;
        msb = -1;
        for (int i = 0; i < REF_WIDTH; i++) begin
            if (magnitude[i]) begin
                msb = i;
            end
        end
        if (msb < 0) begin
            return {sign, 31'b0};
        end
        if (msb > 23) begin
            shift = msb - 23;
            keep = magnitude >> shift;
            rest = magnitude & ((REF_WIDTH'(1) << shift) - REF_WIDTH'(1));
            half = REF_WIDTH'(1) << (shift - 1);
            if ((rest > half) || ((rest == half) && keep[0])) begin
                keep = keep + REF_WIDTH'(1);
            end
            if (keep[24]) begin
                keep = keep >> 1;
                msb = msb + 1;
            end
        end else begin
            keep = magnitude << (23 - msb);
        end
        biased = scale + msb + 127;
        if (biased >= 255) begin
            return {sign, 8'hFF, 23'b0};
        end
        if (biased <= 0) begin
            return {sign, 31'b0};
        end
        return {sign, biased[7:0], keep[22:0]};
    endfunction

    function automatic logic ref_is_nan(input logic [30:0] value);
        return (value[30:23] == 8'hFF) && (value[22:0] != 23'b0);
    endfunction

    function automatic logic ref_is_inf(input logic [30:0] value);
        return (value[30:23] == 8'hFF) && (value[22:0] == 23'b0);
    endfunction

    function automatic logic ref_is_zero(input logic [7:0] exponent);
        return exponent == 8'h00;
    endfunction

    function automatic logic [31:0] ref_mul(input logic [31:0] a, input logic [31:0] b);
        logic sign;
        logic [REF_WIDTH-1:0] magnitude;
        int scale;
        sign = a[31] ^ b[31];
        if (ref_is_nan(a[30:0]) || ref_is_nan(b[30:0])) begin
            return 32'h7FC00000;
        end
        if ((ref_is_inf(a[30:0]) && ref_is_zero(b[30:23])) || (ref_is_inf(b[30:0]) && ref_is_zero(a[30:23]))) begin
            return 32'h7FC00000;
        end
        if (ref_is_inf(a[30:0]) || ref_is_inf(b[30:0])) begin
            return {sign, 8'hFF, 23'b0};
        end
        if (ref_is_zero(a[30:23]) || ref_is_zero(b[30:23])) begin
            return {sign, 31'b0};
        end
        magnitude = REF_WIDTH'({1'b1, a[22:0]}) * REF_WIDTH'({1'b1, b[22:0]});
        scale = int'(a[30:23]) + int'(b[30:23]) - 300;
        return ref_round(sign, magnitude, scale);
    endfunction

    function automatic logic [31:0] ref_add(input logic [31:0] a, input logic [31:0] b_in, input logic subtract);
        logic [31:0] b;
        logic [REF_WIDTH-1:0] magnitude_a;
        logic [REF_WIDTH-1:0] magnitude_b;
        b = b_in ^ {subtract, 31'b0};
        if (ref_is_nan(a[30:0]) || ref_is_nan(b[30:0])) begin
            return 32'h7FC00000;
        end
        if (ref_is_inf(a[30:0]) && ref_is_inf(b[30:0])) begin
            return (a[31] == b[31]) ? a : 32'h7FC00000;
        end
        if (ref_is_inf(a[30:0])) begin
            return a;
        end
        if (ref_is_inf(b[30:0])) begin
            return b;
        end
        if (ref_is_zero(a[30:23]) && ref_is_zero(b[30:23])) begin
            return {a[31] & b[31], 31'b0};
        end
        if (ref_is_zero(a[30:23])) begin
            return b;
        end
        if (ref_is_zero(b[30:23])) begin
            return a;
        end
        magnitude_a = REF_WIDTH'({1'b1, a[22:0]}) << (a[30:23] - 8'd1);
        magnitude_b = REF_WIDTH'({1'b1, b[22:0]}) << (b[30:23] - 8'd1);
        if (a[31] == b[31]) begin
            return ref_round(a[31], magnitude_a + magnitude_b, -149);
        end
        if (magnitude_a > magnitude_b) begin
            return ref_round(a[31], magnitude_a - magnitude_b, -149);
        end
        if (magnitude_b > magnitude_a) begin
            return ref_round(b[31], magnitude_b - magnitude_a, -149);
        end
        return 32'h00000000;
    endfunction

    function automatic logic [31:0] ref_widen(input logic [15:0] half);
        if (half[14:10] == 5'h1F) begin
            return (half[9:0] != 10'b0) ? 32'h7FC00000 : {half[15], 8'hFF, 23'b0};
        end
        if (half[14:10] == 5'h00) begin
            return ref_round(half[15], REF_WIDTH'(half[9:0]), -24);
        end
        return {half[15], 3'b0, half[14:10], half[9:0], 13'b0} + 32'h38000000;
    endfunction

    // clock and stimulus
    logic         clk;
    logic         rst_n;
    logic         x_rd_valid [2];
    logic [1:0]   x_rd_bank [2];
    logic [1:0]   x_rd_rotation [2];
    logic         x_rd_first [2];
    logic         x_rd_drain [2];
    logic         x_rd_conj [2];
    logic         x_rd_fp16 [2];
    logic [63:0]  x_rd_data_0 [2];
    logic [63:0]  x_rd_data_1 [2];
    logic         y_rd_valid [4];
    logic         y_rd_conj [4];
    logic         y_rd_fp16 [4];
    logic [63:0]  y_rd_data [4];
    logic [135:0] pb_drive [4];
    logic [63:0]  dr_edge_data [2];

    // array wiring, indexed [row][column]
    logic [95:0]  x_in_data [2][4];
    logic [7:0]   x_in_ctrl [2][4];
    logic [95:0]  x_out_data [2][4];
    logic [7:0]   x_out_ctrl [2][4];
    logic [95:0]  y_in_data [2][4];
    logic         y_in_valid [2][4];
    logic [95:0]  y_out_data [2][4];
    logic         y_out_valid [2][4];
    logic [135:0] pb_in [2][4];
    logic [135:0] pb_out [2][4];
    logic [63:0]  dr_in_data [2][4];
    logic         dr_in_valid [2][4];
    logic [63:0]  dr_out_data [2][4];
    logic         dr_out_valid [2][4];
    logic [3:0]   scan_out [2][4];

    // schedule of buffer reads at the origin, and expected drain words at the west edge
    logic         sched_valid [CYCLES];
    logic [255:0] sched_x [CYCLES];
    logic [255:0] sched_y [CYCLES];
    logic [9:0]   sched_mode [CYCLES];
    logic         reset_low [CYCLES];
    logic         expect_valid [2][CYCLES];
    logic [63:0]  expect_data [2][CYCLES];

    // accumulator model, indexed [bank][i][j]
    logic [31:0]  model_re [4][4][4];
    logic [31:0]  model_im [4][4][4];
    logic         model_known [4];

    int           next_slot;
    int           last_drain;
    int           last_cycle;
    int           drains_expected;
    int           words_checked;
    int           errors;
    int           cycle;
    int           reset_start;

    logic [95:0]  x_in_before [2][4];
    logic [7:0]   x_ctrl_before [2][4];
    logic [95:0]  y_in_before [2][4];
    logic         y_valid_before [2][4];
    logic [135:0] pb_history [CYCLES][4];

    // feeders
    for (genvar r = 0; r < 2; r++) begin : g_xfeed
        opa_xfeed u_xfeed (
            .clk         (clk),
            .rst_n       (rst_n),
            .scan_en     (1'b0),
            .rd_valid    (x_rd_valid[r]),
            .rd_bank     (x_rd_bank[r]),
            .rd_rotation (x_rd_rotation[r]),
            .rd_first    (x_rd_first[r]),
            .rd_drain    (x_rd_drain[r]),
            .rd_conj     (x_rd_conj[r]),
            .rd_fp16     (x_rd_fp16[r]),
            .rd_data_0   (x_rd_data_0[r]),
            .rd_data_1   (x_rd_data_1[r]),
            .x_data      (x_in_data[r][0]),
            .x_ctrl      (x_in_ctrl[r][0])
        );
    end

    for (genvar c = 0; c < 4; c++) begin : g_yfeed
        opa_yfeed u_yfeed (
            .clk      (clk),
            .rst_n    (rst_n),
            .scan_en  (1'b0),
            .rd_valid (y_rd_valid[c]),
            .rd_conj  (y_rd_conj[c]),
            .rd_fp16  (y_rd_fp16[c]),
            .rd_data  (y_rd_data[c]),
            .y_data   (y_in_data[0][c]),
            .y_valid  (y_in_valid[0][c])
        );
    end

    // tiles
    for (genvar r = 0; r < 2; r++) begin : g_row
        for (genvar c = 0; c < 4; c++) begin : g_column
            opa_tile u_tile (
                .clk          (clk),
                .rst_n        (rst_n),
                .x_in_data    (x_in_data[r][c]),
                .x_in_ctrl    (x_in_ctrl[r][c]),
                .x_out_data   (x_out_data[r][c]),
                .x_out_ctrl   (x_out_ctrl[r][c]),
                .y_in_data    (y_in_data[r][c]),
                .y_in_valid   (y_in_valid[r][c]),
                .y_out_data   (y_out_data[r][c]),
                .y_out_valid  (y_out_valid[r][c]),
                .pb_in        (pb_in[r][c]),
                .pb_out       (pb_out[r][c]),
                .dr_in_data   (dr_in_data[r][c]),
                .dr_in_valid  (dr_in_valid[r][c]),
                .dr_out_data  (dr_out_data[r][c]),
                .dr_out_valid (dr_out_valid[r][c]),
                .scan_en      (1'b0),
                .scan_in      (4'b0),
                .scan_out     (scan_out[r][c])
            );

            if (c > 0) begin : g_x_link
                assign x_in_data[r][c] = x_out_data[r][c - 1];
                assign x_in_ctrl[r][c] = x_out_ctrl[r][c - 1];
            end

            if (r > 0) begin : g_y_link
                assign y_in_data[r][c] = y_out_data[r - 1][c];
                assign y_in_valid[r][c] = y_out_valid[r - 1][c];
                assign pb_in[r][c] = pb_out[r - 1][c];
            end else begin : g_y_edge
                assign pb_in[r][c] = pb_drive[c];
            end

            if (c < 3) begin : g_drain_link
                assign dr_in_data[r][c] = dr_out_data[r][c + 1];
                assign dr_in_valid[r][c] = dr_out_valid[r][c + 1];
            end else begin : g_drain_edge
                assign dr_in_data[r][c] = dr_edge_data[r];
                assign dr_in_valid[r][c] = 1'b0;
            end
        end
    end

    initial begin
        clk = 1'b0;
        forever begin
            #5 clk = ~clk;
        end
    end

    // operand after format selection and conjugation, {im, re}
    function automatic logic [63:0] operand(input logic [63:0] entry, input logic fp16, input logic conj);
        logic [31:0] re;
        logic [31:0] im;
        re = fp16 ? ref_widen(entry[15:0]) : entry[31:0];
        im = fp16 ? ref_widen(entry[31:16]) : entry[63:32];
        im = im ^ (conj ? SIGN : 32'b0);
        return {im, re};
    endfunction

    // rotated product of one element pair, {im, re}
    function automatic logic [63:0] rotated_product(input logic [63:0] x, input logic [63:0] y, input logic [1:0] rotation);
        logic [31:0] s;
        logic [31:0] t;
        logic [31:0] u;
        logic [31:0] k1;
        logic [31:0] k2;
        logic [31:0] k3;
        logic [31:0] p_re;
        logic [31:0] p_im;
        s = ref_add(x[31:0], x[63:32], 1'b0);
        t = ref_add(y[31:0], y[63:32], 1'b0);
        u = ref_add(y[63:32], y[31:0], 1'b1);
        k1 = ref_mul(s, y[31:0]);
        k2 = ref_mul(x[31:0], u);
        k3 = ref_mul(x[63:32], t);
        p_re = ref_add(k1, k3, 1'b1);
        p_im = ref_add(k1, k2, 1'b0);
        case (rotation)
            2'd0: return {p_im, p_re};
            2'd1: return {p_re, p_im ^ SIGN};
            2'd2: return {p_im ^ SIGN, p_re ^ SIGN};
            default: return {p_re ^ SIGN, p_im};
        endcase
    endfunction

    // operand generators
    function automatic logic [31:0] random_normal();
        return {1'($urandom()), 8'(110 + ($urandom() % 35)), 23'($urandom())};
    endfunction

    function automatic logic [31:0] random_special();
        case ($urandom() % 14)
            0: return 32'h00000000;
            1: return 32'h80000000;
            2: return 32'h7F800000;
            3: return 32'hFF800000;
            4: return 32'h7FC00000;
            5: return 32'hFFA00001;
            6: return 32'h00000001;
            7: return 32'h807FFFFF;
            8: return 32'h00800000;
            9: return 32'h7F7FFFFF;
            10: return 32'h3F800000;
            11: return {1'($urandom()), 8'(1 + ($urandom() % 8)), 23'($urandom())};
            12: return {1'($urandom()), 8'(245 + ($urandom() % 10)), 23'($urandom())};
            default: return random_normal();
        endcase
    endfunction

    function automatic logic [15:0] random_half();
        if (($urandom() % 8) == 0) begin
            return 16'($urandom());
        end
        return {1'($urandom()), 5'(8 + ($urandom() % 16)), 10'($urandom())};
    endfunction

    // kind 0 normal, 1 specials, 2 directed x = +inf, 3 directed x = 0
    function automatic logic [63:0] random_entry(input int kind, input logic fp16);
        if (fp16) begin
            return {32'($urandom()), random_half(), random_half()};
        end
        if (kind == 1) begin
            return {random_special(), random_special()};
        end
        return {random_normal(), random_normal()};
    endfunction

    // one update at the origin, with its effect on the model
    task automatic schedule_update(input int slot, input logic [1:0] bank, input logic [1:0] rotation,
                                   input logic first, input logic drain, input logic conj_x, input logic conj_y,
                                   input logic fp16_x, input logic fp16_y, input int kind, input logic lost);
        logic [255:0] x;
        logic [255:0] y;
        logic [63:0]  x_element;
        logic [63:0]  y_element;
        logic [63:0]  sum;
        logic [31:0]  base_re;
        logic [31:0]  base_im;
        for (int i = 0; i < 4; i++) begin
            if (kind == 2) begin
                x[64 * i +: 64] = {32'h00000000, 32'h7F800000};
                y[64 * i +: 64] = {32'h00000000, 32'h3F800000};
            end else if (kind == 3) begin
                x[64 * i +: 64] = {32'h00000000, 32'h00000000};
                y[64 * i +: 64] = {32'h40000000, 32'hBF800000};
            end else begin
                x[64 * i +: 64] = random_entry(kind, fp16_x);
                y[64 * i +: 64] = random_entry(kind, fp16_y);
            end
        end
        sched_valid[slot] = 1'b1;
        sched_x[slot] = x;
        sched_y[slot] = y;
        sched_mode[slot] = {fp16_y, fp16_x, conj_y, conj_x, drain, first, rotation, bank};
        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 4; j++) begin
                x_element = operand(x[64 * i +: 64], fp16_x, conj_x);
                y_element = operand(y[64 * j +: 64], fp16_y, conj_y);
                sum = rotated_product(x_element, y_element, rotation);
                base_re = first ? SIGN : model_re[bank][i][j];
                base_im = first ? SIGN : model_im[bank][i][j];
                model_re[bank][i][j] = ref_add(base_re, sum[31:0], 1'b0);
                model_im[bank][i][j] = ref_add(base_im, sum[63:32], 1'b0);
            end
        end
        if (first) begin
            model_known[bank] = 1'b1;
        end
        if (lost) begin
            model_known[bank] = 1'b0;
        end
        if (drain && !lost) begin
            for (int r = 0; r < 2; r++) begin
                for (int c = 0; c < 4; c++) begin
                    for (int e = 0; e < 2; e++) begin
                        expect_valid[r][slot + r + DRAIN_LATENCY + 2 * c + e] = 1'b1;
                        expect_data[r][slot + r + DRAIN_LATENCY + 2 * c + e] =
                            {model_im[bank][2 * r + e][c], model_re[bank][2 * r + e][c]};
                    end
                end
            end
            drains_expected++;
            if (slot + 40 > last_cycle) begin
                last_cycle = slot + 40;
            end
        end
    endtask

    // A command is count back-to-back updates. Its drain update is held back
    // to keep drains eight cycles apart, as the sequencer does.
    task automatic schedule_command(input logic [1:0] bank, input logic [1:0] rotation, input logic clear,
                                    input logic drain, input logic conj_x, input logic conj_y,
                                    input logic fp16_x, input logic fp16_y, input int count, input int kind,
                                    input logic lost);
        for (int k = 0; k < count; k++) begin
            if (drain && (k == count - 1) && (next_slot < last_drain + 8)) begin
                next_slot = last_drain + 8;
            end
            schedule_update(next_slot, bank, rotation, clear && (k == 0), drain && (k == count - 1),
                            conj_x, conj_y, fp16_x, fp16_y, kind, lost);
            if (drain && (k == count - 1)) begin
                last_drain = next_slot;
            end
            next_slot = next_slot + 2;
        end
    endtask

    // command list
    initial begin
        logic [1:0] bank;
        logic       clear;
        int         gap;
        for (int t = 0; t < CYCLES; t++) begin
            sched_valid[t] = 1'b0;
            sched_x[t] = 256'b0;
            sched_y[t] = 256'b0;
            sched_mode[t] = 10'b0;
            reset_low[t] = (t < 16);
            for (int r = 0; r < 2; r++) begin
                expect_valid[r][t] = 1'b0;
                expect_data[r][t] = 64'b0;
            end
        end
        for (int b = 0; b < 4; b++) begin
            model_known[b] = 1'b0;
        end
        next_slot = START;
        last_drain = -100;
        last_cycle = 0;
        drains_expected = 0;

        // directed: two interleaved banks, every rotation, conjugates, FP16
        schedule_command(2'd0, 2'd0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 4, 0, 1'b0);
        schedule_command(2'd1, 2'd1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 3, 0, 1'b0);
        schedule_command(2'd0, 2'd2, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 5, 0, 1'b0);
        schedule_command(2'd1, 2'd3, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 2, 0, 1'b0);
        schedule_command(2'd2, 2'd0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1, 0, 1'b0);
        schedule_command(2'd3, 2'd1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1, 1, 1'b0);
        schedule_command(2'd2, 2'd2, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 2, 0, 1'b0);

        // x = +inf, y = 1 gives a NaN that each rotation negates differently
        for (int rotation = 0; rotation < 4; rotation++) begin
            schedule_command(2'(rotation), 2'(rotation), 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1, 2, 1'b0);
        end
        schedule_command(2'd0, 2'd1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 2, 0, 1'b0);
        schedule_command(2'd0, 2'd2, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1, 2, 1'b0);
        schedule_command(2'd3, 2'd3, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 6, 1, 1'b0);

        // x = 0, y = -1 + 2i gives p = (-0, +0), so every rotation puts -0 on one half or both
        for (int rotation = 0; rotation < 4; rotation++) begin
            schedule_command(2'(3 - rotation), 2'(rotation), 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1, 3, 1'b0);
        end
        schedule_command(2'd2, 2'd1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1, 3, 1'b0);
        schedule_command(2'd2, 2'd0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1, 3, 1'b0);

        // a drained bank restarted by the very next update
        schedule_command(2'd1, 2'd0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 3, 0, 1'b0);
        schedule_command(2'd1, 2'd1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 4, 0, 1'b0);

        // random commands
        for (int n = 0; n < RANDOM_COMMANDS; n++) begin
            bank = 2'($urandom());
            clear = model_known[bank] ? 1'($urandom()) : 1'b1;
            gap = (($urandom() % 4) == 0) ? int'($urandom() % 4) : 0;
            next_slot = next_slot + gap;
            schedule_command(bank, 2'($urandom()), clear, (($urandom() % 3) != 0), 1'($urandom()),
                             1'($urandom()), (($urandom() % 4) == 0), (($urandom() % 4) == 0),
                             1 + int'($urandom() % 6), int'($urandom() % 2), 1'b0);
        end

        // reset in the middle of a drained command, then a new tile
        next_slot = next_slot + 30;
        schedule_command(2'd2, 2'd1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 3, 0, 1'b1);
        reset_start = next_slot + 4;
        for (int t = reset_start; t < reset_start + 16; t++) begin
            reset_low[t] = 1'b1;
        end
        next_slot = reset_start + 16 + 2;
        last_drain = -100;
        schedule_command(2'd2, 2'd2, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 3, 0, 1'b0);
        schedule_command(2'd0, 2'd3, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1, 1, 1'b0);
    end

    function automatic logic reset_near(input int now);
        for (int t = now - 8; t <= now; t++) begin
            if (reset_low[t]) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // drive and check on the falling edge
    initial begin
        int a;
        logic [9:0] mode;
        cycle = 0;
        errors = 0;
        words_checked = 0;
        forever begin
            @(negedge clk);

            // reset and passing bus
            rst_n = !reset_low[cycle];
            for (int c = 0; c < 4; c++) begin
                pb_drive[c] = {8'($urandom()), 32'($urandom()), 32'($urandom()), 32'($urandom()), 32'($urandom())};
                pb_history[cycle][c] = pb_drive[c];
            end
            for (int r = 0; r < 2; r++) begin
                dr_edge_data[r] = {32'($urandom()), 32'($urandom())};
            end

            // x reads of row r arrive r + 1 cycles after the origin, with random data otherwise
            for (int r = 0; r < 2; r++) begin
                a = cycle - r - 1;
                x_rd_data_0[r] = {32'($urandom()), 32'($urandom())};
                x_rd_data_1[r] = {32'($urandom()), 32'($urandom())};
                x_rd_valid[r] = 1'b0;
                mode = 10'($urandom());
                if ((a >= 0) && sched_valid[a]) begin
                    x_rd_valid[r] = 1'b1;
                    mode = sched_mode[a];
                    x_rd_data_0[r] = sched_x[a][128 * r +: 64];
                    x_rd_data_1[r] = sched_x[a][128 * r + 64 +: 64];
                end
                x_rd_bank[r] = mode[1:0];
                x_rd_rotation[r] = mode[3:2];
                x_rd_first[r] = mode[4];
                x_rd_drain[r] = mode[5];
                x_rd_conj[r] = mode[6];
                x_rd_fp16[r] = mode[8];
            end

            // y reads of column c arrive c + 1 cycles after the origin
            for (int c = 0; c < 4; c++) begin
                a = cycle - c - 1;
                y_rd_data[c] = {32'($urandom()), 32'($urandom())};
                y_rd_valid[c] = 1'b0;
                mode = 10'($urandom());
                if ((a >= 0) && sched_valid[a]) begin
                    y_rd_valid[c] = 1'b1;
                    mode = sched_mode[a];
                    y_rd_data[c] = sched_y[a][64 * c +: 64];
                end
                y_rd_conj[c] = mode[7];
                y_rd_fp16[c] = mode[9];
            end

            // drain stream at the west edge of each row, known from the second cycle of reset on
            for (int r = 0; r < 2; r++) begin
                if (cycle < 2) begin
                    continue;
                end
                if (dr_out_valid[r][0] !== expect_valid[r][cycle]) begin
                    errors++;
                    $error("cycle %0d row %0d: drain valid %b, expected %b", cycle, r,
                           dr_out_valid[r][0], expect_valid[r][cycle]);
                end else if (expect_valid[r][cycle]) begin
                    words_checked++;
                    if (dr_out_data[r][0] !== expect_data[r][cycle]) begin
                        errors++;
                        $error("cycle %0d row %0d: drain data %h, expected %h", cycle, r,
                               dr_out_data[r][0], expect_data[r][cycle]);
                    end
                end
            end

            // Feeder outputs: x element 0 four cycles after its row's read, element 1 in the next cycle, and y held for both
            if ((cycle >= 8) && !reset_near(cycle)) begin
                for (int r = 0; r < 2; r++) begin
                    a = cycle - r - 5;
                    mode = sched_valid[a + 1] ? sched_mode[a + 1] : sched_mode[a];
                    if ((x_in_ctrl[r][0][0] !== (sched_valid[a] | sched_valid[a + 1])) ||
                        (x_in_ctrl[r][0][0] && (x_in_ctrl[r][0][7:1] !== {mode[5:4], mode[3:2], mode[1:0], sched_valid[a]}))) begin
                        errors++;
                        $error("cycle %0d row %0d: x feeder control %h wrong", cycle, r, x_in_ctrl[r][0]);
                    end
                end
                for (int c = 0; c < 4; c++) begin
                    a = cycle - c - 5;
                    if (y_in_valid[0][c] !== (sched_valid[a] | sched_valid[a + 1])) begin
                        errors++;
                        $error("cycle %0d column %0d: y feeder valid %b wrong", cycle, c, y_in_valid[0][c]);
                    end
                end
            end

            // passing bus, one stage per tile row
            if (cycle >= 2) begin
                for (int c = 0; c < 4; c++) begin
                    if (pb_out[0][c] !== pb_history[cycle - 1][c]) begin
                        errors++;
                        $error("cycle %0d column %0d: row 0 passing bus wrong", cycle, c);
                    end
                    if (pb_out[1][c] !== pb_history[cycle - 2][c]) begin
                        errors++;
                        $error("cycle %0d column %0d: row 1 passing bus wrong", cycle, c);
                    end
                end
            end

            // x east and y south, one tile per cycle
            if ((cycle >= 20) && !reset_low[cycle - 1] && !reset_low[cycle - 2]) begin
                for (int r = 0; r < 2; r++) begin
                    for (int c = 0; c < 4; c++) begin
                        if (x_out_ctrl[r][c][0] !== x_ctrl_before[r][c][0]) begin
                            errors++;
                            $error("cycle %0d tile %0d,%0d: x valid not forwarded", cycle, r, c);
                        end else if (x_ctrl_before[r][c][0] &&
                                     ((x_out_ctrl[r][c] !== x_ctrl_before[r][c]) || (x_out_data[r][c] !== x_in_before[r][c]))) begin
                            errors++;
                            $error("cycle %0d tile %0d,%0d: x not forwarded", cycle, r, c);
                        end
                        if (y_out_valid[r][c] !== y_valid_before[r][c]) begin
                            errors++;
                            $error("cycle %0d tile %0d,%0d: y valid not forwarded", cycle, r, c);
                        end else if (y_valid_before[r][c] && (y_out_data[r][c] !== y_in_before[r][c])) begin
                            errors++;
                            $error("cycle %0d tile %0d,%0d: y not forwarded", cycle, r, c);
                        end
                    end
                end
            end

            // Every valid output is low from the second cycle of a reset,
            // because the tiles register rst_n once more.
            if ((cycle >= 2) && reset_low[cycle - 1] && reset_low[cycle - 2]) begin
                for (int r = 0; r < 2; r++) begin
                    for (int c = 0; c < 4; c++) begin
                        if ((x_out_ctrl[r][c][0] !== 1'b0) || (y_out_valid[r][c] !== 1'b0) || (dr_out_valid[r][c] !== 1'b0)) begin
                            errors++;
                            $error("cycle %0d tile %0d,%0d: valid output during reset", cycle, r, c);
                        end
                    end
                end
            end

            for (int r = 0; r < 2; r++) begin
                for (int c = 0; c < 4; c++) begin
                    x_in_before[r][c] = x_in_data[r][c];
                    x_ctrl_before[r][c] = x_in_ctrl[r][c];
                    y_in_before[r][c] = y_in_data[r][c];
                    y_valid_before[r][c] = y_in_valid[r][c];
                    if (scan_out[r][c] !== 4'b0) begin
                        errors++;
                        $error("cycle %0d tile %0d,%0d: scan_out not tied off", cycle, r, c);
                    end
                end
            end

            if (cycle == last_cycle) begin
                $display("tile array: %0d drains, %0d drain words checked, %0d errors, %0d cycles",
                         drains_expected, words_checked, errors, cycle);
                if ((errors != 0) || (words_checked != 16 * drains_expected)) begin
                    $fatal(1, "opa_tile_tb FAILED");
                end
                $display("opa_tile_tb PASSED");
                $finish;
            end
            cycle++;
        end
    end

endmodule
