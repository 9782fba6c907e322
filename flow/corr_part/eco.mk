# Partition ECO
# No antenna repair at the ECO's global route (ECO_ANTENNA_HOOK empty): the
# partition's ECO ended with 0 violations after one diode round after detailed
# routing in run r12, and its hand-off views come from that database.

ECO_SOURCE := $(PART_WORK)/results/sky130hd/corr_part/base
ECO_RESULTS := $(PART_WORK)/results/sky130hd/corr_part/eco
ECO_SPEF_DIR := $(PART_WORK)/objects/sky130hd/corr_part/eco/parasitics
ORFS_ECO = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PART_CONFIG) WORK_HOME=$(PART_WORK) FLOW_VARIANT=eco
ECO_RUN = ECO_SOURCE_ODB=$(ECO_SOURCE)/6_final.odb ECO_SPEF_DIR=$(ECO_SPEF_DIR) \
	ECO_SDC_FILE=$(ROOT)/constraints/corr_part_func.sdc ECO_SHIFT_SDC_FILE=$(ROOT)/constraints/corr_part_shift.sdc ECO_TYPICAL_LIBS= ECO_EDITS=$(ROOT)/flow/scripts/part_eco_edits.tcl ECO_ANTENNA_HOOK= \
	ECO_ROUTE_HOOK=$(ROOT)/flow/scripts/part_global_route.tcl ECO_PADDING_HOOK=$(ROOT)/flow/scripts/cell_padding.tcl \
	$(ORFS_ECO) run RUN_SCRIPT=$(ROOT)/flow/scripts/eco.tcl

.PHONY: part-eco part-eco-parasitics

part-eco: $(ECO_RESULTS)/6_final.gds

part-eco-parasitics: $(ECO_SPEF_DIR)/slow.spef

$(eval $(call stamp_rule,$(PART_WORK)/stamps/eco/repair.sum,$(call stamp_files,$(ROOT)/flow/corr_part/eco.mk \
	$(addprefix $(ROOT)/flow/scripts/,eco.tcl part_eco_edits.tcl part_global_route.tcl cell_padding.tcl) $(ROOT)/constraints/corr_part_func.sdc \
	$(ROOT)/constraints/corr_part_shift.sdc),))

# Extract the source database at each corner
$(ECO_SPEF_DIR)/slow.spef: $(ECO_SOURCE)/6_final.odb $(PART_WORK)/stamps/eco/repair.sum
	@mkdir -p $(ECO_SPEF_DIR)
	ECO_STAGE=extract $(ECO_RUN) RUN_LOG_NAME_STEM=6_0_extract

# Repair, reroute and fill
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_SPEF_DIR)/slow.spef $(PART_WORK)/stamps/eco/repair.sum
	ECO_STAGE=repair $(ECO_RUN) RUN_LOG_NAME_STEM=6_0_eco

# Write the final database, netlist, SPEF and GDS with the flow's own steps
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS_ECO) do-6_report do-gds
