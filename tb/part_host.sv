// Single partition host

module part_host (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   sample_i,
  input  logic [1:0]   sample_q,

  input  logic         cfg_valid,
  input  logic         cfg_first,
  input  logic [31:0]  cfg_data,
  output logic         cfg_ready,

  output logic         meas_valid,
  output logic         meas_first,
  output logic [31:0]  meas_data,
  input  logic         meas_ready,

  input  logic         snap_in_valid,
  input  logic [15:0]  snap_in_addr,
  input  logic [127:0] snap_in_data,
  output logic         snap_out_valid,
  output logic [15:0]  snap_out_addr,
  output logic [127:0] snap_out_data,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // The top's units keep their four lanes, and only lane 0 is connected, so the
  // partition sees the same arbitration, merge order and header marking as u_part0.
  localparam int PARTITIONS = 4;

  // Lanes 1 to 3 and the second port of each SRAM stay open.
  // verilator lint_off UNUSEDSIGNAL

  // Resets
  logic [PARTITIONS-1:0] part_rst_n;
  logic                  top_early_n;
  logic                  top_rst_n;

  // Samples and epochs
  logic [PARTITIONS-1:0][1:0] part_sample_i;
  logic [PARTITIONS-1:0][1:0] part_sample_q;
  logic [PARTITIONS-1:0]      epoch_tick;
  logic                       epoch_restart;
  logic [19:0]                period_value;

  // Configuration
  logic [PARTITIONS-1:0]       part_cfg_valid;
  logic [PARTITIONS-1:0][31:0] part_cfg_data;
  logic                        load_valid;
  logic [1:0]                  load_table;
  logic [10:0]                 load_addr;
  logic [31:0]                 load_data;
  logic                        write_gps;
  logic                        write_bds;
  logic                        write_sec;
  logic [9:0]                  write_addr;
  logic [31:0]                 write_data;

  // Measurements
  logic                        part_meas_valid;
  logic [31:0]                 part_meas_data;
  logic                        meas_credit;
  logic [PARTITIONS-1:0]       fifo_valid;
  logic [PARTITIONS-1:0][31:0] fifo_data;
  logic [PARTITIONS-1:0]       fifo_read;

  // Partition table ports
  logic        gps_req;
  logic [8:0]  gps_addr;
  logic        gps_rvalid;
  logic [31:0] gps_rdata;
  logic        bds_req;
  logic [8:0]  bds_addr;
  logic        bds_rvalid;
  logic [31:0] bds_rdata;
  logic        sec_req;
  logic [9:0]  sec_addr;
  logic [1:0]  sec_rvalid;
  logic [7:0]  sec_rdata;

  // Table SRAM ports
  logic        gps_select;
  logic [8:0]  gps_sram_addr;
  logic [31:0] gps_sram_rdata;
  logic [31:0] gps_spare_rdata;
  logic        bds_select;
  logic [8:0]  bds_sram_addr;
  logic [31:0] bds_sram_rdata;
  logic [31:0] bds_spare_rdata;
  logic        sec_select;
  logic [9:0]  sec_sram_addr;
  logic [7:0]  sec_sram_rdata;
  logic [7:0]  sec_spare_rdata;

  // verilator lint_on UNUSEDSIGNAL

  // Reset
  reset_sync #(
    .PARTITIONS (PARTITIONS)
  ) u_reset_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .part_rst_n  (part_rst_n),
    .top_early_n (top_early_n),
    .top_rst_n   (top_rst_n)
  );

  // Samples and epochs
  sample_fanout #(
    .PARTITIONS (PARTITIONS)
  ) u_sample_fanout (
    .clk           (clk),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .part_sample_i (part_sample_i),
    .part_sample_q (part_sample_q)
  );

  epoch_counter #(
    .PARTITIONS (PARTITIONS)
  ) u_epoch_counter (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .restart      (epoch_restart),
    .period_value (period_value),
    .epoch_tick   (epoch_tick)
  );

  // Configuration
  cfg_router #(
    .PARTITIONS (PARTITIONS)
  ) u_cfg_router (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .early_n        (top_early_n),
    .cfg_valid      (cfg_valid),
    .cfg_first      (cfg_first),
    .cfg_data       (cfg_data),
    .cfg_ready      (cfg_ready),
    .part_cfg_valid (part_cfg_valid),
    .part_cfg_data  (part_cfg_data),
    .load_valid     (load_valid),
    .load_table     (load_table),
    .load_addr      (load_addr),
    .load_data      (load_data),
    .epoch_restart  (epoch_restart),
    .period_value   (period_value)
  );

  table_loader u_table_loader (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .load_valid (load_valid),
    .load_table (load_table),
    .load_addr  (load_addr),
    .load_data  (load_data),
    .write_gps  (write_gps),
    .write_bds  (write_bds),
    .write_sec  (write_sec),
    .write_addr (write_addr),
    .write_data (write_data)
  );

  // Measurements
  meas_fifo u_meas_fifo (
    .clk       (clk),
    .rst_n     (top_rst_n),
    .in_valid  (part_meas_valid),
    .in_data   (part_meas_data),
    .credit    (meas_credit),
    .out_valid (fifo_valid[0]),
    .out_data  (fifo_data[0]),
    .read      (fifo_read[0])
  );

  assign fifo_valid[PARTITIONS-1:1] = '0;
  assign fifo_data[PARTITIONS-1:1] = '0;

  meas_merge #(
    .PARTITIONS (PARTITIONS)
  ) u_meas_merge (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .early_n    (top_early_n),
    .fifo_valid (fifo_valid),
    .fifo_data  (fifo_data),
    .fifo_read  (fifo_read),
    .meas_valid (meas_valid),
    .meas_first (meas_first),
    .meas_data  (meas_data),
    .meas_ready (meas_ready)
  );

  // GPS table, copy A, port 0
  table_arbiter #(
    .REQUESTERS (1),
    .ADDR_WIDTH (9),
    .DATA_WIDTH (32)
  ) u_gps_a_port0 (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .request_valid  (gps_req),
    .request_addr   (gps_addr),
    .response_valid (gps_rvalid),
    .response_data  (gps_rdata),
    .write_hold     (write_gps),
    .write_enable   (write_gps),
    .write_addr     (write_addr[8:0]),
    .sram_select    (gps_select),
    .sram_addr      (gps_sram_addr),
    .sram_rdata     (gps_sram_rdata)
  );

  table_ram_512x32 u_gps_a (
    .clk          (clk),
    .port0_select (gps_select),
    .port0_write  (write_gps),
    .port0_addr   (gps_sram_addr),
    .port0_wdata  (write_data),
    .port0_rdata  (gps_sram_rdata),
    .port1_select (1'b0),
    .port1_addr   (9'd0),
    .port1_rdata  (gps_spare_rdata)
  );

  // BeiDou primary table, copy A, port 0
  table_arbiter #(
    .REQUESTERS (1),
    .ADDR_WIDTH (9),
    .DATA_WIDTH (32)
  ) u_bds_a_port0 (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .request_valid  (bds_req),
    .request_addr   (bds_addr),
    .response_valid (bds_rvalid),
    .response_data  (bds_rdata),
    .write_hold     (write_bds),
    .write_enable   (write_bds),
    .write_addr     (write_addr[8:0]),
    .sram_select    (bds_select),
    .sram_addr      (bds_sram_addr),
    .sram_rdata     (bds_sram_rdata)
  );

  table_ram_512x32 u_bds_a (
    .clk          (clk),
    .port0_select (bds_select),
    .port0_write  (write_bds),
    .port0_addr   (bds_sram_addr),
    .port0_wdata  (write_data),
    .port0_rdata  (bds_sram_rdata),
    .port1_select (1'b0),
    .port1_addr   (9'd0),
    .port1_rdata  (bds_spare_rdata)
  );

  // BeiDou secondary table, port 0, with the second requester idle
  table_arbiter #(
    .REQUESTERS (2),
    .ADDR_WIDTH (10),
    .DATA_WIDTH (8)
  ) u_sec_port0 (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .request_valid  ({1'b0, sec_req}),
    .request_addr   ({10'd0, sec_addr}),
    .response_valid (sec_rvalid),
    .response_data  (sec_rdata),
    .write_hold     (write_sec),
    .write_enable   (write_sec),
    .write_addr     (write_addr),
    .sram_select    (sec_select),
    .sram_addr      (sec_sram_addr),
    .sram_rdata     (sec_sram_rdata)
  );

  table_ram_1024x8 u_sec (
    .clk          (clk),
    .port0_select (sec_select),
    .port0_write  (write_sec),
    .port0_addr   (sec_sram_addr),
    .port0_wdata  (write_data[7:0]),
    .port0_rdata  (sec_sram_rdata),
    .port1_select (1'b0),
    .port1_addr   (10'd0),
    .port1_rdata  (sec_spare_rdata)
  );

  // Partition 0, with its feedthrough on the host's snapshot ports
  corr_part u_part0 (
    .clk            (clk),
    .rst_n          (part_rst_n[0]),
    .snap_in_valid  (snap_in_valid),
    .snap_in_addr   (snap_in_addr),
    .snap_in_data   (snap_in_data),
    .snap_out_valid (snap_out_valid),
    .snap_out_addr  (snap_out_addr),
    .snap_out_data  (snap_out_data),
    .sample_i       (part_sample_i[0]),
    .sample_q       (part_sample_q[0]),
    .epoch_tick     (epoch_tick[0]),
    .cfg_valid      (part_cfg_valid[0]),
    .cfg_data       (part_cfg_data[0]),
    .meas_valid     (part_meas_valid),
    .meas_data      (part_meas_data),
    .meas_credit    (meas_credit),
    .tbl_gps_req    (gps_req),
    .tbl_gps_addr   (gps_addr),
    .tbl_gps_rvalid (gps_rvalid),
    .tbl_gps_rdata  (gps_rdata),
    .tbl_bds_req    (bds_req),
    .tbl_bds_addr   (bds_addr),
    .tbl_bds_rvalid (bds_rvalid),
    .tbl_bds_rdata  (bds_rdata),
    .tbl_sec_req    (sec_req),
    .tbl_sec_addr   (sec_addr),
    .tbl_sec_rvalid (sec_rvalid[0]),
    .tbl_sec_rdata  (sec_rdata),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
