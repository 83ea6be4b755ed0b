// Duckweed-OPA, the complex FP32 outer-product engine. The top holds the
// operand and drain buffers, the load and result ports, the buffer access
// path, the feeders, the sequencer and the register block around a 2 x 4
// array of tiles. x broadcasts run east along each tile row, y broadcasts
// south down each column, and each row's drain chain runs west to the drain
// block. The passing bus crosses from north to south through one register
// here and one in each tile row.
module duckweed_opa (
    input  logic         clk,
    input  logic         aclk,
    input  logic         rst_n,
    input  logic         aresetn,

    input  logic         ld_valid,
    output logic         ld_ready,
    input  logic [7:0]   ld_addr,
    input  logic         ld_wr_x,
    input  logic         ld_wr_y,
    input  logic [511:0] ld_data,

    output logic         res_valid,
    input  logic         res_ready,
    output logic [127:0] res_data,
    output logic         res_last,

    input  logic         s_axi_awvalid,
    output logic         s_axi_awready,
    input  logic [11:0]  s_axi_awaddr,
    input  logic         s_axi_wvalid,
    output logic         s_axi_wready,
    input  logic [31:0]  s_axi_wdata,
    input  logic [3:0]   s_axi_wstrb,
    output logic         s_axi_bvalid,
    input  logic         s_axi_bready,
    output logic [1:0]   s_axi_bresp,
    input  logic         s_axi_arvalid,
    output logic         s_axi_arready,
    input  logic [11:0]  s_axi_araddr,
    output logic         s_axi_rvalid,
    input  logic         s_axi_rready,
    output logic [31:0]  s_axi_rdata,
    output logic [1:0]   s_axi_rresp,
    output logic         irq,

    input  logic [511:0] pb_in_data,
    input  logic [31:0]  pb_in_ctrl,
    output logic [511:0] pb_out_data,
    output logic [31:0]  pb_out_ctrl,

    input  logic         scan_en,
    input  logic         test_mode,
    // Chains 8 to 15 are the top's own and are stitched by the flow.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0]  scan_out
);

    logic               clk_reset_n;
    logic               aclk_reset_n;
    logic [7:0]         tile_reset_n_q;

    logic               beat_valid;
    logic               beat_wr_x;
    logic               beat_wr_y;
    logic [7:0]         beat_addr;
    logic [511:0]       beat_data;
    logic               beat_taken;

    logic               read_valid;
    logic [7:0]         read_x_addr;
    logic [7:0]         read_y_addr;
    logic [9:0]         read_fields;

    logic [3:0]         xbuf_ce;
    logic [3:0]         xbuf_we;
    logic [3:0][7:0]    xbuf_addr;
    logic [3:0][63:0]   xbuf_wdata;
    logic [3:0][63:0]   xbuf_rdata;
    logic [3:0]         ybuf_ce;
    logic [3:0]         ybuf_we;
    logic [3:0][7:0]    ybuf_addr;
    logic [3:0][63:0]   ybuf_wdata;
    logic [3:0][63:0]   ybuf_rdata;
    logic [1:0][10:0]   xfeed_ctrl;
    logic [3:0][10:0]   yfeed_ctrl;

    logic               cmd_toggle;
    logic [23:0]        cmd_addr;
    logic [9:0]         cmd_mode;
    logic               busy;
    logic [2:0]         queue_count;
    logic [7:0]         done_count;
    logic [5:0]         result_tiles;
    logic               tile_written;
    logic               tile_taken;

    logic               drain_ce;
    logic               drain_we;
    logic [7:0]         drain_addr;
    logic [1:0][63:0]   drain_wdata;
    logic [1:0][63:0]   drain_rdata;

    logic [543:0]       pb_q;

    // Tile array nets. x runs east on index c, y south on index r, the
    // drain chain west on index c and the passing bus south on index r.
    // Index 4 (x, scan) and 2 (y, passing bus) are the array's far edge.
    // The east column's x outputs and the south row's y outputs are left
    // unread.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [1:0][4:0][95:0]  x_data;
    logic [1:0][4:0][7:0]   x_ctrl;
    logic [2:0][3:0][95:0]  y_data;
    logic [2:0][3:0]        y_valid;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [2:0][3:0][135:0] pb;
    logic [1:0][4:0][63:0]  dr_data;
    logic [1:0][4:0]        dr_valid;
    logic [1:0][4:0][3:0]   scan;

    // reset synchronizers
    opa_reset_sync u_clk_reset_sync (
        .clk         (clk),
        .reset_n_in  (rst_n),
        .test_mode   (test_mode),
        .reset_n_out (clk_reset_n)
    );

    opa_reset_sync u_aclk_reset_sync (
        .clk         (aclk),
        .reset_n_in  (aresetn),
        .test_mode   (test_mode),
        .reset_n_out (aclk_reset_n)
    );

    // One reset register per tile, placed by the tile's clock pin.
    always_ff @(posedge clk) begin
        tile_reset_n_q <= {8{clk_reset_n}};
    end

    // load port
    opa_load u_load (
        .clk        (clk),
        .reset_n    (clk_reset_n),
        .scan_en    (scan_en),
        .ld_valid   (ld_valid),
        .ld_ready   (ld_ready),
        .ld_addr    (ld_addr),
        .ld_wr_x    (ld_wr_x),
        .ld_wr_y    (ld_wr_y),
        .ld_data    (ld_data),
        .beat_valid (beat_valid),
        .beat_wr_x  (beat_wr_x),
        .beat_wr_y  (beat_wr_y),
        .beat_addr  (beat_addr),
        .beat_data  (beat_data),
        .beat_taken (beat_taken)
    );

    // register block
    opa_regs u_regs (
        .aclk          (aclk),
        .reset_n       (aclk_reset_n),
        .clk_reset_n   (clk_reset_n),
        .scan_en       (scan_en),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .irq           (irq),
        .cmd_toggle    (cmd_toggle),
        .cmd_addr      (cmd_addr),
        .cmd_mode      (cmd_mode),
        .busy          (busy),
        .queue_count   (queue_count),
        .result_tiles  (result_tiles),
        .done_count    (done_count)
    );

    // sequencer
    opa_seq u_seq (
        .clk          (clk),
        .reset_n      (clk_reset_n),
        .aclk_reset_n (aclk_reset_n),
        .scan_en      (scan_en),
        .cmd_toggle   (cmd_toggle),
        .cmd_addr     (cmd_addr),
        .cmd_mode     (cmd_mode),
        .read_valid   (read_valid),
        .read_x_addr  (read_x_addr),
        .read_y_addr  (read_y_addr),
        .read_fields  (read_fields),
        .tile_written (tile_written),
        .tile_taken   (tile_taken),
        .busy         (busy),
        .queue_count  (queue_count),
        .done_count   (done_count)
    );

    // buffer access path
    opa_access u_access (
        .clk         (clk),
        .reset_n     (clk_reset_n),
        .scan_en     (scan_en),
        .read_valid  (read_valid),
        .read_x_addr (read_x_addr),
        .read_y_addr (read_y_addr),
        .read_fields (read_fields),
        .beat_valid  (beat_valid),
        .beat_wr_x   (beat_wr_x),
        .beat_wr_y   (beat_wr_y),
        .beat_addr   (beat_addr),
        .beat_data   (beat_data),
        .beat_taken  (beat_taken),
        .xbuf_ce     (xbuf_ce),
        .xbuf_we     (xbuf_we),
        .xbuf_addr   (xbuf_addr),
        .xbuf_wdata  (xbuf_wdata),
        .ybuf_ce     (ybuf_ce),
        .ybuf_we     (ybuf_we),
        .ybuf_addr   (ybuf_addr),
        .ybuf_wdata  (ybuf_wdata),
        .xfeed_ctrl  (xfeed_ctrl),
        .yfeed_ctrl  (yfeed_ctrl)
    );

    // operand buffers
    opa_sram_256x64 u_xbuf_0 (
        .clk   (clk),
        .ce    (xbuf_ce[0]),
        .we    (xbuf_we[0]),
        .addr  (xbuf_addr[0]),
        .wdata (xbuf_wdata[0]),
        .rdata (xbuf_rdata[0])
    );

    opa_sram_256x64 u_xbuf_1 (
        .clk   (clk),
        .ce    (xbuf_ce[1]),
        .we    (xbuf_we[1]),
        .addr  (xbuf_addr[1]),
        .wdata (xbuf_wdata[1]),
        .rdata (xbuf_rdata[1])
    );

    opa_sram_256x64 u_xbuf_2 (
        .clk   (clk),
        .ce    (xbuf_ce[2]),
        .we    (xbuf_we[2]),
        .addr  (xbuf_addr[2]),
        .wdata (xbuf_wdata[2]),
        .rdata (xbuf_rdata[2])
    );

    opa_sram_256x64 u_xbuf_3 (
        .clk   (clk),
        .ce    (xbuf_ce[3]),
        .we    (xbuf_we[3]),
        .addr  (xbuf_addr[3]),
        .wdata (xbuf_wdata[3]),
        .rdata (xbuf_rdata[3])
    );

    opa_sram_256x64 u_ybuf_0 (
        .clk   (clk),
        .ce    (ybuf_ce[0]),
        .we    (ybuf_we[0]),
        .addr  (ybuf_addr[0]),
        .wdata (ybuf_wdata[0]),
        .rdata (ybuf_rdata[0])
    );

    opa_sram_256x64 u_ybuf_1 (
        .clk   (clk),
        .ce    (ybuf_ce[1]),
        .we    (ybuf_we[1]),
        .addr  (ybuf_addr[1]),
        .wdata (ybuf_wdata[1]),
        .rdata (ybuf_rdata[1])
    );

    opa_sram_256x64 u_ybuf_2 (
        .clk   (clk),
        .ce    (ybuf_ce[2]),
        .we    (ybuf_we[2]),
        .addr  (ybuf_addr[2]),
        .wdata (ybuf_wdata[2]),
        .rdata (ybuf_rdata[2])
    );

    opa_sram_256x64 u_ybuf_3 (
        .clk   (clk),
        .ce    (ybuf_ce[3]),
        .we    (ybuf_we[3]),
        .addr  (ybuf_addr[3]),
        .wdata (ybuf_wdata[3]),
        .rdata (ybuf_rdata[3])
    );

    // x feeders, control word {valid, bank, rotation, first, drain, conj_x, conj_y, fp16_x, fp16_y}
    for (genvar r = 0; r < 2; r++) begin : g_xfeed
        opa_xfeed u_xfeed (
            .clk         (clk),
            .rst_n       (clk_reset_n),
            .scan_en     (scan_en),
            .rd_valid    (xfeed_ctrl[r][10]),
            .rd_bank     (xfeed_ctrl[r][9:8]),
            .rd_rotation (xfeed_ctrl[r][7:6]),
            .rd_first    (xfeed_ctrl[r][5]),
            .rd_drain    (xfeed_ctrl[r][4]),
            .rd_conj     (xfeed_ctrl[r][3]),
            .rd_fp16     (xfeed_ctrl[r][1]),
            .rd_data_0   (xbuf_rdata[2*r]),
            .rd_data_1   (xbuf_rdata[2*r+1]),
            .x_data      (x_data[r][0]),
            .x_ctrl      (x_ctrl[r][0])
        );
    end

    // y feeders
    for (genvar c = 0; c < 4; c++) begin : g_yfeed
        opa_yfeed u_yfeed (
            .clk      (clk),
            .rst_n    (clk_reset_n),
            .scan_en  (scan_en),
            .rd_valid (yfeed_ctrl[c][10]),
            .rd_conj  (yfeed_ctrl[c][2]),
            .rd_fp16  (yfeed_ctrl[c][0]),
            .rd_data  (ybuf_rdata[c]),
            .y_data   (y_data[0][c]),
            .y_valid  (y_valid[0][c])
        );
    end

    // Passing bus entry stage. Column c is {ctrl[8c+7:8c], data[128c+127:128c]}
    // as the tile's pb_in[135:0], data in the low 128 bits. No reset and no
    // clock gate, since the bus's contents are not the block's to interpret.
    always_ff @(posedge clk) begin
        for (int c = 0; c < 4; c++) begin
            pb_q[136*c +: 136] <= {pb_in_ctrl[8*c +: 8], pb_in_data[128*c +: 128]};
        end
    end

    for (genvar c = 0; c < 4; c++) begin : g_pb
        assign pb[0][c] = pb_q[136*c +: 136];
        assign pb_out_data[128*c +: 128] = pb[2][c][127:0];
        assign pb_out_ctrl[8*c +: 8] = pb[2][c][135:128];
    end

    // array edges
    for (genvar r = 0; r < 2; r++) begin : g_row_edge
        assign dr_data[r][4] = 64'd0;
        assign dr_valid[r][4] = 1'b0;
        assign scan[r][0] = scan_in[4*r +: 4];
        assign scan_out[4*r +: 4] = scan[r][4];
    end

    assign scan_out[15:8] = 8'd0;

    // tiles
    opa_tile u_tile_r0_c0 (
        .clk          (clk),
        .rst_n        (tile_reset_n_q[0]),
        .x_in_data    (x_data[0][0]),
        .x_in_ctrl    (x_ctrl[0][0]),
        .x_out_data   (x_data[0][1]),
        .x_out_ctrl   (x_ctrl[0][1]),
        .y_in_data    (y_data[0][0]),
        .y_in_valid   (y_valid[0][0]),
        .y_out_data   (y_data[1][0]),
        .y_out_valid  (y_valid[1][0]),
        .pb_in        (pb[0][0]),
        .pb_out       (pb[1][0]),
        .dr_in_data   (dr_data[0][1]),
        .dr_in_valid  (dr_valid[0][1]),
        .dr_out_data  (dr_data[0][0]),
        .dr_out_valid (dr_valid[0][0]),
        .scan_en      (scan_en),
        .scan_in      (scan[0][0]),
        .scan_out     (scan[0][1])
    );

    opa_tile u_tile_r0_c1 (
        .clk          (clk),
        .rst_n        (tile_reset_n_q[1]),
        .x_in_data    (x_data[0][1]),
        .x_in_ctrl    (x_ctrl[0][1]),
        .x_out_data   (x_data[0][2]),
        .x_out_ctrl   (x_ctrl[0][2]),
        .y_in_data    (y_data[0][1]),
        .y_in_valid   (y_valid[0][1]),
        .y_out_data   (y_data[1][1]),
        .y_out_valid  (y_valid[1][1]),
        .pb_in        (pb[0][1]),
        .pb_out       (pb[1][1]),
        .dr_in_data   (dr_data[0][2]),
        .dr_in_valid  (dr_valid[0][2]),
        .dr_out_data  (dr_data[0][1]),
        .dr_out_valid (dr_valid[0][1]),
        .scan_en      (scan_en),
        .scan_in      (scan[0][1]),
        .scan_out     (scan[0][2])
    );

    opa_tile u_tile_r0_c2 (
        .clk          (clk),
        .rst_n        (tile_reset_n_q[2]),
        .x_in_data    (x_data[0][2]),
        .x_in_ctrl    (x_ctrl[0][2]),
        .x_out_data   (x_data[0][3]),
        .x_out_ctrl   (x_ctrl[0][3]),
        .y_in_data    (y_data[0][2]),
        .y_in_valid   (y_valid[0][2]),
        .y_out_data   (y_data[1][2]),
        .y_out_valid  (y_valid[1][2]),
        .pb_in        (pb[0][2]),
        .pb_out       (pb[1][2]),
        .dr_in_data   (dr_data[0][3]),
        .dr_in_valid  (dr_valid[0][3]),
        .dr_out_data  (dr_data[0][2]),
        .dr_out_valid (dr_valid[0][2]),
        .scan_en      (scan_en),
        .scan_in      (scan[0][2]),
        .scan_out     (scan[0][3])
    );

    opa_tile u_tile_r0_c3 (
        .clk          (clk),
        .rst_n        (tile_reset_n_q[3]),
        .x_in_data    (x_data[0][3]),
        .x_in_ctrl    (x_ctrl[0][3]),
        .x_out_data   (x_data[0][4]),
        .x_out_ctrl   (x_ctrl[0][4]),
        .y_in_data    (y_data[0][3]),
        .y_in_valid   (y_valid[0][3]),
        .y_out_data   (y_data[1][3]),
        .y_out_valid  (y_valid[1][3]),
        .pb_in        (pb[0][3]),
        .pb_out       (pb[1][3]),
        .dr_in_data   (dr_data[0][4]),
        .dr_in_valid  (dr_valid[0][4]),
        .dr_out_data  (dr_data[0][3]),
        .dr_out_valid (dr_valid[0][3]),
        .scan_en      (scan_en),
        .scan_in      (scan[0][3]),
        .scan_out     (scan[0][4])
    );

    opa_tile u_tile_r1_c0 (
        .clk          (clk),
        .rst_n        (tile_reset_n_q[4]),
        .x_in_data    (x_data[1][0]),
        .x_in_ctrl    (x_ctrl[1][0]),
        .x_out_data   (x_data[1][1]),
        .x_out_ctrl   (x_ctrl[1][1]),
        .y_in_data    (y_data[1][0]),
        .y_in_valid   (y_valid[1][0]),
        .y_out_data   (y_data[2][0]),
        .y_out_valid  (y_valid[2][0]),
        .pb_in        (pb[1][0]),
        .pb_out       (pb[2][0]),
        .dr_in_data   (dr_data[1][1]),
        .dr_in_valid  (dr_valid[1][1]),
        .dr_out_data  (dr_data[1][0]),
        .dr_out_valid (dr_valid[1][0]),
        .scan_en      (scan_en),
        .scan_in      (scan[1][0]),
        .scan_out     (scan[1][1])
    );

    opa_tile u_tile_r1_c1 (
        .clk          (clk),
        .rst_n        (tile_reset_n_q[5]),
        .x_in_data    (x_data[1][1]),
        .x_in_ctrl    (x_ctrl[1][1]),
        .x_out_data   (x_data[1][2]),
        .x_out_ctrl   (x_ctrl[1][2]),
        .y_in_data    (y_data[1][1]),
        .y_in_valid   (y_valid[1][1]),
        .y_out_data   (y_data[2][1]),
        .y_out_valid  (y_valid[2][1]),
        .pb_in        (pb[1][1]),
        .pb_out       (pb[2][1]),
        .dr_in_data   (dr_data[1][2]),
        .dr_in_valid  (dr_valid[1][2]),
        .dr_out_data  (dr_data[1][1]),
        .dr_out_valid (dr_valid[1][1]),
        .scan_en      (scan_en),
        .scan_in      (scan[1][1]),
        .scan_out     (scan[1][2])
    );

    opa_tile u_tile_r1_c2 (
        .clk          (clk),
        .rst_n        (tile_reset_n_q[6]),
        .x_in_data    (x_data[1][2]),
        .x_in_ctrl    (x_ctrl[1][2]),
        .x_out_data   (x_data[1][3]),
        .x_out_ctrl   (x_ctrl[1][3]),
        .y_in_data    (y_data[1][2]),
        .y_in_valid   (y_valid[1][2]),
        .y_out_data   (y_data[2][2]),
        .y_out_valid  (y_valid[2][2]),
        .pb_in        (pb[1][2]),
        .pb_out       (pb[2][2]),
        .dr_in_data   (dr_data[1][3]),
        .dr_in_valid  (dr_valid[1][3]),
        .dr_out_data  (dr_data[1][2]),
        .dr_out_valid (dr_valid[1][2]),
        .scan_en      (scan_en),
        .scan_in      (scan[1][2]),
        .scan_out     (scan[1][3])
    );

    opa_tile u_tile_r1_c3 (
        .clk          (clk),
        .rst_n        (tile_reset_n_q[7]),
        .x_in_data    (x_data[1][3]),
        .x_in_ctrl    (x_ctrl[1][3]),
        .x_out_data   (x_data[1][4]),
        .x_out_ctrl   (x_ctrl[1][4]),
        .y_in_data    (y_data[1][3]),
        .y_in_valid   (y_valid[1][3]),
        .y_out_data   (y_data[2][3]),
        .y_out_valid  (y_valid[2][3]),
        .pb_in        (pb[1][3]),
        .pb_out       (pb[2][3]),
        .dr_in_data   (dr_data[1][4]),
        .dr_in_valid  (dr_valid[1][4]),
        .dr_out_data  (dr_data[1][3]),
        .dr_out_valid (dr_valid[1][3]),
        .scan_en      (scan_en),
        .scan_in      (scan[1][3]),
        .scan_out     (scan[1][4])
    );

    // drain
    opa_drain u_drain (
        .clk            (clk),
        .reset_n        (clk_reset_n),
        .scan_en        (scan_en),
        .row_0_data     (dr_data[0][0]),
        .row_0_valid    (dr_valid[0][0]),
        .row_1_data     (dr_data[1][0]),
        .row_1_valid    (dr_valid[1][0]),
        .buffer_ce      (drain_ce),
        .buffer_we      (drain_we),
        .buffer_addr    (drain_addr),
        .buffer_wdata_0 (drain_wdata[0]),
        .buffer_wdata_1 (drain_wdata[1]),
        .buffer_rdata_0 (drain_rdata[0]),
        .buffer_rdata_1 (drain_rdata[1]),
        .res_valid      (res_valid),
        .res_ready      (res_ready),
        .res_data       (res_data),
        .res_last       (res_last),
        .tile_written   (tile_written),
        .tile_taken     (tile_taken),
        .result_tiles   (result_tiles)
    );

    opa_sram_256x64 u_drain_0 (
        .clk   (clk),
        .ce    (drain_ce),
        .we    (drain_we),
        .addr  (drain_addr),
        .wdata (drain_wdata[0]),
        .rdata (drain_rdata[0])
    );

    opa_sram_256x64 u_drain_1 (
        .clk   (clk),
        .ce    (drain_ce),
        .we    (drain_we),
        .addr  (drain_addr),
        .wdata (drain_wdata[1]),
        .rdata (drain_rdata[1])
    );

endmodule
