12: Reset runs
==============

The requirements ask for each reset alone, in mid-traffic and with an access
in the first cycle after it, for every reset at its minimum length alone and
together, from a random start state, and landing in each cycle of every
transfer between clocks. The existing ``resets`` run held each reset for
its minimum length, but excused every cell sent before frame 5, sent no
egress or PHY access in the first cycle after a reset, and swept resets
through ten ``reg_clk`` cycles of a configuration transfer only. Seven runs
were added in ``tb/frx_tb_reset_cases.svh``. The bench ran on commit
``bbf2952``.

``reset_alone`` was meant as the sign-off's twelfth run. Once the
``rejoin`` and ``corners`` runs were merged, the sign-off's list kept
those two, and ``reset_alone``, the other six and the random starts run
under ``make bench`` only, because the sign-off takes at most twelve runs. Two of the new runs fail on the current RTL, and
one random start fails on an RTL assertion. The causes are given below.

.. list-table:: The requirements' paragraph and the runs
   :header-rows: 1

   * - requirement
     - before
     - now
   * - a reset of one domain alone, in mid-traffic
     - ``resets``, losses not stated
     - ``reset_alone``, losses stated cell by cell
   * - no port accepts a transfer while in reset
     - ``egress_valid`` low while the pin is low, ``reg_ack`` low from the
       second cycle
     - both checked from the assertion to two cycles after release, PHY
       words checked through the cells that must never arrive
   * - an access in the first cycle after each reset
     - a register read raised inside ``rst_reg_n``
     - register, egress and PHY accesses in ``reset_alone``, counter
       accesses in ``reset_access``
   * - each reset at its minimum length, alone and together
     - together for four ``reg_clk`` cycles
     - every pulse at exactly its minimum, pulse lengths printed
   * - from a random start state
     - none
     - ``reset_alone`` from five random starts
   * - in each cycle of a transfer between clocks
     - ten cycles of a configuration transfer
     - flush, Gray pointers, configuration and counter reads, every cycle

Cases
-----

Lanes start 0, 36, 72 and 108 words apart, so that lane 0 leads and lane 3
is the latest. The flush handshake of a lane ends 13 ``rxclk`` cycles after
a receive reset is released and 15 ``core_clk`` cycles after a core reset
is released. A configuration transfer ends about 34 ``core_clk`` cycles
(10 ``reg_clk``) after ``reg_req`` rises, and a counter read about 38
(11 ``reg_clk``). The sweeps cover these spans with a cycle to spare.

After every case the bench checks recovery. The lanes must be back in
lockstep by slot 16 of the expected frame, and STATUS must show the
configuration applied with exactly the lanes that CTRL enables. The top
counters must show no duplicate, no cell beyond the window, refused for
room, unsynchronized, aborted or stranded, and no more cells declared lost
than the plan allows. One lane in turn must show no overrun, discard or
loss of alignment or marker lock. The scoreboard checks every cell for
duplication, corruption and order all the time.

