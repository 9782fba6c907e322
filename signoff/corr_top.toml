# Correlator top level sign-off
include = "signoff/corr_top.limits.toml"
design = "designs/corr_top.json"
# The top holds four partitions and five SRAMs in its GDS, so the decks take
# several times a partition's time.
patience = 3

[vars]
part_dir = "build/corr_part/abstract"
top_dir = "build/corr_top"
top_variant = "eco"

[files]
synth = "$top_dir/results/sky130hd/corr_top/base/1_2_yosys.v"
odb = "$top_dir/results/sky130hd/corr_top/$top_variant/6_final.odb"
gds = "$top_dir/results/sky130hd/corr_top/$top_variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/corr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corr_top_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/sram_lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/sram_lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[macro]]
name = "corr_part"
lef = "$part_dir/corr_part.lef"
gds = "build/corr_part/results/sky130hd/corr_part/eco/6_final.gds"
lib = { slow = "$part_dir/corr_part_slow.lib", typical = "$part_dir/corr_part_typical.lib", fast = "$part_dir/corr_part_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "shift"]
reason = "asynchronous reset pin; asserted at once, released through the two-stage synchronizer"

# Scan ports carry no data in the functional mode. Their budget leaves the
# partition pins inside the partition budget.
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 4.0]

# Functional ports keep their budgets in the shift mode
[[timing.port]]
name = ["snap_in_*"]
modes = ["shift"]
input_ns = [0.0, 4.9]

[[timing.port]]
name = ["snap_out_*"]
modes = ["shift"]
output_ns = [0.0, 4.9]

[[timing.port]]
name = ["sample_*"]
modes = ["shift"]
input_ns = [0.0, 6.7]

[[timing.port]]
name = ["cfg_valid", "cfg_first", "cfg_data", "meas_ready"]
modes = ["shift"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = ["cfg_ready", "meas_valid", "meas_first", "meas_data"]
modes = ["shift"]
output_ns = [0.0, 5.5]

# scan_en takes the budget of the chains in the shift mode
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 12.5]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched after global placement"

# Hand-off views, committed under views/ and written again by make handoff
[[rebuilt]]
committed = "views/corr_top/corr_top.lef"
built = "build/handoff/corr_top/corr_top.lef"

[[rebuilt]]
committed = "views/corr_top/corr_top_*.lib"
built = "build/handoff/corr_top/corr_top_*.lib"

[[rebuilt]]
committed = "views/corr_top/corr_top_*_*.sdc"
built = "build/handoff/corr_top/corr_top_*_*.sdc"
