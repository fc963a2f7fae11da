ECOs on the released layout
===========================

A functional change after a release can be made on the routed top without
running the flow again. The change stands in ``eco/`` as patches to copies of
``rtl/`` and ``tb/``, and a scripted stage applies it to the routed
database. The release's RTL, bench, constraints and flow stay as they are,
so ``make layout`` still builds the released database.

ECO 1: STATUS drop flag
-----------------------

ECO 1 added ``STATUS`` bit 9, ``DROP_SEEN`` (Lowick-FRX interface, Register
map), to the routed top of release 1.0, and release 1.1 is release 1.0 with
ECO 1. The RTL change was one flop in the top counters, set by top counters
3 to 7 and cleared by the core reset and the counter clear, and a new
fan-in for bit 9 of the status port's read data. The lane did not change.

The change was made with the stage that places new cells (``ECO_STAGE=place``, run 18).
The patch held ten gates and one flop. The stage added 12 cells, the patch
and one buffer for a net whose every copy was at the fanout limit, swept the
6 cells of the old fan-in, moved no cell and routed 44 nets again (54 as
sign-off counts them). The flop took a ``core_clk`` leaf from 7 to 8 sinks
and went into ``core_clk`` chain 1. The first patch had matched a net that
differs from the right one only when a counter saturates, and the sign-off's
equivalence check caught it. The patch finder has drawn biased states since.

ECO 1 was signed off as ``frx_top_eco1``. Its ``[frozen]`` table started from
release 1.0's routed top and kept the ports, pins, pin order, outline,
placement and clock tree, with the new flop and the six swept cells as its
only exceptions. Its goals bounded the change at 12 cells added, 6 removed,
none moved and 60 nets routed again.

From release 2.0, ECO 1 is part of ``rtl/`` and ``tb/``, whose files equal
release 1.1's patched copies (commit ``fbbe6e9``). Its patches and
``frx_top_eco1``'s configuration are removed, and no target of ``make ci``,
``make early``, ``make signoff``, ``make release`` or ``make handoff``
applies them.

Rebuilding release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 is commit ``5be7496``. Run 19 built it from commit ``9d0679d``,
which differs from it only in documents, records and the hand-off's power
step. To rebuild it, point ``build/`` at an empty folder and run::

   git checkout 5be7496
   make signoff
   make release
   make handoff

At that commit ECO 1 is applied to copies under ``build/eco1``, and
``make signoff`` signs it off as ``frx_top_eco1`` beside ``frx_lane`` and
release 1.0's ``frx_top``.

ECO 2: STATUS egress-held flag
------------------------------

ECO 2 adds ``STATUS`` bit 10, ``EGRESS_HELD`` (Lowick-FRX interface,
Register map), to the routed top of release 2.0 in metal alone, on the
spare cells that release 2.0 placed, and release 2.1 is release 2.0 with
ECO 2. The RTL change is one flop in the top counters, set by a
``core_clk`` cycle with ``egress_valid`` high and ``egress_ready`` low and
cleared by the core reset and the counter clear, its copy registered at the
status port, and a new input of bit 10 of the status port's read data. The
lane does not change. The change stands in ``eco/eco2_rtl.patch`` and
``eco/eco2_bench.patch``, and ``make signoff`` signs it off as
``frx_top_eco2`` beside ``frx_lane`` and release 2.0's ``frx_top``.

Release 2.0 is built from ``rtl/`` and ``tb/`` as they stand, so
``make layout`` still builds release 2.0's database at every later commit.
Release 2.0 itself is commit ``1f70e63``.

Making a change
---------------

You give the change a name, which every file and target of it carries.

.. list-table::
   :header-rows: 1

   * - file
     - what it holds
   * - ``eco/NAME_rtl.patch``
     - the RTL change, against ``rtl/``
   * - ``eco/NAME_bench.patch``
     - the bench change, against ``tb/``, if the change needs one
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
   * - ``make eco-bench ECO_NAME=NAME``
     - every bench run on the patched RTL and bench
   * - ``make eco-patch ECO_NAME=NAME``
     - the same as ``eco-layout`` without the GDS
   * - ``make eco-own-checks ECO_NAME=NAME``
     - the project's own checks on the changed top with the released lane,
       into ``build/checks-NAME``
   * - ``make eco-checks-bad ECO_NAME=NAME``
     - the patch finder without the spare pool, and the stage with a reach
       of 50 um, each of which must stop

