# corr_top ECO on the routed database

TOP_ECO_VARIANT ?= eco
# Delay the top's register trees, since the partitions' final clock trees
# are later than their abstract after the clock tree stage (flat timing of the
# clean-checkout build, runs/top_route.rst)
TOP_ECO_ROOT_BUFFER ?= 1
TOP_ECO_SOURCE := $(TOP_RESULTS)
TOP_ECO_RESULTS := $(TOP_WORK)/results/sky130hd/corr_top/$(TOP_ECO_VARIANT)
TOP_ECO_SPEF_DIR := $(TOP_WORK)/objects/sky130hd/corr_top/$(TOP_ECO_VARIANT)/parasitics
TOP_ECO_ORFS = $(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT)
TOP_ECO_RUN = TOP_ECO_ROOT_BUFFER=$(TOP_ECO_ROOT_BUFFER) \
	ECO_SDC_FILE=$(TOP_SDC_FILE) \
	ECO_TYPICAL_LIBS="$(foreach m,$(TOP_SRAMS),$(TOP_SRAM_DIR)/lib/$(m)_TT_1p8V_25C.lib) $(TOP_PART_DIR)/corr_part_typical.lib" \
	ECO_ROUTE_HOOK=$(TOP_PROJECT_DIR)/flow/scripts/top_global_route.tcl \
	ECO_PADDING_HOOK=$(TOP_PROJECT_DIR)/flow/scripts/top_padding.tcl \
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(TOP_PROJECT_DIR)/flow/scripts/eco.tcl

# The first pass makes the edits and times the nets that it changes by an
# estimate. The second repairs again from the extraction of the first pass,
# because an estimate missed the detour of a rerouted net in run r3
# (runs/top_route.rst).
TOP_ECO_FIRST = ECO_SOURCE_ODB=$(TOP_ECO_SOURCE)/6_final.odb ECO_SPEF_DIR=$(TOP_ECO_SPEF_DIR)/first \
	ECO_EDITS=$(TOP_PROJECT_DIR)/flow/scripts/top_eco_edits.tcl
TOP_ECO_SECOND = ECO_SOURCE_ODB=$(TOP_ECO_RESULTS)/6_0_eco_first.odb ECO_SPEF_DIR=$(TOP_ECO_SPEF_DIR)/second \
	ECO_EDITS=

.PHONY: top-eco

top-eco: | $(TOP_RESULTS)/6_final.odb
	rm -f $(TOP_ECO_RESULTS)/6_final.gds
	$(MAKE) $(TOP_ECO_RESULTS)/6_final.gds

$(eval $(call stamp_rule,$(TOP_STAMPS)/$(TOP_ECO_VARIANT).sum,$(call stamp_files,$(TOP_SETTINGS) $(TOP_FLOW_DIR)/eco.mk \
	$(TOP_SDC_FILE) $(addprefix $(TOP_HOOKS)/,eco.tcl top_eco_edits.tcl top_buffers.tcl top_global_route.tcl \
	top_padding.tcl)),threads $(TOP_THREADS) root buffer $(TOP_ECO_ROOT_BUFFER)))

# The ECO stage reads the partition's final views
$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(TOP_STAMPS)/$(TOP_ECO_VARIANT).sum \
		$(TOP_PART_FAST_LIB) $(TOP_PART_GDS)
	@mkdir -p $(TOP_ECO_SPEF_DIR)/first $(TOP_ECO_SPEF_DIR)/second $(TOP_ECO_RESULTS)
	ECO_STAGE=extract $(TOP_ECO_FIRST) $(TOP_ECO_RUN) RUN_LOG_NAME_STEM=6_0_extract_first
	ECO_STAGE=repair $(TOP_ECO_FIRST) $(TOP_ECO_RUN) RUN_LOG_NAME_STEM=6_0_eco_first
	mv $(TOP_ECO_RESULTS)/6_1_fill.odb $(TOP_ECO_RESULTS)/6_0_eco_first.odb
	mv $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_0_eco_first.sdc
	ECO_STAGE=extract $(TOP_ECO_SECOND) $(TOP_ECO_RUN) RUN_LOG_NAME_STEM=6_0_extract_second
	ECO_STAGE=repair $(TOP_ECO_SECOND) $(TOP_ECO_RUN) RUN_LOG_NAME_STEM=6_0_eco_second
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(TOP_ECO_ORFS) do-6_report
	$(TOP_ECO_ORFS) do-gds
