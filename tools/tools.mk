# Tool commands

KIT_REFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_THREADS ?= 4

# synthesize: top, SDC, netlist, stages folder, black boxes, sources, log
# FLOW-040 is the line that sums up the netlist's cells and slack.
synthesize = SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) $(5) $(6) > $(7) 2>&1 \
	|| { tail -20 $(7); exit 1; }; grep -h "FLOW-040" $(7)

# lint_rtl: top, sources, log
lint_rtl = gatesyn lint --top $(1) --rules chip --empty-blackboxes --ours tools/lint_cells.v \
	$(addprefix --ours ,$(wildcard tb/models/*.v)) $(2) > $(3) 2>&1 || { cat $(3); exit 1; }

# simulate: bench top, file list, test, seed, log
# The kit's cell models come in as libraries, for the clock gate cell.
# BENCH_PLUSARGS carries the clock period to every run.
KIT_CELL_MODELS := $(KIT_REFS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REFS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
simulate = status=0; \
	poppy sim $(addprefix -v ,$(KIT_CELL_MODELS)) -f $(2) --top $(1) +test=$(3) $(BENCH_PLUSARGS) --seed $(4) --threads 1 > $(5) 2> $(5:.log=.messages) || status=$$?; \
	tail -n 3 $(5); \
	test $$status -eq 0 && test "$$(tail -n 1 $(5))" = "BENCH PASS"

# simulate_random: bench top, file list, test, seed, log, part
# Every flop and memory word of the part, the SRAM models inside it too,
# starts at a value drawn from the seed and runs in two states. The bench
# stays in four.
simulate_random = status=0; \
	poppy sim $(addprefix -v ,$(KIT_CELL_MODELS)) -f $(2) --top $(1) +test=$(3) +start_seed=$(4) $(BENCH_PLUSARGS) \
		--two-state=random:$(4) --two-state-module $(6) --seed $(4) --threads 1 > $(5) 2> $(5:.log=.messages) || status=$$?; \
	tail -n 3 $(5); \
	test $$status -eq 0 && test "$$(tail -n 1 $(5))" = "BENCH PASS"

# prove_equal: top, netlist, stages folder or -, job folder, clocks, sources
PROVE_EQUAL_FILES := tools/eqcheck.sh
prove_equal = tools/eqcheck.sh $(1) $(2) $(3) $(4) $(5) $(6)

# Layout tool, which takes OpenROAD's command line and scripts
PNR := laypnr
PNR_FLAGS := -exit -no_splash -threads 4

# Four-state simulation for the project's own checks
SIM := poppy sim --threads 1
