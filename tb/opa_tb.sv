`timescale 1ns/1ps

// Duckweed-OPA top-level testbench
module opa_tb;
  import opa_tb_fp_pkg::*;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_CMD_ADDR = 12'h010;
  localparam logic [11:0] REG_CMD_MODE = 12'h014;
  localparam logic [11:0] REG_CMD_GO = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h4F50_4101;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int MODE_CONJ_X = 4;
  localparam int MODE_CONJ_Y = 5;
  localparam int MODE_FP16_X = 6;
  localparam int MODE_FP16_Y = 7;
  localparam int MODE_CLEAR = 8;
  localparam int MODE_DRAIN = 9;

  localparam int QUEUE_DEPTH = 4;
  localparam int DRAIN_TILES = 32;
  localparam int RST_N_MIN_CYCLES = 16;
  localparam int ARESETN_MIN_CYCLES = 8;

  // Clocks. The design's outputs are sampled just before each rising edge,
  // and the bench's own processes run on tb_clk and tb_aclk, 10 ps after
  // the edge, so neither side races the other in any simulator.

  localparam realtime DRIVE_SKEW = 0.010;
  real period_ns = 0.904;
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic tb_clk = 1'b0;
  logic tb_aclk = 1'b0;
  longint clk_edges = 0;
  longint aclk_edges = 0;
  realtime aclk_rise_time = 0.0;
  bit aclk_rising = 1'b0;

  // Reset ports and a model of each two-flop synchronizer. The model samples
  // the port at every rising edge of its clock, so *_sync_1 is what the
  // block's logic sees after that edge. A stage is unknown until the port
  // has been sampled into it, which *_known records: a start from random
  // values turns an X into 0 or 1. Until rst_n has first taken effect
  // (clk_reset_acted) the result port is not judged.
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  logic clk_sync_0 = 1'bx;
  logic clk_sync_1 = 1'bx;
  bit clk_sync_0_known = 1'b0;
  bit clk_sync_1_known = 1'b0;
  logic clk_quiet = 1'b0;
  bit clk_reset_acted = 1'b0;
  logic aclk_sync_0 = 1'bx;
  logic aclk_sync_1 = 1'bx;
  bit aclk_sync_0_known = 1'b0;
  bit aclk_sync_1_known = 1'b0;
  logic aclk_quiet = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.904;
    forever begin
      #(period_ns / 2.0);
      sample_outputs();
      clk_quiet = clk_sync_1_known && clk_sync_1 === 1'b0;
      clk_reset_acted = clk_reset_acted || clk_quiet;
      clk_sync_1 = clk_sync_0;
      clk_sync_1_known = clk_sync_0_known;
      clk_sync_0 = rst_n;
      clk_sync_0_known = 1'b1;
      clk_edges = clk_edges + 1;
      aclk_rising = (aclk == 1'b0);
      if (aclk_rising) begin
        aclk_quiet = aclk_sync_1_known && aclk_sync_1 === 1'b0;
        aclk_sync_1 = aclk_sync_0;
        aclk_sync_1_known = aclk_sync_0_known;
        aclk_sync_0 = aresetn;
        aclk_sync_0_known = 1'b1;
        aclk_edges = aclk_edges + 1;
      end
      clk = 1'b1;
      aclk = ~aclk;
      #(DRIVE_SKEW);
      tb_clk = 1'b1;
      if (aclk_rising) begin
        tb_aclk = 1'b1;
        aclk_rise_time = $realtime;
      end
      #(period_ns / 2.0 - DRIVE_SKEW);
      clk = 1'b0;
      tb_clk = 1'b0;
      tb_aclk = 1'b0;
    end
  end

  // Design under test

  logic ld_valid = 1'b0;
  logic ld_ready;
  wire ld_ready_pin;
  logic [7:0] ld_addr = '0;
  logic ld_wr_x = 1'b0;
  logic ld_wr_y = 1'b0;
  logic [511:0] ld_data = '0;
  logic res_valid;
  wire res_valid_pin;
  logic res_ready = 1'b0;
  logic res_last;
  wire res_last_pin;
  logic [127:0] res_data;
  wire [127:0] res_data_pin;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  wire s_axi_awready_pin;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  wire s_axi_wready_pin;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  wire s_axi_bvalid_pin;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  wire [1:0] s_axi_bresp_pin;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  wire s_axi_arready_pin;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  wire s_axi_rvalid_pin;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  wire [31:0] s_axi_rdata_pin;
  logic [1:0] s_axi_rresp;
  wire [1:0] s_axi_rresp_pin;
  logic irq;
  wire irq_pin;
  logic [511:0] pb_in_data = '0;
  logic [31:0] pb_in_ctrl = '0;
  logic [511:0] pb_out_data;
  wire [511:0] pb_out_data_pin;
  logic [31:0] pb_out_ctrl;
  wire [31:0] pb_out_ctrl_pin;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  wire [15:0] scan_out_pin;

  duckweed_opa dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .ld_valid(ld_valid),
    .ld_ready(ld_ready_pin),
    .ld_addr(ld_addr),
    .ld_wr_x(ld_wr_x),
    .ld_wr_y(ld_wr_y),
    .ld_data(ld_data),
    .res_valid(res_valid_pin),
    .res_ready(res_ready),
    .res_last(res_last_pin),
    .res_data(res_data_pin),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready_pin),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready_pin),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid_pin),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp_pin),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready_pin),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid_pin),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata_pin),
    .s_axi_rresp(s_axi_rresp_pin),
    .irq(irq_pin),
    .pb_in_data(pb_in_data),
    .pb_in_ctrl(pb_in_ctrl),
    .pb_out_data(pb_out_data_pin),
    .pb_out_ctrl(pb_out_ctrl_pin),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out_pin)
  );

  function automatic void sample_outputs();
    ld_ready = ld_ready_pin;
    res_valid = res_valid_pin;
    res_last = res_last_pin;
    res_data = res_data_pin;
    s_axi_awready = s_axi_awready_pin;
    s_axi_wready = s_axi_wready_pin;
    s_axi_bvalid = s_axi_bvalid_pin;
    s_axi_bresp = s_axi_bresp_pin;
    s_axi_arready = s_axi_arready_pin;
    s_axi_rvalid = s_axi_rvalid_pin;
    s_axi_rdata = s_axi_rdata_pin;
    s_axi_rresp = s_axi_rresp_pin;
    irq = irq_pin;
    pb_out_data = pb_out_data_pin;
    pb_out_ctrl = pb_out_ctrl_pin;
    scan_out = scan_out_pin;
  endfunction

  // Check accounting

  string test_name = "";
  int checks = 0;
  int errors = 0;
  int printed_errors = 0;
  int beats_loaded = 0;
  int beats_taken = 0;
  int tiles_taken = 0;
  int beats_ignored = 0;
  int commands_accepted = 0;
  int commands_refused = 0;
  longint watchdog_cycles = 200000;

  function automatic void fail(input string message);
    errors++;
    if (printed_errors < 40) begin
      $display("ERROR %0t ns [%s] %s", $realtime, test_name, message);
      printed_errors++;
    end
  endfunction

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  function automatic void note(input string message);
    $display("NOTE  %0t ns [%s] %s", $realtime, test_name, message);
  endfunction

  // A simulator may complete the time step after $finish, so a second call
  // from another process must print nothing
  bit finished = 1'b0;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("SUMMARY test=%s checks=%0d errors=%0d commands=%0d refused=%0d tiles=%0d beats=%0d ignored=%0d loads=%0d clk_cycles=%0d",
             test_name, checks, errors, commands_accepted, commands_refused, tiles_taken, beats_taken,
             beats_ignored, beats_loaded, clk_edges);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  initial forever begin
    @(posedge tb_clk);
    if (clk_edges >= watchdog_cycles) begin
      fail($sformatf("watchdog: run not finished after %0d clk cycles", clk_edges));
      finish_run();
    end
  end

  // Handshake outputs in reset. The synchronizer model says when each reset
  // has taken effect, and from that edge on no handshake may complete. In
  // the first cycle after a reset ends, every ready of its domain is 1 and
  // nothing is offered yet.

  bit clk_was_quiet = 1'b0;
  bit aclk_was_quiet = 1'b0;

  initial forever begin
    @(posedge tb_clk);
    if (clk_quiet) begin
      check(ld_ready === 1'b0, "ld_ready is not 0 while rst_n has taken effect");
      check(res_valid === 1'b0, "res_valid is not 0 while rst_n has taken effect");
    end else if (clk_was_quiet) begin
      check(ld_ready === 1'b1, $sformatf("ld_ready is %b in the first cycle after rst_n ends", ld_ready));
      check(res_valid === 1'b0, $sformatf("res_valid is %b in the first cycle after rst_n ends", res_valid));
    end
    clk_was_quiet = clk_quiet;
  end

  initial forever begin
    @(posedge tb_aclk);
    if (aclk_quiet) begin
      check(s_axi_awready === 1'b0, "s_axi_awready is not 0 while aresetn has taken effect");
      check(s_axi_wready === 1'b0, "s_axi_wready is not 0 while aresetn has taken effect");
      check(s_axi_bvalid === 1'b0, "s_axi_bvalid is not 0 while aresetn has taken effect");
      check(s_axi_arready === 1'b0, "s_axi_arready is not 0 while aresetn has taken effect");
      check(s_axi_rvalid === 1'b0, "s_axi_rvalid is not 0 while aresetn has taken effect");
      check(irq === 1'b0, "irq is not 0 while aresetn has taken effect");
    end else if (aclk_was_quiet) begin
      check(s_axi_awready === 1'b1 && s_axi_wready === 1'b1 && s_axi_arready === 1'b1,
            $sformatf("awready, wready and arready are %b%b%b in the first cycle after aresetn ends",
                      s_axi_awready, s_axi_wready, s_axi_arready));
      check(s_axi_bvalid === 1'b0 && s_axi_rvalid === 1'b0 && irq === 1'b0,
            $sformatf("bvalid, rvalid and irq are %b%b%b in the first cycle after aresetn ends",
                      s_axi_bvalid, s_axi_rvalid, irq));
    end
    aclk_was_quiet = aclk_quiet;
  end

  // Passing bus

  logic [543:0] pb_history [4];
  int pb_samples = 0;
  bit pb_random = 1'b1;

  function automatic logic [543:0] random_wide544();
    logic [543:0] value;
    for (int i = 0; i < 17; i++)
      value[32 * i +: 32] = $urandom();
    return value;
  endfunction

  initial forever begin
    logic [543:0] sent;
    logic [543:0] seen;
    logic [543:0] next;
    @(posedge tb_clk);
    sent = {pb_in_ctrl, pb_in_data};
    seen = {pb_out_ctrl, pb_out_data};
    if (pb_samples >= 3) begin
      checks++;
      if (seen !== pb_history[(pb_samples - 3) % 4])
        fail($sformatf("passing bus: pb_out %h, expected the pb_in of three cycles earlier %h",
                       seen, pb_history[(pb_samples - 3) % 4]));
    end
    pb_history[pb_samples % 4] = sent;
    pb_samples++;
    if (pb_random) begin
      next = random_wide544();
      pb_in_data <= next[511:0];
      pb_in_ctrl <= next[543:512];
    end
  end

  // Operand buffer model

  logic [255:0] x_model [256];
  logic [255:0] y_model [256];
  bit x_unsure [256];
  bit y_unsure [256];
  longint x_loaded_at [256];
  longint y_loaded_at [256];

  initial begin
    for (int i = 0; i < 256; i++) begin
      x_model[i] = '0;
      y_model[i] = '0;
      x_unsure[i] = 1'b1;
      y_unsure[i] = 1'b1;
      x_loaded_at[i] = 0;
      y_loaded_at[i] = 0;
    end
  end

  // Load port driver

  logic [7:0] load_addr_q [$];
  bit load_x_q [$];
  bit load_y_q [$];
  logic [511:0] load_data_q [$];
  int load_gap_percent = 0;
  bit load_presenting = 1'b0;
  longint load_accepted_edge = 0;

  task automatic queue_load(input int addr, input bit write_x, input bit write_y,
                            input logic [511:0] data);
    load_addr_q.push_back(8'(addr));
    load_x_q.push_back(write_x);
    load_y_q.push_back(write_y);
    load_data_q.push_back(data);
  endtask

  initial forever begin
    @(posedge tb_clk);
    if (ld_valid === 1'b1 && ld_ready === 1'b1) begin
      if (ld_wr_x) begin
        x_model[ld_addr] = ld_data[255:0];
        x_unsure[ld_addr] = 1'b0;
        x_loaded_at[ld_addr] = clk_edges;
      end
      if (ld_wr_y) begin
        y_model[ld_addr] = ld_data[511:256];
        y_unsure[ld_addr] = 1'b0;
        y_loaded_at[ld_addr] = clk_edges;
      end
      beats_loaded++;
      load_accepted_edge = clk_edges;
      if (load_presenting && load_addr_q.size() > 0) begin
        void'(load_addr_q.pop_front());
        void'(load_x_q.pop_front());
        void'(load_y_q.pop_front());
        void'(load_data_q.pop_front());
      end
      load_presenting = 1'b0;
    end

    // Beats accepted shortly before rst_n takes effect may have been
    // dropped as pending, so their entries become unknown
    if (clk_sync_1_known && clk_sync_1 === 1'b0 && clk_quiet == 1'b0) begin
      for (int i = 0; i < 256; i++) begin
        if (x_loaded_at[i] + 16 >= clk_edges)
          x_unsure[i] = 1'b1;
        if (y_loaded_at[i] + 16 >= clk_edges)
          y_unsure[i] = 1'b1;
      end
    end

    if (!load_presenting) begin
      if (load_addr_q.size() > 0 && $urandom_range(99) >= load_gap_percent) begin
        ld_valid <= 1'b1;
        ld_addr <= load_addr_q[0];
        ld_wr_x <= load_x_q[0];
        ld_wr_y <= load_y_q[0];
        ld_data <= load_data_q[0];
        load_presenting = 1'b1;
      end else begin
        ld_valid <= 1'b0;
      end
    end
  end

  task automatic wait_loads_done();
    int guard;
    guard = 0;
    while (load_addr_q.size() > 0 || load_presenting) begin
      @(posedge tb_clk);
      guard++;
      if (guard > 20000) begin
        fail("load port: queued beats not accepted after 20000 cycles");
        finish_run();
      end
    end
  endtask

  function automatic logic [511:0] random_vectors(input int kind);
    logic [511:0] data;
    for (int i = 0; i < 8; i++) begin
      case (kind)
        0: data[64 * i +: 64] = {random_moderate(), random_moderate()};
        1: data[64 * i +: 64] = random_element($urandom_range(3) == 0);
        default: data[64 * i +: 64] = random_element(1'b1);
      endcase
    end
    return data;
  endfunction

  task automatic load_entries(input int first, input int count, input int kind);
    for (int i = 0; i < count; i++)
      queue_load((first + i) % 256, 1'b1, 1'b1, random_vectors(kind));
  endtask

  // Result port: ready driver, monitor and scoreboard

  int ready_mode = 0;
  int ready_percent = 100;

  logic [1023:0] expected_tiles [$];
  int expected_ids [$];
  bit expected_optional [$];
  logic [1023:0] received_tile = '0;
  int beat_index = 0;
  bit results_ignored = 1'b0;
  longint tile_end_cycle [$];
  bit held_valid = 1'b0;
  logic [127:0] held_data = '0;
  logic held_last = 1'b0;

  // rst_n empties the drain buffers and the result port, so from the edge at
  // which it takes effect no beat may come out until a CMD_GO write has been
  // taken. The write server reopens the port and counts these writes.
  bit results_closed = 1'b0;
  int clk_resets_taken = 0;
  int go_taken_count = 0;
  longint go_taken_edge = 0;

  function automatic string element_name(input int beat, input int half);
    return $sformatf("C[%0d][%0d]", 2 * half + (beat % 2), beat / 2);
  endfunction

  function automatic void compare_tile(input logic [1023:0] expected, input logic [1023:0] seen,
                                       input int id, input string source);
    for (int beat = 0; beat < 8; beat++) begin
      for (int half = 0; half < 2; half++) begin
        logic [63:0] want;
        logic [63:0] got;
        want = expected[128 * beat + 64 * half +: 64];
        got = seen[128 * beat + 64 * half +: 64];
        checks++;
        if (want !== got)
          fail($sformatf("%s tile %0d beat %0d %s: expected re %h im %h, seen re %h im %h",
                         source, id, beat, element_name(beat, half),
                         want[31:0], want[63:32], got[31:0], got[63:32]));
      end
    end
  endfunction

  function automatic void tile_received(input logic [1023:0] tile);
    bit matched;
    matched = 1'b0;
    while (expected_tiles.size() > 0 && !matched) begin
      if (expected_optional[0] && expected_tiles[0] !== tile) begin
        note($sformatf("optional tile %0d did not come out", expected_ids[0]));
        void'(expected_tiles.pop_front());
        void'(expected_ids.pop_front());
        void'(expected_optional.pop_front());
      end else begin
        compare_tile(expected_tiles[0], tile, expected_ids[0], "result");
        if (expected_optional[0])
          note($sformatf("optional tile %0d came out", expected_ids[0]));
        void'(expected_tiles.pop_front());
        void'(expected_ids.pop_front());
        void'(expected_optional.pop_front());
        matched = 1'b1;
      end
    end
    if (!matched)
      fail("result port: a tile came out that no command produced");
  endfunction

  initial forever begin
    @(posedge tb_clk);
    if (results_closed && !clk_quiet)
      check(res_valid !== 1'b1, "result port: res_valid after rst_n with no CMD_GO taken since");
    if (clk_reset_acted) begin
      if (held_valid && !clk_quiet) begin
        check(res_valid === 1'b1, "result port: res_valid fell before the beat was taken");
        check(res_data === held_data && res_last === held_last,
              $sformatf("result port: beat changed while not taken, %h last %b became %h last %b",
                        held_data, held_last, res_data, res_last));
      end
      held_valid = 1'b0;

      if (res_valid === 1'b1 && res_ready === 1'b1) begin
        beats_taken++;
        if (results_ignored) begin
          beats_ignored++;
          beat_index = 0;
        end else begin
          received_tile[128 * beat_index +: 128] = res_data;
          check(res_last === (beat_index == 7),
                $sformatf("result port: res_last %b on beat %0d of a tile", res_last, beat_index));
          if (beat_index == 7) begin
            tiles_taken++;
            tile_end_cycle.push_back(clk_edges);
            tile_received(received_tile);
            beat_index = 0;
          end else begin
            beat_index++;
          end
        end
      end else if (res_valid === 1'b1) begin
        held_valid = 1'b1;
        held_data = res_data;
        held_last = res_last;
      end else if (clk_quiet == 1'b0 && clk_sync_1_known && clk_sync_1 === 1'b1) begin
        check(res_valid === 1'b0, "result port: res_valid is unknown");
      end
    end

    // rst_n clears the drain buffers and the result port
    if (clk_sync_1_known && clk_sync_1 === 1'b0 && clk_quiet == 1'b0) begin
      if (expected_tiles.size() > 0 || beat_index != 0)
        note($sformatf("rst_n took effect: %0d expected tiles and %0d beats of a tile dropped",
                       expected_tiles.size(), beat_index));
      expected_tiles.delete();
      expected_ids.delete();
      expected_optional.delete();
      beat_index = 0;
      held_valid = 1'b0;
      results_closed = 1'b1;
      clk_resets_taken++;
    end

    case (ready_mode)
      0: res_ready <= 1'b1;
      1: res_ready <= ($urandom_range(99) < ready_percent);
      default: res_ready <= 1'b0;
    endcase
  end

  // AXI4-Lite master. One process serves the write channels and one the
  // read channels, each in the order its requests were posted, so the
  // channel logic exists once and a STATUS poll never waits behind writes.
  // In fast mode the write side keeps up to two writes outstanding.

  bit axi_random_timing = 1'b0;
  bit axi_hold_in_reset = 1'b0;
  bit axi_direct = 1'b0;

  logic [11:0] write_q_addr [$];
  logic [31:0] write_q_data [$];
  logic [3:0] write_q_strobe [$];
  int writes_posted = 0;
  int writes_completed = 0;
  logic [1:0] write_done_resp [256];
  bit write_done_aborted [256];

  logic [11:0] read_q_addr [$];
  int reads_posted = 0;
  int reads_completed = 0;
  logic [31:0] read_done_data [256];
  logic [1:0] read_done_resp [256];
  bit read_done_aborted [256];

  task automatic axi_post_write(input logic [11:0] addr, input logic [31:0] data,
                                input logic [3:0] strobe, output int id);
    id = writes_posted;
    write_q_addr.push_back(addr);
    write_q_data.push_back(data);
    write_q_strobe.push_back(strobe);
    writes_posted++;
  endtask

  task automatic axi_wait_write(input int id, output logic [1:0] resp, output bit aborted);
    wait (writes_completed > id);
    resp = write_done_resp[id % 256];
    aborted = write_done_aborted[id % 256];
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] resp,
                           output bit aborted);
    int id;
    axi_post_write(addr, data, strobe, id);
    axi_wait_write(id, resp, aborted);
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data,
                          output logic [1:0] resp, output bit aborted);
    int id;
    id = reads_posted;
    read_q_addr.push_back(addr);
    reads_posted++;
    wait (reads_completed > id);
    data = read_done_data[id % 256];
    resp = read_done_resp[id % 256];
    aborted = read_done_aborted[id % 256];
  endtask

  task automatic wait_axi_idle();
    wait (writes_completed == writes_posted && reads_completed == reads_posted);
  endtask

  function automatic void write_complete(input logic [1:0] resp, input bit aborted);
    write_done_resp[writes_completed % 256] = resp;
    write_done_aborted[writes_completed % 256] = aborted;
    writes_completed++;
  endfunction

  function automatic void read_complete(input logic [31:0] data, input logic [1:0] resp,
                                        input bit aborted);
    read_done_data[reads_completed % 256] = data;
    read_done_resp[reads_completed % 256] = resp;
    read_done_aborted[reads_completed % 256] = aborted;
    reads_completed++;
  endfunction

  // While aresetn is low every transfer is abandoned, with the requests
  // queued behind it. With axi_hold_in_reset the valids stay up until the
  // port is released, so that the reset monitor sees the slave take nothing.
  initial begin : axi_write_server
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strobe;
    bit presenting;
    bit aw_done;
    bit w_done;
    bit aborted;
    int aw_wait;
    int w_wait;
    int b_wait;
    int count;
    int idle_b;
    int outstanding;

    presenting = 1'b0;
    aw_done = 1'b0;
    w_done = 1'b0;
    aw_wait = 0;
    w_wait = 0;
    b_wait = 0;
    count = 0;
    idle_b = 0;
    outstanding = 0;
    addr = '0;
    data = '0;
    strobe = '0;
    @(posedge tb_aclk);
    forever begin
      if (!presenting && !axi_direct && write_q_addr.size() > 0 &&
          outstanding < (axi_random_timing ? 1 : 2)) begin
        addr = write_q_addr.pop_front();
        data = write_q_data.pop_front();
        strobe = write_q_strobe.pop_front();
        presenting = 1'b1;
        aw_done = 1'b0;
        w_done = 1'b0;
        aw_wait = 0;
        w_wait = 0;
        b_wait = 0;
        count = 0;
        if (axi_random_timing) begin
          case ($urandom_range(3))
            0: ;
            1: w_wait = $urandom_range(3, 1);
            2: aw_wait = $urandom_range(3, 1);
            default: begin
              aw_wait = $urandom_range(2);
              w_wait = $urandom_range(2);
            end
          endcase
          b_wait = $urandom_range(2);
        end
      end

      if (!axi_direct) begin
        s_axi_awvalid <= presenting && !aw_done && count >= aw_wait;
        s_axi_awaddr <= addr;
        s_axi_wvalid <= presenting && !w_done && count >= w_wait;
        s_axi_wdata <= data;
        s_axi_wstrb <= strobe;
        s_axi_bready <= outstanding > 0 && idle_b >= b_wait;
      end
      @(posedge tb_aclk);
      if (axi_direct)
        continue;

      aborted = 1'b0;
      if (aresetn !== 1'b1 && (presenting || outstanding > 0)) begin
        aborted = 1'b1;
      end else begin
        if (outstanding == 0 && aclk_sync_1_known && aclk_sync_0 === 1'b1 && aclk_sync_1 === 1'b1)
          check(s_axi_bvalid !== 1'b1, "AXI: write response with no write outstanding");
        if (s_axi_bready && s_axi_bvalid === 1'b1) begin
          write_complete(s_axi_bresp, 1'b0);
          outstanding--;
          idle_b = 0;
        end else if (outstanding > 0) begin
          idle_b++;
        end
        if (s_axi_awvalid && s_axi_awready === 1'b1)
          aw_done = 1'b1;
        if (s_axi_wvalid && s_axi_wready === 1'b1)
          w_done = 1'b1;
        if (presenting) begin
          count++;
          if (aw_done && w_done) begin
            presenting = 1'b0;
            outstanding++;
            idle_b = 0;
            if (addr[11:2] == REG_CMD_GO[11:2]) begin
              results_closed = 1'b0;
              go_taken_count++;
              go_taken_edge = clk_edges;
            end
          end
        end
        if (count > 400 || idle_b > 400) begin
          fail($sformatf("AXI: write to 0x%03h not answered after 400 aclk cycles", addr));
          aborted = 1'b1;
        end
      end

      if (aborted) begin
        if (axi_hold_in_reset) begin
          while (aresetn !== 1'b1)
            @(posedge tb_aclk);
        end
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        s_axi_bready <= 1'b0;
        while (outstanding > 0) begin
          write_complete(2'bxx, 1'b1);
          outstanding--;
        end
        if (presenting)
          write_complete(2'bxx, 1'b1);
        presenting = 1'b0;
        count = 0;
        idle_b = 0;
        while (write_q_addr.size() > 0) begin
          void'(write_q_addr.pop_front());
          void'(write_q_data.pop_front());
          void'(write_q_strobe.pop_front());
          write_complete(2'bxx, 1'b1);
        end
      end
    end
  end

  initial begin : axi_read_server
    logic [11:0] addr;
    logic [31:0] data;
    logic [1:0] resp;
    int ar_wait;
    int r_wait;
    int count;
    int after;
    bit ar_done;
    bit r_done;
    bit aborted;

    @(posedge tb_aclk);
    forever begin
      if (read_q_addr.size() == 0 || axi_direct) begin
        @(posedge tb_aclk);
        continue;
      end
      addr = read_q_addr.pop_front();
      ar_wait = axi_random_timing ? $urandom_range(2) : 0;
      r_wait = axi_random_timing ? $urandom_range(2) : 0;
      ar_done = 1'b0;
      r_done = 1'b0;
      aborted = 1'b0;
      data = 'x;
      resp = 2'bxx;
      count = 0;
      after = 0;

      while (!r_done && !aborted) begin
        s_axi_arvalid <= !ar_done && count >= ar_wait;
        s_axi_araddr <= addr;
        s_axi_rready <= !axi_random_timing || (ar_done && after >= r_wait);
        @(posedge tb_aclk);
        if (aresetn !== 1'b1) begin
          aborted = 1'b1;
        end else begin
          if (s_axi_rready && s_axi_rvalid === 1'b1) begin
            check(ar_done, "AXI: read data before the read address was taken");
            data = s_axi_rdata;
            resp = s_axi_rresp;
            r_done = 1'b1;
          end
          if (s_axi_arvalid && s_axi_arready === 1'b1)
            ar_done = 1'b1;
          if (ar_done)
            after++;
          count++;
          if (count > 400) begin
            fail($sformatf("AXI: read of 0x%03h got no data after 400 aclk cycles", addr));
              aborted = 1'b1;
          end
        end
      end

      if (aborted && axi_hold_in_reset) begin
        while (aresetn !== 1'b1)
          @(posedge tb_aclk);
      end
      s_axi_arvalid <= 1'b0;
      s_axi_rready <= 1'b0;
      read_complete(data, resp, aborted);
      if (aborted) begin
        while (read_q_addr.size() > 0) begin
          void'(read_q_addr.pop_front());
          read_complete('x, 2'bxx, 1'b1);
        end
      end
    end
  end

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    bit aborted;
    axi_write(addr, data, 4'hF, resp, aborted);
    if (!aborted)
      check(resp === RESP_OKAY, $sformatf("AXI: write to 0x%03h answered %b", addr, resp));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    bit aborted;
    axi_read(addr, data, resp, aborted);
    if (!aborted)
      check(resp === RESP_OKAY, $sformatf("AXI: read of 0x%03h answered %b", addr, resp));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] mask,
                            input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    check((data & mask) === (value & mask),
          $sformatf("%s: register 0x%03h read %h, expected %h under mask %h",
                    what, addr, data, value, mask));
  endtask

  // Bank and command model

  logic [31:0] bank_re [4][4][4];
  logic [31:0] bank_im [4][4][4];
  bit bank_known [4];
  logic [31:0] next_re [4][4];
  logic [31:0] next_im [4][4];
  logic [1023:0] next_tile;
  bit next_usable;

  logic [31:0] shadow_cmd_addr = '0;
  logic [31:0] shadow_cmd_mode = '0;
  bit shadow_valid = 1'b0;
  int queue_room = 0;
  int done_since_reset = 0;
  int tile_ids = 0;
  bit allow_unknown = 1'b0;

  initial begin
    for (int b = 0; b < 4; b++)
      bank_known[b] = 1'b0;
  end

  function automatic logic [31:0] addr_word(input int x_addr, input int y_addr, input int updates);
    return {8'h00, 8'(updates - 1), 8'(y_addr), 8'(x_addr)};
  endfunction

  function automatic logic [31:0] mode_word(input int bank, input int rotation, input bit conj_x,
                                            input bit conj_y, input bit fp16_x, input bit fp16_y,
                                            input bit clear, input bit drain);
    logic [31:0] word;
    word = '0;
    word[1:0] = 2'(bank);
    word[3:2] = 2'(rotation);
    word[MODE_CONJ_X] = conj_x;
    word[MODE_CONJ_Y] = conj_y;
    word[MODE_FP16_X] = fp16_x;
    word[MODE_FP16_Y] = fp16_y;
    word[MODE_CLEAR] = clear;
    word[MODE_DRAIN] = drain;
    return word;
  endfunction

  function automatic void split_element(input logic [63:0] word, input bit fp16, input bit conj,
                                        output logic [31:0] re, output logic [31:0] im);
    if (fp16) begin
      re = fp16_widen(word[15:0]);
      im = fp16_widen(word[31:16]);
    end else begin
      re = word[31:0];
      im = word[63:32];
    end
    if (conj)
      im = negate(im);
  endfunction

  // Computes the command into next_re, next_im and next_tile without
  // touching the bank, so that a refused command changes nothing
  function automatic void model_command(input logic [31:0] cmd_addr, input logic [31:0] cmd_mode);
    int bank;
    int updates;
    int rotation;
    logic [31:0] a, b, c, d, s, t, u, k1, k2, k3, p_re, p_im, r_re, r_im;

    bank = cmd_mode[1:0];
    rotation = cmd_mode[3:2];
    updates = int'(cmd_addr[23:16]) + 1;
    next_usable = cmd_mode[MODE_CLEAR] || bank_known[bank];
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < 4; j++) begin
        next_re[i][j] = cmd_mode[MODE_CLEAR] ? SIGN_BIT : bank_re[bank][i][j];
        next_im[i][j] = cmd_mode[MODE_CLEAR] ? SIGN_BIT : bank_im[bank][i][j];
      end

    for (int k = 0; k < updates; k++) begin
      int x_entry;
      int y_entry;
      x_entry = (int'(cmd_addr[7:0]) + k) % 256;
      y_entry = (int'(cmd_addr[15:8]) + k) % 256;
      if (x_unsure[x_entry] || y_unsure[y_entry])
        next_usable = 1'b0;
      for (int i = 0; i < 4; i++) begin
        split_element(x_model[x_entry][64 * i +: 64], cmd_mode[MODE_FP16_X], cmd_mode[MODE_CONJ_X], a, b);
        s = fp32_add(a, b);
        for (int j = 0; j < 4; j++) begin
          split_element(y_model[y_entry][64 * j +: 64], cmd_mode[MODE_FP16_Y], cmd_mode[MODE_CONJ_Y], c, d);
          t = fp32_add(c, d);
          u = fp32_sub(d, c);
          k1 = fp32_mul(s, c);
          k2 = fp32_mul(a, u);
          k3 = fp32_mul(b, t);
          p_re = fp32_sub(k1, k3);
          p_im = fp32_add(k1, k2);
          case (rotation)
            0: begin r_re = p_re; r_im = p_im; end
            1: begin r_re = negate(p_im); r_im = p_re; end
            2: begin r_re = negate(p_re); r_im = negate(p_im); end
            default: begin r_re = p_im; r_im = negate(p_re); end
          endcase
          next_re[i][j] = fp32_add(next_re[i][j], r_re);
          next_im[i][j] = fp32_add(next_im[i][j], r_im);
        end
      end
    end

    for (int beat = 0; beat < 8; beat++) begin
      int col;
      col = beat / 2;
      next_tile[128 * beat +: 64] = {next_im[beat % 2][col], next_re[beat % 2][col]};
      next_tile[128 * beat + 64 +: 64] = {next_im[2 + beat % 2][col], next_re[2 + beat % 2][col]};
    end
  endfunction

  function automatic void commit_command(input logic [31:0] cmd_mode, input bit optional);
    int bank;
    bank = cmd_mode[1:0];
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < 4; j++) begin
        bank_re[bank][i][j] = next_re[i][j];
        bank_im[bank][i][j] = next_im[i][j];
      end
    bank_known[bank] = next_usable && !optional;
    if (cmd_mode[MODE_DRAIN]) begin
      if ((next_usable || allow_unknown) && !results_ignored) begin
        expected_tiles.push_back(next_tile);
        expected_ids.push_back(tile_ids);
        expected_optional.push_back(optional);
      end else if (!results_ignored) begin
        fail($sformatf("bench: tile %0d reads an unknown bank or operand entry", tile_ids));
      end
      tile_ids++;
    end
  endfunction

  function automatic bit entry_pending(input int first, input int updates);
    for (int q = 0; q < load_addr_q.size(); q++)
      for (int k = 0; k < updates; k++)
        if (load_addr_q[q] == 8'((first + k) % 256))
          return 1'b1;
    return 1'b0;
  endfunction

  // A beat is seen by a command when it was accepted at least 8 clk cycles
  // before the AW handshake of CMD_GO, so wait for that
  task automatic wait_operands(input logic [31:0] cmd_addr);
    longint latest;
    int updates;
    updates = int'(cmd_addr[23:16]) + 1;
    while (entry_pending(cmd_addr[7:0], updates) || entry_pending(cmd_addr[15:8], updates))
      @(posedge tb_clk);
    latest = 0;
    for (int k = 0; k < updates; k++) begin
      int x_entry;
      int y_entry;
      x_entry = (int'(cmd_addr[7:0]) + k) % 256;
      y_entry = (int'(cmd_addr[15:8]) + k) % 256;
      if (x_loaded_at[x_entry] > latest)
        latest = x_loaded_at[x_entry];
      if (y_loaded_at[y_entry] > latest)
        latest = y_loaded_at[y_entry];
    end
    while (clk_edges < latest + 10)
      @(posedge tb_clk);
  endtask

  task automatic refresh_queue_room(output logic [31:0] status);
    reg_read(REG_STATUS, status);
    queue_room = QUEUE_DEPTH - int'(status[4:2]);
  endtask

  task automatic wait_queue_room();
    logic [31:0] status;
    int guard;
    guard = 0;
    while (queue_room <= 0) begin
      refresh_queue_room(status);
      if (queue_room <= 0)
        repeat (2) @(posedge tb_aclk);
      guard++;
      if (guard > 5000) begin
        fail("sequencer: command queue stayed full for 5000 STATUS reads");
        finish_run();
      end
    end
  endtask

  // Writes CMD_ADDR and CMD_MODE where they differ from what the block
  // holds, then CMD_GO. The model is applied when CMD_GO answers OKAY.
  task automatic serve_command(input logic [31:0] cmd_addr, input logic [31:0] cmd_mode,
                               output bit accepted);
    logic [1:0] resp;
    bit aborted;
    int addr_id;
    int mode_id;
    int go_id;

    wait_operands(cmd_addr);
    wait_queue_room();
    model_command(cmd_addr, cmd_mode);
    accepted = 1'b0;

    // The three writes are posted together and run back to back
    addr_id = -1;
    mode_id = -1;
    if (!shadow_valid || shadow_cmd_addr != cmd_addr)
      axi_post_write(REG_CMD_ADDR, cmd_addr, 4'hF, addr_id);
    if (!shadow_valid || shadow_cmd_mode != cmd_mode)
      axi_post_write(REG_CMD_MODE, cmd_mode, 4'hF, mode_id);
    axi_post_write(REG_CMD_GO, 32'h1, 4'h1, go_id);
    shadow_cmd_addr = cmd_addr;
    shadow_cmd_mode = cmd_mode;
    shadow_valid = 1'b1;
    if (addr_id >= 0) begin
      axi_wait_write(addr_id, resp, aborted);
      if (!aborted)
        check(resp === RESP_OKAY, $sformatf("AXI: CMD_ADDR write answered %b", resp));
    end
    if (mode_id >= 0) begin
      axi_wait_write(mode_id, resp, aborted);
      if (!aborted)
        check(resp === RESP_OKAY, $sformatf("AXI: CMD_MODE write answered %b", resp));
    end
    axi_wait_write(go_id, resp, aborted);
    if (aborted) begin
      note("CMD_GO abandoned by aresetn, its command may or may not run");
      commit_command(cmd_mode, 1'b1);
      shadow_valid = 1'b0;
      queue_room = 0;
      return;
    end
    if (resp === RESP_OKAY) begin
      accepted = 1'b1;
      commands_accepted++;
      done_since_reset++;
      queue_room--;
      commit_command(cmd_mode, 1'b0);
    end else begin
      commands_refused++;
      queue_room = 0;
      fail($sformatf("CMD_GO refused with response %b although STATUS showed room", resp));
    end
  endtask

  // Commands are issued by one process, in the order they are posted
  logic [31:0] cmd_q_addr [$];
  logic [31:0] cmd_q_mode [$];
  int cmd_posted = 0;
  int cmd_completed = 0;
  bit cmd_done_accepted [64];

  initial begin : command_server
    logic [31:0] cmd_addr;
    logic [31:0] cmd_mode;
    bit accepted;
    forever begin
      wait (cmd_posted > cmd_completed);
      cmd_addr = cmd_q_addr.pop_front();
      cmd_mode = cmd_q_mode.pop_front();
      serve_command(cmd_addr, cmd_mode, accepted);
      cmd_done_accepted[cmd_completed % 64] = accepted;
      cmd_completed++;
    end
  end

  task automatic issue_command(input logic [31:0] cmd_addr, input logic [31:0] cmd_mode,
                               output bit accepted);
    int id;
    id = cmd_posted;
    cmd_q_addr.push_back(cmd_addr);
    cmd_q_mode.push_back(cmd_mode);
    cmd_posted++;
    wait (cmd_completed > id);
    accepted = cmd_done_accepted[id % 64];
  endtask

  task automatic command(input int x_addr, input int y_addr, input int updates,
                         input logic [31:0] cmd_mode);
    bit accepted;
    issue_command(addr_word(x_addr, y_addr, updates), cmd_mode, accepted);
  endtask

  function automatic logic [31:0] random_mode(input bit drain);
    int bank;
    bank = $urandom_range(3);
    return mode_word(bank, $urandom_range(3), $urandom_range(1), $urandom_range(1),
                     $urandom_range(3) == 0, $urandom_range(3) == 0,
                     !bank_known[bank] || $urandom_range(2) == 0, drain);
  endfunction

  function automatic int definite_tiles();
    int count;
    count = 0;
    foreach (expected_optional[i])
      if (!expected_optional[i])
        count++;
    return count;
  endfunction

  // Waits until every expected tile is out and STATUS shows an idle block
  task automatic wait_idle(input int limit);
    logic [31:0] status;
    int guard;
    guard = 0;
    while (definite_tiles() > 0 || load_addr_q.size() > 0 || load_presenting) begin
      @(posedge tb_clk);
      guard++;
      if (guard > limit) begin
        fail($sformatf("%0d expected tiles still missing after %0d cycles",
                       definite_tiles(), limit));
        finish_run();
      end
    end
    do begin
      reg_read(REG_STATUS, status);
      guard++;
      if (guard > limit) begin
        fail($sformatf("STATUS %h does not show an idle block after %0d cycles", status, limit));
        finish_run();
      end
    end while (status[0] !== 1'b0 || status[13:8] !== 6'd0);
    queue_room = QUEUE_DEPTH;
    repeat (40) @(posedge tb_clk);
    check(definite_tiles() == 0 && beat_index == 0,
          "result port: a tile or part of one is missing after the block went idle");
    if (expected_tiles.size() > 0)
      note($sformatf("%0d optional tiles did not come out", expected_tiles.size()));
    expected_tiles.delete();
    expected_ids.delete();
    expected_optional.delete();
  endtask

  function automatic real cycles_per_update(input int first_tile, input int last_tile,
                                            input int updates);
    return real'(tile_end_cycle[last_tile] - tile_end_cycle[first_tile]) /
           real'((last_tile - first_tile) * updates);
  endfunction

  task automatic report_rate(input int first_tile, input int last_tile, input int updates,
                             input string what);
    real rate;
    if (tile_end_cycle.size() <= last_tile) begin
      fail($sformatf("%s: only %0d tiles came out, %0d needed", what, tile_end_cycle.size(),
                     last_tile + 1));
      return;
    end
    rate = cycles_per_update(first_tile, last_tile, updates);
    $display("FIGURE cycles_per_update %0.2f", rate);
    note($sformatf("%s: tiles %0d to %0d, %0d updates in %0d cycles", what, first_tile, last_tile,
                   (last_tile - first_tile) * updates,
                   tile_end_cycle[last_tile] - tile_end_cycle[first_tile]));
    check($rtoi(rate * 100.0 + 0.5) <= 200,
          $sformatf("%s: %0.3f cycles per update, the limit is 2.00", what, rate));
  endtask

  // Resets

  task automatic mid_cycle_delay();
    #(period_ns * (0.05 + 0.85 * real'($urandom_range(1000)) / 1000.0));
  endtask

  task automatic pulse_resets(input bit clk_side, input bit aclk_side, input int cycles);
    @(posedge tb_clk);
    mid_cycle_delay();
    if (clk_side)
      rst_n = 1'b0;
    if (aclk_side)
      aresetn = 1'b0;
    #(period_ns * cycles);
    if (clk_side)
      rst_n = 1'b1;
    if (aclk_side)
      aresetn = 1'b1;
    after_resets(clk_side, aclk_side);
  endtask

  // Bench state that follows each reset
  task automatic after_resets(input bit clk_side, input bit aclk_side);
    repeat (6) @(posedge tb_clk);
    if (clk_side) begin
      for (int b = 0; b < 4; b++)
        bank_known[b] = 1'b0;
      done_since_reset = 0;
      queue_room = QUEUE_DEPTH;
    end
    if (aclk_side) begin
      shadow_cmd_addr = '0;
      shadow_cmd_mode = '0;
      shadow_valid = 1'b1;
    end
  endtask

  // IRQ_STATUS is left out where a completion can follow the release
  task automatic check_register_reset(input string what, input bit command_fields,
                                      input bit irq_fields);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, what);
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, what);
    if (command_fields) begin
      reg_expect(REG_CMD_ADDR, 32'hFFFF_FFFF, 32'h0, what);
      reg_expect(REG_CMD_MODE, 32'hFFFF_FFFF, 32'h0, what);
    end
    if (irq_fields)
      reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, what);
    check(irq === 1'b0, $sformatf("%s: irq is %b", what, irq));
  endtask

  // Register block

  task automatic check_registers();
    logic [31:0] data;
    logic [1:0] resp;
    bit aborted;

    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    reg_expect(REG_ID + 12'h2, 32'hFFFF_FFFF, ID_VALUE, "ID with address bits 1:0 set");
    reg_expect(REG_CMD_GO, 32'hFFFF_FFFF, 32'h0, "CMD_GO reads 0");
    reg_write(REG_ID, 32'h1234_5678);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");

    for (int n = 0; n < 3; n++) begin
      logic [11:0] unmapped;
      unmapped = (n == 0) ? 12'h01C : (n == 1) ? 12'h100 : 12'hFFC;
      axi_read(unmapped, data, resp, aborted);
      check(resp === RESP_SLVERR && data === 32'h0,
            $sformatf("unmapped read of 0x%03h gave %h with %b", unmapped, data, resp));
      axi_write(unmapped, 32'hFFFF_FFFF, 4'hF, resp, aborted);
      check(resp === RESP_SLVERR, $sformatf("unmapped write to 0x%03h answered %b", unmapped, resp));
    end

    reg_write(REG_CMD_ADDR, 32'hFFFF_FFFF);
    reg_expect(REG_CMD_ADDR, 32'hFFFF_FFFF, 32'h00FF_FFFF, "CMD_ADDR fields");
    axi_write(REG_CMD_ADDR, 32'h0000_0000, 4'b0010, resp, aborted);
    reg_expect(REG_CMD_ADDR, 32'hFFFF_FFFF, 32'h00FF_00FF, "CMD_ADDR byte 1 strobe");
    axi_write(REG_CMD_ADDR, 32'h0012_3456, 4'b0101, resp, aborted);
    reg_expect(REG_CMD_ADDR, 32'hFFFF_FFFF, 32'h0012_0056, "CMD_ADDR bytes 0 and 2 strobe");
    reg_write(REG_CMD_MODE, 32'hFFFF_FFFF);
    reg_expect(REG_CMD_MODE, 32'hFFFF_FFFF, 32'h0000_03FF, "CMD_MODE fields");
    axi_write(REG_CMD_MODE, 32'h0000_0000, 4'b0001, resp, aborted);
    reg_expect(REG_CMD_MODE, 32'hFFFF_FFFF, 32'h0000_0300, "CMD_MODE byte 0 strobe");
    reg_write(REG_CMD_MODE, 32'h0);
    reg_write(REG_CMD_ADDR, 32'h0);
    shadow_cmd_addr = '0;
    shadow_cmd_mode = '0;
    shadow_valid = 1'b1;

    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h3, "CTRL fields");
    axi_write(REG_CTRL, 32'h0, 4'b1110, resp, aborted);
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h3, "CTRL without strobe of byte 0");
    reg_write(REG_CTRL, 32'h0);
    reg_read(REG_STATUS, data);
    check(data[13:0] === 14'h0, $sformatf("STATUS %h while the block is idle", data));
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, data, "STATUS after a write");
  endtask

  // Interrupts: DONE after a completion, ERROR after a refused CMD_GO

  task automatic check_done_interrupt();
    int guard;
    wait_idle(20000);
    reg_write(REG_IRQ_STATUS, 32'h3);
    reg_expect(REG_IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS cleared");
    reg_write(REG_CTRL, 32'h1);
    check(irq === 1'b0, "irq set with no event pending");
    command(0, 0, 2, mode_word(0, 0, 0, 0, 0, 0, 1, 1));
    guard = 0;
    while (irq !== 1'b1 && guard < 400) begin
      @(posedge tb_aclk);
      guard++;
    end
    check(irq === 1'b1, "irq did not rise after a completion with DONE_IE");
    reg_expect(REG_IRQ_STATUS, 32'h3, 32'h1, "IRQ_STATUS.DONE after a completion");
    reg_write(REG_CTRL, 32'h2);
    repeat (2) @(posedge tb_aclk);
    check(irq === 1'b0, "irq stays 1 with DONE pending and only ERROR_IE set");
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_IRQ_STATUS, 32'h1);
    repeat (2) @(posedge tb_aclk);
    check(irq === 1'b0, "irq did not fall after IRQ_STATUS.DONE was cleared");
    reg_expect(REG_IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS after the clear");
    reg_write(REG_CTRL, 32'h0);
    wait_idle(4000);
  endtask

  // Directed cases from the reference model

  localparam int CASE_COMMANDS = 4096;
  localparam int CASE_BEATS = 32768;
  logic [255:0] case_x [256];
  logic [255:0] case_y [256];
  logic [63:0] case_commands [CASE_COMMANDS];
  logic [127:0] case_beats [CASE_BEATS];

  function automatic bit file_exists(input string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic run_case(input string name);
    string base;
    int command_count;
    int beat_count;
    int tile;
    bit accepted;

    base = {"tests/cases/", name};
    if (!file_exists({base, ".x.hex"}) || !file_exists({base, ".y.hex"}) ||
        !file_exists({base, ".cmd.hex"}) || !file_exists({base, ".res.hex"})) begin
      fail($sformatf("case %s: files %s.{x,y,cmd,res}.hex not found", name, base));
      return;
    end
    for (int i = 0; i < CASE_COMMANDS; i++)
      case_commands[i] = '0;
    for (int i = 0; i < CASE_BEATS; i++)
      case_beats[i] = '0;
    $readmemh({base, ".x.hex"}, case_x);
    $readmemh({base, ".y.hex"}, case_y);
    $readmemh({base, ".cmd.hex"}, case_commands);
    $readmemh({base, ".res.hex"}, case_beats);
    command_count = int'(case_commands[0]);
    beat_count = int'(case_beats[0]);
    if (command_count <= 0 || command_count >= CASE_COMMANDS || beat_count % 8 != 0 ||
        beat_count >= CASE_BEATS) begin
      fail($sformatf("case %s: %0d commands and %0d result beats cannot be read",
                     name, command_count, beat_count));
      return;
    end
    note($sformatf("case %s: %0d commands, %0d result beats", name, command_count, beat_count));

    for (int i = 0; i < 256; i++)
      queue_load(i, 1'b1, 1'b1, {case_y[i], case_x[i]});
    wait_loads_done();
    allow_unknown = 1'b1;

    tile = 0;
    for (int n = 1; n <= command_count; n++) begin
      logic [31:0] cmd_addr;
      logic [31:0] cmd_mode;
      int expected_count;
      cmd_mode = case_commands[n][63:32];
      cmd_addr = case_commands[n][31:0];
      expected_count = expected_tiles.size();
      issue_command(cmd_addr, cmd_mode, accepted);
      check(accepted, $sformatf("case %s: command %0d not accepted", name, n));
      if (accepted && cmd_mode[MODE_DRAIN]) begin
        logic [1023:0] from_file;
        for (int beat = 0; beat < 8; beat++)
          from_file[128 * beat +: 128] = case_beats[1 + 8 * tile + beat];
        if (tile * 8 >= beat_count) begin
          fail($sformatf("case %s: more drained commands than result tiles in the file", name));
        end else begin
          if (next_usable)
            compare_tile(from_file, next_tile, tile, {"reference against model case ", name});
          else
            note($sformatf("case %s: tile %0d continues a bank the bench does not know", name, tile));
          // The port is checked against the file, not against the bench
          if (expected_tiles.size() > expected_count)
            expected_tiles[expected_tiles.size() - 1] = from_file;
        end
        tile++;
      end
    end
    allow_unknown = 1'b0;
    check(tile * 8 == beat_count,
          $sformatf("case %s: %0d drained commands for %0d result beats", name, tile, beat_count));
    wait_idle(20000);
  endtask

  // Runs

  task automatic reset_both_at_start();
    rst_n = 1'b0;
    aresetn = 1'b0;
    repeat (RST_N_MIN_CYCLES + 4) @(posedge tb_clk);
    mid_cycle_delay();
    rst_n = 1'b1;
    aresetn = 1'b1;
    after_resets(1'b1, 1'b1);
    repeat (4) @(posedge tb_clk);
  endtask

  task automatic run_workload(input int updates, input int tiles, input int first_tile,
                              input int last_tile);
    ready_mode = 0;
    load_gap_percent = 0;
    load_entries(0, 256, 0);
    wait_loads_done();
    for (int n = 0; n < tiles; n++) begin
      int x_addr;
      int y_addr;
      logic [31:0] cmd_mode;
      if (updates == 256) begin
        x_addr = (37 * n) % 256;
        y_addr = (101 * n + 5) % 256;
        cmd_mode = mode_word(n % 4, n % 4, n[0], n[1], 1'b0, 1'b0, 1'b1, 1'b1);
      end else begin
        x_addr = (updates * n) % 256;
        y_addr = (updates * n + 3 + 8 * (n / 32)) % 256;
        cmd_mode = mode_word(0, 0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1);
      end
      command(x_addr, y_addr, updates, cmd_mode);
    end
    wait_idle(20000);
    check(tiles_taken == tiles, $sformatf("%0d tiles came out of %0d", tiles_taken, tiles));
    report_rate(first_tile, last_tile, updates, test_name);
  endtask

  task automatic run_drain_full_rate();
    ready_mode = 0;
    load_entries(0, 256, 0);
    wait_loads_done();
    // CMD_MODE changes only every 16 commands, because three register
    // writes per command would take longer than the command runs
    for (int n = 0; n < 312; n++)
      command((8 * n) % 256, (8 * n + 16 * (n / 32) + 1) % 256, 8,
              mode_word((n / 16) % 4, (n / 64) % 4, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1));
    wait_idle(20000);
    check(tiles_taken == 312, $sformatf("%0d tiles came out of 312", tiles_taken));
    if (tile_end_cycle.size() > 308)
      note($sformatf("last 50 tiles at %0.3f cycles per update", cycles_per_update(258, 308, 8)));
    if (tile_end_cycle.size() > 308)
      check(cycles_per_update(258, 308, 8) <= 2.005, "the last 50 tiles ran slower than 2.00 cycles per update");
    report_rate(8, 308, 8, test_name);
  endtask

  task automatic random_commands(input int count, input int max_updates);
    for (int n = 0; n < count; n++) begin
      int updates;
      bit drain;
      updates = ($urandom_range(7) == 0) ? $urandom_range(max_updates, 1) : $urandom_range(4, 1);
      drain = $urandom_range(99) < 65;
      command($urandom_range(255), $urandom_range(255), updates, random_mode(drain));
    end
    for (int b = 0; b < 4; b++)
      if (bank_known[b])
        command($urandom_range(255), $urandom_range(255), 1,
                mode_word(b, $urandom_range(3), $urandom_range(1), $urandom_range(1),
                          1'b0, 1'b0, 1'b0, 1'b1));
  endtask

  // Directed operands. Each operand set below makes one adder or widening
  // unit the last rounding in the result, so that a fault there cannot be
  // hidden by a larger term. x = (1, -1) gives p = (t, u), y = (1, 1) gives
  // p_im = s, and x = (1, 0) gives p = (c, d) whenever d - c is exact, as it
  // is for FP16 subnormals and for d = 0.

  localparam logic [31:0] FP_ONE = 32'h3F80_0000;

  function automatic logic [255:0] splat(input logic [31:0] re, input logic [31:0] im);
    return {4{im, re}};
  endfunction

  task automatic directed_operands();
    logic [255:0] x;
    logic [255:0] y;
    logic [255:0] y_next;
    logic [255:0] y_tie;
    logic [31:0] first;
    logic [31:0] second;
    int entry;

    // FP16 subnormals with the leading one at every position, in every
    // widening unit of both feeders
    for (int n = 0; n < 10; n++) begin
      y = '0;
      x = '0;
      for (int j = 0; j < 4; j++) begin
        y[64 * j +: 32] = {fp16_subnormal((n + 2 * j + 1) % 10), fp16_subnormal((n + 2 * j) % 10)};
        x[64 * j +: 32] = {fp16_subnormal((n + 2 * j + 1) % 10), fp16_subnormal((n + 2 * j) % 10)};
        y[64 * j + 32 +: 32] = $urandom();
        x[64 * j + 32 +: 32] = $urandom();
      end
      queue_load(n, 1'b1, 1'b1, {y, splat(FP_ONE, 32'h0)});
      queue_load(10 + n, 1'b1, 1'b1, {splat(FP_ONE, 32'h0), x});
    end

    // Cancellation in t and u. The first set cancels the top 18 bits.
    queue_load(20, 1'b1, 1'b1, {splat(32'h3529_449D, 32'hB529_44D7), splat(FP_ONE, negate(FP_ONE))});
    for (entry = 21; entry < 32; entry++) begin
      for (int j = 0; j < 4; j++) begin
        cancelling_pair(entry % 2 == 0, first, second);
        y[64 * j +: 64] = {second, first};
      end
      queue_load(entry, 1'b1, 1'b1, {y, splat(FP_ONE, negate(FP_ONE))});
    end

    // Cancellation in s
    for (entry = 32; entry < 44; entry++) begin
      for (int i = 0; i < 4; i++) begin
        cancelling_pair(1'b0, first, second);
        x[64 * i +: 64] = {second, first};
      end
      queue_load(entry, 1'b1, 1'b1, {splat(FP_ONE, FP_ONE), x});
    end

    // Ties broken only by the sticky bit, which holds just the lowest bit
    // of the aligned operand: s, then t and u, then k1 + k2 and k1 - k3
    queue_load(44, 1'b1, 1'b1, {splat(FP_ONE, FP_ONE), splat(FP_ONE, 32'h3380_0001)});
    queue_load(45, 1'b1, 1'b1, {splat(FP_ONE, FP_ONE), splat(FP_ONE, 32'hB300_0001)});
    queue_load(46, 1'b1, 1'b1, {splat(FP_ONE, 32'h3380_0001), splat(FP_ONE, negate(FP_ONE))});
    queue_load(47, 1'b1, 1'b1, {splat(32'h3300_0001, FP_ONE), splat(FP_ONE, negate(FP_ONE))});
    queue_load(48, 1'b1, 1'b1, {splat(FP_ONE, 32'h3F80_0001), splat(32'h3F00_0001, 32'h3EFF_FFFE)});
    queue_load(49, 1'b1, 1'b1, {splat(FP_ONE, 32'h3400_0000), splat(32'h3F7F_FFFF, 32'h3300_0000)});

    // Accumulate operand pairs, used by two-update commands: the cancelling
    // pair used for t, two sticky ties and random cancellations
    queue_load(50, 1'b1, 1'b1, {splat(32'h3529_449D, 32'h0), splat(FP_ONE, 32'h0)});
    queue_load(51, 1'b1, 1'b1, {splat(32'hB529_44D7, 32'h0), splat(FP_ONE, 32'h0)});
    queue_load(52, 1'b1, 1'b1, {splat(FP_ONE, 32'h0), splat(FP_ONE, 32'h0)});
    queue_load(53, 1'b1, 1'b1, {splat(32'h3380_0001, 32'h0), splat(FP_ONE, 32'h0)});
    queue_load(54, 1'b1, 1'b1, {splat(FP_ONE, 32'h0), splat(FP_ONE, 32'h0)});
    queue_load(55, 1'b1, 1'b1, {splat(32'hB300_0001, 32'h0), splat(FP_ONE, 32'h0)});
    for (entry = 56; entry < 72; entry += 2) begin
      for (int j = 0; j < 4; j++) begin
        cancelling_pair(1'b0, first, second);
        y[64 * j +: 64] = {32'h0, first};
        y_next[64 * j +: 64] = {32'h0, second};
      end
      queue_load(entry, 1'b1, 1'b1, {y, splat(FP_ONE, 32'h0)});
      queue_load(entry + 1, 1'b1, 1'b1, {y_next, splat(FP_ONE, 32'h0)});
    end

    // Sticky ties at every alignment, in s, in t and u, and in the
    // accumulate through two-update commands
    for (int n = 0; n < 22; n++) begin
      for (int i = 0; i < 4; i++) begin
        sticky_tie_pair(3 + (n + 5 * i) % 22, (n + i / 2) % 2, first, second);
        x[64 * i +: 64] = {second, first};
        sticky_tie_pair(3 + (n + 7 * i) % 22, (n + i) % 2, first, second);
        y[64 * i +: 64] = {second, first};
        sticky_tie_pair(3 + (n + 3 * i) % 22, (n + i) % 2, first, second);
        y_next[64 * i +: 64] = {32'h0, first};
        y_tie[64 * i +: 64] = {32'h0, second};
      end
      queue_load(72 + n, 1'b1, 1'b1, {splat(FP_ONE, FP_ONE), x});
      queue_load(94 + n, 1'b1, 1'b1, {y, splat(FP_ONE, negate(FP_ONE))});
      queue_load(116 + 2 * n, 1'b1, 1'b1, {y_next, splat(FP_ONE, 32'h0)});
      queue_load(117 + 2 * n, 1'b1, 1'b1, {y_tie, splat(FP_ONE, 32'h0)});
    end
    wait_loads_done();

    for (entry = 0; entry < 50; entry++)
      command(entry, entry, 1, mode_word(entry % 4, $urandom_range(3), 1'b0, 1'b0,
                                         entry >= 10 && entry < 20, entry < 10, 1'b1, 1'b1));

    // Rotations 1 and 3 put the real part of p into the imaginary sum
    command(50, 50, 2, mode_word(0, 1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1));
    command(50, 50, 2, mode_word(1, 0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1));
    for (entry = 52; entry < 56; entry += 2)
      for (int rotation = 0; rotation < 4; rotation++)
        command(entry, entry, 2, mode_word(rotation, rotation, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1));
    for (entry = 56; entry < 72; entry += 2)
      command(entry, entry, 2, mode_word(entry % 4, (entry / 2) % 4, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1));
    for (entry = 72; entry < 116; entry++)
      command(entry, entry, 1, mode_word(entry % 4, $urandom_range(3), 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1));
    for (entry = 116; entry < 160; entry += 2)
      for (int half = 0; half < 2; half++)
        command(entry, entry, 2, mode_word(half, half + 2 * (entry / 2 % 2), 1'b0, 1'b0, 1'b0, 1'b0,
                                           1'b1, 1'b1));
    wait_idle(20000);
  endtask

  // Cancelling pairs (A, B) that together reach every indicator position
  // and every group of the leading-zero anticipator in the near path
  localparam int NEAR_PAIRS = 24;
  localparam logic [63:0] NEAR_PAIR [NEAR_PAIRS] = '{
    {32'h4080_0000, 32'hC07F_FFFF}, {32'h409B_39EC, 32'hC09B_39EB}, {32'hBDB2_233C, 32'h3DB2_20AB},
    {32'h4155_BA78, 32'hC155_ADB1}, {32'hBC96_754A, 32'h3C80_F7B6}, {32'hBED5_8EF7, 32'h3ED5_8EF6},
    {32'hC197_5F00, 32'h4197_586A}, {32'h4077_2A21, 32'hC076_D616}, {32'h3C93_BF78, 32'hBC90_0CF1},
    {32'hBCB0_7ED7, 32'h3C8B_3157}, {32'hC1FC_D90E, 32'h41FC_82F9}, {32'hBFFE_359E, 32'h3FFE_3582},
    {32'hC0D1_4F7A, 32'h40D1_4EFC}, {32'h3FCA_E30B, 32'hBFCA_E309}, {32'hC1A5_FA60, 32'h41A5_F276},
    {32'h3F04_EEC3, 32'hBF01_D843}, {32'hBFE5_8063, 32'h3FE5_801F}, {32'h3DED_10B9, 32'hBDED_10B3},
    {32'h409C_F4F7, 32'hC09C_218A}, {32'h4072_C7CB, 32'hC072_C739}, {32'hC1B1_A67C, 32'h41B1_A642},
    {32'h3D21_ED95, 32'hBD21_C75C}, {32'h3DF9_E29D, 32'hBDB4_ED01}, {32'hC18A_0438, 32'h4181_686E}
  };

  // Every pair goes through every adder of the feeders and tiles with the
  // operand order of that adder: s = A + B, t = A + B, k1 + k2 and k1 - k3
  // with the sum A + B, and both accumulate adders through two updates
  task automatic near_path_pairs();
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] sum;
    int base;

    for (int n = 0; n < NEAR_PAIRS; n++) begin
      a = NEAR_PAIR[n][63:32];
      b = NEAR_PAIR[n][31:0];
      sum = fp32_add(a, b);
      base = 6 * n;
      queue_load(base, 1'b1, 1'b1, {splat(FP_ONE, FP_ONE), splat(a, b)});
      queue_load(base + 1, 1'b1, 1'b1, {splat(a, b), splat(FP_ONE, negate(FP_ONE))});
      queue_load(base + 2, 1'b1, 1'b1, {splat(a, sum), splat(FP_ONE, 32'h0)});
      queue_load(base + 3, 1'b1, 1'b1, {splat(FP_ONE, 32'h0), splat(sum, negate(b))});
      queue_load(base + 4, 1'b1, 1'b1, {splat(a, 32'h0), splat(FP_ONE, 32'h0)});
      queue_load(base + 5, 1'b1, 1'b1, {splat(b, 32'h0), splat(FP_ONE, 32'h0)});
    end
    wait_loads_done();

    for (int n = 0; n < NEAR_PAIRS; n++) begin
      base = 6 * n;
      for (int k = 0; k < 4; k++)
        command(base + k, base + k, 1, mode_word(k, 0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1));
      command(base + 4, base + 4, 2, mode_word(0, 0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1));
      command(base + 4, base + 4, 2, mode_word(1, 1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1));
    end
    wait_idle(20000);
  endtask

  // Operand pairs (P, Q) whose products are exact ties or lie next to one,
  // with the trailing zeros split between P and Q in every way
  localparam int TIE_PAIRS = 27;
  localparam logic [63:0] TIE_PAIR [TIE_PAIRS] = '{
    {32'h4139_0000, 32'h3DF6_8280}, {32'hC280_8F30, 32'hC09D_0000}, {32'h42A7_E080, 32'h4114_8000},
    {32'h3C01_9B00, 32'hBD51_5000}, {32'h3B90_0000, 32'hC0CB_7C44}, {32'hBC16_0000, 32'h4179_A6C0},
    {32'hBE88_86E0, 32'hC2C6_0000}, {32'hBDA7_5E00, 32'hC2A5_6000}, {32'hBD98_0000, 32'hBF57_D830},
    {32'h3F6A_3000, 32'hC1CD_9A00}, {32'h3FA0_0000, 32'hC048_4C1A}, {32'h3E6A_A000, 32'h3EE5_9F00},
    {32'hBE3C_E712, 32'hC2A0_0000}, {32'h414E_BA68, 32'h3E88_0000}, {32'hC331_3800, 32'hBD8A_D800},
    {32'h3F34_F6FC, 32'h3FB0_0000}, {32'hC3F4_0000, 32'h401A_DEA0}, {32'hC1C0_0000, 32'h3E89_002B},
    {32'h438F_9117, 32'hC1C0_0000}, {32'h3D54_C000, 32'h3DE6_3E00}, {32'hC130_0000, 32'hBDF4_4238},
    {32'hBD84_8000, 32'hBF5F_0680}, {32'h4128_5000, 32'h3F23_8400}, {32'hBD81_FC00, 32'hC3F7_B000},
    {32'h40E0_8B90, 32'hBF84_0000}, {32'hBD8E_1700, 32'hC15D_C000}, {32'hBF8E_1740, 32'hC1D5_0000}
  };

  // x = (-P, P) with y = (Q, 0) makes s zero, so p = (-k3, k2) with k3 = P * Q
  // and k2 = (-P) * (-Q). x = (P, 0) with y = (Q, Q) gives p = (k1, k1) with
  // k1 = P * Q. Q is the Booth-encoded operand of all three multipliers.
  task automatic product_pairs(input logic [31:0] first [$], input logic [31:0] second [$]);
    for (int n = 0; n < first.size(); n++) begin
      queue_load(2 * n, 1'b1, 1'b1, {splat(second[n], 32'h0), splat(negate(first[n]), first[n])});
      queue_load(2 * n + 1, 1'b1, 1'b1, {splat(second[n], second[n]), splat(first[n], 32'h0)});
    end
    wait_loads_done();
    for (int entry = 0; entry < 2 * first.size(); entry++)
      command(entry, entry, 1, mode_word(entry % 4, 0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1));
    wait_idle(20000);
  endtask

  task automatic tie_products();
    logic [31:0] first [$];
    logic [31:0] second [$];

    for (int n = 0; n < TIE_PAIRS; n++) begin
      first.push_back(TIE_PAIR[n][63:32]);
      second.push_back(TIE_PAIR[n][31:0]);
    end
    product_pairs(first, second);
  endtask

  // Q with the Booth triple 111, a zero digit, at digit d (significand bits
  // 2d + 1 to 2d - 1) for every digit that can hold it, then at digits 7 and
  // 8 together and at every digit
  task automatic booth_digits();
    logic [31:0] first [$];
    logic [31:0] second [$];
    logic [31:0] value;

    for (int digit = 1; digit <= 11; digit++) begin
      value = random_moderate();
      value[22:0] = value[22:0] | (23'h7 << (2 * digit - 1));
      first.push_back(random_moderate());
      second.push_back(value);
    end
    value = random_moderate();
    value[17:13] = 5'b11111;
    first.push_back(random_moderate());
    second.push_back(value);
    value[22:0] = 23'h7F_FFFF;
    first.push_back(random_moderate());
    second.push_back(value);
    product_pairs(first, second);
  endtask

  task automatic run_random_ops();
    logic [31:0] status;
    axi_random_timing = 1'b1;
    ready_mode = 1;
    ready_percent = 70;
    load_gap_percent = 30;
    check_registers();

    load_entries(0, 256, 1);
    wait_loads_done();
    random_commands(70, 24);
    check_done_interrupt();

    load_entries(0, 256, 2);
    wait_loads_done();
    random_commands(70, 12);
    wait_idle(20000);
    directed_operands();
    near_path_pairs();
    tie_products();
    booth_digits();

    ready_percent = 90;
    load_gap_percent = 0;
    run_case("special_values");
    run_case("fp16_mix");
    run_case("rotations");
    run_case("short_commands");
    run_case("random_mix");
    run_case("overflow");
    run_case("far_path_2");
    run_case("far_path_24");
    run_case("far_path_25_26");
    reg_read(REG_STATUS, status);
    check(status[23:16] === 8'(done_since_reset),
          $sformatf("STATUS.DONE_COUNT %0d, expected %0d", status[23:16], done_since_reset % 256));
  endtask

  // Loads into entries 128 to 191 while a command reads the lower half, so
  // that beats wait in the load buffer, cut by rst_n and then repeated after
  // it. The reset must return both buffer pointers to the start, or the
  // buffer hands out a stale entry and holds back the last beat. Whether a
  // pointer has moved at the reset is not visible at the port, so the
  // sequence runs several times with random timing.
  task automatic loads_across_reset();
    for (int round = 0; round < 8; round++) begin
      command($urandom_range(60), $urandom_range(60), 64, mode_word(0, 0, 0, 0, 0, 0, 1'b1, 1'b0));
      for (int i = 0; i < 64; i++)
        queue_load(128 + i, 1'b1, 1'b1, random_vectors(0));
      repeat ($urandom_range(70, 20)) @(posedge tb_clk);
      pulse_resets(1'b1, 1'b0, RST_N_MIN_CYCLES + $urandom_range(4));
      wait_loads_done();

      command($urandom_range(30), $urandom_range(30), 96,
              mode_word(1, 0, 0, 0, 0, 0, 1'b1, 1'b1));
      for (int i = 0; i < 64; i++)
        queue_load(128 + i, 1'b1, 1'b1, random_vectors(0));
      wait_loads_done();
      for (int n = 0; n < 8; n++)
        command(128 + 8 * n, 128 + 8 * n, 8,
                mode_word(n % 4, $urandom_range(3), 0, 0, 0, 0, 1'b1, 1'b1));
      wait_idle(8000);
    end
  endtask

  task automatic run_load_during_command();
    int window_start;
    int window_loads;

    ready_mode = 1;
    ready_percent = 80;
    load_gap_percent = 0;

    // Loads alone run at the full rate
    load_entries(0, 256, 0);
    @(posedge tb_clk);
    while (!load_presenting)
      @(posedge tb_clk);
    repeat (20) @(posedge tb_clk);
    window_start = beats_loaded;
    repeat (100) @(posedge tb_clk);
    window_loads = beats_loaded - window_start;
    check(window_loads >= 98,
          $sformatf("load port took %0d beats in 100 idle cycles, expected one a cycle", window_loads));
    wait_loads_done();

    for (int round = 0; round < 4; round++) begin
      int busy_base;
      int idle_base;
      busy_base = (round % 2 == 0) ? 0 : 128;
      idle_base = 128 - busy_base;

      // Long commands on one half while the other half is reloaded in
      // every free cycle, with x only, y only and empty beats mixed in
      for (int n = 0; n < 3; n++)
        command(busy_base + $urandom_range(60), busy_base + $urandom_range(60), 48,
                mode_word(n, $urandom_range(3), $urandom_range(1), $urandom_range(1),
                          1'b0, 1'b0, 1'b1, 1'b1));
      for (int i = 0; i < 128; i++) begin
        int pick;
        pick = $urandom_range(15);
        queue_load(idle_base + i, pick != 1 && pick != 3, pick != 2 && pick != 3, random_vectors(1));
      end
      repeat (40) @(posedge tb_clk);
      window_start = beats_loaded;
      repeat (150) @(posedge tb_clk);
      window_loads = beats_loaded - window_start;
      check(window_loads >= 73,
            $sformatf("load port took %0d beats in 150 cycles beside a command, expected one every other cycle",
                      window_loads));
      note($sformatf("load port took %0d beats in 150 cycles beside a command", window_loads));
      wait_loads_done();

      // Commands on the freshly loaded half
      for (int n = 0; n < 3; n++)
        command(idle_base + $urandom_range(60), idle_base + $urandom_range(60), 40,
                mode_word(3 - n, $urandom_range(3), $urandom_range(1), $urandom_range(1),
                          $urandom_range(1), $urandom_range(1), 1'b1, 1'b1));
      for (int i = 0; i < 128; i++)
        if (x_unsure[idle_base + i] || y_unsure[idle_base + i])
          queue_load(idle_base + i, 1'b1, 1'b1, random_vectors(1));
    end
    wait_idle(20000);
    loads_across_reset();

    // Two beats to one entry: the later one wins
    queue_load(7, 1'b1, 1'b1, random_vectors(0));
    queue_load(7, 1'b1, 1'b0, random_vectors(0));
    queue_load(7, 1'b0, 1'b1, random_vectors(0));
    wait_loads_done();
    command(7, 7, 1, mode_word(0, 0, 0, 0, 0, 0, 1, 1));
    wait_idle(4000);
  endtask

  task automatic run_short_commands();
    ready_mode = 0;
    load_entries(0, 256, 1);
    wait_loads_done();
    for (int group = 0; group < 12; group++) begin
      int blocker_bank;
      blocker_bank = group % 4;
      // A long command first, so that the short ones queue up behind it and
      // then run back to back
      command($urandom_range(255), $urandom_range(255), 40,
              mode_word(blocker_bank, $urandom_range(3), 0, 0, 0, 0, 1, group % 3 == 0));
      for (int n = 0; n < 4; n++) begin
        int bank;
        bank = (group % 2 == 0) ? n % 2 : 2 + n % 2;
        command($urandom_range(255), $urandom_range(255), 1 + (n + group) % 3,
                mode_word(bank, $urandom_range(3), $urandom_range(1), $urandom_range(1),
                          $urandom_range(1), 0, !bank_known[bank] || $urandom_range(1), 1'b1));
      end
    end
    for (int n = 0; n < 24; n++)
      command($urandom_range(255), $urandom_range(255), 1 + n % 3,
              mode_word(n % 2, 0, 0, 0, 0, 0, 1'b1, 1'b1));
    wait_idle(20000);
  endtask

  task automatic run_backpressure();
    logic [31:0] status;
    logic [31:0] held_status;
    logic [1:0] resp;
    bit aborted;
    int issued;
    int guard;

    ready_mode = 2;
    load_entries(0, 256, 1);
    wait_loads_done();
    reg_write(REG_IRQ_STATUS, 32'h3);
    reg_write(REG_CTRL, 32'h2);

    // Fill the drain buffers and the queue
    issued = 0;
    guard = 0;
    forever begin
      refresh_queue_room(status);
      if (status[13:8] == DRAIN_TILES && status[4:2] == QUEUE_DEPTH)
        break;
      if (queue_room > 0 && issued < DRAIN_TILES + QUEUE_DEPTH + 1) begin
        command($urandom_range(255), $urandom_range(255), 8,
                mode_word(issued % 4, $urandom_range(3), 0, 0, 0, 0, 1, 1));
        issued++;
      end else begin
        repeat (8) @(posedge tb_clk);
      end
      guard++;
      if (guard > 2000) begin
        fail($sformatf("STATUS %h: the drain buffers and the queue did not fill", status));
        break;
      end
    end
    check(issued == DRAIN_TILES + QUEUE_DEPTH,
          $sformatf("%0d commands queued before the block stopped, expected %0d",
                    issued, DRAIN_TILES + QUEUE_DEPTH));
    repeat (200) @(posedge tb_clk);
    reg_read(REG_STATUS, held_status);
    check(held_status[13:8] == DRAIN_TILES, $sformatf("STATUS.RESULT_TILES %0d, expected 32", held_status[13:8]));
    check(held_status[1] === 1'b1 && held_status[4:2] == QUEUE_DEPTH && held_status[0] === 1'b1,
          $sformatf("STATUS %h with a full queue waiting on the drain buffers", held_status));
    check(held_status[23:16] == 8'(DRAIN_TILES), $sformatf("STATUS.DONE_COUNT %0d, expected 32", held_status[23:16]));
    check(tiles_taken == 0, "a beat was taken while res_ready was low");

    // A CMD_GO into the full queue is refused
    axi_write(REG_CMD_GO, 32'h1, 4'h1, resp, aborted);
    check(resp === RESP_SLVERR, $sformatf("CMD_GO into a full queue answered %b", resp));
    reg_expect(REG_IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS.ERROR after a refused CMD_GO");
    repeat (2) @(posedge tb_aclk);
    check(irq === 1'b1, "irq with ERROR pending and ERROR_IE set");
    reg_write(REG_IRQ_STATUS, 32'h2);
    repeat (2) @(posedge tb_aclk);
    check(irq === 1'b0, "irq after IRQ_STATUS.ERROR was cleared");
    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_STATUS, 32'h00FF_3F1F, held_status, "STATUS after the refused CMD_GO");

    // Random back-pressure drains it all in order
    ready_mode = 1;
    ready_percent = 40;
    wait_idle(40000);
    check(tiles_taken == DRAIN_TILES + QUEUE_DEPTH,
          $sformatf("%0d tiles came out, expected %0d", tiles_taken, DRAIN_TILES + QUEUE_DEPTH));

    ready_percent = 25;
    axi_random_timing = 1'b1;
    random_commands(40, 16);
    wait_idle(40000);
  endtask

  // Mid-traffic resets

  task automatic keep_traffic(input int updates);
    for (int n = 0; n < 3; n++)
      command($urandom_range(191 - updates), $urandom_range(191 - updates), updates,
              mode_word(n, $urandom_range(3), 0, 0, 0, 0, 1, 1));
    for (int i = 0; i < 64; i++)
      queue_load(192 + i, 1'b1, 1'b1, random_vectors(0));
  endtask

  task automatic check_operands_kept();
    command($urandom_range(180), $urandom_range(180), 6, mode_word(1, 0, 0, 0, 0, 0, 1, 1));
    command($urandom_range(180), $urandom_range(180), 3, mode_word(2, 1, 1, 0, 0, 0, 1, 1));
    wait_idle(4000);
  endtask

  task automatic rst_n_midtraffic(input int trigger);
    logic [31:0] ctrl_value;
    logic [31:0] addr_value;
    logic [31:0] mode_value;
    logic [1:0] resp;
    bit aborted;
    int guard;

    ctrl_value = $urandom_range(3);
    addr_value = addr_word($urandom_range(255), $urandom_range(255), $urandom_range(256, 1));
    mode_value = 32'($urandom_range(1023));
    reg_write(REG_IRQ_STATUS, 32'h3);
    reg_write(REG_CTRL, 32'h0);
    keep_traffic(12);
    reg_write(REG_CMD_ADDR, addr_value);
    reg_write(REG_CMD_MODE, mode_value);
    shadow_valid = 1'b0;

    guard = 0;
    while (guard < 2000) begin
      @(posedge tb_clk);
      guard++;
      if (trigger == 0 && ld_valid === 1'b1 && ld_ready === 1'b1)
        break;
      if (trigger == 1 && res_valid === 1'b1)
        break;
      if (trigger == 2 && ld_valid === 1'b1 && res_valid === 1'b1)
        break;
    end
    check(guard < 2000, $sformatf("rst_n trigger %0d: no traffic to reset", trigger));
    fork
      begin
        logic [31:0] poll_data;
        logic [1:0] poll_resp;
        bit poll_aborted;
        axi_read(REG_STATUS, poll_data, poll_resp, poll_aborted);
      end
    join_none
    mid_cycle_delay();
    rst_n = 1'b0;
    note($sformatf("rst_n asserted, trigger %0d", trigger));

    // While only rst_n is low the register block answers and refuses CMD_GO
    repeat (8) @(posedge tb_clk);
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h20, "STATUS while only rst_n is low");
    axi_write(REG_CMD_GO, 32'h1, 4'h1, resp, aborted);
    check(resp === RESP_SLVERR, $sformatf("CMD_GO while rst_n is low answered %b", resp));
    commands_refused++;
    reg_expect(REG_IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS.ERROR after CMD_GO in rst_n");
    reg_write(REG_IRQ_STATUS, 32'h3);
    reg_write(REG_CTRL, ctrl_value);
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h20, "STATUS still in rst_n");
    mid_cycle_delay();
    rst_n = 1'b1;
    after_resets(1'b1, 1'b0);
    repeat (10) @(posedge tb_clk);

    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after rst_n");
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, ctrl_value, "CTRL kept by rst_n");
    reg_expect(REG_CMD_ADDR, 32'hFFFF_FFFF, addr_value & 32'h00FF_FFFF, "CMD_ADDR kept by rst_n");
    reg_expect(REG_CMD_MODE, 32'hFFFF_FFFF, mode_value, "CMD_MODE kept by rst_n");
    reg_expect(REG_IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS after rst_n alone");
    reg_write(REG_CTRL, 32'h0);
    wait_loads_done();
    check_operands_kept();
  endtask

  task automatic aresetn_midtraffic(input int kind);
    logic [31:0] status;
    logic [31:0] data;
    logic [1:0] resp;
    bit aborted;

    reg_write(REG_CTRL, 32'h3);
    reg_write(REG_IRQ_STATUS, 32'h3);
    keep_traffic(20);
    repeat ($urandom_range(20)) @(posedge tb_clk);

    // An AXI transfer in flight when aresetn falls, with its valids held
    axi_hold_in_reset = 1'b1;
    fork
      begin
        case (kind % 4)
          0: begin
            axi_random_timing = 1'b1;
            axi_write(REG_CTRL, 32'h1, 4'hF, resp, aborted);
          end
          1: begin
            axi_random_timing = 1'b1;
            axi_read(REG_STATUS, data, resp, aborted);
          end
          2: begin
            bit accepted;
            issue_command(addr_word($urandom_range(180), $urandom_range(180), 4),
                          mode_word(3, 0, 0, 0, 0, 0, 1, 1), accepted);
          end
          default: begin
            axi_random_timing = 1'b1;
            axi_write(REG_CMD_MODE, 32'h155, 4'hF, resp, aborted);
          end
        endcase
      end
      begin
        repeat ($urandom_range(3)) @(posedge tb_clk);
        mid_cycle_delay();
        aresetn = 1'b0;
        note($sformatf("aresetn asserted, kind %0d", kind));
        repeat (250) @(posedge tb_clk);
        mid_cycle_delay();
        aresetn = 1'b1;
      end
    join
    axi_hold_in_reset = 1'b0;
    axi_random_timing = 1'b0;
    after_resets(1'b0, 1'b1);
    repeat (4) @(posedge tb_clk);
    check_register_reset("registers after aresetn alone", kind % 4 != 2, kind % 4 != 2);
    wait_idle(4000);
    reg_read(REG_STATUS, status);
    check(status[23:16] === 8'(done_since_reset) || kind % 4 == 2,
          $sformatf("STATUS.DONE_COUNT %0d after aresetn alone, expected %0d",
                    status[23:16], done_since_reset % 256));
    if (kind % 4 == 2)
      done_since_reset = status[23:16];
    if (kind % 4 != 2)
      reg_expect(REG_IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS after completions during aresetn");
  endtask

  // rst_n in one clk cycle of a command of 8 updates with DRAIN, counted from
  // the cycle in which its CMD_GO write is taken. Two beats are loaded into
  // entries 224 and up as the reset starts. After the reset a CLEAR command
  // and a continued one on the same bank must match the bench exactly, and
  // DONE_COUNT must count just those two.
  task automatic reset_in_command(input int offset, input int cycles, input int bank);
    logic [31:0] go_addr;
    logic [31:0] go_mode;
    logic [31:0] status;
    logic [1:0] resp;
    bit aborted;
    int go_count;
    int resets_before;
    string what;

    what = $sformatf("rst_n of %0d cycles at cycle %0d of a command", cycles, offset);
    go_addr = addr_word(8 * (offset % 23), 8 * ((offset + 11) % 23) + 1, 8);
    go_mode = mode_word(bank, offset % 4, offset % 2, (offset / 2) % 2, 1'b0, 1'b0, 1'b1, 1'b1);
    reg_write(REG_CMD_ADDR, go_addr);
    reg_write(REG_CMD_MODE, go_mode);
    shadow_cmd_addr = go_addr;
    shadow_cmd_mode = go_mode;
    shadow_valid = 1'b1;
    model_command(go_addr, go_mode);
    go_count = go_taken_count;
    resets_before = clk_resets_taken;

    // The tile may come out whole before the reset takes effect, or not at all
    fork
      begin
        axi_write(REG_CMD_GO, 32'h1, 4'h1, resp, aborted);
        check(resp === RESP_OKAY, $sformatf("%s: CMD_GO answered %b", what, resp));
        commands_accepted++;
        if (clk_resets_taken == resets_before)
          commit_command(go_mode, 1'b1);
      end
      begin
        wait (go_taken_count > go_count);
        repeat (offset) @(posedge tb_clk);
        queue_load(224 + offset % 32, 1'b1, 1'b1, random_vectors(0));
        queue_load(224 + (offset + 16) % 32, 1'b1, 1'b0, random_vectors(0));
        mid_cycle_delay();
        rst_n = 1'b0;
        #(period_ns * cycles);
        rst_n = 1'b1;
      end
    join
    after_resets(1'b1, 1'b0);
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0, {"STATUS after ", what});
    wait_loads_done();

    command(8 * ((offset + 5) % 23), 8 * ((offset + 17) % 23), 1 + offset % 3,
            mode_word(bank, (offset + 1) % 4, 1'b0, offset % 2, 1'b0, 1'b0, 1'b1, 1'b1));
    command(8 * ((offset + 9) % 23) + 4, 8 * ((offset + 2) % 23) + 2, 1 + offset % 2,
            mode_word(bank, (offset + 2) % 4, (offset / 3) % 2, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1));
    wait_idle(4000);
    reg_read(REG_STATUS, status);
    check(status[23:16] === 8'(done_since_reset),
          $sformatf("%s: STATUS.DONE_COUNT %0d, expected %0d", what, status[23:16], done_since_reset));
  endtask

  // Sweeps the reset's start over every cycle from the CMD_GO to the last
  // result beat of an undisturbed run of the same command, at the minimum
  // length, longer, and with random back-pressure
  task automatic reset_sweep();
    int span;

    ready_mode = 0;
    command(0, 1, 8, mode_word(0, 0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1));
    wait_idle(4000);
    span = int'(tile_end_cycle[tile_end_cycle.size() - 1] - go_taken_edge);
    note($sformatf("reset sweep: last beat %0d cycles after the CMD_GO", span));
    for (int pass = 0; pass < 3; pass++) begin
      ready_mode = (pass == 2) ? 1 : 0;
      ready_percent = 50;
      for (int offset = 0; offset <= span + 2 + 24 * (pass / 2); offset++)
        reset_in_command(offset, RST_N_MIN_CYCLES + ((pass == 1) ? 1 + offset % 16 : 0), offset % 4);
    end
  endtask

  task automatic run_reset_midtraffic();
    ready_mode = 1;
    ready_percent = 60;
    load_gap_percent = 20;
    load_entries(0, 256, 0);
    wait_loads_done();
    for (int n = 0; n < 6; n++) begin
      rst_n_midtraffic(n % 3);
      aresetn_midtraffic(n);
    end
    wait_idle(8000);
    reset_sweep();
  endtask

  // First access after each reset

  task automatic first_access_rst_n();
    longint released;
    longint accepted_at;

    command(10, 20, 3, mode_word(0, 0, 0, 0, 0, 0, 1, 1));
    wait_idle(4000);
    reg_write(REG_IRQ_STATUS, 32'h3);

    @(posedge tb_clk);
    mid_cycle_delay();
    rst_n = 1'b0;
    repeat (RST_N_MIN_CYCLES) @(posedge tb_clk);

    // A beat waits at the load port across the release
    queue_load(200, 1'b1, 1'b1, random_vectors(0));
    repeat (2) @(posedge tb_clk);
    mid_cycle_delay();
    rst_n = 1'b1;
    released = clk_edges;
    wait_loads_done();
    accepted_at = load_accepted_edge;
    check(accepted_at == released + 3,
          $sformatf("load beat after rst_n taken %0d edges after the release, expected the third",
                    accepted_at - released));
    after_resets(1'b1, 1'b0);
    queue_load(201, 1'b1, 1'b1, random_vectors(0));
    wait_loads_done();
    reg_expect(REG_IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS after rst_n alone");
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after rst_n alone");
    command(200, 200, 2, mode_word(1, 1, 0, 0, 0, 0, 1, 1));
    wait_idle(4000);
  endtask

  // CMD_GO in the first aclk cycle after the clk domain leaves reset. It may
  // be refused or taken, but its answer must match what the block does.
  task automatic first_access_cmd_go();
    logic [31:0] status;
    logic [31:0] irq_status;
    logic [1:0] resp;
    bit aborted;
    longint released;

    reg_write(REG_CMD_ADDR, addr_word(30, 40, 2));
    reg_write(REG_CMD_MODE, mode_word(2, 3, 1, 1, 0, 0, 1, 1));
    shadow_cmd_addr = addr_word(30, 40, 2);
    shadow_cmd_mode = mode_word(2, 3, 1, 1, 0, 0, 1, 1);
    shadow_valid = 1'b1;
    reg_write(REG_IRQ_STATUS, 32'h3);
    @(posedge tb_clk);
    mid_cycle_delay();
    rst_n = 1'b0;
    repeat (RST_N_MIN_CYCLES) @(posedge tb_clk);
    mid_cycle_delay();
    rst_n = 1'b1;
    released = clk_edges;
    for (int b = 0; b < 4; b++)
      bank_known[b] = 1'b0;
    while (clk_edges < released + 2 || $realtime != aclk_rise_time)
      @(posedge tb_clk);
    model_command(addr_word(30, 40, 2), mode_word(2, 3, 1, 1, 0, 0, 1, 1));
    axi_write(REG_CMD_GO, 32'h1, 4'h1, resp, aborted);
    reg_read(REG_IRQ_STATUS, irq_status);
    if (resp === RESP_OKAY) begin
      note("CMD_GO in the first aclk cycle after rst_n was taken");
      commit_command(mode_word(2, 3, 1, 1, 0, 0, 1, 1), 1'b0);
      commands_accepted++;
      done_since_reset = 1;
      check(irq_status[1] === 1'b0, "IRQ_STATUS.ERROR set for a CMD_GO that answered OKAY");
    end else begin
      note("CMD_GO in the first aclk cycle after rst_n was refused");
      check(resp === RESP_SLVERR, $sformatf("CMD_GO after rst_n answered %b", resp));
      check(irq_status[1] === 1'b1, "IRQ_STATUS.ERROR not set for a refused CMD_GO");
      done_since_reset = 0;
    end
    after_resets(1'b0, 1'b0);
    wait_idle(4000);
    reg_read(REG_STATUS, status);
    check(status[23:16] === 8'(done_since_reset),
          $sformatf("STATUS.DONE_COUNT %0d after the first CMD_GO, expected %0d", status[23:16],
                    done_since_reset));
    reg_write(REG_IRQ_STATUS, 32'h3);
  endtask

  task automatic first_access_aresetn(input bit with_rst_n);
    logic [31:0] value;
    longint released;
    longint aw_at;
    longint w_at;
    longint ar_at;
    longint clk_released;
    bit b_seen;
    bit r_seen;
    int guard;
    longint ld_at;

    value = 32'($urandom_range(3));
    @(posedge tb_clk);
    mid_cycle_delay();
    aresetn = 1'b0;
    if (with_rst_n) begin
      repeat ($urandom_range(3)) @(posedge tb_clk);
      mid_cycle_delay();
      rst_n = 1'b0;
    end
    repeat (2 * ARESETN_MIN_CYCLES + 2) @(posedge tb_clk);

    // Release in a random order. The AXI valids rise right after the port
    // is released and stay up until taken.
    if (with_rst_n && $urandom_range(1)) begin
      queue_load(202, 1'b1, 1'b1, random_vectors(0));
      repeat (2) @(posedge tb_clk);
      mid_cycle_delay();
      rst_n = 1'b1;
      clk_released = clk_edges;
      with_rst_n = 1'b0;
      wait_loads_done();
      ld_at = load_accepted_edge;
      check(ld_at == clk_released + 3,
            $sformatf("load beat taken %0d edges after the release of rst_n, expected the third",
                      ld_at - clk_released));
      repeat ($urandom_range(5)) @(posedge tb_clk);
      for (int b = 0; b < 4; b++)
        bank_known[b] = 1'b0;
      done_since_reset = 0;
    end

    @(posedge tb_aclk);
    #(period_ns * 2.0 * (0.05 + 0.9 * real'($urandom_range(1000)) / 1000.0));
    aresetn = 1'b1;
    released = aclk_edges;
    axi_direct = 1'b1;
    wait_axi_idle();
    @(posedge tb_aclk);
    s_axi_awvalid <= 1'b1;
    s_axi_awaddr <= REG_CTRL;
    s_axi_wvalid <= 1'b1;
    s_axi_wdata <= value;
    s_axi_wstrb <= 4'hF;
    s_axi_bready <= 1'b1;
    s_axi_arvalid <= 1'b1;
    s_axi_araddr <= REG_ID;
    s_axi_rready <= 1'b1;
    aw_at = 0;
    w_at = 0;
    ar_at = 0;
    b_seen = 1'b0;
    r_seen = 1'b0;
    guard = 0;
    while (!(b_seen && r_seen) && guard < 40) begin
      @(posedge tb_aclk);
      guard++;
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        aw_at = aclk_edges;
        s_axi_awvalid <= 1'b0;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        w_at = aclk_edges;
        s_axi_wvalid <= 1'b0;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        ar_at = aclk_edges;
        s_axi_arvalid <= 1'b0;
      end
      if (s_axi_bvalid === 1'b1 && !b_seen) begin
        b_seen = 1'b1;
        s_axi_bready <= 1'b0;
        check(s_axi_bresp === RESP_OKAY, $sformatf("first write after aresetn answered %b", s_axi_bresp));
      end
      if (s_axi_rvalid === 1'b1 && !r_seen) begin
        r_seen = 1'b1;
        s_axi_rready <= 1'b0;
        check(s_axi_rdata === ID_VALUE && s_axi_rresp === RESP_OKAY,
              $sformatf("first read after aresetn gave %h with %b", s_axi_rdata, s_axi_rresp));
      end
    end
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_arvalid <= 1'b0;
    s_axi_bready <= 1'b0;
    s_axi_rready <= 1'b0;
    @(posedge tb_aclk);
    axi_direct = 1'b0;
    check(b_seen && r_seen, "first AXI write or read after aresetn got no answer");
    check(aw_at == released + 3 && w_at == released + 3,
          $sformatf("first AW and W after aresetn taken %0d and %0d aclk edges after the release, expected the third",
                    aw_at - released, w_at - released));
    check(ar_at == released + 3,
          $sformatf("first AR after aresetn taken %0d aclk edges after the release, expected the third",
                    ar_at - released));
    after_resets(1'b0, 1'b1);
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, value, "CTRL written in the first cycle after aresetn");
    reg_write(REG_CTRL, 32'h0);

    if (with_rst_n) begin
      repeat ($urandom_range(5)) @(posedge tb_clk);
      queue_load(202, 1'b1, 1'b1, random_vectors(0));
      repeat (2) @(posedge tb_clk);
      mid_cycle_delay();
      rst_n = 1'b1;
      clk_released = clk_edges;
      wait_loads_done();
      ld_at = load_accepted_edge;
      check(ld_at == clk_released + 3,
            $sformatf("load beat taken %0d edges after the release of rst_n, expected the third",
                      ld_at - clk_released));
      after_resets(1'b1, 1'b0);
    end
    wait_loads_done();
    command(202, 202, 1, mode_word(3, 2, 0, 1, 0, 0, 1, 1));
    command(200, 10, 4, mode_word(0, 0, 1, 0, 0, 0, 1, 1));
    wait_idle(4000);
  endtask

  task automatic run_reset_first_access();
    ready_mode = 0;
    load_entries(0, 256, 0);
    wait_loads_done();
    for (int n = 0; n < 3; n++) begin
      first_access_rst_n();
      first_access_cmd_go();
      first_access_aresetn(1'b0);
      first_access_aresetn(1'b1);
    end
  endtask

  // Minimum resets from a random state

  task automatic random_traffic(input int cycles);
    longint stop;
    stop = clk_edges + cycles;
    results_ignored = 1'b1;
    ready_mode = 1;
    ready_percent = 50;
    load_gap_percent = 40;
    axi_random_timing = 1'b1;
    for (int i = 0; i < cycles / 3; i++)
      queue_load($urandom_range(255), $urandom_range(1), $urandom_range(1), random_vectors(1));
    while (clk_edges < stop) begin
      logic [31:0] data;
      logic [1:0] resp;
      bit aborted;
      logic [11:0] addr;
      addr = 12'(4 * $urandom_range(8));
      if ($urandom_range(1))
        axi_write(addr, $urandom(), 4'($urandom()), resp, aborted);
      else
        axi_read(addr, data, resp, aborted);
    end
    axi_random_timing = 1'b0;
  endtask

  task automatic settle_after_random();
    logic [31:0] status;
    int guard;
    load_addr_q.delete();
    load_x_q.delete();
    load_y_q.delete();
    load_data_q.delete();
    wait_loads_done();
    guard = 0;
    do begin
      reg_read(REG_STATUS, status);
      guard++;
    end while ((status[0] !== 1'b0 || status[13:8] !== 6'd0) && guard < 3000);
    check(guard < 3000, $sformatf("block not idle after random traffic, STATUS %h", status));
    repeat (40) @(posedge tb_clk);
    results_ignored = 1'b0;
    beat_index = 0;
    queue_room = QUEUE_DEPTH;
    for (int b = 0; b < 4; b++)
      bank_known[b] = 1'b0;
    shadow_valid = 1'b0;
    ready_mode = 0;
    load_gap_percent = 0;
  endtask

  task automatic light_check(input string what);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, what);
    load_entries(64, 8, 0);
    wait_loads_done();
    command(64, 66, 4, mode_word($urandom_range(3), $urandom_range(3), 0, 0, 0, 0, 1, 1));
    command(68, 64, 3, mode_word($urandom_range(3), $urandom_range(3), 1, 1, 0, 0, 1, 1));
    wait_idle(4000);
  endtask

  // Asserts a minimum-length reset at an offset of some clk cycles from the
  // handshake of a CMD_GO write or a STATUS read
  task automatic reset_around_transfer(input int kind, input bit clk_side, input bit aclk_side,
                                       input int offset);
    logic [31:0] data;
    logic [1:0] resp;
    bit aborted;
    string what;
    what = $sformatf("%s%s%s at offset %0d from a %s", clk_side ? "rst_n" : "",
                     clk_side && aclk_side ? " and " : "", aclk_side ? "aresetn" : "", offset,
                     kind == 0 ? "CMD_GO" : "STATUS read");

    results_ignored = clk_side;
    if (!clk_side && kind == 0)
      model_command(addr_word(64, 64, 2), mode_word(0, 0, 0, 0, 0, 0, 1, 1));

    // The request is posted between edges, so the transfer starts at the
    // next aclk edge and its address handshake follows two clk edges later
    @(posedge tb_aclk);
    #(period_ns / 2.0);
    fork
      begin
        if (kind == 0)
          axi_write(REG_CMD_GO, 32'h1, 4'h1, resp, aborted);
        else
          axi_read(REG_STATUS, data, resp, aborted);
        if (kind == 0 && !clk_side) begin
          if (aborted) begin
            commit_command(mode_word(0, 0, 0, 0, 0, 0, 1, 1), 1'b1);
          end else if (resp === RESP_OKAY) begin
            commit_command(mode_word(0, 0, 0, 0, 0, 0, 1, 1), 1'b0);
            done_since_reset++;
          end
        end
      end
      begin
        @(posedge tb_aclk);
        repeat (offset + 2) @(posedge tb_clk);
        mid_cycle_delay();
        if (clk_side)
          rst_n = 1'b0;
        if (aclk_side)
          aresetn = 1'b0;
        #(period_ns * RST_N_MIN_CYCLES);
        if (clk_side)
          rst_n = 1'b1;
        if (aclk_side)
          aresetn = 1'b1;
      end
    join
    after_resets(clk_side, aclk_side);
    if (clk_side)
      settle_after_random();
    if (aclk_side)
      check_register_reset({"registers after ", what}, kind != 0, clk_side);
    reg_write(REG_IRQ_STATUS, 32'h3);
    shadow_valid = 1'b0;
    light_check(what);
  endtask

  task automatic run_reset_minimum();
    load_entries(0, 256, 0);
    wait_loads_done();

    random_traffic(600);
    pulse_resets(1'b1, 1'b0, RST_N_MIN_CYCLES);
    settle_after_random();
    light_check("after rst_n alone from random traffic");

    random_traffic(600);
    pulse_resets(1'b0, 1'b1, 2 * ARESETN_MIN_CYCLES);
    check_register_reset("registers after aresetn alone from random traffic", 1'b1, 1'b0);
    settle_after_random();
    light_check("after aresetn alone from random traffic");

    random_traffic(600);
    pulse_resets(1'b1, 1'b1, RST_N_MIN_CYCLES);
    check_register_reset("registers after both resets from random traffic", 1'b1, 1'b1);
    settle_after_random();
    light_check("after both resets from random traffic");

    // Resets around register transfers
    shadow_valid = 1'b0;
    for (int kind = 0; kind < 2; kind++)
      for (int offset = -2; offset <= 5; offset++)
        for (int which = 0; which < 3; which++) begin
          reg_write(REG_CMD_ADDR, addr_word(64, 64, 2));
          reg_write(REG_CMD_MODE, mode_word(0, 0, 0, 0, 0, 0, 1, 1));
          reset_around_transfer(kind, which != 1, which != 0, offset);
        end

    // Full check
    axi_random_timing = 1'b1;
    ready_mode = 1;
    ready_percent = 70;
    check_registers();
    load_entries(0, 256, 1);
    wait_loads_done();
    random_commands(30, 12);
    check_done_interrupt();
  endtask

  task automatic run_passing_bus();
    ready_mode = 1;
    load_entries(0, 64, 0);
    wait_loads_done();
    command(0, 0, 32, mode_word(0, 0, 0, 0, 0, 0, 1, 1));
    repeat (200) @(posedge tb_clk);
    pulse_resets(1'b1, 1'b0, 20);
    repeat (50) @(posedge tb_clk);
    pulse_resets(1'b0, 1'b1, 20);
    repeat (50) @(posedge tb_clk);
    pulse_resets(1'b1, 1'b1, 40);
    repeat (200) @(posedge tb_clk);
    command(8, 8, 4, mode_word(1, 0, 0, 0, 0, 0, 1, 1));
    wait_idle(4000);
    check(pb_samples > 500, "passing bus: too few cycles checked");
  endtask

  // Main sequence. Each run has a process of its own, which keeps the
  // simulator's code for each one small.

  int run_index = 0;

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload_k8";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("opa_tb: test %s, clk period %0.3f ns", test_name, period_ns);

    case (test_name)
      "workload_k8": watchdog_cycles = 20000;
      "workload_k256": watchdog_cycles = 20000;
      "drain_full_rate": watchdog_cycles = 30000;
      "random_ops": watchdog_cycles = 120000;
      "load_during_command": watchdog_cycles = 40000;
      "short_commands": watchdog_cycles = 40000;
      "backpressure": watchdog_cycles = 60000;
      "reset_midtraffic": watchdog_cycles = 80000;
      "reset_first_access": watchdog_cycles = 40000;
      "reset_minimum": watchdog_cycles = 120000;
      "passing_bus": watchdog_cycles = 10000;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase

    reset_both_at_start();
    case (test_name)
      "workload_k8": run_index = 1;
      "workload_k256": run_index = 2;
      "drain_full_rate": run_index = 3;
      "random_ops": run_index = 4;
      "load_during_command": run_index = 5;
      "short_commands": run_index = 6;
      "backpressure": run_index = 7;
      "reset_midtraffic": run_index = 8;
      "reset_first_access": run_index = 9;
      "reset_minimum": run_index = 10;
      default: run_index = 11;
    endcase
  end

  initial begin
    wait (run_index == 1);
    run_workload(8, 136, 4, 132);
    finish_run();
  end

  initial begin
    wait (run_index == 2);
    run_workload(256, 5, 0, 4);
    finish_run();
  end

  initial begin
    wait (run_index == 3);
    run_drain_full_rate();
    finish_run();
  end

  initial begin
    wait (run_index == 4);
    run_random_ops();
    finish_run();
  end

  initial begin
    wait (run_index == 5);
    run_load_during_command();
    finish_run();
  end

  initial begin
    wait (run_index == 6);
    run_short_commands();
    finish_run();
  end

  initial begin
    wait (run_index == 7);
    run_backpressure();
    finish_run();
  end

  initial begin
    wait (run_index == 8);
    run_reset_midtraffic();
    finish_run();
  end

  initial begin
    wait (run_index == 9);
    run_reset_first_access();
    finish_run();
  end

  initial begin
    wait (run_index == 10);
    run_reset_minimum();
    finish_run();
  end

  initial begin
    wait (run_index == 11);
    run_passing_bus();
    finish_run();
  end

endmodule
