ECOs on the released layout
===========================

A functional change after a release can be made on the routed top in metal
alone, on the spare cells that the base placed. You write the change as
patches to copies of ``rtl/`` and ``tb/``, and a scripted stage finds the
logic that the routed top lacks, binds it to unused spares and routes the
touched nets again. No cell is added, removed, resized or moved, so the
base layers stay as they are, and ``make layout`` still builds the
released database from ``rtl/`` and ``tb/``.

Changes taken into the RTL
--------------------------

Both changes made so far are now part of ``rtl/`` and ``tb/``, and their
patches and sign-off configurations have left main. No target of
``make ci``, ``make early``, ``make signoff``, ``make release`` or
``make handoff`` applies them.

.. list-table::
   :header-rows: 1

   * - change
     - function
     - made on
     - taken into the RTL
   * - ECO 1
     - ``STATUS`` bit 9, ``DROP_SEEN``
     - release 1.0, by the stage that places new cells (run 18), giving
       release 1.1
     - release 2.0
   * - ECO 2
     - ``STATUS`` bit 10, ``EGRESS_HELD``
     - release 2.0, in metal alone on its spares (runs 22 and 23), giving
       release 2.1
     - release 3.0

ECO 1 was one flop in the top counters and a new fan-in of bit 9 of the
status port's read data. The stage added 12 cells, swept 6, moved none and
routed 44 nets again. Its first patch matched a net that differs from the
right one only when a counter saturates, and the sign-off's equivalence
check caught it. The patch finder has drawn biased states since.

ECO 2 was one flop in the top counters, its copy registered at the status
port and a new input of bit 10 of the read data. It took 18 of release
2.0's 520 unused spares (two flops, six gates and ten repeater stages).
Most ``core_clk`` leaves of release 2.0 already drove eight sinks, so its
flops took leaves 351 um and 196 um away, and its unit-drive repeaters
needed a pipeline flop halfway along a net of 3.4 mm. Release 3.0's base
was changed for both lessons (Lowick-FRX specification, Spare cells).

Rebuilding release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 is commit ``5be7496``. Point ``build/`` at an empty folder and
run::

   git checkout 5be7496
   make signoff
   make release
   make handoff

At that commit ECO 1 is applied to copies under ``build/eco1``, and
``make signoff`` signs it off as ``frx_top_eco1`` beside ``frx_lane`` and
release 1.0's ``frx_top``.

Rebuilding release 2.1
~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 is commit ``a2df4fe``. Point ``build/`` at an empty folder and
run::

   git checkout a2df4fe
   make signoff
   make release
   make handoff

At that commit ``make signoff`` rebuilds release 2.0's layouts, applies
ECO 2 to copies under ``build/eco2`` and signs it off as ``frx_top_eco2``
beside ``frx_lane`` and release 2.0's ``frx_top``. Release 2.0 itself is
commit ``1f70e63``.

Rebuilding release 3.0
~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 is commit ``d209219``, whose layouts were built from
``13ec00d`` in run 28. Point ``build/`` at an empty folder and run::

   git checkout d209219
   make signoff
   make release
   make handoff

At that commit ``make signoff`` rebuilds release 3.0's layouts of both
levels, with no clock gate at the top.

Making a change on release 3.1
------------------------------

You give the change a name, which every file and target of it carries.

.. list-table::
   :header-rows: 1

   * - file
     - what it holds
   * - ``eco/NAME_rtl.patch``
     - the RTL change, against ``rtl/``
   * - ``eco/NAME_bench.patch``
     - the bench change, against a copy of ``tb/``, if the change needs one
   * - ``eco/frx_top_NAME.json``
     - the design description of the patched copies, for sign-off
   * - ``signoff/frx_top_NAME.toml``
     - the change's sign-off configuration, with its ``[frozen]`` table and
       goals
   * - ``eco/patch_cones.py``
     - the patch finder, shared by every change
   * - ``eco/metal_stage.tcl``
     - the metal-only stage on the spares, shared by every change
   * - ``eco/patch_stage.tcl``
     - the stage that places new cells instead, for a change that may touch
       the base layers
   * - ``eco/eco.mk``
     - the make rules

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make eco-layout ECO_NAME=NAME``
     - the patched copies in ``build/NAME``, their synthesis, the patch, the
       metal-only stage and the GDS
   * - ``make eco-patch ECO_NAME=NAME``
     - the same without the GDS
   * - ``make eco-bench ECO_NAME=NAME``
     - every bench run on the patched RTL and bench
   * - ``make eco-own-checks ECO_NAME=NAME``
     - the project's own checks on the changed top with the released lane,
       into ``build/checks-NAME``
   * - ``make eco-checks-bad``
     - the patch finder without the spare pool, and the stage with a reach
       of 50 um, each of which must stop (on the trial change unless
       ``ECO_NAME`` names another)

