// The buffer access path carries one operation per cycle from its origin to
// the eight operand buffers: an update's read, which has priority, or a load
// beat's write in any cycle without a read. Row r's x buffers see the
// operation r cycles after the origin and column c's y buffer c cycles after,
// so a write always lands in a cycle that its buffer does not read. Each
// read's control word goes on one more register, to reach the feeder together
// with the buffer's read data.
module opa_access (
    input  logic               clk,
    input  logic               reset_n,
    input  logic               scan_en,
    input  logic               read_valid,
    input  logic [7:0]         read_x_addr,
    input  logic [7:0]         read_y_addr,
    input  logic [9:0]         read_fields,
    input  logic               beat_valid,
    input  logic               beat_wr_x,
    input  logic               beat_wr_y,
    input  logic [7:0]         beat_addr,
    input  logic [511:0]       beat_data,
    output logic               beat_taken,
    output logic [3:0]         xbuf_ce,
    output logic [3:0]         xbuf_we,
    output logic [3:0][7:0]    xbuf_addr,
    output logic [3:0][63:0]   xbuf_wdata,
    output logic [3:0]         ybuf_ce,
    output logic [3:0]         ybuf_we,
    output logic [3:0][7:0]    ybuf_addr,
    output logic [3:0][63:0]   ybuf_wdata,
    output logic [1:0][10:0]   xfeed_ctrl,
    output logic [3:0][10:0]   yfeed_ctrl
);

    logic               write;
    logic               operation;

    logic               origin_clk;
    logic               origin_data_clk;
    logic               origin_read_q;
    logic               origin_x_ce_q;
    logic               origin_x_we_q;
    logic               origin_y_ce_q;
    logic               origin_y_we_q;
    logic [7:0]         origin_x_addr_q;
    logic [7:0]         origin_y_addr_q;
    logic [9:0]         origin_fields_q;
    logic [3:0][63:0]   origin_x_data_q;
    logic [3:0][63:0]   origin_y_data_q;

    logic               x_stage_data_clk;
    logic               x_stage_ce_q;
    logic               x_stage_we_q;
    logic [7:0]         x_stage_addr_q;
    logic [1:0][63:0]   x_stage_data_q;

    logic [3:1]         y_stage_data_clk;
    logic [3:1]         y_stage_ce_q;
    logic [3:1]         y_stage_we_q;
    logic [3:1][7:0]    y_stage_addr_q;
    logic [3:1][63:0]   y_stage_1_data_q;
    logic [3:2][63:0]   y_stage_2_data_q;
    logic [63:0]        y_stage_3_data_q;

    logic [2:1]         x_valid_q;
    logic [2:1][9:0]    x_fields_q;
    logic [4:1]         y_valid_q;
    logic [4:1][9:0]    y_fields_q;

    // origin
    assign write = beat_valid & !read_valid;
    assign operation = read_valid | beat_valid;
    assign beat_taken = write;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            origin_read_q <= 1'b0;
            origin_x_ce_q <= 1'b0;
            origin_x_we_q <= 1'b0;
            origin_y_ce_q <= 1'b0;
            origin_y_we_q <= 1'b0;
        end else begin
            origin_read_q <= read_valid;
            origin_x_ce_q <= read_valid | (write & beat_wr_x);
            origin_x_we_q <= write & beat_wr_x;
            origin_y_ce_q <= read_valid | (write & beat_wr_y);
            origin_y_we_q <= write & beat_wr_y;
        end
    end

    opa_clock_gate u_origin_gate (
        .clk         (clk),
        .enable      (operation),
        .test_enable (scan_en),
        .gated_clk   (origin_clk)
    );

    always_ff @(posedge origin_clk) begin
        origin_x_addr_q <= read_valid ? read_x_addr : beat_addr;
        origin_y_addr_q <= read_valid ? read_y_addr : beat_addr;
        origin_fields_q <= read_fields;
    end

    opa_clock_gate u_origin_data_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gated_clk   (origin_data_clk)
    );

    always_ff @(posedge origin_data_clk) begin
        origin_x_data_q <= beat_data[255:0];
        origin_y_data_q <= beat_data[511:256];
    end

    // Row 1 x stage. Only the origin is reset: an operation already past it
    // completes in every SRAM, so a load beat caught by rst_n is written to all
    // of its buffers or to none.
    always_ff @(posedge clk) begin
        x_stage_ce_q <= origin_x_ce_q;
        x_stage_we_q <= origin_x_we_q;
    end

    always_ff @(posedge clk) begin
        x_stage_addr_q <= origin_x_addr_q;
    end

    opa_clock_gate u_x_stage_data_gate (
        .clk         (clk),
        .enable      (origin_x_we_q),
        .test_enable (scan_en),
        .gated_clk   (x_stage_data_clk)
    );

    always_ff @(posedge x_stage_data_clk) begin
        x_stage_data_q <= origin_x_data_q[3:2];
    end

    // Column y stages. Stage c keeps only the elements of columns c to 3.
    always_ff @(posedge clk) begin
        y_stage_ce_q <= {y_stage_ce_q[2:1], origin_y_ce_q};
        y_stage_we_q <= {y_stage_we_q[2:1], origin_y_we_q};
    end

    always_ff @(posedge clk) begin
        y_stage_addr_q <= {y_stage_addr_q[2:1], origin_y_addr_q};
    end

    opa_clock_gate u_y_stage_1_data_gate (
        .clk         (clk),
        .enable      (origin_y_we_q),
        .test_enable (scan_en),
        .gated_clk   (y_stage_data_clk[1])
    );

    always_ff @(posedge y_stage_data_clk[1]) begin
        y_stage_1_data_q <= origin_y_data_q[3:1];
    end

    opa_clock_gate u_y_stage_2_data_gate (
        .clk         (clk),
        .enable      (y_stage_we_q[1]),
        .test_enable (scan_en),
        .gated_clk   (y_stage_data_clk[2])
    );

    always_ff @(posedge y_stage_data_clk[2]) begin
        y_stage_2_data_q <= y_stage_1_data_q[3:2];
    end

    opa_clock_gate u_y_stage_3_data_gate (
        .clk         (clk),
        .enable      (y_stage_we_q[2]),
        .test_enable (scan_en),
        .gated_clk   (y_stage_data_clk[3])
    );

    always_ff @(posedge y_stage_data_clk[3]) begin
        y_stage_3_data_q <= y_stage_2_data_q[3];
    end

    // buffer pins
    assign xbuf_ce = {x_stage_ce_q, x_stage_ce_q, origin_x_ce_q, origin_x_ce_q};
    assign xbuf_we = {x_stage_we_q, x_stage_we_q, origin_x_we_q, origin_x_we_q};
    assign xbuf_addr = {x_stage_addr_q, x_stage_addr_q, origin_x_addr_q, origin_x_addr_q};
    assign xbuf_wdata = {x_stage_data_q, origin_x_data_q[1:0]};

    assign ybuf_ce = {y_stage_ce_q, origin_y_ce_q};
    assign ybuf_we = {y_stage_we_q, origin_y_we_q};
    assign ybuf_addr = {y_stage_addr_q, origin_y_addr_q};
    assign ybuf_wdata[0] = origin_y_data_q[0];
    assign ybuf_wdata[1] = y_stage_1_data_q[1];
    assign ybuf_wdata[2] = y_stage_2_data_q[2];
    assign ybuf_wdata[3] = y_stage_3_data_q;

    // Control words, one register behind their reads. Only the valid bits
    // are reset, since the feeders ignore the fields without them.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            x_valid_q <= '0;
            y_valid_q <= '0;
        end else begin
            x_valid_q <= {x_valid_q[1], origin_read_q};
            y_valid_q <= {y_valid_q[3:1], origin_read_q};
        end
    end

    always_ff @(posedge clk) begin
        x_fields_q <= {x_fields_q[1], origin_fields_q};
        y_fields_q <= {y_fields_q[3:1], origin_fields_q};
    end

    for (genvar r = 0; r < 2; r++) begin : g_xfeed_ctrl
        assign xfeed_ctrl[r] = {x_valid_q[r+1], x_fields_q[r+1]};
    end

    for (genvar c = 0; c < 4; c++) begin : g_yfeed_ctrl
        assign yfeed_ctrl[c] = {y_valid_q[c+1], y_fields_q[c+1]};
    end

endmodule
