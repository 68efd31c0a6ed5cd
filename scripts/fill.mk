# METAL AND ACTIVE FILL
# The kit's density rules need fill in the block's GDS. It goes into a copy of the merged GDS, as shapes in swf_top.
# The database and the DEF hold no fill, so extraction and timing see the layout without it.
FILL_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
FILL_JOBS ?= 4
FILLED_GDS := $(BUILD)/13_filled.gds
BASE_FILLED_GDS := $(BASE)/13_filled.gds

.PHONY: filled-gds
.DELETE_ON_ERROR:

filled-gds: $(FILLED_GDS)

# The script also fails when its own density figures miss a limit of the kit, and make then deletes the GDS.
$(BASE_FILLED_GDS): $(BASE)/13_final.gds $(BASE)/13_final.def scripts/fill_gds.py
	@mkdir -p $(@D)/logs
	$(PYTHON_EXE) scripts/fill_gds.py --gds $(BASE)/13_final.gds --def $(BASE)/13_final.def --top swf_top --out $@ \
	  --lef $(FILL_PLATFORM)/lef/sg13g2_tech.lef --map $(FILL_PLATFORM)/sg13g2.map --jobs $(FILL_JOBS) \
	  > $(@D)/logs/13_fill.log 2>&1 || { tail -20 $(@D)/logs/13_fill.log; exit 1; }
	@tail -1 $(@D)/logs/13_fill.log

# TIMING EFFECT OF THE FILL
# Sign-off extracts the DEF, which holds no fill. scripts/fill_timing.py estimates what the fill of the filled GDS
# adds to each signal net from the extraction rules that sign-off uses, adds it to copies of a whole sign-off run's
# SPEF files, and times each mode at each corner with and without it on that run's database and resolved constraints.
# Each grade is measured on the last whole run of its own configuration (FILL_TIMING_RUN_150mhz, _133mhz), so at its
# own core period, and the run must be of the same layout. The tables in runs/fill_timing_GRADE.rst are generated; the
# script fails where its baseline differs from the run's slack by over 1 ps.
FILL_TIMING_DIR ?= build/fill-timing
FILL_TIMING_RUN_150mhz ?= build/signoff/$(CONFIG_150mhz)
FILL_TIMING_RUN_133mhz ?= build/signoff/$(CONFIG_133mhz)
FILL_TIMING_TITLE_150mhz := Timing effect of the fill on release 1.10 at 150 MHz
FILL_TIMING_TITLE_133mhz := Timing effect of the fill on release 1.10 at 133.3 MHz
# How the table names the run, where its folder is not that of this checkout.
FILL_TIMING_NAME ?=
FILL_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
FILL_MODES := func shift
FILL_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
# Input ports that nothing reads (the configuration's unread_input allowances), which the SPEF leaves out.
FILL_UNREAD := cfg_araddr[0] cfg_araddr[1] cfg_awaddr[0] cfg_awaddr[1] host_in_tkeep[0]
FILL_SESSIONS := $(foreach m,$(FILL_MODES),$(foreach c,$(FILL_CORNERS),$(m)_$(c)))

.PHONY: fill-timing fill-timing-fails $(foreach grade,$(GRADES),fill-timing-$(grade))

fill-timing: $(foreach grade,$(GRADES),fill-timing-$(grade))

