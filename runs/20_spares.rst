20: Spare cells and ECO 1 in the RTL
====================================

Release 2.0 takes ECO 1 into ``rtl/`` and ``tb/`` and rebuilds both levels
from the RTL with spare cells (Lowick-FRX specification, Spare cells). This
record covers the first layouts with the spares, in an own build folder, up
to the layout that the release run then rebuilt (run 21).

ECO 1 in the RTL
----------------

ECO 1's RTL and bench patches were applied to ``rtl/`` and ``tb/`` (commit
``fbbe6e9``). Applying the same patches to release 1.1's commit ``5be7496``
in a scratch folder and comparing with ``diff -r`` gave no difference in
either folder, so ``rtl/`` equals release 1.1's patched RTL file for file.
Synthesis of the new ``rtl/`` wrote a netlist byte-identical to run 19's
synthesis of ECO 1's patched copy (SHA-256 ``3f3eaf79...``), and the lane's
netlist is byte-identical to release 1.1's (``6dc75225...``).

Spare placement
---------------

The first plan set clusters one at a time where the most unserved registers
lay within 170 um, each serving at most a capacity of registers. On release
1.1's placed lane it left stragglers: 25 clusters, several serving one to
thirteen registers, 2.7% of the lane's cells at 14 cells a cluster. A
greedy cover without the capacity still needed 23.

The plan now starts from a diagonal lattice of diamonds, which tiles the
plane, and keeps the best of 16 phases. With a reach of 190 um to the
middle of a cluster's bounding box, and one spare of each kind with three
tie cells (11 cells a cluster), the placed levels came out as follows::

   PASS spare_complete: 19 of 19 clusters complete
   PASS spare_reach: 2952 registers, the farthest 186.0 um from a complete cluster
   PASS spare_share: 209 spares of 13980 standard cells (1.49%), 2896 of 290150 um2 (1.00%), limit 2%
   PASS spare_complete: 68 of 68 clusters complete
   PASS spare_reach: 7460 registers, the farthest 195.9 um from a complete cluster
   PASS spare_share: 748 spares of 45578 standard cells (1.64%), 10364 of 821288 um2 (1.26%), limit 2%
   PASS scan_coverage: 0 scan flops outside the chains, 68 unused spare flops set aside

The check with the lane's worst cluster removed fails on reach alone (356.6
um), which CI runs as ``check-floorplan-spares-bad``. The spares placed as
planned, the clock tree was built with the spare flops off it, the flops
were marked ``dont_touch`` after it (68 in the top, 19 in the lane), and
equivalence, LVS, structure and DRC passed with them in. The lane signed off
at the first layout (setup +0.092 ns, hold +0.071 ns).

Top: two antenna faults at lane pins
------------------------------------

The first top layout failed sign-off's antenna check::

   FAIL  antenna      0 of 1 items passed
           fail nets: 2 nets break an antenna rule: net20882 on Metal4 at u_lane2/test_mode
           (ratio 334.32, at most 200.00), net7017 on Metal3 at u_lane3/lookup_sequence[10]
           (ratio 221.40, at most 200.00)

The flow puts a diode beside every lane input before global routing. Repair
later split ``test_mode``'s net with a buffer, so lane 2's new wire down the
channel had no diode. ``lookup_sequence[10]`` enters lane 3 under the pointer
table SRAM's halo, where no diode can stand. The flow's own antenna check
passed both, because the top's database holds the lane from its placed
abstract, which has no antenna areas.

Fixes, both in the top's routing stage:

* The lane master in the database now takes its pins' gate and diffusion
  areas from the lane's final abstract (313 entries), so repair and the
  check see the gates behind lane inputs. Detailed routing is followed by up
  to three rounds of antenna repair.
* A second diode pass after repair guards every lane-edge net that repair
  split off (153 diodes).

Sign-off's antenna check then passed.

Top: the core reset's recovery path and a deep clock column
-----------------------------------------------------------

With the antennas mended, the top's worst setup path at sign-off was the
recovery check from the core reset synchronizer to the egress FIFO, +0.002
ns, where release 1.1 had +0.244 ns. The flat check with the stricter
Liberty failed it at -0.081 ns. The placer had put the synchronizer at the
west end of the band (x = 728 um), so its buffered output crossed the die
to the egress FIFO in the northeast, 4.7 ns of buffers. The placement stage
now holds the synchronizer and its test multiplexer in the middle of the
band between the lanes and the SRAM rows during global placement (1793,
1342 um).

That layout moved the whole ``core_clk`` tree 0.9 ns later (insertion 2.816
to 3.177 ns against 1.904 to 2.256 ns in release 1.1). Two columns of the
top's tree were ten levels deep::

   Tap clock_tap2: 3.157 ns
   Tap clock_tap3: 3.065 ns
   Balance round 1: aim 3.157 ns, 12 delay buffers added

A few flops (``u_core.u_predictor.result_tag``) had been placed in the strip
of rows under the lanes, at y = 22 um, and their columns' trees reached down
past the lanes to them. The strip is there for the PHY port buffers, so it
is now blocked while global placement and the spares run, and opened again
afterwards. The taps then came out at 2.10 to 2.20 ns before balancing.

Top: scan_en into lane 3
------------------------

The flat check then failed by 0.015 ns on ``scan_en`` into lane 3's
``core_clk`` flops (sign-off, with the lane's views, gave +0.062 ns). The
path spends 0.9 ns in the top from the west pin to lane 3 and 3.5 ns inside
the lane, where the lane's own quarter-period budget for ``scan_en`` left
room for a slow chain of small buffers. The lane's stages now take
``scan_en`` and ``test_mode`` 1.2 ns later than its SDC does, and keep their
bound into ``rxclk`` as much looser. The lane's SDC and sign-off are
unchanged.

.. list-table:: Top, before and after
   :header-rows: 1

   * - layout
     - antenna
     - setup at sign-off (ns)
     - flat setup, func (ns)
     - worst path
   * - first
     - 2 nets
     - +0.007
     - 
     - core reset recovery
   * - lane-edge diodes and antenna areas
     - 0
     - +0.002
     - -0.081
     - core reset recovery
   * - reset root in the middle
     - 0
     - +0.069
     - -0.036
     - ``scan_en`` into lane 3 (tree 0.9 ns late)
   * - strip under the lanes blocked
     - 0
     - +0.062
     - -0.015
     - ``scan_en`` into lane 3
   * - lane's stage budget for ``scan_en``
     - 
     - 
     - +0.160
     - 

Not checked here
----------------

This record ran the whole sign-off of the lane on its first layout, and
sign-off's antenna, slack, electrical, structure, equivalence, routing and
LVS checks on the later top layouts, not the whole sign-off. The last layout
had only the flat check and ``make own-checks-bad`` (every bad input caught)
before the release run, run 21, ran everything on it.
