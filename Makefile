include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow

# RELEASES
# rtl/, tb/, the constraints and the flow hold release 1.10, and make lays it out in build/flow. BUILD is the layout that
# the project's checks, the records and the hand-off read, and RTL the design that the tests run. Earlier releases are
# built from the commit that holds them as released (make release, below), never from copies kept here: release 1.7,
# a metal-only ECO on the 1.6 layout, is built with its ECO stage at its release commit, and its patched RTL is
# RTL_1_7, which the failing cases of the 1.8 tests run. Release 1.8's RTL is RTL_1_8, which the failing cases of the
# 1.9 tests run. Release 1.9's RTL is RTL_1_9, which the failing cases of the 1.10 tests run, and its layout, which
# make release RELEASE=1.9 builds, is the start of the frozen check.
BASE ?= build/flow
BUILD ?= $(BASE)
BASE_RTL := rtl/swf_pkg.sv $(filter-out rtl/swf_pkg.sv,$(sort $(wildcard rtl/swf_*.sv)))
RTL ?= $(BASE_RTL)
SIGNOFF ?= signoff/swf_1_10.toml
FUNC_SDC := constraints/swf_func.sdc
SHIFT_SDC := constraints/swf_shift.sdc
PINS := flow/swf_pins.txt

STAMPS := $(BASE)/stamps
LOGS := $(BUILD)/logs
PLACED := $(BASE)/8_detail_place.def
FINAL := $(BUILD)/13_final.def
flow_env = FLOW_BUILD=$(1) FLOW_DIR=flow FLOW_SDC=$(FUNC_SDC) FLOW_SHIFT_SDC=$(SHIFT_SDC) FLOW_PINS=$(PINS) \
           FLOW_NETLIST=$(1)/1_synth.v FLOW_HOOKS=$(FLOW_HOOKS) FLOW_BASE=$(BASE)
FLOW_ENV := $(call flow_env,$(BUILD))
PERIOD_FILE := $(BASE)/core_period
COMMON := flow/platform.tcl tools/tools.mk $(PERIOD_FILE)

# CORE PERIOD
# The core period of the layout, in ns, read by the constraints as sign-off reads them (CORE_PERIOD, whose default in
# the constraints is 7.5 ns). Release 1.10 is built, repaired and closed at the 150 MHz grade's 6.667 ns, with clk_cfg
# at twice that. The period is written to a file that changes only with its value, so every stage that reads the
# constraints runs again when the period changes.
CORE_PERIOD ?= 6.667
export CORE_PERIOD

# GRADES
# Release 1.10 is signed off at both grades from one layout, each by a configuration of its own, and hands off
# constraints and timing models for each.
GRADES := 150mhz 133mhz
PERIOD_150mhz := 6.667
PERIOD_133mhz := 7.5
CONFIG_150mhz := swf_1_10_150
CONFIG_133mhz := swf_1_10

$(PERIOD_FILE): FORCE
	@mkdir -p $(@D)
	@echo $(CORE_PERIOD) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: ci signoff synth floorplan place fanout spares cts route eco gds layout clock-report clock-report-fails layout-picture early equivalence \
        check-floorplan check-floorplan-fails clean FORCE
.DELETE_ON_ERROR:

ci:
	scripts/ci.sh

# RELEASES 1.0, 1.1 AND 1.2
# The commit that holds a release as it was signed off is exported whole from git into its own folder, and that
# commit's own make builds the release there: make release RELEASE=1.2 (or 1.1, 1.0). Release 1.2's final files are
# then in $(RELEASE_DIR)/build/flow, release 1.1's in build/eco and release 1.0's in build/flow of the 1.1 commit's
# folder. The export is laid anew only when the commit changes. RELEASE_RUN=signoff runs that commit's own sign-off in
# place of the layout.
RELEASE ?= 1.1
RELEASE_COMMIT_1.0 := fb682e2
RELEASE_COMMIT_1.1 := fb682e2
RELEASE_COMMIT_1.2 := 6fa88db
RELEASE_COMMIT_1.3 := c47e65b
RELEASE_COMMIT_1.4 := 9e2e17b
RELEASE_COMMIT_1.5 := d4388d8
RELEASE_COMMIT_1.6 := 6a25c67
RELEASE_COMMIT_1.7 := d981cfc
RELEASE_COMMIT_1.8 := 196c97d
RELEASE_COMMIT_1.9 := 7f7fae2
RELEASE_COMMIT ?= $(or $(RELEASE_COMMIT_$(RELEASE)),$(error no release commit is known for release $(RELEASE)))
RELEASE_DIR := build/release-$(RELEASE_COMMIT)
RELEASE_RUN ?= layout

.PHONY: release release-export

release-export:
	@test "$$(cat $(RELEASE_DIR)/.commit 2>/dev/null)" = "$$(git rev-parse $(RELEASE_COMMIT))" || { \
	  rm -rf $(RELEASE_DIR) && mkdir -p $(RELEASE_DIR) && git archive $(RELEASE_COMMIT) | tar -x -C $(RELEASE_DIR) \
	  && git rev-parse $(RELEASE_COMMIT) > $(RELEASE_DIR)/.commit; }
	@echo "$(RELEASE_DIR) holds commit $$(cat $(RELEASE_DIR)/.commit)"

# The core period is taken out of the environment, where this Makefile exports it, because the constraints of 1.5
# and earlier read it from there and would lay their release out at 6.667 ns.
release: release-export
	env -u CORE_PERIOD $(MAKE) -C $(RELEASE_DIR) $(RELEASE_RUN) RELEASE=$(RELEASE) RELEASE_COMMIT=$(RELEASE_COMMIT)

