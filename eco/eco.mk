# ============================================================================
# eco.mk : patched copy of the sources for release 1.2
# ============================================================================

STAGE         ?= python3 $(CURDIR)/flow/stage.py
ECO_SOURCE    ?= build/eco/src
ECO_BUILD     := build/eco
ECO_PATCHES   := eco/rtl.patch eco/model.patch eco/cases.patch eco/bench.patch
ECO_TREES     := rtl sim tb model tests/cases
ECO_FILES      = $(sort $(shell find $(ECO_TREES) -type f ! -path '*/__pycache__/*' ! -path '*/.pytest_cache/*'))
ECO_UNPATCHED := $(ECO_BUILD)/unpatched

# ----------------------------------------------------------------------------
# Copy, patches and cases
# ----------------------------------------------------------------------------
# The patches go on in the order above. A hunk that needs fuzz is refused
# like a reject, so a patch that no longer fits the release 1.1 sources
# stops the copy.
.PHONY: eco-source eco-test eco-bench-unpatched
eco-source:
	@$(STAGE) --name eco-source --stamp $(ECO_BUILD)/stamps/source \
	  --inputs $(ECO_FILES) $(ECO_PATCHES) eco/eco.mk \
	  --outputs $(ECO_SOURCE)/rtl/aru_tile_lane.sv $(ECO_SOURCE)/tests/cases/pick_vc3/expect.hex -- \
	  sh -c 'rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) && \
	         cp --parents $(ECO_FILES) $(ECO_SOURCE)/ && \
	         for file in $(ECO_PATCHES); do \
	           echo "eco-source: $$file"; \
	           patch -p1 -N --fuzz=0 --no-backup-if-mismatch -r - -d $(ECO_SOURCE) -i $(CURDIR)/$$file \
	             < /dev/null || exit 1; done && \
	         python3 $(ECO_SOURCE)/model/gen_cases.py'

# ----------------------------------------------------------------------------
# Model tests and the whole bench on the copy
# ----------------------------------------------------------------------------
eco-test: eco-source
	cd $(ECO_SOURCE) && python3 -m pytest -q -p no:cacheprovider --basetemp=$(abspath $(ECO_BUILD)/pytest) \
	  model/test_model.py
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) -f tb/bench.mk bench BENCH_DIR=$(abspath $(ECO_BUILD)/bench)

# ----------------------------------------------------------------------------
# Patched bench on release 1.1's RTL
# ----------------------------------------------------------------------------
# The pick run must fail, and every decision of pick_vc3 that it fails must
# be that of a header on vc 3 without detour, in all 16 lanes.
ECO_UNPATCHED_RTL := $(abspath rtl/aru_pkg.sv $(filter-out rtl/aru_pkg.sv,$(sort $(wildcard rtl/*.sv))))
ECO_VC3_FAIL      := ^CHECK FAILED.*: playback of pick_vc3,
ECO_VC3_HEADER    := header group [0-9]+ detour 0 vc 3:

eco-bench-unpatched: eco-source
	@mkdir -p $(ECO_UNPATCHED)
	@rm -f $(ECO_UNPATCHED)/pick.log
	@if $(MAKE) --no-print-directory -C $(ECO_SOURCE) -f tb/bench.mk bench-one TEST=pick \
	      BENCH_DIR=$(abspath $(ECO_UNPATCHED)) BENCH_RTL="$(ECO_UNPATCHED_RTL)" \
	      > $(ECO_UNPATCHED)/make.log 2>&1; then \
	   echo "eco-bench-unpatched: the pick run passed on release 1.1's RTL"; exit 1; fi
	@test -f $(ECO_UNPATCHED)/pick.log || { tail -n 20 $(ECO_UNPATCHED)/make.log; \
	   echo "eco-bench-unpatched: the bench on release 1.1's RTL did not run"; exit 1; }
	@grep -E '$(ECO_VC3_FAIL)' $(ECO_UNPATCHED)/pick.log | head -n 6
	@grep -E 'aru_tb: playback of|BENCH FAIL' $(ECO_UNPATCHED)/pick.log
	@failed=$$(grep -cE '$(ECO_VC3_FAIL)' $(ECO_UNPATCHED)/pick.log); \
	 other=$$(grep -E '$(ECO_VC3_FAIL)' $(ECO_UNPATCHED)/pick.log | grep -cvE '$(ECO_VC3_HEADER)'); \
	 lanes=$$(grep -oE 'pick_vc3, cycle [0-9]+ lane [0-9]+' $(ECO_UNPATCHED)/pick.log | awk '{print $$5}' | sort -u | wc -l); \
	 echo "eco-bench-unpatched: $$failed decisions of pick_vc3 failed, $$other of them not on vc 3, in $$lanes lanes"; \
	 if [ $$failed -eq 0 ] || [ $$other -ne 0 ] || [ $$lanes -ne 16 ]; then \
	   echo "eco-bench-unpatched: the pick run failed, but not on the vc 3 headers of pick_vc3 alone"; exit 1; fi
	@echo "eco-bench-unpatched: release 1.1's RTL fails the vc 3 headers of pick_vc3, as it must"
