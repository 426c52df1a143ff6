# Release 1.5: release 1.4's function in a 185 um L, a full implementation at
# the grade's 800 ps in build/chest_compact with the flow's own stages. Its
# sources are the error interrupt ECO's patched copy, its layout settings
# flow/compact.tcl, and its pins release 1.4's moved with the inner corner.

COMPACT := chest_compact
COMPACT_OUT := build/$(COMPACT)
COMPACT_SRC := $(COMPACT_OUT)/src
COMPACT_DESIGN := compact/design.json
COMPACT_CONFIG := signoff/chest_compact.toml
COMPACT_RTL = $(COMPACT_SRC)/rtl/chest_pkg.sv $(filter-out $(COMPACT_SRC)/rtl/chest_pkg.sv,$(sort $(wildcard $(COMPACT_SRC)/rtl/*.sv)))

COMPACT_SUB = $(MAKE) OUT=$(COMPACT_OUT) RTL="$(COMPACT_RTL)" SDC_VARS="$(FAST_SDC_VARS)" LEVEL_TCL=flow/compact.tcl \
  SYNTH_LEVEL_ENV="$(SYNTH_FAST_ENV)" SIGNOFF_CONFIG=$(COMPACT_CONFIG) PINS_DEF=$(OUT)/floorplan.def

.PHONY: compact-src compact-synth compact-place compact-cts compact-route compact-final compact-early compact-handoff

compact-src:
	@mkdir -p $(COMPACT_OUT)
	@$(STAGE) --stamp $(COMPACT_OUT)/src.sha --log $(COMPACT_OUT)/src.log \
	  --outputs $(COMPACT_SRC)/rtl/chest.sv \
	  --inputs rtl tb $(EIRQ_PATCHES) -- \
	  sh -c 'rm -rf $(COMPACT_SRC) && mkdir -p $(COMPACT_SRC) && cp -r rtl tb $(COMPACT_SRC) && \
	    for patch in $(EIRQ_PATCHES); do patch -s -p1 -d $(COMPACT_SRC) < $$patch || exit 1; done'

compact-synth: compact-src
	$(COMPACT_SUB) synth

compact-place: compact-src floorplan
	$(COMPACT_SUB) place picture

compact-cts: compact-src floorplan
	$(COMPACT_SUB) cts

compact-route: compact-src floorplan
	$(COMPACT_SUB) route picture-congestion

compact-final: compact-src floorplan
	$(COMPACT_SUB) final

compact-early: compact-synth
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_OUT)/synth/synth.v

compact-handoff: compact-final
	$(COMPACT_SUB) handoff handoff-lef-read

# CI: the sign-off's function checks on the derivative's copy, and its early
# check on the synthesized netlist
.PHONY: check-compact check-compact-function
check-compact: check-compact-function compact-early

check-compact-function: compact-src
	signoff run $(COMPACT_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/compact-function

# The patched testbench at 0.800 ns in both simulators, and its four-state runs
COMPACT_BENCH = build/bench-compact
COMPACT_BENCH_FILES = BENCH_BUILD=$(COMPACT_BENCH) BENCH_DESIGN=$(COMPACT_DESIGN) \
  RTL_FILES="$(COMPACT_RTL)" \
  TB_FILES="$(addprefix $(COMPACT_SRC)/,tb/chest_tb_pkg.sv tb/chest_pil_src.sv tb/chest_est_sink.sv tb/chest_ahb_bfm.sv tb/chest_tb.sv)"

.PHONY: check-compact-bench check-compact-four-state check-compact-rf-ports

check-compact-bench: compact-src
	$(MAKE) -f tools/bench.mk $(COMPACT_BENCH_FILES) bench-verilator bench-four-state -j4

check-compact-four-state: compact-src
	$(MAKE) -f tools/bench.mk $(COMPACT_BENCH_FILES) $(COMPACT_BENCH)/files.f
	BENCH_BUILD=$(COMPACT_BENCH) BENCH_DESIGN=$(COMPACT_DESIGN) bash tools/xcheck.sh

check-compact-rf-ports: compact-synth
	python3 tests/check_rf_ports.py $(COMPACT_OUT)/synth/synth.v

# Our own checks of the derivative's layout: floorplan at placement and on
# the final layout, spares, targets, feed points at the worst offset, the
# clock lead, the hand-off views, the abstract against release 1.4's and the
# shift through every chain of the final netlist
.PHONY: compact-checks compact-signoff-run check-compact-lef check-compact-lef-bad
compact-checks: compact-handoff check-compact-lef check-compact-lef-bad
	$(COMPACT_SUB) -k FLOORPLAN_ARGS=--spares FEED_POINTS_ARGS="--offset worst" \
	  check-floorplan check-floorplan-bad check-floorplan-final check-floorplan-final-bad \
	  check-spares check-spares-bad check-targets check-targets-bad \
	  check-feed-points check-feed-points-bad check-feed-offsets check-feed-offsets-bad \
	  check-clock-lead-bad check-handoff check-handoff-bad
	$(MAKE) -f tools/scan.mk scan-shift SCAN_NETLIST=$(COMPACT_OUT)/handoff/$(DESIGN).v \
	  SCAN_CHAINS=$(COMPACT_OUT)/scan_chains.txt SCAN_BUILD=build/scan-compact

# The derivative's abstract against release 1.4's: the same ports in the same
# order, each pin moved along its edge with the inner corner
COMPACT_PIN_SHIFT = 6
check-compact-lef: compact-handoff eirq-handoff
	python3 tests/compare_lef.py --moved $(COMPACT_PIN_SHIFT) $(COMPACT_OUT)/handoff/$(DESIGN).lef $(EIRQ_OUT)/handoff/$(DESIGN).lef

check-compact-lef-bad: compact-handoff eirq-handoff
	python3 tests/compare_lef_bad.py $(COMPACT_OUT)/handoff/$(DESIGN).lef $(EIRQ_OUT)/handoff/$(DESIGN).lef \
	  $(COMPACT_OUT)/lef_bad --moved $(COMPACT_PIN_SHIFT)

# The derivative's first release run writes its figures (COMPACT_SIGNOFF_ARGS=--record)
COMPACT_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
compact-signoff-run:
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_JOBS) $(COMPACT_SIGNOFF_ARGS)

.PHONY: compact-clock-insertion
compact-clock-insertion: compact-final
	$(COMPACT_SUB) clock-insertion

# The derivative's drop with the bump lattice at its best offset, beside the
# sign-off's at the worst, for the integration notes
.PHONY: compact-drop-best
compact-drop-best: compact-final
	@mkdir -p $(COMPACT_OUT)/drop_best
	env FLOW_LEVEL_TCL=flow/compact.tcl python3 flow/feed_points.py --offset best $(COMPACT_OUT)/placed.def \
	  > $(COMPACT_OUT)/drop_best/feed_points.toml
	grep '^sources\.' $(COMPACT_OUT)/drop_best/feed_points.toml > $(COMPACT_OUT)/drop_best/sources.txt
	grep -v '^sources\.' $(COMPACT_CONFIG) | sed '/^\[power\]$$/r $(COMPACT_OUT)/drop_best/sources.txt' \
	  > $(COMPACT_OUT)/drop_best/chest_compact.toml
	signoff run $(COMPACT_OUT)/drop_best/chest_compact.toml --only power,ir -j $(SIGNOFF_JOBS) --out build/signoff/compact-drop-best
