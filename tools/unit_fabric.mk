# Unit tests of chest_ahb, chest_cdc and the wrappers under Poppy and Verilator
# Run from the repository root: make -f tools/unit_fabric.mk

POPPY ?= poppy
VERILATOR ?= verilator
FLOW_HOME ?= /opt/orfs/flow
UNIT_FABRIC_BUILD ?= build/unit/fabric
UNIT_FABRIC_JOBS ?= 2

# The testbenches place resets and pins between edges on a 0.1 ps grid.
FABRIC_TIMESCALE = 1ns/100fs

FABRIC_FILES = rtl/chest_pkg.sv rtl/chest_sync.sv rtl/chest_rst_sync.sv rtl/chest_toggle_send.sv \
  rtl/chest_toggle_receive.sv rtl/chest_cdc.sv rtl/chest_ahb.sv tests/unit/chest_fabric_tb.sv
WRAPPER_FILES = rtl/chest_sync.sv rtl/chest_rst_sync.sv rtl/chest_icg.sv rtl/chest_sram.sv \
  tests/models/fakeram7_256x32.sv tests/models/fakeram7_256x256.sv \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tests/checkers/chest_sram_gate_check.sv tests/unit/chest_wrappers_tb.sv

# Runs of the fabric testbench, named clk_ps.hclk_ps.seed.start: the core clock at its
# period and slightly detuned, once with the clocks swapped, and from random start states.
# The second set is the 1.25 GHz grade. At 800 ps against 2500 ps the phase of
# hclk against clk takes only eight values, 100 ps apart, and repeats every 20 ns.
FABRIC_POPPY_RUNS = 889.2500.1.four 893.2473.1.four 881.2531.1.four 2500.889.1.four \
  889.2500.1.random 889.2500.2.random 893.2473.3.random 881.2531.4.random \
  800.2500.1.four 808.2475.1.four 792.2525.1.four 2500.800.1.four \
  800.2500.1.random 800.2500.2.random 808.2475.3.random 792.2525.4.random
FABRIC_VERILATOR_RUNS = 889.2500.1.random 893.2473.2.random 881.2531.3.random 2500.889.4.random \
  889.2500.5.random 893.2473.6.random \
  800.2500.1.random 808.2475.2.random 792.2525.3.random 2500.800.4.random \
  800.2500.5.random 808.2475.6.random

FABRIC_VERILATOR_FLAGS = --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique --timescale $(FABRIC_TIMESCALE) -j $(UNIT_FABRIC_JOBS)

# Runs on the toggle receiver with one request flop, each of which must fail
BAD_SYNC_BUILD = $(UNIT_FABRIC_BUILD)/bad_sync
BAD_SYNC_POPPY_RUNS = 800.2500.1.four 2500.800.1.four
BAD_SYNC_VERILATOR_RUNS = 800.2500.1.random
BAD_SYNC_RESULTS = $(foreach r,$(BAD_SYNC_POPPY_RUNS),$(BAD_SYNC_BUILD)/fabric.poppy.$(r).result) \
  $(foreach r,$(BAD_SYNC_VERILATOR_RUNS),$(BAD_SYNC_BUILD)/fabric.verilator.$(r).result)

FABRIC_POPPY_RESULTS = $(foreach r,$(FABRIC_POPPY_RUNS),$(UNIT_FABRIC_BUILD)/fabric.poppy.$(r).result) \
  $(UNIT_FABRIC_BUILD)/wrappers.poppy.result $(UNIT_FABRIC_BUILD)/wrappers.unknown_enable.result \
  $(foreach r,$(BAD_SYNC_POPPY_RUNS),$(BAD_SYNC_BUILD)/fabric.poppy.$(r).result)
FABRIC_VERILATOR_RESULTS = $(foreach r,$(FABRIC_VERILATOR_RUNS),$(UNIT_FABRIC_BUILD)/fabric.verilator.$(r).result) \
  $(UNIT_FABRIC_BUILD)/wrappers.verilator.result $(UNIT_FABRIC_BUILD)/wrappers.gate_late.result \
  $(foreach r,$(BAD_SYNC_VERILATOR_RUNS),$(BAD_SYNC_BUILD)/fabric.verilator.$(r).result)

# Passes only on exit 0 with a closing count of at least one pass and no failure
define fabric_verdict
  count=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(1) | tail -n 1); \
  if [ "$$rc" = 0 ] && echo "$$count" | grep -qE '^[1-9][0-9]* passed, 0 failed$$'; then \
    verdict=PASS; \
  else \
    verdict=FAIL; \
  fi; \
  echo "$$verdict $(2) ($${count:-no count}, exit $$rc)" | tee $(3)
endef

# A broken run passes only when it exits non-zero with the expected message
define fabric_must_fail
  if [ "$$rc" != 0 ] && grep -q '$(2)' $(1); then \
    verdict=PASS; \
  else \
    verdict=FAIL; \
  fi; \
  echo "$$verdict $(3) (must fail the gate check: exit $$rc)" | tee $(4)
endef

define fabric_total
	@cat $(1) | awk '/^PASS/ {p++} /^FAIL/ {f++} END {printf "%d passed, %d failed\n", p, f; exit (f > 0 || p == 0)}'
