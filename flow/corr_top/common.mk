# corr_top inputs and sizes

ifndef TOP_PROJECT_DIR
TOP_PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
endif

# Sources
TOP_VERILOG_FILES ?= $(sort $(wildcard $(TOP_PROJECT_DIR)/rtl/top/*.sv))
TOP_SDC_FILE      ?= $(TOP_PROJECT_DIR)/constraints/corr_top_func.sdc

# Partition abstract, one Liberty view for each corner
TOP_PART_DIR      ?= $(TOP_PROJECT_DIR)/build/corr_part/abstract
TOP_PART_LEF      ?= $(TOP_PART_DIR)/corr_part.lef
TOP_PART_SLOW_LIB ?= $(TOP_PART_DIR)/corr_part_slow.lib
TOP_PART_FAST_LIB ?= $(TOP_PART_DIR)/corr_part_fast.lib
# The partition's layout after its ECO stage
TOP_PART_VARIANT  ?= eco
TOP_PART_GDS      ?= $(wildcard $(TOP_PROJECT_DIR)/build/corr_part/results/sky130hd/corr_part/$(TOP_PART_VARIANT)/6_final.gds)

# SRAM macros
TOP_SRAM_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
TOP_SRAMS    ?= sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
# Run-time copies of the SRAM LEFs with a gate area on each input
TOP_SRAM_LEF_DIR ?= $(TOP_PROJECT_DIR)/build/sram_lef
TOP_SRAM_LEFS    ?= $(foreach m,$(TOP_SRAMS),$(TOP_SRAM_LEF_DIR)/$(m).lef)

# SRAM row west to east, wrappers and their masters
TOP_SRAM_ORDER    ?= u_bds_a u_gps_a u_sec u_gps_b u_bds_b
TOP_SRAM_ROW      ?= $(foreach w,$(TOP_SRAM_ORDER),$(if $(filter u_sec,$(w)),$(word 2,$(TOP_SRAMS)),$(word 1,$(TOP_SRAMS))))
TOP_SRAM_MIRRORED ?= u_gps_b u_bds_b
TOP_PARTITIONS    ?= u_part0 u_part1 u_part2 u_part3

# Floorplan sizes in um
TOP_CORE_MARGIN   ?= 10
TOP_SOUTH_CHANNEL ?= 60
TOP_NORTH_CHANNEL ?= 100
TOP_SRAM_END      ?= 110
TOP_SRAM_GAP      ?= 60
TOP_PART_GAP      ?= 25
TOP_PORT_STRIP    ?= 30
