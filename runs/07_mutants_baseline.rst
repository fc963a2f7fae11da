07: Mutants baseline
====================

The sign-off's mutant check first runs every bench run on the RTL as the
synthesis front end reads it, with unknown values randomized. The
backpressure run failed there, although it passes on the RTL::

   with no mutant on, run test=backpressure of frx_tb does not pass on the
   RTL as Yosys reads it: BENCH FAIL: model: source 0 seq 37 (slot 361
   lane 2) was never delivered

After the far-ahead case of that run, the reorder buffer stopped draining
(25 cells sent from it against 140 on the RTL). Each module converted alone
passed, and the flattened design failed for three random seeds of four, so
a value was being randomized. Two causes were found:

* Several always blocks shared one loop variable, one of them clocked,
  which the front end reads as a register. Each process now has its own.
* The reorder buffer wrote its list of cells still being written at a
  computed part-select position. The front end turns that into a shift with
  a negative offset, which the simulator evaluates wrongly, so entries 1 to
  3 of the list were lost. The write now loops over the four fixed
  positions. A sequential equivalence proof of the old and new module
  passed.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - baseline, eleven runs on the front end's netlist
     - backpressure fails
     - 22 of 22 runs pass (two starts each)
   * - mutants over all modules, top
     - not run
     - 20 of 30 caught (bar 26)
   * - mutants in control logic, top
     - not run
     - 16 of 20 caught (bar 14)
   * - mutants over all modules, lane
     - 22 of 30
     - 22 of 30
   * - mutants in control logic, lane
     - 17 of 20
     - 17 of 20

The survivors point at what the bench does not observe: exact lookup
results, lane counter clears and the loss of marker lock.
