# RESET PATHS OF THE TRANSMIT PORTS
# The arrival of the core reset at the two registers of each transmit buffer's stale-word hold, and the worst path of
# each transmit drop to the pins, from a whole sign-off run of the layout (RESET_PATHS_RUN, default the release
# configuration's last whole run), at the slow and fast corners. The tables are written to $(RESET_PATHS_OUT).
RESET_PATHS_RUN ?= build/signoff/swf_150
RESET_PATHS_OUT ?= build/reset-paths
RESET_PATHS_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell
RESET_PATHS_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist
RESET_PATHS_LIBS_slow_1p08V_125C := $(RESET_PATHS_CELLS)_slow_1p08V_125C.lib $(RESET_PATHS_SRAM)_slow_1p08V_125C.lib
RESET_PATHS_LIBS_fast_1p32V_m40C := $(RESET_PATHS_CELLS)_fast_1p32V_m40C.lib $(RESET_PATHS_SRAM)_fast_1p32V_m55C.lib

.PHONY: reset-paths

reset-paths: scripts/reset_paths.tcl
	@test -f $(RESET_PATHS_RUN)/layout/final.odb || { echo "$(RESET_PATHS_RUN) holds no whole sign-off run"; exit 1; }
	@mkdir -p $(RESET_PATHS_OUT)
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  libs="$(RESET_PATHS_LIBS_slow_1p08V_125C)"; \
	  [ $$corner = fast_1p32V_m40C ] && libs="$(RESET_PATHS_LIBS_fast_1p32V_m40C)"; \
	  SKEW_RUN=$(RESET_PATHS_RUN) SKEW_CORNER=$$corner SKEW_LIBS="$$libs" SKEW_SDC=$(FUNC_SDC) \
	    SKEW_TABLE=$(RESET_PATHS_OUT)/$$corner.txt $(OPENROAD) -no_splash -threads $(THREADS) -exit scripts/reset_paths.tcl \
	    > $(RESET_PATHS_OUT)/$$corner.log 2>&1 || { grep -v WARNING $(RESET_PATHS_OUT)/$$corner.log | tail -5; exit 1; }; \
	  cat $(RESET_PATHS_OUT)/$$corner.txt; done
