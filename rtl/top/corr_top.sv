// Correlator bank top level

module corr_top (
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
  // verilator lint_off UNUSEDSIGNAL
  // Bits 19:16 feed the top chains, which scan insertion stitches.
  input  logic [19:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0]  scan_out
);

  localparam int PARTITIONS = 4;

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
  logic [PARTITIONS-1:0]       part_meas_valid;
  logic [PARTITIONS-1:0][31:0] part_meas_data;
  logic [PARTITIONS-1:0]       meas_credit;
  logic [PARTITIONS-1:0]       fifo_valid;
  logic [PARTITIONS-1:0][31:0] fifo_data;
  logic [PARTITIONS-1:0]       fifo_read;

  // Snapshot chain, west to east
  logic [PARTITIONS:0]         snap_valid;
  logic [PARTITIONS:0][15:0]   snap_addr;
  logic [PARTITIONS:0][127:0]  snap_data;

  // Partition table ports
  logic [PARTITIONS-1:0]       gps_req;
  logic [PARTITIONS-1:0][8:0]  gps_addr;
  logic [PARTITIONS-1:0]       gps_rvalid;
  logic [PARTITIONS-1:0][31:0] gps_rdata;
  logic [PARTITIONS-1:0]       bds_req;
  logic [PARTITIONS-1:0][8:0]  bds_addr;
  logic [PARTITIONS-1:0]       bds_rvalid;
  logic [PARTITIONS-1:0][31:0] bds_rdata;
  logic [PARTITIONS-1:0]       sec_req;
  logic [PARTITIONS-1:0][9:0]  sec_addr;
  logic [PARTITIONS-1:0]       sec_rvalid;
  logic [PARTITIONS-1:0][7:0]  sec_rdata;

  // Primary table SRAM ports
  logic        gps_a_port0_select;
  logic [8:0]  gps_a_port0_addr;
  logic [31:0] gps_a_port0_rdata;
  logic [31:0] gps_a_port0_data;
  logic        gps_a_port1_select;
  logic [8:0]  gps_a_port1_addr;
  logic [31:0] gps_a_port1_rdata;
  logic [31:0] gps_a_port1_data;
  logic        bds_a_port0_select;
  logic [8:0]  bds_a_port0_addr;
  logic [31:0] bds_a_port0_rdata;
  logic [31:0] bds_a_port0_data;
  logic        bds_a_port1_select;
  logic [8:0]  bds_a_port1_addr;
  logic [31:0] bds_a_port1_rdata;
  logic [31:0] bds_a_port1_data;
  logic        gps_b_port0_select;
  logic [8:0]  gps_b_port0_addr;
  logic [31:0] gps_b_port0_rdata;
  logic [31:0] gps_b_port0_data;
  logic        gps_b_port1_select;
  logic [8:0]  gps_b_port1_addr;
  logic [31:0] gps_b_port1_rdata;
  logic [31:0] gps_b_port1_data;
  logic        bds_b_port0_select;
  logic [8:0]  bds_b_port0_addr;
  logic [31:0] bds_b_port0_rdata;
  logic [31:0] bds_b_port0_data;
  logic        bds_b_port1_select;
  logic [8:0]  bds_b_port1_addr;
  logic [31:0] bds_b_port1_rdata;
  logic [31:0] bds_b_port1_data;

  // Secondary table SRAM ports
  logic        sec_port0_select;
  logic [9:0]  sec_port0_addr;
  logic [7:0]  sec_port0_rdata;
  logic [7:0]  sec_port0_data;
  logic        sec_port1_select;
  logic [9:0]  sec_port1_addr;
  logic [7:0]  sec_port1_rdata;
  logic [7:0]  sec_port1_data;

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
  for (genvar part = 0; part < PARTITIONS; part++) begin : g_fifo
    meas_fifo u_meas_fifo (
      .clk       (clk),
      .rst_n     (top_rst_n),
      .in_valid  (part_meas_valid[part]),
      .in_data   (part_meas_data[part]),
      .credit    (meas_credit[part]),
      .out_valid (fifo_valid[part]),
      .out_data  (fifo_data[part]),
      .read      (fifo_read[part])
    );
  end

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

  // GPS table, copy A
  table_arbiter #(
    .REQUESTERS (1),
    .ADDR_WIDTH (9),
    .DATA_WIDTH (32)
  ) u_gps_a_port0 (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .request_valid  (gps_req[0]),
    .request_addr   (gps_addr[0]),
    .response_valid (gps_rvalid[0]),
    .response_data  (gps_a_port0_data),
    .write_hold     (write_gps),
    .write_enable   (write_gps),
    .write_addr     (write_addr[8:0]),
    .sram_select    (gps_a_port0_select),
    .sram_addr      (gps_a_port0_addr),
    .sram_rdata     (gps_a_port0_rdata)
  );

  table_arbiter #(
    .REQUESTERS (1),
    .ADDR_WIDTH (9),
    .DATA_WIDTH (32)
  ) u_gps_a_port1 (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .request_valid  (gps_req[1]),
    .request_addr   (gps_addr[1]),
    .response_valid (gps_rvalid[1]),
    .response_data  (gps_a_port1_data),
    .write_hold     (write_gps),
    .write_enable   (1'b0),
    .write_addr     (write_addr[8:0]),
    .sram_select    (gps_a_port1_select),
    .sram_addr      (gps_a_port1_addr),
    .sram_rdata     (gps_a_port1_rdata)
  );

  table_ram_512x32 u_gps_a (
    .clk          (clk),
    .port0_select (gps_a_port0_select),
    .port0_write  (write_gps),
    .port0_addr   (gps_a_port0_addr),
    .port0_wdata  (write_data),
    .port0_rdata  (gps_a_port0_rdata),
    .port1_select (gps_a_port1_select),
    .port1_addr   (gps_a_port1_addr),
    .port1_rdata  (gps_a_port1_rdata)
  );

  assign gps_rdata[0] = gps_a_port0_data;
  assign gps_rdata[1] = gps_a_port1_data;

  // BeiDou primary table, copy A
  table_arbiter #(
    .REQUESTERS (1),
    .ADDR_WIDTH (9),
    .DATA_WIDTH (32)
  ) u_bds_a_port0 (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .request_valid  (bds_req[0]),
    .request_addr   (bds_addr[0]),
    .response_valid (bds_rvalid[0]),
    .response_data  (bds_a_port0_data),
    .write_hold     (write_bds),
    .write_enable   (write_bds),
    .write_addr     (write_addr[8:0]),
    .sram_select    (bds_a_port0_select),
    .sram_addr      (bds_a_port0_addr),
    .sram_rdata     (bds_a_port0_rdata)
  );

  table_arbiter #(
    .REQUESTERS (1),
    .ADDR_WIDTH (9),
    .DATA_WIDTH (32)
  ) u_bds_a_port1 (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .request_valid  (bds_req[1]),
    .request_addr   (bds_addr[1]),
    .response_valid (bds_rvalid[1]),
    .response_data  (bds_a_port1_data),
    .write_hold     (write_bds),
    .write_enable   (1'b0),
    .write_addr     (write_addr[8:0]),
    .sram_select    (bds_a_port1_select),
    .sram_addr      (bds_a_port1_addr),
    .sram_rdata     (bds_a_port1_rdata)
  );

  table_ram_512x32 u_bds_a (
    .clk          (clk),
    .port0_select (bds_a_port0_select),
    .port0_write  (write_bds),
    .port0_addr   (bds_a_port0_addr),
    .port0_wdata  (write_data),
    .port0_rdata  (bds_a_port0_rdata),
    .port1_select (bds_a_port1_select),
    .port1_addr   (bds_a_port1_addr),
    .port1_rdata  (bds_a_port1_rdata)
  );

  assign bds_rdata[0] = bds_a_port0_data;
  assign bds_rdata[1] = bds_a_port1_data;

  // BeiDou secondary table
  table_arbiter #(
    .REQUESTERS (2),
    .ADDR_WIDTH (10),
    .DATA_WIDTH (8)
  ) u_sec_port0 (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .request_valid  (sec_req[1:0]),
    .request_addr   (sec_addr[1:0]),
    .response_valid (sec_rvalid[1:0]),
    .response_data  (sec_port0_data),
    .write_hold     (write_sec),
    .write_enable   (write_sec),
    .write_addr     (write_addr),
    .sram_select    (sec_port0_select),
    .sram_addr      (sec_port0_addr),
    .sram_rdata     (sec_port0_rdata)
  );

  table_arbiter #(
    .REQUESTERS (2),
    .ADDR_WIDTH (10),
    .DATA_WIDTH (8)
  ) u_sec_port1 (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .request_valid  (sec_req[3:2]),
    .request_addr   (sec_addr[3:2]),
    .response_valid (sec_rvalid[3:2]),
    .response_data  (sec_port1_data),
    .write_hold     (write_sec),
    .write_enable   (1'b0),
    .write_addr     (write_addr),
    .sram_select    (sec_port1_select),
    .sram_addr      (sec_port1_addr),
    .sram_rdata     (sec_port1_rdata)
  );

  table_ram_1024x8 u_sec (
    .clk          (clk),
    .port0_select (sec_port0_select),
    .port0_write  (write_sec),
    .port0_addr   (sec_port0_addr),
    .port0_wdata  (write_data[7:0]),
    .port0_rdata  (sec_port0_rdata),
    .port1_select (sec_port1_select),
    .port1_addr   (sec_port1_addr),
    .port1_rdata  (sec_port1_rdata)
  );

  assign sec_rdata[0] = sec_port0_data;
  assign sec_rdata[1] = sec_port0_data;
  assign sec_rdata[2] = sec_port1_data;
  assign sec_rdata[3] = sec_port1_data;

  // GPS table, copy B, mirrored
  table_arbiter #(
    .REQUESTERS (1),
    .ADDR_WIDTH (9),
    .DATA_WIDTH (32)
  ) u_gps_b_port0 (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .request_valid  (gps_req[3]),
    .request_addr   (gps_addr[3]),
    .response_valid (gps_rvalid[3]),
    .response_data  (gps_b_port0_data),
    .write_hold     (write_gps),
    .write_enable   (write_gps),
    .write_addr     (write_addr[8:0]),
    .sram_select    (gps_b_port0_select),
    .sram_addr      (gps_b_port0_addr),
    .sram_rdata     (gps_b_port0_rdata)
  );

  table_arbiter #(
    .REQUESTERS (1),
    .ADDR_WIDTH (9),
    .DATA_WIDTH (32)
  ) u_gps_b_port1 (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .request_valid  (gps_req[2]),
    .request_addr   (gps_addr[2]),
    .response_valid (gps_rvalid[2]),
    .response_data  (gps_b_port1_data),
    .write_hold     (write_gps),
    .write_enable   (1'b0),
    .write_addr     (write_addr[8:0]),
    .sram_select    (gps_b_port1_select),
    .sram_addr      (gps_b_port1_addr),
    .sram_rdata     (gps_b_port1_rdata)
  );

  table_ram_512x32 u_gps_b (
    .clk          (clk),
    .port0_select (gps_b_port0_select),
    .port0_write  (write_gps),
    .port0_addr   (gps_b_port0_addr),
    .port0_wdata  (write_data),
    .port0_rdata  (gps_b_port0_rdata),
    .port1_select (gps_b_port1_select),
    .port1_addr   (gps_b_port1_addr),
    .port1_rdata  (gps_b_port1_rdata)
  );

  assign gps_rdata[3] = gps_b_port0_data;
  assign gps_rdata[2] = gps_b_port1_data;

  // BeiDou primary table, copy B, mirrored
  table_arbiter #(
    .REQUESTERS (1),
    .ADDR_WIDTH (9),
    .DATA_WIDTH (32)
  ) u_bds_b_port0 (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .request_valid  (bds_req[3]),
    .request_addr   (bds_addr[3]),
    .response_valid (bds_rvalid[3]),
    .response_data  (bds_b_port0_data),
    .write_hold     (write_bds),
    .write_enable   (write_bds),
    .write_addr     (write_addr[8:0]),
    .sram_select    (bds_b_port0_select),
    .sram_addr      (bds_b_port0_addr),
    .sram_rdata     (bds_b_port0_rdata)
  );

  table_arbiter #(
    .REQUESTERS (1),
    .ADDR_WIDTH (9),
    .DATA_WIDTH (32)
  ) u_bds_b_port1 (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .request_valid  (bds_req[2]),
    .request_addr   (bds_addr[2]),
    .response_valid (bds_rvalid[2]),
    .response_data  (bds_b_port1_data),
    .write_hold     (write_bds),
    .write_enable   (1'b0),
    .write_addr     (write_addr[8:0]),
    .sram_select    (bds_b_port1_select),
    .sram_addr      (bds_b_port1_addr),
    .sram_rdata     (bds_b_port1_rdata)
  );

  table_ram_512x32 u_bds_b (
    .clk          (clk),
    .port0_select (bds_b_port0_select),
    .port0_write  (write_bds),
    .port0_addr   (bds_b_port0_addr),
    .port0_wdata  (write_data),
    .port0_rdata  (bds_b_port0_rdata),
    .port1_select (bds_b_port1_select),
    .port1_addr   (bds_b_port1_addr),
    .port1_rdata  (bds_b_port1_rdata)
  );

  assign bds_rdata[3] = bds_b_port0_data;
  assign bds_rdata[2] = bds_b_port1_data;

  // Snapshot feedthrough
  // The bus passes one register in each partition and none in the top.
  assign snap_valid[0] = snap_in_valid;
  assign snap_addr[0] = snap_in_addr;
  assign snap_data[0] = snap_in_data;
  assign snap_out_valid = snap_valid[PARTITIONS];
  assign snap_out_addr = snap_addr[PARTITIONS];
  assign snap_out_data = snap_data[PARTITIONS];

  // Partition 0
  corr_part u_part0 (
    .clk            (clk),
    .rst_n          (part_rst_n[0]),
    .snap_in_valid  (snap_valid[0]),
    .snap_in_addr   (snap_addr[0]),
    .snap_in_data   (snap_data[0]),
    .snap_out_valid (snap_valid[1]),
    .snap_out_addr  (snap_addr[1]),
    .snap_out_data  (snap_data[1]),
    .sample_i       (part_sample_i[0]),
    .sample_q       (part_sample_q[0]),
    .epoch_tick     (epoch_tick[0]),
    .cfg_valid      (part_cfg_valid[0]),
    .cfg_data       (part_cfg_data[0]),
    .meas_valid     (part_meas_valid[0]),
    .meas_data      (part_meas_data[0]),
    .meas_credit    (meas_credit[0]),
    .tbl_gps_req    (gps_req[0]),
    .tbl_gps_addr   (gps_addr[0]),
    .tbl_gps_rvalid (gps_rvalid[0]),
    .tbl_gps_rdata  (gps_rdata[0]),
    .tbl_bds_req    (bds_req[0]),
    .tbl_bds_addr   (bds_addr[0]),
    .tbl_bds_rvalid (bds_rvalid[0]),
    .tbl_bds_rdata  (bds_rdata[0]),
    .tbl_sec_req    (sec_req[0]),
    .tbl_sec_addr   (sec_addr[0]),
    .tbl_sec_rvalid (sec_rvalid[0]),
    .tbl_sec_rdata  (sec_rdata[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  // Partition 1
  corr_part u_part1 (
    .clk            (clk),
    .rst_n          (part_rst_n[1]),
    .snap_in_valid  (snap_valid[1]),
    .snap_in_addr   (snap_addr[1]),
    .snap_in_data   (snap_data[1]),
    .snap_out_valid (snap_valid[2]),
    .snap_out_addr  (snap_addr[2]),
    .snap_out_data  (snap_data[2]),
    .sample_i       (part_sample_i[1]),
    .sample_q       (part_sample_q[1]),
    .epoch_tick     (epoch_tick[1]),
    .cfg_valid      (part_cfg_valid[1]),
    .cfg_data       (part_cfg_data[1]),
    .meas_valid     (part_meas_valid[1]),
    .meas_data      (part_meas_data[1]),
    .meas_credit    (meas_credit[1]),
    .tbl_gps_req    (gps_req[1]),
    .tbl_gps_addr   (gps_addr[1]),
    .tbl_gps_rvalid (gps_rvalid[1]),
    .tbl_gps_rdata  (gps_rdata[1]),
    .tbl_bds_req    (bds_req[1]),
    .tbl_bds_addr   (bds_addr[1]),
    .tbl_bds_rvalid (bds_rvalid[1]),
    .tbl_bds_rdata  (bds_rdata[1]),
    .tbl_sec_req    (sec_req[1]),
    .tbl_sec_addr   (sec_addr[1]),
    .tbl_sec_rvalid (sec_rvalid[1]),
    .tbl_sec_rdata  (sec_rdata[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  // Partition 2
  corr_part u_part2 (
    .clk            (clk),
    .rst_n          (part_rst_n[2]),
    .snap_in_valid  (snap_valid[2]),
    .snap_in_addr   (snap_addr[2]),
    .snap_in_data   (snap_data[2]),
    .snap_out_valid (snap_valid[3]),
    .snap_out_addr  (snap_addr[3]),
    .snap_out_data  (snap_data[3]),
    .sample_i       (part_sample_i[2]),
    .sample_q       (part_sample_q[2]),
    .epoch_tick     (epoch_tick[2]),
    .cfg_valid      (part_cfg_valid[2]),
    .cfg_data       (part_cfg_data[2]),
    .meas_valid     (part_meas_valid[2]),
    .meas_data      (part_meas_data[2]),
    .meas_credit    (meas_credit[2]),
    .tbl_gps_req    (gps_req[2]),
    .tbl_gps_addr   (gps_addr[2]),
    .tbl_gps_rvalid (gps_rvalid[2]),
    .tbl_gps_rdata  (gps_rdata[2]),
    .tbl_bds_req    (bds_req[2]),
    .tbl_bds_addr   (bds_addr[2]),
    .tbl_bds_rvalid (bds_rvalid[2]),
    .tbl_bds_rdata  (bds_rdata[2]),
    .tbl_sec_req    (sec_req[2]),
    .tbl_sec_addr   (sec_addr[2]),
    .tbl_sec_rvalid (sec_rvalid[2]),
    .tbl_sec_rdata  (sec_rdata[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  // Partition 3
  corr_part u_part3 (
    .clk            (clk),
    .rst_n          (part_rst_n[3]),
    .snap_in_valid  (snap_valid[3]),
    .snap_in_addr   (snap_addr[3]),
    .snap_in_data   (snap_data[3]),
    .snap_out_valid (snap_valid[4]),
    .snap_out_addr  (snap_addr[4]),
    .snap_out_data  (snap_data[4]),
    .sample_i       (part_sample_i[3]),
    .sample_q       (part_sample_q[3]),
    .epoch_tick     (epoch_tick[3]),
    .cfg_valid      (part_cfg_valid[3]),
    .cfg_data       (part_cfg_data[3]),
    .meas_valid     (part_meas_valid[3]),
    .meas_data      (part_meas_data[3]),
    .meas_credit    (meas_credit[3]),
    .tbl_gps_req    (gps_req[3]),
    .tbl_gps_addr   (gps_addr[3]),
    .tbl_gps_rvalid (gps_rvalid[3]),
    .tbl_gps_rdata  (gps_rdata[3]),
    .tbl_bds_req    (bds_req[3]),
    .tbl_bds_addr   (bds_addr[3]),
    .tbl_bds_rvalid (bds_rvalid[3]),
    .tbl_bds_rdata  (bds_rdata[3]),
    .tbl_sec_req    (sec_req[3]),
    .tbl_sec_addr   (sec_addr[3]),
    .tbl_sec_rvalid (sec_rvalid[3]),
    .tbl_sec_rdata  (sec_rdata[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  // Tie the top chains until scan insertion
  assign scan_out[19:16] = 4'b0000;

endmodule
