# FILL OF 1.7
# A chip that carries 1.6 takes new masks for Metal1 to Metal5 and Via1 to Via4 alone, so the filled GDS of 1.7 keeps
# every shape of 1.6's filled GDS on the other layers, the fill of Activ and TopMetal1 included, and fills Metal1 to
# Metal5 anew against the new wires with the rules of scripts/fill_gds.py. The script fails on a density miss.
ECO_FILLED_GDS := $(ECO_BUILD)/13_filled.gds
ECO_FILL := $(PYTHON_EXE) scripts/eco_fill.py --top swf_top --lef $(FILL_PLATFORM)/lef/sg13g2_tech.lef \
            --map $(FILL_PLATFORM)/sg13g2.map --jobs $(FILL_JOBS)
ECO_FILL_DIR := $(ECO_BUILD)/eco-fill

.PHONY: eco-fill-fails

$(ECO_FILLED_GDS): $(ECO_BUILD)/13_final.gds $(ECO_BUILD)/13_final.def $(BASE_FILLED_GDS) scripts/eco_fill.py \
                   scripts/fill_gds.py
	@mkdir -p $(@D)/logs
	$(ECO_FILL) --gds $(ECO_BUILD)/13_final.gds --def $(ECO_BUILD)/13_final.def --base $(BASE_FILLED_GDS) --out $@ \
	  > $(@D)/logs/13_fill.log 2>&1 || { tail -20 $(@D)/logs/13_fill.log; exit 1; }
	@tail -1 $(@D)/logs/13_fill.log

# Bad inputs, which the script must refuse before it fills: a merged GDS that already holds fill (1.6's filled one),
# and a base without fill (1.6's merged GDS).
eco-fill-fails: $(ECO_BUILD)/13_final.gds $(ECO_BUILD)/13_final.def $(BASE_FILLED_GDS) $(BASE)/13_final.gds \
                scripts/eco_fill.py
	@mkdir -p $(ECO_FILL_DIR)
	@! $(ECO_FILL) --gds $(BASE_FILLED_GDS) --def $(ECO_BUILD)/13_final.def --base $(BASE_FILLED_GDS) \
	  --out $(ECO_FILL_DIR)/filled.gds > $(ECO_FILL_DIR)/filled.log 2>&1 || { cat $(ECO_FILL_DIR)/filled.log; exit 1; }
	@tail -1 $(ECO_FILL_DIR)/filled.log | grep -qx 'FAIL $(BASE_FILLED_GDS) already holds fill on 1/22' \
	  || { cat $(ECO_FILL_DIR)/filled.log; exit 1; }
	@echo "filled GDS refused: $$(tail -1 $(ECO_FILL_DIR)/filled.log)"
	@! $(ECO_FILL) --gds $(ECO_BUILD)/13_final.gds --def $(ECO_BUILD)/13_final.def --base $(BASE)/13_final.gds \
	  --out $(ECO_FILL_DIR)/unfilled.gds > $(ECO_FILL_DIR)/unfilled.log 2>&1 || { cat $(ECO_FILL_DIR)/unfilled.log; exit 1; }
	@tail -1 $(ECO_FILL_DIR)/unfilled.log | grep -qx 'FAIL $(BASE)/13_final.gds holds no Activ fill to keep' \
	  || { cat $(ECO_FILL_DIR)/unfilled.log; exit 1; }
	@echo "base without fill refused: $$(tail -1 $(ECO_FILL_DIR)/unfilled.log)"

# LAYER XOR
# Every layer and datatype of the two filled GDS files, flat from swf_top, and their labels. Only the layers of the
# new masks may differ.
ECO_MASKS := Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
GDS_XOR_OPTIONS := --top swf_top --names $(FILL_PLATFORM)/sg13g2.lyp --allow $(ECO_MASKS)
GDS_XOR_DIR := $(ECO_BUILD)/gds-xor
GDS_XOR_REFUSED := FAIL differs outside the allowed layers:

.PHONY: gds-xor gds-xor-fails gds-xor-fails-small

