14: Flat timing across both levels
==================================

Run 10 left the flat timing check at -0.069 ns setup (3 ends, from
``u_core.u_tracker.scan`` to ``u_core.u_tracker.release_flag``) where the
top's sign-off with the lanes as views read +0.112 ns. The record of run 10
put the cause in the top's core_clk balance against the lanes' Liberty
pins. The figures below show that the balance was sound and that the miss
came from the wires and the library that each tool read. The runs were made
on commit ``a225fb6`` and later, first on the run 10 layout and then on full
rebuilds, the last from the RTL of commit ``f9e0594``.

The clock at the lane pins
--------------------------

Each lane's ``core_clk`` pin drives exactly one cell, ``clkbuf_0_core_clk``
(``sg13g2_buf_16``), so the pin load is one known input and a wire. The
lane's Liberty gives the pin that load within a few fF:

.. list-table:: ``core_clk`` pin of ``frx_lane``, run 10 layout
   :header-rows: 1

   * - corner
     - Liberty pin capacitance (pF)
     - flat load: wire + ``buf_16`` input (pF)
   * - slow
     - 0.0523
     - 0.0386 + 0.0150 to 0.0173
   * - typical
     - 0.0536
     - 0.0345 + 0.0158 to 0.0185
   * - fast
     - 0.0551
     - 0.0304 + 0.0168 to 0.0201

``make views-vs-flat`` times the top once with the lanes as views and once
flat, with the same netlists, parasitics and library. On the run 10 layout
every column and corner tap arrived at the same time in both, to the
picosecond, and the lane pins within 9 ps (the flat row is taken at the
lane's first clock buffer, after the pin's wire)::

   path end or pin         views      flat     diff
   clock_tap1/X            1.648     1.648   +0.000
   clock_tap2/X            1.800     1.800   +0.000
   clock_tap_u_lane3/X     1.131     1.130   -0.001
   u_lane3/core_clk        1.135     1.144   +0.009

The path itself read -0.069 ns with the lanes as views too, in the layout
tool and in a second timer, and with sign-off's own parasitics. So the miss
was not a flat effect at all.

Cause
-----

Two things differed between the project's timing and sign-off's.

* **Library.** Sign-off reads the standard cells from the flow platform's
  Liberty, revision 0.1.3. The flow and the own checks read the kit's
  ``libs.ref`` Liberty, revision 0.1.4. The delay tables are the same, but
  0.1.4 gives each input pin a capacitance range, whose upper end the
  timer takes for setup. On the path each load was 1 to 3% larger, and
  the 26 stages lost 0.181 ns together. With revision 0.1.3 the flat check
  reads +0.112 ns on the path, as sign-off does to 0.1 ps. The project
  keeps the kit's newer revision, the stricter of the two.
* **Extraction in the flow.** The flow had timed its routed stages with the
  layout tool's own extraction, on a database in which the platform's RC
  script had set the via resistances to a tenth of the technology LEF's
  (Via1 2 ohm against 20). It read the path at +0.095 ns and saw nothing to
  repair. The own checks' corner extraction, which matches sign-off's
  parasitics, read -0.069 ns.

Fix
---

