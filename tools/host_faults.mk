# HOST BROADCAST AND PACE WRITE TESTS
# Included from the top Makefile after RTL is set. Each run leaves its log and exit status, and passes on exit 0
# with the bench's closing pass line as its last line. A run that dies or runs out of time leaves no such line.
HOST_FAULTS := build/host-faults
HOST_FAULTS_TIMEOUT := 300
HOST_FAULTS_MODELS := tb/cells/sg13g2_cells.sv \
                      $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                      $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
HOST_FAULTS_RUN = timeout $(HOST_FAULTS_TIMEOUT) $(SIMULATOR) sim --threads $(THREADS) --build-threads $(THREADS) \
                  --seed 1 -DFUNCTIONAL -nospecify -Itests

# Release 1.7 is its release commit's patched RTL (RTL_1_7 in the top Makefile).
HOST_FAULTS_OLD_RTL = $(RTL_1_7)

# Arguments: run name, bench, the design, then plusargs.
define host_fault_run
	@mkdir -p $(HOST_FAULTS)
	@echo "$(2) on the $(1): $(4)"
	@start=$$(date +%s); \
	$(HOST_FAULTS_RUN) --top $(2) $(3) tests/$(2).sv $(HOST_FAULTS_MODELS) $(4) > $(HOST_FAULTS)/$(1).log 2>&1; \
	echo $$? > $(HOST_FAULTS)/$(1).rc; \
	echo "$(1): exit $$(cat $(HOST_FAULTS)/$(1).rc) after $$(( $$(date +%s) - start )) s"
endef

# Arguments: run name, closing word. The closing line must be the log's last line and end in passed.
define host_fault_passes
	@closing=$$(grep '^$(2) check: ' $(HOST_FAULTS)/$(1).log); \
	if [ "$$(cat $(HOST_FAULTS)/$(1).rc)" = 0 ] && [ "$$(tail -n 1 $(HOST_FAULTS)/$(1).log)" = "$$closing" ] && \
	   echo "$$closing" | grep -q ', 0 failures, passed$$'; then \
	  echo "PASS $(1): $$closing"; \
	else \
	  echo "FAIL $(1): $${closing:-no closing line}"; grep -m 5 -e '^FAIL' -e '^STOMPED' -e 'rror' $(HOST_FAULTS)/$(1).log; \
	  exit 1; \
	fi
endef

# Arguments: run name, closing word, the ports that may stomp. The run must end on exit 1 with the closing failed
# line, stomp at least one frame, on those ports alone, with STOMPS up by as many, and fail on nothing else: every
# failure line names a stomp or the STOMPS counter, and no frame leaves short or wrong without txN_error.
define host_fault_fails
	@log=$(HOST_FAULTS)/$(1).log; closing=$$(grep '^$(2) check: ' $$log); \
	if [ "$$(cat $(HOST_FAULTS)/$(1).rc)" != 1 ] || [ "$$(tail -n 1 $$log)" != "$$closing" ] || \
	   ! echo "$$closing" | grep -q ', [1-9][0-9]* failures, failed$$'; then \
	  echo "$(1) did not end on the closing failed line: $${closing:-no closing line}"; tail -5 $$log; exit 1; \
	fi; \
	stomped=$$(grep -c '^STOMPED tx' $$log); \
	elsewhere=$$(grep '^STOMPED tx' $$log | grep -vc '^STOMPED tx[$(3)]:'); \
	counted=$$(echo "$$closing" | sed -n 's/.*, STOMPS +\([0-9]*\),.*/\1/p'); \
	others=$$(grep '^FAIL' $$log | grep -vc -e 'stomped on tx' -e 'STOMPS of tx'); \
	grep -m 3 '^STOMPED tx' $$log; \
	echo "$$closing"; \
	[ $$stomped -gt 0 ] || { echo "$(1) failed, but stomped no frame"; exit 1; }; \
	[ $$elsewhere -eq 0 ] || { echo "$(1) stomped $$elsewhere frames on other ports than tx$(3)"; exit 1; }; \
	[ "$$counted" = $$stomped ] || { echo "$(1) stomped $$stomped frames and STOMPS rose by $$counted"; exit 1; }; \
	echo "$$closing" | grep -q ', 0 wrong,' || { echo "$(1) also sent frames wrong without txN_error"; exit 1; }; \
	[ $$others -eq 0 ] || { grep '^FAIL' $$log | grep -v -e 'stomped on tx' -e 'STOMPS of tx' | head -3; \
	                        echo "$(1) failed on something else than a stomp"; exit 1; }
