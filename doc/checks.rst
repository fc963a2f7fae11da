Project checks
==============

The sign-off command judges each level on its own, with the lane as a macro
of the top. A few targets of the Lowick-FRX specification can only be
measured across the hierarchy, on the layout or in simulation, and the
scripts in ``scripts/`` measure them. Each script reads the final layout or
the RTL of both levels, prints its progress and a short table, and exits
non-zero on a miss. A script that can't run (a missing file, an unread report, no
simulator) also fails, with a ``FAIL setup`` line.

Running the checks
------------------

The make include ``scripts/checks.mk`` holds one target for each check, and
is read after ``tools/tools.mk``, whose commands it uses. You run every check
with ``make own-checks``, and every check on its bad input with
``make own-checks-bad``. Results go to ``build/checks/``. For a functional
ECO, ``make eco-own-checks ECO_NAME=NAME`` runs the same checks on the ECO's
top with the released lane, and on its patched RTL for the unknown-output
check, into ``build/checks-NAME/``. Its top folder holds the routed stages
only, so the target gives the checks the release's scan-replaced
floorplan (``TOP_START_DEF``) for the starting utilization.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - reads
   * - ``flat-timing``
     - ``flat_timing.tcl``
     - netlists and parasitics of both levels, ``constraints/frx_top.sdc``
   * - ``flat-timing-137``
     - ``sdc_period.sh``, then ``flat_timing.tcl``
     - the same, in ``func``, with ``core_clk`` at 7.2727 ns
   * - ``clock-tree``
     - ``clock_tree_report.tcl``
     - the same, in ``func``
   * - ``gray-report``
     - ``gray_report.tcl``
     - the same, in ``func``
   * - ``tm2-spacing``
     - ``tm2_spacing.py``
     - the final GDS of both levels
   * - ``scan-shift``
     - ``scan_shift/prepare.py`` and its testbench
     - the final netlists of both levels
   * - ``xcheck``
     - ``xcheck/xcheck_lane_tb.sv`` and ``xcheck/xcheck_top_tb.sv``
     - the RTL of both levels
   * - ``floorplan``
     - ``check_floorplan.tcl``
     - the final DEF of both levels, and their scan-replaced floorplans
   * - ``read-capture``
     - ``check_read_capture.tcl``
     - the lane's final DEF

The timing scripts run in the layout tool, which takes OpenROAD's Tcl. The
simulations need ``SIM``, the simulator's command line from the tool
include, which takes a file list with ``-f`` and the bench with ``--top``.
Without it, both simulation targets fail.

The paths of the final layouts can be changed on the make command line
(``CHECKS_LANE_DIR``, ``CHECKS_TOP_DIR`` and the ``*_FINAL_*`` names).

Parasitics
~~~~~~~~~~

``extract_corners.tcl`` extracts a level from its final DEF with the
platform's RC rules in OpenROAD, and writes one file per corner with the
capacitance scaled by 1.12 for the slow corner and 0.88 for the fast one,
which times as sign-off's parasitics do (run 14). The flow's routed stages
use the same script, so the flow and the checks time the same wires.
``make handoff`` also asks it for the typical corner, which is not scaled.
The timing scripts read the top's file for the top's own nets and the lane's
file for each lane instance. They report the drivers left without
parasitics, which are the unused read outputs of the SRAMs, and fail if a
net has parasitics in part only.

Flat timing
-----------

``flat_timing.tcl`` links the top's final netlist with the lane's final
netlist in all four lane instances and times setup and hold at both corners,
once for each mode (``SIGNOFF_MODE`` set to ``func`` and ``shift``). It uses
the top's constraints with their uncertainty and a derate of 0.95 early and
1.05 late. Any negative slack fails. The table gives the worst and total
negative slack and the failing ends, and a second table splits the failing
ends by level. The five worst paths of each check are kept in
``build/checks/reports/``.

The top's constraints bound only the crossings that start at the top's
registers or pins. In each lane instance the script therefore adds the lane's
own bound of 4.0 ns from ``rxclkN`` to ``core_clk`` (Lowick-FRX
specification, Clock-domain crossings). Without it, those paths would be
timed as synchronous paths between unrelated clocks. The opposite direction
keeps the top's bound of 7.0 ns.

