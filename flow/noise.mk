# Release 1.2: the noise report as a functional ECO on release 1.1's routed
# block. The patch under eco/noise/ is applied to a copy of the RTL and the
# testbench, the copy is synthesized with the unchanged synthesis script, and
# flow/eco_noise.tcl builds the change into build/chest/final.odb.

NOISE := chest_noise
NOISE_OUT := build/$(NOISE)
NOISE_SRC := $(NOISE_OUT)/src
NOISE_RTL = $(NOISE_SRC)/rtl/chest_pkg.sv $(filter-out $(NOISE_SRC)/rtl/chest_pkg.sv,$(sort $(wildcard $(NOISE_SRC)/rtl/*.sv)))
NOISE_CONFIG := signoff/chest_noise.toml
NOISE_PATCH := eco/noise/noise.patch

.PHONY: noise-src noise-synth noise-eco noise-gds noise-final noise-early noise-equivalence noise-picture

# The patched copy, made anew whenever the RTL, the testbench or the patch changes
noise-src:
	@mkdir -p $(NOISE_OUT)
	@$(STAGE) --stamp $(NOISE_OUT)/src.sha --log $(NOISE_OUT)/src.log \
	  --outputs $(NOISE_SRC)/rtl/chest.sv \
	  --inputs rtl tb $(NOISE_PATCH) -- \
	  sh -c 'rm -rf $(NOISE_SRC) && mkdir -p $(NOISE_SRC) && cp -r rtl tb $(NOISE_SRC) && patch -s -p1 -d $(NOISE_SRC) < $(NOISE_PATCH)'

noise-synth: noise-src
	@mkdir -p $(NOISE_OUT)/synth
	@$(STAGE) --stamp $(NOISE_OUT)/synth.sha --log $(NOISE_OUT)/synth.log \
	  --outputs $(NOISE_OUT)/synth/synth.v $(NOISE_OUT)/synth/hints \
	  --inputs $(NOISE_SRC)/rtl $(SDC) tools/synth.tcl flow/setup.tcl -- \
	  sh -c 'env SYNTH_TOP=$(DESIGN) SYNTH_OUT=$(NOISE_OUT)/synth SYNTH_SDC=$(SDC) "SYNTH_RTL=$(NOISE_RTL)" THREADS=$(THREADS) $(SYNTH_RUN)'

# The change list from the two netlists, then the ECO on the routed base
noise-eco: noise-synth eco
	@$(STAGE) --stamp $(NOISE_OUT)/eco.sha --log $(NOISE_OUT)/eco.log \
	  --outputs $(NOISE_OUT)/final.odb $(NOISE_OUT)/final.def $(NOISE_OUT)/final.v $(NOISE_OUT)/final_eq.v \
	  --inputs $(OUT)/synth/synth.v $(NOISE_OUT)/synth/synth.v $(OUT)/final.odb $(SDC) \
	    flow/eco_netlist.py flow/eco_noise.tcl flow/clock_taps.tcl $(FLOW_TCL) -- \
	  sh -c 'python3 flow/eco_netlist.py $(OUT)/synth/synth.v $(NOISE_OUT)/synth/synth.v \
	      $(NOISE_OUT)/changes.tcl --report $(NOISE_OUT)/changes.txt --prefix eco_noise_ && \
	    env FLOW_OUT=$(NOISE_OUT) FLOW_SDC=$(SDC) ECO_BASE=$(OUT)/final.odb ECO_CHANGES=$(NOISE_OUT)/changes.tcl \
	      $(PNR_RUN) flow/eco_noise.tcl'

noise-gds: noise-eco
	@$(STAGE) --stamp $(NOISE_OUT)/gds.sha --log $(NOISE_OUT)/gds.log \
	  --outputs $(NOISE_OUT)/final.gds \
	  --inputs $(NOISE_OUT)/final.def flow/gds.sh flow/setup.tcl -- \
	  bash flow/gds.sh $(NOISE_OUT)/final.def $(NOISE_OUT)/final.gds

# The ECO's final netlist proved equal to the patched RTL
noise-equivalence: noise-eco
	@$(STAGE) --stamp $(NOISE_OUT)/equivalence.sha --log $(NOISE_OUT)/equivalence.log \
	  --inputs $(NOISE_OUT)/final_eq.v $(NOISE_OUT)/synth/hints $(NOISE_OUT)/src/rtl $(EQUIV_FILES) flow/setup.tcl -- \
	  sh -c 'env THREADS=$(THREADS) $(EQUIV_RUN) $(NOISE_OUT)/final_eq.v $(NOISE_OUT)/synth/hints $(NOISE_OUT)/equivalence $(NOISE_RTL)'

noise-final: noise-eco noise-gds noise-equivalence noise-picture

noise-early: noise-synth
	signoff run $(NOISE_CONFIG) --early $(NOISE_OUT)/synth/synth.v

# Hand-off views and the checks of what sign-off does not measure, on the
# ECO's layout. The sub-make works on $(NOISE_OUT) with the stages already
# built, so its views depend on no stage of the base.
NOISE_SUB = $(MAKE) OUT=$(NOISE_OUT) HANDOFF_LAYOUT= HANDOFF_GDS=
NOISE_BENCH = build/bench-noise
NOISE_BENCH_FILES = BENCH_BUILD=$(NOISE_BENCH) BENCH_DESIGN=eco/noise/design.json \
  RTL_FILES="$(NOISE_RTL)" \
  TB_FILES="$(addprefix $(NOISE_SRC)/,tb/chest_tb_pkg.sv tb/chest_pil_src.sv tb/chest_est_sink.sv tb/chest_ahb_bfm.sv tb/chest_tb.sv)"

.PHONY: noise-handoff noise-checks check-noise-handoff check-noise-targets check-noise-feed-points
.PHONY: check-noise-rf-ports check-noise-scan check-noise-four-state check-noise-bench noise-signoff-run

noise-handoff: noise-final
	$(NOISE_SUB) handoff handoff-lef-read

check-noise-handoff: noise-handoff
	$(NOISE_SUB) check-handoff check-handoff-bad

check-noise-targets: noise-eco
	python3 tests/check_targets.py $(NOISE_OUT)/final.def
	python3 tests/check_targets_bad.py $(NOISE_OUT)/final.def $(NOISE_OUT)/bad

# The ECO leaves the grid as it is, so the base's feed points stand
check-noise-feed-points: feed-points
	python3 flow/feed_points.py --compare $(NOISE_CONFIG) $(OUT)/feed_points.toml

check-noise-rf-ports: noise-synth
	python3 tests/check_rf_ports.py $(NOISE_OUT)/synth/synth.v

check-noise-scan: noise-handoff
	$(MAKE) -f tools/scan.mk scan-shift SCAN_NETLIST=$(NOISE_OUT)/handoff/$(DESIGN).v \
	  SCAN_CHAINS=$(NOISE_OUT)/scan_chains.txt SCAN_BUILD=build/scan-noise

# The patched testbench in both simulators, and its four-state runs
check-noise-bench: noise-src
	$(MAKE) -f tools/bench.mk $(NOISE_BENCH_FILES) bench-verilator bench-four-state -j4

check-noise-four-state: noise-src
	$(MAKE) -f tools/bench.mk $(NOISE_BENCH_FILES) $(NOISE_BENCH)/files.f
	BENCH_BUILD=$(NOISE_BENCH) BENCH_DESIGN=eco/noise/design.json bash tools/xcheck.sh

noise-checks: check-noise-handoff check-noise-targets check-noise-feed-points check-noise-rf-ports \
  check-noise-scan check-noise-four-state

noise-signoff-run:
	signoff run $(NOISE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# The cells that the ECO sweeps, written into the sign-off's frozen
# exceptions after a change of release 1.1's layout
.PHONY: noise-except
noise-except: noise-eco
	python3 flow/noise_except.py $(NOISE_OUT)/eco_removed.txt $(NOISE_CONFIG)

# The ECO's layout with its new cells marked
noise-picture: noise-eco
	@$(STAGE) --stamp $(NOISE_OUT)/picture.sha --log $(NOISE_OUT)/picture.log \
	  --outputs $(NOISE_OUT)/eco.png \
	  --inputs $(NOISE_OUT)/final.def $(NOISE_OUT)/eco_added.txt flow/picture_eco.py flow/congestion_map.py \
	    tests/def_reader.py flow/setup.tcl flow/outline.tcl -- \
	  python3 flow/picture_eco.py $(NOISE_OUT)/final.def $(NOISE_OUT)/eco_added.txt $(NOISE_OUT)/eco.png 600

# Clock insertion delays of the ECO's layout, for the integration notes
.PHONY: noise-clock-insertion
noise-clock-insertion: noise-eco
	env SDC_HANDOFF=1 FLOW_OUT=$(NOISE_OUT) FLOW_SDC=$(SDC) INSERTION_CORNER=ss INSERTION_REPORT=$(NOISE_OUT)/clock_insertion_ss.txt \
	  $(PNR_RUN) flow/clock_insertion.tcl
	env SDC_HANDOFF=1 FLOW_OUT=$(NOISE_OUT) FLOW_SDC=$(SDC) INSERTION_CORNER=ff INSERTION_REPORT=$(NOISE_OUT)/clock_insertion_ff.txt \
	  $(PNR_RUN) flow/clock_insertion.tcl

# Mutants of the new logic, each caught by its run of the patched testbench,
# and a comment-only change, which no run can catch and the check must report
.PHONY: check-noise-mutants check-noise-mutants-bad
check-noise-mutants: noise-src
	bash tests/noise_mutants.sh $(NOISE_SRC) build/noise-mutants

check-noise-mutants-bad: noise-src
	! bash tests/noise_mutants.sh $(NOISE_SRC) build/noise-mutants-bad tests/noise_mutants_bad/catch.txt
