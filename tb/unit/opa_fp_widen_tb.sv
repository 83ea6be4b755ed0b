// Unit testbench for opa_fp16_widen against a vector file.
module opa_fp_widen_tb;

    localparam int MAX_VECTORS = 1 << 17;

    logic [15:0] half;
    logic [31:0] single;
    logic [63:0] vectors [MAX_VECTORS];
    string       path;
    int          count;
    int          errors;

    opa_fp16_widen dut (
        .half   (half),
        .single (single)
    );

    initial begin
        if (!$value$plusargs("cases=%s", path)) begin
            path = "tests/cases/fp16_widen.hex";
        end
        $readmemh(path, vectors);
        count = int'(vectors[0]);
        if (count < 1 || count >= MAX_VECTORS) begin
            $fatal(1, "cannot read %s", path);
        end
        errors = 0;
        for (int i = 1; i <= count; i++) begin
            half = vectors[i][47:32];
            #1;
            if (single !== vectors[i][31:0]) begin
                errors++;
                if (errors <= 20) begin
                    $display("MISMATCH %0d: half %04h got %08h expected %08h", i, half, single, vectors[i][31:0]);
                end
            end
        end
        if (errors != 0) begin
            $fatal(1, "FAIL opa_fp16_widen: %0d of %0d vectors wrong", errors, count);
        end
        $display("PASS opa_fp16_widen: %0d vectors from %s", count, path);
        $finish;
    end

endmodule
