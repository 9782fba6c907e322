// Epoch counter

module epoch_counter #(
  parameter int PARTITIONS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  restart,
  input  logic [19:0]           period_value,
  output logic [PARTITIONS-1:0] epoch_tick
);

  localparam logic [19:0] PERIOD_RESET = 20'd81839;

  logic [19:0]           period;
  logic [19:0]           offset;
  logic                  epoch_start;
  logic [PARTITIONS-1:0] tick_stage;

  // Find the first sample of an epoch
  // The offset belongs to the sample in the fan-out stage, which is aligned with the tick registers.
  assign epoch_start = restart || (offset == period);

  // Load the new period at the restart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      period <= PERIOD_RESET;
    end else if (restart) begin
      period <= period_value;
    end
  end

  // Count samples within the epoch
  // Reset to the offset of sample -2, which is in the fan-out stage in the first cycle out of reset, so the first tick comes with sample 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset <= PERIOD_RESET - 20'd1;
    end else if (epoch_start) begin
      offset <= 20'd0;
    end else begin
      offset <= offset + 20'd1;
    end
  end

  // Register one tick per partition
  // The keep attribute on each single-bit block stops synthesis from merging the copies.
  for (genvar part = 0; part < PARTITIONS; part++) begin : g_part
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tick_stage[part] <= 1'b0;
      end else begin
        tick_stage[part] <= epoch_start;
      end
    end
  end

  assign epoch_tick = tick_stage;

endmodule
