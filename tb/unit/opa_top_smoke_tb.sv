// Smoke test of the top level: registers, a load, commands with drain and the result port
`timescale 1ps/1ps

module opa_top_smoke_tb;

    logic         clk;
    logic         aclk;
    logic         rst_n;
    logic         aresetn;
    logic         ld_valid;
    logic         ld_ready;
    logic [7:0]   ld_addr;
    logic         ld_wr_x;
    logic         ld_wr_y;
    logic [511:0] ld_data;
    logic         res_valid;
    logic         res_ready;
    logic [127:0] res_data;
    logic         res_last;
    logic         s_axi_awvalid;
    logic         s_axi_awready;
    logic [11:0]  s_axi_awaddr;
    logic         s_axi_wvalid;
    logic         s_axi_wready;
    logic [31:0]  s_axi_wdata;
    logic [3:0]   s_axi_wstrb;
    logic         s_axi_bvalid;
    logic         s_axi_bready;
    logic [1:0]   s_axi_bresp;
    logic         s_axi_arvalid;
    logic         s_axi_arready;
    logic [11:0]  s_axi_araddr;
    logic         s_axi_rvalid;
    logic         s_axi_rready;
    logic [31:0]  s_axi_rdata;
    logic [1:0]   s_axi_rresp;
    logic         irq;
    logic [511:0] pb_in_data;
    logic [31:0]  pb_in_ctrl;
    logic [511:0] pb_out_data;
    logic [31:0]  pb_out_ctrl;
    logic         scan_en;
    logic         test_mode;
    logic [15:0]  scan_in;
    logic [15:0]  scan_out;

    duckweed_opa dut (.*);

    // clk 904 ps, aclk rising on every second clk edge
    initial begin
        clk = 1'b0;
        aclk = 1'b0;
        forever begin
            #452;
            clk = 1'b1;
            aclk = !aclk;
            #452;
            clk = 1'b0;
        end
    end

    int errors = 0;
    int checks = 0;

    task automatic check(input bit condition, input string what);
        checks++;
        if (!condition) begin
            errors++;
            $error("%s", what);
        end
    endtask

    // operand model: small integers, so every FP32 step is exact
    int x_re [256][4];
    int x_im [256][4];
    int y_re [256][4];
    int y_im [256][4];
    int c_re [4][4][4];
    int c_im [4][4][4];
    logic [127:0] expected [$];

    function automatic logic [31:0] to_fp32(input int value);
        logic [31:0] magnitude;
        int          msb;
        if (value == 0) begin
            return 32'd0;
        end
        magnitude = (value < 0) ? 32'(-value) : 32'(value);
        msb = 0;
        for (int i = 0; i < 24; i++) begin
            if (magnitude[i]) begin
                msb = i;
            end
        end
        return {value < 0, 8'(127 + msb), 23'((magnitude << (23 - msb)) & 32'h007F_FFFF)};
    endfunction

    function automatic bit same_fp32(input logic [31:0] a, input logic [31:0] b);
        if (a[30:0] == 31'd0 && b[30:0] == 31'd0) begin
            return 1'b1;
        end
        return a === b;
    endfunction

    // clk-side stimulus changes on the falling edge
    task automatic clk_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic load_entry(input int entry, input int seed);
        for (int i = 0; i < 4; i++) begin
            x_re[entry][i] = ((seed * 7 + i * 3 + entry) % 11) - 5;
            x_im[entry][i] = ((seed * 5 + i * 7 + entry * 3) % 9) - 4;
            y_re[entry][i] = ((seed * 3 + i * 5 + entry * 7) % 13) - 6;
            y_im[entry][i] = ((seed * 11 + i + entry * 5) % 7) - 3;
        end
        // Beats are driven on the falling edge, which the AXI tasks leave.
        if ($time % 904 != 0) begin
            @(negedge clk);
        end
        ld_valid = 1'b1;
        ld_addr = 8'(entry);
        ld_wr_x = 1'b1;
        ld_wr_y = 1'b1;
        for (int i = 0; i < 4; i++) begin
            ld_data[64*i +: 64] = {to_fp32(x_im[entry][i]), to_fp32(x_re[entry][i])};
            ld_data[256 + 64*i +: 64] = {to_fp32(y_im[entry][i]), to_fp32(y_re[entry][i])};
        end
        while (!ld_ready) begin
            @(negedge clk);
        end
        @(negedge clk);
        ld_valid = 1'b0;
    endtask

    // AXI master, driven and sampled on aclk's falling edge
    task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                             output logic [1:0] resp);
        @(negedge aclk);
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = addr;
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = strb;
        while (s_axi_awvalid || s_axi_wvalid) begin
            logic aw_done;
            logic w_done;
            aw_done = s_axi_awready;
            w_done = s_axi_wready;
            @(negedge aclk);
            if (aw_done) begin
                s_axi_awvalid = 1'b0;
            end
            if (w_done) begin
                s_axi_wvalid = 1'b0;
            end
        end
        s_axi_bready = 1'b1;
        while (!s_axi_bvalid) begin
            @(negedge aclk);
        end
        resp = s_axi_bresp;
        @(negedge aclk);
        s_axi_bready = 1'b0;
    endtask

    task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
        @(negedge aclk);
        s_axi_arvalid = 1'b1;
        s_axi_araddr = addr;
        while (!s_axi_arready) begin
            @(negedge aclk);
        end
        @(negedge aclk);
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b1;
        while (!s_axi_rvalid) begin
            @(negedge aclk);
        end
        data = s_axi_rdata;
        resp = s_axi_rresp;
        @(negedge aclk);
        s_axi_rready = 1'b0;
    endtask

    // One command through the registers, and its expected tile if it drains.
    task automatic command(input int x_addr, input int y_addr, input int count, input int bank,
                           input int rotation, input bit conj_x, input bit conj_y, input bit clear,
                           input bit drain, output logic [1:0] resp);
        logic [1:0] ignored;
        axi_write(12'h010, {8'd0, 8'(count), 8'(y_addr), 8'(x_addr)}, 4'hF, ignored);
        axi_write(12'h014, {22'd0, drain, clear, 2'b00, conj_y, conj_x, 2'(rotation), 2'(bank)}, 4'hF, ignored);
        axi_write(12'h018, 32'd1, 4'h1, resp);
        if (resp != 2'b00) begin
            return;
        end
        for (int k = 0; k <= count; k++) begin
            int xe;
            int ye;
            xe = (x_addr + k) % 256;
            ye = (y_addr + k) % 256;
            for (int i = 0; i < 4; i++) begin
                for (int j = 0; j < 4; j++) begin
                    int a;
                    int b;
                    int c;
                    int d;
                    int p_re;
                    int p_im;
                    int r_re;
                    int r_im;
                    a = x_re[xe][i];
                    b = conj_x ? -x_im[xe][i] : x_im[xe][i];
                    c = y_re[ye][j];
                    d = conj_y ? -y_im[ye][j] : y_im[ye][j];
                    p_re = a * c - b * d;
                    p_im = a * d + b * c;
                    case (rotation)
                        0: begin r_re = p_re; r_im = p_im; end
                        1: begin r_re = -p_im; r_im = p_re; end
                        2: begin r_re = -p_re; r_im = -p_im; end
                        default: begin r_re = p_im; r_im = -p_re; end
                    endcase
                    if (clear && k == 0) begin
                        c_re[bank][i][j] = r_re;
                        c_im[bank][i][j] = r_im;
                    end else begin
                        c_re[bank][i][j] += r_re;
                        c_im[bank][i][j] += r_im;
                    end
                end
            end
        end
        if (drain) begin
            for (int beat = 0; beat < 8; beat++) begin
                int row;
                int column;
                row = beat % 2;
                column = beat / 2;
                expected.push_back({to_fp32(c_im[bank][row + 2][column]), to_fp32(c_re[bank][row + 2][column]),
                                    to_fp32(c_im[bank][row][column]), to_fp32(c_re[bank][row][column])});
            end
        end
    endtask

    // result port with random back-pressure
    int beats = 0;
    logic result_hold = 1'b0;
    logic [128:0] held_beat;

    always @(negedge clk) begin
        if (rst_n && res_valid && result_hold) begin
            check({res_last, res_data} === held_beat, "result beat changed under back-pressure");
        end
        res_ready = ($urandom % 4) != 0;
        result_hold = 1'b0;
        if (rst_n && res_valid) begin
            if (res_ready) begin
                logic [127:0] want;
                check(expected.size() != 0, "result beat without a drained tile");
                if (expected.size() != 0) begin
                    want = expected.pop_front();
                    for (int e = 0; e < 4; e++) begin
                        check(same_fp32(res_data[32*e +: 32], want[32*e +: 32]),
                              $sformatf("beat %0d word %0d: got %h, expected %h", beats, e,
                                        res_data[32*e +: 32], want[32*e +: 32]));
                    end
                    check(res_last == (beats % 8 == 7), $sformatf("res_last wrong on beat %0d", beats));
                end
                beats++;
            end else begin
                result_hold = 1'b1;
                held_beat = {res_last, res_data};
            end
        end
    end

    // passing bus: three cycles port to port
    logic [543:0] pb_history [4];
    int           pb_cycles = 0;

    always @(negedge clk) begin
        if (pb_cycles >= 3) begin
            check({pb_out_ctrl, pb_out_data} === pb_history[(pb_cycles - 3) % 4], "passing bus mismatch");
        end
        for (int w = 0; w < 16; w++) begin
            pb_in_data[32*w +: 32] = $urandom;
        end
        pb_in_ctrl = $urandom;
        pb_history[pb_cycles % 4] = {pb_in_ctrl, pb_in_data};
        pb_cycles++;
    end

    logic [31:0] data;
    logic [1:0]  resp;

    initial begin
        rst_n = 1'b0;
        aresetn = 1'b0;
        ld_valid = 1'b0;
        ld_addr = 8'd0;
        ld_wr_x = 1'b0;
        ld_wr_y = 1'b0;
        ld_data = '0;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 12'd0;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = 32'd0;
        s_axi_wstrb = 4'd0;
        s_axi_bready = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_araddr = 12'd0;
        s_axi_rready = 1'b0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = 16'd0;

        // both resets for 20 clk cycles
        clk_cycles(20);
        check(!$isunknown({ld_ready, res_valid, s_axi_awready, s_axi_wready, s_axi_bvalid,
                           s_axi_arready, s_axi_rvalid, irq}), "control output unknown in reset");
        check({ld_ready, res_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
               s_axi_rvalid, irq} == 8'd0, "handshake output high in reset");
        rst_n = 1'b1;
        aresetn = 1'b1;
        clk_cycles(4);
        check(ld_ready && s_axi_awready && s_axi_wready && s_axi_arready, "ports not ready after reset");

        // registers
        axi_read(12'h000, data, resp);
        check(data == 32'h4F50_4101 && resp == 2'b00, $sformatf("ID read %h resp %0d", data, resp));
        axi_read(12'h008, data, resp);
        check(data == 32'd0 && resp == 2'b00, $sformatf("STATUS out of reset %h", data));
        axi_write(12'h004, 32'hFFFF_FFFD, 4'h1, resp);
        axi_read(12'h004, data, resp);
        check(data == 32'd1 && resp == 2'b00, $sformatf("CTRL read %h", data));
        axi_write(12'h010, 32'h00AB_CDEF, 4'h2, resp);
        axi_read(12'h010, data, resp);
        check(data == 32'h0000_CD00, $sformatf("CMD_ADDR strobe read %h", data));
        axi_read(12'h01C, data, resp);
        check(data == 32'd0 && resp == 2'b10, $sformatf("unmapped read %h resp %0d", data, resp));
        axi_write(12'h800, 32'd1, 4'hF, resp);
        check(resp == 2'b10, "unmapped write not SLVERR");

        // operands 0 to 15
        for (int e = 0; e < 16; e++) begin
            load_entry(e, e + 1);
        end

        // a command of four updates, one of one update and one continuing bank 1
        command(0, 2, 3, 1, 1, 1'b1, 1'b0, 1'b1, 1'b1, resp);
        check(resp == 2'b00, "command A refused");
        command(4, 4, 0, 2, 0, 1'b0, 1'b1, 1'b1, 1'b1, resp);
        check(resp == 2'b00, "command B refused");
        command(5, 6, 1, 1, 2, 1'b0, 1'b0, 1'b0, 1'b1, resp);
        check(resp == 2'b00, "command C refused");

        // Loads while a long command runs on other entries, then a command on them.
        command(0, 0, 63, 0, 0, 1'b0, 1'b0, 1'b1, 1'b0, resp);
        for (int e = 100; e < 108; e++) begin
            load_entry(e, e * 3);
        end
        command(100, 104, 3, 3, 3, 1'b1, 1'b1, 1'b1, 1'b1, resp);

        // wait for completion
        for (int i = 0; i < 200; i++) begin
            axi_read(12'h008, data, resp);
            if (data[23:16] == 8'd5 && !data[0]) begin
                break;
            end
        end
        check(data[23:16] == 8'd5 && !data[0], $sformatf("STATUS after commands %h", data));
        for (int i = 0; i < 200 && expected.size() != 0; i++) begin
            clk_cycles(10);
        end
        check(expected.size() == 0, $sformatf("%0d result beats missing", expected.size()));
        check(beats == 32, $sformatf("%0d result beats, expected 32", beats));
        axi_read(12'h008, data, resp);
        check(data[13:8] == 6'd0, $sformatf("RESULT_TILES %0d after all beats", data[13:8]));

        // interrupt and RW1C
        axi_read(12'h00C, data, resp);
        check(data[0] && irq, "DONE not flagged");
        axi_write(12'h00C, 32'd1, 4'h1, resp);
        axi_read(12'h00C, data, resp);
        check(data[1:0] == 2'b00 && !irq, "IRQ_STATUS not cleared");

        // queue full: one running and four queued, the sixth refused
        for (int i = 0; i < 6; i++) begin
            command(0, 0, 255, 0, 0, 1'b0, 1'b0, 1'b1, 1'b0, resp);
            check(resp == (i == 5 ? 2'b10 : 2'b00), $sformatf("CMD_GO %0d resp %0d", i, resp));
        end
        axi_read(12'h008, data, resp);
        check(data[1] && data[4:2] == 3'd4, $sformatf("STATUS with full queue %h", data));
        axi_read(12'h00C, data, resp);
        check(data[1], "ERROR not flagged");

        // clk reset alone: STATUS shows only CLK_RESET, CMD_GO is refused
        rst_n = 1'b0;
        clk_cycles(16);
        check(!ld_ready && !res_valid, "clk-side handshake high in reset");
        axi_read(12'h008, data, resp);
        check(data == 32'h0000_0020, $sformatf("STATUS in clk reset %h", data));
        axi_write(12'h018, 32'd1, 4'h1, resp);
        check(resp == 2'b10, "CMD_GO accepted in clk reset");
        rst_n = 1'b1;
        clk_cycles(4);
        axi_read(12'h008, data, resp);
        check(data == 32'd0, $sformatf("STATUS after clk reset %h", data));

        $display("opa_top_smoke_tb: %0d checks, %0d errors", checks, errors);
        if (errors == 0) begin
            $display("1 passed, 0 failed");
        end else begin
            $display("0 passed, 1 failed");
        end
        $finish;
    end

    initial begin
        #50ms;
        $error("timeout");
        $finish;
    end

endmodule
