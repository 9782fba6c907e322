# Hand-off views of both levels

VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

VIEWS_OUT ?= $(VIEWS_ROOT)/build/handoff
VIEWS_LOGS ?= $(VIEWS_OUT)/logs
VIEWS_SDC_DIR ?= $(VIEWS_ROOT)/build/handoff_sdc
VIEWS_SPEF_DIR ?= $(VIEWS_OUT)/parasitics
VIEWS_REPO ?= $(VIEWS_ROOT)/views
VIEWS_THREADS ?= 4
VIEWS_LEVELS ?= corr_part corr_top
VIEWS_SESSION = openroad -no_splash -exit -threads $(VIEWS_THREADS) $(VIEWS_ROOT)/flow/scripts/block_views.tcl

# Partition sources
VIEWS_PART_RESULTS ?= $(VIEWS_ROOT)/build/corr_part/results/sky130hd/corr_part/eco
VIEWS_PART_SIGNOFF ?= $(VIEWS_ROOT)/build/signoff/corr_part
VIEWS_PART_OUT = $(VIEWS_OUT)/corr_part

# Top sources
VIEWS_TOP_RESULTS ?= $(VIEWS_ROOT)/build/corr_top/results/sky130hd/corr_top/eco
VIEWS_TOP_SIGNOFF ?= $(VIEWS_ROOT)/build/signoff/corr_top
VIEWS_TOP_OUT = $(VIEWS_OUT)/corr_top

# SRAM views of the kit, typical only
VIEWS_SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
VIEWS_SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
VIEWS_SRAM_LIBS = $(foreach m,$(VIEWS_SRAMS),$(VIEWS_SRAM_DIR)/lib/$(m)_TT_1p8V_25C.lib)
VIEWS_SRAM_LEFS = $(foreach m,$(VIEWS_SRAMS),$(VIEWS_SRAM_DIR)/lef/$(m).lef)

# Choose the parasitics of a level: $(call views_parasitics,DESIGN,SIGNOFF,ODB,OUT)
# The sign-off run's SPEF of each corner is taken when all three are newer
# than the database. Otherwise each corner session extracts the database the
# same way. Either file names the database's objects, with '|' as divider,
# and is kept in VIEWS_SPEF_DIR for the sessions. The choice is written to
# OUT.sources.
define views_parasitics
source=signoff; \
for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	file=$(2)/parasitics/$$corner.spef; \
	if [ ! -s $$file ] || [ ! $$file -nt $(3) ]; then source=extract; fi; \
