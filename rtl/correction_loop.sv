// -----------------------------------------------------------------------------
// correction_loop.sv    Per-antenna decision-directed channel correction
// -----------------------------------------------------------------------------

module correction_loop
  import che_pkg::*;
  import loop_arith_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  cfg_t             front_cfg,

  input  logic [3:0]       tile_valid,
  input  logic [3:0]       tile_sym_start,
  input  logic [3:0]       tile_data,
  input  logic [3:0]       tile_warm,
  input  logic [3:0]       tile_zero,
  input  logic [3:0]       tile_gen,
  input  logic [3:0][11:0] tile_w_i,
  input  logic [3:0][11:0] tile_w_q,
  input  logic [3:0][11:0] tile_q,

  output logic             core_valid,
  output logic             core_data,
  output logic             core_sym_start,
  output logic             core_zero,
  output logic             core_gen,
  output logic [12:0]      core_z_i,
  output logic [12:0]      core_z_q,
  output logic [17:0]      core_power,

  output logic             refine_valid,
  output logic             refine_first,
  output logic [11:0]      refine_w_i,
  output logic [11:0]      refine_w_q,
  output logic [11:0]      refine_q,
  output logic [11:0]      refine_c_i,
  output logic [11:0]      refine_c_q,
  output logic [11:0]      refine_k,
  output logic             refine_data,
  output logic             refine_sym_start,
  output logic             refine_zero,
  output logic             refine_gen,
  output logic [9:0]       refine_x_i,
  output logic [9:0]       refine_x_q
);

  // ---------------------------------------------------------------------------
  // Types and constants
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic valid;
    logic data;
    logic sym_start;
    logic warm;
    logic zero;
  } carrier_t;

  localparam int LANE_DEPTH = 13;

  localparam logic [11:0] UNITY = 12'd1024;

  // Both products of a distance row set share one shape, so one constant
  // covers the sign corrections of either.
  localparam word_t DISTANCE_CONSTANT = booth_constant(11, 5);

  // ---------------------------------------------------------------------------
  // Limits
  // ---------------------------------------------------------------------------

  function automatic logic [11:0] saturate12(input logic [21:0] value);
    if (value[21] && !(&value[20:11])) begin
      return 12'h800;
    end
    if (!value[21] && (|value[20:11])) begin
      return 12'h7ff;
    end
    return value[11:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Correction registers
  // ---------------------------------------------------------------------------

  logic [3:0][11:0] correction_i;
  logic [3:0][11:0] correction_q;
  logic [3:0][11:0] correction_k;
  logic [3:0]       square_slot;
  logic [11:0]      square_k;

  // ---------------------------------------------------------------------------
  // Tile capture
  // ---------------------------------------------------------------------------

  logic [3:0]       capture_valid;
  logic [3:0]       capture_clk;
  logic [3:0][11:0] capture_w_i;
  logic [3:0][11:0] capture_w_q;
  logic [3:0][11:0] capture_q;
  carrier_t         capture_flags;
  logic             capture_gen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= '0;
      capture_gen   <= 1'b0;
    end else begin
      capture_valid <= tile_valid;
      capture_gen   <= tile_gen[0];
    end
  end

  for (genvar t = 0; t < 4; t++) begin : g_capture
    clock_gate u_gate (
      .clk         (clk),
      .enable      (tile_valid[t]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk[t])
    );

    logic [11:0] w_i;
    logic [11:0] w_q;
    logic [11:0] q;

    always_ff @(posedge capture_clk[t]) begin
      w_i <= tile_w_i[t];
      w_q <= tile_w_q[t];
      q   <= tile_q[t];
    end

    assign capture_w_i[t] = w_i;
    assign capture_w_q[t] = w_q;
    assign capture_q[t]   = q;
  end

  // Carrier flags come from the antenna 0 cell
  always_ff @(posedge capture_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      capture_flags <= '0;
    end else begin
      capture_flags.valid     <= 1'b1;
      capture_flags.data      <= tile_data[0];
      capture_flags.sym_start <= tile_sym_start[0];
      capture_flags.warm      <= tile_warm[0];
      capture_flags.zero      <= tile_zero[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Antenna merge
  // ---------------------------------------------------------------------------

  logic [11:0] merge_w_i;
  logic [11:0] merge_w_q;
  logic [11:0] merge_q;
  logic [11:0] merge_c_i;
  logic [11:0] merge_c_q;

  always_comb begin
    merge_w_i = '0;
    merge_w_q = '0;
    merge_q   = '0;
    merge_c_i = '0;
    merge_c_q = '0;
    for (int t = 0; t < 4; t++) begin
      merge_w_i = merge_w_i | ({12{capture_valid[t]}} & capture_w_i[t]);
      merge_w_q = merge_w_q | ({12{capture_valid[t]}} & capture_w_q[t]);
      merge_q   = merge_q   | ({12{capture_valid[t]}} & capture_q[t]);
      merge_c_i = merge_c_i | ({12{capture_valid[t]}} & correction_i[t]);
      merge_c_q = merge_c_q | ({12{capture_valid[t]}} & correction_q[t]);
    end
  end

  // ---------------------------------------------------------------------------
  // L1 combine
  // ---------------------------------------------------------------------------

  // The tree stops at three rows, and L2 takes the last level.
  digits_t     combine_w_i_digits;
  digits_t     combine_w_q_digits;
  rows_t       combine_tree_i;
  rows_t       combine_tree_q;

  always_comb begin
    rows_t rows;
    combine_w_i_digits = booth_encode(word_t'(signed'(merge_w_i)), 12);
    combine_w_q_digits = booth_encode(word_t'(signed'(merge_w_q)), 12);

    rows     = '0;
    rows     = booth_rows(rows, 0, word_t'(signed'(merge_c_i)), 12, combine_w_i_digits, 6);
    rows     = booth_rows(rows, 7, word_t'(signed'(merge_c_q)), 12, combine_w_q_digits, 6);
    rows[14] = booth_constant(12, 6) + booth_constant(12, 6) + word_t'(128);
    combine_tree_i = reduce(rows, 15, 3);

    rows     = '0;
    rows     = booth_rows(rows, 0, word_t'(signed'(merge_c_i)), 12, combine_w_q_digits, 6);
    rows     = booth_rows(rows, 7, word_t'(signed'(merge_c_q)), 12, booth_negate(combine_w_i_digits, 1'b1), 6);
    rows[14] = booth_constant(12, 6) + booth_constant(12, 6) + word_t'(128);
    combine_tree_q = reduce(rows, 15, 3);
  end

  logic [2:0][26:0] combine_a_i;
  logic [2:0][26:0] combine_a_q;
  digits_t          combine_q_digits;
  logic [11:0]      combine_c_i;
  logic [11:0]      combine_c_q;
  logic [3:0]       combine_antenna;
  logic             combine_first;
  logic [11:0]      combine_k;

  // K of the antenna in L1 is picked a cycle ahead of its product. A power
  // written at the end of this cycle is taken from the squarer, so the pick
  // equals the register as the product sees it.
  logic [11:0] merge_k;

  always_comb begin
    merge_k = '0;
    for (int t = 0; t < 4; t++) begin
      merge_k = merge_k | ({12{capture_valid[t]}} & correction_k[t]);
    end
    if (|(capture_valid & square_slot)) begin
      merge_k = square_k;
    end
  end

  always_ff @(posedge clk) begin
    combine_k        <= merge_k;
    combine_a_i[0]   <= combine_tree_i[0][26:0];
    combine_a_i[1]   <= combine_tree_i[1][26:0];
    combine_a_i[2]   <= combine_tree_i[2][26:0];
    combine_a_q[0]   <= combine_tree_q[0][26:0];
    combine_a_q[1]   <= combine_tree_q[1][26:0];
    combine_a_q[2]   <= combine_tree_q[2][26:0];
    combine_q_digits <= booth_encode(word_t'(merge_q), 13);
    combine_c_i      <= merge_c_i;
    combine_c_q      <= merge_c_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      combine_antenna <= '0;
      combine_first   <= 1'b0;
    end else begin
      combine_antenna <= capture_valid;
      combine_first   <= capture_valid[0];
    end
  end

  // ---------------------------------------------------------------------------
  // L2 accumulate
  // ---------------------------------------------------------------------------

  // Lane stage j holds the antenna cell that was in L1 j cycles before.
  logic [LANE_DEPTH:1][11:0] lane_w_i;
  logic [LANE_DEPTH:1][11:0] lane_w_q;
  logic [LANE_DEPTH:1][11:0] lane_q;

  logic [18:0] sum_i;
  logic [18:0] sum_q;
  logic [17:0] power;
  logic [18:0] next_sum_i;
  logic [18:0] next_sum_q;
  logic [17:0] next_power;
  word_t [1:0] rc_tree_i;
  word_t [1:0] rc_tree_q;

  always_comb begin
    rows_t   rows;
    word_t   total;
    digits_t rc_digits;

    rows    = '0;
    rows[0] = word_t'(combine_a_i[0]);
    rows[1] = word_t'(combine_a_i[1]);
    rows[2] = word_t'(combine_a_i[2]);
    rows[3] = combine_first ? '0 : word_t'(sum_i) << 8;
    total   = sum_rows(rows, 4);
    next_sum_i = total[26:8];

    rows    = '0;
    rows[0] = word_t'(combine_a_q[0]);
    rows[1] = word_t'(combine_a_q[1]);
    rows[2] = word_t'(combine_a_q[2]);
    rows[3] = combine_first ? '0 : word_t'(sum_q) << 8;
    total   = sum_rows(rows, 4);
    next_sum_q = total[26:8];

    // The top digit of an unsigned operand is never negative, so its
    // negate row is reused.
    rows    = '0;
    rows    = booth_rows(rows, 0, word_t'(combine_k), 13, combine_q_digits, 7);
    rows[7] = booth_constant(13, 7) + word_t'(128);
    rows[8] = combine_first ? '0 : word_t'(power) << 8;
    total   = sum_rows(rows, 9);
    next_power = total[25:8];

    // Negated scaled corrections, rounded to the same values as rsh. Q is
    // encoded again here so that the digit registers of the power product
    // drive that product alone.
    rc_digits = booth_negate(booth_encode(word_t'(lane_q[1]), 13), 1'b1);
    rows    = '0;
    rows    = booth_rows(rows, 0, word_t'(signed'(combine_c_i)), 12, rc_digits, 7);
    rows[8] = booth_constant(12, 7) + word_t'(511);
    rc_tree_i = compress(rows, 9);

    rows    = '0;
    rows    = booth_rows(rows, 0, word_t'(signed'(combine_c_q)), 12, rc_digits, 7);
    rows[8] = booth_constant(12, 7) + word_t'(511);
    rc_tree_q = compress(rows, 9);
  end

  logic accumulate_clk;

  clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (|combine_antenna),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    sum_i <= next_sum_i;
    sum_q <= next_sum_q;
    power <= next_power;
  end

  // ---------------------------------------------------------------------------
  // Antenna lane delay
  // ---------------------------------------------------------------------------

  logic [1:0][23:0]          rc_sum_i;
  logic [1:0][23:0]          rc_sum_q;
  logic [9:3][13:0]          lane_rc_i;
  logic [9:3][13:0]          lane_rc_q;

  // Rc is not needed before cycle 9 + a, so its sum gets a cycle of its own.
  always_ff @(posedge clk) begin
    word_t total;
    rc_sum_i[0]  <= rc_tree_i[0][23:0];
    rc_sum_i[1]  <= rc_tree_i[1][23:0];
    rc_sum_q[0]  <= rc_tree_q[0][23:0];
    rc_sum_q[1]  <= rc_tree_q[1][23:0];
    total         = prefix_add(word_t'(rc_sum_i[0]), word_t'(rc_sum_i[1]), 1'b0);
    lane_rc_i[3] <= total[23:10];
    total         = prefix_add(word_t'(rc_sum_q[0]), word_t'(rc_sum_q[1]), 1'b0);
    lane_rc_q[3] <= total[23:10];
    lane_w_i[1]  <= merge_w_i;
    lane_w_q[1]  <= merge_w_q;
    lane_q[1]    <= merge_q;
    for (int j = 2; j <= LANE_DEPTH; j++) begin
      lane_w_i[j] <= lane_w_i[j-1];
      lane_w_q[j] <= lane_w_q[j-1];
      lane_q[j]   <= lane_q[j-1];
    end
    for (int j = 4; j <= 9; j++) begin
      lane_rc_i[j] <= lane_rc_i[j-1];
      lane_rc_q[j] <= lane_rc_q[j-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Carrier pipeline
  // ---------------------------------------------------------------------------

  // Stage n holds the carrier whose antenna 0 cell was in L1 n cycles before.
  // A carrier is complete when its antenna 3 cell arrives, because an
  // incomplete carrier never holds one.
  carrier_t [9:4] carrier;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier <= '0;
    end else begin
      carrier[4]       <= capture_flags;
      carrier[4].valid <= capture_valid[3];
      for (int n = 5; n <= 9; n++) begin
        carrier[n] <= carrier[n-1];
      end
    end
  end

  // The generation is compared on every word, valid or not, so that two
  // configuration copies made while no symbol is in progress are both seen.
  logic [13:1] gen_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gen_line <= '0;
    end else begin
      gen_line <= {gen_line[12:1], capture_gen};
    end
  end

  logic [17:0] carrier_power [6:8];

  always_ff @(posedge clk) begin
    carrier_power[6] <= power;
    for (int n = 7; n <= 8; n++) begin
      carrier_power[n] <= carrier_power[n-1];
    end
  end

  // ---------------------------------------------------------------------------
  // L3 reciprocal
  // ---------------------------------------------------------------------------

  // The sums are aligned in cycle 5 and rounded in cycle 6.
  seed_t       seed;
  seed_t       recip_seed;
  logic [29:0] recip_sum_i;
  logic [29:0] recip_sum_q;
  digits_t     scale_reciprocal;
  logic [13:0] scale_sum_i;
  logic [13:0] scale_sum_q;

  assign seed = reciprocal_seed(power);

  always_ff @(posedge clk) begin
    recip_seed       <= seed;
    recip_sum_i      <= align_sum(sum_i, seed);
    recip_sum_q      <= align_sum(sum_q, seed);
    scale_reciprocal <= reciprocal_refine(recip_seed);
    scale_sum_i      <= round_sum(recip_sum_i, recip_seed.zero);
    scale_sum_q      <= round_sum(recip_sum_q, recip_seed.zero);
  end

  // ---------------------------------------------------------------------------
  // L4 scale
  // ---------------------------------------------------------------------------

  // z leaves L4 rounded but not yet limited to 11 bits. The slicer and the
  // core-layer output apply the limit, which keeps it out of this stage.
  logic [12:0] slice_z_i;
  logic [12:0] slice_z_q;

  always_ff @(posedge clk) begin
    slice_z_i <= scale(scale_sum_i, scale_reciprocal);
    slice_z_q <= scale(scale_sum_q, scale_reciprocal);
  end

  assign core_valid     = carrier[8].valid;
  assign core_data      = carrier[8].data;
  assign core_sym_start = carrier[8].sym_start;
  assign core_zero      = carrier[8].zero | carrier[8].warm;
  assign core_gen       = gen_line[8];
  assign core_z_i       = slice_z_i;
  assign core_z_q       = slice_z_q;
  assign core_power     = carrier_power[8];

  // ---------------------------------------------------------------------------
  // Constellation copy
  // ---------------------------------------------------------------------------

  // QPSK is sliced as four equal points at the QPSK level, which gives the
  // same decision, point and power as the sign rule.
  logic             points_loaded;
  logic             points_gen;
  logic             points_take;
  logic [8:6]       points_refresh;
  logic             points_clk;
  logic [3:0][7:0]  point_u;
  logic [3:0][7:0]  point_v;

  assign points_take = points_loaded ? (gen_line[5] != points_gen) : carrier[5].valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      points_loaded  <= 1'b0;
      points_gen     <= 1'b0;
      points_refresh <= '0;
    end else begin
      points_refresh <= {points_refresh[7:6], points_take};
      if (points_take) begin
        points_loaded <= 1'b1;
        points_gen    <= gen_line[5];
      end
    end
  end

  clock_gate u_points_gate (
    .clk         (clk),
    .enable      (points_take),
    .test_enable (scan_en),
    .gated_clk   (points_clk)
  );

  always_ff @(posedge points_clk) begin
    point_u <= front_cfg.constellation ? front_cfg.nuc_u : {4{front_cfg.qpsk_level}};
    point_v <= front_cfg.constellation ? front_cfg.nuc_v : {4{front_cfg.qpsk_level}};
  end

  // ---------------------------------------------------------------------------
  // L5 slice
  // ---------------------------------------------------------------------------

  // The distance to point m, less the common |z|^2 and divided by 4, is
  // u^2 + v^2 - u|zI| - v|zQ|. The first term comes from an offset register
  // that the same trees fill when the points are loaded: they form
  // u^2 + v^2 in cycle 6 of that carrier, which no other carrier can occupy,
  // and the sum is resolved in cycle 7.
  logic [10:0]      limit_z_i;
  logic [10:0]      limit_z_q;
  logic [3:0][21:0] point_offset;
  logic [3:0][10:0] point_power;
  logic [1:0]       sign_hold;

  assign limit_z_i = saturate11(slice_z_i);
  assign limit_z_q = saturate11(slice_z_q);

  logic offset_clk;
  logic square_clk;

  clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (points_refresh[7]),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  clock_gate u_square_gate (
    .clk         (clk),
    .enable      (points_refresh[8]),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  for (genvar m = 0; m < 4; m++) begin : g_point
    word_t [1:0] tree;
    logic [21:0] distance_sum;
    logic [21:0] distance_carry;
    logic [21:0] offset;
    logic [10:0] square;

    always_comb begin
      rows_t   rows;
      word_t   multiplicand_i;
      word_t   multiplicand_q;
      digits_t digits_u;
      digits_t digits_v;
      digits_u = booth_encode(word_t'(point_u[m]), 9);
      digits_v = booth_encode(word_t'(point_v[m]), 9);
      if (points_refresh[6]) begin
        multiplicand_i = word_t'(point_u[m]);
        multiplicand_q = word_t'(point_v[m]);
      end else begin
        multiplicand_i = word_t'(signed'(limit_z_i));
        multiplicand_q = word_t'(signed'(limit_z_q));
        digits_u       = booth_negate(digits_u, !limit_z_i[10]);
        digits_v       = booth_negate(digits_v, !limit_z_q[10]);
      end
      rows     = '0;
      rows     = booth_rows(rows, 0, multiplicand_i, 11, digits_u, 5);
      rows     = booth_rows(rows, 6, multiplicand_q, 11, digits_v, 5);
      rows[12] = points_refresh[6] ? DISTANCE_CONSTANT << 2 : word_t'(offset);
      tree     = compress(rows, 13);
    end

    always_ff @(posedge clk) begin
      distance_sum   <= tree[0][21:0];
      distance_carry <= tree[1][21:0];
    end

    always_ff @(posedge offset_clk) begin
      word_t total;
      total   = prefix_add(word_t'(distance_sum), word_t'(distance_carry), 1'b0);
      offset <= total[21:0];
    end

    // abs(X)^2 is four times u^2 + v^2
    always_ff @(posedge square_clk) begin
      word_t total;
      total   = prefix_add(word_t'(offset), -(DISTANCE_CONSTANT << 1) + word_t'(32), 1'b0);
      square <= total[16:6];
    end

    assign point_offset[m] = offset;
    assign point_power[m]  = square;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sign_hold <= '0;
    end else if (carrier[8].valid) begin
      sign_hold <= {slice_z_q[12], slice_z_i[12]};
    end
  end

  // Each comparison takes the sign of a difference of two carry-save
  // distances.
  logic [3:0][3:0] below;

  for (genvar i = 0; i < 4; i++) begin : g_compare
    for (genvar j = i + 1; j < 4; j++) begin : g_against
      always_comb begin
        rows_t       rows;
        word_t [1:0] reduced;
        word_t       difference;
        rows        = '0;
        rows[0]     = word_t'(g_point[j].distance_sum);
        rows[1]     = word_t'(g_point[j].distance_carry);
        rows[2]     = ~word_t'(g_point[i].distance_sum);
        rows[3]     = ~word_t'(g_point[i].distance_carry);
        reduced     = compress(rows, 4);
        difference  = prefix_add(reduced[0], reduced[1] | word_t'(1), 1'b1);
        below[i][j] = difference[21];
      end
    end
  end

  // Lowest point on a tie
  logic [3:0]  slice_point;
  logic [8:0]  slice_u;
  logic [8:0]  slice_v;
  logic [10:0] slice_power;

  always_comb begin
    slice_point[0] = !below[0][1] && !below[0][2] && !below[0][3];
    slice_point[1] = below[0][1] && !below[1][2] && !below[1][3];
    slice_point[2] = below[0][2] && below[1][2] && !below[2][3];
    slice_point[3] = below[0][3] && below[1][3] && below[2][3];

    slice_u     = '0;
    slice_v     = '0;
    slice_power = '0;
    for (int m = 0; m < 4; m++) begin
      slice_u     = slice_u     | ({9{slice_point[m]}}  & {point_u[m], 1'b0});
      slice_v     = slice_v     | ({9{slice_point[m]}}  & {point_v[m], 1'b0});
      slice_power = slice_power | ({11{slice_point[m]}} & point_power[m]);
    end
  end

  // ---------------------------------------------------------------------------
  // Decision hold
  // ---------------------------------------------------------------------------

  // The decision stays in place for the four update slots of its carrier.
  logic        hold_clk;
  carrier_t    hold_flags;
  logic [8:0]  hold_u;
  logic [8:0]  hold_v;
  logic [10:0] hold_power;
  logic [1:0]  hold_sign;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (carrier[9].valid),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_flags <= '0;
    end else begin
      hold_flags <= carrier[9];
    end
  end

  always_ff @(posedge hold_clk) begin
    hold_u     <= slice_u;
    hold_v     <= slice_v;
    hold_power <= slice_power;
    hold_sign  <= sign_hold;
  end

  // ---------------------------------------------------------------------------
  // Step copy
  // ---------------------------------------------------------------------------

  logic       step_loaded;
  logic       step_gen;
  logic [3:0] step_mu;
  logic [3:0] step_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_loaded <= 1'b0;
      step_gen    <= 1'b0;
      step_mu     <= '0;
    end else if (step_loaded ? (gen_line[8] != step_gen) : carrier[8].valid) begin
      step_loaded <= 1'b1;
      step_gen    <= gen_line[8];
      step_mu     <= front_cfg.mu;
    end
  end

  assign step_shift = (step_mu >= 4'd8) ? 4'd0 : 4'd8 - step_mu;

  // ---------------------------------------------------------------------------
  // L6 update
  // ---------------------------------------------------------------------------

  // The step is applied to W and Rc ahead of the products, so that the last
  // slot holds only the sum, the limit and the write.
  logic [3:0][20:0] update_w;
  logic [21:0]      update_rc_i;
  logic [21:0]      update_rc_q;

  always_ff @(posedge clk) begin
    logic [12:0] w_i;
    logic [12:0] w_q;
    logic [12:0] negative_w_i;
    logic [12:0] negative_w_q;
    w_i          = 13'(signed'(lane_w_i[9]));
    w_q          = 13'(signed'(lane_w_q[9]));
    negative_w_i = -w_i;
    negative_w_q = -w_q;
    update_w[0] <= 21'(signed'(sign_hold[0] ? negative_w_i : w_i)) << step_shift;
    update_w[1] <= 21'(signed'(sign_hold[1] ? negative_w_q : w_q)) << step_shift;
    update_w[2] <= 21'(signed'(sign_hold[0] ? negative_w_q : w_q)) << step_shift;
    update_w[3] <= 21'(signed'(sign_hold[1] ? w_i : negative_w_i)) << step_shift;
    update_rc_i <= 22'(signed'(lane_rc_i[9])) << step_shift;
    update_rc_q <= 22'(signed'(lane_rc_q[9])) << step_shift;
  end

  logic [3:0] update_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_slot <= '0;
    end else if (carrier[9].valid) begin
      update_slot <= 4'b0001;
    end else begin
      update_slot <= {update_slot[2:0], 1'b0};
    end
  end

  // The correction as the previous carrier left it is final from cycle 8 + a,
  // so it joins the error tree here, already aligned for the rounding of the
  // update.
  word_t [1:0] update_tree_i;
  word_t [1:0] update_tree_q;

  always_comb begin
    rows_t       rows;
    digits_t     digits_u;
    digits_t     digits_v;
    digits_t     digits_power;
    word_t       constant;
    logic [11:0] last_i;
    logic [11:0] last_q;
    last_i = '0;
    last_q = '0;
    for (int t = 0; t < 4; t++) begin
      last_i = last_i | ({12{update_slot[t]}} & correction_i[t]);
      last_q = last_q | ({12{update_slot[t]}} & correction_q[t]);
    end
    digits_u     = booth_encode(word_t'(hold_u), 10);
    digits_v     = booth_encode(word_t'(hold_v), 10);
    digits_power = booth_encode(word_t'(hold_power), 12);
    constant     = booth_constant(21, 5) + booth_constant(21, 5) + booth_constant(22, 6) + (word_t'(1) << 13);

    rows     = '0;
    rows     = booth_rows(rows, 0, word_t'(signed'(update_w[0])), 21, digits_u, 5);
    rows     = booth_rows(rows, 5, word_t'(signed'(update_w[1])), 21, digits_v, 5);
    rows     = booth_rows(rows, 10, word_t'(signed'(update_rc_i)), 22, digits_power, 6);
    rows[16] = constant;
    rows[17] = word_t'(signed'(last_i)) << 14;
    update_tree_i = compress(rows, 18);

    rows     = '0;
    rows     = booth_rows(rows, 0, word_t'(signed'(update_w[2])), 21, digits_u, 5);
    rows     = booth_rows(rows, 5, word_t'(signed'(update_w[3])), 21, digits_v, 5);
    rows     = booth_rows(rows, 10, word_t'(signed'(update_rc_q)), 22, digits_power, 6);
    rows[16] = constant;
    rows[17] = word_t'(signed'(last_q)) << 14;
    update_tree_q = compress(rows, 18);
  end

  logic [1:0][35:0] commit_e_i;
  logic [1:0][35:0] commit_e_q;
  logic [3:0]       commit_slot;
  logic             commit_reset;

  always_ff @(posedge clk) begin
    commit_e_i[0] <= update_tree_i[0][35:0];
    commit_e_i[1] <= update_tree_i[1][35:0];
    commit_e_q[0] <= update_tree_q[0][35:0];
    commit_e_q[1] <= update_tree_q[1][35:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_slot  <= '0;
      commit_reset <= 1'b0;
    end else begin
      commit_slot  <= update_slot & {4{hold_flags.warm || (hold_flags.data && !hold_flags.zero)}};
      commit_reset <= hold_flags.warm;
    end
  end

  logic [11:0] commit_c_i;
  logic [11:0] commit_c_q;

  always_comb begin
    word_t total;
    total      = prefix_add(word_t'(commit_e_i[0]), word_t'(commit_e_i[1]), 1'b0);
    commit_c_i = commit_reset ? UNITY : saturate12(total[35:14]);
    total      = prefix_add(word_t'(commit_e_q[0]), word_t'(commit_e_q[1]), 1'b0);
    commit_c_q = commit_reset ? '0 : saturate12(total[35:14]);
  end

  // New corrections land at the end of slot 11 + a, and their power one
  // cycle later. L1 reads the power one cycle after the correction as well,
  // so both are seen by exactly the same carriers.
  logic [3:0]  correction_clk;
  logic [3:0]  power_clk;
  logic [11:0] square_c_i;
  logic [11:0] square_c_q;

  for (genvar t = 0; t < 4; t++) begin : g_correction
    clock_gate u_correction_gate (
      .clk         (clk),
      .enable      (commit_slot[t]),
      .test_enable (scan_en),
      .gated_clk   (correction_clk[t])
    );

    clock_gate u_power_gate (
      .clk         (clk),
      .enable      (square_slot[t]),
      .test_enable (scan_en),
      .gated_clk   (power_clk[t])
    );

    logic [11:0] c_i;
    logic [11:0] c_q;
    logic [11:0] k;

    always_ff @(posedge correction_clk[t] or negedge rst_n) begin
      if (!rst_n) begin
        c_i <= UNITY;
        c_q <= '0;
      end else begin
        c_i <= commit_c_i;
        c_q <= commit_c_q;
      end
    end

    always_ff @(posedge power_clk[t] or negedge rst_n) begin
      if (!rst_n) begin
        k <= UNITY;
      end else begin
        k <= square_k;
      end
    end

    assign correction_i[t] = c_i;
    assign correction_q[t] = c_q;
    assign correction_k[t] = k;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_slot <= '0;
    end else begin
      square_slot <= commit_slot;
    end
  end

  always_ff @(posedge clk) begin
    square_c_i <= commit_c_i;
    square_c_q <= commit_c_q;
  end

  localparam int SQUARE_ROWS = square_row_count(word_t'(512));

  always_comb begin
    word_t total;
    total    = sum_rows(square_rows(square_c_i, square_c_q, word_t'(512)), SQUARE_ROWS);
    square_k = (|total[23:22]) ? 12'hfff : total[21:10];
  end

  // ---------------------------------------------------------------------------
  // Refined stream
  // ---------------------------------------------------------------------------

  logic [3:0] refine_slot [11:13];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refine_slot[11] <= '0;
      refine_slot[12] <= '0;
      refine_slot[13] <= '0;
    end else begin
      refine_slot[11] <= update_slot;
      refine_slot[12] <= refine_slot[11];
      refine_slot[13] <= refine_slot[12];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refine_valid     <= 1'b0;
      refine_first     <= 1'b0;
      refine_data      <= 1'b0;
      refine_sym_start <= 1'b0;
      refine_zero      <= 1'b0;
      refine_gen       <= 1'b0;
    end else begin
      refine_valid <= |refine_slot[13];
      refine_first <= refine_slot[13][0];
      refine_gen   <= gen_line[13];
      if (refine_slot[13][0]) begin
        refine_data      <= hold_flags.data;
        refine_sym_start <= hold_flags.sym_start;
        refine_zero      <= hold_flags.zero | hold_flags.warm;
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [11:0] c_i;
    logic [11:0] c_q;
    logic [11:0] k;
    c_i = '0;
    c_q = '0;
    k   = '0;
    for (int t = 0; t < 4; t++) begin
      c_i = c_i | ({12{refine_slot[13][t]}} & correction_i[t]);
      c_q = c_q | ({12{refine_slot[13][t]}} & correction_q[t]);
      k   = k   | ({12{refine_slot[13][t]}} & correction_k[t]);
    end
    refine_w_i <= lane_w_i[13];
    refine_w_q <= lane_w_q[13];
    refine_q   <= lane_q[13];
    refine_c_i <= c_i;
    refine_c_q <= c_q;
    refine_k   <= k;
    if (refine_slot[13][0]) begin
      refine_x_i <= hold_sign[0] ? -{1'b0, hold_u} : {1'b0, hold_u};
      refine_x_q <= hold_sign[1] ? -{1'b0, hold_v} : {1'b0, hold_v};
    end
  end

endmodule