``flat-timing-137`` times ``func`` again with ``core_clk`` at 137.5 MHz, the
clock of the releases before 3.0, which a chip may still run. The script
``sdc_period.sh`` writes a copy of the top's constraints in
``build/checks/clock_137/`` in which the line that sets the ``func`` period
of 6.6667 ns sets 7.2727 ns, and fails unless it finds that line exactly
once. The bounds that the constraints compute from the period follow the
new one, and every other constraint stays. The reports go to
``build/checks/clock_137/reports/``. Its bad input,
``tests/cases/flat_timing_137_bad.sdc``, writes the period another way, and
the copy fails.

Views against flat
~~~~~~~~~~~~~~~~~~

``make views-vs-flat`` runs ``views_vs_flat.tcl`` twice, once with the
lanes as their Liberty views and once flat, on the same netlists,
parasitics and constraints, and ``views_vs_flat.py`` sets the two side by
side: the late clock arrival at every tap and lane clock pin, the 20 worst
top-level setup and hold ends, and the 20 worst setup and hold paths
through a lane pin, with the rows that differ by more than 50 ps marked.
It is a report for the run records and fails only when it can't run.

Clock tree
----------

``clock_tree_report.tcl`` reports the insertion delay of every clock at each
corner, over every register and SRAM clock pin of the flat design, so
``core_clk`` is measured across the top and all four lanes together. Clock
gates are no sinks: the timer follows the clock through every gate to the
flops behind it, so a gated flop counts with its subtree's insertion. The
check also follows each gate through its buffers to its register clock
pins and fails on any of them, and on any register clock pin at all, that
no clock reaches. The figures are taken without the on-chip derate, since
they describe the tree at the corner. Skew is the latest sink's insertion
less the earliest one's. The report also gives each clock's count of sinks.
Every spare flop is a sink of its domain's tree from the base on, so a
change made on the spares leaves these counts as they are.

.. list-table:: Limits (Lowick-FRX specification, Clocks)
   :header-rows: 1

   * - clock
     - insertion (ns)
     - skew (ns)
   * - ``core_clk``
     - 5.1
     - 0.6
   * - ``rxclkN``
     - 2.7
     - 0.5
   * - ``reg_clk``
     - 2.7
     - 0.5

Gray pointer buses
------------------

``gray_report.tcl`` finds the eight 10-bit buses by name in the flat design:
``u_buffer_write.write_pointer_gray`` into ``u_write_pointer_sync.stage1``
and ``u_read_pointer.read_pointer_gray`` into ``u_read_pointer_sync.stage1``
in each lane instance. For every bit and corner it takes the path from the
launch register's clock pin to the first stage's D pin, with the
constraints' derate.

* The datapath delay of every bit must be at most 4.0 ns.
* The spread of arrival at the first stage, which adds the launch clock's
  insertion, must be at most 1.0 ns within a bus.

The report, with a table for every bus and corner and the commit it comes
from, is ``build/checks/gray_report.txt``. ``make handoff`` runs the same
script on the hand-off netlists and parasitics into
``build/handoff/gray_report.txt``.

TopMetal2 spacing
-----------------

``tm2_spacing.py`` reads each level's final GDS in KLayout and takes
TopMetal2 from the kit's layer map (134/0). Lines 5 um wide or more must
keep 5 um to any other TopMetal2 line where the two run side by side for
more than 50 um, which is the kit's rule TM2.bR. Power straps and pins are
included. The table gives the closest such spacing found within 20 um.

Clock-path slew
---------------

Neither ``constraints/frx_lane.sdc`` nor ``constraints/frx_top.sdc`` sets
``set_max_transition -clock_path``, so there is no separate clock slew limit
to check. Clock pins are held to the Liberty limits that sign-off checks.

Scan shift
----------

``scan_shift/prepare.py`` traces every chain in the final netlists from its
``scan_in`` pin through buffers, inverters and the scan data pins of the
flops to its ``scan_out`` pin, and through a lane instance for chains 5 to
12 of the top. It writes cell models from the functions in the kit's
Liberty, the testbench and the file list. The testbench holds ``scan_en``,
``test_mode`` and every reset pin at 1, runs every clock at 25 MHz, shifts a
random pattern into all chains at once and checks that each chain gives the
pattern back after exactly its traced length, over the last 128 shifts.

