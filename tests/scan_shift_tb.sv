// -----------------------------------------------------------------------------
// scan_shift_tb.sv    Pattern shifted through every scan chain
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam integer CHAINS     = 9;
  localparam integer BITS       = 128;
  localparam integer MAX_CYCLES = 1 << 16;
  localparam real    HALF       = 20.0;

  // ---------------------------------------------------------------------------
  // Ports of the design
  // ---------------------------------------------------------------------------

  // Shift mode. Both clocks run at 25 MHz in phase, and the resets stay released.
  reg        clk           = 1'b0;
  reg        ring_clk      = 1'b0;
  reg        rst_n         = 1'b1;
  reg        ring_rst_n    = 1'b1;
  reg        test_mode     = 1'b1;
  reg        scan_en       = 1'b1;
  reg  [8:0] scan_in       = 9'd0;
  reg        fft_valid     = 1'b0;
  reg        fft_sym_start = 1'b0;
  reg  [1:0] fft_type      = 2'd0;
  reg  [9:0] fft_i         = 10'd0;
  reg  [9:0] fft_q         = 10'd0;
  reg        ring_in_valid = 1'b0;
  reg  [7:0] ring_in_data  = 8'd0;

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
  // Chains and patterns
  // ---------------------------------------------------------------------------

  // The latency is the number of cycles from a bit at scan_in to the same bit
  // at scan_out. The parity says whether the chain inverts it.
  integer latency [0:CHAINS-1];
  integer parity  [0:CHAINS-1];
  integer cycles;
  reg     pattern [0:CHAINS-1][0:MAX_CYCLES-1];
  reg     sampled [0:CHAINS-1][0:MAX_CYCLES-1];
  reg     ready   = 1'b0;

  // Each chain gets its own pseudo-random sequence from a 31-bit LFSR.
  integer    c;
  integer    k;
  integer    value;
  reg [30:0] lfsr;

  initial begin
    cycles = 0;
    for (c = 0; c < CHAINS; c = c + 1) begin
      if (!$value$plusargs($sformatf("latency%0d=%%d", c), value) || value < 1) begin
        $display("FAIL setup: no +latency%0d=", c);
        $finish;
      end
      latency[c] = value;
      if (!$value$plusargs($sformatf("parity%0d=%%d", c), value)) begin
        $display("FAIL setup: no +parity%0d=", c);
        $finish;
      end
      parity[c] = value;
      if (latency[c] + BITS + 2 > cycles)
        cycles = latency[c] + BITS + 2;
    end
    if (cycles > MAX_CYCLES) begin
      $display("FAIL setup: a chain is longer than %0d cycles", MAX_CYCLES - BITS - 2);
      $finish;
    end

    for (c = 0; c < CHAINS; c = c + 1) begin
      lfsr = 31'h5A5A_0001 + 31'(c) * 31'h0101_0301;
      for (k = 0; k < cycles; k = k + 1) begin
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
        pattern[c][k] = lfsr[0];
        sampled[c][k] = 1'bx;
      end
    end
    ready = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  // Bit k is applied 1 ns after rising edge k - 1 and taken at edge k. The
  // output is sampled 1 ns before each rising edge, which is after any
  // falling-edge flop at the end of a chain has moved.
  integer edges = 0;

  always #(HALF) clk      = ~clk;
  always #(HALF) ring_clk = ~ring_clk;

  initial begin
    wait (ready);
    for (c = 0; c < CHAINS; c = c + 1)
      scan_in[c] = pattern[c][0];
  end

  integer n;

  always @(posedge clk) begin
    edges = edges + 1;
    #1;
    for (n = 0; n < CHAINS; n = n + 1)
      scan_in[n] = pattern[n][edges];
    #(2 * HALF - 2);
    for (n = 0; n < CHAINS; n = n + 1)
      sampled[n][edges] = scan_out[n];
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  // The first BITS bits of each pattern must leave exactly latency cycles after
  // they entered, sampled before edge k + latency.
  integer errors;
  integer first_error;

  initial begin
    wait (ready);
    wait (edges == cycles);
    for (c = 0; c < CHAINS; c = c + 1) begin
      errors      = 0;
      first_error = -1;
      for (k = 0; k < BITS; k = k + 1) begin
        if (sampled[c][k + latency[c]] !== (pattern[c][k] ^ parity[c][0])) begin
          if (first_error < 0)
            first_error = k;
          errors = errors + 1;
        end
      end
      $display("CHAIN %0d latency %0d bits %0d errors %0d first_error %0d", c, latency[c], BITS, errors, first_error);
      if (first_error >= 0)
        $display("  chain %0d out: %0d bits from edge %0d: sampled %b%b%b%b%b%b%b%b expected %b%b%b%b%b%b%b%b", c,
                 8, first_error + latency[c],
                 sampled[c][first_error + latency[c]],     sampled[c][first_error + latency[c] + 1],
                 sampled[c][first_error + latency[c] + 2], sampled[c][first_error + latency[c] + 3],
                 sampled[c][first_error + latency[c] + 4], sampled[c][first_error + latency[c] + 5],
                 sampled[c][first_error + latency[c] + 6], sampled[c][first_error + latency[c] + 7],
                 pattern[c][first_error],     pattern[c][first_error + 1], pattern[c][first_error + 2],
                 pattern[c][first_error + 3], pattern[c][first_error + 4], pattern[c][first_error + 5],
                 pattern[c][first_error + 6], pattern[c][first_error + 7]);
    end
    $display("END %0d shift cycles", edges);
    $finish;
  end

endmodule
