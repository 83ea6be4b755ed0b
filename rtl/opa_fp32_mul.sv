// FP32 multiplier in two halves around one register stage. The first half
// forms the significand product in carry-save form and works out the special
// cases, the exponent limits and the tie cases from the trailing zeros of the
// inputs. The second half sums the product twice, once with the rounding half
// unit of each normalization, and picks one by the leading bit.
module opa_fp32_mul (
    input  logic        clk,
    input  logic        enable,
    input  logic        test_enable,
    input  logic [31:0] a,
    input  logic [31:0] b,
    output logic [31:0] product
);

    // unpack
    logic [7:0]  a_exp;
    logic [7:0]  b_exp;
    logic [23:0] a_sig;
    logic [23:0] b_sig;
    logic        a_zero;
    logic        b_zero;
    logic        a_inf;
    logic        b_inf;
    logic        a_nan;
    logic        b_nan;

    assign a_exp = a[30:23];
    assign b_exp = b[30:23];
    assign a_sig = {1'b1, a[22:0]};
    assign b_sig = {1'b1, b[22:0]};
    assign a_zero = a_exp == 8'd0;
    assign b_zero = b_exp == 8'd0;
    assign a_inf = (a_exp == 8'hff) & (a[22:0] == 23'd0);
    assign b_inf = (b_exp == 8'hff) & (b[22:0] == 23'd0);
    assign a_nan = (a_exp == 8'hff) & (a[22:0] != 23'd0);
    assign b_nan = (b_exp == 8'hff) & (b[22:0] != 23'd0);

    // exponent and its limits for both normalizations
    logic [9:0] exp_sum;
    logic       tiny_low;
    logic       tiny_high;
    logic       overflow_low;
    logic       overflow_high;

    assign exp_sum = {2'b00, a_exp} + {2'b00, b_exp} - 10'd127;
    assign tiny_low = exp_sum[9] | (exp_sum == 10'd0);
    assign tiny_high = exp_sum[9];
    assign overflow_low = ~exp_sum[9] & (exp_sum >= 10'd255);
    assign overflow_high = ~exp_sum[9] & (exp_sum >= 10'd254);

    // The trailing zeros of the product are the sum of those of the inputs, so
    // the exact ties of both normalizations are known before the product is.
    function automatic logic [4:0] trailing_zeros(input logic [23:0] value);
        logic [4:0] count;
        count = 5'd23;
        for (int i = 22; i >= 0; i--) begin
            if (value[i]) begin
                count = 5'(i);
            end
        end
        return count;
    endfunction

    logic [5:0] product_zeros;
    logic       tie_high;
    logic       tie_low;

    assign product_zeros = {1'b0, trailing_zeros(a_sig)} + {1'b0, trailing_zeros(b_sig)};
    assign tie_high = product_zeros == 6'd23;
    assign tie_low = product_zeros == 6'd22;

    // significand product
    /* verilator lint_off UNUSEDSIGNAL */
    logic [47:0] tree_sum;
    logic [47:0] tree_carry;
    /* verilator lint_on UNUSEDSIGNAL */

    opa_fp_booth_tree u_tree (
        .a     (a_sig),
        .b     (b_sig),
        .sum   (tree_sum),
        .carry (tree_carry)
    );

    // The Booth tree leaves bits 4 to 0 and 6 of its carry row at zero. The sum
    // bits below 5 then never carry into a used bit, so none of these are
    // registered.
    logic [47:5] tree_sum_q;
    logic [47:7] tree_carry_high_q;
    logic        tree_carry_5_q;
    logic [7:0]  exp_q;
    logic        tiny_low_q;
    logic        tiny_high_q;
    logic        overflow_low_q;
    logic        overflow_high_q;
    logic        tie_high_q;
    logic        tie_low_q;
    logic        sign_q;
    logic        nan_q;
    logic        inf_q;
    logic        zero_q;

    // stage register, clock gated
    logic stage_clk;

    opa_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        tree_sum_q <= tree_sum[47:5];
        tree_carry_high_q <= tree_carry[47:7];
        tree_carry_5_q <= tree_carry[5];
        exp_q <= exp_sum[7:0];
        tiny_low_q <= tiny_low;
        tiny_high_q <= tiny_high;
        overflow_low_q <= overflow_low;
        overflow_high_q <= overflow_high;
        tie_high_q <= tie_high;
        tie_low_q <= tie_low;
        sign_q <= a[31] ^ b[31];
        nan_q <= a_nan | b_nan | (a_inf & b_zero) | (a_zero & b_inf);
        inf_q <= a_inf | b_inf;
        zero_q <= a_zero | b_zero;
    end

    // The low sum carries half a unit of the lower normalization and the high
    // sum half a unit of the upper one, which rounds half up. A tie then clears
    // the last bit. A low sum that reaches 2^47 has rounded up into the upper
    // range, where the high sum is the right one. Only the bits above each
    // rounding position are read.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [47:0] sum_low;
    logic [47:0] sum_high;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        upper;
    logic [22:0] frac;
    logic [7:0]  exp_final;
    logic        tiny;
    logic        overflow;

    assign sum_low = {tree_sum_q, 5'd0} + {tree_carry_high_q, 1'b0, tree_carry_5_q, 5'd0} + 48'h400000;
    assign sum_high = {tree_sum_q, 5'd0} + {tree_carry_high_q, 1'b0, tree_carry_5_q, 5'd0} + 48'h800000;
    assign upper = sum_low[47];
    assign frac = upper ? {sum_high[46:25], sum_high[24] & ~tie_high_q} : {sum_low[45:24], sum_low[23] & ~tie_low_q};
    assign exp_final = upper ? exp_q + 8'd1 : exp_q;
    assign tiny = upper ? tiny_high_q : tiny_low_q;
    assign overflow = upper ? overflow_high_q : overflow_low_q;

    // result
    always_comb begin
        if (nan_q) begin
            product = 32'h7fc00000;
        end else if (inf_q | (overflow & ~zero_q)) begin
            product = {sign_q, 8'hff, 23'd0};
        end else if (zero_q | tiny) begin
            product = {sign_q, 31'd0};
        end else begin
            product = {sign_q, exp_final, frac};
        end
    end

endmodule
