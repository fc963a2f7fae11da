25: Lane SRAM capture flops at their pins
========================================

The plan for 150 MHz puts each lane SRAM's read capture flops within about
50 um of the ``B_DOUT`` pins, the even SRAM's in the 60 um channel between
the macros, with one buffer stage on the 24 even bits that also feed the
header prefetch, and sets the SRAM read clocks early against their flops.
Three layouts tried the first part on the release floorplan, and a fourth
widened the channel to see what the floorplan costs. None of them kept the
floorplan and routed.

.. list-table::
   :header-rows: 1

   * - layout
     - capture flops
     - result
   * - columns, 60 um channel
     - each bit's 8 or 9 flops fixed in a column above its pin, 48.8 um at
       most; read path +0.318 (even) and +0.583 ns (odd) after the tree
     - global route fails at the channel's east end: 429 nets for 225
       tracks
   * - columns, 90 um channel
     - as above
     - routes, read path +0.429 and +0.364 ns, but the lane's own flat
       timing fell to -0.346 ns on ``scan_en`` into ``rxclk`` flops;
       rejected, the channel is part of the released floorplan
   * - a placement region over the channel
     - the even flops, their 194 beat multiplexer cells and ties inside;
       flops up to 313 um from their pins, channel 77% full
     - 381 nets at the east end, global route fails
   * - fixed rows with the multiplexer
     - 48.7 um (75.3 um with room for a spare cluster)
     - 311 nets crossing at placement, 411 after the tree; global route
       fails, and the ``scan_en`` tree became a chain of 12 ns

The SRAMs block Metal1 to Metal4 and Metal5 runs east to west, so every net
that leaves the channel crosses its east end. The captured data alone
would fit (about 112 nets after the beat multiplexer), but the ``scan_en``
tree, the multiplexer selects, the gated clocks and the SRAM inputs add
about 150 more, and 280 flops fill two thirds of the channel's rows. The
capture flops are therefore left to the placer, which puts them up to
1.2 mm from their pins behind up to four inverters (112 buffers and
inverters on the even SRAM's read nets).

The read clock step was kept. Each ``B_CLK`` gets a ``sg13g2_buf_8`` of its
own beside the pin, fed from the tree net a number of levels above its
leaf. Three levels made ``B_CLK`` 0.297 ns (even) and 0.144 ns (odd) early
and the read paths +0.252 and +0.357 ns at sign-off, but the even SRAM's
``B_CLK`` then became the earliest ``core_clk`` sink of the chip, and the
own clock tree check failed::

   FAIL core_clk slow skew: 0.724 ns from u_lane1/u_buffer_even.u_macro/B_CLK
        to u_lane2/u_header_queue.entry[10].fields[22]$_DFF_P_/CLK, limit 0.6 ns

One level keeps the skew at 0.433 ns, and the release run gives the read
paths' slack. The plan's 50 um goal is not met, and the README lists it.
