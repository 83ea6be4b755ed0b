// The register block is the AXI4-Lite slave on aclk. Each channel has a
// one-entry holding register, and a write or read is carried out in the cycle
// after its address (and, for a write, its data) has been taken, so a read and
// a write carried out in the same cycle see the registers as they were before.
// A queued command is passed to the clk side as a change of cmd_toggle, with
// CMD_ADDR and CMD_MODE sampled there in the next clk cycle. DONE_COUNT comes
// from the clk side and is compared with a copy that follows it every cycle,
// and a change raises IRQ_STATUS.DONE only while both domains are out of reset.
module opa_regs (
    input  logic        aclk,
    input  logic        reset_n,
    input  logic        clk_reset_n,
    input  logic        scan_en,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    // Address bits 1:0 are ignored.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] s_axi_awaddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] s_axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        irq,
    output logic        cmd_toggle,
    output logic [23:0] cmd_addr,
    output logic [9:0]  cmd_mode,
    input  logic        busy,
    input  logic [2:0]  queue_count,
    input  logic [5:0]  result_tiles,
    input  logic [7:0]  done_count
);

    localparam logic [31:0] ID_VALUE = 32'h4F50_4101;
    // Responses are OKAY (00) or SLVERR (10), so only the high bit is stored.

    localparam logic [9:0]  WORD_ID = 10'd0;
    localparam logic [9:0]  WORD_CTRL = 10'd1;
    localparam logic [9:0]  WORD_STATUS = 10'd2;
    localparam logic [9:0]  WORD_IRQ_STATUS = 10'd3;
    localparam logic [9:0]  WORD_CMD_ADDR = 10'd4;
    localparam logic [9:0]  WORD_CMD_MODE = 10'd5;
    localparam logic [9:0]  WORD_CMD_GO = 10'd6;

    logic        aw_clk;
    logic        aw_empty_q;
    logic [9:0]  aw_word_q;
    logic        w_clk;
    logic        w_empty_q;
    logic [31:0] w_data_q;
    logic [3:0]  w_strb_q;
    logic        b_valid_q;
    logic        b_error_q;
    logic        ar_clk;
    logic        ar_empty_q;
    logic [9:0]  ar_word_q;
    logic        r_clk;
    logic        r_valid_q;
    logic [31:0] r_data_q;
    logic        r_error_q;

    logic        write;
    logic        read;
    logic        write_byte_0;
    logic        write_mapped;
    logic        go;
    logic        go_refused;

    logic        command_clk;
    logic [1:0]  ctrl_q;
    logic [23:0] cmd_addr_q;
    logic [9:0]  cmd_mode_q;
    logic        toggle_q;
    logic [1:0]  ctrl_next;
    logic [1:0]  irq_status_q;
    logic [1:0]  irq_status_next;
    logic [1:0]  irq_set;
    logic [1:0]  irq_clear;
    logic        irq_q;
    logic [7:0]  done_copy_q;
    logic        done_event;

    logic [31:0] status;
    logic [31:0] read_value;
    logic        read_mapped;

    // write address channel
    always_ff @(posedge aclk) begin
        if (!reset_n) begin
            aw_empty_q <= 1'b1;
        end else if (write) begin
            aw_empty_q <= 1'b1;
        end else if (s_axi_awvalid & s_axi_awready) begin
            aw_empty_q <= 1'b0;
        end
    end

    opa_clock_gate u_aw_gate (
        .clk         (aclk),
        .enable      (s_axi_awvalid & s_axi_awready),
        .test_enable (scan_en),
        .gated_clk   (aw_clk)
    );

    always_ff @(posedge aw_clk) begin
        aw_word_q <= s_axi_awaddr[11:2];
    end

    assign s_axi_awready = aw_empty_q & reset_n;

    // write data channel
    always_ff @(posedge aclk) begin
        if (!reset_n) begin
            w_empty_q <= 1'b1;
        end else if (write) begin
            w_empty_q <= 1'b1;
        end else if (s_axi_wvalid & s_axi_wready) begin
            w_empty_q <= 1'b0;
        end
    end

    opa_clock_gate u_w_gate (
        .clk         (aclk),
        .enable      (s_axi_wvalid & s_axi_wready),
        .test_enable (scan_en),
        .gated_clk   (w_clk)
    );

    always_ff @(posedge w_clk) begin
        w_data_q <= s_axi_wdata;
        w_strb_q <= s_axi_wstrb;
    end

    assign s_axi_wready = w_empty_q & reset_n;

    // write
    assign write = !aw_empty_q & !w_empty_q & !b_valid_q;
    assign write_byte_0 = write & w_strb_q[0];
    assign write_mapped = (aw_word_q <= WORD_CMD_GO);
    assign go = write_byte_0 & (aw_word_q == WORD_CMD_GO);
    assign go_refused = go & ((queue_count == 3'd4) | !clk_reset_n);

    always_ff @(posedge aclk) begin
        if (!reset_n) begin
            b_valid_q <= 1'b0;
            b_error_q <= 1'b0;
        end else if (write) begin
            b_valid_q <= 1'b1;
            b_error_q <= !write_mapped | go_refused;
        end else if (s_axi_bready) begin
            b_valid_q <= 1'b0;
        end
    end

    assign s_axi_bvalid = b_valid_q & reset_n;
    assign s_axi_bresp = {b_error_q, 1'b0};

    // CTRL
    assign ctrl_next = (write_byte_0 & (aw_word_q == WORD_CTRL)) ? w_data_q[1:0] : ctrl_q;

    always_ff @(posedge aclk) begin
        if (!reset_n) begin
            ctrl_q <= 2'b0;
        end else begin
            ctrl_q <= ctrl_next;
        end
    end

    // CMD_ADDR and CMD_MODE, written bytewise
    opa_clock_gate u_command_gate (
        .clk         (aclk),
        .enable      (!reset_n | (write & ((aw_word_q == WORD_CMD_ADDR) | (aw_word_q == WORD_CMD_MODE)))),
        .test_enable (scan_en),
        .gated_clk   (command_clk)
    );

    always_ff @(posedge command_clk) begin
        if (!reset_n) begin
            cmd_addr_q <= 24'd0;
            cmd_mode_q <= 10'd0;
        end else begin
            if (aw_word_q == WORD_CMD_ADDR) begin
                for (int i = 0; i < 3; i++) begin
                    if (w_strb_q[i]) begin
                        cmd_addr_q[8*i +: 8] <= w_data_q[8*i +: 8];
                    end
                end
            end
            if (aw_word_q == WORD_CMD_MODE) begin
                if (w_strb_q[0]) begin
                    cmd_mode_q[7:0] <= w_data_q[7:0];
                end
                if (w_strb_q[1]) begin
                    cmd_mode_q[9:8] <= w_data_q[9:8];
                end
            end
        end
    end

    // CMD_GO
    always_ff @(posedge aclk) begin
        if (!reset_n) begin
            toggle_q <= 1'b0;
        end else if (go & !go_refused) begin
            toggle_q <= !toggle_q;
        end
    end

    assign cmd_toggle = toggle_q;
    assign cmd_addr = cmd_addr_q;
    assign cmd_mode = cmd_mode_q;

    // DONE_COUNT follower
    always_ff @(posedge aclk) begin
        done_copy_q <= done_count;
    end

    assign done_event = reset_n & clk_reset_n & (done_count != done_copy_q);

    // IRQ_STATUS, where an event wins over a clear in the same cycle
    assign irq_set = {go_refused, done_event};
    assign irq_clear = (write_byte_0 & (aw_word_q == WORD_IRQ_STATUS)) ? w_data_q[1:0] : 2'b0;
    assign irq_status_next = (irq_status_q & ~irq_clear) | irq_set;

    always_ff @(posedge aclk) begin
        if (!reset_n) begin
            irq_status_q <= 2'b0;
            irq_q <= 1'b0;
        end else begin
            irq_status_q <= irq_status_next;
            irq_q <= |(irq_status_next & ctrl_next);
        end
    end

    assign irq = irq_q & reset_n;

    // read address channel
    always_ff @(posedge aclk) begin
        if (!reset_n) begin
            ar_empty_q <= 1'b1;
        end else if (read) begin
            ar_empty_q <= 1'b1;
        end else if (s_axi_arvalid & s_axi_arready) begin
            ar_empty_q <= 1'b0;
        end
    end

    opa_clock_gate u_ar_gate (
        .clk         (aclk),
        .enable      (s_axi_arvalid & s_axi_arready),
        .test_enable (scan_en),
        .gated_clk   (ar_clk)
    );

    always_ff @(posedge ar_clk) begin
        ar_word_q <= s_axi_araddr[11:2];
    end

    assign s_axi_arready = ar_empty_q & reset_n;

    // read
    assign read = !ar_empty_q & !r_valid_q;

    // The clk side's fields read as 0 while it is in reset, including the
    // cycle before its own registers have cleared.
    assign status = clk_reset_n ? {8'd0, done_count, 2'd0, result_tiles, 2'd0, 1'b0, queue_count, queue_count == 3'd4, busy}
                                : 32'h0000_0020;

    always_comb begin
        read_mapped = 1'b1;
        case (ar_word_q)
            WORD_ID: read_value = ID_VALUE;
            WORD_CTRL: read_value = {30'd0, ctrl_q};
            WORD_STATUS: read_value = status;
            WORD_IRQ_STATUS: read_value = {30'd0, irq_status_q};
            WORD_CMD_ADDR: read_value = {8'd0, cmd_addr_q};
            WORD_CMD_MODE: read_value = {22'd0, cmd_mode_q};
            WORD_CMD_GO: read_value = 32'd0;
            default: begin
                read_value = 32'd0;
                read_mapped = 1'b0;
            end
        endcase
    end

    always_ff @(posedge aclk) begin
        if (!reset_n) begin
            r_valid_q <= 1'b0;
        end else if (read) begin
            r_valid_q <= 1'b1;
        end else if (s_axi_rready) begin
            r_valid_q <= 1'b0;
        end
    end

    opa_clock_gate u_r_gate (
        .clk         (aclk),
        .enable      (!reset_n | read),
        .test_enable (scan_en),
        .gated_clk   (r_clk)
    );

    always_ff @(posedge r_clk) begin
        if (!reset_n) begin
            r_data_q <= 32'd0;
            r_error_q <= 1'b0;
        end else begin
            r_data_q <= read_value;
            r_error_q <= !read_mapped;
        end
    end

    assign s_axi_rvalid = r_valid_q & reset_n;
    assign s_axi_rdata = r_data_q;
    assign s_axi_rresp = {r_error_q, 1'b0};

endmodule
