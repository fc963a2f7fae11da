42: Flat skew and flat timing trial on release 3.3
================================================

Release 3.3 misses two own checks (run 41): the flat ``core_clk`` skew
(0.662 ns of 0.6) and flat setup in ``func`` (-0.110 ns). A copy of run
41's build folder took two flow changes, each through the layout and the
two own checks, without a sign-off of record.

* The lane's even SRAM takes its read clock one level above its leaf
  instead of two, so it comes at the leaf's time and not about 0.2 ns
  early. The lane's sign-off slack check then gave setup +0.096 ns and
  hold +0.069 ns (release 3.3: +0.090 and +0.071).
* The routed ECO searches wider by the flow's timing (release 3.3: 0.35 ns
  of the setup margin for both its sizing and its buffering), where the
  flat check reads the tracker's and the credit's paths slower than the
  flow.

.. list-table:: Own checks on the trial layouts
   :header-rows: 1

   * - trial
     - flat ``core_clk`` skew, slow
     - flat ``func`` setup, slow
     - cells sized up, buffered
     - top setup, sign-off slack check
   * - release 3.3 (run 41)
     - 0.662 ns (fails)
     - -0.110 ns, 4 ends
     - 891, 22
     - +0.060 ns
   * - read clock one level, sizing within 0.55 ns, buffering within 0.35
     - 0.558 ns
     - -0.036 ns, 3 ends
     - 1,537, 37
     - +0.162 ns
   * - and buffering within 0.55 ns
     - 0.556 ns
     - -0.048 ns, 2 ends
     - 1,537, 58
     - not run
   * - and sizing within 1.05 ns
     - 0.558 ns
     - -0.039 ns, 3 ends
     - 1,591, 58
     - not run

The read clock's level closes the skew. The flat misses left run from
``u_tracker.j_expected[2]`` through the decision's forward and the egress
issue to ``u_egress.credit_used[4]``, whose capture flop sees ``core_clk``
0.46 ns before the launch flop, and from ``u_predictor.busy`` to
``u_tracker.drain_row[37]``. Neither has a weak cell left that the flow
times as near its margin. A later capture clock for the egress credit, or a
shorter path from the decision to the credit count, is the next step.

Not done: a sign-off of record, the release bars and the hand-off on the
trial layouts, so release 3.3 keeps run 41's flow.
