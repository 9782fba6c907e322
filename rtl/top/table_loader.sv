// Legendre table loader

module table_loader (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        load_valid,
  input  logic [1:0]  load_table,
  input  logic [10:0] load_addr,
  input  logic [31:0] load_data,

  output logic        write_gps,
  output logic        write_bds,
  output logic        write_sec,
  output logic [9:0]  write_addr,
  output logic [31:0] write_data
);

  localparam logic [10:0] GPS_WORDS = 11'd320;
  localparam logic [10:0] BDS_WORDS = 11'd321;
  localparam logic [10:0] SEC_WORDS = 11'd451;

  // Drop words past the end of the table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_gps <= 1'b0;
      write_bds <= 1'b0;
      write_sec <= 1'b0;
    end else begin
      write_gps <= load_valid && (load_table == 2'd0) && (load_addr < GPS_WORDS);
      write_bds <= load_valid && (load_table == 2'd1) && (load_addr < BDS_WORDS);
      write_sec <= load_valid && (load_table == 2'd2) && (load_addr < SEC_WORDS);
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      write_addr <= load_addr[9:0];
      write_data <= load_data;
    end
  end

endmodule
