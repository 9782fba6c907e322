// Reset synchronizer and distribution

module reset_sync #(
  parameter int PARTITIONS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  output logic [PARTITIONS-1:0] part_rst_n,
  output logic                  top_early_n,
  output logic                  top_rst_n
);

  logic [1:0]            sync_stage;
  logic [PARTITIONS-1:0] part_stage;
  logic                  top_stage;
  logic                  top_final;

  // Assert at once, release through two stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage <= 2'b00;
    end else begin
      sync_stage <= {sync_stage[0], 1'b1};
    end
  end

  // Register one reset per partition
  // The keep attribute on each single-bit block stops synthesis from merging the copies, which share their input.
  for (genvar part = 0; part < PARTITIONS; part++) begin : g_part
    (* keep *)
    always_ff @(posedge clk) begin
      part_stage[part] <= sync_stage[1];
    end
  end

  // Add one stage for the top logic
  // Every partition registers rst_n once more inside, so the top takes two stages here and leaves reset on the same edge.
  (* keep *)
  always_ff @(posedge clk) begin
    top_stage <= sync_stage[1];
  end

  always_ff @(posedge clk) begin
    top_final <= top_stage;
  end

  assign part_rst_n = part_stage;
  assign top_early_n = top_stage;
  assign top_rst_n = top_final;

endmodule
