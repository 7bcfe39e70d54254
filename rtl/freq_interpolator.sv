// -----------------------------------------------------------------------------
// freq_interpolator.sv    Column window and Lagrange frequency interpolator
// -----------------------------------------------------------------------------

module freq_interpolator #(
  parameter int TAPS = 6
) (
  input  logic       clk,
  input  logic       rst_core_n,
  input  logic       scan_en,

  input  logic       column_valid,
  input  logic       column_shift,
  input  logic [2:0] column_tap,
  input  logic [9:0] column_i,
  input  logic [9:0] column_q,

  input  logic       cell_valid,
  input  logic [1:0] cell_dx,
  input  logic [3:0] cell_offset,
  input  logic       cell_edge,

  output logic       estimate_valid,
  output logic [9:0] estimate_i,
  output logic [9:0] estimate_q
);

  localparam int AHEAD   = (TAPS / 2 < 3) ? TAPS / 2 : 3;
  localparam int BEHIND  = TAPS - 1 - AHEAD;
  localparam int HALF    = (TAPS + 1) / 2;
  localparam int ENTRIES = 48;

  // ---------------------------------------------------------------------------
  // Coefficient tables
  // ---------------------------------------------------------------------------

  // Lagrange basis of tap t on nodes t - BEHIND at x = r / dx, scaled by 256
  // and rounded half up, in exact integer arithmetic
  function automatic int lagrange(input longint dx, input longint offset, input longint tap);
    longint numerator;
    longint denominator;
    longint scaled;
    numerator   = 1;
    denominator = 1;
    for (longint node = 0; node < longint'(TAPS); node++) begin
      if (node != tap) begin
        numerator   = numerator * (offset - (node - longint'(BEHIND)) * dx);
        denominator = denominator * ((tap - node) * dx);
      end
    end
    if (denominator < 0) begin
      numerator   = -numerator;
      denominator = -denominator;
    end
    scaled = 512 * numerator + denominator;
    if (scaled >= 0) begin
      lagrange = int'(scaled / (2 * denominator));
    end else begin
      lagrange = -int'((-scaled + 2 * denominator - 1) / (2 * denominator));
    end
  endfunction

  function automatic int spacing(input int select);
    spacing = (select == 0) ? 8 : ((select == 1) ? 12 : 16);
  endfunction

  // Entry select * 16 + r, tap t at bits (entry * TAPS + t) * 10
  function automatic logic [ENTRIES*TAPS*10-1:0] lagrange_table();
    lagrange_table = '0;
    for (int select = 0; select < 3; select++) begin
      for (int offset = 0; offset < spacing(select); offset++) begin
        for (int tap = 0; tap < TAPS; tap++) begin
          lagrange_table[((select * 16 + offset) * TAPS + tap) * 10 +: 10] = 10'(lagrange(spacing(select), offset, tap));
        end
      end
    end
  endfunction

  // Band-edge weight F of the column after j0
  function automatic logic [ENTRIES*9-1:0] edge_table();
    edge_table = '0;
    for (int select = 0; select < 3; select++) begin
      for (int offset = 0; offset < spacing(select); offset++) begin
        edge_table[(select * 16 + offset) * 9 +: 9] = 9'((256 * offset + spacing(select) / 2) / spacing(select));
      end
    end
  endfunction

  localparam logic [ENTRIES*TAPS*10-1:0] LAGRANGE = lagrange_table();
  localparam logic [ENTRIES*9-1:0]       EDGE     = edge_table();

  // ---------------------------------------------------------------------------
  // Column window
  // ---------------------------------------------------------------------------

  logic                 window_clock;
  logic [TAPS-1:0][9:0] window_i;
  logic [TAPS-1:0][9:0] window_q;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (column_valid),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  always_ff @(posedge window_clock) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      if (column_shift) begin
        if (tap == TAPS - 1) begin
          window_i[tap] <= column_i;
          window_q[tap] <= column_q;
        end else begin
          window_i[tap] <= window_i[tap + 1];
          window_q[tap] <= window_q[tap + 1];
        end
      end else if (column_tap == 3'(tap)) begin
        window_i[tap] <= column_i;
        window_q[tap] <= column_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Coefficients of the cell
  // ---------------------------------------------------------------------------

  logic [5:0]           entry;
  logic [8:0]           edge_weight;
  logic [TAPS-1:0][9:0] weight_next;
  logic [TAPS-1:0]      use_next;
  logic                 coefficient_clock;
  logic [TAPS-1:0][9:0] weight;
  logic [TAPS-1:0]      tap_used;

  always_comb begin
    case (cell_dx)
      2'd0:    entry = {2'd0, cell_offset};
      2'd1:    entry = {2'd1, cell_offset};
      default: entry = {2'd2, cell_offset};
    endcase
  end

  assign edge_weight = EDGE[entry * 9 +: 9];

  // At the band edges only h(j0) and h(j0 + 1) take part
  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      if (!cell_edge) begin
        weight_next[tap] = LAGRANGE[(entry * TAPS + tap) * 10 +: 10];
        use_next[tap]    = 1'b1;
      end else if (tap == BEHIND) begin
        weight_next[tap] = 10'd256 - {1'b0, edge_weight};
        use_next[tap]    = 1'b1;
      end else if (tap == BEHIND + 1) begin
        weight_next[tap] = {1'b0, edge_weight};
        use_next[tap]    = cell_offset != 4'd0;
      end else begin
        weight_next[tap] = 10'd0;
        use_next[tap]    = 1'b0;
      end
    end
  end

  clock_gate u_coefficient_gate (
    .clk         (clk),
    .enable      (cell_valid),
    .test_enable (scan_en),
    .gated_clk   (coefficient_clock)
  );

  always_ff @(posedge coefficient_clock) begin
    weight   <= weight_next;
    tap_used <= use_next;
  end

  // ---------------------------------------------------------------------------
  // Multiply and accumulate
  // ---------------------------------------------------------------------------

  // Steps 1 to 4 select I of the low taps, I of the high taps, then the same
  // for Q. Each selection then takes one cycle for its products, one for the
  // lane sums, one to join the partial products, and the two tap halves of
  // I and of Q meet in the last cycle.
  logic [8:0] step;
  logic       high_half;
  logic       quadrature;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      step <= 9'd0;
    end else begin
      step <= {step[7:0], cell_valid};
    end
  end

  assign high_half      = step[1] | step[3];
  assign quadrature     = step[2] | step[3];
  assign estimate_valid = step[8];

  logic signed [9:0]  sample [HALF];
  logic signed [9:0]  lane_weight [HALF];
  logic signed [9:0]  operand [HALF];
  logic signed [9:0]  operand_weight [HALF];
  logic signed [14:0] product_low [HALF];
  logic signed [14:0] product_high [HALF];

  always_comb begin
    int tap;
    for (int lane = 0; lane < HALF; lane++) begin
      tap = high_half ? HALF + lane : lane;
      if (tap >= TAPS) begin
        sample[lane]      = 10'sd0;
        lane_weight[lane] = 10'sd0;
      end else begin
        sample[lane]      = !tap_used[tap] ? 10'sd0 : (quadrature ? window_q[tap] : window_i[tap]);
        lane_weight[lane] = weight[tap];
      end
    end
  end

  // Each product is kept as two partial products on the low and high halves
  // of the weight, because a full 10 x 10 array does not fit one cycle at the
  // slow corner
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < HALF; lane++) begin
      operand[lane]        <= sample[lane];
      operand_weight[lane] <= lane_weight[lane];
      product_low[lane]    <= operand[lane] * $signed({1'b0, operand_weight[lane][4:0]});
      product_high[lane]   <= operand[lane] * $signed(operand_weight[lane][9:5]);
    end
  end

  // Sums wrap at 20 bits, which holds every result because the weights of a
  // cell add up to less than 512 in magnitude
  logic signed [19:0] low_sum;
  logic signed [19:0] high_sum;
  logic signed [19:0] held_low;
  logic signed [19:0] held_high;
  logic signed [19:0] half_sum;
  logic signed [19:0] accumulator;
  logic signed [19:0] total;
  logic signed [11:0] scaled;
  logic [9:0]         saturated;
  logic               accumulator_clock;

  // The rounding constant of rsh(x, 8) rides with the low taps
  always_comb begin
    low_sum  = (step[2] | step[4]) ? 20'sd128 : 20'sd0;
    high_sum = 20'sd0;
    for (int lane = 0; lane < HALF; lane++) begin
      low_sum  = low_sum + 20'(product_low[lane]);
      high_sum = high_sum + 20'(product_high[lane]);
    end
  end

  always_ff @(posedge clk) begin
    held_low  <= low_sum;
    held_high <= high_sum;
    half_sum  <= held_low + (held_high <<< 5);
  end

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (step[4] | step[6]),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clock)
  );

  always_ff @(posedge accumulator_clock) begin
    accumulator <= half_sum;
  end

  assign total  = accumulator + half_sum;
  assign scaled = 12'(total >>> 8);

  always_comb begin
    if (scaled > 12'sd511) begin
      saturated = 10'h1FF;
    end else if (scaled < -12'sd512) begin
      saturated = 10'h200;
    end else begin
      saturated = scaled[9:0];
    end
  end

  // In-phase result waits for the quadrature one
  logic       partial_clock;
  logic       output_clock;
  logic [9:0] partial_i;

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (step[5]),
    .test_enable (scan_en),
    .gated_clk   (partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    partial_i <= saturated;
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (step[7]),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    estimate_i <= partial_i;
    estimate_q <= saturated;
  end

endmodule
