// Radix-4 Booth partial products and Wallace tree for the 24 x 24 significand
// product. Thirteen Booth rows, each a select of 0, a or 2a with an optional
// inversion, are reduced three to two by word-wide carry-save adders in five
// levels, and the two remaining rows are left unsummed for the register that
// splits the multiplier.
module opa_fp_booth_tree (
    input  logic [23:0] a,
    input  logic [23:0] b,
    output logic [47:0] sum,
    output logic [47:0] carry
);

    localparam int ROWS = 13;
    localparam int LEVELS = 5;

    function automatic int rows_at(input int level);
        int rows;
        rows = ROWS;
        for (int i = 0; i < level; i++) begin
            rows = rows - rows / 3;
        end
        return rows;
    endfunction

    // Booth digits from overlapping bit triples of b
    logic [26:0] b_padded;
    logic [12:0] select_one;
    logic [12:0] select_two;
    logic [12:0] negative;
    logic [24:0] digit_row [ROWS];

    assign b_padded = {2'b00, b, 1'b0};

    for (genvar j = 0; j < ROWS; j++) begin : g_digit
        logic [2:0] triple;
        logic [24:0] magnitude;

        assign triple = b_padded[2*j+2 -: 3];
        assign select_one[j] = triple[1] ^ triple[0];
        assign select_two[j] = (triple == 3'b100) | (triple == 3'b011);
        assign negative[j] = triple[2] & ~(triple[1] & triple[0]);
        assign magnitude = ({1'b0, a} & {25{select_one[j]}}) | ({a, 1'b0} & {25{select_two[j]}});
        assign digit_row[j] = magnitude ^ {25{negative[j]}};
    end

    // The sign extension of every row is folded into the constant ones and
    // inverted signs below, and the +1 of each negative row goes into a free
    // bit of the next row. The top digit is never negative.
    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
        localparam int COUNT = rows_at(level);

        logic [47:0] level_rows [COUNT];

        if (level == 0) begin : g_partial
            assign level_rows[0] = {20'd0, ~negative[0], negative[0], negative[0], digit_row[0]};
            for (genvar j = 1; j < ROWS - 1; j++) begin : g_row
                logic [47:0] row;

                assign row = {19'd0, 1'b1, ~negative[j], digit_row[j], 1'b0, negative[j-1]};
                assign level_rows[j] = row << (2 * j - 2);
            end
            assign level_rows[ROWS-1] = {digit_row[ROWS-1][23:0], 1'b0, negative[ROWS-2], 22'd0};
        end else begin : g_reduce
            localparam int INPUTS = rows_at(level - 1);
            localparam int GROUPS = INPUTS / 3;

            for (genvar k = 0; k < GROUPS; k++) begin : g_csa
                logic [47:0] x;
                logic [47:0] y;
                logic [47:0] z;

                assign x = g_level[level-1].level_rows[3*k];
                assign y = g_level[level-1].level_rows[3*k+1];
                assign z = g_level[level-1].level_rows[3*k+2];
                assign level_rows[2*k] = x ^ y ^ z;
                assign level_rows[2*k+1] = {(x[46:0] & y[46:0]) | (x[46:0] & z[46:0]) | (y[46:0] & z[46:0]), 1'b0};
            end

            for (genvar j = 0; j < INPUTS - 3 * GROUPS; j++) begin : g_pass
                assign level_rows[2*GROUPS+j] = g_level[level-1].level_rows[3*GROUPS+j];
            end
        end
    end

    assign sum = g_level[LEVELS].level_rows[0];
    assign carry = g_level[LEVELS].level_rows[1];

endmodule
