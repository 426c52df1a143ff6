# Implementation flow of the block from synthesis to GDS, with its checks.
# Each stage keeps a SHA-256 stamp of its command and inputs, and is redone
# only when that changes (flow/stage.py).

DESIGN := chest
OUT := build/$(DESIGN)
RTL := rtl/chest_pkg.sv $(filter-out rtl/chest_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := constraints/chest.sdc
SIGNOFF_CONFIG ?= signoff/chest.toml

# Level settings: variables of the constraints (CHEST_CLK_PS, the core
# period in ps, 889 when unset) and a Tcl file of layout settings read after
# the outline's. Release 1.1 sets neither, so its commands stay as they were.
# The pins: release 1.1's level places them as in flow/chest_pins.def (the
# pins handed off with release 1.6), every other level as in release 1.1's
# floorplan.
SDC_VARS ?=
LEVEL_TCL ?=
PINS_FILE := flow/chest_pins.def
PINS_DEF ?= $(PINS_FILE)
unexport CHEST_CLK_PS CHEST_FUNC_SCAN_HCLK
PERIOD_ENV = $(if $(SDC_VARS),$(SDC_VARS) )
LEVEL_ENV = $(PERIOD_ENV)$(if $(LEVEL_TCL),FLOW_LEVEL_TCL=$(LEVEL_TCL) )
FLOW_TCL := flow/setup.tcl flow/outline.tcl flow/report.tcl flow/scan.tcl $(LEVEL_TCL)
STAGE := python3 flow/stage.py

.PHONY: synth floorplan place picture check-floorplan check-floorplan-bad feed-points equivalence early ci-flow \
  check-pins check-pins-final

synth:
	@mkdir -p $(OUT)/synth
	@$(STAGE) --stamp $(OUT)/synth.sha --log $(OUT)/synth.log \
	  --outputs $(OUT)/synth/synth.v $(OUT)/synth/hints \
	  --inputs $(RTL) $(SDC) tools/synth.tcl flow/setup.tcl -- \
	  env $(PERIOD_ENV)$(SYNTH_LEVEL_ENV)SYNTH_TOP=$(DESIGN) SYNTH_OUT=$(OUT)/synth SYNTH_SDC=$(SDC) "SYNTH_RTL=$(RTL)" THREADS=$(THREADS) \
	  $(SYNTH_RUN)

floorplan: synth
	@$(STAGE) --stamp $(OUT)/floorplan.sha --log $(OUT)/floorplan.log \
	  --outputs $(OUT)/floorplan.odb $(OUT)/floorplan.def \
	  --inputs $(OUT)/synth/synth.v $(SDC) flow/floorplan.tcl flow/pdn.tcl $(FLOW_TCL) $(PINS_DEF) -- \
	  env $(LEVEL_ENV)$(if $(PINS_DEF),FLOW_PINS_DEF=$(PINS_DEF) )FLOW_OUT=$(OUT) SYNTH_NETLIST=$(OUT)/synth/synth.v FLOW_SDC=$(SDC) \
	  $(PNR_RUN) flow/floorplan.tcl

place: floorplan
	@$(STAGE) --stamp $(OUT)/place.sha --log $(OUT)/place.log \
	  --outputs $(OUT)/place.odb $(OUT)/placed.def $(OUT)/placed.v $(OUT)/placed_eq.v $(OUT)/scan_chains.txt \
	  --inputs $(OUT)/floorplan.odb $(SDC) flow/place.tcl flow/spares.tcl $(FLOW_TCL) -- \
	  env $(LEVEL_ENV)FLOW_OUT=$(OUT) FLOW_SDC=$(SDC) \
	  $(PNR_RUN) flow/place.tcl

picture: place
	@$(STAGE) --stamp $(OUT)/picture.sha --log $(OUT)/picture.log \
	  --outputs $(OUT)/placed.png \
	  --inputs $(OUT)/placed.def flow/picture.tcl flow/setup.tcl -- \
	  env PICTURE_DEF=$(OUT)/placed.def PICTURE_PNG=$(OUT)/placed.png PICTURE_WIDTH=700 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/picture.tcl

check-floorplan: place
	env $(LEVEL_ENV)python3 tests/check_floorplan.py --placed $(OUT)/placed.def

check-floorplan-bad: place
	env $(LEVEL_ENV)python3 tests/check_floorplan_bad.py $(OUT)/placed.def $(OUT)/bad

FEED_POINTS_ARGS ?=

feed-points: place
	env $(LEVEL_ENV)python3 flow/feed_points.py $(FEED_POINTS_ARGS) $(OUT)/placed.def > $(OUT)/feed_points.toml

equivalence: place
	@$(STAGE) --stamp $(OUT)/equivalence.sha --log $(OUT)/equivalence.log \
	  --inputs $(OUT)/placed_eq.v $(OUT)/synth/hints $(RTL) $(EQUIV_FILES) flow/setup.tcl -- \
	  env THREADS=$(THREADS) $(EQUIV_RUN) $(OUT)/placed_eq.v $(OUT)/synth/hints $(OUT)/equivalence $(RTL)

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(OUT)/placed.def

# Release 1.1's pins against the pins file, with a pin moved and a pin left
# out of copies of the floorplan, which must fail; and on the final layout,
# which every other level's pins follow (the sign-off's frozen checks and the
# derivative's abstract check)
check-pins: floorplan
	python3 tests/compare_pins.py $(OUT)/floorplan.def $(PINS_FILE)
	python3 tests/compare_pins.py --bad $(OUT)/floorplan.def $(PINS_FILE)

check-pins-final: final
	python3 tests/compare_pins.py $(OUT)/final.def $(PINS_FILE)

ci-flow: synth floorplan place check-floorplan check-floorplan-bad check-pins equivalence early

# Layout after global placement: clock tree and repair, routing, ECO, GDS
.PHONY: cts route eco gds final picture-route picture-congestion equivalence-final

cts: place
	@$(STAGE) --stamp $(OUT)/cts.sha --log $(OUT)/cts.log \
	  --outputs $(OUT)/cts.odb $(OUT)/cts.def \
	  --inputs $(OUT)/place.odb $(SDC) flow/clock.tcl flow/clock_taps.tcl tools/clock_tree.tcl $(FLOW_TCL) -- \
	  env $(LEVEL_ENV)FLOW_OUT=$(OUT) FLOW_SDC=$(SDC) \
	  $(PNR_RUN) flow/clock.tcl

route: cts
	@$(STAGE) --stamp $(OUT)/route.sha --log $(OUT)/route.log \
	  --outputs $(OUT)/routed.odb $(OUT)/routed.def $(OUT)/routed.v $(OUT)/groute.def \
	  --inputs $(OUT)/cts.odb $(SDC) flow/route.tcl flow/clock_taps.tcl $(FLOW_TCL) -- \
	  env $(LEVEL_ENV)FLOW_OUT=$(OUT) FLOW_SDC=$(SDC) \
	  $(PNR_RUN) flow/route.tcl

eco: route
	@$(STAGE) --stamp $(OUT)/eco.sha --log $(OUT)/eco.log \
	  --outputs $(OUT)/final.odb $(OUT)/final.def $(OUT)/final.v $(OUT)/final_eq.v \
	  --inputs $(OUT)/routed.odb $(SDC) flow/eco.tcl flow/clock_taps.tcl $(FLOW_TCL) -- \
	  env $(LEVEL_ENV)FLOW_OUT=$(OUT) FLOW_SDC=$(SDC) \
	  $(PNR_RUN) flow/eco.tcl

gds: eco
	@$(STAGE) --stamp $(OUT)/gds.sha --log $(OUT)/gds.log \
	  --outputs $(OUT)/final.gds \
	  --inputs $(OUT)/final.def flow/gds.sh flow/setup.tcl -- \
	  bash flow/gds.sh $(OUT)/final.def $(OUT)/final.gds

equivalence-final: eco
	@$(STAGE) --stamp $(OUT)/equivalence_final.sha --log $(OUT)/equivalence_final.log \
	  --inputs $(OUT)/final_eq.v $(OUT)/synth/hints $(RTL) $(EQUIV_FILES) flow/setup.tcl -- \
	  env THREADS=$(THREADS) $(EQUIV_RUN) $(OUT)/final_eq.v $(OUT)/synth/hints $(OUT)/equivalence_final $(RTL)

final: cts route eco gds picture-route picture-congestion equivalence-final

# Pictures of the routed block: the whole die on M6 and M7 (macros, the knot's
# box and the notch), the inner corner on every layer, and the global route's
# track use with its overflow
picture-route: eco
	@$(STAGE) --stamp $(OUT)/picture_route.sha --log $(OUT)/picture_route.log \
	  --outputs $(OUT)/routed.png $(OUT)/routed_corner.png \
	  --inputs $(OUT)/final.def flow/picture_route.tcl flow/setup.tcl flow/outline.tcl -- \
	  sh -c 'export PICTURE_DEF=$(OUT)/final.def QT_QPA_PLATFORM=offscreen && \
	    PICTURE_HIDE="M1 M2 M3 M4 M5 V1 V2 V3 V4 V5" PICTURE_PNG=$(OUT)/routed.png PICTURE_WIDTH=600 \
	      openroad -exit -no_init flow/picture_route.tcl && \
	    PICTURE_HIDE="" PICTURE_AREA="75 75 120 120" PICTURE_PNG=$(OUT)/routed_corner.png PICTURE_WIDTH=400 \
	      openroad -exit -no_init flow/picture_route.tcl'

picture-congestion: route
	python3 flow/congestion_map.py $(OUT)/route.guide $(OUT)/congestion_repaired.rpt $(OUT)/groute.def $(OUT)/congestion.png 600

# The clock stage's lead check on the built tree with one SRAM gate put back
# to the synthesized ICGx1 must fail
.PHONY: check-clock-lead-bad
check-clock-lead-bad: cts
	env $(LEVEL_ENV)FLOW_OUT=$(OUT) FLOW_SDC=$(SDC) BAD_MACRO=u_tpose.u_bank0.g_macro.u_mem $(PNR_RUN) flow/clock_lead_bad.tcl

# Clock insertion delays on the final layout at each corner from an ideal
# edge at the pin (no port driver, as for the hand-off views), for the
# integration notes
.PHONY: clock-insertion
clock-insertion: eco
	env $(LEVEL_ENV)SDC_HANDOFF=1 FLOW_OUT=$(OUT) FLOW_SDC=$(SDC) INSERTION_CORNER=ss INSERTION_REPORT=$(OUT)/clock_insertion_ss.txt \
	  $(PNR_RUN) flow/clock_insertion.tcl
	env $(LEVEL_ENV)SDC_HANDOFF=1 FLOW_OUT=$(OUT) FLOW_SDC=$(SDC) INSERTION_CORNER=ff INSERTION_REPORT=$(OUT)/clock_insertion_ff.txt \
	  $(PNR_RUN) flow/clock_insertion.tcl

# Worst paths of the knot's operand cycle, at placement and on the final layout
.PHONY: knot-paths
knot-paths: place eco
	env $(LEVEL_ENV)FLOW_OUT=$(OUT) FLOW_SDC=$(SDC) KNOT_STAGE=place KNOT_REPORT=$(OUT)/knot_paths_place.txt $(PNR_RUN) flow/knot_paths.tcl
	env $(LEVEL_ENV)FLOW_OUT=$(OUT) FLOW_SDC=$(SDC) KNOT_STAGE=final KNOT_REPORT=$(OUT)/knot_paths_final.txt $(PNR_RUN) flow/knot_paths.tcl
