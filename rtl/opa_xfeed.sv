// The x feeder of one tile row turns a pair of operand buffer reads into the
// row's x broadcast. Both elements are widened from FP16 if asked for,
// conjugated if asked for, and registered together. One adder then forms
// s = a + b for element 0 and, in the next cycle, for element 1, while a
// holding register keeps a and b beside the adder, so the row sees element 0
// and element 1 in consecutive cycles.
module opa_xfeed (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        rd_valid,
    input  logic [1:0]  rd_bank,
    input  logic [1:0]  rd_rotation,
    input  logic        rd_first,
    input  logic        rd_drain,
    input  logic        rd_conj,
    input  logic        rd_fp16,
    input  logic [63:0] rd_data_0,
    input  logic [63:0] rd_data_1,
    output logic [95:0] x_data,
    output logic [7:0]  x_ctrl
);

    logic [31:0] half_re_0;
    logic [31:0] half_im_0;
    logic [31:0] half_re_1;
    logic [31:0] half_im_1;
    logic [31:0] a_0;
    logic [31:0] b_0;
    logic [31:0] a_1;
    logic [31:0] b_1;

    logic        read_clk;
    logic [63:0] read_0_q;
    logic [63:0] read_1_q;
    logic [5:0]  read_fields_q;
    logic        send_0_q;
    logic        send_1_q;
    logic        send;
    logic [63:0] send_pair;

    logic        hold_clk;
    logic [63:0] hold_q;
    logic [6:0]  hold_fields_q;
    logic        hold_valid_q;
    logic [31:0] sum;

    logic        out_clk;
    logic [95:0] out_data_q;
    logic [6:0]  out_fields_q;
    logic        out_valid_q;

    // widen
    opa_fp16_widen u_widen_re_0 (
        .half   (rd_data_0[15:0]),
        .single (half_re_0)
    );

    opa_fp16_widen u_widen_im_0 (
        .half   (rd_data_0[31:16]),
        .single (half_im_0)
    );

    opa_fp16_widen u_widen_re_1 (
        .half   (rd_data_1[15:0]),
        .single (half_re_1)
    );

    opa_fp16_widen u_widen_im_1 (
        .half   (rd_data_1[31:16]),
        .single (half_im_1)
    );

    // select format, conjugate
    assign a_0 = rd_fp16 ? half_re_0 : rd_data_0[31:0];
    assign b_0 = (rd_fp16 ? half_im_0 : rd_data_0[63:32]) ^ {rd_conj, 31'b0};
    assign a_1 = rd_fp16 ? half_re_1 : rd_data_1[31:0];
    assign b_1 = (rd_fp16 ? half_im_1 : rd_data_1[63:32]) ^ {rd_conj, 31'b0};

    // read register, both elements
    opa_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (rd_valid),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_0_q <= {b_0, a_0};
        read_1_q <= {b_1, a_1};
        read_fields_q <= {rd_drain, rd_first, rd_rotation, rd_bank};
    end

    // Reads come at most every other cycle, so the two send cycles of one
    // pair never overlap those of the next.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            send_0_q <= 1'b0;
            send_1_q <= 1'b0;
        end else begin
            send_0_q <= rd_valid;
            send_1_q <= send_0_q;
        end
    end

    assign send = send_0_q | send_1_q;
    assign send_pair = send_1_q ? read_1_q : read_0_q;

    // pre-sum s = a + b
    opa_fp32_add u_add (
        .clk         (clk),
        .enable      (send),
        .test_enable (scan_en),
        .a           (send_pair[31:0]),
        .b           (send_pair[63:32]),
        .subtract    (1'b0),
        .sum         (sum)
    );

    opa_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (send),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold_q <= send_pair;
        hold_fields_q <= {read_fields_q, send_1_q};
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hold_valid_q <= 1'b0;
        end else begin
            hold_valid_q <= send;
        end
    end

    // output register
    opa_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (hold_valid_q),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
        out_data_q <= {sum, hold_q};
        out_fields_q <= hold_fields_q;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid_q <= 1'b0;
        end else begin
            out_valid_q <= hold_valid_q;
        end
    end

    assign x_data = out_data_q;
    assign x_ctrl = {out_fields_q, out_valid_q};

endmodule