$(foreach grade,$(GRADES),fill-timing-$(grade)): fill-timing-%: $(FILL_TIMING_DIR)/caps.tsv
	@test -f $(FILL_TIMING_RUN_$*)/report.json || { echo "no sign-off run in $(FILL_TIMING_RUN_$*)"; exit 1; }
	@mkdir -p $(FILL_TIMING_DIR)/$*
	@for c in $(FILL_CORNERS); do \
	  $(PYTHON_EXE) scripts/fill_timing.py spef --caps $< --spef $(FILL_TIMING_RUN_$*)/parasitics/$$c.spef \
	    --unread $(FILL_UNREAD) --out $(FILL_TIMING_DIR)/$*/$$c.spef || exit 1; \
	done
	@for s in $(FILL_SESSIONS); do \
	  m=$${s%%_*}; c=$${s#*_}; \
	  for v in base fill; do \
	    if [ $$v = base ]; then spef=$(FILL_TIMING_RUN_$*)/parasitics/$$c.spef; else spef=$(FILL_TIMING_DIR)/$*/$$c.spef; fi; \
	    FILL_RUN=$(FILL_TIMING_RUN_$*) FILL_MODE=$$m FILL_CORNER=$$c FILL_SPEF=$$spef \
	      FILL_OUT=$(FILL_TIMING_DIR)/$*/$${s}_$$v.txt $(OPENROAD) -no_splash -threads 4 -exit scripts/fill_timing.tcl \
	      > $(FILL_TIMING_DIR)/$*/$${s}_$$v.log 2>&1 || { tail -5 $(FILL_TIMING_DIR)/$*/$${s}_$$v.log; exit 1; }; \
	    tail -1 $(FILL_TIMING_DIR)/$*/$${s}_$$v.log; \
	  done; \
	done
	$(PYTHON_EXE) scripts/fill_timing.py table --caps $< --dir $(FILL_TIMING_DIR)/$* \
	  --report $(FILL_TIMING_RUN_$*)/report.json --modes $(FILL_MODES) --corners $(FILL_CORNERS) --def-name $(FINAL) \
	  --gds-name $(FILLED_GDS) --run-name '$(or $(FILL_TIMING_NAME),$(FILL_TIMING_RUN_$*))' \
	  --title '$(FILL_TIMING_TITLE_$*)' --out runs/fill_timing_$*.rst

$(FILL_TIMING_DIR)/caps.tsv: $(FILLED_GDS) $(BUILD)/13_final.def scripts/fill_timing.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/fill_timing.py caps --def $(BUILD)/13_final.def --gds $(FILLED_GDS) \
	  --lef $(FILL_PLATFORM)/lef/sg13g2_tech.lef --map $(FILL_PLATFORM)/sg13g2.map --rules $(FILL_RULES) --out $@ \
	  > $(@D)/caps.log 2>&1 || { tail -5 $(@D)/caps.log; exit 1; }
	@tail -1 $(@D)/caps.log

# Bad inputs, each of which the measurement must refuse: the unfilled GDS, and a copy of the 150 MHz run's report whose
# setup slack in the functional mode at the slow corner is moved by 2 ps. Run after make fill-timing.
fill-timing-fails: $(FILL_TIMING_DIR)/caps.tsv
	@mkdir -p $(FILL_TIMING_DIR)/bad
	@if $(PYTHON_EXE) scripts/fill_timing.py caps --def $(BUILD)/13_final.def --gds $(BUILD)/13_final.gds \
	  --lef $(FILL_PLATFORM)/lef/sg13g2_tech.lef --map $(FILL_PLATFORM)/sg13g2.map --rules $(FILL_RULES) \
	  --out $(FILL_TIMING_DIR)/bad/caps.tsv > $(FILL_TIMING_DIR)/bad/unfilled.log 2>&1; then \
	  echo "the unfilled GDS was measured"; exit 1; fi
	@grep -q "holds no fill" $(FILL_TIMING_DIR)/bad/unfilled.log && echo "unfilled GDS refused: $$(tail -1 $(FILL_TIMING_DIR)/bad/unfilled.log)"
	@$(PYTHON_EXE) -c "import json,sys; r=json.load(open(sys.argv[1])); \
	  [i.update(text='%.5f' % (float(i['text'].split()[0]) + 0.002) + ' ns moved') for i in r['checks']['slack']['items'] \
	   if i['name'] == 'setup/func/slow_1p08V_125C']; json.dump(r, open(sys.argv[2], 'w'))" \
	  $(FILL_TIMING_RUN_150mhz)/report.json $(FILL_TIMING_DIR)/bad/report.json
	@if $(PYTHON_EXE) scripts/fill_timing.py table --caps $< --dir $(FILL_TIMING_DIR)/150mhz --report $(FILL_TIMING_DIR)/bad/report.json \
	  --modes $(FILL_MODES) --corners $(FILL_CORNERS) --def-name x --gds-name x --run-name x \
	  --out $(FILL_TIMING_DIR)/bad/table.rst > $(FILL_TIMING_DIR)/bad/report.log 2>&1; then \
	  echo "a report that differs from the sessions was taken"; exit 1; fi
	@grep -q "does not time the layout as sign-off does" $(FILL_TIMING_DIR)/bad/report.log \
	  && echo "moved sign-off slack refused: $$(tail -1 $(FILL_TIMING_DIR)/bad/report.log)"
