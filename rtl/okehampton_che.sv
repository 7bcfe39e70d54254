// -----------------------------------------------------------------------------
// okehampton_che.sv    Channel estimator and layered-division equalizer
// -----------------------------------------------------------------------------

module okehampton_che
  import che_pkg::cfg_t;
#(
  parameter int         INTERP_TAPS = 4,
  parameter logic [7:0] NODE_ID     = 8'h2C
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       fft_valid,
  input  logic       fft_sym_start,
  input  logic [1:0] fft_type,
  input  logic [9:0] fft_i,
  input  logic [9:0] fft_q,

  output logic       cl_valid,
  output logic       cl_first,
  output logic [9:0] cl_i,
  output logic [9:0] cl_q,
  output logic [7:0] cl_csi,

  output logic       el_valid,
  output logic       el_first,
  output logic [9:0] el_i,
  output logic [9:0] el_q,
  output logic [7:0] el_csi,

  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,

  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [8:0] scan_in,
  output logic [8:0] scan_out
);

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic rst_core_n;
  logic rst_ring_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_ring_n)
  );

  // ===========================================================================
  // Register ring and configuration crossing
  // ===========================================================================

  cfg_t ring_cfg;
  cfg_t front_cfg;
  logic request;
  logic ring_ready;
  logic acknowledge;
  logic core_ready;
  logic front_gen;
  logic cfg_valid;
  logic cfg_load;
  logic pattern_changed;
  logic input_idle;
  logic input_start;
  logic input_error;
  logic phase_mismatch;
  logic warm_up;

  ring_node #(
    .NODE_ID (NODE_ID)
  ) u_ring (
    .ring_clk       (ring_clk),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_cfg       (ring_cfg),
    .request        (request),
    .ring_ready     (ring_ready),
    .acknowledge    (acknowledge),
    .core_ready     (core_ready),
    .input_error    (input_error),
    .phase_mismatch (phase_mismatch),
    .warm_up        (warm_up),
    .cfg_valid      (cfg_valid)
  );

  config_sync u_config (
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .ring_cfg        (ring_cfg),
    .request         (request),
    .ring_ready      (ring_ready),
    .acknowledge     (acknowledge),
    .core_ready      (core_ready),
    .input_idle      (input_idle),
    .input_start     (input_start),
    .front_cfg       (front_cfg),
    .front_gen       (front_gen),
    .cfg_valid       (cfg_valid),
    .cfg_load        (cfg_load),
    .pattern_changed (pattern_changed)
  );

  // ===========================================================================
  // Input stage and pilot tracker
  // ===========================================================================

  logic       cell_valid;
  logic       cell_start;
  logic [1:0] cell_antenna;
  logic       cell_standin;
  logic       cell_data;
  logic       cell_gen;
  logic       cell_zero;
  logic       cell_warm;
  logic [1:0] cell_phase;
  logic [1:0] cell_dx;
  logic       cell_dy;
  logic       cell_reach;
  logic [9:0] cell_i;
  logic [9:0] cell_q;
  logic       cell_pilot;
  logic [1:0] cell_shift;
  logic [9:0] cell_column;
  logic [7:0] cell_boost;
  logic       zero_post;
  logic [7:0] zero_back;
  logic       zero_from_start;

  che_input #(
    .INTERP_TAPS (INTERP_TAPS)
  ) u_input (
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .scan_en         (scan_en),
    .fft_valid       (fft_valid),
    .fft_sym_start   (fft_sym_start),
    .fft_type        (fft_type),
    .fft_i           (fft_i),
    .fft_q           (fft_q),
    .front_cfg       (front_cfg),
    .front_gen       (front_gen),
    .cfg_valid       (cfg_valid),
    .cfg_load        (cfg_load),
    .pattern_changed (pattern_changed),
    .input_idle      (input_idle),
    .input_start     (input_start),
    .input_error     (input_error),
    .phase_mismatch  (phase_mismatch),
    .warm_up         (warm_up),
    .cell_valid      (cell_valid),
    .cell_start      (cell_start),
    .cell_antenna    (cell_antenna),
    .cell_standin    (cell_standin),
    .cell_data       (cell_data),
    .cell_gen        (cell_gen),
    .cell_zero       (cell_zero),
    .cell_warm       (cell_warm),
    .cell_phase      (cell_phase),
    .cell_dx         (cell_dx),
    .cell_dy         (cell_dy),
    .cell_reach      (cell_reach),
    .cell_i          (cell_i),
    .cell_q          (cell_q),
    .cell_pilot      (cell_pilot),
    .cell_shift      (cell_shift),
    .cell_column     (cell_column),
    .cell_boost      (cell_boost),
    .zero_post       (zero_post),
    .zero_back       (zero_back),
    .zero_from_start (zero_from_start)
  );

  logic [3:0]      pilot_valid;
  logic [9:0]      pilot_column;
  logic            pilot_warm;
  logic [3:0][9:0] pilot_e_i;
  logic [3:0][9:0] pilot_e_q;
  logic [3:0][1:0] pilot_shift;

  pilot_tracker u_tracker (
    .clk          (clk),
    .rst_core_n   (rst_core_n),
    .scan_en      (scan_en),
    .cell_valid   (cell_valid),
    .cell_start   (cell_start),
    .cell_antenna (cell_antenna),
    .cell_standin (cell_standin),
    .cell_pilot   (cell_pilot),
    .cell_shift   (cell_shift),
    .cell_column  (cell_column),
    .cell_warm    (cell_warm),
    .cell_i       (cell_i),
    .cell_q       (cell_q),
    .cell_boost   (cell_boost),
    .pilot_valid  (pilot_valid),
    .pilot_column (pilot_column),
    .pilot_warm   (pilot_warm),
    .pilot_e_i    (pilot_e_i),
    .pilot_e_q    (pilot_e_q),
    .pilot_shift  (pilot_shift)
  );

  // ===========================================================================
  // Look-ahead buffer
  // ===========================================================================

  logic       la_valid;
  logic [1:0] la_antenna;
  logic       la_start;
  logic [3:0] la_kill;
  logic       la_data;
  logic       la_gen;
  logic       la_zero;
  logic       la_warm;
  logic [1:0] la_phase;
  logic [1:0] la_dx;
  logic       la_dy;
  logic       la_reach;
  logic [9:0] la_i;
  logic [9:0] la_q;

  lookahead_buffer u_lookahead (
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .cell_valid      (cell_valid),
    .cell_start      (cell_start),
    .cell_data       (cell_data),
    .cell_gen        (cell_gen),
    .cell_zero       (cell_zero),
    .cell_warm       (cell_warm),
    .cell_phase      (cell_phase),
    .cell_dx         (cell_dx),
    .cell_dy         (cell_dy),
    .cell_reach      (cell_reach),
    .cell_i          (cell_i),
    .cell_q          (cell_q),
    .zero_post       (zero_post),
    .zero_back       (zero_back),
    .zero_from_start (zero_from_start),
    .la_valid        (la_valid),
    .la_antenna      (la_antenna),
    .la_start        (la_start),
    .la_kill         (la_kill),
    .la_data         (la_data),
    .la_gen          (la_gen),
    .la_zero         (la_zero),
    .la_warm         (la_warm),
    .la_phase        (la_phase),
    .la_dx           (la_dx),
    .la_dy           (la_dy),
    .la_reach        (la_reach),
    .la_i            (la_i),
    .la_q            (la_q)
  );

  // ===========================================================================
  // Grid tiles, one per antenna
  // ===========================================================================

  logic [3:0]       tile_valid;
  logic [3:0]       tile_sym_start;
  logic [3:0]       tile_data;
  logic [3:0]       tile_warm;
  logic [3:0]       tile_zero;
  logic [3:0]       tile_gen;
  logic [3:0][11:0] tile_w_i;
  logic [3:0][11:0] tile_w_q;
  logic [3:0][11:0] tile_q;

  grid_tile #(
    .ANTENNA     (0),
    .INTERP_TAPS (INTERP_TAPS)
  ) u_tile0 (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .in_valid      (la_valid),
    .in_antenna    (la_antenna),
    .in_start      (la_start),
    .in_kill       (la_kill),
    .in_data       (la_data),
    .in_gen        (la_gen),
    .in_zero       (la_zero),
    .in_warm       (la_warm),
    .in_phase      (la_phase),
    .in_dx         (la_dx),
    .in_dy         (la_dy),
    .in_reach      (la_reach),
    .in_i          (la_i),
    .in_q          (la_q),
    .pilot_valid   (pilot_valid[0]),
    .pilot_column  (pilot_column),
    .pilot_e_i     (pilot_e_i[0]),
    .pilot_e_q     (pilot_e_q[0]),
    .pilot_shift   (pilot_shift[0]),
    .pilot_warm    (pilot_warm),
    .out_valid     (tile_valid[0]),
    .out_sym_start (tile_sym_start[0]),
    .out_data      (tile_data[0]),
    .out_warm      (tile_warm[0]),
    .out_zero      (tile_zero[0]),
    .out_gen       (tile_gen[0]),
    .out_w_i       (tile_w_i[0]),
    .out_w_q       (tile_w_q[0]),
    .out_q         (tile_q[0])
  );

  grid_tile #(
    .ANTENNA     (1),
    .INTERP_TAPS (INTERP_TAPS)
  ) u_tile1 (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .in_valid      (la_valid),
    .in_antenna    (la_antenna),
    .in_start      (la_start),
    .in_kill       (la_kill),
    .in_data       (la_data),
    .in_gen        (la_gen),
    .in_zero       (la_zero),
    .in_warm       (la_warm),
    .in_phase      (la_phase),
    .in_dx         (la_dx),
    .in_dy         (la_dy),
    .in_reach      (la_reach),
    .in_i          (la_i),
    .in_q          (la_q),
    .pilot_valid   (pilot_valid[1]),
    .pilot_column  (pilot_column),
    .pilot_e_i     (pilot_e_i[1]),
    .pilot_e_q     (pilot_e_q[1]),
    .pilot_shift   (pilot_shift[1]),
    .pilot_warm    (pilot_warm),
    .out_valid     (tile_valid[1]),
    .out_sym_start (tile_sym_start[1]),
    .out_data      (tile_data[1]),
    .out_warm      (tile_warm[1]),
    .out_zero      (tile_zero[1]),
    .out_gen       (tile_gen[1]),
    .out_w_i       (tile_w_i[1]),
    .out_w_q       (tile_w_q[1]),
    .out_q         (tile_q[1])
  );

  grid_tile #(
    .ANTENNA     (2),
    .INTERP_TAPS (INTERP_TAPS)
  ) u_tile2 (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .in_valid      (la_valid),
    .in_antenna    (la_antenna),
    .in_start      (la_start),
    .in_kill       (la_kill),
    .in_data       (la_data),
    .in_gen        (la_gen),
    .in_zero       (la_zero),
    .in_warm       (la_warm),
    .in_phase      (la_phase),
    .in_dx         (la_dx),
    .in_dy         (la_dy),
    .in_reach      (la_reach),
    .in_i          (la_i),
    .in_q          (la_q),
    .pilot_valid   (pilot_valid[2]),
    .pilot_column  (pilot_column),
    .pilot_e_i     (pilot_e_i[2]),
    .pilot_e_q     (pilot_e_q[2]),
    .pilot_shift   (pilot_shift[2]),
    .pilot_warm    (pilot_warm),
    .out_valid     (tile_valid[2]),
    .out_sym_start (tile_sym_start[2]),
    .out_data      (tile_data[2]),
    .out_warm      (tile_warm[2]),
    .out_zero      (tile_zero[2]),
    .out_gen       (tile_gen[2]),
    .out_w_i       (tile_w_i[2]),
    .out_w_q       (tile_w_q[2]),
    .out_q         (tile_q[2])
  );

  grid_tile #(
    .ANTENNA     (3),
    .INTERP_TAPS (INTERP_TAPS)
  ) u_tile3 (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .in_valid      (la_valid),
    .in_antenna    (la_antenna),
    .in_start      (la_start),
    .in_kill       (la_kill),
    .in_data       (la_data),
    .in_gen        (la_gen),
    .in_zero       (la_zero),
    .in_warm       (la_warm),
    .in_phase      (la_phase),
    .in_dx         (la_dx),
    .in_dy         (la_dy),
    .in_reach      (la_reach),
    .in_i          (la_i),
    .in_q          (la_q),
    .pilot_valid   (pilot_valid[3]),
    .pilot_column  (pilot_column),
    .pilot_e_i     (pilot_e_i[3]),
    .pilot_e_q     (pilot_e_q[3]),
    .pilot_shift   (pilot_shift[3]),
    .pilot_warm    (pilot_warm),
    .out_valid     (tile_valid[3]),
    .out_sym_start (tile_sym_start[3]),
    .out_data      (tile_data[3]),
    .out_warm      (tile_warm[3]),
    .out_zero      (tile_zero[3]),
    .out_gen       (tile_gen[3]),
    .out_w_i       (tile_w_i[3]),
    .out_w_q       (tile_w_q[3]),
    .out_q         (tile_q[3])
  );

  // ===========================================================================
  // Correction loop and canceller
  // ===========================================================================

  logic        core_valid;
  logic        core_data;
  logic        core_sym_start;
  logic        core_zero;
  logic        core_gen;
  logic [12:0] core_z_i;
  logic [12:0] core_z_q;
  logic [17:0] core_power;

  logic        refine_valid;
  logic        refine_first;
  logic [11:0] refine_w_i;
  logic [11:0] refine_w_q;
  logic [11:0] refine_q;
  logic [11:0] refine_c_i;
  logic [11:0] refine_c_q;
  logic [11:0] refine_k;
  logic        refine_data;
  logic        refine_sym_start;
  logic        refine_zero;
  logic        refine_gen;
  logic [9:0]  refine_x_i;
  logic [9:0]  refine_x_q;

  correction_loop u_loop (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .front_cfg        (front_cfg),
    .tile_valid       (tile_valid),
    .tile_sym_start   (tile_sym_start),
    .tile_data        (tile_data),
    .tile_warm        (tile_warm),
    .tile_zero        (tile_zero),
    .tile_gen         (tile_gen),
    .tile_w_i         (tile_w_i),
    .tile_w_q         (tile_w_q),
    .tile_q           (tile_q),
    .core_valid       (core_valid),
    .core_data        (core_data),
    .core_sym_start   (core_sym_start),
    .core_zero        (core_zero),
    .core_gen         (core_gen),
    .core_z_i         (core_z_i),
    .core_z_q         (core_z_q),
    .core_power       (core_power),
    .refine_valid     (refine_valid),
    .refine_first     (refine_first),
    .refine_w_i       (refine_w_i),
    .refine_w_q       (refine_w_q),
    .refine_q         (refine_q),
    .refine_c_i       (refine_c_i),
    .refine_c_q       (refine_c_q),
    .refine_k         (refine_k),
    .refine_data      (refine_data),
    .refine_sym_start (refine_sym_start),
    .refine_zero      (refine_zero),
    .refine_gen       (refine_gen),
    .refine_x_i       (refine_x_i),
    .refine_x_q       (refine_x_q)
  );

  logic        enhanced_valid;
  logic        enhanced_data;
  logic        enhanced_sym_start;
  logic        enhanced_zero;
  logic        enhanced_gen;
  logic [13:0] enhanced_i;
  logic [13:0] enhanced_q;
  logic [17:0] enhanced_power;

  canceller u_cancel (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .scan_en            (scan_en),
    .front_cfg          (front_cfg),
    .refine_valid       (refine_valid),
    .refine_first       (refine_first),
    .refine_w_i         (refine_w_i),
    .refine_w_q         (refine_w_q),
    .refine_q           (refine_q),
    .refine_c_i         (refine_c_i),
    .refine_c_q         (refine_c_q),
    .refine_k           (refine_k),
    .refine_data        (refine_data),
    .refine_sym_start   (refine_sym_start),
    .refine_zero        (refine_zero),
    .refine_gen         (refine_gen),
    .refine_x_i         (refine_x_i),
    .refine_x_q         (refine_x_q),
    .enhanced_valid     (enhanced_valid),
    .enhanced_data      (enhanced_data),
    .enhanced_sym_start (enhanced_sym_start),
    .enhanced_zero      (enhanced_zero),
    .enhanced_gen       (enhanced_gen),
    .enhanced_i         (enhanced_i),
    .enhanced_q         (enhanced_q),
    .enhanced_power     (enhanced_power)
  );

  // ===========================================================================
  // Cell outputs
  // ===========================================================================

  cell_output #(
    .ENHANCED    (1'b0),
    .VALUE_WIDTH (13)
  ) u_cl_out (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .front_cfg         (front_cfg),
    .carrier_valid     (core_valid),
    .carrier_data      (core_data),
    .carrier_sym_start (core_sym_start),
    .carrier_zero      (core_zero),
    .carrier_gen       (core_gen),
    .value_i           (core_z_i),
    .value_q           (core_z_q),
    .power             (core_power),
    .out_valid         (cl_valid),
    .out_first         (cl_first),
    .out_i             (cl_i),
    .out_q             (cl_q),
    .out_csi           (cl_csi)
  );

  cell_output #(
    .ENHANCED    (1'b1),
    .VALUE_WIDTH (14)
  ) u_el_out (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .front_cfg         (front_cfg),
    .carrier_valid     (enhanced_valid),
    .carrier_data      (enhanced_data),
    .carrier_sym_start (enhanced_sym_start),
    .carrier_zero      (enhanced_zero),
    .carrier_gen       (enhanced_gen),
    .value_i           (enhanced_i),
    .value_q           (enhanced_q),
    .power             (enhanced_power),
    .out_valid         (el_valid),
    .out_first         (el_first),
    .out_i             (el_i),
    .out_q             (el_q),
    .out_csi           (el_csi)
  );

  // ===========================================================================
  // Scan
  // ===========================================================================

  // Chains are stitched after placement, which drives these ports
  assign scan_out = 9'd0;

endmodule