# SIGN-OFF
# Rebuilds every stage, runs the sign-off command at both grades and the project's own checks at both periods, and
# ends with one summary line. SIGNOFF_ARGS=--record renews the rows of each configuration in runs/signoff.csv.
signoff:
	scripts/signoff.sh

# STAMPS
# A stamp holds the md5 sums of a stage's inputs and is rewritten only when they change, so a stage runs again
# when the content of its inputs changes and never for a date alone.
define stamp
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define summary
for report in $(@D)/reports/$(1)_timing.rpt $(@D)/reports/$(1)_scenes.rpt; do sed -n '1,/^$$/p' $$report; done
endef

define layout
	@mkdir -p $(@D)/logs
	$(call flow_env,$(@D)) $(or $(2),$(LAYOUT)) $(1) > $(@D)/logs/$(notdir $(basename $@)).log 2>&1 \
	  || { tail -20 $(@D)/logs/$(notdir $(basename $@)).log; exit 1; }
endef

# SYNTHESIS
synth: $(BASE)/1_synth.v

$(STAMPS)/synth.md5: $(BASE_RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk $(PERIOD_FILE) FORCE
	$(stamp)

$(BASE)/1_synth.v: $(STAMPS)/synth.md5
	@mkdir -p $(BASE)/logs $(BASE)/reports
	rm -rf $(BASE)/synth_stages
	$(SYNTHESIS) $@ $(BASE)/synth_stages $(BASE)/reports $(FUNC_SDC) $(BASE_RTL) > $(BASE)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(BASE)/logs/1_synth.log; exit 1; }
	@cat $(BASE)/reports/synth_units.rpt

# FLOORPLAN
floorplan: $(BASE)/5_power.odb

$(STAMPS)/floorplan.md5: $(BASE)/1_synth.v $(FUNC_SDC) flow/floorplan.tcl flow/constraints.tcl \
                         flow/check_timing_setup.tcl flow/check_macros.tcl $(COMMON) FORCE
	$(stamp)

$(BASE)/2_floorplan.odb: $(STAMPS)/floorplan.md5
	$(call layout,flow/floorplan.tcl)

$(STAMPS)/pins.md5: $(BASE)/2_floorplan.odb $(PINS) flow/pins.tcl $(COMMON) FORCE
	$(stamp)

$(BASE)/3_pins.odb: $(STAMPS)/pins.md5
	$(call layout,flow/pins.tcl)

$(STAMPS)/scan.md5: $(BASE)/3_pins.odb flow/scan_swap.tcl $(COMMON) FORCE
	$(stamp)

$(BASE)/4_scan.odb: $(STAMPS)/scan.md5
	$(call layout,flow/scan_swap.tcl)

$(STAMPS)/power.md5: $(BASE)/4_scan.odb flow/power.tcl flow/check_supply.tcl $(COMMON) FORCE
	$(stamp)

$(BASE)/5_power.odb: $(STAMPS)/power.md5
	$(call layout,flow/power.tcl)

# PLACEMENT
place: $(BASE)/8_detail_place.odb
fanout: $(BASE)/7_fanout.odb
spares: $(BASE)/7_spares.odb

$(STAMPS)/global_place.md5: $(BASE)/5_power.odb $(FUNC_SDC) flow/global_place.tcl flow/constraints.tcl \
                            flow/check_timing_setup.tcl flow/dont_use.tcl flow/report_timing.tcl $(COMMON) FORCE
	$(stamp)

$(BASE)/6_global_place.odb: $(STAMPS)/global_place.md5
	$(call layout,flow/global_place.tcl)

$(STAMPS)/scan_chains.md5: $(BASE)/6_global_place.odb flow/scan_chains.tcl $(COMMON) FORCE
	$(stamp)

$(BASE)/7_scan_chains.odb: $(STAMPS)/scan_chains.md5
	$(call layout,flow/scan_chains.tcl)

# The scan enable and the resets get buffer trees of their own, and the spare cells are added, before legalization.
$(STAMPS)/fanout_trees.md5: $(BASE)/7_scan_chains.odb $(FUNC_SDC) flow/fanout_trees.tcl flow/constraints.tcl \
                            $(COMMON) FORCE
	$(stamp)

$(BASE)/7_fanout.odb: $(STAMPS)/fanout_trees.md5
	$(call layout,flow/fanout_trees.tcl)
	@cat $(BASE)/reports/fanout_trees.rpt

$(STAMPS)/spares.md5: $(BASE)/7_fanout.odb $(FUNC_SDC) flow/spares.tcl flow/constraints.tcl $(COMMON) FORCE
	$(stamp)

$(BASE)/7_spares.odb: $(STAMPS)/spares.md5
	$(call layout,flow/spares.tcl)
	@sed -n '/^cell/,/^spares:/p' $(BASE)/reports/spares.rpt

$(STAMPS)/detail_place.md5: $(BASE)/7_spares.odb $(FUNC_SDC) flow/detail_place.tcl flow/constraints.tcl \
                            flow/check_timing_setup.tcl flow/check_macros.tcl flow/check_supply.tcl \
                            flow/dont_use.tcl flow/report_timing.tcl $(COMMON) FORCE
	$(stamp)

$(BASE)/8_detail_place.odb: $(STAMPS)/detail_place.md5
	$(call layout,flow/detail_place.tcl)
	@sed -n '1,/^$$/p' $(BASE)/reports/detail_place_timing.rpt

$(PLACED) $(BASE)/8_detail_place.v: $(BASE)/8_detail_place.odb

# CLOCK TREE
MODES := $(FUNC_SDC) $(SHIFT_SDC) flow/modes.tcl
CHECKS := flow/check_macros.tcl flow/check_supply.tcl flow/dont_use.tcl flow/report_timing.tcl flow/report_hold.tcl \
          $(COMMON)

