34: Read paths of release 3.1's lane
====================================

Each lane reads its two buffer SRAMs, ``u_buffer_even.u_macro`` and
``u_buffer_odd.u_macro``, on port B with ``B_CLK`` on ``core_clk``. Every
``B_DOUT`` bit is captured by one flop in each of the cell stage's eight
groups (``group[g].words``), and bits 0 to 23 of the even SRAM also by the
header prefetch's ``header`` register. Release 3.2 asks that every bit be
captured by flops whose ``D`` pins lie within 50 um of the pin, with no
buffer or inverter between them, except one buffer on those 24 even bits.
``make read-capture`` checks the rule on the final lane (Project checks,
Read capture). This run took it to release 3.1's final lane, the layout of
run 32, which all four lane instances share, and read the read paths'
timing from that release's sign-off.

Release 3.1's lane
------------------

The check was run with ``LANE_FINAL_DEF`` set to release 3.1's final lane
DEF and failed every bit of both SRAMs, 64 bit items and the two SRAM
items::

   FAIL u_buffer_even.u_macro/B_DOUT[6]: 9 flops behind cells, such as u_cell_stage.group[6].words[6]$_DFF_P_/D
        behind inv_8 inv_16 inv_16 inv_4; 9 of 9 capture flops beyond 50 um, farthest 993.0 um
        (u_header_prefetch.header[6]$_DFF_P_/D)
   FAIL u_buffer_even.u_macro: 0 of 32 bits pass, farthest D pin 1106.4 um (B_DOUT[31])
   FAIL u_buffer_odd.u_macro: 0 of 32 bits pass, farthest D pin 980.0 um (B_DOUT[31])
   Worst: 1106.4 um from u_buffer_even.u_macro/B_DOUT[31] to u_cell_stage.group[0].words[31]$_DFF_P_/D, limit 50 um
   RESULT FAIL

