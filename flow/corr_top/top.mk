# corr_top flow targets

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(TOP_FLOW_DIR)/common.mk

TOP_CONFIG  = $(TOP_FLOW_DIR)/config.mk
TOP_WORK   ?= $(TOP_PROJECT_DIR)/build/corr_top
# Seven threads, beside the eight of the partition route that runs at the same
# time in make signoff
TOP_THREADS ?= 7
TOP_RESULTS = $(TOP_WORK)/results/sky130hd/corr_top/base

# Pass the inputs that a caller may override on to the flow
TOP_INPUTS = TOP_VERILOG_FILES TOP_SDC_FILE TOP_PART_LEF TOP_PART_SLOW_LIB TOP_PART_FAST_LIB TOP_PART_GDS
TOP_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_THREADS) \
	$(foreach v,$(TOP_INPUTS),$(v)="$(strip $($(v)))")

.PHONY: top-outline top-synth top-floorplan top-place top-cts top-route top-finish \
	top-global-route top-timing top-image top-clean-floorplan top-clean

# Stage stamps of the top
TOP_STAMPS = $(TOP_WORK)/stamps
TOP_HOOKS = $(TOP_PROJECT_DIR)/flow/scripts
TOP_SETTINGS = $(TOP_FLOW_DIR)/config.mk $(TOP_FLOW_DIR)/common.mk
$(eval $(call stamp_rule,$(TOP_STAMPS)/synth.sum,$(call stamp_files,$(TOP_SETTINGS) $(TOP_VERILOG_FILES) \
	$(TOP_SDC_FILE)),threads $(TOP_THREADS)))
$(eval $(call stamp_rule,$(TOP_STAMPS)/outline.sum,$(call stamp_files,$(TOP_FLOW_DIR)/common.mk \
	$(TOP_PROJECT_DIR)/scripts/top_outline.py),))
$(eval $(call stamp_rule,$(TOP_STAMPS)/floorplan.sum,$(call stamp_files,$(TOP_SETTINGS) $(addprefix $(TOP_HOOKS)/, \
	top_macros.tcl top_pins.tcl top_tapcell.tcl top_sram_drivers.tcl top_pdn.tcl top_pdn_pins.tcl scan_replace.tcl)),threads $(TOP_THREADS)))
$(eval $(call stamp_rule,$(TOP_STAMPS)/place.sum,$(call stamp_files,$(TOP_SETTINGS) $(addprefix $(TOP_HOOKS)/, \
	top_place.tcl top_padding.tcl scan_stitch.tcl top_resize.tcl top_read_registers.tcl top_place_repair.tcl \
	top_buffers.tcl)),threads $(TOP_THREADS)))
$(eval $(call stamp_rule,$(TOP_STAMPS)/cts.sum,$(call stamp_files,$(TOP_SETTINGS) $(TOP_SDC_FILE) $(addprefix $(TOP_HOOKS)/, \
	top_cts_pre.tcl top_padding.tcl top_cts_repair.tcl top_buffers.tcl top_clock_diodes.tcl top_clock_report.tcl)),threads $(TOP_THREADS)))
$(eval $(call stamp_rule,$(TOP_STAMPS)/route.sum,$(call stamp_files,$(TOP_SETTINGS) $(addprefix $(TOP_HOOKS)/, \
	top_global_route.tcl top_padding.tcl antenna_jumpers.tcl)),threads $(TOP_THREADS)))
$(eval $(call stamp_rule,$(TOP_STAMPS)/finish.sum,$(call stamp_files,$(TOP_SETTINGS)),threads $(TOP_THREADS)))

# Derive the die from the partition and SRAM sizes
# The file is replaced only when its content changes, because the final
# abstract, which the ECO stage reads, is newer than the floorplan but has the
# same outline.
top-outline: $(TOP_WORK)/outline.mk

$(TOP_WORK)/outline.mk: $(TOP_PART_LEF) $(TOP_STAMPS)/outline.sum
	@mkdir -p $(TOP_WORK)
	python3 $(TOP_PROJECT_DIR)/scripts/top_outline.py --part-lef $(TOP_PART_LEF) \
		$(foreach m,$(TOP_SRAM_ROW),--sram-lef $(TOP_SRAM_DIR)/lef/$(m).lef) \
		--margin $(TOP_CORE_MARGIN) --south $(TOP_SOUTH_CHANNEL) --north $(TOP_NORTH_CHANNEL) \
		--sram-end $(TOP_SRAM_END) --sram-gap $(TOP_SRAM_GAP) --part-gap $(TOP_PART_GAP) \
		--port-strip $(TOP_PORT_STRIP) \
		--output $(TOP_WORK)/outline.mk.new
	if cmp -s $(TOP_WORK)/outline.mk.new $@; then rm $(TOP_WORK)/outline.mk.new; else mv $(TOP_WORK)/outline.mk.new $@; fi

