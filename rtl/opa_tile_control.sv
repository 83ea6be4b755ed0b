// The tile's control pipeline carries each element's control word alongside
// its data, from the input register to the drain read. Only the valid flags
// are reset, and every other field is loaded each cycle and used only under
// its valid. Ahead of the accumulate stage the word is decoded into one-hot
// registered selects, with copies for each half and each byte lane, so the
// accumulate loop sees no decoder and little fan-out.
module opa_tile_control (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            x_valid,
    input  logic [6:0]      x_fields,
    output logic            mul_valid,
    output logic            k_valid,
    output logic            post_valid,
    output logic            p_valid,
    output logic [3:0][7:0] read_select_re,
    output logic [3:0][7:0] read_select_im,
    output logic            read_clear_re,
    output logic            read_clear_im,
    output logic            rotate_swap_re,
    output logic            rotate_swap_im,
    output logic            rotate_subtract_re,
    output logic            rotate_subtract_im,
    output logic [7:0]      write_enable,
    output logic [7:0]      drain_select,
    output logic            drain_active
);

    // x_fields and the staged words: {drain, first, rotation[1:0], bank[1:0], element}
    logic       mul_valid_q;
    logic [6:0] mul_fields_q;
    logic       k_valid_q;
    logic [6:0] k_fields_q;
    logic       post_valid_q;
    logic [6:0] post_fields_q;

    logic [2:0] post_entry;
    logic [1:0] post_rotation;
    logic       post_first;
    logic [7:0] post_select;

    logic       p_valid_q;
    logic [7:0] p_entry_select_q;
    logic       p_drain_q;
    logic [3:0][7:0] read_select_re_q;
    logic [3:0][7:0] read_select_im_q;
    logic       read_clear_re_q;
    logic       read_clear_im_q;
    logic       rotate_swap_re_q;
    logic       rotate_swap_im_q;
    logic       rotate_subtract_re_q;
    logic       rotate_subtract_im_q;

    logic [7:0] write_enable_q;
    logic       acc_drain_q;
    logic [7:0] drain_select_q;
    logic       drain_active_q;

    // valid flags
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mul_valid_q <= 1'b0;
            k_valid_q <= 1'b0;
            post_valid_q <= 1'b0;
            p_valid_q <= 1'b0;
            write_enable_q <= 8'b0;
            acc_drain_q <= 1'b0;
            drain_active_q <= 1'b0;
        end else begin
            mul_valid_q <= x_valid;
            k_valid_q <= mul_valid_q;
            post_valid_q <= k_valid_q;
            p_valid_q <= post_valid_q;
            write_enable_q <= p_entry_select_q & {8{p_valid_q}};
            acc_drain_q <= p_drain_q & p_valid_q;
            drain_active_q <= acc_drain_q;
        end
    end

    // fields through the multiply and post-add stages
    always_ff @(posedge clk) begin
        mul_fields_q <= x_fields;
        k_fields_q <= mul_fields_q;
        post_fields_q <= k_fields_q;
    end

    // decode for the accumulate stage
    assign post_entry = {post_fields_q[0], post_fields_q[2:1]};
    assign post_rotation = post_fields_q[4:3];
    assign post_first = post_fields_q[5];
    assign post_select = 8'b1 << post_entry;

    always_ff @(posedge clk) begin
        p_entry_select_q <= post_select;
        p_drain_q <= post_fields_q[6];
        read_select_re_q <= {4{post_select & {8{!post_first}}}};
        read_select_im_q <= {4{post_select & {8{!post_first}}}};
        read_clear_re_q <= post_first;
        read_clear_im_q <= post_first;
        rotate_swap_re_q <= post_rotation[0];
        rotate_swap_im_q <= post_rotation[0];
        rotate_subtract_re_q <= post_rotation[0] ^ post_rotation[1];
        rotate_subtract_im_q <= post_rotation[1];
    end

    // drain read follows the last write of the entry by one cycle
    always_ff @(posedge clk) begin
        drain_select_q <= write_enable_q;
    end

    assign mul_valid = mul_valid_q;
    assign k_valid = k_valid_q;
    assign post_valid = post_valid_q;
    assign p_valid = p_valid_q;
    assign read_select_re = read_select_re_q;
    assign read_select_im = read_select_im_q;
    assign read_clear_re = read_clear_re_q;
    assign read_clear_im = read_clear_im_q;
    assign rotate_swap_re = rotate_swap_re_q;
    assign rotate_swap_im = rotate_swap_im_q;
    assign rotate_subtract_re = rotate_subtract_re_q;
    assign rotate_subtract_im = rotate_subtract_im_q;
    assign write_enable = write_enable_q;
    assign drain_select = drain_select_q;
    assign drain_active = drain_active_q;

endmodule
