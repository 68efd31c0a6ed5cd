# TESTBENCH
BENCH_DIR := build/bench
BENCH_TOP := swf_tb
BENCH_RTL := rtl/swf_pkg.sv $(filter-out rtl/swf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_CELLS := tb/cells/sg13g2_cells.sv
BENCH_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_FILES := tb/swf_model_pkg.sv tb/swf_tb.sv
BENCH_PERIOD_NS := 7.5
BENCH_BINARY := $(BENCH_DIR)/obj/$(BENCH_TOP)

# RUNS
# One entry per run, its plusargs joined by commas.
BENCH_RUNS := \
  test=workload \
  test=latency \
  test=forwarding,seed=3 \
  test=host_stall \
  test=host_gap \
  test=tx_stop,seed=5 \
  test=contention \
  test=gates,seed=2 \
  test=registers \
  test=errors \
  test=resets,seed=4 \
  test=clock_stop,seed=7

.PHONY: bench bench-build bench-runs

# BUILD
bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -DFUNCTIONAL --top-module $(BENCH_TOP) \
	  -Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) \
	  $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_SRAM) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; exit 1)

# RUN ALL
# A run passes when its last line is BENCH PASS and nothing failed on the way. The lines that
# Verilator adds after $finish start with "- " and are left out.
bench: $(BENCH_BINARY)
	@passed=0; failed=0; total=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; \
	  log=$(BENCH_DIR)/$$(echo $$run | tr '=,' '-_').log; \
	  start=$$(date +%s%N); \
	  $(BENCH_BINARY) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  total=$$((total + milliseconds)); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && \
	     ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" $$log; then \
	    passed=$$((passed + 1)); verdict=PASS; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; \
	  fi; \
	  printf "%-4s %-24s %6d ms  %s\n" $$verdict "$$run" $$milliseconds \
	    "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	printf "%-29s %6d ms\n" "total" $$total; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# RUN LIST
# The runs as the plusargs list of the design description.
bench-runs:
	@first=1; printf '['; \
	for run in $(BENCH_RUNS); do \
	  [ $$first -eq 1 ] || printf ', '; first=0; \
	  printf '"+%s"' "$$(echo $$run | sed 's/,/ +/g')"; \
	done; printf ']\n'
