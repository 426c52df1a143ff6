# Targets of the final layout that sign-off does not measure, and the bad
# copies of the final DEF that must fail them. Neither rule builds a stage.
OUT ?= build/chest

.PHONY: check-targets check-targets-bad

check-targets:
	env $(LEVEL_ENV)python3 tests/check_targets.py $(OUT)/final.def

check-targets-bad:
	env $(LEVEL_ENV)python3 tests/check_targets_bad.py $(OUT)/final.def $(OUT)/bad

# Read and write ports of the register file in the synthesized netlist, and a
# register file with the C reads and the L write tied off, which must fail the
# count (exit 1) rather than the reading of the netlist
RF_NETLIST ?= $(OUT)/synth/synth.v
RF_BAD := $(OUT)/rf_ports_bad
RF_BAD_RTL := rtl/chest_pkg.sv rtl/chest_icg.sv rtl/chest_rf.sv tests/cases/rf_ports_bad.sv

.PHONY: check-rf-ports check-rf-ports-bad

check-rf-ports: synth
	python3 tests/check_rf_ports.py $(RF_NETLIST)

check-rf-ports-bad:
	@mkdir -p $(RF_BAD)
	env SYNTH_TOP=rf_ports_bad SYNTH_OUT=$(RF_BAD) SYNTH_SDC=$(SDC) "SYNTH_RTL=$(RF_BAD_RTL)" THREADS=$(THREADS) \
	  $(SYNTH_RUN) > $(RF_BAD)/synth.log 2>&1
	python3 tests/check_rf_ports.py $(RF_BAD)/synth.v; test $$? = 1

# The floorplan check on the final layout, with its fill left out of the area
# rules, and its bad copies, among them fill cells given a logic master
.PHONY: check-floorplan-final check-floorplan-final-bad

FLOORPLAN_ARGS ?=

check-floorplan-final:
	env $(LEVEL_ENV)python3 tests/check_floorplan.py --final $(FLOORPLAN_ARGS) $(OUT)/final.def

check-floorplan-final-bad:
	env $(LEVEL_ENV)python3 tests/check_floorplan_bad.py --final $(FLOORPLAN_ARGS) $(OUT)/final.def $(OUT)/floorplan_bad_final

# The spare cells of a final layout alone, and the spare cases of the bad
# copies against them
.PHONY: check-spares check-spares-bad

check-spares:
	env $(LEVEL_ENV)python3 tests/check_spares.py $(OUT)/final.def

check-spares-bad:
	env $(LEVEL_ENV)python3 tests/check_floorplan_bad.py --spares-only $(OUT)/final.def $(OUT)/spares_bad
