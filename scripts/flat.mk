# Flat timing of both levels

FLAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

FLAT_OUT ?= $(FLAT_ROOT)/build/flat
FLAT_JOBS ?= 2
FLAT_THREADS ?= 4
FLAT_RUNS ?= func:ss shift:ss func:ff shift:ff

# Partition netlist and parasitics
# Sign-off exports the netlist with its antenna diodes, which its SPEF names,
# and extracts each corner with the kit's calibre rules. The flow's own files
# are the fallback.
FLAT_PART_VARIANT ?= base
FLAT_PART_RESULTS ?= $(FLAT_ROOT)/build/corr_part/results/sky130hd/corr_part/$(FLAT_PART_VARIANT)
FLAT_PART_SIGNOFF ?= $(FLAT_ROOT)/build/signoff/corr_part
FLAT_PART_NETLIST ?= $(firstword $(wildcard $(FLAT_PART_SIGNOFF)/layout/final.v) $(FLAT_PART_RESULTS)/6_final.v)
FLAT_PART_SPEF_SS ?= $(firstword $(wildcard $(FLAT_PART_SIGNOFF)/parasitics/ss_100C_1v60.spef) $(FLAT_PART_RESULTS)/6_final.spef)
FLAT_PART_SPEF_FF ?= $(firstword $(wildcard $(FLAT_PART_SIGNOFF)/parasitics/ff_n40C_1v95.spef) $(FLAT_PART_RESULTS)/6_final.spef)

# Top netlist and parasitics
FLAT_TOP_RESULTS ?= $(FLAT_ROOT)/build/corr_top/results/sky130hd/corr_top/base
FLAT_TOP_SIGNOFF ?= $(FLAT_ROOT)/build/signoff/corr_top
FLAT_TOP_NETLIST ?= $(firstword $(wildcard $(FLAT_TOP_SIGNOFF)/layout/final.v) $(FLAT_TOP_RESULTS)/6_final.v)
FLAT_TOP_SPEF_SS ?= $(firstword $(wildcard $(FLAT_TOP_SIGNOFF)/parasitics/ss_100C_1v60.spef) $(wildcard $(FLAT_TOP_RESULTS)/6_final.spef))
FLAT_TOP_SPEF_FF ?= $(firstword $(wildcard $(FLAT_TOP_SIGNOFF)/parasitics/ff_n40C_1v95.spef) $(wildcard $(FLAT_TOP_RESULTS)/6_final.spef))

FLAT_SRAM_LIBS ?= $(foreach m,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8,$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(m)_TT_1p8V_25C.lib)
FLAT_BUDGETS ?= $(FLAT_ROOT)/signoff/corr_part.toml

# A folder of the partition's hand-off SDC files, such as build/handoff_sdc,
# replaces FLAT_BUDGETS as the source of the partition budgets
FLAT_PART_SDC_DIR ?=

FLAT_INPUTS = FLAT_PART_NETLIST="$(FLAT_PART_NETLIST)" FLAT_PART_SPEF_SS="$(FLAT_PART_SPEF_SS)" \
	FLAT_PART_SPEF_FF="$(FLAT_PART_SPEF_FF)" FLAT_TOP_NETLIST="$(FLAT_TOP_NETLIST)" \
	FLAT_TOP_SPEF_SS="$(FLAT_TOP_SPEF_SS)" FLAT_TOP_SPEF_FF="$(FLAT_TOP_SPEF_FF)" \
	FLAT_SRAM_LIBS="$(FLAT_SRAM_LIBS)" FLAT_BUDGETS="$(FLAT_BUDGETS)" FLAT_PART_SDC_DIR="$(FLAT_PART_SDC_DIR)"
FLAT_RUN = $(FLAT_INPUTS) $(FLAT_ROOT)/scripts/flat_timing.sh --out $(FLAT_OUT) --jobs $(FLAT_JOBS) --threads $(FLAT_THREADS)

.PHONY: flat-timing flat-timing-case

flat-timing:
	$(FLAT_RUN) --runs "$(FLAT_RUNS)"

# Each case must fail on its own check
flat-timing-case:
	@mkdir -p $(FLAT_OUT)
	@for case in $(FLAT_ROOT)/tests/cases/flat_timing/*.vars; do \
		name=$$(basename $$case .vars); \
		echo "Case $$name: expect a failure"; \
		$(FLAT_RUN) --case $$case > $(FLAT_OUT)/case_$$name.log 2>&1; \
		status=$$?; \
		grep -E '^(Case |FAIL flat timing case|  expected: )' $(FLAT_OUT)/case_$$name.log | sed 's/^/  /'; \
		[ $$status -eq 0 ] || exit 1; \
	done
