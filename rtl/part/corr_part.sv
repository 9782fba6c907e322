// Correlator partition

module corr_part #(
    parameter int CHANNELS = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         snap_in_valid,
    input  logic [15:0]  snap_in_addr,
    input  logic [127:0] snap_in_data,
    output logic         snap_out_valid,
    output logic [15:0]  snap_out_addr,
    output logic [127:0] snap_out_data,
    input  logic [1:0]   sample_i,
    input  logic [1:0]   sample_q,
    input  logic         epoch_tick,
    input  logic         cfg_valid,
    input  logic [31:0]  cfg_data,
    output logic         meas_valid,
    output logic [31:0]  meas_data,
    input  logic         meas_credit,
    output logic         tbl_gps_req,
    output logic [8:0]   tbl_gps_addr,
    input  logic         tbl_gps_rvalid,
    input  logic [31:0]  tbl_gps_rdata,
    output logic         tbl_bds_req,
    output logic [8:0]   tbl_bds_addr,
    input  logic         tbl_bds_rvalid,
    input  logic [31:0]  tbl_bds_rdata,
    output logic         tbl_sec_req,
    output logic [9:0]   tbl_sec_addr,
    input  logic         tbl_sec_rvalid,
    input  logic [7:0]   tbl_sec_rdata,
    input  logic         scan_en,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out
);

    // Chains are stitched after synthesis, so the scan inputs stay open here.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0] scan_in_open;
    /* verilator lint_on UNUSEDSIGNAL */

    assign scan_in_open = scan_in;
    assign scan_out = '0;

    // Snapshot feedthrough
    feedthrough u_feedthrough (
        .clk(clk),
        .in_valid(snap_in_valid),
        .in_addr(snap_in_addr),
        .in_data(snap_in_data),
        .out_valid(snap_out_valid),
        .out_addr(snap_out_addr),
        .out_data(snap_out_data)
    );

    // Register the inputs, the reset register is the partition reset
    logic        reset_n;
    logic        reset;
    logic [1:0]  sample_i_a;
    logic [1:0]  sample_q_a;
    logic        tick_a;
    logic        cfg_valid_q;
    logic [31:0] cfg_data_q;
    logic        meas_credit_q;
    logic [31:0] gps_rdata_q;
    logic [31:0] bds_rdata_q;
    logic [7:0]  sec_rdata_q;

    always_ff @(posedge clk) begin
        reset_n <= rst_n;
    end

    assign reset = !reset_n;

    always_ff @(posedge clk) begin
        if (reset) begin
            tick_a <= 1'b0;
            cfg_valid_q <= 1'b0;
            meas_credit_q <= 1'b0;
        end else begin
            tick_a <= epoch_tick;
            cfg_valid_q <= cfg_valid;
            meas_credit_q <= meas_credit;
        end
    end

    always_ff @(posedge clk) begin
        sample_i_a <= sample_i;
        sample_q_a <= sample_q;
        cfg_data_q <= cfg_data;
        gps_rdata_q <= tbl_gps_rdata;
        bds_rdata_q <= tbl_bds_rdata;
        sec_rdata_q <= tbl_sec_rdata;
    end

    // Delay the sample to the mixer stage
    logic [1:0] sample_i_b;
    logic [1:0] sample_q_b;
    logic [1:0] sample_i_c;
    logic [1:0] sample_q_c;

    always_ff @(posedge clk) begin
        sample_i_b <= sample_i_a;
        sample_q_b <= sample_q_a;
        sample_i_c <= sample_i_b;
        sample_q_c <= sample_q_b;
    end

    // Epoch number and sample offset
    logic [11:0] epoch_c;
    logic [11:0] epoch_d;
    logic [19:0] offset_d;

    sample_time u_sample_time (
        .clk(clk),
        .reset(reset),
        .epoch_tick(tick_a),
        .epoch_c(epoch_c),
        .epoch_d(epoch_d),
        .offset_d(offset_d)
    );

    // Channel register writes
    logic [CHANNELS-1:0] write_valid;
    logic [3:0]          write_address;
    logic [31:0]         write_data;

    config_decode #(
        .CHANNELS(CHANNELS)
    ) u_config (
        .clk(clk),
        .reset(reset),
        .cfg_valid(cfg_valid_q),
        .cfg_data(cfg_data_q),
        .write_valid(write_valid),
        .write_address(write_address),
        .write_data(write_data)
    );

    // Table requests, four primary streams and two secondary streams per channel
    logic [4*CHANNELS-1:0]  gps_req;
    logic [36*CHANNELS-1:0] primary_addr;
    logic [4*CHANNELS-1:0]  gps_grant;
    logic [4*CHANNELS-1:0]  gps_rvalid;
    logic [31:0]            gps_rdata;
    logic [4*CHANNELS-1:0]  bds_req;
    logic [4*CHANNELS-1:0]  bds_grant;
    logic [4*CHANNELS-1:0]  bds_rvalid;
    logic [31:0]            bds_rdata;
    logic [2*CHANNELS-1:0]  sec_req;
    logic [20*CHANNELS-1:0] sec_addr;
    logic [2*CHANNELS-1:0]  sec_grant;
    logic [2*CHANNELS-1:0]  sec_rvalid;
    logic [7:0]             sec_rdata;

    table_requester #(
        .CLIENTS(4 * CHANNELS),
        .ADDR_WIDTH(9),
        .DATA_WIDTH(32)
    ) u_gps_requester (
        .clk(clk),
        .rst_n(reset_n),
        .client_req(gps_req),
        .client_addr(primary_addr),
        .client_grant(gps_grant),
        .client_rvalid(gps_rvalid),
        .client_rdata(gps_rdata),
        .port_req(tbl_gps_req),
        .port_addr(tbl_gps_addr),
        .port_rvalid(tbl_gps_rvalid),
        .port_rdata(gps_rdata_q)
    );

    table_requester #(
        .CLIENTS(4 * CHANNELS),
        .ADDR_WIDTH(9),
        .DATA_WIDTH(32)
    ) u_bds_requester (
        .clk(clk),
        .rst_n(reset_n),
        .client_req(bds_req),
        .client_addr(primary_addr),
        .client_grant(bds_grant),
        .client_rvalid(bds_rvalid),
        .client_rdata(bds_rdata),
        .port_req(tbl_bds_req),
        .port_addr(tbl_bds_addr),
        .port_rvalid(tbl_bds_rvalid),
        .port_rdata(bds_rdata_q)
    );

    table_requester #(
        .CLIENTS(2 * CHANNELS),
        .ADDR_WIDTH(10),
        .DATA_WIDTH(8)
    ) u_sec_requester (
        .clk(clk),
        .rst_n(reset_n),
        .client_req(sec_req),
        .client_addr(sec_addr),
        .client_grant(sec_grant),
        .client_rvalid(sec_rvalid),
        .client_rdata(sec_rdata),
        .port_req(tbl_sec_req),
        .port_addr(tbl_sec_addr),
        .port_rvalid(tbl_sec_rvalid),
        .port_rdata(sec_rdata_q)
    );

    // Record sender
    logic [CHANNELS-1:0]    dump_ready;
    logic [CHANNELS-1:0]    phase_ready;
    logic [32*CHANNELS-1:0] record_words;
    logic                   read_phase;
    logic [3:0]             read_word;
    logic [CHANNELS-1:0]    dump_sent;
    logic [CHANNELS-1:0]    phase_sent;

    record_sender #(
        .CHANNELS(CHANNELS)
    ) u_sender (
        .clk(clk),
        .reset(reset),
        .dump_ready(dump_ready),
        .phase_ready(phase_ready),
        .record_words(record_words),
        .meas_credit(meas_credit_q),
        .read_phase(read_phase),
        .read_word(read_word),
        .dump_sent(dump_sent),
        .phase_sent(phase_sent),
        .meas_valid(meas_valid),
        .meas_data(meas_data)
    );

    // Channels, each behind its own clock gate
    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
        logic busy;
        logic gated_clk;

        // Open the gate in reset and for writes
        clock_gate u_clock_gate (
            .clk(clk),
            .enable(reset || write_valid[c] || busy),
            .scan_en(scan_en),
            .gated_clk(gated_clk)
        );

        channel #(
            .INDEX(c)
        ) u_channel (
            .clk(gated_clk),
            .rst_n(reset_n),
            .write_valid(write_valid[c]),
            .write_address(write_address),
            .write_data(write_data),
            .tick_a(tick_a),
            .sample_i_c(sample_i_c),
            .sample_q_c(sample_q_c),
            .epoch_c(epoch_c),
            .epoch_d(epoch_d),
            .offset_d(offset_d),
            .read_phase(read_phase),
            .read_word(read_word),
            .dump_sent(dump_sent[c]),
            .phase_sent(phase_sent[c]),
            .dump_ready(dump_ready[c]),
            .phase_ready(phase_ready[c]),
            .record_word(record_words[32 * c +: 32]),
            .busy(busy),
            .gps_req(gps_req[4 * c +: 4]),
            .primary_addr(primary_addr[36 * c +: 36]),
            .gps_grant(gps_grant[4 * c +: 4]),
            .gps_rvalid(gps_rvalid[4 * c +: 4]),
            .gps_rdata(gps_rdata),
            .bds_req(bds_req[4 * c +: 4]),
            .bds_grant(bds_grant[4 * c +: 4]),
            .bds_rvalid(bds_rvalid[4 * c +: 4]),
            .bds_rdata(bds_rdata),
            .sec_req(sec_req[2 * c +: 2]),
            .sec_addr(sec_addr[20 * c +: 20]),
            .sec_grant(sec_grant[2 * c +: 2]),
            .sec_rvalid(sec_rvalid[2 * c +: 2]),
            .sec_rdata(sec_rdata)
        );
    end

endmodule