Unknown outputs after reset
---------------------------

The ``xcheck`` benches run the RTL in four states with idle inputs (idle
words on the lanes, ``egress_ready`` high, no register request). Resets are
held for 200 ns. The check starts eight ``reg_clk`` cycles after their
release at the top, and eight ``core_clk`` cycles after it in the lane, and
lasts 3,000 ``core_clk`` cycles. At the top, every output but
``egress_data``, ``reg_rdata`` and ``scan_out`` must be 0 or 1. In the lane,
``head_valid``, ``head_kind``, ``beat_valid``, ``lookup_done``,
``lookup_hit`` and ``lane_up`` must be.

Floorplan and spare cells
-------------------------

``check_floorplan.tcl`` is the check that the flow runs on each placed
level, and the ``floorplan`` target runs it again on the final DEFs. It
walks the routed wires for the layer limit, and it follows the scan chains
through buffers and inverters, because the repair puts inverter pairs into
some chains. The chain lengths are traced from the layout, not given. Every
scan flop must sit in a chain, and the spare flops are no exception
(``scan_coverage``).

A spare gate or buffer counts as used once its output drives a load. A
spare flop drives the next flop of its chain from the base on, so it counts
as used only once ``Q`` drives a load beyond the chain, that is, other than
a scan data input or a scan output port. The check lists every used spare
by name, a flop with the clock port at the root of its tree. The spare
items and their rules are as follows.

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - ``spare_ties``
     - Each tied input of an unused spare sits on a tie cell of its own
       cluster at its level: ``D`` low and ``RESET_B`` high on a flop, both
       inputs of the nand2 and all three of the o21ai high, and every other
       gate and buffer input low.
   * - ``spare_use``
     - A used flop has ``D`` on a functional net and ``RESET_B`` on a
       functional net or on its tie-high. A used gate may keep an input on
       a tie only where, with the tied inputs at their levels, the output
       still depends on each of its other inputs. The function comes from
       the kit's Liberty.
   * - ``spare_floating``
     - No spare input is left without a driver.
   * - ``spare_clock``
     - Every spare flop, used or not, is clocked from a clock port through
       buffers and inverter pairs alone, on a clock that has a chain. An
       unused flop must also take the domain of its cluster, by the rule of
       the Lowick-FRX specification (Spare cells, Unused spares).
   * - ``spare_scan``
     - Every spare flop, used or not, is in a chain and has ``SCE`` on
       ``scan_en``.
   * - ``spare_buffer``
     - Every cluster holds an ``sg13g2_buf_4``.

The cluster contents, tie fanout, cluster count, reach and share
(``spare_complete``, ``spare_tie_fanout``, ``spare_clusters``,
``spare_reach`` and ``spare_share``) count used spares as well, since they
stay where they were placed.

Read capture
------------

``check_read_capture.tcl`` reads the lane's final DEF with the kit's
technology, cell and SRAM LEF files, as the floorplan check does. It takes
each read data pin, ``B_DOUT[0]`` to ``B_DOUT[31]``, of both buffer SRAMs
(``u_buffer_even.u_macro`` and ``u_buffer_odd.u_macro``, each an
``RM_IHPSG13_2P_256x32_c2_bm_bist``) and follows its net to the flops that
capture it. Distances are Manhattan, from the centre of the pin's shape to
the centre of each flop's ``D`` pin. A bit passes when all of the following
hold:

* Every load of the pin is a flop's ``D`` pin. Bits 0 to 23 of the even
  SRAM also feed the header prefetch, which gives them nine loads against
  the kit's fanout limit of 8, so these bits alone may drive one buffer
  (``sg13g2_buf_N``) whose loads are all flops' ``D`` pins.
* Every capture flop, a flop behind that buffer included, lies within
  50 um of the pin.
* At least one flop captures the bit.

An inverter, a second buffer, a buffer on any other bit, a port or a logic
input on the read net fails the bit, and so do a missing SRAM, pin or
connection and an unplaced flop. The check still follows buffers and
inverters up to eight deep, so that on a failing layout the table shows
where the flops are and what lies between. For each bit it gives the
number of capture flops, the farthest ``D`` pin and the cells between the
pin and that flop. It ends with the count of buffers and inverters on each
SRAM's read nets and the worst distance of both.

