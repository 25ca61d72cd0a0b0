# ============================================================================
# Makefile
# Mistelbach-NI build, from RTL to hand-off views
# ============================================================================

include tools/tools.mk
-include model/model.mk
-include tb/tb.mk
-include tb/quota.mk
-include checks/checks.mk

.DEFAULT_GOAL := all

TOP        := mistelbach_ni
REVISION   ?= A
CONFIG     := signoff/$(TOP)$(if $(filter B,$(REVISION)),_b).toml

SYNTH_DIR  := build/synth
FLOW_DIR   := build/flow/$(REVISION)
RTL_FILES  ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# Revision B starts from revision A's layout, built first with REVISION=A;
# START_DIR may name another folder that holds revision A
START_DIR  ?= build/flow/A
ifeq ($(REVISION),A)
START_NETLIST := $(SYNTH_DIR)/$(TOP).v
else
START_NETLIST := $(FLOW_DIR)/1_scan.v
endif

export FLOW_DIR REVISION START_DIR

.PHONY: all synth floorplan place cts route eco final views check-floorplan picture early bench clean-flow FORCE
.DELETE_ON_ERROR:

all: final

# ============================================================================
# Content stamps
# ============================================================================

# A stage runs again only when the bytes of its inputs change, never for a
# newer date. Each stamp holds the hash of the previous stage's stamp, the
# stage's scripts and its sections of the settings. The floorplan hashes the
# netlist itself, so an RTL edit that synthesis turns into the same netlist
# leaves the layout standing.
comma := ,
SETTINGS = awk -v want="$(1)" 'last ~ /^\# ====/ && /^\# / { split(substr($$$$0$(comma) 3)$(comma) title$(comma) " "); on = (title[1] == want) } on { print } { last = $$$$0 }' flow/settings.tcl

define stamp
$(1): $(filter %.sha256,$(2)) FORCE
	@mkdir -p $$(dir $$@)
	@( cat $(2); $(foreach section,$(3),$(call SETTINGS,$(section));) echo "$(4)" ) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

STAGE_COMMON := flow/libraries.tcl constraints/func.sdc tools/tools.mk

$(FLOW_DIR)/floorplan.sha256: $(START_NETLIST)

