# HOST OVERRUN AND GATE REWRITE TESTS
# Included from the top Makefile after RTL is set. Each run leaves its log and exit status, and passes on exit 0
# with the bench's closing pass line as its last line. A run that dies or runs out of time leaves no such line.
OVERRUN := build/overrun
OVERRUN_TIMEOUT := 600
OVERRUN_MODELS := tb/cells/sg13g2_cells.sv \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
OVERRUN_RUN = timeout $(OVERRUN_TIMEOUT) $(SIMULATOR) sim --threads $(THREADS) --build-threads $(THREADS) --seed 1 \
              -DFUNCTIONAL -nospecify -Itests

# Release 1.5 as make release-export lays it out from its release commit.
OVERRUN_RELEASE := build/release-$(RELEASE_COMMIT_1.5)
OVERRUN_RELEASE_RTL = $(OVERRUN_RELEASE)/rtl/swf_pkg.sv \
                      $(filter-out %/swf_pkg.sv,$(sort $(wildcard $(OVERRUN_RELEASE)/rtl/swf_*.sv)))

# Arguments: run name, bench, closing word, the design, then plusargs.
define overrun_run
	@mkdir -p $(OVERRUN)
	@echo "$(2) on the $(1): $(5)"
	@start=$$(date +%s); \
	$(OVERRUN_RUN) --top $(2) $(4) tests/$(2).sv $(OVERRUN_MODELS) $(5) > $(OVERRUN)/$(1).log 2>&1; \
	echo $$? > $(OVERRUN)/$(1).rc; \
	echo "$(1): exit $$(cat $(OVERRUN)/$(1).rc) after $$(( $$(date +%s) - start )) s"
endef

# Argument: run name, closing word. The closing line must be the log's last line and end in passed.
define overrun_passes
	@closing=$$(grep '^$(2) check: ' $(OVERRUN)/$(1).log); \
	grep -e '^frame [0-9]*:' -e '^probe:' $(OVERRUN)/$(1).log | head -3; \
	if [ "$$(cat $(OVERRUN)/$(1).rc)" = 0 ] && [ "$$(tail -n 1 $(OVERRUN)/$(1).log)" = "$$closing" ] && \
	   echo "$$closing" | grep -q ', 0 failures, passed$$'; then \
	  echo "PASS $(1): $$closing"; \
	else \
	  echo "FAIL $(1): $${closing:-no closing line}"; grep -m 5 -e '^FAIL' -e 'rror' $(OVERRUN)/$(1).log; exit 1; \
	fi
endef

# Arguments: run name, closing word, the line that the failure must show. The run must end on exit 1 with the
# closing failed line and show at least one line of the kind named.
define overrun_fails
	@closing=$$(grep '^$(2) check: ' $(OVERRUN)/$(1).log); \
	if [ "$$(cat $(OVERRUN)/$(1).rc)" != 1 ] || [ "$$(tail -n 1 $(OVERRUN)/$(1).log)" != "$$closing" ] || \
	   ! echo "$$closing" | grep -q ', [1-9][0-9]* failures, failed$$'; then \
	  echo "$(1) did not end on the closing failed line: $${closing:-no closing line}"; tail -5 $(OVERRUN)/$(1).log; exit 1; \
	fi; \
	shown=$$(grep -c '^$(3)' $(OVERRUN)/$(1).log); \
	grep -m 3 '^$(3)' $(OVERRUN)/$(1).log; \
	echo "$$closing"; \
	[ $$shown -gt 0 ] || { echo "$(1) failed, but not on $(3)"; exit 1; }
endef

.PHONY: host-overrun host-overrun-fails host-overrun-smallest gate-rewrite gate-rewrite-fails overrun-release \
        gate-rewrite-landing gate-rewrite-landing-fails

overrun-release:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) release-export RELEASE=1.5

# Host frames at 6.667 ns with BYTE_TIME at 273, and the two settings that pace them for their period.
host-overrun: $(RTL) tests/host_overrun_tb.sv tests/fabric_harness.svh
	$(call overrun_run,host-273,host_overrun_tb,host-overrun,$(RTL),+period_ns=6.667)
	$(call overrun_run,host-7.5,host_overrun_tb,host-overrun,$(RTL),+period_ns=7.5)
	$(call overrun_run,host-307,host_overrun_tb,host-overrun,$(RTL),+period_ns=6.667 +byte_time=307)
	$(call overrun_passes,host-273,host-overrun)
	$(call overrun_passes,host-7.5,host-overrun)
	$(call overrun_passes,host-307,host-overrun)

