// The accumulators of one tile half hold eight FP32 entries, indexed by
// {element, bank}, each behind its own clock gate so that it is clocked only
// in the cycle it is written. The accumulate read port returns -0 instead of
// an entry when read_clear is set, which starts a new tile. A second read port
// feeds the drain chain, so a drain never holds up the next command.
module opa_tile_acc_bank (
    input  logic            clk,
    input  logic            scan_en,
    input  logic [7:0]      write_enable,
    input  logic [31:0]     write_data,
    input  logic [3:0][7:0] read_select,
    input  logic            read_clear,
    output logic [31:0]     read_data,
    input  logic [7:0]      drain_select,
    output logic [31:0]     drain_data
);

    logic [7:0]  entry_clk;
    logic [31:0] entry [8];

    // entries
    for (genvar i = 0; i < 8; i++) begin : g_entry
        logic [31:0] entry_q;

        opa_clock_gate u_gate (
            .clk         (clk),
            .enable      (write_enable[i]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk[i])
        );

        always_ff @(posedge entry_clk[i]) begin
            entry_q <= write_data;
        end

        assign entry[i] = entry_q;
    end

    // Both selects are one-hot from registers, so the ports are plain AND-OR
    // trees. The accumulate port is inside the two-cycle loop, so its select
    // comes in one copy for each byte of the entry to keep the fan-out low.
    // With read_clear that select is all zero and only the sign bit is forced.
    always_comb begin
        read_data = {read_clear, 31'b0};
        for (int i = 0; i < 8; i++) begin
            for (int lane = 0; lane < 4; lane++) begin
                read_data[8 * lane +: 8] = read_data[8 * lane +: 8] | (entry[i][8 * lane +: 8] & {8{read_select[lane][i]}});
            end
        end
    end

    always_comb begin
        drain_data = 32'b0;
        for (int i = 0; i < 8; i++) begin
            drain_data = drain_data | (entry[i] & {32{drain_select[i]}});
        end
    end

endmodule
