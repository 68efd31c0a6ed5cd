# METAL AND ACTIVE FILL
# The kit's density rules need fill in the block's GDS. It goes into a copy of the merged GDS, as shapes in swf_top.
# The database and the DEF hold no fill, so extraction and timing see the layout without it.
FILL_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
FILL_JOBS ?= 4
FILLED_GDS := $(BUILD)/13_filled.gds

.PHONY: filled-gds
.DELETE_ON_ERROR:

filled-gds: $(FILLED_GDS)

# The script also fails when its own density figures miss a limit of the kit, and make then deletes the GDS.
$(FILLED_GDS): $(BUILD)/13_final.gds $(BUILD)/13_final.def scripts/fill_gds.py
	@mkdir -p $(@D)/logs
	$(PYTHON_EXE) scripts/fill_gds.py --gds $(BUILD)/13_final.gds --def $(BUILD)/13_final.def --top swf_top --out $@ \
	  --lef $(FILL_PLATFORM)/lef/sg13g2_tech.lef --map $(FILL_PLATFORM)/sg13g2.map --jobs $(FILL_JOBS) \
	  > $(@D)/logs/13_fill.log 2>&1 || { tail -20 $(@D)/logs/13_fill.log; exit 1; }
	@tail -1 $(@D)/logs/13_fill.log
