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
