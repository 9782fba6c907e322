# Partition ECO
# No antenna repair at the ECO's global route (ECO_ANTENNA_HOOK empty): the
# partition's ECO ended with 0 violations after one diode round after detailed
# routing in run r12, and its hand-off views come from that database.

ECO_SOURCE := $(PART_WORK)/results/sky130hd/corr_part/base
ECO_RESULTS := $(PART_WORK)/results/sky130hd/corr_part/eco
ECO_SPEF_DIR := $(PART_WORK)/objects/sky130hd/corr_part/eco/parasitics
ORFS_ECO = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PART_CONFIG) WORK_HOME=$(PART_WORK) FLOW_VARIANT=eco
ECO_RUN = ECO_SDC_FILE=$(ROOT)/constraints/corr_part_func.sdc ECO_SHIFT_SDC_FILE=$(ROOT)/constraints/corr_part_shift.sdc ECO_TYPICAL_LIBS= ECO_ANTENNA_HOOK= \
	ECO_ROUTE_HOOK=$(ROOT)/flow/scripts/part_global_route.tcl ECO_PADDING_HOOK=$(ROOT)/flow/scripts/cell_padding.tcl \
	$(ORFS_ECO) run RUN_SCRIPT=$(ROOT)/flow/scripts/eco.tcl

# The first pass makes the edits and times the nets that it changes by an
# estimate. The second repairs again from the extraction of the first pass,
# so that every net that the edits changed is judged on its routed wires: the
# estimate of run r17 left 7 pins over the slew limit and 4 drivers over
# their capacitance limit on the rerouted feedthrough nets.
ECO_FIRST = ECO_SPEF_DIR=$(ECO_SPEF_DIR)/first ECO_SOURCE_ODB=$(ECO_SOURCE)/6_final.odb ECO_EDITS=$(ROOT)/flow/scripts/part_eco_edits.tcl
ECO_SECOND = ECO_SPEF_DIR=$(ECO_SPEF_DIR)/second ECO_SOURCE_ODB=$(ECO_RESULTS)/6_0_eco_first.odb ECO_EDITS=

.PHONY: part-eco part-eco-parasitics

part-eco: $(ECO_RESULTS)/6_final.gds

part-eco-parasitics: $(ECO_SPEF_DIR)/first/slow.spef

$(eval $(call stamp_rule,$(PART_WORK)/stamps/eco/repair.sum,$(call stamp_files,$(ROOT)/flow/corr_part/eco.mk \
	$(addprefix $(ROOT)/flow/scripts/,eco.tcl part_eco_edits.tcl part_global_route.tcl cell_padding.tcl) $(ROOT)/constraints/corr_part_func.sdc \
	$(ROOT)/constraints/corr_part_shift.sdc),))

# Extract the source database at each corner
$(ECO_SPEF_DIR)/first/slow.spef: $(ECO_SOURCE)/6_final.odb $(PART_WORK)/stamps/eco/repair.sum
	@mkdir -p $(ECO_SPEF_DIR)/first
	ECO_STAGE=extract $(ECO_FIRST) $(ECO_RUN) RUN_LOG_NAME_STEM=6_0_extract_first

# Edit, repair, reroute and fill
$(ECO_RESULTS)/6_0_eco_first.odb: $(ECO_SPEF_DIR)/first/slow.spef $(PART_WORK)/stamps/eco/repair.sum
	ECO_STAGE=repair $(ECO_FIRST) $(ECO_RUN) RUN_LOG_NAME_STEM=6_0_eco_first
	mv $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_0_eco_first.odb
	mv $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_0_eco_first.sdc

# Repair again from the extraction of the first pass
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_0_eco_first.odb
	@mkdir -p $(ECO_SPEF_DIR)/second
	ECO_STAGE=extract $(ECO_SECOND) $(ECO_RUN) RUN_LOG_NAME_STEM=6_0_extract_second
	ECO_STAGE=repair $(ECO_SECOND) $(ECO_RUN) RUN_LOG_NAME_STEM=6_0_eco_second

# Write the final database, netlist, SPEF and GDS with the flow's own steps
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS_ECO) do-6_report do-gds
