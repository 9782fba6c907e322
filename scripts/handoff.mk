# Hand-off SDC of the partition

HANDOFF_SDC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

HANDOFF_SDC_DIR ?= $(HANDOFF_SDC_ROOT)/build/handoff_sdc
HANDOFF_SDC_CHECK_DIR ?= $(HANDOFF_SDC_DIR)/check
HANDOFF_SDC_CORNERS ?= ss tt ff
HANDOFF_SDC_CHECK_CORNERS ?= ss tt ff
HANDOFF_SDC_MODES ?= func shift
HANDOFF_SDC_THREADS ?= 4
HANDOFF_SDC_TOLERANCE ?= 0.001

# Final partition database and its parasitics
# Each corner is extracted from the database with the kit's rules for that
# corner. A SPEF variable may name another file, such as sign-off's own
# extraction, or "placement" for the flow's estimate on an unrouted database.
HANDOFF_SDC_ODB ?= $(HANDOFF_SDC_ROOT)/build/corr_part/results/sky130hd/corr_part/eco/6_final.odb
HANDOFF_SDC_SPEF_SS ?= $(HANDOFF_SDC_DIR)/parasitics/ss_100C_1v60.spef
HANDOFF_SDC_SPEF_TT ?= $(HANDOFF_SDC_DIR)/parasitics/tt_025C_1v80.spef
HANDOFF_SDC_SPEF_FF ?= $(HANDOFF_SDC_DIR)/parasitics/ff_n40C_1v95.spef

HANDOFF_SDC_OPENROAD = TMPDIR=/tmp openroad -no_splash -threads $(HANDOFF_SDC_THREADS) -exit
HANDOFF_SDC_SPEFS = $(filter-out placement,$(HANDOFF_SDC_SPEF_SS) $(HANDOFF_SDC_SPEF_TT) $(HANDOFF_SDC_SPEF_FF))
HANDOFF_SDC_CHECK = HANDOFF_SDC_DIR="$(HANDOFF_SDC_DIR)" HANDOFF_SDC_CHECK_DIR="$(HANDOFF_SDC_CHECK_DIR)" \
	HANDOFF_SDC_ODB="$(HANDOFF_SDC_ODB)" HANDOFF_SDC_SPEF_SS="$(HANDOFF_SDC_SPEF_SS)" \
	HANDOFF_SDC_SPEF_TT="$(HANDOFF_SDC_SPEF_TT)" HANDOFF_SDC_SPEF_FF="$(HANDOFF_SDC_SPEF_FF)" \
	HANDOFF_SDC_CHECK_CORNERS="$(HANDOFF_SDC_CHECK_CORNERS)" HANDOFF_SDC_MODES="$(HANDOFF_SDC_MODES)" \
	HANDOFF_SDC_THREADS=$(HANDOFF_SDC_THREADS) HANDOFF_SDC_TOLERANCE=$(HANDOFF_SDC_TOLERANCE) \
	tclsh $(HANDOFF_SDC_ROOT)/scripts/handoff_sdc_check.tcl

.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-case

# Extract one corner of the final database
$(HANDOFF_SDC_DIR)/parasitics/%.spef: $(HANDOFF_SDC_ODB)
	HANDOFF_SDC_EXTRACT=$@ HANDOFF_SDC_CORNER=$(firstword $(subst _, ,$*)) HANDOFF_SDC_ODB=$(HANDOFF_SDC_ODB) \
		$(HANDOFF_SDC_OPENROAD) $(HANDOFF_SDC_ROOT)/scripts/handoff_sdc.tcl

# Write the func and shift files of every corner, one session each
handoff-sdc: $(HANDOFF_SDC_SPEFS)
	@for corner in $(HANDOFF_SDC_CORNERS); do \
		case $$corner in ss) spef="$(HANDOFF_SDC_SPEF_SS)" ;; tt) spef="$(HANDOFF_SDC_SPEF_TT)" ;; *) spef="$(HANDOFF_SDC_SPEF_FF)" ;; esac; \
		for mode in $(HANDOFF_SDC_MODES); do \
			echo "handoff-sdc: $$mode mode at $$corner"; \
			HANDOFF_SDC_CORNER=$$corner HANDOFF_SDC_MODE=$$mode HANDOFF_SDC_ODB="$(HANDOFF_SDC_ODB)" HANDOFF_SDC_SPEF="$$spef" \
				HANDOFF_SDC_OUT=$(HANDOFF_SDC_DIR)/corr_part_$${mode}_$$corner.sdc \
				$(HANDOFF_SDC_OPENROAD) $(HANDOFF_SDC_ROOT)/scripts/handoff_sdc.tcl \
				> $(HANDOFF_SDC_DIR)/corr_part_$${mode}_$$corner.log 2>&1; \
			status=$$?; \
			grep -E '^(handoff_sdc +[0-9]+ s:|HANDOFF SDC)' $(HANDOFF_SDC_DIR)/corr_part_$${mode}_$$corner.log; \
			[ $$status -eq 0 ] || exit 1; \
		done; \
	done

# Time the partition with both SDC files and compare every port
handoff-sdc-check:
	$(HANDOFF_SDC_CHECK)

# Each case must be caught, and for its own reason
handoff-sdc-case:
	@mkdir -p $(HANDOFF_SDC_CHECK_DIR)
	@for case in $(HANDOFF_SDC_ROOT)/tests/cases/handoff_sdc/*.tcl; do \
		name=$$(basename $$case .tcl); \
		echo "Case $$name: expect a failure"; \
		HANDOFF_SDC_CASE=$$case $(HANDOFF_SDC_CHECK) > $(HANDOFF_SDC_CHECK_DIR)/case_$$name.log 2>&1; \
		status=$$?; \
		grep -E '^(Case|HANDOFF SDC)' $(HANDOFF_SDC_CHECK_DIR)/case_$$name.log | sed 's/^/  /'; \
		[ $$status -eq 0 ] || exit 1; \
	done
