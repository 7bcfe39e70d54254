// -----------------------------------------------------------------------------
// sram_512x32.sv    Grid SRAM wrapper, port 0 read or write
// -----------------------------------------------------------------------------

module sram_512x32 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic        write_enable,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic select_n;
  logic write_n;

  assign select_n = ~(read_enable | write_enable);
  assign write_n  = ~write_enable;

  // Port 1 is tied off
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk),
    .csb0   (select_n),
    .web0   (write_n),
    .wmask0 (4'hF),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (read_data),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

endmodule
