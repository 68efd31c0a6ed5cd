# SYNCHRONIZER FIRST STAGES
# The check reads the netlists as they stand and never rebuilds them: run make layout first. It exits 1 on a first
# stage that drives more than the next stage, and 2 when it cannot read or trace its inputs.
FLOW_HOME ?= /opt/orfs/flow
PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
FUNC_SDC ?= constraints/swf_func.sdc
SYNC_REPORTS ?= build/sync-check
SYNC_LIBERTY = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
SYNC_STAGES = python3 scripts/check_sync_stages.py $(addprefix --liberty ,$(SYNC_LIBERTY)) --sdc $(FUNC_SDC)

# The 1.0 transmit port held off a frame start from the first request stage, and the 1.0 control slave cleared its
# request lines from the first flop behind cfg_rst_n.
SYNC_FAULTS_1_0 := g_tx_port[0].u_tx_port.request_stages[0] g_tx_port[1].u_tx_port.request_stages[0] \
                   g_tx_port[2].u_tx_port.request_stages[0] u_cfg.reset_seen
SYNC_CASE := tests/cases/sync_first_stage_1_0.v
# Release 1.0's netlists, as make release RELEASE=1.0 builds them from its release commit.
SYNC_1_0 ?= $(RELEASE_DIR)/build/flow
SYNC_TWIN := tests/cases/sync_first_stage_moved.v
# A clock gate that opens on the core reset clocks one register that the reset does not clear, and its twin has
# that register cleared as well. Only the twin may pass.
SYNC_GATE_CASE := tests/cases/sync_reset_gate_unreset.v
SYNC_GATE_TWIN := tests/cases/sync_reset_gate_cleared.v

# $(1) netlist, $(2) report; sets result to the check's exit status and failed to the sorted failing registers.
define sync_run
test -f $(1) || { echo "$(1) is missing: run make layout first"; exit 1; }; \
$(SYNC_STAGES) $(1) > $(2) 2>&1; result=$$?; \
failed=$$(sed -n 's/^FAIL \([^:]*\):.*/\1/p' $(2) | LC_ALL=C sort | tr '\n' ' '); \
echo "$(1): $$(tail -1 $(2))"; grep '^FAIL\|^ERROR' $(2) | cut -c1-200
endef

.PHONY: check-sync-stages check-sync-stages-1.0 check-sync-stages-fails check-sync-stages-synth sync-case

check-sync-stages:
	@mkdir -p $(SYNC_REPORTS)
	@status=0; for netlist in $(BUILD)/1_synth.v $(BUILD)/13_final.v; do \
	  $(call sync_run,$$netlist,$(SYNC_REPORTS)/$(notdir $(BUILD))_$$(basename $$netlist .v).txt); \
	  test $$result = 0 || status=1; done; exit $$status

check-sync-stages-1.0:
	@mkdir -p $(SYNC_REPORTS)
	@status=0; for stage in 1_synth 13_final; do \
	  $(call sync_run,$(SYNC_1_0)/$$stage.v,$(SYNC_REPORTS)/release_1_0_$$stage.txt); \
	  if [ $$result != 1 ] || [ "$$failed" != "$(sort $(SYNC_FAULTS_1_0)) " ]; then \
	    echo "$(SYNC_1_0)/$$stage.v must fail on exactly $(sort $(SYNC_FAULTS_1_0))"; status=1; fi; done; exit $$status

check-sync-stages-fails:
	@mkdir -p $(SYNC_REPORTS)
	@$(call sync_run,$(SYNC_CASE),$(SYNC_REPORTS)/case.txt); \
	  if [ $$result != 1 ] || ! grep -q '^FAIL .*request_stages\[0\]:' $(SYNC_REPORTS)/case.txt; then \
	    echo "the check must fail $(SYNC_CASE) on request_stages[0]"; exit 1; fi
	@$(call sync_run,$(SYNC_TWIN),$(SYNC_REPORTS)/twin.txt); \
	  if [ $$result != 0 ] || ! grep -q '^PASS .*request_stages\[0\] -> .*request_stages\[1\]$$' $(SYNC_REPORTS)/twin.txt; then \
	    echo "the check must pass $(SYNC_TWIN) on request_stages[0]"; exit 1; fi
	@$(call sync_run,$(SYNC_GATE_CASE),$(SYNC_REPORTS)/gate_case.txt); \
	  if [ $$result != 1 ] || ! grep -q '^FAIL u_gate\.u_cell:' $(SYNC_REPORTS)/gate_case.txt; then \
	    echo "the check must fail $(SYNC_GATE_CASE) on u_gate.u_cell"; exit 1; fi
	@$(call sync_run,$(SYNC_GATE_TWIN),$(SYNC_REPORTS)/gate_twin.txt); \
	  if [ $$result != 0 ] || grep -q 'u_gate\.u_cell' $(SYNC_REPORTS)/gate_twin.txt; then \
	    echo "the check must pass $(SYNC_GATE_TWIN) with no first stage at u_gate.u_cell"; exit 1; fi
	@echo "the check failed $(SYNC_CASE) on request_stages[0] and $(SYNC_GATE_CASE) on u_gate.u_cell, and passed their twins"

# Cuts both cases again from the 1.0 synthesized netlist.
sync-case:
	python3 scripts/sync_case.py $(SYNC_1_0)/1_synth.v $(addprefix --liberty ,$(SYNC_LIBERTY)) --sdc $(FUNC_SDC) \
	  --stage 'g_tx_port[0].u_tx_port.request_stages[0]' --out $(SYNC_CASE) --moved $(SYNC_TWIN)

# The synthesized netlist of the current RTL alone, which needs no layout.
check-sync-stages-synth: $(BASE)/1_synth.v
	@mkdir -p $(SYNC_REPORTS)
	@$(call sync_run,$<,$(SYNC_REPORTS)/synth.txt); exit $$result