``ECO_STAGE=place`` selects the stage that places new cells, followed by the
release's setup and hold ECO, as ECO 1 was made. ``ECO_STAGE_REACH`` sets the
longest wire of one spare stage (400 um by default).

``make eco-layout`` runs these steps, each only when its inputs' content has
changed:

1. The RTL and bench patches are applied to copies of ``rtl/`` and ``tb/``
   in ``build/NAME``.
2. The patched RTL is synthesized as the release was, with the lane as a
   black box.
3. ``patch_cones.py`` sets the unused spares (prefix ``top_spare``) apart as
   the pool, then simulates the routed release netlist and the new netlist
   from the same random states, with ``scan_en`` at 0. The states come in
   blocks in which a one has a chance of 1/2, 1/4, 3/4, 1/16, 15/16, 1/64 or
   63/64, so that wide compares and saturation corners are reached. A
   register input whose values differ is changed, and a register that the
   layout lacks is new. A net counts as carried when a layout net has the
   same values in every state and reads the same registers and ports.
4. A changed input that equals its old value while a new register is 0 is
   rectified as its old net OR (that register AND a product of one to three
   carried nets, each taken true or inverted). The product is built from
   nand2, nor2 and inverters at the least cost. Any other changed input and
   each new register's input are walked back through the new netlist to
   carried nets. Every gate is then expressed in the spare kinds, and the
   script stops on a gate that has no such form.
5. Each patch cell gets an anchor, the median of the registers and ports
   that its function reads. A cell that feeds a changed input is anchored at
   that register, and a new register that reads only new registers halfway
   between its source and its loads.
6. ``metal_stage.tcl`` opens the routed release top and gives each patch
   cell the unused spare of its kind, or of a kind that computes the same
   with joined inputs, nearest its anchor. It lifts ``dont_touch`` from the
   chosen spares and the tie nets that they leave, and moves their inputs
   off the ties. A carried net is tapped at its copy nearest the spare that
   has room under the fanout limit of 8. The stage stops if no copy has room.
7. Each new register is clocked from the nearest leaf of its clock with
   fewer than 8 sinks, and goes into the scan chain just ahead of the
   nearest chain flop on that leaf. Its reset comes from the nearest copy of
   the synchronized core reset with room (behind the test-mode multiplexer),
   and its scan enable from the nearest copy of ``scan_en`` with room.
8. A net whose nearest pin lies more than the stage reach from a load is
   carried through spare inverting stages (inverter, or nand2 or nor2 with
   joined inputs), each within the reach of the last and nearest the load, in
   an even count. The stage stops if no such spare lies within reach.
9. ``dont_touch`` is set again on the used spares and the tie nets. Only the
   nets whose pins changed are routed again, incrementally. The stage stops
   if the new wires break the antenna rule or if any cell was added,
   removed, resized or moved, and writes ``9_eco`` and ``spare_map.txt``
   (patch cell to spare, repeater stages, taps and nets routed again) in
   ``build/NAME/flow/frx_top``.
10. The GDS merge then runs on that database unchanged.

The patch is found by simulation, so it proves nothing by itself. A net that
only an unusual state tells apart can still pass for another. The sign-off's
equivalence check proves the final netlist against the new synthesis.

Sign-off
~~~~~~~~

Each change has a sign-off configuration of its own,
``signoff/frx_top_NAME.toml``, with limits equal to the top's and the top's
views, modes and crossings. Its ``[frozen]`` table starts from the released
top's ``final.def`` and keeps the ports, pins, pin order, outline,
placement, base layers and clock tree. Each used spare flop is an exception
of the clock tree, with the reason, since it becomes a new sink of a leaf.
The goals bound the change: no cell added, removed, resized or moved, and
the nets routed again with some room for neighbouring wires that the router
moves. The patch and its exceptions are derived from one release database,
so a change moved to another release needs them derived again.

Limits
~~~~~~

The stage works on the top only. A change in a lane would need the lane's
own views rebuilt and the top's timing against them, which no target does.
Unit-drive spares limit how far a patch net reaches in one cycle
(Lowick-FRX specification, Spare cells).
