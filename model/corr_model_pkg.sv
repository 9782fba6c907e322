// Perlis-CORR reference model

package corr_model_pkg;

  localparam int GPS_LENGTH = 10223;
  localparam int BDS_LENGTH = 10243;
  localparam int SEC_LENGTH = 3607;
  localparam int CODE_CHIPS = 10230;
  localparam int SEC_BITS = 1800;
  localparam int RESET_EPOCH_PERIOD = 81840;

  // Channel register addresses
  localparam int CONTROL = 0;
  localparam int CARRIER_FREQ = 1;
  localparam int CARRIER_PHASE = 2;
  localparam int CODE_FREQ = 3;
  localparam int CODE_PHASE = 4;
  localparam int CHIP_START = 5;
  localparam int PILOT_CODE = 6;
  localparam int PILOT_START = 7;
  localparam int DATA_CODE = 8;
  localparam int DATA_START = 9;
  localparam int OVERLAY_CODE = 10;
  localparam int OVERLAY_START = 11;
  localparam int SECONDARY_CODE = 12;
  localparam int SECONDARY_START = 13;
  localparam int CHANNEL_REGISTERS = 14;

  localparam int SUM_MAX = 8388607;
  localparam int SUM_MIN = -8388608;

  typedef bit [31:0] channel_regs_t [CHANNEL_REGISTERS];

  // Dump or phase record, payload words after the header
  class record_t;
    int kind;
    longint sample;
    int epoch;
    bit [7:0] overflow;
    bit [31:0] words[$];
  endclass

  // Table image as loaded through the configuration port
  class table_image;
    int length;
    int width;
    bit [31:0] words[];

    function new(int length, int width);
      this.length = length;
      this.width = width;
      words = new[(length + width - 1) / width];
    endfunction

    function bit get(int index);
      return words[index / width][index % width];
    endfunction

    function void put(int index, bit value);
      words[index / width][index % width] = value;
    endfunction

    function table_image copy();
      table_image other = new(length, width);
      foreach (words[i]) other.words[i] = words[i];
      return other;
    endfunction
  endclass

  // Build a Legendre sequence from the quadratic residues
  function automatic table_image legendre_table(int length, int width);
    table_image image = new(length, width);
    for (longint x = 1; x < length; x++) image.put(int'((x * x) % length), 1'b1);
    return image;
  endfunction

  function automatic int wrap(longint value, int length);
    longint r = value % length;
    if (r < 0) r += length;
    return int'(r);
  endfunction

  function automatic bit weil(table_image legendre, int t, int w);
    return legendre.get(wrap(t, legendre.length)) ^ legendre.get(wrap(longint'(t) + w, legendre.length));
  endfunction

  // GPS chip with the 0110100 insertion at p
  function automatic bit gps_chip(table_image legendre, int n, int w, int p);
    bit [6:0] insertion = 7'b0110100;
    if (n < p - 1) return weil(legendre, n, w);
    if (n <= p + 5) return insertion[6 - (n - p + 1)];
    return weil(legendre, n - 7, w);
  endfunction

  // BeiDou chip from the truncation point p
  function automatic bit bds_chip(table_image legendre, int n, int w, int p);
    return weil(legendre, n + p - 1, w);
  endfunction

  function automatic bit secondary_bit(table_image legendre, int j, int w, int p);
    return weil(legendre, j + p - 1, w);
  endfunction

  // Start indices as the configuration registers expect them
  function automatic int gps_start_index(int n, int p);
    if (n < p - 1) return n;
    if (n <= p + 5) return p - 1;
    return n - 7;
  endfunction

  function automatic int bds_start_index(int n, int p);
    return wrap(longint'(n) + p - 1, BDS_LENGTH);
  endfunction

  function automatic int secondary_start_index(int j, int p);
    return wrap(longint'(j) + p - 1, SEC_LENGTH);
  endfunction

  // Epoch boundaries of one reset period
  class epoch_map;
    longint starts[$];
    int periods[$];
    int numbers[$];

    function new();
      starts.push_back(0);
      periods.push_back(RESET_EPOCH_PERIOD);
      numbers.push_back(0);
    endfunction

    function int segment(longint sample);
      for (int i = starts.size() - 1; i > 0; i--)
        if (starts[i] <= sample) return i;
      return 0;
    endfunction

    // Start a new epoch at sample with the new length
    function void restart(longint sample, int period);
      int number = epoch_number(sample - 1) + 1;
      starts.push_back(sample);
      periods.push_back(period);
      numbers.push_back(number);
    endfunction

    function int epoch_number(longint sample);
      int s = segment(sample);
      return numbers[s] + int'((sample - starts[s]) / periods[s]);
    endfunction

    function int epoch_offset(longint sample);
      int s = segment(sample);
      return int'((sample - starts[s]) % periods[s]);
    endfunction

    function bit is_start(longint sample);
      return epoch_offset(sample) == 0;
    endfunction

    function longint start_of(int number);
      for (int i = starts.size() - 1; i >= 0; i--)
        if (numbers[i] <= number) return starts[i] + longint'(number - numbers[i]) * periods[i];
      return -1;
    endfunction

    function longint next_start(longint sample);
      longint next = start_of(epoch_number(sample) + 1);
      if (is_start(sample)) return sample;
      return next;
    endfunction
  endclass

  // Front-end samples as a function of the sample index
  class sample_source;
    int seed;
    bit follow;
    longint follow_start;
    bit [31:0] follow_phase;
    bit [31:0] follow_step;

    function new(int seed);
      this.seed = seed;
    endfunction

    // Return {i_sign, i_magnitude, q_sign, q_magnitude}
    function bit [3:0] at(longint sample);
      bit [31:0] x;
      if (follow && sample >= follow_start) begin
        bit [31:0] phase = follow_phase + follow_step * 32'(sample - follow_start);
        return phase[31] ? 4'b1111 : 4'b0101;
      end
      x = 32'(sample) * 32'h9E37_79B1 ^ 32'(seed) ^ 32'(sample >> 32);
      x ^= x >> 15;
      x *= 32'h2C1B_3C6D;
      x ^= x >> 12;
      x *= 32'h297A_2D39;
      x ^= x >> 15;
      return x[3:0];
    endfunction
  endclass

  function automatic int sample_value(bit [1:0] code);
    int magnitude = code[0] ? 3 : 1;
    return code[1] ? -magnitude : magnitude;
  endfunction

  // One channel from its start epoch to its stop
  class channel_model;
    channel_regs_t regs;
    table_image gps;
    table_image bds;
    table_image sec;
    epoch_map epochs;
    sample_source source;
    longint first_sample;
    longint next_sample;
    longint stop_sample = -1;
    longint last_correlated = 64'h7FFF_FFFF_FFFF_FFFF;

    bit beidou;
    int dump_chips;
    bit [31:0] carrier_step;
    bit [31:0] code_step;
    bit [31:0] carrier;
    bit [31:0] fraction;
    int chip;
    int period;
    bit [10:0] overlay;
    bit period_bit;
    bit pilot_previous;
    bit pilot_current;
    bit pilot_next;
    bit data_current;
    int carries;

    int sums[8];
    bit [7:0] overflow;
    int count;

    longint write_samples[$];
    int write_addresses[$];
    bit [31:0] write_values[$];

    record_t dumps[$];
    record_t phases[$];

    function new(channel_regs_t regs, table_image gps, table_image bds, table_image sec,
                 epoch_map epochs, sample_source source, longint first_sample);
      this.regs = regs;
      this.gps = gps;
      this.bds = bds;
      this.sec = sec;
      this.epochs = epochs;
      this.source = source;
      this.first_sample = first_sample;
      next_sample = first_sample;
      beidou = regs[CONTROL][1];
      dump_chips = 1023 * int'(regs[CONTROL][7:4]);
      carrier_step = regs[CARRIER_FREQ];
      code_step = regs[CODE_FREQ];
      carrier = regs[CARRIER_PHASE];
      fraction = regs[CODE_PHASE];
      chip = int'(regs[CHIP_START][13:0]);
      if (beidou) begin
        period = int'(regs[SECONDARY_START][26:16]);
      end else begin
        period = int'(regs[OVERLAY_START][26:16]);
        overlay = regs[OVERLAY_START][10:0];
      end
      period_bit = overlay_bit();
      pilot_current = pilot_chip(chip);
      pilot_previous = pilot_current;
      pilot_next = pilot_chip(following(chip));
      data_current = data_chip(chip);
      clear_sums();
    endfunction

    function int following(int n);
      return n == CODE_CHIPS - 1 ? 0 : n + 1;
    endfunction

    function bit pilot_chip(int n);
      int w = int'(regs[PILOT_CODE][13:0]);
      int p = int'(regs[PILOT_CODE][29:16]);
      return beidou ? bds_chip(bds, n, w, p) : gps_chip(gps, n, w, p);
    endfunction

    function bit data_chip(int n);
      int w = int'(regs[DATA_CODE][13:0]);
      int p = int'(regs[DATA_CODE][29:16]);
      return beidou ? bds_chip(bds, n, w, p) : gps_chip(gps, n, w, p);
    endfunction

    function bit overlay_bit();
      if (beidou)
        return secondary_bit(sec, period, int'(regs[SECONDARY_CODE][11:0]), int'(regs[SECONDARY_CODE][27:16]));
      return overlay[10];
    endfunction

    function void clear_sums();
      foreach (sums[i]) sums[i] = 0;
      overflow = '0;
      count = 0;
    endfunction

    function void accumulate(int index, bit replica, int value);
      int sum = sums[index] + (replica ? -value : value);
      if (sum > SUM_MAX) begin
        sum = SUM_MAX;
        overflow[index] = 1'b1;
      end else if (sum < SUM_MIN) begin
        sum = SUM_MIN;
        overflow[index] = 1'b1;
      end
      sums[index] = sum;
    endfunction

    // Record a frequency write accepted at sample, as the first interval end that takes it.
    // A CODE_FREQ write needs an interval end at least one sample later, a CARRIER_FREQ
    // write takes the interval that ends with its own sample.
    function void write_frequency(longint sample, int address, bit [31:0] value);
      write_samples.push_back(address == CODE_FREQ ? sample + 1 : sample);
      write_addresses.push_back(address);
      write_values.push_back(value);
    endfunction

    // Stop on a CONTROL word accepted at sample. The last sample correlated is two before
    // it, but the ticks up to that sample still capture their phase records.
    function void stop(longint sample);
      stop_sample = sample;
      last_correlated = sample - 2;
    endfunction

    // Give the last sample of the interval that holds the next sample
    function longint interval_end();
      longint remaining = longint'(dump_chips - carries) << 32;
      if (code_step == 0) return -1;
      return next_sample + (remaining - longint'(fraction) + longint'(code_step) - 1) / longint'(code_step) - 1;
    endfunction

    function void end_period();
      period = period == SEC_BITS - 1 ? 0 : period + 1;
      if (!beidou) begin
        if (period == 0) overlay = regs[OVERLAY_CODE][26:16];
        else overlay = {overlay[9:0], ^(overlay & regs[OVERLAY_CODE][10:0])};
      end
      period_bit = overlay_bit();
    endfunction

    function void step();
      int cosine[8] = '{2, 1, -1, -2, -2, -1, 1, 2};
      int sine[8] = '{1, 2, 2, 1, -1, -2, -2, -1};
      longint sample = next_sample;
      bit [3:0] code = source.at(sample);
      int i_in = sample_value(code[3:2]);
      int q_in = sample_value(code[1:0]);
      int m = int'(carrier[31:29]);
      int i_mix = i_in * cosine[m] + q_in * sine[m];
      int q_mix = q_in * cosine[m] - i_in * sine[m];
      bit [31:0] early_fraction = fraction + 32'h4000_0000;
      bit [31:0] late_fraction = fraction - 32'h4000_0000;
      bit early_chip = fraction >= 32'hC000_0000 ? pilot_next : pilot_current;
      bit late_chip = fraction < 32'h4000_0000 ? pilot_previous : pilot_current;
      bit early = early_chip ^ early_fraction[31] ^ period_bit;
      bit prompt = pilot_current ^ fraction[31] ^ period_bit;
      bit late = late_chip ^ late_fraction[31] ^ period_bit;
      bit data = data_current ^ fraction[31];
      bit [32:0] next_fraction;

      // Capture the phase record at an epoch tick
      if (epochs.is_start(sample)) begin
        record_t record = new;
        record.kind = 2;
        record.sample = sample;
        record.epoch = epochs.epoch_number(sample);
        record.overflow = '0;
        record.words.push_back({12'(record.epoch), 6'd0, 14'(chip)});
        record.words.push_back(fraction);
        record.words.push_back(carrier);
        phases.push_back(record);
      end

      // Correlate up to the last sample that a stop lets through
      if (sample <= last_correlated) begin
        accumulate(0, early, i_mix);
        accumulate(1, early, q_mix);
        accumulate(2, prompt, i_mix);
        accumulate(3, prompt, q_mix);
        accumulate(4, late, i_mix);
        accumulate(5, late, q_mix);
        accumulate(6, data, i_mix);
        accumulate(7, data, q_mix);
        count++;
      end

      // Advance the NCOs
      carrier += carrier_step;
      next_fraction = {1'b0, fraction} + {1'b0, code_step};
      fraction = next_fraction[31:0];
      if (next_fraction[32]) begin
        chip = following(chip);
        if (chip == 0) end_period();
        pilot_previous = pilot_current;
        pilot_current = pilot_next;
        pilot_next = pilot_chip(following(chip));
        data_current = data_chip(chip);
        carries++;
      end

      // Dump after the last carry of the interval
      if (carries == dump_chips && sample <= last_correlated) begin
        record_t record = new;
        record.kind = 1;
        record.sample = sample;
        record.epoch = epochs.epoch_number(sample);
        record.overflow = overflow;
        record.words.push_back({8'd0, 24'(count)});
        record.words.push_back({12'(record.epoch), 20'(epochs.epoch_offset(sample))});
        foreach (sums[i]) record.words.push_back(32'(sums[i]));
        dumps.push_back(record);
        clear_sums();
        carries = 0;
        while (write_samples.size() > 0 && write_samples[0] <= sample) begin
          if (write_addresses[0] == CARRIER_FREQ) carrier_step = write_values[0];
          if (write_addresses[0] == CODE_FREQ) code_step = write_values[0];
          void'(write_samples.pop_front());
          void'(write_addresses.pop_front());
          void'(write_values.pop_front());
        end
      end

      next_sample++;
    endfunction

    // Process every sample before sample, and none past a stop
    function void advance_to(longint sample);
      while (next_sample < sample && (stop_sample < 0 || next_sample <= stop_sample)) step();
    endfunction
  endclass

  // Check the tables against the quadratic residue test and the signal documents
  function automatic int check_codes(table_image gps, table_image bds, table_image sec);
    int failures = 0;
    table_image tables[3] = '{gps, bds, sec};

    // Euler's criterion on every index
    foreach (tables[k]) begin
      int n = tables[k].length;
      int mismatches = 0;
      for (int t = 1; t < n; t++) begin
        longint power = 1;
        longint base = t;
        int exponent = (n - 1) / 2;
        while (exponent > 0) begin
          if (exponent[0]) power = (power * base) % n;
          base = (base * base) % n;
          exponent >>= 1;
        end
        if ((power == 1) != tables[k].get(t)) mismatches++;
      end
      if (tables[k].get(0)) mismatches++;
      $display("codes: Legendre N=%0d, %0d mismatches against Euler's criterion", n, mismatches);
      if (mismatches != 0) failures++;
    end

    // IS-GPS-800, Navstar GPS Space Segment/User Segment L1C Interface, table of
    // L1C code phase assignments: PRN 1 Weil index, insertion index, and the
    // first and last 24 chips in octal (first chip is the most significant bit).
    begin
      int w[2] = '{5111, 5097};
      int p[2] = '{412, 181};
      bit [23:0] first[2] = '{24'o05752067, 24'o77001425};
      bit [23:0] last[2] = '{24'o20173742, 24'o52231646};
      string name[2] = '{"L1CP", "L1CD"};
      foreach (w[k]) begin
        bit [23:0] head;
        bit [23:0] tail;
        for (int n = 0; n < 24; n++) head[23 - n] = gps_chip(gps, n, w[k], p[k]);
        for (int n = 0; n < 24; n++) tail[23 - n] = gps_chip(gps, CODE_CHIPS - 24 + n, w[k], p[k]);
        $display("codes: PRN 1 %s first %08o last %08o, expected %08o %08o",
                 name[k], head, tail, first[k], last[k]);
        if (head != first[k] || tail != last[k]) failures++;
      end
    end

    return failures;
  endfunction

endpackage