.. list-table::
   :header-rows: 1

   * - run, case
     - what it does
     - what it checks
     - result
   * - all, power-up
     - every reset asserted at once, ``rst_rxN_n`` released after 4
       ``rxclkN`` cycles, ``rst_core_n`` and ``rst_reg_n`` after 100 ns
     - lockstep by slot 30 of frame 0, ports quiet from the first clock edge
       in reset
     - pass
   * - ``reset_alone``, ``rst_rxN_n`` alone (4 cases)
     - lane N reset at its slot 20, lane 3 first moved 1.2 us ahead
     - lane N back at the next frame's slot 0, losses as stated below
     - pass
   * - ``reset_alone``, ``rst_rxN_n`` before a marker (4 cases)
     - the pulse ends so that the first word after it is lane N's marker
     - lane N not up 1 us later, back a frame later, none of its cells of
       that frame delivered
     - pass
   * - ``reset_alone``, ``rst_core_n`` alone
     - a beat held by ``egress_ready`` low, ``egress_ready`` high in the
       first ``core_clk`` cycle after, a lane counter read sampled by the
       first ``reg_clk`` edge after
     - ``egress_valid`` low, the read gives 0, no lane in lockstep before
       slot 0, back at the next frame
     - pass
   * - ``reset_alone``, ``rst_reg_n`` alone
     - lane 3 disabled before, a CTRL read sampled by the first ``reg_clk``
       edge after
     - ``reg_ack`` low, CTRL reads 0x00F1 at edge 5 (limit 2 + 4), BUDGET
       and GAP_TIMEOUT at defaults, lane 3 back at the next frame, no cell
       lost
     - pass
   * - ``reset_alone``, all together
     - each pulse at its own minimum, a STATUS read sampled by the first
       ``reg_clk`` edge after
     - STATUS reads 0, CTRL at default, all lanes back at the next frame
     - pass
   * - ``reset_flush_rx``, 16 cases
     - every ``rst_rxN_n`` in ``rxclk`` cycle 1 to 16 after slot 56 (the
       write pointer steps in each of these), again in cycle 1 to 16 after
       its release
     - recovery
     - pass
   * - ``reset_flush_rx``, 21 cases
     - every ``rst_rxN_n``, then ``rst_core_n`` in ``core_clk`` cycle 1 to
       21 after
     - recovery
     - pass
   * - ``reset_flush_core``, 18 cases
     - ``rst_core_n`` in ``core_clk`` cycle 1 to 18 after slot 56 (among the
       read pointer's steps), again in cycle 1 to 18 after its release
     - recovery
     - pass
   * - ``reset_flush_core``, 17 cases
     - ``rst_core_n``, then every ``rst_rxN_n`` in ``rxclk`` cycle 1 to 17
       after its release
     - recovery
     - pass
   * - ``reset_config``, 41 cases
     - CTRL written as 0x00E1 or 0x00F1 in turn, ``rst_core_n`` in
       ``core_clk`` cycle 0 to 40 after ``reg_req``
     - CTRL holds the written value and the core uses it
     - pass
   * - ``reset_config``, 13 cases
     - CTRL written as 0x00E1, ``rst_reg_n`` in ``reg_clk`` cycle 0 to 12
       after ``reg_req``
     - CTRL and GAP_TIMEOUT at defaults, lane 0 back in lockstep
     - pass
   * - ``reset_counters``, 45 cases
     - a top counter read, ``rst_core_n`` in ``core_clk`` cycle 0 to 44
       after ``reg_req``
     - the read gives 0 or the value before the reset (0 in cycles 0 to
       19, the value from cycle 20 on)
     - pass
   * - ``reset_counters``, 28 cases
     - a read, then a COUNTER_CLEAR, ``rst_reg_n`` in ``reg_clk`` cycle 0 to
       13 after ``reg_req``
     - the next read sane, CTRL at default, lockstep kept
     - pass
   * - ``reset_access``, read
     - a top counter read in the first ``reg_clk`` cycle after
       ``rst_reg_n`` alone
     - the counter's value, since the core side runs on
     - **fail**
   * - ``reset_access``, clear
     - COUNTER_CLEAR in the first ``reg_clk`` cycle after ``rst_reg_n``
       alone
     - the counters cleared
     - **fail**
   * - ``reset_rejoin``, receive reset
     - ``rst_rx3_n`` alone with lane 3 the latest lane
     - lane 3 back at the second slot 0 after the reset
     - **fail**
   * - ``reset_rejoin``, lane enable
     - lane 3 disabled and enabled again
     - lane 3 back at the next slot 0
     - **fail**
   * - ``reset_alone`` from random starts
     - seeds 1 to 5
     - as ``reset_alone``
     - seeds 1 to 4 pass, 5 fails

Expected losses
---------------

The reset runs send single-cell packets from all 32 sources, 10% of slots
idle. A receive reset landing in slot s of lane N loses every cell of lane N
from slot s to the end of the frame before the lane rejoins, and those must
never be delivered. Cells of lane N in the 10 slots before s may be lost,
since they can still sit in the lane buffer. A core reset loses every cell
that has not left by then, from 24 slots before it to the end of its frame,
and those must never be delivered. Every other cell must arrive exactly
once. The register reset alone loses nothing.

Packets of several cells were tried first and dropped. After a loss the
specification lets a source's window fill with cells that wait for the gap.
A start held for a known gap is then freed as stranded, and the next packets
of that source can lose cells beyond the window. What is lost then depends on
the whole history of the source, so no stated rule was exact. Single-cell
packets never age a gap while in order, so the runs set GAP_TIMEOUT to 2
(32 ``core_clk`` cycles), and each source closes its gaps before its later
cells fill the window.

Failing cases
-------------

**A lagging lane never rejoins lockstep** (``reset_rejoin``). The merge
marks a lane as joining at the cycle it wraps to slot 0, and only if that
lane shows a head then (``frx_top_merge``, ``joining <= eligible & ready &
slot_tail & ~member_next``). A lane out of lockstep has each head skipped
as it arrives, so its ``head_valid`` is high for 4 of the 17.6 cycles of a
slot, and ``ready`` for one. At the wrap of frame 3 (``core_clk`` cycle
3670 of the run, 26.692 us) lane 3's ``head_valid`` was low. Its slot 0 came 46 cycles
later and was skipped, and the same happened at every later wrap. Lane 3
lags lane 2 by 2.25 slots. The specification says that such a lane
rejoins at the next frame, and that a lane should lag or lead by two slots
or more to be sure to. The earlier runs only let a leading lane rejoin.
``reset_alone`` therefore moves lane 3 ahead before its own resets.

**A counter access just after a register reset is answered at once**
(``reset_access``). ``u_core_running_sync`` in ``frx_top_regs`` is cleared
by ``rst_reg_n``, so ``core_running_sync`` reads 0 for one ``reg_clk``
cycle after the register side leaves reset. A counter read taken then (edge
at 5.9125 us) goes by ``core_access_early`` and is answered 0 while
``core_running`` is 1. A COUNTER_CLEAR taken then is acknowledged without
clearing: ``forwarded`` read 135 after the clear, against 117 before. The
interface description answers 0, and lets a clear complete without effect,
only while the core side is in reset.

**An RTL assertion fires before reset acts** (random start, seed 5). The
egress latency assertion (``frx_top_egress``, ``latency_armed`` and
``latency_age``) is not held off by ``rst_n``. Where the core's reset
synchronizer starts at 0, its output has no falling edge, and the flops keep
their random values until the first ``core_clk`` edge. At that edge
(3.636 ns) the assertion sees them. Hardware holds these flops in reset
from the start, so this is an assertion that does not hold off in reset,
not a circuit fault. For the same reason the bench judges the ports from
the first clock edge inside the power-up reset.

Checks seen to fail
-------------------

Bench faults are set with the plusarg ``+reset_fault=N``. Design faults were
one-line changes to a copy of ``rtl/`` under ``build/faults``. The
repository's RTL was not changed.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - first message
   * - ``egress_valid`` low in core reset
     - copy: ``egress_valid`` kept through reset
     - egress_valid high at the assertion of rst_core_n
   * - ``reg_ack`` low in register reset
     - copy: ``reg_ack`` kept through reset, random start
     - reg_ack high at the assertion of rst_reg_n
   * - cells that must arrive
     - fault 2: no losses planned
     - rst_rx0_n alone: 48 cells declared lost, at most 0 planned
   * - cells that must not arrive
     - fault 3: loss window 10 slots early
     - source 23 seq 24: cell that must be dropped was delivered
   * - lane down after a missed marker
     - fault 4: the pulse ends 4 slots before the marker
     - STATUS 0x01ef: lane 0 up after missing its marker
   * - lockstep and configuration after a reset
     - fault 1: ``rst_core_n`` of 1 ns, below its minimum
     - config core 24: STATUS 0x000f, lanes 0xe not up and in lockstep
   * - lockstep and configuration after a reset
     - copy: no configuration transfer after a core reset
     - config core 17: STATUS 0x000f, lanes 0xf not up and in lockstep
   * - receive-side counters
     - copy: a receive reset raises the alignment loss flag
     - flush_rx rx 1: lane 0 counter 4 is 1, expected 0
   * - random start
     - copy: lane enables kept through reset
     - start: STATUS 0x018f, lanes 0xf not up and in lockstep
   * - counter access and rejoin
     - the current RTL
     - ``reset_access`` and ``reset_rejoin`` above

Commands and figures
--------------------

::

   make bench
   make build/bench/reset_alone.pass
   make build/bench/random_start_5.pass
   signoff run signoff/frx_top.toml --only bench -j 2 --out build/signoff-bench

The random starts use the seeds in ``RANDOM_START_SEEDS`` (1 to 5), with
traffic seed 1, and the bench prints the seed. The simulator's two-state
random start (``simulate_random`` in ``tools/tools.mk``) draws every flop
and every SRAM model word under ``frx_top`` from the seed. A probe read
different values at 0.5 ns for seeds 1 and 2, for example word 0 of lane 0's
buffer (0x0b1cb27c and 0x90ada55e) and BUDGET (0x4653 and 0xe2b8).

The sign-off's bench check builds the bench with its own simulator and runs
every listed run from zeros, with no random start. Its binary also passed
``reset_alone`` for seeds 1 to 3 when started by hand with random initial
values, but no target does this, so the random start is checked by
``make bench`` alone.

.. list-table::
   :header-rows: 1

   * - run
     - simulated
     - ``make bench``
     - sign-off's simulator
   * - ``reset_alone``
     - 244 us
     - 3.1 s
     - 1.9 s
   * - ``reset_flush_rx``, ``reset_flush_core``
     - 365 us, 349 us
     - 3.4 s, 3.9 s
     - 2.6 s, 2.9 s
   * - ``reset_config``, ``reset_counters``
     - 497 us, 448 us
     - 3.7 s, 4.1 s
     - 4.1 s, 2.7 s
   * - ``reset_access``, ``reset_rejoin``
     - 52 us, 93 us
     - 1.9 s, 2.1 s
     - 0.3 s, 0.7 s
   * - each random start
     - 244 us
     - 9 to 10.5 s
     - not run
   * - sign-off's twelve runs
     - 
     - 
     - 6.7 s, 3.6 s before

``make bench`` took 62 s for all 23 runs, one at a time. The sign-off's
bench check gave ``PASS bench 20 of 20 items passed``.

::

   [tb] shortest pulses: rst_rx_n 31.996 31.997 31.999 31.999 ns, rst_core_n 100.000 ns, rst_reg_n 100.000 ns
   [tb] CTRL read sampled by the first edge after rst_reg_n: 0x00f1, acknowledged at edge 5
   [tb] all resets together: STATUS 0x01ff at frame 23, 196 cells may be lost since the counters were zero
   [tb] flush_rx core 20: STATUS 0x01ff at frame 38, 55 cells may be lost since the counters were zero
   [tb] config core 40: STATUS 0x01ef at frame 41, 0 cells may be lost since the counters were zero
   BENCH FAIL: forwarded read 0 in the first cycle after rst_reg_n, 91 before (t=6012500)
   BENCH FAIL: rst_rx3_n alone with lane 3 latest: STATUS 0x017f, lanes 0xf not up and in lockstep after 1.0 us (t=29462500)
   ERROR: rtl/frx_top_egress.v:291: in-order cell missed the 8-cycle egress latency

Not checked
-----------

* Shift mode, where each reset follows its pin, and the netlists. The
  sign-off's gate-level check runs ``reset_alone`` on the netlists, but that
  check was not run here.
* Each lane alone in every cycle of its flush. The sweeps reset all four
  lanes together, each on its own clock, and ``reset_alone`` takes each lane
  alone at one point of its slot.
* Packets of several cells across a reset. The reset runs send single-cell
  packets, and abort beats after a reset remain covered only by ``resets``,
  whose scoreboard excuses the cells it cannot predict.
* BUDGET and GAP_TIMEOUT in the core after a reset. They cannot be seen from
  outside, and the bench checks the CTRL lane enables carried in the same
  transfer.
* A COUNTER_CLEAR cut by a core reset in each cycle, and resets longer than
  their minimum other than the existing run's 2 us core reset.
* Metastability. The RTL runs without delays, so a reset landing near a
  clock edge is taken at that edge or the next.

After the fixes
---------------

Commit ``954fd62`` changed the merge (the flag described in run 11) and the
register side, which now starts no counter or status access for three
``reg_clk`` cycles after a register reset, and gated the egress latency
assertion by reset. ``reset_alone``'s first STATUS read after all resets
now leaves bit 8 free, because the core side has left reset by the time
the read reaches it. On commit ``f356e02`` all 25 runs of ``make bench``
pass, the five random starts among them.

