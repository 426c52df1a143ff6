# Commit testbench on the whole top under Poppy and Verilator
# Run from the repository root: make -f tools/unit_commit.mk unit-commit unit-commit-mbist unit-commit-bad

POPPY ?= poppy
VERILATOR ?= verilator
FLOW_HOME ?= /opt/orfs/flow
UNIT_COMMIT_BUILD ?= build/unit/commit
UNIT_COMMIT_JOBS ?= 2

# The level under test: its RTL folder, its SRAM models, whether its runs
# must pass or fail, and the testbench's plusargs (+mbist adds the self-test
# start order on a level that has the self-test). unit-commit-mbist and
# unit-commit-bad call this file again with their own.
COMMIT_LEVEL ?= rtl
COMMIT_RTL_DIR ?= rtl
COMMIT_RAM_DIR ?= tests/models
COMMIT_EXPECT ?= pass
COMMIT_PLUSARGS ?=

# Runs, named clk_ps.hclk_ps: hclk at its period and detuned both ways, so that
# the commit reaches clk at other phases. The self-test level runs at its
# grade's 800 ps, and once with clk slower than hclk, where a self-test start
# that did not wait for a pending commit would reach the core before it.
COMMIT_RUNS ?= 889.2500 889.2473 889.2531
COMMIT_MBIST_RUNS = 800.2500 800.2473 800.2531 3000.2500
COMMIT_BAD_RUNS = 889.2500

# The self-test level's copy is made here from the patches that the caller
# names (the Makefile passes the level's list), so that it never races the
# level's own copy under a parallel make check
COMMIT_MBIST_PATCHES ?=
COMMIT_MBIST_SRC = $(UNIT_COMMIT_BUILD)/mbist-src
COMMIT_BAD_FROM ?= rtl
COMMIT_BAD_RTL = $(UNIT_COMMIT_BUILD)/bad/rtl

