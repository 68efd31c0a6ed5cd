# ECO STUDY OF RELEASE 1.4
# Spare cells in reach of the 1.4 fix, its wire lengths and the timing of the drop paths, on the routed 1.3 layout.
# The spares copy is built of spare cells alone and gives the verdict. The placed copy puts new cells where the fix
# wants them and is repaired, as a bound of a new layout. The 1.3 layout comes from make release RELEASE=1.3, and is
# read as it stands and never rebuilt here.
ECO_STUDY := build/eco-study-1.4
ECO_STUDY_DEF ?= build/release-$(RELEASE_COMMIT_1.3)/build/flow/13_final.def
ECO_STUDY_REACH := 150
ECO_STUDY_RUN = ECO_SDC=$(FUNC_SDC) ECO_REACH=$(ECO_STUDY_REACH) \
                $(OPENROAD) -no_splash -threads $(THREADS) -exit scripts/eco_study.tcl

.PHONY: eco-study eco-study-fails

eco-study: scripts/eco_study.tcl
	@test -f $(ECO_STUDY_DEF) || { echo "$(ECO_STUDY_DEF) is missing"; exit 1; }
	@mkdir -p $(ECO_STUDY)
	@md5sum $(ECO_STUDY_DEF) $(FUNC_SDC) scripts/eco_study.tcl | tee $(ECO_STUDY)/inputs.md5
	@for cells in spares placed; do \
	  ECO_CELLS=$$cells ECO_DEF=$(ECO_STUDY_DEF) ECO_OUT=$(ECO_STUDY) $(ECO_STUDY_RUN) > $(ECO_STUDY)/eco_study_$$cells.log 2>&1 \
	    || { tail -5 $(ECO_STUDY)/eco_study_$$cells.log; exit 1; }; \
	  grep -h '^worst slack\|^VERDICT\|^BOUND' $(ECO_STUDY)/eco_study_$$cells.txt; done

# The bad case is the same layout with every spare cell renamed, and the study must stop on the missing spares.
ECO_STUDY_BAD := $(ECO_STUDY)/bad-case

eco-study-fails: scripts/eco_study.tcl
	@mkdir -p $(ECO_STUDY_BAD)
	sed 's/spare_/unused_/g' $(ECO_STUDY_DEF) > $(ECO_STUDY_BAD)/no_spares.def
	@if ECO_CELLS=spares ECO_DEF=$(ECO_STUDY_BAD)/no_spares.def ECO_OUT=$(ECO_STUDY_BAD) $(ECO_STUDY_RUN) \
	  > $(ECO_STUDY_BAD)/no_spares.log 2>&1; then echo "the study ran on a layout without spare cells"; exit 1; fi
	@grep '^FAIL .* holds no spare_\* cells' $(ECO_STUDY_BAD)/no_spares.log || { tail -5 $(ECO_STUDY_BAD)/no_spares.log; exit 1; }
	@rm $(ECO_STUDY_BAD)/no_spares.def
