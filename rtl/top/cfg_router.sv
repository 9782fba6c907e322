// Configuration packet router

module cfg_router #(
  parameter int PARTITIONS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        early_n,

  input  logic                        cfg_valid,
  input  logic                        cfg_first,
  input  logic [31:0]                 cfg_data,
  output logic                        cfg_ready,

  output logic [PARTITIONS-1:0]       part_cfg_valid,
  output logic [PARTITIONS-1:0][31:0] part_cfg_data,

  output logic                        load_valid,
  output logic [1:0]                  load_table,
  output logic [10:0]                 load_addr,
  output logic [31:0]                 load_data,

  output logic                        epoch_restart,
  output logic [19:0]                 period_value
);

  localparam logic [3:0] TARGET_GPS = 4'd4;
  localparam logic [3:0] TARGET_SEC = 4'd6;
  localparam logic [3:0] TARGET_TOP = 4'd7;

  logic        word_valid;
  logic        word_first;
  logic [31:0] word_data;

  logic        active;
  logic [3:0]  target;
  logic [9:0]  remaining;
  logic [10:0] address;
  logic        period_pending;

  logic        header;
  logic        body;
  logic [3:0]  header_target;
  logic        last_word;
  logic        period_word;
  logic        restart;

  // Register ready from the stage before the top reset
  // This makes cfg_ready high in the first cycle out of reset, when the port already accepts a word.
  always_ff @(posedge clk) begin
    cfg_ready <= early_n;
  end

  // Capture the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= cfg_valid && cfg_ready;
    end
  end

  always_ff @(posedge clk) begin
    word_first <= cfg_first;
    word_data <= cfg_data;
  end

  // Decode the word
  // A header is taken only between packets, so the partitions, which count words, stay in step with the router.
  // Words that arrive outside a packet without cfg_first are dropped, which covers the words after reset.
  assign header = word_valid && word_first && !active;
  assign body = word_valid && active;
  assign header_target = word_data[31:28];
  assign last_word = body && (remaining == 10'd1);
  assign period_word = body && (target == TARGET_TOP) && (address == 11'd0);

  // Restart the epoch where the packet ends
  assign restart = last_word && (period_word || period_pending);

  // Track the packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      period_pending <= 1'b0;
    end else if (header) begin
      active <= (word_data[9:0] != 10'd0);
      period_pending <= 1'b0;
    end else if (body) begin
      active <= !last_word;
      period_pending <= (period_word || period_pending) && !last_word;
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      target <= header_target;
      remaining <= word_data[9:0];
      address <= {1'b0, word_data[24:15]};
    end else if (body) begin
      remaining <= remaining - 10'd1;
      address <= address + 11'd1;
    end
  end

  // Forward partition packets, header included
  for (genvar part = 0; part < PARTITIONS; part++) begin : g_part
    logic selected;

    assign selected = (header && (header_target == 4'(part))) || (body && (target == 4'(part)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        part_cfg_valid[part] <= 1'b0;
      end else begin
        part_cfg_valid[part] <= selected;
      end
    end

    always_ff @(posedge clk) begin
      if (selected) begin
        part_cfg_data[part] <= word_data;
      end
    end
  end

  // Pass table words to the loader
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= body && (target >= TARGET_GPS) && (target <= TARGET_SEC);
    end
  end

  always_ff @(posedge clk) begin
    if (body) begin
      load_table <= target[1:0];
      load_addr <= address;
      load_data <= word_data;
    end
  end

  // Stage the epoch period until the restart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_restart <= 1'b0;
    end else begin
      epoch_restart <= restart;
    end
  end

  always_ff @(posedge clk) begin
    if (period_word) begin
      period_value <= word_data[19:0];
    end
  end

endmodule
