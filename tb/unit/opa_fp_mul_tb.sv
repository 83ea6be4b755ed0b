// Unit testbench for opa_fp32_mul against a vector file.
module opa_fp_mul_tb;

    localparam int MAX_VECTORS = 1 << 20;

    logic         clk;
    logic         enable;
    logic [31:0]  a;
    logic [31:0]  b;
    logic [31:0]  product;
    logic [95:0] vectors [MAX_VECTORS];
    string        path;
    int           count;
    int           errors;
    int           held;
    logic [31:0]  expected;
    logic [95:0] vector;

    opa_fp32_mul dut (
        .clk         (clk),
        .enable      (enable),
        .test_enable (1'b0),
        .a           (a),
        .b           (b),
        .product     (product)
    );

    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    task automatic check(input int index);
        vector = vectors[index];
        expected = vector[31:0];
        if (product !== expected) begin
            errors++;
            if (errors <= 20) begin
                $display("MISMATCH %0d: a %08h b %08h got %08h expected %08h", index, vector[95:64], vector[63:32], product, expected);
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("cases=%s", path)) begin
            path = "tests/cases/fp32_mul.hex";
        end
        $readmemh(path, vectors);
        count = int'(vectors[0]);
        if (count < 1 || count >= MAX_VECTORS) begin
            $fatal(1, "cannot read %s", path);
        end
        errors = 0;
        held = 0;
        enable = 1'b0;
        a = 32'd0;
        b = 32'd0;

        // One vector a cycle. Every 16th cycle the stage is held with enable
        // low and other inputs, and the output must not move.
        for (int i = 1; i <= count + 1; i++) begin
            @(negedge clk);
            if (i > 1) begin
                check(i - 1);
            end
            if (i > 1 && (i % 16) == 0) begin
                enable = 1'b0;
                a = ~a;
                b = b ^ 32'h4000_0001;
                @(negedge clk);
                check(i - 1);
                held++;
            end
            if (i <= count) begin
                vector = vectors[i];
                enable = 1'b1;
                a = vector[95:64];
                b = vector[63:32];
            end
        end

        if (errors != 0) begin
            $fatal(1, "FAIL opa_fp32_mul: %0d of %0d vectors wrong", errors, count);
        end
        $display("PASS opa_fp32_mul: %0d vectors, %0d held cycles, from %s", count, held, path);
        $finish;
    end

endmodule
