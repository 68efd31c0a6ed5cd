# RTL PROOF OF THE CROSSBAR SLICES
# Included from the top Makefile after RTL is set, with rtl_proof_1_5.mk. The design RTL is proved equal to the RTL
# of 74caf91, the commit before the crossbar's word select was split into slices, register by register with every
# register paired by name and nothing held but scan_en. The window flags of the line egresses' gate schedulers are cut
# on both sides, since a later commit lets a MAX_FRAME or BYTE_TIME write clear them.
RTL_PROOF_CROSSBAR_WORK := build/rtl-proof-crossbar
RTL_PROOF_CROSSBAR := tools/rtl_proof_1_5.sh
RTL_PROOF_CROSSBAR_TOOLS := $(RTL_PROOF_CROSSBAR) tools/rtl_proof_netlist.py
RTL_PROOF_CROSSBAR_BASE := 74caf91
RTL_PROOF_CROSSBAR_FITS := $(foreach port,0 1 2,$(foreach flag,cut_fits stored_fits,$(foreach bit,0 1, \
  g_gate[$(port)].u_gate_sched.$(flag)[$(bit)])))
RTL_PROOF_CROSSBAR_RUN = CUT='$(strip $(RTL_PROOF_CROSSBAR_FITS))' CUT_BASE=12 CUT_DESIGN=12 CLAIM=claim ALIGNED=0 \
  $(RTL_PROOF_CROSSBAR)

# BAD COPIES
# Each changes one line of the crossbar output logic that the slices left as it was. target swaps the two buffer
# classes of a stored word, taken tells every requesting input that its word was taken, not only the one granted,
# and last moves the round robin's last winner by the requests, which every slice's grant reads.
RTL_PROOF_CROSSBAR_BAD_COPIES := target taken last
RTL_PROOF_CROSSBAR_BAD_EDIT_target := s/xbar_class\[i\] ? TARGET_BUFFER1 : TARGET_BUFFER0;/xbar_class[i] ? TARGET_BUFFER0 : TARGET_BUFFER1;/
RTL_PROOF_CROSSBAR_BAD_EDIT_taken := s/assign xbar_taken\[i\]\[d\] = grant\[i\];/assign xbar_taken[i][d] = request[i];/
RTL_PROOF_CROSSBAR_BAD_EDIT_last := s/last <= encode(grant);/last <= encode(request);/
RTL_PROOF_CROSSBAR_FILE := swf_crossbar.sv

.PHONY: rtl-proof-crossbar rtl-proof-crossbar-fails

# Only exit 0 passes. A difference exits 1 and an open answer 2, and both fail the target.
rtl-proof-crossbar: $(RTL_PROOF_CROSSBAR_TOOLS) $(RTL)
	@mkdir -p $(RTL_PROOF_CROSSBAR_WORK)
	@$(RTL_PROOF_CROSSBAR_RUN) $(RTL_PROOF_CROSSBAR_WORK)/good $(RTL_PROOF_CROSSBAR_BASE) $(RTL) \
	  > $(RTL_PROOF_CROSSBAR_WORK)/good.log 2>&1; status=$$?; \
	  grep -e ' flops$$' -e 'take the name' -e ': exit ' -e '^Verdict: ' -e '^Found difference' -e '^why: ' \
	    $(RTL_PROOF_CROSSBAR_WORK)/good.log; \
	  if [ $$status -ne 0 ]; then \
	    echo "the RTL is not proved equal to $(RTL_PROOF_CROSSBAR_BASE), see $(RTL_PROOF_CROSSBAR_WORK)/good.log"; exit 1; \
	  fi
	@echo "the RTL is proved equal to $(RTL_PROOF_CROSSBAR_BASE) register by register with every register paired but the 12 window flags of the line egresses"

# A bad copy passes only if the claim exits 1 on it, so an open answer (2) fails here too.
RTL_PROOF_CROSSBAR_BAD_TARGETS := $(addprefix rtl-proof-crossbar-fails-,$(RTL_PROOF_CROSSBAR_BAD_COPIES))

.PHONY: $(RTL_PROOF_CROSSBAR_BAD_TARGETS)

rtl-proof-crossbar-fails: $(RTL_PROOF_CROSSBAR_BAD_TARGETS)

$(RTL_PROOF_CROSSBAR_BAD_TARGETS): rtl-proof-crossbar-fails-%: $(RTL_PROOF_CROSSBAR_TOOLS) $(RTL)
	@rm -rf $(RTL_PROOF_CROSSBAR_WORK)/bad-$*-rtl && mkdir -p $(RTL_PROOF_CROSSBAR_WORK)/bad-$*-rtl
	@cp $(RTL) $(RTL_PROOF_CROSSBAR_WORK)/bad-$*-rtl/
	@sed '$(RTL_PROOF_CROSSBAR_BAD_EDIT_$*)' $(filter %/$(RTL_PROOF_CROSSBAR_FILE),$(RTL)) \
	  > $(RTL_PROOF_CROSSBAR_WORK)/bad-$*-rtl/$(RTL_PROOF_CROSSBAR_FILE)
	@test "$$(diff $(filter %/$(RTL_PROOF_CROSSBAR_FILE),$(RTL)) $(RTL_PROOF_CROSSBAR_WORK)/bad-$*-rtl/$(RTL_PROOF_CROSSBAR_FILE) | grep -c '^<')" = 1 \
	  || { echo "the edit does not change exactly one line of $(RTL_PROOF_CROSSBAR_FILE)"; exit 1; }
	@$(RTL_PROOF_CROSSBAR_RUN) $(RTL_PROOF_CROSSBAR_WORK)/bad-$* $(RTL_PROOF_CROSSBAR_BASE) \
	  $(addprefix $(RTL_PROOF_CROSSBAR_WORK)/bad-$*-rtl/,$(notdir $(RTL))) > $(RTL_PROOF_CROSSBAR_WORK)/bad-$*.log 2>&1; \
	  status=$$?; \
	  grep -e ': exit ' -e '^Verdict: ' -e '^Found difference' -e '^why: ' $(RTL_PROOF_CROSSBAR_WORK)/bad-$*.log; \
	  if [ $$status -ne 1 ]; then \
	    echo "the claim did not tell the $* copy apart, see $(RTL_PROOF_CROSSBAR_WORK)/bad-$*.log"; exit 1; \
	  fi
	@echo "the claim told the $* copy of $(RTL_PROOF_CROSSBAR_FILE) apart from $(RTL_PROOF_CROSSBAR_BASE)"
