# ============================================================================
# equiv.mk
# eqcheck proofs of the flow's netlists
# ============================================================================

EQCHECK        ?= eqcheck
EQUIV_THREADS  ?= 4
EQUIV_SECONDS  ?= 1500
EQUIV_DIR      ?= build/equiv
EQUIV_SYNTH    ?= $(SYNTH_DIR)/$(TOP).v
EQUIV_NETLIST  ?= $(FLOW_DIR)/6_final.v
equiv_empty    :=
equiv_space    := $(equiv_empty) $(equiv_empty)
equiv_comma    := ,

# Slow-corner cells of the three threshold voltages, flops and the macro
EQUIV_LIBS := \
    $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,RVT LVT SLVT, \
        $(filter-out %250407.lib.gz,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))) \
    $(foreach vt,RVT LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Job file: FOLDER GOLDEN CANDIDATE MODE-LINES
define equiv_job
	{ echo "input_paths:"; \
	  echo "  - $(2)"; \
	  echo "  - $(3)"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))]"; \
	  $(4) \
	  echo "clock: ['clk', 'hclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_SECONDS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(1)/job.yaml
endef

# Run in FOLDER; only exit 0 passes. The file outcome keeps the result in
# one word for the kept bad cases.
define equiv_run
	cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > verdict.txt 2>&1; \
	    status=$$?; grep -h "Verdict" verdict.txt equiv.log | tail -1; \
	    case $$status in 0) echo equal ;; 1) echo different ;; *) echo undecided ;; esac > outcome; \
	    exit $$status
endef

.PHONY: equiv

# Two proofs: the synthesized netlist against the RTL, with registers free,
# then the flow's last netlist against the synthesized one, register by
# register. The scan outputs leave every side and scan_en is held low, so
# both cover functional mode. eqcheck refuses paths through a link and inputs
# in its working folder, so it runs in the real folder with inputs in in/.
equiv: $(EQUIV_SYNTH) $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/rtl/in $(EQUIV_DIR)/layout/in
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/rtl/in/findings.txt -o $(EQUIV_DIR)/rtl/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	    || (tail -5 $(EQUIV_DIR)/ref.log; exit 1)
	$(PYTHON) scripts/strip_ports.py $(TOP) scan_out < $(EQUIV_SYNTH) > $(EQUIV_DIR)/rtl/in/net.v
	cp $(EQUIV_DIR)/rtl/in/net.v $(EQUIV_DIR)/layout/in/synth.v
	$(PYTHON) scripts/strip_ports.py $(TOP) scan_out < $(EQUIV_NETLIST) > $(EQUIV_DIR)/layout/in/final.v
	$(call equiv_job,$(EQUIV_DIR)/rtl,['in/ref.v'$(equiv_comma) 'in/ref.v.boxes'],['in/net.v'$(equiv_comma) 'in/ref.v.boxes'], \
	    echo "mode: replace"; echo "golden_x: free"; echo "coarse_cells: true";)
	$(call equiv_job,$(EQUIV_DIR)/layout,'in/synth.v','in/final.v',echo "mode: strict";)
	@echo "equiv: synthesized netlist against the RTL"
	$(call equiv_run,$(EQUIV_DIR)/rtl)
	@echo "equiv: $(EQUIV_NETLIST) against the synthesized netlist"
	$(call equiv_run,$(EQUIV_DIR)/layout)

# ============================================================================
# Revision B against revision A
# ============================================================================

EQUIV_B_DIR     ?= build/equiv_b
EQUIV_A_FINAL   ?= $(START_DIR)/6_final.v
EQUIV_B_FINAL   ?= build/flow/B/6_final.v

# Fill, decap and tap instances, which have no pins
EQUIV_PHYSICAL  := ^ *\(DECAP\|FILLER\|TAPCELL\)[A-Za-z0-9_]* [^ ]* ();$$

# Every register pairs by name with its twin, one to one
EQUIV_PAIRS = import json, sys; \
    report = json.load(open(sys.argv[1])); \
    registers = report["registers"]; \
    print("equiv-b: %d registers paired by name, %d points compared" % (registers["paired"], report["comparison"]["compare_points_compared"])); \
    sys.exit(registers["renamed_count"] > 0 or any(registers["unpaired"]))

.PHONY: equiv-b

# Final netlist against final netlist, register by register. Revision B
# keeps revision A's chains, so scan_en stays free and the scan outputs are
# compared too: the proof covers both modes. The physical cells are taken off
# both copies, so that no_guess can stop the proof at anything else that the
# checker would drop or guess, a register paired under another name among
# them.
equiv-b: $(EQUIV_A_FINAL) $(EQUIV_B_FINAL)
	rm -rf $(EQUIV_B_DIR)
	mkdir -p $(EQUIV_B_DIR)/in
	grep -v '$(EQUIV_PHYSICAL)' $(EQUIV_A_FINAL) > $(EQUIV_B_DIR)/in/revision_a.v
	grep -v '$(EQUIV_PHYSICAL)' $(EQUIV_B_FINAL) > $(EQUIV_B_DIR)/in/revision_b.v
	{ echo "input_paths:"; \
	  echo "  - 'in/revision_a.v'"; \
	  echo "  - 'in/revision_b.v'"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))]"; \
	  echo "mode: strict"; \
	  echo "registers: paired"; \
	  echo "no_guess: true"; \
	  echo "clock: ['clk', 'hclk']"; \
	  echo "control_rule: on"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_SECONDS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(EQUIV_B_DIR)/job.yaml
	@echo "equiv: $(EQUIV_B_FINAL) against $(EQUIV_A_FINAL)"
	$(call equiv_run,$(EQUIV_B_DIR))
	@$(PYTHON) -c '$(EQUIV_PAIRS)' $(EQUIV_B_DIR)/report.json