done; \
echo "commit $$(git -C $(VIEWS_ROOT) describe --always --dirty --abbrev=7)" > $(4).sources; \
echo "$(1).gds $(3:.odb=.gds)" >> $(4).sources; \
echo "$(1).v $(3)" >> $(4).sources; \
rm -f $(VIEWS_SPEF_DIR)/$(1)_*.spef; \
mkdir -p $(VIEWS_SPEF_DIR); \
if [ $$source = signoff ]; then \
	echo "handoff $(1): SPEF of the sign-off run in $(2)"; \
	for corner in ss:ss_100C_1v60 tt:tt_025C_1v80 ff:ff_n40C_1v95; do \
		cp $(2)/parasitics/$${corner#*:}.spef $(VIEWS_SPEF_DIR)/$(1)_$${corner%%:*}.spef; \
		echo "$(1)_$${corner%%:*}.spef $(2)/parasitics/$${corner#*:}.spef" >> $(4).sources; \
	done; \
else \
	echo "handoff $(1): no sign-off SPEF newer than the database in $(2), extracting each corner"; \
	for corner in ss:max tt:nom ff:min; do \
		echo "$(1)_$${corner%%:*}.spef $(3), OpenRCX $${corner#*:} calibre rules" >> $(4).sources; \
	done; \
fi
endef

# Write the hand-off SPEF for the netlist: $(call views_spef,DESIGN,OUT)
# In the netlist a flat name that holds '/' is one escaped identifier, which
# a reader finds only as '\/' with '/' as divider.
define views_spef
for corner in ss tt ff; do \
	sed -e '1,/^$$/{s/^\*DIVIDER .*/*DIVIDER \//;b}' -e 's|/|\\/|g' \
		$(VIEWS_SPEF_DIR)/$(1)_$$corner.spef > $(2)/$(1)_$$corner.spef; \
done
endef

# Check that the files of a level are there: $(call views_inputs,LABEL,FILES)
define views_inputs
for file in $(2); do \
	if [ ! -s $$file ]; then echo "FAIL handoff: missing $(1) $$file"; exit 1; fi; \
done
endef

.PHONY: handoff handoff-part handoff-top views-commit handoff-manifest

handoff:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff-part
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff-top
	@echo "handoff: views of both levels in $(VIEWS_OUT)"

# Partition views
# The hand-off SDC is written from the same database and parasitics.
handoff-part:
	@$(call views_inputs,partition database,$(VIEWS_PART_RESULTS)/6_final.odb $(VIEWS_PART_RESULTS)/6_final.gds)
	rm -rf $(VIEWS_PART_OUT)
	@mkdir -p $(VIEWS_PART_OUT) $(VIEWS_LOGS)
	@$(call views_parasitics,corr_part,$(VIEWS_PART_SIGNOFF),$(VIEWS_PART_RESULTS)/6_final.odb,$(VIEWS_PART_OUT))
	cp $(VIEWS_PART_RESULTS)/6_final.gds $(VIEWS_PART_OUT)/corr_part.gds
	@for corner in ss tt ff; do \
		write=liberty; \
		[ $$corner = ss ] && write="lef liberty netlist"; \
		extract=0; [ -s $(VIEWS_SPEF_DIR)/corr_part_$$corner.spef ] || extract=1; \
		echo "handoff corr_part $$corner: $$write"; \
		VIEWS_DESIGN=corr_part VIEWS_CORNER=$$corner VIEWS_MODE=func VIEWS_WRITE="$$write" VIEWS_EXTRACT=$$extract \
		VIEWS_ODB=$(VIEWS_PART_RESULTS)/6_final.odb VIEWS_SDC=$(VIEWS_ROOT)/constraints/corr_part_func.sdc \
		VIEWS_SPEF=$(VIEWS_SPEF_DIR)/corr_part_$$corner.spef VIEWS_LIBS= VIEWS_LEFS= VIEWS_DIR=$(VIEWS_PART_OUT) \
		$(VIEWS_SESSION) > $(VIEWS_LOGS)/corr_part_$$corner.log 2>&1 \
			|| { tail -n 20 $(VIEWS_LOGS)/corr_part_$$corner.log; echo "FAIL handoff: corr_part $$corner"; exit 1; }; \
		grep '^block_views' $(VIEWS_LOGS)/corr_part_$$corner.log | sed 's/^/  /'; \
	done
	@mkdir -p $(VIEWS_SDC_DIR)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff-sdc HANDOFF_SDC_DIR=$(VIEWS_SDC_DIR) \
		HANDOFF_SDC_ODB=$(VIEWS_PART_RESULTS)/6_final.odb HANDOFF_SDC_SPEF_SS=$(VIEWS_SPEF_DIR)/corr_part_ss.spef \
		HANDOFF_SDC_SPEF_TT=$(VIEWS_SPEF_DIR)/corr_part_tt.spef HANDOFF_SDC_SPEF_FF=$(VIEWS_SPEF_DIR)/corr_part_ff.spef
	@$(call views_inputs,hand-off SDC,$(foreach m,func shift,$(foreach c,ss tt ff,$(VIEWS_SDC_DIR)/corr_part_$(m)_$(c).sdc)))
	cp $(foreach m,func shift,$(foreach c,ss tt ff,$(VIEWS_SDC_DIR)/corr_part_$(m)_$(c).sdc)) $(VIEWS_PART_OUT)/
	@$(call views_spef,corr_part,$(VIEWS_PART_OUT))
	@echo "handoff-part: views in $(VIEWS_PART_OUT)"

# Top views, on the partition's hand-off views
# The Liberty sessions leave the clock port undriven, so each SDC is written
# in a session of its own from the unchanged constraints.
handoff-top:
	@$(call views_inputs,top database,$(VIEWS_TOP_RESULTS)/6_final.odb $(VIEWS_TOP_RESULTS)/6_final.gds)
	@$(call views_inputs,partition view,$(VIEWS_PART_OUT)/corr_part.lef $(foreach c,ss tt ff,$(VIEWS_PART_OUT)/corr_part_$(c).lib))
	rm -rf $(VIEWS_TOP_OUT)
	@mkdir -p $(VIEWS_TOP_OUT) $(VIEWS_LOGS)
	@$(call views_parasitics,corr_top,$(VIEWS_TOP_SIGNOFF),$(VIEWS_TOP_RESULTS)/6_final.odb,$(VIEWS_TOP_OUT))
	cp $(VIEWS_TOP_RESULTS)/6_final.gds $(VIEWS_TOP_OUT)/corr_top.gds
	@for corner in ss tt ff; do \
		for mode in liberty func shift; do \
			write=sdc; sdc=$$mode; \
			if [ $$mode = liberty ]; then \
				sdc=func; write=liberty; \
				[ $$corner = ss ] && write="lef liberty netlist"; \
			fi; \
			extract=0; [ -s $(VIEWS_SPEF_DIR)/corr_top_$$corner.spef ] || extract=1; \
			echo "handoff corr_top $$corner $$sdc: $$write"; \
			VIEWS_DESIGN=corr_top VIEWS_CORNER=$$corner VIEWS_MODE=$$sdc VIEWS_WRITE="$$write" VIEWS_EXTRACT=$$extract \
			VIEWS_ODB=$(VIEWS_TOP_RESULTS)/6_final.odb VIEWS_SDC=$(VIEWS_ROOT)/constraints/corr_top_$$sdc.sdc \
			VIEWS_LIBS="$(VIEWS_SRAM_LIBS) $(VIEWS_PART_OUT)/corr_part_$$corner.lib" \
			VIEWS_LEFS="$(VIEWS_SRAM_LEFS) $(VIEWS_PART_OUT)/corr_part.lef" VIEWS_DIR=$(VIEWS_TOP_OUT) \
			VIEWS_SPEF=$(VIEWS_SPEF_DIR)/corr_top_$$corner.spef \
			$(VIEWS_SESSION) > $(VIEWS_LOGS)/corr_top_$${corner}_$$mode.log 2>&1 \
				|| { tail -n 20 $(VIEWS_LOGS)/corr_top_$${corner}_$$mode.log; echo "FAIL handoff: corr_top $$corner $$mode"; exit 1; }; \
			grep '^block_views' $(VIEWS_LOGS)/corr_top_$${corner}_$$mode.log | sed 's/^/  /'; \
		done; \
	done
	@$(call views_spef,corr_top,$(VIEWS_TOP_OUT))
	@echo "handoff-top: views in $(VIEWS_TOP_OUT)"

# Small text views for the repository
VIEWS_TEXT = $(1).lef $(foreach c,ss tt ff,$(1)_$(c).lib) $(foreach m,func shift,$(foreach c,ss tt ff,$(1)_$(m)_$(c).sdc))

views-commit:
	@for level in $(VIEWS_LEVELS); do \
		$(call views_inputs,hand-off view,$(addprefix $(VIEWS_OUT)/$${level}/,$(call VIEWS_TEXT,$${level}))); \
	done
	@for level in $(VIEWS_LEVELS); do \
		rm -rf $(VIEWS_REPO)/$$level; \
		mkdir -p $(VIEWS_REPO)/$$level; \
		cp $(addprefix $(VIEWS_OUT)/$${level}/,$(call VIEWS_TEXT,$${level})) $(VIEWS_REPO)/$$level/; \
		echo "views-commit: $$(ls $(VIEWS_REPO)/$$level | wc -l) files in $(VIEWS_REPO)/$$level"; \
	done

# Sizes and checksums of the large views
VIEWS_LARGE = $(1).gds $(1).v $(foreach c,ss tt ff,$(1)_$(c).spef)

handoff-manifest:
	@for level in $(VIEWS_LEVELS); do \
		$(call views_inputs,hand-off view,$(VIEWS_OUT)/$${level}.sources $(addprefix $(VIEWS_OUT)/$${level}/,$(call VIEWS_LARGE,$${level}))); \
	done
	@mkdir -p $(VIEWS_REPO)
	@{ \
		echo "Hand-off views"; \
		echo "=============="; \
		echo; \
		echo "The large views are kept out of the repository. Each is listed here with its size and SHA-256 checksum,"; \
		echo "the commit of the checkout that wrote it (\`\`-dirty\`\` when that checkout held uncommitted changes) and the file that it was written from."; \
		echo "\`\`make handoff\`\` writes them into build/handoff."; \
		echo; \
		echo ".. list-table::"; \
		echo "   :header-rows: 1"; \
		echo; \
		echo "   * - View"; \
		echo "     - Bytes"; \
		echo "     - SHA-256"; \
		echo "     - Commit"; \
		echo "     - Written from"; \
		for level in $(VIEWS_LEVELS); do \
			commit=$$(sed -n 's/^commit //p' $(VIEWS_OUT)/$$level.sources); \
			for view in $(call VIEWS_LARGE,$${level}); do \
				file=$(VIEWS_OUT)/$$level/$$view; \
				source=$$(grep "^$$view " $(VIEWS_OUT)/$$level.sources | cut -d' ' -f2- | sed 's|^$(VIEWS_ROOT)/||'); \
				echo "   * - $$level/$$view"; \
				echo "     - $$(stat -c %s $$file)"; \
				echo "     - \`\`$$(sha256sum $$file | cut -d' ' -f1)\`\`"; \
				echo "     - $$commit"; \
				echo "     - $$source"; \
			done; \
		done; \
	} > $(VIEWS_REPO)/MANIFEST.rst
	@echo "handoff-manifest: $(VIEWS_REPO)/MANIFEST.rst"

# Read-back of the hand-off views
# The LEF and Liberty of every level are read in one session, then each level
# is timed on its hand-off netlist, SPEF and SDC, the top on the partition's
# hand-off LEF and Liberty, in one session for each mode and corner.
READBACK_LEVELS ?= corr_part corr_top
READBACK_MODES ?= func shift
READBACK_CORNERS ?= ss ff
READBACK_TOLERANCE ?= 0.010
READBACK_FIGURES ?=
READBACK_PART_REPORT ?= $(VIEWS_ROOT)/build/signoff/corr_part/report.json
READBACK_TOP_REPORT ?= $(VIEWS_ROOT)/build/signoff/corr_top/report.json
READBACK_LOGS ?= $(VIEWS_OUT)/readback
READBACK_CASE ?=
READBACK = READBACK_DIR=$(VIEWS_OUT) READBACK_LEVELS="$(READBACK_LEVELS)" READBACK_TOLERANCE=$(READBACK_TOLERANCE) \
	READBACK_FIGURES="$(READBACK_FIGURES)" READBACK_CASE=$(READBACK_CASE) READBACK_CASE_DIR=$(READBACK_LOGS)/case \
	openroad -no_splash -exit -threads $(VIEWS_THREADS) $(VIEWS_ROOT)/scripts/handoff_readback.tcl
READBACK_SHOWN = grep -E '^(handoff_readback|FAIL|HANDOFF READBACK|Case)' $(1) | sed 's/^/  /'

.PHONY: handoff-readback handoff-readback-case

handoff-readback:
	@mkdir -p $(READBACK_LOGS)
	@failed=0; \
	echo "handoff-readback: LEF and Liberty of $(READBACK_LEVELS)"; \
	READBACK_STEP=views $(READBACK) > $(READBACK_LOGS)/views.log 2>&1 || failed=1; \
	$(call READBACK_SHOWN,$(READBACK_LOGS)/views.log); \
	for level in $(READBACK_LEVELS); do \
		report=$(READBACK_PART_REPORT); \
		[ $$level = corr_top ] && report=$(READBACK_TOP_REPORT); \
		for mode in $(READBACK_MODES); do \
			for corner in $(READBACK_CORNERS); do \
				log=$(READBACK_LOGS)/$${level}_$${mode}_$$corner.log; \
				echo "handoff-readback: $$level $$mode $$corner"; \
				READBACK_STEP=timing READBACK_DESIGN=$$level READBACK_MODE=$$mode READBACK_CORNER=$$corner \
					READBACK_REPORT=$$report $(READBACK) > $$log 2>&1 || failed=1; \
				$(call READBACK_SHOWN,$$log); \
			done; \
		done; \
	done; \
	if [ $$failed != 0 ]; then echo "handoff-readback: FAIL"; exit 1; fi; \
	echo "handoff-readback: PASS"

# Each case must fail on the check that it names
handoff-readback-case:
	@mkdir -p $(READBACK_LOGS)
	@for case in $(VIEWS_ROOT)/tests/cases/handoff_views/*.tcl; do \
		name=$$(basename $$case .tcl); \
		log=$(READBACK_LOGS)/case_$$name.log; \
		echo "Case $$name: expect a failure"; \
		if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff-readback READBACK_MODES=func \
			READBACK_CASE=$$case READBACK_LOGS=$(READBACK_LOGS)/case_$$name > $$log 2>&1; then \
			echo "  not caught"; exit 1; fi; \
		grep -E '^ *FAIL' $$log | sort -u | sed 's/^ */  /'; \
		expect=$$(sed -n 's/^ *Case expects: //p' $$log | head -n 1); \
		if [ -z "$$expect" ] || ! grep -qF "FAIL $$expect" $$log; then \
			echo "  failed, but not on the check that the case names"; exit 1; fi; \
	done
