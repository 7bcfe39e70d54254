// -----------------------------------------------------------------------------
// ring_config_tb.sv    Unit test of the ring node and apply crossing
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module ring_config_tb;

  import che_pkg::*;

  localparam logic [7:0] NODE_ID     = 8'h2C;
  localparam real        CLK_HALF    = 6.33;
  localparam real        RING_HALF   = 20.0;

  localparam logic [5:0] ADDR_ID     = 6'h00;
  localparam logic [5:0] ADDR_CTRL   = 6'h01;
  localparam logic [5:0] ADDR_NOC    = 6'h02;
  localparam logic [5:0] ADDR_BOOST  = 6'h03;
  localparam logic [5:0] ADDR_QPSK   = 6'h04;
  localparam logic [5:0] ADDR_NUC0   = 6'h05;
  localparam logic [5:0] ADDR_GAIN   = 6'h09;
  localparam logic [5:0] ADDR_APPLY  = 6'h0A;
  localparam logic [5:0] ADDR_STATUS = 6'h0B;

  localparam int         BIT_INPUT_ERROR    = 0;
  localparam int         BIT_PHASE_MISMATCH = 1;
  localparam int         BIT_WARM_UP        = 2;
  localparam int         BIT_CORE_RESET     = 3;
  localparam int         BIT_APPLY_PENDING  = 4;
  localparam int         BIT_CONFIG_VALID   = 5;
  localparam int         BIT_APPLY_FAILED   = 6;

  typedef logic [7:0] frame_t [$];

  // ===========================================================================
  // Clocks and design
  // ===========================================================================

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  // Offsets keep the two clocks' edges apart
  initial begin
    #3.101;
    forever #(CLK_HALF) clk = !clk;
  end

  initial begin
    #7.013;
    forever #(RING_HALF) ring_clk = !ring_clk;
  end

  logic       rst_n          = 1'b0;
  logic       ring_rst_n     = 1'b0;
  logic       test_mode      = 1'b0;
  logic       scan_en        = 1'b0;
  logic       ring_in_valid  = 1'b0;
  logic [7:0] ring_in_data   = 8'h00;
  logic       input_error    = 1'b0;
  logic       phase_mismatch = 1'b0;
  logic       warm_up        = 1'b0;
  logic       input_idle     = 1'b1;
  logic       input_start    = 1'b0;

  logic       ring_out_valid;
  logic [7:0] ring_out_data;
  logic       rst_core_n;
  logic       rst_ring_n;
  cfg_t       ring_cfg;
  cfg_t       front_cfg;
  logic       request;
  logic       ring_ready;
  logic       acknowledge;
  logic       core_ready;
  logic       front_gen;
  logic       cfg_valid;
  logic       cfg_load;
  logic       pattern_changed;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_ring_n)
  );

  ring_node #(
    .NODE_ID (NODE_ID)
  ) u_ring (
    .ring_clk       (ring_clk),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_cfg       (ring_cfg),
    .request        (request),
    .ring_ready     (ring_ready),
    .acknowledge    (acknowledge),
    .core_ready     (core_ready),
    .input_error    (input_error),
    .phase_mismatch (phase_mismatch),
    .warm_up        (warm_up),
    .cfg_valid      (cfg_valid)
  );

  config_sync u_config (
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .ring_cfg        (ring_cfg),
    .request         (request),
    .ring_ready      (ring_ready),
    .acknowledge     (acknowledge),
    .core_ready      (core_ready),
    .input_idle      (input_idle),
    .input_start     (input_start),
    .front_cfg       (front_cfg),
    .front_gen       (front_gen),
    .cfg_valid       (cfg_valid),
    .cfg_load        (cfg_load),
    .pattern_changed (pattern_changed)
  );

  // ===========================================================================
  // Monitors
  // ===========================================================================

  int         failures = 0;
  int         checks   = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("MISS %0t: %s", $realtime, what);
    end
  endtask

  // Edge counts and the output seen after each ring edge
  int         ring_edge = 0;
  int         clk_edge  = 0;
  int         clk_edge_at_ring [int];
  realtime    ring_time [int];
  logic       out_valid_at [int];
  logic [7:0] out_data_at [int];
  logic       pending_at [int];

  always @(posedge ring_clk) begin
    ring_edge = ring_edge + 1;
    clk_edge_at_ring[ring_edge] = clk_edge;
    ring_time[ring_edge] = $realtime;
  end

  always @(negedge ring_clk) begin
    out_valid_at[ring_edge] = ring_out_valid;
    out_data_at[ring_edge]  = ring_out_data;
    pending_at[ring_edge]   = u_ring.pending;
  end

  realtime    clk_time [int];

  always @(posedge clk) begin
    clk_edge = clk_edge + 1;
    clk_time[clk_edge] = $realtime;
  end

  // Copies into the front set
  int         copies = 0;
  int         copy_edge;
  realtime    copy_time;
  cfg_t       copied_cfg;
  logic       copied_changed;

  always @(negedge clk) begin
    if (cfg_load === 1'b1) begin
      copies++;
      copy_edge      = clk_edge;
      copy_time      = $realtime - CLK_HALF;
      copied_cfg     = front_cfg;
      copied_changed = pattern_changed;
      check(cfg_valid === 1'b1, "cfg_valid set by a copy");
    end
  end

  // Generation bit
  // The bit may change only at a start cell, and must change at the first one after one or more copies, a copy
  // taken with the start cell included. The start input is sampled on the rising edge to stay clear of the
  // stimulus, which moves on the falling edge.
  logic       start_at_edge = 1'b0;
  logic       last_gen      = 1'b0;
  bit         copy_waiting  = 1'b0;
  int         gen_changes   = 0;

  always @(posedge clk) begin
    start_at_edge <= input_start;
  end

  always @(negedge clk) begin
    logic expected_gen;

    if (rst_core_n === 1'b1) begin
      expected_gen = last_gen ^ (start_at_edge && (copy_waiting || cfg_load === 1'b1));
      check(front_gen === expected_gen,
            $sformatf("front_gen %b, expected %b (start %b, copy waiting %b, copy %b)", front_gen, expected_gen,
                      start_at_edge, copy_waiting, cfg_load));
      if (front_gen !== last_gen) begin
        gen_changes++;
      end
      copy_waiting = !start_at_edge && (copy_waiting || cfg_load === 1'b1);
      last_gen     = front_gen;
    end else begin
      copy_waiting = 1'b0;
      last_gen     = 1'b0;
    end
  end

  // The ring output carries nothing while the ring is in reset
  always @(negedge ring_clk) begin
    if (rst_ring_n === 1'b0) begin
      check(ring_out_valid === 1'b0, "ring_out_valid low in ring reset");
    end
  end

  // ===========================================================================
  // Ring access
  // ===========================================================================

  cfg_t       model;

  task automatic ring_frame(input frame_t frame, output frame_t reply, output int last_edge);
    int first;

    @(negedge ring_clk);
    first = ring_edge + 1;
    foreach (frame[i]) begin
      ring_in_valid = 1'b1;
      ring_in_data  = frame[i];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    last_edge     = first + frame.size() - 1;
    @(negedge ring_clk);
    @(negedge ring_clk);

    reply = {};
    for (int e = first; e <= last_edge; e++) begin
      check(out_valid_at[e+1] === 1'b1, $sformatf("byte %0d forwarded one edge later", e - first));
      reply.push_back(out_data_at[e+1]);
    end
    check(out_valid_at[first] !== 1'b1, "idle ahead of the frame forwarded as idle");
  endtask

  // Drives a frame without looking at the output, for frames that a reset cuts
  task automatic ring_drive(input frame_t frame);
    @(negedge ring_clk);
    foreach (frame[i]) begin
      ring_in_valid = 1'b1;
      ring_in_data  = frame[i];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
  endtask

  task automatic ring_write(input logic [5:0] address, input logic [15:0] value, input bit expect_ack,
                            input string what);
    frame_t frame;
    frame_t reply;
    int     last;

    frame = '{NODE_ID, {2'b10, address}, value[15:8], value[7:0]};
    ring_frame(frame, reply, last);
    check(reply[0] == frame[0], {what, ": address byte unchanged"});
    check(reply[1] == (frame[1] | (expect_ack ? 8'h40 : 8'h00)), {what, ": acknowledge of a write"});
    check(reply[2] == frame[2] && reply[3] == frame[3], {what, ": write data forwarded unchanged"});
  endtask

  task automatic ring_read(input logic [5:0] address, output logic [15:0] value, input bit expect_ack,
                           input string what);
    frame_t frame;
    frame_t reply;
    int     last;

    frame = '{NODE_ID, {2'b00, address}, 8'hA5, 8'h5A};
    ring_frame(frame, reply, last);
    check(reply[0] == frame[0], {what, ": address byte unchanged"});
    check(reply[1] == (frame[1] | (expect_ack ? 8'h40 : 8'h00)), {what, ": acknowledge of a read"});
    value = {reply[2], reply[3]};
    if (!expect_ack) begin
      check(value == 16'hA55A, {what, ": refused read forwarded unchanged"});
    end
  endtask

  task automatic expect_register(input logic [5:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;

    ring_read(address, value, 1'b1, what);
    check(value == expected, $sformatf("%s: read 0x%04h, expected 0x%04h", what, value, expected));
  endtask

  function automatic logic [15:0] model_word(input logic [5:0] address);
    case (address)
      ADDR_ID:    return 16'hC4E1;
      ADDR_CTRL:  return {2'd0, model.el_shift, model.cl_shift, model.mu, model.constellation, model.dy_code,
                          model.dx_code};
      ADDR_NOC:   return {3'd0, model.noc};
      ADDR_BOOST: return {8'd0, model.boost};
      ADDR_QPSK:  return {8'd0, model.qpsk_level};
      6'h05:      return {model.nuc_u[0], model.nuc_v[0]};
      6'h06:      return {model.nuc_u[1], model.nuc_v[1]};
      6'h07:      return {model.nuc_u[2], model.nuc_v[2]};
      6'h08:      return {model.nuc_u[3], model.nuc_v[3]};
      ADDR_GAIN:  return {model.cancel_gain, model.el_gain};
      default:    return 16'd0;
    endcase
  endfunction

  task automatic model_write(input logic [5:0] address, input logic [15:0] value);
    case (address)
      ADDR_CTRL: begin
        model.dx_code       = value[1:0];
        model.dy_code       = value[2];
        model.constellation = value[3];
        model.mu            = value[7:4];
        model.cl_shift      = value[10:8];
        model.el_shift      = value[13:11];
      end
      ADDR_NOC:   model.noc        = value[12:0];
      ADDR_BOOST: model.boost      = value[7:0];
      ADDR_QPSK:  model.qpsk_level = value[7:0];
      6'h05: begin
        model.nuc_u[0] = value[15:8];
        model.nuc_v[0] = value[7:0];
      end
      6'h06: begin
        model.nuc_u[1] = value[15:8];
        model.nuc_v[1] = value[7:0];
      end
      6'h07: begin
        model.nuc_u[2] = value[15:8];
        model.nuc_v[2] = value[7:0];
      end
      6'h08: begin
        model.nuc_u[3] = value[15:8];
        model.nuc_v[3] = value[7:0];
      end
      ADDR_GAIN: begin
        model.cancel_gain = value[15:8];
        model.el_gain     = value[7:0];
      end
      default: begin
      end
    endcase
  endtask

  function automatic bit same(input frame_t a, input frame_t b);
    if (a.size() != b.size()) begin
      return 1'b0;
    end
    foreach (a[i]) begin
      if (a[i] !== b[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic write_taken(input logic [5:0] address, input logic [15:0] value, input string what);
    ring_write(address, value, 1'b1, what);
    model_write(address, value);
  endtask

  task automatic expect_all_registers(input string what);
    for (int a = 0; a <= 10; a++) begin
      expect_register(6'(a), model_word(6'(a)), $sformatf("%s, register 0x%02h", what, a));
    end
  endtask

  task automatic read_status(output logic [15:0] status, input string what);
    ring_read(ADDR_STATUS, status, 1'b1, what);
    check(status[15:7] == 9'd0, {what, ": unused status bits read as 0"});
  endtask

  // ===========================================================================
  // Apply
  // ===========================================================================

  int         latency_count [int];
  int         aligned_count = 0;

  // Sends APPLY and returns the clk edge count at the ring edge that took byte 3
  task automatic send_apply(output int start_edge, input string what);
    frame_t frame;
    frame_t reply;
    int     last;

    frame = '{NODE_ID, {2'b10, ADDR_APPLY}, 8'h00, 8'h01};
    ring_frame(frame, reply, last);
    check(reply[1] == (frame[1] | 8'h40), {what, ": APPLY acknowledged"});
    start_edge = clk_edge_at_ring[last];
    apply_ring_edge = last;
  endtask

  int         apply_ring_edge;

  task automatic wait_ring(input int edges);
    repeat (edges) @(negedge ring_clk);
  endtask

  // An idle core takes cells from the eighth clk edge at the latest, and at exactly the eighth when that clk
  // edge comes 4 to 9 ns after the ring edge. The pending bit clears within four ring edges after the copy.
  task automatic apply_idle(input string what);
    int start_edge;
    int copies_before;
    int latency;
    int first_ring;
    realtime offset;
    cfg_t old_cfg;
    logic expected_change;

    copies_before  = copies;
    old_cfg = front_cfg;
    expected_change = !cfg_valid
                   || ((old_cfg.dx_code[1] ? 2'd2 : {1'b0, old_cfg.dx_code[0]})
                       != (model.dx_code[1] ? 2'd2 : {1'b0, model.dx_code[0]}))
                   || (old_cfg.dy_code != model.dy_code)
                   || (old_cfg.noc != model.noc);
    send_apply(start_edge, what);
    wait_ring(8);
    check(copies == copies_before + 1, $sformatf("%s: one copy (saw %0d)", what, copies - copies_before));
    if (copies == copies_before + 1) begin
      latency = copy_edge - 1 - start_edge;
      offset  = clk_time[start_edge + 1] - ring_time[apply_ring_edge];
      latency_count[latency] = latency_count.exists(latency) ? latency_count[latency] + 1 : 1;
      check(latency >= 1 && latency <= 8, $sformatf("%s: cells taken from clk edge %0d", what, latency));
      if (offset >= 4.0 && offset <= 9.0) begin
        aligned_count++;
        check(latency == 8, $sformatf("%s: cells taken from clk edge %0d at offset %0.2f ns", what, latency,
                                      offset));
      end
      check(copied_cfg == model, {what, ": front set equals the registers"});
      check(copied_changed == expected_change, {what, ": pattern_changed"});
      first_ring = 0;
      for (int e = ring_edge; e > 0 && ring_time[e] > copy_time; e--) begin
        first_ring = e;
      end
      check(pending_at[first_ring + 3] === 1'b0, {what, ": APPLY_PENDING clear by the fourth ring edge"});
    end
  endtask

  task automatic expect_no_copy(input int ring_edges, input string what);
    int copies_before;

    copies_before = copies;
    wait_ring(ring_edges);
    check(copies == copies_before, $sformatf("%s: no copy (saw %0d)", what, copies - copies_before));
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Releases a pin just after a ring edge, so that the next ring edge is edge 1
  task automatic release_ring_reset();
    @(posedge ring_clk);
    #2;
    ring_rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(input int edges);
    @(negedge ring_clk);
    #3;
    ring_rst_n = 1'b0;
    wait_ring(edges);
    release_ring_reset();
  endtask

  task automatic pulse_core_reset(input int edges);
    @(negedge clk);
    #1;
    rst_n = 1'b0;
    repeat (edges) @(negedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  // The first byte can be taken at the third ring edge after the pin rises
  task automatic first_frame_after_ring_reset(input logic [15:0] value, input string what);
    frame_t reply;

    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    wait_ring(3);
    @(posedge ring_clk);
    #2;
    ring_rst_n = 1'b1;
    model = CFG_DEFAULT;

    // Edge 1 idle, edge 2 a stray byte, edges 3 to 6 a BOOST write
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = NODE_ID;
    @(negedge ring_clk);
    ring_in_data  = NODE_ID;
    @(negedge ring_clk);
    ring_in_data  = {2'b10, ADDR_BOOST};
    @(negedge ring_clk);
    ring_in_data  = value[15:8];
    @(negedge ring_clk);
    ring_in_data  = value[7:0];
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    wait_ring(2);

    reply = {};
    for (int e = ring_edge - 4; e <= ring_edge - 1; e++) begin
      reply.push_back(out_data_at[e]);
    end
    check(out_valid_at[ring_edge - 5] === 1'b0, {what, ": stray byte at edge 2 dropped"});
    check(out_valid_at[ring_edge - 4] === 1'b1, {what, ": byte at edge 3 forwarded"});
    check(reply[1] == {2'b11, ADDR_BOOST}, {what, ": write at edge 3 acknowledged"});
    model_write(ADDR_BOOST, value);
    expect_register(ADDR_BOOST, {8'd0, value[7:0]}, {what, ": write at edge 3 taken"});
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  task automatic test_power_up();
    logic [15:0] status;

    model = CFG_DEFAULT;
    #100;
    rst_n = 1'b1;
    release_ring_reset();
    wait_ring(8);
    expect_all_registers("defaults");
    expect_register(ADDR_STATUS, 16'h0000, "status after power-up");
    check(cfg_valid === 1'b0 && copies == 0, "no configuration after power-up");
  endtask

  task automatic test_frames();
    frame_t      reply;
    int          last;
    logic [15:0] value;

    // Writes and masks
    write_taken(ADDR_CTRL, 16'hFFFF, "CTRL all ones");
    write_taken(ADDR_NOC, 16'hFFFF, "NOC all ones");
    write_taken(ADDR_BOOST, 16'hFF80, "BOOST");
    write_taken(ADDR_QPSK, 16'h1234, "QPSK");
    for (int p = 0; p < 4; p++) begin
      write_taken(ADDR_NUC0 + 6'(p), 16'h1100 * (p + 1) + 16'h0021, $sformatf("NUC%0d", p));
    end
    write_taken(ADDR_GAIN, 16'h7E3C, "GAIN");
    expect_all_registers("after writes");
    write_taken(ADDR_CTRL, 16'h2A5B, "CTRL");
    write_taken(ADDR_NOC, 16'h0181, "NOC");
    expect_all_registers("after second writes");

    // Refused writes
    ring_write(ADDR_ID, 16'h0000, 1'b0, "write to ID");
    ring_write(ADDR_STATUS, 16'hFFFF, 1'b0, "write to STATUS");
    ring_write(6'h0C, 16'hFFFF, 1'b0, "write to 0x0C");
    ring_write(6'h3F, 16'hFFFF, 1'b0, "write to 0x3F");
    ring_read(6'h0C, value, 1'b0, "read of 0x0C");
    ring_read(6'h3F, value, 1'b0, "read of 0x3F");
    expect_all_registers("after refused writes");

    // Other node, with and without an incoming acknowledge
    ring_frame('{8'h2D, {2'b10, ADDR_BOOST}, 8'h00, 8'h11}, reply, last);
    check(same(reply, '{8'h2D, {2'b10, ADDR_BOOST}, 8'h00, 8'h11}), "write to another node forwarded unchanged");
    ring_frame('{8'h00, {2'b01, ADDR_ID}, 8'h12, 8'h34}, reply, last);
    check(same(reply, '{8'h00, {2'b01, ADDR_ID}, 8'h12, 8'h34}), "read of another node forwarded unchanged");
    ring_frame('{NODE_ID, {2'b11, 6'h0C}, 8'h12, 8'h34}, reply, last);
    check(reply[1] == {2'b11, 6'h0C}, "incoming acknowledge kept on a refused access");
    ring_frame('{NODE_ID, {2'b01, ADDR_ID}, 8'h00, 8'h00}, reply, last);
    check(same(reply, '{NODE_ID, {2'b01, ADDR_ID}, 8'hC4, 8'hE1}), "incoming acknowledge kept on a taken read");
    expect_all_registers("after frames for other nodes");

    // Short frames change nothing
    ring_frame('{NODE_ID}, reply, last);
    check(same(reply, '{NODE_ID}), "one-byte frame forwarded");
    ring_frame('{NODE_ID, {2'b10, ADDR_BOOST}}, reply, last);
    check(reply[0] == NODE_ID && reply[1][7] && reply[1][5:0] == ADDR_BOOST, "two-byte write forwarded");
    ring_frame('{NODE_ID, {2'b10, ADDR_BOOST}, 8'h00}, reply, last);
    check(reply[2] == 8'h00, "three-byte write forwarded");
    ring_frame('{NODE_ID, {2'b10, ADDR_APPLY}, 8'h00}, reply, last);
    ring_frame('{NODE_ID, {2'b00, ADDR_ID}, 8'h00}, reply, last);
    check(reply[2] == 8'hC4, "three-byte read carries the high byte");
    expect_all_registers("after short frames");
    check(copies == 0 && u_ring.request == 1'b0, "short APPLY frame takes no apply");

    // Long frames: bytes after the fourth pass unchanged
    ring_frame('{NODE_ID, {2'b10, ADDR_QPSK}, 8'h00, 8'h5C, NODE_ID, {2'b10, ADDR_BOOST}, 8'h00, 8'h01}, reply, last);
    check(reply.size() == 8 && reply[4] == NODE_ID && reply[5] == {2'b10, ADDR_BOOST} && reply[6] == 8'h00
          && reply[7] == 8'h01, "bytes after the fourth unchanged");
    model_write(ADDR_QPSK, 16'h005C);
    expect_all_registers("after a long frame");

    // Back-to-back frames separated by one idle cycle
    ring_frame('{NODE_ID, {2'b00, ADDR_QPSK}, 8'h00, 8'h00}, reply, last);
    check(reply[3] == 8'h5C, "read after a long frame");
  endtask

  task automatic test_status();
    logic [15:0] status;

    input_error    = 1'b1;
    phase_mismatch = 1'b0;
    warm_up        = 1'b1;
    wait_ring(4);
    read_status(status, "status inputs");
    check(status[BIT_INPUT_ERROR] && !status[BIT_PHASE_MISMATCH] && status[BIT_WARM_UP], "status bits 0 to 2");
    input_error    = 1'b0;
    phase_mismatch = 1'b1;
    warm_up        = 1'b0;
    wait_ring(4);
    read_status(status, "status inputs");
    check(!status[BIT_INPUT_ERROR] && status[BIT_PHASE_MISMATCH] && !status[BIT_WARM_UP], "status bits 0 to 2");
    phase_mismatch = 1'b0;
  endtask

  task automatic test_apply_idle();
    logic [15:0] status;

    apply_idle("first apply");
    read_status(status, "after the first apply");
    check(status[BIT_CONFIG_VALID] && !status[BIT_APPLY_PENDING], "CONFIG_VALID after apply");

    // Same spacing, then a new Dy, then codes 2 and 3 of Dx
    write_taken(ADDR_GAIN, 16'h8040, "GAIN");
    apply_idle("apply without a pattern change");
    write_taken(ADDR_CTRL, 16'h0064, "CTRL Dy 4");
    apply_idle("apply with a new Dy");
    write_taken(ADDR_CTRL, 16'h0066, "CTRL Dx code 2");
    apply_idle("apply with a new Dx");
    write_taken(ADDR_CTRL, 16'h0067, "CTRL Dx code 3");
    apply_idle("apply with Dx code 3");

    // Many phases of the two clocks
    for (int i = 0; i < 40; i++) begin
      write_taken(ADDR_NOC, 16'(385 + 8 * i), "NOC");
      repeat (i % 7) @(negedge clk);
      apply_idle($sformatf("apply at phase %0d", i));
    end
  endtask

  task automatic test_apply_busy();
    logic [15:0] status;
    int          start_edge;
    int          copies_before;
    frame_t      reply;
    int          last;

    input_idle = 1'b0;
    write_taken(ADDR_BOOST, 16'h0042, "BOOST ahead of a busy apply");
    copies_before = copies;
    send_apply(start_edge, "busy apply");
    read_status(status, "while pending");
    check(status[BIT_APPLY_PENDING], "APPLY_PENDING while the core is busy");
    ring_write(ADDR_BOOST, 16'h0099, 1'b0, "write while pending");
    ring_write(ADDR_APPLY, 16'h0001, 1'b0, "second apply while pending");
    expect_all_registers("reads while pending");
    expect_failed(1'b0, "APPLY refused while pending");
    check(copies == copies_before, "no copy inside a symbol");

    // The start cell takes the copy with it
    @(negedge clk);
    input_start = 1'b1;
    @(negedge clk);
    input_start = 1'b0;
    #1;
    check(copies == copies_before + 1 && copy_edge == clk_edge, "copy at the symbol start");
    check(copied_cfg == model, "busy apply copies the registers");
    wait_ring(4);
    read_status(status, "after the symbol start");
    check(!status[BIT_APPLY_PENDING], "APPLY_PENDING cleared by the copy");

    // An apply eight clk edges ahead of a start cell takes effect with it
    for (int i = 0; i < 12; i++) begin
      write_taken(ADDR_QPSK, 16'(i), "QPSK");
      copies_before = copies;
      ring_drive('{NODE_ID, {2'b10, ADDR_APPLY}, 8'h00, 8'h01});
      start_edge = clk_edge_at_ring[ring_edge];
      @(negedge clk);
      while (clk_edge < start_edge + 8) begin
        @(negedge clk);
      end
      #1;
      check(copies == copies_before, "no copy ahead of the start cell");
      input_start = 1'b1;
      @(negedge clk);
      input_start = 1'b0;
      #1;
      check(copies == copies_before + 1, "apply eight edges ahead of a start takes effect with it");
      check(copy_edge == start_edge + 9, $sformatf("copy with the start cell (edge %0d)", copy_edge - start_edge));
      wait_ring(4);
    end
    input_idle = 1'b1;
    ring_frame('{NODE_ID, {2'b00, ADDR_ID}, 8'h00, 8'h00}, reply, last);
  endtask

  task automatic pulse_start();
    @(negedge clk);
    input_start = 1'b1;
    @(negedge clk);
    input_start = 1'b0;
    #1;
  endtask

  // Two copies in one idle gap give one change of the generation bit, at the next start cell
  task automatic test_generation();
    logic held;
    int   changes;

    input_idle = 1'b1;
    held    = front_gen;
    changes = gen_changes;
    write_taken(ADDR_QPSK, 16'h0021, "QPSK ahead of two idle applies");
    apply_idle("first of two idle applies");
    write_taken(ADDR_QPSK, 16'h0022, "QPSK");
    apply_idle("second of two idle applies");
    check(front_gen === held && gen_changes == changes, "generation kept over two idle copies");
    pulse_start();
    check(front_gen !== held && gen_changes == changes + 1, "one generation change at the start after two copies");
    pulse_start();
    check(gen_changes == changes + 1, "no generation change at a start without a copy");
  endtask

  // A ring reset alone, after one apply and after two
  task automatic test_ring_reset(input int applies, input bit mid_frame);
    logic [15:0] status;
    int          copies_before;
    cfg_t        held;
    string       what;

    what = $sformatf("ring reset after %0d applies", applies);
    for (int i = 0; i < applies; i++) begin
      write_taken(ADDR_NOC, 16'(1000 + i), "NOC");
      apply_idle(what);
    end
    held   = front_cfg;
    copies_before = copies;

    if (mid_frame) begin
      fork
        ring_drive('{NODE_ID, {2'b10, ADDR_QPSK}, 8'h00, 8'h77});
        begin
          wait_ring(2);
          #3;
          ring_rst_n = 1'b0;
        end
      join
      wait_ring(3);
      release_ring_reset();
    end else begin
      pulse_ring_reset(4);
    end
    model = CFG_DEFAULT;
    expect_no_copy(40, what);
    check(front_cfg == held && cfg_valid, {what, ": core keeps its set"});
    expect_all_registers({what, ": defaults"});
    read_status(status, what);
    check(!status[BIT_APPLY_PENDING] && status[BIT_CONFIG_VALID], {what, ": no apply pending"});
    write_taken(ADDR_BOOST, 16'h0033, {what, ": write accepted"});
    apply_idle({what, ": next apply"});
  endtask

  // A core reset alone, after one apply and after two
  task automatic test_core_reset(input int applies);
    logic [15:0] status;
    int          copies_before;
    string       what;

    what = $sformatf("core reset after %0d applies", applies);
    for (int i = 0; i < applies; i++) begin
      write_taken(ADDR_NOC, 16'(2000 + i), "NOC");
      apply_idle(what);
    end
    copies_before = copies;

    fork
      pulse_core_reset(80);
      begin
        wait_ring(1);
        write_taken(ADDR_GAIN, 16'h4321, {what, ": write during core reset"});
        read_status(status, what);
        check(status[BIT_CORE_RESET] && !status[BIT_APPLY_PENDING], {what, ": CORE_RESET"});
      end
    join
    expect_no_copy(40, what);
    check(front_cfg == '0 && !cfg_valid, {what, ": shadow cleared"});
    read_status(status, what);
    check(!status[BIT_APPLY_PENDING] && !status[BIT_CORE_RESET] && !status[BIT_CONFIG_VALID],
          {what, ": no apply pending"});
    check(!status[BIT_APPLY_FAILED], {what, ": APPLY_FAILED 0 without a pending apply"});
    expect_all_registers({what, ": registers kept"});
    write_taken(ADDR_BOOST, 16'h0044, {what, ": write accepted"});
    apply_idle({what, ": next apply"});
  endtask

  task automatic expect_failed(input bit expected, input string what);
    logic [15:0] status;

    read_status(status, what);
    check(status[BIT_APPLY_FAILED] == expected, $sformatf("%s: APPLY_FAILED %0d, expected %0d", what,
                                                          status[BIT_APPLY_FAILED], expected));
  endtask

  // A core reset cancels a pending apply, an APPLY during a core reset is refused, and a ring reset drops a
  // pending apply
  task automatic test_pending_dropped();
    logic [15:0] status;
    int          start_edge;
    int          copies_before;

    // Busy core reset with an apply pending
    input_idle = 1'b0;
    write_taken(ADDR_BOOST, 16'h0055, "BOOST");
    send_apply(start_edge, "apply ahead of a core reset");
    copies_before = copies;
    pulse_core_reset(20);
    input_idle = 1'b1;
    expect_no_copy(40, "pending apply at a core reset");
    read_status(status, "after a core reset with an apply pending");
    check(!status[BIT_APPLY_PENDING] && !status[BIT_CONFIG_VALID], "pending apply dropped by a core reset");
    check(status[BIT_APPLY_FAILED], "APPLY_FAILED set by an apply cancelled in a core reset");
    apply_idle("apply after a cancelled one");
    expect_failed(1'b0, "APPLY_FAILED cleared by a taken APPLY");

    // Idle core reset after the copy and before the acknowledge returns
    write_taken(ADDR_BOOST, 16'h0056, "BOOST");
    copies_before = copies;
    ring_drive('{NODE_ID, {2'b10, ADDR_APPLY}, 8'h00, 8'h01});
    for (int i = 0; i < 12 && copies == copies_before; i++) begin
      @(negedge clk);
    end
    #1;
    rst_n = 1'b0;
    check(copies == copies_before + 1, "apply copied ahead of the core reset");
    check(u_ring.acknowledge_sync != u_ring.request_toggle, "core reset ahead of the returned acknowledge");
    repeat (30) @(negedge clk);
    rst_n = 1'b1;
    wait_ring(12);
    read_status(status, "after a core reset of a copied apply");
    check(!status[BIT_APPLY_PENDING] && !status[BIT_CONFIG_VALID] && !cfg_valid,
          "copied apply cancelled by a core reset");
    check(status[BIT_APPLY_FAILED], "APPLY_FAILED set by a copied apply cancelled in a core reset");
    pulse_ring_reset(3);
    model = CFG_DEFAULT;
    wait_ring(10);
    expect_failed(1'b0, "APPLY_FAILED cleared by a ring reset");

    // APPLY written while the core is in reset
    copies_before = copies;
    fork
      pulse_core_reset(60);
      begin
        wait_ring(1);
        ring_write(ADDR_APPLY, 16'h0001, 1'b0, "APPLY during a core reset refused");
      end
    join
    expect_no_copy(40, "apply during a core reset");
    read_status(status, "after an apply during a core reset");
    check(!status[BIT_APPLY_PENDING] && !status[BIT_CONFIG_VALID], "apply during a core reset dropped");
    check(status[BIT_APPLY_FAILED], "APPLY_FAILED set by an APPLY refused in a core reset");
    apply_idle("apply after a core reset");
    expect_failed(1'b0, "APPLY_FAILED cleared by a taken APPLY after a refused one");

    // Ring reset with an apply pending
    input_idle = 1'b0;
    send_apply(start_edge, "apply ahead of a ring reset");
    copies_before = copies;
    pulse_ring_reset(3);
    model = CFG_DEFAULT;
    wait_ring(10);
    input_idle = 1'b1;
    expect_no_copy(40, "pending apply at a ring reset");
    read_status(status, "after a ring reset with an apply pending");
    check(!status[BIT_APPLY_PENDING], "pending apply dropped by a ring reset");
    check(!status[BIT_APPLY_FAILED], "APPLY_FAILED 0 after a ring reset with an apply pending");
    apply_idle("apply after a ring reset");
  endtask

  // An apply sent at once after a reset pin rises is either refused and reported, or taken and copied
  task automatic test_apply_after_release();
    frame_t      reply;
    logic [15:0] status;
    int          last;
    int          copies_before;
    int          refused = 0;
    string       what;

    for (int i = 0; i < 8; i++) begin
      what = $sformatf("apply at once after a core reset, phase %0d", i);
      write_taken(ADDR_NOC, 16'(3000 + i), "NOC");
      @(negedge clk);
      rst_n = 1'b0;
      repeat (10 + i) @(negedge clk);
      #(1 + 4 * i);
      rst_n = 1'b1;
      copies_before = copies;
      ring_frame('{NODE_ID, {2'b10, ADDR_APPLY}, 8'h00, 8'h01}, reply, last);
      wait_ring(12);
      read_status(status, what);
      check(!status[BIT_CORE_RESET] && !status[BIT_APPLY_PENDING], {what, ": settled"});
      if (reply[1][6]) begin
        check(copies == copies_before + 1 && copied_cfg == model && !status[BIT_APPLY_FAILED],
              {what, ": acknowledged apply copied"});
      end else begin
        refused++;
        check(copies == copies_before && status[BIT_APPLY_FAILED], {what, ": refused apply reported"});
        apply_idle({what, ": repeated"});
      end
    end
    $display("applies at once after a core reset: %0d of 8 refused", refused);

    for (int i = 0; i < 4; i++) begin
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      wait_ring(3);
      @(posedge ring_clk);
      #2;
      ring_rst_n = 1'b1;
      model = CFG_DEFAULT;
      wait_ring(2 + i);
      apply_idle($sformatf("apply at once after a ring reset, delay %0d", i));
    end
  endtask

  // Byte 1 of an APPLY frame at ring edge 2 or earlier after rst_n rises is refused, and from edge 7 it is
  // taken. Edges 3 to 6 may go either way, but the outcome must agree with STATUS and the copies.
  task automatic test_apply_across_core_release();
    logic [15:0] status;
    int          base;
    int          copies_before;
    bit          taken;
    string       what;

    for (int position = -2; position <= 9; position++) begin
      what = $sformatf("APPLY byte 1 at ring edge %0d of a core release", position);
      write_taken(ADDR_NOC, 16'(4000 + position + 2), "NOC");
      @(negedge clk);
      rst_n = 1'b0;
      wait_ring(10);
      copies_before = copies;
      base = ring_edge + 12;
      fork
        begin
          while (ring_edge < base) begin
            @(negedge ring_clk);
          end
          ring_drive('{NODE_ID, {2'b10, ADDR_APPLY}, 8'h00, 8'h01});
        end
        begin
          while (ring_edge < base + 3 - position) begin
            @(negedge ring_clk);
          end
          rst_n = 1'b1;
        end
      join
      wait_ring(14);
      taken = out_data_at[base + 4][6];
      read_status(status, what);
      if (taken) begin
        check(copies == copies_before + 1 && copied_cfg == model && !status[BIT_APPLY_FAILED],
              {what, ": acknowledged apply copied"});
      end else begin
        check(copies == copies_before && status[BIT_APPLY_FAILED] && !status[BIT_APPLY_PENDING],
              {what, ": refused apply reported in APPLY_FAILED"});
      end
      if (position <= 2) begin
        check(!taken, {what, ": refused"});
      end else if (position >= 7) begin
        check(taken, {what, ": taken"});
      end else if (taken) begin
        $display("%s: taken", what);
      end else begin
        $display("%s: refused", what);
      end
      if (!taken) begin
        apply_idle({what, ": repeated"});
      end
    end
  endtask

  // A ring reset alone while the core is idle and both toggles are 1. Each
  // pulse is asserted and released at another phase of clk.
  task automatic test_ring_reset_idle_core(input int pulses);
    cfg_t  held;
    int    copies_before;
    string what;

    input_idle = 1'b1;
    write_taken(ADDR_NOC, 16'd5001, "NOC");
    apply_idle("apply ahead of the idle ring resets");
    if (u_ring.request !== 1'b1) begin
      write_taken(ADDR_NOC, 16'd5003, "NOC");
      apply_idle("apply ahead of the idle ring resets");
    end
    held = front_cfg;

    for (int i = 0; i < pulses; i++) begin
      what = $sformatf("ring reset %0d with the core idle after an odd number of applies", i);
      copies_before = copies;
      @(negedge ring_clk);
      #(1.0 + 2.3 * (i % 16));
      ring_rst_n = 1'b0;
      wait_ring(1 + i % 3);
      @(posedge ring_clk);
      #(2.0 + 1.7 * (i % 11));
      ring_rst_n = 1'b1;
      model = CFG_DEFAULT;
      wait_ring(12);
      check(copies == copies_before, $sformatf("%s: configuration changed by a ring reset alone (%0d copies)",
                                               what, copies - copies_before));
      check(front_cfg == held && cfg_valid === 1'b1, {what, ": core lost its set"});
    end
    expect_all_registers("after the idle ring resets");
    write_taken(ADDR_BOOST, 16'h0066, "write after the idle ring resets");
    apply_idle("apply after the idle ring resets");
  endtask

  // The ring leaves reset first, and an APPLY is written while the core is still in reset. It must be refused,
  // so that no acknowledge is made up when the core is released.
  task automatic test_apply_before_core_release(input int releases);
    frame_t      reply;
    logic [15:0] status;
    int          last;
    int          copies_before;
    string       what;

    for (int i = 0; i < releases; i++) begin
      what = "apply in a core reset";
      input_idle = 1'b1;
      @(negedge clk);
      rst_n      = 1'b0;
      ring_rst_n = 1'b0;
      wait_ring(3);
      release_ring_reset();
      model = CFG_DEFAULT;
      wait_ring(4);
      write_taken(ADDR_NOC, 16'(6001 + 16 * i), {what, ": NOC"});
      copies_before = copies;
      ring_frame('{NODE_ID, {2'b10, ADDR_APPLY}, 8'h00, 8'h01}, reply, last);
      check(!reply[1][6], {what, ": APPLY refused"});
      wait_ring(2 * i);
      @(negedge clk);
      #1;
      rst_n = 1'b1;
      what = $sformatf("apply in a core reset released %0d ring edges after byte 3", ring_edge - last);
      wait_ring(30);
      read_status(status, what);
      check(copies == copies_before, $sformatf("%s: refused apply copied (%0d copies)", what,
                                               copies - copies_before));
      check(status[BIT_APPLY_FAILED] && !status[BIT_APPLY_PENDING] && !status[BIT_CONFIG_VALID],
            {what, ": refusal reported in APPLY_FAILED"});
      apply_idle({what, ": next apply"});
      expect_failed(1'b0, {what, ": next apply clears APPLY_FAILED"});
    end
  endtask

  // Resets of random length and overlap between applies
  task automatic test_random_resets(input int rounds);
    logic [15:0] status;
    int          choice;

    for (int r = 0; r < rounds; r++) begin
      choice = $urandom_range(0, 5);
      input_idle = ($urandom_range(0, 1) == 1);
      if (choice != 0) begin
        write_taken(ADDR_NOC, 16'($urandom_range(385, 6913)), "NOC");
        fork
          ring_drive('{NODE_ID, {2'b10, ADDR_APPLY}, 8'h00, 8'h01});
          begin
            #($urandom_range(0, 400));
            if (choice == 1 || choice == 3 || choice == 5) begin
              ring_rst_n = 1'b0;
              #($urandom_range(1, 200));
              ring_rst_n = 1'b1;
            end
          end
          begin
            #($urandom_range(0, 400));
            if (choice == 2 || choice == 3 || choice == 4) begin
              rst_n = 1'b0;
              #($urandom_range(1, 200));
              rst_n = 1'b1;
            end
          end
        join
        if (choice == 1 || choice == 3 || choice == 5) begin
          model = CFG_DEFAULT;
        end
      end
      input_idle = 1'b1;
      wait_ring(12);
      expect_no_copy(30, $sformatf("settled round %0d", r));
      read_status(status, "random round");
      check(!status[BIT_APPLY_PENDING] && !status[BIT_CORE_RESET], $sformatf("round %0d settles", r));
      expect_all_registers($sformatf("round %0d", r));
      write_taken(ADDR_QPSK, 16'(r), "QPSK");
      apply_idle($sformatf("apply after round %0d", r));
      expect_failed(1'b0, $sformatf("round %0d, taken APPLY", r));
    end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    $timeformat(-9, 1, " ns", 12);
    test_power_up();
    test_frames();
    test_status();
    test_apply_idle();
    test_apply_busy();
    test_generation();
    first_frame_after_ring_reset(16'h00A7, "first frame after a ring reset");
    test_ring_reset(1, 1'b0);
    test_ring_reset(2, 1'b0);
    test_ring_reset(1, 1'b1);
    test_ring_reset(2, 1'b1);
    test_core_reset(1);
    test_core_reset(2);
    test_pending_dropped();
    test_apply_after_release();
    test_apply_across_core_release();
    test_ring_reset_idle_core(24);
    test_apply_before_core_release(6);
    test_random_resets(60);

    foreach (latency_count[l]) begin
      $display("cells taken from clk edge %0d after byte 3: %0d idle applies", l, latency_count[l]);
    end
    $display("%0d idle applies with the next clk edge 4 to 9 ns after byte 3", aligned_count);
    $display("%0d generation changes", gen_changes);
    $display("%0d checks, %0d misses", checks, failures);
    if (failures == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("TEST FAIL: watchdog");
    $finish;
  end

endmodule
