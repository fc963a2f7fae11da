# Tracker case runs

TRACKER_BUILD ?= $(BUILD)/tracker
TRACKER_CASES ?= $(sort $(wildcard tests/cases/tracker_*.case))
TRACKER_BYPASS_CASES ?= $(sort $(wildcard tests/cases/tracker_bypass_*.case))
TRACKER_CELLS := $(TRACKER_BUILD)/cells.v
TRACKER_BENCH := rtl/frx_top_window.v rtl/frx_clock_gate.v tests/tracker/frx_tracker_tb.sv
TRACKER_NARROW_PATCH := tests/cases/tracker_narrow_bypass.patch
TRACKER_MUTANTS ?= $(sort $(wildcard tests/cases/tracker_mutant_*.patch))
TRACKER_EQUIVALENT_PATCH := tests/cases/tracker_equivalent_98.patch
TRACKER_PAIR_BENCH := rtl/frx_top_window.v rtl/frx_clock_gate.v tests/tracker/frx_tracker_pair_tb.sv
TRACKER_PAIR_SEEDS ?= 1 2 3 4
TRACKER_PAIR_CYCLES ?= 1000000

.PHONY: tracker-cases tracker-cases-bad tracker-mutants tracker-equivalent tracker-equivalent-bad

# Write the clock gate cell's model from the kit's Liberty
# The model leads every file list, so its time unit holds for every file.
$(TRACKER_CELLS): $(CHECKS_LIBERTY) scripts/scan_shift/liberty.py
	@mkdir -p $(@D)
	@$(CHECKS_PYTHON) scripts/scan_shift/liberty.py $(CHECKS_LIBERTY) $@ sg13g2_slgcp_1

# Run every case on the RTL, each of which must end with RESULT PASS
# $(1): tracker source, $(2): log folder, $(3): cases
define tracker_run_cases
	@test -n "$(SIM)" || { echo "tracker-cases: SIM is not set, so there is no simulator to run"; exit 1; }
	@mkdir -p $(2)
	@failed=0; \
	for case in $(3); do \
	    name=$$(basename $$case .case); \
	    echo "tracker-cases: running $$name on $(1)"; \
	    if $(SIM) $(TRACKER_CELLS) $(1) $(TRACKER_BENCH) --top frx_tracker_tb +case=$$case > $(2)/$$name.log 2>&1 \
	       && grep -q '^RESULT PASS' $(2)/$$name.log; then \
	        echo "tracker-cases: $$name: PASS"; \
	    else \
	        echo "tracker-cases: $$name: FAIL, see $(2)/$$name.log"; failed=1; \
	    fi; \
	done; \
	exit $$failed
endef

tracker-cases: $(TRACKER_CELLS)
	@test -n "$(TRACKER_CASES)" || { echo "tracker-cases: no case in tests/cases"; exit 1; }
	$(call tracker_run_cases,rtl/frx_top_tracker.v,$(TRACKER_BUILD),$(TRACKER_CASES))

# Run the bypass cases on a tracker whose early read bypasses only a decision
# on the same source, where each must fail with its own message
tracker-cases-bad: $(TRACKER_CELLS)
	@test -n "$(TRACKER_BYPASS_CASES)" || { echo "tracker-cases-bad: no bypass case in tests/cases"; exit 1; }
	@mkdir -p $(TRACKER_BUILD)/bad
	@patch --quiet --reject-file=- -o - rtl/frx_top_tracker.v $(TRACKER_NARROW_PATCH) > $(TRACKER_BUILD)/bad/frx_top_tracker.v \
	    || { echo "tracker-cases-bad: $(TRACKER_NARROW_PATCH) does not apply to rtl/frx_top_tracker.v"; exit 1; }
	@failed=0; \
	for case in $(TRACKER_BYPASS_CASES); do \
	    name=$$(basename $$case .case); \
	    log=$(TRACKER_BUILD)/bad/$$name.log; \
	    echo "tracker-cases-bad: running $$name on the narrow bypass"; \
	    if $(SIM) $(TRACKER_CELLS) $(TRACKER_BUILD)/bad/frx_top_tracker.v $(TRACKER_BENCH) --top frx_tracker_tb +case=$$case > $$log 2>&1; then \
	        echo "tracker-cases-bad: $$name: FAIL, the narrow bypass passed, see $$log"; failed=1; \
	    elif ! grep -q 'early entry differs from the table' $$log || ! grep -q 'expected, not seen' $$log; then \
	        echo "tracker-cases-bad: $$name: FAIL, the run failed without the assertion and a missed expectation, see $$log"; failed=1; \
	    else \
	        echo "tracker-cases-bad: $$name: PASS, failed as it must"; \
	    fi; \
	done; \
	exit $$failed

