# ============================================================================
# tb.mk
# Testbench runs in the simulator and in Verilator
# ============================================================================

TB_TOP      := mistelbach_ni_tb
TB_FILES    := tb/mni_reference_model.sv tb/mni_tb_agents.sv tb/mni_tb_ahb_master.sv tb/mistelbach_ni_tb.sv
TB_RUNS     := workload switch epoch_loop drain_queue mesh_reset cfg_reset backpressure errors idle random
TB_DIR      := build/tb
TB_THREADS  := 2
TB_PERIOD   := 0.6667

# The clock gate wrapper instantiates the kit's gate cell, whose model is
# read from the platform in place.
TB_CELLS    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TB_DESIGN   ?= $(RTL_FILES) macros/fakeregfile_128x64.sv $(TB_CELLS)

VERILATOR   ?= verilator
TB_VFLAGS   := --timing --timescale 1ns/1ps --top-module $(TB_TOP)
TB_WAIVERS  := -Wno-WIDTH -Wno-INITIALDLY -Wno-ZERODLY -Wno-TIMESCALEMOD

.PHONY: sim sim-verilator tb-lint

# ============================================================================
# Simulator
# ============================================================================

# $(SIM) takes the top, then the sources, then the plusargs.
sim:
	@test -n "$(SIM)" || { echo "the simulator command SIM is not set"; exit 1; }
	@mkdir -p $(TB_DIR)
	@status=0; for run in $(TB_RUNS); do \
	    start=$$(date +%s.%N); \
	    $(SIM) $(TB_TOP) $(TB_DESIGN) $(TB_FILES) +test=$$run +period_ns=$(TB_PERIOD) > $(TB_DIR)/sim.$$run.log 2>&1; \
	    code=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    if [ $$code -eq 0 ] && grep -qx 'BENCH PASS' $(TB_DIR)/sim.$$run.log; then verdict=pass; else verdict=FAIL; status=1; fi; \
	    printf '%-14s %-5s %6.1f s\n' $$run $$verdict $$seconds; \
	done; exit $$status

# ============================================================================
# Verilator
# ============================================================================

$(TB_DIR)/verilator/V$(TB_TOP): $(TB_DESIGN) $(TB_FILES)
	@mkdir -p $(TB_DIR)/verilator
	$(VERILATOR) --binary --assert -Wno-fatal $(TB_VFLAGS) $(TB_WAIVERS) -j $(TB_THREADS) \
	    --Mdir $(TB_DIR)/verilator $(TB_DESIGN) $(TB_FILES) > $(TB_DIR)/verilator/build.log 2>&1 \
	    || (tail -30 $(TB_DIR)/verilator/build.log; exit 1)

sim-verilator: $(TB_DIR)/verilator/V$(TB_TOP)
	@status=0; for run in $(TB_RUNS); do \
	    start=$$(date +%s.%N); \
	    $< +test=$$run +period_ns=$(TB_PERIOD) > $(TB_DIR)/verilator.$$run.log 2>&1; \
	    code=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    if [ $$code -eq 0 ] && grep -qx 'BENCH PASS' $(TB_DIR)/verilator.$$run.log; then verdict=pass; else verdict=FAIL; status=1; fi; \
	    printf '%-14s %-5s %6.1f s\n' $$run $$verdict $$seconds; \
	done; exit $$status

# Warnings in the design's files are left to its own lint; any in the
# bench's files, or any error, fails.
tb-lint:
	@mkdir -p $(TB_DIR)
	@$(VERILATOR) --lint-only -Wno-fatal $(TB_VFLAGS) $(TB_WAIVERS) $(TB_DESIGN) $(TB_FILES) > $(TB_DIR)/lint.log 2>&1; \
	if grep -E '^%(Error|Warning-[A-Z]+: tb/)' $(TB_DIR)/lint.log; then exit 1; else echo "bench lint clean"; fi
