# Perlis-CORR partition: limits from the specification
kind = "block"
kit = "sky130hd"
cells = 32000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "met4"
top_supply_layer = "met4"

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

# Outline at the specification's 50% starting utilization, from the first
# synthesis with the RTL frozen (die 1,019.36 x 1,020.00 um)
[[goal]]
figure = "die_area_um2"
max = 1040000
