// Sample input and fan-out

module sample_fanout #(
  parameter int PARTITIONS = 4
) (
  input  logic                       clk,
  input  logic [1:0]                 sample_i,
  input  logic [1:0]                 sample_q,
  output logic [PARTITIONS-1:0][1:0] part_sample_i,
  output logic [PARTITIONS-1:0][1:0] part_sample_q
);

  logic [1:0]                 input_i;
  logic [1:0]                 input_q;
  logic [PARTITIONS-1:0][1:0] stage_i;
  logic [PARTITIONS-1:0][1:0] stage_q;

  // Capture the port
  always_ff @(posedge clk) begin
    input_i <= sample_i;
    input_q <= sample_q;
  end

  // Register a copy for each partition
  // The keep attribute on each single-bit block stops synthesis from merging the copies.
  for (genvar part = 0; part < PARTITIONS; part++) begin : g_part
    for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : g_bit
      (* keep *)
      always_ff @(posedge clk) begin
        stage_i[part][bit_index] <= input_i[bit_index];
      end

      (* keep *)
      always_ff @(posedge clk) begin
        stage_q[part][bit_index] <= input_q[bit_index];
      end
    end
  end

  assign part_sample_i = stage_i;
  assign part_sample_q = stage_q;

endmodule
