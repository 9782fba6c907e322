// Four-state reset testbench

`timescale 1ns / 1ps

module reset_sim_tb;

  localparam realtime PERIOD = 12.218ns;
  localparam int PARTITIONS = 4;
  localparam int CHANNELS = 4;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         cfg_ready;
  logic         meas_valid;
  logic         meas_first;
  logic [31:0]  meas_data;
  logic         snap_out_valid;
  logic [15:0]  snap_out_addr;
  logic [127:0] snap_out_data;
  logic [19:0]  scan_out;

  always #(PERIOD / 2) clk = !clk;

  // Hold every input quiet, with no configuration written
  corr_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .sample_i       (2'b00),
    .sample_q       (2'b00),
    .cfg_valid      (1'b0),
    .cfg_first      (1'b0),
    .cfg_data       (32'h0),
    .cfg_ready      (cfg_ready),
    .meas_valid     (meas_valid),
    .meas_first     (meas_first),
    .meas_data      (meas_data),
    .meas_ready     (1'b1),
    .snap_in_valid  (1'b0),
    .snap_in_addr   (16'h0),
    .snap_in_data   (128'h0),
    .snap_out_valid (snap_out_valid),
    .snap_out_addr  (snap_out_addr),
    .snap_out_data  (snap_out_data),
    .scan_en        (1'b0),
    .scan_in        (20'h0),
    .scan_out       (scan_out)
  );

  // Collect the control signals, top ports first
`define PART_CONTROL(part) \
  part.rst_n, part.snap_in_valid, part.snap_out_valid, part.epoch_tick, part.cfg_valid, part.meas_valid, \
  part.meas_credit, part.tbl_gps_req, part.tbl_gps_rvalid, part.tbl_bds_req, part.tbl_bds_rvalid, \
  part.tbl_sec_req, part.tbl_sec_rvalid, \
  part.g_channel[0].u_clock_gate.enable, part.g_channel[1].u_clock_gate.enable, \
  part.g_channel[2].u_clock_gate.enable, part.g_channel[3].u_clock_gate.enable
