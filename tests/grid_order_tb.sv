// -----------------------------------------------------------------------------
// grid_order_tb.sv    Grid write and window read order across symbols
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module grid_order_tb;

  parameter int INTERP_TAPS = 4;

  localparam logic [7:0] NODE_ID    = 8'h2C;
  localparam real        CLK_HALF   = 6.33;
  localparam real        RING_HALF  = 20.0;
  localparam int         NOC        = 385;
  localparam int         CUT_LIMIT  = 64;
  localparam int         MAX_SYMBOL = 4096;

  localparam logic [5:0] ADDR_CTRL  = 6'h01;
  localparam logic [5:0] ADDR_NOC   = 6'h02;
  localparam logic [5:0] ADDR_APPLY = 6'h0A;

  localparam int         WHOLE      = 0;
  localparam int         CUT        = 1;
  localparam int         MISSING    = 2;

  // ===========================================================================
  // Clocks and design
  // ===========================================================================

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    forever #(CLK_HALF) clk = !clk;
  end

  initial begin
    #7.013;
    forever #(RING_HALF) ring_clk = !ring_clk;
  end

  logic       rst_n         = 1'b0;
  logic       ring_rst_n    = 1'b0;
  logic       fft_valid     = 1'b0;
  logic       fft_sym_start = 1'b0;
  logic [1:0] fft_type      = 2'd0;
  logic [9:0] fft_i         = 10'd0;
  logic [9:0] fft_q         = 10'd0;
  logic       ring_in_valid = 1'b0;
  logic [7:0] ring_in_data  = 8'h00;

  logic       cl_valid;
  logic       cl_first;
  logic [9:0] cl_i;
  logic [9:0] cl_q;
  logic [7:0] cl_csi;
  logic       el_valid;
  logic       el_first;
  logic [9:0] el_i;
  logic [9:0] el_q;
  logic [7:0] el_csi;
  logic       ring_out_valid;
  logic [7:0] ring_out_data;
  logic [8:0] scan_out;

  okehampton_che #(
    .INTERP_TAPS (INTERP_TAPS)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .fft_valid      (fft_valid),
    .fft_sym_start  (fft_sym_start),
    .fft_type       (fft_type),
    .fft_i          (fft_i),
    .fft_q          (fft_q),
    .cl_valid       (cl_valid),
    .cl_first       (cl_first),
    .cl_i           (cl_i),
    .cl_q           (cl_q),
    .cl_csi         (cl_csi),
    .el_valid       (el_valid),
    .el_first       (el_first),
    .el_i           (el_i),
    .el_q           (el_q),
    .el_csi         (el_csi),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Bookkeeping
  // ===========================================================================

  int misses;
  int cycle;
  int spacing;
  int period;

  // What was sent in each symbol, by its number since reset
  int symbol_kind [MAX_SYMBOL];
  int symbol_ke   [MAX_SYMBOL];
  int symbol_dx   [MAX_SYMBOL];

  function automatic int cut_first_zero(input int symbol);
    int kz;
    kz = symbol_dx[symbol] * (((symbol_ke[symbol] + symbol_dx[symbol] - 1) / symbol_dx[symbol]) - 3);
    if (kz < 0) begin
      kz = 0;
    end
    if (symbol_kind[symbol] == CUT && symbol_ke[symbol] < CUT_LIMIT) begin
      kz = 0;
    end
    return kz;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    cycle = 0;
  end

  // Symbol number of the tracker's output pilots, two cycles behind the cell stage
  int cell_symbol;
  int cell_history [3];

  initial begin
    cell_symbol = -1;
  end

  task automatic cell_step();
    if (dut.cell_valid && dut.cell_start) begin
      cell_symbol++;
    end
    cell_history[2] = cell_history[1];
    cell_history[1] = cell_history[0];
    cell_history[0] = cell_symbol;
  endtask

  // ===========================================================================
  // Grid port probe
  // ===========================================================================

  // Each tile's grid port is watched in the cycle in which its request
  // registers hold a read or a write. A window read is judged when the cell
  // that issued it carries weight: the column must not have been written by a
  // later symbol.
  int read_misses;
  int reads_judged;
  int delay_max [4];
  int margin_min [4];
  int rule_checks;
  int cut_symbols_seen;

  `define GRID_PROBE(N, TILE)                                                                         \
  int tile``N``_writer [1024];                                                                        \
  int tile``N``_read_cycle [1024];                                                                    \
  int tile``N``_read_symbol [1024];                                                                   \
  int tile``N``_column0_write [MAX_SYMBOL];                                                           \
  int tile``N``_bus_symbol;                                                                           \
  int tile``N``_pending_symbol;                                                                       \
  int tile``N``_update_symbol;                                                                        \
  int tile``N``_write_symbol;                                                                         \
  logic tile``N``_issued;                                                                             \
  logic tile``N``_weighted;                                                                           \
  int tile``N``_issue_symbol;                                                                         \
  int tile``N``_issue_carrier;                                                                        \
                                                                                                      \
  initial begin                                                                                       \
    for (int c = 0; c < 1024; c++) begin                                                              \
      tile``N``_writer[c]      = -1;                                                                  \
      tile``N``_read_symbol[c] = -1;                                                                  \
    end                                                                                               \
    tile``N``_bus_symbol = -1;                                                                        \
    tile``N``_issued     = 1'b0;                                                                      \
  end                                                                                                 \
                                                                                                      \
  task automatic tile``N``_step();                                                                     \
    int column;                                                                                       \
    int carrier;                                                                                      \
    column = {TILE.grid_address, TILE.odd_read | TILE.odd_write};                                     \
    if ((TILE.even_read || TILE.odd_read) && tile``N``_issued) begin                                  \
      if (tile``N``_weighted) begin                                                                   \
        reads_judged++;                                                                               \
        if (tile``N``_writer[column] > tile``N``_issue_symbol) begin                                  \
          read_misses++;                                                                              \
          if (read_misses <= 10) begin                                                                \
            $display("MISS antenna %0d symbol %0d carrier %0d reads column %0d at cycle %0d, written by symbol %0d", \
                     N, tile``N``_issue_symbol, tile``N``_issue_carrier, column, cycle,                \
                     tile``N``_writer[column]);                                                       \
          end                                                                                         \
        end                                                                                           \
        tile``N``_read_cycle[column]  = cycle;                                                        \
        tile``N``_read_symbol[column] = tile``N``_issue_symbol;                                       \
      end                                                                                             \
      if (column == 0 && tile``N``_issue_carrier == 0 && tile``N``_issue_symbol >= 0                  \
          && tile``N``_column0_write[tile``N``_issue_symbol] > 0) begin                               \
        if (cycle - tile``N``_column0_write[tile``N``_issue_symbol] > delay_max[N]) begin             \
          delay_max[N] = cycle - tile``N``_column0_write[tile``N``_issue_symbol];                     \
        end                                                                                           \
      end                                                                                             \
    end                                                                                               \
    if (TILE.even_write || TILE.odd_write) begin                                                      \
      if (tile``N``_read_symbol[column] >= 0 && tile``N``_read_symbol[column] < tile``N``_write_symbol  \
          && cycle - tile``N``_read_cycle[column] < margin_min[N]) begin                              \
        margin_min[N] = cycle - tile``N``_read_cycle[column];                                         \
      end                                                                                             \
      tile``N``_writer[column] = tile``N``_write_symbol;                                              \
      if (column == 0 && tile``N``_write_symbol >= 0) begin                                           \
        tile``N``_column0_write[tile``N``_write_symbol] = cycle;                                      \
      end                                                                                             \
    end                                                                                               \
                                                                                                      \
    if (TILE.bus_valid && TILE.bus_start) begin                                                       \
      tile``N``_bus_symbol++;                                                                         \
    end                                                                                               \
    carrier = TILE.cell_column * spacing + TILE.cell_offset;                                          \
    tile``N``_issued        = TILE.issue_window;                                                      \
    tile``N``_weighted      = !(TILE.bus_zero || TILE.bus_warm);                                      \
    tile``N``_issue_symbol  = tile``N``_bus_symbol;                                                   \
    tile``N``_issue_carrier = carrier;                                                                \
    tile``N``_write_symbol  = tile``N``_update_symbol;                                                \
    if (TILE.issue_read) begin                                                                        \
      tile``N``_update_symbol = tile``N``_pending_symbol;                                             \
    end                                                                                               \
    if (dut.pilot_valid[N]) begin                                                                     \
      tile``N``_pending_symbol = cell_history[2];                                                     \
    end                                                                                               \
  endtask

  `GRID_PROBE(0, dut.u_tile0)
  `GRID_PROBE(1, dut.u_tile1)
  `GRID_PROBE(2, dut.u_tile2)
  `GRID_PROBE(3, dut.u_tile3)

  // Zero-weight rule on antenna 0 of every cell behind the look-ahead
  int rule_misses;

  task automatic rule_step();
    int symbol;
    int carrier;
    logic expected;
    if (dut.u_tile0.mine && dut.u_tile0.bus_data && !dut.u_tile0.bus_warm) begin
      symbol  = tile0_bus_symbol;
      carrier = dut.u_tile0.cell_column * spacing + dut.u_tile0.cell_offset;
      if (symbol_kind[symbol] == WHOLE) begin
        expected = 1'b0;
      end else begin
        expected = carrier >= cut_first_zero(symbol);
      end
      rule_checks++;
      if (dut.u_tile0.bus_zero !== expected) begin
        rule_misses++;
        if (rule_misses <= 10) begin
          $display("MISS symbol %0d (kind %0d, ke %0d) carrier %0d leaves with zero weight %0b, expected %0b",
                   symbol, symbol_kind[symbol], symbol_ke[symbol], carrier, dut.u_tile0.bus_zero, expected);
        end
      end
    end
  endtask

  // One sampling block keeps the steps in order within a cycle
  always @(negedge clk) begin
    cell_step();
    tile0_step();
    tile1_step();
    tile2_step();
    tile3_step();
    rule_step();
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  task automatic ring_write(input logic [5:0] address, input logic [15:0] value);
    logic [7:0] frame [4];
    frame[0] = NODE_ID;
    frame[1] = {2'b10, address};
    frame[2] = value[15:8];
    frame[3] = value[7:0];
    for (int b = 0; b < 4; b++) begin
      @(posedge ring_clk);
      #1;
      ring_in_valid = 1'b1;
      ring_in_data  = frame[b];
    end
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    repeat (3) @(posedge ring_clk);
  endtask

  task automatic configure(input logic [1:0] dx_code, input logic dy_code);
    ring_write(ADDR_CTRL, {8'h00, 4'h6, 1'b0, dy_code, dx_code});
    ring_write(ADDR_NOC, 16'(NOC));
    ring_write(ADDR_APPLY, 16'h0001);
    repeat (8) @(posedge ring_clk);
    if (!(dut.cfg_valid && dut.front_cfg.dx_code == dx_code && dut.front_cfg.dy_code == dy_code
          && dut.front_cfg.noc == 13'(NOC))) begin
      $display("MISS configuration not applied");
      misses++;
    end
    spacing = (dx_code == 2'd0) ? 8 : ((dx_code == 2'd1) ? 12 : 16);
    period  = dy_code ? 4 : 2;
  endtask

  task automatic send_cell(input logic valid, input logic start, input logic [1:0] kind);
    @(posedge clk);
    #1;
    fft_valid     = valid;
    fft_sym_start = start;
    fft_type      = kind;
    fft_i         = 10'($urandom_range(0, 400)) - 10'd200;
    fft_q         = 10'($urandom_range(0, 400)) - 10'd200;
  endtask

  int symbols_sent;

  // Whole symbol, a symbol cut after `kept` cells of carrier `ke`, or one
  // with the cell at carrier `ke`, antenna `kept`, missing
  task automatic send_symbol(input int kind, input int ke, input int kept);
    int phase;
    logic [1:0] carrier_type;
    phase = symbols_sent % period;
    symbol_kind[symbols_sent] = kind;
    symbol_ke[symbols_sent]   = ke;
    symbol_dx[symbols_sent]   = spacing;
    symbols_sent++;
    for (int k = 0; k < NOC; k++) begin
      if (k % (spacing * period) == spacing * phase) begin
        carrier_type = 2'd1;
      end else if (k == 0 || k == NOC - 1) begin
        carrier_type = 2'd3;
      end else begin
        carrier_type = 2'd0;
      end
      for (int a = 0; a < 4; a++) begin
        if (kind == CUT && k == ke && a == kept) begin
          return;
        end
        if (kind == MISSING && k == ke && a == kept) begin
          send_cell(1'b0, 1'b0, 2'd0);
        end
        send_cell(1'b1, k == 0 && a == 0, carrier_type);
      end
    end
  endtask

  task automatic idle(input int cycles);
    for (int c = 0; c < cycles; c++) begin
      send_cell(1'b0, 1'b0, 2'd0);
    end
  endtask

  // Cut points around the look-ahead depth, and a few far from it
  int cut_points [] = '{0, 1, 5, 16, 40, 48, 56, 60, 62, 63, 64, 65, 66, 68, 72, 80, 96, 100, 128, 200, 300, 383};
  int missing_points [] = '{1, 10, 40, 63, 64, 100, 200};

  initial begin
    logic [1:0] dx_codes [3] = '{2'd0, 2'd1, 2'd2};
    misses       = 0;
    symbols_sent = 0;
    for (int a = 0; a < 4; a++) begin
      delay_max[a]  = 0;
      margin_min[a] = 1 << 30;
    end

    repeat (3) @(posedge clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (12) @(posedge ring_clk);

    foreach (dx_codes[d]) begin
      for (int dy = 0; dy < 2; dy++) begin
        configure(dx_codes[d], dy[0]);

        // Warm-up, then back-to-back whole symbols at the smallest NOC
        for (int s = 0; s < period + 2; s++) begin
          send_symbol(WHOLE, 0, 0);
        end

        foreach (cut_points[p]) begin
          for (int kept = (cut_points[p] == 0) ? 1 : 0; kept < 4; kept++) begin
            send_symbol(CUT, cut_points[p], kept);
            for (int s = 0; s < period; s++) begin
              send_symbol(WHOLE, 0, 0);
            end
          end
        end

        foreach (missing_points[p]) begin
          send_symbol(MISSING, missing_points[p], p % 4);
          for (int s = 0; s < period; s++) begin
            send_symbol(WHOLE, 0, 0);
          end
        end
        idle(600);

        if (dut.u_input.phase_mismatch) begin
          $display("MISS phase mismatch flagged with Dx code %0d, Dy code %0d", dx_codes[d], dy);
          misses++;
        end
      end
    end

    for (int a = 0; a < 4; a++) begin
      $display("antenna %0d: column 0 read %0d cycles after its own write, earliest later write %0d cycles after a weighted read",
               a, delay_max[a], margin_min[a]);
    end
    $display("INTERP_TAPS %0d: %0d symbols, %0d weighted window reads, %0d read misses, %0d zero-weight checks, %0d misses",
             INTERP_TAPS, symbols_sent, reads_judged, read_misses, rule_checks, rule_misses);
    misses += read_misses + rule_misses;
    if (reads_judged == 0 || rule_checks == 0) begin
      misses++;
    end
    if (misses == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2s;
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule
