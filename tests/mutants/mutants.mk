# Lane mutant runs

LANE_MUTANT_BUILD ?= $(BUILD)/mutants/lane_4
LANE_MUTANT_PATCH ?= tests/cases/lane_mutant_4.patch
LANE_MUTANT_KEPT_PATCH := tests/cases/lane_mutant_4_kept.patch
LANE_MUTANT_TESTS ?= $(BENCH_TESTS)
LANE_MUTANT_SEEDS ?= $(RANDOM_START_SEEDS)
LANE_MUTANT_WATCH := tests/mutants/frx_head_sequence_watch.sv
HEAD_CONTROL := rtl/frx_lane_head_control.v

.PHONY: lane-mutant-4 lane-mutant-4-bad

# Run the locked bench's tests and random starts on the patched lane, each
# of which must pass with at least one reset that leaves head_sequence stale
lane-mutant-4: $(LANE_MUTANT_BUILD)/reset.pass \
	$(addprefix $(LANE_MUTANT_BUILD)/,$(addsuffix .pass,$(LANE_MUTANT_TESTS))) \
	$(addprefix $(LANE_MUTANT_BUILD)/random_start_,$(addsuffix .pass,$(LANE_MUTANT_SEEDS)))
	@test -n "$(LANE_MUTANT_TESTS)$(LANE_MUTANT_SEEDS)" || { echo "lane-mutant-4: FAIL, no test and no seed to run"; exit 1; }
	@echo "lane-mutant-4: PASS, $(words $(LANE_MUTANT_TESTS)) tests and $(words $(LANE_MUTANT_SEEDS)) random starts passed with mutant 4"

# Patch a copy of the head control and list it in place of the RTL's
# The list is written on every call, so every run is made again.
$(LANE_MUTANT_BUILD)/files.f: $(BENCH)/files.f FORCE
	@mkdir -p $(@D)
	@patch --quiet --reject-file=- -o - $(HEAD_CONTROL) $(LANE_MUTANT_PATCH) > $(@D)/frx_lane_head_control.v 2> $(@D)/patch.log \
	    || { echo "lane-mutant-4: $(LANE_MUTANT_PATCH) does not apply to $(HEAD_CONTROL), see $(@D)/patch.log"; exit 1; }
	@echo "lane-mutant-4: $(LANE_MUTANT_PATCH) applied in $(@D)"
	@sed 's#^$(HEAD_CONTROL)$$#$(@D)/frx_lane_head_control.v#' $< > $@
	@grep -qx '$(@D)/frx_lane_head_control.v' $@ || { echo "lane-mutant-4: $(HEAD_CONTROL) is not in $<"; exit 1; }
	@echo $(LANE_MUTANT_WATCH) >> $@

# Check that the reset branch of the head-field register assigns no head_sequence
$(LANE_MUTANT_BUILD)/reset.pass: $(LANE_MUTANT_BUILD)/files.f
	@status=0; \
	awk '/always @\(posedge head_clk/ { block = 1 } \
	     block && /if \(!reset_n\)/ { branch = 1; found = 1 } \
	     branch && /end else/ { branch = 0; block = 0 } \
	     branch && /head_sequence *<=/ { kept = 1 } \
	     END { exit (!found ? 2 : kept ? 1 : 0) }' $(@D)/frx_lane_head_control.v || status=$$?; \
	if test $$status -eq 2; then \
	    echo "lane-mutant-4: FAIL, no reset branch of the head-field register in $(@D)/frx_lane_head_control.v"; exit 1; \
	elif test $$status -ne 0; then \
	    echo "lane-mutant-4: FAIL, the reset of head_sequence is still in $(@D)/frx_lane_head_control.v"; exit 1; \
	fi
	@echo "lane-mutant-4: reset of head_sequence removed"
	@touch $@

# Count the resets that left head_sequence stale in a run's log
# $(1): run, $(2): log
define lane_mutant_stale
	stale=$$(grep -c '^\[watch\] .* stale at reset release' $(2) || true); \
	if test "$$stale" -eq 0; then \
	    echo "lane-mutant-4: $(1): FAIL, no reset left head_sequence stale, so the mutant was not exercised, see $(2)"; exit 1; \
	fi; \
	echo "lane-mutant-4: $(1): PASS, $$stale resets left head_sequence stale"
endef

# Run one test of the bench
$(LANE_MUTANT_BUILD)/%.pass: $(LANE_MUTANT_BUILD)/files.f
	@echo "lane-mutant-4: $* (seed $(BENCH_SEED))"
	@$(call simulate,$(BENCH_TOP),$<,$*,$(BENCH_SEED),$(LANE_MUTANT_BUILD)/$*.log)
	@$(call lane_mutant_stale,$*,$(LANE_MUTANT_BUILD)/$*.log)
	@touch $@

# Run reset_alone from a random start state
$(LANE_MUTANT_BUILD)/random_start_%.pass: $(LANE_MUTANT_BUILD)/files.f
	@echo "lane-mutant-4: reset_alone from a random start state (seed $*)"
	@$(call simulate_random,$(BENCH_TOP),$<,reset_alone,$*,$(LANE_MUTANT_BUILD)/random_start_$*.log,$(DESIGN_TOP))
	@$(call lane_mutant_stale,random start $*,$(LANE_MUTANT_BUILD)/random_start_$*.log)
	@touch $@

# Run workload with a patch that keeps the reset, where both the reset check
# and the count of stale resets must fail
lane-mutant-4-bad:
	@mkdir -p $(LANE_MUTANT_BUILD)
	@echo "lane-mutant-4-bad: running workload with $(LANE_MUTANT_KEPT_PATCH)"
	@log=$(LANE_MUTANT_BUILD)/bad.log; \
	if $(MAKE) --no-print-directory -k lane-mutant-4 LANE_MUTANT_PATCH=$(LANE_MUTANT_KEPT_PATCH) LANE_MUTANT_TESTS=workload \
	        LANE_MUTANT_SEEDS= LANE_MUTANT_BUILD=$(LANE_MUTANT_BUILD)/bad > $$log 2>&1; then \
	    echo "lane-mutant-4-bad: FAIL, the run passed with the reset kept, see $$log"; exit 1; \
	elif ! grep -q 'FAIL, the reset of head_sequence is still in' $$log; then \
	    echo "lane-mutant-4-bad: FAIL, the reset check did not fail, see $$log"; exit 1; \
	elif ! grep -q 'workload: FAIL, no reset left head_sequence stale' $$log; then \
	    echo "lane-mutant-4-bad: FAIL, workload did not fail on the count of stale resets, see $$log"; exit 1; \
	else \
	    echo "lane-mutant-4-bad: PASS, the reset check and the stale count failed as they must"; \
	fi
