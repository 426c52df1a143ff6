# Implementation flow of the block through global placement, with its checks.
# Each stage keeps a SHA-256 stamp of its command and inputs, and is redone
# only when that changes (flow/stage.py).

DESIGN := chest
OUT := build/$(DESIGN)
RTL := rtl/chest_pkg.sv $(filter-out rtl/chest_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := constraints/chest.sdc
SIGNOFF_CONFIG ?= signoff/chest.toml
RUN_ID ?= uncommitted
FLOW_TCL := flow/setup.tcl flow/outline.tcl flow/report.tcl flow/scan.tcl
STAGE := python3 flow/stage.py

.PHONY: synth floorplan place picture check-floorplan check-floorplan-bad feed-points equivalence early ci-flow

synth:
	@mkdir -p $(OUT)/synth
	@$(STAGE) --stamp $(OUT)/synth.sha --log $(OUT)/synth.log \
	  --outputs $(OUT)/synth/synth.v $(OUT)/synth/hints \
	  --inputs $(RTL) $(SDC) tools/synth.tcl flow/setup.tcl -- \
	  env SYNTH_TOP=$(DESIGN) SYNTH_OUT=$(OUT)/synth SYNTH_SDC=$(SDC) "SYNTH_RTL=$(RTL)" THREADS=$(THREADS) \
	  $(SYNTH_RUN)

floorplan: synth
	@$(STAGE) --stamp $(OUT)/floorplan.sha --log $(OUT)/floorplan.log \
	  --outputs $(OUT)/floorplan.odb $(OUT)/floorplan.def \
	  --inputs $(OUT)/synth/synth.v $(SDC) flow/floorplan.tcl flow/pdn.tcl $(FLOW_TCL) -- \
	  env FLOW_OUT=$(OUT) SYNTH_NETLIST=$(OUT)/synth/synth.v FLOW_SDC=$(SDC) \
	  $(PNR_RUN) flow/floorplan.tcl

place: floorplan
	@$(STAGE) --stamp $(OUT)/place.sha --log $(OUT)/place.log \
	  --outputs $(OUT)/place.odb $(OUT)/placed.def $(OUT)/placed.v $(OUT)/placed_eq.v $(OUT)/scan_chains.txt \
	  --inputs $(OUT)/floorplan.odb $(SDC) flow/place.tcl $(FLOW_TCL) -- \
	  env FLOW_OUT=$(OUT) FLOW_SDC=$(SDC) \
	  $(PNR_RUN) flow/place.tcl

picture: place
	@$(STAGE) --stamp $(OUT)/picture.sha --log $(OUT)/picture.log \
	  --outputs $(OUT)/placed.png \
	  --inputs $(OUT)/placed.def flow/picture.tcl flow/setup.tcl -- \
	  env PICTURE_DEF=$(OUT)/placed.def PICTURE_PNG=$(OUT)/placed.png PICTURE_WIDTH=700 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/picture.tcl

check-floorplan: place
	python3 tests/check_floorplan.py $(OUT)/placed.def

check-floorplan-bad: place
	python3 tests/check_floorplan_bad.py $(OUT)/placed.def $(OUT)/bad

feed-points: place
	python3 flow/feed_points.py $(OUT)/placed.def > $(OUT)/feed_points.toml

equivalence: place
	@$(STAGE) --stamp $(OUT)/equivalence.sha --log $(OUT)/equivalence.log \
	  --inputs $(OUT)/placed_eq.v $(OUT)/synth/hints $(RTL) $(EQUIV_FILES) flow/setup.tcl -- \
	  env THREADS=$(THREADS) $(EQUIV_RUN) $(OUT)/placed_eq.v $(OUT)/synth/hints $(OUT)/equivalence $(RTL)

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(OUT)/placed.def

ci-flow: synth floorplan place check-floorplan check-floorplan-bad equivalence early
