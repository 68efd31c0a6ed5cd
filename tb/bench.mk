# TESTBENCH
BENCH_DIR := build/bench
BENCH_TOP := swf_tb
BENCH_RTL := rtl/swf_pkg.sv $(filter-out rtl/swf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_CELLS := tb/cells/sg13g2_cells.sv
BENCH_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_FILES := tb/swf_model_pkg.sv tb/swf_tb.sv
BENCH_PERIOD_NS ?= 7.5
BENCH_BINARY := $(BENCH_DIR)/obj/$(BENCH_TOP)

# RUNS
# One entry per run, its plusargs joined by commas. The handshake trials run at the end of resets
# and are not listed on their own. The bench still takes +test=cfg_handshake, which the failing
# case of release 1.9 runs.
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

# The runs that hold the checks of the core period: decision bound, largest host frames, window
# edge, lost clocks and recovery.
BENCH_SHORT_RUNS := \
  test=workload \
  test=host_gap \
  test=gates,seed=2 \
  test=clock_stop,seed=7

.PHONY: bench bench-short bench-build bench-runs bench-1.4-fails bench-1.9-fails \
        bench-pace-rounding bench-pace-rounding-fails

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
define bench_runs
	@passed=0; failed=0; total=0; \
	echo "bench at $(BENCH_PERIOD_NS) ns"; \
	for run in $(1); do \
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
	  printf "%-4s %-25s %6d ms  %s\n" $$verdict "$$run" $$milliseconds \
	    "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	  [ $$verdict = PASS ] || grep -m 1 "^BENCH FAIL" $$log | cut -c 1-160 | sed 's/^/     /'; \
	done; \
	printf "%-30s %6d ms\n" "total" $$total; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

bench: $(BENCH_BINARY)
	$(call bench_runs,$(BENCH_RUNS))

bench-short: $(BENCH_BINARY)
	$(call bench_runs,$(BENCH_SHORT_RUNS))

# FAILING CASE
# Release 1.4 at 6.667 ns must fail the window edge on an overrun and the largest host frames on
# a short frame, and not on the BYTE_TIME register that it lacks. Its RTL comes from the release
# commit.
BENCH_1_4_COMMIT := 9e2e17b
BENCH_1_4_DIR := $(BENCH_DIR)-1.4
BENCH_1_4_RTL = $(BENCH_1_4_DIR)/rtl/swf_pkg.sv \
                $(filter-out %/swf_pkg.sv,$(sort $(wildcard $(BENCH_1_4_DIR)/rtl/swf_*.sv)))

$(BENCH_1_4_DIR)/rtl/swf_pkg.sv:
	mkdir -p $(BENCH_1_4_DIR)
	git archive $(BENCH_1_4_COMMIT) rtl | tar -x -C $(BENCH_1_4_DIR)

bench-1.4-fails: $(BENCH_1_4_DIR)/rtl/swf_pkg.sv $(BENCH_CELLS) $(BENCH_FILES)
	+$(MAKE) --no-print-directory -f tb/bench.mk bench-build BENCH_DIR=$(BENCH_1_4_DIR) \
	  BENCH_RTL="$(BENCH_1_4_RTL)"
	@$(BENCH_1_4_DIR)/obj/swf_tb +test=gates +seed=2 +period_ns=6.667 > $(BENCH_1_4_DIR)/gates.log 2>&1 || true
	@$(BENCH_1_4_DIR)/obj/swf_tb +test=host_gap +period_ns=6.667 > $(BENCH_1_4_DIR)/host_gap.log 2>&1 || true
	@grep -m 1 "^BENCH FAIL" $(BENCH_1_4_DIR)/gates.log | grep -q "lies in no window open to its class" \
	  || { tail -5 $(BENCH_1_4_DIR)/gates.log; echo "the window edge did not fail release 1.4 on an overrun"; exit 1; }
	@grep -m 1 "^BENCH FAIL" $(BENCH_1_4_DIR)/host_gap.log | grep -q "unexpected [0-9]*-byte frame" \
	  || { tail -5 $(BENCH_1_4_DIR)/host_gap.log; echo "the host frames did not fail release 1.4 on a short frame"; exit 1; }
	@grep -h -m 1 "^BENCH FAIL" $(BENCH_1_4_DIR)/gates.log $(BENCH_1_4_DIR)/host_gap.log | cut -c 1-160
	@echo "release 1.4 at 6.667 ns failed the window edge on an overrun and the host frames on a short frame"

# FAILING CASE OF THE HANDSHAKE
# Release 1.9 took a ready edge of the control port as a handshake even when the master's valid
# signals were low. cfg_handshake and resets, which ends with the same trials, must fail it at
# both periods on a write that the master never made. cfg_handshake may fail on nothing but
# accesses never made. resets may also fail on the ID register, because 1.9 reads an older ID.
# The error limit lets a run go on to its closing lines, which count the failed trials. The top
# Makefile exports the 1.9 RTL from its release commit and passes its files in BENCH_1_9_RTL, so
# read alone this file hands the target to it.
BENCH_1_9_DIR := $(BENCH_DIR)-1.9
BENCH_1_9_PERIODS := 6.667 7.5
BENCH_1_9_LIMIT := +verilator+error+limit+100000
BENCH_1_9_RUNS := cfg_handshake,seed=6 resets,seed=4
BENCH_1_9_OLD_ID := register 0x000.*read 0x53574604

ifeq ($(BENCH_1_9_RTL),)
bench-1.9-fails:
	+$(MAKE) --no-print-directory -f Makefile bench-1.9-fails BENCH_DIR=$(BENCH_DIR)
else
bench-1.9-fails: $(BENCH_1_9_RTL) $(BENCH_CELLS) $(BENCH_FILES)
	+$(MAKE) --no-print-directory -f tb/bench.mk bench-build BENCH_DIR=$(BENCH_1_9_DIR) \
	  BENCH_RTL="$(BENCH_1_9_RTL)"
	@for run in $(BENCH_1_9_RUNS); do \
	  name=$${run%%,*}; \
	  allowed="that the master never made"; \
	  [ $$name = cfg_handshake ] || allowed="$$allowed\|$(BENCH_1_9_OLD_ID)"; \
	  for period in $(BENCH_1_9_PERIODS); do \
	    log=$(BENCH_1_9_DIR)/$$name-$$period.log; \
	    $(BENCH_1_9_DIR)/obj/swf_tb +test=$$name +$${run#*,} $(BENCH_1_9_LIMIT) +period_ns=$$period \
	      > $$log 2>&1; \
	    closing=$$(grep -v '^- ' $$log | tail -n 1); \
	    made=$$(grep -c "^BENCH FAIL at .*the core took a write that the master never made" $$log); \
	    other=$$(grep "^BENCH FAIL at " $$log | grep -c -v "$$allowed"); \
	    if ! echo "$$closing" | grep -q "^BENCH FAIL: [0-9]* failures$$" || [ $$made -eq 0 ] || \
	       [ $$other -ne 0 ]; then \
	      grep -m 5 -e "^BENCH FAIL" -e "%Error" $$log; tail -3 $$log; \
	      echo "$$name did not fail release 1.9 at $$period ns on writes never made alone"; \
	      exit 1; \
	    fi; \
	    echo "release 1.9, $$name at $$period ns, $$made writes never made reached the core:"; \
	    grep "^cfg_handshake: " $$log | sed 's/^/  /'; \
	    grep "^BENCH FAIL at " $$log | grep -v "that the master never made" | cut -c 1-200 \
	      | sed 's/^/  other: /'; \
	    grep -m 1 "^BENCH FAIL at .*the core took a write" $$log | cut -c 1-300 | sed 's/^/  /'; \
	  done; \
	done
	@echo "cfg_handshake and resets failed release 1.9 on writes never made at 6.667 and 7.5 ns"
endif

# PACE ROUNDING
# BYTE_TIME rounds 2048 / T up the most at 7.488 ns (273.504 to 274), so the host pace is slowest
# there. A pace step of byte_time, a unit too slow, must fail host_gap at that period. At 7.5 ns it
# gives 7.998 ns a byte and passes.
BENCH_PACE_PERIOD_NS := 7.488
BENCH_PACE_DIR := $(BENCH_DIR)-pace-step
BENCH_PACE_RTL := $(patsubst rtl/%,$(BENCH_PACE_DIR)/rtl/%,$(BENCH_RTL))

bench-pace-rounding: $(BENCH_BINARY)
	+$(MAKE) --no-print-directory -f tb/bench.mk bench BENCH_DIR=$(BENCH_DIR) \
	  BENCH_PERIOD_NS=$(BENCH_PACE_PERIOD_NS) BENCH_RUNS=test=host_gap

$(BENCH_PACE_DIR)/rtl/swf_top.sv: $(BENCH_RTL)
	mkdir -p $(@D)
	cp $(BENCH_RTL) $(@D)
	sed -i "s/^\(  assign pace_step  = byte_time\) - 9'd1;$$/\1;/" $@
	@[ "$$(diff rtl/swf_top.sv $@ | grep -c '^[<>]')" -eq 2 ] && grep -q "pace_step  = byte_time;" $@ \
	  || { rm -f $@; echo "the pace step line was not changed exactly once"; exit 1; }

bench-pace-rounding-fails: $(BENCH_PACE_DIR)/rtl/swf_top.sv $(BENCH_CELLS) $(BENCH_FILES)
	+$(MAKE) --no-print-directory -f tb/bench.mk bench-build BENCH_DIR=$(BENCH_PACE_DIR) \
	  BENCH_RTL="$(BENCH_PACE_RTL)"
	@$(BENCH_PACE_DIR)/obj/swf_tb +test=host_gap +period_ns=$(BENCH_PACE_PERIOD_NS) \
	  > $(BENCH_PACE_DIR)/host_gap-$(BENCH_PACE_PERIOD_NS).log 2>&1 || true
	@grep -m 1 "^BENCH FAIL" $(BENCH_PACE_DIR)/host_gap-$(BENCH_PACE_PERIOD_NS).log \
	  | grep -q -e "outside 7.9560 to 7.9992 ns" -e "stomped" \
	  || { tail -5 $(BENCH_PACE_DIR)/host_gap-$(BENCH_PACE_PERIOD_NS).log; \
	       echo "pace_step = byte_time did not fail host_gap on the pace or a stomp at $(BENCH_PACE_PERIOD_NS) ns"; exit 1; }
	@grep -h "^BYTE_TIME\|^host_gap: .* taken at" $(BENCH_PACE_DIR)/host_gap-$(BENCH_PACE_PERIOD_NS).log
	@grep -m 1 "^BENCH FAIL" $(BENCH_PACE_DIR)/host_gap-$(BENCH_PACE_PERIOD_NS).log | cut -c 1-160
	+$(MAKE) --no-print-directory -f tb/bench.mk bench BENCH_DIR=$(BENCH_PACE_DIR) \
	  BENCH_RTL="$(BENCH_PACE_RTL)" BENCH_PERIOD_NS=7.5 BENCH_RUNS=test=host_gap
	@echo "pace_step = byte_time failed host_gap at $(BENCH_PACE_PERIOD_NS) ns and passed it at 7.5 ns"

# RUN LIST
# The runs as the plusargs list of the design description.
bench-runs:
	@first=1; printf '['; \
	for run in $(BENCH_RUNS); do \
	  [ $$first -eq 1 ] || printf ', '; first=0; \
	  printf '"+%s"' "$$(echo $$run | sed 's/,/ +/g')"; \
	done; printf ']\n'
