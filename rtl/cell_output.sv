// -----------------------------------------------------------------------------
// cell_output.sv    Weight scaling and output port registers
// -----------------------------------------------------------------------------

module cell_output
  import che_pkg::*;
#(
  parameter bit ENHANCED    = 1'b0,
  parameter int VALUE_WIDTH = 11
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  cfg_t                   front_cfg,

  input  logic                   carrier_valid,
  input  logic                   carrier_data,
  input  logic                   carrier_sym_start,
  input  logic                   carrier_zero,
  input  logic                   carrier_gen,
  input  logic [VALUE_WIDTH-1:0] value_i,
  input  logic [VALUE_WIDTH-1:0] value_q,
  input  logic [17:0]            power,

  output logic                   out_valid,
  output logic                   out_first,
  output logic [9:0]             out_i,
  output logic [9:0]             out_q,
  output logic [7:0]             out_csi
);

  // ---------------------------------------------------------------------------
  // Shift copy
  // ---------------------------------------------------------------------------

  logic       shift_loaded;
  logic       shift_gen;
  logic [2:0] shift_copy;
  logic       shift_take;
  logic [2:0] shift_front;
  logic [2:0] shift;

  assign shift_front = ENHANCED ? front_cfg.el_shift : front_cfg.cl_shift;
  assign shift_take  = shift_loaded ? (carrier_gen != shift_gen) : carrier_valid;
  assign shift       = shift_take ? shift_front : shift_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_loaded <= 1'b0;
      shift_gen    <= 1'b0;
      shift_copy   <= '0;
    end else if (shift_take) begin
      shift_loaded <= 1'b1;
      shift_gen    <= carrier_gen;
      shift_copy   <= shift_front;
    end
  end

  // ---------------------------------------------------------------------------
  // Cell and weight
  // ---------------------------------------------------------------------------

  logic [9:0]  cell_i;
  logic [9:0]  cell_q;
  logic [7:0]  weight;
  logic [14:0] halved;
  logic [15:0] rounded;

  function automatic logic [9:0] saturate10(input logic [VALUE_WIDTH-1:0] value);
    if (value[VALUE_WIDTH-1] && !(&value[VALUE_WIDTH-2:9])) begin
      return 10'h200;
    end
    if (!value[VALUE_WIDTH-1] && (|value[VALUE_WIDTH-2:9])) begin
      return 10'h1ff;
    end
    return value[9:0];
  endfunction

  // Weight is usat(rsh(P, 4 + shift), 8), formed as a shift by one bit less
  // and a rounding half step.
  assign halved  = 15'(power >> (4'd3 + 4'(shift)));
  assign rounded = 16'(halved) + 16'd1;
  assign weight  = (|rounded[15:9]) ? 8'hff : rounded[8:1];

  assign cell_i = saturate10(value_i);
  assign cell_q = saturate10(value_q);

  // ---------------------------------------------------------------------------
  // First data carrier of a symbol
  // ---------------------------------------------------------------------------

  logic pending_first;
  logic cell_valid;
  logic cell_first;

  assign cell_valid = carrier_valid && carrier_data;
  assign cell_first = cell_valid && (carrier_sym_start || pending_first);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_first <= 1'b0;
    end else if (carrier_valid) begin
      pending_first <= carrier_sym_start ? !carrier_data : pending_first && !carrier_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_i     <= '0;
      out_q     <= '0;
      out_csi   <= '0;
    end else begin
      out_valid <= cell_valid;
      out_first <= cell_first;
      out_i     <= (cell_valid && !carrier_zero) ? cell_i : '0;
      out_q     <= (cell_valid && !carrier_zero) ? cell_q : '0;
      out_csi   <= (cell_valid && !carrier_zero) ? weight : '0;
    end
  end

endmodule