cts: $(BASE)/9_clock_tree.odb

$(STAMPS)/clock_tree.md5: $(BASE)/8_detail_place.odb $(MODES) flow/clock_tree.tcl flow/sram_hold.tcl \
                          flow/shift_legs.tcl flow/sram_launch.tcl flow/clear_chain.tcl $(FLOW_HOOKS)/clock_tree.tcl $(CHECKS) FORCE
	$(stamp)

$(BASE)/9_clock_tree.odb: $(STAMPS)/clock_tree.md5
	$(call layout,flow/clock_tree.tcl)
	@$(call summary,clock_tree)

# ROUTING
route: $(BASE)/13_final.odb

$(STAMPS)/global_route.md5: $(BASE)/9_clock_tree.odb $(MODES) flow/global_route.tcl flow/sram_hold.tcl \
                            $(FLOW_HOOKS)/global_route.tcl $(CHECKS) FORCE
	$(stamp)

$(BASE)/10_global_route.odb: $(STAMPS)/global_route.md5
	$(call layout,flow/global_route.tcl)
	@$(call summary,global_route)

$(STAMPS)/detail_route.md5: $(BASE)/10_global_route.odb $(MODES) flow/detail_route.tcl flow/sram_hold.tcl \
                            $(CHECKS) FORCE
	$(stamp)

$(BASE)/11_detail_route.odb: $(STAMPS)/detail_route.md5
	$(call layout,flow/detail_route.tcl,$(LAYOUT_ROUTE))
	@$(call summary,detail_route)

# ECO
# The last fixes are made on the routed database, and only the nets that they touch are routed again.
eco: $(BASE)/11_eco.odb

$(STAMPS)/eco.md5: $(BASE)/11_detail_route.odb $(MODES) flow/eco.tcl flow/shift_legs.tcl $(CHECKS) FORCE
	$(stamp)

$(BASE)/11_eco.odb: $(STAMPS)/eco.md5
	$(call layout,flow/eco.tcl,$(LAYOUT_ROUTE))
	@cat $(BASE)/reports/eco.rpt
	@$(call summary,eco)

# FILL AND FINAL VIEWS
$(STAMPS)/fill.md5: $(BASE)/11_eco.odb flow/fill.tcl flow/check_supply.tcl $(COMMON) FORCE
	$(stamp)

$(BASE)/12_fill.odb: $(STAMPS)/fill.md5
	$(call layout,flow/fill.tcl)

$(STAMPS)/final.md5: $(BASE)/12_fill.odb $(MODES) flow/final.tcl $(CHECKS) FORCE
	$(stamp)

$(BASE)/13_final.odb: $(STAMPS)/final.md5
	$(call layout,flow/final.tcl)
	@$(call summary,final)

$(BASE)/13_final.def $(BASE)/13_final.v: $(BASE)/13_final.odb

# GDS
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
# The final GDS is the merged one with metal and active fill (scripts/fill.mk).
GDS := $(BUILD)/13_filled.gds

define gds_merge
	$(PYTHON_EXE) scripts/gds_merge.py --def $(@D)/13_final.def --top swf_top --out $@ \
	  --tech $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
	  --lef $(PLATFORM)/lef/sg13g2_tech.lef --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	  --lef $(PLATFORM)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	  --gds $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds --gds $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds \
	  > $(@D)/logs/13_gds.log 2>&1 || { tail -20 $(@D)/logs/13_gds.log; exit 1; }
	@tail -1 $(@D)/logs/13_gds.log
endef

gds: $(GDS)

$(BASE)/13_final.gds: $(BASE)/13_final.odb scripts/gds_merge.py
	$(gds_merge)

include scripts/fill.mk

# RELEASE 1.7 RTL
# The patched RTL of release 1.7 as its release commit makes it, for the failing cases of the 1.8 tests.
RTL_1_7_DIR := build/release-$(RELEASE_COMMIT_1.7)/build/eco/src
RTL_1_7 := $(BASE_RTL:%=$(RTL_1_7_DIR)/%)

.PHONY: rtl-1.7

rtl-1.7: $(RTL_1_7)

$(RTL_1_7) &:
	@$(MAKE) --no-print-directory release RELEASE=1.7 RELEASE_RUN=eco-sources > /dev/null
	@ls $(RTL_1_7) > /dev/null

# RELEASE 1.8 RTL
# The RTL of release 1.8 as its release commit holds it, for the failing cases of the 1.9 tests.
RTL_1_8_DIR := build/release-$(RELEASE_COMMIT_1.8)
RTL_1_8 := $(BASE_RTL:%=$(RTL_1_8_DIR)/%)

.PHONY: rtl-1.8

rtl-1.8: $(RTL_1_8)

$(RTL_1_8) &:
	@$(MAKE) --no-print-directory release-export RELEASE=1.8 > /dev/null
	@ls $(RTL_1_8) > /dev/null

# RELEASE 1.9 RTL
# The RTL of release 1.9 as its release commit holds it, for the failing cases of the 1.10 tests.
RTL_1_9_DIR := build/release-$(RELEASE_COMMIT_1.9)
RTL_1_9 := $(BASE_RTL:%=$(RTL_1_9_DIR)/%)

.PHONY: rtl-1.9

rtl-1.9: $(RTL_1_9)

$(RTL_1_9) &:
	@$(MAKE) --no-print-directory release-export RELEASE=1.9 > /dev/null
	@ls $(RTL_1_9) > /dev/null

# The testbench's handshake run, and its resets run that ends with the same trials, must fail on this RTL
# (tb/bench.mk).
.PHONY: bench-1.9-fails

