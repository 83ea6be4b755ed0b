// FP32 adder in two halves around one register stage, built from a near and a
// far path so that each half fits the two-cycle accumulate loop. The near path
// takes effective subtractions with exponents at most one apart. It subtracts
// and anticipates the leading zeros before the register, normalizes after it,
// and never has to round. The far path aligns before the register and adds
// after it, with the rounding folded into a compound adder.
module opa_fp32_add (
    input  logic        clk,
    input  logic        enable,
    input  logic        test_enable,
    input  logic [31:0] a,
    input  logic [31:0] b,
    input  logic        subtract,
    output logic [31:0] sum
);

    // unpack
    logic        a_sign;
    logic        b_sign;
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
    logic        effective_subtract;

    assign a_sign = a[31];
    assign b_sign = b[31] ^ subtract;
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
    assign effective_subtract = a_sign ^ b_sign;

    // An infinity or a single zero operand passes the operand with the larger
    // exponent through unchanged.
    logic special_nan;
    logic special_zero;
    logic special_pass;
    logic zero_sign;

    assign special_nan = a_nan | b_nan | (a_inf & b_inf & effective_subtract);
    assign special_zero = a_zero & b_zero;
    assign special_pass = a_inf | b_inf | a_zero | b_zero;
    assign zero_sign = a_sign & b_sign;

    // exponent difference and swap
    logic [8:0]  diff_ab;
    logic [8:0]  diff_ba;
    logic        a_larger;
    logic [7:0]  shift;
    logic [7:0]  big_exp;
    logic        big_sign;
    logic [22:0] big_frac;
    logic [23:0] small_sig;

    assign diff_ab = {1'b0, a_exp} - {1'b0, b_exp};
    assign diff_ba = {1'b0, b_exp} - {1'b0, a_exp};
    assign a_larger = ~diff_ab[8];
    assign shift = a_larger ? diff_ab[7:0] : diff_ba[7:0];
    assign big_exp = a_larger ? a_exp : b_exp;
    assign big_sign = a_larger ? a_sign : b_sign;
    assign big_frac = a_larger ? a[22:0] : b[22:0];
    assign small_sig = a_larger ? b_sig : a_sig;

    // far path alignment with the lost bits jammed into the last bit
    logic [4:0]  shift_capped;
    logic [53:0] aligned_wide;
    logic        sticky;
    logic [26:0] far_addend;
    logic [26:0] far_operand;

    assign shift_capped = (shift > 8'd31) ? 5'd31 : shift[4:0];
    assign aligned_wide = {small_sig, 30'd0} >> shift_capped;
    assign sticky = |aligned_wide[26:0];
    assign far_addend = {aligned_wide[53:28], aligned_wide[27] | sticky};
    assign far_operand = far_addend ^ {27{effective_subtract}};

    // near path operands, the one with the larger exponent in near_p
    logic        exp_equal;
    logic        a_next;
    logic        b_next;
    logic [24:0] near_p;
    logic [24:0] near_q;

    assign exp_equal = a_exp == b_exp;
    assign a_next = diff_ab == 9'd1;
    assign b_next = diff_ba == 9'd1;
    assign near_p = b_next ? {b_sig, 1'b0} : {a_sig, 1'b0};
    assign near_q = exp_equal ? {b_sig, 1'b0} : b_next ? {1'b0, a_sig} : {1'b0, b_sig};

    // near path subtraction and leading-zero anticipation
    logic [24:0] near_sum;
    logic [24:0] near_sum_plus_one;
    logic        near_carry;
    logic        near_p_larger;
    logic [24:0] near_mag;
    logic [4:0]  near_count;
    logic        near_sign;
    logic        near_cancel;

    opa_fp_compound_adder #(
        .WIDTH (25)
    ) u_near_adder (
        .a              (near_p),
        .b              (~near_q),
        .sum            (near_sum),
        .sum_plus_one   (near_sum_plus_one),
        .carry_plus_one (near_carry)
    );

    opa_fp_lza u_near_lza (
        .a     (near_p),
        .b     (~near_q),
        .count (near_count)
    );

    assign near_p_larger = near_carry;
    assign near_mag = near_p_larger ? near_sum_plus_one : ~near_sum;
    assign near_sign = exp_equal ? (near_p_larger ? a_sign : b_sign) : big_sign;
    assign near_cancel = exp_equal & (a[22:0] == b[22:0]);

    // stage register
    logic        nan_q;
    logic        zero_q;
    logic        pass_q;
    logic        zero_sign_q;
    logic [7:0]  big_exp_q;
    logic        big_sign_q;
    logic [22:0] big_frac_q;
    logic [26:0] far_operand_q;
    logic        effective_subtract_q;
    logic        exp_equal_q;
    logic        exp_adjacent_q;
    logic [24:0] near_mag_q;
    logic [4:0]  near_count_q;
    logic        near_sign_q;
    logic        near_cancel_q;

    // stage register, clock gated
    logic stage_clk;

    opa_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        nan_q <= special_nan;
        zero_q <= special_zero;
        pass_q <= special_pass;
        zero_sign_q <= zero_sign;
        big_exp_q <= big_exp;
        big_sign_q <= big_sign;
        big_frac_q <= big_frac;
        far_operand_q <= far_operand;
        effective_subtract_q <= effective_subtract;
        exp_equal_q <= exp_equal;
        exp_adjacent_q <= a_next | b_next;
        near_mag_q <= near_mag;
        near_count_q <= near_count;
        near_sign_q <= near_sign;
        near_cancel_q <= near_cancel;
    end

    // We add 2, half a unit in the last place of a left-normalized result, so
    // every normalization needs either the upper sum or the upper sum plus one.
    // A row of half adders frees the low carry slot of the upper part for the
    // carry out of the four low bits. The inverted operand of a subtraction
    // has effective_subtract as its sign extension.
    logic [4:0]  far_low;
    logic [23:0] far_upper_big;
    logic [23:0] far_half_sum;
    logic [23:0] far_half_carry;
    logic [23:0] far_upper;
    logic [23:0] far_upper_plus_one;
    logic        far_carry_unused;

    assign far_low = {1'b0, big_frac_q[0], 3'b000} + {1'b0, far_operand_q[3:0]} + {4'd0, effective_subtract_q} + 5'd2;
    assign far_upper_big = {2'b01, big_frac_q[22:1]};
    assign far_half_sum = far_upper_big ^ {effective_subtract_q, far_operand_q[26:4]};
    assign far_half_carry = {far_upper_big[22:0] & far_operand_q[26:4], far_low[4]};

    opa_fp_compound_adder #(
        .WIDTH (24)
    ) u_far_adder (
        .a              (far_half_sum),
        .b              (far_half_carry),
        .sum            (far_upper),
        .sum_plus_one   (far_upper_plus_one),
        .carry_plus_one (far_carry_unused)
    );

    // far path rounding in three positions
    logic        round_unshifted;
    logic        round_right;
    logic        tie_left;
    logic        tie_unshifted;
    logic        tie_right;
    logic        carry_unshifted;
    logic [22:0] frac_left;
    logic [22:0] frac_unshifted;
    logic [22:0] frac_right;
    logic        view_right;
    logic        view_unshifted;
    logic [22:0] far_frac;
    logic [8:0]  far_exp;
    logic [31:0] far_result;

    assign round_unshifted = far_low[2] & far_low[1];
    assign round_right = far_low[3:0] >= 4'd10;
    assign tie_left = far_low[1:0] == 2'b00;
    assign tie_unshifted = far_low[2:0] == 3'b110;
    assign tie_right = far_low[3:0] == 4'b1010;
    assign carry_unshifted = far_low[3] & round_unshifted;

    assign frac_left = {far_upper[20:0], far_low[3], far_low[2] & ~tie_left};
    assign frac_unshifted = {carry_unshifted ? far_upper_plus_one[21:0] : far_upper[21:0], (far_low[3] ^ round_unshifted) & ~tie_unshifted};
    assign frac_right = round_right ? {far_upper_plus_one[22:1], far_upper_plus_one[0] & ~tie_right} : {far_upper[22:1], far_upper[0] & ~tie_right};

    // normalization by the top bit after rounding
    assign view_right = carry_unshifted ? far_upper_plus_one[23] : far_upper[23];
    assign view_unshifted = ~view_right & far_upper[22];
    assign far_frac = view_right ? frac_right : view_unshifted ? frac_unshifted : frac_left;
    assign far_exp = view_right ? {1'b0, big_exp_q} + 9'd1 : view_unshifted ? {1'b0, big_exp_q} : {1'b0, big_exp_q} - 9'd1;
    assign far_result = (far_exp >= 9'd255) ? {big_sign_q, 8'hff, 23'd0} : {big_sign_q, far_exp[7:0], far_frac};

    // near path normalization, with one more place when the count was short
    logic [24:0] near_shifted;
    logic [22:0] near_frac;
    logic [8:0]  near_exp_estimate;
    logic [8:0]  near_exp;
    logic [31:0] near_result;
    logic        near_selected;

    assign near_shifted = near_mag_q << near_count_q;
    assign near_frac = near_shifted[24] ? near_shifted[23:1] : near_shifted[22:0];
    assign near_exp_estimate = {1'b0, big_exp_q} - {4'd0, near_count_q};
    assign near_exp = near_shifted[24] ? near_exp_estimate : near_exp_estimate - 9'd1;
    assign near_result = (near_exp[8] | (near_exp == 9'd0) | near_cancel_q) ? {near_sign_q & ~near_cancel_q, 31'd0} : {near_sign_q, near_exp[7:0], near_frac};
    // Exponents one apart with no cancellation leave a 25-bit result that needs
    // rounding, so the far path takes that case. Every near result is exact.
    assign near_selected = effective_subtract_q & (exp_equal_q | (exp_adjacent_q & ~near_mag_q[24]));

    // result
    always_comb begin
        if (nan_q) begin
            sum = 32'h7fc00000;
        end else if (zero_q) begin
            sum = {zero_sign_q, 31'd0};
        end else if (pass_q) begin
            sum = {big_sign_q, big_exp_q, big_frac_q};
        end else if (near_selected) begin
            sum = near_result;
        end else begin
            sum = far_result;
        end
    end

endmodule