Constraint read-back
--------------------

``make handoff`` writes each level's constraints of each mode as a
standalone file with ``write_sdc``, after reading the project's file with
the sign-off helper and ``SIGNOFF_MODE``. ``flow/handoff/constraints.tcl``
then reads the standalone file on the routed level in a fresh session,
without either, and compares it with the project's file: the clocks by
name, period and source, the unconstrained endpoints, and the worst setup
and hold slack at the slow and fast corners, which must agree to the
picosecond. No endpoint may stay unconstrained, except the reset pins of
the lane instances at the top in ``func``. The lane's Liberty times only
the release of those pins, so their asserting edge has no arc there. Flat
timing covers the same paths. The reports go to ``build/handoff/reports/``.

In the same run ``flow/handoff/lef_compare.py`` compares the abstract of
each level with the pin table of release 1.1
(``flow/handoff/release_1_1_pins.csv``): the outline, every pin's name,
direction, use, layers and shapes to the nanometre, and the obstructions
must be equal, and each difference is reported with the pin's name.
``scripts/spare_inventory.py`` lists each level's spare cells from its
final DEF and checks every cluster against the level's flow settings
(Lowick-FRX integration notes, Spare cells). A spare counts as used once
a tied input has left its cluster's tie net of its level, and then its
output must drive a load. A spare with every tied input in place must leave
its output open, where a flop's ``Q`` counts only beyond its chain. A spare
flop's ``CLK``, ``SCE`` and ``SCD`` must be on no tie net.

For a change on the routed top, ``flow/handoff/gds_layers.py`` compares the
top's GDS with the base top's, cell by cell and layer by layer. A shape
counts once in each cell that draws it, and a placement added or removed
counts on every layer of the placed cell. Only the metal and via layers
from ``Metal1`` to ``TopMetal2`` may differ, and at least one must.
``flow/handoff/scan_chains.py`` traces every chain of the hand-off netlists
and of the base top's, and fails where a chain loses a flop of the base or
gains a flop that is no spare, or where a spare flop, used or not, is in no
chain.

Bad inputs
----------

Each check must fail on a bad input in ``tests/cases/``, for every line of
the case's ``.expect`` file. ``make own-checks-bad`` runs the bad input of
each check of ``make own-checks``, and those of the constraint read-back,
the metal-only ECO stage, the tracker cases and the predictor cases, and
fails unless each is caught. The timing cases run on the lane alone.

.. list-table:: Bad inputs of ``make own-checks-bad``
   :header-rows: 1

   * - target
     - bad input
     - expected failures
   * - ``flat-timing-bad``
     - ``flat_timing_bad.sdc``, setup uncertainty of 7.2 ns and hold of
       3.0 ns
     - setup and hold at both corners
   * - ``clock-tree-bad``
     - ``clock_tree_bad.sdc``, one leaf buffer of each tree slowed 30 and
       50 times, and the timing arcs of one clock gate of the cell stage
       disabled
     - insertion and skew of both clocks, and the 64 flops behind the gate
       as gated sinks and as sinks that no clock reaches
   * - ``gray-report-bad``
     - ``gray_report_bad.sdc``, the launch register of write pointer bit 3
       slowed 15 times
     - datapath and spread of the write bus
   * - ``tm2-spacing-bad``
     - ``tm2_bad.py``, which writes a GDS of five pairs of lines of which
       two are 4 um apart
     - the two close pairs
   * - ``scan-shift-bad``
     - ``scan_shift_bad_lane.v``, one flop of chain 1 with its scan enable
       tied low
     - chain 1
   * - ``xcheck-bad``
     - ``xcheck_bad_lane.v``, a lane whose ``lane_up`` has no reset
     - ``lane_up``
   * - ``floorplan-bad``
     - the placed lane, rewritten by ``misuse_spares.tcl`` with one
       inverter used as a change would, one unused nand2 with an input on a
       functional net, one nor2 input left floating, one mux2 used with its
       select and data 0 still tied, one flop used as a change would, one
       flop taken out of its chain, and one taken out of its chain and off
       its clock tree
     - ``scan_coverage``, ``spare_ties``, ``spare_floating``,
       ``spare_use``, ``spare_clock`` and ``spare_scan``
       (``floorplan_spares_used_lane.expect``), each of which passes on the
       placed lane, no other item, and the inverter listed as used
   * - ``read-capture-bad``
     - the final lane, rewritten by ``read_capture_far_flop.tcl`` with the
       first capture flop by name of the odd SRAM's ``B_DOUT[5]`` moved so
       that its ``D`` pin lies 100 um from the pin
     - that bit and the odd SRAM, and no other item, so the final lane must
       pass the check first
   * - ``sdc-readback-bad``
     - ``sdc_readback_bad.sdc``, the lane's standalone ``func``
       constraints with ``rxclk`` removed
     - the clock, the unconstrained endpoints and the slack
   * - ``eco-checks-bad``
     - the trial change (``eco_trial_rtl.patch`` and
       ``eco_trial_bench.patch``) on the routed top, once through the patch
       finder without the spare pool and once through the metal-only stage
       with a reach of 50 um
     - the finder stops on registers of the layout gone from the new
       netlist, and the stage runs and stops on no unused repeater spare
       within reach
   * - ``tracker-cases-bad``
     - ``tracker_narrow_bypass.patch``, which limits the tracker's early
       entry read to bypassing a decision on the same source, with each
       ``tracker_bypass_*.case``
     - each bypass case, with the RTL assertion on the early entry and an
       expectation not seen
   * - ``predictor-cases-bad``
     - ``predictor_far_cell.case`` on the predictor with an 18-cycle slot,
       at 6.6667 ns
     - the RTL assertion on the cells counted due, and the bench's own
       check of the cells 44, 45 and 53 slots from the head
       (``predictor_slot_18.expect``)

