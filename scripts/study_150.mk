# 150 MHZ STUDY
# Reads a sign-off run of signoff/swf_150.toml with --only timing (STUDY_RUN), times its layout again at the slow
# corner for the worst paths and the bounded paths, and prints the study to $(STUDY_OUT)/study.txt beside a picture
# of the worst paths. The session reads the constraints at STUDY_PERIOD, which must be the run's core period.
STUDY_RUN ?= build/signoff/swf_150-study
STUDY_OUT ?= build/study-150
STUDY_PERIOD ?= 6.667
STUDY_COUNT ?= 20
# The cells' Liberty is the platform's, as sign-off reads it, and not the kit's copy, whose delays differ.
STUDY_CELLS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STUDY_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
STUDY_SCRIPTS := scripts/study_150.tcl scripts/study_150.py scripts/study_picture.py scripts/worst_paths.py

.PHONY: study-150 study-150-fails

study-150: $(STUDY_SCRIPTS) $(FUNC_SDC)
	@test -f $(STUDY_RUN)/report.json || { echo "$(STUDY_RUN) holds no sign-off run"; exit 1; }
	@mkdir -p $(STUDY_OUT)
	CORE_PERIOD=$(STUDY_PERIOD) STUDY_RUN=$(STUDY_RUN) STUDY_CORNER=slow_1p08V_125C STUDY_COUNT=$(STUDY_COUNT) \
	  STUDY_LIBS="$(STUDY_CELLS) $(STUDY_SRAM)" STUDY_SDC=$(FUNC_SDC) STUDY_OUT=$(STUDY_OUT)/session.tsv \
	  $(OPENROAD) -no_splash -threads $(THREADS) -exit scripts/study_150.tcl > $(STUDY_OUT)/session.log 2>&1 \
	  || { grep -v WARNING $(STUDY_OUT)/session.log | tail -5; exit 1; }
	python3 scripts/study_150.py --run $(STUDY_RUN) --session $(STUDY_OUT)/session.tsv > $(STUDY_OUT)/study.txt
	$(PYTHON_EXE) scripts/study_picture.py --session $(STUDY_OUT)/session.tsv --def $(STUDY_RUN)/layout/final.def \
	  --out $(STUDY_OUT)/paths.png
	@cat $(STUDY_OUT)/study.txt

# Bad cases, from the last make study-150: the session without its bounded paths, a run without its clock figures,
# and a session read at another core period. Each must stop the script with its own message.
STUDY_BAD := $(STUDY_OUT)/bad

study-150-fails: scripts/study_150.py
	@test -f $(STUDY_OUT)/session.tsv || { echo "run make study-150 first"; exit 1; }
	@rm -rf $(STUDY_BAD) && mkdir -p $(STUDY_BAD)/run
	@grep -v '^bound' $(STUDY_OUT)/session.tsv > $(STUDY_BAD)/no_bounds.tsv
	@sed 's/^clock\tclk_core\t.*/clock\tclk_core\t7.500000/' $(STUDY_OUT)/session.tsv > $(STUDY_BAD)/period.tsv
	@ln -s $(abspath $(STUDY_RUN))/timing $(STUDY_BAD)/run/timing
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["clock_skew_ns"]; \
	  json.dump(report, open(sys.argv[2], "w"))' $(STUDY_RUN)/report.json $(STUDY_BAD)/run/report.json
	@for case in "$(STUDY_RUN) no_bounds.tsv:holds no bounds" "$(STUDY_RUN) period.tsv:give it the run's CORE_PERIOD" \
	  "$(STUDY_BAD)/run session:lack clock_skew_ns"; do \
	  run=$${case%% *}; rest=$${case#* }; session=$${rest%%:*}; fault=$${rest#*:}; \
	  test $$session = session && table=$(STUDY_OUT)/session.tsv || table=$(STUDY_BAD)/$$session; \
	  if python3 scripts/study_150.py --run $$run --session $$table > $(STUDY_BAD)/out.txt 2> $(STUDY_BAD)/error.txt; then \
	    echo "the study passed $$run with $$table"; exit 1; fi; \
	  grep -q "$$fault" $(STUDY_BAD)/error.txt || { echo "the study missed: $$fault"; cat $(STUDY_BAD)/error.txt; exit 1; }; \
	  echo "failed as it must: $$(cat $(STUDY_BAD)/error.txt)"; done
