# ============================================================================
# checks.mk : Poppy and laypnr command lines of the netlist checks
# ============================================================================

PROJECT   ?= $(abspath .)
FLOW_HOME ?= /opt/orfs/flow
POPPY     ?= poppy
LAYPNR    ?= /usr/local/bin/laypnr

SIM_CHECKS  := $(PROJECT)/build/checks
SIM_THREADS := 4
SIM_SECONDS := 1800
SIM_RUN     := sh $(PROJECT)/checks/run_check.sh
SIM_PYTHON  := python3 $(PROJECT)/checks
SIM_MAKE     = $(MAKE) --no-print-directory -s -f $(firstword $(MAKEFILE_LIST))

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# The top's own checks take its routed netlist once it exists and its
# synthesized one until then. Its scan chains exist only after the layout.
SIM_TILE_NETLIST ?= $(PROJECT)/build/flow/aru_tile/final/aru_tile.v
SIM_TILE_SPEF    ?= $(PROJECT)/build/flow/aru_tile/final/aru_tile.spef
SIM_TOP_FINAL    ?= $(PROJECT)/build/flow/aru_top/final/aru_top.v
SIM_TOP_SYNTH    ?= $(PROJECT)/build/flow/aru_top/synth/aru_top.v
SIM_TOP_NETLIST  ?= $(firstword $(wildcard $(SIM_TOP_FINAL)) $(SIM_TOP_SYNTH))

