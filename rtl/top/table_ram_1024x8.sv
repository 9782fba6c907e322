// Legendre table SRAM, 1024 x 8

module table_ram_1024x8 (
  input  logic        clk,

  input  logic        port0_select,
  input  logic        port0_write,
  input  logic [9:0]  port0_addr,
  input  logic [7:0]  port0_wdata,
  output logic [7:0]  port0_rdata,

  input  logic        port1_select,
  input  logic [9:0]  port1_addr,
  output logic [7:0]  port1_rdata
);

  logic port0_select_n;
  logic port0_write_n;
  logic port1_select_n;

  assign port0_select_n = !port0_select;
  assign port0_write_n = !port0_write;
  assign port1_select_n = !port1_select;

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_sram (
    .clk0   (clk),
    .csb0   (port0_select_n),
    .web0   (port0_write_n),
    .wmask0 (1'b1),
    .addr0  (port0_addr),
    .din0   (port0_wdata),
    .dout0  (port0_rdata),
    .clk1   (clk),
    .csb1   (port1_select_n),
    .addr1  (port1_addr),
    .dout1  (port1_rdata)
  );

endmodule
