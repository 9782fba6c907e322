// Highest code rate bench, five channels a partition

module corr_rate;
    import corr_model_pkg::*;
    import corr_tb_pkg::*;

    localparam int CHANNELS = 5;
    localparam int CLIENTS = 4 * CHANNELS;
    localparam int EPOCH_SAMPLES = 8184;
    localparam int START_CHIP = 10150;
    localparam int ALL_SHORT_START_CHIP = 10200;
    localparam int START_LIMIT = 300;
    localparam int SHORT_INDEX = BDS_LENGTH - 1;
    localparam bit [31:0] TOP_RATE = 32'h0400_0000;
    localparam string STREAM_NAMES[4] = '{"pilot t", "pilot t+w", "data t", "data t+w"};
    localparam string FLAG_NAMES[3] = '{"pilot", "data", "secondary"};

    // Settings
    bit [31:0] code_freq;
    string     test_case;
    int        short_channel;
    int        seed;
    int        deadline_cut;
    bit        contention;
    bit        response_delay;
    int        response_edge;
    int        errors;

    // Clock, reset and cycle count
    logic   clk = 1'b0;
    logic   rst_n = 1'b0;
    logic   part_rst_n;
    logic   top_rst_n;
    longint cycle = 0;

    always #6.109 clk = !clk;

    always @(posedge clk) cycle <= cycle + 1;

    /* verilator lint_off PINCONNECTEMPTY */
    reset_sync #(
        .PARTITIONS(1)
    ) u_reset_sync (
        .clk(clk),
        .rst_n(rst_n),
        .part_rst_n(part_rst_n),
        .top_early_n(),
        .top_rst_n(top_rst_n)
    );

    // Partition under test
    logic [1:0]  sample_i = '0;
    logic [1:0]  sample_q = '0;
    logic        epoch_tick = 1'b0;
    logic        cfg_valid = 1'b0;
    logic [31:0] cfg_data = '0;
    logic        meas_valid;
    logic [31:0] meas_data;
    logic        meas_credit = 1'b0;
    logic        tbl_gps_req;
    logic [8:0]  tbl_gps_addr;
    logic        tbl_bds_req;
    logic [8:0]  tbl_bds_addr;
    logic        tbl_bds_rvalid;
    logic [31:0] tbl_bds_rdata;
    logic        tbl_sec_req;
    logic [9:0]  tbl_sec_addr;
    logic        tbl_sec_rvalid;
    logic [7:0]  tbl_sec_rdata;

    corr_part #(
        .CHANNELS(CHANNELS)
    ) u_part (
        .clk(clk),
        .rst_n(part_rst_n),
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
        .tbl_gps_rvalid(1'b0),
        .tbl_gps_rdata(32'd0),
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

    // Table loader, wired as in the top
    logic        load_valid = 1'b0;
    logic [1:0]  load_table = '0;
    logic [10:0] load_addr = '0;
    logic [31:0] load_data = '0;
    logic        write_bds;
    logic        write_sec;
    logic [9:0]  write_addr;
    logic [31:0] write_data;

    table_loader u_table_loader (
        .clk(clk),
        .rst_n(top_rst_n),
        .load_valid(load_valid),
        .load_table(load_table),
        .load_addr(load_addr),
        .load_data(load_data),
        .write_gps(),
        .write_bds(write_bds),
        .write_sec(write_sec),
        .write_addr(write_addr),
        .write_data(write_data)
    );

    // Neighbour partition on the same SRAM ports. With contention set it
    // launches a read of another word on every edge on which the partition
    // under test launches one. It sits at requester 0, which the arbiter's
    // alternation serves first whenever the last grant went to requester 1,
    // so it wins every meeting and each read of the partition under test is
    // captured on the fifth edge.
    logic       neighbour_bds_req;
    logic [8:0] neighbour_bds_addr;
    logic       neighbour_sec_req;
    logic [9:0] neighbour_sec_addr;

    assign neighbour_bds_req = contention && tbl_bds_req;
    assign neighbour_bds_addr = 9'((int'(tbl_bds_addr) + 160) % 321);
    assign neighbour_sec_req = contention && tbl_sec_req;
    assign neighbour_sec_addr = 10'((int'(tbl_sec_addr) + 225) % 451);

    // BeiDou primary table on port 0 of its copy, with the arbiter in the
    // two-requester form that the top uses for u_sec
    logic        bds_select;
    logic [8:0]  bds_addr;
    logic [31:0] bds_rdata;
    logic [1:0]  bds_response_valid;
    logic [31:0] bds_response_data;

    table_arbiter #(
        .REQUESTERS(2),
        .ADDR_WIDTH(9),
        .DATA_WIDTH(32)
    ) u_bds_port0 (
        .clk(clk),
        .rst_n(top_rst_n),
        .request_valid({tbl_bds_req, neighbour_bds_req}),
        .request_addr({tbl_bds_addr, neighbour_bds_addr}),
        .response_valid(bds_response_valid),
        .response_data(bds_response_data),
        .write_hold(write_bds),
        .write_enable(write_bds),
        .write_addr(write_addr[8:0]),
        .sram_select(bds_select),
        .sram_addr(bds_addr),
        .sram_rdata(bds_rdata)
    );

    table_ram_512x32 u_bds (
        .clk(clk),
        .port0_select(bds_select),
        .port0_write(write_bds),
        .port0_addr(bds_addr),
        .port0_wdata(write_data),
        .port0_rdata(bds_rdata),
        .port1_select(1'b0),
        .port1_addr(9'd0),
        .port1_rdata()
    );

    // Secondary table on port 0, with the partition as u_part1 at requester 1
    logic       sec_select;
    logic [9:0] sec_addr;
    logic [7:0] sec_rdata;
    logic [1:0] sec_response_valid;
    logic [7:0] sec_response_data;

    table_arbiter #(
        .REQUESTERS(2),
        .ADDR_WIDTH(10),
        .DATA_WIDTH(8)
    ) u_sec_port0 (
        .clk(clk),
        .rst_n(top_rst_n),
        .request_valid({tbl_sec_req, neighbour_sec_req}),
        .request_addr({tbl_sec_addr, neighbour_sec_addr}),
        .response_valid(sec_response_valid),
        .response_data(sec_response_data),
        .write_hold(write_sec),
        .write_enable(write_sec),
        .write_addr(write_addr),
        .sram_select(sec_select),
        .sram_addr(sec_addr),
        .sram_rdata(sec_rdata)
    );

    table_ram_1024x8 u_sec (
        .clk(clk),
        .port0_select(sec_select),
        .port0_write(write_sec),
        .port0_addr(sec_addr),
        .port0_wdata(write_data[7:0]),
        .port0_rdata(sec_rdata),
        .port1_select(1'b0),
        .port1_addr(10'd0),
        .port1_rdata()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Optional extra stage on both responses, which makes every read one
    // cycle longer than the table read pipeline allows
    logic        bds_late_valid = 1'b0;
    logic [31:0] bds_late_data = '0;
    logic        sec_late_valid = 1'b0;
    logic [7:0]  sec_late_data = '0;

    always @(posedge clk) begin
        bds_late_valid <= bds_response_valid[1];
        bds_late_data <= bds_response_data;
        sec_late_valid <= sec_response_valid[1];
        sec_late_data <= sec_response_data;
    end

    assign tbl_bds_rvalid = response_delay ? bds_late_valid : bds_response_valid[1];
    assign tbl_bds_rdata = response_delay ? bds_late_data : bds_response_data;
    assign tbl_sec_rvalid = response_delay ? sec_late_valid : sec_response_valid[1];
    assign tbl_sec_rdata = response_delay ? sec_late_data : sec_response_data;

    // Reference tables, channel setups and the sample source
    table_image     bds_table;
    table_image     sec_table;
    table_image     gps_table;
    channel_setup_t setups[CHANNELS];
    int             restart[CLIENTS];
    epoch_map       epochs;
    sample_source   source;

    // Port queues, each word driven between the edges
    bit [35:0] cfg_queue[$];
    bit [44:0] load_queue[$];
    longint    sample_zero = -1;
    longint    enable_cycle[CHANNELS];

    always @(negedge clk) begin
        longint    sample;
        bit [3:0]  code;
        bit [35:0] cfg_word;
        bit [44:0] load_word;

        sample = cycle - sample_zero;
        if (sample_zero >= 0 && sample >= 0) begin
            code = source.at(sample);
            sample_i <= code[3:2];
            sample_q <= code[1:0];
            epoch_tick <= epochs.is_start(sample);
        end else begin
            epoch_tick <= 1'b0;
        end

        if (cfg_queue.size() > 0) begin
            cfg_word = cfg_queue.pop_front();
            cfg_valid <= 1'b1;
            cfg_data <= cfg_word[31:0];
            if (cfg_word[35]) enable_cycle[int'(cfg_word[34:32])] = cycle;
        end else begin
            cfg_valid <= 1'b0;
        end

        if (load_queue.size() > 0) begin
            load_word = load_queue.pop_front();
            load_valid <= 1'b1;
            load_table <= load_word[44:43];
            load_addr <= load_word[42:32];
            load_data <= load_word[31:0];
        end else begin
            load_valid <= 1'b0;
        end
    end

    // Queue a channel register packet, with the enable word marked
    function automatic void send_registers(int channel, int address, bit [31:0] data[$]);
        cfg_queue.push_back({4'd0, 4'd0, 3'(channel), 10'(address), 5'd0, 10'(data.size())});
        foreach (data[i]) cfg_queue.push_back({address == CONTROL && data[i][0], 3'(channel), data[i]});
    endfunction

    function automatic void send_table(int kind, table_image image);
        foreach (image.words[i]) load_queue.push_back({2'(kind), 11'(i), image.words[i]});
    endfunction

    function automatic void fail(string message);
        errors++;
        if (errors <= 40) $display("ERROR rate: cycle %0d, %s", cycle, message);
    endfunction

    // Collect measurement packets and return one credit per word.
    // Packets are kept in one queue with their channel, because Verilator 5.046
    // also pushes a word given to one queue of an array of queues into the
    // queues after it.
    bit [31:0] packet[$];
    bit [31:0] packet_words[$];
    int        packet_channels[$];
    int        packet_lengths[$];
    int        dumps_seen[CHANNELS];

    always @(negedge clk) begin
        int channel;
        int length;

        meas_credit <= meas_valid;
        if (meas_valid) begin
            packet.push_back(meas_data);
            length = packet[0][31:28] == 4'd1 ? 11 : 4;
            if (packet[0][31:28] != 4'd1 && packet[0][31:28] != 4'd2) begin
                fail($sformatf("packet header %h of unknown type", packet[0]));
                packet.delete();
            end else if (packet.size() == length) begin
                channel = int'(packet[0][25:23]);
                if (channel >= CHANNELS) begin
                    fail($sformatf("packet header %h names channel %0d", packet[0], channel));
                end else begin
                    foreach (packet[i]) packet_words.push_back(packet[i]);
                    packet_channels.push_back(channel);
                    packet_lengths.push_back(length);
                    if (length == 11) begin
                        dumps_seen[channel]++;
                        $display("rate: cycle %0d, dump packet of channel %0d, late flag %0d", cycle, channel, packet[0][22]);
                        if (packet[0][22])
                            fail($sformatf("dump packet header %h of channel %0d carries the late flag", packet[0], channel));
                    end
                end
                packet.delete();
            end
        end
    end

    // Watch the request spacing and response edge of tbl_bds_ and tbl_sec_.
    // A pair of requests is judged only when some stream requested from the
    // first pulse through its response, so a queue was waiting and the next
    // request must leave on the edge that captures the response.
    localparam int PORTS = 2;
    localparam int BINS = 16;
    localparam int REPORTED = 3;
    localparam string PORT_NAMES[PORTS] = '{"tbl_bds_", "tbl_sec_"};

    logic [PORTS-1:0]              port_req;
    logic [PORTS-1:0]              port_rvalid;
    logic [PORTS-1:0][CLIENTS-1:0] port_waiting;

    assign port_req = {tbl_sec_req, tbl_bds_req};
    assign port_rvalid = {tbl_sec_rvalid, tbl_bds_rvalid};
    assign port_waiting[0] = u_part.u_bds_requester.client_req;
    assign port_waiting[1] = CLIENTS'(u_part.u_sec_requester.client_req);

    longint           last_request[PORTS];
    bit               answered[PORTS];
    bit [CLIENTS-1:0] queue[PORTS];
    bit               queued[PORTS];
    int               requests[PORTS];
    int               unqueued_pairs[PORTS];
    int               wrong_spacings[PORTS];
    int               wrong_edges[PORTS];
    int               stray_events[PORTS];
    int               spacing_count[PORTS][BINS];
    int               edge_count[PORTS][BINS];

    initial foreach (last_request[p]) last_request[p] = -1;

    always @(negedge clk) begin
        int distance;

        for (int p = 0; p < PORTS; p++) begin
            queue[p] = queue[p] & port_waiting[p];

            // Count the edge that captures each response, from the launch edge
            if (port_rvalid[p]) begin
                if (last_request[p] < 0 || answered[p]) begin
                    stray_events[p]++;
                    if (stray_events[p] <= REPORTED)
                        $display("ERROR rate: cycle %0d, %s response without a request in flight", cycle, PORT_NAMES[p]);
                end else begin
                    distance = int'(cycle - last_request[p]) + 1;
                    edge_count[p][distance < BINS ? distance : BINS - 1]++;
                    if (distance != response_edge) begin
                        wrong_edges[p]++;
                        if (wrong_edges[p] <= REPORTED)
                            $display("ERROR rate: cycle %0d, %s response captured on edge %0d after its request, the run expects edge %0d",
                                     cycle, PORT_NAMES[p], distance, response_edge);
                    end
                    answered[p] = 1'b1;
                    queued[p] = |queue[p];
                end
            end

            // Judge the spacing of each request after the previous one
            if (port_req[p]) begin
                if (last_request[p] >= 0) begin
                    distance = int'(cycle - last_request[p]);
                    if (!answered[p]) begin
                        stray_events[p]++;
                        if (stray_events[p] <= REPORTED)
                            $display("ERROR rate: cycle %0d, %s request %0d cycles after the previous one, before its response",
                                     cycle, PORT_NAMES[p], distance);
                    end else if (queued[p]) begin
                        spacing_count[p][distance < BINS ? distance : BINS - 1]++;
                        if (distance != response_edge) begin
                            wrong_spacings[p]++;
                            if (wrong_spacings[p] <= REPORTED)
                                $display("ERROR rate: cycle %0d, %s requests %0d cycles apart with streams waiting, expected %0d",
                                         cycle, PORT_NAMES[p], distance, response_edge);
                        end
                    end else begin
                        unqueued_pairs[p]++;
                    end
                end
                requests[p]++;
                last_request[p] = cycle;
                answered[p] = 1'b0;
                queued[p] = 1'b0;
                queue[p] = port_waiting[p];
            end
        end
    end

    // Channel state seen through the hierarchy
    logic [CHANNELS-1:0]       running;
    logic [CHANNELS-1:0]       go;
    logic [CHANNELS-1:0][13:0] chip_index;
    logic [CHANNELS-1:0]       chip_advance;
    logic [CHANNELS-1:0]       pilot_cur;
    logic [CHANNELS-1:0]       pilot_next;
    logic [CHANNELS-1:0]       pilot_next_valid;
    logic [CHANNELS-1:0]       data_cur;
    logic [CHANNELS-1:0][2:0]  late_flags;
    logic [CHANNELS-1:0]       words_held;
    logic [CLIENTS-1:0]        owner;

    assign owner = u_part.u_bds_requester.owner;

    // Word watch of every primary stream, numbered as the requester's clients
    logic   mark;
    int     stream_words[CLIENTS];
    int     stream_late[CLIENTS];
    int     stream_short[CLIENTS];
    int     stream_mismatches[CLIENTS];
    int     stream_margin[CLIENTS];
    longint mark_request[CLIENTS];
    longint mark_grant[CLIENTS];
    longint mark_arrival[CLIENTS];
    longint mark_entry[CLIENTS];
    longint mark_need[CLIENTS];

`define RATE_STREAM(INSTANCE, CODE, STREAM, NUMBER, LABEL) \
    corr_rate_stream #( \
        .CLIENT(NUMBER), \
        .NAME(LABEL) \
    ) INSTANCE ( \
        .clk(clk), \
        .cycle(cycle), \
        .mark(mark), \
        .deadline_cut(deadline_cut), \
        .ready(u_part.g_channel[c].u_channel.CODE.ready), \
        .need(u_part.g_channel[c].u_channel.CODE.ready && \
              (u_part.g_channel[c].u_channel.CODE.advance || u_part.g_channel[c].u_channel.CODE.early_next)), \
        .chip_valid(u_part.g_channel[c].u_channel.CODE.chip_next_valid), \
        .leaving(u_part.g_channel[c].u_channel.CODE.STREAM.leaving), \
        .req(u_part.g_channel[c].u_channel.CODE.STREAM.req), \
        .grant(u_part.g_channel[c].u_channel.CODE.STREAM.grant), \
        .response(u_part.g_channel[c].u_channel.CODE.STREAM.response), \
        .discard(u_part.g_channel[c].u_channel.CODE.STREAM.discard), \
        .inflight_next(u_part.g_channel[c].u_channel.CODE.STREAM.inflight_next), \
        .current_valid(u_part.g_channel[c].u_channel.CODE.STREAM.current_valid), \
        .words(stream_words[NUMBER]), \
        .late_words(stream_late[NUMBER]), \
        .short_words(stream_short[NUMBER]), \
        .flag_mismatches(stream_mismatches[NUMBER]), \
        .margin_min(stream_margin[NUMBER]), \
        .mark_request(mark_request[NUMBER]), \
        .mark_grant(mark_grant[NUMBER]), \
        .mark_arrival(mark_arrival[NUMBER]), \
        .mark_entry(mark_entry[NUMBER]), \
        .mark_need(mark_need[NUMBER]) \
    );

    for (genvar c = 0; c < CHANNELS; c++) begin : g_watch
        assign running[c] = u_part.g_channel[c].u_channel.running;
        assign go[c] = u_part.g_channel[c].u_channel.go;
        assign chip_index[c] = u_part.g_channel[c].u_channel.chip_index;
        assign chip_advance[c] = u_part.g_channel[c].u_channel.chip_advance;
        assign pilot_cur[c] = u_part.g_channel[c].u_channel.pilot_cur;
        assign pilot_next[c] = u_part.g_channel[c].u_channel.pilot_next;
        assign pilot_next_valid[c] = u_part.g_channel[c].u_channel.u_pilot.chip_next_valid;
        assign data_cur[c] = u_part.g_channel[c].u_channel.data_cur;
        assign late_flags[c] = {u_part.g_channel[c].u_channel.secondary_late,
                                u_part.g_channel[c].u_channel.data_late,
                                u_part.g_channel[c].u_channel.pilot_late};
        assign words_held[c] = u_part.g_channel[c].u_channel.u_pilot.u_first.full
                            && u_part.g_channel[c].u_channel.u_pilot.u_second.full
                            && u_part.g_channel[c].u_channel.u_data.u_first.full
                            && u_part.g_channel[c].u_channel.u_data.u_second.full
                            && u_part.g_channel[c].u_channel.u_secondary.u_first.full
                            && u_part.g_channel[c].u_channel.u_secondary.u_second.full;

        `RATE_STREAM(u_pilot_first, u_pilot, u_first, 4 * c, "pilot t")
        `RATE_STREAM(u_pilot_second, u_pilot, u_second, 4 * c + 1, "pilot t+w")
        `RATE_STREAM(u_data_first, u_data, u_first, 4 * c + 2, "data t")
        `RATE_STREAM(u_data_second, u_data, u_second, 4 * c + 3, "data t+w")
    end

`undef RATE_STREAM

    // Mark the carry at which every stream moves to the index of chip 0
    assign mark = running[0] && chip_advance[0] && chip_index[0] == 14'(CODE_CHIPS - 2);

    // Check every chip against the model and follow the starts and late flags
    longint start_sample[CHANNELS];
    longint held_cycle[CHANNELS];
    longint mark_cycle = -1;
    int     owner_at_mark = -1;
    int     chip_checks = 0;
    int     late_cycles[CHANNELS][3];

    always @(negedge clk) begin
        int n;
        int following;
        bit pilot_expected;
        bit next_expected;
        bit data_expected;

        for (int c = 0; c < CHANNELS; c++) begin
            if (go[c]) begin
                start_sample[c] = cycle - 1 - sample_zero;
                $display("rate: cycle %0d, channel %0d starts at sample %0d, chip %0d", cycle, c, start_sample[c], chip_index[c]);
            end
            if (held_cycle[c] < 0 && enable_cycle[c] >= 0 && words_held[c]) begin
                held_cycle[c] = cycle;
                $display("rate: cycle %0d, channel %0d holds the first words of its six streams %0d cycles after its enable word",
                         cycle, c, held_cycle[c] - enable_cycle[c]);
            end
            for (int f = 0; f < 3; f++) begin
                if (late_flags[c][f]) begin
                    if (late_cycles[c][f] == 0)
                        fail($sformatf("channel %0d sets its %s late flag", c, FLAG_NAMES[f]));
                    late_cycles[c][f]++;
                end
            end
            if (running[c]) begin
                n = int'(chip_index[c]);
                following = n == CODE_CHIPS - 1 ? 0 : n + 1;
                pilot_expected = bds_chip(bds_table, n, setups[c].pilot_w, setups[c].pilot_p);
                next_expected = bds_chip(bds_table, following, setups[c].pilot_w, setups[c].pilot_p);
                data_expected = bds_chip(bds_table, n, setups[c].data_w, setups[c].data_p);
                if (chip_index[c] != chip_index[0])
                    fail($sformatf("channel %0d is at chip %0d and channel 0 at chip %0d", c, chip_index[c], chip_index[0]));
                if (pilot_cur[c] != pilot_expected)
                    fail($sformatf("channel %0d pilot chip %0d is %0d, model %0d", c, n, pilot_cur[c], pilot_expected));
                if (pilot_next_valid[c] && pilot_next[c] != next_expected)
                    fail($sformatf("channel %0d pilot chip %0d after chip %0d is %0d, model %0d",
                                   c, following, n, pilot_next[c], next_expected));
                if (data_cur[c] != data_expected)
                    fail($sformatf("channel %0d data chip %0d is %0d, model %0d", c, n, data_cur[c], data_expected));
                chip_checks++;
            end
        end
        if (mark) begin
            mark_cycle = cycle;
            owner_at_mark = -1;
            for (int k = 0; k < CLIENTS; k++) if (owner[k]) owner_at_mark = k;
            $display("rate: cycle %0d, carry to chip %0d, every stream moves to the index of chip 0, last client served %0d",
                     cycle, CODE_CHIPS - 1, owner_at_mark);
        end
        if (tbl_gps_req) fail("request on tbl_gps_, which no BeiDou channel uses");
    end

    // Place the index of chip 0 of every stream.
    // Every stream changes word where chip 10,229 is followed by chip 0, also
    // when the index jumps within one word. A stream whose chip 0 index r is
    // 0 to 10 enters word 319 at chip 10,208 - r. The one-chip stream (index
    // 10,242) enters it at chip 10,209, after all of them, so it is the last
    // client served before chip 0 and the round robin serves it last there.
    // With p = 10,000 the first pilot stream enters word 312 at chip 10,228,
    // so a data stream with index 11, which enters word 320 at chip 10,229,
    // takes the last place, and the one-chip stream is served next to last.
    // In all_short every channel has pilot p 10,243 and w 12 and data p 12
    // and w 10,231, so its pilot t and data t+w streams reach index 10,242
    // at chip 0 and its other two leave bit 0 of word 320 there. Each of the
    // 20 streams leaves a one-chip word at chip 0 or one chip after it.
    function automatic void make_setups();
        bit [31:0] code_phase;
        code_phase = 32'h0123_4567 ^ 32'(seed);
        for (int k = 0; k < CLIENTS; k++) restart[k] = (4 * k) % 11;
        restart[4 * short_channel + 1] = SHORT_INDEX;
        if (test_case == "p10000_w243") begin
            restart[4 * short_channel] = 9999;
            restart[4 * short_channel + 2] = 11;
        end
        if (test_case == "all_short") begin
            for (int c = 0; c < CHANNELS; c++) begin
                restart[4 * c] = SHORT_INDEX;
                restart[4 * c + 1] = 11;
                restart[4 * c + 2] = 11;
                restart[4 * c + 3] = SHORT_INDEX;
            end
        end
        for (int c = 0; c < CHANNELS; c++) begin
            setups[c].beidou = 1'b1;
            setups[c].dump = 1;
            setups[c].carrier_freq = 32'h0200_0000 + 32'(c) * 32'h0011_0000;
            setups[c].carrier_phase = 32'(c) * 32'h3000_0000;
            setups[c].code_freq = code_freq;
            setups[c].code_phase = code_phase;
            setups[c].chip_start = test_case == "all_short" ? ALL_SHORT_START_CHIP : START_CHIP;
            setups[c].pilot_p = restart[4 * c] + 1;
            setups[c].pilot_w = wrap(longint'(restart[4 * c + 1]) - restart[4 * c], BDS_LENGTH);
            setups[c].data_p = restart[4 * c + 2] + 1;
            setups[c].data_w = wrap(longint'(restart[4 * c + 3]) - restart[4 * c + 2], BDS_LENGTH);
            setups[c].overlay_taps = '0;
            setups[c].overlay_init = '0;
            setups[c].overlay_state = '0;
            setups[c].period = 100 + 37 * c;
            setups[c].secondary_p = 1 + 700 * c;
            setups[c].secondary_w = 269 + 211 * c;
            $display("rate: channel %0d pilot p %0d w %0d, data p %0d w %0d, chip 0 at indices %0d %0d %0d %0d",
                     c, setups[c].pilot_p, setups[c].pilot_w, setups[c].data_p, setups[c].data_w,
                     restart[4 * c], restart[4 * c + 1], restart[4 * c + 2], restart[4 * c + 3]);
        end
    endfunction

    // Compare one channel's packets with the reference model
    function automatic void check_packets(int c, longint last_sample);
        channel_regs_t regs;
        channel_model  model;
        int            dumps;
        int            phases;
        int            first;
        bit [31:0]     header;
        bit [31:0]     expected;
        bit [31:0]     word;

        regs = channel_registers(setups[c]);
        model = new(regs, gps_table, bds_table, sec_table, epochs, source, start_sample[c]);
        model.advance_to(last_sample);
        dumps = 0;
        phases = 0;
        first = 0;
        foreach (packet_channels[i]) begin
            if (packet_channels[i] == c && packet_lengths[i] == 11) begin
                header = packet_words[first];
                if (dumps < model.dumps.size()) begin
                    expected = {4'd1, 2'b00, 3'(c), 1'b0, 2'b00, 4'd10, 8'd0, model.dumps[dumps].overflow};
                    if (header != expected)
                        fail($sformatf("channel %0d dump %0d header %h, model %h", c, dumps, header, expected));
                    for (int w = 0; w < 10; w++) begin
                        word = packet_words[first + 1 + w];
                        if (word != model.dumps[dumps].words[w])
                            fail($sformatf("channel %0d dump %0d word %0d is %h, model %h",
                                           c, dumps, w + 1, word, model.dumps[dumps].words[w]));
                    end
                end
                dumps++;
            end else if (packet_channels[i] == c) begin
                header = packet_words[first];
                if (phases < model.phases.size()) begin
                    if (header != {4'd2, 2'b00, 3'(c), 1'b0, 2'b00, 4'd3, 8'd0, 8'd0})
                        fail($sformatf("channel %0d phase %0d header %h", c, phases, header));
                    for (int w = 0; w < 3; w++) begin
                        word = packet_words[first + 1 + w];
                        if (word != model.phases[phases].words[w])
                            fail($sformatf("channel %0d phase %0d word %0d is %h, model %h",
                                           c, phases, w + 1, word, model.phases[phases].words[w]));
                    end
                end
                phases++;
            end
            first += packet_lengths[i];
        end
        if (dumps != model.dumps.size())
            fail($sformatf("channel %0d sent %0d dump packets, model %0d", c, dumps, model.dumps.size()));
        if (phases + 1 < model.phases.size() || phases > model.phases.size())
            fail($sformatf("channel %0d sent %0d phase packets, model %0d", c, phases, model.phases.size()));
        $display("rate: channel %0d, %0d dump and %0d phase packets compared with the model", c, dumps, phases);
    endfunction

    // Report the word changes at chip 0 and judge them
    function automatic void report();
        int     short_client;
        int     expected_owner;
        int     expected_ahead;
        int     together;
        int     ahead;
        int     margin;
        int     worst;
        int     words;
        int     late_words;
        int     short_words;
        int     mismatches;
        int     late_flag_cycles;
        longint chip_cycles;
        longint deadline;
        longint service;

        short_client = 4 * short_channel + 1;
        expected_owner = test_case == "p10000_w243" ? short_client + 1 : short_client;
        expected_ahead = test_case == "p10000_w243" ? CLIENTS - 2 : CLIENTS - 1;

        // In all_short the ten streams that enter word 320 one chip before
        // chip 0 are served in client order, so the round robin at chip 0
        // runs from client 19 and client 16 is the last one-chip stream.
        if (test_case == "all_short") begin
            short_client = CLIENTS - 4;
            expected_owner = CLIENTS - 2;
            expected_ahead = CLIENTS - 3;
        end
        together = 0;
        ahead = 0;
        margin = 1 << 30;
        worst = -1;
        words = 0;
        late_words = 0;
        short_words = 0;
        mismatches = 0;
        late_flag_cycles = 0;

        if (mark_cycle < 0) begin
            fail("the channels never reached chip 0");
            return;
        end
        if (owner_at_mark != expected_owner)
            fail($sformatf("client %0d was served last before chip 0, expected %0d", owner_at_mark, expected_owner));
        if (mark_request[short_client] < 0) begin
            fail("the one-chip word was never judged");
            return;
        end

        $display("rate: word after the word change at chip 0, in cycles from that carry");
        $display("rate:   client channel stream    request grant held entry need margin");
        for (int k = 0; k < CLIENTS; k++) begin
            if (mark_request[k] < 0) begin
                $display("rate:   %6d %7d %-9s changes no word at chip 0", k, k / 4, STREAM_NAMES[k % 4]);
                continue;
            end
            $display("rate:   %6d %7d %-9s %7d %5d %4d %5d %4d %6d%s",
                     k, k / 4, STREAM_NAMES[k % 4], mark_request[k] - mark_cycle, mark_grant[k] - mark_cycle,
                     mark_arrival[k] - mark_cycle, mark_entry[k] - mark_cycle, mark_need[k] - mark_cycle,
                     mark_need[k] - 2 - mark_arrival[k], restart[k] == SHORT_INDEX ? "  one-chip word" : "");
            if (mark_request[k] == mark_request[short_client]) together++;
            if (k != short_client && mark_grant[k] < mark_grant[short_client]) ahead++;
        end
        $display("rate: %0d of %0d streams request their next word in the same cycle at chip 0, %0d of them served ahead of the one-chip word",
                 together, CLIENTS, ahead);
        if (together != CLIENTS)
            fail($sformatf("%0d streams request together at chip 0, expected %0d", together, CLIENTS));
        if (ahead != expected_ahead)
            fail($sformatf("the one-chip word is served after %0d streams, expected %0d", ahead, expected_ahead));

        // The word before it must be in use for exactly one chip
        chip_cycles = mark_entry[short_client] - mark_cycle;
        if (chip_cycles != longint'($floor(2.0 ** 32 / real'(code_freq))) && chip_cycles != longint'($ceil(2.0 ** 32 / real'(code_freq))))
            fail($sformatf("the word at index %0d is in use for %0d cycles, not one chip", SHORT_INDEX, chip_cycles));

        deadline = mark_need[short_client] - mark_cycle;
        service = mark_arrival[short_client] + 2 - mark_cycle;
        $display("rate: one-chip word of client %0d, chip ready %0d cycles after the word change against a need at %0d cycles, margin %0d",
                 short_client, service, deadline, deadline - service);

        for (int k = 0; k < CLIENTS; k++) begin
            words += stream_words[k];
            late_words += stream_late[k];
            short_words += stream_short[k];
            mismatches += stream_mismatches[k];
            if (stream_margin[k] < margin) begin
                margin = stream_margin[k];
                worst = k;
            end
        end
        foreach (late_cycles[c, f]) late_flag_cycles += late_cycles[c][f];
        $display("rate: %0d word changes judged over %0d streams, %0d late, %0d cycles with a late flag, %0d chip checks",
                 words, CLIENTS, late_words, late_flag_cycles, chip_checks);
        $display("rate: smallest margin %0d cycles, client %0d (channel %0d %s)", margin, worst, worst / 4, STREAM_NAMES[worst % 4]);
        if (words < 10 * CLIENTS) fail($sformatf("only %0d word changes judged", words));
        if (late_words > 0) fail($sformatf("%0d words not held when their first chip was needed", late_words));
        if (short_words > 0) fail($sformatf("%0d words held less than %0d cycles ahead of their chip", short_words, deadline_cut));
        if (mismatches > 0) fail($sformatf("%0d chips taken from a word that the watch did not see held", mismatches));
        if ((late_words > 0) != (late_flag_cycles > 0))
            fail("the word watch and the channels' late flags disagree");

        $display("FIGURE rate_last_margin_cycles %0d", deadline - service);
        $display("FIGURE rate_last_service_cycles %0d", service);
        $display("FIGURE rate_last_deadline_cycles %0d", deadline);
        $display("FIGURE rate_smallest_margin_cycles %0d", margin);
        $display("FIGURE rate_streams_together %0d", together);
        $display("FIGURE rate_streams_ahead %0d", ahead);
    endfunction

    // Print the response edges and request spacings of each port and judge them
    function automatic void report_ports();
        int    least[PORTS];
        int    queued_pairs;
        string edges;
        string spacings;

        least = '{CLIENTS, CHANNELS};
        for (int p = 0; p < PORTS; p++) begin
            queued_pairs = 0;
            edges = "";
            spacings = "";
            for (int b = 0; b < BINS; b++) begin
                if (edge_count[p][b] > 0) edges = {edges, $sformatf(",%0d:%0d", b, edge_count[p][b])};
                if (spacing_count[p][b] > 0) spacings = {spacings, $sformatf(",%0d:%0d", b, spacing_count[p][b])};
                queued_pairs += spacing_count[p][b];
            end
            edges = edges.len() > 0 ? edges.substr(1, edges.len() - 1) : "none";
            spacings = spacings.len() > 0 ? spacings.substr(1, spacings.len() - 1) : "none";
            $display("rate: %s %0d requests, responses by capture edge (edge:count) %s", PORT_NAMES[p], requests[p], edges);
            $display("rate: %s spacing of requests with streams waiting (cycles:count) %s, %0d more pairs without a wait",
                     PORT_NAMES[p], spacings, unqueued_pairs[p]);
            $display("FIGURE rate_%s_edges %s", PORT_NAMES[p].substr(4, 6), edges);
            $display("FIGURE rate_%s_spacings %s", PORT_NAMES[p].substr(4, 6), spacings);
            if (queued_pairs < least[p])
                fail($sformatf("%s had %0d pairs of requests with streams waiting, at least %0d needed to judge the spacing",
                               PORT_NAMES[p], queued_pairs, least[p]));
            if (wrong_spacings[p] > 0)
                fail($sformatf("%s requests %0d times not %0d cycles apart with streams waiting", PORT_NAMES[p], wrong_spacings[p], response_edge));
            if (wrong_edges[p] > 0)
                fail($sformatf("%s responses %0d times not captured on edge %0d", PORT_NAMES[p], wrong_edges[p], response_edge));
            if (stray_events[p] > 0)
                fail($sformatf("%s %0d requests or responses out of turn", PORT_NAMES[p], stray_events[p]));
        end
    endfunction

    // Run the case
    initial begin
        longint last_sample;
        longint limit;
        bit     all_dumped;

        code_freq = TOP_RATE;
        test_case = "last_served";
        short_channel = 2;
        seed = 1;
        deadline_cut = 0;
        errors = 0;
        void'($value$plusargs("code_freq=%d", code_freq));
        void'($value$plusargs("case=%s", test_case));
        void'($value$plusargs("short_channel=%d", short_channel));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("deadline_cut=%d", deadline_cut));
        void'($value$plusargs("contention=%d", contention));
        void'($value$plusargs("response_delay=%d", response_delay));
        response_edge = contention ? 5 : 4;
        if (test_case != "last_served" && test_case != "p10000_w243" && test_case != "all_short") begin
            $display("ERROR rate: unknown case %s", test_case);
            $display("RATE FAIL, unknown case");
            $finish;
        end
        if (short_channel < 0 || short_channel >= CHANNELS) begin
            $display("ERROR rate: no channel %0d", short_channel);
            $display("RATE FAIL, unknown channel");
            $finish;
        end
        $display("rate: case %s, CODE_FREQ %0d (%0.2f samples a chip), %0d channels, one-chip words on %s, deadline cut %0d cycles",
                 test_case, code_freq, 2.0 ** 32 / real'(code_freq), CHANNELS,
                 test_case == "all_short" ? "every stream" : $sformatf("client %0d", 4 * short_channel + 1), deadline_cut);
        if (contention) $display("rate: responses on edge 5, the neighbour at requester 0 wins every meeting");
        else $display("rate: responses on edge 4, no neighbour request");
        if (response_delay) $display("rate: one more register stage on every response");

        bds_table = legendre_table(BDS_LENGTH, 32);
        sec_table = legendre_table(SEC_LENGTH, 8);
        gps_table = legendre_table(GPS_LENGTH, 32);
        source = new(seed);
        epochs = new();
        epochs.periods[0] = EPOCH_SAMPLES;
        foreach (enable_cycle[c]) enable_cycle[c] = -1;
        foreach (held_cycle[c]) held_cycle[c] = -1;
        foreach (start_sample[c]) start_sample[c] = -1;

        // Reset, then number the samples from the partition's first cycle out of reset
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        wait (part_rst_n === 1'b1);
        @(negedge clk);
        sample_zero = cycle + 1;
        $display("rate: cycle %0d, reset released, sample 0 and epoch 0 at cycle %0d", cycle, sample_zero);

        // The loader leaves reset with the partition's logic, one cycle after part_rst_n
        wait (top_rst_n === 1'b1);
        @(negedge clk);

        // Load the tables through the top's loader
        send_table(1, bds_table);
        send_table(2, sec_table);
        while (load_queue.size() > 0) @(negedge clk);
        repeat (4) @(negedge clk);
        $display("rate: cycle %0d, BeiDou primary and secondary tables loaded", cycle);

        // Configure and enable every channel in the first epoch
        make_setups();
        for (int c = 0; c < CHANNELS; c++) begin
            channel_regs_t regs;
            bit [31:0]     data[$];
            regs = channel_registers(setups[c]);
            data.delete();
            for (int r = 1; r < CHANNEL_REGISTERS; r++) data.push_back(regs[r]);
            send_registers(c, 1, data);
        end
        for (int c = 0; c < CHANNELS; c++) begin
            channel_regs_t regs;
            regs = channel_registers(setups[c]);
            send_registers(c, CONTROL, '{regs[CONTROL]});
        end
        while (cfg_queue.size() > 0) @(negedge clk);
        $display("rate: cycle %0d, %0d channels enabled by sample %0d, next epoch tick at sample %0d",
                 cycle, CHANNELS, cycle - sample_zero, EPOCH_SAMPLES);

        // Run to the first dump of every channel
        limit = cycle + 3 * EPOCH_SAMPLES + 1100 * longint'(2.0 ** 32 / real'(code_freq) + 1.0);
        all_dumped = 1'b0;
        while (cycle < limit && !all_dumped) begin
            @(negedge clk);
            all_dumped = 1'b1;
            foreach (dumps_seen[c]) if (dumps_seen[c] == 0) all_dumped = 1'b0;
        end
        repeat (200) @(negedge clk);
        last_sample = cycle - sample_zero - 40;
        $display("rate: cycle %0d, run ends at sample %0d", cycle, last_sample);

        // Judge the run
        foreach (start_sample[c]) begin
            if (start_sample[c] != EPOCH_SAMPLES)
                fail($sformatf("channel %0d started at sample %0d, not at the tick of sample %0d", c, start_sample[c], EPOCH_SAMPLES));
            if (held_cycle[c] < 0 || held_cycle[c] - enable_cycle[c] > START_LIMIT)
                fail($sformatf("channel %0d held its first words %0d cycles after its enable, limit %0d",
                               c, held_cycle[c] - enable_cycle[c], START_LIMIT));
            if (dumps_seen[c] == 0) fail($sformatf("channel %0d sent no dump packet", c));
        end
        report();
        report_ports();
        for (int c = 0; c < CHANNELS; c++) if (start_sample[c] >= 0) check_packets(c, last_sample);
        if (errors == 0) $display("RATE PASS");
        else $display("RATE FAIL, %0d errors", errors);
        $finish;
    end

endmodule
