// Channel stop at an epoch tick

module corr_stop #(
    parameter bit PARTITION = 1'b0
);
    import corr_model_pkg::*;
    import corr_tb_pkg::*;

    localparam int CHANNELS = PARTITION ? 5 : 16;
    localparam string LEVEL = PARTITION ? "corr_part" : "corr_top";
    localparam int EPOCH_SAMPLES = 600;
    localparam int ROUNDS = PARTITION ? 12 : 4;
    localparam int OFFSET_FIRST = -3;
    localparam int OFFSET_LAST = 3;
    localparam int OFFSETS = OFFSET_LAST - OFFSET_FIRST + 1;
    localparam bit [31:0] NOMINAL_RATE = 32'd53687091;
    localparam bit [31:0] TOP_RATE = 32'h0400_0000;
    localparam bit [31:0] STOP_WORD = 32'h0000_0000;
    localparam bit [31:0] WAKE_WORD = 32'h0000_0010;
    localparam int WAKE_DELAY = 5 * EPOCH_SAMPLES;

    // An enable this many samples ahead of a tick must start the channel at that
    // tick. The bench keeps a further 20 samples clear of the bound.
    localparam int START_BOUND = 300;
    localparam int ENABLE_AHEAD = START_BOUND + 20;

    // Last arrival of the CONTROL word, in samples from the tick's sample at the
    // ports of the level, that gives no phase record for the tick. Later arrivals
    // give a whole record.
    localparam int NO_RECORD_LAST = -1;

    // A phase record waits behind at most the records of the other channels of the
    // level from the same tick, four words each, plus this many cycles of pipeline
    localparam int PIPELINE_CYCLES = 40;
    localparam int RECORD_LIMIT = 4 * CHANNELS + PIPELINE_CYCLES;

    typedef bit [CHANNEL_REGISTERS-1:0][31:0] register_set_t;
    typedef bit [3:0][31:0] record_words_t;

    // One enable-to-stop span of a channel
    typedef struct {
        int            channel;
        register_set_t regs;
        longint        enable_sample;
        longint        start;
        longint        tick;
        int            offset;
        bit            with_write;
        longint        wake_sample;
        longint        end_sample;
    } span_t;

    // Settings
    int seed = 1;
    int control_delay = 0;
    int untold_write = -1;
    int credit_delay = 2;
    int errors = 0;

    // Clock and sample count
    logic   clk = 1'b0;
    logic   rst_n = 1'b0;
    longint cycle = 0;
    longint sample = -1;
    longint zero_cycle = -1;
    bit     released = 1'b0;
    longint end_sample = -1;

    always #6.109 clk = !clk;

    always @(posedge clk) cycle <= cycle + 1;

    // Ports of both levels
    logic [1:0]  sample_i = '0;
    logic [1:0]  sample_q = '0;
    logic        epoch_tick = 1'b0;
    logic        cfg_valid = 1'b0;
    logic        cfg_first = 1'b0;
    logic [31:0] cfg_data = '0;
    logic        cfg_ready;
    logic        meas_valid;
    logic        meas_first;
    logic [31:0] meas_data;
    logic        meas_ready = 1'b0;
    logic        meas_credit = 1'b0;
    logic        tbl_gps_req;
    logic [8:0]  tbl_gps_addr;
    logic        tbl_gps_rvalid = 1'b0;
    logic [31:0] tbl_gps_rdata = '0;
    logic        tbl_bds_req;
    logic [8:0]  tbl_bds_addr;
    logic        tbl_bds_rvalid = 1'b0;
    logic [31:0] tbl_bds_rdata = '0;
    logic        tbl_sec_req;
    logic [9:0]  tbl_sec_addr;
    logic        tbl_sec_rvalid = 1'b0;
    logic [7:0]  tbl_sec_rdata = '0;

    /* verilator lint_off PINCONNECTEMPTY */
    if (PARTITION) begin : g_part
        assign cfg_ready = 1'b1;
        assign meas_first = 1'b0;

        corr_part #(
            .CHANNELS(CHANNELS)
        ) dut (
            .clk(clk),
            .rst_n(rst_n),
            .snap_in_valid(1'b0),
            .snap_in_addr(16'd0),
            .snap_in_data(128'd0),
            .snap_out_valid(),
            .snap_out_addr(),
            .snap_out_data(),
            .sample_i(sample_i),
            .sample_q(sample_q),
            .epoch_tick(epoch_tick),
            .cfg_valid(cfg_valid),
            .cfg_data(cfg_data),
            .meas_valid(meas_valid),
            .meas_data(meas_data),
            .meas_credit(meas_credit),
            .tbl_gps_req(tbl_gps_req),
            .tbl_gps_addr(tbl_gps_addr),
            .tbl_gps_rvalid(tbl_gps_rvalid),
            .tbl_gps_rdata(tbl_gps_rdata),
            .tbl_bds_req(tbl_bds_req),
            .tbl_bds_addr(tbl_bds_addr),
            .tbl_bds_rvalid(tbl_bds_rvalid),
            .tbl_bds_rdata(tbl_bds_rdata),
            .tbl_sec_req(tbl_sec_req),
            .tbl_sec_addr(tbl_sec_addr),
            .tbl_sec_rvalid(tbl_sec_rvalid),
            .tbl_sec_rdata(tbl_sec_rdata),
            .scan_en(1'b0),
            .scan_in(4'd0),
            .scan_out()
        );
    end else begin : g_top
        assign tbl_gps_req = 1'b0;
        assign tbl_gps_addr = '0;
        assign tbl_bds_req = 1'b0;
        assign tbl_bds_addr = '0;
        assign tbl_sec_req = 1'b0;
        assign tbl_sec_addr = '0;

        corr_top dut (
            .clk(clk),
            .rst_n(rst_n),
            .sample_i(sample_i),
            .sample_q(sample_q),
            .cfg_valid(cfg_valid),
            .cfg_first(cfg_first),
            .cfg_data(cfg_data),
            .cfg_ready(cfg_ready),
            .meas_valid(meas_valid),
            .meas_first(meas_first),
            .meas_data(meas_data),
            .meas_ready(meas_ready),
            .snap_in_valid(1'b0),
            .snap_in_addr(16'd0),
            .snap_in_data(128'd0),
            .snap_out_valid(),
            .snap_out_addr(),
            .snap_out_data(),
            .scan_en(1'b0),
            .scan_in(20'd0),
            .scan_out()
        );
    end
    /* verilator lint_on PINCONNECTEMPTY */

    // Tables, samples and epochs
    table_image   gps_table;
    table_image   bds_table;
    table_image   sec_table;
    sample_source source;
    epoch_map     epochs;

    // Plan of the configuration port, one word a sample: bit 32 marks a header
    localparam int ROLE_STOP = 1;
    localparam int ROLE_CARRIER_PHASE = 2;

    bit [32:0] plan_word[longint];
    int        plan_role[longint];
    bit [32:0] drive_word[longint];
    span_t     spans[$];

    function automatic void fail(string message);
        errors++;
        if (errors <= 60) $display("ERROR stop: %s: %s", LEVEL, message);
    endfunction

    // ---------------------------------------------------------------
    // Port plan

    function automatic bit slots_free(longint first, int count);
        for (longint s = first; s < first + count; s++)
            if (plan_word.exists(s)) return 1'b0;
        return 1'b1;
    endfunction

    function automatic bit [31:0] header_word(int target, int channel, int address, int count);
        return {4'(target), 3'(channel), 10'(address), 5'd0, 10'(count)};
    endfunction

    function automatic bit [31:0] channel_header(int index, int address, int count);
        if (PARTITION) return header_word(0, index, address, count);
        return header_word(index / 4, index % 4, address, count);
    endfunction

    function automatic void put_packet(longint first, bit [31:0] header, bit [31:0] data[$], int role);
        plan_word[first] = {1'b1, header};
        plan_role[first] = role;
        foreach (data[i]) begin
            plan_word[first + 1 + i] = {1'b0, data[i]};
            plan_role[first + 1 + i] = role;
        end
    endfunction

    // Place a packet at the first free run of slots at or after a sample
    function automatic longint place_packet(longint earliest, bit [31:0] header, bit [31:0] data[$], int role);
        longint first = earliest;
        while (!slots_free(first, data.size() + 1)) first++;
        put_packet(first, header, data, role);
        return first;
    endfunction

    // Write registers 1 to 13 of a channel, and mark its carrier phase word
    function automatic longint place_setup(longint earliest, int index, register_set_t regs);
        bit [31:0] data[$];
        longint    first;
        for (int r = CARRIER_FREQ; r < CHANNEL_REGISTERS; r++) data.push_back(regs[r]);
        first = place_packet(earliest, channel_header(index, CARRIER_FREQ, data.size()), data, 0);
        plan_role[first + CARRIER_PHASE] |= ROLE_CARRIER_PHASE;
        return first + data.size() + 1;
    endfunction

    function automatic register_set_t pack_registers(channel_regs_t regs);
        register_set_t packed_regs;
        foreach (regs[r]) packed_regs[r] = regs[r];
        return packed_regs;
    endfunction

    function automatic channel_setup_t random_setup();
        channel_setup_t s;
        int length;
        s.beidou = 1'($urandom);
        length = s.beidou ? BDS_LENGTH : GPS_LENGTH;
        s.dump = 10;
        s.carrier_freq = $urandom;
        s.carrier_phase = $urandom;
        s.code_freq = 32'($urandom_range(int'(NOMINAL_RATE) - 2000000, int'(TOP_RATE)));
        s.code_phase = $urandom;
        s.chip_start = $urandom_range(1) ? $urandom_range(CODE_CHIPS - 40, CODE_CHIPS - 1) : $urandom_range(CODE_CHIPS - 1);
        s.pilot_w = $urandom_range(1, length - 1);
        s.pilot_p = $urandom_range(1, length);
        s.data_w = $urandom_range(1, length - 1);
        s.data_p = $urandom_range(1, length);
        s.overlay_taps = 11'($urandom);
        s.overlay_init = 11'($urandom);
        s.overlay_state = 11'($urandom);
        s.period = $urandom_range(SEC_BITS - 1);
        s.secondary_w = $urandom_range(1, SEC_LENGTH - 1);
        s.secondary_p = $urandom_range(1, SEC_LENGTH);
        return s;
    endfunction

    // Plan every round: enable all channels, stop each at a tick with its arrival
    // offset, with or without a register packet right after the stop, and write
    // CONTROL again five epochs later
    function automatic void make_plan();
        longint        cursor;
        longint        first;
        longint        tick;
        longint        wake_last;
        register_set_t written[CHANNELS];
        bit            has_written[CHANNELS];
        int            current[CHANNELS];
        int            stops;
        bit [31:0]     data[$];

        cursor = 0;
        stops = 0;
        foreach (has_written[c]) has_written[c] = 1'b0;

        // Shorten the epochs and load the tables through the top
        if (PARTITION) begin
            epochs.periods[0] = EPOCH_SAMPLES;
        end else begin
            data = '{32'(EPOCH_SAMPLES - 1)};
            first = place_packet(cursor, header_word(7, 0, 0, 1), data, 0);
            epochs.restart(first + 2, EPOCH_SAMPLES);
            cursor = first + 2;
            data.delete();
            for (int i = 0; i < 160; i++) data.push_back(gps_table.words[i]);
            cursor = place_packet(cursor, header_word(4, 0, 0, data.size()), data, 0) + data.size() + 1;
            data.delete();
            for (int i = 160; i < gps_table.words.size(); i++) data.push_back(gps_table.words[i]);
            cursor = place_packet(cursor, header_word(4, 0, 160, data.size()), data, 0) + data.size() + 1;
            data.delete();
            foreach (bds_table.words[i]) data.push_back(bds_table.words[i]);
            cursor = place_packet(cursor, header_word(5, 0, 0, data.size()), data, 0) + data.size() + 1;
            data.delete();
            foreach (sec_table.words[i]) data.push_back(sec_table.words[i]);
            cursor = place_packet(cursor, header_word(6, 0, 0, data.size()), data, 0) + data.size() + 1;
        end
        cursor += 20;

        for (int round = 0; round < ROUNDS; round++) begin
            // Configure and enable every channel
            for (int c = 0; c < CHANNELS; c++) begin
                span_t span;
                if (!has_written[c]) begin
                    written[c] = pack_registers(channel_registers(random_setup()));
                    cursor = place_setup(cursor, c, written[c]);
                end
                has_written[c] = 1'b0;
                first = cursor;
                while (!slots_free(first, 2) || epochs.next_start(first + 2) - (first + 1) < ENABLE_AHEAD) first++;
                data = '{written[c][CONTROL]};
                put_packet(first, channel_header(c, CONTROL, 1), data, 0);
                cursor = first + 2;
                span.channel = c;
                span.regs = written[c];
                span.enable_sample = first + 1;
                span.start = epochs.next_start(first + 2);
                span.end_sample = -1;
                if (round > 0) spans[current[c]].end_sample = span.enable_sample;
                current[c] = spans.size();
                spans.push_back(span);
            end

            // Stop every channel at a tick after its first one, with the CONTROL word
            // at its offset. A spare slot after each stop lets a case move the stop.
            wake_last = cursor;
            for (int c = 0; c < CHANNELS; c++) begin
                int offset = OFFSET_FIRST + stops % OFFSETS;
                bit with_write = ((stops / OFFSETS) % 2) == 1;
                int length = with_write ? 16 : 2;
                int k = current[c];
                stops++;
                tick = epochs.next_start(spans[k].start + 1);
                while (!slots_free(tick + offset - 1, length + 1)) tick = epochs.next_start(tick + 1);
                data = '{STOP_WORD};
                put_packet(tick + offset - 1, channel_header(c, CONTROL, 1), data, ROLE_STOP);
                if (with_write) begin
                    written[c] = pack_registers(channel_registers(random_setup()));
                    has_written[c] = 1'b1;
                    data.delete();
                    for (int r = CARRIER_FREQ; r < CHANNEL_REGISTERS; r++) data.push_back(written[c][r]);
                    put_packet(tick + offset + 1, channel_header(c, CARRIER_FREQ, data.size()), data, ROLE_STOP);
                    plan_role[tick + offset + 1 + CARRIER_PHASE] |= ROLE_CARRIER_PHASE;
                end
                spans[k].tick = tick;
                spans[k].offset = offset;
                spans[k].with_write = with_write;

                // Write CONTROL again long after the stop
                data = '{WAKE_WORD};
                first = place_packet(tick + WAKE_DELAY, channel_header(c, CONTROL, 1), data, 0);
                spans[k].wake_sample = first + 1;
                if (first + 2 > wake_last) wake_last = first + 2;
            end
            cursor = wake_last + 2 * EPOCH_SAMPLES;
        end

        // Write CONTROL of every channel once more, so that a capture left open by
        // the last stops still comes out before the run ends
        for (int c = 0; c < CHANNELS; c++) begin
            data = '{WAKE_WORD};
            cursor = place_packet(cursor, channel_header(c, CONTROL, 1), data, 0) + 2;
        end
        end_sample = cursor + 2 * EPOCH_SAMPLES;
        foreach (spans[k]) begin
            if (spans[k].end_sample < 0) spans[k].end_sample = end_sample;
            $display("stop: %s: channel %0d enabled at sample %0d to start at %0d, %s, CODE_FREQ %0d, chip %0d, CARRIER_FREQ %08h",
                     LEVEL, spans[k].channel, spans[k].enable_sample, spans[k].start,
                     spans[k].regs[CONTROL][1] ? "BeiDou" : "GPS", spans[k].regs[CODE_FREQ],
                     spans[k].regs[CHIP_START], spans[k].regs[CARRIER_FREQ]);
        end
    endfunction

    // Build the words that the port presents from the plan
    function automatic void make_drive();
        int carrier_words = 0;
        foreach (plan_word[s]) begin
            bit [32:0] word = plan_word[s];
            longint    slot = s;
            if ((plan_role[s] & ROLE_CARRIER_PHASE) != 0) begin
                if (carrier_words == untold_write) begin
                    word[31] = !word[31];
                    $display("stop: %s: carrier phase word at sample %0d presented as %08h, the bench expects %08h",
                             LEVEL, s, word[31:0], plan_word[s][31:0]);
                end
                carrier_words++;
            end
            if ((plan_role[s] & ROLE_STOP) != 0) slot = s + control_delay;
            drive_word[slot] = word;
        end
        if (control_delay != 0)
            $display("stop: %s: every stop packet presented one cycle after its planned cycle", LEVEL);
    endfunction

    // ---------------------------------------------------------------
    // Samples, configuration words and table responses

    longint gps_due_cycle[$];
    int     gps_due_address[$];
    longint bds_due_cycle[$];
    int     bds_due_address[$];
    longint sec_due_cycle[$];
    int     sec_due_address[$];
    bit [127:0] credit_line = '0;

    always @(negedge clk) begin
        bit [3:0] code;

        if (!released) begin
            sample = -1;
        end else if (zero_cycle < 0) begin
            if (cfg_ready === 1'b1) zero_cycle = cycle;
        end
        if (zero_cycle >= 0) sample = cycle - zero_cycle;

        // Samples and the tick of the partition
        if (sample >= 0) begin
            code = source.at(sample);
            sample_i <= code[3:2];
            sample_q <= code[1:0];
            epoch_tick <= PARTITION && epochs.is_start(sample);
        end else begin
            epoch_tick <= 1'b0;
        end

        // Configuration words, one a cycle while cfg_ready is high
        if (sample >= 0 && drive_word.exists(sample)) begin
            if (cfg_ready !== 1'b1) fail($sformatf("cfg_ready low at sample %0d", sample));
            cfg_valid <= 1'b1;
            cfg_first <= drive_word[sample][32];
            cfg_data <= drive_word[sample][31:0];
        end else begin
            cfg_valid <= 1'b0;
            cfg_first <= 1'b0;
            cfg_data <= 32'($urandom);
        end

        // Table responses on the fourth edge after the request
        if (PARTITION) begin
            if (tbl_gps_req === 1'b1) begin
                gps_due_cycle.push_back(cycle + 3);
                gps_due_address.push_back(int'(tbl_gps_addr));
            end
            if (tbl_bds_req === 1'b1) begin
                bds_due_cycle.push_back(cycle + 3);
                bds_due_address.push_back(int'(tbl_bds_addr));
            end
            if (tbl_sec_req === 1'b1) begin
                sec_due_cycle.push_back(cycle + 3);
                sec_due_address.push_back(int'(tbl_sec_addr));
            end
            tbl_gps_rvalid <= 1'b0;
            tbl_bds_rvalid <= 1'b0;
            tbl_sec_rvalid <= 1'b0;
            if (gps_due_cycle.size() > 0 && gps_due_cycle[0] == cycle) begin
                tbl_gps_rvalid <= 1'b1;
                tbl_gps_rdata <= table_word(gps_table, gps_due_address[0]);
                void'(gps_due_cycle.pop_front());
                void'(gps_due_address.pop_front());
            end
            if (bds_due_cycle.size() > 0 && bds_due_cycle[0] == cycle) begin
                tbl_bds_rvalid <= 1'b1;
                tbl_bds_rdata <= table_word(bds_table, bds_due_address[0]);
                void'(bds_due_cycle.pop_front());
                void'(bds_due_address.pop_front());
            end
            if (sec_due_cycle.size() > 0 && sec_due_cycle[0] == cycle) begin
                tbl_sec_rvalid <= 1'b1;
                tbl_sec_rdata <= 8'(table_word(sec_table, sec_due_address[0]));
                void'(sec_due_cycle.pop_front());
                void'(sec_due_address.pop_front());
            end
        end

        collect_meas();
    end

    function automatic bit [31:0] table_word(table_image image, int address);
        if (address >= image.words.size()) return 32'hDEAD_BEEF;
        return image.words[address];
    endfunction

    // ---------------------------------------------------------------
    // Measurement packets, kept in flat queues with the sample of the header

    bit        packet_open = 1'b0;
    bit [31:0] packet[$];
    longint    packet_sample;
    int        phase_channel[$];
    bit [31:0] phase_words[$];
    longint    phase_sample[$];

    function automatic void collect_meas();
        bit took;
        meas_ready <= 1'b1;
        took = released && meas_valid === 1'b1 && (PARTITION || meas_ready === 1'b1);

        // Return one credit for each word, two cycles after it
        credit_line = {credit_line[126:0], took};
        meas_credit <= credit_line[credit_delay];

        if (!took) return;
        if (!PARTITION && meas_first !== !packet_open)
            fail($sformatf("meas_first %0d on word %08h with %0d words of a packet taken", meas_first, meas_data,
                           packet.size()));
        if (!packet_open) begin
            packet.delete();
            packet_sample = sample;
            packet_open = 1'b1;
        end
        packet.push_back(meas_data);
        if (packet.size() == int'(packet[0][19:16]) + 1) begin
            packet_open = 1'b0;
            take_packet();
        end
    endfunction

    function automatic void take_packet();
        bit [31:0] header = packet[0];
        int        index = PARTITION ? int'(header[25:23]) : 4 * int'(header[27:26]) + int'(header[25:23]);
        if (header[31:28] == 4'd2 && header[19:16] == 4'd3 && int'(header[25:23]) < (PARTITION ? CHANNELS : 4)) begin
            phase_channel.push_back(index);
            foreach (packet[i]) phase_words.push_back(packet[i]);
            phase_sample.push_back(packet_sample);
        end else if (header[31:28] == 4'd1) begin
            fail($sformatf("dump packet %08h of channel %0d at sample %0d, and no channel ends a dump interval in this run",
                           header, index, packet_sample));
        end else begin
            fail($sformatf("packet header %08h at sample %0d", header, packet_sample));
        end
    endfunction

    // ---------------------------------------------------------------
    // Judgement

    // Phase record of a tick from the span's registers and its sample count
    function automatic record_words_t expected_record(span_t span, longint tick);
        record_words_t words;
        longint    k = tick - span.start;
        bit [63:0] code_total = 64'(span.regs[CODE_PHASE]) + 64'(k) * 64'(span.regs[CODE_FREQ]);
        bit [31:0] carrier = span.regs[CARRIER_PHASE] + 32'(64'(k) * 64'(span.regs[CARRIER_FREQ]));
        longint    chip = (longint'(span.regs[CHIP_START][13:0]) + longint'(code_total[63:32])) % CODE_CHIPS;
        int        epoch = epochs.epoch_number(tick);
        if (PARTITION) words[0] = {4'd2, 2'd0, 3'(span.channel), 1'b0, 2'b00, 4'd3, 8'd0, 8'd0};
        else words[0] = {4'd2, 2'(span.channel / 4), 3'(span.channel % 4), 1'b0, 2'b00, 4'd3, 8'd0, 8'd0};
        words[1] = {12'(epoch), 6'd0, 14'(chip)};
        words[2] = code_total[31:0];
        words[3] = carrier;
        return words;
    endfunction

    function automatic string offset_name(int offset);
        if (offset == 0) return "T";
        if (offset > 0) return $sformatf("T+%0d", offset);
        return $sformatf("T-%0d", -offset);
    endfunction

    // Name the samples near the tick whose values the halves of a word hold
    function automatic string half_sources(span_t span, longint tick, int word, bit [31:0] value);
        string names[2];
        for (int h = 0; h < 2; h++) begin
            names[h] = "none near the tick";
            for (int d = -3; d <= 3; d++) begin
                record_words_t near = expected_record(span, tick + d);
                if ((h == 0 && near[word][15:0] == value[15:0]) || (h == 1 && near[word][31:16] == value[31:16])) begin
                    names[h] = {"sample ", offset_name(d)};
                    break;
                end
            end
        end
        return $sformatf("low half of %s, high half of %s", names[0], names[1]);
    endfunction

    // Outcome counts by offset, variant (0 alone, 1 with the register packet) and
    // kind (0 none, 1 whole, 2 broken)
    int     outcomes[OFFSETS][2][3];
    longint normal_latency_max = -1;
    int     normal_records = 0;

    function automatic void judge();
        string     word_names[4] = '{"header", "epoch and n", "f", "c"};
        string     kind_names[3] = '{"no record", "whole record", "broken record"};
        int        first_packet[$];
        int        stop_latency_max = -1;
        bit        claimed[];

        claimed = new[phase_channel.size()];

        // Gather each span's packets and compare the ticks before its stop
        foreach (spans[k]) begin
            span_t     span = spans[k];
            int        found[$];
            longint    tick = span.start;
            int        used = 0;
            record_words_t expected;
            record_words_t got;

            foreach (phase_channel[i])
                if (phase_channel[i] == span.channel && phase_sample[i] >= span.enable_sample && phase_sample[i] < span.end_sample) begin
                    found.push_back(i);
                    claimed[i] = 1'b1;
                end
            while (tick < span.tick) begin
                expected = expected_record(span, tick);
                if (used >= found.size()) begin
                    fail($sformatf("channel %0d sent no phase packet for the tick of epoch %0d (sample %0d)",
                                   span.channel, epochs.epoch_number(tick), tick));
                end else begin
                    int p = found[used];
                    for (int w = 0; w < 4; w++) got[w] = phase_words[4 * p + w];
                    for (int w = 0; w < 4; w++)
                        if (got[w] != expected[w])
                            fail($sformatf("channel %0d, tick of epoch %0d (sample %0d): phase packet word %0d (%s) is %08h, expected %08h",
                                           span.channel, epochs.epoch_number(tick), tick, w, word_names[w], got[w], expected[w]));
                    if (phase_sample[p] - tick > normal_latency_max) normal_latency_max = phase_sample[p] - tick;
                    if (phase_sample[p] - tick > RECORD_LIMIT)
                        fail($sformatf("channel %0d, tick of epoch %0d: phase packet %0d cycles after the tick, limit %0d",
                                       span.channel, epochs.epoch_number(tick), phase_sample[p] - tick, RECORD_LIMIT));
                    normal_records++;
                    used++;
                end
                tick = epochs.next_start(tick + 1);
            end
            first_packet.push_back(used);
        end
        foreach (claimed[i])
            if (!claimed[i])
                fail($sformatf("phase packet of channel %0d at sample %0d naming epoch %0d, before the channel's first enable",
                               phase_channel[i], phase_sample[i], phase_words[4 * i + 1][31:20]));
        if (normal_records == 0) fail("no phase record before a stop, so the record latency is unknown");
        $display("stop: %s: %0d phase records before the stops, at most %0d cycles from the tick's sample to the header, limit %0d",
                 LEVEL, normal_records, normal_latency_max, RECORD_LIMIT);

        // Judge the tick of each stop, and anything after it
        foreach (spans[k]) begin
            span_t     span = spans[k];
            int        found[$];
            int        kind;
            bit        want;
            string     detail;
            string     variant;
            longint    latency = -1;
            record_words_t expected;
            record_words_t got;

            foreach (phase_channel[i])
                if (phase_channel[i] == span.channel && phase_sample[i] >= span.enable_sample && phase_sample[i] < span.end_sample)
                    found.push_back(i);
            expected = expected_record(span, span.tick);
            detail = "";
            kind = 0;
            if (found.size() > first_packet[k]) begin
                int p = found[first_packet[k]];
                for (int w = 0; w < 4; w++) got[w] = phase_words[4 * p + w];
                latency = phase_sample[p] - span.tick;
                kind = got == expected && latency <= normal_latency_max ? 1 : 2;
                detail = $sformatf(", header %0d cycles after the tick", latency);
                if (phase_sample[p] > span.wake_sample)
                    detail = {detail, $sformatf(" and %0d after the CONTROL write of sample %0d", phase_sample[p] - span.wake_sample,
                                                span.wake_sample)};
                if (kind == 2) begin
                    for (int w = 0; w < 4; w++) begin
                        string halves = "";
                        if (w >= 2) halves = {", ", half_sources(span, span.tick, w, got[w])};
                        if (got[w] != expected[w])
                            fail($sformatf("channel %0d, stop at epoch %0d: phase packet word %0d (%s) is %08h, expected %08h%s",
                                           span.channel, epochs.epoch_number(span.tick), w, word_names[w], got[w], expected[w],
                                           halves));
                    end
                    if (got[1][31:20] != expected[1][31:20])
                        fail($sformatf("channel %0d, stop at epoch %0d: phase packet names epoch %0d and arrived in epoch %0d",
                                       span.channel, epochs.epoch_number(span.tick), got[1][31:20],
                                       epochs.epoch_number(phase_sample[p])));
                    if (latency > normal_latency_max)
                        fail($sformatf("channel %0d, stop at epoch %0d: phase packet %0d cycles after the tick, later than every record before the stops (at most %0d)",
                                       span.channel, epochs.epoch_number(span.tick), latency, normal_latency_max));
                end
                for (int e = first_packet[k] + 1; e < found.size(); e++) begin
                    int q = found[e];
                    fail($sformatf("channel %0d, stopped at epoch %0d: phase packet at sample %0d naming epoch %0d, after the stop",
                                   span.channel, epochs.epoch_number(span.tick), phase_sample[q], phase_words[4 * q + 1][31:20]));
                end
            end
            if (kind == 1 && latency > stop_latency_max) stop_latency_max = latency;
            outcomes[span.offset - OFFSET_FIRST][span.with_write][kind]++;
            variant = "";
            if (span.with_write) variant = " with registers 1 to 13 after it";
            $display("stop: %s: channel %0d, tick of epoch %0d (sample %0d), CONTROL word at %s%s: %s%s",
                     LEVEL, span.channel, epochs.epoch_number(span.tick), span.tick, offset_name(span.offset),
                     variant, kind_names[kind], detail);

            // Compare with the outcome that the offset gives
            want = span.offset > NO_RECORD_LAST;
            if (kind == 1 && !want)
                fail($sformatf("channel %0d, CONTROL word at %s of the tick of epoch %0d: whole record, expected none",
                               span.channel, offset_name(span.offset), epochs.epoch_number(span.tick)));
            if (kind == 0 && want)
                fail($sformatf("channel %0d, CONTROL word at %s of the tick of epoch %0d: no record, expected a whole one",
                               span.channel, offset_name(span.offset), epochs.epoch_number(span.tick)));
        end

        // Print the outcome of each arrival offset
        $display("stop: %s: outcome by arrival of the CONTROL word, T being the tick's sample", LEVEL);
        $display("stop: %s:   arrival   alone: none whole broken   with registers: none whole broken", LEVEL);
        for (int o = 0; o < OFFSETS; o++)
            $display("stop: %s:   %3s %18d %5d %6d %21d %5d %6d", LEVEL, offset_name(o + OFFSET_FIRST),
                     outcomes[o][0][0], outcomes[o][0][1], outcomes[o][0][2],
                     outcomes[o][1][0], outcomes[o][1][1], outcomes[o][1][2]);
        for (int o = 0; o < OFFSETS; o++) begin
            if (outcomes[o][0][0] + outcomes[o][0][1] + outcomes[o][0][2] == 0)
                fail($sformatf("no stop at %s alone", offset_name(o + OFFSET_FIRST)));
            if (outcomes[o][1][0] + outcomes[o][1][1] + outcomes[o][1][2] == 0)
                fail($sformatf("no stop at %s with registers", offset_name(o + OFFSET_FIRST)));
        end
        $display("FIGURE stop_spans %0d", spans.size());
        $display("FIGURE stop_record_latency_max %0d", normal_latency_max);
        $display("FIGURE stop_tick_record_latency_max %0d", stop_latency_max);
    endfunction

    // ---------------------------------------------------------------
    // Run

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("control_delay=%d", control_delay));
        void'($value$plusargs("untold_write=%d", untold_write));
        void'($value$plusargs("credit_delay=%d", credit_delay));
        void'($urandom(seed));
        if (credit_delay < 1 || credit_delay > 100 || control_delay < 0 || control_delay > 1) begin
            $display("ERROR stop: credit delay %0d out of 1 to 100, or control delay %0d out of 0 to 1",
                     credit_delay, control_delay);
            $display("corr_stop FAIL, bad setting");
            $finish;
        end
        $display("stop: %s with %0d channels, seed %0d, epochs of %0d samples, %0d rounds", LEVEL, CHANNELS, seed,
                 EPOCH_SAMPLES, ROUNDS);

        gps_table = legendre_table(GPS_LENGTH, 32);
        bds_table = legendre_table(BDS_LENGTH, 32);
        sec_table = legendre_table(SEC_LENGTH, 8);
        source = new(seed);
        epochs = new();
        make_plan();
        make_drive();
        $display("stop: %s: %0d spans planned, %0d configuration words, run ends at sample %0d", LEVEL, spans.size(),
                 plan_word.size(), end_sample);

        // Reset, then number the samples from the first cycle with cfg_ready high
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        if (PARTITION) repeat (3) @(negedge clk);
        released = 1'b1;

        // Run the plan and the last records out
        while (sample < end_sample) begin
            @(negedge clk);
            if (sample > 0 && sample % 4000 == 0) $display("stop: %s: sample %0d of %0d", LEVEL, sample, end_sample);
            if (zero_cycle < 0 && cycle > 50) begin
                fail("cfg_ready never rose after reset");
                break;
            end
        end
        repeat (4) @(negedge clk);
        if (packet_open) fail($sformatf("packet %08h left incomplete", packet[0]));
        judge();
        if (errors == 0) $display("corr_stop PASS");
        else $display("corr_stop FAIL, %0d errors", errors);
        $finish;
    end

endmodule
