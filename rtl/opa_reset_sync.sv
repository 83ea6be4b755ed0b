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

    // Test bypass. The select is built from kit cells so that synthesis
    // cannot fold the raw reset into a consensus term, which would leave a
    // structural path from the port around the synchronizer in functional
    // mode.
    logic functional;

    INVx1_ASAP7_75t_R u_bypass_select (
        .A (test_mode),
        .Y (functional)
    );

    AO22x1_ASAP7_75t_R u_bypass (
        .A1 (test_mode),
        .A2 (reset_n_in),
        .B1 (functional),
        .B2 (u_stage_1),
        .Y  (reset_n_out)
    );

endmodule
