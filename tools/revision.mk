# REVISION TEST
# Included from the top Makefile after RTL, RTL_1_9, BUILD, CELL_MODELS and SRAM_MODELS are set. The RTL and
# the netlist run with the cell models of the transmit drop test, at both core periods. A run passes on exit 0 with
# the bench's closing pass line as its last line. A run that dies or runs out of time leaves no such line.
REVISION := build/revision
REVISION_PERIODS := 6.667 7.5
REVISION_TIMEOUT := 600
REVISION_NETLIST ?= $(BUILD)/13_final.v
REVISION_BASE_NETLIST ?= build/release-$(RELEASE_COMMIT_1.9)/build/flow/13_final.v
REVISION_MODELS := $(CELL_MODELS) tests/cells/sg13g2_slgcp_1.v $(SRAM_MODELS)
REVISION_FILES := tests/revision_tb.sv tests/fabric_harness.svh
REVISION_RUN = timeout $(REVISION_TIMEOUT) $(SIMULATOR) sim --top revision_tb --threads $(THREADS) \
               --build-threads $(THREADS) --seed 1 -DFUNCTIONAL -nospecify -Itests

# Arguments: run name, the design. Each period leaves its log and exit status.
define revision_runs
	@rm -rf $(REVISION)/$(1)
	@mkdir -p $(REVISION)/$(1)
	@for period in $(REVISION_PERIODS); do \
	  start=$$(date +%s); \
	  $(REVISION_RUN) $(2) tests/revision_tb.sv $(REVISION_MODELS) +period_ns=$$period \
	    > $(REVISION)/$(1)/$$period.log 2>&1; \
	  echo $$? > $(REVISION)/$(1)/$$period.rc; \
	  echo "revision on the $(1) at $$period ns: exit $$(cat $(REVISION)/$(1)/$$period.rc) after $$(( $$(date +%s) - start )) s"; \
	done
endef

# Every period must end on exit 0 with the closing pass line. Argument: run name.
define revision_passes
	@passed=0; failed=0; \
	for period in $(REVISION_PERIODS); do \
	  log=$(REVISION)/$(1)/$$period.log; \
	  closing=$$(grep '^revision check: ' $$log); \
	  if [ "$$(cat $(REVISION)/$(1)/$$period.rc)" = 0 ] && [ "$$(tail -n 1 $$log)" = "$$closing" ] && \
	     echo "$$closing" | grep -q ', 0 ID failures, [0-9]* PORT_STATUS reads, 0 other failures, passed$$'; then \
	    passed=$$((passed + 1)); echo "PASS $$period ns: $$closing"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$period ns: $${closing:-no closing line}"; \
	    grep -m 5 -e '^ID ' -e '^FAIL' -e 'rror' $$log; \
	  fi; \
	done; \
	echo "revision on the $(1): $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

# Release 1.9 reads 0x53574604. Each period must end on exit 1 with the closing failed line, every ID read must have
# failed on that value with OKAY, and nothing else may fail. Arguments: run name, the design's name.
define revision_fails
	@wrong=0; broken=0; \
	for period in $(REVISION_PERIODS); do \
	  log=$(REVISION)/$(1)/$$period.log; \
	  closing=$$(grep '^revision check: ' $$log); \
	  reads=$$(echo "$$closing" | sed -n 's/.*, \([0-9]*\) ID reads, .*/\1/p'); \
	  old=$$(grep -c '^ID .*: read 0x53574604, RRESP 00, expected 0x53574605$$' $$log); \
	  if [ "$$(cat $(REVISION)/$(1)/$$period.rc)" = 1 ] && [ "$$(tail -n 1 $$log)" = "$$closing" ] && \
	     echo "$$closing" | grep -q ", $$reads ID failures, [0-9]* PORT_STATUS reads, 0 other failures, failed$$" && \
	     [ "$$reads" -gt 0 ] && [ "$$old" = "$$reads" ] && [ "$$(grep -c '^ID ' $$log)" = "$$reads" ]; then \
	    wrong=$$((wrong + 1)); echo "failed on ID at $$period ns: $$closing"; grep -m 1 '^ID ' $$log; \
	  else \
	    broken=$$((broken + 1)); echo "broken at $$period ns (exit $$(cat $(REVISION)/$(1)/$$period.rc)): $${closing:-no closing line}"; \
	    grep -v '^ID .*: read 0x53574604, RRESP 00' $$log | grep -m 3 -e '^ID ' -e '^FAIL' -e 'rror'; \
	  fi; \
	done; \
	echo "revision on the $(1): $$wrong failed on ID alone, $$broken did not"; \
	[ $$broken -eq 0 ] || { echo "the test did not fail the $(2) on ID alone at every period"; exit 1; }; \
	echo "the test failed the $(2) on ID 0x53574604 at every period"
endef

.PHONY: revision revision-netlist revision-fails revision-netlist-fails

revision: $(RTL) $(REVISION_FILES) $(REVISION_MODELS)
	$(call revision_runs,rtl,$(RTL))
	$(call revision_passes,rtl)

revision-netlist: $(REVISION_FILES) $(REVISION_MODELS)
	@test -f $(REVISION_NETLIST) || { echo "$(REVISION_NETLIST) is missing"; exit 1; }
	@echo "netlist: $(REVISION_NETLIST), md5 $$(md5sum < $(REVISION_NETLIST) | cut -c 1-32)"
	$(call revision_runs,netlist,$(REVISION_NETLIST))
	$(call revision_passes,netlist)

# FAILING CASES
# The 1.9 RTL, and the 1.9 final netlist that make release RELEASE=1.9 lays out.
revision-fails: $(RTL_1_9) $(REVISION_FILES) $(REVISION_MODELS)
	$(call revision_runs,rtl-1.9,$(RTL_1_9))
	$(call revision_fails,rtl-1.9,1.9 RTL)

revision-netlist-fails: $(REVISION_FILES) $(REVISION_MODELS)
	@test -f $(REVISION_BASE_NETLIST) || { echo "$(REVISION_BASE_NETLIST) is missing"; exit 1; }
	@echo "netlist: $(REVISION_BASE_NETLIST), md5 $$(md5sum < $(REVISION_BASE_NETLIST) | cut -c 1-32)"
	$(call revision_runs,netlist-1.9,$(REVISION_BASE_NETLIST))
	$(call revision_fails,netlist-1.9,1.9 netlist)
