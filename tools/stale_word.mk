# STALE-WORD TEST
# Included from the top Makefile after RTL is set. The design's own swf_sync and swf_reset_sync are left out and the
# models under tests/models take their place. A seed passes on exit 0 with the bench's closing pass line.
# Each core period keeps its own results, so that both grades can be run side by side.
STALE_WORD_PERIOD_NS ?= 7.5
STALE_WORD := build/stale-word/$(STALE_WORD_PERIOD_NS)
STALE_WORD_SEEDS ?= 1 2 3 4 5 6 7 8
STALE_WORD_FILES := tests/models/sync_model_pkg.sv tests/models/swf_sync.sv tests/models/swf_reset_sync.sv \
                    tests/stale_word_tb.sv tests/cells/sg13g2_slgcp_1.v
STALE_WORD_RUN = $(SIMULATOR) sim --top stale_word_tb --threads $(THREADS) --build-threads $(THREADS)
stale_word_design = $(firstword $(1)) $(filter-out %/swf_pkg.sv %/swf_sync.sv %/swf_reset_sync.sv,$(1))

# Release 1.2 as make release-export lays it out from its release commit, without building its layout.
STALE_WORD_RELEASE_COMMIT := 6fa88db
STALE_WORD_RELEASE := build/release-$(STALE_WORD_RELEASE_COMMIT)

# Arguments: run name, the design, then options of the simulator. Each seed leaves its log and exit status.
define stale_word_seeds
	@rm -rf $(STALE_WORD)/$(1)
	@mkdir -p $(STALE_WORD)/$(1)
	@echo "stale-word on the $(1): seeds $(STALE_WORD_SEEDS)"
	@for seed in $(STALE_WORD_SEEDS); do \
	  $(STALE_WORD_RUN) --seed $$seed $(3) $(call stale_word_design,$(2)) $(STALE_WORD_FILES) \
	    +period_ns=$(STALE_WORD_PERIOD_NS) > $(STALE_WORD)/$(1)/seed-$$seed.log 2>&1; \
	  echo $$? > $(STALE_WORD)/$(1)/seed-$$seed.rc; \
	done
endef

# Prints the closing line of a seed's log, or nothing where the run did not reach it.
stale_word_closing = grep '^stale-word check: [0-9]* ports' $(STALE_WORD)/$(1)/seed-$$seed.log

.PHONY: stale-word stale-word-1.2 stale-word-release

stale-word: $(RTL) $(STALE_WORD_FILES)
	$(call stale_word_seeds,rtl,$(RTL))
	@passed=0; failed=0; \
	for seed in $(STALE_WORD_SEEDS); do \
	  log=$(STALE_WORD)/rtl/seed-$$seed.log; \
	  if [ "$$(cat $(STALE_WORD)/rtl/seed-$$seed.rc)" = 0 ] && \
	     tail -n 1 $$log | grep -q '^stale-word check: .*, 0 stale words, 0 other failures, passed$$'; then \
	    passed=$$((passed + 1)); echo "PASS seed $$seed: $$($(call stale_word_closing,rtl))"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL seed $$seed: $$($(call stale_word_closing,rtl) || echo 'no closing line')"; \
	    grep -m 2 -e '^STALE WORD' -e '^FAIL' $$log; \
	  fi; \
	done; \
	echo "stale-word on the rtl: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

stale-word-release:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) release-export RELEASE=1.2 \
	  RELEASE_COMMIT=$(STALE_WORD_RELEASE_COMMIT)

# FAILING CASE
# The 1.2 RTL must fail on stale words and on nothing else. A seed that does not reach its closing line, or fails
# on anything else, fails the target, and so does a run in which every seed passes.
stale-word-1.2: stale-word-release $(STALE_WORD_FILES)
	@test -f $(STALE_WORD_RELEASE)/rtl/swf_tx_port.sv || { echo "$(STALE_WORD_RELEASE)/rtl holds no transmit port"; exit 1; }
	$(call stale_word_seeds,release-1.2,$(STALE_WORD_RELEASE)/rtl/swf_pkg.sv $(sort $(wildcard $(STALE_WORD_RELEASE)/rtl/swf_*.sv)))
	@stale=0; clean=0; broken=0; \
	for seed in $(STALE_WORD_SEEDS); do \
	  log=$(STALE_WORD)/release-1.2/seed-$$seed.log; \
	  status=$$(cat $(STALE_WORD)/release-1.2/seed-$$seed.rc); \
	  closing=$$($(call stale_word_closing,release-1.2)); \
	  if [ "$$status" = 1 ] && [ "$$(tail -n 1 $$log)" = "$$closing" ] && \
	     echo "$$closing" | grep -q ', [1-9][0-9]* stale words, 0 other failures, failed$$' && \
	     grep -q '^STALE WORD port' $$log; then \
	    stale=$$((stale + 1)); echo "stale seed $$seed: $$closing"; grep -m 1 '^STALE WORD' $$log; \
	  elif [ "$$status" = 0 ] && echo "$$closing" | grep -q ', passed$$'; then \
	    clean=$$((clean + 1)); echo "clean seed $$seed: $$closing"; \
	  else \
	    broken=$$((broken + 1)); echo "broken seed $$seed (exit $$status): $${closing:-no closing line}"; \
	    grep -m 2 -e '^FAIL' -e '^ERROR' -e ': error' $$log; \
	  fi; \
	done; \
	echo "stale-word on release 1.2: $$stale failed on stale words, $$clean passed, $$broken broken"; \
	[ $$broken -eq 0 ] || { echo "the test did not run cleanly on the 1.2 RTL"; exit 1; }; \
	[ $$stale -gt 0 ] || { echo "the test passed the 1.2 RTL"; exit 1; }; \
	echo "the test failed the 1.2 RTL on stale words"

