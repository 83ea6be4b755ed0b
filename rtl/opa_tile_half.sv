// One half of the tile cell, instantiated once for the real part and once for
// the imaginary part. It multiplies its own operand pair (k3 or k2), keeps its
// own registered copy of the shared k1 product, forms the post-add and then
// accumulates the rotated product into its accumulator bank. Rotation swaps in
// the other half's post-add register and folds any negation into the
// accumulate adder's subtract input, since C - p equals C + (-p) exactly.
module opa_tile_half (
    input  logic            clk,
    input  logic            scan_en,
    input  logic            mul_enable,
    input  logic [31:0]     mul_a,
    input  logic [31:0]     mul_b,
    input  logic [31:0]     k1_product,
    input  logic            k_load,
    input  logic            post_enable,
    input  logic            post_subtract,
    input  logic            p_load,
    output logic [31:0]     p_out,
    input  logic [31:0]     p_other,
    input  logic            acc_enable,
    input  logic            rotate_swap,
    input  logic            rotate_subtract,
    input  logic [3:0][7:0] read_select,
    input  logic            read_clear,
    input  logic [7:0]      write_enable,
    input  logic [7:0]      drain_select,
    output logic [31:0]     drain_data
);

    logic [31:0] product;
    logic        k_clk;
    logic [31:0] k_q;
    logic [31:0] k1_q;
    logic [31:0] post_sum;
    logic        p_clk;
    logic [31:0] p_q;
    logic [31:0] rotated;
    logic [31:0] acc_operand;
    logic [31:0] acc_sum;

    // own product
    opa_fp32_mul u_mul (
        .clk         (clk),
        .enable      (mul_enable),
        .test_enable (scan_en),
        .a           (mul_a),
        .b           (mul_b),
        .product     (product)
    );

    // product registers
    opa_clock_gate u_k_gate (
        .clk         (clk),
        .enable      (k_load),
        .test_enable (scan_en),
        .gated_clk   (k_clk)
    );

    always_ff @(posedge k_clk) begin
        k_q <= product;
        k1_q <= k1_product;
    end

    // post-add
    opa_fp32_add u_post (
        .clk         (clk),
        .enable      (post_enable),
        .test_enable (scan_en),
        .a           (k1_q),
        .b           (k_q),
        .subtract    (post_subtract),
        .sum         (post_sum)
    );

    opa_clock_gate u_p_gate (
        .clk         (clk),
        .enable      (p_load),
        .test_enable (scan_en),
        .gated_clk   (p_clk)
    );

    always_ff @(posedge p_clk) begin
        p_q <= post_sum;
    end

    assign p_out = p_q;

    // rotate and accumulate
    assign rotated = rotate_swap ? p_other : p_q;

    opa_fp32_add u_acc (
        .clk         (clk),
        .enable      (acc_enable),
        .test_enable (scan_en),
        .a           (acc_operand),
        .b           (rotated),
        .subtract    (rotate_subtract),
        .sum         (acc_sum)
    );

    opa_tile_acc_bank u_bank (
        .clk          (clk),
        .scan_en      (scan_en),
        .write_enable (write_enable),
        .write_data   (acc_sum),
        .read_select  (read_select),
        .read_clear   (read_clear),
        .read_data    (acc_operand),
        .drain_select (drain_select),
        .drain_data   (drain_data)
    );

endmodule
