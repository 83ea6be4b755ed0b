// The sequencer queues commands written through the register block and
// issues each command's updates as buffer reads, at most one every two
// cycles. A new command is seen as a change of the register block's toggle,
// and its fields are sampled from the register block in the same cycle. An
// update that carries a drain flag waits until eight cycles after the previous
// one, and a command with DRAIN starts only while fewer than 32 tiles are
// held in the drain buffers or on their way there.
module opa_seq (
    input  logic       clk,
    input  logic       reset_n,
    input  logic       aclk_reset_n,
    input  logic       scan_en,
    input  logic       cmd_toggle,
    input  logic [23:0] cmd_addr,
    input  logic [9:0] cmd_mode,
    output logic       read_valid,
    output logic [7:0] read_x_addr,
    output logic [7:0] read_y_addr,
    output logic [9:0] read_fields,
    input  logic       tile_written,
    input  logic       tile_taken,
    output logic       busy,
    output logic [2:0] queue_count,
    output logic [7:0] done_count
);

    // An update leaves this block's read register in cycle O - 1 and is at
    // the access path's origin in cycle O. Tile (1, 3) holds element 1 at its
    // input register in cycle O + 1 + 3 + 5 + 1 and writes its accumulator at
    // the end of T6, six cycles on, so a command without DRAIN is complete at
    // the end of cycle O + 16.
    localparam int ACCUMULATE_STAGES = 17;

    // Drain flags must be this many cycles apart on a tile row's drain chain.
    localparam int DRAIN_SPACING = 8;

    // The drain buffers hold this many finished tiles.
    localparam int DRAIN_TILES = 32;

    logic        toggle_seen_q;
    logic        aclk_reset_n_q;
    logic        push;

    logic [3:0]  entry_clk;
    logic [33:0] entry_0_q;
    logic [33:0] entry_1_q;
    logic [33:0] entry_2_q;
    logic [33:0] entry_3_q;
    logic [1:0]  write_pointer_q;
    logic [1:0]  read_pointer_q;
    logic [2:0]  count_q;
    logic [33:0] head;
    logic        head_drain;
    logic        pop;

    logic        mode_clk;
    logic        pointer_clk;
    logic        running_q;
    logic        first_q;
    logic [7:0]  x_addr_q;
    logic [7:0]  y_addr_q;
    logic [7:0]  remaining_q;
    logic [1:0]  bank_q;
    logic [1:0]  rotation_q;
    logic        conj_x_q;
    logic        conj_y_q;
    logic        fp16_x_q;
    logic        fp16_y_q;
    logic        clear_q;
    logic        drain_q;

    logic        last_q;
    logic        last;
    logic        drain_flag;
    logic        issue;
    logic [3:0]  since_drain_q;
    logic [5:0]  reserved_q;

    logic        request_clk;
    logic        read_valid_q;
    logic        read_complete_q;
    logic [7:0]  read_x_addr_q;
    logic [7:0]  read_y_addr_q;
    logic [9:0]  read_fields_q;

    logic [ACCUMULATE_STAGES-1:0] complete_line_q;
    logic [7:0]  issued_count_q;
    logic [7:0]  done_count_q;

    // Command toggle. The clk side follows the toggle every cycle and takes a
    // command only while neither domain is in reset, so a reset on either
    // side never creates or replays one. The aclk reset is registered here
    // first, which is safe because the toggle clears only at the aclk edge
    // after the synchronizer has asserted.
    always_ff @(posedge clk) begin
        toggle_seen_q <= cmd_toggle;
        aclk_reset_n_q <= aclk_reset_n;
    end

    assign push = reset_n & aclk_reset_n_q & (cmd_toggle != toggle_seen_q);

    // command queue
    opa_clock_gate u_entry_0_gate (
        .clk         (clk),
        .enable      (push & (write_pointer_q == 2'd0)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[0])
    );

    always_ff @(posedge entry_clk[0]) begin
        entry_0_q <= {cmd_mode, cmd_addr};
    end

    opa_clock_gate u_entry_1_gate (
        .clk         (clk),
        .enable      (push & (write_pointer_q == 2'd1)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[1])
    );

    always_ff @(posedge entry_clk[1]) begin
        entry_1_q <= {cmd_mode, cmd_addr};
    end

    opa_clock_gate u_entry_2_gate (
        .clk         (clk),
        .enable      (push & (write_pointer_q == 2'd2)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[2])
    );

    always_ff @(posedge entry_clk[2]) begin
        entry_2_q <= {cmd_mode, cmd_addr};
    end

    opa_clock_gate u_entry_3_gate (
        .clk         (clk),
        .enable      (push & (write_pointer_q == 2'd3)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[3])
    );

    always_ff @(posedge entry_clk[3]) begin
        entry_3_q <= {cmd_mode, cmd_addr};
    end

    always_comb begin
        case (read_pointer_q)
            2'd0: head = entry_0_q;
            2'd1: head = entry_1_q;
            2'd2: head = entry_2_q;
            default: head = entry_3_q;
        endcase
    end

    assign head_drain = head[33];
    assign pop = !running_q & (count_q != 3'd0) & (!head_drain | (reserved_q < 6'(DRAIN_TILES)));

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            write_pointer_q <= 2'd0;
            read_pointer_q <= 2'd0;
            count_q <= 3'd0;
        end else begin
            write_pointer_q <= write_pointer_q + 2'(push);
            read_pointer_q <= read_pointer_q + 2'(pop);
            if (push & !pop) begin
                count_q <= count_q + 3'd1;
            end else if (pop & !push) begin
                count_q <= count_q - 3'd1;
            end
        end
    end

    // current command
    opa_clock_gate u_mode_gate (
        .clk         (clk),
        .enable      (pop),
        .test_enable (scan_en),
        .gated_clk   (mode_clk)
    );

    always_ff @(posedge mode_clk) begin
        bank_q <= head[25:24];
        rotation_q <= head[27:26];
        conj_x_q <= head[28];
        conj_y_q <= head[29];
        fp16_x_q <= head[30];
        fp16_y_q <= head[31];
        clear_q <= head[32];
        drain_q <= head[33];
    end

    opa_clock_gate u_pointer_gate (
        .clk         (clk),
        .enable      (pop | issue),
        .test_enable (scan_en),
        .gated_clk   (pointer_clk)
    );

    always_ff @(posedge pointer_clk) begin
        if (pop) begin
            x_addr_q <= head[7:0];
            y_addr_q <= head[15:8];
            remaining_q <= head[23:16];
            last_q <= (head[23:16] == 8'd0);
        end else begin
            x_addr_q <= x_addr_q + 8'd1;
            y_addr_q <= y_addr_q + 8'd1;
            remaining_q <= remaining_q - 8'd1;
            last_q <= (remaining_q == 8'd1);
        end
    end

    // issue
    assign last = last_q;
    assign drain_flag = drain_q & last;
    assign issue = running_q & !read_valid_q & (!drain_flag | (since_drain_q == 4'(DRAIN_SPACING)));

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            running_q <= 1'b0;
            first_q <= 1'b0;
        end else if (pop) begin
            running_q <= 1'b1;
            first_q <= 1'b1;
        end else if (issue) begin
            running_q <= !last;
            first_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            since_drain_q <= 4'(DRAIN_SPACING);
        end else if (issue & drain_flag) begin
            since_drain_q <= 4'd1;
        end else if (since_drain_q != 4'(DRAIN_SPACING)) begin
            since_drain_q <= since_drain_q + 4'd1;
        end
    end

    // Tiles reserved in the drain buffers, from the start of a command with
    // DRAIN until its last beat leaves the result port.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            reserved_q <= 6'd0;
        end else begin
            if (pop & head_drain & !tile_taken) begin
                reserved_q <= reserved_q + 6'd1;
            end else if (tile_taken & !(pop & head_drain)) begin
                reserved_q <= reserved_q - 6'd1;
            end
        end
    end

    // read request register
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            read_valid_q <= 1'b0;
            read_complete_q <= 1'b0;
        end else begin
            read_valid_q <= issue;
            read_complete_q <= issue & last & !drain_q;
        end
    end

    opa_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
        read_x_addr_q <= x_addr_q;
        read_y_addr_q <= y_addr_q;
        read_fields_q <= {bank_q, rotation_q, clear_q & first_q, drain_flag, conj_x_q, conj_y_q, fp16_x_q, fp16_y_q};
    end

    assign read_valid = read_valid_q;
    assign read_x_addr = read_x_addr_q;
    assign read_y_addr = read_y_addr_q;
    assign read_fields = read_fields_q;

    // Completion. A command with DRAIN completes when the drain block has
    // written its tile, and any other one a fixed time after its last read.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            complete_line_q <= '0;
        end else begin
            complete_line_q <= {complete_line_q[ACCUMULATE_STAGES-2:0], read_complete_q};
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            issued_count_q <= 8'd0;
            done_count_q <= 8'd0;
        end else begin
            if (issue & last) begin
                issued_count_q <= issued_count_q + 8'd1;
            end
            done_count_q <= done_count_q + 8'(complete_line_q[ACCUMULATE_STAGES-1]) + 8'(tile_written);
        end
    end

    // status
    assign busy = running_q | (count_q != 3'd0) | (issued_count_q != done_count_q);
    assign queue_count = count_q;
    assign done_count = done_count_q;

endmodule
