# STOP-RESTART ACCEPTANCE
# Read alone with -f, this file is the first in MAKEFILE_LIST. Included, the top Makefile is.
STOP_RESTART_ALONE := $(filter $(lastword $(MAKEFILE_LIST)),$(firstword $(MAKEFILE_LIST)))
STOP_RESTART_DIR := build/stop-restart
STOP_RESTART_SEEDS ?= $(shell seq 1 20)
STOP_RESTART_JOBS ?= 4
STOP_RESTART_PERIOD_NS ?= 7.5
STOP_RESTART_NETLIST ?= $(or $(BUILD),build/flow)/13_final.v
KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS ?= build/dft/models/sg13g2_stdcell.v
SRAM_MODELS ?= $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

STOP_RESTART_RTL := rtl/swf_pkg.sv $(filter-out rtl/swf_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
                    tb/cells/sg13g2_cells.sv
STOP_RESTART_BENCH := tb/swf_model_pkg.sv tb/swf_tb.sv
STOP_RESTART_CELLS := $(CELL_MODELS) tests/cells/sg13g2_slgcp_1.v

# Every flop and memory starts from a random value of its own seed, and an error does not end
# the run, so that a failed seed still prints its closing count of stops and losses.
STOP_RESTART_BUILD := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
                      --x-initial unique --x-assign unique --top-module swf_tb -o swf_tb
STOP_RESTART_ARGS := +test=clock_stop +period_ns=$(STOP_RESTART_PERIOD_NS) +verilator+error+limit+1000 \
                     +verilator+rand+reset+2

.PHONY: stop-restart stop-restart-rtl stop-restart-netlist stop-restart-fails

stop-restart: stop-restart-rtl stop-restart-netlist

# BUILD
$(STOP_RESTART_DIR)/rtl/swf_tb: $(STOP_RESTART_RTL) $(SRAM_MODELS) $(STOP_RESTART_BENCH)
	@mkdir -p $(@D)
	$(STOP_RESTART_BUILD) -Mdir $(@D) $^ > $(STOP_RESTART_DIR)/rtl.build.log 2>&1 \
	  || { tail -40 $(STOP_RESTART_DIR)/rtl.build.log; exit 1; }

$(STOP_RESTART_DIR)/netlist/swf_tb: $(STOP_RESTART_NETLIST) $(STOP_RESTART_CELLS) $(SRAM_MODELS) \
                                    $(STOP_RESTART_BENCH)
	@mkdir -p $(@D)
	$(STOP_RESTART_BUILD) -Mdir $(@D) $^ > $(STOP_RESTART_DIR)/netlist.build.log 2>&1 \
	  || { tail -40 $(STOP_RESTART_DIR)/netlist.build.log; exit 1; }
	@echo "$(STOP_RESTART_NETLIST)" > $(@D)/netlist.txt

# The netlist and the cell models are made by the top Makefile, from the flow and from the
# kit's Liberty. Read alone, this file hands both to it.
ifneq ($(STOP_RESTART_ALONE),)
$(STOP_RESTART_NETLIST) $(CELL_MODELS):
	+$(MAKE) --no-print-directory -f Makefile $@
endif

# RUN THE SEEDS
# Arguments: run name, then the bench. A seed passes when its run ends with BENCH PASS and
# nothing failed on the way. The closing line of the run gives its stops, losses and worst
# recovery.
define stop_restart_seeds
	@rm -rf $(STOP_RESTART_DIR)/$(1)-$(STOP_RESTART_PERIOD_NS)-runs
	@mkdir -p $(STOP_RESTART_DIR)/$(1)-$(STOP_RESTART_PERIOD_NS)-runs
	@echo "stop-restart on the $(1) at $(STOP_RESTART_PERIOD_NS) ns: $(words $(STOP_RESTART_SEEDS)) seeds of test clock_stop"
	@printf '%s\n' $(STOP_RESTART_SEEDS) | xargs -P $(STOP_RESTART_JOBS) -I SEED sh -c \
	  '$(2) $(STOP_RESTART_ARGS) +seed=SEED +verilator+seed+SEED \
	     > $(STOP_RESTART_DIR)/$(1)-$(STOP_RESTART_PERIOD_NS)-runs/seed-SEED.log 2>&1; \
	   echo $$? > $(STOP_RESTART_DIR)/$(1)-$(STOP_RESTART_PERIOD_NS)-runs/seed-SEED.rc'
	@passed=0; failed=0; stops=0; losses=0; worst=0; \
	for seed in $(STOP_RESTART_SEEDS); do \
	  log=$(STOP_RESTART_DIR)/$(1)-$(STOP_RESTART_PERIOD_NS)-runs/seed-$$seed.log; \
	  counts=$$(sed -n 's/^clock_stop: \([0-9]*\) stops, \([0-9]*\) losses, worst recovery \([0-9.]*\) ns$$/\1 \2 \3/p' $$log); \
	  if [ "$$(cat $(STOP_RESTART_DIR)/$(1)-$(STOP_RESTART_PERIOD_NS)-runs/seed-$$seed.rc)" = 0 ] && [ -n "$$counts" ] && \
	     [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && \
	     ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" $$log; then \
	    verdict=PASS; passed=$$((passed + 1)); \
	  else \
	    verdict=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  set -- $${counts:-0 ? 0}; \
	  [ "$$2" = "?" ] || losses=$$((losses + $$2)); stops=$$((stops + $$1)); \
	  ceiling=$$(awk -v value=$$3 'BEGIN { printf "%d", (value == int(value)) ? value : int(value) + 1 }'); \
	  [ $$ceiling -gt $$worst ] && worst=$$ceiling; \
	  printf "%-4s seed %3d  %3d stops  %2s losses  worst recovery %5d ns  %s\n" $$verdict $$seed $$1 "$$2" \
	    $$ceiling "$$(grep -m 1 '^BENCH FAIL at' $$log | cut -c 1-100)"; \
	done; \
	echo "stop-restart on the $(1): $$passed passed, $$failed failed, $$stops stops, $$losses losses, worst recovery $$worst ns"; \
	[ $$failed -eq 0 ]
endef

stop-restart-rtl: $(STOP_RESTART_DIR)/rtl/swf_tb
	$(call stop_restart_seeds,rtl,$<)

stop-restart-netlist: $(STOP_RESTART_DIR)/netlist/swf_tb
	@echo "netlist: $$(cat $(STOP_RESTART_DIR)/netlist/netlist.txt)"
	$(call stop_restart_seeds,netlist,$<)

# FAILING CASE
# A recovery bound of 50 ns, which no port meets, must fail the run on that bound.
stop-restart-fails: $(STOP_RESTART_DIR)/rtl/swf_tb
	@mkdir -p $(STOP_RESTART_DIR)/fails
	@if $< $(STOP_RESTART_ARGS) +seed=1 +max_recovery_ns=50 > $(STOP_RESTART_DIR)/fails/seed-1.log 2>&1 && \
	    [ "$$(grep -v '^- ' $(STOP_RESTART_DIR)/fails/seed-1.log | tail -n 1)" = "BENCH PASS" ]; then \
	  echo "the run passed with +max_recovery_ns=50"; exit 1; fi
	@grep -q "to forward again, above 50 ns" $(STOP_RESTART_DIR)/fails/seed-1.log \
	  || { tail -20 $(STOP_RESTART_DIR)/fails/seed-1.log; echo "the run did not fail on the recovery bound"; exit 1; }
	@grep -m 3 "^BENCH FAIL at" $(STOP_RESTART_DIR)/fails/seed-1.log
	@echo "the run failed seed 1 on a recovery bound of 50 ns"
