# Channel stop simulation

STOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

STOP_WORK ?= $(STOP_ROOT)/build/stop_sim
STOP_SIM = PDK_ROOT=$(PDK_ROOT) $(STOP_ROOT)/tb/stop_sim.sh

.PHONY: stop-sim stop-sim-case

stop-sim:
	$(STOP_SIM) --work $(STOP_WORK)

# Each case must fail in a simulation of either level, with every line that its file expects
stop-sim-case:
	@mkdir -p $(STOP_WORK)
	@ls $(STOP_ROOT)/tests/cases/stop_sim/*.args > /dev/null 2>&1 || { echo "stop-sim-case: no case files"; exit 1; }
	@for arguments in $(STOP_ROOT)/tests/cases/stop_sim/*.args; do \
		name=$$(basename $$arguments .args); \
		logs="$(STOP_WORK)/case_$${name}_top.log $(STOP_WORK)/case_$${name}_part.log"; \
		echo "Case $$name: expect a failure"; \
		rm -f $$logs; \
		if $(STOP_SIM) --reuse --case $$arguments --work $(STOP_WORK) > $(STOP_WORK)/case_$$name.out 2>&1; then \
			echo "  not caught"; exit 1; fi; \
		cat $$logs 2> /dev/null | grep -q '^corr_stop FAIL' || { echo "  failed before the simulation"; tail -n 5 $(STOP_WORK)/case_$$name.out; exit 1; }; \
		grep -q '^# expect ' $$arguments || { echo "  $$name expects no line"; exit 1; }; \
		grep '^# expect ' $$arguments | cut -c 10- | while read -r line; do \
			if cat $$logs 2> /dev/null | grep -q -F -- "$$line"; then echo "  seen: $$line"; \
			else echo "  missing: $$line"; exit 1; fi; \
		done || exit 1; \
		cat $$logs 2> /dev/null | grep -E '^ERROR' | head -n 6 | sed 's/^/  /'; \
	done