# Each stage starts from the saved database of the stage before it, and
# that stage is built first when its database is missing or older than its
# stamp or the database before it. The partition abstract is no prerequisite
# of synthesis, since the ECO stage reads a newer one: make signoff starts
# the top again when its abstract after the clock tree changes.
top-synth: | $(TOP_STAMPS)/synth.sum $(TOP_SRAM_LEFS)
	$(TOP_ORFS) synth

# The flow's own synthesis rule goes by dates, so its results are removed
$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth.sum
	rm -f $(TOP_RESULTS)/1_*
	$(MAKE) top-synth

# Copy the SRAM LEFs with a gate area on each input
# The kit's LEFs state no antenna areas, so check_antennas would see the top's
# wires into an SRAM end on no gate, while the GDS has gates behind them.
# The area, 0.06 um2, lies below any input gate of the cell library, so the
# ratios that it gives err on the high side. A copy is replaced only when its
# content changes, so that a new checkout of the script starts no stage again.
$(TOP_SRAM_LEF_DIR)/%.lef: $(TOP_SRAM_DIR)/lef/%.lef $(TOP_PROJECT_DIR)/scripts/lef_gate_areas.tcl
	tclsh $(TOP_PROJECT_DIR)/scripts/lef_gate_areas.tcl $< $@.new 0.06
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

top-floorplan: | $(TOP_RESULTS)/1_synth.odb $(TOP_WORK)/outline.mk $(TOP_STAMPS)/floorplan.sum $(TOP_SRAM_LEFS)
	$(TOP_ORFS) do-floorplan

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_WORK)/outline.mk $(TOP_STAMPS)/floorplan.sum $(TOP_SRAM_LEFS)
	$(MAKE) top-floorplan

top-place: | $(TOP_RESULTS)/2_floorplan.odb $(TOP_STAMPS)/place.sum
	$(TOP_ORFS) do-place

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_STAMPS)/place.sum
	$(MAKE) top-place

top-cts: | $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/cts.sum
	$(TOP_ORFS) do-cts

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/cts.sum
	$(MAKE) top-cts

top-route: | $(TOP_RESULTS)/4_cts.odb $(TOP_STAMPS)/route.sum
	$(TOP_ORFS) do-route

# Global route alone, to judge a change before detailed routing
top-global-route: | $(TOP_RESULTS)/4_cts.odb
	$(TOP_ORFS) do-5_1_grt

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_STAMPS)/route.sum
	$(MAKE) top-route

# The partition's layout may still be routing when the top finishes. The
# partition cells of this GDS are then left empty, and the ECO stage writes
# the GDS that is judged, with the partition's final layout.
top-finish: | $(TOP_RESULTS)/5_route.odb $(TOP_STAMPS)/finish.sum
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds $(if $(TOP_PART_GDS),,GDS_ALLOW_EMPTY=corr_part)

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb $(TOP_STAMPS)/finish.sum
	$(MAKE) top-finish

# Scripted ECO on the routed database
include $(TOP_FLOW_DIR)/eco.mk

# Report timing of a stage database, one corner a session, so that the SDC
# picks that corner's SRAM derate: make top-timing TOP_STAGE=4_cts
TOP_STAGE ?= 3_place
top-timing:
	$(foreach c,slow fast,CORR_CORNER=$(c) $(TOP_ORFS) CORNERS=$(c) TOP_STAGE=$(TOP_STAGE) \
		TOP_REPORT_DIR=$(TOP_WORK)/timing RUN_LOG_NAME_STEM=top_timing_$(c) \
		RUN_SCRIPT=$(TOP_PROJECT_DIR)/flow/scripts/top_timing.tcl run &&) true

# Picture of a stage database: make top-image TOP_STAGE=4_cts
top-image:
	@mkdir -p $(TOP_WORK)/image
	openroad -no_splash -python -exit $(TOP_PROJECT_DIR)/scripts/top_image_boxes.py \
		--odb $(TOP_RESULTS)/$(TOP_STAGE).odb --boxes $(TOP_WORK)/image/$(TOP_STAGE).boxes
	klayout -zz -r $(TOP_PROJECT_DIR)/scripts/top_image.py -rd boxes=$(TOP_WORK)/image/$(TOP_STAGE).boxes \
		-rd png=$(TOP_WORK)/$(TOP_STAGE).png