`define SRAM_CONTROL(sram) sram.u_sram.csb0, sram.u_sram.web0, sram.u_sram.csb1

  localparam int TOP_COUNT = 4;
  localparam int PART_COUNT = 17;
  localparam int SRAM_COUNT = 3;
  localparam int SIGNALS = TOP_COUNT + PARTITIONS * PART_COUNT + 5 * SRAM_COUNT;

  wire [SIGNALS-1:0] control = {
    cfg_ready, meas_valid, meas_first, snap_out_valid,
    `PART_CONTROL(dut.u_part0), `PART_CONTROL(dut.u_part1), `PART_CONTROL(dut.u_part2), `PART_CONTROL(dut.u_part3),
    `SRAM_CONTROL(dut.u_bds_a), `SRAM_CONTROL(dut.u_gps_a), `SRAM_CONTROL(dut.u_sec),
    `SRAM_CONTROL(dut.u_gps_b), `SRAM_CONTROL(dut.u_bds_b)
  };

  string names [SIGNALS];

  // Name each bit of the control vector, most significant first
  function automatic void name_signals();
    string part_names [PART_COUNT] = '{
      "rst_n", "snap_in_valid", "snap_out_valid", "epoch_tick", "cfg_valid", "meas_valid",
      "meas_credit", "tbl_gps_req", "tbl_gps_rvalid", "tbl_bds_req", "tbl_bds_rvalid",
      "tbl_sec_req", "tbl_sec_rvalid",
      "g_channel[0] clock gate enable", "g_channel[1] clock gate enable",
      "g_channel[2] clock gate enable", "g_channel[3] clock gate enable"
    };
    string srams [5] = '{"u_bds_a", "u_gps_a", "u_sec", "u_gps_b", "u_bds_b"};
    string sram_pins [SRAM_COUNT] = '{"csb0", "web0", "csb1"};
    int position;

    position = SIGNALS - 1;
    names[position--] = "cfg_ready";
    names[position--] = "meas_valid";
    names[position--] = "meas_first";
    names[position--] = "snap_out_valid";
    for (int part = 0; part < PARTITIONS; part++) begin
      for (int index = 0; index < PART_COUNT; index++) begin
        names[position--] = $sformatf("u_part%0d %s", part, part_names[index]);
      end
    end
    for (int sram = 0; sram < 5; sram++) begin
      for (int index = 0; index < SRAM_COUNT; index++) begin
        names[position--] = $sformatf("%s %s", srams[sram], sram_pins[index]);
      end
    end
  endfunction

  int reset_edges;
  int reset_late;
  int check_cycles;
  int edge_count = 0;
  bit tracking = 1'b0;
  int last_unknown [SIGNALS];
  int unknown_count;
  int unknown_signals;

  always @(posedge clk) edge_count++;

  // Note the last edge after which each signal was unknown
  always @(negedge clk) begin
    if (tracking) begin
      for (int index = 0; index < SIGNALS; index++) begin
        if ($isunknown(control[index])) last_unknown[index] = edge_count;
      end
    end
  end

  initial begin
    name_signals();
    if (!$value$plusargs("reset_edges=%d", reset_edges)) reset_edges = 2;
    if (!$value$plusargs("reset_late=%d", reset_late)) reset_late = 0;
    if (!$value$plusargs("check_cycles=%d", check_cycles)) check_cycles = 400;
    $timeformat(-9, 3, " ns", 0);
    $display("Reset sim: %0d control signals, rst_n low across %0d rising edges", SIGNALS, reset_edges);
    if (reset_late) $display("Reset sim: rst_n falls 1 ps after edge 1");

    // Run with every register unknown
    repeat (4) @(posedge clk);
    @(negedge clk);
    edge_count = 0;
    for (int index = 0; index < SIGNALS; index++) last_unknown[index] = -1;
    tracking = 1'b1;

    // Take rst_n low across the given edges and release it on a falling edge
    // The late fall misses edge 1, which is the synchronizer's worst case.
    if (reset_edges > 0) begin
      if (reset_late) begin
        @(posedge clk);
        #1ps;
      end
      rst_n = 1'b0;
      while (edge_count < reset_edges) @(negedge clk);
      rst_n = 1'b1;
    end
    if (reset_edges > 0) $display("Reset sim: rst_n released at %0t, after edge %0d", $realtime, edge_count);
    else $display("Reset sim: rst_n held high throughout");

    while (edge_count < 6) @(negedge clk);

    // Check every cycle after edge 6, the last one on which every flop is reset
    $display("Reset sim: checking from edge %0d for %0d cycles", edge_count + 1, check_cycles);
    unknown_count = 0;
    repeat (check_cycles) begin
      @(negedge clk);
      for (int index = SIGNALS - 1; index >= 0; index--) begin
        if ($isunknown(control[index])) begin
          if (unknown_count < 20) $display("Reset sim: %s is %b after edge %0d", names[index], control[index], edge_count);
          unknown_count++;
        end
      end
      if (edge_count % 100 == 0) $display("Reset sim: edge %0d, %0d unknown values so far", edge_count, unknown_count);
    end

    // Report the top ports and count the signals still unknown
    unknown_signals = 0;
    for (int index = SIGNALS - 1; index >= 0; index--) begin
      if (index >= SIGNALS - TOP_COUNT) begin
        if ($isunknown(control[index])) $display("Reset sim: %s still %b", names[index], control[index]);
        else if (last_unknown[index] < 0) $display("Reset sim: %s known throughout, now %b", names[index], control[index]);
        else $display("Reset sim: %s known from edge %0d, now %b", names[index], last_unknown[index] + 1, control[index]);
      end
      if ($isunknown(control[index])) unknown_signals++;
    end
    if (unknown_count == 0) begin
      $display("PASS reset sim: %0d control signals known for %0d cycles after edge 6", SIGNALS, check_cycles);
    end else begin
      $display("FAIL reset sim: %0d unknown values, %0d of %0d signals unknown at the end", unknown_count, unknown_signals, SIGNALS);
    end
    $finish;
  end

endmodule
