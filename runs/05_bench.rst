05: First testbench runs
========================

The testbench, written from the specification, was run on the first full
RTL in the simulator. Ten of eleven runs passed. The run that starts with
skewed lanes failed::

   BENCH FAIL: start with skewed lanes: STATUS 0x011f, lanes 0xf not up
   and in lockstep after 1.0 us

The merge took in only the lanes that were up when the first lane showed
slot 0, so lanes whose first marker came 0.5 to 1.5 us later stayed out
for a whole frame. The merge now waits at the start for every enabled lane
for 275 cycles, and at each slot 0 for lanes that show a slot of 48 or
more. A second review of the rejoin rule led to the latter. The RTL
assertions also fired before reset in the four-state simulator and now hold
off while their domain is in reset.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - workload (egress_gbps)
     - pass (15.986)
     - pass (15.986)
   * - deskew_start
     - fail
     - pass
   * - the nine others
     - pass
     - pass

All eleven runs take 3.4 s together in the simulator. They also pass from
random start states (seeds 1 to 5) once the bench drives every reset from 1
to 0, so that a random start sees an edge.
