include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow

BUILD ?= build/flow
RTL ?= rtl/swf_pkg.sv $(filter-out rtl/swf_pkg.sv,$(sort $(wildcard rtl/swf_*.sv)))
FUNC_SDC := constraints/swf_func.sdc
PINS := flow/swf_pins.txt
SIGNOFF := signoff/swf.toml

STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
PLACED := $(BUILD)/8_detail_place.def
FLOW_ENV := FLOW_BUILD=$(BUILD) FLOW_DIR=flow FLOW_SDC=$(FUNC_SDC) FLOW_PINS=$(PINS) \
            FLOW_NETLIST=$(BUILD)/1_synth.v
COMMON := flow/platform.tcl tools/tools.mk

.PHONY: ci synth floorplan place early equivalence check-floorplan check-floorplan-fails clean FORCE
.DELETE_ON_ERROR:

ci:
	signoff run $(SIGNOFF) --only lock,design,bench
	$(MAKE) place
	$(MAKE) check-floorplan check-floorplan-fails
	$(MAKE) eqcheck
	$(MAKE) early

# STAMPS
# A stamp holds the md5 sums of a stage's inputs and is rewritten only when they change, so a stage runs again
# when the content of its inputs changes and never for a date alone.
define stamp
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define layout
	@mkdir -p $(LOGS)
	$(FLOW_ENV) $(LAYOUT) $(1) > $(LOGS)/$(notdir $(basename $@)).log 2>&1 \
	  || { tail -20 $(LOGS)/$(notdir $(basename $@)).log; exit 1; }
endef

# SYNTHESIS
synth: $(BUILD)/1_synth.v

$(STAMPS)/synth.md5: $(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(stamp)

$(BUILD)/1_synth.v: $(STAMPS)/synth.md5
	@mkdir -p $(LOGS) $(BUILD)/reports
	rm -rf $(BUILD)/synth_stages
	$(SYNTHESIS) $@ $(BUILD)/synth_stages $(BUILD)/reports $(FUNC_SDC) $(RTL) > $(LOGS)/1_synth.log 2>&1 \
	  || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@cat $(BUILD)/reports/synth_units.rpt

# FLOORPLAN
floorplan: $(BUILD)/5_power.odb

$(STAMPS)/floorplan.md5: $(BUILD)/1_synth.v $(FUNC_SDC) flow/floorplan.tcl flow/constraints.tcl \
                         flow/check_timing_setup.tcl flow/check_macros.tcl $(COMMON) FORCE
	$(stamp)

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.md5
	$(call layout,flow/floorplan.tcl)

$(STAMPS)/pins.md5: $(BUILD)/2_floorplan.odb $(PINS) flow/pins.tcl $(COMMON) FORCE
	$(stamp)

$(BUILD)/3_pins.odb: $(STAMPS)/pins.md5
	$(call layout,flow/pins.tcl)

$(STAMPS)/scan.md5: $(BUILD)/3_pins.odb flow/scan_swap.tcl $(COMMON) FORCE
	$(stamp)

$(BUILD)/4_scan.odb: $(STAMPS)/scan.md5
	$(call layout,flow/scan_swap.tcl)

$(STAMPS)/power.md5: $(BUILD)/4_scan.odb flow/power.tcl flow/check_supply.tcl $(COMMON) FORCE
	$(stamp)

$(BUILD)/5_power.odb: $(STAMPS)/power.md5
	$(call layout,flow/power.tcl)

# PLACEMENT
place: $(BUILD)/8_detail_place.odb

$(STAMPS)/global_place.md5: $(BUILD)/5_power.odb $(FUNC_SDC) flow/global_place.tcl flow/constraints.tcl \
                            flow/check_timing_setup.tcl flow/dont_use.tcl flow/report_timing.tcl $(COMMON) FORCE
	$(stamp)

$(BUILD)/6_global_place.odb: $(STAMPS)/global_place.md5
	$(call layout,flow/global_place.tcl)

$(STAMPS)/scan_chains.md5: $(BUILD)/6_global_place.odb flow/scan_chains.tcl $(COMMON) FORCE
	$(stamp)

$(BUILD)/7_scan_chains.odb: $(STAMPS)/scan_chains.md5
	$(call layout,flow/scan_chains.tcl)

$(STAMPS)/detail_place.md5: $(BUILD)/7_scan_chains.odb $(FUNC_SDC) flow/detail_place.tcl flow/constraints.tcl \
                            flow/check_timing_setup.tcl flow/check_macros.tcl flow/check_supply.tcl \
                            flow/dont_use.tcl flow/report_timing.tcl $(COMMON) FORCE
	$(stamp)

$(BUILD)/8_detail_place.odb: $(STAMPS)/detail_place.md5
	$(call layout,flow/detail_place.tcl)
	@sed -n '1,/^$$/p' $(BUILD)/reports/detail_place_timing.rpt

$(PLACED) $(BUILD)/8_detail_place.v: $(BUILD)/8_detail_place.odb

# SIGN-OFF BEFORE ROUTING
early: $(PLACED)
	signoff run $(SIGNOFF) --early $(PLACED)

# EQUIVALENCE
equivalence: $(BUILD)/8_detail_place.v
	$(EQUIVALENCE) $< $(BUILD)/equivalence $(BUILD)/synth_stages $(RTL)

# FLOORPLAN AND SCAN TARGETS
CHECK := python3 scripts/check_floorplan.py --pins $(PINS) --settings flow

check-floorplan: $(PLACED)
	$(CHECK) --floorplan $(BUILD)/2_floorplan.def --placed $(PLACED) --chains 8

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

clean:
	rm -rf $(BUILD)
