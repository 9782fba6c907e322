# Correlator partition

CORR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export HOOKS_DIR := $(CORR_ROOT)/flow/scripts
PDK_ROOT ?= /opt/pdk
SC_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export DESIGN_NAME = corr_part
export DESIGN_NICKNAME = corr_part
export PLATFORM = sky130hd

# Synthesis
export VERILOG_FILES ?= $(sort $(wildcard $(CORR_ROOT)/rtl/part/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(CORR_ROOT)/constraints/corr_part_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 12218
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ADDER_MAP_FILE =
# Map carry chains with the Brent-Kung default instead of the flow's
# Kogge-Stone map, which added 12,000 cells (runs/part_synth.rst)
export SYNTH_OPERATIONS_ARGS = -booth

# Corners and threads
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
export NUM_CORES = 8
export OR_SEED = 1

# Floorplan
# The channel and table port mends added 0.25% of cell area, which at 50%
# gave a die of 1,046,300 um2 against the specification's goal of 1,040,000
# (run r13), so the outline is sized at 50.4% (1,039,278 um2 in run r16). At
# 50.5% global routing ended with 3,817 overflows (run r14).
export PART_UTILIZATION = 0.504
export PRE_FLOORPLAN_TCL = $(HOOKS_DIR)/part_floorplan.tcl
export FOOTPRINT_TCL = $(HOOKS_DIR)/part_pins.tcl
export FEEDTHROUGH_PIN_LAYER = met3
export SOUTH_PIN_LAYER = met2
export POST_FLOORPLAN_TCL = $(HOOKS_DIR)/scan_replace.tcl
export PDN_TCL = $(HOOKS_DIR)/part_pdn.tcl
export MAX_ROUTING_LAYER = met4

# Placement
export PLACE_DENSITY = 0.60
# Without the placer's routability mode, which raised its target density to
# 0.94 and 1.04 and left the Weil streams of three channels at 82% cell
# density; with it global routing overflowed at 50.4% (run record, Rebuild for
# the partition outline and the scan enable budget)
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(HOOKS_DIR)/part_regions.tcl
export POST_GLOBAL_PLACE_TCL = $(HOOKS_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 4
# Leave scan_en free in the functional SDC during the flow
export CORR_SCAN_FREE = 1
export PRE_DETAIL_PLACE_TCL = $(HOOKS_DIR)/cell_padding.tcl
export POST_DETAIL_PLACE_TCL = $(HOOKS_DIR)/part_place_repair.tcl
export HOLD_SLACK_MARGIN = 0.15

# Clock tree
export PART_SDC_FILE = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(HOOKS_DIR)/cell_padding.tcl
export POST_CTS_TCL = $(HOOKS_DIR)/part_cts_repair.tcl

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(HOOKS_DIR)/part_global_route.tcl
# Repair antennas by jumpers after global routing, and by diodes after
# detailed routing. The global router's diode repair ran for over 40 minutes
# without finishing (runs/part_route.rst).
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(HOOKS_DIR)/antenna_jumpers.tcl