bench-1.9-fails: $(RTL_1_9)
	+$(MAKE) --no-print-directory -f tb/bench.mk bench-1.9-fails BENCH_1_9_RTL="$(RTL_1_9)"

layout: $(GDS) clock-report layout-picture

# CLOCK TREE REPORT
# Skew, insertion and slew of every tree on the extracted final layout, in both modes and at both corners, over every
# sink, the SRAM clock pins included, with the SRAMs' lead over the registers and the spread of clk_core as a share of
# each grade's period. The bad cases are the 1.2 release layout, whose SRAMs lead the registers by design,
# which must miss the skew bound of clk_core at the slow corner, and this layout with bounds of 0.05 and 1.0 ns, which
# no tree here meets, where the report must miss both.
OPENROAD ?= openroad
REPORTS := $(BUILD)/reports
CLOCK_REPORT = CLOCK_DEF=$${CLOCK_DEF:-$(FINAL)} CLOCK_SDC=$${CLOCK_SDC:-$(FUNC_SDC)} $(OPENROAD) -no_splash \
               -threads $(THREADS) -exit scripts/clock_report.tcl
CLOCK_BAD_RELEASE := 1.2
CLOCK_BAD_DEF := build/release-$(RELEASE_COMMIT_$(CLOCK_BAD_RELEASE))/build/flow/13_final.def

clock-report: $(BUILD)/13_final.odb
	@status=0; for corner in slow fast; do \
	  CLOCK_CORNER=$$corner CLOCK_TABLE=$(REPORTS)/clock_$$corner.txt CLOCK_MAX_SKEW=0.6 CLOCK_MAX_INSERTION=3.0 \
	    CLOCK_PERIODS="$(foreach grade,$(GRADES),$(PERIOD_$(grade)))" \
	    $(CLOCK_REPORT) > $(LOGS)/clock_$$corner.log 2>&1 || status=1; \
	  grep -v '^\[' $(LOGS)/clock_$$corner.log; \
	  CLOCK_MODE=shift CLOCK_SDC=$(SHIFT_SDC) CLOCK_DOMAINS=$(REPORTS)/clock_$$corner.domains \
	    CLOCK_CORNER=$$corner CLOCK_TABLE=$(REPORTS)/clock_shift_$$corner.txt CLOCK_MAX_SKEW=0.6 \
	    CLOCK_MAX_INSERTION=3.0 $(CLOCK_REPORT) > $(LOGS)/clock_shift_$$corner.log 2>&1 \
	    || status=1; \
	  grep -v '^\[' $(LOGS)/clock_shift_$$corner.log; done; exit $$status

clock-report-fails: $(BUILD)/13_final.odb
	@$(MAKE) --no-print-directory release-export RELEASE=$(CLOCK_BAD_RELEASE)
	@test -f $(CLOCK_BAD_DEF) || { echo "$(CLOCK_BAD_DEF) is missing: run make release RELEASE=$(CLOCK_BAD_RELEASE)"; exit 1; }
	@if CLOCK_DEF=$(CLOCK_BAD_DEF) CLOCK_CORNER=slow CLOCK_TABLE=$(REPORTS)/clock_release.txt CLOCK_MAX_SKEW=0.6 \
	  CLOCK_MAX_INSERTION=3.0 $(CLOCK_REPORT) > $(LOGS)/clock_release.log 2>&1; then \
	  echo "the report passed the $(CLOCK_BAD_RELEASE) layout"; exit 1; fi
	@grep '^clk_core .*FAIL skew over 0.6' $(REPORTS)/clock_release.txt \
	  || { tail -5 $(LOGS)/clock_release.log; echo "the report did not miss clk_core on the $(CLOCK_BAD_RELEASE) layout"; exit 1; }
	@if CLOCK_CORNER=slow CLOCK_TABLE=$(REPORTS)/clock_bad.txt CLOCK_MAX_SKEW=0.05 CLOCK_MAX_INSERTION=1.0 \
	  $(CLOCK_REPORT) > $(LOGS)/clock_bad.log 2>&1; then \
	  echo "the report passed bounds of 0.05 and 1.0 ns"; exit 1; fi
	@grep -q 'FAIL skew over 0.05, insertion over 1.0' $(REPORTS)/clock_bad.txt || { echo "the report missed a bound"; exit 1; }
	@grep -v '^\[' $(LOGS)/clock_bad.log

# PICTURE
layout-picture: $(BUILD)/layout.png

$(BUILD)/layout.png: $(BUILD)/13_final.odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL) PICTURE_PNG=$@ $(OPENROAD) -no_splash -exit scripts/layout_picture.tcl \
	  > $(LOGS)/layout_picture.log 2>&1 || { tail -20 $(LOGS)/layout_picture.log; exit 1; }

# RECORDS
# Cell classes of the final layout, and the worst paths and port budgets of the last whole sign-off run.
SIGNOFF_OUT ?= build/signoff/$(basename $(notdir $(SIGNOFF)))
RUN ?= unnamed
FAST_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib

.PHONY: cell-classes worst-paths

# CELLS_AGAINST names another layout counted beside this one: release 1.5 by default, as make release builds it.
CELLS_AGAINST ?= 1.5 build/release-$(RELEASE_COMMIT_1.5)/build/flow/13_final.def \
  build/release-$(RELEASE_COMMIT_1.5)/build/flow/1_synth.v

cell-classes: $(FINAL) $(BASE)/8_detail_place.def scripts/cell_classes.py
	python3 scripts/cell_classes.py --def $(FINAL) --synth $(BUILD)/1_synth.v --stage-defs $(BASE)/8_detail_place.def \
	  --liberty $(FAST_LIBERTY) --flow flow --run $(RUN) --against $(CELLS_AGAINST) --out runs/cells.rst

