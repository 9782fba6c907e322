# Highest code rate simulation

RATE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

RATE_WORK ?= $(RATE_ROOT)/build/rate5_sim
RATE_RTL ?= $(RATE_ROOT)/rtl/part
RATE_SIM = PDK_ROOT=$(PDK_ROOT) $(RATE_ROOT)/tb/rate_sim.sh

.PHONY: rate-sim rate-sim-case

rate-sim:
	$(RATE_SIM) --work $(RATE_WORK) --rtl $(RATE_RTL)

# Each case must fail in the simulation itself, with every line that its file expects
rate-sim-case:
	@mkdir -p $(RATE_WORK)
	@ls $(RATE_ROOT)/tests/cases/rate_sim/*.args > /dev/null 2>&1 || { echo "rate-sim-case: no case files"; exit 1; }
	@for arguments in $(RATE_ROOT)/tests/cases/rate_sim/*.args; do \
		name=$$(basename $$arguments .args); \
		log=$(RATE_WORK)/case_$$name.log; \
		echo "Case $$name: expect a failure"; \
		rm -f $$log; \
		if $(RATE_SIM) --reuse --case $$arguments --work $(RATE_WORK) > $(RATE_WORK)/case_$$name.out 2>&1; then \
			echo "  not caught"; exit 1; fi; \
		grep -q '^RATE FAIL' $$log 2> /dev/null || { echo "  failed before the simulation"; tail -n 5 $(RATE_WORK)/case_$$name.out; exit 1; }; \
		grep -q '^# expect ' $$arguments || { echo "  $$name expects no line"; exit 1; }; \
		grep '^# expect ' $$arguments | cut -c 10- | while read -r line; do \
			if grep -q -F -- "$$line" $$log; then echo "  seen: $$line"; \
			else echo "  missing: $$line"; exit 1; fi; \
		done || exit 1; \
		grep -E '^ERROR' $$log | head -n 6 | sed 's/^/  /'; \
	done
