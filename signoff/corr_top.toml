# Correlator top level sign-off
include = "signoff/corr_top.limits.toml"
design = "designs/corr_top.json"

[vars]
part_dir = "build/corr_part/abstract"

[files]
synth = "build/corr_top/results/sky130hd/corr_top/base/1_2_yosys.v"
odb = "build/corr_top/results/sky130hd/corr_top/base/6_final.odb"
gds = "build/corr_top/results/sky130hd/corr_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/corr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corr_top_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"

[[macro]]
name = "corr_part"
lef = "$part_dir/corr_part.lef"
gds = "build/corr_part/results/sky130hd/corr_part/base/6_final.gds"
lib = { slow = "$part_dir/corr_part_slow.lib", fast = "$part_dir/corr_part_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin; asserted at once, released through the two-stage synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched after global placement"
