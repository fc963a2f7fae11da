23: Release 2.1
===============

Release 2.1 is release 2.0 with ECO 2 (``STATUS`` bit 10, ``EGRESS_HELD``)
made in metal alone on release 2.0's routed top (run 22). It was built in
the project's own checkout, where the locked limits are compared, with
``git status`` clean and ``build/`` pointing at an empty folder, by three
commands in turn: ``make signoff SIGNOFF_FLAGS=--record``, ``make release``
and ``make handoff``. The recorded figures were committed between the first
and the second command. Every step passed at the first attempt.

An earlier start of the same run was stopped during the lane's sign-off,
because the hand-off's scripts were merged into the checkout while it ran.
It was started again from an empty folder on commit ``067e79f``, which holds
them.

``make signoff`` (41 minutes) rebuilt release 2.0's layouts and compared
their final DEFs with the digests of release 2.0's release run (run 21)
before it signed anything off::

   PASS flow/frx_top/final.def: bf283e62c4bf150edd580c6ccef04c3cd8054fb99342d7680e660982d110aac2
   PASS flow/frx_lane/final.def: 6a1db53b159617929c41e1ae67370b51984913d316cf5cebb85a0a18425c361f
   SIGNOFF PASS frx_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS frx_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   Carried u_status_port.egress_held_q to top_spare_c08_a21oi_0 through 4 stages: ...
   Carried u_counters.egress_held to top_spare_c30_sdfrbpq_0 through 4 stages: ...
   Carried net15509 to top_spare_c44_a21oi_0 through 2 stages: ...
   Spares used: 18 (10 of them repeater stages)
   Nets to route again: 49
   PASS  frozen       8 of 8 items passed, 169 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS frx_top_eco2: 31 passed; not applicable: rebuilt, faults, record
   own-checks: every check passed
   own-checks: every check passed

The ECO stage's spare map (``build/eco2/flow/frx_top/spare_map.txt``):

.. list-table::
   :header-rows: 1

   * - patch cell
     - spare
     - where (um)
   * - ``u_counters.egress_held`` (flop)
     - ``top_spare_c44_sdfrbpq_0``
     - 2980.6, 1948.6
   * - its set and clear gates (two nor2)
     - ``top_spare_c44_nor2_0``, ``top_spare_c44_a21oi_0`` (inputs joined)
     - beside it
   * - ``u_status_port.egress_held_q`` (flop)
     - ``top_spare_c30_sdfrbpq_0``
     - 1807.0, 1547.9
   * - bit 10's rectification (nand2, nor2, a21oi, inverter)
     - ``top_spare_c08_o21ai_0``, ``_nor2_0``, ``_a21oi_0``, ``_nand2_0``
     - 283 to 296, 1219 to 1227
   * - the flag to the copy
     - c41 inv, c40 nor2, c56 nand2, c30 nor2
     - four stages
   * - the copy to bit 10
     - c04 inv, c03 nand2, c02 inv, c01 nor2
     - four stages
   * - the counter clear to the set gates
     - c46 inv, c33 inv
     - two stages

The flops took ``clknet_leaf_60_clock_tap_egress_net`` and
``clknet_leaf_90_clock_tap3_net`` (7 sinks each before), their resets
``net15191`` and ``net20761`` (copies of the synchronized core reset), their
scan enables ``net11240`` and ``net16865``, and went into ``core_clk``
chains 3 and 2 ahead of ``u_core.u_egress.u_fifo.entry_data[12][92]`` and
``u_core.u_tracker.starts[249]``. The stage routed 49 nets again, and the
sign-off counted 49.

``make release`` (27 minutes) passed the release bars at all three levels::

   SIGNOFF PASS frx_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS frx_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS frx_top_eco2: 32 passed; not applicable: rebuilt, faults

``make handoff`` (97 s) built release 2.1's views from the changed top, and
every check passed (37 results). Its manifest names release 2.1 and commit
``9bf5f4f`` (the recorded figures on top of ``067e79f``) with a clean tree,
and the changed top's final DEF (``c547911e...``) beside the base's. Both abstracts equal release 1.1's pin
table (367 and 267 pins, none differ). The changed layers are Metal1 to
Metal5, TopMetal1 and Via1 to TopVia1, with no front-end layer or contact.
``core_clk`` chains 2 and 3 grew from 1,829 to 1,830 flops with the two
spare flops. ``make handoff-power`` gave the block 146.662 mW before and
146.697 mW after (+0.036 mW). ``make own-checks-bad`` then ran on the same
build and caught each of its 14 bad inputs, among them the patch finder
without the spare pool and the stage with a reach of 50 um
(``eco-checks-bad``), a changed DEF against the digests, misused spares,
a GDS layer list of the base against itself and with a square on Cont, and
a scan chain that loses a flop.

The kit's extra DRC rules ran after the hand-off on the changed top, with an
output folder of their own and with no other sign-off running::

   PASS  drc          3 of 3 items passed, 2119 s
   deck ran 862 KLayout rules; markers in .../signoff-extra/frx_top_eco2/drc (none)

The sign-off reports of the three levels kept their times (01:49, 02:00 and
02:14 UTC), so the extra run emptied none of them.

Release 2.0 against release 2.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (runs 21 and 23)
     - release 2.1 (run 23)
   * - cells of the top, placed
     - 45,850
     - 45,850
   * - spares used in the top
     - 0 of 520
     - 18 (2 flops, 6 gates, 10 repeaters), 502 left
   * - setup and hold of the top at sign-off (ns)
     - +0.413, +0.054
     - +0.412, +0.054
   * - flat timing, func setup and hold (ns)
     - +0.148, +0.057
     - +0.148, +0.057
   * - flat timing, shift setup and hold (ns)
     - +1.499, +0.043
     - +1.499, +0.043
   * - ``core_clk`` insertion and skew, slow (ns)
     - 1.957 to 2.333, 0.376
     - 1.957 to 2.382, 0.426
   * - ``core_clk`` scan chains 0 to 4
     - 1,829, 1,829, 1,829, 1,829, 140
     - 1,829, 1,829, 1,830, 1,830, 140
   * - Gray buses, datapath and spread (ns)
     - 0.454, 0.081
     - 0.454, 0.081
   * - static IR drop of the top (estimate)
     - 0.82%
     - 0.82%
   * - power at the typical corner, block and top's own (estimate)
     - 146.662 mW, 71.135 mW
     - 146.697 mW, 71.171 mW
   * - unused spares' leakage, block (estimate)
     - 260.4 nW
     - 257.7 nW
   * - mutants of the top configuration (all, control)
     - 29 and 19
     - 29 and 19
   * - nets routed again
     - 
     - 49 (goal at most 70)

The used flops' leaves are farther than the leaves next to them, and the
longer leaf wires add 0.049 ns to the latest ``core_clk`` arrival and to the
skew, within the limits of 5.1 and 0.6 ns.

Not run
-------

No sign-off mutant fell in ECO 2's logic. The bench's own cases against five
faulty versions of the change (run 22's bench work) stand in for them. The
bench does not tell a one-edge shift of the flag's latency inside the
request's crossing window (run 22).
