# RECORD OF 1.1 POWER AND CELLS
# Each target reruns the scripts of the record on a built layout and a sign-off power run. The defaults point at the
# release export, whose build/eco holds the 1.1 layout and build/flow the 1.0 layout under its ECO.
RECORDS_ROOT ?= build/release-fb682e2
RECORDS_BUILD ?= $(RECORDS_ROOT)/build/eco
RECORDS_BASE ?= $(RECORDS_ROOT)/build/flow
RECORDS_POWER ?= $(RECORDS_ROOT)/build/power-1.1
RECORDS_OUT ?= build/measure
RECORDS_FAST_SRAM ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib
OPENROAD ?= openroad
HERE := $(CURDIR)

.PHONY: records records-census records-power records-cells records-bad-input

records: records-census records-power records-cells

# POWER SPLIT
# Sign-off power runs in OpenROAD, so its database and activity are read there too.
$(RECORDS_OUT)/power_split.tsv: scripts/power_split.tcl
	@mkdir -p $(RECORDS_OUT)
	cd $(RECORDS_ROOT) && POWER_RUN=$(abspath $(RECORDS_POWER)) POWER_SPLIT=$(abspath $@) \
	  $(OPENROAD) -threads $(THREADS) -no_splash -exit $(HERE)/scripts/power_split.tcl > $(abspath $(RECORDS_OUT))/power_split.log 2>&1 \
	  || { tail -5 $(abspath $(RECORDS_OUT))/power_split.log; exit 1; }

records-census: $(RECORDS_OUT)/power_split.tsv
	python3 scripts/register_census.py --netlist $(RECORDS_BUILD)/13_final.v --run $(RECORDS_POWER) \
	  --split $< --tsv $(RECORDS_OUT)/census.tsv > $(RECORDS_OUT)/census.txt
	@sed -n '1,/^$$/p' $(RECORDS_OUT)/census.txt | tail -3

records-power: $(RECORDS_OUT)/power_split.tsv
	python3 scripts/power_groups.py --run $(RECORDS_POWER) --split $< --tsv $(RECORDS_OUT)/power_instances.tsv \
	  > $(RECORDS_OUT)/power_groups.txt
	@head -1 $(RECORDS_OUT)/power_groups.txt

# CELL CAUSES
# Timing at each corner on the final layout, read by the router with the flow's own platform and constraints.
$(RECORDS_OUT)/causes_%.tsv: scripts/cell_causes.tcl
	@mkdir -p $(RECORDS_OUT)
	cd $(RECORDS_ROOT) && FLOW_BUILD=$(abspath $(RECORDS_BUILD)) FLOW_DIR=flow FLOW_SDC=constraints/swf_func.sdc \
	  CAUSES_CORNER=$* CAUSES_TABLE=$(abspath $@) $(LAYOUT) $(HERE)/scripts/cell_causes.tcl \
	  > $(abspath $(RECORDS_OUT))/causes_$*.log 2>&1 || { tail -5 $(abspath $(RECORDS_OUT))/causes_$*.log; exit 1; }

records-cells: $(RECORDS_OUT)/causes_slow.tsv $(RECORDS_OUT)/causes_fast.tsv
	python3 scripts/cell_causes.py --def $(RECORDS_BUILD)/13_final.def --placed $(RECORDS_BASE)/8_detail_place.def \
	  --slow $(RECORDS_OUT)/causes_slow.tsv --fast $(RECORDS_OUT)/causes_fast.tsv --liberty $(RECORDS_FAST_SRAM) \
	  > $(RECORDS_OUT)/causes.txt
	@head -3 $(RECORDS_OUT)/causes.txt

# BAD INPUT
# Every script is given a truncated copy of its main input and must stop with an error.
records-bad-input: $(RECORDS_OUT)/power_split.tsv $(RECORDS_OUT)/causes_slow.tsv $(RECORDS_OUT)/causes_fast.tsv
	@rm -rf $(RECORDS_OUT)/bad && mkdir -p $(RECORDS_OUT)/bad/activity $(RECORDS_OUT)/bad/power
	@head -c 300000 $(RECORDS_BUILD)/13_final.v > $(RECORDS_OUT)/bad/13_final.v
	@cp $(RECORDS_POWER)/report.json $(RECORDS_OUT)/bad/ && cp $(RECORDS_POWER)/activity/run.log $(RECORDS_OUT)/bad/activity/
	@head -1000 $(RECORDS_POWER)/activity/activity.tcl > $(RECORDS_OUT)/bad/activity/activity.tcl
	@echo 'set "::so::activity(broken' >> $(RECORDS_OUT)/bad/activity/activity.tcl
	@head -1000 $(RECORDS_POWER)/power/instances.tsv > $(RECORDS_OUT)/bad/power/instances.tsv
	@printf 'broken\tsg13g2_buf_1\tnan?\t0\t0\t0\n' >> $(RECORDS_OUT)/bad/power/instances.tsv
	@printf 'repair\tx\tY\tnot-a-number\t\n' | cat $(RECORDS_OUT)/causes_slow.tsv - > $(RECORDS_OUT)/bad/causes_slow.tsv
	@! python3 scripts/register_census.py --netlist $(RECORDS_OUT)/bad/13_final.v --run $(RECORDS_POWER) > /dev/null
	@! python3 scripts/register_census.py --netlist $(RECORDS_BUILD)/13_final.v --run $(RECORDS_OUT)/bad > /dev/null
	@! python3 scripts/power_groups.py --run $(RECORDS_OUT)/bad --split $(RECORDS_OUT)/power_split.tsv \
	  --netlist $(RECORDS_POWER)/layout/final.v > /dev/null
	@! python3 scripts/cell_causes.py --def $(RECORDS_BUILD)/13_final.def --placed $(RECORDS_BASE)/8_detail_place.def \
	  --slow $(RECORDS_OUT)/bad/causes_slow.tsv --fast $(RECORDS_OUT)/causes_fast.tsv > /dev/null
	@! POWER_RUN=$(abspath $(RECORDS_OUT))/bad POWER_SPLIT=$(abspath $(RECORDS_OUT))/bad/split.tsv \
	  $(OPENROAD) -no_splash -exit scripts/power_split.tcl > /dev/null 2>&1
	@echo "records-bad-input: every script stopped on its bad input"
