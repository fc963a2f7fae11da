ECOs on the released layout
===========================

Release 1.1 is release 1.0 with one functional ECO on the routed top. The
release's RTL, constraints and flow scripts stay as they are, so ``make
layout`` still builds release 1.0, and the ECO runs as a scripted stage on
that routed database. The lane is not changed: the ECO reads release 1.0's
lane views and its sign-off report.

ECO 1: STATUS drop flag
-----------------------

ECO 1 adds ``STATUS`` bit 9, ``DROP_SEEN`` (Interface, Register map). It is
one flop in the top counters, set by top counters 3 to 7 and cleared by the
core reset and the counter clear, and a new fan-in for bit 9 of the status
port's read data.

.. list-table::
   :header-rows: 1

   * - file
     - what it holds
   * - ``eco/frx_top_eco1_rtl.patch``
     - the RTL change, against ``rtl/``
   * - ``eco/frx_top_eco1_bench.patch``
     - the bench change: bit 9 in the reference model, judged at every
       ``STATUS`` read, and the drop-flag cases in the ``registers`` run
   * - ``eco/frx_top_eco1.json``
     - the design description of the patched copies in ``build/eco1``
   * - ``eco/patch_cones.py``
     - finds the functional patch between the routed netlist and the new
       synthesis
   * - ``eco/frx_top_eco1.tcl``
     - the layout stage that applies the patch to the routed top
   * - ``eco/eco.mk``
     - the make rules
   * - ``signoff/frx_top_eco1.toml``
     - the ECO's sign-off configuration, with its ``[frozen]`` table and
       goals, over the locked limits of the top

How the patch is made
---------------------

``make eco1-layout`` runs these steps, each only when its inputs' content
has changed:

1. The RTL and bench patches are applied to copies of ``rtl/`` and ``tb/``
   in ``build/eco1``.
2. The patched RTL is synthesized as the release was, with the lane as a
   black box.
3. ``patch_cones.py`` simulates the routed release netlist and the new
   netlist from the same random states, with ``scan_en`` at 0. The states
   come in blocks in which a one has a chance of 1/2, 1/4, 3/4, 1/16, 15/16,
   1/64 or 63/64, so that wide compares and saturation corners are reached.
   A register input whose values differ is changed, and a register that the
   layout lacks is new. The script then walks each changed input's fan-in in
   the new netlist back to nets that the layout already carries. A net
   counts as carried when a layout net has the same values in every state
   and reads the same registers and ports. A net that only an unusual state
   tells apart can still pass for another here, so this step proves
   nothing. The sign-off's equivalence check proves the final netlist
   against the new synthesis.
4. ``frx_top_eco1.tcl`` opens the routed release top and adds the new
   cells under names of their own (``eco1_cell_N``), the new register under
   its synthesized name and as its scan twin. Each cell is placed at the
   mean of its pins, ten times over, and legalized with every start cell
   locked, so no start cell moves. A carried net is taken at the copy nearest
   the cell that can still take a load under the Liberty's fanout limit of
   8. Where every copy is full, the nearest copy hands its two nearest loads
   to a new buffer (``eco1_split_N``).
5. The new register is clocked from the nearest ``core_clk`` leaf with room,
   and stitched into the scan chain of the nearest ``core_clk`` scan flop,
   just ahead of it. Its scan enable comes from the nearest copy of
   ``scan_en`` with room.
6. The changed register input moves to the new logic, and the old fan-in is
   swept back as far as nothing else loads it. Registers, SRAMs, lanes and
   clock cells are never swept.
7. Only the nets whose pins changed are routed again, incrementally. The
   stage stops if the new wires break the antenna rule, fills the rows and
   writes ``8_final`` in ``build/eco1/flow/frx_top``.
8. The release's own setup and hold ECO (``flow/eco.tcl``) and the GDS
   merge then run on that database unchanged.

To redo the ECO on a new release database, you rebuild the release layout
and run ``make eco1-layout``. The patch and the ``[frozen]`` exceptions are
derived from that database, so a new release needs its exceptions checked.

Sign-off
--------

``signoff/frx_top_eco1.toml`` includes the locked limits of the ECO, which
equal the top's, and the same views, modes and crossings as the top. Its
``[frozen]`` table starts from release 1.0's routed top and keeps the
ports, pin shapes, pin order, outline, placement and clock tree. The
exceptions are the new flop, which joins a clock leaf, and the six cells of
the old fan-in that the sweep removes. Its goals bound the change by the
patch: cells added, removed and moved, and nets routed again. ``make
signoff`` signs off ``frx_lane``, ``frx_top`` and ``frx_top_eco1`` and runs
the project's own checks on both tops (``make eco1-own-checks`` for the
ECO's). ``make eco1-bench`` runs every bench run on the patched copies.
