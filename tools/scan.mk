# Scan shift of the placed netlist under Verilator and Poppy, and of two broken copies
# Run from the repository root after make place: make -f tools/scan.mk scan-shift scan-shift-bad

SCAN_BUILD ?= build/scan
SCAN_NETLIST ?= build/chest/placed.v
SCAN_CHAINS ?= build/chest/scan_chains.txt
SCAN_SIM ?= both
SCAN_BAD_SIM ?= both

.PHONY: scan-shift scan-shift-bad

scan-shift:
	bash tools/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BUILD)/placed $(SCAN_SIM)

# Each copy must fail, and name exactly the chains that it breaks
scan-shift-bad:
	python3 tests/scan/make_bad_netlist.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) --out $(SCAN_BUILD)/bad
	bash tools/scan_shift.sh $(SCAN_BUILD)/bad/swap.v $(SCAN_BUILD)/bad/scan_chains.txt $(SCAN_BUILD)/swap \
	  $(SCAN_BAD_SIM) --expect "$$(cat $(SCAN_BUILD)/bad/swap.expect)"
	bash tools/scan_shift.sh $(SCAN_BUILD)/bad/cut.v $(SCAN_BUILD)/bad/scan_chains.txt $(SCAN_BUILD)/cut \
	  $(SCAN_BAD_SIM) --expect "$$(cat $(SCAN_BUILD)/bad/cut.expect)"
