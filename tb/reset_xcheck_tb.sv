// Four-state reset check of the top, with every control output known after both resets
`timescale 1ps/1ps

module reset_xcheck_tb;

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

    localparam int ClkResetCycles = 16;
    localparam int RunCycles = 600;
    localparam logic [31:0] FpOne = 32'h3F80_0000;
    localparam logic [31:0] FpTwo = 32'h4000_0000;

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
    int cycle = 0;
    bit released = 1'b0;

    task automatic fail(input string what);
        errors++;
        $error("cycle %0d: %s", cycle, what);
    endtask

    // unknown outputs, reported at their first cycle and counted after
    int unknown_cycles [string];
    int first_unknown [string];

    task automatic unknown(input string name, input string value);
        if (!unknown_cycles.exists(name)) begin
            unknown_cycles[name] = 0;
            first_unknown[name] = cycle;
            $error("cycle %0d: %s unknown (%s)", cycle, name, value);
        end
        unknown_cycles[name]++;
        errors++;
    endtask

    // Every control output, read in the middle of each clk cycle once the
    // reset ports are released. A response code counts only while valid.
    always @(negedge clk) begin
        if (released) begin
            cycle++;
            if ($isunknown(ld_ready)) unknown("ld_ready", $sformatf("%b", ld_ready));
            if ($isunknown(res_valid)) unknown("res_valid", $sformatf("%b", res_valid));
            if ($isunknown(res_last)) unknown("res_last", $sformatf("%b", res_last));
            if ($isunknown(s_axi_awready)) unknown("s_axi_awready", $sformatf("%b", s_axi_awready));
            if ($isunknown(s_axi_wready)) unknown("s_axi_wready", $sformatf("%b", s_axi_wready));
            if ($isunknown(s_axi_bvalid)) unknown("s_axi_bvalid", $sformatf("%b", s_axi_bvalid));
            if ($isunknown(s_axi_arready)) unknown("s_axi_arready", $sformatf("%b", s_axi_arready));
            if ($isunknown(s_axi_rvalid)) unknown("s_axi_rvalid", $sformatf("%b", s_axi_rvalid));
            if ($isunknown(irq)) unknown("irq", $sformatf("%b", irq));
            // In functional mode a scan output shows the last flop of its chain,
            // often a data register without reset, so it is a test output and is
            // left out here. The scan shift check covers it with test_mode = 1.
            if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) unknown("s_axi_bresp", $sformatf("%b", s_axi_bresp));
            if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp)) unknown("s_axi_rresp", $sformatf("%b", s_axi_rresp));
            if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata)) unknown("s_axi_rdata", $sformatf("%h", s_axi_rdata));
            if (res_valid === 1'b1 && $isunknown(res_data)) unknown("res_data", $sformatf("%h", res_data));
        end
    end

    // result port
    int beats = 0;
    int tiles = 0;
    always @(negedge clk) begin
        if (released && res_valid === 1'b1 && res_ready === 1'b1) begin
            for (int half = 0; half < 2; half++) begin
                if (res_data[64*half +: 32] !== FpTwo || res_data[64*half + 32 +: 31] !== 31'd0) begin
                    fail($sformatf("result beat %0d element %0d is %h", beats % 8, half, res_data[64*half +: 64]));
                end
            end
            if (res_last !== (beats % 8 == 7)) fail($sformatf("res_last %b on beat %0d", res_last, beats % 8));
            beats++;
            if (res_last === 1'b1) tiles++;
        end
    end

    // AXI master, driven and sampled on aclk's falling edge
    task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp);
        bit address_done;
        bit data_done;
        @(negedge aclk);
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = addr;
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hF;
        address_done = 1'b0;
        data_done = 1'b0;
        while (!(address_done && data_done)) begin
            if (s_axi_awready === 1'b1) address_done = 1'b1;
            if (s_axi_wready === 1'b1) data_done = 1'b1;
            @(negedge aclk);
            if (address_done) s_axi_awvalid = 1'b0;
            if (data_done) s_axi_wvalid = 1'b0;
        end
        s_axi_bready = 1'b1;
        while (s_axi_bvalid !== 1'b1) @(negedge aclk);
        resp = s_axi_bresp;
        @(negedge aclk);
        s_axi_bready = 1'b0;
    endtask

    task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
        @(negedge aclk);
        s_axi_arvalid = 1'b1;
        s_axi_araddr = addr;
        while (s_axi_arready !== 1'b1) @(negedge aclk);
        @(negedge aclk);
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b1;
        while (s_axi_rvalid !== 1'b1) @(negedge aclk);
        data = s_axi_rdata;
        @(negedge aclk);
        s_axi_rready = 1'b0;
    endtask

    // one beat with x and y entry equal to 1 + 0i in every element
    task automatic load_ones(input logic [7:0] entry);
        @(negedge clk);
        ld_valid = 1'b1;
        ld_addr = entry;
        ld_wr_x = 1'b1;
        ld_wr_y = 1'b1;
        for (int i = 0; i < 8; i++) ld_data[64*i +: 64] = {32'd0, FpOne};
        while (ld_ready !== 1'b1) @(negedge clk);
        @(negedge clk);
        ld_valid = 1'b0;
        ld_wr_x = 1'b0;
        ld_wr_y = 1'b0;
    endtask

    initial begin
        logic [31:0] data;
        logic [1:0]  resp;
        int          waited;

        // every input defined from the start, both resets asserted
        rst_n = 1'b0;
        aresetn = 1'b0;
        ld_valid = 1'b0;
        ld_addr = '0;
        ld_wr_x = 1'b0;
        ld_wr_y = 1'b0;
        ld_data = '0;
        res_ready = 1'b0;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = '0;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = '0;
        s_axi_wstrb = '0;
        s_axi_bready = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_araddr = '0;
        s_axi_rready = 1'b0;
        pb_in_data = {16{32'hA5C3_0F96}};
        pb_in_ctrl = 32'h1234_5678;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = '0;

        // minimum lengths: 16 clk cycles, which are 8 aclk cycles
        repeat (ClkResetCycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        aresetn = 1'b1;
        released = 1'b1;

        // Results are refused through the reset and for a while after it, so
        // an unknown valid cannot be flushed by a ready.
        fork
            begin
                repeat (32) @(negedge clk);
                res_ready = 1'b1;
            end
        join_none

        // STATUS at once, then ID
        axi_read(12'h008, data);
        if (data !== 32'd0 && data !== 32'h20) fail($sformatf("STATUS after reset reads %h", data));
        axi_read(12'h000, data);
        if (data !== 32'h4F50_4101) fail($sformatf("ID reads %h", data));

        // a two-update command with clear and drain
        load_ones(8'd0);
        load_ones(8'd1);
        repeat (8) @(negedge clk);
        axi_write(12'h004, 32'h1, resp);
        axi_write(12'h010, {8'd0, 8'd1, 8'd0, 8'd0}, resp);
        axi_write(12'h014, 32'h300, resp);
        axi_write(12'h018, 32'h1, resp);
        if (resp !== 2'b00) fail($sformatf("CMD_GO answers %b", resp));

        // completion, interrupt and its clear
        waited = 0;
        do begin
            axi_read(12'h008, data);
            waited++;
        end while (data[23:16] !== 8'd1 && waited < 100);
        if (data[23:16] !== 8'd1 || data[0] !== 1'b0) fail($sformatf("STATUS after the command reads %h", data));
        while (tiles == 0 && cycle < RunCycles - 100) @(negedge clk);
        if (tiles != 1 || beats != 8) fail($sformatf("%0d tiles in %0d beats after the command", tiles, beats));
        if (irq !== 1'b1) fail("irq not set by the completion");
        axi_write(12'h00C, 32'h1, resp);
        repeat (4) @(negedge clk);
        if (irq !== 1'b0) fail("irq not cleared");
        axi_read(12'h00C, data);
        if (data !== 32'd0) fail($sformatf("IRQ_STATUS after the clear reads %h", data));

        while (cycle < RunCycles) @(negedge clk);
        foreach (unknown_cycles[name]) begin
            $display("reset xcheck: %s unknown in %0d cycles from cycle %0d", name, unknown_cycles[name],
                     first_unknown[name]);
        end
        $display("reset xcheck: %0d cycles after reset, %0d result beats, %0d errors", cycle, beats, errors);
        if (errors != 0) $fatal(1, "reset xcheck FAIL");
        $display("reset xcheck PASS");
        $finish;
    end

endmodule
