# ECO 1: sticky drop flag in STATUS, made on the released top layout
#
# The release's RTL and bench stay as they are. The ECO's patches apply to
# copies under build/eco1, which its design description and sign-off read.

ECO1 := $(BUILD)/eco1
ECO1_RTL_PATCH := eco/frx_top_eco1_rtl.patch
ECO1_BENCH_PATCH := eco/frx_top_eco1_bench.patch
ECO1_DESIGN := eco/frx_top_eco1.json

ECO1_TOP_RTL := $(call json_words,$(ECO1_DESIGN),d['files'])
ECO1_BENCH_FILES := $(call json_words,$(ECO1_DESIGN),d['bench']['files'])
ECO1_BENCH_TESTS := $(BENCH_TESTS)

.PHONY: eco1-sources eco1-bench

# Patched copies of the RTL and the bench
$(ECO1)/sources.inputs: FORCE
	$(call content_stamp,$(TOP_RTL) $(BENCH_FILES) $(wildcard tb/*.svh) $(ECO1_RTL_PATCH) $(ECO1_BENCH_PATCH))

$(ECO1)/sources.done: $(ECO1)/sources.inputs
	@echo "eco1: patching copies of rtl/ and tb/"
	@rm -rf $(ECO1)/rtl $(ECO1)/tb
	@mkdir -p $(ECO1)
	@cp -r rtl tb $(ECO1)/
	patch -p1 -d $(ECO1) --no-backup-if-mismatch --quiet < $(ECO1_RTL_PATCH)
	patch -p1 -d $(ECO1) --no-backup-if-mismatch --quiet < $(ECO1_BENCH_PATCH)
	@touch $@

eco1-sources: $(ECO1)/sources.done

# Every bench run on the patched RTL
ECO1_BENCH := $(ECO1)/bench

eco1-bench: $(addprefix $(ECO1_BENCH)/,$(addsuffix .pass,$(ECO1_BENCH_TESTS) $(MAKE_ONLY_TESTS))) \
	$(addprefix $(ECO1_BENCH)/random_start_,$(addsuffix .pass,$(RANDOM_START_SEEDS)))

$(ECO1_BENCH)/files.f: $(ECO1)/sources.done
	@mkdir -p $(@D)
	@printf '%s\n' -I$(ECO1)/tb $(SRAM_MODELS) $(ECO1_TOP_RTL) $(ECO1_BENCH_FILES) > $@

$(ECO1_BENCH)/%.pass: $(ECO1_BENCH)/files.f
	@echo "eco1 bench: $* (seed $(BENCH_SEED))"
	@$(call simulate,$(BENCH_TOP),$<,$*,$(BENCH_SEED),$(ECO1_BENCH)/$*.log)
	@touch $@

$(ECO1_BENCH)/random_start_%.pass: $(ECO1_BENCH)/files.f
	@echo "eco1 bench: reset_alone from a random start state (seed $*)"
	@$(call simulate_random,$(BENCH_TOP),$<,reset_alone,$*,$(ECO1_BENCH)/random_start_$*.log,$(DESIGN_TOP))
	@touch $@
