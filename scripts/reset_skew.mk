# RESET SKEW AT THE STALE-WORD HOLD
# The arrival of the core reset at the two registers of each transmit buffer's stale-word hold, from a whole sign-off
# run of the layout (RESET_SKEW_RUN, default the release configuration's last whole run), at the slow and fast
# corners. The table is written to $(RESET_SKEW_OUT).
RESET_SKEW_RUN ?= build/signoff/swf_1_4
RESET_SKEW_OUT ?= build/reset-skew
RESET_SKEW_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell
RESET_SKEW_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist
RESET_SKEW_LIBS_slow_1p08V_125C := $(RESET_SKEW_CELLS)_slow_1p08V_125C.lib $(RESET_SKEW_SRAM)_slow_1p08V_125C.lib
RESET_SKEW_LIBS_fast_1p32V_m40C := $(RESET_SKEW_CELLS)_fast_1p32V_m40C.lib $(RESET_SKEW_SRAM)_fast_1p32V_m55C.lib

.PHONY: reset-skew

reset-skew: scripts/reset_skew.tcl
	@test -f $(RESET_SKEW_RUN)/layout/final.odb || { echo "$(RESET_SKEW_RUN) holds no whole sign-off run"; exit 1; }
	@mkdir -p $(RESET_SKEW_OUT)
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  libs="$(RESET_SKEW_LIBS_slow_1p08V_125C)"; \
	  [ $$corner = fast_1p32V_m40C ] && libs="$(RESET_SKEW_LIBS_fast_1p32V_m40C)"; \
	  SKEW_RUN=$(RESET_SKEW_RUN) SKEW_CORNER=$$corner SKEW_LIBS="$$libs" SKEW_SDC=$(FUNC_SDC) \
	    SKEW_TABLE=$(RESET_SKEW_OUT)/$$corner.txt $(OPENROAD) -no_splash -threads $(THREADS) -exit scripts/reset_skew.tcl \
	    > $(RESET_SKEW_OUT)/$$corner.log 2>&1 || { grep -v WARNING $(RESET_SKEW_OUT)/$$corner.log | tail -5; exit 1; }; \
	  cat $(RESET_SKEW_OUT)/$$corner.txt; done
