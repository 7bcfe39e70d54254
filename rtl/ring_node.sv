// -----------------------------------------------------------------------------
// ring_node.sv    Register ring node with configuration and status
// -----------------------------------------------------------------------------

module ring_node
  import che_pkg::*;
#(
  parameter logic [7:0] NODE_ID = 8'h2C
) (
  input  logic       ring_clk,
  input  logic       rst_ring_n,
  input  logic       test_mode,
  input  logic       scan_en,

  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,

  output cfg_t       ring_cfg,
  output logic       request,
  output logic       ring_ready,
  input  logic       acknowledge,
  input  logic       core_ready,

  input  logic       input_error,
  input  logic       phase_mismatch,
  input  logic       warm_up,
  input  logic       cfg_valid
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [5:0]  ADDR_ID     = 6'h00;
  localparam logic [5:0]  ADDR_CTRL   = 6'h01;
  localparam logic [5:0]  ADDR_NOC    = 6'h02;
  localparam logic [5:0]  ADDR_BOOST  = 6'h03;
  localparam logic [5:0]  ADDR_QPSK   = 6'h04;
  localparam logic [5:0]  ADDR_NUC0   = 6'h05;
  localparam logic [5:0]  ADDR_NUC1   = 6'h06;
  localparam logic [5:0]  ADDR_NUC2   = 6'h07;
  localparam logic [5:0]  ADDR_NUC3   = 6'h08;
  localparam logic [5:0]  ADDR_GAIN   = 6'h09;
  localparam logic [5:0]  ADDR_APPLY  = 6'h0A;
  localparam logic [5:0]  ADDR_STATUS = 6'h0B;

  localparam logic [15:0] ID_VALUE    = 16'hC4E1;

  localparam int          GROUPS      = 9;

  // ---------------------------------------------------------------------------
  // Port registers and framing
  // ---------------------------------------------------------------------------

  logic       in_valid;
  logic [7:0] in_data;
  logic [2:0] position;

  always_ff @(posedge ring_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      in_valid <= 1'b0;
      in_data  <= 8'h00;
    end else begin
      in_valid <= ring_in_valid;
      in_data  <= ring_in_data;
    end
  end

  // Bytes of the current frame ahead of the one in the port register
  always_ff @(posedge ring_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      position <= 3'd0;
    end else if (!in_valid) begin
      position <= 3'd0;
    end else if (position != 3'd4) begin
      position <= position + 3'd1;
    end
  end

  logic byte_address;
  logic byte_command;
  logic byte_high;
  logic byte_low;

  assign byte_address = in_valid && (position == 3'd0);
  assign byte_command = in_valid && (position == 3'd1);
  assign byte_high    = in_valid && (position == 3'd2);
  assign byte_low     = in_valid && (position == 3'd3);

  // ---------------------------------------------------------------------------
  // Access decision
  // ---------------------------------------------------------------------------

  logic       pending;
  logic       addressed;
  logic       command_write;
  logic [5:0] command_register;
  logic       read_allowed;
  logic       write_allowed;
  logic       apply_open;
  logic       apply_closed;
  logic       take;
  logic       take_read;
  logic       take_write;
  logic [5:0] register_address;

  assign command_write    = in_data[7];
  assign command_register = in_data[5:0];
  assign read_allowed     = command_register <= ADDR_STATUS;
  assign write_allowed    = (command_register >= ADDR_CTRL) && (command_register <= ADDR_APPLY) && !pending;
  assign apply_closed     = (command_register == ADDR_APPLY) && !apply_open;
  assign take             = addressed && (command_write ? write_allowed && !apply_closed : read_allowed);

  always_ff @(posedge ring_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      addressed <= 1'b0;
    end else if (byte_address) begin
      addressed <= in_data == NODE_ID;
    end
  end

  always_ff @(posedge ring_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      take_read        <= 1'b0;
      take_write       <= 1'b0;
      register_address <= 6'd0;
    end else if (byte_command) begin
      take_read        <= take && !command_write;
      take_write       <= take && command_write;
      register_address <= command_register;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [3:0]  status_sync;
  logic        core_live;
  logic        apply_failed;
  logic [15:0] status_word;
  logic [15:0] read_word;

  assign status_word = {9'd0, apply_failed, status_sync[3], pending, !core_live, status_sync[2:0]};

  always_comb begin
    case (register_address)
      ADDR_ID:     read_word = ID_VALUE;
      ADDR_CTRL:   read_word = {2'd0, ring_cfg.el_shift, ring_cfg.cl_shift, ring_cfg.mu, ring_cfg.constellation,
                                ring_cfg.dy_code, ring_cfg.dx_code};
      ADDR_NOC:    read_word = {3'd0, ring_cfg.noc};
      ADDR_BOOST:  read_word = {8'd0, ring_cfg.boost};
      ADDR_QPSK:   read_word = {8'd0, ring_cfg.qpsk_level};
      ADDR_NUC0:   read_word = {ring_cfg.nuc_u[0], ring_cfg.nuc_v[0]};
      ADDR_NUC1:   read_word = {ring_cfg.nuc_u[1], ring_cfg.nuc_v[1]};
      ADDR_NUC2:   read_word = {ring_cfg.nuc_u[2], ring_cfg.nuc_v[2]};
      ADDR_NUC3:   read_word = {ring_cfg.nuc_u[3], ring_cfg.nuc_v[3]};
      ADDR_GAIN:   read_word = {ring_cfg.cancel_gain, ring_cfg.el_gain};
      ADDR_STATUS: read_word = status_word;
      default:     read_word = 16'd0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Forwarding
  // ---------------------------------------------------------------------------

  logic [7:0] forward_data;

  always_comb begin
    forward_data = in_data;
    if (byte_command && take) begin
      forward_data[6] = 1'b1;
    end
    if (byte_high && take_read) begin
      forward_data = read_word[15:8];
    end
    if (byte_low && take_read) begin
      forward_data = read_word[7:0];
    end
  end

  always_ff @(posedge ring_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'h00;
    end else begin
      ring_out_valid <= in_valid;
      ring_out_data  <= in_valid ? forward_data : 8'h00;
    end
  end

  // ---------------------------------------------------------------------------
  // Register writes
  // ---------------------------------------------------------------------------

  logic               commit;
  logic               commit_apply;
  logic [15:0]        write_word;
  logic [GROUPS-1:0]  write_enable;
  logic [GROUPS-1:0]  write_clk;

  // A write leaves byte 2 unchanged, so the output register still holds it when byte 3 arrives
  assign commit       = byte_low && take_write;
  assign commit_apply = commit && (register_address == ADDR_APPLY);
  assign write_word   = {ring_out_data, in_data};

  // A ring reset leaves the registers as they are and loads the defaults at the second edge after its release. The
  // core has then long stopped copying, so it never takes a half-cleared set.
  logic released;
  logic defaults_due;

  always_ff @(posedge ring_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      released     <= 1'b0;
      defaults_due <= 1'b0;
    end else begin
      released     <= 1'b1;
      defaults_due <= !released;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_write
    assign write_enable[g] = (commit && (register_address == ADDR_CTRL + 6'(g))) || defaults_due;

    clock_gate u_write_gate (
      .clk         (ring_clk),
      .enable      (write_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (write_clk[g])
    );
  end

  cfg_t defaults;

  assign defaults = CFG_DEFAULT;

  // CTRL
  logic [13:0] ctrl_word;

  always_ff @(posedge write_clk[0]) begin
    if (defaults_due) begin
      ctrl_word <= {defaults.el_shift, defaults.cl_shift, defaults.mu, defaults.constellation, defaults.dy_code,
                    defaults.dx_code};
    end else begin
      ctrl_word <= write_word[13:0];
    end
  end

  // NOC
  logic [12:0] noc_word;

  always_ff @(posedge write_clk[1]) begin
    if (defaults_due) begin
      noc_word <= defaults.noc;
    end else begin
      noc_word <= write_word[12:0];
    end
  end

  // BOOST
  logic [7:0] boost_word;

  always_ff @(posedge write_clk[2]) begin
    if (defaults_due) begin
      boost_word <= defaults.boost;
    end else begin
      boost_word <= write_word[7:0];
    end
  end

  // QPSK
  logic [7:0] qpsk_word;

  always_ff @(posedge write_clk[3]) begin
    if (defaults_due) begin
      qpsk_word <= defaults.qpsk_level;
    end else begin
      qpsk_word <= write_word[7:0];
    end
  end

  // NUC0 to NUC3
  logic [3:0][15:0] nuc_word;

  for (genvar p = 0; p < 4; p++) begin : g_nuc
    logic [15:0] point_word;

    always_ff @(posedge write_clk[4+p]) begin
      if (defaults_due) begin
        point_word <= {defaults.nuc_u[p], defaults.nuc_v[p]};
      end else begin
        point_word <= write_word;
      end
    end

    assign nuc_word[p] = point_word;
  end

  // GAIN
  logic [15:0] gain_word;

  always_ff @(posedge write_clk[8]) begin
    if (defaults_due) begin
      gain_word <= {defaults.cancel_gain, defaults.el_gain};
    end else begin
      gain_word <= write_word;
    end
  end

  // Configuration set
  always_comb begin
    ring_cfg.dx_code       = ctrl_word[1:0];
    ring_cfg.dy_code       = ctrl_word[2];
    ring_cfg.constellation = ctrl_word[3];
    ring_cfg.mu            = ctrl_word[7:4];
    ring_cfg.cl_shift      = ctrl_word[10:8];
    ring_cfg.el_shift      = ctrl_word[13:11];
    ring_cfg.noc           = noc_word;
    ring_cfg.boost         = boost_word;
    ring_cfg.qpsk_level    = qpsk_word;
    for (int p = 0; p < 4; p++) begin
      ring_cfg.nuc_u[p] = nuc_word[p][15:8];
      ring_cfg.nuc_v[p] = nuc_word[p][7:0];
    end
    ring_cfg.cancel_gain   = gain_word[15:8];
    ring_cfg.el_gain       = gain_word[7:0];
  end

  // ---------------------------------------------------------------------------
  // Status synchronizers
  // ---------------------------------------------------------------------------

  sync_2ff #(
    .WIDTH (4)
  ) u_status_sync (
    .clk   (ring_clk),
    .rst_n (rst_ring_n),
    .d     ({cfg_valid, warm_up, phase_mismatch, input_error}),
    .q     (status_sync)
  );

  // A core reset clears this at the next edge, no later than its acknowledge toggle arrives
  reset_sync #(
    .CLOCKED_ASSERT (1'b1)
  ) u_core_live (
    .clk       (ring_clk),
    .rst_in_n  (core_ready || test_mode),
    .test_mode (test_mode),
    .rst_out_n (core_live)
  );

  // ---------------------------------------------------------------------------
  // Apply handshake
  // ---------------------------------------------------------------------------

  logic       acknowledge_sync;
  logic [2:0] release_count;
  logic       reload;
  logic       request_toggle;

  sync_2ff #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (rst_ring_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // Release sequence
  always_ff @(posedge ring_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      release_count <= 3'd0;
      ring_ready    <= 1'b0;
    end else if (!ring_ready) begin
      if (!core_live) begin
        release_count <= 3'd0;
      end else if (release_count == 3'd4) begin
        ring_ready <= 1'b1;
      end else begin
        release_count <= release_count + 3'd1;
      end
    end
  end

  // After a ring reset the request is reloaded from the core's acknowledge, and only once the core is out of
  // reset, so that the two sides never reload from each other at the same time. The ready flag follows two
  // edges after the last reload, so the core sees the reloaded request before it sees the ring ready.
  assign reload  = !ring_ready && core_live && (release_count <= 3'd2);
  assign pending = ring_ready && core_live && (request_toggle != acknowledge_sync);

  // An apply is taken only while the core is out of reset, and only when its byte 3 comes after the last reload
  assign apply_open = core_live && (ring_ready || (release_count != 3'd0));

  // Failed applies
  logic apply_busy;

  always_ff @(posedge ring_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      apply_busy   <= 1'b0;
      apply_failed <= 1'b0;
    end else begin
      if (commit_apply) begin
        apply_busy <= 1'b1;
      end else if (!core_live || (request_toggle == acknowledge_sync)) begin
        apply_busy <= 1'b0;
      end
      if (commit_apply) begin
        apply_failed <= 1'b0;
      end else if ((apply_busy && !core_live)
                   || (byte_command && addressed && command_write && write_allowed && apply_closed)) begin
        apply_failed <= 1'b1;
      end
    end
  end

  // Request toggle
  always_ff @(posedge ring_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      request_toggle <= 1'b0;
    end else if (reload) begin
      request_toggle <= acknowledge_sync;
    end else if (commit_apply) begin
      request_toggle <= !request_toggle;
    end
  end

  // The request leaves on the falling edge, 60 ns after the edge that takes byte 3. With three clk stages in
  // the core, an idle core then takes cells from the eighth clk edge after that ring edge at every phase in
  // which that clk edge comes up to 9.36 ns after the ring edge, and from the seventh otherwise.
  always_ff @(negedge ring_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      request <= 1'b0;
    end else begin
      request <= request_toggle;
    end
  end

endmodule