``make tracker-mutants`` applies each ``tests/cases/tracker_mutant_N.patch``,
a survivor of the sign-off's mutant check of ``frx_top``, to a copy of the
tracker in ``build/tracker/mutants/N/`` and runs every tracker case on it.
Each mutant must fail a case that passes on the RTL, by a missed expectation
or an RTL assertion, and the target names the cases that catch it. A patch
that does not apply fails. Mutant 98 of run 28
(``tracker_equivalent_98.patch``) only lets source 11's gap age run while no
reader takes it, so no case can catch it. ``make tracker-equivalent`` runs it
beside the RTL under random heads, and the outputs and every other flop must
agree in every cycle. ``make tracker-equivalent-bad`` runs the same pair with
mutant 94 in place of mutant 98, and the pair must fail. ``make ci`` runs all
three targets.

Mutant 4 of the sign-off's mutant check of release 3.1 removes the reset of
``head_sequence`` from the lane's gated head-field register, so the field
keeps its value through a reset until the next head is presented. No output
of ``frx_top`` can differ. The head fields load at the edge where
``head_valid`` rises and hold while it stays high, and ``head_valid`` clears
in every reset, so the mutant's ``head_sequence`` differs only while
``head_valid`` is low. The top's input register takes both in the same cycle.
The merge's ``judge_sequence`` takes the field of the lane in turn in every
cycle, but ``judge_valid`` is set only by a pass, which needs that lane's
``head_valid``. The tracker uses ``judge_sequence`` only behind
``judge_valid``, in the write port's select, ``lost_amount``, the events, the
issue and ``command_valid``. The reorder buffer's table write address takes
the command's index in every cycle, and the SRAM and the bypass read it only
with the write enable. At the lane's port the field does differ after a
reset, but the header fields are defined only for a presented head
(Lowick-FRX specification, Lane to top interface), and ``frx_top_core`` is
their only reader.

``make lane-mutant-4`` supports the argument. It applies
``tests/cases/lane_mutant_4.patch`` to a copy of the head control in
``build/mutants/lane_4/`` and fails if the reset branch still assigns
``head_sequence``. It then runs the locked bench's twelve tests and its
random-start runs of ``reset_alone`` (seeds 1 to 5) on the copy, with every
lane patched, and each run must pass. A watcher bound into each head control
(``tests/mutants/frx_head_sequence_watch.sv``) prints the value that each
reset leaves, and every run must show at least one reset that left the field
unknown or nonzero. In the bench's four-state runs the field stays unknown
for more than 200 cycles after power-up, and in the random starts it keeps a
random value. No equivalence proof of the mutant was run.
``make lane-mutant-4-bad`` runs ``workload`` with
``lane_mutant_4_kept.patch``, which still clears the field, and both the
reset check and the count of stale resets must fail. The 17 runs take 100 to
120 s with three jobs, so ``make ci`` runs neither target, and you run them
by hand after a change to the lane's head control or to the top's merge,
tracker or reorder buffer.

