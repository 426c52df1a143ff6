# Top-level testbench under Poppy and Verilator
# Run from the repository root: make -f tools/bench.mk bench [BENCH_SEED=n] [BENCH_DESIGN=FILE]
# Other targets: bench-seeds (the random runs under several seeds) and
# bench-random-bad (the random flow run against spoiled case files)

POPPY ?= poppy
VERILATOR ?= verilator
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
BENCH_BUILD ?= build/bench
BENCH_JOBS ?= 3
BENCH_SEED ?= 1

# Core clock period of the level under test. BENCH_PERIOD on the command line
# still wins over the design file.
BENCH_DESIGN ?= design.json
ifeq ($(origin BENCH_PERIOD),undefined)
BENCH_PERIOD := $(shell $(PYTHON) tests/clock_period.py $(BENCH_DESIGN))
endif
ifeq ($(strip $(BENCH_PERIOD)),)
$(error no clk period from $(BENCH_DESIGN))
endif
BENCH_CLK_TEXT := $(shell LC_ALL=C printf '%.3f' $(BENCH_PERIOD))

# The runs, as the sign-off's plusargs name them
BENCH_RUNS = workload backpressure config requests ahb bands levels doppler reset_core reset_fabric reset_both random_flow

# Runs with random stalls, repeated under these seeds in Verilator
SEED_RUNS = random_flow backpressure
BENCH_SEEDS = 1 2 3

