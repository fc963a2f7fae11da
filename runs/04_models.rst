04: Protocol models
===================

The message model and the tracker model were run on the rules of the first
specification. Both failed within a second:

.. list-table::
   :header-rows: 1

   * - model
     - first error
     - states
   * - message
     - abort beat issued into a full egress FIFO
     - 820
   * - tracker
     - abort beat issued without FIFO room
     - 555

Runs with single rules turned on found two more faults: two issues in one
cycle passing their credit checks against the same FIFO level, and a stored
non-start cell left at *E* with no rule to free it (a deadlock). The
specification took up three rules: an abort beat waits in its source's
register, every issue reserves the write port and counts every beat in
flight, and a non-start cell at the front with no packet open is freed as
stranded. The RTL already behaved this way. With the rules in, both models
pass: 11,802,288 states in 141 s and 5,257,214 states in 128 s. A run with
the pointer table's bypass removed fails, so the bypass is needed.
