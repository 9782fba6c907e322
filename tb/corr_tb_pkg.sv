// Perlis-CORR testbench channel sessions

package corr_tb_pkg;
  import corr_model_pkg::*;

  // Channel setup in the terms of the signal documents
  typedef struct {
    bit beidou;
    int dump;
    bit [31:0] carrier_freq;
    bit [31:0] carrier_phase;
    bit [31:0] code_freq;
    bit [31:0] code_phase;
    int chip_start;
    int pilot_w;
    int pilot_p;
    int data_w;
    int data_p;
    bit [10:0] overlay_taps;
    bit [10:0] overlay_init;
    bit [10:0] overlay_state;
    int period;
    int secondary_w;
    int secondary_p;
  } channel_setup_t;

  // Build the 14 channel registers, with the start indices derived from the chip index
  function automatic channel_regs_t channel_registers(channel_setup_t s);
    channel_regs_t regs;
    int pilot_start = s.beidou ? bds_start_index(s.chip_start, s.pilot_p) : gps_start_index(s.chip_start, s.pilot_p);
    int data_start = s.beidou ? bds_start_index(s.chip_start, s.data_p) : gps_start_index(s.chip_start, s.data_p);
    regs[CONTROL] = {24'd0, 4'(s.dump), 2'b00, s.beidou, 1'b1};
    regs[CARRIER_FREQ] = s.carrier_freq;
    regs[CARRIER_PHASE] = s.carrier_phase;
    regs[CODE_FREQ] = s.code_freq;
    regs[CODE_PHASE] = s.code_phase;
    regs[CHIP_START] = 32'(s.chip_start);
    regs[PILOT_CODE] = {2'b00, 14'(s.pilot_p), 2'b00, 14'(s.pilot_w)};
    regs[PILOT_START] = 32'(pilot_start);
    regs[DATA_CODE] = {2'b00, 14'(s.data_p), 2'b00, 14'(s.data_w)};
    regs[DATA_START] = 32'(data_start);
    regs[OVERLAY_CODE] = {5'd0, s.overlay_init, 5'd0, s.overlay_taps};
    regs[OVERLAY_START] = {5'd0, 11'(s.period), 5'd0, s.overlay_state};
    regs[SECONDARY_CODE] = {4'd0, 12'(s.secondary_p), 4'd0, 12'(s.secondary_w)};
    regs[SECONDARY_START] = {5'd0, 11'(s.period), 4'd0, 12'(secondary_start_index(s.period, s.secondary_p))};
    return regs;
  endfunction

  // One enable-to-disable span of a channel
  class channel_session;
    int channel;
    int generation;
    channel_regs_t regs;
    table_image gps;
    table_image bds;
    table_image sec;
    epoch_map epochs;
    sample_source source;
    longint enable_sample;
    longint stop_sample = -1;
    channel_model model;
    longint write_samples[$];
    int write_addresses[$];
    bit [31:0] write_values[$];
    int dumps_seen;
    int phases_seen;
    int lost_total;
    int dropped_total;
    int late_seen;
    bit [7:0] overflow_seen;
    longint dump_ends[$];
    int dump_counts[$];
    bit [31:0] last_sums[8];

    // Packets in arrival order
    int log_kinds[$];
    longint log_samples[$];
    int log_lost[$];
    longint log_arrivals[$];

    // A stop still gives the tick of its own sample a phase record
    function bit holds(longint sample);
      return sample > enable_sample && (stop_sample < 0 || sample <= stop_sample);
    endfunction

    function void stop(longint sample);
      stop_sample = sample;
      if (model != null) model.stop(sample);
    endfunction

    // Use a CODE_FREQ write accepted two or more samples before the first sample, and a
    // CARRIER_FREQ write one or more, from the start. Hold the later ones for the first dump.
    function bit used_from_start(int index, longint first_sample);
      return write_samples[index] <= first_sample - (write_addresses[index] == CODE_FREQ ? 2 : 1);
    endfunction

    function void start(longint first_sample);
      channel_regs_t start_regs = regs;
      foreach (write_samples[i])
        if (used_from_start(i, first_sample)) start_regs[write_addresses[i]] = write_values[i];
      model = new(start_regs, gps, bds, sec, epochs, source, first_sample);
      foreach (write_samples[i])
        if (!used_from_start(i, first_sample)) model.write_frequency(write_samples[i], write_addresses[i], write_values[i]);
      if (stop_sample >= 0) model.stop(stop_sample);
    endfunction

    function longint first_sample();
      return model == null ? -1 : model.first_sample;
    endfunction
  endclass

endpackage
