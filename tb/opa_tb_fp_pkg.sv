`timescale 1ns/1ps

// Reference arithmetic of the testbench, on FP32 and FP16 bit patterns
package opa_tb_fp_pkg;

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;
  localparam logic [31:0] SIGN_BIT = 32'h8000_0000;

  function automatic bit is_nan(input logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] != 0;
  endfunction

  function automatic bit is_inf(input logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] == 0;
  endfunction

  function automatic bit is_zero(input logic [31:0] value);
    return value[30:0] == 0;
  endfunction

  // Subnormal operands become a zero of the same sign
  function automatic logic [31:0] flush_input(input logic [31:0] value);
    if (value[30:23] == 0)
      return {value[31], 31'b0};
    return value;
  endfunction

  // Rounds sign * significand * 2^exponent to FP32, nearest even. The
  // significand is rounded to 24 bits first and only then compared with the
  // smallest normal, so tininess is detected after rounding.
  function automatic logic [31:0] round_pack(input bit sign, input int exponent,
                                             input logic [63:0] significand);
    /*verilator no_inline_task*/
    int msb;
    int shift;
    int biased;
    logic [63:0] kept;
    logic [63:0] rest;
    logic [63:0] half;

    if (significand == 0)
      return {sign, 31'b0};
    msb = 63;
    while (!significand[msb])
      msb--;
    shift = msb - 23;

    if (shift > 0) begin
      kept = significand >> shift;
      rest = significand & ((64'd1 << shift) - 64'd1);
      half = 64'd1 << (shift - 1);
      if (rest > half || (rest == half && kept[0]))
        kept = kept + 64'd1;
      if (kept[24]) begin
        kept = kept >> 1;
        shift = shift + 1;
      end
    end else begin
      kept = significand << (-shift);
    end

    biased = exponent + shift + 150;
    if (biased >= 255)
      return {sign, 8'hFF, 23'b0};
    if (biased <= 0)
      return {sign, 31'b0};
    return {sign, biased[7:0], kept[22:0]};
  endfunction

  function automatic logic [31:0] fp32_mul(input logic [31:0] a_in, input logic [31:0] b_in);
    /*verilator no_inline_task*/
    logic [31:0] a;
    logic [31:0] b;
    logic [63:0] product;
    bit sign;
    int exponent;

    a = flush_input(a_in);
    b = flush_input(b_in);
    sign = a[31] ^ b[31];
    if (is_nan(a) || is_nan(b))
      return CANONICAL_NAN;
    if (is_inf(a) || is_inf(b)) begin
      if (is_zero(a) || is_zero(b))
        return CANONICAL_NAN;
      return {sign, 8'hFF, 23'b0};
    end
    if (is_zero(a) || is_zero(b))
      return {sign, 31'b0};

    product = 64'({1'b1, a[22:0]}) * 64'({1'b1, b[22:0]});
    exponent = int'(a[30:23]) + int'(b[30:23]) - 300;
    return round_pack(sign, exponent, product);
  endfunction

  function automatic logic [31:0] fp32_add(input logic [31:0] a_in, input logic [31:0] b_in);
    /*verilator no_inline_task*/
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] swap;
    logic [63:0] larger;
    logic [63:0] smaller;
    logic [63:0] sum;
    int distance;

    a = flush_input(a_in);
    b = flush_input(b_in);
    if (is_nan(a) || is_nan(b))
      return CANONICAL_NAN;
    if (is_inf(a) && is_inf(b))
      return (a[31] == b[31]) ? a : CANONICAL_NAN;
    if (is_inf(a))
      return a;
    if (is_inf(b))
      return b;
    if (is_zero(a) && is_zero(b))
      return {a[31] & b[31], 31'b0};
    if (is_zero(a))
      return b;
    if (is_zero(b))
      return a;

    if (b[30:0] > a[30:0]) begin
      swap = a;
      a = b;
      b = swap;
    end

    // 32 guard bits, and the bits shifted out of the smaller operand folded
    // into one sticky bit, keep the rounding exact
    distance = int'(a[30:23]) - int'(b[30:23]);
    larger = 64'({1'b1, a[22:0]}) << 32;
    smaller = 64'({1'b1, b[22:0]}) << 32;
    if (distance >= 60)
      smaller = 64'd1;
    else if (distance > 0)
      smaller = (smaller >> distance) | 64'((smaller & ((64'd1 << distance) - 64'd1)) != 0);

    if (a[31] == b[31])
      sum = larger + smaller;
    else
      sum = larger - smaller;
    if (sum == 0)
      return 32'h0000_0000;
    return round_pack(a[31], int'(a[30:23]) - 182, sum);
  endfunction

  function automatic logic [31:0] fp32_sub(input logic [31:0] a, input logic [31:0] b);
    return fp32_add(a, b ^ SIGN_BIT);
  endfunction

  function automatic logic [31:0] fp16_widen(input logic [15:0] half);
    /*verilator no_inline_task*/
    if (half[14:10] == 5'h1F)
      return (half[9:0] == 0) ? {half[15], 8'hFF, 23'b0} : CANONICAL_NAN;
    if (half[14:10] == 0)
      return round_pack(half[15], -24, 64'(half[9:0]));
    return {half[15], 8'(int'(half[14:10]) + 112), half[9:0], 13'b0};
  endfunction

  function automatic logic [31:0] negate(input logic [31:0] value);
    return value ^ SIGN_BIT;
  endfunction

  // Random operands

  function automatic logic [31:0] random_bits32();
    return $urandom();
  endfunction

  // Moderate values that keep long sums finite
  function automatic logic [31:0] random_moderate();
    logic [31:0] value;
    value[31] = $urandom_range(1);
    value[30:23] = 8'($urandom_range(131, 121));
    value[22:0] = 23'($urandom());
    return value;
  endfunction

  function automatic logic [31:0] random_special32();
    /*verilator no_inline_task*/
    logic [31:0] value;
    int pick;
    value = random_bits32();
    pick = $urandom_range(99);
    if (pick < 34)
      value[30:23] = 8'($urandom_range(135, 119));
    else if (pick < 42)
      value[30:23] = 8'($urandom_range(254, 1));
    else if (pick < 50)
      value[30:23] = 8'($urandom_range(66, 60));
    else if (pick < 54)
      value[30:23] = 8'($urandom_range(3, 1));
    else if (pick < 60)
      value[30:23] = 8'h00;
    else if (pick < 66)
      value[30:0] = 31'h0;
    else if (pick < 71)
      value[30:0] = {8'hFF, 23'h0};
    else if (pick < 76)
      value[30:23] = 8'hFF;
    else if (pick < 80)
      value[30:23] = 8'($urandom_range(254, 230));
    else if (pick < 84)
      value[30:23] = 8'($urandom_range(26, 10));
    else if (pick < 92)
      value[22:0] = 23'(value[22:0] & 23'h7F_0000);
    else
      value[30:0] = {8'($urandom_range(129, 125)), 23'h0};
    if (value[30:23] == 8'hFF && pick >= 71 && pick < 76 && value[22:0] == 0)
      value[0] = 1'b1;
    return value;
  endfunction

  function automatic logic [15:0] random_special16();
    /*verilator no_inline_task*/
    logic [15:0] value;
    int pick;
    value = 16'($urandom());
    pick = $urandom_range(99);
    if (pick < 45)
      value[14:10] = 5'($urandom_range(18, 12));
    else if (pick < 55)
      value[14:10] = 5'($urandom_range(30, 1));
    else if (pick < 67)
      value[14:10] = 5'h00;
    else if (pick < 73)
      value[14:0] = 15'h0;
    else if (pick < 79)
      value[14:0] = {5'h1F, 10'h0};
    else if (pick < 85)
      value[14:0] = {5'h1F, 10'($urandom_range(1023, 1))};
    else if (pick < 90)
      value[14:0] = 15'h7BFF;
    else
      value[9:0] = 10'(value[9:0] & 10'h3C0);
    return value;
  endfunction

  // One operand element, FP32 or FP16 flavoured, sometimes with parts that
  // cancel in the pre-sums
  function automatic logic [63:0] random_element(input bit fp16_flavour);
    /*verilator no_inline_task*/
    logic [31:0] re;
    logic [31:0] im;
    int pick;
    pick = $urandom_range(99);
    if (fp16_flavour) begin
      re = {random_special16(), random_special16()};
      if (pick < 10)
        re[31:16] = re[15:0] ^ 16'h8000;
      else if (pick < 16)
        re[31:16] = re[15:0];
      return {random_special32(), re};
    end
    re = random_special32();
    im = random_special32();
    if (pick < 8)
      im = re ^ SIGN_BIT;
    else if (pick < 14)
      im = re;
    return {im, re};
  endfunction

  // Two values whose sum cancels, for the near path of the adder. Their
  // exponents are equal or one apart and they differ only in the lowest
  // depth bits, so the sum keeps between 0 and 24 significant bits.
  function automatic void cancelling_pair(input bit same_sign, output logic [31:0] first,
                                          output logic [31:0] second);
    /*verilator no_inline_task*/
    logic [22:0] low_mask;
    low_mask = 23'((64'h1 << $urandom_range(23)) - 1);
    first = random_moderate();
    if ($urandom_range(3) == 0) begin
      first[22:0] = 23'($urandom()) & low_mask;
      second = {~first[31], first[30:23] - 8'd1, 23'h7F_FFFF ^ (23'($urandom()) & low_mask)};
    end else begin
      second = {~first[31], first[30:23], first[22:0] ^ (23'($urandom()) & low_mask)};
    end
    if (same_sign)
      second[31] = first[31];
  endfunction

  // FP16 subnormal with its leading one at bit lead of the fraction
  function automatic logic [15:0] fp16_subnormal(input int lead);
    logic [9:0] fraction;
    fraction = 10'($urandom()) & 10'((1 << lead) - 1);
    fraction[lead] = 1'b1;
    return {1'($urandom()), 5'h00, fraction};
  endfunction

  // An operand pair whose exact sum lies just off a rounding tie. The smaller
  // operand sits shift places (3 to 24) below the larger one and brings the
  // half-unit bit and its own lowest bit, with zeros between, so only the
  // sticky bit breaks the tie. The parities are set so that rounding the
  // tie to even would give the other neighbour.
  function automatic void sticky_tie_pair(input int shift, input bit opposite,
                                          output logic [31:0] larger, output logic [31:0] smaller);
    /*verilator no_inline_task*/
    logic [23:0] significand;
    larger = random_moderate();
    larger[22:21] = 2'b01;
    significand = {1'b1, 23'($urandom())} & ~24'((1 << shift) - 1);
    significand[shift - 1] = 1'b1;
    significand[0] = 1'b1;
    larger[0] = (shift <= 23) ? significand[shift] : 1'b0;
    smaller = {larger[31] ^ opposite, larger[30:23] - 8'(shift), significand[22:0]};
  endfunction

endpackage
