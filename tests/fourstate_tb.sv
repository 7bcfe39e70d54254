// -----------------------------------------------------------------------------
// fourstate_tb.sv    Unknown-output run of the netlist under Icarus
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module fourstate_tb;

  localparam integer FFT_LINES  = 1 << 18;
  localparam integer RING_LINES = 1 << 16;
  localparam real    CLK_HALF   = 6.33;
  localparam real    RING_HALF  = 20.0;

  // ---------------------------------------------------------------------------
  // Ports of the design
  // ---------------------------------------------------------------------------

  // Inputs start unknown, so only the case words give them values.
  reg        clk = 1'b0;
  reg        rst_n;
  reg        fft_valid;
  reg        fft_sym_start;
  reg  [1:0] fft_type;
  reg  [9:0] fft_i;
  reg  [9:0] fft_q;
  reg        ring_clk = 1'b0;
  reg        ring_rst_n;
  reg        ring_in_valid;
  reg  [7:0] ring_in_data;
  reg        test_mode = 1'b0;
  reg        scan_en   = 1'b0;
  reg  [8:0] scan_in   = 9'd0;

  wire       cl_valid;
  wire       cl_first;
  wire [9:0] cl_i;
  wire [9:0] cl_q;
  wire [7:0] cl_csi;
  wire       el_valid;
  wire       el_first;
  wire [9:0] el_i;
  wire [9:0] el_q;
  wire [7:0] el_csi;
  wire       ring_out_valid;
  wire [7:0] ring_out_data;
  wire [8:0] scan_out;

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
  // Case words
  // ---------------------------------------------------------------------------

  reg [24:0]    fft_words  [0:FFT_LINES-1];
  reg [19:0]    ring_words [0:RING_LINES-1];
  reg [8*256:1] fft_file;
  reg [8*256:1] ring_file;
  integer       fft_count;
  integer       ring_count;
  integer       cycles;
  integer       k;

  // Words past the end of a file hold both resets released and the inputs idle.
  initial begin
    if (!$value$plusargs("fft=%s", fft_file) || !$value$plusargs("fft_count=%d", fft_count) ||
        !$value$plusargs("ring=%s", ring_file) || !$value$plusargs("ring_count=%d", ring_count) ||
        !$value$plusargs("cycles=%d", cycles) ||
        fft_count < 1 || fft_count > FFT_LINES || ring_count < 1 || ring_count > RING_LINES) begin
      $display("FAIL setup: +fft=, +fft_count=, +ring=, +ring_count= and +cycles= are required");
      $finish;
    end
    for (k = 0; k < FFT_LINES; k = k + 1)
      fft_words[k] = 25'h100_0000;
    for (k = 0; k < RING_LINES; k = k + 1)
      ring_words[k] = 20'h8_0000;
    $readmemh(fft_file, fft_words, 0, fft_count - 1);
    $readmemh(ring_file, ring_words, 0, ring_count - 1);
  end

  // ---------------------------------------------------------------------------
  // Clocks and stimulus
  // ---------------------------------------------------------------------------

  // Rising edge n of clk falls at 6.33 + 12.66 n ns and rising edge m of
  // ring_clk at 20 + 40 m ns, the phase that the case files assume.
  always #(CLK_HALF)  clk      = ~clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  integer clk_edges  = 0;
  integer ring_edges = 0;

  task apply_core_word(input integer n);
    begin
      {rst_n, fft_valid, fft_sym_start, fft_type, fft_i, fft_q} = fft_words[n];
    end
  endtask

  task apply_ring_word(input integer m);
    begin
      {ring_rst_n, ring_in_valid, ring_in_data} = ring_words[m][19:10];
    end
  endtask

  // Word n is applied 1 ns after edge n - 1, so the design takes it at edge n.
  // Word 0 waits a picosecond for the files to load.
  initial begin
    #0.001;
    apply_core_word(0);
    apply_ring_word(0);
  end

  always @(posedge clk) begin
    clk_edges = clk_edges + 1;
    #1 apply_core_word(clk_edges);
  end

  always @(posedge ring_clk) begin
    ring_edges = ring_edges + 1;
    #1 apply_ring_word(ring_edges);
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // A domain is judged from the first rising edge of its clock at which its
  // reset pin is low. Outputs are sampled on the falling edge.
  reg     core_reset_seen = 1'b0;
  reg     ring_reset_seen = 1'b0;
  integer unknown_cl      = 0;
  integer unknown_el      = 0;
  integer unknown_ring    = 0;
  integer cl_cells        = 0;
  integer el_cells        = 0;
  integer ring_bytes      = 0;

  always @(posedge clk)
    if (rst_n === 1'b0)
      core_reset_seen <= 1'b1;

  always @(posedge ring_clk)
    if (ring_rst_n === 1'b0)
      ring_reset_seen <= 1'b1;

  always @(negedge clk) begin
    if (core_reset_seen) begin
      if ((^{cl_valid, cl_first, cl_i, cl_q, cl_csi}) === 1'bx) begin
        if (unknown_cl < 4)
          $display("UNKNOWN cl edge %0d: valid %b first %b i %b q %b csi %b",
                   clk_edges - 1, cl_valid, cl_first, cl_i, cl_q, cl_csi);
        unknown_cl = unknown_cl + 1;
      end
      if ((^{el_valid, el_first, el_i, el_q, el_csi}) === 1'bx) begin
        if (unknown_el < 4)
          $display("UNKNOWN el edge %0d: valid %b first %b i %b q %b csi %b",
                   clk_edges - 1, el_valid, el_first, el_i, el_q, el_csi);
        unknown_el = unknown_el + 1;
      end
      if (cl_valid === 1'b1)
        cl_cells = cl_cells + 1;
      if (el_valid === 1'b1)
        el_cells = el_cells + 1;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_reset_seen) begin
      if ((^{ring_out_valid, ring_out_data}) === 1'bx) begin
        if (unknown_ring < 4)
          $display("UNKNOWN ring edge %0d: valid %b data %b", ring_edges - 1, ring_out_valid, ring_out_data);
        unknown_ring = unknown_ring + 1;
      end
      if (ring_out_valid === 1'b1)
        ring_bytes = ring_bytes + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  // A run that never reset a domain or moved no cell proves nothing, so it fails.
  task verdict(input [8*24:1] name, input ok, input integer figure);
    begin
      $display("%0s %0s %0d", ok ? "PASS" : "FAIL", name, figure);
    end
  endtask

  initial begin
    wait (cycles > 0);
    wait (clk_edges == cycles);
    @(negedge clk);
    verdict("cl_unknown_samples",  core_reset_seen && unknown_cl == 0,   unknown_cl);
    verdict("el_unknown_samples",  core_reset_seen && unknown_el == 0,   unknown_el);
    verdict("ring_unknown_samples", ring_reset_seen && unknown_ring == 0, unknown_ring);
    verdict("cl_cells",   cl_cells > 0,   cl_cells);
    verdict("el_cells",   el_cells > 0,   el_cells);
    verdict("ring_bytes", ring_bytes > 0, ring_bytes);
    $display("END %0d clk edges, %0d ring_clk edges", clk_edges, ring_edges);
    $finish;
  end

endmodule
