// -----------------------------------------------------------------------------
// grid_tile.sv    One antenna's channel grid, interpolator and pre-combiner
// -----------------------------------------------------------------------------

module grid_tile #(
  parameter int ANTENNA     = 0,
  parameter int INTERP_TAPS = 6
) (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [1:0]  in_antenna,
  input  logic        in_start,
  input  logic [3:0]  in_kill,
  input  logic        in_data,
  input  logic        in_gen,
  input  logic        in_zero,
  input  logic        in_warm,
  input  logic [1:0]  in_phase,
  input  logic [1:0]  in_dx,
  input  logic        in_dy,
  input  logic        in_reach,
  input  logic [9:0]  in_i,
  input  logic [9:0]  in_q,

  input  logic        pilot_valid,
  input  logic [9:0]  pilot_column,
  input  logic [9:0]  pilot_e_i,
  input  logic [9:0]  pilot_e_q,
  input  logic [1:0]  pilot_shift,
  input  logic        pilot_warm,

  output logic        out_valid,
  output logic        out_sym_start,
  output logic        out_data,
  output logic        out_warm,
  output logic        out_zero,
  output logic        out_gen,
  output logic [11:0] out_w_i,
  output logic [11:0] out_w_q,
  output logic [11:0] out_q
);

  localparam int AHEAD  = (INTERP_TAPS / 2 < 3) ? INTERP_TAPS / 2 : 3;
  localparam int BEHIND = INTERP_TAPS - 1 - AHEAD;

  // ---------------------------------------------------------------------------
  // Receiving registers
  // ---------------------------------------------------------------------------

  logic       bus_valid;
  logic [1:0] bus_antenna;
  logic       bus_start;
  logic [3:0] bus_kill;
  logic       bus_data;
  logic       bus_gen;
  logic       bus_zero;
  logic       bus_warm;
  logic [1:0] bus_phase;
  logic [1:0] bus_dx;
  logic       bus_dy;
  logic       bus_reach;
  logic [9:0] bus_i;
  logic [9:0] bus_q;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bus_valid   <= 1'b0;
      bus_antenna <= 2'd0;
      bus_start   <= 1'b0;
      bus_kill    <= 4'd0;
      bus_data    <= 1'b0;
      bus_gen     <= 1'b0;
      bus_zero    <= 1'b0;
      bus_warm    <= 1'b0;
      bus_phase   <= 2'd0;
      bus_dx      <= 2'd0;
      bus_dy      <= 1'b0;
      bus_reach   <= 1'b0;
    end else begin
      bus_valid   <= in_valid;
      bus_antenna <= in_antenna;
      bus_start   <= in_start;
      bus_kill    <= in_kill;
      bus_data    <= in_data;
      bus_gen     <= in_gen;
      bus_zero    <= in_zero;
      bus_warm    <= in_warm;
      bus_phase   <= in_phase;
      bus_dx      <= in_dx;
      bus_dy      <= in_dy;
      bus_reach   <= in_reach;
    end
  end

  always_ff @(posedge clk) begin
    bus_i <= in_i;
    bus_q <= in_q;
  end

  // ---------------------------------------------------------------------------
  // Carrier position
  // ---------------------------------------------------------------------------

  logic       mine;
  logic       kill;
  logic       symbol_start;
  logic [3:0] spacing_last;
  logic [9:0] next_column;
  logic [3:0] next_offset;
  logic       last_reach;
  logic       column_high;
  logic [9:0] cell_column;
  logic [3:0] cell_offset;
  logic       base_reach;
  logic       cell_high;

  assign mine         = bus_valid & (bus_antenna == 2'(ANTENNA));
  assign symbol_start = bus_valid & bus_start;
  assign kill         = symbol_start & bus_kill[ANTENNA];

  always_comb begin
    case (bus_dx)
      2'd0:    spacing_last = 4'd7;
      2'd1:    spacing_last = 4'd11;
      default: spacing_last = 4'd15;
    endcase
  end

  assign cell_column = symbol_start ? 10'd0 : next_column;
  assign cell_offset = symbol_start ? 4'd0 : next_offset;
  assign base_reach  = symbol_start ? 1'b0 : last_reach;

  // Reach flags tell whether j0 + A >= J, so column J enters when the flag first rises
  always_comb begin
    if (cell_offset != 4'd0) begin
      cell_high = column_high;
    end else if (cell_column == 10'd0) begin
      cell_high = 1'b0;
    end else begin
      cell_high = base_reach;
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      next_column <= 10'd0;
      next_offset <= 4'd0;
      last_reach  <= 1'b0;
      column_high <= 1'b0;
    end else if (mine) begin
      if (cell_offset == spacing_last) begin
        next_column <= cell_column + 10'd1;
        next_offset <= 4'd0;
      end else begin
        next_column <= cell_column;
        next_offset <= cell_offset + 4'd1;
      end
      last_reach  <= bus_reach;
      column_high <= cell_high;
    end else if (symbol_start) begin
      next_column <= 10'd0;
      next_offset <= 4'd0;
      last_reach  <= 1'b0;
      column_high <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Window read request
  // ---------------------------------------------------------------------------

  // The first A + 1 carriers of a symbol read columns 0 to A, and later each
  // new column brings in column j0 + A
  logic       read_needed;
  logic [9:0] read_column;
  logic       age_zero;
  logic [1:0] age;
  logic [2:0] insert_tap;
  logic       insert_shift;
  logic       band_edge;

  assign read_needed  = (cell_column == 10'd0) ? (cell_offset <= 4'(AHEAD)) : (cell_offset == 4'd0);
  assign read_column  = (cell_column == 10'd0) ? {6'd0, cell_offset} : cell_column + 10'(AHEAD);
  assign age_zero     = (read_column == 10'd0) | ((cell_column != 10'd0) & bus_reach & ~base_reach);
  assign age          = age_zero ? 2'd0 : (bus_phase - read_column[1:0]) & {bus_dy, 1'b1};
  assign insert_tap   = 3'(BEHIND) + cell_offset[2:0];
  assign insert_shift = cell_column != 10'd0;
  assign band_edge    = (cell_column < 10'(BEHIND)) | cell_high;

  // ---------------------------------------------------------------------------
  // Cell pipeline
  // ---------------------------------------------------------------------------

  // A start word with a kill bit ends this tile's cell of a cut carrier,
  // which is then one to three cycles old
  logic [17:1] stage;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stage <= '0;
    end else begin
      stage[1]     <= mine;
      stage[4:2]   <= stage[3:1] & {3{~kill}};
      stage[17:5]  <= stage[16:4];
    end
  end

  // Stage 0 fields
  logic        entry_clock;
  logic [9:0]  entry_i;
  logic [9:0]  entry_q;
  logic [5:0]  entry_flags;
  logic [1:0]  entry_dx;
  logic [3:0]  entry_offset;
  logic        entry_edge;
  logic        entry_read;
  logic        entry_shift;
  logic [2:0]  entry_tap;
  logic [1:0]  entry_age;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (mine),
    .test_enable (scan_en),
    .gated_clk   (entry_clock)
  );

  // Flags: symbol start, data, gen, zero, warm, result mask
  always_ff @(posedge entry_clock) begin
    entry_i      <= bus_i;
    entry_q      <= bus_q;
    entry_flags  <= {(cell_column == 10'd0) & (cell_offset == 4'd0), bus_data, bus_gen, bus_zero, bus_warm, bus_zero | bus_warm};
    entry_dx     <= bus_dx;
    entry_offset <= cell_offset;
    entry_edge   <= band_edge;
    entry_read   <= read_needed;
    entry_shift  <= insert_shift;
    entry_tap    <= insert_tap;
    entry_age    <= age;
  end

  // Stage 4, 8 and 12 fields
  logic       middle_clock;
  logic       late_clock;
  logic       final_clock;
  logic [4:0] final_flags;
  logic [9:0] middle_i;
  logic [9:0] middle_q;
  logic [5:0] middle_flags;
  logic [9:0] late_i;
  logic [9:0] late_q;
  logic [5:0] late_flags;

  clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (stage[4]),
    .test_enable (scan_en),
    .gated_clk   (middle_clock)
  );

  always_ff @(posedge middle_clock) begin
    middle_i     <= entry_i;
    middle_q     <= entry_q;
    middle_flags <= entry_flags;
  end

  clock_gate u_late_gate (
    .clk         (clk),
    .enable      (stage[8]),
    .test_enable (scan_en),
    .gated_clk   (late_clock)
  );

  always_ff @(posedge late_clock) begin
    late_i     <= middle_i;
    late_q     <= middle_q;
    late_flags <= middle_flags;
  end

  clock_gate u_final_gate (
    .clk         (clk),
    .enable      (stage[12]),
    .test_enable (scan_en),
    .gated_clk   (final_clock)
  );

  always_ff @(posedge final_clock) begin
    final_flags <= late_flags[5:1];
  end

  // ---------------------------------------------------------------------------
  // Grid port schedule
  // ---------------------------------------------------------------------------

  // Slot 1 follows each cell and holds its window read. Slot 2 holds the
  // pilot write and slot 3 the pilot read.
  localparam logic [2:0] PILOT_IDLE    = 3'd0;
  localparam logic [2:0] PILOT_READ    = 3'd1;
  localparam logic [2:0] PILOT_CAPTURE = 3'd2;
  localparam logic [2:0] PILOT_COMPUTE = 3'd3;
  localparam logic [2:0] PILOT_READY   = 3'd4;

  logic [1:0]   slot;
  logic [1:0]   slot_next;
  logic [2:0]   pilot_state;
  logic         pending_valid;
  logic         issue_window;
  logic         issue_write;
  logic         issue_read;

  assign slot_next    = mine ? 2'd1 : slot + 2'd1;
  assign issue_window = mine & read_needed;
  assign issue_write  = ~mine & (slot_next == 2'd2) & ((pilot_state == PILOT_COMPUTE) | (pilot_state == PILOT_READY));
  assign issue_read   = ~mine & (slot_next == 2'd3) & pending_valid & (pilot_state == PILOT_IDLE);

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      slot <= 2'd0;
    end else begin
      slot <= slot_next;
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pilot_state <= PILOT_IDLE;
    end else begin
      case (pilot_state)
        PILOT_IDLE:    pilot_state <= issue_read ? PILOT_READ : PILOT_IDLE;
        PILOT_READ:    pilot_state <= PILOT_CAPTURE;
        PILOT_CAPTURE: pilot_state <= PILOT_COMPUTE;
        PILOT_COMPUTE: pilot_state <= issue_write ? PILOT_IDLE : PILOT_READY;
        PILOT_READY:   pilot_state <= issue_write ? PILOT_IDLE : PILOT_READY;
        default:       pilot_state <= PILOT_IDLE;
      endcase
    end
  end

  // Pending pilot
  logic       pending_clock;
  logic [9:0] pending_column;
  logic [9:0] pending_e_i;
  logic [9:0] pending_e_q;
  logic [1:0] pending_shift;
  logic       pending_warm;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= pilot_valid | (pending_valid & ~issue_read);
    end
  end

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pilot_valid),
    .test_enable (scan_en),
    .gated_clk   (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_column <= pilot_column;
    pending_e_i    <= pilot_e_i;
    pending_e_q    <= pilot_e_q;
    pending_shift  <= pilot_shift;
    pending_warm   <= pilot_warm;
  end

  // Pilot under update
  logic       update_clock;
  logic [9:0] update_column;
  logic [9:0] update_e_i;
  logic [9:0] update_e_q;
  logic [1:0] update_shift;
  logic       update_warm;

  clock_gate u_update_gate (
    .clk         (clk),
    .enable      (issue_read),
    .test_enable (scan_en),
    .gated_clk   (update_clock)
  );

  always_ff @(posedge update_clock) begin
    update_column <= pending_column;
    update_e_i    <= pending_e_i;
    update_e_q    <= pending_e_q;
    update_shift  <= pending_shift;
    update_warm   <= pending_warm;
  end

  // ---------------------------------------------------------------------------
  // Grid SRAMs
  // ---------------------------------------------------------------------------

  logic        even_read;
  logic        even_write;
  logic        odd_read;
  logic        odd_write;
  logic [8:0]  grid_address;
  logic [9:0]  issue_column;
  logic [5:0]  slope_i;
  logic [5:0]  slope_q;
  logic [31:0] even_data;
  logic [31:0] odd_data;

  always_comb begin
    if (issue_window) begin
      issue_column = read_column;
    end else if (issue_write) begin
      issue_column = update_column;
    end else begin
      issue_column = pending_column;
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      even_read    <= 1'b0;
      even_write   <= 1'b0;
      odd_read     <= 1'b0;
      odd_write    <= 1'b0;
      grid_address <= 9'd0;
    end else begin
      even_read    <= (issue_window | issue_read) & ~issue_column[0];
      odd_read     <= (issue_window | issue_read) & issue_column[0];
      even_write   <= issue_write & ~issue_column[0];
      odd_write    <= issue_write & issue_column[0];
      grid_address <= issue_column[9:1];
    end
  end

  sram_512x32 u_grid_even (
    .clk          (clk),
    .read_enable  (even_read),
    .write_enable (even_write),
    .address      (grid_address),
    .write_data   ({update_e_i, update_e_q, slope_i, slope_q}),
    .read_data    (even_data)
  );

  sram_512x32 u_grid_odd (
    .clk          (clk),
    .read_enable  (odd_read),
    .write_enable (odd_write),
    .address      (grid_address),
    .write_data   ({update_e_i, update_e_q, slope_i, slope_q}),
    .read_data    (odd_data)
  );

  // Read data arrives after the falling edge and is captured on the next rising edge
  logic        capture_enable;
  logic        capture_odd;
  logic        capture_clock;
  logic [31:0] captured;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      capture_enable <= 1'b0;
      capture_odd    <= 1'b0;
    end else begin
      capture_enable <= even_read | odd_read;
      capture_odd    <= odd_read;
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    captured <= capture_odd ? odd_data : even_data;
  end

  // ---------------------------------------------------------------------------
  // Slope update
  // ---------------------------------------------------------------------------

  logic signed [10:0] difference_i;
  logic signed [10:0] difference_q;
  logic [5:0]         new_slope_i;
  logic [5:0]         new_slope_q;
  logic               slope_clock;

  assign difference_i = $signed({update_e_i[9], update_e_i}) - $signed({captured[31], captured[31:22]});
  assign difference_q = $signed({update_e_q[9], update_e_q}) - $signed({captured[21], captured[21:12]});

  // Warm-up words carry a zero slope and ignore the old word
  function automatic logic [5:0] slope_of(input logic signed [10:0] difference, input logic [1:0] shift, input logic warm);
    logic signed [11:0] rounded;
    case (shift)
      2'd0:    rounded = 12'(difference);
      2'd1:    rounded = (12'(difference) + 12'sd1) >>> 1;
      default: rounded = (12'(difference) + 12'sd2) >>> 2;
    endcase
    if (warm) begin
      slope_of = 6'd0;
    end else if (rounded > 12'sd31) begin
      slope_of = 6'h1F;
    end else if (rounded < -12'sd32) begin
      slope_of = 6'h20;
    end else begin
      slope_of = rounded[5:0];
    end
  endfunction

  assign new_slope_i = slope_of(difference_i, update_shift, update_warm);
  assign new_slope_q = slope_of(difference_q, update_shift, update_warm);

  clock_gate u_slope_gate (
    .clk         (clk),
    .enable      (pilot_state == PILOT_COMPUTE),
    .test_enable (scan_en),
    .gated_clk   (slope_clock)
  );

  always_ff @(posedge slope_clock) begin
    slope_i <= new_slope_i;
    slope_q <= new_slope_q;
  end

  // ---------------------------------------------------------------------------
  // Extrapolation
  // ---------------------------------------------------------------------------

  logic signed [9:0]  column_e_i;
  logic signed [9:0]  column_e_q;
  logic signed [5:0]  column_d_i;
  logic signed [5:0]  column_d_q;
  logic signed [11:0] moved_i;
  logic signed [11:0] moved_q;
  logic [9:0]         column_i;
  logic [9:0]         column_q;

  assign column_e_i = captured[31:22];
  assign column_e_q = captured[21:12];
  assign column_d_i = captured[11:6];
  assign column_d_q = captured[5:0];
  assign moved_i    = 12'(column_e_i) + 12'(column_d_i) * $signed({1'b0, entry_age});
  assign moved_q    = 12'(column_e_q) + 12'(column_d_q) * $signed({1'b0, entry_age});

  always_comb begin
    if (moved_i > 12'sd511) begin
      column_i = 10'h1FF;
    end else if (moved_i < -12'sd512) begin
      column_i = 10'h200;
    end else begin
      column_i = moved_i[9:0];
    end
    if (moved_q > 12'sd511) begin
      column_q = 10'h1FF;
    end else if (moved_q < -12'sd512) begin
      column_q = 10'h200;
    end else begin
      column_q = moved_q[9:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Interpolator and pre-combiner
  // ---------------------------------------------------------------------------

  logic       estimate_valid;
  logic [9:0] estimate_i;
  logic [9:0] estimate_q;

  freq_interpolator #(
    .TAPS (INTERP_TAPS)
  ) u_interp (
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .scan_en        (scan_en),
    .column_valid   (stage[3] & entry_read & ~kill),
    .column_shift   (entry_shift),
    .column_tap     (entry_tap),
    .column_i       (column_i),
    .column_q       (column_q),
    .cell_valid     (stage[3] & ~kill),
    .cell_dx        (entry_dx),
    .cell_offset    (entry_offset),
    .cell_edge      (entry_edge),
    .estimate_valid (estimate_valid),
    .estimate_i     (estimate_i),
    .estimate_q     (estimate_q)
  );

  precombiner u_precomb (
    .clk        (clk),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .cell_valid (estimate_valid),
    .cell_mask  (late_flags[0]),
    .estimate_i (estimate_i),
    .estimate_q (estimate_q),
    .sample_i   (late_i),
    .sample_q   (late_q),
    .combined_i (out_w_i),
    .combined_q (out_w_q),
    .power      (out_q)
  );

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      out_valid     <= 1'b0;
      out_sym_start <= 1'b0;
      out_data      <= 1'b0;
      out_gen       <= 1'b0;
      out_zero      <= 1'b0;
      out_warm      <= 1'b0;
    end else begin
      out_valid <= stage[17];
      if (stage[16]) begin
        out_sym_start <= final_flags[4];
        out_data      <= final_flags[3];
        out_gen       <= final_flags[2];
        out_zero      <= final_flags[1];
        out_warm      <= final_flags[0];
      end
    end
  end

endmodule
