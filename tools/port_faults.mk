# CORE RESET ACCESS AND STOMP COUNT TESTS
# Included from the top Makefile after RTL and RTL_1_7 are set. Each bench runs at both core periods and leaves its
# log and exit status. A run passes on exit 0 with the bench's closing pass line as the last line of its log, so a
# run that dies, fails to build or runs out of time fails.
PORT_FAULTS := build/port-faults
PORT_FAULTS_TIMEOUT := 300
PORT_FAULTS_MODELS := tb/cells/sg13g2_cells.sv \
                      $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                      $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
PORT_FAULTS_RUN = timeout $(PORT_FAULTS_TIMEOUT) $(SIMULATOR) sim --threads $(THREADS) --build-threads $(THREADS) \
                  --seed 1 -DFUNCTIONAL -nospecify -Itests

# Release 1.7, which has both faults, as its release commit makes it.
PORT_FAULTS_1_7_RTL ?= $(RTL_1_7)

# Closing lines of the failing cases: failures of the fault's own kind and no other.
PORT_FAULTS_HANDSHAKES := , [1-9][0-9]* handshake failures, 0 other failures, failed$$
PORT_FAULTS_DOUBLES := , \([1-9][0-9]*\) count failures, \1 doubled, 0 other failures, failed$$

# Arguments: run name, bench, the design, then plusargs.
define port_faults_run
	@mkdir -p $(PORT_FAULTS)
	@echo "$(2) on the $(1): $(4)"
	@start=$$(date +%s); \
	$(PORT_FAULTS_RUN) --top $(2) $(3) tests/$(2).sv $(PORT_FAULTS_MODELS) $(4) > $(PORT_FAULTS)/$(1).log 2>&1; \
	echo $$? > $(PORT_FAULTS)/$(1).rc; \
	echo "$(1): exit $$(cat $(PORT_FAULTS)/$(1).rc) after $$(( $$(date +%s) - start )) s"
endef

# Arguments: run name, closing word.
define port_faults_passes
	@closing=$$(grep '^$(2) check: ' $(PORT_FAULTS)/$(1).log); \
	if [ "$$(cat $(PORT_FAULTS)/$(1).rc)" = 0 ] && [ "$$(tail -n 1 $(PORT_FAULTS)/$(1).log)" = "$$closing" ] && \
	   echo "$$closing" | grep -q ', 0 other failures, passed$$'; then \
	  echo "PASS $(1): $$closing"; \
	else \
	  echo "FAIL $(1): $${closing:-no closing line}"; grep -m 5 -e '^FAIL' -e 'rror' $(PORT_FAULTS)/$(1).log; exit 1; \
	fi
endef

# Arguments: run name, closing word, the end that the closing line must have, the line that shows the fault. The run
# must end on exit 1 with that closing line and show at least one line of the fault.
define port_faults_fails
	@closing=$$(grep '^$(2) check: ' $(PORT_FAULTS)/$(1).log); \
	if [ "$$(cat $(PORT_FAULTS)/$(1).rc)" != 1 ] || [ "$$(tail -n 1 $(PORT_FAULTS)/$(1).log)" != "$$closing" ] || \
	   ! echo "$$closing" | grep -q '$(3)'; then \
	  echo "$(1) did not fail on the fault alone: $${closing:-no closing line}"; tail -5 $(PORT_FAULTS)/$(1).log; exit 1; \
	fi; \
	grep -m 3 '^$(4)' $(PORT_FAULTS)/$(1).log | grep . || { echo "$(1) failed, but showed no $(4) line"; exit 1; }; \
	echo "$$closing"
endef

.PHONY: core-reset-access core-reset-access-fails stomp-count stomp-count-fails

# A read and a write of PORT_CONFIG of port 2 and a read of ID, with rst_core_n falling in steps of 0.5 ns from four
# clk_cfg cycles before the edge that accepts the access to one cycle after it.
core-reset-access: $(RTL) tests/core_reset_access_tb.sv tests/fabric_harness.svh
	$(call port_faults_run,core-reset-access-6.667,core_reset_access_tb,$(RTL),+period_ns=6.667)
	$(call port_faults_run,core-reset-access-7.5,core_reset_access_tb,$(RTL),+period_ns=7.5)
	$(call port_faults_passes,core-reset-access-6.667,core-reset-access)
	$(call port_faults_passes,core-reset-access-7.5,core-reset-access)

# Frames from line port 0 cut through to line port 1 while rx_clk0 stops for 2 to 4 us, or with a pause of 100 to
# 300 rx_clk cycles, with good and bad ends, and whole frames between them.
stomp-count: $(RTL) tests/stomp_count_tb.sv tests/fabric_harness.svh
	$(call port_faults_run,stomp-count-6.667,stomp_count_tb,$(RTL),+period_ns=6.667)
	$(call port_faults_run,stomp-count-7.5,stomp_count_tb,$(RTL),+period_ns=7.5)
	$(call port_faults_passes,stomp-count-6.667,stomp-count)
	$(call port_faults_passes,stomp-count-7.5,stomp-count)

# FAILING CASES
# Release 1.7 must complete handshakes behind the core with rst_core_n low, and fail on nothing else, at both periods.
core-reset-access-fails: $(PORT_FAULTS_1_7_RTL) tests/core_reset_access_tb.sv tests/fabric_harness.svh
	$(call port_faults_run,release-1.7-core-reset-access-6.667,core_reset_access_tb,$(PORT_FAULTS_1_7_RTL),+period_ns=6.667)
	$(call port_faults_run,release-1.7-core-reset-access-7.5,core_reset_access_tb,$(PORT_FAULTS_1_7_RTL),+period_ns=7.5)
	$(call port_faults_fails,release-1.7-core-reset-access-6.667,core-reset-access,$(PORT_FAULTS_HANDSHAKES),HANDSHAKE cfg_)
	$(call port_faults_fails,release-1.7-core-reset-access-7.5,core-reset-access,$(PORT_FAULTS_HANDSHAKES),HANDSHAKE cfg_)
	@echo "release 1.7 took accesses behind the core in a core reset at both periods"

# Release 1.7 must count every mismatched frame twice, and fail on nothing else, at both periods.
stomp-count-fails: $(PORT_FAULTS_1_7_RTL) tests/stomp_count_tb.sv tests/fabric_harness.svh
	$(call port_faults_run,release-1.7-stomp-count-6.667,stomp_count_tb,$(PORT_FAULTS_1_7_RTL),+period_ns=6.667)
	$(call port_faults_run,release-1.7-stomp-count-7.5,stomp_count_tb,$(PORT_FAULTS_1_7_RTL),+period_ns=7.5)
	$(call port_faults_fails,release-1.7-stomp-count-6.667,stomp-count,$(PORT_FAULTS_DOUBLES),STOMPS tx1: .* rose by 2$$)
	$(call port_faults_fails,release-1.7-stomp-count-7.5,stomp-count,$(PORT_FAULTS_DOUBLES),STOMPS tx1: .* rose by 2$$)
	@echo "release 1.7 counted stomps twice at both periods"
