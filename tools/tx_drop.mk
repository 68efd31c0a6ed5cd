# TRANSMIT DROP TEST
# Included from the top Makefile after RTL, CELL_MODELS and SRAM_MODELS are set. The RTL and the netlist run with
# the cell models of the stop-restart test. A seed passes on exit 0 with the bench's closing pass line.
# Each core period keeps its own results, so that both grades can be run side by side.
TX_DROP_PERIOD_NS ?= 7.5
TX_DROP := build/tx-drop/$(TX_DROP_PERIOD_NS)
TX_DROP_SEEDS ?= 1 2 3 4 5 6 7 8
TX_DROP_ARGS ?= +drops=20
TX_DROP_NETLIST ?= $(BUILD)/13_final.v
TX_DROP_MODELS := $(CELL_MODELS) tests/cells/sg13g2_slgcp_1.v $(SRAM_MODELS)
TX_DROP_RUN = $(SIMULATOR) sim --top tx_drop_tb --threads $(THREADS) --build-threads $(THREADS) -DFUNCTIONAL -nospecify

# Release 1.3 as make release-export lays it out from its release commit. Its transmit ports have no lost
# decision register, so the bench times that drop from the last tx_clk edge.
TX_DROP_RELEASE_COMMIT := $(RELEASE_COMMIT_1.3)
TX_DROP_RELEASE := build/release-$(TX_DROP_RELEASE_COMMIT)
TX_DROP_RELEASE_RTL = $(TX_DROP_RELEASE)/rtl/swf_pkg.sv \
                      $(filter-out %/swf_pkg.sv,$(sort $(wildcard $(TX_DROP_RELEASE)/rtl/swf_*.sv)))

# Arguments: run name, the design, then options of the simulator. Each seed leaves its log and exit status.
define tx_drop_seeds
	@rm -rf $(TX_DROP)/$(1)
	@mkdir -p $(TX_DROP)/$(1)
	@echo "tx-drop on the $(1): seeds $(TX_DROP_SEEDS)"
	@for seed in $(TX_DROP_SEEDS); do \
	  $(TX_DROP_RUN) --seed $$seed $(3) $(2) tests/tx_drop_tb.sv $(TX_DROP_MODELS) $(TX_DROP_ARGS) \
	    +period_ns=$(TX_DROP_PERIOD_NS) > $(TX_DROP)/$(1)/seed-$$seed.log 2>&1; \
	  echo $$? > $(TX_DROP)/$(1)/seed-$$seed.rc; \
	done
endef

# Every seed must end on exit 0 with the closing pass line. Argument: run name.
define tx_drop_passes
	@passed=0; failed=0; \
	for seed in $(TX_DROP_SEEDS); do \
	  log=$(TX_DROP)/$(1)/seed-$$seed.log; \
	  closing=$$(grep '^tx-drop check: ' $$log); \
	  if [ "$$(cat $(TX_DROP)/$(1)/seed-$$seed.rc)" = 0 ] && [ "$$(tail -n 1 $$log)" = "$$closing" ] && \
	     echo "$$closing" | grep -q ', 0 drop failures, 0 other failures, passed$$'; then \
	    passed=$$((passed + 1)); echo "PASS seed $$seed: $$closing"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL seed $$seed: $${closing:-no closing line}"; \
	    grep -m 3 -e '^DROP' -e '^FAIL' -e '^POINTER' -e 'error' $$log; \
	  fi; \
	done; \
	echo "tx-drop on the $(1): $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

.PHONY: tx-drop tx-drop-1.3 tx-drop-netlist tx-drop-release stale-word-skew-netlist stale-word-skew-netlist-fails

tx-drop: $(RTL) tests/tx_drop_tb.sv $(TX_DROP_MODELS)
	$(call tx_drop_seeds,rtl,$(RTL))
	$(call tx_drop_passes,rtl)

tx-drop-netlist: tests/tx_drop_tb.sv $(TX_DROP_MODELS)
	@test -f $(TX_DROP_NETLIST) || { echo "$(TX_DROP_NETLIST) is missing"; exit 1; }
	@echo "netlist: $(TX_DROP_NETLIST), md5 $$(md5sum < $(TX_DROP_NETLIST) | cut -c 1-32)"
	$(call tx_drop_seeds,netlist,$(TX_DROP_NETLIST),-DNETLIST)
	$(call tx_drop_passes,netlist)

tx-drop-release:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) release-export RELEASE=1.3 \
	  RELEASE_COMMIT=$(TX_DROP_RELEASE_COMMIT)

