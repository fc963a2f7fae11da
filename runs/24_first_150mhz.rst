24: First layouts at 150 MHz
============================

The first build at the 150 MHz speed grade took release 2.1's RTL (ECO 2
in ``rtl/``) with ``core_clk`` at 6.6667 ns and 0.2 ns of setup
uncertainty, and changed nothing else (commit ``2ab63fd``). Both levels
were built to routed, extracted databases, and sign-off's ``slack`` and
``electrical`` checks were run on them with their own output folders.

The lane met the new period as it stood. The top missed it, on the paths
that release 2.0's sign-off timing had listed under 0.59 ns of slack (748
``core_clk`` endpoints at 137.5 MHz, 665 of them from the merge's
``judge_source`` into the tracker and 77 from ``egress_ready``). The flow
repaired most of them, and sign-off's slack check listed 73 misses::

   fail setup/func/slow_1p08V_125C: -0.1767 ns (at least 0), u_status_port.address[7]$_DFFE_PP0P_/Q
        to u_status_port.access_data[8]$_DFFE_PP_/D; 73 of 23087 endpoints miss, by 2.902 ns in all

.. list-table:: Failing setup ends at sign-off, slow corner, ``func``
   :header-rows: 1

   * - start
     - end
     - ends
   * - ``u_merge.judge_source``
     - ``u_tracker.gap_age``, ``release_flag``, side outputs
     - 51
   * - ``u_tracker.scan``, ``u_merge.judge_valid``
     - ``u_tracker.abort_first``
     - 16
   * - ``u_status_port.address``
     - ``u_status_port.access_data``
     - 3
   * - ``u_core.beat_valid_in``
     - ``u_egress.merged_data``
     - 2
   * - ``egress_ready``
     - ``u_counters.egress_held``
     - 1

.. list-table:: Before and after the period change
   :header-rows: 1

   * - figure
     - release 2.1 (7.2727 ns)
     - run 24 (6.6667 ns)
   * - lane setup, hold at sign-off
     - +0.027, +0.066 ns
     - +0.132, +0.066 ns
   * - lane setup, flow's own timing
     - 
     - +0.063 ns
   * - top setup, hold at sign-off
     - +0.413, +0.054 ns
     - -0.177, +0.045 ns (73 ends)
   * - top setup, flow's own timing
     - 
     - -0.347 ns (1,563 ends)

The lane's figure rose with the shorter period because its worst path in
release 2.1 was a ``scan_en`` bound counted from a quarter-period input
delay, which shrinks with the period. The tracker loop, the egress
``egress_ready`` fan-out and the beat path called for the RTL changes of
run 26. The status port's read path (address to read data, a path of five
cycles by the access sequence) closed once those were made, without a
change of its own. Not run here: the rest of sign-off, the own checks.
