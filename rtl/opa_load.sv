// The load port registers every beat at the pins and passes it to the
// buffer access path through a two-entry buffer. A beat in the port register
// goes straight to the access path when the buffer is empty and the path is
// free, and otherwise waits in the buffer. ld_ready is registered and counts
// a beat as arriving whenever it is 1, so the buffer cannot overflow and an
// accepted beat has at most one other ahead of it.
module opa_load (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         scan_en,
    input  logic         ld_valid,
    output logic         ld_ready,
    input  logic [7:0]   ld_addr,
    input  logic         ld_wr_x,
    input  logic         ld_wr_y,
    input  logic [511:0] ld_data,
    output logic         beat_valid,
    output logic         beat_wr_x,
    output logic         beat_wr_y,
    output logic [7:0]   beat_addr,
    output logic [511:0] beat_data,
    input  logic         beat_taken
);

    localparam int BEAT_BITS = 522;

    logic                 ready_q;
    logic                 accept;
    logic                 port_valid_q;
    logic [BEAT_BITS-1:0] port_beat_q;

    logic [1:0]           entry_clk;
    logic [BEAT_BITS-1:0] entry_0_q;
    logic [BEAT_BITS-1:0] entry_1_q;
    logic                 write_pointer_q;
    logic                 read_pointer_q;
    logic [1:0]           count_q;
    logic [1:0]           count_next;
    logic [1:0]           total_next;
    logic                 buffer_empty;
    logic                 push;
    logic                 pop;
    logic                 bypass;
    logic [BEAT_BITS-1:0] head;

    // port register
    assign accept = ld_valid & ld_ready;

    always_ff @(posedge clk) begin
        port_beat_q <= {ld_wr_y, ld_wr_x, ld_addr, ld_data};
    end

    // A beat that writes neither set is taken and dropped here.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            port_valid_q <= 1'b0;
        end else begin
            port_valid_q <= accept & (ld_wr_x | ld_wr_y);
        end
    end

    // buffer
    assign buffer_empty = (count_q == 2'd0);
    assign bypass = beat_taken & buffer_empty;
    assign pop = beat_taken & !buffer_empty;
    assign push = port_valid_q & !bypass;

    opa_clock_gate u_entry_0_gate (
        .clk         (clk),
        .enable      (push & !write_pointer_q),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[0])
    );

    always_ff @(posedge entry_clk[0]) begin
        entry_0_q <= port_beat_q;
    end

    opa_clock_gate u_entry_1_gate (
        .clk         (clk),
        .enable      (push & write_pointer_q),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[1])
    );

    always_ff @(posedge entry_clk[1]) begin
        entry_1_q <= port_beat_q;
    end

    assign count_next = count_q + 2'(push) - 2'(pop);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            write_pointer_q <= 1'b0;
            read_pointer_q <= 1'b0;
            count_q <= 2'd0;
        end else begin
            write_pointer_q <= write_pointer_q ^ push;
            read_pointer_q <= read_pointer_q ^ pop;
            count_q <= count_next;
        end
    end

    // Ready for the next cycle only if the beat that may then arrive and the
    // one that ready_q may be letting in now both still find an entry.
    assign total_next = count_next + 2'(ready_q);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            ready_q <= 1'b1;
        end else begin
            ready_q <= (total_next <= 2'd1);
        end
    end

    assign ld_ready = ready_q & reset_n;

    // head of the buffer, or the port register when the buffer is empty
    assign head = buffer_empty ? port_beat_q : (read_pointer_q ? entry_1_q : entry_0_q);

    assign beat_valid = port_valid_q | !buffer_empty;
    assign beat_wr_y = head[521];
    assign beat_wr_x = head[520];
    assign beat_addr = head[519:512];
    assign beat_data = head[511:0];

endmodule