``make predictor-cases`` runs the predictor alone on each
``tests/cases/predictor_*.case``, at 6.6667 ns and at 7.2727 ns, with the
RTL's slot time of 20 cycles and serve time of 40 cycles. The bench steps
the merge's current slot every 128 ns of simulated time and answers each
lookup with the lane and the slot distance that the case gives. Every
handoff is placed so that the predictor reads the current slot in the first
cycle of a slot, which gives a cell the latest arrival that the count must
cover. For each cell found, the bench prints the distance, the count and the
cycles until the merge steps past the cell's slot. It fails where a cell
counted due reaches the head after the budget, as the RTL assertion does.
``predictor_far_cell.case`` looks up cells 4 to 53 slots from the head, at
budgets from 300 to 1,024 cycles. With an 18-cycle slot at 6.6667 ns, the
cells 44, 45 and 53 slots away are counted due and reach the head 13 to 16
cycles after the budget, and ``make predictor-cases-bad`` must fail on them.
At 150 MHz an 18-cycle slot undercounts by 1.2 cycles a slot, which the 40
cycles of serve time cover up to 32 slots from the head, so the case needs
cells farther out. ``predictor_head_cells.case`` shows missing cells at the
heads of lanes in lockstep from the cycle before the handoff: with every
missing cell at a head and due the predictor must release in the cycle after
the handoff without a lookup, and with one cell missing from the heads or
past the budget it must look the cells up as before. ``make ci`` runs both
targets.

Among the tracker's cases, ``tracker_flush.case`` raises the outage flag on a
source with an open packet and a stored cell: the gap at *E* must be declared
lost with one abort beat, the stored cell freed while discarding, the empty
source marked unsynchronized, a head that is no start then dropped and the
next start forwarded.

``make gate-test`` runs the gate bench (``tests/gates/frx_gates_tb.sv``) on
the top's RTL with an idle line. In each step it counts the edges that every
clock gate of the top passes and compares them with the step's count. No
gate may pass an edge while the line and the port are idle, and each bank
that a ``BUDGET`` write, a top counter read or a ``COUNTER_CLEAR`` write
loads must take exactly one. With ``scan_en`` alone and with ``test_mode``
alone, every gate must pass every edge of its clock. The locked bench holds
both test controls low, so a mutant that drops ``scan_en`` from the test
enable survives the sign-off's mutant check.
``make gate-test-bad`` runs the gate bench with that mutant
(``gates_mutant_24.patch``), and the ``scan_en`` step must fail while the
other five pass. ``make ci`` runs both targets.

The hand-off's checks have bad inputs of their own. Each runs by its own
target, and ``make own-checks-bad`` runs them as well.

.. list-table:: Bad inputs of the hand-off's checks
   :header-rows: 1

   * - target
     - bad input
     - expected failures
   * - ``lef-pins-bad``
     - ``lef_pins_bad.py``, which writes the top's abstract from the pin
       table of release 1.1 with one pin moved 0.48 um, one turned into
       an output, one on another layer, one left out, one added and the
       outline 0.48 um wider
     - the six changes and no other
   * - ``spare-inventory-bad``
     - ``spare_inventory_bad.def``, two lane clusters read with
       ``spare_inventory_bad_settings.tcl``. One has its inverter misnamed,
       its ``a22oi`` missing, and a tie net that drives 9 inputs, the
       flop's ``CLK`` among them. In the other the ``mux2`` is used
       correctly, a ``nor2`` is used with its output open and a ``nand2``
       drives a load with both inputs tied.
     - the name, both missing kinds, the tie net, the flop off its clock
       tree, both misused spares and the number of clusters, with the
       ``mux2`` listed as used with its nets and the tie-high cells counted
   * - ``gds-layers-bad``
     - the base top's GDS against itself, and ``gds_layers_bad.py``, which
       copies it with one square added on ``Cont`` in the top cell
     - no layer differs, and ``Cont`` lies below ``Metal1``
   * - ``scan-chains-bad``
     - ``scan_chains_bad.py``, which copies the base top's netlist with
       ``top_spare_c00_sdfrbpq_0`` taken out of its chain
     - the spare flop in no chain, and the chain that lost it
   * - ``handoff-power-bad``
     - ``power_table_bad.py``, which writes three lane sign-off folders
       from ``power_table_bad_lane.json`` and ``power_table_bad_lane.tsv``.
       In the first the report counts the buffer ``_0412_`` in the clock
       tree, where its name puts it in the logic. The second has the
       instance table cut inside its last line, and the third a report
       without the power check.
     - the clock tree and logic each 0.0135 mW off, with the other groups
       passing, the line cut short, and the missing power check
   * - ``power-reorder-bad``
     - ``power_reorder_bad.py``, which writes six inputs from the same
       lane report: the report of the workload run, a power check that
       failed on 61% of the pins annotated, a folder with no report, a top
       that counts its lanes at 14.41 mW beside a lane run of 1.79 mW, a
       top of 60 mW whose instances sum to 1.79 mW and that names no lane
       figure, and a copy of ``signoff/frx_lane.toml`` that sets the
       workload already
     - the run that is not ``test=reorder``, the check's own failed item,
       the missing report, the lanes counted at another figure, the top
       whose lanes can't be accounted for, and the configuration that is
       not copied

