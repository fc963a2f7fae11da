22: ECO 2 in metal alone, the first runs of the stage
=====================================================

ECO 2 adds ``STATUS`` bit 10, ``EGRESS_HELD``, to release 2.0's routed top
on its spare cells (ECOs on the released layout). This record covers the
first runs of the metal-only stage, on release 2.0's build folder of run 21,
up to the layout that the release run then rebuilt (run 23).

The patch
---------

With the unused spares set apart as the pool (715 cells under
``top_spare``), the patch finder compared 17,990 register and port inputs
of the routed netlist with the patched synthesis over 16,384 random states::

   patch: 715 spare cells set apart as the pool (top_spare)
   patch: 17990 inputs compared, 1 changed, 1 new registers, 0 registers gone
   patch: changed u_status_port.access_data[10]$_DFFE_PP_/D

Without the pool it stops on the 65 spare flops, as the review expected
(T1). Walking bit 10's input back through the new synthesis gave nine
gates, among them an a221oi that the spares lack. Synthesis had rebuilt the
whole read multiplexer of the bit, so no intermediate net matched the
layout. The finder now rectifies such an input at its old net: the new
function equals the old one while the new flag is 0, so the input becomes
the old net OR (flag AND G). No single carried net serves as G, since the
layout decodes the status branch per bit, but an AND of three does (the
load enable, the status select and the inverse of a read-select term). The
rectification takes four gates::

   patch: u_status_port.access_data[10]$_DFFE_PP_/D rectified as its old net | (u_status_port.egress_held_q & an AND of 3 layout nets, 2 gates)
   logic cells in the patch: 6
   cells in the patch: 8

First run: one chain over 3.4 mm
--------------------------------

The flop and its two set gates took the spares of cluster c44, 28 um from
the ``egress_valid`` flop, and the four rectifying gates cluster c08 beside
the status port. The flag was carried west through eight spare stages of
about 400 um each. The stage's own extraction gave a setup miss of
2.98 ns at the slow corner on that path::

   0.86    3.14 ^ top_spare_c44_sdfrbpq_0/Q (sg13g2_sdfrbpq_1)
   0.64    3.78 v top_spare_c41_inv_0/Y (sg13g2_inv_1)
   1.01    4.79 ^ top_spare_c40_nor2_0/Y (sg13g2_nor2_1)
   1.13    5.92 v top_spare_c56_nand2_0/Y (sg13g2_nand2_1)
   1.25    7.17 ^ top_spare_c30_nor2_0/Y (sg13g2_nor2_1)
   1.35    8.52 v top_spare_c29_nand2_0/Y (sg13g2_nand2_1)
   1.36    9.88 ^ top_spare_c28_nor2_0/Y (sg13g2_nor2_1)
   0.84   10.72 v top_spare_c63_nor2_0/Y (sg13g2_nor2_1)
   0.75   11.47 ^ top_spare_c48_nor2_0/Y (sg13g2_nor2_1)
          -2.98   slack (VIOLATED)

The spares are unit-drive cells, and the joined-input nand2 and nor2 have
a weak edge. Shorter stages trade wire delay for more cell delay and do not
close 3 ns. The RTL change therefore registers the flag once more at the
status port, as the port already registers the lane status, so a read sees
a held beat one ``core_clk`` cycle later. The patch finder places a new
register that reads only new registers halfway between its source and its
loads, so the copy took the spare flop of cluster c30, with four stages on
each side.

Second and third runs: the set gates and the clear
--------------------------------------------------

With the pipeline flop every patch path met, but the ``egress_ready`` input
path had 0.08 ns left. Cluster c44 holds one nor2, and the flop's set logic
needs two, so the second took cluster c64's, 274 um off (0.73 ns, slew
0.70 ns). The stage now lets a gate take a spare of a kind that computes the
same with joined inputs (a nor2 as an a21oi), and both set gates stay in
c44. The path then had 1.00 ns left.

The third run also showed the counter clear tapped at the a21oi without a
repeater, though its nearest copy was about 600 um away. The carry measured
from the nearest pin of the net other than the load pin, and the joined
second input of the same gate counted as that pin. It now measures from the
nearest pin off the load cell. A fourth run stalled in the same loop, which
walked the supply net's 150,000 pins as loads; the loop now takes signal
nets alone.

.. list-table:: The stage's own timing at the slow corner (estimate from the flow's extraction)
   :header-rows: 1

   * - run
     - patch
     - spares used
     - worst patch path (ns)
     - nets routed again
   * - first
     - one flop, six gates
     - 17 (10 repeaters)
     - -2.98, flag to bit 10's read data
     - 47
   * - second
     - two flops, six gates
     - 18 (10 repeaters)
     - +0.08, ``egress_ready`` to the flag
     - 53
   * - third
     - two flops, six gates, equivalent kinds
     - 16 (8 repeaters, the clear left without)
     - +0.64, scan data into the pipeline flop
     - 45
   * - fourth
     - two flops, six gates, equivalent kinds
     - 18 (10 repeaters)
     - +0.64, scan data into the pipeline flop (the clear +0.71)
     - 49

The last run used 18 spares in 12 clusters (c01 to c04, c08, c30, c33, c40,
c41, c44, c46, c56). The flops took ``core_clk`` leaves with 7 sinks, 351 um
and 196 um away, since the leaves next to them were full (T2), and each went
into its chain ahead of a flop on the same leaf. No cell was added, moved or
resized, and no antenna rule broke.

Trial sign-off
--------------

A sign-off run of ``frx_top_eco2`` on that layout, in a rebuilt copy of
release 2.0's folder, passed equivalence with the patched synthesis,
crossings, electrical, corners and slack. The frozen check failed only on
the two new clock sinks, which are now the table's exceptions by name. LVS
could not judge the lane there, because the copied lane report did not
belong to the rebuilt lane GDS, whose date stamps differ. The release run
signs the lane off first.

Not checked here
----------------

The bench cannot tell the status port's registered copy from a direct read
by one ``core_clk`` edge: the RTL without the copy also passed the bench,
because that edge lies inside the request's crossing window. The sign-off's
equivalence check proves the layout against the patched RTL, which holds the
copy.
