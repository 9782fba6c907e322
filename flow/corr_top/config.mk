# corr_top flow settings

export PLATFORM        = sky130hd
export DESIGN_NAME     = corr_top
export DESIGN_NICKNAME = corr_top

TOP_SCRIPTS := $(abspath $(dir $(DESIGN_CONFIG))../scripts)
include $(dir $(DESIGN_CONFIG))common.mk

export VERILOG_FILES = $(TOP_VERILOG_FILES)
export SDC_FILE      = $(TOP_SDC_FILE)

# SRAM views of the PDK, the LEFs with the gate areas that the kit's lack
TOP_SRAM_LIBS = $(foreach m,$(TOP_SRAMS),$(TOP_SRAM_DIR)/lib/$(m)_TT_1p8V_25C.lib)

export ADDITIONAL_LEFS = $(TOP_SRAM_LEFS) $(TOP_PART_LEF)
export ADDITIONAL_LIBS = $(TOP_SRAM_LIBS) $(TOP_PART_SLOW_LIB)
export ADDITIONAL_GDS  = $(foreach m,$(TOP_SRAMS),$(TOP_SRAM_DIR)/gds/$(m).gds) $(TOP_PART_GDS)

# Seed of the placer and router, so that runs repeat
export OR_SEED = 1

# Corners
TOP_SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(TOP_SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(TOP_SRAM_LIBS) $(TOP_PART_SLOW_LIB)
export FAST_LIB_FILES = $(TOP_SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(TOP_SRAM_LIBS) $(TOP_PART_FAST_LIB)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ADDER_MAP_FILE =
export SYNTH_OPERATIONS_ARGS = -booth

# Floorplan
TOP_OUTLINE_MK = $(WORK_HOME)/outline.mk
-include $(TOP_OUTLINE_MK)
export TOP_SOUTH_CHANNEL TOP_SRAM_GAP TOP_PART_GAP TOP_SRAM_ORDER TOP_SRAM_MIRRORED TOP_PARTITIONS
export MACRO_PLACEMENT_TCL = $(TOP_SCRIPTS)/top_macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_SCRIPTS)/top_pins.tcl
export TAPCELL_TCL     = $(TOP_SCRIPTS)/top_tapcell.tcl
export PDN_TCL         = $(TOP_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL    = $(TOP_SCRIPTS)/top_pdn_pins.tcl
export MAX_ROUTING_LAYER = met5

# Scan: the top's own four chains on scan_in[19:16] and scan_out[19:16]
export POST_FLOORPLAN_TCL = $(TOP_SCRIPTS)/scan_replace.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = 4
export SCAN_FIRST_PORT = 16
# Leave scan_en free in the functional SDC during the flow
export CORR_SCAN_FREE = 1

# Placement
export PLACE_DENSITY = 0.55
export BUFFER_PORTS_ARGS = -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
export PRE_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/top_place.tcl
export PRE_RESIZE_TCL = $(TOP_SCRIPTS)/top_resize.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_SCRIPTS)/top_padding.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_SCRIPTS)/top_place_repair.tcl
export HOLD_SLACK_MARGIN = 0.1
# Keep half of the slew limit in hand for the antenna diodes that routing adds.
# With the stock margin the diodes on long nets to the partitions took slews
# to 7.1 ns against 1.5 ns (runs/top_route.rst).
export SLEW_MARGIN = 50
export CAP_MARGIN = 20

# Clock tree
export TOP_SDC_PATH = $(TOP_SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL  = $(TOP_SCRIPTS)/top_cts_pre.tcl
export POST_CTS_TCL = $(TOP_SCRIPTS)/top_cts_repair.tcl
# Sink clusters of at most 16 registers within 50 um
# The builder's own search chose 20 and 50 um in run r2, and one leaf of the
# south channel still spread over 640 um (runs/top_route.rst). The clock tree
# hook splits any leaf wider than 150 um that remains.
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 50
# Partitions that get a clock buffer beside their clk pin: all four, so that
# the tree's long wires to them are clock nets of their own
export TOP_PART_CLOCK_DELAY = $(TOP_PARTITIONS)

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/top_global_route.tcl
# Repair antennas by jumpers after global routing, and by diodes after
# detailed routing, so that no clock net is routed again off its layers
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/antenna_jumpers.tcl
# Jumpers down to 70% of each ratio, since the wires inside a partition or an
# SRAM add to the top's wires on the same net
export ANTENNA_JUMPER_MARGIN = 30
