# Coalinga-CHEST: the tool commands are in tools/, the flow's stages in flow/
include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include flow/noise.mk
include flow/fast.mk
include flow/error_irq.mk
include flow/compact.mk
include flow/mbist.mk
include tests/targets.mk

SIGNOFF_JOBS ?= 4

.PHONY: check check-model check-units check-bench check-function check-scan

# The README's test command, and what CI runs: the groups three at a time,
# each with its own build folders
CHECK_GROUPS = check-model check-units check-bench check-function ci-flow check-rf-ports check-rf-ports-bad check-scan \
  check-noise check-fast check-eirq check-compact check-mbist

check:
	$(MAKE) -j3 $(CHECK_GROUPS)

check-model:
	python3 -m pytest -q -p no:cacheprovider model
	python3 model/accuracy.py

check-units:
	$(MAKE) -f tools/unit_arith.mk
	$(MAKE) -f tools/unit_stream.mk unit-stream
	$(MAKE) -f tools/unit_fabric.mk -j2
	$(MAKE) -f tools/unit_core.mk
	$(MAKE) -f tools/unit_coef.mk unit-coef unit-coef-broken -j2
	$(MAKE) -f tools/unit_commit.mk unit-commit unit-commit-mbist unit-commit-bad -j2 COMMIT_MBIST_PATCHES="$(MBIST_PATCHES)"

# Both simulators, the random runs under three seeds and against spoiled
# cases, every run with SRAM read data spoiled outside the cycle after a
# read, the mutants that the sign-off's check lets through, each against
# its assertion, the four-state check of the control outputs, and the
# reset runs from random start states
check-bench:
	$(MAKE) -f tools/bench.mk bench-cases-check bench-verilator bench-four-state -j4
	$(MAKE) -f tools/bench.mk bench-seeds bench-random-bad -j4
	$(MAKE) -f tools/bench.mk bench-poison -j4
	$(MAKE) -f tools/survivors.mk survivors
	bash tools/xcheck.sh
	bash tools/reset_random.sh

# The sign-off's function checks that CI runs at every landing; coverage and
# the mutants run in the whole sign-off of each level
check-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/function

# The noise report ECO level: the patched testbench in both simulators, the
# sign-off's function checks, its early check on the synthesized netlist
# (CI does not route), the register file's ports and the four-state runs
.PHONY: check-noise check-noise-function
check-noise: check-noise-bench check-noise-function noise-early check-noise-rf-ports check-noise-four-state \
  check-noise-mutants check-noise-mutants-bad

