// Measurement FIFO for one partition

module meas_fifo #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        credit,

  output logic        out_valid,
  output logic [31:0] out_data,
  input  logic        read
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic                     word_valid;
  logic [31:0]              word_data;
  logic [31:0]              storage [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   count;

  // Capture the partition port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      word_data <= in_data;
    end
  end

  // Write the word
  always_ff @(posedge clk) begin
    if (word_valid) begin
      storage[write_pointer] <= word_data;
    end
  end

  // Move the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (word_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + {{POINTER_WIDTH{1'b0}}, word_valid} - {{POINTER_WIDTH{1'b0}}, read};
    end
  end

  // Return one credit per word read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= read;
    end
  end

  assign out_valid = (count != '0);
  assign out_data = storage[read_pointer];

endmodule