top-clean-floorplan:
	$(TOP_ORFS) clean_floorplan clean_place clean_cts clean_route clean_finish

top-clean:
	rm -rf $(TOP_WORK)

# Wiring and SRAM pin reports of a routed database, with the parasitics of
# a sign-off run: make top-report TOP_REPORT_RESULTS=... TOP_REPORT_SIGNOFF=...
TOP_REPORT_RESULTS ?= $(TOP_WORK)/results/sky130hd/corr_top/eco
TOP_REPORT_SIGNOFF ?= $(TOP_PROJECT_DIR)/build/signoff/corr_top
TOP_REPORT_DIR ?= $(TOP_WORK)/report
TOP_REPORT_SC = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__
TOP_REPORT_SRAM_LIBS = $(foreach m,$(TOP_SRAMS),$(TOP_SRAM_DIR)/lib/$(m)_TT_1p8V_25C.lib)
.PHONY: top-report top-report-case

# $(call top_sram_pins,CORNER,ABSTRACT_CORNER,SRAM_LIBS,REPORT)
top_sram_pins = REPORT_CORNER=$(1) REPORT_ODB=$(TOP_REPORT_RESULTS)/6_final.odb REPORT_SDC=$(TOP_SDC_FILE) \
	REPORT_SPEF=$(TOP_REPORT_SIGNOFF)/parasitics/$(1).spef \
	REPORT_LIBS="$(TOP_REPORT_SC)$(1).lib $(3) $(TOP_PART_DIR)/corr_part_$(2).lib" \
	openroad -no_splash -exit -threads $(TOP_THREADS) $(TOP_PROJECT_DIR)/flow/scripts/top_sram_pin_report.tcl > $(4) 2>&1

top-report:
	@mkdir -p $(TOP_REPORT_DIR)
	openroad -no_splash -python -exit $(TOP_PROJECT_DIR)/scripts/wiring_report.py \
		--odb $(TOP_REPORT_RESULTS)/6_final.odb > $(TOP_REPORT_DIR)/wiring.rpt 2>&1 \
		|| { tail -n 5 $(TOP_REPORT_DIR)/wiring.rpt; exit 1; }
	grep -A8 -E '^(Clock wiring|Longest|Antenna)' $(TOP_REPORT_DIR)/wiring.rpt | head -n 60
	@status=0; \
	for corner in ss_100C_1v60:slow tt_025C_1v80:typical ff_n40C_1v95:fast; do \
		echo "top-report: SRAM address and mask pins at $${corner%%:*}"; \
		$(call top_sram_pins,$${corner%%:*},$${corner##*:},$(TOP_REPORT_SRAM_LIBS),$(TOP_REPORT_DIR)/sram_pins_$${corner%%:*}.rpt) \
			|| { status=1; tail -n 3 $(TOP_REPORT_DIR)/sram_pins_$${corner%%:*}.rpt; }; \
		grep '^top_sram_pins' $(TOP_REPORT_DIR)/sram_pins_$${corner%%:*}.rpt; \
	done; \
	exit $$status

# A view whose pin limit is tightened to 0.02 ns must fail the pin report.
# The copy is made at run time in the report folder and never committed.
top-report-case:
	@mkdir -p $(TOP_REPORT_DIR)/case
	@for lib in $(TOP_REPORT_SRAM_LIBS); do \
		sed 's/max_transition *: *0\.04;/max_transition : 0.02;/' $$lib > $(TOP_REPORT_DIR)/case/$$(basename $$lib); \
	done
	@echo "Case SRAM pin limit 0.02 ns: expect a failure"
	@if $(call top_sram_pins,ss_100C_1v60,slow,$(addprefix $(TOP_REPORT_DIR)/case/,$(notdir $(TOP_REPORT_SRAM_LIBS))),$(TOP_REPORT_DIR)/case/sram_pins_ss.rpt); then \
		echo "  not caught"; exit 1; fi
	@grep '^FAIL top_sram_pins' $(TOP_REPORT_DIR)/case/sram_pins_ss.rpt | sed 's/^/  /'
	@grep -q '^FAIL top_sram_pins' $(TOP_REPORT_DIR)/case/sram_pins_ss.rpt || { echo "  failed before the report"; exit 1; }
