# Unit test of chest_coef under Poppy and Verilator, and the broken copies it must catch
# Run from the repository root: make -f tools/unit_coef.mk [unit-coef | unit-coef-broken | unit-coef-held]

POPPY ?= poppy
VERILATOR ?= verilator
UNIT_COEF_BUILD ?= build/unit/coef
UNIT_COEF_JOBS ?= 2

COEF_FILES = rtl/chest_pkg.sv rtl/chest_coef.sv tests/unit/chest_coef_tb.sv
COEF_SEEDS = 1 2 3

COEF_VERILATOR_FLAGS = --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique -j $(UNIT_COEF_JOBS)
COEF_RUN_FLAGS = +verilator+rand+reset+2 +verilator+error+limit+1000000

# Broken copies, each a sed script on rtl/chest_coef.sv:
#   landing: a token outlives its entry's landing data
#   one_left: an in-flight entry with one cycle left takes a token
#   landed: a claimed entry whose data has landed takes a token
#   last_use: the last butterfly of a token does not release it
#   next_line: the next DFT's first token gets the current DFT's line
#   late_drop: a token goes one cycle after its entry's data is readable
#   release_23: a dropped token of lane 0 clears entry 1 instead of its own
#   tie: lane 1 wins a tie of requests
#   lane_key: unclaimed entries come from the lane whose entries live shortest
COEF_BROKEN = landing one_left landed last_use next_line late_drop release_23 tie lane_key
landing_SED = s/if (token_valid\[i\]\[t\] && claimed/if (1'b0 \&\& token_valid[i][t] \&\& claimed/
one_left_SED = s/hold\[x \/ 16\]\[x % 16\] >= 3'd2/hold[x \/ 16][x % 16] >= 3'd1/
landed_SED = s/hold\[x \/ 16\]\[x % 16\] >= 3'd2/hold[x \/ 16][x % 16] >= 3'd0/
last_use_SED = s/if (lane_issue\[i\] && last_use(lane_step\[i\]))/if (1'b0 \&\& last_use(lane_step[i]))/
next_line_SED = s/token_exp(next_token, next_line\[i\], next_merged\[i\])/token_exp(next_token, lane_line[i], next_merged[i])/
late_drop_SED = s/hold\[x\[RF_AW-1:4\]\]\[x\[3:0\]\] <= 3'd1) begin/hold[x[RF_AW-1:4]][x[3:0]] == 3'd0) begin/
release_23_SED = s/^            coef\[x\] <= 1'b0;/            if (i != 0 || t != 3 || x != RF_AW'(1)) coef[x] <= 1'b0; if (i == 0 \&\& t == 3 \&\& x != RF_AW'(1)) coef[1] <= 1'b0;/
tie_SED = s/urgency\[i\] < urgency\[want_lane\]/urgency[i] <= urgency[want_lane]/
lane_key_SED = s/lane_key\[m\] > lane_key\[l\] ||/lane_key[m] < lane_key[l] ||/

COEF_RESULTS = $(UNIT_COEF_BUILD)/coef.poppy.result $(foreach s,$(COEF_SEEDS),$(UNIT_COEF_BUILD)/coef.verilator.$(s).result)
COEF_BROKEN_RESULTS = $(foreach b,$(COEF_BROKEN),$(UNIT_COEF_BUILD)/broken/$(b).result)

# Passes only on exit 0 with a closing count of at least one pass and no failure
define coef_verdict
  count=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(1) | tail -n 1); \
  if [ "$$rc" = 0 ] && echo "$$count" | grep -qE '^[1-9][0-9]* passed, 0 failed$$'; then \
    verdict=PASS; \
  else \
    verdict=FAIL; \
  fi; \
  echo "$$verdict $(2) ($${count:-no count}, exit $$rc)" | tee $(3)
endef

define coef_total
	@cat $(1) | awk '/^PASS/ {p++} /^FAIL/ {f++} END {printf "%d passed, %d failed\n", p, f; exit (f > 0 || p == 0)}'