The placer put the capture flops where their loads are (run 25), and the
repair gave each read pin a single inverter as its only load, an
``sg13g2_inv_8`` on every bit but the odd SRAM's bit 5 (``sg13g2_inv_4``),
and fanned the bit out behind further inverters. No bit has a buffer or a
capture flop on the pin itself. Bits 6 and 11 of the even SRAM pass
through up to four inverters, the others through two. Of the 536 capture
flops, only one (on the even SRAM's bit 19) lies within 50 um of its pin.

.. list-table:: Read paths of release 3.1's lane
   :header-rows: 1

   * - figure
     - ``u_buffer_even.u_macro``
     - ``u_buffer_odd.u_macro``
   * - capture flops a bit
     - 9 on bits 0 to 23, 8 on bits 24 to 31
     - 8
   * - farthest capture ``D`` pin of a bit
     - 544.5 um (bit 16) to 1106.4 um (bit 31)
     - 471.3 um (bit 5) to 980.0 um (bit 31)
   * - cells between pin and flop
     - 2 inverters, 4 on bits 6 and 11
     - 2 inverters
   * - inverters on the read nets (no buffers)
     - 95: 40 ``inv_8``, 25 ``inv_4``, 16 ``inv_1``, 10 ``inv_2``, 4
       ``inv_16``
     - 64: 40 ``inv_8``, 24 ``inv_4``
   * - worst setup slack of the read paths, slow corner (sign-off)
     - +0.159 ns, ``B_DOUT[6]`` to ``group[2].words[6]``
     - +0.214 ns, ``B_DOUT[31]`` to ``group[2].words[63]``
   * - ``B_CLK`` driver
     - its own ``sg13g2_buf_8``, fed from ``clknet_3_0__f_core_clk``, one
       level above its leaf
     - its own ``sg13g2_buf_8``, fed from ``clknet_leaf_11_core_clk``, its
       leaf
   * - ``B_CLK`` arrival, slow corner
     - 1.001 ns (sign-off)
     - 1.198 ns (timed in this run)

Every bit, with its worst setup slack over its capture flops:

.. list-table:: Farthest capture flop, cells between and setup slack by bit (um, ns)
   :header-rows: 1

   * - bit
     - even, farthest
     - even, cells between
     - even, slack
     - odd, farthest
     - odd, cells between
     - odd, slack
   * - 0
     - 1029.5
     - inv_8, inv_4
     - +0.370
     - 584.2
     - inv_8, inv_4
     - +0.267
   * - 1
     - 1048.6
     - inv_8, inv_4
     - +0.374
     - 846.0
     - inv_8, inv_8
     - +0.253
   * - 2
     - 1022.8
     - inv_8, inv_4
     - +0.353
     - 584.0
     - inv_8, inv_4
     - +0.263
   * - 3
     - 1028.1
     - inv_8, inv_4
     - +0.373
     - 804.9
     - inv_8, inv_4
     - +0.244
   * - 4
     - 1025.1
     - inv_8, inv_8
     - +0.401
     - 651.8
     - inv_8, inv_4
     - +0.262
   * - 5
     - 1011.5
     - inv_8, inv_4
     - +0.368
     - 471.3
     - inv_4, inv_4
     - +0.270
   * - 6
     - 993.0
     - inv_8, inv_16, inv_16, inv_8
     - +0.159
     - 685.3
     - inv_8, inv_4
     - +0.250
   * - 7
     - 963.4
     - inv_8, inv_4
     - +0.240
     - 534.2
     - inv_8, inv_4
     - +0.269
   * - 8
     - 975.3
     - inv_8, inv_8
     - +0.235
     - 680.9
     - inv_8, inv_8
     - +0.256
   * - 9
     - 907.3
     - inv_8, inv_8
     - +0.386
     - 739.0
     - inv_8, inv_4
     - +0.243
   * - 10
     - 852.2
     - inv_8, inv_4
     - +0.263
     - 702.9
     - inv_8, inv_8
     - +0.259
   * - 11
     - 813.1
     - inv_8, inv_16, inv_16, inv_8
     - +0.334
     - 515.1
     - inv_8, inv_4
     - +0.258
   * - 12
     - 728.9
     - inv_8, inv_4
     - +0.297
     - 491.8
     - inv_8, inv_4
     - +0.264
   * - 13
     - 787.0
     - inv_8, inv_8
     - +0.262
     - 471.6
     - inv_8, inv_4
     - +0.270
   * - 14
     - 716.5
     - inv_8, inv_8
     - +0.316
     - 482.3
     - inv_8, inv_4
     - +0.265
   * - 15
     - 613.0
     - inv_8, inv_4
     - +0.324
     - 542.3
     - inv_8, inv_8
     - +0.267
   * - 16
     - 544.5
     - inv_8, inv_2
     - +0.344
     - 618.6
     - inv_8, inv_4
     - +0.251
   * - 17
     - 729.4
     - inv_8, inv_4
     - +0.333
     - 734.6
     - inv_8, inv_4
     - +0.230
   * - 18
     - 650.1
     - inv_8, inv_4
     - +0.323
     - 719.0
     - inv_8, inv_4
     - +0.233
   * - 19
     - 728.6
     - inv_8, inv_4
     - +0.319
     - 612.3
     - inv_8, inv_4
     - +0.251
   * - 20
     - 639.8
     - inv_8, inv_4
     - +0.338
     - 670.0
     - inv_8, inv_4
     - +0.247
   * - 21
     - 833.6
     - inv_8, inv_4
     - +0.313
     - 902.4
     - inv_8, inv_8
     - +0.228
   * - 22
     - 859.8
     - inv_8, inv_8
     - +0.344
     - 765.8
     - inv_8, inv_4
     - +0.232
   * - 23
     - 939.0
     - inv_8, inv_4
     - +0.297
     - 769.6
     - inv_8, inv_4
     - +0.228
   * - 24
     - 747.1
     - inv_8, inv_4
     - +0.356
     - 853.4
     - inv_8, inv_8
     - +0.231
   * - 25
     - 781.2
     - inv_8, inv_4
     - +0.374
     - 724.0
     - inv_8, inv_4
     - +0.237
   * - 26
     - 906.7
     - inv_8, inv_4
     - +0.325
     - 949.0
     - inv_8, inv_8
     - +0.227
   * - 27
     - 990.1
     - inv_8, inv_4
     - +0.325
     - 678.7
     - inv_8, inv_4
     - +0.240
   * - 28
     - 986.8
     - inv_8, inv_4
     - +0.329
     - 958.6
     - inv_8, inv_8
     - +0.221
   * - 29
     - 879.7
     - inv_8, inv_4
     - +0.372
     - 823.0
     - inv_8, inv_4
     - +0.232
   * - 30
     - 943.2
     - inv_8, inv_4
     - +0.369
     - 825.6
     - inv_8, inv_4
     - +0.226
   * - 31
     - 1106.4
     - inv_8, inv_4
     - +0.358
     - 980.0
     - inv_8, inv_8
     - +0.214

The cells between are those on the way to the bit's farthest flop.

Timing
~~~~~~

The slacks are sign-off's, from its endpoint table of ``frx_lane`` in
``func`` at the slow corner, which keeps every setup end with its start
pin. Sign-off's setup report gives path detail only for the five worst
paths of each group, and the even SRAM's worst read path is among them::

   0.6924 ^ clkbuf_3_0__f_core_clk/X (sg13g2_buf_16)
   1.0013 ^ u_buffer_even.u_macro_read_clock/X (sg13g2_buf_8)
   6.6009 ^ u_buffer_even.u_macro/B_DOUT[6] (RM_IHPSG13_2P_256x32_c2_bm_bist)
   6.6637 v rebuffer3051/Y (sg13g2_inv_8)
   6.7321 ^ rebuffer3053/Y (sg13g2_inv_16)
   6.9787 v rebuffer3054/Y (sg13g2_inv_16)
   7.0652 ^ rebuffer3052/Y (sg13g2_inv_4)
   7.0661 ^ u_cell_stage.group[2].words[6]$_DFF_P_/D (sg13g2_sdfrbpq_1)
   0.1587   slack (MET)

The odd SRAM's worst path is not in that report. It was timed in OpenROAD
from the final DEF with sign-off's slow-corner parasitics, the slow
Liberty files that sign-off reads and ``constraints/frx_lane.sdc`` in
``func``. It gave both SRAMs' worst slack as sign-off does (+0.1587 and
+0.2138 ns)::

   0.6924 ^ clkbuf_3_0__f_core_clk/X (sg13g2_buf_16)
   1.0512 ^ clkbuf_leaf_11_core_clk/X (sg13g2_buf_4)
   1.1983 ^ u_buffer_odd.u_macro_read_clock/X (sg13g2_buf_8)
   6.7952 ^ u_buffer_odd.u_macro/B_DOUT[31] (RM_IHPSG13_2P_256x32_c2_bm_bist)
   6.8814 v rebuffer3233/Y (sg13g2_inv_8)
   7.0067 ^ rebuffer4977/Y (sg13g2_inv_8)
   7.0093 ^ u_cell_stage.group[2].words[63]$_DFF_P_/D (sg13g2_sdfrbpq_1)
   0.2138   slack (MET)

