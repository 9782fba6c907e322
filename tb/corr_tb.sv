// Perlis-CORR top-level testbench

`timescale 1ns/1ps

module corr_tb;
  import corr_model_pkg::*;
  import corr_tb_pkg::*;

  // PART_HOST places one partition in a host of the top's units, with its feedthrough
  // stage alone between the snapshot ports. The runs that need the top's 16 channel cases
  // then take them in rounds.
`ifdef PART_HOST
  localparam int PARTITIONS = 1;
  localparam int SCAN_WIDTH = 4;
  localparam int SATURATION_ROUNDS = 3;
`else
  localparam int PARTITIONS = 4;
  localparam int SCAN_WIDTH = 20;
  localparam int SATURATION_ROUNDS = 1;
`endif
  localparam int CHANNELS = 4 * PARTITIONS;
  localparam int CASE_ROUNDS = 4 / PARTITIONS;
  localparam bit [31:0] NOMINAL_RATE = 32'd53687091;
  localparam bit [31:0] TOP_RATE = 32'h0400_0000;

  // A channel reads eight primary words through one port, one request in flight and
  // at least four cycles each, so it cannot start at a tick fewer samples after its enable
  localparam int FETCH_MIN = 32;

  // Every word of a channel arrives within 300 cycles of its enable write when no table is
  // loaded, so an enable this far ahead of a tick must start the channel at that tick. An
  // enable closer to the tick may start it there or at the next tick.
  localparam int START_BOUND = 300;

  // Design ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [1:0]   sample_i = '0;
  logic [1:0]   sample_q = '0;
  logic         cfg_valid = 1'b0;
  logic         cfg_first = 1'b0;
  logic [31:0]  cfg_data = '0;
  logic         cfg_ready;
  logic         meas_valid;
  logic         meas_first;
  logic [31:0]  meas_data;
  logic         meas_ready = 1'b0;
  logic         snap_in_valid = 1'b0;
  logic [15:0]  snap_in_addr = '0;
  logic [127:0] snap_in_data = '0;
  logic         snap_out_valid;
  logic [15:0]  snap_out_addr;
  logic [127:0] snap_out_data;
  logic         scan_en = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  logic [SCAN_WIDTH-1:0] scan_out;

