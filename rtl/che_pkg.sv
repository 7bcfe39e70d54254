// -----------------------------------------------------------------------------
// che_pkg.sv    Shared configuration and cell types
// -----------------------------------------------------------------------------

package che_pkg;

  // Configuration set
  typedef struct packed {
    logic [1:0]      dx_code;        // 0: 8, 1: 12, 2 and 3: 16
    logic            dy_code;        // 0: 2, 1: 4
    logic            constellation;  // 0: QPSK, 1: 16-point
    logic [3:0]      mu;
    logic [2:0]      cl_shift;
    logic [2:0]      el_shift;
    logic [12:0]     noc;
    logic [7:0]      boost;
    logic [7:0]      qpsk_level;
    logic [3:0][7:0] nuc_u;
    logic [3:0][7:0] nuc_v;
    logic [7:0]      cancel_gain;
    logic [7:0]      el_gain;
  } cfg_t;

  localparam cfg_t CFG_DEFAULT = '{
    dx_code:       2'd0,
    dy_code:       1'b0,
    constellation: 1'b0,
    mu:            4'd6,
    cl_shift:      3'd0,
    el_shift:      3'd0,
    noc:           13'd6913,
    boost:         8'd64,
    qpsk_level:    8'd91,
    nuc_u:         {4{8'h5B}},
    nuc_v:         {4{8'h5B}},
    cancel_gain:   8'h80,
    el_gain:       8'h40
  };

endpackage