endef

.PHONY: unit-fabric unit-fabric-poppy unit-fabric-verilator unit-fabric-bad-sync fabric-always

unit-fabric: $(FABRIC_POPPY_RESULTS) $(FABRIC_VERILATOR_RESULTS)
	$(call fabric_total,$^)

unit-fabric-poppy: $(FABRIC_POPPY_RESULTS)
	$(call fabric_total,$^)

unit-fabric-verilator: $(FABRIC_VERILATOR_RESULTS)
	$(call fabric_total,$^)

unit-fabric-bad-sync: $(BAD_SYNC_RESULTS)
	$(call fabric_total,$^)

# Random start states: every flop of the slave and the crossings starts at 0 or 1
$(UNIT_FABRIC_BUILD)/fabric.poppy.%.result: fabric-always
	@mkdir -p $(@D)
	@set -- $$(echo $* | tr . ' '); \
	if [ "$$4" = random ]; then start="--two-state=random:$$3 --two-state-module chest_ahb --two-state-module chest_cdc"; else start=; fi; \
	$(POPPY) sim $(FABRIC_FILES) --top chest_fabric_tb --timescale $(FABRIC_TIMESCALE) --seed $$3 $$start \
	  +clk_ps=$$1 +hclk_ps=$$2 +seed=$$3 > $(@D)/fabric.poppy.$*.log 2>&1; rc=$$?; \
	$(call fabric_verdict,$(@D)/fabric.poppy.$*.log,fabric poppy $*,$@)

$(UNIT_FABRIC_BUILD)/fabric.verilator.%.result: $(UNIT_FABRIC_BUILD)/fabric.obj/Vchest_fabric_tb
	@set -- $$(echo $* | tr . ' '); \
	$< +clk_ps=$$1 +hclk_ps=$$2 +seed=$$3 +verilator+seed+$$3 +verilator+rand+reset+2 +verilator+error+limit+1000000 \
	  > $(@D)/fabric.verilator.$*.log 2>&1; rc=$$?; \
	$(call fabric_verdict,$(@D)/fabric.verilator.$*.log,fabric verilator $*,$@)

$(UNIT_FABRIC_BUILD)/fabric.obj/Vchest_fabric_tb: fabric-always
	@mkdir -p $(UNIT_FABRIC_BUILD)
	@rm -rf $(UNIT_FABRIC_BUILD)/fabric.obj
	@$(VERILATOR) $(FABRIC_VERILATOR_FLAGS) --top-module chest_fabric_tb -Mdir $(UNIT_FABRIC_BUILD)/fabric.obj $(FABRIC_FILES) \
	  > $(UNIT_FABRIC_BUILD)/fabric.build.log 2>&1 || { tail -n 20 $(UNIT_FABRIC_BUILD)/fabric.build.log; rm -rf $(UNIT_FABRIC_BUILD)/fabric.obj; }

$(UNIT_FABRIC_BUILD)/wrappers.poppy.result: fabric-always
	@mkdir -p $(@D)
	@$(POPPY) sim $(WRAPPER_FILES) --top chest_wrappers_tb --timescale $(FABRIC_TIMESCALE) --seed 1 \
	  > $(@D)/wrappers.poppy.log 2>&1; rc=$$?; \
	$(call fabric_verdict,$(@D)/wrappers.poppy.log,wrappers poppy,$@)

$(UNIT_FABRIC_BUILD)/wrappers.verilator.result: fabric-always
	@mkdir -p $(@D)
	@rm -rf $(@D)/wrappers.obj
	@$(VERILATOR) $(FABRIC_VERILATOR_FLAGS) --top-module chest_wrappers_tb -Mdir $(@D)/wrappers.obj $(WRAPPER_FILES) \
	  > $(@D)/wrappers.verilator.log 2>&1 && \
	$(@D)/wrappers.obj/Vchest_wrappers_tb +verilator+seed+1 +verilator+rand+reset+2 +verilator+error+limit+1000000 \
	  >> $(@D)/wrappers.verilator.log 2>&1; rc=$$?; \
	$(call fabric_verdict,$(@D)/wrappers.verilator.log,wrappers verilator,$@)

# A copy of the SRAM wrapper whose gate opens one edge after the access must
# fail the gate check
GATE_LATE_FILES = $(subst rtl/chest_sram.sv,$(UNIT_FABRIC_BUILD)/gate_late/chest_sram.sv,$(WRAPPER_FILES))

