// Measurement packet merge

module meas_merge #(
  parameter int PARTITIONS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        early_n,

  input  logic [PARTITIONS-1:0]       fifo_valid,
  input  logic [PARTITIONS-1:0][31:0] fifo_data,
  output logic [PARTITIONS-1:0]       fifo_read,

  output logic                        meas_valid,
  output logic                        meas_first,
  output logic [31:0]                 meas_data,
  input  logic                        meas_ready
);

  localparam int INDEX_WIDTH = $clog2(PARTITIONS);

  typedef enum logic [1:0] {
    IDLE,
    HEADER,
    BODY
  } state_t;

  state_t                 state;
  logic [INDEX_WIDTH-1:0] current;
  logic [3:0]             remaining;
  logic [INDEX_WIDTH-1:0] choice;
  logic                   found;

  logic                   pull;
  logic [31:0]            pull_data;

  logic                   skid_valid;
  logic                   skid_first;
  logic [31:0]            skid_data;

  // Pick the next non-empty FIFO after the current one
  always_comb begin
    choice = current;
    found = 1'b0;
    for (int step = 1; step <= PARTITIONS; step++) begin
      if (!found && fifo_valid[current + INDEX_WIDTH'(step)]) begin
        choice = current + INDEX_WIDTH'(step);
        found = 1'b1;
      end
    end
  end

  // Pull a word while the output buffer has room
  // The room test uses only the skid register, so meas_ready never reaches the FIFOs in the same cycle.
  assign pull = (state != IDLE) && !skid_valid && fifo_valid[current];

  for (genvar part = 0; part < PARTITIONS; part++) begin : g_read
    assign fifo_read[part] = pull && (current == INDEX_WIDTH'(part));
  end

  // Mark the partition in the header
  always_comb begin
    pull_data = fifo_data[current];
    if (state == HEADER) begin
      pull_data[27:26] = 2'(current);
    end
  end

  // Follow one packet at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      current <= INDEX_WIDTH'(PARTITIONS - 1);
    end else begin
      case (state)
        IDLE: begin
          if (found) begin
            current <= choice;
            state <= HEADER;
          end
        end
        HEADER: begin
          if (pull) begin
            remaining <= pull_data[19:16];
            if (pull_data[19:16] == 4'd0) begin
              state <= IDLE;
            end else begin
              state <= BODY;
            end
          end
        end
        default: begin
          if (pull && (remaining == 4'd1)) begin
            state <= IDLE;
          end
          if (pull) begin
            remaining <= remaining - 4'd1;
          end
        end
      endcase
    end
  end

  // Load the output register or the skid register
  // Clear meas_valid one cycle ahead of the logic, from the early reset stage, so the port offers no word in any cycle that ends in reset.
  always_ff @(posedge clk) begin
    if (!rst_n || !early_n) begin
      meas_valid <= 1'b0;
      meas_first <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!meas_valid || meas_ready) begin
      if (skid_valid) begin
        meas_valid <= 1'b1;
        meas_first <= skid_first;
        skid_valid <= 1'b0;
      end else begin
        meas_valid <= pull;
        meas_first <= pull && (state == HEADER);
      end
    end else if (pull) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!meas_valid || meas_ready) begin
      if (skid_valid) begin
        meas_data <= skid_data;
      end else if (pull) begin
        meas_data <= pull_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (meas_valid && !meas_ready && pull) begin
      skid_first <= (state == HEADER);
      skid_data <= pull_data;
    end
  end

endmodule
