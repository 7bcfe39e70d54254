// -----------------------------------------------------------------------------
// reset_sync.sv    Reset synchronizer with asynchronous assertion
// -----------------------------------------------------------------------------

module reset_sync #(
  parameter bit CLOCKED_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stages[0] <= 1'b0;
    end else begin
      stages[0] <= 1'b1;
    end
  end

  // A flag read as data takes its assertion at the next edge too, so that
  // every user of the output sees the one clocked value
  if (CLOCKED_ASSERT) begin : g_clocked
    always_ff @(posedge clk) begin
      stages[1] <= stages[0];
    end
  end else begin : g_async
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        stages[1] <= 1'b0;
      end else begin
        stages[1] <= stages[0];
      end
    end
  end

  // Scan test drives every reset straight from its pin
  assign rst_out_n = test_mode ? rst_in_n : stages[1];

endmodule
