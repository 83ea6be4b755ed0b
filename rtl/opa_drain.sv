// The drain block writes each finished tile into the two drain buffers and
// sends it out of the result port. Row 0's chain is one register behind its
// tile, so it lines up with row 1 and both buffers take the same eight
// entries, 8 * slot + j, in the same eight cycles. Drain writes always get the
// buffers' single port, and result reads fill the other cycles as long as the
// four-beat output queue, counting reads still in flight, has room. res_valid,
// res_data and res_last come from the queue's head register.
module opa_drain (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         scan_en,
    input  logic [63:0]  row_0_data,
    input  logic         row_0_valid,
    input  logic [63:0]  row_1_data,
    input  logic         row_1_valid,
    output logic         buffer_ce,
    output logic         buffer_we,
    output logic [7:0]   buffer_addr,
    output logic [63:0]  buffer_wdata_0,
    output logic [63:0]  buffer_wdata_1,
    input  logic [63:0]  buffer_rdata_0,
    input  logic [63:0]  buffer_rdata_1,
    output logic         res_valid,
    input  logic         res_ready,
    output logic [127:0] res_data,
    output logic         res_last,
    output logic         tile_written,
    output logic         tile_taken,
    output logic [5:0]   result_tiles
);

    localparam int QUEUE_BEATS = 4;

    logic         row_0_clk;
    logic [63:0]  row_0_q;
    logic         row_0_valid_q;

    logic         write;
    logic         read;
    logic         space;
    logic [8:0]   write_pointer_q;
    logic [8:0]   read_pointer_q;
    logic [2:0]   occupancy;

    logic         write_data_clk;
    logic         ce_q;
    logic         we_q;
    logic [7:0]   addr_q;
    logic [63:0]  wdata_0_q;
    logic [63:0]  wdata_1_q;
    logic         read_last_q;
    logic         returned_q;
    logic         returned_last_q;

    logic [2:0]   entry_clk;
    logic [128:0] entry_0_q;
    logic [128:0] entry_1_q;
    logic [128:0] entry_2_q;
    logic [128:0] entry_head;
    logic [128:0] returned_beat;
    logic [1:0]   entry_write_q;
    logic [1:0]   entry_read_q;
    logic [1:0]   entry_count_q;
    logic         entry_push;
    logic         entry_pop;
    logic         out_load;
    logic         out_clk;
    logic         out_valid_q;
    logic [128:0] out_q;

    logic         tile_taken_q;
    logic [5:0]   result_tiles_q;

    // row 0 alignment register
    opa_clock_gate u_row_0_gate (
        .clk         (clk),
        .enable      (row_0_valid),
        .test_enable (scan_en),
        .gated_clk   (row_0_clk)
    );

    always_ff @(posedge row_0_clk) begin
        row_0_q <= row_0_data;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            row_0_valid_q <= 1'b0;
        end else begin
            row_0_valid_q <= row_0_valid;
        end
    end


    // port arbitration
    assign occupancy = 3'(out_valid_q) + 3'(entry_count_q) + 3'(ce_q & !we_q) + 3'(returned_q);
    assign space = (occupancy < 3'(QUEUE_BEATS));
    assign write = row_1_valid;
    assign read = !write & (read_pointer_q != write_pointer_q) & space;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            write_pointer_q <= 9'd0;
            read_pointer_q <= 9'd0;
        end else begin
            write_pointer_q <= write_pointer_q + 9'(write);
            read_pointer_q <= read_pointer_q + 9'(read);
        end
    end

    // buffer input registers
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            ce_q <= 1'b0;
            we_q <= 1'b0;
        end else begin
            ce_q <= write | read;
            we_q <= write;
        end
    end

    always_ff @(posedge clk) begin
        addr_q <= write ? write_pointer_q[7:0] : read_pointer_q[7:0];
    end

    opa_clock_gate u_write_data_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gated_clk   (write_data_clk)
    );

    always_ff @(posedge write_data_clk) begin
        wdata_0_q <= row_0_q;
        wdata_1_q <= row_1_data;
    end

    assign buffer_ce = ce_q;
    assign buffer_we = we_q;
    assign buffer_addr = addr_q;
    assign buffer_wdata_0 = wdata_0_q;
    assign buffer_wdata_1 = wdata_1_q;

    // read return, one cycle after the read
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            returned_q <= 1'b0;
        end else begin
            returned_q <= ce_q & !we_q;
        end
    end

    always_ff @(posedge clk) begin
        read_last_q <= (read_pointer_q[2:0] == 3'd7);
        returned_last_q <= read_last_q;
    end

    // output queue: three entries behind the head register
    assign out_load = !out_valid_q | res_ready;
    assign entry_pop = out_load & (entry_count_q != 2'd0);
    assign entry_push = returned_q & !(out_load & (entry_count_q == 2'd0));

    assign returned_beat = {returned_last_q, buffer_rdata_1, buffer_rdata_0};

    opa_clock_gate u_entry_0_gate (
        .clk         (clk),
        .enable      (entry_push & (entry_write_q == 2'd0)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[0])
    );

    always_ff @(posedge entry_clk[0]) begin
        entry_0_q <= returned_beat;
    end

    opa_clock_gate u_entry_1_gate (
        .clk         (clk),
        .enable      (entry_push & (entry_write_q == 2'd1)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[1])
    );

    always_ff @(posedge entry_clk[1]) begin
        entry_1_q <= returned_beat;
    end

    opa_clock_gate u_entry_2_gate (
        .clk         (clk),
        .enable      (entry_push & (entry_write_q == 2'd2)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[2])
    );

    always_ff @(posedge entry_clk[2]) begin
        entry_2_q <= returned_beat;
    end

    always_comb begin
        case (entry_read_q)
            2'd0: entry_head = entry_0_q;
            2'd1: entry_head = entry_1_q;
            default: entry_head = entry_2_q;
        endcase
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            entry_write_q <= 2'd0;
            entry_read_q <= 2'd0;
            entry_count_q <= 2'd0;
        end else begin
            if (entry_push) begin
                entry_write_q <= (entry_write_q == 2'd2) ? 2'd0 : entry_write_q + 2'd1;
            end
            if (entry_pop) begin
                entry_read_q <= (entry_read_q == 2'd2) ? 2'd0 : entry_read_q + 2'd1;
            end
            entry_count_q <= entry_count_q + 2'(entry_push) - 2'(entry_pop);
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            out_valid_q <= 1'b0;
        end else if (out_load) begin
            out_valid_q <= (entry_count_q != 2'd0) | returned_q;
        end
    end

    opa_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_load),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
        if (entry_count_q != 2'd0) begin
            out_q <= entry_head;
        end else begin
            out_q <= returned_beat;
        end
    end

    assign res_valid = out_valid_q & reset_n;
    assign res_data = out_q[127:0];
    assign res_last = out_q[128];

    // Tile accounting. The last beat's handshake is registered first, to
    // keep res_ready off the counters.
    assign tile_written = ce_q & we_q & (addr_q[2:0] == 3'd7);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            tile_taken_q <= 1'b0;
            result_tiles_q <= 6'd0;
        end else begin
            tile_taken_q <= res_valid & res_ready & res_last;
            result_tiles_q <= result_tiles_q + 6'(tile_written) - 6'(tile_taken_q);
        end
    end

    assign tile_taken = tile_taken_q;

    assign result_tiles = result_tiles_q;

endmodule
