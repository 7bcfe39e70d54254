// -----------------------------------------------------------------------------
// config_sync.sv    Apply handshake and front shadow configuration
// -----------------------------------------------------------------------------

module config_sync
  import che_pkg::cfg_t;
(
  input  logic clk,
  input  logic rst_core_n,
  input  logic test_mode,
  input  logic scan_en,

  input  cfg_t ring_cfg,
  input  logic request,
  input  logic ring_ready,
  output logic acknowledge,
  output logic core_ready,

  input  logic input_idle,
  input  logic input_start,

  output cfg_t front_cfg,
  output logic front_gen,
  output logic cfg_valid,
  output logic cfg_load,
  output logic pattern_changed
);

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  logic request_sync;
  logic request_seen;
  logic ring_live;

  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (request),
    .q     (request_sync)
  );

  // Third stage, which sets the apply latency
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_sync;
    end
  end

  // A ring reset clears this at the next edge, two edges ahead of the request toggle that it also clears
  reset_sync #(
    .CLOCKED_ASSERT (1'b1)
  ) u_ring_live (
    .clk       (clk),
    .rst_in_n  (ring_ready || test_mode),
    .test_mode (test_mode),
    .rst_out_n (ring_live)
  );

  // ---------------------------------------------------------------------------
  // Release sequence
  // ---------------------------------------------------------------------------

  logic [2:0] release_count;
  logic       reload;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      release_count <= 3'd0;
      core_ready    <= 1'b0;
    end else if (!core_ready) begin
      if (release_count == 3'd4) begin
        core_ready <= 1'b1;
      end else begin
        release_count <= release_count + 3'd1;
      end
    end
  end

  // The acknowledge follows the request until the request stages have filled, so that an apply pending at the
  // core reset is dropped
  assign reload = !core_ready && (release_count <= 3'd3);

  // ---------------------------------------------------------------------------
  // Load rule
  // ---------------------------------------------------------------------------

  logic load;

  assign load = core_ready && ring_live && (request_seen != acknowledge) && (input_idle || input_start);

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      acknowledge <= 1'b0;
    end else if (reload) begin
      acknowledge <= request_seen;
    end else if (load) begin
      acknowledge <= !acknowledge;
    end
  end

  // ---------------------------------------------------------------------------
  // Front shadow set
  // ---------------------------------------------------------------------------

  logic shadow_enable;
  logic shadow_clk;

  // Clocked in reset as well, so that a simulator clears the set when the reset never falls
  assign shadow_enable = load || !rst_core_n;

  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_enable),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      front_cfg <= '0;
    end else begin
      front_cfg <= ring_cfg;
    end
  end

  // ---------------------------------------------------------------------------
  // Load flags
  // ---------------------------------------------------------------------------

  // Codes 2 and 3 both give a spacing of 16
  function automatic logic [1:0] spacing(input logic [1:0] dx_code);
    return dx_code[1] ? 2'd2 : {1'b0, dx_code[0]};
  endfunction

  logic pattern_differs;
  logic copied;

  // A new NOC moves the last column and, with a carrier reduction, every column
  assign pattern_differs = !cfg_valid
                        || (spacing(ring_cfg.dx_code) != spacing(front_cfg.dx_code))
                        || (ring_cfg.dy_code != front_cfg.dy_code)
                        || (ring_cfg.noc != front_cfg.noc);

  // The generation changes only at the first symbol start after one or more copies. Two copies in one idle gap
  // would otherwise restore the old bit, and the units behind the look-ahead would miss both.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      front_gen       <= 1'b0;
      copied          <= 1'b0;
      cfg_valid       <= 1'b0;
      cfg_load        <= 1'b0;
      pattern_changed <= 1'b0;
    end else begin
      front_gen       <= front_gen ^ (input_start && (copied || load));
      copied          <= !input_start && (copied || load);
      cfg_valid       <= cfg_valid || load;
      cfg_load        <= load;
      pattern_changed <= load && pattern_differs;
    end
  end

endmodule
