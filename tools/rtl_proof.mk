# RTL PROOF
# Included from the top Makefile after RTL is set. The design RTL is proved equal to the 1.1 RTL, exported by git
# from its commit, at every register and output from reset, with clock gates read as enables.
RTL_PROOF_WORK := build/rtl-proof
RTL_PROOF := tools/rtl_proof.sh
RTL_PROOF_BASE := b2b44df

# The bad copy drops the read-back term from the enable of the table registers' gate, so a table read no longer
# loads table_wdata. The proof must find that difference.
RTL_PROOF_BAD_FILE := swf_regs.sv
RTL_PROOF_BAD_EDIT := s/(write_start || command_finish || table_clearing)/(write_start || table_clearing)/
RTL_PROOF_BAD := $(RTL_PROOF_WORK)/bad-rtl

.PHONY: rtl-proof rtl-proof-fails

# Only exit 0 passes. A difference exits 1 and an open answer 2, and both fail the target.
rtl-proof: $(RTL_PROOF) $(RTL)
	@mkdir -p $(RTL_PROOF_WORK)
	@$(RTL_PROOF) $(RTL_PROOF_WORK)/good $(RTL_PROOF_BASE) $(RTL) > $(RTL_PROOF_WORK)/good.log 2>&1; status=$$?; \
	  grep -e ': exit ' -e '^Verdict: ' -e '^Found difference' $(RTL_PROOF_WORK)/good.log; \
	  if [ $$status -ne 0 ]; then echo "the RTL is not proved equal to $(RTL_PROOF_BASE), see $(RTL_PROOF_WORK)/good.log"; exit 1; fi
	@echo "the RTL is proved equal to $(RTL_PROOF_BASE) at every register and output from reset"

# The bad copy passes only if the proof exits 1 on it, so an open answer (2) fails here too.
rtl-proof-fails: $(RTL_PROOF) $(RTL)
	@rm -rf $(RTL_PROOF_BAD) && mkdir -p $(RTL_PROOF_BAD)
	@cp $(RTL) $(RTL_PROOF_BAD)/
	@sed '$(RTL_PROOF_BAD_EDIT)' $(filter %/$(RTL_PROOF_BAD_FILE),$(RTL)) > $(RTL_PROOF_BAD)/$(RTL_PROOF_BAD_FILE)
	@test "$$(diff $(filter %/$(RTL_PROOF_BAD_FILE),$(RTL)) $(RTL_PROOF_BAD)/$(RTL_PROOF_BAD_FILE) | grep -c '^<')" = 1 \
	  || { echo "the edit does not change exactly one line of $(RTL_PROOF_BAD_FILE)"; exit 1; }
	@$(RTL_PROOF) $(RTL_PROOF_WORK)/bad $(RTL_PROOF_BASE) $(addprefix $(RTL_PROOF_BAD)/,$(notdir $(RTL))) \
	  > $(RTL_PROOF_WORK)/bad.log 2>&1; status=$$?; \
	  grep -e ': exit ' -e '^Verdict: ' -e '^Found difference' $(RTL_PROOF_WORK)/bad.log; \
	  if [ $$status -ne 1 ]; then echo "the bad copy was not told apart, see $(RTL_PROOF_WORK)/bad.log"; exit 1; fi
	@echo "the proof told the bad copy of $(RTL_PROOF_BAD_FILE) apart from $(RTL_PROOF_BASE)"
