# Release 1.4: CTRL.ERR_IRQ_EN and the error term of ahb_irq as a metal-only
# ECO on the grade's final layout. The patch under eco/error_irq/ is applied
# after the grade's patches to a copy of the RTL and the testbench, the copy
# is synthesized with the grade's settings for the sign-off's equivalence,
# and flow/eco_error_irq.tcl builds the change from spare cells.

EIRQ := chest_error_irq
EIRQ_OUT := build/$(EIRQ)
EIRQ_SRC := $(EIRQ_OUT)/src
EIRQ_DESIGN := eco/error_irq/design.json
EIRQ_CONFIG := signoff/chest_error_irq.toml
EIRQ_PATCHES := $(FAST_PATCHES) eco/error_irq/error_irq.patch
EIRQ_RTL = $(EIRQ_SRC)/rtl/chest_pkg.sv $(filter-out $(EIRQ_SRC)/rtl/chest_pkg.sv,$(sort $(wildcard $(EIRQ_SRC)/rtl/*.sv)))
EIRQ_ENV = $(FAST_SDC_VARS) FLOW_LEVEL_TCL=flow/fast.tcl

# Sub-make on the ECO's folder with its stages already built, so that its
# views and checks rebuild no stage of the base
EIRQ_SUB = $(MAKE) OUT=$(EIRQ_OUT) RTL="$(EIRQ_RTL)" SDC_VARS="$(FAST_SDC_VARS)" LEVEL_TCL=flow/fast.tcl \
  SYNTH_LEVEL_ENV="$(SYNTH_FAST_ENV)" SIGNOFF_CONFIG=$(EIRQ_CONFIG) HANDOFF_LAYOUT= HANDOFF_GDS=

.PHONY: eirq-src eirq-synth eirq-eco eirq-gds eirq-equivalence eirq-picture eirq-final eirq-early

eirq-src:
	@mkdir -p $(EIRQ_OUT)
	@$(STAGE) --stamp $(EIRQ_OUT)/src.sha --log $(EIRQ_OUT)/src.log \
	  --outputs $(EIRQ_SRC)/rtl/chest.sv \
	  --inputs rtl tb $(EIRQ_PATCHES) -- \
	  sh -c 'rm -rf $(EIRQ_SRC) && mkdir -p $(EIRQ_SRC) && cp -r rtl tb $(EIRQ_SRC) && \
	    for patch in $(EIRQ_PATCHES); do patch -s -p1 -d $(EIRQ_SRC) < $$patch || exit 1; done'

eirq-synth: eirq-src
	$(EIRQ_SUB) synth

# The change on the grade's final database, after its own repair and fill
eirq-eco: eirq-src fast-final
	@$(STAGE) --stamp $(EIRQ_OUT)/eco.sha --log $(EIRQ_OUT)/eco.log \
	  --outputs $(EIRQ_OUT)/final.odb $(EIRQ_OUT)/final.def $(EIRQ_OUT)/final.v $(EIRQ_OUT)/final_eq.v \
	    $(EIRQ_OUT)/eco_spares.txt $(EIRQ_OUT)/eco_nets.txt \
	  --inputs $(FAST_OUT)/final.odb $(SDC) flow/eco_error_irq.tcl flow/clock_taps.tcl $(FLOW_TCL) flow/fast.tcl -- \
	  env $(EIRQ_ENV) FLOW_OUT=$(EIRQ_OUT) FLOW_SDC=$(SDC) ECO_BASE=$(FAST_OUT)/final.odb \
	    $(PNR_RUN) flow/eco_error_irq.tcl

eirq-gds: eirq-eco
	@$(STAGE) --stamp $(EIRQ_OUT)/gds.sha --log $(EIRQ_OUT)/gds.log \
	  --outputs $(EIRQ_OUT)/final.gds \
	  --inputs $(EIRQ_OUT)/final.def flow/gds.sh flow/setup.tcl -- \
	  bash flow/gds.sh $(EIRQ_OUT)/final.def $(EIRQ_OUT)/final.gds

# The ECO's final netlist proved equal to the patched RTL
eirq-equivalence: eirq-eco eirq-synth
	@$(STAGE) --stamp $(EIRQ_OUT)/equivalence.sha --log $(EIRQ_OUT)/equivalence.log \
	  --inputs $(EIRQ_OUT)/final_eq.v $(EIRQ_OUT)/synth/hints $(EIRQ_SRC)/rtl $(EQUIV_FILES) flow/setup.tcl -- \
	  sh -c 'env THREADS=$(THREADS) $(EQUIV_RUN) $(EIRQ_OUT)/final_eq.v $(EIRQ_OUT)/synth/hints $(EIRQ_OUT)/equivalence $(EIRQ_RTL)'

# The layout with the used spares, the free ones and the new wires marked
eirq-picture: eirq-eco
	@$(STAGE) --stamp $(EIRQ_OUT)/picture.sha --log $(EIRQ_OUT)/picture.log \
	  --outputs $(EIRQ_OUT)/eco.png \
	  --inputs $(EIRQ_OUT)/final.def $(EIRQ_OUT)/eco_spares.txt $(EIRQ_OUT)/eco_nets.txt flow/picture_eco.py \
	    flow/congestion_map.py tests/def_reader.py flow/setup.tcl flow/outline.tcl -- \
	  sh -c "grep -v '^#' $(EIRQ_OUT)/eco_spares.txt | cut -d' ' -f1 > $(EIRQ_OUT)/eco_used.txt && \
	    python3 flow/picture_eco.py $(EIRQ_OUT)/final.def $(EIRQ_OUT)/eco_used.txt $(EIRQ_OUT)/eco.png 600 \
	      --nets $(EIRQ_OUT)/eco_nets.txt"

eirq-final: eirq-eco eirq-gds eirq-equivalence eirq-picture

eirq-early: eirq-synth
	signoff run $(EIRQ_CONFIG) --early $(EIRQ_OUT)/synth/synth.v

# Hand-off views and our own checks on the ECO's layout
.PHONY: eirq-handoff eirq-checks eirq-signoff-run check-eirq-lef check-eirq-lef-bad check-eirq-scan

eirq-handoff: eirq-final
	$(EIRQ_SUB) handoff handoff-lef-read

check-eirq-scan: eirq-handoff
	$(MAKE) -f tools/scan.mk scan-shift SCAN_NETLIST=$(EIRQ_OUT)/handoff/$(DESIGN).v \
	  SCAN_CHAINS=$(FAST_OUT)/scan_chains.txt SCAN_BUILD=build/scan-eirq

# The ECO's abstract against the grade's: outline and pins equal
check-eirq-lef: eirq-handoff fast-handoff
	python3 tests/compare_lef.py $(EIRQ_OUT)/handoff/$(DESIGN).lef $(FAST_OUT)/handoff/$(DESIGN).lef

eirq-checks: eirq-handoff check-eirq-lef check-eirq-scan check-eirq-equivalence-bad
	$(EIRQ_SUB) -k check-handoff check-handoff-bad check-targets check-targets-bad

eirq-signoff-run:
	signoff run $(EIRQ_CONFIG) -j $(SIGNOFF_JOBS) $(EIRQ_SIGNOFF_ARGS)

EIRQ_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)

# The patched testbench at the grade's period in both simulators, its
# four-state runs and the mutants of the new logic
EIRQ_BENCH = build/bench-eirq
EIRQ_BENCH_FILES = BENCH_BUILD=$(EIRQ_BENCH) BENCH_DESIGN=$(EIRQ_DESIGN) \
  RTL_FILES="$(EIRQ_RTL)" \
  TB_FILES="$(addprefix $(EIRQ_SRC)/,tb/chest_tb_pkg.sv tb/chest_pil_src.sv tb/chest_est_sink.sv tb/chest_ahb_bfm.sv tb/chest_tb.sv)"

.PHONY: check-eirq check-eirq-function check-eirq-bench check-eirq-four-state check-eirq-mutants check-eirq-mutants-bad

check-eirq: check-eirq-function eirq-early check-eirq-bench check-eirq-four-state check-eirq-mutants check-eirq-mutants-bad

check-eirq-function: eirq-src
	signoff run $(EIRQ_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/eirq-function

check-eirq-bench: eirq-src
	$(MAKE) -f tools/bench.mk $(EIRQ_BENCH_FILES) bench-verilator bench-four-state -j4

check-eirq-four-state: eirq-src
	$(MAKE) -f tools/bench.mk $(EIRQ_BENCH_FILES) $(EIRQ_BENCH)/files.f
	BENCH_BUILD=$(EIRQ_BENCH) BENCH_DESIGN=$(EIRQ_DESIGN) bash tools/xcheck.sh

check-eirq-mutants: eirq-src
	BENCH_DESIGN=$(EIRQ_DESIGN) bash tests/noise_mutants.sh $(EIRQ_SRC) build/eirq-mutants tests/error_irq_mutants/catch.txt

check-eirq-mutants-bad: eirq-src
	! BENCH_DESIGN=$(EIRQ_DESIGN) bash tests/noise_mutants.sh $(EIRQ_SRC) build/eirq-mutants-bad tests/noise_mutants_bad/catch.txt

# The equivalence on a copy of the ECO's netlist with the read term's gate fed
# from the wrong decode net, which must not prove
.PHONY: check-eirq-equivalence-bad
check-eirq-equivalence-bad: eirq-equivalence
	@mkdir -p $(EIRQ_OUT)/equivalence_bad
	sed 's/\.A(eco_error_irq_index_n),/.A(eco_error_irq_index_a),/' $(EIRQ_OUT)/final_eq.v > $(EIRQ_OUT)/equivalence_bad/final_eq.v
	! cmp -s $(EIRQ_OUT)/equivalence_bad/final_eq.v $(EIRQ_OUT)/final_eq.v
	env THREADS=$(THREADS) $(EQUIV_RUN) $(EIRQ_OUT)/equivalence_bad/final_eq.v $(EIRQ_OUT)/synth/hints \
	  $(EIRQ_OUT)/equivalence_bad/run $(EIRQ_RTL) > $(EIRQ_OUT)/equivalence_bad/run.log 2>&1; test $$? = 1
