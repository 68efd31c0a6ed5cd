# FOUR-STATE RESET CHECK
# Included from the top Makefile after the check's inputs are set. Registers and nets start unknown, and the timing
# checks of the cell models are off because the netlists carry no delays.
XCHECK_RUN = $(SIMULATOR) sim --top reset_xcheck_tb --seed 1 --threads $(THREADS) --build-threads $(THREADS) \
             -DFUNCTIONAL -nospecify $(XCHECK_BENCH)

# A run passes on exit 0 with the bench's closing count and no failed output. Arguments: run name, the design, then
# plusargs of the bench.
define four_state
	@mkdir -p $(XCHECK)
	@$(XCHECK_RUN) $(2) $(XCHECK_MODELS) $(3) > $(XCHECK)/$(1).log 2>&1 \
	  && grep -q '^outputs: [0-9]* passed, 0 failed$$' $(XCHECK)/$(1).log \
	  || { grep -v -e '^PASS' -e '^NOTE' $(XCHECK)/$(1).log | tail -20; \
	       echo "four-state reset check of the $(1) failed, see $(XCHECK)/$(1).log"; exit 1; }
	@echo "four-state reset check of the $(1): $$(grep '^outputs:' $(XCHECK)/$(1).log)"
endef

xcheck-rtl: $(RTL) $(XCHECK_BENCH)
	$(call four_state,rtl,$(RTL))

xcheck-netlist: $(BUILD)/1_synth.v $(XCHECK_BENCH)
	$(call four_state,netlist,$<)

xcheck-placed: $(BASE)/8_detail_place.v $(XCHECK_BENCH)
	$(call four_state,placed,$<)

xcheck-final: $(BUILD)/13_final.v $(XCHECK_BENCH)
	$(call four_state,final,$<)

# TX_CLK STOPPED
# The same resets with tx_clk never toggling. The transmit pins must come out of the reset known without any edge.
.PHONY: xcheck-rtl-stopped xcheck-netlist-stopped xcheck-stopped-1.3 xcheck-release-1.3

xcheck: xcheck-rtl-stopped xcheck-netlist-stopped

xcheck-rtl-stopped: $(RTL) $(XCHECK_BENCH)
	$(call four_state,rtl-stopped,$(RTL),+tx_clk_stopped)

xcheck-netlist-stopped: $(BUILD)/1_synth.v $(XCHECK_BENCH)
	$(call four_state,netlist-stopped,$<,+tx_clk_stopped)

# The 1.3 RTL, whose transmit output stage has no reset, must fail with tx_clk stopped, on transmit outputs alone.
XCHECK_RELEASE_COMMIT := c47e65b
XCHECK_RELEASE := build/release-$(XCHECK_RELEASE_COMMIT)
XCHECK_TX_OUTPUTS := 12

# The export is a target of its own, because make expands the whole recipe, and its file list, before the first line
# runs.
xcheck-release-1.3:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) release-export RELEASE=1.3 \
	  RELEASE_COMMIT=$(XCHECK_RELEASE_COMMIT)

xcheck-stopped-1.3: xcheck-release-1.3 $(XCHECK_BENCH)
	@mkdir -p $(XCHECK)
	@if $(XCHECK_RUN) $(XCHECK_RELEASE)/rtl/swf_pkg.sv \
	    $(filter-out %/swf_pkg.sv,$(sort $(wildcard $(XCHECK_RELEASE)/rtl/swf_*.sv))) $(XCHECK_MODELS) \
	    +tx_clk_stopped > $(XCHECK)/release-1.3-stopped.log 2>&1; then \
	  echo "the check passed the 1.3 RTL with tx_clk stopped"; exit 1; fi
	@grep -q '^outputs: [0-9]* passed, $(XCHECK_TX_OUTPUTS) failed$$' $(XCHECK)/release-1.3-stopped.log \
	  && test "$$(grep '^FAIL' $(XCHECK)/release-1.3-stopped.log | grep -c '^FAIL tx[0-2]_\(valid\|start\|end\|error\) ')" \
	    = $(XCHECK_TX_OUTPUTS) \
	  || { tail -20 $(XCHECK)/release-1.3-stopped.log; \
	       echo "the check did not fail the 1.3 RTL on its transmit outputs alone"; exit 1; }
	@grep -m 3 '^FAIL' $(XCHECK)/release-1.3-stopped.log
	@echo "four-state reset check of the 1.3 RTL with tx_clk stopped: $$(grep '^outputs:' \
	  $(XCHECK)/release-1.3-stopped.log), all on transmit outputs"

xcheck-fails: $(XCHECK_CUT) $(RTL) $(XCHECK_BENCH)
	@if $(XCHECK_RUN) $(filter-out $(XCHECK_CUT_SOURCE),$(RTL)) $(XCHECK_CUT) $(XCHECK_MODELS) \
	    > $(XCHECK)/cut.log 2>&1; then \
	  echo "the check passed $(XCHECK_CUT)"; exit 1; fi
	@grep -q '^FAIL $(XCHECK_CUT_OUTPUT) ' $(XCHECK)/cut.log \
	  && grep -q '^outputs: [0-9]* passed, 1 failed$$' $(XCHECK)/cut.log \
	  || { tail -20 $(XCHECK)/cut.log; echo "the check did not fail $(XCHECK_CUT) on $(XCHECK_CUT_OUTPUT) alone"; exit 1; }
	@grep '^FAIL' $(XCHECK)/cut.log
	@echo "the check failed $(XCHECK_CUT) on $(XCHECK_CUT_OUTPUT)"
