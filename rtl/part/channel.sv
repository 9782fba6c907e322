// Correlator channel

module channel #(
    parameter int INDEX = 0
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         write_valid,
    input  logic [3:0]   write_address,
    input  logic [31:0]  write_data,
    input  logic         tick_a,
    input  logic [1:0]   sample_i_c,
    input  logic [1:0]   sample_q_c,
    input  logic [11:0]  epoch_c,
    input  logic [11:0]  epoch_d,
    input  logic [19:0]  offset_d,
    input  logic         read_phase,
    input  logic [3:0]   read_word,
    input  logic         dump_sent,
    input  logic         phase_sent,
    output logic         dump_ready,
    output logic         phase_ready,
    output logic [31:0]  record_word,
    output logic         busy,
    output logic [35:0]  primary_addr,
    output logic [3:0]   gps_req,
    input  logic [3:0]   gps_grant,
    input  logic [3:0]   gps_rvalid,
    input  logic [31:0]  gps_rdata,
    output logic [3:0]   bds_req,
    input  logic [3:0]   bds_grant,
    input  logic [3:0]   bds_rvalid,
    input  logic [31:0]  bds_rdata,
    output logic [1:0]   sec_req,
    output logic [19:0]  sec_addr,
    input  logic [1:0]   sec_grant,
    input  logic [1:0]   sec_rvalid,
    input  logic [7:0]   sec_rdata
);

    localparam logic [3:0] CONTROL = 4'd0;
    localparam logic [3:0] CARRIER_FREQ = 4'd1;
    localparam logic [3:0] CARRIER_PHASE = 4'd2;
    localparam logic [3:0] CODE_FREQ = 4'd3;
    localparam logic [3:0] CODE_PHASE = 4'd4;
    localparam logic [3:0] CHIP_START = 4'd5;
    localparam logic [3:0] PILOT_CODE = 4'd6;
    localparam logic [3:0] PILOT_START = 4'd7;
    localparam logic [3:0] DATA_CODE = 4'd8;
    localparam logic [3:0] DATA_START = 4'd9;
    localparam logic [3:0] OVERLAY_CODE = 4'd10;
    localparam logic [3:0] OVERLAY_START = 4'd11;
    localparam logic [3:0] SECONDARY_CODE = 4'd12;
    localparam logic [3:0] SECONDARY_START = 4'd13;

    logic reset;

    assign reset = !rst_n;

    // Registers 2 to 13 take writes only while the channel is disabled
    logic control_write;
    logic setup_write;
    logic enable;
    logic system;
    logic [3:0] dump_interval;
    logic start;
    logic stop;

    assign control_write = write_valid && (write_address == CONTROL);
    assign setup_write = write_valid && !enable;
    assign stop = control_write && enable && !write_data[0];

    always_ff @(posedge clk) begin
        if (reset) begin
            enable <= 1'b0;
            system <= 1'b0;
            dump_interval <= 4'd1;
            start <= 1'b0;
        end else begin
            start <= control_write && !enable && write_data[0];
            if (control_write && !enable) begin
                enable <= write_data[0];
                system <= write_data[1];
                dump_interval <= write_data[7:4];
            end else if (stop) begin
                enable <= 1'b0;
            end
        end
    end

    logic [13:0] pilot_weil;
    logic [13:0] pilot_point;
    logic [13:0] pilot_start;
    logic [13:0] data_weil;
    logic [13:0] data_point;
    logic [13:0] data_start;
    logic [10:0] overlay_taps;
    logic [10:0] overlay_bit0;
    logic [11:0] secondary_weil;
    logic [11:0] secondary_point;
    logic [11:0] secondary_start;

    always_ff @(posedge clk) begin
        if (setup_write) begin
            case (write_address)
                PILOT_CODE: begin
                    pilot_weil <= write_data[13:0];
                    pilot_point <= write_data[29:16];
                end
                PILOT_START: pilot_start <= write_data[13:0];
                DATA_CODE: begin
                    data_weil <= write_data[13:0];
                    data_point <= write_data[29:16];
                end
                DATA_START: data_start <= write_data[13:0];
                OVERLAY_CODE: begin
                    overlay_taps <= write_data[10:0];
                    overlay_bit0 <= write_data[26:16];
                end
                SECONDARY_CODE: begin
                    secondary_weil <= write_data[11:0];
                    secondary_point <= write_data[27:16];
                end
                SECONDARY_START: secondary_start <= write_data[11:0];
                default: begin
                end
            endcase
        end
    end

    // Start at the first epoch tick with every code ready
    logic running;
    logic codes_ready;
    logic go;
    logic valid_a;
    logic valid_b;
    logic valid_c;
    logic valid_d;
    logic interval_end_b;
    logic interval_end_c;
    logic interval_end_d;
    logic pilot_ready;
    logic data_ready;
    logic secondary_ready;

    assign codes_ready = pilot_ready && data_ready && (secondary_ready || !system);
    assign go = enable && !running && codes_ready && tick_a;
    assign valid_a = running || go;

    always_ff @(posedge clk) begin
        if (reset || stop) begin
            running <= 1'b0;
            valid_b <= 1'b0;
            valid_c <= 1'b0;
            valid_d <= 1'b0;
            interval_end_c <= 1'b0;
            interval_end_d <= 1'b0;
        end else begin
            if (go) begin
                running <= 1'b1;
            end
            valid_b <= valid_a;
            valid_c <= valid_b;
            valid_d <= valid_c;
            interval_end_c <= interval_end_b;
            interval_end_d <= interval_end_c;
        end
    end

    // Code NCO, fraction halves at stages A and B, chip index at stage C
    logic [15:0] fraction_low;
    logic [15:0] fraction_high;
    logic [13:0] chip_index;
    logic        chip_advance;
    logic        period_wrap;
    logic        early_uses_next;
    logic [3:0]  replica;
    logic        pilot_prev;
    logic        pilot_cur;
    logic        pilot_next;
    logic        data_cur;
    logic        overlay_bit;
    logic        secondary_bit;
    logic        period_bit;
    logic        code_freq_held;

    assign period_bit = system ? secondary_bit : overlay_bit;

    code_nco u_code_nco (
        .clk(clk),
        .reset(reset),
        .freq_write(write_valid && (write_address == CODE_FREQ)),
        .phase_write(setup_write && (write_address == CODE_PHASE)),
        .chip_write(setup_write && (write_address == CHIP_START)),
        .write_data(write_data),
        .dump_interval(dump_interval),
        .running(running),
        .start(go),
        .advance(valid_a),
        .valid_b(valid_b),
        .valid_c(valid_c),
        .pilot_prev(pilot_prev),
        .pilot_cur(pilot_cur),
        .pilot_next(pilot_next),
        .data_cur(data_cur),
        .period_bit(period_bit),
        .fraction_low(fraction_low),
        .fraction_high(fraction_high),
        .chip_index(chip_index),
        .chip_advance(chip_advance),
        .period_wrap(period_wrap),
        .interval_end(interval_end_b),
        .early_uses_next(early_uses_next),
        .replica(replica),
        .freq_held(code_freq_held)
    );

    // Carrier NCO halves at stages B and C, mixed sample at stage C
    logic [15:0]       carrier_low;
    logic [15:0]       carrier_high;
    logic signed [4:0] mixed_i;
    logic signed [4:0] mixed_q;
    logic              carrier_freq_held;

    carrier_nco u_carrier_nco (
        .clk(clk),
        .reset(reset),
        .freq_write(write_valid && (write_address == CARRIER_FREQ)),
        .phase_write(setup_write && (write_address == CARRIER_PHASE)),
        .write_data(write_data),
        .running(running),
        .advance(valid_b),
        .advance_high(valid_c),
        .new_interval(interval_end_c),
        .sample_i(sample_i_c),
        .sample_q(sample_q_c),
        .phase_low(carrier_low),
        .phase_high(carrier_high),
        .mixed_i(mixed_i),
        .mixed_q(mixed_q),
        .freq_held(carrier_freq_held)
    );

    // Route the primary streams to the table of the system
    logic [3:0]  primary_req;
    logic [3:0]  primary_grant;
    logic [3:0]  primary_rvalid;
    logic [31:0] pilot_rdata;
    logic [31:0] data_rdata;

    assign gps_req = system ? 4'd0 : primary_req;
    assign bds_req = system ? primary_req : 4'd0;
    assign primary_grant = gps_grant | bds_grant;
    assign primary_rvalid = gps_rvalid | bds_rvalid;
    assign pilot_rdata = (|gps_rvalid[1:0]) ? gps_rdata : bds_rdata;
    assign data_rdata = (|gps_rvalid[3:2]) ? gps_rdata : bds_rdata;

    // Pilot and data primary codes
    logic pilot_late;
    logic data_late;
    logic secondary_late;
    logic pilot_pending;
    logic data_pending;
    logic secondary_pending;

    weil_generator u_pilot (
        .clk(clk),
        .rst_n(rst_n),
        .start(start),
        .stop(stop),
        .system(system),
        .weil_index(pilot_weil),
        .point(pilot_point),
        .start_index(pilot_start),
        .chip_start(chip_index),
        .advance(chip_advance),
        .early_next(early_uses_next),
        .ready(pilot_ready),
        .chip_prev(pilot_prev),
        .chip_cur(pilot_cur),
        .chip_next(pilot_next),
        .late(pilot_late),
        .table_pending(pilot_pending),
        .table_req(primary_req[1:0]),
        .table_addr(primary_addr[17:0]),
        .table_grant(primary_grant[1:0]),
        .table_rvalid(primary_rvalid[1:0]),
        .table_rdata(pilot_rdata)
    );

    // The data code feeds the prompt tap only.
    /* verilator lint_off PINCONNECTEMPTY */
    weil_generator u_data (
        .clk(clk),
        .rst_n(rst_n),
        .start(start),
        .stop(stop),
        .system(system),
        .weil_index(data_weil),
        .point(data_point),
        .start_index(data_start),
        .chip_start(chip_index),
        .advance(chip_advance),
        .early_next(1'b0),
        .ready(data_ready),
        .chip_prev(),
        .chip_cur(data_cur),
        .chip_next(),
        .late(data_late),
        .table_pending(data_pending),
        .table_req(primary_req[3:2]),
        .table_addr(primary_addr[35:18]),
        .table_grant(primary_grant[3:2]),
        .table_rvalid(primary_rvalid[3:2]),
        .table_rdata(data_rdata)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Secondary bit for BeiDou, overlay bit for GPS
    secondary_code u_secondary (
        .clk(clk),
        .rst_n(rst_n),
        .start(start && system),
        .stop(stop),
        .weil_index(secondary_weil),
        .point(secondary_point),
        .start_index(secondary_start),
        .period_advance(period_wrap),
        .ready(secondary_ready),
        .secondary_bit(secondary_bit),
        .late(secondary_late),
        .table_pending(secondary_pending),
        .table_req(sec_req),
        .table_addr(sec_addr),
        .table_grant(sec_grant),
        .table_rvalid(sec_rvalid),
        .table_rdata(sec_rdata)
    );

    // The overlay state and bit index load straight from OVERLAY_START.
    overlay_lfsr u_overlay (
        .clk(clk),
        .rst_n(rst_n),
        .start(setup_write && (write_address == OVERLAY_START)),
        .taps(overlay_taps),
        .bit0_state(overlay_bit0),
        .start_state(write_data[10:0]),
        .start_bit(write_data[26:16]),
        .period_advance(period_wrap),
        .overlay_bit(overlay_bit)
    );

    // Sign the mixed sample by each replica at stage C
    logic [39:0] terms;

    always_ff @(posedge clk) begin
        for (int s = 0; s < 8; s++) begin
            if (replica[s / 2]) begin
                terms[5 * s +: 5] <= (s % 2 == 0) ? -mixed_i : -mixed_q;
            end else begin
                terms[5 * s +: 5] <= (s % 2 == 0) ? mixed_i : mixed_q;
            end
        end
    end

    // Correlators at stage D
    logic [191:0] shadow_sums;
    logic [7:0]   shadow_overflow;
    logic [23:0]  shadow_count;
    logic         dump_copy;

    correlator u_correlator (
        .clk(clk),
        .reset(reset),
        .clear(go),
        .valid(valid_d),
        .last(interval_end_d),
        .copy(dump_copy),
        .terms(terms),
        .shadow_sums(shadow_sums),
        .shadow_overflow(shadow_overflow),
        .shadow_count(shadow_count)
    );

    // Dump and phase records
    // No phase capture starts in the cycle of a stop, which cuts the pipeline
    // behind the tick sample before its record is complete.
    logic phase_busy;

    record_builder #(
        .INDEX(INDEX)
    ) u_records (
        .clk(clk),
        .reset(reset),
        .start(go),
        .late(pilot_late || data_late || (system && secondary_late)),
        .interval_end(valid_d && interval_end_d),
        .epoch_d(epoch_d),
        .offset_d(offset_d),
        .dump_copy(dump_copy),
        .shadow_sums(shadow_sums),
        .shadow_overflow(shadow_overflow),
        .shadow_count(shadow_count),
        .tick_a(valid_a && tick_a && !stop),
        .fraction_low_a(fraction_low),
        .fraction_high_b(fraction_high),
        .carrier_low_b(carrier_low),
        .epoch_c(epoch_c),
        .chip_c(chip_index),
        .carrier_high_c(carrier_high),
        .read_phase(read_phase),
        .read_word(read_word),
        .dump_sent(dump_sent),
        .phase_sent(phase_sent),
        .dump_ready(dump_ready),
        .phase_ready(phase_ready),
        .phase_busy(phase_busy),
        .record_word(record_word)
    );

    // Keep the clock running while anything of the channel is in flight
    // A phase capture begun before a stop and a frequency write held for the
    // next dump each finish on the edges after it.
    assign busy = enable || start || pilot_pending || data_pending || secondary_pending || dump_ready || phase_ready
        || phase_busy || code_freq_held || carrier_freq_held;

endmodule
