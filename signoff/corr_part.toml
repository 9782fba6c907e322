# Correlator partition sign-off
include = "signoff/corr_part.limits.toml"
design = "designs/corr_part.json"

[files]
synth = "build/corr_part/results/sky130hd/corr_part/base/1_2_yosys.v"
odb = "build/corr_part/results/sky130hd/corr_part/eco/6_final.odb"
gds = "build/corr_part/results/sky130hd/corr_part/eco/6_final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"

[[mode]]
name = "func"
sdc = ["constraints/corr_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corr_part_shift.sdc"]

# Partition budgets, after the rebudget (runs/rebudget.rst)
[[timing.port]]
name = ["snap_in_*"]
modes = ["func"]
input_ns = [-0.2, 6.2]

[[timing.port]]
name = ["snap_out_*"]
modes = ["func"]
output_ns = [-0.2, 6.2]

[[timing.port]]
name = ["rst_n", "sample_*", "epoch_tick", "cfg_*", "meas_credit", "tbl_*_rvalid", "tbl_*_rdata"]
modes = ["func"]
input_ns = [-0.2, 7.0]

[[timing.port]]
name = ["meas_valid", "meas_data", "tbl_*_req", "tbl_*_addr"]
modes = ["func"]
output_ns = [-0.3, 7.0]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [-0.2, 7.0]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [-0.2, 7.0]

# Shift mode: functional ports keep their budgets, the chains take 20.0 ns
[[timing.port]]
name = ["snap_in_*"]
modes = ["shift"]
input_ns = [-0.2, 6.2]

[[timing.port]]
name = ["snap_out_*"]
modes = ["shift"]
output_ns = [-0.2, 6.2]

[[timing.port]]
name = ["rst_n", "sample_*", "epoch_tick", "cfg_*", "meas_credit", "tbl_*_rvalid", "tbl_*_rdata"]
modes = ["shift"]
input_ns = [-0.2, 7.0]

[[timing.port]]
name = ["meas_valid", "meas_data", "tbl_*_req", "tbl_*_addr"]
modes = ["shift"]
output_ns = [-0.3, 7.0]

[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [-0.2, 20.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [-0.2, 20.0]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [-0.2, 20.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Hand-off views, committed under views/ and written again by make handoff
[[rebuilt]]
committed = "views/corr_part/corr_part.lef"
built = "build/handoff/corr_part/corr_part.lef"

[[rebuilt]]
committed = "views/corr_part/corr_part_*.lib"
built = "build/handoff/corr_part/corr_part_*.lib"

[[rebuilt]]
committed = "views/corr_part/corr_part_*_*.sdc"
built = "build/handoff/corr_part/corr_part_*_*.sdc"
