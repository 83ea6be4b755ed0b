// Reset synchronizer: two plain flops, asserting and releasing on clk
module opa_reset_sync (
    input  logic clk,
    input  logic reset_n_in,
    input  logic test_mode,
    output logic reset_n_out
);

    // These two flops are the only ones left out of scan, and the flow
    // finds them by name.
    logic u_stage_0;
    logic u_stage_1;

    always_ff @(posedge clk) begin
        u_stage_0 <= reset_n_in;
        u_stage_1 <= u_stage_0;
    end

    assign reset_n_out = test_mode ? reset_n_in : u_stage_1;

endmodule
