# ============================================================================
# equiv.mk
# eqcheck proof of a netlist against the RTL
# ============================================================================

EQCHECK        ?= eqcheck
EQUIV_THREADS  ?= 4
EQUIV_SECONDS  ?= 1500
EQUIV_DIR      := build/equiv
equiv_empty    :=
equiv_space    := $(equiv_empty) $(equiv_empty)
equiv_comma    := ,
EQUIV_NETLIST  ?= $(SYNTH_DIR)/$(TOP).v

# Slow-corner cells of the three threshold voltages, flops and the macro
EQUIV_LIBS := \
    $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,RVT LVT SLVT, \
        $(filter-out %250407.lib.gz,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))) \
    $(foreach vt,RVT LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

.PHONY: equiv

# The scan outputs leave both sides, and scan_en is held low, so the proof
# covers functional mode. eqcheck refuses paths through a link and inputs in
# its working folder, so it runs in the real folder with inputs in in/.
equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	    || (tail -5 $(EQUIV_DIR)/ref.log; exit 1)
	$(PYTHON) scripts/strip_ports.py $(TOP) scan_out < $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'hclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_SECONDS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQCHECK) --config job.yaml > verdict.txt 2>&1; \
	    status=$$?; grep -h "Verdict" verdict.txt equiv.log | tail -1; exit $$status
