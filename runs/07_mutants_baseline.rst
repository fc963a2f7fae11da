07: Mutants baseline
====================

The sign-off's mutant check first runs every bench run on the RTL as the
synthesis front end reads it, with unknown values randomized. The
backpressure run failed there, although it passes on the RTL::

   with no mutant on, run test=backpressure of frx_tb does not pass on the
   RTL as Yosys reads it: BENCH FAIL: model: source 0 seq 37 (slot 361
   lane 2) was never delivered

After the far-ahead case of that run, the reorder buffer stopped draining
(25 cells sent from it against 140 on the RTL). Two causes were found.
Several always blocks shared one loop variable, one of them clocked, which
the front end reads as a register. Each process now has its own loop
variable. The run still failed after that fix, for three of four random
seeds, and the cause is being traced. Each module converted alone passes,
and only the whole flattened design fails, so the mutant check stays open
in signoff/pending until it is found.
