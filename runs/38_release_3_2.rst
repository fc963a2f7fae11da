38: Release 3.2 run
===================

Release 3.2 gives the lane a floorplan in which both SRAMs' read data is
captured at the macros, with release 3.1's function, RTL, ports, pins and
timing limits, and lays the top out again around the new lane views. It
was built in the project's own checkout, where the locked limits are
compared, with ``git status`` clean and ``build/`` pointing at an empty
folder, on commit ``f8cb874``. The recorded figures and the redrawn layout
pictures were committed after ``make signoff`` (``e55b8cb``).

A first release run on commit ``b1a5056`` was stopped after its sign-off:
the top missed setup by 0.286 ns on four endpoints, three of them weak
``buf_1`` and ``inv_1`` chains on the egress and tracker paths that the
routed repair had left for their area. The routed ECO now sizes up weak
drivers on the paths below its margin (``f8cb874``), which took the top's
sign-off slack to +0.006 ns on the same layout, and the release run was
started again from an empty build folder.

``make signoff`` (50 minutes) built both levels from the RTL, passed the
floorplan checks of both, and signed them off with the locked power goals::

   SIGNOFF PASS frx_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS frx_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   own-checks: failed: flat-timing

Every own check passed but flat timing, whose ``func`` setup at the slow
corner missed::

   FAIL func slow setup: worst slack -0.188 ns, total negative -0.889 ns, 98 ends failing
   func slow setup u_lane3            96 ends, worst -0.027 ns at u_lane3/u_crc_check.header_crc[3]$_DFFE_PP_/SCE
   func slow setup frx_top             2 ends, worst -0.188 ns at u_core.u_tracker.j_lost[1]$_DFFE_PP0P_/D

The two top paths run from ``u_core.u_merge.turn[1]``, whose clock arrives
0.43 ns after that of ``u_core.u_tracker.j_lost[1]``. Sign-off of the top,
which times the lanes by their views and reads its own copy of the Liberty,
passes the same path with +0.006 ns. The flat ``core_clk`` skew is 0.585 ns
against release 3.1's 0.401 ns, because the lane's read capture flops now
arrive 0.23 ns after its other flops and the top's tree is balanced to the
lanes. The lane paths are ``scan_en`` into the receive flops of lane 3,
the lane farthest from the top's pin. Release 3.2 is therefore not
released, and signoff/pending holds the row.

.. list-table:: Release 3.2 against release 3.1 (runs 32 and 38)
   :header-rows: 1

   * - figure
     - release 3.1
     - release 3.2
   * - read capture, farthest D pin from its ``B_DOUT`` pin (own check)
     - 1,106.4 um, behind up to four inverters
     - 43.2 um, one ``buf_2`` on the even bits 0 to 23
   * - read paths at sign-off's slow corner, even and odd SRAM
     - +0.159 ns, +0.214 ns
     - +0.617 ns, +0.528 ns
   * - setup and hold, lane, sign-off
     - +0.148 ns, +0.066 ns
     - +0.046 ns, +0.071 ns
   * - setup and hold, top, sign-off
     - +0.231 ns, +0.067 ns
     - +0.006 ns, +0.058 ns
   * - flat timing, func setup and hold (own check)
     - +0.068 ns, +0.058 ns
     - -0.188 ns, +0.081 ns
   * - flat timing, shift setup and hold (own check)
     - +1.277 ns, +0.056 ns
     - +1.281 ns, +0.051 ns
   * - ``core_clk`` insertion and skew, flat, slow corner
     - 2.620 to 3.020 ns, 0.401 ns
     - 2.558 to 3.142 ns, 0.585 ns
   * - ``rxclkN`` and ``reg_clk`` insertion, slow corner
     - 1.062 ns and 0.499 ns
     - 1.282 ns and 0.522 ns
   * - Gray buses, datapath and spread
     - 0.464 ns, 0.077 ns
     - 0.530 ns, 0.129 ns
   * - power, block and lane, typical corner, bench workload
     - 95.60 mW, 14.41 mW
     - 95.81 mW, 14.36 mW
   * - static IR drop, lane and top
     - 0.07%, 0.71%
     - 0.05%, 1.30%
   * - cells placed, lane and top
     - 12,460 and 46,354
     - 12,904 and 41,760
   * - spares, lane and top
     - 20 clusters (1.93%), 66 clusters (1.71%)
     - 18 clusters (1.67%), 60 clusters (1.72%)
   * - mutants caught, top and lane
     - 26 and 17, 27 and 20
     - 26 and 17, 27 and 20

The lane's worst setup end is ``scan_en`` into
``u_crc_check.header_crc[3]`` (+0.046 ns), and the top's the tracker path
above (+0.006 ns). The top's worst hold end is ``scan_in[5]`` into lane 0
(+0.058 ns at the fast corner). The survivors among the mutants are those
of release 3.1.

``make release`` (35 minutes) passed the release bars at both levels::

   SIGNOFF PASS frx_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS frx_top: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff`` stopped at the top's read-back, and ``make -k handoff``
then ran the rest: 32 results pass and three fail, each on the paths above.
The top's ``func`` constraints read back with -0.188 ns, the lane's with
-0.018 ns on 15 ``scan_en`` ends (sign-off reads +0.046 ns with its own
Liberty copy), and the top's slow Liberty view gives a minimum ``core_clk``
period of 6.855 ns, over 6.6667 ns. ``make handoff-power`` compares both
levels with release 3.1: the lane takes 14.359 mW (-0.3%) and the block
95.811 mW (+0.2%), with the top's combinational power up 4.2% from the
upsized drivers. ``make own-checks-bad`` caught every bad input but the
Liberty period's, whose check first needs the real view to pass. ``make
power-reorder`` gives 10.88 mW a lane and 70.72 mW for the block on the
bench's reorder run (estimates). ``make top-hold-classes`` counts 1,762
hold cells in the top (1,276 buffers and 486 delay cells), 51 of them on
scan inputs (run 36).

The kit's extra DRC rules ran on the lane with an output folder of its own
and no other sign-off running, and found no marker::

   PASS  drc          3 of 3 items passed, 648 s
   ran 862 KLayout rules; markers in .../signoff-extra/frx_lane/drc (none)


Not run: the kit's extra DRC rules on the top, which take over an hour on
one core.
