# Predictor case runs

PREDICTOR_BUILD ?= $(BUILD)/predictor
PREDICTOR_CASES ?= $(sort $(wildcard tests/cases/predictor_*.case))
PREDICTOR_BENCH := rtl/frx_top_predictor.v tests/predictor/frx_predictor_tb.sv
PREDICTOR_PERIODS ?= $(CORE_PERIOD) $(CORE_PERIOD_137)
PREDICTOR_BAD_BENCH := $(PREDICTOR_BENCH) tests/predictor/frx_predictor_slot_18_tb.sv
PREDICTOR_BAD_CASE := tests/cases/predictor_far_cell.case
PREDICTOR_BAD_EXPECT := tests/cases/predictor_slot_18.expect

.PHONY: predictor-cases predictor-cases-bad

# Run every case at each core_clk period with the design's slot time, each
# of which must end with BENCH PASS
predictor-cases:
	@test -n "$(SIM)" || { echo "predictor-cases: SIM is not set, so there is no simulator to run"; exit 1; }
	@test -n "$(PREDICTOR_CASES)" || { echo "predictor-cases: no case in tests/cases"; exit 1; }
	@test -n "$(PREDICTOR_PERIODS)" || { echo "predictor-cases: no core_clk period given"; exit 1; }
	@mkdir -p $(PREDICTOR_BUILD)
	@failed=0; \
	for case in $(PREDICTOR_CASES); do \
	    name=$$(basename $$case .case); \
	    for period in $(PREDICTOR_PERIODS); do \
	        log=$(PREDICTOR_BUILD)/$${name}_$$period.log; \
	        echo "predictor-cases: running $$name at $$period ns"; \
	        if $(SIM) $(PREDICTOR_BENCH) --top frx_predictor_tb +case=$$case +period_ns=$$period > $$log 2>&1 \
	           && test "$$(tail -n 1 $$log)" = "BENCH PASS" \
	           && grep -q "core period $$(printf '%.4f' $$period) ns" $$log; then \
	            grep -h 'slots from the head:' $$log | sed 's/^/    /'; \
	            echo "predictor-cases: $$name at $$period ns: PASS"; \
	        else \
	            echo "predictor-cases: $$name at $$period ns: FAIL, see $$log"; failed=1; \
	        fi; \
	    done; \
	done; \
	exit $$failed

# Run the far cell case with an 18-cycle slot at 150 MHz, where the RTL
# assertion must fire and the bench must run to its end
predictor-cases-bad:
	@test -n "$(SIM)" || { echo "predictor-cases-bad: SIM is not set, so there is no simulator to run"; exit 1; }
	$(call checks_run_bad,$(SIM) $(PREDICTOR_BAD_BENCH) --top frx_predictor_slot_18_tb \
	    +case=$(PREDICTOR_BAD_CASE) +period_ns=$(CORE_PERIOD),$(PREDICTOR_BUILD)/bad/predictor_slot_18.log,$(PREDICTOR_BAD_EXPECT))