KIT_SEQ_MODEL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RAM_MODELS = tests/models/fakeram7_256x32.sv tests/models/fakeram7_256x256.sv
RTL_FILES = rtl/chest_pkg.sv $(filter-out rtl/chest_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TB_FILES = tb/chest_tb_pkg.sv tb/chest_pil_src.sv tb/chest_est_sink.sv tb/chest_ahb_bfm.sv tb/chest_tb.sv
CHECKER_FILES = tests/checkers/chest_sram_gate_check.sv
BENCH_FILES = $(RTL_FILES) $(RAM_MODELS) $(KIT_SEQ_MODEL) $(CHECKER_FILES) $(TB_FILES)

# The model is compiled without optimization. Its largest file took nine
# minutes at Verilator's -Os and takes half a minute at -O0, and a run takes
# five times as long (11 s for the workload), which the runs' count repays.
BENCH_VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -j $(BENCH_JOBS) -MAKEFLAGS OPT_FAST=-O0
BENCH_VERILATOR_BIN = $(BENCH_BUILD)/verilator/Vchest_tb

# A run passes on exit 0 with BENCH PASS as its last line of its own and no BENCH FAIL,
# $error or failed assertion. Verilator's closing report lines start with "- ".
# The bench's run line must also show the period that was asked for, because a
# plusarg it does not read leaves it at its own default.
define bench_judge
  last=$$(grep -v '^- ' $(1) | grep -v '^\s*$$' | tail -n 1); \
  if [ "$$rc" = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed|^Error|^ERROR' $(1); then \
    verdict=PASS; \
  else \
    verdict=FAIL; \
  fi; \
  if [ $$verdict = PASS ] && ! grep -qF ', clk $(BENCH_CLK_TEXT) ns, hclk ' $(1); then \
    verdict=FAIL; \
    last="no run line at clk $(BENCH_CLK_TEXT) ns"; \
  fi; \
  printf '%s %-22s %6.1f s  %s\n' "$$verdict" "$(2)" "$$seconds" "$$last" | tee $(3)
endef

define bench_count
  @cat $(1) | awk '/^PASS/ {p++} /^FAIL/ {f++} END {printf "%d passed, %d failed\n", p, f; exit (f > 0 || p == 0)}'
endef

VERILATOR_RESULTS = $(foreach r,$(BENCH_RUNS),$(BENCH_BUILD)/verilator/$(r).result)
POPPY_RESULTS = $(foreach r,$(BENCH_RUNS),$(BENCH_BUILD)/poppy/$(r).result)

SEED_RESULTS = $(foreach s,$(BENCH_SEEDS),$(foreach r,$(SEED_RUNS),$(BENCH_BUILD)/seeds/$(r).seed$(s).result))

.PHONY: bench bench-cases bench-cases-check bench-verilator bench-four-state bench-seeds bench-random-bad \
  bench-xcheck bench-reset-random FORCE

bench: bench-cases-check bench-verilator bench-four-state

# Case files from the reference model
bench-cases:
	$(PYTHON) tests/cases/gen_cases.py

bench-cases-check:
	$(PYTHON) tests/cases/gen_cases.py --check

bench-verilator: $(VERILATOR_RESULTS)
	$(call bench_count,$^)

bench-four-state: $(POPPY_RESULTS)
	$(call bench_count,$^)

$(BENCH_BUILD)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BENCH_VERILATOR_BIN): $(BENCH_BUILD)/files.f $(BENCH_FILES)
	@mkdir -p $(@D)
	$(VERILATOR) $(BENCH_VERILATOR_FLAGS) --top-module chest_tb -Mdir $(@D)/obj -o ../Vchest_tb \
	  -f $(BENCH_BUILD)/files.f > $(@D)/build.log 2>&1 || (tail -n 30 $(@D)/build.log; exit 1)

$(BENCH_BUILD)/verilator/%.result: $(BENCH_VERILATOR_BIN) FORCE
	@start=$$(date +%s.%N); \
	$(BENCH_VERILATOR_BIN) +test=$* +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $(@D)/$*.log 2>&1; rc=$$?; \
	seconds=$$(awk -v s=$$start -v e=$$(date +%s.%N) 'BEGIN {print e - s}'); \
	$(call bench_judge,$(@D)/$*.log,$* verilator,$@)

$(BENCH_BUILD)/poppy/%.result: $(BENCH_BUILD)/files.f FORCE
	@mkdir -p $(@D)
	@start=$$(date +%s.%N); \
	$(POPPY) sim -f $(BENCH_BUILD)/files.f --top chest_tb --seed $(BENCH_SEED) \
	  +test=$* +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $(@D)/$*.log 2>&1; rc=$$?; \
	seconds=$$(awk -v s=$$start -v e=$$(date +%s.%N) 'BEGIN {print e - s}'); \
	$(call bench_judge,$(@D)/$*.log,$* poppy,$@)

# Random runs under each seed, one NAME.seedN.result each
bench-seeds: $(SEED_RESULTS)
	$(call bench_count,$^)

$(BENCH_BUILD)/seeds/%.result: $(BENCH_VERILATOR_BIN) FORCE
	@mkdir -p $(@D)
	@start=$$(date +%s.%N); \
	$(BENCH_VERILATOR_BIN) +test=$(basename $*) +seed=$(subst .seed,,$(suffix $*)) +period_ns=$(BENCH_PERIOD) \
	  > $(@D)/$*.log 2>&1; rc=$$?; \
	seconds=$$(awk -v s=$$start -v e=$$(date +%s.%N) 'BEGIN {print e - s}'); \
	$(call bench_judge,$(@D)/$*.log,$* verilator,$@)

# Spoiled copies of the random flow run's case files. Each run must fail, and
# for the reason its spoil gives: the middle beat of the second slot flipped,
# one beat more expected of the last slot, or one beat fewer.
BAD_KINDS = flip missing extra
BAD_REASON_flip = BENCH FAIL .*slot 1 beat 9504 \(
BAD_REASON_missing = BENCH FAIL .*slot 2 .*not done after
BAD_REASON_extra = BENCH FAIL .*estimate beat taken outside a slot
BAD_RESULTS = $(foreach k,$(BAD_KINDS),$(BENCH_BUILD)/bad/$(k).result)

bench-random-bad: $(BAD_RESULTS)
	$(call bench_count,$^)

$(BENCH_BUILD)/bad/%.result: $(BENCH_VERILATOR_BIN) FORCE
	@mkdir -p $(@D)/$*
	@$(PYTHON) tests/cases/gen_cases.py --out $(@D)/$* --spoil $* random_flow > /dev/null
	@start=$$(date +%s.%N); \
	$(BENCH_VERILATOR_BIN) +test=random_flow +seed=$(BENCH_SEED) +cases=$(@D)/$* +period_ns=$(BENCH_PERIOD) \
	  > $(@D)/$*.log 2>&1; rc=$$?; \
	seconds=$$(awk -v s=$$start -v e=$$(date +%s.%N) 'BEGIN {print e - s}'); \
	( $(call bench_judge,$(@D)/$*.log,random_flow $*,$(@D)/$*.judged) ) > /dev/null; \
	reason=$$(grep -m 1 -E '$(BAD_REASON_$*)' $(@D)/$*.log); \
	if grep -q '^FAIL' $(@D)/$*.judged && [ -n "$$reason" ]; then verdict=PASS; else verdict=FAIL; fi; \
	printf '%s %-22s caught: %s\n' "$$verdict" "random_flow $*" "$${reason:-no such failure}" | tee $@

# Access counts of every SRAM on the workload run, for the power analysis.
# The run must still pass; its ACTIVITY lines go to sram_activity.txt.
ACTIVITY_BIN = $(BENCH_BUILD)/activity/Vchest_tb
ACTIVITY_FILES = tests/power/chest_sram_activity.sv

.PHONY: bench-activity
bench-activity: $(BENCH_BUILD)/activity/sram_activity.txt

$(ACTIVITY_BIN): $(BENCH_BUILD)/files.f $(BENCH_FILES) $(ACTIVITY_FILES)
	@mkdir -p $(@D)
	$(VERILATOR) $(BENCH_VERILATOR_FLAGS) --top-module chest_tb -Mdir $(@D)/obj -o ../Vchest_tb \
	  -f $(BENCH_BUILD)/files.f $(ACTIVITY_FILES) > $(@D)/build.log 2>&1 || (tail -n 30 $(@D)/build.log; exit 1)

$(BENCH_BUILD)/activity/sram_activity.txt: $(ACTIVITY_BIN)
	@start=$$(date +%s.%N); \
	$(ACTIVITY_BIN) +test=workload +seed=1 +period_ns=$(BENCH_PERIOD) > $(@D)/workload.raw 2>&1; rc=$$?; \
	seconds=$$(awk -v s=$$start -v e=$$(date +%s.%N) 'BEGIN {print e - s}'); \
	grep -v '^ACTIVITY' $(@D)/workload.raw > $(@D)/workload.log; \
	$(call bench_judge,$(@D)/workload.log,workload activity,$(@D)/workload.result)
	@grep -q '^PASS' $(@D)/workload.result
	grep '^ACTIVITY' $(@D)/workload.raw > $@
	@test $$(wc -l < $@) -eq 7
	@cat $@

# Every run again with SRAM wrappers whose read data are random words in every
# cycle but the one after a read, which the gated macros no longer show, and
# a PDP copy that takes its stored power a cycle late, which must fail
POISON_BUILD = $(BENCH_BUILD)/poison
POISON_FILES = $(subst rtl/chest_sram.sv,$(POISON_BUILD)/chest_sram.sv,$(BENCH_FILES))
POISON_BAD_FILES = $(subst rtl/chest_pdp.sv,$(POISON_BUILD)/bad/chest_pdp.sv,$(POISON_FILES))
POISON_RESULTS = $(foreach r,$(BENCH_RUNS),$(POISON_BUILD)/$(r).result)

.PHONY: bench-poison
bench-poison: $(POISON_RESULTS) $(POISON_BUILD)/bad.result
	$(call bench_count,$^)

$(POISON_BUILD)/chest_sram.sv: rtl/chest_sram.sv tests/checkers/chest_sram_poison.svi
	@mkdir -p $(@D)
	sed -e '/^  logic mem_clk;/r tests/checkers/chest_sram_poison.svi' -e 's/(rdata)/(mem_rdata)/' $< > $@
	@test $$(grep -c '(mem_rdata)' $@) -eq 2

$(POISON_BUILD)/bad/chest_pdp.sv: rtl/chest_pdp.sv
	@mkdir -p $(@D)
	sed -e 's/^    if (data_valid_c) begin/    if (capture_valid_c) begin/' $< > $@
	@! cmp -s $< $@

$(POISON_BUILD)/Vchest_tb: $(POISON_FILES)
	$(VERILATOR) $(BENCH_VERILATOR_FLAGS) --top-module chest_tb -Mdir $(@D)/obj -o ../Vchest_tb \
	  $(POISON_FILES) > $(@D)/build.log 2>&1 || (tail -n 30 $(@D)/build.log; exit 1)

$(POISON_BUILD)/bad/Vchest_tb: $(POISON_BAD_FILES)
	$(VERILATOR) $(BENCH_VERILATOR_FLAGS) --top-module chest_tb -Mdir $(@D)/obj -o ../Vchest_tb \
	  $(POISON_BAD_FILES) > $(@D)/build.log 2>&1 || (tail -n 30 $(@D)/build.log; exit 1)

$(POISON_BUILD)/%.result: $(POISON_BUILD)/Vchest_tb FORCE
	@start=$$(date +%s.%N); \
	$(POISON_BUILD)/Vchest_tb +test=$* +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $(@D)/$*.log 2>&1; rc=$$?; \
	seconds=$$(awk -v s=$$start -v e=$$(date +%s.%N) 'BEGIN {print e - s}'); \
	$(call bench_judge,$(@D)/$*.log,$* poisoned,$@)

$(POISON_BUILD)/bad.result: $(POISON_BUILD)/bad/Vchest_tb FORCE
	@$(POISON_BUILD)/bad/Vchest_tb +test=workload +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $(@D)/bad.log 2>&1; rc=$$?; \
	if [ "$$rc" != 0 ] || ! grep -q '^BENCH PASS' $(@D)/bad.log; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$verdict workload with the PDP's stored power a cycle late (must fail: exit $$rc, $$(grep -m 1 -o 'BENCH FAIL.*' $(@D)/bad.log | cut -c1-80))" | tee $@

# Four-state check of the control outputs, and the reset runs from random start states
bench-xcheck: $(BENCH_BUILD)/files.f
	BENCH_BUILD=$(BENCH_BUILD) BENCH_DESIGN=$(BENCH_DESIGN) tools/xcheck.sh

bench-reset-random: $(BENCH_BUILD)/files.f
	BENCH_BUILD=$(BENCH_BUILD) BENCH_DESIGN=$(BENCH_DESIGN) tools/reset_random.sh

FORCE:

# Fault runs of the memory self-test: the second bench of the same top, one
# case of the fault table a run, its one or two faults planted by plusargs in
# the level's SRAM models. Only the self-test level sets FAULT_TB_FILES.
FAULT_TABLE ?= tests/cases/mbist_faults.txt
FAULT_TB_FILES ?=
FAULT_CASES = $(shell awk '!/^#/ && NF {print $$1}' $(FAULT_TABLE))
FAULT_FILES = $(RTL_FILES) $(RAM_MODELS) $(KIT_SEQ_MODEL) $(CHECKER_FILES) $(FAULT_TB_FILES)
FAULT_BIN = $(BENCH_BUILD)/faults/verilator/Vchest_mbist_tb
FAULT_PLUSARGS = $$($(PYTHON) tests/check_fault_runs.py --plusargs $* $(FAULT_TABLE))

.PHONY: bench-faults-verilator bench-faults-four-state
bench-faults-verilator: $(foreach c,$(FAULT_CASES),$(BENCH_BUILD)/faults/verilator/$(c).result)
	$(call bench_count,$^)

bench-faults-four-state: $(foreach c,$(FAULT_CASES),$(BENCH_BUILD)/faults/poppy/$(c).result)
	$(call bench_count,$^)

$(BENCH_BUILD)/faults/files.f: FORCE
	@mkdir -p $(@D)
	@test -n "$(FAULT_TB_FILES)" || (echo "no fault bench: FAULT_TB_FILES is empty"; exit 1)
	@printf '%s\n' $(FAULT_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FAULT_BIN): $(BENCH_BUILD)/faults/files.f $(FAULT_FILES)
	@mkdir -p $(@D)
	$(VERILATOR) $(BENCH_VERILATOR_FLAGS) --top-module chest_mbist_tb -Mdir $(@D)/obj -o ../Vchest_mbist_tb \
	  -f $(BENCH_BUILD)/faults/files.f > $(@D)/build.log 2>&1 || (tail -n 30 $(@D)/build.log; exit 1)

$(BENCH_BUILD)/faults/verilator/%.result: $(FAULT_BIN) FORCE
	@start=$$(date +%s.%N); \
	$(FAULT_BIN) +case=$* $(FAULT_PLUSARGS) +table=$(FAULT_TABLE) +period_ns=$(BENCH_PERIOD) > $(@D)/$*.log 2>&1; rc=$$?; \
	seconds=$$(awk -v s=$$start -v e=$$(date +%s.%N) 'BEGIN {print e - s}'); \
	$(call bench_judge,$(@D)/$*.log,$* verilator,$@)

$(BENCH_BUILD)/faults/poppy/%.result: $(BENCH_BUILD)/faults/files.f FORCE
	@mkdir -p $(@D)
	@start=$$(date +%s.%N); \
	$(POPPY) sim -f $(BENCH_BUILD)/faults/files.f --top chest_mbist_tb --seed $(BENCH_SEED) \
	  +case=$* $(FAULT_PLUSARGS) +table=$(FAULT_TABLE) +period_ns=$(BENCH_PERIOD) > $(@D)/$*.log 2>&1; rc=$$?; \
	seconds=$$(awk -v s=$$start -v e=$$(date +%s.%N) 'BEGIN {print e - s}'); \
	$(call bench_judge,$(@D)/$*.log,$* poppy,$@)
