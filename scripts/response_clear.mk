# CLEAR OF THE CONTROL PORT'S RESPONSE OUTPUTS
# The fall of rst_cfg_n to the fall of cfg_bvalid and cfg_rvalid, timed through reset pins at the slow and fast
# corners on a whole sign-off run of the layout (RESPONSE_CLEAR_RUN, default the 150 MHz configuration's), against
# the interface note's bound of 4 ns (section Resets and lost clocks). The failing case times the same run against a
# bound of 1 ns, which both outputs must miss at the slow corner.
RESPONSE_CLEAR_RUN ?= build/signoff/swf_1_10_150
RESPONSE_CLEAR_OUT ?= build/response-clear
RESPONSE_CLEAR_BOUND := 4.0
RESPONSE_CLEAR_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell
RESPONSE_CLEAR_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist
RESPONSE_CLEAR_LIBS_slow_1p08V_125C := $(RESPONSE_CLEAR_CELLS)_slow_1p08V_125C.lib \
                                       $(RESPONSE_CLEAR_SRAM)_slow_1p08V_125C.lib
RESPONSE_CLEAR_LIBS_fast_1p32V_m40C := $(RESPONSE_CLEAR_CELLS)_fast_1p32V_m40C.lib \
                                       $(RESPONSE_CLEAR_SRAM)_fast_1p32V_m55C.lib

# Arguments: run folder, corner, bound, table name.
define response_clear_run
	CLEAR_RUN=$(1) CLEAR_CORNER=$(2) CLEAR_BOUND=$(3) CLEAR_LIBS="$(RESPONSE_CLEAR_LIBS_$(2))" CLEAR_SDC=$(FUNC_SDC) \
	  CLEAR_TABLE=$(RESPONSE_CLEAR_OUT)/$(4).txt $(OPENROAD) -no_splash -threads $(THREADS) -exit \
	  scripts/response_clear.tcl > $(RESPONSE_CLEAR_OUT)/$(4).log 2>&1; echo $$? > $(RESPONSE_CLEAR_OUT)/$(4).rc
endef

.PHONY: response-clear response-clear-fails

response-clear: scripts/response_clear.tcl
	@test -f $(RESPONSE_CLEAR_RUN)/layout/final.odb || { echo "$(RESPONSE_CLEAR_RUN) holds no whole sign-off run"; exit 1; }
	@mkdir -p $(RESPONSE_CLEAR_OUT)
	@$(call response_clear_run,$(RESPONSE_CLEAR_RUN),slow_1p08V_125C,$(RESPONSE_CLEAR_BOUND),slow)
	@$(call response_clear_run,$(RESPONSE_CLEAR_RUN),fast_1p32V_m40C,$(RESPONSE_CLEAR_BOUND),fast)
	@cat $(RESPONSE_CLEAR_OUT)/slow.txt $(RESPONSE_CLEAR_OUT)/fast.txt 2>/dev/null; \
	for corner in slow fast; do \
	  test "$$(cat $(RESPONSE_CLEAR_OUT)/$$corner.rc)" = 0 && test "$$(grep -c '^PASS' $(RESPONSE_CLEAR_OUT)/$$corner.txt)" = 2 \
	    || { grep -v WARNING $(RESPONSE_CLEAR_OUT)/$$corner.log | tail -5; echo "the clear missed its bound or was not timed at the $$corner corner"; exit 1; }; \
	done

response-clear-fails: scripts/response_clear.tcl
	@test -f $(RESPONSE_CLEAR_RUN)/layout/final.odb || { echo "$(RESPONSE_CLEAR_RUN) holds no whole sign-off run"; exit 1; }
	@mkdir -p $(RESPONSE_CLEAR_OUT)
	@$(call response_clear_run,$(RESPONSE_CLEAR_RUN),slow_1p08V_125C,1.0,bound-1ns)
	@cat $(RESPONSE_CLEAR_OUT)/bound-1ns.txt 2>/dev/null; \
	test "$$(cat $(RESPONSE_CLEAR_OUT)/bound-1ns.rc)" = 1 \
	  && test "$$(grep -c '^FAIL slow_1p08V_125C  *rst_cfg_n fall to cfg_[br]valid .* FAIL over the bound of 1.000 ns' \
	       $(RESPONSE_CLEAR_OUT)/bound-1ns.txt)" = 2 \
	  || { echo "the check did not fail both outputs against a bound of 1 ns"; exit 1; }
	@echo "the check failed both outputs against a bound of 1 ns"
