# ============================================================================
# bench.mk : build the testbench in Verilator and run its runs
# ============================================================================

BENCH_DIR    ?= build/bench
BENCH_JOBS   ?= 3
BENCH_PERIOD ?= 0.8333
BENCH_TESTS  := workload partial idle hotport pick table_access fab_reset core_reset mbist resets registers \
                mbist_fault

# The fault run needs the SRAM model's stuck bit.
BENCH_ARGS_mbist_fault := +fakeram_stuck_bit=37

BENCH_RTL    := rtl/aru_pkg.sv $(filter-out rtl/aru_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS := sim/fakeram_256x64.sv sim/ICGx1_ASAP7_75t_R.sv
BENCH_TB     := tb/aru_tb.sv
BENCH_INC    := $(wildcard tb/*.svh)
BENCH_BIN    := $(BENCH_DIR)/obj/Varu_tb

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
$(BENCH_BIN): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) $(BENCH_INC)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style --top-module aru_tb -Itb \
	  --Mdir $(BENCH_DIR)/obj -o Varu_tb $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) \
	  > $(BENCH_DIR)/build.log 2>&1 || { tail -n 40 $(BENCH_DIR)/build.log; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# A run passes on a last line of BENCH PASS, read above the simulator's own
# closing report, with no BENCH FAIL anywhere in its log.
define bench_run
$(BENCH_BIN) +test=$(1) $(BENCH_ARGS_$(1)) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$(1).log 2>&1; \
last=$$(grep -v '^- ' $(BENCH_DIR)/$(1).log | tail -n 1); \
printf '%-14s %s\n' $(1) "$$last"; \
if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(BENCH_DIR)/$(1).log; then failed=$$((failed + 1)); fi;
endef

.PHONY: bench bench-one

bench: $(BENCH_BIN)
	@failed=0; \
	$(foreach test,$(BENCH_TESTS),$(call bench_run,$(test))) \
	echo "bench: $$failed of $(words $(BENCH_TESTS)) runs failed, logs in $(BENCH_DIR)"; \
	[ $$failed -eq 0 ]

bench-one: $(BENCH_BIN)
	@test -n "$(TEST)" || { echo "bench-one needs TEST=name"; exit 2; }
	@failed=0; \
	$(call bench_run,$(TEST)) \
	grep -E 'CHECK FAILED|FIGURE|aru_tb:' $(BENCH_DIR)/$(TEST).log | head -n 40; \
	[ $$failed -eq 0 ]
