// -----------------------------------------------------------------------------
// sram_256x32.sv    Look-ahead SRAM wrapper, write and read every cycle
// -----------------------------------------------------------------------------

module sram_256x32 (
  input  logic        clk,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (clk),
    .csb0   (1'b0),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (1'b0),
    .addr1  (read_address),
    .dout1  (read_data)
  );

endmodule
