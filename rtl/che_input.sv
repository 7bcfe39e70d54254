// -----------------------------------------------------------------------------
// che_input.sv    FFT port, symbol framing, input checks and phase
// -----------------------------------------------------------------------------

module che_input
  import che_pkg::*;
#(
  parameter int INTERP_TAPS = 6
) (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        scan_en,

  input  logic        fft_valid,
  input  logic        fft_sym_start,
  input  logic [1:0]  fft_type,
  input  logic [9:0]  fft_i,
  input  logic [9:0]  fft_q,

  input  cfg_t        front_cfg,
  input  logic        front_gen,
  input  logic        cfg_valid,
  input  logic        cfg_load,
  input  logic        pattern_changed,
  output logic        input_idle,
  output logic        input_start,

  output logic        input_error,
  output logic        phase_mismatch,
  output logic        warm_up,

  output logic        cell_valid,
  output logic        cell_start,
  output logic [1:0]  cell_antenna,
  output logic        cell_standin,
  output logic        cell_data,
  output logic        cell_gen,
  output logic        cell_zero,
  output logic        cell_warm,
  output logic [1:0]  cell_phase,
  output logic [1:0]  cell_dx,
  output logic        cell_dy,
  output logic        cell_reach,
  output logic [9:0]  cell_i,
  output logic [9:0]  cell_q,
  output logic        cell_pilot,
  output logic [1:0]  cell_shift,
  output logic [9:0]  cell_column,
  output logic [7:0]  cell_boost,

  output logic        zero_post,
  output logic [7:0]  zero_back,
  output logic        zero_from_start
);

  localparam int AHEAD      = (INTERP_TAPS / 2 < 3) ? INTERP_TAPS / 2 : 3;
  localparam int CUT_REACH  = 64;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic       port_valid;
  logic       port_start;
  logic [1:0] port_type;
  logic [9:0] port_i;
  logic [9:0] port_q;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      port_valid <= 1'b0;
      port_start <= 1'b0;
      port_type  <= 2'd0;
    end else begin
      port_valid <= fft_valid;
      port_start <= fft_sym_start;
      port_type  <= fft_type;
    end
  end

  always_ff @(posedge clk) begin
    port_i <= fft_i;
    port_q <= fft_q;
  end

  // ---------------------------------------------------------------------------
  // Symbol framing
  // ---------------------------------------------------------------------------

  logic        in_symbol;
  logic        live;
  logic        standin;
  logic [12:0] next_carrier;
  logic [1:0]  next_antenna;
  logic [3:0]  next_offset;
  logic [9:0]  next_column;

  logic [4:0]  port_spacing;
  logic [3:0]  port_spacing_last;
  logic        start_take;
  logic        last_cell;
  logic        missing;
  logic        error_event;
  logic        emit;
  logic        emit_standin;

  always_comb begin
    case (front_cfg.dx_code)
      2'd0:    port_spacing = 5'd8;
      2'd1:    port_spacing = 5'd12;
      default: port_spacing = 5'd16;
    endcase
  end

  assign port_spacing_last = port_spacing[3:0] - 4'd1;

  // A start cell is taken here whether or not a configuration is held,
  // because a pending apply is copied at the end of this very cycle. Stage 1
  // drops the cell when no copy was made. A start cell among stood-in cells
  // is dropped with the others.
  assign live         = in_symbol & cfg_valid;
  assign start_take   = port_valid & port_start & ~(live & standin);
  assign input_start  = start_take;
  assign input_idle   = ~live & ~start_take;
  assign last_cell    = (next_carrier == front_cfg.noc - 13'd1) & (next_antenna == 2'd3);
  assign missing      = live & ~standin & ~port_valid;
  assign error_event  = missing | (start_take & live);
  assign emit         = start_take | live;
  assign emit_standin = ~start_take & (standin | ~port_valid);

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      in_symbol    <= 1'b0;
      standin      <= 1'b0;
      next_carrier <= 13'd0;
      next_antenna <= 2'd0;
      next_offset  <= 4'd0;
      next_column  <= 10'd0;
    end else if (start_take) begin
      in_symbol    <= 1'b1;
      standin      <= 1'b0;
      next_carrier <= 13'd0;
      next_antenna <= 2'd1;
      next_offset  <= 4'd0;
      next_column  <= 10'd0;
    end else if (!live || last_cell) begin
      in_symbol    <= 1'b0;
      standin      <= 1'b0;
    end else begin
      standin      <= standin | missing;
      next_antenna <= next_antenna + 2'd1;
      if (next_antenna == 2'd3) begin
        next_carrier <= next_carrier + 13'd1;
        if (next_offset == port_spacing_last) begin
          next_offset <= 4'd0;
          next_column <= next_column + 10'd1;
        end else begin
          next_offset <= next_offset + 4'd1;
        end
      end
    end
  end

  // Zero-weight span of an input error, counted back from the first lost cell
  logic       offset_nonzero;
  logic       cut_in_reach;
  logic       error_from_start;
  logic [5:0] error_span;
  logic [7:0] error_back;

  // An early start before carrier 64 zeroes the whole cut symbol. The new
  // symbol's pilots would otherwise rewrite columns 0 onward before the cut
  // symbol's window reads of them leave the 256-cycle look-ahead. The span
  // then holds at most 255 cells, so it still fits the count.
  assign offset_nonzero   = next_offset != 4'd0;
  assign cut_in_reach     = start_take && (next_carrier < 13'(CUT_REACH));
  assign error_from_start = cut_in_reach || (next_column < 10'd3) || ((next_column == 10'd3) && !offset_nonzero);
  assign error_span       = offset_nonzero ? {port_spacing, 1'b0} + {2'b00, next_offset} : {port_spacing, 1'b0} + {1'b0, port_spacing};
  assign error_back       = error_from_start ? {next_carrier[5:0], next_antenna} : {error_span, next_antenna};

  // ---------------------------------------------------------------------------
  // Stage 1
  // ---------------------------------------------------------------------------

  logic        s1_valid;
  logic        s1_start;
  logic        s1_standin;
  logic [1:0]  s1_type;
  logic [12:0] s1_carrier;
  logic [1:0]  s1_antenna;
  logic [3:0]  s1_offset;
  logic [9:0]  s1_column;
  logic        s1_error;
  logic [7:0]  s1_error_back;
  logic        s1_error_from_start;
  logic [9:0]  s1_i;
  logic [9:0]  s1_q;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      s1_valid            <= 1'b0;
      s1_start            <= 1'b0;
      s1_standin          <= 1'b0;
      s1_type             <= 2'd0;
      s1_carrier          <= 13'd0;
      s1_antenna          <= 2'd0;
      s1_offset           <= 4'd0;
      s1_column           <= 10'd0;
      s1_error            <= 1'b0;
      s1_error_back       <= 8'd0;
      s1_error_from_start <= 1'b0;
    end else begin
      s1_valid            <= emit;
      s1_start            <= start_take;
      s1_standin          <= emit_standin;
      s1_type             <= emit_standin ? 2'd0 : port_type;
      s1_carrier          <= start_take ? 13'd0 : next_carrier;
      s1_antenna          <= start_take ? 2'd0 : next_antenna;
      s1_offset           <= start_take ? 4'd0 : next_offset;
      s1_column           <= start_take ? 10'd0 : next_column;
      s1_error            <= error_event;
      s1_error_back       <= error_back;
      s1_error_from_start <= error_from_start;
    end
  end

  always_ff @(posedge clk) begin
    s1_i <= emit_standin ? 10'd0 : port_i;
    s1_q <= emit_standin ? 10'd0 : port_q;
  end

  // ---------------------------------------------------------------------------
  // Symbol state
  // ---------------------------------------------------------------------------

  // Stage 1 is the only stage that sees the configuration of its own cell
  logic       restart_pending;
  logic       acquire_pending;
  logic [1:0] warm_left;
  logic       symbol_warm;
  logic       symbol_acquire;
  logic       symbol_checked;
  logic       symbol_zero;
  logic       symbol_gen;
  logic [1:0] phase;
  logic       carrier_data;
  logic [7:0] symbol_boost;

  logic       s1_taken;
  logic       new_symbol;
  logic       pattern_change;
  logic       dy_four;
  logic [2:0] dy_value;
  logic       restart_now;
  logic       acquire_now;
  logic       warm_now;
  logic [1:0] warm_left_now;
  logic       acquire_cur;
  logic       checked_cur;
  logic       zero_cur;
  logic       gen_cur;
  logic [1:0] phase_cur;

  assign s1_taken       = s1_valid & cfg_valid;
  assign new_symbol     = s1_taken & s1_start;
  assign pattern_change = cfg_load & pattern_changed;
  assign dy_four        = front_cfg.dy_code;
  assign dy_value       = dy_four ? 3'd4 : 3'd2;
  assign restart_now    = restart_pending | s1_error | pattern_change;
  assign acquire_now    = acquire_pending | pattern_change;

  always_comb begin
    if (restart_now) begin
      warm_left_now = dy_four ? 2'd3 : 2'd1;
    end else if (warm_left != 2'd0) begin
      warm_left_now = warm_left - 2'd1;
    end else begin
      warm_left_now = 2'd0;
    end
  end

  assign warm_now    = new_symbol ? (restart_now | (warm_left != 2'd0)) : symbol_warm;
  assign acquire_cur = new_symbol ? acquire_now : symbol_acquire;
  assign checked_cur = new_symbol ? 1'b0 : symbol_checked;
  assign zero_cur    = new_symbol ? 1'b0 : symbol_zero;
  assign gen_cur     = new_symbol ? front_gen : symbol_gen;
  assign phase_cur   = new_symbol ? (acquire_now ? 2'd0 : (phase + 2'd1) & {dy_four, 1'b1}) : phase;

  // Phase check on antenna 0
  logic check;
  logic scattered;
  logic on_column;
  logic column_in_period;
  logic column_last_phase;
  logic column_at_phase;
  logic acquire_found;
  logic acquire_fail;
  logic track_ok;
  logic track_fail;
  logic mismatch;
  logic found;
  logic unresolved;

  assign check             = s1_taken & (s1_antenna == 2'd0) & ~s1_standin & ~checked_cur;
  assign scattered         = s1_type == 2'd1;
  assign on_column         = s1_offset == 4'd0;
  assign column_in_period  = s1_column < {7'd0, dy_value};
  assign column_last_phase = s1_column == {7'd0, dy_value} - 10'd1;
  assign column_at_phase   = s1_column == {8'd0, phase_cur};
  assign acquire_found     = scattered & on_column & column_in_period;
  assign acquire_fail      = scattered ? ~(on_column & column_in_period) : (on_column & column_last_phase);
  assign track_ok          = scattered & on_column & column_at_phase;
  assign track_fail        = scattered ? ~(on_column & column_at_phase) : (on_column & column_at_phase);
  assign mismatch          = check & (acquire_cur ? acquire_fail : track_fail);
  assign found             = check & acquire_cur & acquire_found;

  // An acquiring symbol that ends at an input error before its phase is known
  // counts as a mismatch
  assign unresolved        = s1_error & symbol_acquire & ~symbol_checked;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      restart_pending <= 1'b1;
      acquire_pending <= 1'b1;
      warm_left       <= 2'd0;
      symbol_warm     <= 1'b0;
      symbol_acquire  <= 1'b0;
      symbol_checked  <= 1'b0;
      symbol_zero     <= 1'b0;
      symbol_gen      <= 1'b0;
      phase           <= 2'd0;
      carrier_data    <= 1'b0;
      input_error     <= 1'b0;
      phase_mismatch  <= 1'b0;
    end else begin
      restart_pending <= (restart_pending & ~new_symbol) | (pattern_change & ~new_symbol) | (s1_error & ~s1_start) | mismatch;
      acquire_pending <= (acquire_pending | pattern_change | mismatch | unresolved) & ~found;
      symbol_checked  <= checked_cur | mismatch | found | (check & ~acquire_cur & track_ok);
      symbol_zero     <= zero_cur | mismatch | (s1_error & ~s1_start);
      if (new_symbol) begin
        warm_left      <= warm_left_now;
        symbol_warm    <= warm_now;
        symbol_acquire <= acquire_now;
        symbol_gen     <= front_gen;
      end
      if (found) begin
        phase <= s1_column[1:0];
      end else if (new_symbol) begin
        phase <= phase_cur;
      end
      if (s1_taken && s1_antenna == 2'd0) begin
        carrier_data <= s1_type == 2'd0;
      end
      input_error    <= (input_error & ~cfg_load) | s1_error;
      phase_mismatch <= (phase_mismatch & ~cfg_load) | mismatch | unresolved;
    end
  end

  assign warm_up = symbol_warm;

  // Boost held for the tracker
  logic boost_clock;

  clock_gate u_boost_gate (
    .clk         (clk),
    .enable      (new_symbol),
    .test_enable (scan_en),
    .gated_clk   (boost_clock)
  );

  always_ff @(posedge boost_clock) begin
    symbol_boost <= front_cfg.boost;
  end

  assign cell_boost = symbol_boost;

  // ---------------------------------------------------------------------------
  // Cell fields
  // ---------------------------------------------------------------------------

  logic [4:0]  s1_spacing;
  logic [6:0]  ahead_span;
  logic [13:0] reach_carrier;
  logic        reach;
  logic        data_now;
  logic        pilot;
  logic [1:0]  shift;
  logic        error_post;
  logic        mismatch_post;

  always_comb begin
    case (front_cfg.dx_code)
      2'd0:    s1_spacing = 5'd8;
      2'd1:    s1_spacing = 5'd12;
      default: s1_spacing = 5'd16;
    endcase
  end

  assign ahead_span    = 7'(AHEAD) * {2'b00, s1_spacing};
  assign reach_carrier = {1'b0, s1_carrier - {9'd0, s1_offset}} + {7'd0, ahead_span};
  assign reach         = reach_carrier >= {1'b0, front_cfg.noc - 13'd1};
  assign data_now      = (s1_antenna == 2'd0) ? (s1_type == 2'd0) : carrier_data;
  assign pilot         = s1_taken & ~s1_standin & s1_type[0] & on_column;
  assign shift         = (s1_type == 2'd3) ? 2'd0 : (dy_four ? 2'd2 : 2'd1);
  assign error_post    = s1_error & ~symbol_zero & (s1_error_back != 8'd0);
  assign mismatch_post = mismatch & (s1_carrier != 13'd0);

  // ---------------------------------------------------------------------------
  // Stage 2
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cell_valid      <= 1'b0;
      cell_start      <= 1'b0;
      cell_antenna    <= 2'd0;
      cell_standin    <= 1'b0;
      cell_data       <= 1'b0;
      cell_gen        <= 1'b0;
      cell_zero       <= 1'b0;
      cell_warm       <= 1'b0;
      cell_phase      <= 2'd0;
      cell_dx         <= 2'd0;
      cell_dy         <= 1'b0;
      cell_reach      <= 1'b0;
      cell_pilot      <= 1'b0;
      cell_shift      <= 2'd0;
      cell_column     <= 10'd0;
      zero_post       <= 1'b0;
      zero_back       <= 8'd0;
      zero_from_start <= 1'b0;
    end else begin
      cell_valid      <= s1_taken;
      cell_start      <= new_symbol;
      cell_antenna    <= s1_antenna;
      cell_standin    <= s1_standin;
      cell_data       <= data_now;
      cell_gen        <= gen_cur;
      cell_zero       <= s1_standin | zero_cur | mismatch;
      cell_warm       <= warm_now;
      cell_phase      <= phase_cur;
      cell_dx         <= front_cfg.dx_code;
      cell_dy         <= dy_four;
      cell_reach      <= reach;
      cell_pilot      <= pilot;
      cell_shift      <= shift;
      cell_column     <= s1_column;
      zero_post       <= error_post | mismatch_post;
      zero_back       <= error_post ? s1_error_back : {s1_carrier[5:0], 2'b00};
      zero_from_start <= error_post ? s1_error_from_start : 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    cell_i <= s1_i;
    cell_q <= s1_q;
  end

endmodule
