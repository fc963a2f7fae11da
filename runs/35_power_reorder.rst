35: Release 3.1's power on the bench's reorder run
==================================================

Release 3.1's power goals are judged on the bench's workload run, in which
the reorder buffer stores nothing. This run gives an estimate for
reordering traffic. Sign-off's power check ran again on release 3.1's
layouts and netlists, copied from the release run's build folder (run 32,
whose reports give the same final DEF digests), with the bench's
reorder run (``test=reorder``) as the workload. ``make power-reorder``
writes copies of both sign-off configurations with that workload, and the
top's copy reads the lane's reorder run as its lane report. Each level ran
``signoff run --only power`` with four jobs into its own folder under
``build/power-reorder``.

Both checks passed, with activity on every pin::

   PASS  power        4 of 4 items passed, 175 s
   figures: power_mw=10.955
   SIGNOFF PARTIAL frx_lane (not signed off): 1 passed; ...
   PASS  power        8 of 8 items passed, 246 s
           note: the power of frx_lane is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   figures: power_mw=27.021
   SIGNOFF PARTIAL frx_top (not signed off): 1 passed; ...

The first summary quoted the top's 27.02 mW as the block. The top's check
had counted each lane at its Liberty power, 0 mW, because the lane report
came from a run of the power check alone, and its note said so. The summary
now takes the block as the top's own cells and SRAMs with each of the four
lanes at the lane run's figure. It accepts a top total only where the note
gives the lane run's figure, or where the total equals the sum of the
top's instance table, and otherwise fails. The second run gave the same
figures.

.. list-table:: Power at the typical corner by group, mW (estimates)
   :header-rows: 1

   * - group
     - lane, workload (run 32)
     - lane, reorder
     - top's own, workload (run 32)
     - top's own, reorder
     - block, workload (run 32)
     - block, reorder
   * - clock tree and gates
     - 3.204
     - 3.093
     - 14.236
     - 12.923
     - 27.051
     - 25.296
   * - flops
     - 6.248
     - 4.790
     - 17.659
     - 11.470
     - 42.651
     - 30.631
   * - logic
     - 1.592
     - 0.844
     - 6.063
     - 2.183
     - 12.430
     - 5.561
   * - SRAMs
     - 3.363
     - 2.228
     - 0.020
     - 0.445
     - 13.472
     - 9.355
   * - total
     - 14.406
     - 10.955
     - 37.978
     - 27.021
     - 95.603
     - 70.842
   * - goal
     - 17.5
     - 17.5
     -
     -
     - 115
     - 115

The reorder run stores 145 cells and sends 140 from the reorder buffer, so
the top's SRAMs draw 0.45 mW against 0.02 mW on the workload. It carries
215 cells in 36.0 us, a quarter of the workload's rate of 1,420 cells in
59.2 us, so every other group draws less, and the figures do not bound
reordering at full load. The lane figure is that of ``u_lane0``, as in
sign-off.

.. list-table:: Run times with four jobs
   :header-rows: 1

   * - step
     - first run
     - second run
   * - ``frx_lane`` power check
     - 140 s
     - 176 s
   * - ``frx_top`` power check
     - 269 s
     - 248 s
   * - ``make power-reorder``
     - 6 min 55 s
     - 7 min 11 s

Not run: the IR drop at the reorder run's power, a whole sign-off of either
level on that workload, and the power tables by group and register bank
(``make power-table``), which compare only runs on the same workload.
