// Exact FP16 to FP32 conversion. FP16 subnormals become FP32 normals, so the
// subnormal significand is normalized by its leading-zero count, and every
// NaN becomes the canonical one.
module opa_fp16_widen (
    input  logic [15:0] half,
    output logic [31:0] single
);

    logic       sign;
    logic [4:0] exp;
    logic [9:0] frac;
    logic [3:0] leading_zeros;
    logic [9:0] normalized;

    assign sign = half[15];
    assign exp = half[14:10];
    assign frac = half[9:0];

    // subnormal normalization
    always_comb begin
        leading_zeros = 4'd9;
        for (int i = 0; i < 10; i++) begin
            if (frac[i]) begin
                leading_zeros = 4'(9 - i);
            end
        end
    end

    assign normalized = frac << (leading_zeros + 4'd1);

    always_comb begin
        if (exp == 5'h1f) begin
            single = (frac == 10'd0) ? {sign, 8'hff, 23'd0} : 32'h7fc00000;
        end else if (exp != 5'd0) begin
            single = {sign, 3'd0, exp, frac, 13'd0} + 32'h38000000;
        end else if (frac != 10'd0) begin
            single = {sign, 8'd112 - {4'd0, leading_zeros}, normalized, 13'd0};
        end else begin
            single = {sign, 31'd0};
        end
    end

endmodule
