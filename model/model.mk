# Model checking of the cell ordering rules

MODEL_BUILD ?= build/model
MODEL_NAMES ?= frx_messages frx_tracker
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS ?= -O2 -mcx16

# A model passes only on "No error found", so a crash, a time-out or a
# missing tool fails the target.
.PHONY: model
model:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found"; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || { echo "model: $(MODEL_CC) not found"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@failed=0; \
	for name in $(MODEL_NAMES); do \
	    base=$(MODEL_BUILD)/$$name; \
	    echo "model: checking $$name"; \
	    if ! $(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck \
	         --output $$base.c model/$$name.m; then \
	      echo "model: $$name: FAIL (rumur)"; failed=1; continue; \
	    fi; \
	    if ! $(MODEL_CC) $(MODEL_CFLAGS) -o $$base $$base.c -lpthread; then \
	      echo "model: $$name: FAIL (compiler)"; failed=1; continue; \
	    fi; \
	    case $$base in /*) program=$$base ;; *) program=./$$base ;; esac; \
	    start=$$(date +%s); \
	    timeout $(MODEL_SECONDS) $$program > $$base.log 2>&1; status=$$?; \
	    seconds=$$(( $$(date +%s) - start )); \
	    states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $$base.log | tail -1); \
	    if [ $$status -eq 0 ] && grep -q "No error found" $$base.log; then \
	      verdict=PASS; \
	    else \
	      verdict=FAIL; failed=1; \
	      reason=$$(grep -A2 "error trace for" $$base.log | sed -n '3s/^[[:space:]]*//p'); \
	      [ $$status -eq 124 ] && reason="no result within $(MODEL_SECONDS) s"; \
	    fi; \
	    echo "model: $$name: $$verdict, $${states:-no} states, $$seconds s$${reason:+, $$reason}"; \
	    reason=; \
	done; \
	exit $$failed
