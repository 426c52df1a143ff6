# Release 1.6: the compact derivative's function with a memory self-test, a
# full implementation at the grade's 800 ps in build/chest_mbist, in the
# derivative's outline and with its pins. Its sources are the derivative's
# patched copy with the self-test patch on top.

MBIST := chest_mbist
MBIST_OUT := build/$(MBIST)
MBIST_SRC := $(MBIST_OUT)/src
MBIST_DESIGN := mbist/design.json
MBIST_CONFIG := signoff/chest_mbist.toml
MBIST_PATCHES := $(EIRQ_PATCHES) eco/mbist/mbist.patch
MBIST_RTL = $(MBIST_SRC)/rtl/chest_pkg.sv $(filter-out $(MBIST_SRC)/rtl/chest_pkg.sv,$(sort $(wildcard $(MBIST_SRC)/rtl/*.sv)))

MBIST_SUB = $(MAKE) OUT=$(MBIST_OUT) RTL="$(MBIST_RTL)" SDC_VARS="$(FAST_SDC_VARS)" LEVEL_TCL=flow/mbist.tcl \
  SYNTH_LEVEL_ENV="$(SYNTH_FAST_ENV)" SIGNOFF_CONFIG=$(MBIST_CONFIG) PINS_DEF=$(OUT)/floorplan.def

.PHONY: mbist-src mbist-synth mbist-place mbist-cts mbist-route mbist-final mbist-early mbist-handoff

mbist-src:
	@mkdir -p $(MBIST_OUT)
	@$(STAGE) --stamp $(MBIST_OUT)/src.sha --log $(MBIST_OUT)/src.log \
	  --outputs $(MBIST_SRC)/rtl/chest.sv \
	  --inputs rtl tb $(MBIST_PATCHES) -- \
	  sh -c 'rm -rf $(MBIST_SRC) && mkdir -p $(MBIST_SRC) && cp -r rtl tb $(MBIST_SRC) && \
	    for patch in $(MBIST_PATCHES); do patch -s -p1 -d $(MBIST_SRC) < $$patch || exit 1; done'

mbist-synth: mbist-src
	$(MBIST_SUB) synth

mbist-place: mbist-src floorplan
	$(MBIST_SUB) place picture

mbist-cts: mbist-src floorplan
	$(MBIST_SUB) cts

mbist-route: mbist-src floorplan
	$(MBIST_SUB) route picture-congestion

mbist-final: mbist-src floorplan
	$(MBIST_SUB) final

mbist-early: mbist-synth
	signoff run $(MBIST_CONFIG) --early $(MBIST_OUT)/synth/synth.v

mbist-handoff: mbist-final
	$(MBIST_SUB) handoff handoff-lef-read

# CI: the sign-off's function checks on the level's copy, its early check on
# the synthesized netlist, the patched testbench and the fault runs in both
# simulators, and the mutants of the self-test logic
.PHONY: check-mbist check-mbist-function
check-mbist: check-mbist-function mbist-early check-mbist-bench check-mbist-faults check-mbist-faults-bad \
  check-mbist-mutants check-mbist-mutants-bad

check-mbist-function: mbist-src
	signoff run $(MBIST_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/mbist-function

# The patched testbench at 0.800 ns in both simulators with the level's SRAM
# models, its four-state runs, and the fault runs of the self-test
MBIST_BENCH = build/bench-mbist
MBIST_BENCH_FILES = BENCH_BUILD=$(MBIST_BENCH) BENCH_DESIGN=$(MBIST_DESIGN) \
  RTL_FILES="$(MBIST_RTL)" RAM_MODELS="$(MBIST_SRC)/tb/models/fakeram7_256x32.sv $(MBIST_SRC)/tb/models/fakeram7_256x256.sv" \
  TB_FILES="$(addprefix $(MBIST_SRC)/,tb/chest_tb_pkg.sv tb/chest_pil_src.sv tb/chest_est_sink.sv tb/chest_ahb_bfm.sv tb/chest_tb.sv)"
MBIST_FAULT_TB = $(addprefix $(MBIST_SRC)/,tb/chest_tb_pkg.sv tb/chest_ahb_bfm.sv tb/chest_mbist_tb.sv)

.PHONY: check-mbist-bench check-mbist-four-state check-mbist-rf-ports check-mbist-faults check-mbist-faults-bad

check-mbist-bench: mbist-src
	$(MAKE) -f tools/bench.mk $(MBIST_BENCH_FILES) bench-verilator bench-four-state -j4

# Every case of the fault table in both simulators, and the sign-off's list
# of fault runs against the table
check-mbist-faults: mbist-src
	$(MAKE) -f tools/bench.mk $(MBIST_BENCH_FILES) FAULT_TB_FILES="$(MBIST_FAULT_TB)" \
	  bench-faults-verilator bench-faults-four-state -j4
	python3 tests/check_fault_runs.py $(MBIST_CONFIG) tests/cases/mbist_faults.txt

# A table with one expected field wrong, and a configuration whose fault runs
# leave a case out, must both fail
check-mbist-faults-bad: mbist-src
	@mkdir -p $(MBIST_BENCH)/faults-bad
	awk '$$1 == "sa0_bank0" {$$7 = 18} {print}' tests/cases/mbist_faults.txt > $(MBIST_BENCH)/faults-bad/table.txt
	$(MAKE) -f tools/bench.mk $(MBIST_BENCH_FILES) FAULT_TB_FILES="$(MBIST_FAULT_TB)" \
	  BENCH_BUILD=$(MBIST_BENCH)/faults-bad FAULT_TABLE=$(MBIST_BENCH)/faults-bad/table.txt \
	  $(MBIST_BENCH)/faults-bad/faults/verilator/sa0_bank0.result
	grep -q '^FAIL' $(MBIST_BENCH)/faults-bad/faults/verilator/sa0_bank0.result
	grep -v '+case=tfd_hold0' $(MBIST_CONFIG) > $(MBIST_BENCH)/faults-bad/chest_mbist.toml
	! python3 tests/check_fault_runs.py $(MBIST_BENCH)/faults-bad/chest_mbist.toml tests/cases/mbist_faults.txt

check-mbist-four-state: mbist-src
	$(MAKE) -f tools/bench.mk $(MBIST_BENCH_FILES) $(MBIST_BENCH)/files.f
	BENCH_BUILD=$(MBIST_BENCH) BENCH_DESIGN=$(MBIST_DESIGN) bash tools/xcheck.sh

check-mbist-rf-ports: mbist-synth
	python3 tests/check_rf_ports.py $(MBIST_OUT)/synth/synth.v

# Our own checks of the level's layout, as for the derivative, and its
# abstract against the derivative's: the same outline, pins and pin order
.PHONY: mbist-checks mbist-signoff-run check-mbist-lef check-mbist-lef-bad
mbist-checks: mbist-handoff check-mbist-lef check-mbist-lef-bad
	$(MBIST_SUB) -k FLOORPLAN_ARGS=--spares FEED_POINTS_ARGS="--offset worst" \
	  check-floorplan check-floorplan-bad check-floorplan-final check-floorplan-final-bad \
	  check-spares check-spares-bad check-targets check-targets-bad \
	  check-feed-points check-feed-points-bad check-feed-offsets check-feed-offsets-bad \
	  check-clock-lead-bad check-handoff check-handoff-bad
	$(MAKE) -f tools/scan.mk scan-shift SCAN_NETLIST=$(MBIST_OUT)/handoff/$(DESIGN).v \
	  SCAN_CHAINS=$(MBIST_OUT)/scan_chains.txt SCAN_BUILD=build/scan-mbist

# The floorplan check on the placement, and with the targets on the final
# layout, while trials run
.PHONY: mbist-place-checks mbist-final-checks
mbist-place-checks: mbist-place
	$(MBIST_SUB) -k FLOORPLAN_ARGS=--spares check-floorplan

mbist-final-checks: mbist-final
	$(MBIST_SUB) -k FLOORPLAN_ARGS=--spares check-floorplan-final check-spares check-targets

check-mbist-lef: mbist-handoff compact-handoff
	python3 tests/compare_lef.py $(MBIST_OUT)/handoff/$(DESIGN).lef $(COMPACT_OUT)/handoff/$(DESIGN).lef

check-mbist-lef-bad: mbist-handoff compact-handoff
	python3 tests/compare_lef_bad.py $(MBIST_OUT)/handoff/$(DESIGN).lef $(COMPACT_OUT)/handoff/$(DESIGN).lef \
	  $(MBIST_OUT)/lef_bad

# The level's first release run writes its figures (MBIST_SIGNOFF_ARGS=--record)
MBIST_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
mbist-signoff-run:
	signoff run $(MBIST_CONFIG) -j $(SIGNOFF_JOBS) $(MBIST_SIGNOFF_ARGS)

# Power in the test: the sign-off's power check on the window of the test of
# all seven memories in run config, and our own estimate at the typical
# corner on the same activity, which leaves out the macros' stated powers
MBIST_POWER = $(MBIST_OUT)/test_power
.PHONY: mbist-test-power
mbist-test-power: mbist-final
	@mkdir -p $(MBIST_POWER)
	sed '/^\[power\]$$/a workload = "test=config,seed=1"\nfrom_ns = "mbist_start_ns"\nto_ns = "mbist_end_ns"' \
	  $(MBIST_CONFIG) > $(MBIST_POWER)/chest_mbist.toml
	signoff run $(MBIST_POWER)/chest_mbist.toml --only power -j $(SIGNOFF_JOBS) --out build/signoff/mbist-test-power
	env $(FAST_SDC_VARS) FLOW_LEVEL_TCL=flow/mbist.tcl FLOW_OUT=$(MBIST_OUT) FLOW_SDC=$(SDC) POWER_STAGE=final \
	  POWER_ACTIVITY=build/signoff/mbist-test-power/activity/activity.tcl POWER_REPORT=$(MBIST_POWER)/estimate.txt \
	  $(PNR_RUN) flow/power_estimate.tcl > $(MBIST_POWER)/estimate.log 2>&1
	grep -E '^power_estimate: activity|^Total' $(MBIST_POWER)/estimate.log

# Mutants of the self-test logic, each against the run that must catch it in
# the four-state simulator, and a comment-only change that must survive
.PHONY: check-mbist-mutants check-mbist-mutants-bad
MBIST_MUTANT_ENV = BENCH_DESIGN=$(MBIST_DESIGN) \
  MUTANT_RAM_MODELS="$(MBIST_SRC)/tb/models/fakeram7_256x32.sv $(MBIST_SRC)/tb/models/fakeram7_256x256.sv"

check-mbist-mutants: mbist-src
	$(MBIST_MUTANT_ENV) bash tests/noise_mutants.sh $(MBIST_SRC) build/mbist-mutants tests/mbist_mutants/catch.txt

check-mbist-mutants-bad: mbist-src
	! $(MBIST_MUTANT_ENV) bash tests/noise_mutants.sh $(MBIST_SRC) build/mbist-mutants-bad tests/noise_mutants_bad/catch.txt

# Worst paths through the self-test logic on the final layout, setup at SS
# and hold at FF, one corner a run
.PHONY: mbist-paths
mbist-paths: mbist-final
	for corner in ss ff; do \
	  env $(FAST_SDC_VARS) FLOW_LEVEL_TCL=flow/mbist.tcl FLOW_OUT=$(MBIST_OUT) FLOW_SDC=$(SDC) PATHS_CORNER=$$corner \
	    PATHS_REPORT=$(MBIST_OUT)/mbist_paths_$$corner.txt $(PNR_RUN) flow/mbist_paths.tcl > $(MBIST_OUT)/mbist_paths_$$corner.log 2>&1 \
	    || { tail -n 20 $(MBIST_OUT)/mbist_paths_$$corner.log; exit 1; }; \
	done
	grep -h -A6 '^## ' $(MBIST_OUT)/mbist_paths_ss.txt $(MBIST_OUT)/mbist_paths_ff.txt | grep -E '^## |slack|^[a-z_].*[0-9]$$' | head -60

.PHONY: mbist-clock-insertion
mbist-clock-insertion: mbist-final
	$(MBIST_SUB) clock-insertion
