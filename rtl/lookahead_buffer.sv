// -----------------------------------------------------------------------------
// lookahead_buffer.sv    256-cycle cell delay line with zero-weight marking
// -----------------------------------------------------------------------------

module lookahead_buffer (
  input  logic       clk,
  input  logic       rst_core_n,

  input  logic       cell_valid,
  input  logic       cell_start,
  input  logic       cell_data,
  input  logic       cell_gen,
  input  logic       cell_zero,
  input  logic       cell_warm,
  input  logic [1:0] cell_phase,
  input  logic [1:0] cell_dx,
  input  logic       cell_dy,
  input  logic       cell_reach,
  input  logic [9:0] cell_i,
  input  logic [9:0] cell_q,
  input  logic       zero_post,
  input  logic [7:0] zero_back,
  input  logic       zero_from_start,

  output logic       la_valid,
  output logic [1:0] la_antenna,
  output logic       la_start,
  output logic [3:0] la_kill,
  output logic       la_data,
  output logic       la_gen,
  output logic       la_zero,
  output logic       la_warm,
  output logic [1:0] la_phase,
  output logic [1:0] la_dx,
  output logic       la_dy,
  output logic       la_reach,
  output logic [9:0] la_i,
  output logic [9:0] la_q
);

  localparam int QUEUE_DEPTH = 3;

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  logic [11:0] write_flags;
  logic [19:0] write_sample;
  logic [7:0]  write_address;
  logic [7:0]  read_address;
  logic        filled;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_flags     <= 12'd0;
      write_address   <= 8'd0;
      read_address    <= 8'd1;
      filled          <= 1'b0;
    end else begin
      write_flags     <= {cell_valid, cell_start, cell_data, cell_gen, cell_zero, cell_warm,
                          cell_phase, cell_dx, cell_dy, cell_reach};
      write_address   <= write_address + 8'd1;
      read_address    <= read_address + 8'd1;
      filled          <= filled | (write_address == 8'd255);
    end
  end

  always_ff @(posedge clk) begin
    write_sample <= {cell_i, cell_q};
  end

  logic [31:0] read_word;

  sram_256x32 u_ram (
    .clk           (clk),
    .write_address (write_address),
    .write_data    ({write_flags, write_sample}),
    .read_address  (read_address),
    .read_data     (read_word)
  );

  // ---------------------------------------------------------------------------
  // Zero-weight spans
  // ---------------------------------------------------------------------------

  // Each span runs from its first to its last word address. A span that starts
  // at its symbol's first cell is merged into the span still waiting, because
  // every word between the two already carries zero weight or no cell.
  // Spans are taken from the input stage in the cycle before their last word
  // is written, so that a span of 255 words is queued before its first word
  // is read.
  logic [QUEUE_DEPTH-1:0]      span_valid;
  logic [QUEUE_DEPTH-1:0][7:0] span_first;
  logic [QUEUE_DEPTH-1:0][7:0] span_last;
  logic                        span_active;
  logic                        span_hit;
  logic                        span_done;
  logic [7:0]                  post_first;
  logic [7:0]                  post_last;
  logic                        post_merge;
  logic [1:0]                  span_count;
  logic [1:0]                  kept_count;

  assign span_hit   = span_valid[0] & (span_active | (read_address == span_first[0]));
  assign span_done  = span_hit & (read_address == span_last[0]);
  assign post_first = write_address - zero_back + 8'd1;
  assign post_last  = write_address;

  always_comb begin
    span_count = 2'd0;
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      span_count = span_count + {1'b0, span_valid[index]};
    end
  end

  assign kept_count = span_count - {1'b0, span_done};
  assign post_merge = (kept_count != 2'd0) & (zero_from_start | (kept_count == 2'(QUEUE_DEPTH)));

  logic [QUEUE_DEPTH-1:0]      next_valid;
  logic [QUEUE_DEPTH-1:0][7:0] next_first;
  logic [QUEUE_DEPTH-1:0][7:0] next_last;

  always_comb begin
    next_valid = span_valid;
    next_first = span_first;
    next_last  = span_last;

    // Pop the finished span
    if (span_done) begin
      for (int index = 0; index < QUEUE_DEPTH - 1; index++) begin
        next_valid[index] = span_valid[index + 1];
        next_first[index] = span_first[index + 1];
        next_last[index]  = span_last[index + 1];
      end
      next_valid[QUEUE_DEPTH - 1] = 1'b0;
    end

    // Extend the last span or append a new one
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      if (zero_post && post_merge && 2'(index + 1) == kept_count) begin
        next_last[index] = post_last;
      end
      if (zero_post && !post_merge && 2'(index) == kept_count) begin
        next_valid[index] = 1'b1;
        next_first[index] = post_first;
        next_last[index]  = post_last;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      span_valid  <= '0;
      span_first  <= '0;
      span_last   <= '0;
      span_active <= 1'b0;
    end else begin
      span_valid  <= next_valid;
      span_first  <= next_first;
      span_last   <= next_last;
      span_active <= span_hit & ~span_done;
    end
  end

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  logic [1:0]  read_mark;
  logic [1:0]  read_usable;
  logic [31:0] captured;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_mark   <= 2'd0;
      read_usable <= 2'd0;
    end else begin
      read_mark   <= {read_mark[0], span_hit};
      read_usable <= {read_usable[0], filled | (write_address == 8'd255)};
    end
  end

  always_ff @(posedge clk) begin
    captured <= read_word;
  end

  // Antenna count and cut carriers
  logic       word_valid;
  logic       word_start;
  logic [1:0] carrier_count;
  logic [1:0] word_antenna;
  logic [3:0] word_kill;

  assign word_valid   = read_usable[1] & captured[31];
  assign word_start   = word_valid & captured[30];
  assign word_antenna = word_start ? 2'd0 : carrier_count;

  always_comb begin
    case (carrier_count)
      2'd1:    word_kill = 4'b0001;
      2'd2:    word_kill = 4'b0011;
      2'd3:    word_kill = 4'b0111;
      default: word_kill = 4'b0000;
    endcase
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      carrier_count <= 2'd0;
      la_valid      <= 1'b0;
      la_antenna    <= 2'd0;
      la_start      <= 1'b0;
      la_kill       <= 4'd0;
      la_data       <= 1'b0;
      la_gen        <= 1'b0;
      la_zero       <= 1'b0;
      la_warm       <= 1'b0;
      la_phase      <= 2'd0;
      la_dx         <= 2'd0;
      la_dy         <= 1'b0;
      la_reach      <= 1'b0;
    end else begin
      if (word_valid) begin
        carrier_count <= word_antenna + 2'd1;
      end
      la_valid   <= word_valid;
      la_antenna <= word_antenna;
      la_start   <= word_start;
      la_kill    <= word_start ? word_kill : 4'd0;
      la_data    <= word_valid & captured[29];
      la_gen     <= word_valid & captured[28];
      la_zero    <= word_valid & (captured[27] | read_mark[1]);
      la_warm    <= word_valid & captured[26];
      la_phase   <= word_valid ? captured[25:24] : 2'd0;
      la_dx      <= word_valid ? captured[23:22] : 2'd0;
      la_dy      <= word_valid & captured[21];
      la_reach   <= word_valid & captured[20];
    end
  end

  always_ff @(posedge clk) begin
    la_i <= captured[19:10];
    la_q <= captured[9:0];
  end

endmodule