# RESET TREE SKEW
# The same seeds with the core reset reaching core_down and write_live of each transmit buffer up to one clk_core
# period apart, either way round. The write pointer must then stand still in every core reset. Release 1.3, whose
# hold rests on those two registers alone, must fail on the pointer and on nothing else, while stale words at the
# pins are allowed.
STALE_WORD_SKEW_COMMIT := c47e65b
STALE_WORD_SKEW_RELEASE := build/release-$(STALE_WORD_SKEW_COMMIT)

.PHONY: stale-word-skew stale-word-skew-1.3 stale-word-skew-release

stale-word-skew: $(RTL) $(STALE_WORD_FILES)
	$(call stale_word_seeds,rtl-skew,$(RTL),-DRESET_SKEW)
	@passed=0; failed=0; \
	for seed in $(STALE_WORD_SEEDS); do \
	  log=$(STALE_WORD)/rtl-skew/seed-$$seed.log; \
	  if [ "$$(cat $(STALE_WORD)/rtl-skew/seed-$$seed.rc)" = 0 ] && \
	     tail -n 1 $$log | grep -q '^stale-word check: .*, 0 pointer changes, 0 stale words, 0 other failures, passed$$'; then \
	    passed=$$((passed + 1)); echo "PASS seed $$seed: $$(grep '^reset skew:' $$log)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL seed $$seed: $$($(call stale_word_closing,rtl-skew) || echo 'no closing line')"; \
	    grep -m 2 -e '^POINTER' -e '^STALE WORD' -e '^FAIL' $$log; \
	  fi; \
	done; \
	echo "stale-word-skew on the rtl: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The export is a target of its own, because make expands the whole recipe, and its file list, before the first line
# runs.
stale-word-skew-release:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) release-export RELEASE=1.3 \
	  RELEASE_COMMIT=$(STALE_WORD_SKEW_COMMIT)

stale-word-skew-1.3: stale-word-skew-release $(STALE_WORD_FILES)
	@test -f $(STALE_WORD_SKEW_RELEASE)/rtl/swf_tx_port.sv || { echo "$(STALE_WORD_SKEW_RELEASE)/rtl holds no transmit port"; exit 1; }
	$(call stale_word_seeds,release-1.3-skew,$(STALE_WORD_SKEW_RELEASE)/rtl/swf_pkg.sv $(sort $(wildcard $(STALE_WORD_SKEW_RELEASE)/rtl/swf_*.sv)),-DRESET_SKEW)
	@moved=0; clean=0; broken=0; \
	for seed in $(STALE_WORD_SEEDS); do \
	  log=$(STALE_WORD)/release-1.3-skew/seed-$$seed.log; \
	  status=$$(cat $(STALE_WORD)/release-1.3-skew/seed-$$seed.rc); \
	  closing=$$($(call stale_word_closing,release-1.3-skew)); \
	  if [ "$$status" = 1 ] && [ "$$(tail -n 1 $$log)" = "$$closing" ] && \
	     echo "$$closing" | grep -q ', [1-9][0-9]* pointer changes, [0-9]* stale words, 0 other failures, failed$$' && \
	     grep -q '^POINTER port' $$log; then \
	    moved=$$((moved + 1)); echo "pointer seed $$seed: $$closing"; grep -m 1 '^POINTER' $$log; \
	  elif [ "$$status" = 0 ] && echo "$$closing" | grep -q ', passed$$'; then \
	    clean=$$((clean + 1)); echo "clean seed $$seed: $$closing"; \
	  else \
	    broken=$$((broken + 1)); echo "broken seed $$seed (exit $$status): $${closing:-no closing line}"; \
	    grep -m 2 -e '^FAIL' -e '^ERROR' -e ': error' $$log; \
	  fi; \
	done; \
	echo "stale-word-skew on release 1.3: $$moved failed on the write pointer, $$clean passed, $$broken broken"; \
	[ $$broken -eq 0 ] || { echo "the test did not run cleanly on the 1.3 RTL"; exit 1; }; \
	[ $$moved -gt 0 ] || { echo "the test passed the 1.3 RTL"; exit 1; }; \
	echo "the test failed the 1.3 RTL on the write pointer"
