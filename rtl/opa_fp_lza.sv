// Leading-zero anticipation for the near path of the adder. From the operands
// of p + ~q it marks the bit where the leading one of |p - q| will be, without
// waiting for the carries, and encodes the count of zeros above it. The count
// is exact or one short, so the shifter behind it needs a one-bit correction.
module opa_fp_lza (
    input  logic [24:0] a,
    input  logic [24:0] b,
    output logic [4:0]  count
);

    logic [25:1] transfer;
    logic [25:0] generate_bits;
    logic [25:0] zero_bits;
    logic [24:0] indicator;
    logic [5:0]  group_any;
    logic [1:0]  group_count [7];
    logic        upper_any;
    logic [2:0]  group_index;
    logic [1:0]  within_group;

    // The operands are taken as 26-bit two's complement numbers, p with a 0
    // on top and ~q with a 1, so the top transfer bit is set. Below bit 0 the
    // indicator sees neither a generate nor a zero.
    assign transfer = {1'b1, a[24:1] ^ b[24:1]};
    assign generate_bits = {a & b, 1'b0};
    assign zero_bits = {~a & ~b, 1'b0};

    // indicator string
    for (genvar i = 0; i < 25; i++) begin : g_indicator
        assign indicator[i] = transfer[i+1] ? ((generate_bits[i+1] & ~zero_bits[i]) | (zero_bits[i+1] & ~generate_bits[i])) : ((zero_bits[i+1] & ~zero_bits[i]) | (generate_bits[i+1] & ~generate_bits[i]));
    end

    // count within each group of four
    for (genvar k = 0; k < 6; k++) begin : g_group
        logic [3:0] nibble;

        assign nibble = indicator[24-4*k -: 4];
        assign group_any[k] = |nibble;
        assign group_count[k] = nibble[3] ? 2'd0 : nibble[2] ? 2'd1 : nibble[1] ? 2'd2 : 2'd3;
    end

    // The last group is bit 0 alone. An empty string counts 25, which only an
    // exact cancellation gives and the adder then ignores.
    assign group_count[6] = {1'b0, ~indicator[0]};

    // first group with a one
    assign upper_any = |group_any[3:0];
    assign group_index[2] = ~upper_any;
    assign group_index[1:0] = upper_any ? (group_any[0] ? 2'd0 : group_any[1] ? 2'd1 : group_any[2] ? 2'd2 : 2'd3) : (group_any[4] ? 2'd0 : group_any[5] ? 2'd1 : 2'd2);

    always_comb begin
        case (group_index)
            3'd0: within_group = group_count[0];
            3'd1: within_group = group_count[1];
            3'd2: within_group = group_count[2];
            3'd3: within_group = group_count[3];
            3'd4: within_group = group_count[4];
            3'd5: within_group = group_count[5];
            default: within_group = group_count[6];
        endcase
    end

    assign count = {group_index, within_group};

endmodule