check-noise-function: noise-src
	signoff run $(NOISE_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/noise-function

# Shift through every chain of the placed netlist, and the bad copies that
# must fail
check-scan: place
	$(MAKE) -f tools/scan.mk scan-shift scan-shift-bad

# Shift through every chain of the final netlist, as handed off (without fill
# and taps, which have no simulation models)
check-scan-final: handoff-netlist
	$(MAKE) -f tools/scan.mk scan-shift SCAN_NETLIST=$(HANDOFF)/$(DESIGN).v SCAN_BUILD=build/scan-final

# The sign-off configuration's feed points against those of the built grid
check-feed-points: feed-points
	python3 flow/feed_points.py --compare $(SIGNOFF_CONFIG) $(OUT)/feed_points.toml

# A configuration with its first VDD point moved 100 um east must fail
check-feed-points-bad: feed-points
	sed -E '/^sources.VDD/s/\["M9", ([0-9.]+),/["M9", 1\1,/' $(SIGNOFF_CONFIG) > $(OUT)/feed_points_bad.toml
	! python3 flow/feed_points.py --compare $(OUT)/feed_points_bad.toml $(OUT)/feed_points.toml

# The feed points at the worst offset of the bump lattice against the count
# of every offset, and doctored counts and the best offset's points, which
# must fail
check-feed-offsets: place
	env $(LEVEL_ENV)python3 tests/check_feed_offsets.py $(OUT)/placed.def $(OUT)/feed_offsets

check-feed-offsets-bad: place
	env $(LEVEL_ENV)python3 tests/check_feed_offsets_bad.py $(OUT)/placed.def $(OUT)/feed_offsets_bad

# Everything from a clean build: release 1.1's layout to GDS, the noise
# report ECO on it, the 1.25 GHz grade built anew with spare cells, the error
# interrupt as a metal-only ECO on the grade, the compact derivative, its
# memory self-test level, the hand-off views of each, the sign-off command on
# all six levels and our own
# checks of what it does not measure. The layouts are built two at a time.
# The sign-off runs then go in three chains side by side, each run at
# SIGNOFF_LEVEL_JOBS jobs, and our own checks one at a time beside them.
# A sign-off run holds up to 7 GB and its tools more, and five side by side
# ran the machine's 47 GB out of memory.
SIGNOFF_LEVEL_JOBS ?= 4

.PHONY: signoff check-scan-final check-feed-points check-feed-points-bad check-feed-offsets check-feed-offsets-bad
signoff:
	rm -rf $(OUT) $(NOISE_OUT) $(FAST_OUT) $(EIRQ_OUT) $(COMPACT_OUT) $(MBIST_OUT) build/scan build/scan-final \
	  build/scan-noise build/scan-fast build/scan-eirq build/scan-compact build/scan-mbist build/bench-noise \
	  build/bench-fast build/bench-eirq build/bench-compact build/bench-mbist build/eirq-mutants build/eirq-mutants-bad
	$(MAKE) -j2 final handoff noise-final noise-handoff fast-final fast-handoff eirq-final eirq-handoff \
	  compact-final compact-handoff mbist-final mbist-handoff
	$(MAKE) -k -j4 SIGNOFF_JOBS=$(SIGNOFF_LEVEL_JOBS) \
	  signoff-chain-base signoff-chain-grade signoff-chain-compact \
	  check-feed-points check-feed-points-bad check-targets check-targets-bad check-handoff check-handoff-bad \
	  check-rf-ports check-rf-ports-bad check-scan check-scan-final check-four-state check-clock-lead-bad \
	  check-floorplan-levels check-pins-final \
	  noise-checks check-noise-bench \
	  fast-checks check-fast-bench check-fast-four-state check-fast-rf-ports check-fast-spares \
	  eirq-checks check-eirq-bench check-eirq-four-state check-eirq-mutants check-eirq-mutants-bad check-eirq-spares \
	  compact-checks check-compact-bench check-compact-four-state check-compact-rf-ports \
	  mbist-checks check-mbist-bench check-mbist-four-state check-mbist-rf-ports check-mbist-faults \
	  check-mbist-faults-bad check-mbist-mutants check-mbist-mutants-bad mbist-paths

# Release 1.1, its ECO and the derivative's drop at the best offset, the
# grade and its ECO, and the derivative and then the self-test level, one
# run after the other in each chain
.PHONY: signoff-chain-base signoff-chain-grade signoff-chain-compact
signoff-chain-base:
	$(MAKE) -j1 -k signoff-run noise-signoff-run compact-drop-best

signoff-chain-grade:
	$(MAKE) -j1 -k fast-signoff-run eirq-signoff-run

signoff-chain-compact:
	$(MAKE) -j1 -k compact-signoff-run mbist-signoff-run

.PHONY: signoff-run check-four-state
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

check-four-state:
	$(MAKE) -f tools/bench.mk build/bench/files.f
	bash tools/xcheck.sh

# The floorplan check on each level of the 197 um L: the starting band on
# the placements of release 1.1 and the grade (the ECO levels have none of
# their own), the final bound on all four final layouts, with bad copies.
# The derivative's are in compact-checks.
.PHONY: check-floorplan-levels check-fast-spares check-eirq-spares
check-floorplan-levels: final noise-eco fast-final eirq-eco
	status=0; \
	$(MAKE) -k check-floorplan check-floorplan-bad || status=1; \
	$(FAST_SUB) -k check-floorplan check-floorplan-bad || status=1; \
	for out in $(OUT) $(NOISE_OUT); do \
	  $(MAKE) -k OUT=$$out check-floorplan-final check-floorplan-final-bad || status=1; \
	done; \
	for out in $(FAST_OUT) $(EIRQ_OUT); do \
	  $(MAKE) -k OUT=$$out LEVEL_TCL=flow/fast.tcl FLOORPLAN_ARGS=--spares check-floorplan-final check-floorplan-final-bad \
	    || status=1; \
	done; \
	exit $$status

check-fast-spares: fast-final
	$(MAKE) OUT=$(FAST_OUT) LEVEL_TCL=flow/fast.tcl check-spares check-spares-bad

check-eirq-spares: eirq-eco
	$(MAKE) OUT=$(EIRQ_OUT) LEVEL_TCL=flow/fast.tcl check-spares check-spares-bad
