# corr_top ECO on the routed database

TOP_ECO_VARIANT ?= eco
TOP_ECO_SOURCE := $(TOP_RESULTS)
TOP_ECO_RESULTS := $(TOP_WORK)/results/sky130hd/corr_top/$(TOP_ECO_VARIANT)
TOP_ECO_SPEF_DIR := $(TOP_WORK)/objects/sky130hd/corr_top/$(TOP_ECO_VARIANT)/parasitics
TOP_ECO_ORFS = $(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT)
TOP_ECO_RUN = ECO_CLOCK_TRIM_DIR=$(TOP_ECO_RESULTS) \
	ECO_SDC_FILE=$(TOP_SDC_FILE) ECO_SHIFT_SDC_FILE=$(TOP_PROJECT_DIR)/constraints/corr_top_shift.sdc \
	ECO_TYPICAL_LIBS="$(foreach m,$(TOP_SRAMS),$(TOP_SRAM_DIR)/lib/$(m)_TT_1p8V_25C.lib) $(TOP_PART_DIR)/corr_part_typical.lib" \
	ECO_ROUTE_HOOK=$(TOP_PROJECT_DIR)/flow/scripts/top_global_route.tcl \
	ECO_PADDING_HOOK=$(TOP_PROJECT_DIR)/flow/scripts/top_padding.tcl ECO_ANTENNA_HOOK=$(TOP_PROJECT_DIR)/flow/scripts/top_eco_antennas.tcl \
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(TOP_PROJECT_DIR)/flow/scripts/eco.tcl

# The first pass makes the edits and times the nets that it changes by an
# estimate. The second repairs again from the extraction of the first pass,
# because an estimate missed the detour of a rerouted net in run r3
# (runs/top_route.rst), and splits the nets whose antenna diodes that
# extraction finds over the slew limit.
TOP_ECO_FIRST = ECO_SOURCE_ODB=$(TOP_ECO_SOURCE)/6_final.odb ECO_SPEF_DIR=$(TOP_ECO_SPEF_DIR)/first \
	ECO_EDITS=$(TOP_PROJECT_DIR)/flow/scripts/top_eco_edits.tcl
TOP_ECO_SECOND = ECO_SOURCE_ODB=$(TOP_ECO_RESULTS)/6_0_eco_first.odb ECO_SPEF_DIR=$(TOP_ECO_SPEF_DIR)/second \
	ECO_EDITS=$(TOP_PROJECT_DIR)/flow/scripts/top_eco_diode_split.tcl

# Cells tried ahead of the roots of the top's register trees, each timed at ss
# and ff in a session of its own on the source database
TOP_TRIM_CELLS = none clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16 clkdlybuf4s15_2 clkdlybuf4s25_2
TOP_ECO_LOGS = $(TOP_WORK)/logs/sky130hd/corr_top/$(TOP_ECO_VARIANT)
TOP_TRIM_RUN = TRIM_MACRO_LIBS="$(foreach m,$(TOP_SRAMS),$(TOP_SRAM_DIR)/lib/$(m)_TT_1p8V_25C.lib)" TRIM_PART_DIR=$(TOP_PART_DIR) \
	TRIM_ODB=$(TOP_ECO_SOURCE)/6_final.odb TRIM_SPEF_DIR=$(TOP_ECO_SPEF_DIR)/first TRIM_SDC=$(TOP_SDC_FILE) \
	TRIM_CELLS="$(TOP_TRIM_CELLS)" PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd PDK_ROOT=$(PDK_ROOT) \
	openroad -no_splash -exit -threads 4 $(TOP_HOOKS)/top_clock_trim.tcl

.PHONY: top-eco

top-eco: | $(TOP_RESULTS)/6_final.odb
	rm -f $(TOP_ECO_RESULTS)/6_final.gds
	$(MAKE) $(TOP_ECO_RESULTS)/6_final.gds

$(eval $(call stamp_rule,$(TOP_STAMPS)/$(TOP_ECO_VARIANT).sum,$(call stamp_files,$(TOP_SETTINGS) $(TOP_FLOW_DIR)/eco.mk \
	$(TOP_SDC_FILE) $(TOP_PROJECT_DIR)/constraints/corr_top_shift.sdc $(addprefix $(TOP_HOOKS)/,eco.tcl top_eco_edits.tcl top_buffers.tcl top_global_route.tcl \
	top_padding.tcl top_clock_trim.tcl top_tree_roots.tcl top_eco_antennas.tcl top_clock_diodes.tcl top_eco_diode_split.tcl)),threads $(TOP_THREADS) trim cells $(TOP_TRIM_CELLS)))

# The ECO stage reads the partition's final views
$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(TOP_STAMPS)/$(TOP_ECO_VARIANT).sum \
		$(TOP_PART_FAST_LIB) $(TOP_PART_DIR)/clock_offset_fast.txt $(TOP_PART_DIR)/pin_layers.txt $(TOP_PART_GDS)
	@mkdir -p $(TOP_ECO_SPEF_DIR)/first $(TOP_ECO_SPEF_DIR)/second $(TOP_ECO_RESULTS) $(TOP_ECO_LOGS)
	ECO_STAGE=extract $(TOP_ECO_FIRST) $(TOP_ECO_RUN) RUN_LOG_NAME_STEM=6_0_extract_first
	for corner in slow fast; do \
		TRIM_CORNER=$$corner TRIM_FILE=$(TOP_ECO_RESULTS)/clock_trim_$$corner.txt $(TOP_TRIM_RUN) \
			> $(TOP_ECO_LOGS)/6_0_clock_trim_$$corner.log 2>&1 || { tail -n 20 $(TOP_ECO_LOGS)/6_0_clock_trim_$$corner.log; exit 1; }; \
		grep '^top_clock_trim' $(TOP_ECO_LOGS)/6_0_clock_trim_$$corner.log; \
	done
	ECO_STAGE=repair $(TOP_ECO_FIRST) $(TOP_ECO_RUN) RUN_LOG_NAME_STEM=6_0_eco_first
	mv $(TOP_ECO_RESULTS)/6_1_fill.odb $(TOP_ECO_RESULTS)/6_0_eco_first.odb
	mv $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_0_eco_first.sdc
	ECO_STAGE=extract $(TOP_ECO_SECOND) $(TOP_ECO_RUN) RUN_LOG_NAME_STEM=6_0_extract_second
	ECO_STAGE=repair $(TOP_ECO_SECOND) $(TOP_ECO_RUN) RUN_LOG_NAME_STEM=6_0_eco_second
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(TOP_ECO_ORFS) do-6_report
	$(TOP_ECO_ORFS) do-gds