``ECO_STAGE_REACH`` sets the longest wire of one spare stage (400 um by
default), ``ECO_THREADS`` the router's threads (4), and ``ECO_PATCH_DIR``
the folder of the patches (``eco``). ``ECO_STAGE=place`` selects the stage
that places new cells, followed by the flow's setup and hold ECO, as ECO 1
was made.

Spares of the base
~~~~~~~~~~~~~~~~~~

Every spare cluster of the top holds 12 cells (Lowick-FRX specification,
Spare cells). Since release 3.0 each spare flop is a sink of its domain's
clock tree, on a leaf that no clock gate drives, and a member of that
domain's scan chain, with ``D`` on a
tie-low and ``RESET_B`` on a tie-high. The nand2 and o21ai inputs are held
high on the cluster's ``sg13g2_tiehi``, every other gate input is held low,
and the ``sg13g2_buf_4`` is the repeater. A spare counts as unused while
each tied input sits on a tie cell of its own cluster at the level that
the flow gave it.

A nand2 with ``B`` left on its tie-high is an inverter, and an o21ai with
``B1`` left there is a nor2. The stage uses these forms, and it lifts
every input that the patch wires, so a nand2 used as a nand2 has both
inputs taken off the tie.

Steps of the stage
~~~~~~~~~~~~~~~~~~

``make eco-layout`` runs these steps, each only when its inputs' content has
changed:

1. The RTL and bench patches are applied to copies of ``rtl/`` and ``tb/``
   in ``build/NAME``.
2. The patched RTL is synthesized as the release was, with the lane as a
   black box.
3. ``patch_cones.py`` sets every cell named ``top_spare`` apart as the
   pool, then simulates the routed netlist and the new netlist from the
   same random states, with ``scan_en`` at 0. The states come in blocks in
   which a one has a chance of 1/2, 1/4, 3/4, 1/16, 15/16, 1/64 or 63/64,
   so that wide compares and saturation corners are reached. A register
   input whose values differ is changed, and a register that the layout
   lacks is new. A net counts as carried when a layout net has the same
   values in every state and reads the same registers and ports, and a
   constant is marked as a tie.
4. A changed input that equals its old value while a new register is 0 is
   rectified as its old net OR (that register AND a product of one to three
   carried nets). Any other changed input and each new register's input are
   walked back through the new netlist to carried nets. Every gate is then
   expressed in the pool's kinds (a buffer as the ``sg13g2_buf_4``, a
   nand3 as two nand2 and an inverter, and so on), and the finder stops on
   a gate that has no such form.
5. Each patch cell gets an anchor, the median of the registers and ports
   that its function reads. A cell that feeds a changed input is anchored at
   that register. The anchor places the new registers, and a gate only
   where it has neither a bound load nor a layout input.
6. ``metal_stage.tcl`` opens the routed top and gives each new register the
   unused spare flop on its clock's tree nearest its anchor. The flop keeps
   its ``CLK``, ``SCE``, ``SCD`` and the net on its ``Q``, so its chain is
   unchanged. Only ``D`` is rewired, and ``RESET_B`` from the nearest copy
   of the synchronized core reset with room, or left on its tie-high where
   the new register has no reset.
7. The gates are bound from the registers back to the layout nets, one
   logic level at a time, so that each gate comes after one of its loads.
   A gate takes a spare in the cluster of a bound load while one of its
   kinds is left there. Its own kind goes first, then a kind that computes
   the same with joined inputs or with an input left on its tie. Where the
   load's cluster has none left, the gate goes to the cluster that needs
   the least new wire to its bound loads and drivers and to the nearest
   copy of each layout net that it reads. A cone therefore stays in its
   register's cluster, and only the gates nearest the layout nets spill
   into a second one. The log names each gate's cluster and counts the
   patch nets between clusters. ``dont_touch`` is lifted from the chosen
   spares and the tie nets that they leave. A carried net is tapped at its
   copy nearest the spare that has room under the fanout limit of 8, and
   the stage stops if no copy has room.
8. A wired net whose nearest pin lies more than the stage reach from a load
   is carried through repeater stages, each within reach of the last and
   nearest the load. The stage takes a ``sg13g2_buf_4`` where one lies
   within reach and closer to the load, and an inverting spare otherwise,
   with an even count of inverting stages. It stops if no repeater lies
   within reach. A flop's clock, scan pins and chain load are never
   carried or routed again.