endef

.PHONY: host-broadcast host-broadcast-fails host-pace-write host-pace-write-fails host-faults-release

host-faults-release: $(RTL_1_7)
	@echo "release 1.7: $(RTL_1_7_DIR)/rtl from commit $$(cat build/release-$(RELEASE_COMMIT_1.7)/.commit)"

# BROADCAST BEHIND A UNICAST
# A host broadcast granted to all three line ports while tx0 still sends the tail of a unicast, swept over 480 ns
# in 8 ns steps, at both periods with the BYTE_TIME of each.
host-broadcast: $(RTL) tests/host_broadcast_tb.sv tests/fabric_harness.svh
	$(call host_fault_run,broadcast-6.667,host_broadcast_tb,$(RTL),+period_ns=6.667 +byte_time=307)
	$(call host_fault_run,broadcast-7.5,host_broadcast_tb,$(RTL),+period_ns=7.5 +byte_time=273)
	$(call host_fault_passes,broadcast-6.667,host-broadcast)
	$(call host_fault_passes,broadcast-7.5,host-broadcast)

# FAILING CASE
# Release 1.7 must stomp the broadcast on tx1 and tx2, which start it first, at both periods.
host-broadcast-fails: host-faults-release tests/host_broadcast_tb.sv tests/fabric_harness.svh
	$(call host_fault_run,release-1.7-broadcast-6.667,host_broadcast_tb,$(HOST_FAULTS_OLD_RTL),+period_ns=6.667 +byte_time=307)
	$(call host_fault_run,release-1.7-broadcast-7.5,host_broadcast_tb,$(HOST_FAULTS_OLD_RTL),+period_ns=7.5 +byte_time=273)
	$(call host_fault_fails,release-1.7-broadcast-6.667,host-broadcast,12)
	$(call host_fault_fails,release-1.7-broadcast-7.5,host-broadcast,12)
	@echo "release 1.7 stomped host broadcasts on tx1 and tx2 at 6.667 and 7.5 ns"

# SMALLER BYTE_TIME IN FLIGHT
# A 1,500-byte host frame at 6.667 ns and 307, with BYTE_TIME written smaller at 120 times across the frame. The
# first values are far below the setting, and the others nearer to it.
HOST_FAULTS_SMALL := 1,2,3
HOST_FAULTS_NEAR := 100,273,297

host-pace-write: $(RTL) tests/host_pace_write_tb.sv tests/fabric_harness.svh
	$(call host_fault_run,pace-write-small,host_pace_write_tb,$(RTL),+period_ns=6.667 +byte_time=307 +values=$(HOST_FAULTS_SMALL))
	$(call host_fault_run,pace-write-near,host_pace_write_tb,$(RTL),+period_ns=6.667 +byte_time=307 +values=$(HOST_FAULTS_NEAR))
	$(call host_fault_passes,pace-write-small,host-pace-write)
	$(call host_fault_passes,pace-write-near,host-pace-write)

# FAILING CASE
# Release 1.7 must stomp frames after writes of 1, 2 and 3, and pass the writes of 100, 273 and 297.
host-pace-write-fails: host-faults-release tests/host_pace_write_tb.sv tests/fabric_harness.svh
	$(call host_fault_run,release-1.7-pace-write-small,host_pace_write_tb,$(HOST_FAULTS_OLD_RTL),+period_ns=6.667 +byte_time=307 +values=$(HOST_FAULTS_SMALL))
	$(call host_fault_run,release-1.7-pace-write-near,host_pace_write_tb,$(HOST_FAULTS_OLD_RTL),+period_ns=6.667 +byte_time=307 +values=$(HOST_FAULTS_NEAR))
	$(call host_fault_fails,release-1.7-pace-write-small,host-pace-write,012)
	$(call host_fault_passes,release-1.7-pace-write-near,host-pace-write)
	@echo "release 1.7 stomped host frames after small writes of BYTE_TIME and passed 100, 273 and 297"
