# SPARE FLOP IN A CHAIN
# The bad cases are copies of the final netlist with the spare flop spare_13_flop0 in chain 3. In the first, the spare
# is stitched between the chain's flops 599 and 600 and the chain order lists it, and the check must stop on the
# order. In the second, the chain's flop 600 is bypassed as well, so the spare shifts in its place under its name and
# the chain keeps its length, and the check must stop on the netlist. The netlist and order are read as they stand
# and never rebuilt.
SPARE_NETLIST ?= $(BUILD)/13_final.v
SPARE_CHAINS ?= $(BUILD)/scan_chains.txt
SPARE_FLOP ?= spare_13_flop0
SPARE_WORK := $(DFT)/spare

.PHONY: scan-shift-spare-fails

scan-shift-spare-fails: $(CELL_MODELS) tests/scan_shift_tb.sv tests/cells/sg13g2_slgcp_1.v scripts/scan_shift.py \
                        scripts/spare_in_chain.py scripts/break_scan_chain.py
	@for file in $(SPARE_NETLIST) $(SPARE_CHAINS); do \
	  test -f $$file || { echo "$$file is missing: run make layout first"; exit 1; }; done
	@rm -rf $(SPARE_WORK) && mkdir -p $(SPARE_WORK)
	python3 scripts/spare_in_chain.py $(SPARE_NETLIST) $(SPARE_CHAINS) $(SPARE_WORK)/spare.v \
	  $(SPARE_WORK)/scan_chains.txt --chain 3 --position 600 --spare $(SPARE_FLOP)

	@if $(SCAN_SHIFT) --chains $(SPARE_WORK)/scan_chains.txt --netlist $(SPARE_WORK)/spare.v \
	  --work $(SPARE_WORK)/listed $(SCAN_MODELS) > $(SPARE_WORK)/listed.txt; then \
	  cat $(SPARE_WORK)/listed.txt; echo "the check passed $(SPARE_FLOP) in the chain order"; exit 1; fi
	@grep -x "FAIL the spare flop $(SPARE_FLOP) stands in a chain" $(SPARE_WORK)/listed.txt \
	  || { cat $(SPARE_WORK)/listed.txt; echo "the check did not stop on $(SPARE_FLOP)"; exit 1; }

	python3 scripts/break_scan_chain.py $(SPARE_WORK)/spare.v $(SPARE_CHAINS) $(SPARE_WORK)/swapped.v \
	  --chain 3 --position 601
	@if $(SCAN_SHIFT) --chains $(SPARE_CHAINS) --netlist $(SPARE_WORK)/swapped.v \
	  --work $(SPARE_WORK)/swapped $(SCAN_MODELS) > $(SPARE_WORK)/swapped.txt; then \
	  cat $(SPARE_WORK)/swapped.txt; echo "the check passed $(SPARE_FLOP) in place of a listed flop"; exit 1; fi
	@grep "^FAIL the spare flop $(SPARE_FLOP) drives the scan input of " $(SPARE_WORK)/swapped.txt \
	  || { cat $(SPARE_WORK)/swapped.txt; echo "the check did not find $(SPARE_FLOP) on the scan path"; exit 1; }
	@echo "the check failed both copies on $(SPARE_FLOP) in chain 3"