$(eval $(call stamp,$(SYNTH_DIR)/synth.sha256,$(RTL_FILES) tools/synth.tcl constraints/func.sdc tools/tools.mk,,$(RTL_FILES)))
$(eval $(call stamp,$(FLOW_DIR)/floorplan.sha256,$(START_NETLIST) $(STAGE_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/power_grid.tcl flow/scan_swap.tcl,settings.tcl Floorplan Macros Pins Taps Scan,$(REVISION)))
$(eval $(call stamp,$(FLOW_DIR)/place.sha256,$(FLOW_DIR)/floorplan.sha256 flow/place.tcl flow/scan_stitch.tcl,Placement))
$(eval $(call stamp,$(FLOW_DIR)/cts.sha256,$(FLOW_DIR)/place.sha256 flow/cts.tcl flow/scan_order.tcl flow/port_registers.tcl,Clock))
$(eval $(call stamp,$(FLOW_DIR)/route.sha256,$(FLOW_DIR)/cts.sha256 flow/route.tcl,Routing))
$(eval $(call stamp,$(FLOW_DIR)/eco.sha256,$(FLOW_DIR)/route.sha256 flow/eco.tcl,ECO))
$(eval $(call stamp,$(FLOW_DIR)/final.sha256,$(FLOW_DIR)/eco.sha256 flow/finish.tcl flow/gds_merge.py,))
$(eval $(call stamp,$(FLOW_DIR)/views.sha256,$(FLOW_DIR)/final.sha256 flow/views.tcl flow/pin_list.tcl constraints/shift.sdc,))

# ============================================================================
# Synthesis
# ============================================================================

synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/synth.sha256
	$(SYNTHESIZE) $(SYNTH_DIR) $(TOP) constraints/func.sdc $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	$(PYTHON) scripts/cell_counts.py $@ > $(SYNTH_DIR)/cell_counts.txt
	@tail -4 $(SYNTH_DIR)/synth.log

# ============================================================================
# Start netlist of revision B
# ============================================================================

# Revision A's final netlist without its clock tree, hold cells and port
# buffers, so that revision B keeps A's logic, every flop name and chain
ifneq ($(REVISION),A)
$(eval $(call stamp,$(FLOW_DIR)/start.sha256,$(START_DIR)/6_final.v flow/libraries.tcl flow/start_chains.tcl flow/start_netlist.tcl flow/scan_swap.tcl,settings.tcl Scan))

$(FLOW_DIR)/start.sha256: $(START_DIR)/6_final.v

$(START_DIR)/6_final.v:
	@echo "revision $(REVISION) starts from revision A's layout: make final REVISION=A FLOW_DIR=$(START_DIR)"
	@exit 1

$(FLOW_DIR)/1_scan.v: $(FLOW_DIR)/start.sha256
	$(LAYOUT) -log $(FLOW_DIR)/1_chains.log flow/start_chains.tcl > /dev/null
	$(LAYOUT) -log $(FLOW_DIR)/1_scan.log flow/start_netlist.tcl > /dev/null
	@grep -h "^start " $(FLOW_DIR)/1_chains.log $(FLOW_DIR)/1_scan.log
endif

# ============================================================================
# Layout stages
# ============================================================================

floorplan: $(FLOW_DIR)/2_floorplan.odb
place:     $(FLOW_DIR)/3_place.odb
cts:       $(FLOW_DIR)/4_cts.odb
route:     $(FLOW_DIR)/5_route.odb
eco:       $(FLOW_DIR)/5_eco.odb
final:     $(FLOW_DIR)/6_final.gds
views:     $(FLOW_DIR)/views.done

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/floorplan.sha256 | $(START_NETLIST)
	$(if $(filter A,$(REVISION)),cp $(SYNTH_DIR)/$(TOP).v $(FLOW_DIR)/1_synth.v)
	$(LAYOUT) -log $(FLOW_DIR)/2_floorplan.log flow/floorplan.tcl > /dev/null

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/place.sha256 $(FLOW_DIR)/2_floorplan.odb
	$(LAYOUT) -log $(FLOW_DIR)/3_place.log flow/place.tcl > /dev/null
	@cat $(FLOW_DIR)/3_place.slack.txt

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/cts.sha256 $(FLOW_DIR)/3_place.odb
	$(LAYOUT) -log $(FLOW_DIR)/4_cts.log flow/cts.tcl > /dev/null
	@cat $(FLOW_DIR)/4_cts.slack.txt

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/route.sha256 $(FLOW_DIR)/4_cts.odb
	$(LAYOUT) -log $(FLOW_DIR)/5_route.log flow/route.tcl > /dev/null
	@cat $(FLOW_DIR)/5_route.slack.txt

$(FLOW_DIR)/5_eco.odb: $(FLOW_DIR)/eco.sha256 $(FLOW_DIR)/5_route.odb
	$(LAYOUT) -log $(FLOW_DIR)/5_eco.log flow/eco.tcl > /dev/null
	@cat $(FLOW_DIR)/5_eco.txt

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/final.sha256 $(FLOW_DIR)/5_eco.odb
	$(LAYOUT) -log $(FLOW_DIR)/6_final.log flow/finish.tcl > /dev/null
	$(KLAYOUT) -zz -r flow/gds_merge.py -rd def_path=$(FLOW_DIR)/6_final.def -rd out=$@ -rd platform=$(PLATFORM_DIR)

# Hand-off views. A corner's timing model comes from a session that loads
# that corner alone, with constraints that lose their driving cells. Each
# mode's constraints are written with the flow's two corners. The kit has one
# set of wire rules, so every corner's parasitics are the same extraction.
VIEW_CORNERS := slow typical fast
VIEW_MODES   := func shift
HANDOFF_DIR  := $(FLOW_DIR)/handoff

$(FLOW_DIR)/views.done: $(FLOW_DIR)/views.sha256 $(FLOW_DIR)/6_final.gds
	rm -rf $(FLOW_DIR)/views $(HANDOFF_DIR) $(FLOW_DIR)/views.times
	sed '/set_driving_cell/d' constraints/func.sdc > $(FLOW_DIR)/views.sdc
	for view in $(VIEW_CORNERS) $(VIEW_MODES); do \
	    start=$$(date +%s); \
	    VIEW=$$view $(LAYOUT) -log $(FLOW_DIR)/views_$$view.log flow/views.tcl > /dev/null || exit 1; \
	    echo "views: $$view in $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_DIR)/views.times; \
	done
	mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_DIR)/6_final.gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(FLOW_DIR)/6_final.v $(HANDOFF_DIR)/$(TOP).v
	cp $(FLOW_DIR)/6_final.spef $(HANDOFF_DIR)/$(TOP).slow.spef
	for corner in $(filter-out slow,$(VIEW_CORNERS)); do \
	    ln -f $(HANDOFF_DIR)/$(TOP).slow.spef $(HANDOFF_DIR)/$(TOP).$$corner.spef || exit 1; \
	done
	cp $(FLOW_DIR)/views/* $(HANDOFF_DIR)/
	@ls $(HANDOFF_DIR)
	touch $@

# ============================================================================
# Checks and pictures
# ============================================================================

check-floorplan: $(FLOW_DIR)/3_place.def $(FLOW_DIR)/6_final.gds
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/3_place.def --routed $(FLOW_DIR)/6_final.def --revision $(REVISION) --settings flow/settings.tcl

picture: $(FLOW_DIR)/3_place.def
	PICTURE_DEF=$(lastword $(wildcard $(FLOW_DIR)/3_place.def $(FLOW_DIR)/6_final.def)) PICTURE_PNG=$(FLOW_DIR)/layout.png \
	    $(PICTURE) flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || (tail -5 $(FLOW_DIR)/picture.log; exit 1)
	@echo "picture: $(FLOW_DIR)/layout.png"

early: $(FLOW_DIR)/3_place.def
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_DIR)/3_place.def --out build/signoff/early_$(REVISION)

# The abstracts of both revisions: every north, south and west pin where it
# was, and the east pins in their order, on their layers and at their depth
# from the moved edge
PINS_A ?= build/flow/A/handoff/$(TOP).lef
PINS_B ?= build/flow/B/handoff/$(TOP).lef

.PHONY: compare-pins

compare-pins: $(PINS_A) $(PINS_B)
	$(PYTHON) scripts/compare_pins.py $(PINS_A) $(PINS_B)

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

clean-flow:
	rm -rf $(FLOW_DIR)

include tools/equiv.mk
include eco/eco1.mk
include tools/equiv_eco1.mk

# ============================================================================
# Continuous integration
# ============================================================================

# Each step runs even when an earlier one fails, except where it needs the
# earlier one's database; the last line counts them. Revision B's early
# sign-off check (make early REVISION=B) took 871 s beside a whole sign-off
# run and would take CI past its 30 minutes, so it runs outside CI.
CI_FUNCTION := lock,design,bench,mutants,coverage
CI_STEPS    := function eco1-function bench-quota eco1-quota synth final check-floorplan early check-flow check-vt equiv check-cases final-b check-floorplan-b check-flow-b equiv-b check-cases-b

.PHONY: ci ci-function check-flow check-cases check-cases-b check-vt idle-power

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    case $$step in \
	        function) target=ci-function ;; \
	        equiv)    target="equiv EQUIV_NETLIST=$(FLOW_DIR)/6_final.v" ;; \
	        final-b | check-floorplan-b | check-flow-b) target="$${step%-b} REVISION=B" ;; \
	        *)        target=$$step ;; \
	    esac; \
	    if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: step $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	$(SIGNOFF) run $(CONFIG) --only $(CI_FUNCTION) --out build/signoff/ci_function

# Flow checks of the final database: slack, unconstrained ends, constraints
# that match nothing, macros, supplies, unrouted nets and router markers.
# signoff/pending may list an item by its key.
check-flow: $(FLOW_DIR)/6_final.gds
	$(LAYOUT) -log $(FLOW_DIR)/6_checks.log flow/checks.tcl > /dev/null
	$(PYTHON) scripts/check_flow.py --dir $(FLOW_DIR)

# The project's own checks must fail on their kept bad cases; the proof of
# the final netlist must fail on a copy with one NOR gate made a NAND
check-cases: $(FLOW_DIR)/6_final.gds
	mkdir -p build/cases
	! $(PYTHON) scripts/check_flow.py --dir tests/cases/check_flow_bad --pending /dev/null > build/cases/check_flow_bad.log
	grep -q '^FAIL  flow_port_buffers' build/cases/check_flow_bad.log
	! $(PYTHON) scripts/check_floorplan.py --def tests/cases/check_floorplan_bad.def --revision A --settings flow/settings.tcl
	! $(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/3_place.def --routed tests/cases/check_floorplan_bad.def --revision $(REVISION) --settings flow/settings.tcl > build/cases/check_floorplan_routed_bad.log
	grep -q '^FAIL  utilization of the routed design' build/cases/check_floorplan_routed_bad.log
	! $(PYTHON) scripts/check_vt_share.py tests/cases/vt_share_bad.v
	! $(PYTHON) scripts/idle_power_share.py tests/cases/idle_power_bad/workload.json tests/cases/idle_power_bad/idle.json
	$(PYTHON) scripts/compare_pins.py tests/cases/compare_pins_bad/revision_a.lef tests/cases/compare_pins_bad/revision_b.lef > build/cases/compare_pins_bad.log; test $$? -eq 1
	mkdir -p build/cases
	sed '0,/^\(\s*\)NOR2x1_ASAP7_75t_R /s//\1NAND2x1_ASAP7_75t_R /' $(FLOW_DIR)/6_final.v > build/cases/final_swapped.v
	! cmp -s $(FLOW_DIR)/6_final.v build/cases/final_swapped.v
	! $(MAKE) --no-print-directory equiv EQUIV_NETLIST=build/cases/final_swapped.v EQUIV_DIR=build/equiv_bad

# The proof of revision B against A must fail on a copy of B's netlist with
# one NOR gate made a NAND
check-cases-b: $(EQUIV_B_FINAL)
	mkdir -p build/cases
	sed '0,/^\(\s*\)NOR2x1_ASAP7_75t_R /s//\1NAND2x1_ASAP7_75t_R /' $(EQUIV_B_FINAL) > build/cases/final_b_swapped.v
	! cmp -s $(EQUIV_B_FINAL) build/cases/final_b_swapped.v
	! $(MAKE) --no-print-directory equiv-b EQUIV_B_FINAL=build/cases/final_b_swapped.v EQUIV_B_DIR=build/equiv_b_bad
	grep -qx different build/equiv_b_bad/outcome

# SLVT share of the final netlist, at most 35% of the logic cells
check-vt: $(FLOW_DIR)/6_final.gds
	$(PYTHON) scripts/check_vt_share.py $(FLOW_DIR)/6_final.v

# Standard-cell power of the idle run against the workload's, at TT. The
# sign-off command's power check gives both, each over its run's window.
POWER_WORKLOAD ?= build/signoff/$(basename $(notdir $(CONFIG)))/report.json
POWER_IDLE     := build/signoff/power_idle_$(REVISION)

idle-power:
	$(MAKE) --no-print-directory idle-power-run
	$(MAKE) --no-print-directory idle-power-share

idle-power-run: $(FLOW_DIR)/6_final.gds
	$(SIGNOFF) run $(CONFIG) --only power -D layout=$(REVISION) -D power_run=test=idle --out $(POWER_IDLE)

idle-power-share:
	$(PYTHON) scripts/idle_power_share.py $(POWER_WORKLOAD) $(POWER_IDLE)/report.json

# ============================================================================
# Sign-off
# ============================================================================

# The whole sign-off of a revision and the project's own checks of what the
# command does not measure. Outside CI: the whole run of run A17 took
# 6 h 9 min, most of it in the timing audit's two mode sessions, which hold
# 17.4 GB from about 70 minutes in to the end (run B11's whole run). The own
# checks start SIGNOFF_OWN_AFTER seconds into the run, past its memory-heavy
# checks (the whole run peaked at 34.9 GB, idle-power's power run at
# 12.5 GB, on a machine of 47 GB), and run beside the audit. idle-power's
# share, which reads the whole run's report, comes last.
# RELEASE=1 applies the release bars, under which any open item fails.
SIGNOFF_OWN := check-floorplan check-flow check-vt idle-power-run scan-flush reset-x check-cases check-cases-own
ifeq ($(REVISION),B)
SIGNOFF_OWN += equiv-b check-cases-b
endif
SIGNOFF_LAST      := idle-power-share
SIGNOFF_OUT       := build/signoff/$(basename $(notdir $(CONFIG)))
SIGNOFF_FLAGS     := -j 6 $(if $(filter 1,$(RELEASE)),--release)
SIGNOFF_OWN_AFTER ?= 5400

.PHONY: signoff release idle-power idle-power-run idle-power-share

# The command exits 0 on SIGNOFF OPEN too, so only its printed verdict counts
signoff: $(FLOW_DIR)/6_final.gds
	@mkdir -p build/signoff
	@passed=0; failed=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) 2>&1 | tee $(SIGNOFF_OUT).log & whole=$$!; \
	waited=0; \
	while kill -0 $$whole 2>/dev/null && [ $$waited -lt $(SIGNOFF_OWN_AFTER) ]; do sleep 30; waited=$$((waited + 30)); done; \
	for step in $(SIGNOFF_OWN); do \
	    if $(MAKE) --no-print-directory $$step > $(SIGNOFF_OUT).$$step.log 2>&1; then passed=$$((passed + 1)); echo "signoff: $$step passed"; \
	    else failed=$$((failed + 1)); echo "signoff: $$step failed, see $(SIGNOFF_OUT).$$step.log"; fi; \
	done; \
	wait $$whole; \
	if tail -1 $(SIGNOFF_OUT).log | grep -q '^SIGNOFF PASS'; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "signoff: the sign-off command did not print SIGNOFF PASS"; fi; \
	for step in $(SIGNOFF_LAST); do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "signoff: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The release of one revision, in a clean checkout with an empty build
# folder: its layout, the whole sign-off under the release bars with the own
# checks, and its hand-off views. Revision B's release, made after A's,
# ends with the comparison of the two released abstracts.
release:
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory signoff RELEASE=1
	$(MAKE) --no-print-directory views
ifeq ($(REVISION),B)
	$(MAKE) --no-print-directory compare-pins
endif
