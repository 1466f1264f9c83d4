# ============================================================================
# sim.mk : the bench runs in the four-state simulator Poppy
# ============================================================================

ifndef BENCH_TESTS
include tb/bench.mk
endif

POPPY_DIR   ?= $(BENCH_DIR)/poppy
POPPY_SEED  ?= 1
POPPY_FILES := $(POPPY_DIR)/files.f

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------
$(POPPY_FILES): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) $(BENCH_INC) tools/sim.mk
	@mkdir -p $(POPPY_DIR)
	@printf '%s\n' --timescale 1ns/1ps -I tb $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) > $@

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Poppy compiles and runs in one call and keeps its work in the cache. A run
# passes on exit 0 and a last line of BENCH PASS, with no BENCH FAIL.
define poppy_run
poppy sim -f $(POPPY_FILES) --top aru_tb --seed $(POPPY_SEED) --threads 1 --build-threads $(BENCH_JOBS) \
  --cache $(POPPY_DIR)/cache +test=$(1) $(BENCH_ARGS_$(1)) +period_ns=$(BENCH_PERIOD) > $(POPPY_DIR)/$(1).log 2>&1; \
code=$$?; \
last=$$(grep -v '^- ' $(POPPY_DIR)/$(1).log | tail -n 1); \
printf '%-14s %s (exit %s)\n' $(1) "$$last" $$code; \
if [ $$code -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(POPPY_DIR)/$(1).log; then \
  failed=$$((failed + 1)); fi;
endef

.PHONY: bench-4state bench-4state-one

bench-4state: $(POPPY_FILES)
	@failed=0; \
	$(foreach test,$(BENCH_TESTS),$(call poppy_run,$(test))) \
	echo "bench-4state: $$failed of $(words $(BENCH_TESTS)) runs failed, logs in $(POPPY_DIR)"; \
	[ $$failed -eq 0 ]

bench-4state-one: $(POPPY_FILES)
	@test -n "$(TEST)" || { echo "bench-4state-one needs TEST=name"; exit 2; }
	@failed=0; \
	$(call poppy_run,$(TEST)) \
	grep -E 'CHECK FAILED|FIGURE|aru_tb:' $(POPPY_DIR)/$(TEST).log | head -n 40; \
	[ $$failed -eq 0 ]
