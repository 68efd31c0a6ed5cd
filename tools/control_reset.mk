# CONTROL PORT RESET TEST
# Included from the top Makefile after RTL and RTL_1_8 are set. The bench runs at both core periods and leaves its log
# and exit status. A run passes on exit 0 with the bench's closing pass line as the last line of its log, so a run that
# dies, fails to build or runs out of time fails.
CONTROL_RESET := build/control-reset
CONTROL_RESET_TIMEOUT := 120
CONTROL_RESET_SOURCES := tests/control_reset_tb.sv tests/fabric_harness.svh
CONTROL_RESET_MODELS := tb/cells/sg13g2_cells.sv \
                        $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                        $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CONTROL_RESET_RUN = timeout $(CONTROL_RESET_TIMEOUT) $(SIMULATOR) sim --threads $(THREADS) --build-threads $(THREADS) \
                    --seed 1 -DFUNCTIONAL -nospecify -Itests

# Release 1.8, which leaves the response outputs up for three clk_cfg edges of a control port reset.
CONTROL_RESET_1_8_RTL ?= $(RTL_1_8)

# Arguments: run name, the design, core period.
define control_reset_run
	@mkdir -p $(CONTROL_RESET)
	@echo "control_reset_tb on the $(1): +period_ns=$(3)"
	@start=$$(date +%s); \
	$(CONTROL_RESET_RUN) --top control_reset_tb $(2) tests/control_reset_tb.sv $(CONTROL_RESET_MODELS) \
	  +period_ns=$(3) > $(CONTROL_RESET)/$(1).log 2>&1; \
	echo $$? > $(CONTROL_RESET)/$(1).rc; \
	echo "$(1): exit $$(cat $(CONTROL_RESET)/$(1).rc) after $$(( $$(date +%s) - start )) s"
endef

# Arguments: run name. Trials and judged edges must both be counted, so a run that judged nothing fails.
define control_reset_passes
	@closing=$$(grep '^control-reset check: ' $(CONTROL_RESET)/$(1).log); \
	if [ "$$(cat $(CONTROL_RESET)/$(1).rc)" = 0 ] && [ "$$(tail -n 1 $(CONTROL_RESET)/$(1).log)" = "$$closing" ] && \
	   echo "$$closing" | grep -q ', [1-9][0-9]* trials, [1-9][0-9]* edges in reset judged, 0 reset-response failures, 0 other failures, passed$$'; then \
	  echo "PASS $(1): $$closing"; \
	else \
	  echo "FAIL $(1): $${closing:-no closing line}"; grep -m 5 -e '^FAIL' -e 'rror' $(CONTROL_RESET)/$(1).log; exit 1; \
	fi
endef

# Arguments: run name. The run must end on exit 1 with reset-response failures alone, show at least one RESET_RESPONSE
# line, and count responses that rose in the reset as well as responses that were up at the fall.
define control_reset_fails
	@closing=$$(grep '^control-reset check: ' $(CONTROL_RESET)/$(1).log); \
	if [ "$$(cat $(CONTROL_RESET)/$(1).rc)" != 1 ] || [ "$$(tail -n 1 $(CONTROL_RESET)/$(1).log)" != "$$closing" ] || \
	   ! echo "$$closing" | grep -q ', [1-9][0-9]* reset-response failures, 0 other failures, failed$$'; then \
	  echo "$(1) did not fail on the response outputs alone: $${closing:-no closing line}"; \
	  tail -5 $(CONTROL_RESET)/$(1).log; exit 1; \
	fi; \
	grep -m 3 '^RESET_RESPONSE ' $(CONTROL_RESET)/$(1).log | grep . \
	  || { echo "$(1) failed, but showed no RESET_RESPONSE line"; exit 1; }; \
	grep '^reset responses: [1-9][0-9]* rose in the reset, [1-9][0-9]* up at the fall$$' $(CONTROL_RESET)/$(1).log \
	  || { echo "$(1) did not fail on both a rising and a standing response"; exit 1; }; \
	echo "$$closing"
endef

.PHONY: control-reset control-reset-fails

# Reads and writes of SAF_LIMIT and PORT_CONFIG of port 2 and of ID, with rst_cfg_n falling in steps of 1.3 ns from
# the edge that starts the access to three clk_cfg cycles after its response, taken at once or held by the master.
control-reset: $(RTL) $(CONTROL_RESET_SOURCES)
	$(call control_reset_run,control-reset-6.667,$(RTL),6.667)
	$(call control_reset_run,control-reset-7.5,$(RTL),7.5)
	$(call control_reset_passes,control-reset-6.667)
	$(call control_reset_passes,control-reset-7.5)

# FAILING CASE
# Release 1.8 must hold cfg_rvalid or cfg_bvalid high at edges in a control port reset, and fail on nothing else, at
# both periods.
control-reset-fails: $(CONTROL_RESET_1_8_RTL) $(CONTROL_RESET_SOURCES)
	$(call control_reset_run,release-1.8-control-reset-6.667,$(CONTROL_RESET_1_8_RTL),6.667)
	$(call control_reset_run,release-1.8-control-reset-7.5,$(CONTROL_RESET_1_8_RTL),7.5)
	$(call control_reset_fails,release-1.8-control-reset-6.667)
	$(call control_reset_fails,release-1.8-control-reset-7.5)
	@echo "release 1.8 left its response outputs high in a control port reset at both periods"
