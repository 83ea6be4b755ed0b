// The y feeder of one tile column turns an operand buffer read into the
// column's y broadcast. The element is widened from FP16 if asked for,
// conjugated if asked for and registered, then two adders form t = c + d and
// u = d - c. The result is held for two cycles, one for each element that the
// tiles serve.
module opa_yfeed (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        rd_valid,
    input  logic        rd_conj,
    input  logic        rd_fp16,
    input  logic [63:0] rd_data,
    output logic [95:0] y_data,
    output logic        y_valid
);

    logic [31:0] half_re;
    logic [31:0] half_im;
    logic [31:0] c;
    logic [31:0] d;

    logic        read_clk;
    logic [31:0] c_q;
    logic [31:0] d_q;
    logic        add_valid_q;
    logic        load_valid_q;
    logic        repeat_valid_q;
    logic [31:0] t;
    logic [31:0] u;

    logic        out_clk;
    logic [95:0] out_data_q;
    logic        out_valid_q;

    // widen
    opa_fp16_widen u_widen_re (
        .half   (rd_data[15:0]),
        .single (half_re)
    );

    opa_fp16_widen u_widen_im (
        .half   (rd_data[31:16]),
        .single (half_im)
    );

    // select format, conjugate
    assign c = rd_fp16 ? half_re : rd_data[31:0];
    assign d = (rd_fp16 ? half_im : rd_data[63:32]) ^ {rd_conj, 31'b0};

    // read register
    opa_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (rd_valid),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        c_q <= c;
        d_q <= d;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            add_valid_q <= 1'b0;
            load_valid_q <= 1'b0;
            repeat_valid_q <= 1'b0;
            out_valid_q <= 1'b0;
        end else begin
            add_valid_q <= rd_valid;
            load_valid_q <= add_valid_q;
            repeat_valid_q <= load_valid_q;
            out_valid_q <= load_valid_q | repeat_valid_q;
        end
    end

    // pre-sums t = c + d, u = d - c
    opa_fp32_add u_add_t (
        .clk         (clk),
        .enable      (add_valid_q),
        .test_enable (scan_en),
        .a           (c_q),
        .b           (d_q),
        .subtract    (1'b0),
        .sum         (t)
    );

    opa_fp32_add u_add_u (
        .clk         (clk),
        .enable      (add_valid_q),
        .test_enable (scan_en),
        .a           (d_q),
        .b           (c_q),
        .subtract    (1'b1),
        .sum         (u)
    );

    // Output register. The read register still holds c here, because the
    // next read cannot load it before this edge.
    opa_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (load_valid_q),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
        out_data_q <= {u, t, c_q};
    end

    assign y_data = out_data_q;
    assign y_valid = out_valid_q;

endmodule
