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