COMMIT_FILES = $(COMMIT_RTL_DIR)/chest_pkg.sv \
  $(filter-out $(COMMIT_RTL_DIR)/chest_pkg.sv,$(sort $(wildcard $(COMMIT_RTL_DIR)/*.sv))) \
  $(COMMIT_RAM_DIR)/fakeram7_256x32.sv $(COMMIT_RAM_DIR)/fakeram7_256x256.sv \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  tests/checkers/chest_sram_gate_check.sv tb/chest_tb_pkg.sv tests/unit/chest_commit_tb.sv

# For the files without a timescale of their own. The testbench sets the same
# itself, because the kit's cell models leave 1ns/10ps in force for every file
# read after them, and its hclk edges sit on a 0.1 ps grid between the clk edges.
COMMIT_TIMESCALE = 1ns/100fs

# Verilator registers start at 0. From random values the core runs for the two
# edges before its reset synchronizer asserts, and its own assertions can fire there.
COMMIT_VERILATOR_FLAGS = --binary --timing --timescale $(COMMIT_TIMESCALE) --assert -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN --x-assign unique --x-initial unique -j $(UNIT_COMMIT_JOBS) -MAKEFLAGS OPT_FAST=-O0
COMMIT_POPPY_FLAGS = --top chest_commit_tb --seed 1 --timescale $(COMMIT_TIMESCALE) --threads $(UNIT_COMMIT_JOBS) \
  --build-threads $(UNIT_COMMIT_JOBS)

COMMIT_LEVEL_BUILD = $(UNIT_COMMIT_BUILD)/$(COMMIT_LEVEL)
COMMIT_BINARY = $(COMMIT_LEVEL_BUILD)/verilator/Vchest_commit_tb
COMMIT_RESULTS = $(foreach r,$(COMMIT_RUNS),$(COMMIT_LEVEL_BUILD)/$(r).poppy.result $(COMMIT_LEVEL_BUILD)/$(r).verilator.result)

# A run passes on exit 0 with a closing count of at least one pass and no
# failure, no failed assertion, the run line at the periods asked for, and
# with +mbist the start order checked
COMMIT_MBIST_SEEN = $(if $(filter +mbist,$(COMMIT_PLUSARGS)),&& grep -q '^PASS start order' $(1))

define commit_pass
  count=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(1) | tail -n 1); \
  if [ "$$rc" = 0 ] && echo "$$count" | grep -qE '^[1-9][0-9]* passed, 0 failed$$' \
     && ! grep -qE 'Assertion failed|ProcAssertFail|%Error' $(1) && grep -qF "$$want" $(1) $(COMMIT_MBIST_SEEN); then \
    verdict=PASS; \
  else \
    verdict=FAIL; \
  fi; \
  printf '%s %-28s %6.1f s  %s, exit %s\n' "$$verdict" "$(2)" "$$seconds" "$${count:-no count}" "$$rc" | tee $(3)
endef

# A run on the broken copy passes only when it fails, and fails because a first
# beat offered in the cycle after the landing edge was taken
COMMIT_CAUGHT = FAIL d=+1: beat 0 offered from edge n+1 taken at edge n+1

define commit_fail
  count=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(1) | tail -n 1); \
  if { [ "$$rc" != 0 ] || ! echo "$$count" | grep -qE ' 0 failed$$'; } && grep -qF "$$want" $(1) \
     && grep -qF '$(COMMIT_CAUGHT)' $(1); then \
    verdict=PASS; caught=yes; \
  else \
    verdict=FAIL; caught=no; \
  fi; \
  printf '%s %-28s %6.1f s  must fail: %s, exit %s, d=+1 caught: %s\n' "$$verdict" "$(2)" "$$seconds" \
    "$${count:-no count}" "$$rc" "$$caught" | tee $(3)
endef

commit_judge = $(if $(filter fail,$(COMMIT_EXPECT)),$(commit_fail),$(commit_pass))

define commit_total
	@cat $(1) | awk '/^PASS/ {p++} /^FAIL/ {f++} END {printf "%d passed, %d failed\n", p, f; exit (f > 0 || p == 0)}'
endef

.PHONY: unit-commit unit-commit-poppy unit-commit-verilator unit-commit-mbist unit-commit-bad commit-always

unit-commit: $(COMMIT_RESULTS)
	$(call commit_total,$^)

unit-commit-poppy: $(filter %.poppy.result,$(COMMIT_RESULTS))
	$(call commit_total,$^)

unit-commit-verilator: $(filter %.verilator.result,$(COMMIT_RESULTS))
	$(call commit_total,$^)

unit-commit-mbist: $(COMMIT_MBIST_SRC)/rtl/chest_mbist.sv
	@$(MAKE) -f tools/unit_commit.mk COMMIT_LEVEL=mbist COMMIT_RTL_DIR=$(COMMIT_MBIST_SRC)/rtl \
	  COMMIT_RAM_DIR=$(COMMIT_MBIST_SRC)/tb/models COMMIT_RUNS="$(COMMIT_MBIST_RUNS)" COMMIT_PLUSARGS=+mbist unit-commit

unit-commit-bad: $(COMMIT_BAD_RTL)/chest_cdc.sv
	@$(MAKE) -f tools/unit_commit.mk COMMIT_LEVEL=bad COMMIT_RTL_DIR=$(COMMIT_BAD_RTL) COMMIT_EXPECT=fail \
	  COMMIT_RUNS="$(COMMIT_BAD_RUNS)" unit-commit

# The RTL with the commit crossing as it was before the mend: cfg_pending is
# the next copy alone, so pil_ready ignores a commit that lands at the same
# edge. The recipe fails when sed finds no block to replace.
$(COMMIT_BAD_RTL)/chest_cdc.sv: commit-always
	@rm -rf $(@D) && mkdir -p $(@D) && cp $(COMMIT_BAD_FROM)/*.sv $(@D)/
	@sed -e '/^  always_comb begin$$/{N' -e '/\n    cfg_pending = next;$$/!b' -e ':block' -e 'N' \
	  -e '/\n  end$$/!bblock' -e 'c\  assign cfg_pending = next;' -e '}' $(COMMIT_BAD_FROM)/chest_cdc.sv > $@
	@! cmp -s $(COMMIT_BAD_FROM)/chest_cdc.sv $@ && grep -q '^  assign cfg_pending = next;$$' $@ \
	  && ! grep -q 'commit_data\.enable' $@ \
	  || { echo "FAIL no cfg_pending block to replace in $(COMMIT_BAD_FROM)/chest_cdc.sv"; rm -f $@; exit 1; }

$(COMMIT_MBIST_SRC)/rtl/chest_mbist.sv: commit-always
	@test -n "$(COMMIT_MBIST_PATCHES)" || { echo "FAIL no patches given for the self-test level's copy"; exit 1; }
	@rm -rf $(COMMIT_MBIST_SRC) && mkdir -p $(COMMIT_MBIST_SRC) && cp -r rtl tb $(COMMIT_MBIST_SRC) && \
	  for patch in $(COMMIT_MBIST_PATCHES); do patch -s -p1 -d $(COMMIT_MBIST_SRC) < $$patch || exit 1; done
	@test -f $@ || { echo "FAIL the patches made no $@"; exit 1; }

$(COMMIT_BINARY): commit-always
	@mkdir -p $(@D)
	@$(VERILATOR) $(COMMIT_VERILATOR_FLAGS) --top-module chest_commit_tb -Mdir $(@D) $(COMMIT_FILES) \
	  > $(@D)/build.log 2>&1 || rm -f $@

$(COMMIT_LEVEL_BUILD)/%.verilator.result: $(COMMIT_BINARY)
	@set -- $$(echo $* | tr . ' '); want="clk $$1 ps, hclk $$2 ps"; start=$$(date +%s.%N); \
	if [ -x $(COMMIT_BINARY) ]; then \
	  $(COMMIT_BINARY) +clk_ps=$$1 +hclk_ps=$$2 $(COMMIT_PLUSARGS) > $(@D)/$*.verilator.log 2>&1; rc=$$?; \
	else \
	  cp $(@D)/verilator/build.log $(@D)/$*.verilator.log; rc=1; \
	fi; \
	seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{print $$2 - $$1}'); \
	$(call commit_judge,$(@D)/$*.verilator.log,$(COMMIT_LEVEL) verilator $*,$@)

$(COMMIT_LEVEL_BUILD)/%.poppy.result: commit-always
	@mkdir -p $(@D)
	@set -- $$(echo $* | tr . ' '); want="clk $$1 ps, hclk $$2 ps"; start=$$(date +%s.%N); \
	$(POPPY) sim $(COMMIT_FILES) $(COMMIT_POPPY_FLAGS) +clk_ps=$$1 +hclk_ps=$$2 $(COMMIT_PLUSARGS) \
	  > $(@D)/$*.poppy.log 2>&1; rc=$$?; \
	seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{print $$2 - $$1}'); \
	$(call commit_judge,$(@D)/$*.poppy.log,$(COMMIT_LEVEL) poppy $*,$@)

commit-always:
