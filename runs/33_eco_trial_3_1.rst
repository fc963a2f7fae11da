33: The metal-only stage on release 3.1's top
=============================================

The metal-only stage's trial change (a new ``STATUS`` bit, ``lane_lost``)
ran on release 3.1's routed top, whose layouts are those of the release
run, with ``make eco-layout ECO_NAME=eco_trial``, ``make eco-own-checks
ECO_NAME=eco_trial`` and ``make eco-checks-bad``. The patch has one new
register and ten gates in its cone, five of them inverters.

The first run routed, but the own flat timing check failed on the patch:
func setup at the slow corner was -0.288 ns into the new register's spare
flop. Each cluster holds one spare of each kind, so the cone cannot stay in
one cluster, and binding each gate to the spare nearest its own anchor had
split the chain between clusters c03 and c10, 225 um apart, four times::

   1.355    4.947 ^ rebuffer5792/X (sg13g2_buf_1)
   0.472    5.420 v top_spare_c03_inv_0/Y (sg13g2_inv_1)
   0.783    6.203 ^ top_spare_c03_a22oi_0/Y (sg13g2_a22oi_1)
   0.745    6.948 v top_spare_c10_inv_0/Y (sg13g2_inv_1)
   0.920    7.868 ^ top_spare_c03_a21oi_0/Y (sg13g2_a21oi_1)
   1.044    8.912 v top_spare_c10_a21oi_0/Y (sg13g2_a21oi_1)
  -0.288   slack (VIOLATED)

The stage now binds the gates from the registers back, one logic level at a
time. A gate takes a spare in the cluster of a load already bound while a
spare of its kind or a substitute form is left there, and otherwise the
spare that needs the least new wire to its bound neighbours and to the
layout nets it reads (doc/eco.rst). Six of the ten gates then stay with the
flop in c03, three go to c09 and one to c10.

.. list-table:: The trial on release 3.1's top
   :header-rows: 1

   * - figure
     - nearest to anchor
     - logic order
   * - worst setup slack through the patch, slow corner (own flat check)
     - -0.288 ns
     - +1.467 ns
   * - worst flat func setup of the whole top
     - -0.288 ns
     - +0.066 ns (a base path from ``scan_en``)
   * - spares used, repeater stages, nets routed again
     - 
     - 16 of 594, 2 (``sg13g2_buf_4``), 38
   * - antenna violations
     - 
     - 0

Every own check passed on the second run. ``make eco-checks-bad`` stopped
both bad inputs as it must: the patch finder without the spare pool on the
66 spare flops as registers gone from the new netlist, and the stage with a
reach of 50 um with ``no unused repeater spare within 50.0 um``. The trial
was not signed off, and no equivalence proof or bench run was made on it.
