# FOUR-STATE RESET CHECK
# Included from the top Makefile after the check's inputs are set. Registers and nets start unknown, and the timing
# checks of the cell models are off because the netlists carry no delays.
XCHECK_RUN = $(SIMULATOR) sim --top reset_xcheck_tb --seed 1 --threads $(THREADS) --build-threads $(THREADS) \
             -DFUNCTIONAL -nospecify $(XCHECK_BENCH)

# A run passes on exit 0 with the bench's closing count and no failed output. Arguments: run name, then the design.
define four_state
	@mkdir -p $(XCHECK)
	@$(XCHECK_RUN) $(2) $(XCHECK_MODELS) > $(XCHECK)/$(1).log 2>&1 \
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

xcheck-fails: $(XCHECK_CUT) $(RTL) $(XCHECK_BENCH)
	@if $(XCHECK_RUN) $(filter-out $(XCHECK_CUT_SOURCE),$(RTL)) $(XCHECK_CUT) $(XCHECK_MODELS) \
	    > $(XCHECK)/cut.log 2>&1; then \
	  echo "the check passed $(XCHECK_CUT)"; exit 1; fi
	@grep -q '^FAIL $(XCHECK_CUT_OUTPUT) ' $(XCHECK)/cut.log \
	  && grep -q '^outputs: [0-9]* passed, 1 failed$$' $(XCHECK)/cut.log \
	  || { tail -20 $(XCHECK)/cut.log; echo "the check did not fail $(XCHECK_CUT) on $(XCHECK_CUT_OUTPUT) alone"; exit 1; }
	@grep '^FAIL' $(XCHECK)/cut.log
	@echo "the check failed $(XCHECK_CUT) on $(XCHECK_CUT_OUTPUT)"
