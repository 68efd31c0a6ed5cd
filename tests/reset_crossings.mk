# RESET CROSSINGS
# The check reads the netlists as they stand and never rebuilds them: run make layout first. It exits 1 on a
# finding and 2 when it cannot read or trace its inputs.
FLOW_HOME ?= /opt/orfs/flow
PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
FUNC_SDC ?= constraints/swf_func.sdc
RDC_REPORTS ?= build/reset-crossings
RDC_LIBERTY = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
RESET_CROSSINGS = python3 scripts/check_reset_crossings.py $(addprefix --liberty ,$(RDC_LIBERTY)) --sdc $(FUNC_SDC)

# Release 1.7's synthesized netlist, as make release RELEASE=1.7 builds it, and the case cut from it.
RDC_1_7 ?= build/release-$(RELEASE_COMMIT_1.7)/build/eco/1_synth.v
RDC_CASE := tests/cases/reset_crossings_1_7.v
RDC_CASE_FINDINGS := u_cfg.request_valid u_cfg.request_wdata[0] u_cfg.phase[*] u_cfg.cfg_rdata[0] u_cfg.answer_code[0]

# $(1) netlist, $(2) report; sets result to the check's exit status.
define rdc_run
test -f $(1) || { echo "$(1) is missing: run make layout first"; exit 1; }; \
$(RESET_CROSSINGS) $(1) > $(2) 2>&1; result=$$?; \
echo "$(1): $$(tail -1 $(2))"; grep '^FAIL\|^ERROR' $(2) | cut -c1-200
endef

.PHONY: check-reset-crossings check-reset-crossings-synth check-reset-crossings-fails reset-crossings-case

check-reset-crossings:
	@mkdir -p $(RDC_REPORTS)
	@status=0; for netlist in $(BUILD)/1_synth.v $(BUILD)/13_final.v; do \
	  $(call rdc_run,$$netlist,$(RDC_REPORTS)/$(notdir $(BUILD))_$$(basename $$netlist .v).txt); \
	  test $$result = 0 || status=1; done; exit $$status

check-reset-crossings-synth:
	@mkdir -p $(RDC_REPORTS)
	@$(call rdc_run,$(BUILD)/1_synth.v,$(RDC_REPORTS)/synth.txt); test $$result = 0

# The case must fail on both rules: the request lines loaded from phase, and phase sampling response_valid. Its copy
# with a second flop behind the first stage of the core reset synchronizer must lose that stage's exemption.
RDC_LOADED := $(RDC_REPORTS)/case_loaded.v

check-reset-crossings-fails:
	@mkdir -p $(RDC_REPORTS)
	@$(call rdc_run,$(RDC_CASE),$(RDC_REPORTS)/case.txt); \
	  if [ $$result != 1 ] \
	    || ! grep -q '^FAIL u_cfg\.request_valid: rule A from u_cfg\.phase\[0\.\.2\]' $(RDC_REPORTS)/case.txt \
	    || ! grep -q '^FAIL u_cfg\.phase\[0\]: rule B from u_regs\.response_valid$$' $(RDC_REPORTS)/case.txt; then \
	    echo "the check must fail $(RDC_CASE) on rule A at u_cfg.request_valid and rule B at u_cfg.phase[0]"; exit 1; fi
	@sed 's/^endmodule$$/  wire extra_stage;\n  sg13g2_dfrbpq_1 extra (.CLK(_05176_), .D(\\u_cfg.u_core_reset_sync.stage1 ), .RESET_B(cut_high), .Q(extra_stage));\nendmodule/' \
	  $(RDC_CASE) > $(RDC_LOADED)
	@$(call rdc_run,$(RDC_LOADED),$(RDC_REPORTS)/case_loaded.txt) > /dev/null; \
	  if [ $$result != 1 ] || ! grep '^FAIL u_cfg\.u_core_reset_sync\.stage1: .* first stage but drives .*extra$$' \
	    $(RDC_REPORTS)/case_loaded.txt; then \
	    echo "the check must refuse the exemption of u_cfg.u_core_reset_sync.stage1 in $(RDC_LOADED)"; exit 1; fi
	@echo "the check failed $(RDC_CASE) on both rules and $(RDC_LOADED) on the loaded first stage"

$(RDC_1_7):
	@$(MAKE) --no-print-directory release RELEASE=1.7 RELEASE_RUN=eco-synth > /dev/null
	@ls $@ > /dev/null

reset-crossings-case: $(RDC_1_7)
	@mkdir -p $(RDC_REPORTS)
	$(RESET_CROSSINGS) $(RDC_1_7) --cut $(RDC_CASE) --origin $(RDC_1_7) \
	  $(foreach finding,$(RDC_CASE_FINDINGS),--keep '$(finding)') > $(RDC_REPORTS)/cut.txt; \
	  status=$$?; tail -2 $(RDC_REPORTS)/cut.txt; test $$status = 1
