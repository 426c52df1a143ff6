# Hand-off views of the final layout for the chip's integration: GDS,
# abstract LEF with the L outline, timing models at SS and FF, netlist,
# parasitics and constraints, built under $(OUT)/handoff and never committed.
# Each view is a stage of its own, and each timing model a session of its own
# with only its corner's Liberty loaded (flow/handoff.tcl).
#
# The constraints are written by the timer in mode func rather than copied.
# The source file sources a Tcl file of the installed sign-off tool and picks
# the port budgets' reference pins by timing the layout as it is read. The
# written file is plain SDC that names those pins for this layout and sets
# the clocks propagated. Like the timing models it leaves out the port
# drivers, which the timer would write with the slow library's name, and the
# top's own drivers take their place.

HANDOFF := $(OUT)/handoff
HANDOFF_LAYOUT ?= eco
HANDOFF_GDS ?= gds
HANDOFF_TCL := flow/handoff.tcl flow/setup.tcl flow/outline.tcl flow/report.tcl $(LEVEL_TCL)

.PHONY: handoff handoff-gds handoff-lef handoff-ss handoff-ff handoff-netlist handoff-spef handoff-sdc
.PHONY: handoff-lef-read check-handoff check-handoff-bad

handoff: handoff-gds handoff-lef handoff-ss handoff-ff handoff-netlist handoff-spef handoff-sdc

handoff-gds: $(HANDOFF_GDS)
	@mkdir -p $(HANDOFF)
	@$(STAGE) --stamp $(OUT)/handoff_gds.sha \
	  --outputs $(HANDOFF)/$(DESIGN).gds \
	  --inputs $(OUT)/final.gds -- \
	  cp $(OUT)/final.gds $(HANDOFF)/$(DESIGN).gds

handoff-lef: $(HANDOFF_LAYOUT)
	@mkdir -p $(HANDOFF)
	@$(STAGE) --stamp $(OUT)/handoff_lef.sha --log $(OUT)/handoff_lef.log \
	  --outputs $(HANDOFF)/$(DESIGN).lef \
	  --inputs $(OUT)/final.odb $(HANDOFF_TCL) -- \
	  env $(LEVEL_ENV)FLOW_OUT=$(OUT) HANDOFF_VIEW=lef HANDOFF_FILE=$(HANDOFF)/$(DESIGN).lef \
	  $(PNR_RUN) flow/handoff.tcl

# The abstract read back by the router with a technology LEF that declares
# the overlap layer, as the chip's must
handoff-lef-read: handoff-lef
	@$(STAGE) --stamp $(OUT)/handoff_lef_read.sha --log $(OUT)/handoff_lef_read.log \
	  --outputs $(OUT)/handoff_lef_read.txt \
	  --inputs $(HANDOFF)/$(DESIGN).lef tests/cases/overlap_layer.lef $(HANDOFF_TCL) -- \
	  env $(LEVEL_ENV)FLOW_OUT=$(OUT) HANDOFF_VIEW=lef_read HANDOFF_FILE=$(HANDOFF)/$(DESIGN).lef \
	  HANDOFF_REPORT=$(OUT)/handoff_lef_read.txt $(PNR_RUN) flow/handoff.tcl

handoff-ss: $(HANDOFF_LAYOUT)
	@mkdir -p $(HANDOFF)
	@$(STAGE) --stamp $(OUT)/handoff_ss.sha --log $(OUT)/handoff_ss.log \
	  --outputs $(HANDOFF)/$(DESIGN)_ss.lib \
	  --inputs $(OUT)/final.odb $(OUT)/final.spef $(SDC) $(HANDOFF_TCL) -- \
	  env $(LEVEL_ENV)FLOW_OUT=$(OUT) FLOW_SDC=$(SDC) HANDOFF_VIEW=ss HANDOFF_FILE=$(HANDOFF)/$(DESIGN)_ss.lib \
	  $(PNR_RUN) flow/handoff.tcl

handoff-ff: $(HANDOFF_LAYOUT)
	@mkdir -p $(HANDOFF)
	@$(STAGE) --stamp $(OUT)/handoff_ff.sha --log $(OUT)/handoff_ff.log \
	  --outputs $(HANDOFF)/$(DESIGN)_ff.lib \
	  --inputs $(OUT)/final.odb $(OUT)/final.spef $(SDC) $(HANDOFF_TCL) -- \
	  env $(LEVEL_ENV)FLOW_OUT=$(OUT) FLOW_SDC=$(SDC) HANDOFF_VIEW=ff HANDOFF_FILE=$(HANDOFF)/$(DESIGN)_ff.lib \
	  $(PNR_RUN) flow/handoff.tcl

handoff-netlist: $(HANDOFF_LAYOUT)
	@mkdir -p $(HANDOFF)
	@$(STAGE) --stamp $(OUT)/handoff_netlist.sha --log $(OUT)/handoff_netlist.log \
	  --outputs $(HANDOFF)/$(DESIGN).v \
	  --inputs $(OUT)/final.odb $(HANDOFF_TCL) -- \
	  env $(LEVEL_ENV)FLOW_OUT=$(OUT) HANDOFF_VIEW=netlist HANDOFF_FILE=$(HANDOFF)/$(DESIGN).v \
	  $(PNR_RUN) flow/handoff.tcl

# The ECO stage's extraction of the final layout, as it is
handoff-spef: $(HANDOFF_LAYOUT)
	@mkdir -p $(HANDOFF)
	@$(STAGE) --stamp $(OUT)/handoff_spef.sha \
	  --outputs $(HANDOFF)/$(DESIGN).spef \
	  --inputs $(OUT)/final.spef -- \
	  cp $(OUT)/final.spef $(HANDOFF)/$(DESIGN).spef

handoff-sdc: $(HANDOFF_LAYOUT)
	@mkdir -p $(HANDOFF)
	@$(STAGE) --stamp $(OUT)/handoff_sdc.sha --log $(OUT)/handoff_sdc.log \
	  --outputs $(HANDOFF)/$(DESIGN).sdc \
	  --inputs $(OUT)/final.odb $(OUT)/final.spef $(SDC) $(HANDOFF_TCL) -- \
	  env $(LEVEL_ENV)FLOW_OUT=$(OUT) FLOW_SDC=$(SDC) HANDOFF_VIEW=sdc HANDOFF_FILE=$(HANDOFF)/$(DESIGN).sdc \
	  $(PNR_RUN) flow/handoff.tcl

check-handoff: handoff handoff-lef-read
	env $(LEVEL_ENV)python3 tests/check_handoff.py $(HANDOFF) --read $(OUT)/handoff_lef_read.txt

# The views against bad copies of them, which the check must refuse
check-handoff-bad: handoff handoff-lef-read
	env $(LEVEL_ENV)python3 tests/check_handoff_bad.py $(HANDOFF) $(OUT)/handoff_bad --read $(OUT)/handoff_lef_read.txt