`ifdef PART_HOST
  part_host dut (
`else
  corr_top dut (
`endif
    .clk            (clk),
    .rst_n          (rst_n),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .cfg_valid      (cfg_valid),
    .cfg_first      (cfg_first),
    .cfg_data       (cfg_data),
    .cfg_ready      (cfg_ready),
    .meas_valid     (meas_valid),
    .meas_first     (meas_first),
    .meas_data      (meas_data),
    .meas_ready     (meas_ready),
    .snap_in_valid  (snap_in_valid),
    .snap_in_addr   (snap_in_addr),
    .snap_in_data   (snap_in_data),
    .snap_out_valid (snap_out_valid),
    .snap_out_addr  (snap_out_addr),
    .snap_out_data  (snap_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run state
  string test = "workload";
  int seed = 1;
  real period_ns = 12.218;
  longint watchdog_cycles = 400000;
  int errors = 0;
  longint cycle = 0;

  // Reset periods and sample numbering
  int generation = 0;
  longint sample = 0;
  bit ready_seen = 1'b0;
  bit released = 1'b0;
  bit reset_applied = 1'b0;
  int ready_low_cycles = 0;
  int reset_count = 0;
  longint reset_fall_cycle = 0;
  longint reset_rise_cycle = 0;
  bit reset_entry_pending = 1'b0;
  bit reset_exit_pending = 1'b0;
  epoch_map epochs;

  // Samples at which words of a table load were accepted, as spans, per table (GPS, BeiDou
  // primary, secondary)
  longint load_first[3][$];
  longint load_last[3][$];

  // Stimulus sources and table contents
  sample_source source;
  table_image gps_table;
  table_image bds_table;
  table_image sec_table;
  table_image gps_image;
  table_image bds_image;
  table_image sec_image;

  // Configuration queue: bit 33 idle cycle, bit 32 header
  bit [33:0] cfg_queue[$];
  int cfg_idle_percent = 0;
  bit router_open = 1'b0;
  int router_target;
  int router_channel;
  int router_address;
  int router_count;
  int router_index;
  bit router_epoch_write;
  int epoch_period = RESET_EPOCH_PERIOD - 1;

  // First channel of the top's cases in this round
  int round_base = 0;

  // Sums that the saturation rounds drove to each limit
  bit [7:0] saturated_high = '0;
  bit [7:0] saturated_low = '0;

  // Shadow of the channel registers and the sessions that they started
  channel_regs_t shadow[CHANNELS];
  bit enabled[CHANNELS];
  channel_session sessions[CHANNELS][$];

  // Measurement sink
  int meas_mode = 0;
  int meas_ready_percent = 100;
  bit hold_pending = 1'b0;
  bit hold_first;
  bit [31:0] hold_data;
  int hold_reset_count;
  bit packet_open = 1'b0;
  bit [31:0] packet[$];
  int packet_reset_count;
  int packets_checked = 0;
  int cut_packets = 0;
  int first_cycle_words = 0;

  // Snapshot feedthrough
  localparam int FEEDTHROUGH_LIMIT = 5;
  bit [144:0] snap_history[$];
  longint snap_checked = 0;
  int snap_latency = 0;
  int snap_latency_max = 0;

  // Report a miss and stop after many
  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d sample %0d: %s", cycle, sample, message);
    if (errors >= 40) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Clock from the period that the sign-off tool appends
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Count cycles and watch for a hang
  always @(posedge clk) begin
    cycle++;
    if (cycle >= watchdog_cycles) begin
      $display("ERROR watchdog at cycle %0d", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Drive and observe every port away from the rising edge
  always @(negedge clk) begin
    track_reset();
    drive_sample();
    drive_cfg();
    collect_meas();
    drive_snapshot();
  end

  // ---------------------------------------------------------------
  // Reset periods

  task automatic track_reset();
    if (!reset_applied) return;
    if (reset_entry_pending && cfg_ready !== 1'b1) begin
      $display("reset: cfg_ready low %0d cycles after rst_n fell", cycle - reset_fall_cycle);
      reset_entry_pending = 1'b0;
    end
    if (reset_entry_pending && cycle - reset_fall_cycle > 6)
      fail("cfg_ready still high 6 cycles after rst_n fell");
    if (reset_exit_pending && cycle - reset_rise_cycle > 10)
      fail("cfg_ready still low 10 cycles after rst_n rose");

    if (cfg_ready === 1'b1) begin
      if (!ready_seen) begin
        generation++;
        foreach (load_first[t]) begin
          load_first[t].delete();
          load_last[t].delete();
        end
        sample = 0;
        epochs = new;
        epoch_period = RESET_EPOCH_PERIOD - 1;
        router_open = 1'b0;
        released = 1'b1;
        if (reset_exit_pending) begin
          $display("reset: cfg_ready high %0d cycles after rst_n rose, period %0d starts",
                   cycle - reset_rise_cycle, generation);
          reset_exit_pending = 1'b0;
        end
        if (meas_valid !== 1'b0) fail("meas_valid not low in the first cycle after reset");
      end else begin
        sample++;
      end
      ready_seen = 1'b1;
      ready_low_cycles = 0;
    end else begin
      if (ready_seen) end_generation();
      ready_seen = 1'b0;
      ready_low_cycles++;
      if (released && ready_low_cycles > 2 && meas_valid !== 1'b0) fail("meas_valid high during reset");
    end
  endtask

  // Close every span of the period that the reset ends
  function automatic void end_generation();
    for (int c = 0; c < CHANNELS; c++) begin
      foreach (sessions[c][k])
        if (sessions[c][k].generation == generation && sessions[c][k].stop_sample < 0)
          sessions[c][k].stop(sample + 1);
      enabled[c] = 1'b0;
      foreach (shadow[c][r]) shadow[c][r] = '0;
    end
  endfunction

  // Hold rst_n low across edges rising edges, from a point inside the cycle
  task automatic apply_reset(int edges, real fraction);
    @(posedge clk);
    #(period_ns * fraction);
    rst_n = 1'b0;
    reset_count++;
    reset_fall_cycle = cycle;
    reset_entry_pending = ready_seen;
    repeat (edges) @(posedge clk);
    #(period_ns * fraction);
    rst_n = 1'b1;
    reset_applied = 1'b1;
    reset_rise_cycle = cycle;
    reset_exit_pending = 1'b1;
    $display("reset: rst_n low across %0d rising edges", edges);
  endtask

  // Wait until the reset has taken cfg_ready low, so that a packet queued now is presented
  // from the first cycle after the reset
  task automatic wait_in_reset();
    while (ready_seen) @(posedge clk);
  endtask

  task automatic wait_out_of_reset();
    do @(posedge clk); while (!(ready_seen && cfg_ready === 1'b1));
  endtask

  // ---------------------------------------------------------------
  // Samples

  task automatic drive_sample();
    bit [3:0] code = source.at(sample);
    sample_i = code[3:2];
    sample_q = code[1:0];
  endtask

  // ---------------------------------------------------------------
  // Configuration port and the bench's own copy of the router

  task automatic drive_cfg();
    bit [33:0] word;
    bit idle = cfg_queue.size() == 0 || (cfg_idle_percent > 0 && $urandom_range(99) < cfg_idle_percent);
    if (!idle && cfg_queue[0][33]) begin
      void'(cfg_queue.pop_front());
      idle = 1'b1;
    end
    if (idle) begin
      cfg_valid = 1'b0;
      cfg_first = 1'($urandom);
      cfg_data = $urandom;
      return;
    end
    word = cfg_queue[0];
    cfg_valid = 1'b1;
    cfg_first = word[32];
    cfg_data = word[31:0];
    if (cfg_ready === 1'b1) begin
      void'(cfg_queue.pop_front());
      if (released && sample == 0) begin
        first_cycle_words++;
        $display("reset: word %09h accepted in the first cycle after reset", word[32:0]);
      end
      accept_word(word[32], word[31:0]);
    end
  endtask

  function automatic void accept_word(bit first, bit [31:0] data);
    if (first && !router_open) begin
      router_target = int'(data[31:28]);
      router_channel = int'(data[27:25]);
      router_address = int'(data[24:15]);
      router_count = int'(data[9:0]);
      router_index = 0;
      router_epoch_write = 1'b0;
      router_open = router_count > 0;
      return;
    end
    if (!router_open) return;
    register_write(router_target, router_channel, router_address + router_index, data);
    router_index++;
    if (router_index == router_count) begin
      router_open = 1'b0;
      if (router_epoch_write) epochs.restart(sample + 1, epoch_period + 1);
    end
  endfunction

  function automatic void register_write(int target, int channel, int address, bit [31:0] data);
    case (target)
      0, 1, 2, 3: if (channel < 4 && address < CHANNEL_REGISTERS) channel_write(target * 4 + channel, address, data);
      4: if (address < gps_image.words.size()) begin
        gps_image.words[address] = data;
        note_load(0);
      end
      5: if (address < bds_image.words.size()) begin
        bds_image.words[address] = data;
        note_load(1);
      end
      6: if (address < sec_image.words.size()) begin
        sec_image.words[address] = {24'd0, data[7:0]};
        note_load(2);
      end
      7: if (address == 0) begin
        epoch_period = int'(data[19:0]);
        router_epoch_write = 1'b1;
      end
      default: ;
    endcase
  endfunction

  function automatic void channel_write(int index, int address, bit [31:0] data);
    channel_session s;
    if (address == CONTROL) begin
      if (!enabled[index] && data[0]) begin
        s = new;
        s.channel = index;
        s.generation = generation;
        s.regs = shadow[index];
        s.regs[CONTROL] = data;
        s.gps = gps_image.copy();
        s.bds = bds_image.copy();
        s.sec = sec_image.copy();
        s.epochs = epochs;
        s.source = source;
        s.enable_sample = sample;
        sessions[index].push_back(s);
      end else if (enabled[index] && !data[0]) begin
        sessions[index][$].stop(sample);
      end
      enabled[index] = data[0];
      shadow[index][CONTROL] = data;
    end else if (address == CARRIER_FREQ || address == CODE_FREQ) begin
      shadow[index][address] = data;
      if (enabled[index]) begin
        s = sessions[index][$];
        s.write_samples.push_back(sample);
        s.write_addresses.push_back(address);
        s.write_values.push_back(data);
        if (s.model != null) s.model.write_frequency(sample, address, data);
      end
    end else if (!enabled[index]) begin
      shadow[index][address] = data;
    end
  endfunction

  // Add a load word to the spans of its table
  function automatic void note_load(int kind);
    int last = load_last[kind].size() - 1;
    if (last >= 0 && load_last[kind][last] >= sample - 1) load_last[kind][last] = sample;
    else begin
      load_first[kind].push_back(sample);
      load_last[kind].push_back(sample);
    end
  endfunction

  // Tell whether a table that the channel reads took load words between two samples
  function automatic bit load_between(bit beidou, longint from, longint to);
    for (int t = 0; t < 3; t++) begin
      if ((t == 0) == beidou) continue;
      foreach (load_first[t][i])
        if (load_first[t][i] <= to && load_last[t][i] >= from) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Queue a packet
  function automatic void send_packet(int target, int channel, int address, bit [31:0] data[$], int cut = -1);
    int count = cut >= 0 ? cut : data.size();
    cfg_queue.push_back({2'b01, 4'(target), 3'(channel), 10'(address), 5'd0, 10'(count)});
    foreach (data[i]) cfg_queue.push_back({2'b00, data[i]});
  endfunction

  function automatic void send_idle(int cycles);
    repeat (cycles) cfg_queue.push_back({2'b10, 32'd0});
  endfunction

  task automatic wait_cfg_done();
    while (cfg_queue.size() > 0) @(posedge clk);
    repeat (2) @(posedge clk);
  endtask

  function automatic void send_table(int target, table_image image, int first, int last);
    bit [31:0] data[$];
    for (int i = first; i <= last; i++) data.push_back(image.words[i]);
    send_packet(target, 0, first, data);
  endfunction

  // Load the three tables, the GPS table in two packets
  function automatic void load_tables(table_image gps, table_image bds, table_image sec);
    send_table(4, gps, 0, 159);
    send_table(4, gps, 160, gps.words.size() - 1);
    send_table(5, bds, 0, bds.words.size() - 1);
    send_table(6, sec, 0, sec.words.size() - 1);
  endfunction

  function automatic void set_epoch_length(int samples);
    send_packet(7, 0, 0, '{32'(samples - 1)});
  endfunction

  function automatic void configure_channel(int index, channel_setup_t setup);
    channel_regs_t regs = channel_registers(setup);
    bit [31:0] data[$];
    for (int r = 1; r < CHANNEL_REGISTERS; r++) data.push_back(regs[r]);
    send_packet(index / 4, index % 4, 1, data);
  endfunction

  function automatic void enable_channel(int index, channel_setup_t setup);
    channel_regs_t regs = channel_registers(setup);
    send_packet(index / 4, index % 4, CONTROL, '{regs[CONTROL]});
  endfunction

  function automatic void disable_channel(int index);
    send_packet(index / 4, index % 4, CONTROL, '{32'(shadow_control(index) & ~32'd1)});
  endfunction

  function automatic bit [31:0] shadow_control(int index);
    return shadow[index][CONTROL];
  endfunction

  function automatic void start_channel(int index, channel_setup_t setup);
    configure_channel(index, setup);
    enable_channel(index, setup);
  endfunction

  // Queue a packet to one channel
  function automatic void send_register(int index, int address, bit [31:0] data[$]);
    send_packet(index / 4, index % 4, address, data);
  endfunction

  // Map a partition or channel of the top onto the bench's own
  function automatic int bench_partition(int partition);
    return partition % PARTITIONS;
  endfunction

  function automatic int bench_channel(int index);
    return index % CHANNELS;
  endfunction

  // Tell whether a channel of the top's cases runs in this round, and on which channel
  function automatic bit present(int index);
    return index >= round_base && index < round_base + CHANNELS;
  endfunction

  function automatic int slot(int index);
    return index - round_base;
  endfunction

  // ---------------------------------------------------------------
  // Measurement port

  task automatic collect_meas();
    bit ready;
    case (meas_mode)
      0: ready = 1'b1;
      1: ready = $urandom_range(99) < meas_ready_percent;
      default: ready = 1'b0;
    endcase
    meas_ready = ready;

    // Skip the hold check near a reset, because meas_valid falls when the reset reaches the merge
    if (hold_pending && hold_reset_count == reset_count && rst_n && cycle - reset_fall_cycle > 8) begin
      if (meas_valid !== 1'b1 || meas_first !== hold_first || meas_data !== hold_data)
        fail("measurement word changed while meas_ready was low");
    end
    hold_pending = released && meas_valid === 1'b1 && !ready;
    hold_first = meas_first;
    hold_data = meas_data;
    hold_reset_count = reset_count;

    if (released && meas_valid === 1'b1 && ready) take_word(meas_first, meas_data);
  endtask

  function automatic void take_word(bit first, bit [31:0] data);
    if (first) begin
      if (packet_open) begin
        if (packet_reset_count == reset_count) fail($sformatf("packet cut without a reset, header %08h", packet[0]));
        else begin
          cut_packets++;
          $display("meas: packet %08h cut by reset after %0d words, dropped", packet[0], packet.size());
        end
      end
      packet.delete();
      packet.push_back(data);
      packet_open = 1'b1;
      packet_reset_count = reset_count;
    end else if (!packet_open) begin
      fail($sformatf("measurement word %08h outside a packet", data));
      return;
    end else begin
      packet.push_back(data);
    end
    if (packet.size() == int'(packet[0][19:16]) + 1) begin
      packet_open = 1'b0;
      check_packet(packet);
    end
  endfunction

  // Find the full epoch number from its 12 bits
  function automatic int full_epoch(int low);
    int current = epochs.epoch_number(sample);
    return current - ((current - low) & 4095);
  endfunction

  function automatic void check_packet(bit [31:0] words[$]);
    bit [31:0] header = words[0];
    int kind = int'(header[31:28]);
    int partition = int'(header[27:26]);
    int channel = int'(header[25:23]);
    int length = int'(header[19:16]);
    int lost = int'(header[15:8]);
    int index = partition * 4 + channel;
    int epoch;
    longint time_sample;
    channel_session s;
    record_t expected;
    int skipped;
    bit [31:0] expected_header;
    string name;

    packets_checked++;
    if (!((kind == 1 && length == 10) || (kind == 2 && length == 3)) || channel >= 4 || index >= CHANNELS) begin
      fail($sformatf("bad header %08h", header));
      return;
    end
    name = $sformatf("%s packet of channel %0d", kind == 1 ? "dump" : "phase", index);

    // Place the record in time
    if (kind == 2) begin
      epoch = full_epoch(int'(words[1][31:20]));
      time_sample = epochs.start_of(epoch);
    end else begin
      epoch = full_epoch(int'(words[2][31:20]));
      time_sample = epochs.start_of(epoch) + longint'(words[2][19:0]);
    end
    foreach (sessions[index][k])
      if (sessions[index][k].generation == generation && sessions[index][k].holds(time_sample))
        s = sessions[index][k];
    if (s == null) begin
      fail($sformatf("%s at sample %0d (header %08h) while the channel was not enabled", name, time_sample, header));
      return;
    end

    // Take the start epoch from the first phase packet
    if (s.model == null) begin
      longint first_tick = epochs.next_start(s.enable_sample + 1);
      if (kind != 2) begin
        fail($sformatf("%s before the channel's first phase packet", name));
        return;
      end
      if (time_sample == first_tick && first_tick - s.enable_sample < FETCH_MIN)
        fail($sformatf("channel %0d started at epoch %0d, %0d samples after enable, before its words could arrive",
                       index, epoch, first_tick - s.enable_sample));
      if (time_sample != first_tick) begin
        if (first_tick - s.enable_sample >= START_BOUND &&
            !load_between(s.regs[CONTROL][1], s.enable_sample, first_tick))
          fail($sformatf("channel %0d started at epoch %0d, expected %0d (enabled %0d samples before)",
                         index, epoch, epochs.epoch_number(first_tick), first_tick - s.enable_sample));
        else if (time_sample != epochs.next_start(first_tick + 1))
          fail($sformatf("channel %0d started at epoch %0d, two or more epochs late", index, epoch));
      end
      if (lost != 0) fail($sformatf("%s: first phase packet reports %0d dropped", name, lost));
      s.start(time_sample);
      $display("channel %0d: started at epoch %0d, sample %0d, %0d samples after enable",
               index, epoch, time_sample, time_sample - s.enable_sample);
    end

    // Bring the model up to the sample before this cycle's, because a stop accepted in the
    // next cycle ends correlation there, and skip the records that the design dropped
    s.model.advance_to(sample);
    skipped = 0;
    if (kind == 1) begin
      while (s.model.dumps.size() > 0 && s.model.dumps[0].sample < time_sample) begin
        void'(s.model.dumps.pop_front());
        skipped++;
      end
      if (s.model.dumps.size() > 0) expected = s.model.dumps.pop_front();
    end else begin
      while (s.model.phases.size() > 0 && s.model.phases[0].sample < time_sample) begin
        void'(s.model.phases.pop_front());
        skipped++;
      end
      if (s.model.phases.size() > 0) expected = s.model.phases.pop_front();
    end
    if (expected == null || expected.sample != time_sample) begin
      fail($sformatf("%s for sample %0d matches no record of the model", name, time_sample));
      return;
    end
    if (skipped != lost && !(lost == 255 && skipped >= 255))
      fail($sformatf("%s reports %0d %s, the model has %0d missing", name, lost,
                     kind == 1 ? "lost" : "dropped", skipped));

    // Compare every word
    expected_header = {4'(kind), 2'(partition), 3'(channel), 1'b0, 2'b00, 4'(length), 8'(lost), expected.overflow};
    if (header[22]) fail($sformatf("%s has its late flag set", name));
    if (header != expected_header)
      fail($sformatf("%s header %08h, expected %08h", name, header, expected_header));
    for (int i = 1; i < words.size(); i++)
      if (words[i] != expected.words[i - 1])
        fail($sformatf("%s word %0d is %08h, expected %08h", name, i, words[i], expected.words[i - 1]));

    s.log_kinds.push_back(kind);
    s.log_samples.push_back(time_sample);
    s.log_lost.push_back(lost);
    s.log_arrivals.push_back(sample);

    if (kind == 1) begin
      s.dumps_seen++;
      s.lost_total += lost;
      s.overflow_seen |= header[7:0];
      s.dump_ends.push_back(time_sample);
      s.dump_counts.push_back(int'(words[1][23:0]));
      for (int i = 0; i < 8; i++) s.last_sums[i] = words[3 + i];
    end else begin
      s.phases_seen++;
      s.dropped_total += lost;
    end
  endfunction

  // ---------------------------------------------------------------
  // Snapshot feedthrough

  task automatic drive_snapshot();
    bit [144:0] beat;
    if (snap_history.size() >= PARTITIONS) begin
      bit [144:0] expected = snap_history[snap_history.size() - PARTITIONS];
      if ({snap_out_valid, snap_out_addr, snap_out_data} !== expected)
        fail($sformatf("snapshot beat %0h at the east port, expected %0h",
                       {snap_out_valid, snap_out_addr, snap_out_data[31:0]}, {expected[144:128], expected[31:0]}));
      snap_checked++;
    end
    if (snap_history.size() == 8) measure_feedthrough();
    beat = {1'($urandom), 16'($urandom), $urandom, $urandom, $urandom, $urandom};
    {snap_in_valid, snap_in_addr, snap_in_data} = beat;
    snap_history.push_back(beat);
    if (snap_history.size() > 8) void'(snap_history.pop_front());
  endtask

  // Find the beat at the east port among the last eight beats at the west port
  function automatic void measure_feedthrough();
    int latency = 0;
    if ({snap_out_valid, snap_out_addr, snap_out_data} === snap_history[8 - PARTITIONS]) latency = PARTITIONS;
    else
      for (int d = 8; d >= 1; d--)
        if ({snap_out_valid, snap_out_addr, snap_out_data} === snap_history[8 - d]) latency = d;
    if (latency != snap_latency) begin
      if (latency == 0) $display("feedthrough: the east port shows none of the last 8 beats");
      else $display("feedthrough: %0d cycles from the west port to the east port", latency);
    end
    snap_latency = latency;
    if (latency > snap_latency_max) snap_latency_max = latency;
    if (latency == 0 || latency > FEEDTHROUGH_LIMIT)
      fail($sformatf("snapshot feedthrough latency %0d cycles, limit %0d", latency, FEEDTHROUGH_LIMIT));
  endfunction

  // ---------------------------------------------------------------
  // Channel setups

  function automatic channel_setup_t random_setup(bit beidou, bit [31:0] rate);
    channel_setup_t s;
    int length = beidou ? BDS_LENGTH : GPS_LENGTH;
    s.beidou = beidou;
    s.dump = 1;
    s.carrier_freq = $urandom;
    s.carrier_phase = $urandom;
    s.code_freq = rate;
    s.code_phase = $urandom;
    s.chip_start = $urandom_range(CODE_CHIPS - 1);
    s.pilot_w = $urandom_range(1, length - 1);
    s.pilot_p = $urandom_range(1, beidou ? BDS_LENGTH : GPS_LENGTH);
    s.data_w = $urandom_range(1, length - 1);
    s.data_p = $urandom_range(1, beidou ? BDS_LENGTH : GPS_LENGTH);
    s.overlay_taps = 11'($urandom);
    s.overlay_init = 11'($urandom);
    s.overlay_state = 11'($urandom);
    s.period = $urandom_range(SEC_BITS - 1);
    s.secondary_w = $urandom_range(1, SEC_LENGTH - 1);
    s.secondary_p = $urandom_range(1, SEC_LENGTH);
    return s;
  endfunction

  // PRN 1 parameters from IS-GPS-800 (table of L1C code phase assignments) and from the
  // BeiDou Open Service Signal B1C interface control document (tables of primary and
  // secondary code parameters)
  function automatic channel_setup_t prn1_setup(bit beidou, bit [31:0] rate);
    channel_setup_t s = random_setup(beidou, rate);
    if (beidou) begin
      s.pilot_w = 7575;
      s.pilot_p = 796;
      s.data_w = 2678;
      s.data_p = 699;
      s.secondary_w = 269;
      s.secondary_p = 1889;
    end else begin
      s.pilot_w = 5111;
      s.pilot_p = 412;
      s.data_w = 5097;
      s.data_p = 181;
    end
    return s;
  endfunction

  // ---------------------------------------------------------------
  // Waits and run-end checks

  // Skip most of a long wait in one delay, then step by cycles
  task automatic wait_sample(longint target);
    if (target - sample > 8) #(real'(target - sample - 4) * period_ns);
    while (sample < target) @(posedge clk);
  endtask

  task automatic wait_poll();
    #(16.0 * period_ns);
    @(posedge clk);
  endtask

  // Wait for a point just after an epoch tick, so that the next tick is a whole epoch away
  task automatic wait_epoch_start(int offset);
    do @(posedge clk); while (epochs.epoch_offset(sample) != offset);
  endtask

  function automatic channel_session current_session(int index);
    if (sessions[index].size() == 0) return null;
    return sessions[index][$];
  endfunction

  task automatic wait_started(bit [CHANNELS-1:0] mask);
    bit done;
    do begin
      wait_poll();
      done = 1'b1;
      for (int c = 0; c < CHANNELS; c++)
        if (mask[c] && (current_session(c) == null || current_session(c).model == null)) done = 1'b0;
    end while (!done);
  endtask

  task automatic wait_dumps(bit [CHANNELS-1:0] mask, int count);
    bit done;
    $display("run: waiting for %0d dumps on channels %04h", count, mask);
    do begin
      wait_poll();
      done = 1'b1;
      for (int c = 0; c < CHANNELS; c++)
        if (mask[c] && (current_session(c) == null || current_session(c).dumps_seen < count)) done = 1'b0;
    end while (!done);
  endtask

  // Every record older than drain samples must have been sent or counted as lost, also in a
  // stopped span, whose last records are sent after the stop
  function automatic void check_drained(longint drain);
    for (int c = 0; c < CHANNELS; c++)
      foreach (sessions[c][k]) begin
        channel_session s = sessions[c][k];
        if (s.generation != generation) continue;
        if (s.model == null) begin
          if (s.stop_sample < 0 && sample - s.enable_sample > 2 * (epoch_period + 1) + 1000)
            fail($sformatf("channel %0d was enabled at sample %0d and never started", c, s.enable_sample));
          continue;
        end
        s.model.advance_to(sample);
        if (s.model.dumps.size() > 0 && s.model.dumps[0].sample < sample - drain)
          fail($sformatf("channel %0d: dump of sample %0d never arrived", c, s.model.dumps[0].sample));
        if (s.model.phases.size() > 0 && s.model.phases[0].sample < sample - drain)
          fail($sformatf("channel %0d: phase record of sample %0d never arrived", c, s.model.phases[0].sample));
      end
  endfunction

  function automatic void report_channels();
    for (int c = 0; c < CHANNELS; c++) begin
      int dumps = 0;
      int phases = 0;
      int lost = 0;
      int dropped = 0;
      foreach (sessions[c][k]) begin
        dumps += sessions[c][k].dumps_seen;
        phases += sessions[c][k].phases_seen;
        lost += sessions[c][k].lost_total;
        dropped += sessions[c][k].dropped_total;
      end
      if (sessions[c].size() > 0)
        $display("channel %0d: %0d spans, %0d dumps, %0d phase packets, %0d lost, %0d dropped",
                 c, sessions[c].size(), dumps, phases, lost, dropped);
    end
  endfunction

  function automatic void finish_run();
    report_channels();
    $display("run: %0d packets checked, %0d cut by reset, %0d snapshot beats checked", packets_checked, cut_packets, snap_checked);
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE feedthrough_cycles %0d", snap_latency_max);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  // First reset, then the tables and a short epoch
  task automatic bring_up(int epoch_samples);
    apply_reset(4, 0.3);
    cfg_queue.delete();
    wait_out_of_reset();
    meas_mode = 0;
    set_epoch_length(epoch_samples);
    load_tables(gps_image, bds_image, sec_image);
    wait_cfg_done();
  endtask

  // ---------------------------------------------------------------
  // Runs

  task automatic run_codes();
    int failures = check_codes(gps_table, bds_table, sec_table);
    if (failures != 0) fail($sformatf("%0d code checks failed", failures));
    bring_up(4000);
  endtask

  // All 16 channels at the nominal code rate, with aligned dumps for the throughput figure.
  // Every channel crosses its code period end at bit 1,799 in its first interval. In the GPS
  // channels bits 10 and 9 of the state at bit 1,799 are equal and bit 10 of the bit 0 state
  // is the opposite, so an overlay that is shifted or held instead of reloaded shows in the
  // pilot sums.
  task automatic run_workload();
    channel_setup_t setups[CHANNELS];
    bit [31:0] code_phase = $urandom;
    longint window_start = 0;
    longint window_end = -1;
    longint counted = 0;
    longint start_tick;
    watchdog_cycles = 220000;
    bring_up(8184);
    wait_epoch_start(20);
    for (int c = 0; c < CHANNELS; c++) begin
      bit beidou = c % 2;
      setups[c] = c < 2 ? prn1_setup(beidou, NOMINAL_RATE) : random_setup(beidou, NOMINAL_RATE);
      setups[c].code_phase = code_phase;
      setups[c].chip_start = $urandom_range(CODE_CHIPS - 900, CODE_CHIPS - 100);
      setups[c].period = SEC_BITS - 1;
      setups[c].overlay_state[10] = setups[c].overlay_state[9];
      setups[c].overlay_init[10] = ~setups[c].overlay_state[9];
      setups[c].code_freq = NOMINAL_RATE - 32'h0001_0000;
      start_channel(c, setups[c]);
    end
    wait_cfg_done();

    // Write the nominal CODE_FREQ to every channel in the last samples before the start tick,
    // where a channel that is enabled but not started must use it from its first sample
    start_tick = epochs.next_start(sample + 1);
    wait_sample(start_tick - 4 * CHANNELS - 20);
    for (int c = 0; c < CHANNELS; c++) begin
      setups[c].code_freq = NOMINAL_RATE;
      send_register(c, CODE_FREQ, '{NOMINAL_RATE});
    end
    wait_cfg_done();
    $display("run: nominal CODE_FREQ written to %0d channels, the last %0d samples before the start tick", CHANNELS,
             start_tick - sample);
    if (start_tick - sample < 2) fail("the CODE_FREQ writes ran into the start tick");
    wait_started('1);
    wait_dumps('1, 2);

    // Sum the design's own sample counts over whole intervals
    for (int c = 0; c < CHANNELS; c++) begin
      channel_session s = current_session(c);
      if (s.first_sample() > window_start) window_start = s.first_sample();
      if (window_end < 0 || s.dump_ends[1] < window_end) window_end = s.dump_ends[1];
    end
    for (int c = 0; c < CHANNELS; c++) begin
      channel_session s = current_session(c);
      foreach (s.dump_ends[i])
        if (s.dump_ends[i] <= window_end && s.dump_ends[i] - s.dump_counts[i] + 1 >= window_start)
          counted += s.dump_counts[i];
    end
    $display("run: window of samples %0d to %0d, %0d channel samples", window_start, window_end, counted);
    $display("FIGURE channel_samples_per_cycle %0.4f",
             real'(counted) / (real'(CHANNELS) * real'(window_end - window_start + 1)));
    repeat (500) @(posedge clk);
    check_drained(400);
  endtask

  // Corrupted words first, then a reload of them while every channel that reads them is disabled
  task automatic run_tables();
    bit [CHANNELS-1:0] first_mask = CHANNELS'(16'h3333);
    bit [CHANNELS-1:0] second_mask = CHANNELS'(16'hCCCC);
    channel_setup_t setups[CHANNELS];
    int sec_bytes[$];
    watchdog_cycles = 180000;
    for (int i = 100; i < 132; i++) gps_image.words[i] = ~gps_table.words[i];
    for (int i = 200; i < 232; i++) bds_image.words[i] = ~bds_table.words[i];

    // Start every stream inside the corrupted words, GPS on even and BeiDou on odd channels
    for (int c = 0; c < CHANNELS; c++) begin
      int twin = c & 4'b1101;
      if (c != twin) setups[c] = setups[twin];
      else if (c % 2 == 0) begin
        setups[c] = random_setup(1'b0, TOP_RATE);
        setups[c].chip_start = 3300 + 40 * c;
        setups[c].pilot_p = 8000;
        setups[c].data_p = 9000;
        setups[c].pilot_w = 10223 - 64 * c - 200;
      end else begin
        setups[c] = random_setup(1'b1, TOP_RATE);
        setups[c].pilot_p = 500 + 10 * c;
        setups[c].chip_start = 6500 - setups[c].pilot_p + 1 + 30 * c;
        setups[c].data_p = setups[c].pilot_p;
        setups[c].data_w = 10243 - 300 - 20 * c;
        sec_bytes.push_back(secondary_start_index(setups[c].period, setups[c].secondary_p) / 8);
      end
    end
    foreach (sec_bytes[i]) sec_image.words[sec_bytes[i]] = ~sec_table.words[sec_bytes[i]] & 32'hFF;

    bring_up(4000);
    wait_epoch_start(20);
    for (int c = 0; c < CHANNELS; c++) if (first_mask[c]) start_channel(c, setups[c]);
    wait_cfg_done();
    wait_dumps(first_mask, 1);

    // Reload the corrupted words, with packets that must not reach a table in between
    for (int c = 0; c < CHANNELS; c++) if (first_mask[c]) disable_channel(c);
    wait_cfg_done();
    repeat (100) @(posedge clk);
    send_packet(12, 0, 100, '{32'hDEAD_BEEF, 32'h0BAD_F00D, 32'h1234_5678});
    send_table(4, gps_table, 100, 131);
    send_packet(4, 0, 318, '{gps_table.words[318], gps_table.words[319], 32'hFFFF_FFFF, 32'hFFFF_FFFF});
    send_packet(13, 0, 200, '{32'hDEAD_BEEF, 32'h0BAD_F00D, 32'h1234_5678});
    send_table(5, bds_table, 200, 231);
    foreach (sec_bytes[i]) send_table(6, sec_table, sec_bytes[i], sec_bytes[i]);
    send_packet(14, 0, sec_bytes[0], '{32'hFF, 32'hFF});
    wait_cfg_done();

    // Run the same setups on channels that were never enabled
    wait_epoch_start(20);
    for (int c = 0; c < CHANNELS; c++) if (second_mask[c]) start_channel(c, setups[c]);
    wait_cfg_done();
    wait_dumps(second_mask, 1);
    repeat (500) @(posedge clk);
    check_drained(400);
  endtask

  // Reset in mid-traffic, with both packet ports and the snapshot bus busy
  task automatic run_reset();
    channel_setup_t setups[CHANNELS];
    bit [CHANNELS-1:0] mask = CHANNELS'(16'h0F0F);
    int rest;
    watchdog_cycles = 160000;
    bring_up(1500);
    wait_epoch_start(20);
    for (int c = 0; c < CHANNELS; c++) if (mask[c]) begin
      setups[c] = random_setup(c % 2, TOP_RATE);
      start_channel(c, setups[c]);
    end
    wait_cfg_done();
    wait_started(mask);
    meas_mode = 1;
    meas_ready_percent = 50;
    repeat (3000) @(posedge clk);

    // Reload the GPS table unchanged, and cut it and a measurement packet with the reset
    repeat (6) send_table(4, gps_table, 0, gps_table.words.size() - 1);
    while (!(packet_open && packet.size() >= 1 && int'(packet[0][19:16]) + 1 - packet.size() >= 2 && router_open &&
             router_index > 10)) @(posedge clk);
    meas_mode = 2;
    $display("run: reset with a measurement packet at word %0d of %0d and a table packet at word %0d",
             packet.size(), int'(packet[0][19:16]) + 1, router_index);
    fork
      apply_reset(6, 0.4);
    join_none
    @(negedge rst_n);
    wait_in_reset();

    // Present the rest of the cut table packet and a data word shaped like a header that
    // enables channel 4 (channel 0 in the host), all of which the router must drop after the
    // reset
    rest = 0;
    while (rest < cfg_queue.size() && !cfg_queue[rest][32]) rest++;
    while (cfg_queue.size() > rest) void'(cfg_queue.pop_back());
    $display("run: %0d words of the cut table packet follow the reset", cfg_queue.size());
    cfg_queue.push_back({2'b00, 4'(bench_channel(4) / 4), 3'(bench_channel(4) % 4), 10'(CONTROL), 5'd0, 10'd1});
    cfg_queue.push_back({2'b00, 32'h13});
    set_epoch_length(1200);
    wait_out_of_reset();
    meas_mode = 1;
    meas_ready_percent = 80;
    wait_cfg_done();

    // Restart the channels on the tables that the reset kept
    send_table(4, gps_table, 0, gps_table.words.size() - 1);
    wait_cfg_done();
    wait_epoch_start(20);
    for (int c = 0; c < CHANNELS; c++) if (mask[c]) start_channel(c, setups[c]);
    wait_cfg_done();
    wait_dumps(mask, 1);
    meas_mode = 0;
    repeat (500) @(posedge clk);
    check_drained(400);
    if (cut_packets == 0) fail("no measurement packet was cut by the reset");
    if (first_cycle_words == 0) fail("no word was accepted in the first cycle after the reset");
  endtask

  // Resets of minimum length at random points, the last one before a checked workload
  task automatic run_reset_min();
    channel_setup_t setups[CHANNELS];
    watchdog_cycles = 220000;
    apply_reset(2, 0.5);
    wait_out_of_reset();
    set_epoch_length(1000 + $urandom_range(2000));
    load_tables(gps_image, bds_image, sec_image);

    // Cut the first table load
    repeat ($urandom_range(50, 900)) @(posedge clk);
    cfg_queue.delete();
    apply_reset(2, real'($urandom_range(5, 95)) / 100.0);

    for (int round = 0; round < 3; round++) begin
      bit [CHANNELS-1:0] mask = CHANNELS'(16'($urandom) | 16'h0101);
      wait_in_reset();
      set_epoch_length(1000 + $urandom_range(2000));
      wait_out_of_reset();
      load_tables(gps_image, bds_image, sec_image);
      wait_cfg_done();
      for (int c = 0; c < CHANNELS; c++) if (mask[c]) begin
        setups[c] = random_setup(1'($urandom), TOP_RATE);
        start_channel(c, setups[c]);
      end
      meas_mode = 1;
      meas_ready_percent = $urandom_range(30, 100);
      repeat ($urandom_range(100, 12000)) @(posedge clk);
      cfg_queue.delete();
      apply_reset(2, real'($urandom_range(5, 95)) / 100.0);
    end

    wait_in_reset();
    meas_mode = 0;
    set_epoch_length(1000 + $urandom_range(2000));
    wait_out_of_reset();
    wait_cfg_done();
    wait_epoch_start(20);
    for (int c = 0; c < CHANNELS; c++) begin
      setups[c] = random_setup(1'($urandom), TOP_RATE);
      start_channel(c, setups[c]);
    end
    wait_cfg_done();
    wait_dumps('1, 1);
    repeat (500) @(posedge clk);
    check_drained(400);
    if (first_cycle_words < 4)
      fail($sformatf("only %0d of 4 resets had a word accepted in their first cycle", first_cycle_words));
  endtask

  // Compare the phase packets of ticks k - 1 to k + 2 with the ones expected, given as a mask
  // of the ticks whose records must arrive. A tick after a dropped one reports one drop.
  function automatic void check_phase_window(int channel, longint first_tick, bit [3:0] expected);
    channel_session s = current_session(channel);
    for (int t = 0; t < 4; t++) begin
      longint tick = first_tick + 200 * t;
      int found = -1;
      int lost = t > 0 && !expected[t - 1] ? 1 : 0;
      foreach (s.log_kinds[i]) if (s.log_kinds[i] == 2 && s.log_samples[i] == tick) found = i;
      if (expected[t] && found < 0)
        fail($sformatf("channel %0d: no phase packet for the tick at sample %0d", channel, tick));
      else if (!expected[t] && found >= 0)
        fail($sformatf("channel %0d: phase packet for the tick at sample %0d, which must be dropped", channel, tick));
      else if (found >= 0 && s.log_lost[found] != lost)
        fail($sformatf("channel %0d: phase packet for the tick at sample %0d reports %0d dropped, expected %0d",
                       channel, tick, s.log_lost[found], lost));
    end
    $display("backpressure: channel %0d phase packets of ticks k - 1 to k + 2 as expected (%04b)", channel, expected);
  endfunction

  // meas_ready low across two dumps and many epoch ticks, with register writes on running channels
  task automatic run_backpressure();
    bit [CHANNELS-1:0] mask = CHANNELS'(16'hF30F);
    channel_setup_t setups[CHANNELS];
    bit [31:0] data[$];
    longint first;
    longint tick;
    longint low_sample;
    longint high_sample;
    int lost = 0;
    int dropped = 0;
    watchdog_cycles = 240000;
    bring_up(200);

    for (int c = 0; c < CHANNELS; c++) if (mask[c]) begin
      setups[c] = random_setup(c % 2, TOP_RATE);
      configure_channel(c, setups[c]);
    end
    wait_cfg_done();
    wait_epoch_start(20);
    for (int c = 0; c < CHANNELS; c++) if (mask[c]) enable_channel(c, setups[c]);
    wait_cfg_done();
    wait_started(mask);
    first = current_session(0).first_sample();

    // Hold the sink off across ticks k - 1, k and k + 1. The records of tick k - 1 take the
    // 16 credits of partitions 0 and 3, so each of their channels keeps its record of tick k,
    // drops that of tick k + 1 and reports the drop in the record of tick k + 2.
    wait_sample(first + 10000);
    wait_epoch_start(200 - 30);
    tick = epochs.next_start(sample + 1);
    meas_mode = 2;
    wait_sample(tick + 2 * 200 + 100);
    meas_mode = 0;
    wait_sample(tick + 3 * 200 + 150);
    for (int c = 0; c < CHANNELS; c++) if (mask[c]) check_phase_window(c, tick, c / 4 == 2 ? 4'b1111 : 4'b1011);

    // Change the frequencies mid-interval and try the locked registers
    wait_sample(first + 30000);
    for (int c = 12; c < 16; c++) begin
      send_register(bench_channel(c), CARRIER_FREQ, '{$urandom});
      send_register(bench_channel(c), CODE_FREQ, '{TOP_RATE - 32'($urandom_range(1, 400000))});
    end
    for (int r = 2; r < CHANNEL_REGISTERS; r++) data.push_back(r == CODE_FREQ ? TOP_RATE : $urandom);
    for (int c = 8; c < 10; c++) send_register(bench_channel(c), CARRIER_PHASE, data);

    // End an epoch early
    wait_sample(first + 41111);
    set_epoch_length(230);

    // Hold the sink off across two dumps
    wait_sample(first + 60000);
    meas_mode = 2;
    low_sample = sample;
    $display("run: meas_ready low from sample %0d", sample);
    wait_sample(first + 2 * 65472 + 4000);
    meas_mode = 0;
    high_sample = sample;
    $display("run: meas_ready high from sample %0d", sample);
    wait_dumps(mask, 2);
    repeat (2000) @(posedge clk);
    check_drained(1500);

    // The records kept are the first ones made after the credits ran out, and every loss is
    // reported by a record made after the sink took words again
    for (int c = 0; c < CHANNELS; c++) if (mask[c]) begin
      channel_session s = current_session(c);
      bit kept_dump = 1'b0;
      foreach (s.log_kinds[i]) begin
        if (s.log_samples[i] > low_sample && s.log_samples[i] < high_sample) begin
          if (s.log_kinds[i] == 1) kept_dump = 1'b1;
          if (s.log_kinds[i] == 2 && s.log_samples[i] > low_sample + 8 * 230)
            fail($sformatf("channel %0d sent the phase record of sample %0d, made long after meas_ready fell at %0d",
                           c, s.log_samples[i], low_sample));
        end
        if (s.log_arrivals[i] >= high_sample && s.log_lost[i] > 0 && s.log_samples[i] < high_sample)
          fail($sformatf("channel %0d reports %0d records lost in the record of sample %0d, made while meas_ready was low",
                         c, s.log_lost[i], s.log_samples[i]));
      end
      if (!kept_dump) fail($sformatf("channel %0d kept no dump made while meas_ready was low", c));
    end
    for (int c = 0; c < CHANNELS; c++) if (mask[c]) begin
      lost += current_session(c).lost_total;
      dropped += current_session(c).dropped_total;
    end
    $display("run: %0d dumps lost and %0d phase records dropped in all", lost, dropped);
    if (current_session(0).lost_total == 0) fail("channel 0 reported no lost dump");
    if (current_session(0).dropped_total < 255) fail("channel 0 reported fewer than 255 dropped phase records");
  endtask

  // Writes that must change nothing, and a header inside a packet taken as data
  task automatic run_config();
    bit [CHANNELS-1:0] mask = CHANNELS'(16'h0F0F);
    int tables[3] = '{6, 4, 5};
    channel_setup_t setups[CHANNELS];
    watchdog_cycles = 40000;
    bring_up(2000);
    send_packet(9, 0, CONTROL, '{32'h13});
    send_packet(bench_partition(2), 6, CONTROL, '{32'h13});
    send_packet(bench_partition(2), 3, 14, '{32'h13, 32'h13, 32'h13, 32'h13, 32'h13, 32'h13, 32'h13});
    send_packet(7, 0, 1, '{32'd99, 32'd99, 32'd99});
    for (int c = 0; c < CHANNELS; c++) if (mask[c]) begin
      setups[c] = random_setup(c % 2, TOP_RATE);
      configure_channel(c, setups[c]);
    end
    // Take the next header as the short packet's last word, and drop the word after it
    send_packet(0, 1, CARRIER_FREQ, '{setups[1].carrier_freq}, 2);
    send_packet(2, 1, CARRIER_FREQ, '{32'h0BAD_0001}, 3);
    wait_cfg_done();
    wait_epoch_start(20);
    for (int c = 0; c < CHANNELS; c++) if (mask[c]) enable_channel(c, setups[c]);
    wait_cfg_done();
    repeat (5 * 2000 + 1000) @(posedge clk);
    check_drained(400);

    // Start every channel while words past the end of the table that it reads stream in, for
    // each table in turn. Those words are ignored, so they must hold up no read, and a channel
    // enabled more than 300 samples ahead of a tick must start at it.
    for (int c = 0; c < CHANNELS; c++) if (mask[c]) disable_channel(c);
    foreach (tables[t]) begin
      int words = tables[t] == 4 ? gps_image.words.size() : tables[t] == 5 ? bds_image.words.size() : sec_image.words.size();
      for (int c = 0; c < CHANNELS; c++) begin
        if (t > 0) disable_channel(c);
        setups[c] = random_setup(tables[t] != 4, TOP_RATE);
        configure_channel(c, setups[c]);
      end
      wait_cfg_done();
      wait_epoch_start(2000 - 360);
      for (int c = 0; c < CHANNELS; c++) enable_channel(c, setups[c]);
      repeat (40) begin
        bit [31:0] data[$];
        repeat (16) data.push_back($urandom);
        send_packet(tables[t], 0, words, data);
      end
      $display("config: %0d channels enabled with 640 words past the end of table %0d queued behind", CHANNELS,
               tables[t]);
      wait_cfg_done();
      wait_started('1);
      for (int c = 0; c < CHANNELS; c++) begin
        channel_session s = current_session(c);
        longint tick = epochs.next_start(s.enable_sample + 1);
        if (s.first_sample() != tick)
          fail($sformatf("channel %0d enabled %0d samples before a tick did not start at it", c, tick - s.enable_sample));
      end
    end
    repeat (500) @(posedge clk);
    check_drained(400);
  endtask

  // Samples that follow the subcarrier, so that sums saturate within one ten-period interval.
  // Channels 1, 3, 5 and 7 align the prompt tap with the samples and channels 9, 11, 12 and 15
  // the early tap, whose late tap then saturates at the other sign. The carrier phase picks I
  // or Q at either sign, and the overlay bit inverts the pilot taps in partition 2, so every
  // sum reaches both limits in some channel. Each channel crosses the overlay restart at
  // bit 1,799 thirty chips before the dump, after every sum has saturated. Bits 10 and 9 of
  // the state at bit 1,799 are equal and bit 10 of the bit 0 state is the opposite, so the
  // pilot sums then leave their limits only if the overlay is reloaded.
  // Channels 0 and 13 dump every 1,023 chips at the highest code rate while meas_ready stays
  // low for 17 of their intervals, so their lost dump counts pass 15 and are reported as 16.
  // Channel 13 takes the lost dumps and channel 12 its saturating sums, so that the lost count
  // is checked in a first and a second channel of a partition.
  // The host runs these ten cases in three rounds from a reset each, given by
  // saturation_case. Cases 0 and 13 go to its channels 0 and 1 in the first round, beside
  // cases 1 and 3, so that the restart tick's records take all 16 credits.
  task automatic run_saturation();
    watchdog_cycles = 1300000 * SATURATION_ROUNDS;
    for (int round = 0; round < SATURATION_ROUNDS; round++) saturation_round(round);

    // Check that the rounds together drove every sum to both limits
    if (SATURATION_ROUNDS > 1) begin
      $display("saturation: sums driven to the upper limit %02h, to the lower limit %02h", saturated_high,
               saturated_low);
      if (saturated_high != '1 || saturated_low != '1) fail("the rounds left a sum without one of its limits");
    end
  endtask

  // Give the top's channel whose saturation case a channel takes in a round, or -1 for none
  function automatic int saturation_case(int round, int channel);
    int host_cases[3][4] = '{'{0, 13, 1, 3}, '{5, 7, 9, 11}, '{12, 15, -1, -1}};
    return PARTITIONS == 1 ? host_cases[round][channel] : channel;
  endfunction

  task automatic saturation_round(int round);
    bit [31:0] rate = 32'd46684427;
    bit [31:0] carrier_phase[4] = '{32'h0000_0000, 32'h8000_0000, 32'hE000_0000, 32'h6000_0000};
    bit [15:0] saturating = 16'h9AAA;
    bit [15:0] losing = 16'h2001;
    bit [CHANNELS-1:0] mask = '0;
    bit [CHANNELS-1:0] lost_mask = '0;
    localparam int DUMP_SAMPLES = 1023 * 64;
    localparam int LOST_DUMPS = 16;
    int cases[CHANNELS];
    channel_setup_t setups[CHANNELS];
    int limits[CHANNELS][8];
    longint start;
    for (int c = 0; c < CHANNELS; c++) begin
      cases[c] = saturation_case(round, c);
      mask[c] = cases[c] >= 0 && saturating[cases[c]];
      lost_mask[c] = cases[c] >= 0 && losing[cases[c]];
    end
    if (SATURATION_ROUNDS > 1)
      $display("saturation: round %0d takes the cases of channels %0d, %0d, %0d and %0d", round, cases[0], cases[1],
               cases[2], cases[3]);
    bring_up(2000);
    wait_epoch_start(20);
    start = epochs.next_start(sample + 1);

    // Set up the channels and note the limit that each saturating sum must hold
    for (int c = 0; c < CHANNELS; c++) if (mask[c]) begin
      int component = (cases[c] / 4) % 2;
      int sign = (cases[c] / 2) % 2 ? -1 : 1;
      bit early = cases[c] / 8 == 1;
      bit overlay = cases[c] / 4 == 2;
      int pilot_sign = overlay ? -sign : sign;
      setups[c] = random_setup(1'b0, rate);
      setups[c].dump = 10;
      setups[c].carrier_freq = 0;
      setups[c].carrier_phase = carrier_phase[2 * component + (sign < 0)];
      setups[c].code_phase = early ? 32'hC000_0000 : 32'h0;
      setups[c].chip_start = 30;
      setups[c].pilot_w = 0;
      setups[c].data_w = 0;
      setups[c].period = SEC_BITS - 1;
      setups[c].overlay_state = {overlay, overlay, 9'($urandom)};
      setups[c].overlay_init = {~overlay, 10'($urandom)};
      foreach (limits[c][i]) limits[c][i] = 0;
      if (early) begin
        limits[c][component] = pilot_sign;
        limits[c][4 + component] = -pilot_sign;
      end else begin
        limits[c][2 + component] = pilot_sign;
        limits[c][6 + component] = sign;
      end
      start_channel(c, setups[c]);
    end
    for (int c = 0; c < CHANNELS; c++) if (lost_mask[c]) begin
      setups[c] = random_setup(1'b0, TOP_RATE);
      start_channel(c, setups[c]);
    end
    source.follow_start = start;
    source.follow_phase = 0;
    source.follow_step = rate;
    source.follow = 1'b1;
    wait_cfg_done();
    wait_started(mask | lost_mask);

    // Hold the sink off from the middle of an epoch and lengthen the epoch at once. The records
    // of the restart tick then take 12 of the 16 credits of partitions 0 and 3, so the first
    // dumps of channels 0 and 13 stay unsent and their next 16 are lost, and no tick comes
    // before the saturating channels stop after their dump. The sink takes words again 3,000
    // samples before channels 0 and 13 end their interval 18, in time to drain every record
    // held back.
    wait_epoch_start(1000);
    meas_mode = 2;
    $display("saturation: meas_ready low from sample %0d", sample);
    set_epoch_length(1000000);
    wait_sample(start + 10 * 1023 * 93);
    for (int c = 0; c < CHANNELS; c++) if (mask[c]) disable_channel(c);
    if (lost_mask != 0) wait_sample(start + (LOST_DUMPS + 2) * DUMP_SAMPLES - 3000);
    meas_mode = 0;
    $display("saturation: meas_ready high from sample %0d", sample);
    wait_dumps(mask, 1);
    wait_dumps(lost_mask, 2);
    repeat (500) @(posedge clk);
    check_drained(400);
    for (int c = 0; c < CHANNELS; c++) if (lost_mask[c]) begin
      $display("saturation: channel %0d reported %0d lost dumps", c, current_session(c).lost_total);
      if (current_session(c).lost_total != LOST_DUMPS)
        fail($sformatf("channel %0d reported %0d lost dumps, the stimulus loses %0d", c, current_session(c).lost_total,
                       LOST_DUMPS));
    end

    // Compare the data sums with their limits, and check that the pilot sums left theirs by
    // less than the 30 chips after the restart can take
    for (int c = 0; c < CHANNELS; c++) if (mask[c]) begin
      channel_session s = current_session(c);
      bit [7:0] flags = '0;
      for (int i = 0; i < 8; i++) begin
        int limit = limits[c][i] > 0 ? SUM_MAX : SUM_MIN;
        int distance = limits[c][i] > 0 ? limit - int'(s.last_sums[i]) : int'(s.last_sums[i]) - limit;
        if (limits[c][i] == 0) continue;
        flags[i] = 1'b1;
        if (limits[c][i] > 0) saturated_high[i] = 1'b1;
        else saturated_low[i] = 1'b1;
        if (i >= 6 && distance != 0)
          fail($sformatf("channel %0d sum %0d is %08h, expected the limit %08h", c, i, s.last_sums[i], limit));
        if (i < 6 && (distance <= 0 || distance > 30 * 93 * 18))
          fail($sformatf("channel %0d sum %0d is %08h, not within 30 chips of the limit %08h", c, i, s.last_sums[i], limit));
      end
      if (s.overflow_seen != flags)
        fail($sformatf("channel %0d overflow flags %02h, expected %02h", c, s.overflow_seen, flags));
      $display("saturation: channel %0d flags %02h, sums %08h %08h %08h %08h %08h %08h %08h %08h", c, s.overflow_seen,
               s.last_sums[0], s.last_sums[1], s.last_sums[2], s.last_sums[3],
               s.last_sums[4], s.last_sums[5], s.last_sums[6], s.last_sums[7]);
    end
  endtask

  // BeiDou streams that wrap or restart at the code period end, all at the highest code rate
  // and with one code phase, so the streams of a partition change word at the same carry.
  // Channel k of partition k takes the pilot code p = 10,000 and w = 243, whose second stream
  // restarts at index 10,242 and needs word 0 one chip later. The other pilots take p and
  // (p + w) mod N in 1 to 11, so their next word is word 0. Data codes take p = 12 or 10,243,
  // so they enter or leave a one-chip use of word 320 at the restart, and the second data
  // stream of an even channel restarts in the first 14 bits of a word, so it changes word too.
  // Each secondary code is picked so that its bit 0 differs from the bits one index either
  // side and from the bits of a period that does not restart. Channels 8 and 14 cross an
  // ordinary period end instead, at a bit index picked so that a stream that holds its index
  // or moves to the first index of its next byte gives the wrong bit.
  // The channels are enabled less than 300 samples before a tick, with a reload of the
  // secondary table behind them that lasts past the tick. A channel that starts there without
  // its secondary words correlates with a secondary bit that the model does not have, and the
  // first bit is 1 in partitions 0 and 2 and 0 in partitions 1 and 3, so either value shows.
  // The host runs the cases of each partition of the top in a round of its own, from a reset.
  task automatic run_beidou_wrap();
    watchdog_cycles = 100000 * CASE_ROUNDS;
    for (int round = 0; round < CASE_ROUNDS; round++) begin
      round_base = round * CHANNELS;
      beidou_wrap_round();
    end
    round_base = 0;
  endtask

  // Run the top's cases of channels round_base to round_base + CHANNELS - 1, from a reset
  task automatic beidou_wrap_round();
    int pilot_p[16] = '{0, 2, 5, 11, 1, 0, 7, 10, 8, 9, 0, 6, 4, 2, 3, 0};
    int pilot_end[16] = '{0, 1, 3, 5, 7, 0, 9, 2, 10, 4, 0, 8, 6, 3, 11, 0};
    int secondary_p[16] = '{1808, 1802, 1, 2, 1809, 1807, 3607, 3606, 900, 1800, 1810, 5, 1808, 1803, 17, 2000};
    channel_setup_t setups[CHANNELS];
    bit [31:0] code_phase = $urandom;
    if (CASE_ROUNDS > 1)
      $display("beidou_wrap: cases of channels %0d to %0d", round_base, round_base + CHANNELS - 1);
    bring_up(4000);
    wait_epoch_start(20);
    for (int c = 0; c < CHANNELS; c++) begin
      int v = round_base + c;
      int first;
      bit restart_bit;
      setups[c] = random_setup(1'b1, TOP_RATE);
      setups[c].code_phase = code_phase;
      setups[c].chip_start = CODE_CHIPS - 80;
      if (v % 4 == v / 4) begin
        setups[c].pilot_p = 10000;
        setups[c].pilot_w = 243;
      end else begin
        setups[c].pilot_p = pilot_p[v];
        setups[c].pilot_w = wrap(pilot_end[v] - pilot_p[v], BDS_LENGTH);
      end
      setups[c].data_p = v % 2 ? 12 : BDS_LENGTH;
      setups[c].data_w = v % 2 ? BDS_LENGTH - 12 : 32 * v + 1 + v / 2;

      // Pick w so that a wrong secondary index at the restart shows in the pilot sums
      setups[c].period = SEC_BITS - 1;
      setups[c].secondary_p = secondary_p[v];
      setups[c].secondary_w = v % 3 == 0 ? SEC_LENGTH - 1 : $urandom_range(1, SEC_LENGTH - 1);
      first = secondary_start_index(0, setups[c].secondary_p);
      if (v == 8 || v == 14) begin
        setups[c].period = $urandom_range(SEC_BITS - 3);
        while (!ordinary_advance_shows(setups[c], (v / 4) % 2 == 0))
          setups[c].period = (setups[c].period + 1) % (SEC_BITS - 2);
      end else begin
        forever begin
          int w = setups[c].secondary_w;
          restart_bit = weil(sec_table, first, w);
          if (restart_bit != weil(sec_table, first - 1, w) && restart_bit != weil(sec_table, first + 1, w) &&
              restart_bit != weil(sec_table, first + SEC_BITS - 1, w) && restart_bit != weil(sec_table, first + SEC_BITS, w) &&
              restart_bit != ((v / 4) % 2 == 0))
            break;
          setups[c].secondary_w = setups[c].secondary_w % (SEC_LENGTH - 1) + 1;
        end
      end
      $display("beidou_wrap: channel %0d pilot p %0d w %0d, secondary p %0d w %0d, bit %0d is %0d, bit %0d is %0d",
               c, setups[c].pilot_p, setups[c].pilot_w, setups[c].secondary_p, setups[c].secondary_w,
               setups[c].period, secondary_bit(sec_table, setups[c].period, setups[c].secondary_w, setups[c].secondary_p),
               (setups[c].period + 1) % SEC_BITS,
               secondary_bit(sec_table, (setups[c].period + 1) % SEC_BITS, setups[c].secondary_w, setups[c].secondary_p));
      configure_channel(c, setups[c]);
    end
    wait_cfg_done();
    wait_epoch_start(4000 - 290);
    for (int c = 0; c < CHANNELS; c++) enable_channel(c, setups[c]);
    send_table(6, sec_table, 0, sec_table.words.size() - 1);
    $display("beidou_wrap: %0d channels enabled %0d samples before a tick, secondary table reload queued behind",
             CHANNELS, epochs.next_start(sample + 1) - sample);
    wait_cfg_done();
    wait_dumps('1, 1);
    repeat (500) @(posedge clk);
    check_drained(400);
  endtask

  // Tell whether the bit after an ordinary secondary period end differs from the bit that a
  // stream would give if it held its index or moved to the first index of its next byte, with
  // the bit of the first period as asked
  function automatic bit ordinary_advance_shows(channel_setup_t setup, bit first_bit);
    int index[2];
    index[0] = secondary_start_index(setup.period, setup.secondary_p);
    index[1] = wrap(index[0] + setup.secondary_w, SEC_LENGTH);
    if (secondary_bit(sec_table, setup.period, setup.secondary_w, setup.secondary_p) != first_bit) return 1'b0;
    foreach (index[i]) begin
      int next = wrap(index[i] + 1, SEC_LENGTH);
      if (next % 8 == 0) return 1'b0;
      if (sec_table.get(next) == sec_table.get(index[i])) return 1'b0;
      if (sec_table.get(next) == sec_table.get(wrap(8 * (index[i] / 8 + 1), SEC_LENGTH))) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Find a secondary bit index whose start index lies in another byte than the one at the
  // given bit index, with the bit at the same offset of that old byte different, for both
  // streams
  function automatic int moved_period(channel_setup_t setup, int period);
    int moved = (period + SEC_BITS / 2) % SEC_BITS;
    forever begin
      bit differs = 1'b1;
      for (int i = 0; i < 2; i++) begin
        int old_index = wrap(secondary_start_index(period, setup.secondary_p) + i * setup.secondary_w, SEC_LENGTH);
        int new_index = wrap(secondary_start_index(moved, setup.secondary_p) + i * setup.secondary_w, SEC_LENGTH);
        int kept_index = 8 * (old_index / 8) + new_index % 8;
        if (new_index / 8 == old_index / 8 || kept_index >= SEC_LENGTH ||
            sec_table.get(new_index) == sec_table.get(kept_index))
          differs = 1'b0;
      end
      if (differs) return moved;
      moved = (moved + 1) % SEC_BITS;
    end
  endfunction

  // Channels disabled while their first reads are in flight, and once while running. They are
  // enabled again in the last 40 samples before a tick, which finds them still reading, so they
  // must neither start nor record a phase until the tick after it.
  // The GPS channels run 1,024 steps below the highest code rate, so the fraction at each
  // carry falls by 2^16 per chip and meets every value of its upper half within an interval.
  // Their insertion points lie 6,200 to 6,925 chips after a start chip below 2,976, more than
  // half a code period ahead.
  // Channels 4 to 9 then take a stop or a frequency write whose data word is accepted next to
  // the last sample L of their first interval. Code phases 10/64 of a chip apart place those
  // interval ends about 10 samples apart, so the packets land in turn.
  // Channels 10 and 11 take a CODE_FREQ write while they wait for their start tick S, with
  // the data word accepted at S - 1 and S - 2. Channels 12 to 14 are restarted at the three
  // ticks after channel 11 and take the S - 2 write as well, so that it meets every channel
  // position of a partition. Both halves of the step change, so a first step that adds one
  // half of each value shows in the phase records.
  // The host runs the cases of each partition of the top in a round of its own, from a reset.
  task automatic run_disable();
    watchdog_cycles = 130000 * CASE_ROUNDS;
    for (int round = 0; round < CASE_ROUNDS; round++) begin
      round_base = round * CHANNELS;
      disable_round();
    end
    round_base = 0;
  endtask

  // Run the top's cases of channels round_base to round_base + CHANNELS - 1, from a reset.
  // Channel numbers below are those of the top, and slot gives the bench's channel for each.
  task automatic disable_round();
    localparam int CASES = 6;
    int epoch_samples = 4000;
    channel_setup_t setups[CHANNELS];
    longint first;
    int case_addresses[CASES] = '{CONTROL, CONTROL, CODE_FREQ, CODE_FREQ, CARRIER_FREQ, CARRIER_FREQ};
    int case_offsets[CASES] = '{1, 2, 0, -1, 0, -1};
    string case_names[CASES] = '{"stop at L + 1", "stop at L + 2", "CODE_FREQ write at L", "CODE_FREQ write at L - 1",
                                 "CARRIER_FREQ write at L", "CARRIER_FREQ write at L - 1"};
    longint interval_ends[CASES];
    longint targets[CASES];
    longint previous;
    longint restart;
    longint start_tick;
    longint code_ticks[10:14];
    bit [31:0] new_rates[10:14];
    bit [CHANNELS-1:0] dump_mask = '1;
    if (CASE_ROUNDS > 1) $display("disable: cases of channels %0d to %0d", round_base, round_base + CHANNELS - 1);
    bring_up(epoch_samples);
    wait_epoch_start(20);
    for (int c = 0; c < CHANNELS; c++) begin
      int v = round_base + c;
      setups[c] = random_setup(v % 2, TOP_RATE);
      // Keep the offset of the start chip within its 32-chip word, because 2,976 chips are 93
      // whole words
      if (v % 2 == 0) begin
        setups[c].code_freq = TOP_RATE - 1024;
        setups[c].chip_start = setups[c].chip_start % 2976;
        setups[c].pilot_p = setups[c].chip_start + 1 + 6200 + 50 * v;
        setups[c].data_p = setups[c].chip_start + 1 + 6225 + 50 * v;
      end
      if (v >= 4 && v < 4 + CASES) setups[c].code_phase[31:26] = 6'(10 * (v - 4));
      configure_channel(c, setups[c]);
      enable_channel(c, setups[c]);
      send_idle(v);
      disable_channel(c);
    end
    wait_cfg_done();
    repeat (400) @(posedge clk);
    wait_epoch_start(epoch_samples - 40);
    for (int c = 0; c < CHANNELS; c++) enable_channel(c, setups[c]);
    wait_cfg_done();
    for (int v = 10; v <= 14; v++) if (present(v)) new_rates[v] = setups[slot(v)].code_freq - 32'h0001_1234;

    // Write CODE_FREQ to channel 10 one sample before its start tick, so that it waits for
    // the first dump. The enables came too late for the tick after them.
    if (present(10)) begin
      start_tick = epochs.next_start(epochs.next_start(current_session(slot(10)).enable_sample + 1) + 1);
      wait_sample(start_tick - 3);
      send_register(slot(10), CODE_FREQ, '{new_rates[10]});
      wait_cfg_done();
    end
    wait_started('1);
    for (int c = 0; c < CHANNELS; c++)
      $display("disable: channel %0d enabled %0d samples before a tick", c,
               epochs.next_start(current_session(c).enable_sample + 1) - current_session(c).enable_sample);

    // Stop four running channels between epoch ticks, rewrite their phases and start them
    // again. The BeiDou channels take a secondary bit index in another byte, because their
    // secondary index has not moved since the start.
    first = current_session(0).first_sample();
    wait_sample(first + 5500);
    for (int v = 0; v < 4; v++) if (present(v)) begin
      int c = slot(v);
      channel_session s = current_session(c);
      s.model.advance_to(sample);
      if (setups[c].beidou) setups[c].period = moved_period(setups[c], s.model.period);
      disable_channel(c);
      send_idle(3 * v);
    end
    if (present(11)) begin
      disable_channel(slot(11));
      send_idle(40);
    end
    for (int v = 0; v < 4; v++) if (present(v)) start_channel(slot(v), setups[slot(v)]);
    if (present(11)) start_channel(slot(11), setups[slot(11)]);
    wait_cfg_done();

    // Write CARRIER_FREQ to channel 1 well before its start tick, so that it is used from the
    // start, and to channel 2 in the cycle of the tick's sample, so that it waits for the
    // first dump. Write CODE_FREQ to channel 11 two samples before the tick, so that it is
    // used from the start.
    restart = epochs.next_start(sample + 1);
    if (present(1)) send_register(slot(1), CARRIER_FREQ, '{$urandom});
    wait_sample(restart - 4);
    if (present(11)) send_register(slot(11), CODE_FREQ, '{new_rates[11]});
    wait_sample(restart - 2);
    if (present(2)) send_register(slot(2), CARRIER_FREQ, '{$urandom});
    wait_cfg_done();
    code_ticks[10] = start_tick;
    code_ticks[11] = restart;

    // Restart channels 12 to 14 one tick apart, each with a CODE_FREQ write two samples
    // before its tick
    for (int v = 12; v <= 14; v++) if (present(v)) begin
      int c = slot(v);
      disable_channel(c);
      send_idle(40);
      start_channel(c, setups[c]);
      wait_cfg_done();
      code_ticks[v] = epochs.next_start(sample + 1);
      wait_sample(code_ticks[v] - 4);
      send_register(c, CODE_FREQ, '{new_rates[v]});
      wait_cfg_done();
      $display("disable: channel %0d restarted for the tick at sample %0d", c, code_ticks[v]);
    end

    // Find the first interval end L of channels 4 to 9 from their models
    for (int i = 0; i < CASES; i++) if (present(4 + i)) begin
      channel_session s = current_session(slot(4 + i));
      s.model.advance_to(sample);
      interval_ends[i] = s.model.interval_end();
      targets[i] = interval_ends[i] + case_offsets[i];
      $display("disable: channel %0d ends its first interval at sample %0d, %s", slot(4 + i), interval_ends[i],
               case_names[i]);
    end

    // Queue each packet two cycles ahead, so that its header and data word are accepted in
    // the two cycles that follow. The later code phases end their intervals first.
    previous = sample + 1;
    for (int i = CASES - 1; i >= 0; i--) begin
      int c = slot(4 + i);
      if (!present(4 + i)) continue;
      if (targets[i] < previous + 2) begin
        fail($sformatf("channel %0d: data word due at sample %0d, too close to the one before at %0d", c, targets[i],
                       previous));
        continue;
      end
      wait_sample(targets[i] - 2);
      case (case_addresses[i])
        CONTROL: disable_channel(c);
        CODE_FREQ: send_register(c, CODE_FREQ, '{setups[c].code_freq - 32'h0010_0000});
        default: send_register(c, CARRIER_FREQ, '{$urandom});
      endcase
      previous = targets[i];
    end
    wait_cfg_done();

    // Check that every data word landed in its cycle
    for (int i = 0; i < CASES; i++) if (present(4 + i)) begin
      channel_session s = current_session(slot(4 + i));
      longint accepted = case_addresses[i] == CONTROL ? s.stop_sample : s.write_samples.size() > 0 ? s.write_samples[$] : -1;
      if (accepted != targets[i])
        fail($sformatf("channel %0d: %s accepted at sample %0d, due at %0d", slot(4 + i), case_names[i], accepted,
                       targets[i]));
    end

    // Channel 4 stops before its first dump
    if (present(4)) dump_mask[slot(4)] = 1'b0;
    wait_dumps(dump_mask, 1);

    // Run five more epochs in a round of the host, so that phase records follow every case,
    // as the later restarts of the top's run give them
    if (CASE_ROUNDS > 1) wait_sample(sample + 5 * epoch_samples);
    repeat (500) @(posedge clk);
    check_drained(400);
    for (int v = 1; v < 3; v++) if (present(v)) begin
      int c = slot(v);
      channel_session s = current_session(c);
      longint accepted = s.write_samples.size() > 0 ? s.write_samples[0] : -1;
      $display("disable: channel %0d started at sample %0d, CARRIER_FREQ accepted at %0d", c, s.first_sample(), accepted);
      if (s.first_sample() != restart || (v == 1 && (accepted < 0 || accepted >= restart - 1)) ||
          (v == 2 && accepted != restart))
        fail($sformatf("channel %0d: the CARRIER_FREQ write missed its place before the start at %0d", c, restart));
    end

    // Count the phase records that follow a step with the new CODE_FREQ, which channel 10
    // takes after the first sample of its second interval
    for (int v = 10; v <= 14; v++) if (present(v)) begin
      int c = slot(v);
      channel_session s = current_session(c);
      longint tick = code_ticks[v];
      longint due = v == 10 ? tick - 1 : tick - 2;
      longint accepted = s.write_samples.size() > 0 ? s.write_samples[0] : -1;
      longint stepped = v == 10 ? s.dump_ends[0] + 1 : s.first_sample();
      int phases = 0;
      foreach (s.log_kinds[k]) if (s.log_kinds[k] == 2 && s.log_samples[k] > stepped) phases++;
      $display("disable: channel %0d started at sample %0d, CODE_FREQ accepted at %0d, %0d phase packets after its use",
               c, s.first_sample(), accepted, phases);
      if (s.first_sample() != tick || accepted != due)
        fail($sformatf("channel %0d: CODE_FREQ accepted at sample %0d, due at %0d before the start at %0d", c, accepted,
                       due, tick));
      if (phases == 0) fail($sformatf("channel %0d: no phase packet checked after a step with the new CODE_FREQ", c));
    end
    for (int i = 0; i < CASES; i++) if (present(4 + i)) begin
      channel_session s = current_session(slot(4 + i));
      int phases = 0;
      foreach (s.log_kinds[k]) if (s.log_kinds[k] == 2 && s.log_samples[k] > interval_ends[i]) phases++;
      $display("disable: channel %0d, %s: %0d dumps, %0d phase packets after L checked", slot(4 + i), case_names[i],
               s.dumps_seen, phases);
    end
  endtask

  // Start every channel with a CODE_FREQ data word accepted two cycles before its first
  // sample, the latest cycle at which the interface has the channel use it from the start.
  // The short epochs give phase records of every channel soon after each start.
  task automatic run_start_writes();
    localparam int EPOCH_SAMPLES = 400;
    channel_setup_t setups[CHANNELS];
    watchdog_cycles = 40000;
    bring_up(EPOCH_SAMPLES);
    for (int c = 0; c < CHANNELS; c++) begin
      longint tick;
      longint accepted;
      channel_session s;
      setups[c] = random_setup(c % 2, TOP_RATE - 32'h0002_0000);
      wait_epoch_start(20);
      start_channel(c, setups[c]);
      wait_cfg_done();
      tick = epochs.next_start(sample + 1);
      wait_sample(tick - 4);
      setups[c].code_freq = TOP_RATE - 32'h0000_4321;
      send_register(c, CODE_FREQ, '{setups[c].code_freq});
      wait_cfg_done();
      s = current_session(c);
      accepted = s.write_samples.size() > 0 ? s.write_samples[$] : -1;
      $display("start_writes: channel %0d, CODE_FREQ accepted at sample %0d, start tick %0d", c, accepted, tick);
      if (accepted != tick - 2) fail($sformatf("channel %0d: CODE_FREQ accepted at sample %0d, due at %0d", c, accepted,
                                               tick - 2));
    end
    wait_started('1);

    // Take three more ticks of phase records
    wait_sample(sample + 3 * EPOCH_SAMPLES);
    repeat (500) @(posedge clk);
    check_drained(400);
  endtask

  // ---------------------------------------------------------------
  // Main sequence

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    $display("run: test %s, seed %0d", test, seed);
    void'($urandom(seed));
    source = new(seed);
    epochs = new;
    gps_table = legendre_table(GPS_LENGTH, 32);
    bds_table = legendre_table(BDS_LENGTH, 32);
    sec_table = legendre_table(SEC_LENGTH, 8);
    gps_image = gps_table.copy();
    bds_image = bds_table.copy();
    sec_image = sec_table.copy();

    case (test)
      "codes": run_codes();
      "workload": run_workload();
      "tables": run_tables();
      "reset": run_reset();
      "reset_min": run_reset_min();
      "backpressure": run_backpressure();
      "config": run_config();
      "saturation": run_saturation();
      "beidou_wrap": run_beidou_wrap();
      "disable": run_disable();
      "start_writes": run_start_writes();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
