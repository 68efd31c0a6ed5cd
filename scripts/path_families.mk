# PATH FAMILIES
# The worst setup path on clk_core of each family of paths, from a sign-off run's layout and slow-corner parasitics
# (FAMILY_RUN), read at the core period FAMILY_PERIOD. make path-families-table joins several such tables, named
# NAME=TABLE in FAMILY_TABLES, for the run record.
FAMILY_RUN ?= build/signoff/swf_150
FAMILY_OUT ?= build/path-families/families.tsv
FAMILY_PERIOD ?= 6.667
FAMILY_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: path-families path-families-table path-families-fails

path-families: scripts/path_families.tcl $(FUNC_SDC)
	@test -f $(FAMILY_RUN)/layout/final.odb || { echo "$(FAMILY_RUN) holds no sign-off layout"; exit 1; }
	@mkdir -p $(dir $(FAMILY_OUT))
	CORE_PERIOD=$(FAMILY_PERIOD) FAMILY_RUN=$(FAMILY_RUN) FAMILY_LIBS="$(FAMILY_LIBS)" FAMILY_SDC=$(FUNC_SDC) \
	  FAMILY_OUT=$(FAMILY_OUT) $(OPENROAD) -no_splash -threads $(THREADS) -exit scripts/path_families.tcl \
	  > $(FAMILY_OUT).log 2>&1 || { grep -v WARNING $(FAMILY_OUT).log | tail -5; exit 1; }
	python3 scripts/path_families.py --period $(FAMILY_PERIOD) layout=$(FAMILY_OUT)

path-families-table: scripts/path_families.py
	python3 scripts/path_families.py --period $(FAMILY_PERIOD) $(FAMILY_TABLES)

# Bad cases, from the last make path-families: a table without its lookup family, and one read at 7.5 ns.
path-families-fails: scripts/path_families.py
	@test -f $(FAMILY_OUT) || { echo "run make path-families first"; exit 1; }
	@awk -F'\t' '$$2 != "lookup"' $(FAMILY_OUT) > $(FAMILY_OUT).no_lookup
	@sed 's/^clock\tclk_core\t.*/clock\tclk_core\t7.500000/' $(FAMILY_OUT) > $(FAMILY_OUT).period
	@for case in no_lookup:"lacks the families lookup" period:"not at $(FAMILY_PERIOD) ns"; do \
	  table=$(FAMILY_OUT).$${case%%:*}; fault=$${case#*:}; \
	  if python3 scripts/path_families.py --period $(FAMILY_PERIOD) bad=$$table > /dev/null 2> $$table.error; then \
	    echo "the table passed $$table"; exit 1; fi; \
	  grep -q "$$fault" $$table.error || { echo "the table missed: $$fault"; cat $$table.error; exit 1; }; \
	  echo "failed as it must: $$(cat $$table.error)"; done
