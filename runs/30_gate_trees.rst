30: Clock trees through the gates
=================================

The first gated layouts judged how the top's clock tree should reach the
flops behind a gate. Release 3.0's tree hangs every ``core_clk`` sink on
one of eight column taps of an H-tree and balances the taps by the mean
arrival at their leaves. A gate's clock pin was such a leaf, so a gated
flop sat a subtree behind the flops beside it.

A trial RTL gated only the egress FIFO's 16 entries (2,176 flops) and went
through the top's clock tree stage three ways, each from the same placed
database. The tree builder builds a subtree under a gate only where the
gate's output net is named among the nets it builds.

.. list-table:: Mean late arrival at the FIFO's flops against the other taps, slow corner
   :header-rows: 1

   * - how the gates hang
     - FIFO flops (ns)
     - other column taps (ns)
     - after balancing, all sinks (ns)
   * - among the column's flops, the gated nets built in a second call
     - 2.789
     - 1.918 to 2.197
     - 2.668 to 2.895
   * - on a gate tap of their own, fed from the H-tree's quarter net
     - 2.822
     - 1.917 to 2.196
     - 2.706 to 2.935
   * - on a gate tap of their own, fed from the H-tree's half net
     - 2.585
     - 1.925 to 2.196
     - 2.449 to 2.679

The tree builder does not count a gate's subtree when it balances the
tree above it, so the gated flops stay late in every case. A gate tap fed
one level higher takes 0.24 ns of that back, and the tap balancing then
delays the other taps by the rest. The stage now hangs each column's gates
on a tap of its own from the half net, builds a subtree under each gate,
and balances first the gates of each gate tap against each other, then
every tap, both by the mean arrival at the flops behind the gates. With
that, the trial gave 2.507 to 2.738 ns, a skew of 0.231 ns, with 7 delay
buffers among the gates and 53 on the other taps.

Sign-off's power check of the routed trial gave 70.40 mW for the top's own
cells against release 3.0's 79.32 mW: the flops fell from 47.50 to 41.13 mW
and the clock buffers from 22.48 to 20.46 mW, so a FIFO flop behind its
gate costs about 2 uW with its share of the leaves.

The own clock-tree check follows every gate to its flops through the
timer's latency report. It now also counts the register clock pins that no
clock reaches, and its bad input stops one gate of the lane's cell stage,
whose 64 flops the check must report (``make clock-tree-bad``). Spare
flops and an ECO's new registers stay off the leaves behind a gate, and the
flow stops if a spare flop lies behind one.
