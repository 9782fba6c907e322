# Perlis-CORR build

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT
export TMPDIR := /tmp
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# Partition flow
PART_CONFIG := $(ROOT)/flow/corr_part/config.mk
PART_WORK := $(ROOT)/build/corr_part
PART_VARIANT ?= base
PART_RESULTS := $(PART_WORK)/results/sky130hd/corr_part/$(PART_VARIANT)
PART_LOGS := $(PART_WORK)/logs/sky130hd/corr_part/$(PART_VARIANT)
PART_ARGS ?=
# The flow's goals run one at a time, also under make signoff's -j2, since
# its final report and GDS steps ran side by side there and the GDS step
# found no DEF (partition ECO stage of run r12)
ORFS_PART = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PART_CONFIG) WORK_HOME=$(PART_WORK) FLOW_VARIANT=$(PART_VARIANT) $(PART_ARGS)

.PHONY: part-synth part-floorplan part-global-place part-place part-cts part-route part-final part-abstract part-all
.PHONY: part-timing part-image part-abstract-views ci-flow check-floorplan check-floorplan-cases

all: part-all

part-all: part-abstract

# Stage stamps of the partition
# The ECO variant has no flow stages of its own: its rules are in eco.mk.
include $(ROOT)/scripts/stamps.mk
ifneq ($(PART_VARIANT),eco)
PART_STAMPS := $(PART_WORK)/stamps/$(PART_VARIANT)
PART_HOOKS := $(ROOT)/flow/scripts
PART_SETTINGS := $(ROOT)/flow/corr_part/config.mk
$(eval $(call stamp_rule,$(PART_STAMPS)/synth.sum,$(call stamp_files,$(PART_SETTINGS) \
	$(sort $(wildcard $(ROOT)/rtl/part/*.sv)) $(ROOT)/constraints/corr_part_func.sdc),$(PART_ARGS)))
$(eval $(call stamp_rule,$(PART_STAMPS)/floorplan.sum,$(call stamp_files,$(PART_SETTINGS) \
	$(addprefix $(PART_HOOKS)/,part_floorplan.tcl part_pins.tcl scan_replace.tcl part_pdn.tcl)),$(PART_ARGS)))
$(eval $(call stamp_rule,$(PART_STAMPS)/place.sum,$(call stamp_files,$(PART_SETTINGS) \
	$(addprefix $(PART_HOOKS)/,part_regions.tcl scan_stitch.tcl cell_padding.tcl part_place_repair.tcl)),$(PART_ARGS)))
$(eval $(call stamp_rule,$(PART_STAMPS)/cts.sum,$(call stamp_files,$(PART_SETTINGS) \
	$(addprefix $(PART_HOOKS)/,cell_padding.tcl part_cts_repair.tcl) $(ROOT)/constraints/corr_part_func.sdc),$(PART_ARGS)))
$(eval $(call stamp_rule,$(PART_STAMPS)/route.sum,$(call stamp_files,$(PART_SETTINGS) \
	$(addprefix $(PART_HOOKS)/,part_global_route.tcl cell_padding.tcl antenna_jumpers.tcl)),$(PART_ARGS)))
$(eval $(call stamp_rule,$(PART_STAMPS)/final.sum,$(call stamp_files,$(PART_SETTINGS)),$(PART_ARGS)))

# Each stage starts from the saved database of the stage before it, and
# that stage is built first when its database is missing or older than its
# stamp or the database before it. A stage run by name writes its own stamp
# first, so that its database is not built again on the next call.
part-synth: | $(PART_STAMPS)/synth.sum
	$(ORFS_PART) synth

# The flow's own synthesis rule goes by dates, so its results are removed
$(PART_RESULTS)/1_synth.odb: $(PART_STAMPS)/synth.sum
	rm -f $(PART_RESULTS)/1_*
	$(MAKE) part-synth

part-floorplan: | $(PART_RESULTS)/1_synth.odb $(PART_STAMPS)/floorplan.sum
	$(ORFS_PART) do-floorplan

$(PART_RESULTS)/2_floorplan.odb: $(PART_RESULTS)/1_synth.odb $(PART_STAMPS)/floorplan.sum
	$(MAKE) part-floorplan

part-place: | $(PART_RESULTS)/2_floorplan.odb $(PART_STAMPS)/place.sum
	$(ORFS_PART) do-place

part-global-place: | $(PART_RESULTS)/2_floorplan.odb $(PART_STAMPS)/place.sum
	$(ORFS_PART) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(PART_RESULTS)/3_place.odb: $(PART_RESULTS)/2_floorplan.odb $(PART_STAMPS)/place.sum
	$(MAKE) part-place

part-cts: | $(PART_RESULTS)/3_place.odb $(PART_STAMPS)/cts.sum
	$(ORFS_PART) do-cts

$(PART_RESULTS)/4_cts.odb: $(PART_RESULTS)/3_place.odb $(PART_STAMPS)/cts.sum
	$(MAKE) part-cts

part-route: | $(PART_RESULTS)/4_cts.odb $(PART_STAMPS)/route.sum
	$(ORFS_PART) do-route

$(PART_RESULTS)/5_route.odb: $(PART_RESULTS)/4_cts.odb $(PART_STAMPS)/route.sum
	$(MAKE) part-route

part-final: | $(PART_RESULTS)/5_route.odb $(PART_STAMPS)/final.sum
	$(ORFS_PART) do-finish
	$(ORFS_PART) do-gds

$(PART_RESULTS)/6_final.odb: $(PART_RESULTS)/5_route.odb $(PART_STAMPS)/final.sum
	$(MAKE) part-final
endif

# Write one timing view per session, so that each view has its own corner.
part-abstract: | $(PART_RESULTS)/6_final.odb
	$(ORFS_PART) do-generate_abstract CORNERS=slow
	$(ORFS_PART) do-generate_abstract CORNERS=fast

# Partition abstract for the top, one corner a session
PART_ABSTRACT_DIR ?= $(ROOT)/build/corr_part/abstract
PART_ABSTRACT_STAGE ?= 4_cts
PART_ABSTRACT_EXTRACT ?= 0
part-abstract-views: | $(PART_RESULTS)/$(PART_ABSTRACT_STAGE).odb
	@mkdir -p $(PART_LOGS)
	for corner in slow typical fast; do \
		ABSTRACT_CORNER=$$corner ABSTRACT_ODB=$(PART_RESULTS)/$(PART_ABSTRACT_STAGE).odb ABSTRACT_CLOCK_TREE=1 \
		ABSTRACT_EXTRACT=$(PART_ABSTRACT_EXTRACT) ABSTRACT_SDC=$(ROOT)/constraints/corr_part_func.sdc \
		ABSTRACT_DIR=$(PART_ABSTRACT_DIR) PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
		openroad -no_splash -exit -threads 4 $(ROOT)/flow/scripts/part_abstract.tcl 2>&1 \
			| tee $(PART_LOGS)/part_abstract_$$corner.log || exit 1; \
	done

# Placed timing at the slow corner
part-timing: | $(PART_RESULTS)/3_place.odb
	TIMING_ODB=$(PART_RESULTS)/3_place.odb TIMING_SDC=$(ROOT)/constraints/corr_part_func.sdc \
		PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
		openroad -no_splash -exit -threads 6 $(ROOT)/flow/scripts/part_timing.tcl 2>&1 | tee $(PART_LOGS)/part_timing.log

# Placed layout picture
part-image: | $(PART_RESULTS)/3_place.odb
	IMAGE_ODB=$(PART_RESULTS)/3_place.odb IMAGE_BOXES=$(PART_WORK)/corr_part_placed.boxes \
		openroad -no_splash -exit $(ROOT)/flow/scripts/part_image.tcl > $(PART_LOGS)/part_image.log 2>&1
	IMAGE_BOXES=$(PART_WORK)/corr_part_placed.boxes IMAGE_PNG=$(PART_WORK)/corr_part_placed.png \
		klayout -zz -r $(ROOT)/flow/scripts/part_image.py

# Floorplan and scan rules
CHECK_PLACED ?= 3_place.odb
CHECK_TOP_ODB ?=
CHECK_FLOORPLAN = CHECK_RESULTS=$(PART_RESULTS) CHECK_SETTINGS=$(PART_CONFIG) CHECK_TOP_ODB=$(CHECK_TOP_ODB) \
	openroad -no_splash -exit -threads 6 $(ROOT)/scripts/check_floorplan.tcl

check-floorplan: | $(PART_RESULTS)/3_place.odb
	mkdir -p $(PART_LOGS)
	CHECK_PLACED=$(CHECK_PLACED) $(CHECK_FLOORPLAN) 2>&1 | tee $(PART_LOGS)/check_floorplan.log

# Each case must make the rule script fail
check-floorplan-cases: | $(PART_RESULTS)/3_place.odb
	@for edit in $(ROOT)/tests/cases/*.tcl; do \
		echo "Case $$(basename $$edit): expect a failure"; \
		if CHECK_PLACED=$(CHECK_PLACED) CHECK_EDIT=$$edit $(CHECK_FLOORPLAN) > $(PART_LOGS)/case_$$(basename $$edit .tcl).log 2>&1; then \
			echo "  not caught"; exit 1; fi; \
		grep -q '^FAIL' $(PART_LOGS)/case_$$(basename $$edit .tcl).log || { echo "  failed before the rules"; exit 1; }; \
		grep '^FAIL' $(PART_LOGS)/case_$$(basename $$edit .tcl).log | sed 's/^/  /'; \
	done
	@for settings in $(ROOT)/tests/cases/*.mk; do \
		echo "Case $$(basename $$settings): expect a failure"; \
		if CHECK_PLACED=$(CHECK_PLACED) CHECK_RESULTS=$(PART_RESULTS) CHECK_SETTINGS=$$settings \
			openroad -no_splash -exit -threads 6 $(ROOT)/scripts/check_floorplan.tcl > $(PART_LOGS)/case_$$(basename $$settings .mk).log 2>&1; then \
			echo "  not caught"; exit 1; fi; \
		grep -q '^FAIL' $(PART_LOGS)/case_$$(basename $$settings .mk).log || { echo "  failed before the rules"; exit 1; }; \
		grep '^FAIL' $(PART_LOGS)/case_$$(basename $$settings .mk).log | sed 's/^/  /'; \
	done

# CI flow through global placement
CI_RESULTS := $(PART_WORK)/results/sky130hd/corr_part/ci
CI_LOGS := $(PART_WORK)/logs/sky130hd/corr_part/ci

ci-flow:
	$(MAKE) PART_VARIANT=ci part-synth
	$(MAKE) PART_VARIANT=ci part-floorplan
	$(MAKE) PART_VARIANT=ci part-global-place
	@for mode in func shift; do \
		echo "CI checks, mode $$mode: unconstrained endpoints, unmatched constraints, macro placement, supply connection"; \
		CHECK_ODB=$(CI_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(ROOT)/constraints/corr_part_$$mode.sdc \
		PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
		openroad -no_splash -exit -threads 6 $(ROOT)/flow/scripts/ci_checks.tcl \
			2>&1 | tee $(CI_LOGS)/ci_checks_$$mode.log || exit 1; \
	done

# Scripted ECO of the routed partition
include $(ROOT)/flow/corr_part/eco.mk

# Top level
-include $(ROOT)/flow/corr_top/top.mk

# Flat timing of both levels
-include $(ROOT)/scripts/flat.mk

# Highest code rate with five channels a partition
include $(ROOT)/tb/rate.mk

# Stops at an epoch tick and their phase records
include $(ROOT)/tb/stop.mk

# Hand-off SDC of the partition, with the budget reference written out
include $(ROOT)/scripts/handoff.mk

# Hand-off views of both levels, their manifest and read-back
include $(ROOT)/scripts/views.mk

# Hand-off views of the partition: GDS, LEF, Liberty for each corner, netlist,
# SPEF and SDC, all from the final database
HANDOFF := $(ROOT)/build/handoff
.PHONY: part-handoff signoff

# The partition's final abstract, which the top's ECO stage and checks read,
# and its abstract after the clock tree, on which the top is placed and routed
PART_ECO_RESULTS := $(PART_WORK)/results/sky130hd/corr_part/eco
PART_FINAL_ABSTRACT := $(PART_WORK)/abstract
PART_CTS_ABSTRACT := $(PART_WORK)/abstract_cts
$(eval $(call stamp_rule,$(PART_WORK)/stamps/abstract.sum,$(call stamp_files,$(ROOT)/constraints/corr_part_func.sdc \
	$(addprefix $(ROOT)/flow/scripts/,part_abstract.tcl pin_antenna.tcl kit_extraction.tcl)),))

$(PART_FINAL_ABSTRACT)/corr_part_fast.lib: $(PART_ECO_RESULTS)/6_final.gds $(PART_WORK)/stamps/abstract.sum
	$(MAKE) PART_VARIANT=eco PART_ABSTRACT_DIR=$(PART_FINAL_ABSTRACT) PART_ABSTRACT_STAGE=6_final \
		PART_ABSTRACT_EXTRACT=1 part-abstract-views

# Register arrival of the final partition behind its clock pin, for each pin
# slew, from which the top's ECO stage trims its register trees
$(eval $(call stamp_rule,$(PART_WORK)/stamps/clock_offset.sum,$(call stamp_files,$(ROOT)/flow/scripts/part_clock_offset.tcl),))

$(PART_FINAL_ABSTRACT)/clock_offset_fast.txt: $(PART_ECO_RESULTS)/6_final.gds $(PART_WORK)/stamps/clock_offset.sum
	@mkdir -p $(PART_LOGS) $(PART_FINAL_ABSTRACT)
	for corner in slow fast; do \
		OFFSET_CORNER=$$corner OFFSET_ODB=$(PART_ECO_RESULTS)/6_final.odb \
		OFFSET_FILE=$(PART_FINAL_ABSTRACT)/clock_offset_$$corner.txt PDK_ROOT=$(PDK_ROOT) \
		openroad -no_splash -exit -threads 4 $(ROOT)/flow/scripts/part_clock_offset.tcl \
			> $(PART_LOGS)/part_clock_offset_$$corner.log 2>&1 || { tail -n 20 $(PART_LOGS)/part_clock_offset_$$corner.log; exit 1; }; \
		grep '^part_clock_offset' $(PART_LOGS)/part_clock_offset_$$corner.log; \
	done

# Layers of the nets behind the final partition's pins, from which the top's
# ECO stage finds the pins whose nets climb above the pin's layer inside
$(eval $(call stamp_rule,$(PART_WORK)/stamps/pin_layers.sum,$(call stamp_files,$(ROOT)/flow/scripts/part_pin_layers.tcl),))

$(PART_FINAL_ABSTRACT)/pin_layers.txt: $(PART_ECO_RESULTS)/6_final.gds $(PART_WORK)/stamps/pin_layers.sum
	@mkdir -p $(PART_LOGS) $(PART_FINAL_ABSTRACT)
	PIN_LAYERS_ODB=$(PART_ECO_RESULTS)/6_final.odb PIN_LAYERS_FILE=$@ \
		openroad -no_splash -exit $(ROOT)/flow/scripts/part_pin_layers.tcl > $(PART_LOGS)/part_pin_layers.log 2>&1 \
		|| { tail -n 20 $(PART_LOGS)/part_pin_layers.log; exit 1; }
	grep '^part_pin_layers' $(PART_LOGS)/part_pin_layers.log

$(PART_CTS_ABSTRACT)/corr_part_fast.lib: $(PART_RESULTS)/4_cts.odb $(PART_WORK)/stamps/abstract.sum
	$(MAKE) PART_ABSTRACT_DIR=$(PART_CTS_ABSTRACT) part-abstract-views

part-handoff: $(PART_FINAL_ABSTRACT)/corr_part_fast.lib
	@mkdir -p $(HANDOFF)/corr_part
	cp $(PART_ECO_RESULTS)/6_final.gds $(PART_ECO_RESULTS)/6_final.v $(PART_ECO_RESULTS)/6_final.spef $(HANDOFF)/corr_part/
	cp $(PART_FINAL_ABSTRACT)/corr_part.lef $(PART_FINAL_ABSTRACT)/corr_part_*.lib $(HANDOFF)/corr_part/
	cp $(ROOT)/constraints/corr_part_func.sdc $(ROOT)/constraints/corr_part_shift.sdc $(HANDOFF)/corr_part/
	@echo "part-handoff: views in $(HANDOFF)/corr_part"

# Rebuild both levels from the sources and judge them
# The top is placed and routed on the partition's abstract after its clock
# tree, while the partition routes, because the partition's outline, pins and
# blockages are fixed by then. The top's ECO stage and every check after it
# read the partition's final views, written from its ECO database. A stage is
# built when its database is missing or older than its stamp or the database
# before it, so a run that stops resumes from the last saved stage.
.PHONY: signoff-build signoff-part signoff-top-route signoff-judge

signoff-build:
	$(MAKE) $(PART_RESULTS)/4_cts.odb
	$(MAKE) -j2 signoff-part signoff-top-route
	$(MAKE) $(TOP_ECO_RESULTS)/6_final.gds
	$(MAKE) handoff-top

# The hand-off views of both levels are written before the judging, because
# each sign-off run compares them with the committed views/.
signoff-part:
	$(MAKE) part-handoff
	$(MAKE) handoff-part

# A new abstract after the clock tree starts the top again from synthesis
signoff-top-route: $(PART_CTS_ABSTRACT)/corr_part_fast.lib
	if [ $(PART_CTS_ABSTRACT)/corr_part_fast.lib -nt $(TOP_RESULTS)/1_synth.odb ]; then rm -f $(TOP_RESULTS)/1_synth.odb; fi
	$(MAKE) TOP_PART_DIR=$(PART_CTS_ABSTRACT) $(TOP_RESULTS)/6_final.odb

# The partition's sign-off run comes before the top's, whose lvs and levels
# checks need a run of the partition that passed on the same GDS: side by
# side, in run r12, the top's found the partition's folder emptied and failed
# both. The checks that need neither run go beside them. Flat timing and the
# wiring report read the parasitics of both runs.
.PHONY: signoff-part-run signoff-top-run signoff-floorplan signoff-scan signoff-flat signoff-report
signoff-judge:
	$(MAKE) -j4 signoff-part-run signoff-floorplan reset-sim latency-sim
	$(MAKE) rate-sim stop-sim
	$(MAKE) -j2 signoff-top-run signoff-scan
	$(MAKE) -j2 signoff-flat signoff-report gds-antenna
	@echo "signoff: both levels built, judged and checked"

signoff-part-run:
	signoff run signoff/corr_part.toml --record

signoff-top-run:
	signoff run signoff/corr_top.toml --record

signoff-floorplan:
	$(MAKE) CHECK_PLACED=../eco/6_final.odb CHECK_TOP_ODB=$(TOP_ECO_RESULTS)/6_final.odb check-floorplan

signoff-scan:
	$(MAKE) SCAN_ODB=$(TOP_ECO_RESULTS)/6_final.odb SCAN_PART_ODB=$(PART_ECO_RESULTS)/6_final.odb scan-sim

signoff-flat:
	$(MAKE) FLAT_PART_SIGNOFF=$(ROOT)/build/signoff/corr_part FLAT_TOP_SIGNOFF=$(ROOT)/build/signoff/corr_top \
		FLAT_TOP_RESULTS=$(TOP_ECO_RESULTS) flat-timing

signoff-report:
	$(MAKE) TOP_REPORT_RESULTS=$(TOP_ECO_RESULTS) TOP_REPORT_SIGNOFF=$(ROOT)/build/signoff/corr_top top-report

# Antenna check of each level's GDS
# check_antennas sees a partition or an SRAM only through its LEF, so the
# final GDS of each level, with the metal and gates inside every macro, is
# measured as well. The partition's metal adds to the top's wires on the nets
# that cross its pins.
GDS_ANTENNA_OUT := $(ROOT)/build/gds_antenna
.PHONY: gds-antenna gds-antenna-part gds-antenna-top gds-antenna-case

gds-antenna:
	$(MAKE) gds-antenna-part
	$(MAKE) gds-antenna-top

gds-antenna-part:
	$(ROOT)/scripts/gds_antenna.sh $(PART_ECO_RESULTS)/6_final.gds corr_part $(GDS_ANTENNA_OUT)/corr_part 4

gds-antenna-top:
	$(ROOT)/scripts/gds_antenna.sh $(TOP_ECO_RESULTS)/6_final.gds corr_top $(GDS_ANTENNA_OUT)/corr_top 4

gds-antenna-case:
	$(ROOT)/tests/cases/gds_antenna/run_cases.sh $(ROOT)/build/gds_antenna_cases

signoff:
	$(MAKE) signoff-build
	$(MAKE) signoff-judge

# Continuous integration
# The bench runs alone, because its 40 s limit counts simulation time, which a
# flow beside it would stretch. The top is synthesized on an abstract of the
# CI partition after its clock tree, so that its constraints are judged with
# the partition's arcs.
CI_SIGNOFF := $(ROOT)/build/signoff
CI_ABSTRACT := $(PART_WORK)/ci_abstract
CI_TOP_WORK := $(ROOT)/build/corr_top_ci

.PHONY: ci ci-function ci-early

ci-function:
	@mkdir -p $(CI_SIGNOFF)
	signoff run signoff/corr_top.toml --only lock,design,bench,coverage,mutants --out $(CI_SIGNOFF)/ci_function_top
	signoff run signoff/corr_part.toml --only lock,design,bench,coverage,mutants --out $(CI_SIGNOFF)/ci_function_part

ci-early:
	@mkdir -p $(CI_LOGS)
	signoff run signoff/corr_part.toml --early $(CI_RESULTS)/3_3_place_gp.odb --out $(CI_SIGNOFF)/ci_early_part
	@echo "ci: partition clock tree, for the abstract that the top's early check reads"
	$(MAKE) PART_VARIANT=ci part-place > $(CI_LOGS)/ci_place.log 2>&1 || (tail -n 30 $(CI_LOGS)/ci_place.log; exit 1)
	@echo "ci: floorplan and scan rules on the legalized placement"
	$(MAKE) PART_VARIANT=ci CHECK_PLACED=3_place.odb check-floorplan
	$(MAKE) PART_VARIANT=ci part-cts > $(CI_LOGS)/ci_cts.log 2>&1 || (tail -n 30 $(CI_LOGS)/ci_cts.log; exit 1)
	$(MAKE) PART_VARIANT=ci PART_ABSTRACT_DIR=$(CI_ABSTRACT) part-abstract-views > $(CI_LOGS)/ci_abstract.log 2>&1 \
		|| (tail -n 30 $(CI_LOGS)/ci_abstract.log; exit 1)
	$(MAKE) TOP_WORK=$(CI_TOP_WORK) TOP_PART_DIR=$(CI_ABSTRACT) top-synth > $(CI_LOGS)/ci_top_synth.log 2>&1 \
		|| (tail -n 30 $(CI_LOGS)/ci_top_synth.log; exit 1)
	signoff run signoff/corr_top.toml --early $(CI_TOP_WORK)/results/sky130hd/corr_top/base/1_2_yosys.v \
		-D part_dir=$(CI_ABSTRACT) --out $(CI_SIGNOFF)/ci_early_top

ci:
	@mkdir -p $(CI_SIGNOFF)
	@echo "ci: bench, coverage and mutants"
	$(MAKE) ci-function
	@echo "ci: partition flow through global placement"
	$(MAKE) ci-flow
	$(MAKE) ci-early
	@echo "ci: floorplan and scan rule cases on the legalized placement"
	$(MAKE) PART_VARIANT=ci check-floorplan-cases
	@echo "ci: four-state reset simulation and its failing case"
	$(MAKE) reset-sim
	$(MAKE) reset-sim-case
	@echo "ci: latency simulation and its failing case"
	$(MAKE) latency-sim
	$(MAKE) latency-sim-case
	@echo "ci: highest code rate with five channels and its failing cases"
	$(MAKE) rate-sim
	$(MAKE) rate-sim-case
	@echo "ci: stops at an epoch tick and their failing cases"
	$(MAKE) stop-sim
	$(MAKE) stop-sim-case
	@echo "ci: scan shift simulation of the CI partition"
	$(MAKE) SCAN_ODB=$(CI_RESULTS)/4_cts.odb DFT_WORK=$(ROOT)/build/dft_ci scan-sim
	@echo "ci: GDS antenna check cases"
	$(MAKE) gds-antenna-case
	@echo "ci: scan shift simulation cases"
	$(MAKE) SCAN_ODB=$(CI_RESULTS)/4_cts.odb DFT_WORK=$(ROOT)/build/dft_ci scan-sim-case
	@echo "ci: PASS"

# Scan shift and reset simulations
# Give SCAN_PART_ODB as well to run the top's database with its 20 chains.
DFT_WORK ?= $(ROOT)/build/dft
SCAN_ODB ?= $(PART_RESULTS)/3_place.odb
SCAN_PART_ODB ?=
SCAN_SIMULATOR ?= icarus
SCAN_SIM = PDK_ROOT=$(PDK_ROOT) $(ROOT)/scripts/scan_shift_sim.sh --simulator $(SCAN_SIMULATOR)
RESET_SIM = PDK_ROOT=$(PDK_ROOT) $(ROOT)/scripts/reset_sim.sh

.PHONY: scan-sim scan-sim-case reset-sim reset-sim-case latency-sim latency-sim-case

scan-sim:
	$(SCAN_SIM) --odb $(SCAN_ODB) $(if $(SCAN_PART_ODB),--part-odb $(SCAN_PART_ODB) --work $(DFT_WORK)/scan_sim_top,--work $(DFT_WORK)/scan_sim)

# Each case must fail in the simulation itself, not before it
scan-sim-case:
	@mkdir -p $(DFT_WORK)
	@for edit in $(ROOT)/tests/cases/scan_sim/*.tcl; do \
		name=$$(basename $$edit .tcl); \
		echo "Case $$name: expect a failure"; \
		if $(SCAN_SIM) --odb $(SCAN_ODB) --edit $$edit --work $(DFT_WORK)/scan_case_$$name > $(DFT_WORK)/scan_case_$$name.log 2>&1; then \
			echo "  not caught"; exit 1; fi; \
		grep -E 'Case:|^Scan shift: (chain|[0-9]+ flops)|^FAIL' $(DFT_WORK)/scan_case_$$name.log | sed 's/^ */  /'; \
		grep -q '^FAIL scan shift' $(DFT_WORK)/scan_case_$$name.log || { echo "  failed before the simulation"; exit 1; }; \
	done

reset-sim:
	$(RESET_SIM) --work $(DFT_WORK)/reset_sim

reset-sim-case:
	@mkdir -p $(DFT_WORK)
	@for arguments in $(ROOT)/tests/cases/reset_sim/*.args; do \
		name=$$(basename $$arguments .args); \
		echo "Case $$name: expect a failure"; \
		if $(RESET_SIM) --case $$arguments --work $(DFT_WORK)/reset_case_$$name > $(DFT_WORK)/reset_case_$$name.log 2>&1; then \
			echo "  not caught"; exit 1; fi; \
		grep -E '^  Reset sim: .* is [xz] ' $(DFT_WORK)/reset_case_$$name.log | head -n 6 | sed 's/^ */  /'; \
		grep -E 'FAIL' $(DFT_WORK)/reset_case_$$name.log | sed 's/^ */  /'; \
		grep -q 'FAIL reset sim' $(DFT_WORK)/reset_case_$$name.log || { echo "  failed before the simulation"; exit 1; }; \
	done

# Table read and feedthrough latencies of every partition, on the RTL
latency-sim:
	PDK_ROOT=$(PDK_ROOT) tb/latency_sim.sh --work $(DFT_WORK)/latency_sim

# A limit of 3 cycles must fail, on the bench that latency-sim built
latency-sim-case:
	@mkdir -p $(DFT_WORK)
	@echo "Case latency limit 3: expect a failure"
	@if PDK_ROOT=$(PDK_ROOT) tb/latency_sim.sh --limit 3 --reuse --work $(DFT_WORK)/latency_sim > $(DFT_WORK)/latency_case.log 2>&1; then \
		echo "  not caught"; exit 1; fi
	@grep -m 3 'FAIL' $(DFT_WORK)/latency_case.log | sed 's/^ */  /'
	@grep -q 'limit 3' $(DFT_WORK)/latency_case.log || { echo "  failed before the simulation"; exit 1; }
