// A tile holds one complex cell of the outer-product array and serves two
// elements of C on alternate cycles. x from the west and y from the north are
// registered once and forwarded east and south, while the passing bus and the
// drain chain pass through on registers of their own. The cell computes
// k1 = s * c between the real half (k3 = b * t) and the imaginary half
// (k2 = a * u), and each half registers its own copy of k1.
module opa_tile (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [95:0]  x_in_data,
    input  logic [7:0]   x_in_ctrl,
    output logic [95:0]  x_out_data,
    output logic [7:0]   x_out_ctrl,
    input  logic [95:0]  y_in_data,
    input  logic         y_in_valid,
    output logic [95:0]  y_out_data,
    output logic         y_out_valid,
    input  logic [135:0] pb_in,
    output logic [135:0] pb_out,
    input  logic [63:0]  dr_in_data,
    input  logic         dr_in_valid,
    output logic [63:0]  dr_out_data,
    output logic         dr_out_valid,
    input  logic         scan_en,
    // Scan is stitched by the flow, so the RTL leaves these open.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]   scan_out
);

    logic         rst_n_q;

    logic         x_clk;
    logic [95:0]  x_data_q;
    logic [6:0]   x_fields_q;
    logic         x_valid_q;
    logic         y_clk;
    logic [95:0]  y_data_q;
    logic         y_valid_q;
    logic [135:0] pb_q;

    logic [31:0]  x_a;
    logic [31:0]  x_b;
    logic [31:0]  x_s;
    logic [31:0]  y_c;
    logic [31:0]  y_t;
    logic [31:0]  y_u;
    logic [31:0]  k1_product;

    logic         mul_valid;
    logic         k_valid;
    logic         post_valid;
    logic         p_valid;
    logic [3:0][7:0] read_select_re;
    logic [3:0][7:0] read_select_im;
    logic         read_clear_re;
    logic         read_clear_im;
    logic         rotate_swap_re;
    logic         rotate_swap_im;
    logic         rotate_subtract_re;
    logic         rotate_subtract_im;
    logic [7:0]   write_enable;
    logic [7:0]   drain_select;
    logic         drain_active;

    logic [31:0]  p_re;
    logic [31:0]  p_im;
    logic [31:0]  drain_re;
    logic [31:0]  drain_im;
    logic [63:0]  dr_data_q;
    logic         dr_valid_q;

    // reset register
    always_ff @(posedge clk) begin
        rst_n_q <= rst_n;
    end

    // x input register, forwarded east
    opa_clock_gate u_x_gate (
        .clk         (clk),
        .enable      (x_in_ctrl[0]),
        .test_enable (scan_en),
        .gated_clk   (x_clk)
    );

    always_ff @(posedge x_clk) begin
        x_data_q <= x_in_data;
        x_fields_q <= x_in_ctrl[7:1];
    end

    always_ff @(posedge clk) begin
        if (!rst_n_q) begin
            x_valid_q <= 1'b0;
        end else begin
            x_valid_q <= x_in_ctrl[0];
        end
    end

    assign x_out_data = x_data_q;
    assign x_out_ctrl = {x_fields_q, x_valid_q};

    // y input register, forwarded south
    opa_clock_gate u_y_gate (
        .clk         (clk),
        .enable      (y_in_valid),
        .test_enable (scan_en),
        .gated_clk   (y_clk)
    );

    always_ff @(posedge y_clk) begin
        y_data_q <= y_in_data;
    end

    always_ff @(posedge clk) begin
        if (!rst_n_q) begin
            y_valid_q <= 1'b0;
        end else begin
            y_valid_q <= y_in_valid;
        end
    end

    assign y_out_data = y_data_q;
    assign y_out_valid = y_valid_q;

    // Passing bus stage. It has no reset and no clock gate because its
    // contents are not the block's to interpret.
    always_ff @(posedge clk) begin
        pb_q <= pb_in;
    end

    assign pb_out = pb_q;

    // operands
    assign x_a = x_data_q[31:0];
    assign x_b = x_data_q[63:32];
    assign x_s = x_data_q[95:64];
    assign y_c = y_data_q[31:0];
    assign y_t = y_data_q[63:32];
    assign y_u = y_data_q[95:64];

    // control pipeline
    opa_tile_control u_control (
        .clk                (clk),
        .rst_n              (rst_n_q),
        .x_valid            (x_valid_q),
        .x_fields           (x_fields_q),
        .mul_valid          (mul_valid),
        .k_valid            (k_valid),
        .post_valid         (post_valid),
        .p_valid            (p_valid),
        .read_select_re     (read_select_re),
        .read_select_im     (read_select_im),
        .read_clear_re      (read_clear_re),
        .read_clear_im      (read_clear_im),
        .rotate_swap_re     (rotate_swap_re),
        .rotate_swap_im     (rotate_swap_im),
        .rotate_subtract_re (rotate_subtract_re),
        .rotate_subtract_im (rotate_subtract_im),
        .write_enable       (write_enable),
        .drain_select       (drain_select),
        .drain_active       (drain_active)
    );

    // shared product k1 = s * c
    opa_fp32_mul u_k1 (
        .clk         (clk),
        .enable      (x_valid_q),
        .test_enable (scan_en),
        .a           (x_s),
        .b           (y_c),
        .product     (k1_product)
    );

    // real half: k3 = b * t, p_re = k1 - k3
    opa_tile_half u_re (
        .clk             (clk),
        .scan_en         (scan_en),
        .mul_enable      (x_valid_q),
        .mul_a           (x_b),
        .mul_b           (y_t),
        .k1_product      (k1_product),
        .k_load          (mul_valid),
        .post_enable     (k_valid),
        .post_subtract   (1'b1),
        .p_load          (post_valid),
        .p_out           (p_re),
        .p_other         (p_im),
        .acc_enable      (p_valid),
        .rotate_swap     (rotate_swap_re),
        .rotate_subtract (rotate_subtract_re),
        .read_select     (read_select_re),
        .read_clear      (read_clear_re),
        .write_enable    (write_enable),
        .drain_select    (drain_select),
        .drain_data      (drain_re)
    );

    // imaginary half: k2 = a * u, p_im = k1 + k2
    opa_tile_half u_im (
        .clk             (clk),
        .scan_en         (scan_en),
        .mul_enable      (x_valid_q),
        .mul_a           (x_a),
        .mul_b           (y_u),
        .k1_product      (k1_product),
        .k_load          (mul_valid),
        .post_enable     (k_valid),
        .post_subtract   (1'b0),
        .p_load          (post_valid),
        .p_out           (p_im),
        .p_other         (p_re),
        .acc_enable      (p_valid),
        .rotate_swap     (rotate_swap_im),
        .rotate_subtract (rotate_subtract_im),
        .read_select     (read_select_im),
        .read_clear      (read_clear_im),
        .write_enable    (write_enable),
        .drain_select    (drain_select),
        .drain_data      (drain_im)
    );

    // Drain chain. A draining tile loads its own element, and otherwise the
    // register shifts in what the tile to the east sends.
    always_ff @(posedge clk) begin
        if (drain_active) begin
            dr_data_q <= {drain_im, drain_re};
        end else begin
            dr_data_q <= dr_in_data;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n_q) begin
            dr_valid_q <= 1'b0;
        end else begin
            dr_valid_q <= drain_active | dr_in_valid;
        end
    end

    assign dr_out_data = dr_data_q;
    assign dr_out_valid = dr_valid_q;

    assign scan_out = 4'b0;

endmodule