SIM_RTL    := $(addprefix $(PROJECT)/,rtl/aru_pkg.sv $(filter-out rtl/aru_pkg.sv,$(sort $(wildcard rtl/*.sv))))
SIM_TOP_RTL := $(filter-out $(PROJECT)/rtl/aru_tile%,$(SIM_RTL))
SIM_SRAM   := $(PROJECT)/sim/fakeram_256x64.sv
SIM_ICG    := $(PROJECT)/sim/ICGx1_ASAP7_75t_R.sv
SIM_BENCH  := $(PROJECT)/tb/aru_tb.sv

# Netlist, size and write time, with the last commit made before it
define sim_source
	@for netlist in $(1); do test -s $$netlist || { echo "FAIL $(2): no netlist $$netlist"; exit 1; }; \
	   echo "netlist $$netlist: sha256 $$(sha256sum $$netlist | cut -c1-16), written $$(date -r $$netlist -Iseconds)," \
	        "last commit before it $$(git -C $(PROJECT) log -1 --format=%h --before=$$(date -r $$netlist -Iseconds))"; done
endef

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit models RVT cells alone. LVT and SLVT cells behave alike, so each
# RVT file is copied under the other suffixes at run time.
SIM_STDCELL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_RVT     := $(sort $(wildcard $(SIM_STDCELL)/asap7sc7p5t_*_RVT_*.v))
SIM_CELLS   := $(SIM_CHECKS)/cells/models.f

$(SIM_CELLS): tools/checks.mk
	@test $(words $(SIM_RVT)) -eq 5 || { echo "FAIL cell_models: $(words $(SIM_RVT)) RVT models in $(SIM_STDCELL), 5 expected"; exit 1; }
	@mkdir -p $(dir $@)
	@for model in $(SIM_RVT); do for vt in L SL; do \
	   sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model \
	     > $(dir $@)/$$(basename $$model | sed "s/_RVT_/_$${vt}VT_/") || exit 1; done; done
	@ls $(SIM_RVT) $(dir $@)asap7sc7p5t_*VT_*.v | sed 's/^/-v /' > $@

# One run in Poppy: file list, roots, log, options
sim_poppy = timeout $(SIM_SECONDS) $(POPPY) sim -f $(1) $(addprefix --top ,$(2)) --threads 1 \
              --build-threads $(SIM_THREADS) --cache $(SIM_CHECKS)/cache $(4) > $(3) 2>&1

# ============================================================================
# Scan shift
# ============================================================================
# The chains are traced from the netlist, then every chain shifts a
# pattern of twice its length at 100 MHz from an unknown start.
SCAN_BAD := $(PROJECT)/tests/cases/scan_cut

# level, netlists, top module, unscanned instances, folder, name, defines,
# further models
define scan_check
	@mkdir -p $(5)
	@$(SIM_RUN) $(5)/chains.log scan_chains_$(1) $(SIM_SECONDS) \
	   $(SIM_PYTHON)/scan_chains.py --netlist $(2) --top $(3) --name scan_chains_$(1) \
	     --cells $(SIM_RVT) $(8) --unscanned '$(4)' --report $(5)/chains.rpt --include $(5)/scan_chains.svh
	@printf '%s\n' --timescale 1ns/1ps -nospecify -I $(5) $(7) $$(cat $(SIM_CELLS)) $(2) $(8) \
	   $(PROJECT)/checks/scan_shift_tb.sv > $(5)/files.f
	@$(SIM_RUN) $(5)/shift.log $(6) $(SIM_SECONDS) \
	   $(POPPY) sim -f $(5)/files.f --top scan_shift_tb --threads 1 --build-threads $(SIM_THREADS) \
	     --cache $(SIM_CHECKS)/cache +check=$(6)
endef

.PHONY: check-scan-tile check-scan-tile-bad check-scan-top
check-scan-tile: $(SIM_CELLS) check-scan-tile-bad
	$(call sim_source,$(SIM_TILE_NETLIST),scan_shift_tile)
	$(call scan_check,tile,$(SIM_TILE_NETLIST),aru_tile,,$(SIM_CHECKS)/scan_tile,scan_shift_tile)

# The top's chains run through the tiles, whose netlist it reads too. Only
# the TAP keeps plain flops.
check-scan-top: $(SIM_CELLS)
	$(call sim_source,$(SIM_TOP_FINAL) $(SIM_TILE_NETLIST),scan_shift_top)
	$(call scan_check,top,$(SIM_TOP_FINAL) $(SIM_TILE_NETLIST),aru_top,u_tap,$(SIM_CHECKS)/scan_top,scan_shift_top,\
	  -DSCAN_TOP,$(SIM_SRAM))

# The cut netlist must fail the trace, and the shift against the chains of
# the whole netlist.
check-scan-tile-bad: $(SIM_CELLS)
	@mkdir -p $(SIM_CHECKS)/bad/scan_cut
	@sed -f $(SCAN_BAD)/tile.sed $(SIM_TILE_NETLIST) > $(SIM_CHECKS)/bad/scan_cut/aru_tile.v
	@! cmp -s $(SIM_CHECKS)/bad/scan_cut/aru_tile.v $(SIM_TILE_NETLIST) || \
	   { echo "the scan cut no longer applies to $(SIM_TILE_NETLIST)"; exit 1; }
	@mkdir -p $(SIM_CHECKS)/bad/scan_whole
	@$(SIM_PYTHON)/scan_chains.py --netlist $(SIM_TILE_NETLIST) --top aru_tile --name scan_chains_tile \
	   --cells $(SIM_RVT) --report $(SIM_CHECKS)/bad/scan_whole/chains.rpt \
	   --include $(SIM_CHECKS)/bad/scan_whole/scan_chains.svh > $(SIM_CHECKS)/bad/scan_whole/chains.log
	$(call sim_expect_failure,$(SIM_PYTHON)/scan_chains.py --netlist $(SIM_CHECKS)/bad/scan_cut/aru_tile.v \
	  --top aru_tile --name scan_chains_tile --cells $(SIM_RVT) --report $(SIM_CHECKS)/bad/scan_cut/chains.rpt \
	  --include $(SIM_CHECKS)/bad/scan_cut/unused.svh,scan_cut_trace,scan_chains_tile)
	@printf '%s\n' --timescale 1ns/1ps -nospecify -I $(SIM_CHECKS)/bad/scan_whole $$(cat $(SIM_CELLS)) \
	   $(SIM_CHECKS)/bad/scan_cut/aru_tile.v $(PROJECT)/checks/scan_shift_tb.sv > $(SIM_CHECKS)/bad/scan_cut/files.f
	$(call sim_expect_failure,$(POPPY) sim -f $(SIM_CHECKS)/bad/scan_cut/files.f --top scan_shift_tb --threads 1 \
	  --build-threads $(SIM_THREADS) --cache $(SIM_CHECKS)/cache +check=scan_shift_tile,scan_cut_shift,scan_shift_tile)

# ============================================================================
# Four-state run from X
# ============================================================================
SIM_FOURSTATE := $(SIM_CHECKS)/fourstate
FOURSTATE_BAD := $(PROJECT)/tests/cases/fourstate_bad

# file list, name, folder
define fourstate_run
	@mkdir -p $(3)
	@$(SIM_RUN) $(3)/$(2).log $(2) $(SIM_SECONDS) \
	   $(POPPY) sim -f $(1) --top fourstate_tb --threads 1 --build-threads $(SIM_THREADS) \
	     --cache $(SIM_CHECKS)/cache +check=$(2)
endef

.PHONY: check-fourstate check-fourstate-bad check-fourstate-top
check-fourstate: $(SIM_CELLS) check-fourstate-bad
	@mkdir -p $(SIM_FOURSTATE)
	@printf '%s\n' --timescale 1ns/1ps $(SIM_RTL) $(SIM_SRAM) $(SIM_ICG) $(PROJECT)/checks/fourstate_tb.sv \
	   > $(SIM_FOURSTATE)/rtl.f
	$(call fourstate_run,$(SIM_FOURSTATE)/rtl.f,fourstate_rtl,$(SIM_FOURSTATE))
	$(call sim_source,$(SIM_TILE_NETLIST),fourstate_tile)
	@printf '%s\n' --timescale 1ns/1ps -nospecify $(SIM_TOP_RTL) $(SIM_SRAM) $(SIM_ICG) $$(cat $(SIM_CELLS)) \
	   $(SIM_TILE_NETLIST) $(PROJECT)/checks/fourstate_tb.sv > $(SIM_FOURSTATE)/tile.f
	$(call fourstate_run,$(SIM_FOURSTATE)/tile.f,fourstate_tile,$(SIM_FOURSTATE))

check-fourstate-top: $(SIM_CELLS)
	$(call sim_source,$(SIM_TOP_NETLIST) $(SIM_TILE_NETLIST),fourstate_top)
	@mkdir -p $(SIM_FOURSTATE)
	@printf '%s\n' --timescale 1ns/1ps -nospecify -DTOP_NETLIST $$(cat $(SIM_CELLS)) $(SIM_TOP_NETLIST) \
	   $(SIM_TILE_NETLIST) $(SIM_SRAM) $(PROJECT)/checks/fourstate_tb.sv > $(SIM_FOURSTATE)/top.f
	$(call fourstate_run,$(SIM_FOURSTATE)/top.f,fourstate_top,$(SIM_FOURSTATE))

# The RTL with the decision valid register left out of reset must fail.
check-fourstate-bad:
	@mkdir -p $(SIM_CHECKS)/bad/fourstate
	@sed -f $(FOURSTATE_BAD)/decision_reset.sed rtl/aru_decision_port.sv \
	   > $(SIM_CHECKS)/bad/fourstate/aru_decision_port.sv
	@! cmp -s $(SIM_CHECKS)/bad/fourstate/aru_decision_port.sv rtl/aru_decision_port.sv || \
	   { echo "the decision reset case no longer applies to rtl/aru_decision_port.sv"; exit 1; }
	@printf '%s\n' --timescale 1ns/1ps $(filter-out %/aru_decision_port.sv,$(SIM_RTL)) \
	   $(SIM_CHECKS)/bad/fourstate/aru_decision_port.sv $(SIM_SRAM) $(SIM_ICG) $(PROJECT)/checks/fourstate_tb.sv \
	   > $(SIM_CHECKS)/bad/fourstate/rtl.f
	$(call sim_expect_failure,$(POPPY) sim -f $(SIM_CHECKS)/bad/fourstate/rtl.f --top fourstate_tb --threads 1 \
	  --build-threads $(SIM_THREADS) --cache $(SIM_CHECKS)/cache +check=fourstate_rtl,fourstate_decision,fourstate_rtl)

# ============================================================================
# MBIST and TAP on the netlist
# ============================================================================
# The bench's mbist run on the top's netlist with the tiles' netlist, from
# an unknown start (x) and with every flop of the cell models starting at a
# random value. Registers without reset decide a random start as they do
# after power-up, where an unknown start hides them behind X. The tap_reset
# run walks the TAP into each of its start states over the pins, so it runs
# from the unknown start alone.
SIM_MBIST       := $(SIM_CHECKS)/mbist
SIM_MBIST_SEEDS ?= x 1 2 3
SIM_TAP_SEED    ?= x
MBIST_BAD       := $(PROJECT)/tests/cases/mbist_bad

# file list, seed or x, log, name, further options, further roots
define bench_run
	@$(call sim_poppy,$(1),aru_tb $(6),$(3),--seed 1 $(if $(filter x,$(2)),,-initreg random:$(2)) +period_ns=0.8333 $(5)); \
	  $(SIM_PYTHON)/bench_verdict.py --log $(3) --exit $$? --name $(4) --limit "$(SIM_SECONDS) s"
endef

.PHONY: check-mbist check-mbist-bad
check-mbist: $(SIM_CELLS) check-mbist-bad
	$(call sim_source,$(SIM_TOP_NETLIST) $(SIM_TILE_NETLIST),mbist_tap_netlist)
	@mkdir -p $(SIM_MBIST)
	@printf '%s\n' --timescale 1ns/1ps -nospecify -I $(PROJECT)/tb $$(cat $(SIM_CELLS)) $(SIM_TOP_NETLIST) \
	   $(SIM_TILE_NETLIST) $(SIM_SRAM) $(SIM_BENCH) > $(SIM_MBIST)/files.f
	@status=0; for seed in $(SIM_MBIST_SEEDS); do \
	   $(SIM_MAKE) sim-bench-one SIM_LIST=$(SIM_MBIST)/files.f SIM_SEED=$$seed \
	     SIM_LOG=$(SIM_MBIST)/start_$$seed.log SIM_NAME=mbist_tap_netlist SIM_TEST=mbist || status=1; done; \
	 $(SIM_MAKE) sim-bench-one SIM_LIST=$(SIM_MBIST)/files.f SIM_SEED=$(SIM_TAP_SEED) \
	   SIM_LOG=$(SIM_MBIST)/tap_reset_start_$(SIM_TAP_SEED).log SIM_NAME=mbist_tap_netlist_tap_reset \
	   SIM_TEST=tap_reset || status=1; \
	 [ $$status -eq 0 ] && echo "PASS mbist_tap_netlist: mbist from every start state and tap_reset" || \
	   { echo "FAIL mbist_tap_netlist: a run or a start state failed, logs in $(SIM_MBIST)"; exit 1; }

.PHONY: sim-bench-one
sim-bench-one:
	$(call bench_run,$(SIM_LIST),$(SIM_SEED),$(SIM_LOG),$(SIM_NAME)_start$(SIM_SEED),+test=$(SIM_TEST) $(SIM_OPTIONS),$(SIM_ROOTS))

# A stuck SRAM bit must fail the run on its MBIST result.
check-mbist-bad: $(SIM_CELLS)
	@mkdir -p $(SIM_CHECKS)/bad/mbist
	@sed -f $(MBIST_BAD)/stuck_bit.sed $(SIM_SRAM) > $(SIM_CHECKS)/bad/mbist/fakeram_256x64.sv
	@! cmp -s $(SIM_CHECKS)/bad/mbist/fakeram_256x64.sv $(SIM_SRAM) || \
	   { echo "the stuck bit no longer applies to $(SIM_SRAM)"; exit 1; }
	@printf '%s\n' --timescale 1ns/1ps -nospecify -I $(PROJECT)/tb $$(cat $(SIM_CELLS)) $(SIM_TOP_NETLIST) \
	   $(SIM_TILE_NETLIST) $(SIM_CHECKS)/bad/mbist/fakeram_256x64.sv $(SIM_BENCH) > $(SIM_CHECKS)/bad/mbist/files.f
	@if $(SIM_MAKE) sim-bench-one SIM_LIST=$(SIM_CHECKS)/bad/mbist/files.f SIM_SEED=3 \
	      SIM_LOG=$(SIM_CHECKS)/bad/mbist/run.log SIM_NAME=mbist_tap_netlist SIM_TEST=mbist \
	      > $(SIM_CHECKS)/bad/mbist/verdict.txt; then \
	   cat $(SIM_CHECKS)/bad/mbist/verdict.txt; echo "mbist_tap_netlist passed a stuck SRAM bit"; exit 1; fi
	@grep -q 'MBIST_STATUS [0-9a-f]* at the end of a run, expected pass' $(SIM_CHECKS)/bad/mbist/run.log || \
	   { cat $(SIM_CHECKS)/bad/mbist/verdict.txt; echo "mbist_tap_netlist failed the stuck bit for another reason"; exit 1; }
	@echo "mbist_tap_netlist fails its bad case on the MBIST result, as it must"

# ============================================================================
# Power and SRAM enables from netlist activity
# ============================================================================
# Each workload runs three times from the same start: once for its verdict,
# playback window and SRAM enables, and twice for activity from the start
# and from the end of the window. Their difference is the window's.
SIM_POWER        := $(SIM_CHECKS)/power
SIM_POWER_START  ?= 3
SIM_POWER_TILES  ?= 0 1 2 3 4 5 6 7
SIM_POWER_PERIOD := 833.3
POWER_LIMITS     := --idle-limit 15 --partial-limit 40
SRAM_LIBERTY     := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

# The whole block reads the tiles' parasitics, and the top's own once the
# routed top stands in. Until then the top's wires are left out. A tile
# taken from synthesis has no parasitics: SIM_TILE_SPEF is then set empty,
# its wires are left out too, and every figure is an estimate.
SIM_TOP_SPEF ?= $(if $(filter $(SIM_TOP_FINAL),$(SIM_TOP_NETLIST)),$(basename $(SIM_TOP_FINAL)).spef)
SIM_BLOCK_SPEF = $(if $(SIM_TOP_SPEF),- $(SIM_TOP_SPEF)) \
                 $(if $(SIM_TILE_SPEF),$(foreach tile,0 1 2 3 4 5 6 7,g_tile[$(tile)].u_tile $(SIM_TILE_SPEF)))
POWER_BAD        := $(PROJECT)/tests/cases/power_bad
SRAM_BAD         := $(PROJECT)/tests/cases/sram_duty_bad

.PHONY: check-power check-power-bad sim-power-workload sim-power-tile sim-power-top
check-power: $(SIM_CELLS) check-power-bad
	$(call sim_source,$(SIM_TOP_NETLIST) $(SIM_TILE_NETLIST) $(SIM_TILE_SPEF),power_ratios_tile)
	@mkdir -p $(SIM_POWER)
	@printf '%s\n' --timescale 1ns/1ps -nospecify -I $(PROJECT)/tb $$(cat $(SIM_CELLS)) $(SIM_TOP_NETLIST) \
	   $(SIM_TILE_NETLIST) $(SIM_SRAM) $(SIM_BENCH) $(PROJECT)/checks/sram_enable_dump.sv > $(SIM_POWER)/files.f
	@for workload in workload partial idle; do \
	   $(SIM_MAKE) sim-power-workload SIM_WORKLOAD=$$workload || exit 1; done
	@$(SIM_RUN) $(SIM_POWER)/sram_enable_duty.log sram_enable_duty $(SIM_SECONDS) \
	   $(SIM_PYTHON)/sram_enable_duty.py --name sram_enable_duty --out $(SIM_POWER)/lookups.txt \
	     $(foreach workload,workload partial idle,--run $(workload) $(SIM_POWER)/$(workload).log $(SIM_POWER)/$(workload)_sram.vcd)
	@for tile in $(SIM_POWER_TILES); do for workload in workload partial idle; do \
	   $(SIM_MAKE) sim-power-tile SIM_TILE=$$tile SIM_WORKLOAD=$$workload || exit 1; done; done
	@for workload in workload partial idle; do \
	   $(SIM_MAKE) sim-power-top SIM_WORKLOAD=$$workload || exit 1; done
	@status=0; \
	 $(SIM_RUN) $(SIM_POWER)/power_ratios_tile.log power_ratios_tile $(SIM_SECONDS) \
	   $(SIM_PYTHON)/power_ratios.py --level aru_tile --name power_ratios_tile --lookups $(SIM_POWER)/lookups.txt \
	     $(POWER_LIMITS) $(foreach workload,workload partial idle,--result $(workload) $(SIM_POWER)/tile0_$(workload).txt) \
	   || status=1; \
	 $(SIM_RUN) $(SIM_POWER)/power_ratios_tiles.log power_ratios_tiles $(SIM_SECONDS) \
	   $(SIM_PYTHON)/power_ratios.py --level aru_tile --name power_ratios_tiles --lookups $(SIM_POWER)/lookups.txt \
	     $(POWER_LIMITS) $(foreach workload,workload partial idle,--result $(workload) \
	       "$(foreach tile,$(SIM_POWER_TILES),$(SIM_POWER)/tile$(tile)_$(workload).txt)") \
	   || status=1; \
	 $(if $(SIM_TOP_SPEF),,echo "  the top's wires are left out, so the block's figures are estimates";) \
	 $(if $(SIM_TILE_SPEF),,echo "  the tiles' wires are left out, so every figure is an estimate";) \
	 $(SIM_RUN) $(SIM_POWER)/power_ratios_block.log power_ratios_block $(SIM_SECONDS) \
	   $(SIM_PYTHON)/power_ratios.py --level aru_top --name power_ratios_block --lookups $(SIM_POWER)/lookups.txt \
	     $(POWER_LIMITS) $(foreach workload,workload partial idle,--result $(workload) $(SIM_POWER)/top_$(workload).txt) \
	   || status=1; \
	 exit $$status

# One workload: the run for its verdict, window and SRAM enables, then the
# two activity runs, which must repeat its window exactly
sim-power-workload:
	@$(SIM_MAKE) sim-bench-one SIM_LIST=$(SIM_POWER)/files.f SIM_SEED=$(SIM_POWER_START) \
	   SIM_LOG=$(SIM_POWER)/$(SIM_WORKLOAD).log SIM_NAME=power_$(SIM_WORKLOAD) SIM_ROOTS=sram_enable_dump \
	   SIM_TEST=$(SIM_WORKLOAD) SIM_OPTIONS=+sram_vcd=$(SIM_POWER)/$(SIM_WORKLOAD)_sram.vcd
	@grep '^FIGURE playback' $(SIM_POWER)/$(SIM_WORKLOAD).log > $(SIM_POWER)/$(SIM_WORKLOAD).window
	@for edge in start end; do \
	   at=$$(awk '/^FIGURE playback_'$$edge'_ns / {printf "%d", $$3 * 1000}' $(SIM_POWER)/$(SIM_WORKLOAD).log); \
	   test -n "$$at" || { echo "FAIL power_$(SIM_WORKLOAD): no playback window"; exit 1; }; \
	   $(SIM_MAKE) sim-bench-one SIM_LIST=$(SIM_POWER)/files.f SIM_SEED=$(SIM_POWER_START) \
	     SIM_LOG=$(SIM_POWER)/$(SIM_WORKLOAD)_$$edge.log SIM_NAME=power_$(SIM_WORKLOAD)_$$edge SIM_ROOTS=sram_enable_dump \
	     SIM_TEST=$(SIM_WORKLOAD) SIM_OPTIONS="+sram_vcd=$(SIM_POWER)/$(SIM_WORKLOAD)_$${edge}_sram.vcd \
	       --activity $(SIM_POWER)/$(SIM_WORKLOAD)_$$edge.saif --activity-scope aru_tb.dut --activity-from $$at" \
	     || exit 1; \
	   grep '^FIGURE playback' $(SIM_POWER)/$(SIM_WORKLOAD)_$$edge.log > $(SIM_POWER)/$(SIM_WORKLOAD)_$$edge.window; \
	   cmp -s $(SIM_POWER)/$(SIM_WORKLOAD).window $(SIM_POWER)/$(SIM_WORKLOAD)_$$edge.window || \
	     { echo "FAIL power_$(SIM_WORKLOAD): the activity run from the $$edge moved the window"; exit 1; }; \
	 done

# One tile and workload: window activity on every cell pin, then power at SS
sim-power-tile:
	@$(SIM_RUN) $(SIM_POWER)/tile$(SIM_TILE)_$(SIM_WORKLOAD)_pins.log power_pins_tile$(SIM_TILE)_$(SIM_WORKLOAD) \
	   $(SIM_SECONDS) $(SIM_PYTHON)/pin_activity.py --netlist $(SIM_TILE_NETLIST) --top aru_tile \
	     --scope 'aru_tb/dut/g_tile[$(SIM_TILE)].u_tile' --start $(SIM_POWER)/$(SIM_WORKLOAD)_start.saif \
	     --end $(SIM_POWER)/$(SIM_WORKLOAD)_end.saif --name power_pins_tile$(SIM_TILE)_$(SIM_WORKLOAD) \
	     --out $(SIM_POWER)/tile$(SIM_TILE)_$(SIM_WORKLOAD).saif --count $(SIM_POWER)/tile$(SIM_TILE)_$(SIM_WORKLOAD).pins
	@FLOW_HOME=$(FLOW_HOME) POWER_MACROS= POWER_NETLISTS=$(SIM_TILE_NETLIST) POWER_TOP=aru_tile \
	   POWER_SPEF="$(if $(SIM_TILE_SPEF),- $(SIM_TILE_SPEF))" POWER_PERIOD_PS=$(SIM_POWER_PERIOD) \
	   POWER_SAIF=$(SIM_POWER)/tile$(SIM_TILE)_$(SIM_WORKLOAD).saif \
	   POWER_PINS_FILE=$(SIM_POWER)/tile$(SIM_TILE)_$(SIM_WORKLOAD).pins POWER_NAME=$(SIM_WORKLOAD) \
	   POWER_RESULT=$(SIM_POWER)/tile$(SIM_TILE)_$(SIM_WORKLOAD).txt \
	   timeout $(SIM_SECONDS) $(LAYPNR) -threads $(SIM_THREADS) -exit $(PROJECT)/checks/power.tcl \
	     > $(SIM_POWER)/tile$(SIM_TILE)_$(SIM_WORKLOAD).log 2>&1 && \
	   test -s $(SIM_POWER)/tile$(SIM_TILE)_$(SIM_WORKLOAD).txt || \
	   { tail -5 $(SIM_POWER)/tile$(SIM_TILE)_$(SIM_WORKLOAD).log; \
	     echo "FAIL power_tile$(SIM_TILE)_$(SIM_WORKLOAD): see $(SIM_POWER)/tile$(SIM_TILE)_$(SIM_WORKLOAD).log"; exit 1; }

# The whole block and workload, with the SRAMs as macros
sim-power-top:
	@$(SIM_RUN) $(SIM_POWER)/top_$(SIM_WORKLOAD)_pins.log power_pins_top_$(SIM_WORKLOAD) $(SIM_SECONDS) \
	   $(SIM_PYTHON)/pin_activity.py --netlist $(SIM_TOP_NETLIST) $(SIM_TILE_NETLIST) --top aru_top \
	     --scope aru_tb/dut --start $(SIM_POWER)/$(SIM_WORKLOAD)_start.saif --end $(SIM_POWER)/$(SIM_WORKLOAD)_end.saif \
	     --name power_pins_top_$(SIM_WORKLOAD) --out $(SIM_POWER)/top_$(SIM_WORKLOAD).saif \
	     --count $(SIM_POWER)/top_$(SIM_WORKLOAD).pins
	@FLOW_HOME=$(FLOW_HOME) POWER_MACROS=$(SRAM_LIBERTY) POWER_NETLISTS="$(SIM_TOP_NETLIST) $(SIM_TILE_NETLIST)" \
	   POWER_TOP=aru_top POWER_SPEF="$(SIM_BLOCK_SPEF)" POWER_PERIOD_PS=$(SIM_POWER_PERIOD) \
	   POWER_SAIF=$(SIM_POWER)/top_$(SIM_WORKLOAD).saif POWER_PINS_FILE=$(SIM_POWER)/top_$(SIM_WORKLOAD).pins \
	   POWER_NAME=$(SIM_WORKLOAD) POWER_RESULT=$(SIM_POWER)/top_$(SIM_WORKLOAD).txt \
	   timeout $(SIM_SECONDS) $(LAYPNR) -threads $(SIM_THREADS) -exit $(PROJECT)/checks/power.tcl \
	     > $(SIM_POWER)/top_$(SIM_WORKLOAD).log 2>&1 && \
	   test -s $(SIM_POWER)/top_$(SIM_WORKLOAD).txt || \
	   { tail -5 $(SIM_POWER)/top_$(SIM_WORKLOAD).log; \
	     echo "FAIL power_top_$(SIM_WORKLOAD): see $(SIM_POWER)/top_$(SIM_WORKLOAD).log"; exit 1; }

# Results above the limits, and a dump with an enable off its lookup and a
# lookup without its enable, must fail.
check-power-bad:
	$(call sim_expect_failure,$(SIM_PYTHON)/power_ratios.py --level aru_tile --name power_ratios_tile \
	  --lookups $(POWER_BAD)/lookups.txt \
	  $(POWER_LIMITS) $(foreach workload,workload partial idle,--result $(workload) $(POWER_BAD)/$(workload).txt),\
	  power_ratios,power_ratios_tile)
	$(call sim_expect_failure,$(SIM_PYTHON)/sram_enable_duty.py --name sram_enable_duty \
	  --out $(SIM_CHECKS)/bad/lookups.txt --run workload $(SRAM_BAD)/run.log $(SRAM_BAD)/dump.vcd,\
	  sram_enable_duty,sram_enable_duty)

# ============================================================================
# Bad inputs and all checks
# ============================================================================
# command, case, FAIL keys
define sim_expect_failure
	@mkdir -p $(SIM_CHECKS)/bad
	@if $(1) > $(SIM_CHECKS)/bad/$(strip $(2)).txt 2>&1; then \
	   cat $(SIM_CHECKS)/bad/$(strip $(2)).txt; echo "$(strip $(2)): the check passed a bad input"; exit 1; fi
	@for key in $(3); do \
	   grep -q "^FAIL $$key:" $(SIM_CHECKS)/bad/$(strip $(2)).txt || \
	     { tail -n 20 $(SIM_CHECKS)/bad/$(strip $(2)).txt; echo "$(strip $(2)): no FAIL line of $$key"; exit 1; }; done
	@echo "$(strip $(2)): the check fails its bad case, as it must"
endef

.PHONY: checks-sim
checks-sim:
	@status=0; for check in check-scan-tile check-scan-top check-fourstate check-fourstate-top check-mbist \
	     check-power; do $(SIM_MAKE) $$check || status=1; done; exit $$status

# ============================================================================
# Power breakdown by unit and by group
# ============================================================================
# Reads the window activity and results of check-power and never makes
# them, because that check fails on its ratios. Each run repeats the
# check's own power run and writes the power of every leaf cell.
POWER_BREAKDOWN     := $(SIM_CHECKS)/power_breakdown
POWER_BREAKDOWN_CMD := make power-breakdown

# scope file name, netlists, top module, SPEF pairs, macros
define power_instances
	@FLOW_HOME=$(FLOW_HOME) POWER_MACROS="$(5)" POWER_NETLISTS="$(2)" POWER_TOP=$(3) \
	   POWER_SPEF="$(4)" POWER_PERIOD_PS=$(SIM_POWER_PERIOD) POWER_SAIF=$(SIM_POWER)/$(1).saif \
	   POWER_PINS_FILE=$(SIM_POWER)/$(1).pins POWER_NAME=$(SIM_WORKLOAD) \
	   POWER_RESULT=$(POWER_BREAKDOWN)/$(1).txt POWER_INSTANCES=$(POWER_BREAKDOWN)/$(1).instances \
	   timeout $(SIM_SECONDS) $(LAYPNR) -threads $(SIM_THREADS) -exit $(PROJECT)/checks/power_instances.tcl \
	     > $(POWER_BREAKDOWN)/$(1).log 2>&1 && \
	   test -s $(POWER_BREAKDOWN)/$(1).instances || \
	   { tail -5 $(POWER_BREAKDOWN)/$(1).log; echo "FAIL power_breakdown: see $(POWER_BREAKDOWN)/$(1).log"; exit 1; }
endef

POWER_BREAKDOWN_INPUTS := $(SIM_POWER)/lookups.txt \
  $(foreach workload,workload partial idle,$(foreach scope,top $(addprefix tile,$(SIM_POWER_TILES)),\
    $(addprefix $(SIM_POWER)/$(scope)_$(workload),.saif .pins .txt)))

.PHONY: power-breakdown sim-power-instances-tile sim-power-instances-top
power-breakdown:
	@for file in $(POWER_BREAKDOWN_INPUTS); do test -s $$file || \
	   { echo "FAIL power_breakdown: no $$file, which make check-power writes"; exit 1; }; done
	$(call sim_source,$(SIM_TOP_NETLIST) $(SIM_TILE_NETLIST) $(SIM_TILE_SPEF) $(SIM_TOP_SPEF),power_breakdown)
	@mkdir -p $(POWER_BREAKDOWN)
	@for workload in workload partial idle; do \
	   $(SIM_MAKE) sim-power-instances-top SIM_WORKLOAD=$$workload || exit 1; \
	   for tile in $(SIM_POWER_TILES); do \
	     $(SIM_MAKE) sim-power-instances-tile SIM_TILE=$$tile SIM_WORKLOAD=$$workload || exit 1; done; done
	@$(SIM_MAKE) power-breakdown-bad
	@$(SIM_RUN) $(POWER_BREAKDOWN)/power_breakdown.log power_breakdown $(SIM_SECONDS) \
	   $(call power_breakdown_tables,$(POWER_BREAKDOWN))
	@echo "  tables in $(POWER_BREAKDOWN)/tables.rst"

# folder of the per-cell power files and of the tables, top netlist
power_breakdown_tables = $(SIM_PYTHON)/power_breakdown.py --top-netlist $(or $(strip $(2)),$(SIM_TOP_NETLIST)) \
  --tile-netlist $(SIM_TILE_NETLIST) --cells $(SIM_RVT) $(SIM_SRAM) --power $(SIM_POWER) --instances $(1) \
  --tiles $(SIM_POWER_TILES) --out $(1)/tables.rst --csv $(1)/rows.csv --command "$(POWER_BREAKDOWN_CMD)"

# The full-load block run without its clock buffers must fail the sums. An
# update flag renamed in the top's netlist and power files must fail and be
# listed by name.
POWER_BREAKDOWN_BAD := $(PROJECT)/tests/cases/power_breakdown_bad
POWER_RENAMED       := u_load_merge.g_changed[3].flags[5]

.PHONY: power-breakdown-bad
power-breakdown-bad:
	@mkdir -p $(SIM_CHECKS)/bad/power_breakdown
	@for file in $(POWER_BREAKDOWN)/*.instances; do ln -sfn $$file $(SIM_CHECKS)/bad/power_breakdown/; done
	@rm -f $(SIM_CHECKS)/bad/power_breakdown/top_workload.instances
	@grep -v -E '(^|/)clkbuf_' $(POWER_BREAKDOWN)/top_workload.instances \
	   > $(SIM_CHECKS)/bad/power_breakdown/top_workload.instances
	@! cmp -s $(SIM_CHECKS)/bad/power_breakdown/top_workload.instances $(POWER_BREAKDOWN)/top_workload.instances || \
	   { echo "the clock buffer cut no longer applies to $(POWER_BREAKDOWN)/top_workload.instances"; exit 1; }
	$(call sim_expect_failure,$(call power_breakdown_tables,$(SIM_CHECKS)/bad/power_breakdown),\
	  power_breakdown_cut,power_breakdown)
	@mkdir -p $(SIM_CHECKS)/bad/power_breakdown_name && rm -f $(SIM_CHECKS)/bad/power_breakdown_name/tables.rst
	@for file in $(POWER_BREAKDOWN)/tile*.instances; do ln -sfn $$file $(SIM_CHECKS)/bad/power_breakdown_name/; done
	@for file in $(SIM_TOP_NETLIST) $(POWER_BREAKDOWN)/top_workload.instances $(POWER_BREAKDOWN)/top_partial.instances \
	     $(POWER_BREAKDOWN)/top_idle.instances; do \
	   copy=$(SIM_CHECKS)/bad/power_breakdown_name/$$(basename $$file); \
	   sed -f $(POWER_BREAKDOWN_BAD)/renamed_flag.sed $$file > $$copy || exit 1; \
	   ! cmp -s $$copy $$file || { echo "the flag rename no longer applies to $$file"; exit 1; }; done
	$(call sim_expect_failure,$(call power_breakdown_tables,$(SIM_CHECKS)/bad/power_breakdown_name,\
	  $(SIM_CHECKS)/bad/power_breakdown_name/$(notdir $(SIM_TOP_NETLIST))),power_breakdown_name,power_breakdown)
	@grep -q -F '$(POWER_RENAMED)' $(SIM_CHECKS)/bad/power_breakdown_name/tables.rst || \
	   { echo "power_breakdown_name: $(POWER_RENAMED) is not listed in its tables"; exit 1; }

sim-power-instances-tile:
	$(call power_instances,tile$(SIM_TILE)_$(SIM_WORKLOAD),$(SIM_TILE_NETLIST),aru_tile,$(if $(SIM_TILE_SPEF),- $(SIM_TILE_SPEF)),)

sim-power-instances-top:
	$(call power_instances,top_$(SIM_WORKLOAD),$(SIM_TOP_NETLIST) $(SIM_TILE_NETLIST),aru_top,$(SIM_BLOCK_SPEF),$(SRAM_LIBERTY))
