// Exact FP16 to FP32 conversion. FP16 subnormals become FP32 normals and every
// NaN becomes the canonical one. The subnormal shift is a one-hot select on
// the leading one rather than a count and a shifter, because this sits right
// behind the SRAM's read data in the feeders.
module opa_fp16_widen (
    input  logic [15:0] half,
    output logic [31:0] single
);

    logic [4:0] exponent;
    logic [9:0] fraction;
    logic [9:0] lead;
    logic [9:0] sub_fraction;
    logic [7:0] sub_exponent;

    assign exponent = half[14:10];
    assign fraction = half[9:0];

    // subnormal normalization
    always_comb begin
        for (int p = 0; p < 10; p++) begin
            lead[p] = fraction[p] & ((fraction >> (p + 1)) == 10'b0);
        end
        sub_fraction = 10'b0;
        sub_exponent = 8'b0;
        for (int p = 0; p < 10; p++) begin
            sub_fraction = sub_fraction | ((fraction << (10 - p)) & {10{lead[p]}});
            sub_exponent = sub_exponent | (8'(103 + p) & {8{lead[p]}});
        end
    end

    // pack
    always_comb begin
        if (exponent == 5'h1f) begin
            single = (fraction == 10'd0) ? {half[15], 8'hff, 23'd0} : 32'h7fc00000;
        end else if (exponent != 5'd0) begin
            single = {half[15], 8'(exponent) + 8'd112, fraction, 13'd0};
        end else begin
            single = {half[15], sub_exponent, sub_fraction, 13'd0};
        end
    end

endmodule
