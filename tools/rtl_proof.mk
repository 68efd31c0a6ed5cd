# RTL PROOF
# Included from the top Makefile after RTL is set. The design RTL is proved equal to the 1.1 RTL, exported by git
# from its commit, with clock gates read as enables: register by register with the reset window of the gates shut,
# and as it is at the outputs and macro pins from reset.
RTL_PROOF_WORK := build/rtl-proof
RTL_PROOF := tools/rtl_proof.sh
RTL_PROOF_BASE := b2b44df
# The held copy shuts the reset window of the clock gates for the register-by-register claim.
RTL_PROOF_HELD_FILE := swf_reset_ctrl.sv
RTL_PROOF_HELD_EDIT := s/assign core_in_reset = ~core_rst_n;/assign core_in_reset = 1'b0;/
RTL_PROOF_RUN = HELD_FILE=$(RTL_PROOF_HELD_FILE) HELD_EDIT="$(RTL_PROOF_HELD_EDIT)" $(RTL_PROOF)

# Each bad copy changes one line and must be told apart by the claim named with it. The first drops the read-back
# term from the enable of the table registers' gate, so a table read no longer loads table_wdata. The second keeps
# the host read gate open after reset, so the host read data load in every cycle.
RTL_PROOF_BAD_CLAIMS := claim reset
RTL_PROOF_BAD_FILE_claim := swf_regs.sv
RTL_PROOF_BAD_EDIT_claim := s/(write_start || command_finish || core_in_reset)/(write_start || core_in_reset)/
RTL_PROOF_BAD_FILE_reset := swf_egress.sv
RTL_PROOF_BAD_EDIT_reset := s/(read_load\[c\] || core_in_reset)/(read_load[c] || core_rst_n)/

.PHONY: rtl-proof rtl-proof-fails

# Only exit 0 passes. A difference exits 1 and an open answer 2, and both fail the target.
rtl-proof: $(RTL_PROOF) $(RTL)
	@mkdir -p $(RTL_PROOF_WORK)
	@$(RTL_PROOF_RUN) $(RTL_PROOF_WORK)/good $(RTL_PROOF_BASE) $(RTL) > $(RTL_PROOF_WORK)/good.log 2>&1; status=$$?; \
	  grep -e ': exit ' -e '^Verdict: ' -e '^Found difference' $(RTL_PROOF_WORK)/good.log; \
	  if [ $$status -ne 0 ]; then echo "the RTL is not proved equal to $(RTL_PROOF_BASE), see $(RTL_PROOF_WORK)/good.log"; exit 1; fi
	@echo "the RTL is proved equal to $(RTL_PROOF_BASE) register by register with the reset window shut, and at every output from reset"

# A bad copy passes only if the proof exits 1 on it, so an open answer (2) fails here too.
RTL_PROOF_BAD_TARGETS := $(addprefix rtl-proof-fails-,$(RTL_PROOF_BAD_CLAIMS))

.PHONY: $(RTL_PROOF_BAD_TARGETS)

rtl-proof-fails: $(RTL_PROOF_BAD_TARGETS)

$(RTL_PROOF_BAD_TARGETS): rtl-proof-fails-%: $(RTL_PROOF) $(RTL)
	@rm -rf $(RTL_PROOF_WORK)/bad-$*-rtl && mkdir -p $(RTL_PROOF_WORK)/bad-$*-rtl
	@cp $(RTL) $(RTL_PROOF_WORK)/bad-$*-rtl/
	@sed '$(RTL_PROOF_BAD_EDIT_$*)' $(filter %/$(RTL_PROOF_BAD_FILE_$*),$(RTL)) > $(RTL_PROOF_WORK)/bad-$*-rtl/$(RTL_PROOF_BAD_FILE_$*)
	@test "$$(diff $(filter %/$(RTL_PROOF_BAD_FILE_$*),$(RTL)) $(RTL_PROOF_WORK)/bad-$*-rtl/$(RTL_PROOF_BAD_FILE_$*) | grep -c '^<')" = 1 \
	  || { echo "the edit does not change exactly one line of $(RTL_PROOF_BAD_FILE_$*)"; exit 1; }
	@CLAIMS=$* $(RTL_PROOF_RUN) $(RTL_PROOF_WORK)/bad-$* $(RTL_PROOF_BASE) $(addprefix $(RTL_PROOF_WORK)/bad-$*-rtl/,$(notdir $(RTL))) \
	  > $(RTL_PROOF_WORK)/bad-$*.log 2>&1; status=$$?; \
	  grep -e ': exit ' -e ': not run' -e '^Verdict: ' -e '^Found difference' $(RTL_PROOF_WORK)/bad-$*.log; \
	  if [ $$status -ne 1 ]; then echo "the $* claim did not tell its bad copy apart, see $(RTL_PROOF_WORK)/bad-$*.log"; exit 1; fi
	@echo "the $* claim told the bad copy of $(RTL_PROOF_BAD_FILE_$*) apart from $(RTL_PROOF_BASE)"