# Run every case on a copy of the tracker for each mutant patch
# (tracker_mutant_N.patch, into $(TRACKER_BUILD)/mutants/N/), where at least
# one case must run to its end and fail with a missed expectation or an RTL
# assertion. A case counts only if it passed on the RTL in the same run. A
# patch that does not apply fails.
tracker-mutants: $(TRACKER_CELLS)
	@test -n "$(SIM)" || { echo "tracker-mutants: SIM is not set, so there is no simulator to run"; exit 1; }
	@test -n "$(TRACKER_MUTANTS)" || { echo "tracker-mutants: no mutant patch in tests/cases"; exit 1; }
	@test -n "$(TRACKER_CASES)" || { echo "tracker-mutants: no case in tests/cases"; exit 1; }
	@rm -rf $(TRACKER_BUILD)/mutants
	@mkdir -p $(TRACKER_BUILD)/mutants/rtl
	@good=""; \
	for case in $(TRACKER_CASES); do \
	    name=$$(basename $$case .case); \
	    if $(SIM) $(TRACKER_CELLS) rtl/frx_top_tracker.v $(TRACKER_BENCH) --top frx_tracker_tb +case=$$case > $(TRACKER_BUILD)/mutants/rtl/$$name.log 2>&1 \
	       && grep -q '^RESULT PASS' $(TRACKER_BUILD)/mutants/rtl/$$name.log; then \
	        good="$$good $$case"; \
	    else \
	        echo "tracker-mutants: $$name fails on the RTL and catches nothing, see $(TRACKER_BUILD)/mutants/rtl/$$name.log"; \
	    fi; \
	done; \
	failed=0; \
	for mutant in $(TRACKER_MUTANTS); do \
	    number=$$(basename $$mutant .patch | sed 's/^tracker_mutant_//'); \
	    folder=$(TRACKER_BUILD)/mutants/$$number; \
	    mkdir -p $$folder; \
	    if ! patch --quiet --reject-file=- -o - rtl/frx_top_tracker.v $$mutant > $$folder/frx_top_tracker.v 2> $$folder/patch.log; then \
	        echo "tracker-mutants: mutant $$number: FAIL, $$mutant does not apply to rtl/frx_top_tracker.v, see $$folder/patch.log"; failed=1; continue; \
	    fi; \
	    caught=""; \
	    for case in $$good; do \
	        name=$$(basename $$case .case); \
	        log=$$folder/$$name.log; \
	        if $(SIM) $(TRACKER_CELLS) $$folder/frx_top_tracker.v $(TRACKER_BENCH) --top frx_tracker_tb +case=$$case > $$log 2>&1 \
	           && grep -q '^RESULT PASS' $$log; then \
	            :; \
	        elif grep -Eq '^[0-9]+ passed, [0-9]+ failed' $$log \
	             && { grep -q 'expected, not seen' $$log || grep -q "^ERROR: $$folder/frx_top_tracker.v" $$log; }; then \
	            caught="$$caught $$name"; \
	        else \
	            echo "tracker-mutants: mutant $$number: $$name failed without a missed expectation or an assertion, see $$log"; \
	        fi; \
	    done; \
	    if test -n "$$caught"; then \
	        echo "tracker-mutants: mutant $$number: PASS, caught by$$caught"; \
	    else \
	        echo "tracker-mutants: mutant $$number: FAIL, caught by no case, see $$folder"; failed=1; \
	    fi; \
	done; \
	exit $$failed

# Run the tracker beside mutant 98 of run 28, which no sequence at the
# tracker's ports can show, under random heads for each seed: the outputs and
# the state must agree in every cycle but source 11's gap age, which must
# agree whenever source 11 holds no stored head that is no start with no
# packet open and no discard. No RTL assertion may fail.
tracker-equivalent: $(TRACKER_CELLS)
	@test -n "$(SIM)" || { echo "tracker-equivalent: SIM is not set, so there is no simulator to run"; exit 1; }
	@mkdir -p $(TRACKER_BUILD)/equivalent
	@patch --quiet --reject-file=- -o - rtl/frx_top_tracker.v $(TRACKER_EQUIVALENT_PATCH) > $(TRACKER_BUILD)/equivalent/mutant.v \
	    || { echo "tracker-equivalent: $(TRACKER_EQUIVALENT_PATCH) does not apply to rtl/frx_top_tracker.v"; exit 1; }
	@tests/tracker/probe_tracker.sh rtl/frx_top_tracker.v frx_top_tracker_a $(TRACKER_BUILD)/equivalent/rtl_probed.v
	@tests/tracker/probe_tracker.sh $(TRACKER_BUILD)/equivalent/mutant.v frx_top_tracker_b $(TRACKER_BUILD)/equivalent/mutant_probed.v
	@failed=0; \
	for seed in $(TRACKER_PAIR_SEEDS); do \
	    log=$(TRACKER_BUILD)/equivalent/seed_$$seed.log; \
	    if $(SIM) $(TRACKER_CELLS) $(TRACKER_BUILD)/equivalent/rtl_probed.v $(TRACKER_BUILD)/equivalent/mutant_probed.v $(TRACKER_PAIR_BENCH) \
	           --top frx_tracker_pair_tb +cycles=$(TRACKER_PAIR_CYCLES) +seed=$$seed > $$log 2>&1 \
	       && grep -q '^RESULT PASS' $$log && ! grep -q '^ERROR' $$log; then \
	        echo "tracker-equivalent: seed $$seed: PASS, $$(grep ' cycles: ' $$log)"; \
	    else \
	        echo "tracker-equivalent: seed $$seed: FAIL, see $$log"; failed=1; \
	    fi; \
	done; \
	exit $$failed

# Run the pair bench with mutant 94, which the cases catch, in place of
# mutant 98, where it must fail
tracker-equivalent-bad:
	@echo "tracker-equivalent-bad: running the pair with mutant 94 in place of mutant 98"
	@if $(MAKE) --no-print-directory tracker-equivalent TRACKER_EQUIVALENT_PATCH=tests/cases/tracker_mutant_94.patch \
	        TRACKER_PAIR_SEEDS=1 TRACKER_BUILD=$(TRACKER_BUILD)/equivalent_bad > $(TRACKER_BUILD)/equivalent_bad.log 2>&1; then \
	    echo "tracker-equivalent-bad: FAIL, the pair passed with mutant 94, see $(TRACKER_BUILD)/equivalent_bad.log"; exit 1; \
	elif ! grep -q 'seed 1: FAIL' $(TRACKER_BUILD)/equivalent_bad.log; then \
	    echo "tracker-equivalent-bad: FAIL, the pair stopped before its run, see $(TRACKER_BUILD)/equivalent_bad.log"; exit 1; \
	else \
	    echo "tracker-equivalent-bad: PASS, the pair failed as it must"; \
	fi
