# Unit tests of chest_gold, chest_ingress, chest_interp and chest_egress under Poppy and Verilator
# Run from the repository root: make -f tools/unit_stream.mk [SEED=n]

SEED ?= 1
POPPY ?= poppy
VERILATOR ?= verilator
UNIT_STREAM_BUILD ?= build/unit/stream
UNIT_STREAM_JOBS ?= 2

STREAM_TESTS = chest_gold chest_ingress chest_interp chest_egress
FLOW_HOME ?= /opt/orfs/flow
STREAM_RAM_MODELS = tests/models/fakeram7_256x32.sv tests/models/fakeram7_256x256.sv

# Each SRAM wrapper holds a clock gate on the kit's ICG cell
STREAM_GATE_FILES = rtl/chest_icg.sv $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tests/checkers/chest_sram_gate_check.sv

chest_gold_STREAM_FILES = rtl/chest_pkg.sv rtl/chest_gold.sv tests/unit/chest_unit_pkg.sv tests/unit/chest_gold_tb.sv
chest_ingress_STREAM_FILES = rtl/chest_pkg.sv rtl/chest_gold.sv rtl/chest_ingress.sv tests/unit/chest_unit_pkg.sv tests/unit/chest_ingress_tb.sv
chest_interp_STREAM_FILES = rtl/chest_pkg.sv $(STREAM_GATE_FILES) rtl/chest_sram.sv $(STREAM_RAM_MODELS) rtl/chest_interp.sv tests/unit/chest_unit_pkg.sv tests/unit/chest_interp_tb.sv
chest_egress_STREAM_FILES = rtl/chest_egress.sv tests/unit/chest_egress_tb.sv

# Verilator stops at the first $error or failed assertion, and registers start random
STREAM_VERILATOR_FLAGS = --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique -j $(UNIT_STREAM_JOBS)
STREAM_VERILATOR_RUN_FLAGS = +verilator+seed+$(SEED) +verilator+rand+reset+2

STREAM_RESULTS = $(foreach t,$(STREAM_TESTS),$(UNIT_STREAM_BUILD)/$(t).poppy.result $(UNIT_STREAM_BUILD)/$(t).verilator.result)

# Passes only on exit 0 with a closing count of at least one pass and no failure
define stream_verdict
  count=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(1) | tail -n 1); \
  if [ "$$rc" = 0 ] && echo "$$count" | grep -qE '^[1-9][0-9]* passed, 0 failed$$'; then \
    verdict=PASS; \
  else \
    verdict=FAIL; \
  fi; \
  echo "$$verdict $(2) ($${count:-no count}, exit $$rc)" | tee $(3)
endef

define stream_total
	@cat $(1) | awk '/^PASS/ {p++} /^FAIL/ {f++} END {printf "%d passed, %d failed\n", p, f; exit (f > 0 || p == 0)}'
endef

.PHONY: unit-stream unit-stream-poppy unit-stream-verilator stream-always

unit-stream: $(STREAM_RESULTS)
	$(call stream_total,$^)

unit-stream-poppy: $(filter %.poppy.result,$(STREAM_RESULTS))
	$(call stream_total,$^)

unit-stream-verilator: $(filter %.verilator.result,$(STREAM_RESULTS))
	$(call stream_total,$^)

$(UNIT_STREAM_BUILD)/%.poppy.result: stream-always
	@mkdir -p $(@D)
	@$(POPPY) sim $($*_STREAM_FILES) --top $*_tb --seed $(SEED) > $(@D)/$*.poppy.log 2>&1; rc=$$?; \
	$(call stream_verdict,$(@D)/$*.poppy.log,$* poppy,$@)

$(UNIT_STREAM_BUILD)/%.verilator.result: stream-always
	@mkdir -p $(@D)
	@rm -rf $(@D)/$*.obj
	@$(VERILATOR) $(STREAM_VERILATOR_FLAGS) --top-module $*_tb -Mdir $(@D)/$*.obj $($*_STREAM_FILES) \
	  > $(@D)/$*.verilator.log 2>&1 && \
	$(@D)/$*.obj/V$*_tb $(STREAM_VERILATOR_RUN_FLAGS) >> $(@D)/$*.verilator.log 2>&1; rc=$$?; \
	$(call stream_verdict,$(@D)/$*.verilator.log,$* verilator,$@)

stream-always:
