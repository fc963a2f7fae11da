26: RTL and base changes for 150 MHz
===================================

Run 24 left the tracker loop, the egress port and the beat path short of
the new period. The changes of this run were made side by side and built
together on each merge, with both levels routed and extracted, sign-off's
``slack`` and ``electrical`` checks on their own output folders, and the own
flat timing and clock tree checks.

The changes
-----------

* Egress: ``egress_ready`` makes only the last 2:1 selection between next
  states of the output register, read pointer and count that are computed
  from flops, and it drives a buffer tree of its own, placed at the
  placement stage. The merge of the four lanes' beats takes a one-hot select
  registered with the beats. A head cell still reaches the port in 4 of its
  8 cycles.
* Tracker: the judged source's entry is read a cycle early into registers,
  with every write of that cycle to the source bypassed in, and the decision
  starts from those registers. The drain engine works from a registered
  entry of its own. The tracker model and its counterexamples are described
  in the model document and in the tracker cases.
* Predictor: a slot time of 20 cycles (a parameter) and the due-cell
  assertion. The bench also runs at 7.2727 ns.
* Spares: each spare flop is a sink of its domain's tree and a member of its
  chain, with reset held off and data tied, and each cluster has a
  ``sg13g2_buf_4`` (lane 20 clusters, top 67).
* Lane: each ``B_CLK`` is taken one level above its leaf (run 25).

Figures
-------

.. list-table:: Routed top, slow corner, ``func``
   :header-rows: 1

   * - state
     - flow's own timing
     - sign-off setup, hold
     - own flat timing, func
   * - run 24, no change
     - -0.347 ns (1,563 ends)
     - -0.177, +0.045 ns
     - 
   * - egress
     - -0.170 ns (574)
     - +0.091 ns setup (slack only)
     - 
   * - egress, lane read clock, predictor
     - -0.311 ns (551)
     - 
     - -0.073 ns (290)
   * - and spares
     - -0.436 ns (1,880)
     - 
     - -0.436 ns (1,884)
   * - and tracker
     - +0.055 ns
     - +0.150, +0.051 ns; electrical fails
     - +0.046 ns
   * - egress tree within fanout 8
     - +0.209 ns
     - +0.325, +0.050 ns
     - +0.103 ns
   * - one gap age comparator
     - +0.346 ns
     - +0.444, +0.032 ns
     - +0.103 ns

The flow's results swing by a few tenths of a ns between builds of nearly
the same netlist, so the rows before the tracker change say which paths
remained rather than what each change gained. Before the tracker change
the failing ends were the tracker's ``gap_age``, ``release_flag``,
``abort_first`` and table bits, as run 24 listed.

Two checks failed on the way. Sign-off's electrical check found the first
``egress_ready`` tree over the kit's fanout limit::

   fail fanout/func/slow_1p08V_125C: 33 pins over; worst egress_ready_root/X 32 (at most 8), egress_ready_leaf_11/X 10 (at most 8)

The tree now hangs leaves of 8 loads on 8 branch buffers. The top's
floorplan check then failed on area::

   FAIL utilization: starting 51.0% (scan-replaced floorplan) on the 3533.16 x 1958.04 um die, target 50% within 1.0 points, placed 52.9%

The tracker change had added 894 cells to compare all 32 gap ages with the
timeout ahead of the lookup. With one comparator behind the scan's 32:1
selection the start is 50.7%, synthesis area 1,449,940 um2 against
1,460,126, and the drain path still meets the period.

Not run here: the rest of sign-off, which the release run (run 28) covers.
