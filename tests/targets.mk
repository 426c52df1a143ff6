# Targets of the final layout that sign-off does not measure, and the bad
# copies of the final DEF that must fail them. Neither rule builds a stage.
OUT ?= build/chest

.PHONY: check-targets check-targets-bad

check-targets:
	python3 tests/check_targets.py $(OUT)/final.def

check-targets-bad:
	python3 tests/check_targets_bad.py $(OUT)/final.def $(OUT)/bad