# FAILING CASE
# The 1.3 RTL must fail on the drop checks and on nothing else. A seed that does not reach its closing line, or
# fails on anything else, fails the target, and so does a run in which every seed passes.
tx-drop-1.3: tx-drop-release tests/tx_drop_tb.sv $(TX_DROP_MODELS)
	@test -f $(TX_DROP_RELEASE)/rtl/swf_tx_port.sv || { echo "$(TX_DROP_RELEASE)/rtl holds no transmit port"; exit 1; }
	$(call tx_drop_seeds,release-1.3,$(TX_DROP_RELEASE_RTL),-DNO_LOST_REGISTER)
	@dropped=0; clean=0; broken=0; \
	for seed in $(TX_DROP_SEEDS); do \
	  log=$(TX_DROP)/release-1.3/seed-$$seed.log; \
	  status=$$(cat $(TX_DROP)/release-1.3/seed-$$seed.rc); \
	  closing=$$(grep '^tx-drop check: ' $$log); \
	  if [ "$$status" = 1 ] && [ "$$(tail -n 1 $$log)" = "$$closing" ] && \
	     echo "$$closing" | grep -q ', [1-9][0-9]* drop failures, 0 other failures, failed$$' && \
	     grep -q '^DROP port' $$log; then \
	    dropped=$$((dropped + 1)); echo "drop failures seed $$seed: $$closing"; grep -m 1 '^DROP' $$log; \
	  elif [ "$$status" = 0 ] && echo "$$closing" | grep -q ', passed$$'; then \
	    clean=$$((clean + 1)); echo "clean seed $$seed: $$closing"; \
	  else \
	    broken=$$((broken + 1)); echo "broken seed $$seed (exit $$status): $${closing:-no closing line}"; \
	    grep -m 2 -e '^FAIL' -e '^ERROR' -e ': error' $$log; \
	  fi; \
	done; \
	echo "tx-drop on release 1.3: $$dropped failed on the drop checks, $$clean passed, $$broken broken"; \
	[ $$broken -eq 0 ] || { echo "the test did not run cleanly on the 1.3 RTL"; exit 1; }; \
	[ $$clean -eq 0 ] || { echo "a seed passed the 1.3 RTL"; exit 1; }; \
	echo "the test failed the 1.3 RTL on the drop checks"

# RESET SKEW ON THE NETLIST
# The stale-word testbench holds parts of the design and runs on the RTL alone, so the netlist takes the skew of
# core_down and write_live in this testbench, by holding the late flop's output net. Its bad case is a skew of 24 ns,
# over three clk_core periods, which the design does not cover: a write pointer must then change in a core reset.
stale-word-skew-netlist: tests/tx_drop_tb.sv $(TX_DROP_MODELS)
	@test -f $(TX_DROP_NETLIST) || { echo "$(TX_DROP_NETLIST) is missing"; exit 1; }
	@echo "netlist: $(TX_DROP_NETLIST), md5 $$(md5sum < $(TX_DROP_NETLIST) | cut -c 1-32)"
	$(call tx_drop_seeds,netlist-skew,$(TX_DROP_NETLIST),-DNETLIST -DRESET_SKEW)
	$(call tx_drop_passes,netlist-skew)
	@grep -h '^reset skew:' $(TX_DROP)/netlist-skew/seed-*.log

stale-word-skew-netlist-fails: tests/tx_drop_tb.sv $(TX_DROP_MODELS)
	@test -f $(TX_DROP_NETLIST) || { echo "$(TX_DROP_NETLIST) is missing"; exit 1; }
	@mkdir -p $(TX_DROP)/netlist-skew-bad
	@if $(TX_DROP_RUN) --seed 1 -DNETLIST -DRESET_SKEW $(TX_DROP_NETLIST) tests/tx_drop_tb.sv $(TX_DROP_MODELS) \
	    $(TX_DROP_ARGS) +period_ns=$(TX_DROP_PERIOD_NS) +skew_ns=24 > $(TX_DROP)/netlist-skew-bad/seed-1.log 2>&1; then \
	  echo "the test passed a skew of 24 ns"; exit 1; fi
	@grep -q '^tx-drop check: .*, 0 drop failures, 1 other failures, failed$$' $(TX_DROP)/netlist-skew-bad/seed-1.log \
	  && grep -q '^POINTER port' $(TX_DROP)/netlist-skew-bad/seed-1.log \
	  || { tail -20 $(TX_DROP)/netlist-skew-bad/seed-1.log; echo "the test did not fail on the write pointer alone"; exit 1; }
	@grep -m 2 '^POINTER' $(TX_DROP)/netlist-skew-bad/seed-1.log
	@echo "the test failed a skew of 24 ns on the write pointer"
