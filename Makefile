# Coalinga-CHEST: the tool commands are in tools/, the flow's stages in flow/
include tools/tools.mk
include flow/flow.mk

SIGNOFF_JOBS ?= 4

.PHONY: check check-model check-units check-bench check-function check-scan

# The README's test command, and what CI runs
check: check-model check-units check-bench check-function ci-flow check-scan

check-model:
	python3 -m pytest -q -p no:cacheprovider model
	python3 model/accuracy.py

check-units:
	$(MAKE) -f tools/unit_arith.mk
	$(MAKE) -f tools/unit_stream.mk unit-stream
	$(MAKE) -f tools/unit_fabric.mk -j2
	$(MAKE) -f tools/unit_core.mk

# Both simulators, the four-state check of the control outputs, and the
# reset runs from random start states
check-bench:
	$(MAKE) -f tools/bench.mk bench-cases-check bench-verilator bench-poppy -j4
	bash tools/xcheck.sh
	bash tools/reset_random.sh

check-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# Shift through every chain of the placed netlist, and the bad copies that
# must fail
check-scan: place
	$(MAKE) -f tools/scan.mk scan-shift scan-shift-bad
