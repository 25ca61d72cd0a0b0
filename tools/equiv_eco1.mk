# ============================================================================
# equiv_eco1.mk
# eqcheck proofs of the plane mask change
# ============================================================================

# The final netlist of the change against the patched RTL, with registers
# free, as the synthesized netlist is proved against the RTL. The released
# clock gates keep release 1.0's names, which a new synthesis does not give
# them, so a proof register by register against the patched synthesis
# cannot pair them.
ECO1_EQUIV_DIR = build/equiv_eco1_$(REVISION)

.PHONY: eco1-equiv

eco1-equiv: $(FLOW_DIR)/7_eco1.gds $(ECO1_SRC)/applied
	rm -rf $(ECO1_EQUIV_DIR)
	mkdir -p $(ECO1_EQUIV_DIR)/in
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    --findings $(ECO1_EQUIV_DIR)/in/findings.txt -o $(ECO1_EQUIV_DIR)/in/ref.v $(ECO1_FILES) > $(ECO1_EQUIV_DIR)/ref.log 2>&1 \
	    || (tail -5 $(ECO1_EQUIV_DIR)/ref.log; exit 1)
	$(PYTHON) scripts/strip_ports.py $(TOP) scan_out < $(FLOW_DIR)/7_eco1.v > $(ECO1_EQUIV_DIR)/in/eco1.v
	$(call equiv_job,$(ECO1_EQUIV_DIR),['in/ref.v'$(equiv_comma) 'in/ref.v.boxes'],['in/eco1.v'$(equiv_comma) 'in/ref.v.boxes'], \
	    echo "mode: replace"; echo "golden_x: free"; echo "coarse_cells: true";)
	@echo "equiv: $(FLOW_DIR)/7_eco1.v against the patched RTL"
	$(call equiv_run,$(ECO1_EQUIV_DIR))

# The final netlist with every new register held at its value under
# PLANE_EN 1111 against release 1.0's final netlist of the same revision,
# register by register. Bits 7:4 of the read data now return the field and
# are left out of both copies. The bad case flips one held bit of the
# decision's copy, which the proof must find.
ECO1_HELD_DIR   = build/equiv_eco1_held_$(REVISION)
ECO1_BLANK      := $(foreach bit,4 5 6 7,--blank 'ahb_hrdata[$(bit)]')
ECO1_HELD_FLIP  ?=

.PHONY: eco1-held eco1-held-bad eco1-b

eco1-held: $(FLOW_DIR)/7_eco1.gds
	rm -rf $(ECO1_HELD_DIR)
	mkdir -p $(ECO1_HELD_DIR)/in
	$(PYTHON) scripts/strip_ports.py $(TOP) scan_out < $(FLOW_DIR)/6_final.v | $(PYTHON) scripts/eco1_held.py $(ECO1_BLANK) > $(ECO1_HELD_DIR)/in/release.v
	$(PYTHON) scripts/strip_ports.py $(TOP) scan_out < $(FLOW_DIR)/7_eco1.v \
	    | $(PYTHON) scripts/eco1_held.py --plan $(ECO1_PLAN) $(if $(ECO1_HELD_FLIP),--flip '$(ECO1_HELD_FLIP)') $(ECO1_BLANK) > $(ECO1_HELD_DIR)/in/eco1.v
	$(call equiv_job,$(ECO1_HELD_DIR),'in/release.v','in/eco1.v',echo "mode: strict"; echo "registers: paired";)
	@echo "equiv: $(FLOW_DIR)/7_eco1.v held at PLANE_EN 1111 against $(FLOW_DIR)/6_final.v"
	$(call equiv_run,$(ECO1_HELD_DIR))

eco1-held-bad: $(FLOW_DIR)/7_eco1.gds
	! $(MAKE) --no-print-directory eco1-held ECO1_HELD_FLIP='u_tx_path.plane_enabled[2]' ECO1_HELD_DIR=build/equiv_eco1_held_bad_$(REVISION)
	grep -qx different build/equiv_eco1_held_bad_$(REVISION)/outcome

# Revision B's final netlist of the change against revision A's, as for
# release 1.0
eco1-b: build/flow/A/7_eco1.gds build/flow/B/7_eco1.gds
	$(MAKE) --no-print-directory equiv-b EQUIV_A_FINAL=build/flow/A/7_eco1.v EQUIV_B_FINAL=build/flow/B/7_eco1.v EQUIV_B_DIR=build/equiv_b_eco1
