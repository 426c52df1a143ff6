# Release 1.3: the 1.25 GHz grade of release 1.2, a full implementation of
# the patched copy in build/chest_fast with the flow's own stages. The
# level's period comes from fast/design.json, its layout settings from
# flow/fast.tcl and its synthesis settings from the tool make file.

FAST := chest_fast
FAST_OUT := build/$(FAST)
FAST_SRC := $(FAST_OUT)/src
FAST_DESIGN := fast/design.json
FAST_CONFIG := signoff/chest_fast.toml
FAST_PATCHES := $(NOISE_PATCH) $(sort $(wildcard fast/*.patch))
FAST_RTL = $(FAST_SRC)/rtl/chest_pkg.sv $(filter-out $(FAST_SRC)/rtl/chest_pkg.sv,$(sort $(wildcard $(FAST_SRC)/rtl/*.sv)))
FAST_SDC_VARS = CHEST_CLK_PS=$(FAST_PS) CHEST_FUNC_SCAN_HCLK=0
FAST_PS := $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(round(1000*[c for c in d["clocks"] if c["port"]=="clk"][0]["period_ns"]))' $(FAST_DESIGN))

FAST_SUB = $(MAKE) OUT=$(FAST_OUT) RTL="$(FAST_RTL)" SDC_VARS="$(FAST_SDC_VARS)" LEVEL_TCL=flow/fast.tcl \
  SYNTH_LEVEL_ENV="$(SYNTH_FAST_ENV)" SIGNOFF_CONFIG=$(FAST_CONFIG) PINS_DEF=$(OUT)/floorplan.def

.PHONY: fast-src fast-synth fast-place fast-cts fast-route fast-final fast-early fast-handoff

# The patched copy: release 1.2's patch, then the grade's own in name order
fast-src:
	@mkdir -p $(FAST_OUT)
	@$(STAGE) --stamp $(FAST_OUT)/src.sha --log $(FAST_OUT)/src.log \
	  --outputs $(FAST_SRC)/rtl/chest.sv \
	  --inputs rtl tb $(FAST_PATCHES) -- \
	  sh -c 'rm -rf $(FAST_SRC) && mkdir -p $(FAST_SRC) && cp -r rtl tb $(FAST_SRC) && \
	    for patch in $(FAST_PATCHES); do patch -s -p1 -d $(FAST_SRC) < $$patch || exit 1; done'

fast-synth: fast-src
	$(FAST_SUB) synth

fast-place: fast-src floorplan
	$(FAST_SUB) place picture

fast-cts: fast-src floorplan
	$(FAST_SUB) cts

fast-route: fast-src floorplan
	$(FAST_SUB) route

fast-final: fast-src floorplan
	$(FAST_SUB) final

fast-early: fast-synth
	signoff run $(FAST_CONFIG) --early $(FAST_OUT)/synth/synth.v

fast-handoff: fast-final
	$(FAST_SUB) handoff handoff-lef-read

# The patched testbench at the grade's period in both simulators, with its
# assertions in the four-state runs
FAST_BENCH = build/bench-fast
FAST_BENCH_FILES = BENCH_BUILD=$(FAST_BENCH) BENCH_DESIGN=$(FAST_DESIGN) \
  RTL_FILES="$(FAST_RTL)" \
  TB_FILES="$(addprefix $(FAST_SRC)/,tb/chest_tb_pkg.sv tb/chest_pil_src.sv tb/chest_est_sink.sv tb/chest_ahb_bfm.sv tb/chest_tb.sv)"

.PHONY: check-fast check-fast-function check-fast-bench check-fast-four-state check-fast-rf-ports

check-fast: check-fast-function fast-early check-fast-bench check-fast-four-state check-fast-rf-ports

check-fast-function: fast-src
	signoff run $(FAST_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/fast-function

check-fast-bench: fast-src
	$(MAKE) -f tools/bench.mk $(FAST_BENCH_FILES) bench-verilator bench-four-state -j4

check-fast-four-state: fast-src
	$(MAKE) -f tools/bench.mk $(FAST_BENCH_FILES) $(FAST_BENCH)/files.f
	BENCH_BUILD=$(FAST_BENCH) BENCH_DESIGN=$(FAST_DESIGN) bash tools/xcheck.sh

check-fast-rf-ports: fast-synth
	python3 tests/check_rf_ports.py $(FAST_OUT)/synth/synth.v

# Hand-off views and the checks of what sign-off does not measure, on the
# grade's final layout
.PHONY: fast-checks fast-signoff-run
fast-checks: fast-handoff check-fast-lef check-fast-lef-bad
	$(FAST_SUB) -k check-handoff check-handoff-bad check-targets check-targets-bad check-feed-points check-feed-points-bad \
	  check-clock-lead-bad
	$(MAKE) -f tools/scan.mk scan-shift SCAN_NETLIST=$(FAST_OUT)/handoff/$(DESIGN).v \
	  SCAN_CHAINS=$(FAST_OUT)/scan_chains.txt SCAN_BUILD=build/scan-fast

# The grade's first release run writes its figures (FAST_SIGNOFF_ARGS=--record)
FAST_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
fast-signoff-run:
	signoff run $(FAST_CONFIG) -j $(SIGNOFF_JOBS) $(FAST_SIGNOFF_ARGS)

# Clock insertion delays of the grade's final layout, for the integration notes
.PHONY: fast-clock-insertion
fast-clock-insertion: fast-final
	$(FAST_SUB) clock-insertion

# The grade's abstract against release 1.2's: outline and pins equal, and
# bad copies with a pin moved, swapped or on another layer, which must fail
.PHONY: check-fast-lef check-fast-lef-bad
check-fast-lef: fast-handoff noise-handoff
	python3 tests/compare_lef.py $(FAST_OUT)/handoff/$(DESIGN).lef $(NOISE_OUT)/handoff/$(DESIGN).lef

check-fast-lef-bad: fast-handoff noise-handoff
	python3 tests/compare_lef_bad.py $(FAST_OUT)/handoff/$(DESIGN).lef $(NOISE_OUT)/handoff/$(DESIGN).lef \
	  $(FAST_OUT)/lef_bad