9. ``dont_touch`` is set again on the used spares and the tie nets. Only the
   nets whose pins changed are routed again, incrementally. The stage stops
   if a net of a used spare drives more than 8 loads, if the new wires break
   the antenna rule, or if any cell was added, removed, resized or moved.
   It writes ``9_eco`` and ``spare_map.txt`` (patch cell to spare with the
   inputs taken off their ties, repeater stages, taps and nets routed
   again) in ``build/NAME/flow/frx_top``, and reports the timing through
   the wired pins at both corners.
10. The GDS merge then runs on that database unchanged.

The patch is found by simulation, so it proves nothing by itself. A net that
only an unusual state tells apart can still pass for another. The sign-off's
equivalence check proves the final netlist against the new synthesis.

The trial change
----------------

The change named ``eco_trial`` is the stage's own test. Its patches stand in
``tests/cases/eco_trial_rtl.patch`` and ``tests/cases/eco_trial_bench.patch``,
and ``ECO_PATCH_DIR`` points there for that name alone. It adds ``STATUS``
bit 11, a flop in the status port that is set when a lane that was up goes
down and is cleared by the core reset and the counter clear, and its read
at bit 11 of the read data. The bench patch only frees bit 11 from the
reserved-bits check. The trial has no sign-off configuration and is never
released. Run it with::

   make eco-layout ECO_NAME=eco_trial
   make eco-own-checks ECO_NAME=eco_trial
   make eco-checks-bad

``make own-checks-bad`` runs the last of these. Without the pool the finder
stops on the spare flops (66 on release 3.1's base) as registers gone from
the new netlist, and with a reach of 50 um the stage stops before it
routes, with ``no unused repeater spare within 50.0 um``.

.. list-table:: The trial on release 3.0's and release 3.1's bases
   :header-rows: 1

   * - figure
     - 3.0, reach 400 um
     - 3.0, reach 300 um
     - 3.1, reach 400 um
   * - patch: changed inputs, new registers, gates
     - 1, 1, 14
     - 1, 1, 14
     - 1, 1, 14
   * - spares used, of those unused
     - 15 of 585
     - 17 of 585
     - 16 of 594
   * - repeater stages
     - 0
     - 2 (``sg13g2_buf_4``)
     - 2 (``sg13g2_buf_4``)
   * - nets routed again
     - 37
     - 41
     - 38
   * - worst setup slack through the patch, slow corner
     - +0.32 ns
     - +0.40 ns
     - +1.00 ns
   * - worst hold slack through the patch, fast corner
     - +0.35 ns
     - +0.28 ns
     - +0.29 ns
   * - cells added, removed, resized or moved
     - 0
     - 0
     - 0
   * - antenna violations
     - 0
     - 0
     - 0

Every cluster of release 3.1's base holds one spare of each gate kind, and
the new flop's cone has ten gates, five of them inverters. When each gate
took the spare nearest its own anchor, the cone alternated between clusters
c03 and c10 and crossed between them four times on drive-1 spares. The path
from lane 2's ``lane_up`` then missed flat setup at the slow corner by
0.288 ns. Bound from the flop back, six of the cone's gates stay in the
flop's cluster c03, three go to c09 and one to c10, and four patch nets
cross between clusters. The worst path into the flop, from lane 3's
``lane_up``, stays in c03 and meets flat setup with 1.467 ns to spare. The
worst setup slack through the patch is now on the read of bit 11 (+1.00 ns).

Sign-off
--------

Each change has a sign-off configuration of its own,
``signoff/frx_top_NAME.toml``, with limits equal to the top's and the top's
views, modes and crossings. Its ``[frozen]`` table starts from the released
top's ``final.def`` and keeps the ports, pins, pin order, outline,
placement, base layers and clock tree. A used spare flop was already a sink
of its leaf, so the clock tree needs no exception for it. The goals bound
the change: no cell added, removed, resized or moved, and the nets routed
again with some room for neighbouring wires that the router moves. The
patch is derived from one release database, so a change moved to another
release needs it derived again.

Limits
------

The stage works on the top only. A change in a lane would need the lane's
own views rebuilt and the top's timing against them, which no target does.
A spare flop serves only the domain of its cluster, so a new register far
from every spare flop of its clock takes a distant one. The reach counts
Manhattan distance between cell centres. Neighbouring clusters can stand
more than 300 um apart across the SRAMs, so a reach below that can stop the
stage where a patch net crosses such a gap, as the trial did at 250 um on
release 3.0's base.

The binding follows the logic and the wire, not the timing. A gate that
spills out of its load's cluster can sit on a late path. In the trial on
release 3.1 the inverter of lane 2's ``lane_up`` takes 1.1 ns on a drive-1
spare in c10, and that path keeps 2.07 ns. Read the patch paths in the log
before a change is signed off.