* The routed stages (lane and top fill, ECO and the lane's views) now
  extract with the own checks' corner extraction, on the stage's DEF, and
  read the constraints again afterwards, so that port budgets follow the
  extracted clock arrivals.
* Both levels get a setup and hold ECO on the routed database: one repair
  pass with 0.05 ns of setup margin, delay cells on fast-corner hold ends
  under 0.03 ns, and incremental routing of the nets of every new, resized
  or moved cell.
* The lane's view stage writes the lane's insertion (core_clk 0.939 to
  1.031 ns, rxclk up to 0.953 ns, slow corner, late with derates), which
  the top's tap balance and stage constraints read in place of typed-in
  figures.
* The lane views take the lane's own rxclk insertion off the top's bound on
  core_clk to rxclkN crossings, which the flat design does not do. The
  top's stages bound those crossings by that insertion less than the SDC.

Attempts
--------

.. list-table:: Flat timing, own check, slow setup and fast hold
   :header-rows: 1

   * - layout
     - func setup / hold (ns)
     - shift setup / hold (ns)
     - top with views, setup / hold (ns)
   * - run 10 (before)
     - -0.069 (3 ends) / +0.033
     - +1.491 / +0.033
     - -0.069 / +0.042 (kit Liberty)
   * - run 10 layout with the new top ECO
     - +0.058 / +0.033
     - +1.491 / +0.033
     - +0.060 / +0.056 (flow)
   * - rebuild, ECO before the constraints were read again
     - -0.047 (342 ends, all from ``scan_en``) / +0.013
     - +1.491 / +0.013
     - +0.045 / +0.036 (flow)
   * - rebuild of commit ``954fd62``
     - +0.124 / +0.006
     - +1.491 / +0.006
     - +0.143 / +0.056 (flow)
   * - rebuild of commit ``f9e0594`` (final)
     - +0.057 / +0.042
     - +1.491 / +0.042
     - +0.057 / +0.042 (flow), +0.244 / +0.056 (sign-off)

The third row is the one that showed the two later fixes. Its 342 failing
ends were ``scan_en`` paths: into lane registers of the receive side,
where the views read 0.74 ns better than flat, and into ``u_regs``, which
the ECO passed because it had read its port budgets before the extraction.

Views against flat, final layout
--------------------------------

``make views-vs-flat`` on the rebuild of commit ``f9e0594``: the taps
arrive at the same time in both views to the picosecond and the lane pins
within 6 ps, and the 20 worst top-level setup ends (worst +0.057 ns at
``u_core.u_tracker.ends[210]``) and hold ends (worst +0.042 ns at
``egress_end``) read the same within 1 ps. Eight rows through a lane pin
differ by more than 50 ps:

.. list-table::
   :header-rows: 1

   * - rows
     - views against flat
     - why
   * - ``scan_en`` of each lane, ``rst_core_n`` of lane 0 and ``scan_in[0]``
       of lane 3, setup
     - views 0.77 to 0.97 ns better
     - these paths are bounded by ``set_max_delay -ignore_clock_latency``;
       the lane's view takes its own clock insertion off the arc, which the
       bound ignores in the flat design. The top's stages bound them
       tighter for that reason, and the flat check is the one that judges
       them.
   * - ``scan_out[0]`` of lane 3, setup, and ``scan_in[0]`` of lane 0, hold
     - views 0.891 and 0.377 ns worse
     - the view keeps one arc per pin, the worst over the lane's paths to or
       from it, where the flat path runs through its own chain flop

The flat check times both modes and both corners: func +0.057 ns setup
and +0.042 ns hold, shift +1.491 ns and +0.042 ns. The other flat figures
of the final layout: core_clk insertion 1.904 to 2.253 ns (skew 0.349 ns)
at the slow corner and 0.854 to 1.013 ns (0.158 ns) at the fast one,
rxclkN at most 1.023 ns (skew 0.278 ns), reg_clk 0.468 ns (0.020 ns), and
the Gray buses at most 0.512 ns datapath and 0.140 ns spread.

The tables
----------

``make views-vs-flat`` on the release build of the same layout (run 16),
as the script prints them::

   20 worst top-level setup ends, slow corner (ns)
   path end or pin                                                    views      flat     diff
   u_core.u_tracker.ends[210]$_DFF_PP0_/D                             0.057     0.057   +0.000
   u_core.u_tracker.release_flag[14]$_DFFE_PP0P_/D                    0.101     0.101   +0.000
   u_core.u_tracker.gap_age[8]$_DFFE_PP0P_/D                          0.112     0.112   +0.000
   u_core.u_tracker.release_flag[24]$_DFFE_PP0P_/D                    0.118     0.118   +0.000
   u_core.u_tracker.release_flag[12]$_DFFE_PP0P_/D                    0.122     0.122   +0.000
   u_core.u_tracker.release_flag[9]$_DFFE_PP0P_/D                     0.122     0.122   +0.000
   u_core.u_tracker.scan[3]$_DFFE_PP0P_/D                             0.127     0.127   +0.000
   u_core.u_tracker.gap_age[408]$_DFFE_PP0P_/D                        0.129     0.129   +0.000
   u_core.u_egress.u_fifo.egress_data[78]$_DFFE_PP0P_/D               0.131     0.130   -0.001
   u_core.u_tracker.gap_age[413]$_DFFE_PP0P_/D                        0.136     0.136   +0.000
   u_core.u_tracker.gap_age[415]$_DFFE_PP0P_/D                        0.137     0.137   +0.000
   u_core.u_tracker.gap_age[412]$_DFFE_PP0P_/D                        0.138     0.138   +0.000
   u_core.u_tracker.gap_age[414]$_DFFE_PP0P_/D                        0.138     0.138   +0.000
   u_core.u_tracker.gap_age[409]$_DFFE_PP0P_/D                        0.138     0.138   +0.000
   u_core.u_tracker.gap_age[410]$_DFFE_PP0P_/D                        0.140     0.140   +0.000
   u_core.u_tracker.gap_age[411]$_DFFE_PP0P_/D                        0.140     0.140   +0.000
   u_core.u_tracker.release_flag[11]$_DFFE_PP0P_/D                    0.142     0.142   +0.000
   u_core.u_tracker.gap_age[406]$_DFFE_PP0P_/D                        0.143     0.143   +0.000
   u_core.u_tracker.ends[217]$_DFF_PP0_/D                             0.144     0.144   +0.000
   u_core.u_tracker.gap_age[151]$_DFFE_PP0P_/D                        0.146     0.146   +0.000

   20 worst top-level hold ends, fast corner (ns)
   path end or pin                                                    views      flat     diff
   egress_end                                                         0.042     0.042   -0.001
   egress_bytes[4]                                                    0.045     0.044   -0.001
   egress_bytes[2]                                                    0.046     0.045   -0.001
   egress_data[91]                                                    0.046     0.045   -0.001
   egress_data[22]                                                    0.046     0.045   -0.001
   egress_bytes[1]                                                    0.046     0.045   -0.001
   egress_bytes[0]                                                    0.047     0.046   -0.001
   egress_data[31]                                                    0.048     0.047   -0.001
   egress_start                                                       0.048     0.047   -0.001
   egress_bytes[3]                                                    0.049     0.048   -0.001
   egress_data[26]                                                    0.050     0.049   -0.001
   egress_data[29]                                                    0.051     0.050   -0.001
   egress_data[23]                                                    0.055     0.055   -0.001
   egress_data[81]                                                    0.056     0.056   -0.001
   egress_data[93]                                                    0.056     0.056   -0.001
   egress_data[80]                                                    0.057     0.057   -0.001
   egress_data[73]                                                    0.058     0.057   -0.001
   egress_data[20]                                                    0.058     0.057   -0.001
   egress_data[75]                                                    0.059     0.058   -0.001
   egress_data[84]                                                    0.059     0.059   -0.001

   20 worst paths through a lane pin, setup, slow corner (ns)
   path end or pin                                                    views      flat     diff
   u_lane3/scan_in[1]                                                 0.564     0.561   -0.003
   u_lane3/scan_out[1]                                                0.782     0.790   +0.007
   u_lane3/scan_in[0]                                                 1.953     0.980   -0.973  > 50 ps
   u_lane1/scan_en                                                    1.877     1.103   -0.774  > 50 ps
   u_lane2/scan_en                                                    1.904     1.131   -0.773  > 50 ps
   u_lane3/scan_en                                                    1.954     1.180   -0.773  > 50 ps
   u_lane0/scan_en                                                    2.100     1.327   -0.773  > 50 ps
   u_lane3/lookup_source[4]                                           1.989     1.984   -0.005
   u_lane3/lookup_slot[1]                                             2.031     2.039   +0.008
   u_lane1/scan_out[1]                                                2.052     2.057   +0.005
   u_lane0/rst_core_n                                                 2.985     2.105   -0.879  > 50 ps
   u_lane2/scan_in[1]                                                 2.120     2.118   -0.002
   u_lane3/lookup_source[1]                                           2.125     2.120   -0.005
   u_lane2/scan_out[1]                                                2.207     2.214   +0.007
   u_lane3/lookup_slot[3]                                             2.282     2.288   +0.006
   u_lane1/scan_in[1]                                                 2.371     2.371   -0.000
   u_lane3/lookup_source[0]                                           2.380     2.375   -0.005
   u_lane3/scan_out[0]                                                2.385     3.276   +0.891  > 50 ps
   u_lane3/lookup_slot[5]                                             2.441     2.447   +0.005
   u_lane2/lookup_source[0]                                           2.470     2.465   -0.005

   20 worst paths through a lane pin, hold, fast corner (ns)
   path end or pin                                                    views      flat     diff
   u_lane0/scan_in[0]                                                 0.053     0.430   +0.377  > 50 ps
   u_lane0/beat_data[55]                                              0.135     0.134   -0.001
   u_lane0/beat_data[26]                                              0.137     0.135   -0.003
   u_lane1/head_source[4]                                             0.140     0.137   -0.003
   u_lane0/beat_data[7]                                               0.140     0.138   -0.003
   u_lane0/beat_data[46]                                              0.140     0.139   -0.001
   u_lane0/beat_data[23]                                              0.142     0.139   -0.003
   u_lane0/beat_data[45]                                              0.141     0.141   -0.001
   u_lane0/head_source[4]                                             0.143     0.141   -0.003
   u_lane1/beat_data[123]                                             0.145     0.142   -0.003
   u_lane0/lookup_slot[0]                                             0.145     0.143   -0.003
   u_lane0/beat_data[43]                                              0.145     0.144   -0.001
   u_lane0/head_source[0]                                             0.145     0.144   -0.001
   u_lane0/beat_data[61]                                              0.145     0.144   -0.001
   u_lane1/head_source[1]                                             0.148     0.145   -0.003
   u_lane0/lookup_slot[4]                                             0.148     0.146   -0.003
   u_lane0/head_sequence[7]                                           0.148     0.147   -0.001
   u_lane0/beat_data[18]                                              0.149     0.147   -0.003
   u_lane0/head_sequence[0]                                           0.147     0.147   -0.001
   u_lane1/beat_data[57]                                              0.151     0.148   -0.003

   Rows differing by more than 50 ps or without a path in one view: 8

Not checked
-----------

On an earlier rebuild the views read the ``egress_data`` output holds
50 ps better than flat, because the flat budgets count from the mean clock
arrival over all registers, the lanes' included; on the final layout the
two agree within 1 ps. The flat check reads the kit's Liberty revision
0.1.4, not the platform's 0.1.3 that sign-off reads; it was not run with
both.