gds-xor: $(BASE_FILLED_GDS) $(ECO_FILLED_GDS) scripts/gds_xor.py
	@mkdir -p $(ECO_BUILD)/reports
	@$(PYTHON_EXE) scripts/gds_xor.py $(BASE_FILLED_GDS) $(ECO_FILLED_GDS) $(GDS_XOR_OPTIONS) \
	  > $(ECO_BUILD)/reports/gds_xor.txt; status=$$?; cat $(ECO_BUILD)/reports/gds_xor.txt; exit $$status

# Runs the XOR of two files, which must fail with a last line that matches the pattern given.
# Arguments: reference, copy, log, pattern, further options.
define gds_xor_refuses
	@$(PYTHON_EXE) scripts/gds_xor.py $(1) $(2) $(GDS_XOR_OPTIONS) $(5) > $(3); \
	  test $$? -eq 1 || { cat $(3); echo "the XOR did not fail on $(2)"; exit 1; }
	@tail -1 $(3) | grep -qx '$(strip $(4))' || { cat $(3); echo "the XOR failed on $(2) for another reason"; exit 1; }
	@echo "$(2) refused: $$(tail -1 $(3))"
endef

# Bad case: a copy of 1.6's filled GDS with one Activ fill tile moved by 1 um.
gds-xor-fails: $(BASE_FILLED_GDS) scripts/gds_xor.py scripts/gds_xor_cases.py
	@mkdir -p $(GDS_XOR_DIR)
	$(PYTHON_EXE) scripts/gds_xor_cases.py move --gds $(BASE_FILLED_GDS) --top swf_top --layer 1/22 --dx 1 \
	  --out $(GDS_XOR_DIR)/activ_fill.gds
	$(call gds_xor_refuses,$(BASE_FILLED_GDS),$(GDS_XOR_DIR)/activ_fill.gds,$(GDS_XOR_DIR)/activ_fill.txt,\
	  $(GDS_XOR_REFUSED) 1/22 Activ.filler)

# The same on a small layout made here. A copy with a Metal2 wire and a Via1 cut moved must pass, while copies with
# an Activ fill tile or a TopMetal1 label moved, a missing file and a missing top cell must fail.
GDS_XOR_SMALL := $(GDS_XOR_DIR)/small
gds_xor_small_refuses = $(call gds_xor_refuses,$(GDS_XOR_SMALL)/base.gds,$(GDS_XOR_SMALL)/$(1).gds,\
                          $(GDS_XOR_SMALL)/$(1).txt,$(2))

gds-xor-fails-small: scripts/gds_xor.py scripts/gds_xor_cases.py
	@rm -rf $(GDS_XOR_SMALL) && mkdir -p $(GDS_XOR_SMALL)
	$(PYTHON_EXE) scripts/gds_xor_cases.py small --dir $(GDS_XOR_SMALL)
	@$(PYTHON_EXE) scripts/gds_xor.py $(GDS_XOR_SMALL)/base.gds $(GDS_XOR_SMALL)/eco.gds $(GDS_XOR_OPTIONS) \
	  > $(GDS_XOR_SMALL)/eco.txt || { cat $(GDS_XOR_SMALL)/eco.txt; echo "the XOR refused the ECO-like copy"; exit 1; }
	@tail -1 $(GDS_XOR_SMALL)/eco.txt | grep -qx 'PASS only allowed layers differ: 10/0 Metal2.drawing, 19/0 Via1.drawing' \
	  || { cat $(GDS_XOR_SMALL)/eco.txt; echo "the XOR missed the moves on Metal2 and Via1"; exit 1; }
	@echo "$(GDS_XOR_SMALL)/eco.gds passed: $$(tail -1 $(GDS_XOR_SMALL)/eco.txt)"
	$(call gds_xor_small_refuses,activ_fill,$(GDS_XOR_REFUSED) 1/22 Activ.filler)
	$(call gds_xor_small_refuses,label,$(GDS_XOR_REFUSED) 126/25 TopMetal1.text)
	$(call gds_xor_small_refuses,missing,FAIL cannot read $(GDS_XOR_SMALL)/missing.gds: .*)
	$(call gds_xor_refuses,$(GDS_XOR_SMALL)/base.gds,$(GDS_XOR_SMALL)/eco.gds,$(GDS_XOR_SMALL)/top.txt,\
	  FAIL $(GDS_XOR_SMALL)/base.gds has no cell swf_other,--top swf_other)
