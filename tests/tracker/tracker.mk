# Tracker case runs

TRACKER_BUILD ?= $(BUILD)/tracker
TRACKER_CASES ?= $(sort $(wildcard tests/cases/tracker_*.case))
TRACKER_BYPASS_CASES ?= $(sort $(wildcard tests/cases/tracker_bypass_*.case))
TRACKER_BENCH := rtl/frx_top_window.v tests/tracker/frx_tracker_tb.sv
TRACKER_NARROW_PATCH := tests/cases/tracker_narrow_bypass.patch

.PHONY: tracker-cases tracker-cases-bad

# Run every case on the RTL, each of which must end with RESULT PASS
# $(1): tracker source, $(2): log folder, $(3): cases
define tracker_run_cases
	@test -n "$(SIM)" || { echo "tracker-cases: SIM is not set, so there is no simulator to run"; exit 1; }
	@mkdir -p $(2)
	@failed=0; \
	for case in $(3); do \
	    name=$$(basename $$case .case); \
	    echo "tracker-cases: running $$name on $(1)"; \
	    if $(SIM) $(1) $(TRACKER_BENCH) --top frx_tracker_tb +case=$$case > $(2)/$$name.log 2>&1 \
	       && grep -q '^RESULT PASS' $(2)/$$name.log; then \
	        echo "tracker-cases: $$name: PASS"; \
	    else \
	        echo "tracker-cases: $$name: FAIL, see $(2)/$$name.log"; failed=1; \
	    fi; \
	done; \
	exit $$failed
endef

tracker-cases:
	@test -n "$(TRACKER_CASES)" || { echo "tracker-cases: no case in tests/cases"; exit 1; }
	$(call tracker_run_cases,rtl/frx_top_tracker.v,$(TRACKER_BUILD),$(TRACKER_CASES))

# Run the bypass cases on a tracker whose early read bypasses only a decision
# on the same source, where each must fail with its own message
tracker-cases-bad:
	@test -n "$(TRACKER_BYPASS_CASES)" || { echo "tracker-cases-bad: no bypass case in tests/cases"; exit 1; }
	@mkdir -p $(TRACKER_BUILD)/bad
	@patch --quiet --reject-file=- -o - rtl/frx_top_tracker.v $(TRACKER_NARROW_PATCH) > $(TRACKER_BUILD)/bad/frx_top_tracker.v \
	    || { echo "tracker-cases-bad: $(TRACKER_NARROW_PATCH) does not apply to rtl/frx_top_tracker.v"; exit 1; }
	@failed=0; \
	for case in $(TRACKER_BYPASS_CASES); do \
	    name=$$(basename $$case .case); \
	    log=$(TRACKER_BUILD)/bad/$$name.log; \
	    echo "tracker-cases-bad: running $$name on the narrow bypass"; \
	    if $(SIM) $(TRACKER_BUILD)/bad/frx_top_tracker.v $(TRACKER_BENCH) --top frx_tracker_tb +case=$$case > $$log 2>&1; then \
	        echo "tracker-cases-bad: $$name: FAIL, the narrow bypass passed, see $$log"; failed=1; \
	    elif ! grep -q 'early entry differs from the table' $$log || ! grep -q 'expected, not seen' $$log; then \
	        echo "tracker-cases-bad: $$name: FAIL, the run failed without the assertion and a missed expectation, see $$log"; failed=1; \
	    else \
	        echo "tracker-cases-bad: $$name: PASS, failed as it must"; \
	    fi; \
	done; \
	exit $$failed