worst-paths: scripts/worst_paths.py
	python3 scripts/worst_paths.py --signoff $(SIGNOFF_OUT) --run $(RUN) --out runs/paths.rst

# SIGN-OFF BEFORE ROUTING
early: $(PLACED)
	signoff run $(SIGNOFF) --early $(PLACED)

# EQUIVALENCE
equivalence: $(BASE)/8_detail_place.v
	$(EQUIVALENCE) $< $(BASE)/equivalence $(BASE)/synth_stages $(BASE_RTL)

# FLOORPLAN AND SCAN TARGETS
CHECK := python3 scripts/check_floorplan.py --pins $(PINS) --settings flow

check-floorplan: $(PLACED)
	$(CHECK) --floorplan $(BASE)/2_floorplan.def --placed $(PLACED) --chains 8

# The bad case holds one fault of each kind, and the check must report every one of them.
BAD_CASE := tests/cases/bad_floorplan.def
BAD_FAULTS := "outline: " "utilization: " "macros: .* turned" "keep-out: a row" "pins: clk_core is on TopMetal2" \
              "pins: clk_core is not on the west edge" "scan: .* is a plain flop" "scan: chain 0 ends"

check-floorplan-fails:
	@mkdir -p $(BUILD)
	@if $(CHECK) --floorplan $(BAD_CASE) --placed $(BAD_CASE) --chains 8 > $(BUILD)/bad_case.txt; then \
	  echo "the check passed $(BAD_CASE)"; exit 1; fi
	@for fault in $(BAD_FAULTS); do \
	  grep -q "^FAIL $$fault" $(BUILD)/bad_case.txt || { echo "the check missed: $$fault"; exit 1; }; done
	@echo "the check failed $(BAD_CASE) on each of its faults"

# HAND-OFF VIEWS
# The views are made from the final layout as it stands, which this section never rebuilds: run make layout first.
# A stamp of the final files' content stands in for the stage chain, so that a build folder whose stamps predate the
# current RTL still hands off the layout that it holds (make handoff BUILD=build/route4).
# GDS, abstract, netlist, pin list and parasitics are one set for both grades. Each grade has a folder of its own
# with the constraints resolved at its core period and the timing models characterised under them.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff-work
HANDOFF_CORNERS := slow typ fast
# The grade that the layout is closed at. Its model sessions extract the parasitics that both grades read.
EXTRACT_GRADE := 150mhz
OTHER_GRADE := 133mhz
HANDOFF_ENV := $(FLOW_ENV) HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK)
HANDOFF_SHARED := $(HANDOFF)/swf_top.gds $(HANDOFF)/swf_top.lef $(HANDOFF)/swf_top.v $(HANDOFF)/swf_pins.txt \
                  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/swf_top_$(corner).spef)
grade_sdc = $(HANDOFF)/$(1)/swf_func.sdc $(HANDOFF)/$(1)/swf_shift.sdc
grade_views = $(call grade_sdc,$(1)) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/swf_top_$(corner).lib)
HANDOFF_SDC := $(foreach grade,$(GRADES),$(call grade_sdc,$(grade)))
HANDOFF_VIEWS := $(HANDOFF_SHARED) $(foreach grade,$(GRADES),$(call grade_views,$(grade)))
FINAL_FILES := $(BUILD)/13_final.odb $(FINAL) $(BUILD)/13_final.v $(GDS)
CELL_LEFS := $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
ANTENNA_PINS := python3 scripts/antenna_pins.py --def $(FINAL) --tech $(PLATFORM)/lef/sg13g2_tech.lef
SIGNOFF_INSTALLATION := /opt/signoff

define handoff_session
	@mkdir -p $(LOGS)
	$(1) $(HANDOFF_ENV) $(LAYOUT) $(2) > $(LOGS)/$(3).log 2>&1 || { tail -20 $(LOGS)/$(3).log; exit 1; }
endef

# Arguments: the file, and the core period that it must hold.
define check_sdc
SDC_FILE=$(1) SDC_CORE_PERIOD=$(2) SDC_NETLIST=$(HANDOFF)/swf_top.v SDC_INSTALLATION=$(SIGNOFF_INSTALLATION) \
  $(LAYOUT) scripts/check_sdc.tcl
endef

# Arguments: the shared views, the grade's views, the work folder and the corner.
define check_views
VIEW_SIDE=block VIEW_CORNER=$(4) VIEW_DIR=$(1) VIEW_GRADE_DIR=$(2) VIEW_WORK=$(3) $(LAYOUT) scripts/check_views.tcl \
  > $(3)/views_block_$(4).log 2>&1 \
  && VIEW_SIDE=model VIEW_CORNER=$(4) VIEW_DIR=$(1) VIEW_GRADE_DIR=$(2) VIEW_WORK=$(3) $(LAYOUT) \
  scripts/check_views.tcl > $(3)/views_model_$(4).log 2>&1
endef

.PHONY: handoff handoff-check-sdc handoff-check-views handoff-fails views-record

handoff: $(HANDOFF_VIEWS) handoff-check-sdc handoff-check-views handoff-check-antenna
	@ls $(HANDOFF) $(foreach grade,$(GRADES),$(HANDOFF)/$(grade))

