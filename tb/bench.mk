# ============================================================================
# bench.mk : build the testbench in Verilator and run its runs
# ============================================================================

BENCH_DIR    ?= build/bench
BENCH_JOBS   ?= 3
BENCH_PERIOD ?= 0.8333
# The sign-off takes at most 12 runs, so mbist_tap plays the mbist and
# tap_reset runs one after the other. The netlist check plays them apart.
BENCH_TESTS  := workload partial idle hotport pick table_access fab_reset core_reset mbist_tap resets \
                registers mbist_fault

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
# folder, RTL files, further bench files, further options
define bench_build
	@mkdir -p $(1)
	verilator --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style --top-module aru_tb -Itb $(4) \
	  --Mdir $(1)/obj -o Varu_tb $(2) $(BENCH_MODELS) $(BENCH_TB) $(3) \
	  > $(1)/build.log 2>&1 || { tail -n 40 $(1)/build.log; exit 1; }
endef

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) $(BENCH_INC)
	$(call bench_build,$(BENCH_DIR),$(BENCH_RTL),,)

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

# ----------------------------------------------------------------------------
# Clock gate enables of the tiles
# ----------------------------------------------------------------------------
# The monitor is bound into every tile and reads the gate enables by their
# hierarchical names, so only these RTL builds contain it. The testbench of
# the sign-off and the netlist runs never include it.
GATE_DIR     ?= $(BENCH_DIR)/gate
GATE_TESTS   := workload partial idle hotport core_reset
GATE_SECONDS := 600
GATE_MONITOR := tb/aru_gate_monitor.sv
GATE_BAD     := tests/cases/gate_bad
GATE_BAD_DIR := $(GATE_DIR)/bad

# The testbench's run sequence compiles into one function of about 350,000
# lines, which takes the compiler 12 minutes at -O1 and 2 at -O0. These
# builds skip optimization, and their runs take about three times as long.
GATE_OPTIONS := -MAKEFLAGS OPT_FAST=-O0

# Runs in parallel, each with its log and exit code
define gate_runs
	@rm -f $(foreach test,$(GATE_TESTS),$(1)/$(test).log $(1)/$(test).exit)
	@printf '%s\n' $(GATE_TESTS) | xargs -P $(BENCH_JOBS) -I TEST sh -c \
	  'timeout $(GATE_SECONDS) $(1)/obj/Varu_tb +test=TEST +period_ns=$(BENCH_PERIOD) > $(1)/TEST.log 2>&1; \
	   echo $$? > $(1)/TEST.exit'
endef

.PHONY: bench-gates bench-gates-bad

$(GATE_DIR)/obj/Varu_tb: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) $(BENCH_INC) $(GATE_MONITOR)
	$(call bench_build,$(GATE_DIR),$(BENCH_RTL),$(GATE_MONITOR),$(GATE_OPTIONS))

bench-gates: $(GATE_DIR)/obj/Varu_tb
	$(call gate_runs,$(GATE_DIR))
	@python3 checks/gate_enables.py --dir $(GATE_DIR) --tests $(GATE_TESTS) > $(GATE_DIR)/verdict.txt; \
	 status=$$?; cat $(GATE_DIR)/verdict.txt; exit $$status

# ----------------------------------------------------------------------------
# Bad enables
# ----------------------------------------------------------------------------
# Each edit in tests/cases/gate_bad/MODULE/ is applied to a copy of
# rtl/MODULE.sv, and all of them go into one build, since each one breaks a
# different gate. The check must fail on exactly the gates below: the four
# surviving mutants of the top's sign-off, the tile's mutant in every tile,
# and two hand-made faults.
GATE_BAD_GATES := g_tile[2].u_tile.u_inflight.g_group[1].g_port[7].u_gate \
                  g_tile[0].u_tile.u_inflight.g_group[7].g_port[3].u_gate \
                  g_tile[1].u_tile.u_inflight.g_group[7].g_port[5].u_gate \
                  g_tile[6].u_tile.u_inflight.g_group[6].g_port[1].u_gate \
                  u_tile.u_load_copy.g_group[4].g_port[3].u_gate \
                  g_tile[5].u_tile.u_load_copy.g_group[9].u_gate \
                  g_tile[3].u_tile.u_inflight.g_group[0].u_gate

GATE_BAD_RTL := $(patsubst rtl/%,$(GATE_BAD_DIR)/rtl/%,$(BENCH_RTL))

$(GATE_BAD_DIR)/rtl/edited: $(BENCH_RTL) $(wildcard $(GATE_BAD)/*/*.sed)
	@rm -rf $(GATE_BAD_DIR)/rtl
	@mkdir -p $(GATE_BAD_DIR)/rtl
	@cp $(BENCH_RTL) $(GATE_BAD_DIR)/rtl/
	@for edit in $(GATE_BAD)/*/*.sed; do \
	   file=$(GATE_BAD_DIR)/rtl/$$(basename $$(dirname $$edit)).sv; \
	   sed -f $$edit $$file > $$file.edited || exit 1; \
	   if cmp -s $$file $$file.edited; then echo "$$edit changed nothing in $$file"; exit 1; fi; \
	   mv $$file.edited $$file; done
	@touch $@

$(GATE_BAD_DIR)/obj/Varu_tb: $(GATE_BAD_DIR)/rtl/edited $(BENCH_MODELS) $(BENCH_TB) $(BENCH_INC) $(GATE_MONITOR)
	$(call bench_build,$(GATE_BAD_DIR),$(GATE_BAD_RTL),$(GATE_MONITOR),$(GATE_OPTIONS))

bench-gates-bad: $(GATE_BAD_DIR)/obj/Varu_tb
	$(call gate_runs,$(GATE_BAD_DIR))
	@if python3 checks/gate_enables.py --dir $(GATE_BAD_DIR) --tests $(GATE_TESTS) \
	      > $(GATE_BAD_DIR)/verdict.txt; then \
	   cat $(GATE_BAD_DIR)/verdict.txt; echo "gate_enables passed the bad enables"; exit 1; fi
	@grep ' first wrong ' $(GATE_BAD_DIR)/verdict.txt || true
	@set -f; for gate in $(GATE_BAD_GATES); do \
	   grep -qF ".$$gate first wrong " $(GATE_BAD_DIR)/verdict.txt || \
	     { echo "gate_enables missed the bad enable of $$gate"; exit 1; }; done
	@set -f; if grep ' first wrong ' $(GATE_BAD_DIR)/verdict.txt \
	      | grep -vF $(foreach gate,$(GATE_BAD_GATES),-e '.$(gate) first wrong '); then \
	   echo "gate_enables failed a gate that no edit touched"; exit 1; fi
	@echo "gate_enables fails on every bad enable, and on no other gate, as it must"
