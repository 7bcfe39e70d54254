// -----------------------------------------------------------------------------
// okehampton_che_tb.sv    Self-checking top-level testbench
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module okehampton_che_tb;

  // ---------------------------------------------------------------------------
  // Sizes and limits
  // ---------------------------------------------------------------------------

  localparam int  FFT_LINES      = 1 << 18;
  localparam int  RING_LINES     = 1 << 16;
  localparam int  CELL_LINES     = 1 << 16;
  localparam int  SYMBOLS        = 1 << 16;
  localparam int  REPORTED       = 8;
  localparam int  QUIET_CYCLES   = 1000;
  localparam int  MISSING_CYCLES = 5000;
  localparam int  SPARE_CYCLES   = 20000;
  localparam int  WHOLE_MIN      = 4 * 385;
  localparam int  WHOLE_MAX      = 4 * 6913;
  localparam real CORE_PERIOD_NS = 12.66;
  localparam real RING_PERIOD_NS = 40.0;
  localparam int  CL             = 0;
  localparam int  EL             = 1;
  localparam int  APPLY_SETTLE   = 8;

  localparam logic [7:0] NODE_ID        = 8'h2C;
  localparam logic [5:0] ADDRESS_APPLY  = 6'h0A;
  localparam logic [5:0] ADDRESS_STATUS = 6'h0B;

  // ---------------------------------------------------------------------------
  // Ports of the design
  // ---------------------------------------------------------------------------

  logic       clk           = 1'b0;
  logic       rst_n         = 1'b0;
  logic       fft_valid     = 1'b0;
  logic       fft_sym_start = 1'b0;
  logic [1:0] fft_type      = 2'd0;
  logic [9:0] fft_i         = 10'd0;
  logic [9:0] fft_q         = 10'd0;

  wire        cl_valid;
  wire        cl_first;
  wire  [9:0] cl_i;
  wire  [9:0] cl_q;
  wire  [7:0] cl_csi;
  wire        el_valid;
  wire        el_first;
  wire  [9:0] el_i;
  wire  [9:0] el_q;
  wire  [7:0] el_csi;

  logic       ring_clk      = 1'b0;
  logic       ring_rst_n    = 1'b0;
  logic       ring_in_valid = 1'b0;
  logic [7:0] ring_in_data  = 8'd0;
  wire        ring_out_valid;
  wire  [7:0] ring_out_data;

  logic       test_mode     = 1'b0;
  logic       scan_en       = 1'b0;
  logic [8:0] scan_in       = 9'd0;
  wire  [8:0] scan_out;

  okehampton_che dut (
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
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  // Each word is one bit wider than its file's words. The top bit is set before
  // loading and marks lines the file did not fill, which gives the line count.
  logic [25:0] fft_words  [FFT_LINES + 1];
  logic [20:0] ring_words [RING_LINES + 1];
  logic [48:0] cl_words   [CELL_LINES + 1];
  logic [48:0] el_words   [CELL_LINES + 1];
  logic [47:0] expected   [2][CELL_LINES];
  logic [1:0]  mode_words [1];

  int    fft_count      = 0;
  int    ring_count     = 0;
  int    cell_count [2] = '{0, 0};
  string case_name      = "";
  real   period_ns      = 0.0;
  bit    figure_wanted  = 1'b0;
  bit    loaded         = 1'b0;

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------

  longint cycle             = -1;
  longint ring_cycle        = -1;
  longint ring_samples      = 0;
  longint last_output_cycle = 0;
  longint core_end_cycle    = 0;
  bit     core_input_done   = 1'b0;
  bit     ring_input_done   = 1'b0;
  bit     ring_checks_done  = 1'b0;
  bit     core_reset_seen   = 1'b0;
  bit     ring_reset_seen   = 1'b0;
  bit     closing           = 1'b0;
  bit     finished          = 1'b0;
  int     errors            = 0;
  int     next_cell [2]     = '{0, 0};
  int     cells_seen [2]    = '{0, 0};
  int     ring_checked      = 0;

  // input symbols, and expected symbols by their number in the files
  int     input_symbols     = 0;
  int     symbol_cells      [SYMBOLS];
  int     symbol_data       [SYMBOLS];
  int     expected_cells    [2][SYMBOLS];
  int     matched_cells     [2][SYMBOLS];

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  function automatic string layer_name(int layer);
    return (layer == CL) ? "cl" : "el";
  endfunction

  task automatic report_error(string text);
    if (finished)
      return;
    errors++;
    if (errors <= REPORTED)
      $display("MISMATCH case %s: %s", case_name, text);
    if (errors >= REPORTED)
      finish_run();
  endtask

  task automatic fail_now(string text);
    $display("MISMATCH case %s: %s", case_name, text);
    $display("BENCH FAIL");
    $finish;
  endtask

  function automatic string cell_text(logic first, logic [9:0] i, logic [9:0] q, logic [7:0] csi);
    return $sformatf("first %0d i %0d q %0d csi %0d", first, $signed(i), $signed(q), csi);
  endfunction

  // position of an expected cell within its symbol
  function automatic int cell_in_symbol(int layer, int index);
    int first_index;
    first_index = index;
    while (first_index > 0 && expected[layer][first_index - 1][47:32] == expected[layer][index][47:32])
      first_index--;
    return index - first_index;
  endfunction

  function automatic string expected_text(int layer, int index);
    logic [47:0] word;
    string       text;
    word = expected[layer][index];
    text = $sformatf("symbol %0d cell %0d %s", word[47:32], cell_in_symbol(layer, index),
                     cell_text(word[30], word[29:20], word[19:10], word[9:2]));
    if (word[31])
      text = {text, " (may cut)"};
    return text;
  endfunction

  // ---------------------------------------------------------------------------
  // Loading
  // ---------------------------------------------------------------------------

  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  function automatic string load_case();
    string folder;
    string names [5];
    folder = {"tests/cases/", case_name, "/"};
    names  = '{"fft.hex", "ring.hex", "cl.hex", "el.hex", "test_mode.hex"};
    foreach (names[k])
      if (!file_exists({folder, names[k]}))
        return {"cannot open ", folder, names[k]};

    foreach (fft_words[k])
      fft_words[k] = 26'h200_0000;
    foreach (ring_words[k])
      ring_words[k] = 21'h10_0000;
    foreach (cl_words[k]) begin
      cl_words[k] = {1'b1, 48'd0};
      el_words[k] = {1'b1, 48'd0};
    end
    mode_words[0] = 2'b10;

    $readmemh({folder, "fft.hex"}, fft_words);
    $readmemh({folder, "ring.hex"}, ring_words);
    $readmemh({folder, "cl.hex"}, cl_words);
    $readmemh({folder, "el.hex"}, el_words);
    $readmemh({folder, "test_mode.hex"}, mode_words);

    while (fft_count <= FFT_LINES && !fft_words[fft_count][25])
      fft_count++;
    while (ring_count <= RING_LINES && !ring_words[ring_count][20])
      ring_count++;
    while (cell_count[CL] <= CELL_LINES && !cl_words[cell_count[CL]][48])
      cell_count[CL]++;
    while (cell_count[EL] <= CELL_LINES && !el_words[cell_count[EL]][48])
      cell_count[EL]++;
    if (fft_count > FFT_LINES || ring_count > RING_LINES || cell_count[CL] > CELL_LINES || cell_count[EL] > CELL_LINES)
      return "a case file is longer than the bench takes";
    if (fft_count == 0)
      return "fft.hex is empty";
    if (mode_words[0][1])
      return "test_mode.hex is empty";
    test_mode = mode_words[0][0];

    for (int k = 0; k < cell_count[CL]; k++)
      expected[CL][k] = cl_words[k][47:0];
    for (int k = 0; k < cell_count[EL]; k++)
      expected[EL][k] = el_words[k][47:0];
    return "";
  endfunction

  // An input symbol runs from its start cell over the consecutive valid cells
  // up to the next start or idle cycle.
  function automatic string index_symbols();
    int n;
    int m;
    n = 0;
    while (n < fft_count) begin
      if (fft_words[n][24] && fft_words[n][23] && fft_words[n][22]) begin
        m = n + 1;
        while (m < fft_count && fft_words[m][24] && fft_words[m][23] && !fft_words[m][22])
          m++;
        if (input_symbols < SYMBOLS) begin
          symbol_cells[input_symbols] = m - n;
          symbol_data[input_symbols]  = 0;
          for (int k = n; k + 3 < m; k += 4)
            if (fft_words[k][21:20] == 2'd0)
              symbol_data[input_symbols]++;
        end
        input_symbols++;
        n = m;
      end
      else begin
        n++;
      end
    end

    for (int layer = CL; layer <= EL; layer++) begin
      for (int s = 0; s < SYMBOLS; s++) begin
        expected_cells[layer][s] = 0;
        matched_cells[layer][s]  = 0;
      end
      for (int k = 0; k < cell_count[layer]; k++) begin
        if (k > 0 && expected[layer][k][47:32] < expected[layer][k - 1][47:32])
          return $sformatf("%s.hex line %0d: symbol numbers go backwards", layer_name(layer), k + 1);
        expected_cells[layer][expected[layer][k][47:32]]++;
      end
    end
    return "";
  endfunction

  // ---------------------------------------------------------------------------
  // Set-up
  // ---------------------------------------------------------------------------

  function automatic string set_up();
    string problem;
    if (!$value$plusargs("case=%s", case_name))
      return "no +case= given";
    if (!$value$plusargs("period_ns=%f", period_ns))
      return "no +period_ns= given";
    if (period_ns < 0.99 * CORE_PERIOD_NS || period_ns > 1.01 * CORE_PERIOD_NS)
      return $sformatf("+period_ns=%0.3f is not within 1%% of %0.2f", period_ns, CORE_PERIOD_NS);
    figure_wanted = $test$plusargs("figure");
    problem = load_case();
    if (problem == "")
      problem = index_symbols();
    return problem;
  endfunction

  initial begin
    string problem;
    problem = set_up();
    if (problem != "") begin
      fail_now(problem);
    end
    else begin
      $display("case %s: %0d core words, %0d ring words, %0d cl cells, %0d el cells, %0d symbols, test_mode %0d",
               case_name, fft_count, ring_count, cell_count[CL], cell_count[EL], input_symbols, test_mode);
      loaded = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Edges are placed from absolute times, so a period that is not a whole
  // number of picoseconds does not drift against ring_clk.
  initial begin
    wait (loaded);
    for (longint n = 0; ; n++) begin
      #(period_ns * (n + 0.5) - $realtime);
      clk = 1'b1;
      #(period_ns * (n + 1.0) - $realtime);
      clk = 1'b0;
    end
  end

  initial begin
    wait (loaded);
    for (longint m = 0; ; m++) begin
      #(RING_PERIOD_NS * (m + 0.5) - $realtime);
      ring_clk = 1'b1;
      #(RING_PERIOD_NS * (m + 1.0) - $realtime);
      ring_clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n)
      core_reset_seen <= 1'b1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (!ring_rst_n)
      ring_reset_seen <= 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Core stimulus
  // ---------------------------------------------------------------------------

  // Word n is applied 1 ns after edge n - 1, so the design takes it at edge n.
  task automatic apply_core_word(int n);
    logic [24:0] word;
    word          = (n < fft_count) ? fft_words[n][24:0] : 25'h100_0000;
    rst_n         = word[24];
    fft_valid     = word[23];
    fft_sym_start = word[22];
    fft_type      = word[21:20];
    fft_i         = word[19:10];
    fft_q         = word[9:0];
  endtask

  initial begin
    wait (loaded);
    apply_core_word(0);
    for (int n = 1; n <= fft_count; n++) begin
      @(posedge clk);
      #1;
      apply_core_word(n);
    end
    core_end_cycle  = cycle;
    core_input_done = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Ring stimulus
  // ---------------------------------------------------------------------------

  task automatic apply_ring_word(int m);
    logic [19:0] word;
    word          = (m < ring_count) ? ring_words[m][19:0] : 20'h8_0000;
    ring_rst_n    = word[19];
    ring_in_valid = word[18];
    ring_in_data  = word[17:10];
  endtask

  initial begin
    wait (loaded);
    apply_ring_word(0);
    for (int m = 1; m <= ring_count; m++) begin
      @(posedge ring_clk);
      #1;
      apply_ring_word(m);
    end
    ring_input_done = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Ring checks
  // ---------------------------------------------------------------------------

  // Sampled on the falling edge, halfway between the edge that drives a
  // forwarded byte and the next one. Falling edge k checks word k - 2.
  always @(negedge ring_clk) begin
    int          m;
    logic [19:0] word;
    if (loaded && !finished) begin
      ring_samples++;
      m = int'(ring_samples) - 2;

      if (ring_reset_seen && $isunknown({ring_out_valid, ring_out_data}))
        report_error($sformatf("ring cycle %0d: unknown ring output", ring_cycle));
      if (ring_reset_seen && !ring_rst_n && ring_out_valid)
        report_error($sformatf("ring cycle %0d: ring_out_valid is 1 while ring_rst_n is low", ring_cycle));

      if (m >= 0 && m < ring_count) begin
        word = ring_words[m][19:0];
        if (word[9]) begin
          ring_checked++;
          if (ring_out_valid !== word[8] || (word[8] && ring_out_data !== word[7:0]))
            report_error($sformatf("ring word %0d (ring cycle %0d): expected valid %0d data %02h, got valid %0d data %02h",
                                   m, ring_cycle, word[8], word[7:0], ring_out_valid, ring_out_data));
        end
      end
      if (m >= ring_count - 1)
        ring_checks_done = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Apply outcome
  // ---------------------------------------------------------------------------

  // An APPLY that meets a core release may be taken or refused but never lost,
  // so a later STATUS read must show it pending, copied or failed. The read is
  // judged from 8 ring cycles after the frame, which covers an idle core's copy
  // and the status synchronizers. Either reset clears the record, because both
  // may cancel an apply without a trace.
  int         frame_length = 0;
  logic [7:0] frame_bytes [4];
  bit         apply_sent   = 1'b0;
  longint     apply_cycle  = 0;

  always @(negedge rst_n or negedge ring_rst_n)
    apply_sent = 1'b0;

  task automatic judge_frame();
    logic [7:0]  command;
    logic [15:0] status;
    command = frame_bytes[1];
    status  = {frame_bytes[2], frame_bytes[3]};
    if (frame_bytes[0] != NODE_ID)
      return;
    if (command[7] && command[5:0] == ADDRESS_APPLY) begin
      apply_sent  = 1'b1;
      apply_cycle = ring_cycle;
    end
    else if (!command[7] && command[6] && command[5:0] == ADDRESS_STATUS && apply_sent
             && ring_cycle - 3 >= apply_cycle + APPLY_SETTLE && status[6:3] == 4'd0) begin
      report_error($sformatf("ring cycle %0d: STATUS reads %04h, so the APPLY of ring cycle %0d is neither pending, copied nor refused",
                             ring_cycle, status, apply_cycle));
    end
  endtask

  always @(negedge ring_clk) begin
    if (loaded && !finished && ring_reset_seen) begin
      if (ring_out_valid !== 1'b1) begin
        frame_length = 0;
      end
      else begin
        if (frame_length < 4)
          frame_bytes[frame_length] = ring_out_data;
        frame_length++;
        if (frame_length == 4)
          judge_frame();
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Cell checks
  // ---------------------------------------------------------------------------

  task automatic skip_symbol(int layer);
    logic [15:0] symbol;
    symbol = expected[layer][next_cell[layer]][47:32];
    while (next_cell[layer] < cell_count[layer] && expected[layer][next_cell[layer]][47:32] == symbol)
      next_cell[layer]++;
  endtask

  // A mismatch against a symbol marked may_cut drops the rest of that symbol
  // and tries the next one, because a core reset may flush its tail.
  task automatic take_cell(int layer, logic first, logic [9:0] i, logic [9:0] q, logic [7:0] csi);
    logic [47:0] want;
    cells_seen[layer]++;
    last_output_cycle = cycle;
    forever begin
      if (next_cell[layer] >= cell_count[layer]) begin
        report_error($sformatf("%s cycle %0d: cell beyond the expected ones, got %s",
                               layer_name(layer), cycle, cell_text(first, i, q, csi)));
        return;
      end
      want = expected[layer][next_cell[layer]];
      if ({first, i, q, csi} === {want[30], want[29:20], want[19:10], want[9:2]}) begin
        matched_cells[layer][want[47:32]]++;
        next_cell[layer]++;
        return;
      end
      if (!want[31]) begin
        report_error($sformatf("%s cycle %0d: expected %s, got %s",
                               layer_name(layer), cycle, expected_text(layer, next_cell[layer]), cell_text(first, i, q, csi)));
        next_cell[layer]++;
        return;
      end
      skip_symbol(layer);
    end
  endtask

  task automatic check_layer(int layer, logic valid, logic first, logic [9:0] i, logic [9:0] q, logic [7:0] csi);
    if ($isunknown({valid, first, i, q, csi})) begin
      report_error($sformatf("%s cycle %0d: unknown output", layer_name(layer), cycle));
      return;
    end
    if (!rst_n && valid) begin
      report_error($sformatf("%s cycle %0d: valid while rst_n is low", layer_name(layer), cycle));
      return;
    end
    if (!valid && {first, i, q, csi} != 0) begin
      report_error($sformatf("%s cycle %0d: outputs not 0 outside a valid cycle, %s",
                             layer_name(layer), cycle, cell_text(first, i, q, csi)));
      return;
    end
    if (valid)
      take_cell(layer, first, i, q, csi);
  endtask

  // Outputs change after a rising edge and are sampled on the falling edge.
  always @(negedge clk) begin
    longint quiet_from;
    if (loaded && !finished && core_reset_seen) begin
      check_layer(CL, cl_valid, cl_first, cl_i, cl_q, cl_csi);
      check_layer(EL, el_valid, el_first, el_i, el_q, el_csi);
    end

    if (loaded && !finished && core_input_done && ring_input_done && ring_checks_done) begin
      quiet_from = (last_output_cycle > core_end_cycle) ? last_output_cycle : core_end_cycle;
      if (next_cell[CL] == cell_count[CL] && next_cell[EL] == cell_count[EL]) begin
        if (cycle >= quiet_from + QUIET_CYCLES)
          finish_run();
      end
      else if (cycle >= quiet_from + MISSING_CYCLES) begin
        finish_run();
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  initial begin
    real core_ns;
    real ring_ns;
    wait (loaded);
    core_ns = period_ns * fft_count;
    ring_ns = RING_PERIOD_NS * (ring_count + 2);
    #(((core_ns > ring_ns) ? core_ns : ring_ns) + period_ns * (MISSING_CYCLES + SPARE_CYCLES));
    report_error($sformatf("watchdog: no verdict by cycle %0d", cycle));
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  // The expected files number only the symbols that the block takes, and a
  // block drops symbols only before its first apply after a reset. In a run
  // with one reset the taken symbols are therefore the last ones started at
  // the input, and each pairing is confirmed by its count of data carriers.
  task automatic print_figure();
    int     taken;
    int     offset;
    int     s;
    int     counted;
    int     good;
    longint good_cells;
    longint spanned;
    taken = 0;
    for (int layer = CL; layer <= EL; layer++)
      if (cell_count[layer] > 0 && expected[layer][cell_count[layer] - 1][47:32] + 1 > taken)
        taken = expected[layer][cell_count[layer] - 1][47:32] + 1;
    offset = input_symbols - taken;
    if (offset < 0) begin
      errors++;
      $display("MISMATCH case %s: the expected files hold %0d symbols, but the input starts only %0d",
               case_name, taken, input_symbols);
      return;
    end

    counted    = 0;
    good       = 0;
    good_cells = 0;
    spanned    = 0;
    for (int e = 0; e < taken; e++) begin
      s = e + offset;
      if (s < SYMBOLS && symbol_cells[s] >= WHOLE_MIN && symbol_cells[s] <= WHOLE_MAX && symbol_cells[s] % 4 == 0) begin
        if (expected_cells[CL][e] != symbol_data[s] || expected_cells[EL][e] != symbol_data[s]) begin
          errors++;
          $display("MISMATCH case %s: expected symbol %0d holds %0d and %0d cells, but input symbol %0d has %0d data carriers",
                   case_name, e, expected_cells[CL][e], expected_cells[EL][e], s, symbol_data[s]);
          return;
        end
        counted++;
        spanned += symbol_cells[s];
        if (matched_cells[CL][e] == expected_cells[CL][e] && matched_cells[EL][e] == expected_cells[EL][e]) begin
          good++;
          good_cells += symbol_cells[s];
        end
      end
    end
    if (counted == 0) begin
      errors++;
      $display("MISMATCH case %s: no whole symbol with expected cells, so the cell rate cannot be measured", case_name);
      return;
    end
    $display("cell rate over %0d whole symbols, %0d of them complete: %0d cells in %0d cycles",
             counted, good, good_cells, spanned);
    $display("FIGURE cell_rate_pct %0.2f", 100.0 * good_cells / spanned);
  endtask

  task automatic finish_run();
    if (closing)
      return;
    closing = 1'b1;

    if (errors < REPORTED) begin
      for (int layer = CL; layer <= EL; layer++) begin
        while (next_cell[layer] < cell_count[layer] && expected[layer][next_cell[layer]][31])
          skip_symbol(layer);
        if (next_cell[layer] < cell_count[layer])
          report_error($sformatf("%s: %0d expected cells never came, the first %s",
                                 layer_name(layer), cell_count[layer] - next_cell[layer],
                                 expected_text(layer, next_cell[layer])));
      end
    end
    finished = 1'b1;

    $display("case %s: %0d cl and %0d el cells out, %0d ring words checked, %0d cycles, %0d errors",
             case_name, cells_seen[CL], cells_seen[EL], ring_checked, cycle, errors);
    if (figure_wanted)
      print_figure();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
