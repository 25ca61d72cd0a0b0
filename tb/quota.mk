# ============================================================================
# quota.mk
# Quota bench in the simulator and in Verilator
# ============================================================================

QUOTA_TOP      := mni_quota_tb
QUOTA_FILES    := tb/mni_reference_model.sv tb/mni_tb_agents.sv tb/mni_tb_ahb_master.sv tb/mni_quota_tb.sv
QUOTA_DIR      ?= build/quota
QUOTA_THREADS  := 4
QUOTA_PERIOD   := 0.6667

# Another copy of the RTL runs with its own file list here
QUOTA_DESIGN   ?= $(RTL_FILES) macros/fakeregfile_128x64.sv $(TB_CELLS)

QUOTA_VFLAGS   := --timing --timescale 1ns/1ps --top-module $(QUOTA_TOP)
QUOTA_WAIVERS  := -Wno-WIDTH -Wno-INITIALDLY -Wno-ZERODLY -Wno-TIMESCALEMOD

.PHONY: bench-quota FORCE

# ============================================================================
# Build
# ============================================================================

# The binary is rebuilt when the list of design files changes, not only
# when a file in it is newer.
$(QUOTA_DIR)/design.list: FORCE
	@mkdir -p $(@D)
	@echo "$(QUOTA_DESIGN)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(QUOTA_DIR)/verilator/V$(QUOTA_TOP): $(QUOTA_DIR)/design.list $(QUOTA_DESIGN) $(QUOTA_FILES)
	@mkdir -p $(QUOTA_DIR)/verilator
	$(VERILATOR) --binary --assert -Wno-fatal $(QUOTA_VFLAGS) $(QUOTA_WAIVERS) -j $(QUOTA_THREADS) \
	    --Mdir $(QUOTA_DIR)/verilator $(QUOTA_DESIGN) $(QUOTA_FILES) > $(QUOTA_DIR)/verilator/build.log 2>&1 \
	    || (tail -30 $(QUOTA_DIR)/verilator/build.log; exit 1)

# ============================================================================
# Runs
# ============================================================================

bench-quota: $(QUOTA_DIR)/verilator/V$(QUOTA_TOP)
	@test -n "$(SIM)" || { echo "the simulator command SIM is not set"; exit 1; }
	@status=0; for run in sim verilator; do \
	    start=$$(date +%s.%N); \
	    if [ $$run = sim ]; then \
	        $(SIM) $(QUOTA_TOP) $(QUOTA_DESIGN) $(QUOTA_FILES) +period_ns=$(QUOTA_PERIOD) \
	            > $(QUOTA_DIR)/$$run.log 2>&1; \
	    else \
	        $< +period_ns=$(QUOTA_PERIOD) > $(QUOTA_DIR)/$$run.log 2>&1; \
	    fi; \
	    code=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    if [ $$code -eq 0 ] && grep -qx 'BENCH PASS' $(QUOTA_DIR)/$$run.log; then \
	        verdict=pass; \
	    else \
	        verdict=FAIL; status=1; \
	    fi; \
	    printf 'quota %-10s %-5s %6.1f s\n' $$run $$verdict $$seconds; \
	done; exit $$status
