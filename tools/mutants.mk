# MUTANT PROOFS
# Included from the top Makefile after RTL is set. Each entry is number:unit:golden:mode:patch. The unit is the
# smallest one that holds the mutated logic and all its readers, the golden is the design's reference (text) or its
# gates, and the mode is any for every input free or func for scan_en held at 0.
MUTANT_WORK := build/mutant-proofs
MUTANT_PROOF := tools/mutant_proofs.sh

MUTANTS := \
  16:swf_reset_ctrl:text:any:tests/mutants/cycle_start_seen_unreset.patch \
  98:swf_top:text:func:tests/mutants/request_wstrb_unheld.patch \
  100:swf_top:gates:any:tests/mutants/rx2_valid_unheld.patch

# One copy for each proof, with the same unit, golden and mode, that its outputs must tell apart.
MUTANT_BAD := \
  16:swf_reset_ctrl:text:any:tests/mutants/cycle_start_seen_stuck.patch \
  98:swf_top:text:func:tests/mutants/request_address_unheld.patch \
  100:swf_top:gates:any:tests/mutants/rx2_down_stuck.patch

.PHONY: mutant-proofs

# A proof passes on exit 0 alone, and a copy is told apart on exit 1 alone, so an open answer (2) fails both.
mutant-proofs: $(MUTANT_PROOF) $(RTL) $(foreach entry,$(MUTANTS) $(MUTANT_BAD),$(lastword $(subst :, ,$(entry))))
	@mkdir -p $(MUTANT_WORK)
	@failed=0; \
	for entry in $(MUTANTS:%=proof:%) $(MUTANT_BAD:%=bad:%); do \
	  set -- $$(echo $$entry | tr ':' ' '); \
	  folder=$(MUTANT_WORK)/$$2-$$1; \
	  $(MUTANT_PROOF) $$folder $$3 $$4 $$5 $$6 $(RTL) > $$folder.log 2>&1; status=$$?; \
	  grep -e '^claim: ' -e '^Verdict: ' $$folder.log | tail -2 | sed "s|^|mutant $$2 $$1: |"; \
	  if [ $$1 = proof ] && [ $$status -ne 0 ]; then \
	    echo "mutant $$2 is not proved equal at the outputs of $$3, see $$folder.log"; failed=1; \
	  elif [ $$1 = bad ] && [ $$status -ne 1 ]; then \
	    echo "the copy of mutant $$2 was not told apart, see $$folder.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed
