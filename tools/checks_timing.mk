# ============================================================================
# checks_timing.mk : laypnr command line of the flat timing checks
# ============================================================================

LAYPNR ?= /usr/local/bin/laypnr

# One timing session: script, then settings as NAME=VALUE words. laypnr
# takes OpenROAD's Tcl, so the scripts stand in checks/. It links both
# netlists from Liberty alone, where openroad would want every LEF view.
timing_session = env $(2) $(LAYPNR) -threads $(CHECK_THREADS) -exit $(PROJECT)/$(1)

# The trial tree of the placed top is bounded in skew as the tile's tree is,
# since laypnr's tree builder otherwise spends skew on timing. -max_skew is
# its own option.
TRIAL_TREE_ARGS := -max_skew 30