# BYTE_TIME 1 paces the host at nothing, so the transmit buffer alone holds the frame back.
host-overrun-smallest: $(RTL) tests/host_overrun_tb.sv tests/fabric_harness.svh
	$(call overrun_run,host-1,host_overrun_tb,host-overrun,$(RTL),+period_ns=6.667 +byte_time=1)
	$(call overrun_passes,host-1,host-overrun)

# FAILING CASE
# Release 1.5 at 6.667 ns must send every frame short with txN_error low at 273, and short at BYTE_TIME 1. At the
# two settings for their period it must pass.
host-overrun-fails: overrun-release tests/host_overrun_tb.sv tests/fabric_harness.svh
	$(call overrun_run,release-1.5-host-273,host_overrun_tb,host-overrun,$(OVERRUN_RELEASE_RTL),+period_ns=6.667)
	$(call overrun_run,release-1.5-host-7.5,host_overrun_tb,host-overrun,$(OVERRUN_RELEASE_RTL),+period_ns=7.5)
	$(call overrun_run,release-1.5-host-307,host_overrun_tb,host-overrun,$(OVERRUN_RELEASE_RTL),+period_ns=6.667 +byte_time=307)
	$(call overrun_run,release-1.5-host-1,host_overrun_tb,host-overrun,$(OVERRUN_RELEASE_RTL),+period_ns=6.667 +byte_time=1)
	$(call overrun_fails,release-1.5-host-273,host-overrun,SHORT tx)
	$(call overrun_fails,release-1.5-host-1,host-overrun,SHORT tx)
	@grep -q '^host-overrun check: .*, 6 frames, 0 whole, 6 short without error, 6 failures, failed$$' \
	  $(OVERRUN)/release-1.5-host-273.log || { echo "release 1.5 did not send all six frames short"; exit 1; }
	$(call overrun_passes,release-1.5-host-7.5,host-overrun)
	$(call overrun_passes,release-1.5-host-307,host-overrun)
	@echo "release 1.5 sent every host frame short without an error at 6.667 ns and 273, short at 1, and passed at 7.5 ns and 307"

gate-rewrite: $(RTL) tests/gate_rewrite_tb.sv tests/fabric_harness.svh
	$(call overrun_run,gate-rewrite,gate_rewrite_tb,gate-rewrite,$(RTL),+period_ns=6.667)
	$(call overrun_passes,gate-rewrite,gate-rewrite)

# FAILING CASE
# Release 1.5 must fail on frames that overran their window, and on nothing else.
gate-rewrite-fails: overrun-release tests/gate_rewrite_tb.sv tests/fabric_harness.svh
	$(call overrun_run,release-1.5-gate-rewrite,gate_rewrite_tb,gate-rewrite,$(OVERRUN_RELEASE_RTL),+period_ns=6.667)
	$(call overrun_fails,release-1.5-gate-rewrite,gate-rewrite,OVERRUN)
	@[ "$$(grep -c '^FAIL' $(OVERRUN)/release-1.5-gate-rewrite.log)" = \
	   "$$(grep -c '^FAIL.*lies outside entry\|^FAIL.*granted with' $(OVERRUN)/release-1.5-gate-rewrite.log)" ] \
	  || { grep '^FAIL' $(OVERRUN)/release-1.5-gate-rewrite.log | grep -v 'lies outside entry\|granted with' | head -3; \
	       echo "release 1.5 failed on something else than the window"; exit 1; }
	@echo "release 1.5 granted frames that overran their window after a write that met a running list"

# LANDING
# The same bench reads the edge at which the new value lands in the design's register and the edge of the arbiter's
# answer, and judges every frame decided after the landing, whose byte 15 the ports alone place before the write's
# answer. The first 1.6 RTL failed it (runs/testbench_1_6.rst), and the fixed one passes.
gate-rewrite-landing: $(RTL) tests/gate_rewrite_tb.sv tests/fabric_harness.svh
	$(call overrun_run,gate-rewrite-landing,gate_rewrite_tb,gate-rewrite,-DLANDING $(RTL),+period_ns=6.667)
	$(call overrun_passes,gate-rewrite-landing,gate-rewrite)

gate-rewrite-landing-fails: overrun-release tests/gate_rewrite_tb.sv tests/fabric_harness.svh
	$(call overrun_run,release-1.5-gate-rewrite-landing,gate_rewrite_tb,gate-rewrite,-DLANDING $(OVERRUN_RELEASE_RTL),+period_ns=6.667)
	$(call overrun_fails,release-1.5-gate-rewrite-landing,gate-rewrite,OVERRUN)
	@echo "release 1.5 granted frames decided after the landing that overran their window"
