# RECEIVE CUT TEST
# Included from the top Makefile after RTL and RTL_1_7 are set. The run and verdict rules are those of port_faults.mk,
# and the logs go to build/port-faults.
RECEIVE_CUT_FILES := tests/receive_cut_tb.sv tests/fabric_harness.svh

# The mutant that the test is written to kill, in which the parser of port 0 alone never sends the error word of a cut
# frame. It is built in a copy of rtl/ that differs from it in one line.
RECEIVE_CUT_PATCH := tests/mutants/receive_cut_stuck.patch
RECEIVE_CUT_MUTANT := build/receive-cut/mutant
RECEIVE_CUT_MUTANT_RTL := $(BASE_RTL:%=$(RECEIVE_CUT_MUTANT)/%)

$(RECEIVE_CUT_MUTANT_RTL) &: $(BASE_RTL) $(RECEIVE_CUT_PATCH)
	@rm -rf $(RECEIVE_CUT_MUTANT)
	@mkdir -p $(RECEIVE_CUT_MUTANT)/rtl
	@cp $(BASE_RTL) $(RECEIVE_CUT_MUTANT)/rtl/
	@patch -s -p1 -d $(RECEIVE_CUT_MUTANT) < $(RECEIVE_CUT_PATCH) || { rm -rf $(RECEIVE_CUT_MUTANT); exit 1; }
	@changed=$$(for file in $(BASE_RTL); do diff $$file $(RECEIVE_CUT_MUTANT)/$$file; done | grep -c '^[<>]'); \
	test "$$changed" = 2 || { rm -rf $(RECEIVE_CUT_MUTANT); echo "$(RECEIVE_CUT_PATCH) changed $$changed lines"; exit 1; }
	@echo "$(RECEIVE_CUT_MUTANT)/rtl holds the mutant"

# Closing lines that the failing cases accept. The mutant must fail on its cut frames and the frames after them
# alone. Release 1.7 may fail only on stomps counted twice, the fault that stomp-count-fails shows.
RECEIVE_CUT_MUTANT_END := , 0 counted twice, [0-9]* following-frame failures, 0 other failures, failed$$
RECEIVE_CUT_1_7_END := , \([0-9]*\) stomp failures, \1 counted twice, 0 following-frame failures, 0 other failures, [a-z]*$$

# Arguments: run name. The run must pass on exit 0 or fail on exit 1, with the 1.7 end.
define receive_cut_release
	@closing=$$(grep '^receive-cut check: ' $(PORT_FAULTS)/$(1).log); \
	verdict=$$(cat $(PORT_FAULTS)/$(1).rc):$${closing##*, }; \
	if [ "$$(tail -n 1 $(PORT_FAULTS)/$(1).log)" != "$$closing" ] || ! echo "$$closing" | grep -q '$(RECEIVE_CUT_1_7_END)' || \
	   { [ "$$verdict" != 0:passed ] && [ "$$verdict" != 1:failed ]; }; then \
	  echo "$(1) failed on more than stomps counted twice: $${closing:-no closing line}"; tail -5 $(PORT_FAULTS)/$(1).log; \
	  exit 1; \
	fi; \
	echo "$(1): $$closing"
endef

.PHONY: receive-cut receive-cut-fails receive-cut-1.7

# Frames from line port 0 to line port 1, or flooded to ports 1, 2 and the host, cut by RX_RESET of port 0 or by a
# stop of rx_clk0 at ten bytes of a 200-byte and a 1,518-byte frame, each followed by three frames once the port is up.
receive-cut: $(RTL) $(RECEIVE_CUT_FILES)
	$(call port_faults_run,receive-cut-6.667,receive_cut_tb,$(RTL),+period_ns=6.667)
	$(call port_faults_run,receive-cut-7.5,receive_cut_tb,$(RTL),+period_ns=7.5)
	$(call port_faults_passes,receive-cut-6.667,receive-cut)
	$(call port_faults_passes,receive-cut-7.5,receive-cut)

# FAILING CASE
receive-cut-fails: $(RECEIVE_CUT_MUTANT_RTL) $(RECEIVE_CUT_FILES)
	$(call port_faults_run,mutant-receive-cut-6.667,receive_cut_tb,$(RECEIVE_CUT_MUTANT_RTL),+period_ns=6.667)
	$(call port_faults_run,mutant-receive-cut-7.5,receive_cut_tb,$(RECEIVE_CUT_MUTANT_RTL),+period_ns=7.5)
	$(call port_faults_fails,mutant-receive-cut-6.667,receive-cut,$(RECEIVE_CUT_MUTANT_END),\(STOMP\|FOLLOW\) )
	$(call port_faults_fails,mutant-receive-cut-7.5,receive-cut,$(RECEIVE_CUT_MUTANT_END),\(STOMP\|FOLLOW\) )
	@echo "the mutant failed on its cut frames and the frames after them at both periods"

# RELEASE 1.7
receive-cut-1.7: $(RTL_1_7) $(RECEIVE_CUT_FILES)
	$(call port_faults_run,release-1.7-receive-cut-6.667,receive_cut_tb,$(RTL_1_7),+period_ns=6.667)
	$(call port_faults_run,release-1.7-receive-cut-7.5,receive_cut_tb,$(RTL_1_7),+period_ns=7.5)
	$(call receive_cut_release,release-1.7-receive-cut-6.667)
	$(call receive_cut_release,release-1.7-receive-cut-7.5)
