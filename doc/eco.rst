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

The change was made with the stage that the next section describes (run 18).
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
   * - ``signoff/NAME.toml``
     - the change's sign-off configuration, with its ``[frozen]`` table and
       goals
   * - ``eco/patch_cones.py``
     - the patch finder, shared by every change
   * - ``eco/patch_stage.tcl``
     - the patch stage, shared by every change
   * - ``eco/eco.mk``
     - the make rules

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make eco-layout ECO_NAME=NAME``
     - the patched copies in ``build/NAME``, their synthesis, the patch, the
       patch stage, the setup and hold ECO and the GDS
   * - ``make eco-bench ECO_NAME=NAME``
     - every bench run on the patched RTL and bench
   * - ``make eco-patch ECO_NAME=NAME``
     - the same as ``eco-layout`` through the patch stage, without the setup
       and hold ECO and the GDS
   * - ``make eco-own-checks ECO_NAME=NAME``
     - the project's own checks on the changed top with the released lane,
       into ``build/checks-NAME``

``make eco-layout`` runs these steps, each only when its inputs' content has
changed:

1. The RTL and bench patches are applied to copies of ``rtl/`` and ``tb/``
   in ``build/NAME``.
2. The patched RTL is synthesized as the release was, with the lane as a
   black box.
3. ``patch_cones.py`` simulates the routed release netlist and the new
   netlist from the same random states, with ``scan_en`` at 0. The states
   come in blocks in which a one has a chance of 1/2, 1/4, 3/4, 1/16,
   15/16, 1/64 or 63/64, so that wide compares and saturation corners are
   reached. A register input whose values differ is changed, and a register
   that the layout lacks is new. The script then walks each changed input's
   fan-in in the new netlist back to nets that the layout already carries.
   A net counts as carried when a layout net has the same values in every
   state and reads the same registers and ports.
4. ``patch_stage.tcl`` opens the routed release top and adds the new cells
   (``NAME_cell_N``) and the new registers, under their synthesized names
   and as their scan twins. Each cell is placed at the mean of its pins, ten
   times over, and legalized with every other cell locked, so no start cell
   moves. A carried net is taken at the copy nearest the cell that can still
   take a load under the fanout limit of 8. Where every copy is full, the
   nearest copy hands its two nearest loads to a new buffer
   (``NAME_split_N``).
5. Each new register is clocked from the nearest leaf of its clock with
   room, and stitched into the scan chain just ahead of the nearest scan
   flop of that clock. Its scan enable comes from the nearest copy of
   ``scan_en`` with room.
6. The changed register inputs move to the new logic, and the old fan-in is
   swept back as far as nothing else loads it. Registers, SRAMs, lanes and
   clock cells are never swept.
7. Only the nets whose pins changed are routed again, incrementally. The
   stage stops if the new wires break the antenna rule, fills the rows and
   writes ``8_final`` in ``build/NAME/flow/frx_top``.
8. The release's own setup and hold ECO (``flow/eco.tcl``) and the GDS merge
   then run on that database unchanged.

The patch is found by simulation, so it proves nothing by itself. A net that
only an unusual state tells apart can still pass for another. The sign-off's
equivalence check proves the final netlist against the new synthesis.

Sign-off
~~~~~~~~

Each change has a sign-off configuration of its own, ``signoff/NAME.toml``,
with limits equal to the top's and the top's views, modes and crossings. ``frx_top_eco1``'s configuration at commit ``5be7496`` is a worked
example. Its ``[frozen]`` table starts from the released top's
``final.def`` and keeps the ports, pins, pin order, outline, placement and
clock tree. Each exception names a cell that the change adds to a clock leaf
or sweeps, with the reason. The goals bound the change by the patch's
report: cells added (the patch and one buffer for each net split at its
fanout limit), cells removed (the swept fan-in), no cell moved, and the nets
routed again with some room for neighbouring wires that the router moves.
The patch and its exceptions are derived from one release database, so a
change moved to another release needs them derived again.

No target of ``make ci``, ``make signoff`` or ``make release`` takes a
change until it is listed in ``eco/eco.mk``.

Limits
~~~~~~

The stage works on the top only, and places new cells in free sites, so it
changes the base layers. A metal-only change must instead rewire the spare cells
that release 2.0 placed in both levels (Lowick-FRX specification, Spare
cells). Mapping a patch onto the spares is not scripted yet.
