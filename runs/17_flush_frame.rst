17: First frame after a flush
=============================

Run 13 left two mutants neither caught nor shown equivalent, both in
``frx_lane_flush_rx.v`` line 33. Top mutant 19 inverts lane 2's
``flush_ack`` in its hold path while clearing, so the acknowledge rises one
``rxclk`` edge before the synchronized read pointer reads zero and the
handshake ends an edge early. Lane mutant 12 makes the test for the clearing
state in the logic of ``live`` match the idle state, so the live flag, and
with it the writer, comes one edge after the acknowledge falls. Either moves
the first frame that the lane writes after a flush by one, when a marker
lands on that edge. The specification left that frame free, so no check at
the ports could tell the mutants from the design.

Fix
---

The specification now gives the edges of the flush that follows a core
reset, and the first frame written (Lane partition, Pointers and flush).
Writing starts with the first frame whose marker the lane samples at the
third ``rxclk`` edge before the edge that lowers the acknowledge, or later.
The rule is read from the released RTL. Two aligner registers and one in the
delineator put ``frame_start`` three edges after the port word is sampled,
and the writer arms on ``frame_start`` only while the flush state machine is
idle with the live flag set. The RTL was not changed.

The ``corners`` run ends with a new case, ``flush_frame``
(``tb/frx_tb_flush_frame.svh``), so that the sign-off's mutant runs of both
levels see it. With lane 2 alone enabled and its head in mid-frame, it
asserts ``rst_core_n`` and ``rst_rx2_n`` together, releases the receive side
after four to five ``rxclk`` cycles and the core side after at least
100 ns. The release is placed at mid-cycle of ``core_clk`` where every
crossing of the handshake keeps 0.75 ns between the sending and the sampling
edge, and where the receive side waits one cycle in the clearing state for
the read pointer. The bench times the handshake from the release as the
specification's table does, and places lane 2's marker so that the lane
samples it at edge -5, -4 and so on up to edge 0, counted from the edge that
lowers the acknowledge, one flush for each. Slot 0 of the marker's frame and
of the next frame each carry a single-cell packet.

At slot 12 of the marker's frame the case reads lane 2's idle-slot counter
and looks for the first cell at egress. A written frame must show both, a
frame not written neither, and then the next frame's cell must arrive. Each
flush must also leave one good cell counted and lane 2 up and in lockstep.

A temporary monitor, on a copy of the bench outside the repository, printed
the lane's own handshake edges. The bench's timing matched every one of
them in all six flushes, to the picosecond, and the marker sampled at
edge -3 was the earliest that armed the writer.

Results
-------

Each mutation was applied by hand to a copy of the RTL outside the
repository, mutant 19 to lane 2 alone (through a parameter added to the
copies of ``frx_top`` and ``frx_lane``) and mutant 12 to every lane, as the
sign-off's draw has them. The simulator ran ``+test=corners`` on each. On
the frozen RTL::

   [tb] flush_frame: marker sampled -4 rxclk edges from the fall: pass, expected the next frame
   [tb] flush_frame: marker sampled -3 rxclk edges from the fall: pass, expected the marker's frame
   BENCH PASS

With mutant 19::

   BENCH FAIL: flush_frame: marker sampled -4 edges from the acknowledge's fall, its frame written, expected not written (t=91337500)
   BENCH FAIL: flush_frame: 10 idle slots counted by slot 12 of the marker's frame, expected none (t=91337500)
   BENCH FAIL: 4 errors in test corners

With mutant 12::

   BENCH FAIL: flush_frame: marker sampled -3 edges from the acknowledge's fall, its frame not written, expected written (t=101887500)
   BENCH FAIL: flush_frame: STATUS 0x010f, lane 2 not up and in lockstep (t=102537500)
   BENCH FAIL: 5 errors in test corners

Every other marker place passes on both mutants, so each fails at exactly
the edge that it moves.

The sign-off's mutant checks then ran on this branch, with the draw of
runs 10 and 13::

   signoff run signoff/frx_top.toml --only mutants --out build/mutants-top -j 4
   signoff run signoff/frx_lane.toml --only mutants --out build/mutants-lane -j 4

.. list-table::
   :header-rows: 1

   * - check
     - run 13
     - this run
     - bar
   * - top, all modules
     - 28 of 30
     - 29 of 30
     - 26
   * - top, control logic
     - 19 of 20
     - 19 of 20
     - 14
   * - lane, all modules
     - 26 of 30
     - 27 of 30
     - 26
   * - lane, control logic
     - 20 of 20
     - 20 of 20
     - 14
   * - top 19, lane 12
     - survived
     - caught by ``corners``
     - 
   * - ``corners``, simulated time and Verilator wall time
     - 78 us, about 1 s
     - 110 us, 1.2 s
     - 40 s for all twelve runs

The top's remaining survivors are 15 and 104, and the lane's are 2, 25
and 30, each shown equivalent in run 13.

.. list-table:: Other checks
   :header-rows: 1

   * - check
     - result
   * - sign-off design and bench, top
     - pass, twelve runs in 51 s, ``rejoin`` the longest at 5.9 s
   * - sign-off design and bench, lane
     - pass, eleven runs through the top
   * - ``make bench`` in the simulator
     - pass, 25 runs (the twelve, ``deskew_start``, the seven further reset
       runs and five random starts) in 24 s with ``make -j4``
   * - sign-off gatesim, lane, on the release build's netlists of the same RTL
     - pass, 22 of 22, ``corners`` with all six flushes from three random
       starts and from all ones, on both netlists

Not checked
-----------

No whole sign-off was run, and the mutant checks ran with the default
draw only. Coverage and the top's gate-level simulation were not run again.
The lane's gate-level run used ``-D synth`` and ``-D layout`` pointing at
the release build, whose netlists come from the same RTL. The specification times only the flush after a core
reset with the receive side idle, which is the one the case uses. A flush
started by a receive reset alone passes through the same last five steps,
but its start is not timed. Only lane 2 is swept, and only at the phases that keep the
0.75 ns margin, so a synchronizer that resolves late is not exercised.
