# Perlis-CORR top level: limits from the specification
kind = "block"
kit = "sky130hd"
cells = 22000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
sky130_sram_1kbyte_1rw1r_8x1024_8 = 5.0

[[timing.clock]]
name = "core"
modes = ["func"]
period_ns = 12.218
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "core"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.37]

[[timing.port]]
name = ["snap_in_*"]
modes = ["func"]
input_ns = [0.0, 4.9]

[[timing.port]]
name = ["snap_out_*"]
modes = ["func"]
output_ns = [0.0, 4.9]

[[timing.port]]
name = ["sample_*"]
modes = ["func"]
input_ns = [0.0, 6.7]

[[timing.port]]
name = ["cfg_valid", "cfg_first", "cfg_data", "meas_ready"]
modes = ["func"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = ["cfg_ready", "meas_valid", "meas_first", "meas_data"]
modes = ["func"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[goal]]
figure = "bench_channel_samples_per_cycle"
min = 1.0

# Outline of the partition row with 25 um channels over the SRAM strip, with
# the RTL frozen (die 4,232.92 x 1,648.32 um)
[[goal]]
figure = "die_area_um2"
max = 6980000
