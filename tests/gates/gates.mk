# Top clock gate runs

GATES_BUILD ?= $(BUILD)/gates
GATES_BENCH := tests/gates/frx_gates_tb.sv
GATES_MUTANT := tests/cases/gates_mutant_24.patch

.PHONY: gate-test gate-test-bad

# Run the gate bench on a file list, which must end with RESULT PASS and no
# RTL assertion
# $(1): file list, $(2): log
gates_run = $(SIM) $(addprefix -v ,$(KIT_CELL_MODELS)) -f $(1) --top frx_gates_tb > $(2) 2>&1 \
	&& grep -q '^RESULT PASS' $(2) && ! grep -q '^ERROR' $(2)

# Count the edges of every top clock gate in each access and test mode
gate-test:
	@test -n "$(SIM)" || { echo "gate-test: SIM is not set, so there is no simulator to run"; exit 1; }
	@mkdir -p $(GATES_BUILD)
	@printf '%s\n' $(SRAM_MODELS) $(TOP_RTL) $(GATES_BENCH) > $(GATES_BUILD)/files.f
	@echo "gate-test: running the gate bench on the RTL"
	@if $(call gates_run,$(GATES_BUILD)/files.f,$(GATES_BUILD)/rtl.log); then \
	    grep '^gates: .*: PASS' $(GATES_BUILD)/rtl.log; \
	    echo "gate-test: PASS"; \
	else \
	    grep '^gates: \|^ERROR' $(GATES_BUILD)/rtl.log || true; \
	    echo "gate-test: FAIL, see $(GATES_BUILD)/rtl.log"; exit 1; \
	fi

# Run the gate bench with mutant 24, whose scan_en opens no gate, where the
# scan_en step and no other must fail
gate-test-bad:
	@test -n "$(SIM)" || { echo "gate-test-bad: SIM is not set, so there is no simulator to run"; exit 1; }
	@mkdir -p $(GATES_BUILD)/bad
	@patch --quiet --reject-file=- -o - rtl/frx_top.v $(GATES_MUTANT) > $(GATES_BUILD)/bad/frx_top.v \
	    || { echo "gate-test-bad: $(GATES_MUTANT) does not apply to rtl/frx_top.v"; exit 1; }
	@printf '%s\n' $(SRAM_MODELS) $(subst rtl/frx_top.v,$(GATES_BUILD)/bad/frx_top.v,$(TOP_RTL)) $(GATES_BENCH) > $(GATES_BUILD)/bad/files.f
	@echo "gate-test-bad: running the gate bench with mutant 24"
	@if $(call gates_run,$(GATES_BUILD)/bad/files.f,$(GATES_BUILD)/bad/mutant.log); then \
	    echo "gate-test-bad: FAIL, the bench passed with mutant 24, see $(GATES_BUILD)/bad/mutant.log"; exit 1; \
	elif ! grep -q '^gates: scan_en alone: FAIL' $(GATES_BUILD)/bad/mutant.log \
	     || test "$$(grep -c '^gates: [^:]*: PASS' $(GATES_BUILD)/bad/mutant.log)" -ne 5; then \
	    echo "gate-test-bad: FAIL, the bench failed elsewhere than at scan_en alone, see $(GATES_BUILD)/bad/mutant.log"; exit 1; \
	else \
	    echo "gate-test-bad: PASS, the scan_en step failed as it must"; \
	fi
