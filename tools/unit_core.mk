# Core testbench (ingress, sequencer, transpose banks, lanes, PDP, interpolation, egress) under Poppy and Verilator
# Run from the repository root: make -f tools/unit_core.mk [SEED=n]

SEED ?= 1
POPPY ?= poppy
VERILATOR ?= verilator
FLOW_HOME ?= /opt/orfs/flow
UNIT_CORE_BUILD ?= build/unit/core
UNIT_CORE_JOBS ?= 2

# Runs: a 4-PRB and a 44-PRB slot, the same with a stalling source and sink, and a full-band and a 100-PRB slot
CORE_RUNS = small stall full
small_CORE_ARGS = +run=tests/cases/unit/core_small
stall_CORE_ARGS = +run=tests/cases/unit/core_small +stall=30
full_CORE_ARGS = +run=tests/cases/unit/core_full

CORE_FILES = rtl/chest_pkg.sv rtl/chest_sram.sv rtl/chest_icg.sv rtl/chest_gold.sv rtl/chest_ingress.sv \
  rtl/chest_tpose.sv rtl/chest_coef.sv rtl/chest_seq.sv rtl/chest_rf.sv rtl/chest_lane.sv rtl/chest_twiddle.sv rtl/chest_pdp.sv \
  rtl/chest_interp.sv rtl/chest_egress.sv tests/models/fakeram7_256x32.sv tests/models/fakeram7_256x256.sv \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tests/checkers/chest_sram_gate_check.sv tests/unit/chest_core_tb.sv

# Verilator stops at a failed assertion, and registers start random
CORE_VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN --x-assign unique --x-initial unique -j $(UNIT_CORE_JOBS)
CORE_VERILATOR_RUN_FLAGS = +verilator+seed+$(SEED) +verilator+rand+reset+2
CORE_POPPY_FLAGS = --top chest_core_tb --seed $(SEED) --timescale 1ns/1ps --threads $(UNIT_CORE_JOBS) \
  --build-threads $(UNIT_CORE_JOBS)
CORE_BINARY = $(UNIT_CORE_BUILD)/verilator/Vchest_core_tb

CORE_RESULTS = $(foreach r,$(CORE_RUNS),$(UNIT_CORE_BUILD)/$(r).poppy.result $(UNIT_CORE_BUILD)/$(r).verilator.result)

# Passes only on exit 0 with a closing count of at least one pass and no failure or failed assertion
define core_verdict
  count=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(1) | tail -n 1); \
  if [ "$$rc" = 0 ] && echo "$$count" | grep -qE '^[1-9][0-9]* passed, 0 failed$$' \
     && ! grep -qE 'Assertion failed|ProcAssertFail|%Error' $(1); then \
    verdict=PASS; \
  else \
    verdict=FAIL; \
  fi; \
  echo "$$verdict $(2) ($${count:-no count}, exit $$rc)" | tee $(3)
endef

.PHONY: unit-core unit-core-poppy unit-core-verilator core-always

unit-core: $(CORE_RESULTS)
	@cat $^ | awk '/^PASS/ {p++} /^FAIL/ {f++} END {printf "%d passed, %d failed\n", p, f; exit (f > 0 || p == 0)}'

unit-core-poppy: $(filter %.poppy.result,$(CORE_RESULTS))
	@cat $^ | awk '/^PASS/ {p++} /^FAIL/ {f++} END {printf "%d passed, %d failed\n", p, f; exit (f > 0 || p == 0)}'

unit-core-verilator: $(filter %.verilator.result,$(CORE_RESULTS))
	@cat $^ | awk '/^PASS/ {p++} /^FAIL/ {f++} END {printf "%d passed, %d failed\n", p, f; exit (f > 0 || p == 0)}'

$(CORE_BINARY): core-always
	@mkdir -p $(UNIT_CORE_BUILD)/verilator
	@$(VERILATOR) $(CORE_VERILATOR_FLAGS) --top-module chest_core_tb -Mdir $(UNIT_CORE_BUILD)/verilator $(CORE_FILES) \
	  > $(UNIT_CORE_BUILD)/verilator/build.log 2>&1 || rm -f $@

$(UNIT_CORE_BUILD)/%.verilator.result: $(CORE_BINARY)
	@if [ -x $(CORE_BINARY) ]; then \
	  $(CORE_BINARY) $($*_CORE_ARGS) $(CORE_VERILATOR_RUN_FLAGS) > $(@D)/$*.verilator.log 2>&1; rc=$$?; \
	else \
	  cp $(UNIT_CORE_BUILD)/verilator/build.log $(@D)/$*.verilator.log; rc=1; \
	fi; \
	$(call core_verdict,$(@D)/$*.verilator.log,$* verilator,$@)

$(UNIT_CORE_BUILD)/%.poppy.result: core-always
	@mkdir -p $(@D)
	@$(POPPY) sim $(CORE_FILES) $(CORE_POPPY_FLAGS) $($*_CORE_ARGS) > $(@D)/$*.poppy.log 2>&1; rc=$$?; \
	$(call core_verdict,$(@D)/$*.poppy.log,$* poppy,$@)

core-always:
