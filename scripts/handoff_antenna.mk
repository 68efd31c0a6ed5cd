# ABSTRACT ANTENNA FIGURES
# The antenna step of the hand-off is run again on the final layout into a folder of its own, and every pin of the
# abstract must carry the gate and diffusion areas that it computes. The check exits 1 on a difference or a pin on
# one side only, and 2 when it cannot run. Neither target rebuilds the layout or the hand-off.
ANTENNA_WORK := $(HANDOFF_WORK)/antenna_check
ANTENNA_CHECK = python3 scripts/check_abstract_antenna.py --abstract $(1) --work $(2) -- \
                $(ANTENNA_PINS) $(foreach lef,$(CELL_LEFS),--lef $(lef))

# The bad cases are the abstract of release 1.1, handed off with another layout, and the current abstract without
# the pin tx0_valid.
ANTENNA_STALE ?= build/release-fb682e2/build/eco/handoff/swf_top.lef
BAD_ANTENNA := $(ANTENNA_WORK)/bad

.PHONY: handoff-check-antenna handoff-antenna-fails

handoff-check-antenna: scripts/check_abstract_antenna.py scripts/antenna_pins.py
	@for file in $(HANDOFF)/swf_top.lef $(FINAL); do \
	  test -f $$file || { echo "$$file is missing: run make handoff first"; exit 1; }; done
	@mkdir -p $(ANTENNA_WORK)
	@$(call ANTENNA_CHECK,$(HANDOFF)/swf_top.lef,$(ANTENNA_WORK)) > $(ANTENNA_WORK).log; status=$$?; \
	  grep '^PASS\|^FAIL' $(ANTENNA_WORK).log; test $$status = 0

handoff-antenna-fails: scripts/check_abstract_antenna.py scripts/antenna_pins.py
	@for file in $(HANDOFF)/swf_top.lef $(FINAL) $(ANTENNA_STALE); do \
	  test -f $$file || { echo "$$file is missing"; exit 1; }; done
	@rm -rf $(BAD_ANTENNA) && mkdir -p $(BAD_ANTENNA)

	@$(call ANTENNA_CHECK,$(ANTENNA_STALE),$(BAD_ANTENNA)/stale) > $(BAD_ANTENNA)/stale.log; status=$$?; \
	  test $$status = 1 || { cat $(BAD_ANTENNA)/stale.log; echo "the check exited with $$status on $(ANTENNA_STALE)"; exit 1; }
	@grep -q '^FAIL figures: ' $(BAD_ANTENNA)/stale.log && ! grep '^FAIL pins: ' $(BAD_ANTENNA)/stale.log \
	  || { cat $(BAD_ANTENNA)/stale.log; echo "the check did not fail on the figures alone"; exit 1; }
	@grep '^FAIL' $(BAD_ANTENNA)/stale.log

	@sed '/^  PIN tx0_valid$$/,/^  END tx0_valid$$/d' $(HANDOFF)/swf_top.lef > $(BAD_ANTENNA)/swf_top.lef
	@$(call ANTENNA_CHECK,$(BAD_ANTENNA)/swf_top.lef,$(BAD_ANTENNA)/pin) > $(BAD_ANTENNA)/pin.log; status=$$?; \
	  test $$status = 1 || { cat $(BAD_ANTENNA)/pin.log; echo "the check exited with $$status without tx0_valid"; exit 1; }
	@grep -x 'FAIL pins: tx0_valid is in $(FINAL) and not in the abstract' $(BAD_ANTENNA)/pin.log \
	  && test $$(grep -c '^FAIL' $(BAD_ANTENNA)/pin.log) = 2 \
	  || { cat $(BAD_ANTENNA)/pin.log; echo "the check did not fail on tx0_valid alone"; exit 1; }
	@echo "the check failed the abstract of release 1.1 and the abstract without tx0_valid"