The flow's floorplan check has two bad cases of its own, which the flow
targets run.

.. list-table:: Bad inputs of the flow's floorplan check
   :header-rows: 1

   * - target
     - bad input
     - expected failures
   * - ``check-floorplan-bad``
     - ``floorplan_bad_lane.def``, a small lane read with
       ``floorplan_bad_lane_settings.tcl``
     - the items of ``floorplan_bad_lane.expect``: orientation, pin sides,
       signal layers, the layer, halo and utilization settings, keep-out,
       chain 0, scan coverage and utilization
   * - ``check-floorplan-spares-bad``
     - the placed lane less the spare cluster whose loss leaves a register
       farthest out, written by ``drop_spare_cluster.tcl``, which joins the
       chain around the dropped flop
     - ``spare_reach`` alone, which passes on the placed lane

Last run
--------

The last run of every check was release 3.1's (run 32), in ``make signoff``
on the gated layouts at 150 MHz. Every check passed.

.. list-table:: Results (run 32)
   :header-rows: 1

   * - check
     - result
     - limit
   * - flat timing, ``func``, setup (slow) and hold (fast)
     - 0.068 ns, 0.058 ns
     - 0
   * - flat timing, ``shift``, setup (slow) and hold (fast)
     - 1.277 ns, 0.056 ns
     - 0
   * - ``core_clk`` insertion and skew, slow, through 452 clock gates to
       15,511 gated sinks, none unreached
     - 2.620 to 3.020 ns, skew 0.401 ns
     - 5.1 ns, 0.6 ns
   * - ``rxclkN`` insertion and skew, slow
     - 0.868 to 1.062 ns, skew 0.193 ns at the most
     - 2.7 ns, 0.5 ns
   * - ``reg_clk`` insertion and skew, slow
     - 0.473 to 0.499 ns, skew 0.026 ns
     - 2.7 ns, 0.5 ns
   * - Gray pointer buses, all eight at both corners
     - datapath 0.464 ns, spread 0.077 ns at the most
     - 4.0 ns, 1.0 ns
   * - TopMetal2 spacing
     - 78 wide lines, closest 15.0 um
     - 5.0 um
   * - scan shift, top
     - chains 0 to 4 of 1,901, 1,901, 1,901, 1,898 and 141 flops
     - exact length
   * - scan shift, lane
     - chains of 692 and 2,276 flops
     - exact length
   * - unknown outputs after reset
     - none
     - none
   * - floorplan, spares of the top
     - 66 clusters, 594 unused spares on their ties, 66 spare flops on
       their domain's tree and in a chain, reach 192.3 um, 1.71% of cells
     - 200 um, 2%
   * - floorplan, spares of the lane
     - 20 clusters, 180 unused spares on their ties, 20 spare flops on
       their domain's tree and in a chain, reach 191.7 um, 1.93% of cells
     - 200 um, 2%

The scan chains count every spare flop. The gates leave the chains as they
were, since every gate is open in ``shift``.
