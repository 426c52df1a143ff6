# Unit tests of chest_rf, chest_lane, chest_twiddle and chest_pdp under Poppy and Verilator
# Run from the repository root: make -f tools/unit_arith.mk [SEED=n]

SEED ?= 1
POPPY ?= poppy
VERILATOR ?= verilator
FLOW_HOME ?= /opt/orfs/flow
UNIT_ARITH_BUILD ?= build/arith/unit
UNIT_ARITH_JOBS ?= 2

# Kit cell models: the clock gate wrapper holds ICGx1_ASAP7_75t_R, and every
# SRAM wrapper one of those
KIT_SEQ_MODEL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RAM_MODELS = tests/models/fakeram7_256x32.sv tests/models/fakeram7_256x256.sv

ARITH_TESTS = chest_rf chest_lane chest_twiddle chest_pdp

chest_rf_FILES = rtl/chest_pkg.sv rtl/chest_icg.sv $(KIT_SEQ_MODEL) rtl/chest_rf.sv tests/unit/chest_rf_tb.sv
chest_lane_FILES = rtl/chest_pkg.sv rtl/chest_icg.sv $(KIT_SEQ_MODEL) rtl/chest_lane.sv tests/unit/chest_lane_tb.sv
chest_twiddle_FILES = rtl/chest_pkg.sv rtl/chest_twiddle.sv tests/unit/chest_twiddle_tb.sv
chest_pdp_FILES = rtl/chest_pkg.sv rtl/chest_icg.sv $(KIT_SEQ_MODEL) rtl/chest_sram.sv $(RAM_MODELS) tests/checkers/chest_sram_gate_check.sv rtl/chest_pdp.sv tests/unit/chest_pdp_tb.sv

VERILATOR_FLAGS = --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique -j $(UNIT_ARITH_JOBS)
VERILATOR_RUN_FLAGS = +verilator+seed+$(SEED) +verilator+rand+reset+2 +verilator+error+limit+1000000

ARITH_RESULTS = $(foreach t,$(ARITH_TESTS),$(UNIT_ARITH_BUILD)/$(t).poppy.result $(UNIT_ARITH_BUILD)/$(t).verilator.result)

# A run passes when the tool exits 0 and the testbench's last count has passes and no failure
define judge_run
  count=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(1) | tail -n 1); \
  if [ "$$rc" = 0 ] && echo "$$count" | grep -qE '^[1-9][0-9]* passed, 0 failed$$'; then \
    verdict=PASS; \
  else \
    verdict=FAIL; \
  fi; \
  echo "$$verdict $(2) ($${count:-no count}, exit $$rc)" | tee $(3)
endef

.PHONY: unit-arith unit-arith-poppy unit-arith-verilator FORCE

unit-arith: $(ARITH_RESULTS)
	@cat $^ | awk '/^PASS/ {p++} /^FAIL/ {f++} END {printf "%d passed, %d failed\n", p, f; exit (f > 0 || p == 0)}'

unit-arith-poppy: $(filter %.poppy.result,$(ARITH_RESULTS))
	@cat $^ | awk '/^PASS/ {p++} /^FAIL/ {f++} END {printf "%d passed, %d failed\n", p, f; exit (f > 0 || p == 0)}'

unit-arith-verilator: $(filter %.verilator.result,$(ARITH_RESULTS))
	@cat $^ | awk '/^PASS/ {p++} /^FAIL/ {f++} END {printf "%d passed, %d failed\n", p, f; exit (f > 0 || p == 0)}'

$(UNIT_ARITH_BUILD)/%.poppy.result: FORCE
	@mkdir -p $(@D)
	@$(POPPY) sim $($*_FILES) --top $*_tb --seed $(SEED) > $(@D)/$*.poppy.log 2>&1; rc=$$?; \
	$(call judge_run,$(@D)/$*.poppy.log,$* poppy,$@)

$(UNIT_ARITH_BUILD)/%.verilator.result: FORCE
	@mkdir -p $(@D)
	@rm -rf $(@D)/$*.obj
	@$(VERILATOR) $(VERILATOR_FLAGS) --top-module $*_tb -Mdir $(@D)/$*.obj $($*_FILES) \
	  > $(@D)/$*.verilator.log 2>&1 && \
	$(@D)/$*.obj/V$*_tb $(VERILATOR_RUN_FLAGS) >> $(@D)/$*.verilator.log 2>&1; rc=$$?; \
	$(call judge_run,$(@D)/$*.verilator.log,$* verilator,$@)

FORCE:
