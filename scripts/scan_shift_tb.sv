// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam realtime PERIOD = 50ns;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = !clk;

  // Hold every functional input and keep rst_n high
`ifdef SCAN_TOP
  corr_top dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .sample_i       (2'b00),
    .sample_q       (2'b00),
    .cfg_valid      (1'b0),
    .cfg_first      (1'b0),
    .cfg_data       (32'h0),
    .cfg_ready      (),
    .meas_valid     (),
    .meas_first     (),
    .meas_data      (),
    .meas_ready     (1'b0),
    .snap_in_valid  (1'b0),
    .snap_in_addr   (16'h0),
    .snap_in_data   (128'h0),
    .snap_out_valid (),
    .snap_out_addr  (),
    .snap_out_data  (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  corr_part dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .snap_in_valid  (1'b0),
    .snap_in_addr   (16'h0),
    .snap_in_data   (128'h0),
    .snap_out_valid (),
    .snap_out_addr  (),
    .snap_out_data  (),
    .sample_i       (2'b00),
    .sample_q       (2'b00),
    .epoch_tick     (1'b0),
    .cfg_valid      (1'b0),
    .cfg_data       (32'h0),
    .meas_valid     (),
    .meas_data      (),
    .meas_credit    (1'b0),
    .tbl_gps_req    (),
    .tbl_gps_addr   (),
    .tbl_gps_rvalid (1'b0),
    .tbl_gps_rdata  (32'h0),
    .tbl_bds_req    (),
    .tbl_bds_addr   (),
    .tbl_bds_rvalid (1'b0),
    .tbl_bds_rdata  (32'h0),
    .tbl_sec_req    (),
    .tbl_sec_addr   (),
    .tbl_sec_rvalid (1'b0),
    .tbl_sec_rdata  (8'h0),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  int limit;
  int scan_flops;
  int seed;
  int length [CHAINS];
  int longest;
  int total;
  int errors;
  int unknown;

  // Hash a chain and bit index into one pseudo-random bit
  function automatic logic pattern_bit(input int chain, input int bit_index);
    logic [31:0] value;
    value = 32'(bit_index) * 32'h9e3779b1 ^ 32'(chain) * 32'h85ebca77 ^ 32'(seed);
    value = value ^ (value >> 15);
    value = value * 32'h2c1b3c6d;
    value = value ^ (value >> 12);
    value = value * 32'h297a2d39;
    return value[31] ^ value[13];
  endfunction

  // Sample scan_out, then drive the next bit, both on the falling edge
  // Flops change 1 ns after the rising edge, so the falling edge sees settled values.
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    @(negedge clk);
    seen = scan_out;
    scan_in = bits;
  endtask

  initial begin
    logic [CHAINS-1:0] seen;
    int found;
    int pattern_length;

    if (!$value$plusargs("limit=%d", limit)) limit = 5000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $display("FAIL scan shift: no +scan_flops count to compare the chains with");
      $finish;
    end
    $display("Scan shift: %0d chains, %0d ns period, limit %0d cycles, %0d scan flops in the netlist", CHAINS, PERIOD / 1ns, limit, scan_flops);

    // Flush every chain with zeros
    for (int cycle = 0; cycle < limit; cycle++) begin
      shift('0, seen);
    end
    $display("Scan shift: flushed with %0d zeros", limit);

    // Measure each chain with a single one
    for (int chain = 0; chain < CHAINS; chain++) length[chain] = -1;
    found = 0;
    unknown = 0;
    shift('1, seen);
    for (int cycle = 1; cycle <= limit && found < CHAINS; cycle++) begin
      shift('0, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] >= 0) continue;
        if (seen[chain] === 1'b1) begin
          length[chain] = cycle;
          found++;
        end else if (seen[chain] !== 1'b0) begin
          if (unknown < 10) $display("Scan shift: scan_out[%0d] is %b, not 0, %0d cycles after the marker", chain, seen[chain], cycle);
          unknown++;
        end
      end
    end

    // Report the lengths
    longest = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0) begin
        $display("Scan shift: chain %0d, no marker at scan_out[%0d] within %0d cycles", chain, chain, limit);
      end else begin
        $display("Scan shift: chain %0d, length %0d", chain, length[chain]);
        total += length[chain];
        if (length[chain] > longest) longest = length[chain];
      end
    end
    $display("Scan shift: %0d flops on the chains, %0d scan flops in the netlist", total, scan_flops);

    if (found < CHAINS || unknown > 0) begin
      $display("FAIL scan shift: %0d of %0d chains measured, %0d unknown bits at scan_out", found, CHAINS, unknown);
      $finish;
    end

    // Shift an independent random pattern through each chain
    pattern_length = longest + 256;
    $display("Scan shift: shifting %0d random bits per chain", pattern_length);

    // Check every bit after exactly its chain's length
    errors = 0;
    for (int cycle = 0; cycle < pattern_length + longest; cycle++) begin
      logic [CHAINS-1:0] bits;
      bits = '0;
      for (int chain = 0; chain < CHAINS; chain++) bits[chain] = cycle < pattern_length ? pattern_bit(chain, cycle) : 1'b0;
      shift(bits, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        bit_index = cycle - length[chain];
        if (bit_index < 0 || bit_index >= pattern_length) continue;
        if (seen[chain] !== pattern_bit(chain, bit_index)) begin
          if (errors < 10) $display("Scan shift: chain %0d bit %0d, expected %b, got %b", chain, bit_index, pattern_bit(chain, bit_index), seen[chain]);
          errors++;
        end
      end
      if (cycle % 1000 == 999) $display("Scan shift: %0d cycles, %0d mismatches", cycle + 1, errors);
    end

    // Judge the pattern and the flop count
    if (errors > 0) begin
      $display("FAIL scan shift: %0d mismatches in %0d bits", errors, CHAINS * pattern_length);
    end else if (total != scan_flops) begin
      $display("FAIL scan shift: the chains hold %0d flops, but the netlist has %0d scan flops outside the held ones", total, scan_flops);
    end else begin
      $display("PASS scan shift: %0d chains, %0d flops, %0d random bits per chain matched", CHAINS, total, pattern_length);
    end
    $finish;
  end

endmodule
