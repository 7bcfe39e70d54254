// -----------------------------------------------------------------------------
// canceller.sv    Core-layer cancellation and enhanced-layer equalization
// -----------------------------------------------------------------------------

module canceller
  import che_pkg::*;
  import loop_arith_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  cfg_t        front_cfg,

  input  logic        refine_valid,
  input  logic        refine_first,
  input  logic [11:0] refine_w_i,
  input  logic [11:0] refine_w_q,
  input  logic [11:0] refine_q,
  input  logic [11:0] refine_c_i,
  input  logic [11:0] refine_c_q,
  input  logic [11:0] refine_k,
  input  logic        refine_data,
  input  logic        refine_sym_start,
  input  logic        refine_zero,
  input  logic        refine_gen,
  input  logic [9:0]  refine_x_i,
  input  logic [9:0]  refine_x_q,

  output logic        enhanced_valid,
  output logic        enhanced_data,
  output logic        enhanced_sym_start,
  output logic        enhanced_zero,
  output logic        enhanced_gen,
  output logic [13:0] enhanced_i,
  output logic [13:0] enhanced_q,
  output logic [17:0] enhanced_power
);

  // ---------------------------------------------------------------------------
  // Types
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic valid;
    logic data;
    logic sym_start;
    logic zero;
  } carrier_t;

  // ---------------------------------------------------------------------------
  // Refined combine
  // ---------------------------------------------------------------------------

  word_t [1:0] combine_tree_i;
  word_t [1:0] combine_tree_q;
  word_t [1:0] combine_tree_p;

  always_comb begin
    rows_t   rows;
    digits_t digits_i;
    digits_t digits_q;
    digits_i = booth_encode(word_t'(signed'(refine_w_i)), 12);
    digits_q = booth_encode(word_t'(signed'(refine_w_q)), 12);

    rows     = '0;
    rows     = booth_rows(rows, 0, word_t'(signed'(refine_c_i)), 12, digits_i, 6);
    rows     = booth_rows(rows, 7, word_t'(signed'(refine_c_q)), 12, digits_q, 6);
    rows[14] = booth_constant(12, 6) + booth_constant(12, 6) + word_t'(128);
    combine_tree_i = compress(rows, 15);

    rows     = '0;
    rows     = booth_rows(rows, 0, word_t'(signed'(refine_c_i)), 12, digits_q, 6);
    rows     = booth_rows(rows, 7, word_t'(signed'(refine_c_q)), 12, booth_negate(digits_i, 1'b1), 6);
    rows[14] = booth_constant(12, 6) + booth_constant(12, 6) + word_t'(128);
    combine_tree_q = compress(rows, 15);

    rows     = '0;
    rows     = booth_rows(rows, 0, word_t'(refine_k), 13, booth_encode(word_t'(refine_q), 13), 7);
    rows[7]  = booth_constant(13, 7) + word_t'(128);
    combine_tree_p = compress(rows, 8);
  end

  logic [1:0][26:0] combine_a_i;
  logic [1:0][26:0] combine_a_q;
  logic [1:0][26:0] combine_b;
  logic             combine_valid;
  logic             combine_first;

  always_ff @(posedge clk) begin
    combine_a_i[0] <= combine_tree_i[0][26:0];
    combine_a_i[1] <= combine_tree_i[1][26:0];
    combine_a_q[0] <= combine_tree_q[0][26:0];
    combine_a_q[1] <= combine_tree_q[1][26:0];
    combine_b[0]   <= combine_tree_p[0][26:0];
    combine_b[1]   <= combine_tree_p[1][26:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      combine_valid <= 1'b0;
      combine_first <= 1'b0;
    end else begin
      combine_valid <= refine_valid;
      combine_first <= refine_first;
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulate
  // ---------------------------------------------------------------------------

  logic [18:0] sum_i;
  logic [18:0] sum_q;
  logic [17:0] power;
  logic [18:0] next_sum_i;
  logic [18:0] next_sum_q;
  logic [17:0] next_power;
  logic        accumulate_clk;

  always_comb begin
    rows_t rows;
    word_t total;

    rows    = '0;
    rows[0] = word_t'(signed'(combine_a_i[0]));
    rows[1] = word_t'(signed'(combine_a_i[1]));
    rows[2] = combine_first ? '0 : word_t'(signed'(sum_i)) << 8;
    total   = sum_rows(rows, 3);
    next_sum_i = total[26:8];

    rows    = '0;
    rows[0] = word_t'(signed'(combine_a_q[0]));
    rows[1] = word_t'(signed'(combine_a_q[1]));
    rows[2] = combine_first ? '0 : word_t'(signed'(sum_q)) << 8;
    total   = sum_rows(rows, 3);
    next_sum_q = total[26:8];

    rows    = '0;
    rows[0] = word_t'(combine_b[0]);
    rows[1] = word_t'(combine_b[1]);
    rows[2] = combine_first ? '0 : word_t'(power) << 8;
    total   = sum_rows(rows, 3);
    next_power = total[25:8];
  end

  clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (combine_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    sum_i <= next_sum_i;
    sum_q <= next_sum_q;
    power <= next_power;
  end

  // ---------------------------------------------------------------------------
  // Carrier pipeline
  // ---------------------------------------------------------------------------

  // Stage n holds the carrier whose antenna 0 cell was at the input n cycles
  // before. Carriers are at least four cycles apart, so a value that is held
  // for four cycles after it is taken serves one carrier.
  logic [4:1]      first_line;
  carrier_t        carrier_flags;
  carrier_t [13:5] carrier;
  logic [13:1]     gen_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_line    <= '0;
      carrier_flags <= '0;
      carrier       <= '0;
      gen_line      <= '0;
    end else begin
      first_line <= {first_line[3:1], refine_first};
      gen_line   <= {gen_line[12:1], refine_gen};
      if (refine_first) begin
        carrier_flags <= {1'b1, refine_data, refine_sym_start, refine_zero};
      end
      carrier[5]       <= carrier_flags;
      carrier[5].valid <= first_line[4];
      for (int n = 6; n <= 13; n++) begin
        carrier[n] <= carrier[n-1];
      end
    end
  end

  logic [9:0]  decision_i;
  logic [9:0]  decision_q;
  logic [9:0]  decision_late_i;
  logic [9:0]  decision_late_q;
  logic [17:0] power_hold;
  logic [17:0] power_late;

  always_ff @(posedge clk) begin
    if (refine_first) begin
      decision_i <= refine_x_i;
      decision_q <= refine_x_q;
    end
    if (first_line[4]) begin
      decision_late_i <= decision_i;
      decision_late_q <= decision_q;
    end
    if (carrier[5].valid) begin
      power_hold <= power;
    end
    if (carrier[9].valid) begin
      power_late <= power_hold;
    end
  end

  // ---------------------------------------------------------------------------
  // Reciprocal
  // ---------------------------------------------------------------------------

  seed_t       seed;
  seed_t       recip_seed;
  logic [29:0] recip_sum_i;
  logic [29:0] recip_sum_q;
  digits_t     scale_reciprocal;
  logic [13:0] scale_sum_i;
  logic [13:0] scale_sum_q;

  // The power and sums are held a cycle before the seed is formed.
  logic [18:0] hold_sum_i;
  logic [18:0] hold_sum_q;

  always_ff @(posedge clk) begin
    hold_sum_i <= sum_i;
    hold_sum_q <= sum_q;
  end

  assign seed = reciprocal_seed(power_hold);

  always_ff @(posedge clk) begin
    recip_seed  <= seed;
    recip_sum_i <= align_sum(hold_sum_i, seed);
    recip_sum_q <= align_sum(hold_sum_q, seed);
  end

  // The scale stage serves I and Q in turn, so its inputs hold for two cycles.
  logic scale_clk;

  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (carrier[7].valid),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    scale_reciprocal <= reciprocal_refine(recip_seed);
    scale_sum_i      <= round_sum(recip_sum_i, recip_seed.zero);
    scale_sum_q      <= round_sum(recip_sum_q, recip_seed.zero);
  end

  // ---------------------------------------------------------------------------
  // Gain copies
  // ---------------------------------------------------------------------------

  // The cancellation gain is used in stages 6 and 7 and the enhanced-layer
  // gain in stages 11 and 12, so each copy is taken just ahead of its use.
  logic       cancel_loaded;
  logic       cancel_gen;
  logic       cancel_take;
  logic       cancel_clk;
  logic [7:0] cancel_gain;
  logic       enhance_loaded;
  logic       enhance_gen;
  logic       enhance_take;
  logic       enhance_clk;
  logic [7:0] enhance_gain;

  assign cancel_take  = cancel_loaded ? (gen_line[4] != cancel_gen) : first_line[4];
  assign enhance_take = enhance_loaded ? (gen_line[10] != enhance_gen) : carrier[10].valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_loaded  <= 1'b0;
      cancel_gen     <= 1'b0;
      enhance_loaded <= 1'b0;
      enhance_gen    <= 1'b0;
    end else begin
      if (cancel_take) begin
        cancel_loaded <= 1'b1;
        cancel_gen    <= gen_line[4];
      end
      if (enhance_take) begin
        enhance_loaded <= 1'b1;
        enhance_gen    <= gen_line[10];
      end
    end
  end

  clock_gate u_cancel_gate (
    .clk         (clk),
    .enable      (cancel_take),
    .test_enable (scan_en),
    .gated_clk   (cancel_clk)
  );

  clock_gate u_enhance_gate (
    .clk         (clk),
    .enable      (enhance_take),
    .test_enable (scan_en),
    .gated_clk   (enhance_clk)
  );

  always_ff @(posedge cancel_clk) begin
    cancel_gain <= front_cfg.cancel_gain;
  end

  always_ff @(posedge enhance_clk) begin
    enhance_gain <= front_cfg.el_gain;
  end

  // ---------------------------------------------------------------------------
  // Regenerated core cell
  // ---------------------------------------------------------------------------

  // One multiplier serves I in stage 6 and Q in stage 7, from a register
  // that holds the part in turn.
  logic [9:0]  decision;
  logic [10:0] regenerated_i;
  logic [10:0] regenerated_q;
  logic [10:0] regenerated;

  always_ff @(posedge clk) begin
    decision <= carrier[6].valid ? decision_late_q : decision_late_i;
  end

  always_comb begin
    rows_t rows;
    word_t total;
    rows        = '0;
    rows        = booth_rows(rows, 0, word_t'(signed'(decision)), 10, booth_encode(word_t'(cancel_gain), 9), 5);
    rows[5]     = booth_constant(10, 5) + word_t'(64);
    total       = sum_rows(rows, 6);
    regenerated = total[17:7];
  end

  always_ff @(posedge clk) begin
    if (carrier[6].valid) begin
      regenerated_i <= regenerated;
    end
    if (carrier[7].valid) begin
      regenerated_q <= regenerated;
    end
  end

  // ---------------------------------------------------------------------------
  // Scale, cancel and enhanced-layer gain
  // ---------------------------------------------------------------------------

  // One scale multiplier serves I in stage 8 and Q in stage 9, and its sum
  // is formed in the following cycle.
  logic [1:0][26:0] scale_tree;
  logic [10:0]      refined;
  logic [11:0]      residual;

  always_ff @(posedge clk) begin
    rows_t       rows;
    word_t [1:0] reduced;
    word_t       total;
    logic [13:0] normalized;

    normalized = carrier[9].valid ? scale_sum_q : scale_sum_i;
    rows       = '0;
    rows       = booth_rows(rows, 0, word_t'(signed'(normalized)), 14, scale_reciprocal, 7);
    rows[7]    = booth_constant(14, 7) + (word_t'(1) << 13);
    reduced    = compress(rows, 8);
    scale_tree[0] <= reduced[0][26:0];
    scale_tree[1] <= reduced[1][26:0];

    total    = prefix_add(word_t'(scale_tree[0]), word_t'(scale_tree[1]), 1'b0);
    refined <= saturate11(total[26:14]);

    residual <= 12'(signed'(refined)) - 12'(signed'(carrier[11].valid ? regenerated_q : regenerated_i));
  end

  logic [13:0] enhanced_value;

  always_comb begin
    rows_t rows;
    word_t total;
    rows    = '0;
    rows    = booth_rows(rows, 0, word_t'(signed'(residual)), 12, booth_encode(word_t'(enhance_gain), 9), 5);
    rows[5] = booth_constant(12, 5) + word_t'(32);
    total   = sum_rows(rows, 6);
    enhanced_value = total[19:6];
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (carrier[11].valid) begin
      enhanced_i <= enhanced_value;
    end
    if (carrier[12].valid) begin
      enhanced_q <= enhanced_value;
    end
    enhanced_power <= power_late;
  end

  assign enhanced_valid     = carrier[13].valid;
  assign enhanced_data      = carrier[13].data;
  assign enhanced_sym_start = carrier[13].sym_start;
  assign enhanced_zero      = carrier[13].zero;
  assign enhanced_gen       = gen_line[13];

endmodule