endef

.PHONY: unit-coef unit-coef-broken unit-coef-held coef-always

unit-coef: $(COEF_RESULTS)
	$(call coef_total,$^)

# The unit's own assertions are left out, so that the testbench's checks
# alone must find each broken copy: it passes when the run builds, ends with
# a count and reports failures
unit-coef-broken: $(COEF_BROKEN_RESULTS)
	$(call coef_total,$^)

# Both lanes held in stages 2 and 3 until every result has landed; no entry
# can then take a token, so this run stalls for good with the present rule
unit-coef-held: $(UNIT_COEF_BUILD)/verilator/Vchest_coef_tb
	@$< +run=held +verilator+seed+1 $(COEF_RUN_FLAGS) > $(UNIT_COEF_BUILD)/held.log 2>&1; rc=$$?; \
	$(call coef_verdict,$(UNIT_COEF_BUILD)/held.log,coef held verilator,$(UNIT_COEF_BUILD)/held.result)
	@grep -q '^PASS' $(UNIT_COEF_BUILD)/held.result

$(UNIT_COEF_BUILD)/coef.poppy.result: coef-always
	@mkdir -p $(@D)
	@$(POPPY) sim $(COEF_FILES) --top chest_coef_tb --seed 1 > $(@D)/coef.poppy.log 2>&1; rc=$$?; \
	$(call coef_verdict,$(@D)/coef.poppy.log,coef poppy,$@)

$(UNIT_COEF_BUILD)/verilator/Vchest_coef_tb: coef-always
	@mkdir -p $(UNIT_COEF_BUILD)
	@rm -rf $(@D)
	@$(VERILATOR) $(COEF_VERILATOR_FLAGS) --assert --top-module chest_coef_tb -Mdir $(@D) $(COEF_FILES) \
	  > $(UNIT_COEF_BUILD)/verilator.build.log 2>&1 || rm -f $@

$(UNIT_COEF_BUILD)/coef.verilator.%.result: $(UNIT_COEF_BUILD)/verilator/Vchest_coef_tb
	@if [ -x $< ]; then \
	  $< +verilator+seed+$* $(COEF_RUN_FLAGS) > $(@D)/coef.verilator.$*.log 2>&1; rc=$$?; \
	else \
	  cp $(UNIT_COEF_BUILD)/verilator.build.log $(@D)/coef.verilator.$*.log; rc=1; \
	fi; \
	$(call coef_verdict,$(@D)/coef.verilator.$*.log,coef verilator seed $*,$@)

# A copy the sed script left unchanged, or one that does not build, counts as not caught
$(UNIT_COEF_BUILD)/broken/%.result: coef-always
	@mkdir -p $(@D)/$*
	@rm -rf $(@D)/$*/obj
	@sed -e "$($*_SED)" rtl/chest_coef.sv > $(@D)/$*/chest_coef.sv; \
	if cmp -s rtl/chest_coef.sv $(@D)/$*/chest_coef.sv; then \
	  echo "sed left chest_coef.sv unchanged" > $(@D)/$*.log; \
	elif $(VERILATOR) $(COEF_VERILATOR_FLAGS) --top-module chest_coef_tb -Mdir $(@D)/$*/obj \
	    rtl/chest_pkg.sv $(@D)/$*/chest_coef.sv tests/unit/chest_coef_tb.sv > $(@D)/$*.log 2>&1; then \
	  $(@D)/$*/obj/Vchest_coef_tb +verilator+seed+1 $(COEF_RUN_FLAGS) > $(@D)/$*.log 2>&1; \
	fi; \
	count=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(@D)/$*.log | tail -n 1); \
	if echo "$$count" | grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$$'; then \
	  verdict=PASS; \
	else \
	  verdict=FAIL; \
	fi; \
	first=$$(grep -m 1 '^FAIL' $(@D)/$*.log); \
	echo "$$verdict broken copy $* caught ($${count:-no count}; $${first:-no failure})" | tee $@

coef-always:
