// -----------------------------------------------------------------------------
// precombiner.sv    Pre-combined cell conj(H)*Y and channel power
// -----------------------------------------------------------------------------

module precombiner (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        scan_en,

  input  logic        cell_valid,
  input  logic        cell_mask,
  input  logic [9:0]  estimate_i,
  input  logic [9:0]  estimate_q,
  input  logic [9:0]  sample_i,
  input  logic [9:0]  sample_q,

  output logic [11:0] combined_i,
  output logic [11:0] combined_q,
  output logic [11:0] power
);

  // Steps: H_I*Y_I + H_Q*Y_Q, then H_I*Y_Q - H_Q*Y_I, then H_I^2 + H_Q^2.
  // A step selects its factors, multiplies them in the next cycle, adds the
  // partial products in the one after and rounds last.
  logic [4:0] step;
  logic       mask;
  logic       power_mask;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      step       <= 5'd0;
      mask       <= 1'b0;
      power_mask <= 1'b0;
    end else begin
      step <= {step[3:0], cell_valid};
      if (cell_valid) begin
        mask <= cell_mask;
      end
      if (step[3]) begin
        power_mask <= mask;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Products
  // ---------------------------------------------------------------------------

  logic signed [9:0]  first_operand;
  logic signed [10:0] second_operand;
  logic signed [9:0]  first_factor;
  logic signed [10:0] second_factor;
  logic signed [14:0] first_low;
  logic signed [14:0] first_high;
  logic signed [14:0] second_low;
  logic signed [15:0] second_high;

  // The second step swaps the factors of the first and negates one, so the
  // samples are read once and every step adds its two products
  always_comb begin
    if (step[0]) begin
      first_operand  = second_factor[9:0];
      second_operand = -first_factor;
    end else if (step[1]) begin
      first_operand  = estimate_i;
      second_operand = 11'(signed'(estimate_q));
    end else begin
      first_operand  = sample_i;
      second_operand = 11'(signed'(sample_q));
    end
  end

  // Products are kept as partial products on the two halves of each factor,
  // because a full 10 x 10 array does not fit one cycle at the slow corner
  always_ff @(posedge clk) begin
    first_factor  <= first_operand;
    second_factor <= second_operand;
    first_low     <= $signed(estimate_i) * $signed({1'b0, first_factor[4:0]});
    first_high    <= $signed(estimate_i) * $signed(first_factor[9:5]);
    second_low    <= $signed(estimate_q) * $signed({1'b0, second_factor[4:0]});
    second_high   <= $signed(estimate_q) * $signed(second_factor[10:5]);
  end

  // ---------------------------------------------------------------------------
  // Sum, round and limit
  // ---------------------------------------------------------------------------

  // The rounding constant of rsh(x, 6) enters with the low partial products
  logic signed [20:0] low_part;
  logic signed [20:0] high_part;
  logic signed [20:0] sum;
  logic signed [14:0] scaled;
  logic [11:0]        limited;
  logic [11:0]        limited_power;

  always_ff @(posedge clk) begin
    low_part  <= 21'(first_low) + 21'(second_low) + 21'sd32;
    high_part <= 21'(first_high) + 21'(second_high);
  end

  assign sum    = low_part + (high_part <<< 5);
  assign scaled = 15'(sum >>> 6);

  always_comb begin
    if (scaled > 15'sd2047) begin
      limited = 12'h7FF;
    end else if (scaled < -15'sd2048) begin
      limited = 12'h800;
    end else begin
      limited = scaled[11:0];
    end
    if (scaled > 15'sd4095) begin
      limited_power = 12'hFFF;
    end else begin
      limited_power = scaled[11:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  // Cells of zero weight or warm-up leave with zero values
  logic combined_i_clock;
  logic combined_q_clock;
  logic power_clock;

  clock_gate u_combined_i_gate (
    .clk         (clk),
    .enable      (step[2]),
    .test_enable (scan_en),
    .gated_clk   (combined_i_clock)
  );

  clock_gate u_combined_q_gate (
    .clk         (clk),
    .enable      (step[3]),
    .test_enable (scan_en),
    .gated_clk   (combined_q_clock)
  );

  clock_gate u_power_gate (
    .clk         (clk),
    .enable      (step[4]),
    .test_enable (scan_en),
    .gated_clk   (power_clock)
  );

  always_ff @(posedge combined_i_clock) begin
    combined_i <= mask ? 12'd0 : limited;
  end

  always_ff @(posedge combined_q_clock) begin
    combined_q <= mask ? 12'd0 : limited;
  end

  always_ff @(posedge power_clock) begin
    power <= power_mask ? 12'd0 : limited_power;
  end

endmodule
