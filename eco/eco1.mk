# ============================================================================
# eco1.mk
# Plane mask change, built on the released layouts
# ============================================================================

# The patch applies to a copy of rtl/ and tb/ in the build folder, so that
# the committed sources and `make final` stay at release 1.0. Revision A's
# released netlist carries the change; revision B takes the same plan.

ECO1_DIR    := build/eco1
ECO1_SRC    := $(ECO1_DIR)/src
ECO1_SYNTH  := $(ECO1_DIR)/synth
ECO1_PLAN   := $(ECO1_DIR)/plan.json
ECO1_LAYOUT := $(FLOW_DIR)
ECO1_RTL    := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
ECO1_FILES  := $(addprefix $(ECO1_SRC)/,$(ECO1_RTL))

.PHONY: eco1-source eco1-synth eco1-plan eco1 eco1-function eco1-quota

# ============================================================================
# Patched sources and their synthesis
# ============================================================================

$(eval $(call stamp,$(ECO1_DIR)/source.sha256,eco/eco1.patch $(ECO1_RTL) $(wildcard tb/*.sv tb/*.mk) macros/fakeregfile_128x64.sv,,))
$(eval $(call stamp,$(ECO1_DIR)/synth.sha256,$(ECO1_FILES) tools/synth.tcl constraints/func.sdc tools/tools.mk,,))
$(eval $(call stamp,$(ECO1_DIR)/plan.sha256,$(ECO1_DIR)/synth.sha256 build/flow/A/6_final.v build/flow/A/6_final.def build/flow/B/6_final.v flow/eco1_plan.py,,))
$(eval $(call stamp,$(FLOW_DIR)/eco1.sha256,$(ECO1_DIR)/plan.sha256 $(FLOW_DIR)/final.sha256 flow/eco1.tcl flow/eco1_settings.tcl flow/gds_merge.py,,))

# Synthesis follows the patched RTL alone, so that a testbench change
# leaves the layouts standing
$(ECO1_DIR)/synth.sha256: $(ECO1_SRC)/applied

eco1-source: $(ECO1_SRC)/applied

$(ECO1_SRC)/applied: $(ECO1_DIR)/source.sha256
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb macros $(ECO1_SRC)/
	patch -p1 -s -d $(ECO1_SRC) < eco/eco1.patch
	touch $@

eco1-synth: $(ECO1_SYNTH)/$(TOP).v

$(ECO1_SYNTH)/$(TOP).v: $(ECO1_DIR)/synth.sha256 $(ECO1_SRC)/applied
	mkdir -p $(ECO1_SYNTH)
	$(SYNTHESIZE) $(ECO1_SYNTH) $(TOP) constraints/func.sdc $(ECO1_FILES) > $(ECO1_SYNTH)/synth.log 2>&1 || (tail -20 $(ECO1_SYNTH)/synth.log; exit 1)
	$(PYTHON) scripts/cell_counts.py $@ > $(ECO1_SYNTH)/cell_counts.txt
	@tail -1 $(ECO1_SYNTH)/cell_counts.txt

# Function checks of the sign-off command on the patched RTL and testbench:
# the lock, the design and the bench with its 12 runs
eco1-function: $(ECO1_SRC)/applied
	$(SIGNOFF) run signoff/$(TOP)_eco1.toml --only lock,design,bench --out build/signoff/ci_eco1_function

# The quota bench on the patched RTL
eco1-quota: $(ECO1_SRC)/applied
	$(MAKE) --no-print-directory bench-quota QUOTA_DESIGN="$(ECO1_FILES) macros/fakeregfile_128x64.sv $(TB_CELLS)" QUOTA_DIR=$(ECO1_DIR)/quota

# ============================================================================
# Netlist change and the layout of each revision
# ============================================================================

# The plan is made once, on revision A's released netlist, and names only
# what revision B's netlist holds too
eco1-plan: $(ECO1_PLAN)

$(ECO1_PLAN): $(ECO1_DIR)/plan.sha256 $(ECO1_SYNTH)/$(TOP).v build/flow/A/6_final.v build/flow/B/6_final.v
	$(PYTHON) flow/eco1_plan.py build/flow/A/6_final.v build/flow/A/6_final.def $(ECO1_SYNTH)/$(TOP).v build/flow/B/6_final.v $@ | tee $(ECO1_DIR)/plan.log

build/flow/B/6_final.v:
	@echo "the change plan reads both released layouts: make final REVISION=B"
	@exit 1

eco1: $(FLOW_DIR)/7_eco1.gds

$(FLOW_DIR)/7_eco1.gds: $(FLOW_DIR)/eco1.sha256 $(ECO1_PLAN) $(FLOW_DIR)/6_final.gds
	ECO1_PLAN=$(ECO1_DIR)/plan.tcl ECO1_OUT=$(FLOW_DIR) $(LAYOUT) -log $(FLOW_DIR)/7_eco1.log flow/eco1.tcl > /dev/null
	@cat $(FLOW_DIR)/7_eco1.txt
	$(KLAYOUT) -zz -r flow/gds_merge.py -rd def_path=$(FLOW_DIR)/7_eco1.def -rd out=$@ -rd platform=$(PLATFORM_DIR)


# ============================================================================
# Cells of the changed logic
# ============================================================================

# The changed modules, each synthesized alone at release 1.0 and with the
# patch; the difference bounds the cells that the change may add
ECO1_COUNT_DIR := $(ECO1_DIR)/count
ECO1_COMMON    := rtl/mni_pkg.sv rtl/mni_clock_gate.sv rtl/mni_sync.sv rtl/mni_sram_128x64.sv

.PHONY: eco1-count

eco1-count: $(ECO1_SRC)/applied
	@mkdir -p $(ECO1_COUNT_DIR)
	@for module in cfg_ahb tx_path; do \
	    for side in release patched; do \
	        source=$$( [ $$side = release ] && echo . || echo $(ECO1_SRC) ); \
	        mkdir -p $(ECO1_COUNT_DIR)/$$side.$$module; \
	        $(SYNTHESIZE) $(ECO1_COUNT_DIR)/$$side.$$module $$module constraints/func.sdc $(addprefix $$source/,$(ECO1_COMMON)) $$source/rtl/$$module.sv \
	            > $(ECO1_COUNT_DIR)/$$side.$$module/synth.log 2>&1 || exit 1; \
	        $(PYTHON) scripts/cell_counts.py $(ECO1_COUNT_DIR)/$$side.$$module/$$module.v | awk -v s=$$side -v m=$$module '$$1 == "total" { print s, m, $$2 }'; \
	    done; \
	done | tee $(ECO1_COUNT_DIR)/counts.txt | awk '{ cells[$$1] += $$3 } END { printf "eco1 count: changed logic %d cells with the patch, %d without, %d more\n", cells["patched"], cells["release"], cells["patched"] - cells["release"] }'
