// This compound adder gives a + b and a + b + 1 from one Kogge-Stone carry
// tree. The two results differ only in the carry into each bit, so the second
// costs one OR and one XOR a bit, and rounding can pick either sum late.
module opa_fp_compound_adder #(
    parameter int WIDTH = 24
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    output logic [WIDTH-1:0] sum,
    output logic [WIDTH-1:0] sum_plus_one,
    output logic             carry_plus_one
);

    localparam int LEVELS = $clog2(WIDTH);

    logic [WIDTH-1:0] half_sum;
    logic [WIDTH-1:0] group_generate [LEVELS+1];
    logic [WIDTH-1:0] group_propagate [LEVELS+1];
    logic [WIDTH-1:0] carry_in;
    logic [WIDTH-1:0] carry_in_plus_one;

    assign half_sum = a ^ b;

    // prefix tree
    always_comb begin
        group_generate[0] = a & b;
        group_propagate[0] = half_sum;
        for (int level = 0; level < LEVELS; level++) begin
            for (int i = 0; i < WIDTH; i++) begin
                if (i >= (1 << level)) begin
                    group_generate[level+1][i] = group_generate[level][i] | (group_propagate[level][i] & group_generate[level][i-(1<<level)]);
                    group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][i-(1<<level)];
                end else begin
                    group_generate[level+1][i] = group_generate[level][i];
                    group_propagate[level+1][i] = group_propagate[level][i];
                end
            end
        end
    end

    // carries into each bit
    assign carry_in = {group_generate[LEVELS][WIDTH-2:0], 1'b0};
    assign carry_in_plus_one = {group_generate[LEVELS][WIDTH-2:0] | group_propagate[LEVELS][WIDTH-2:0], 1'b1};

    assign sum = half_sum ^ carry_in;
    assign sum_plus_one = half_sum ^ carry_in_plus_one;
    assign carry_plus_one = group_generate[LEVELS][WIDTH-1] | group_propagate[LEVELS][WIDTH-1];

endmodule