$(UNIT_FABRIC_BUILD)/wrappers.gate_late.result: fabric-always
	@mkdir -p $(@D)/gate_late
	@sed -e 's/^  logic mem_clk;/  logic mem_clk;\n  logic ce_late;\n\n  always_ff @(posedge clk) ce_late <= ce;/' \
	  -e 's/\.en      (ce),/.en      (ce_late),/' rtl/chest_sram.sv > $(@D)/gate_late/chest_sram.sv
	@! cmp -s rtl/chest_sram.sv $(@D)/gate_late/chest_sram.sv && grep -q '(ce_late)' $(@D)/gate_late/chest_sram.sv
	@rm -rf $(@D)/gate_late/obj
	@$(VERILATOR) $(FABRIC_VERILATOR_FLAGS) --top-module chest_wrappers_tb -Mdir $(@D)/gate_late/obj $(GATE_LATE_FILES) \
	  > $(@D)/wrappers.gate_late.log 2>&1 && \
	$(@D)/gate_late/obj/Vchest_wrappers_tb +verilator+seed+1 +verilator+rand+reset+2 \
	  >> $(@D)/wrappers.gate_late.log 2>&1; rc=$$?; \
	$(call fabric_must_fail,$(@D)/wrappers.gate_late.log,an SRAM access found its clock gate shut,wrappers with the gate one edge late,$@)

# The wrapper test with one unknown chip enable must fail the gate check, in
# the four-state simulator
$(UNIT_FABRIC_BUILD)/wrappers.unknown_enable.result: fabric-always
	@mkdir -p $(@D)
	@$(POPPY) sim $(WRAPPER_FILES) --top chest_wrappers_tb --timescale $(FABRIC_TIMESCALE) --seed 1 +unknown_enable \
	  > $(@D)/wrappers.unknown_enable.log 2>&1; rc=$$?; \
	$(call fabric_must_fail,$(@D)/wrappers.unknown_enable.log,an SRAM chip enable is unknown,wrappers with an unknown chip enable,$@)

# The toggle receiver with its request synchronizer cut to one flop. On the
# slower side the request then gets ahead of the reset synchronizer, so when a
# reset clears the sending end first, the receiver takes the cleared request
# as a new transfer. The testbench matches every take against the transfers
# still live and must catch it in both directions.
BAD_SYNC_FILES = $(subst rtl/chest_toggle_receive.sv,$(BAD_SYNC_BUILD)/chest_toggle_receive.sv,$(FABRIC_FILES))
BAD_SYNC_CAUGHT = h?clk edge [0-9]+: (status|commit) take .*matches no live transfer

$(BAD_SYNC_BUILD)/chest_toggle_receive.sv: fabric-always
	@mkdir -p $(@D)
	@sed '/^  chest_sync u_req (/,/^  );/c\  always_ff @(posedge clk) req_sync <= req;' rtl/chest_toggle_receive.sv > $@.new
	@! grep -q chest_sync $@.new && grep -q 'req_sync <= req;' $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A broken run passes only when it fails with a take that matches no transfer
define fabric_bad_sync
  count=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(1) | tail -n 1); \
  caught=$$(grep -m 1 -oE '$(BAD_SYNC_CAUGHT)' $(1)); \
  if { [ "$$rc" != 0 ] || ! echo "$$count" | grep -qE ' 0 failed$$'; } && [ -n "$$caught" ]; then \
    verdict=PASS; \
  else \
    verdict=FAIL; \
  fi; \
  echo "$$verdict $(2) with one request flop (must fail: $${count:-no count}, exit $$rc, caught: $${caught:-nothing})" | tee $(3)
endef

$(BAD_SYNC_BUILD)/fabric.poppy.%.result: $(BAD_SYNC_BUILD)/chest_toggle_receive.sv fabric-always
	@set -- $$(echo $* | tr . ' '); \
	if [ "$$4" = random ]; then start="--two-state=random:$$3 --two-state-module chest_ahb --two-state-module chest_cdc"; else start=; fi; \
	$(POPPY) sim $(BAD_SYNC_FILES) --top chest_fabric_tb --timescale $(FABRIC_TIMESCALE) --seed $$3 $$start \
	  +clk_ps=$$1 +hclk_ps=$$2 +seed=$$3 > $(@D)/fabric.poppy.$*.log 2>&1; rc=$$?; \
	$(call fabric_bad_sync,$(@D)/fabric.poppy.$*.log,fabric poppy $*,$@)

$(BAD_SYNC_BUILD)/fabric.verilator.%.result: $(BAD_SYNC_BUILD)/obj/Vchest_fabric_tb fabric-always
	@set -- $$(echo $* | tr . ' '); \
	$< +clk_ps=$$1 +hclk_ps=$$2 +seed=$$3 +verilator+seed+$$3 +verilator+rand+reset+2 +verilator+error+limit+1000000 \
	  > $(@D)/fabric.verilator.$*.log 2>&1; rc=$$?; \
	$(call fabric_bad_sync,$(@D)/fabric.verilator.$*.log,fabric verilator $*,$@)

$(BAD_SYNC_BUILD)/obj/Vchest_fabric_tb: $(BAD_SYNC_BUILD)/chest_toggle_receive.sv fabric-always
	@rm -rf $(BAD_SYNC_BUILD)/obj
	@$(VERILATOR) $(FABRIC_VERILATOR_FLAGS) --top-module chest_fabric_tb -Mdir $(BAD_SYNC_BUILD)/obj $(BAD_SYNC_FILES) \
	  > $(BAD_SYNC_BUILD)/build.log 2>&1 || { tail -n 20 $(BAD_SYNC_BUILD)/build.log; rm -rf $(BAD_SYNC_BUILD)/obj; }

fabric-always:
