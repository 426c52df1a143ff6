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
FAST_PS := $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(round(1000*[c for c in d["clocks"] if c["port"]=="clk"][0]["period_ns"]))' $(FAST_DESIGN))

FAST_SUB = $(MAKE) OUT=$(FAST_OUT) RTL="$(FAST_RTL)" CLK_PS=$(FAST_PS) LEVEL_TCL=flow/fast.tcl \
  SYNTH_LEVEL_ENV="$(SYNTH_FAST_ENV)" SIGNOFF_CONFIG=$(FAST_CONFIG)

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

fast-place: fast-src
	$(FAST_SUB) place picture

fast-cts: fast-src
	$(FAST_SUB) cts

fast-route: fast-src
	$(FAST_SUB) route

fast-final: fast-src
	$(FAST_SUB) final

fast-early: fast-synth
	signoff run $(FAST_CONFIG) --early $(FAST_OUT)/synth/synth.v

fast-handoff: fast-final
	$(FAST_SUB) handoff handoff-lef-read
