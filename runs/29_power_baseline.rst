29: Release 3.0's power by group and register bank
==================================================

Release 3.1 starts from release 3.0's sign-off of record (run 28, commit
``13ec00d``). Its power check gives 156.72 mW for the block at the typical
corner on the bench's workload at 150 MHz, of which 79.32 mW are the top's
own cells and SRAMs and 19.35 mW each lane. ``make power-table`` split both
levels' ``power/instances.tsv`` by group and by register bank, and its
groups equal the report's own figures to within 1 nW. The tables are kept
as ``flow/handoff/power_release_3_0.tsv``, which ``make handoff-power``
compares against.

.. list-table:: Release 3.0 by group, mW
   :header-rows: 1

   * - group
     - lane
     - top's own cells
     - block with four lanes
   * - clock tree buffers
     - 4.766
     - 23.552
     - 42.617
   * - clock gates
     - 0.096
     - 0
     - 0.385
   * - flops
     - 9.520
     - 47.496
     - 85.575
   * - logic
     - 1.604
     - 7.171
     - 13.589
   * - SRAMs
     - 3.362
     - 1.104
     - 14.553
   * - total
     - 19.349
     - 79.323
     - 156.719

.. list-table:: The largest register banks of the top, release 3.0
   :header-rows: 1

   * - bank
     - flops
     - mW
     - uW a flop
   * - ``u_core.u_egress.u_fifo.entry_data``
     - 2,048
     - 10.607
     - 5.18
   * - ``u_core.beat_data_in``
     - 512
     - 3.187
     - 6.22
   * - ``u_core.u_tracker.gap_age``
     - 512
     - 3.166
     - 6.18
   * - tracker entries (``abort_first``, ``expected``, ``lost``,
       ``stored``, ``ends``, ``starts``, ``synced``, ``open_flag``,
       ``discard_flag``)
     - 1,888
     - 11.9
     - 6.4
   * - ``u_core.u_reorder.capture_data``
     - 256
     - 1.778
     - 6.94
   * - ``u_counters.counter.count``
     - 224
     - 1.437
     - 6.41
   * - egress ``port_data``, ``merged_data``, ``store_write_data``
     - 384
     - 3.481
     - 9.1

.. list-table:: The largest register banks of the lane, release 3.0
   :header-rows: 1

   * - bank
     - flops
     - mW
     - uW a flop
   * - ``u_slot_status.entry``
     - 288
     - 1.466
     - 5.09
   * - ``u_counters.counter.count``
     - 128
     - 0.812
     - 6.35
   * - ``u_header_queue.entry.fields`` (already gated)
     - 1,152
     - 0.791
     - 0.69
   * - ``u_cell_stage.beat_data``
     - 128
     - 0.735
     - 5.74
   * - ``u_cell_stage.group.words`` (already gated)
     - 512
     - 0.668
     - 1.30

An ungated flop costs 5 to 10 uW whether its data moves or not, and a flop
behind a gate that rarely opens costs about 1 uW, as the lane's header queue
shows. The top had no gate, so its flops and the leaf buffers that clock
them are 71 of its 79 mW. These tables chose the banks of the gating plan
(Lowick-FRX specification, Clock gating).
