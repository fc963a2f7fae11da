01: Trial synthesis and header queue depth
==========================================

The lane and the top were synthesized at the slow corner with the
technology LEF, scan not yet inserted, to count cells and fix the header
queue depth. The lane came in well under the planned 15,000 cells, so the
depth was set to its largest accepted value.

.. list-table:: Lane cells by header queue depth (buffers and ties aside)
   :header-rows: 1

   * - depth
     - 16
     - 24
     - 32
     - 40
     - 48
   * - cells
     - 7,436
     - 8,255
     - 9,108
     - 9,973
     - 10,785

Each queue entry costs about 105 cells. With the depth at 48 and the later
RTL, synthesis reports::

   frx_lane: 11155 cells, 3562 of them registers, area 446233.5;
             the clock of 7.27 ns is met with 0.08 ns to spare
   frx_top:  32573 cells, 7412 of them registers, area 1419208.9;
             the clock of 7.27 ns is met with 0.004 ns to spare

The top is about twice its planned 16,000 cells and stays under the
specification's ceiling of 32,000 logic cells by a small margin (31,031
logic cells, buffers and ties aside). The per-source tracker state (about
60 flops for each of 32 sources), the 16-beat egress FIFO (2,176 flops) and
the lane input registers make up most of it. The latest path at the top runs
through the tracker's one-cycle loop.
