// -----------------------------------------------------------------------------
// pilot_tracker.sv    Reference sign, boost removal and pilot estimates
// -----------------------------------------------------------------------------

module pilot_tracker (
  input  logic             clk,
  input  logic             rst_core_n,
  input  logic             scan_en,

  input  logic             cell_valid,
  input  logic             cell_start,
  input  logic [1:0]       cell_antenna,
  input  logic             cell_standin,
  input  logic             cell_pilot,
  input  logic [1:0]       cell_shift,
  input  logic [9:0]       cell_column,
  input  logic             cell_warm,
  input  logic [9:0]       cell_i,
  input  logic [9:0]       cell_q,
  input  logic [7:0]       cell_boost,

  output logic [3:0]       pilot_valid,
  output logic [9:0]       pilot_column,
  output logic             pilot_warm,
  output logic [3:0][9:0]  pilot_e_i,
  output logic [3:0][9:0]  pilot_e_q,
  output logic [3:0][1:0]  pilot_shift
);

  // ---------------------------------------------------------------------------
  // Reference sign
  // ---------------------------------------------------------------------------

  // A/322 sequence, generator X^13 + X^4 + X^3 + X + 1, one bit per carrier
  localparam logic [12:0] SIGN_SEED = 13'h001B;

  logic [12:0] sign_state;
  logic [12:0] sign_now;
  logic        sign_feedback;

  assign sign_now      = cell_start ? SIGN_SEED : sign_state;
  assign sign_feedback = sign_now[0] ^ sign_now[1] ^ sign_now[3] ^ sign_now[4];

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sign_state <= SIGN_SEED;
    end else if (cell_valid) begin
      if (cell_antenna == 2'd3) begin
        sign_state <= {sign_feedback, sign_now[12:1]};
      end else begin
        sign_state <= sign_now;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Boost products
  // ---------------------------------------------------------------------------

  logic signed [17:0] product_i;
  logic signed [17:0] product_q;
  logic               t1_valid;
  logic [1:0]         t1_antenna;
  logic               t1_pilot;
  logic               t1_complete;
  logic [1:0]         t1_shift;
  logic [9:0]         t1_column;
  logic               t1_warm;
  logic               t1_negate;
  logic signed [17:0] t1_product_i;
  logic signed [17:0] t1_product_q;

  assign product_i = $signed(cell_i) * $signed({1'b0, cell_boost});
  assign product_q = $signed(cell_q) * $signed({1'b0, cell_boost});

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      t1_valid    <= 1'b0;
      t1_antenna  <= 2'd0;
      t1_pilot    <= 1'b0;
      t1_complete <= 1'b0;
      t1_shift    <= 2'd0;
      t1_column   <= 10'd0;
      t1_warm     <= 1'b0;
      t1_negate   <= 1'b0;
    end else begin
      t1_valid    <= cell_valid;
      t1_antenna  <= cell_antenna;
      t1_pilot    <= cell_valid & cell_pilot;
      t1_complete <= cell_valid & (cell_antenna == 2'd3) & ~cell_standin;
      t1_shift    <= cell_shift;
      t1_column   <= cell_column;
      t1_warm     <= cell_warm;
      t1_negate   <= sign_now[0];
    end
  end

  always_ff @(posedge clk) begin
    t1_product_i <= product_i;
    t1_product_q <= product_q;
  end

  // ---------------------------------------------------------------------------
  // Estimate
  // ---------------------------------------------------------------------------

  logic signed [18:0] signed_i;
  logic signed [18:0] signed_q;
  logic signed [11:0] rounded_i;
  logic signed [11:0] rounded_q;
  logic [9:0]         estimate_i;
  logic [9:0]         estimate_q;

  assign signed_i  = t1_negate ? -{t1_product_i[17], t1_product_i} : {t1_product_i[17], t1_product_i};
  assign signed_q  = t1_negate ? -{t1_product_q[17], t1_product_q} : {t1_product_q[17], t1_product_q};
  assign rounded_i = 12'((signed_i + 19'sd64) >>> 7);
  assign rounded_q = 12'((signed_q + 19'sd64) >>> 7);

  always_comb begin
    if (rounded_i > 12'sd511) begin
      estimate_i = 10'h1FF;
    end else if (rounded_i < -12'sd512) begin
      estimate_i = 10'h200;
    end else begin
      estimate_i = rounded_i[9:0];
    end
    if (rounded_q > 12'sd511) begin
      estimate_q = 10'h1FF;
    end else if (rounded_q < -12'sd512) begin
      estimate_q = 10'h200;
    end else begin
      estimate_q = rounded_q[9:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Hold until the carrier is complete
  // ---------------------------------------------------------------------------

  // A pilot is released only with the carrier's antenna 3 cell, because a
  // carrier cut by an input error must leave the grid untouched.
  logic [2:0] held_pilot;
  logic       release_now;

  assign release_now = t1_valid & t1_complete;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      held_pilot   <= 3'd0;
      pilot_valid  <= 4'd0;
      pilot_column <= 10'd0;
      pilot_warm   <= 1'b0;
    end else begin
      for (int antenna = 0; antenna < 3; antenna++) begin
        if (t1_valid && t1_antenna == 2'(antenna)) begin
          held_pilot[antenna] <= t1_pilot;
        end
      end
      pilot_valid <= release_now ? {t1_pilot, held_pilot} : 4'd0;
      if (release_now) begin
        pilot_column <= t1_column;
        pilot_warm   <= t1_warm;
      end
    end
  end

  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_estimate
    logic       estimate_clock;
    logic [9:0] held_i;
    logic [9:0] held_q;
    logic [1:0] held_shift;

    clock_gate u_estimate_gate (
      .clk         (clk),
      .enable      (t1_pilot && t1_antenna == 2'(antenna)),
      .test_enable (scan_en),
      .gated_clk   (estimate_clock)
    );

    always_ff @(posedge estimate_clock) begin
      held_i     <= estimate_i;
      held_q     <= estimate_q;
      held_shift <= t1_shift;
    end
  end

  assign pilot_e_i   = {g_estimate[3].held_i, g_estimate[2].held_i, g_estimate[1].held_i, g_estimate[0].held_i};
  assign pilot_e_q   = {g_estimate[3].held_q, g_estimate[2].held_q, g_estimate[1].held_q, g_estimate[0].held_q};
  assign pilot_shift = {g_estimate[3].held_shift, g_estimate[2].held_shift, g_estimate[1].held_shift, g_estimate[0].held_shift};

endmodule