The SRAM takes 5.60 ns from ``B_CLK`` to ``B_DOUT`` at the slow corner, and
the wire and inverters add 0.465 ns on the even worst path and 0.214 ns on
the odd one. The two capture flops are clocked at 1.048 and 1.050 ns.

Read clock level
~~~~~~~~~~~~~~~~

The lane's clock tree stage moves each ``B_CLK`` up by one level
(``memory_clock_levels``), but stops where the net above holds more than 8
pins, the driver counted. The even SRAM is taken first, and its buffer
brings ``clkbuf_3_0__f_core_clk``'s net to 8 loads. The odd SRAM's leaf
hangs from the same net, so its move is refused and its ``B_CLK`` stays at
its leaf, as the stage's log shows::

   SRAM u_buffer_even.u_macro/B_CLK now from clknet_3_0__f_core_clk, 1 levels above its leaf
   SRAM u_buffer_odd.u_macro/B_CLK now from clknet_leaf_11_core_clk, 0 levels above its leaf

The odd SRAM's ``B_CLK`` therefore arrives 0.197 ns after the even one's.
At the flow's final stage the even ``B_CLK`` is 0.189 ns early against the
mean of its 280 capture flops and the odd one 0.012 ns late against its 256.
The floorplan guide, the design review (U5) and the README say that both
read clocks are taken one level above their leaf, which holds for the even
SRAM only. They were not changed in this run.

The lane with its capture flops at their pins
---------------------------------------------

The lane of release 3.2, which places the capture flops at their pins, had
been built to its routed stage (``7_route``) when this run was made. Its
build folder still held release 3.1's final DEF under ``9_eco.def``, equal
byte for byte, on which the check fails as above. The routed stage was
written twice while this run was made, and the check passed on both with
the same figures::

   PASS u_buffer_even.u_macro: 32 of 32 bits pass, farthest D pin 43.2 um (B_DOUT[0])
   PASS u_buffer_odd.u_macro: 32 of 32 bits pass, farthest D pin 38.5 um (B_DOUT[0])
   Worst: 43.2 um from u_buffer_even.u_macro/B_DOUT[0] to u_header_prefetch.header[0]$_DFF_P_/D, limit 50 um
   RESULT PASS

.. list-table:: Release 3.1's final lane against release 3.2's routed lane
   :header-rows: 1

   * - figure
     - release 3.1, final
     - release 3.2, routed
   * - farthest capture ``D`` pin, even and odd SRAM
     - 1106.4 um, 980.0 um
     - 43.2 um, 38.5 um
   * - cells between pin and flop
     - 2 to 4 inverters on every bit
     - one ``sg13g2_buf_2`` on the even bits 0 to 23, none elsewhere
   * - buffers and inverters on the read nets, even and odd
     - 95 and 64 inverters
     - 24 buffers and none
   * - ``make read-capture``
     - FAIL, 66 items
     - PASS

``make read-capture-bad`` on the same routed stage moved
``u_cell_stage.group[0].words[37]`` so that its ``D`` pin lies 100.0 um
from the odd SRAM's ``B_DOUT[5]``, and the check failed on that bit and on
the odd SRAM's item alone, as the case requires. On release 3.1's lane the
case stops before the move, because ``B_DOUT[5]`` drives no flop directly.

Not checked in this run: hold on the read paths, the typical and fast
corners, the ``shift`` mode, and the flat timing of the top. The new lane
was seen at its routed stage only. It has no final stage and no sign-off
yet, so its read path slack is not known, and the check is to be run again
on its final DEF.