$(HANDOFF_WORK)/final.md5: FORCE
	@mkdir -p $(@D)
	@for file in $(FINAL_FILES); do test -f $$file || { echo "$$file is missing: run make layout first"; exit 1; }; done
	@md5sum $(FINAL_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Constraints of one grade with every value resolved, read as the flow reads them from the final database.
$(HANDOFF)/%/swf_func.sdc $(HANDOFF)/%/swf_shift.sdc: $(HANDOFF_WORK)/final.md5 scripts/resolve_sdc.tcl $(MODES) $(COMMON)
	$(call handoff_session,CORE_PERIOD=$(PERIOD_$*) HANDOFF_GRADE=$*,scripts/resolve_sdc.tcl,handoff_constraints_$*)

# Timing model of one grade and corner, in a session of its own. The sessions of the layout's grade also write the
# parasitics, and the slow one the abstract.
$(HANDOFF)/$(EXTRACT_GRADE)/swf_top_%.lib $(HANDOFF)/swf_top_%.spef: $(HANDOFF)/$(EXTRACT_GRADE)/swf_func.sdc \
                                                                    flow/handoff.tcl $(COMMON)
	$(call handoff_session,HANDOFF_CORNER=$* HANDOFF_GRADE=$(EXTRACT_GRADE) HANDOFF_EXTRACT=1,flow/handoff.tcl,handoff_$(EXTRACT_GRADE)_$*)

$(HANDOFF)/$(OTHER_GRADE)/swf_top_%.lib: $(HANDOFF)/$(OTHER_GRADE)/swf_func.sdc $(HANDOFF)/swf_top_%.spef \
                                         flow/handoff.tcl $(COMMON)
	$(call handoff_session,HANDOFF_CORNER=$* HANDOFF_GRADE=$(OTHER_GRADE),flow/handoff.tcl,handoff_$(OTHER_GRADE)_$*)

# Without a recipe of its own, make kept the LEF of an earlier layout once the model was rewritten, so the abstract is
# touched here to carry the change on.
$(HANDOFF_WORK)/swf_top_abstract.lef: $(HANDOFF)/$(EXTRACT_GRADE)/swf_top_slow.lib
	@test -f $@ || { echo "$@ was not written with the slow model"; exit 1; }
	@touch $@

$(HANDOFF)/swf_top.lef: $(HANDOFF_WORK)/swf_top_abstract.lef $(CELL_LEFS) scripts/antenna_pins.py
	$(ANTENNA_PINS) $(foreach lef,$(CELL_LEFS),--lef $(lef)) --abstract $< --out $@ \
	  --table $(HANDOFF_WORK)/antenna_pins.txt

$(HANDOFF)/swf_top.gds $(HANDOFF)/swf_top.v &: $(HANDOFF_WORK)/final.md5
	@mkdir -p $(HANDOFF)
	cp $(GDS) $(HANDOFF)/swf_top.gds
	cp $(BUILD)/13_final.v $(HANDOFF)/swf_top.v

$(HANDOFF)/swf_pins.txt: $(PINS)
	@mkdir -p $(HANDOFF)
	cp $< $@

# Each file is read alone into a fresh timer session with the netlist, must raise no message, and must hold its
# grade's core period.
handoff-check-sdc: $(HANDOFF_SDC) $(HANDOFF)/swf_top.v scripts/check_sdc.tcl
	@for pair in $(foreach grade,$(GRADES),$(grade):$(PERIOD_$(grade))); do \
	  grade=$${pair%%:*}; period=$${pair#*:}; \
	  for mode in func shift; do \
	    log=$(HANDOFF_WORK)/$$grade/check_swf_$$mode.log; mkdir -p $$(dirname $$log); \
	    $(call check_sdc,$(HANDOFF)/$$grade/swf_$$mode.sdc,$$period) > $$log 2>&1; status=$$?; \
	    grep '^PASS\|^FAIL' $$log | sed "s|^|$$grade: |"; test $$status = 0 || exit 1; done; done

# Each timing view with the abstract in a top that holds the block alone, against the block's own timing at the
# view's corner under the same grade's constraints, one grade and corner a session. Every grade and corner runs
# before the verdict, so that the tables cover all of them.
handoff-check-views: $(HANDOFF_VIEWS) scripts/check_views.tcl scripts/views_table.py
	@status=0; for grade in $(GRADES); do \
	  work=$(HANDOFF_WORK)/$$grade; mkdir -p $$work; rm -f $$work/view_block_*.txt $$work/view_check_*.txt; \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(call check_views,$(HANDOFF),$(HANDOFF)/$$grade,$$work,$$corner) \
	      || { grep -h -m 10 '^FAIL' $$work/views_*_$$corner.log | sed "s|^|$$grade: |"; status=1; }; done; \
	  echo "$$grade:"; python3 scripts/views_table.py $$work $(HANDOFF_CORNERS) || status=1; done; \
	  test $$status = 0

# The record of the comparison, from the table of the last hand-off in BUILD (make views-record RUN=route_12).
GRADE ?= $(EXTRACT_GRADE)

views-record: scripts/views_record.py
	@test -n "$(RUN)" || { echo "name the layout that $(BUILD) holds: make views-record RUN=..."; exit 1; }
	python3 scripts/views_record.py --work $(HANDOFF_WORK)/$(GRADE) --build $(BUILD) --run $(RUN) --out runs/views.rst

# Bad cases: the project's own constraints, which source the sign-off procedures; a resolved copy that names a port
# the block lacks; each grade's constraints checked at the other grade's period; the antenna figures without the
# cells' LEF; the views with one pin taken off the abstract; the fast model given as the slow one, under the slow
# one's library name; the slow model without its pins' transition limits, which the block side needs for the other
# inputs' slews. Each check must fail on its own fault, and the view cases run on both grades' models.
BAD_HANDOFF := $(HANDOFF_WORK)/bad

handoff-fails: $(HANDOFF_VIEWS)
	@rm -rf $(BAD_HANDOFF) && mkdir -p $(BAD_HANDOFF)
	@sed 's/\brx0_valid\b/rx0_ready/g' $(HANDOFF)/$(EXTRACT_GRADE)/swf_func.sdc > $(BAD_HANDOFF)/swf_func_port.sdc
	@for case in $(FUNC_SDC):$(PERIOD_$(EXTRACT_GRADE)):"names $(SIGNOFF_INSTALLATION)" \
	  $(BAD_HANDOFF)/swf_func_port.sdc:$(PERIOD_$(EXTRACT_GRADE)):"port 'rx0_ready' not found" \
	  $(HANDOFF)/$(OTHER_GRADE)/swf_func.sdc:$(PERIOD_$(EXTRACT_GRADE)):"period: clk_core" \
	  $(HANDOFF)/$(EXTRACT_GRADE)/swf_shift.sdc:$(PERIOD_$(OTHER_GRADE)):"period: the longest bound"; do \
	  sdc=$${case%%:*}; rest=$${case#*:}; period=$${rest%%:*}; fault=$${rest#*:}; \
	  if $(call check_sdc,$$sdc,$$period) > $(BAD_HANDOFF)/check_sdc.log 2>&1; then \
	    echo "the check passed $$sdc at $$period ns"; exit 1; fi; \
	  grep "^FAIL .*$$fault" $(BAD_HANDOFF)/check_sdc.log | head -1 | grep . \
	    || { echo "the check of $$sdc at $$period ns missed: $$fault"; exit 1; }; done
	@if $(ANTENNA_PINS) --lef $(PLATFORM)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	  --abstract $(HANDOFF_WORK)/swf_top_abstract.lef --out $(BAD_HANDOFF)/swf_top.lef \
	  --table $(BAD_HANDOFF)/antenna_pins.txt > $(BAD_HANDOFF)/antenna.log; then \
	  echo "the antenna figures were written without the cells' LEF"; exit 1; fi
	@grep -m1 '^FAIL cells: sg13g2_' $(BAD_HANDOFF)/antenna.log || { echo "the antenna script missed the cells"; exit 1; }
	@for grade in $(GRADES); do \
	  pin=$(BAD_HANDOFF)/$$grade/pin; corner=$(BAD_HANDOFF)/$$grade/corner; mkdir -p $$pin/views $$corner/views; \
	  for view in $(HANDOFF_SHARED); do ln -sf $$(readlink -f $$view) $$pin/views/; ln -sf $$(readlink -f $$view) $$corner/views/; done; \
	  rm $$pin/views/swf_top.lef; \
	  sed '/^  PIN tx0_valid$$/,/^  END tx0_valid$$/d' $(HANDOFF)/swf_top.lef > $$pin/views/swf_top.lef; \
	  if $(call check_views,$$pin/views,$(HANDOFF)/$$grade,$$pin,slow); then \
	    echo "$$grade: the view check passed without tx0_valid"; exit 1; fi; \
	  grep "^FAIL pins: tx0_valid " $$pin/views_model_slow.log | sed "s|^|$$grade: |" | grep . \
	    || { echo "$$grade: the view check missed tx0_valid"; exit 1; }; \
	  mkdir -p $$corner/models; \
	  for view in $(call grade_sdc,$$grade); do ln -sf $$(readlink -f $$view) $$corner/models/; done; \
	  for model in typ fast; do ln -sf $$(readlink -f $(HANDOFF)/$$grade/swf_top_$$model.lib) $$corner/models/; done; \
	  sed 's/^library (swf_top_fast)/library (swf_top_slow)/' $(HANDOFF)/$$grade/swf_top_fast.lib \
	    > $$corner/models/swf_top_slow.lib; \
	  if $(call check_views,$$corner/views,$$corner/models,$$corner,slow); then \
	    echo "$$grade: the view check passed the fast model as the slow one"; exit 1; fi; \
	  grep -m 3 '^FAIL timing: .* over the bound' $$corner/views_model_slow.log | sed "s|^|$$grade: |" | grep . \
	    || { echo "$$grade: the view check missed the fast model"; exit 1; }; \
	  limits=$(BAD_HANDOFF)/$$grade/limits; mkdir -p $$limits/models; \
	  for view in $(call grade_sdc,$$grade); do ln -sf $$(readlink -f $$view) $$limits/models/; done; \
	  sed '/max_transition/d' $(HANDOFF)/$$grade/swf_top_slow.lib > $$limits/models/swf_top_slow.lib; \
	  if $(call check_views,$(HANDOFF),$$limits/models,$$limits,slow); then \
	    echo "$$grade: the view check passed a model without transition limits"; exit 1; fi; \
	  grep -m 1 '^FAIL block: .* no max_transition' $$limits/views_block_slow.log | sed "s|^|$$grade: |" | grep . \
	    || { echo "$$grade: the view check missed the model's transition limits"; exit 1; }; done
	@echo "every hand-off check failed on its bad case, at both grades"

# SCAN SHIFT
# Every chain of the placed netlist is flushed in shift mode in Verilator. The cell models are written from the
# kit's Liberty at build time, and the clock gate, which read_liberty leaves out, comes from tests/cells.
DFT := build/dft
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_MODELS := $(DFT)/models/sg13g2_stdcell.v
SRAM_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SCAN_MODELS := $(CELL_MODELS) tests/cells/sg13g2_slgcp_1.v $(SRAM_MODELS)
SCAN_SHIFT := python3 scripts/scan_shift.py --bench tests/scan_shift_tb.sv \
              --threads $(THREADS)
SCAN_INPUTS := $(BASE)/8_detail_place.v $(BASE)/scan_chains.txt $(CELL_MODELS) tests/scan_shift_tb.sv \
               tests/cells/sg13g2_slgcp_1.v scripts/scan_shift.py

.PHONY: scan-shift scan-shift-final scan-shift-fails

$(CELL_MODELS): $(CELL_LIBERTY)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/models.log -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@" > /dev/null \
	  || { tail -20 $(@D)/models.log; exit 1; }

$(BASE)/scan_chains.txt: $(BASE)/7_scan_chains.odb

scan-shift: $(SCAN_INPUTS)
	$(SCAN_SHIFT) --chains $(BASE)/scan_chains.txt --netlist $(BASE)/8_detail_place.v --work $(DFT)/shift $(SCAN_MODELS)

# The final netlist holds the clock trees, hold buffers and ECO cells on top of the placed one.
scan-shift-final: $(BUILD)/13_final.v $(BUILD)/scan_chains.txt $(CELL_MODELS) tests/scan_shift_tb.sv \
                  tests/cells/sg13g2_slgcp_1.v scripts/scan_shift.py
	$(SCAN_SHIFT) --chains $(BUILD)/scan_chains.txt --netlist $(BUILD)/13_final.v --work $(DFT)/shift-final $(SCAN_MODELS)

$(BUILD)/13_final.v: $(BUILD)/13_final.odb

# The bad case is a copy of the netlist in which one flop of chain 3 is bypassed, and the check must find that
# chain one flop short and every other chain intact.
BROKEN_NETLIST := $(DFT)/broken/broken.v

scan-shift-fails: $(SCAN_INPUTS) scripts/break_scan_chain.py
	@mkdir -p $(dir $(BROKEN_NETLIST))
	python3 scripts/break_scan_chain.py $(BASE)/8_detail_place.v $(BASE)/scan_chains.txt $(BROKEN_NETLIST) \
	  --chain 3 --position 600
	@if $(SCAN_SHIFT) --chains $(BASE)/scan_chains.txt --netlist $(BROKEN_NETLIST) --work $(DFT)/broken $(SCAN_MODELS) > $(DFT)/broken/result.txt; then \
	  cat $(DFT)/broken/result.txt; echo "the check passed $(BROKEN_NETLIST)"; exit 1; fi
	@grep -q "^FAIL  *3 .* comes back after" $(DFT)/broken/result.txt \
	  && grep -q "^chains: 7 passed, 1 failed$$" $(DFT)/broken/result.txt \
	  || { cat $(DFT)/broken/result.txt; echo "the check did not fail on chain 3 alone"; exit 1; }
	@grep "^FAIL" $(DFT)/broken/result.txt
	@echo "the check failed $(BROKEN_NETLIST) on chain 3"

# FOUR-STATE RESET CHECK
# From an unknown start, both resets are held for their minimum lengths with every clock running, and no control
# output may be unknown in the 5 us after the release. The rules are in the simulator's include under tools/.
XCHECK := build/xcheck
XCHECK_BENCH := tests/reset_xcheck_tb.sv
XCHECK_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(SRAM_MODELS)

# The bad case is the control slave without the reset of cfg_bvalid, and it must fail on that output alone.
XCHECK_CUT_SOURCE := $(filter %/swf_cfg.sv,$(RTL))
XCHECK_CUT := $(XCHECK)/cut/swf_cfg.sv
XCHECK_CUT_OUTPUT := cfg_bvalid

$(XCHECK_CUT): $(XCHECK_CUT_SOURCE)
	@mkdir -p $(@D)
	sed "0,/^      cfg_bvalid <= 1'b0;$$/{//d}" $< > $@
	@test "$$(diff $< $@ | grep -c '^<')" = 1 || { rm -f $@; echo "no reset of cfg_bvalid found in $<"; exit 1; }

.PHONY: xcheck xcheck-rtl xcheck-netlist xcheck-placed xcheck-final xcheck-fails

xcheck: xcheck-rtl xcheck-netlist

include tools/four_state.mk
include tools/stale_word.mk
include tools/tx_drop.mk

# STOP-RESTART
STOP_RESTART_NETLIST := $(BUILD)/13_final.v
include tb/stop_restart.mk

clean:
	rm -rf $(BUILD)
include tests/sync_stages.mk
include tests/reset_crossings.mk
include tools/mutants.mk
include tools/overrun.mk
include tools/port_faults.mk
include tools/control_reset.mk
include tools/receive_cut.mk
include tools/host_faults.mk
include tools/rtl_proof.mk
include scripts/records.mk
include tests/scan_spare.mk
include scripts/handoff_antenna.mk
include tools/rtl_proof_1_2.mk
include tools/rtl_proof_1_3.mk
include tools/rtl_proof_1_4.mk
include tools/rtl_proof_1_5.mk
include tools/rtl_proof_crossbar.mk
include scripts/eco_study.mk
include scripts/reset_paths.mk
include scripts/response_clear.mk
include scripts/study_150.mk
include tools/revision.mk

# 150 MHZ DESCRIPTION
# designs/swf_150.json is design.json with the core clock at 6.667 ns and clk_cfg at twice that, written by this rule
# and committed; check-grade-design fails when the committed copy is not what the rule writes.
GRADE_DESIGN := designs/swf_150.json
GRADE_JQ := '(.clocks[] | select(.port == "clk_core")) |= (.period_ns = 6.667 | .target_ns = 6.667) \
  | (.clocks[] | select(.port == "clk_cfg")) |= (.period_ns = 13.334 | .target_ns = 13.334)'

.PHONY: grade-design check-grade-design

grade-design:
	jq --indent 2 $(GRADE_JQ) design.json > $(GRADE_DESIGN)

check-grade-design:
	@jq --indent 2 $(GRADE_JQ) design.json | diff - $(GRADE_DESIGN) \
	  && echo "$(GRADE_DESIGN) is design.json at 150 MHz"
include scripts/path_families.mk
