# Mutants that the top-level bench lets through, each to be caught by an RTL assertion
# Run from the repository root: make -f tools/survivors.mk survivors [BENCH_DESIGN=FILE]
# survivors-bare runs the same mutants with assertions off, where each must still pass the bench.

SURVIVORS_BUILD ?= build/survivors
BENCH_BUILD ?= $(SURVIVORS_BUILD)/unmutated
include tools/bench.mk

.DEFAULT_GOAL := survivors
SURVIVORS_JOBS ?= 4
MAKEFLAGS += -j$(SURVIVORS_JOBS)

# Numbers as the sign-off's mutant check draws them. Mutant 23 releases one
# token of lane 0 early, which no bench run reaches; the coefficient unit
# test covers it.
SURVIVORS ?= 12 25 96 108
SURVIVOR_RUNS ?= ahb bands

# Enough failures to show the expected one, and a short log
SURVIVOR_POPPY_FLAGS = --top chest_tb --seed $(BENCH_SEED) --stop-after-errors 100

CAUGHT_RESULTS = $(foreach m,$(SURVIVORS),$(SURVIVORS_BUILD)/$(m)/caught.result)
BARE_RESULTS = $(foreach m,$(SURVIVORS),$(SURVIVORS_BUILD)/$(m)/bare.result)
UNMUTATED_RESULTS = $(foreach r,$(SURVIVOR_RUNS),$(BENCH_BUILD)/poppy/$(r).result)

.PHONY: survivors survivors-bare
.PRECIOUS: $(SURVIVORS_BUILD)/%/files.f

# Every mutant must fail each run with its own assertion, and the unmutated
# RTL must pass the same runs.
survivors: $(UNMUTATED_RESULTS) $(CAUGHT_RESULTS)
	@cat $(CAUGHT_RESULTS)
	@cat $^ | awk -v n=$(words $^) '/^PASS/ {p++} /^FAIL/ {f++} \
	  END {printf "%d passed, %d failed\n", p, f; exit (f > 0 || p != n)}'

survivors-bare: $(BARE_RESULTS)
	@cat $^
	@cat $^ | awk -v n=$(words $^) '/^PASS/ {p++} /^FAIL/ {f++} \
	  END {printf "%d passed the bench, %d failed it\n", p, f; exit (f > 0 || p != n)}'

# Mutated copy of rtl/ and its file list, in the bench's order. The patch
# stops the build if its anchor text has moved.
$(SURVIVORS_BUILD)/%/files.f: FORCE
	@mkdir -p $(@D)
	@rm -rf $(@D)/cache $(@D)/bare
	@$(PYTHON) tests/survivors.py $* --out $(@D) > $(@D)/patch.log
	@printf '%s\n' $(patsubst rtl/%,$(@D)/rtl/%,$(BENCH_FILES)) > $@

# One build, then each run. A run counts only if it fails and the log names
# the mutant's assertion at its line in the mutated copy.
$(SURVIVORS_BUILD)/%/caught.result: $(SURVIVORS_BUILD)/%/files.f
	@start=$$(date +%s.%N); \
	expect=$$(cat $(@D)/expect); \
	verdict=PASS; \
	detail=""; \
	for run in $(SURVIVOR_RUNS); do \
	  $(POPPY) sim -f $< $(SURVIVOR_POPPY_FLAGS) --cache $(@D)/cache \
	    +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $(@D)/$$run.log 2>&1; rc=$$?; \
	  hit=$$(grep -F -m 1 -A 1 "/$$expect: [ProcAssertFail]" $(@D)/$$run.log | sed -n 's/.*Time: *\([0-9]*\) *Scope: *\([^ ]*\).*/\2, time \1/p'); \
	  if [ "$$rc" != 0 ] && [ -n "$$hit" ]; then \
	    detail="$$detail $$run ($$hit)"; \
	  else \
	    verdict=FAIL; \
	    other=$$(grep -m 1 -E 'ProcAssertFail|BENCH FAIL|^ERROR' $(@D)/$$run.log | sed 's/^ERROR: //'); \
	    detail="$$detail $$run (exit $$rc, $${other:-no failure})"; \
	  fi; \
	done; \
	rm -rf $(@D)/cache; \
	seconds=$$(awk -v s=$$start -v e=$$(date +%s.%N) 'BEGIN {print e - s}'); \
	printf '%s mutant %-4s %5.1f s  %s:%s\n' "$$verdict" "$*" "$$seconds" "$$expect" "$$detail" > $@

# With assertions off, the bench alone must pass every run of the mutant
$(SURVIVORS_BUILD)/%/bare.result: $(SURVIVORS_BUILD)/%/files.f
	@mkdir -p $(@D)/bare
	@start=$$(date +%s.%N); \
	verdict=PASS; \
	detail=""; \
	for run in $(SURVIVOR_RUNS); do \
	  $(POPPY) sim -f $< $(SURVIVOR_POPPY_FLAGS) --no-assert --cache $(@D)/bare/cache \
	    +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $(@D)/bare/$$run.log 2>&1; rc=$$?; \
	  last=$$(grep -v '^\s*$$' $(@D)/bare/$$run.log | tail -n 1); \
	  if [ "$$rc" = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|Assertion failed|^Error|^ERROR' $(@D)/bare/$$run.log \
	    && grep -qF ', clk $(BENCH_CLK_TEXT) ns, hclk ' $(@D)/bare/$$run.log; then \
	    detail="$$detail $$run (BENCH PASS)"; \
	  else \
	    verdict=FAIL; \
	    detail="$$detail $$run (exit $$rc, $$last)"; \
	  fi; \
	done; \
	rm -rf $(@D)/bare/cache; \
	seconds=$$(awk -v s=$$start -v e=$$(date +%s.%N) 'BEGIN {print e - s}'); \
	printf '%s mutant %-4s %5.1f s  assertions off:%s\n' "$$verdict" "$*" "$$seconds" "$$detail" > $@
