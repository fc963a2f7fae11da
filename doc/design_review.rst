Lowick-FRX design review
========================

The plan was reviewed before design work began, by engineers who had no part
in writing it and were given only the requirements and the plan. They worked
concrete cases through it step by step (area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards), recomputed its budgets, and reported
only faults they could show with a failing case. A second review of the
revised plan worked the sequence tracker and the predictor at full load and
found three more. Each fix below is now in the Lowick-FRX specification,
in the section named. The last column gives the bench run, model or layout
check that exercises each case.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 30 14

   * - finding
     - failing case
     - severity
     - fix or reason
     - test or run
   * - one packet at a time on egress
     - Two sources send 16-cell packets at once, spread over the planes.
       While egress carries packet A, the in-order cells of B must be stored.
       B8 lands on the pointer table entry of B0 before A ends, so B is
       broken, or the merge stalls waiting for A9 forever.
     - serious
     - Egress interleaves whole cells of different sources, each source in
       sequence order, and beat 0 carries the header that names the source.
       The predictor gates only packet starts (Egress, Underrun predictor).
     - ``+test=workload``, ``+test=reorder``, the message model
   * - lost cell left open
     - The last cell of a source fails CRC-32 and the source then goes quiet.
       Its started packet stays open, and its stored cells stay in the buffer.
     - serious
     - A cell-error slot reaches the tracker as a lost cell and closes its
       gap. A gap timeout register closes the oldest gap of a source. An open
       packet is ended by an abort beat, and stranded cells are freed and
       counted (Sequence tracking, Front of window).
     - ``+test=errors`` with CRC-32 errors on first, middle and last cells
       and with header errors, the message model with loss and timeout
   * - registered egress ready
     - ``egress_ready`` falls while beat X is offered. A registered copy still
       reads high, so X is replaced before it is taken. A two-entry skid
       buffer also cannot hold the beats already committed once a forward pop
       has left the lane.
     - serious
     - The output register loads straight from the ``egress_ready`` pin,
       with about 3.4 ns left. A forward is issued only when the 16-beat egress
       FIFO has room for the whole cell and every beat in flight, and the cell
       is stored otherwise (Egress, Budgets).
     - ``+test=backpressure`` with random ``egress_ready`` at full load, its
       scoreboard checking that no beat is lost or repeated
   * - lane buffer overwrite and stale replay
     - A long egress stall lets the writer lap the reader, so one cell is
       delivered twice and another lost without a count. After a core reset
       with ``rxclk3`` stopped, the core side rejoins on stale pointers and
       status. An asynchronous clear of a Gray register changes several bits
       at once.
     - serious
     - The merge does not stall. It drops and counts what it cannot place. The
       writer refuses a slot without room, so the lane leaves lockstep. The
       core side discards slots beyond a lead of 496 words. Gray registers have
       no asynchronous reset and are cleared by a flush after any reset, and
       a lane whose clock is stopped stays in the flush and reads as down
       (Pointers and flush, Lockstep merge).
     - ``+test=backpressure`` with ``egress_ready`` low for 20 us at full
       load, ``+test=resets``, ``+test=rxclk_stop``
   * - duplicates after a core reset
     - After ``rst_core_n`` the expected sequence returns to 0 while a source
       is at 3000. (3000 - 0) mod 4,096 lies in the older half, so each cell
       is dropped as a duplicate for up to 2,048 sequences.
     - serious
     - Each source starts unsynchronized, and its first start cell sets the
       expected sequence. Earlier cells are dropped and counted apart
       (Sequence tracking).
     - ``+test=resets`` with ``rst_core_n`` pulsed in mid-traffic and the
       sequence near 3000 and near 4095
   * - queue position taken as time to head
     - Lane 0 runs 8 slots ahead of lane 2. A cell one entry deep in lane 0's
       queue reaches the head only after about 123 cycles, so the predictor
       releases a packet that then underruns. Without an end flag a complete
       packet is held.
     - serious
     - The lookup returns hit, start, length and slot number. The predictor
       turns the distance from the merge's current slot into cycles, 18 for
       each slot (Core side, Underrun predictor).
     - ``+test=predictor`` with 1.0 us of skew and idle slots, checking that
       no started packet waits longer than the budget
   * - end beat of short last cells
     - A last cell with 20 payload bytes fills beats 0 and 1 (28 bytes), so
       four beats per cell with ``egress_end`` on beat 3 would need a byte
       count of 0.
     - serious
     - A last cell with L payload bytes takes beats 0 to (7 + L) div 16,
       ``egress_end`` marks its last beat, and ``egress_bytes`` is
       ((7 + L) mod 16) + 1 (Egress).
     - ``+test=lengths`` with L = 1, 8, 9, 24, 25, 40, 41 and 56
   * - top grid without a vertical layer
     - Metal1, Metal5 and TopMetal2 all run east to west, and TopMetal2 straps
       3.78 um apart break its spacing rule. Most top rails and the Row 1
       SRAM pins are left unconnected.
     - serious
     - TopMetal1 straps run north to south over the band, the channel, the
       northeast corner and the gaps between Row 1 macros. The SRAMs' Metal5
       stripes run out to them, and wide TopMetal2 lines keep 5 um apart
       (Power).
     - sign-off's grid and ir checks at the top, the floorplan check script
   * - lane outline too small
     - About 2,900 scan flops of 63.5 um2 take 0.184 mm2. At 52% of
       850 x 1,080 um that leaves 8.3 um2 for each of the 12,000 other cells.
     - serious
     - The lane is planned at about 870 x 1,140 um (0.99 mm2) and the block at
       about 3,570 x 1,785 um, both replaced by the trial synthesis figures
       (Floorplan, Budgets).
     - the floorplan check script, on the utilization at the first placement
   * - full reorder buffer
     - 32 sources with 7 stored cells each need 224 slots against 128. A
       stall for a free slot would deadlock.
     - minor
     - A cell that finds no free slot is dropped and counted as buffer full,
       and the loss rules close its gap (Sequence tracking).
     - ``+test=reorder``, filling the buffer
   * - repeated cell inside the window
     - A cell already stored arrives again within the window and takes a
       second slot, and the first one leaks.
     - minor
     - A cell whose stored bit is already set is dropped as a duplicate
       (Sequence tracking).
     - ``+test=reorder``, duplicate case
   * - configuration after a core reset alone
     - After ``rst_core_n`` alone the core copies of the configuration return
       to defaults, while the registers still read the programmed values.
     - minor
     - The core side runs the configuration transfer again when it leaves
       reset, and the merge stays disabled until it arrives (Registers).
     - ``+test=registers`` with a lane disabled and a budget set, then
       ``rst_core_n`` pulsed
   * - reset during scan shift
     - A shifted 0 at the output of a reset synchronizer clears its domain in
       the middle of a shift.
     - minor
     - The reset wrapper passes the raw reset pin when ``test_mode`` is 1,
       and reset synchronizer flops stay out of the chains (Resets and modes).
     - the scan shift simulation through every chain
   * - errors counted at the top
     - Error counts were kept at the top, while the requirements ask each
       lane to count its errors.
     - minor
     - Each lane counts in ``core_clk`` on its core side, and the top reads
       the counters through the select and value port (Core side).
     - ``+test=errors``, ``+test=registers`` reading every counter
   * - top utilization figure
     - Sign-off counts the lanes as macros of the top and reads about 80%,
       against the planned 50%.
     - minor
     - The floorplan check script measures the top as its cells and SRAMs
       over the core less the lane outlines, and both figures are given
       (Budgets).
     - the floorplan check script
   * - lookup latency
     - The latency of the lookup port was not fixed, so neither side could be
       timed against it.
     - minor
     - The port is registered at both ends and answers in three cycles, so
       no path runs through a lane (Core side, Budgets).
     - ``+test=predictor``
   * - PHY inputs timed from the mean clock arrival
     - Proposed to spare the hold buffers on the 36 PHY inputs of each lane.
       The PHY abuts the block and launches on the clock that enters at the
       pin, so the lane's rx insertion delays capture against the data and
       the proposal would time a path that does not exist.
     - not taken
     - Pin timing is kept, with a minimum input delay of 0 because the PHY's
       minimum is not given, and the hold buffers are accepted (Budgets).
     - sign-off's timing checks on ``frx_top`` at the fast corner
   * - predictor hold overflowing the reorder buffer
     - With no loss at full load, 32 sources send 8-cell packets interleaved
       over the planes. Each start waits for a predictor result while the
       cells behind it are stored, and 32 sources soon fill the 128 slots, so
       cells of loss-free traffic are dropped as buffer full.
     - serious
     - An in-order start with nothing stored behind it, and any packet
       without a known gap, is released directly from the tracker's state
       (Underrun predictor).
     - ``+test=workload``, checking that nothing is dropped, the tracker
       model
   * - full window without a gap
     - Cells 20 to 27 are stored with 20 expected and egress stalled, and
       cell 28 arrives. Nothing in front of the stored cells is missing, so
       the far-ahead rule had no valid action.
     - serious
     - A far-ahead cell moves the window only past missing cells, never past
       stored ones, and is dropped as beyond the window if it still lies
       outside (Sequence tracking).
     - ``+test=backpressure`` (cells 20 to 28), the tracker model
   * - stale ready bit at a packet boundary
     - One ready bit per source, computed for one packet, still reads ready
       after *E* has moved to the next packet's start. That packet is then
       released without any of its missing cells looked up.
     - serious
     - Each predictor result is tied to the start sequence it was computed
       for and is void once *E* changes. Packets without a known gap are
       released directly (Underrun predictor).
     - ``+test=predictor``, the tracker model
   * - abort beat without FIFO room
     - Found by the message and tracker models. With ``egress_ready`` low
       and the FIFO full, a gap timeout closes a gap in an open packet, and
       the abort beat has nowhere to go, or lands between the beats of
       another source's forwarded cell.
     - serious
     - The abort beat waits in its source's register until the FIFO has
       room, the source sends nothing meanwhile, and every issue reserves
       the write port and counts every beat in flight (Egress).
     - both models, ``+test=backpressure``
   * - stored cell stranded at the front
     - Found by the message model. A single-cell packet is forwarded, the
       next start fails its header CRC, and the middle cell after it is
       stored. The timeout declares the start lost with no packet open, and
       the middle cell stays at *E* with no rule to free it.
     - serious
     - A non-start cell at the front with no packet open is freed as
       stranded and sets the discard flag (Front of window).
     - the message model, ``+test=errors``
   * - late lane never rejoining
     - A lane that lags the others by a few slots after its own reset shows
       slot 0 while *k* is already past it, so slot 0 is skipped in every
       frame and the lane never rejoins. Lanes whose first marker comes
       after the first lane's slot 0 were likewise left out at start.
     - serious
     - The merge waits at slot 0 for lanes that show a slot of 48 or more,
       and at the start for every enabled lane, up to 275 cycles (Lockstep
       merge). After the freeze the slot became 51 and a late flag was
       added, as the table below gives.
     - ``+test=deskew``, ``+test=deskew_start``, ``+test=resets``
   * - gap flag at a frame start
     - After an overrun the lane resumes at the next marker, and its slot 0
       carries the gap flag, so the lane would leave lockstep again at once
       and lose a whole frame.
     - minor
     - The gap flag counts only on slots other than 0 (Lockstep merge).
     - ``+test=backpressure``

Changes after RTL freeze
------------------------

Runs written after the freeze found three faults. The change to the
lockstep merge that fixes the first two was reviewed as the plan was: with
only the requirements, the Lockstep merge section with the change and the
planned logic, and by no one who took part in the change, concrete cases
were worked through it in simulation. That review found the four faults
and one gap that follow the first three rows. The message and tracker models leave the
merge out (Lowick-FRX protocol models), so they were not run again.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 30 14

   * - finding
     - failing case
     - severity
     - fix or reason
     - test or run
   * - lane within a slot of the latest missing slot 0
     - Lane 1 leaves lockstep by a receive reset and comes back a quarter
       of a slot ahead of the latest lane. At each move to slot 0 its skip
       of slot 63 is still in flight, so it shows no head and is not waited
       for, and its slot 0 is skipped frame after frame. Eight of ten skews
       from level to 1.5 us failed.
     - serious
     - The merge keeps one flag per lane out of lockstep, set when the last
       head it skipped there was late in its frame, and waits at slot 0 for
       a lane that shows no head but has the flag set (Lockstep merge).
     - ``+test=rejoin`` (run 11)
   * - lagging lane never rejoining
     - Lane 3, 2.25 slots behind lane 2 after its own reset, shows a head
       for about 4 of every 17.6 cycles. At the move to slot 0 its
       ``head_valid`` was low, so it was never waited for.
     - serious
     - The same flag (Lockstep merge).
     - ``reset_rejoin`` in ``make bench`` (run 12)
   * - counter access just after a register reset
     - The synchronized running flag is cleared with the register side, so
       for two ``reg_clk`` cycles after ``rst_reg_n`` a counter read returns
       0 and a clear clears nothing while the core runs (a counter read 135
       after the clear, 117 before).
     - serious
     - The register side starts no counter or status access for three
       cycles after a register reset (Registers).
     - ``reset_access`` in ``make bench`` (run 12)
   * - rejoin beyond the deskew range overrunning a lane buffer
     - Lanes in lockstep 1.76 us apart, and lane 3 back 1.86 us behind the
       latest: the first rule waited for it (lag under 2.0 us), the spread
       grew to 3.62 us, and lane 0 overran and left lockstep every frame.
     - serious
     - Only a lane showing, or last skipping, slot 51 or later is waited
       for, which is a lag under about 1.6 us; the spread then stays within
       about 3.1 us, below the 496-word threshold (Lockstep merge).
     - ``+test=rejoin`` case 10, lanes spread by 1.5 us
   * - lane waited for and dropped every frame
     - Lockstep lanes 1.5 us apart and lane 3 about 1.93 us behind: it was
       waited for, its slot 0 came after 275 cycles, and the merge gave up
       in 20 of 20 frames, idling about 263 cycles a frame.
     - moderate
     - The same slot 51 rule; the text claims a rejoin for lags under
       1.5 us only.
     - ``+test=rejoin`` case 11, lane 1.9 us behind
   * - late flag never expiring
     - Lane 3, out of lockstep, loses ``rxclk3`` without a reset and stays
       up. Its flag stayed set, and the merge waited about 285 cycles at
       every move to slot 0.
     - moderate
     - The flag is cleared at every move to slot 0, so it serves one move.
     - ``+test=rejoin`` case 12, rxclk stopped
   * - lane lost while waited for
     - Lane 3 is waited for at slot 0 and then goes down, or is disabled;
       the merge still waited the whole 275 cycles.
     - moderate
     - A lane that goes down or is disabled is no longer waited for
       (Lockstep merge).
     - ``+test=rejoin`` cases 13 and 14, reset and disable at slot 0
   * - lane leaving lockstep at the move
     - The plan named lanes "not in lockstep", the logic lanes out of
       lockstep after the move's own decisions, which differ for a lane
       that leaves at slot 63.
     - minor
     - The text names the lanes out of lockstep once the move is made,
       including one that leaves at slot 63, as the logic does.
     - by reading; no run aims at it

Release 2.0
-----------

The plan of release 2.0 takes ECO 1 into the RTL, fixes both dies at release
1.1's size and adds spare cells to both levels. It was reviewed before the
work in the same way as the first plan, with concrete cases worked through
the make targets, the flow and the checks that it changes. The review found
the five faults below. Runs 20 and 21 are the first layouts with spares and
the release run of release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 30 14

   * - finding
     - failing case
     - severity
     - fix or reason
     - test or run
   * - ECO 1's targets after the RTL change
     - The ECO 1 targets in ``make ci``, ``make early``, ``make
       eco1-bench`` and the hand-off's defaults apply ECO 1's RTL patch to
       a copy of ``rtl/`` that already holds it. ``patch`` stops, and with it CI and
       the release run.
     - serious
     - The commit that changes ``rtl/`` takes ECO 1 out of every such
       target (ECOs on the released layout).
     - ``.ci/run`` in a fresh clone of that commit, ``fbbe6e9`` (run 21)
   * - spare flop stopping the clock tree
     - Spares go in after global placement, ahead of the tree. A spare flop
       marked ``dont_touch`` stops the clock tree builder.
     - serious
     - Spare flops are marked ``dont_touch`` only after the tree is built
       (Lowick-FRX specification, Spare cells).
     - both levels' layouts through the tree and the setup and hold ECO
       (run 20)
   * - unused spare flops outside the chains
     - The floorplan check fails any flop with a scan pin outside a chain,
       so every unused spare flop fails scan coverage. CI places only the
       lane, so the top's failure would first show in the release run.
     - serious
     - The check sets spare flops apart by name and prints their count, and
       ``make signoff`` checks the top's spare plan (Lowick-FRX
       specification, Spare cells).
     - the floorplan check on both levels (runs 20 and 21), and once on a
       placement with one cluster removed (``check-floorplan-spares-bad``,
       in CI)
   * - top outline moving with a smaller netlist
     - The top's die height was derived from its synthesized area, and ECO
       1's RTL synthesizes 507 cells smaller (run 18). That is enough to lose
       a row and move the north edge and the west pins. The hand-off
       compared the top with a base from the same build, so it would not see
       the move.
     - serious
     - Both dies are fixed at release 1.1's size in the floorplan settings.
       The hand-off compares the abstracts with release 1.1's pins and
       outline from outside the release 2.0 build, in a committed pin table
       of release 1.1 with its generator.
     - ``make handoff`` (run 21), and once with pins moved (``lef-pins-bad``)
   * - extra DRC run emptying the release records
     - A run of the kit's extra DRC rules without an output folder of its
       own empties the top's sign-off folder, and a lane sign-off in
       parallel empties the lane report that the top's check reads (run
       19).
     - moderate
     - The extra rules run after the release and the hand-off, with an
       output folder of their own.
     - the release record (run 21)

Release 2.1
-----------

The plan of release 2.1 makes ECO 2 (``STATUS`` bit 10) in metal alone on
release 2.0's spares. It was read against release 2.0's project and routed
top before the work, with concrete cases worked through the patch finder,
the patch stage and the sign-off configuration. The review found the five
faults below. Run 22 is the first run of the metal-only stage and run 23 the
release run of release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 30 14

   * - finding
     - failing case
     - severity
     - fix or reason
     - test or run
   * - T1, patch finder stopping on the spare flops
     - The finder counts every flop of the routed top as a register, and
       the new synthesis has none of the 65 spare flops, so it stops with
       "registers of the layout are gone from the new netlist". ECO 1 ran on
       a top without spares.
     - serious
     - The finder sets the unused spares apart by their prefix as the pool
       (``--pool top_spare``) before the comparison.
     - the ECO 2 patch (run 22), and the finder without the pool
       (``eco-checks-bad``), which stops on the spare flops
   * - T2, nearest taps breaking the fanout limit and the reset crossing
     - About 842 of 930 ``core_clk`` leaves drive 8 sinks, and for 61 of the
       65 spare flops the nearest leaf is full. 532 of 1,315 ``scan_en``
       copies are full. The raw ``rst_core_n`` buffers run past the egress
       corner, and a functional flop on them fails the reset crossing.
     - serious
     - The stage takes a leaf with fewer than 8 sinks, a ``scan_en`` copy
       with room and ``RESET_B`` from the nearest copy of the synchronized
       core reset with room, and stops when none has room. The reset copies
       come from the patch, which matches them by function, so they lie
       behind the test-mode multiplexer.
     - sign-off's electrical, crossing and clock checks and the own
       clock-tree check on ``frx_top_eco2`` (runs 22 and 23)
   * - T3, one spare driving 3.4 mm
     - The ``egress_valid`` flop and bit 10 of the status read data are
       3,440 um apart, about 0.6 pF of wire against the spare kinds' 0.3 pF.
       The ``egress_ready`` budget ties the set logic to the egress end.
     - serious
     - The flop and its set logic take the spares nearest the egress, and
       nets beyond 400 um are carried through spare inverting stages in
       pairs. The first run showed that eight stages over the whole distance
       take 8.6 ns at the slow corner (slack -2.98 ns), so the RTL change
       registers the flag once more at the status port, and that flop sits
       halfway, with four stages on each side.
     - sign-off's capacitance, slew and setup checks on ``frx_top_eco2``,
       and the spare map in the run records (runs 22 and 23)
   * - T4, a bound on rerouted nets equal to the patch's count
     - Run 18's stage routed 44 nets and sign-off counted 54, because the
       router also moves neighbouring wires and clock trunks.
     - moderate
     - The goal is the stage's own count with room, as ECO 1's was.
     - the goals of ``frx_top_eco2`` (run 23)
   * - T5, rewiring refused on ``dont_touch`` spares
     - The spare gates, ties and tie nets are marked ``dont_touch`` at
       placement and the flops after the tree, and the database refuses to
       reconnect such a cell or net.
     - serious
     - The stage lifts ``dont_touch`` from the chosen spares and the tie nets
       that they leave, rewires them, and sets it again.
     - the metal-only stage's runs (runs 22 and 23)

Release 3.0
-----------

The plan of release 3.0 closes both levels with ``core_clk`` at 150 MHz
(6.6667 ns) on new base layers, with ECO 2 in the RTL. It was read against
release 2.1's project, release 2.0's sign-off timing and the kit's Liberty
before the work, and the review found the five faults below. Run 24 is the
first build at the new period, runs 25 to 27 the work that followed, and
run 28 the release run.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 30 14

   * - finding
     - failing case
     - severity
     - fix or reason
     - test or run
   * - U1, an early table read that misses the drain engine's writes
     - The tracker's table has two writers on one port, the decision and
       the drain engine, and the drain writes in cycles with no judged
       head. Source 9 has E = 40 and cell 40 stored. In cycle N-1 the
       drain sends cell 40 and writes E = 41, and an early read for the
       next head (sequence 41) keyed on "the same source was judged" gets
       E = 40, so cell 41 is stored and cell 40 sent again.
     - serious
     - The early read takes every write to the judged source in the cycle
       before, from the merged write port and the abort issue. The release
       flags and gap ages are not read by the decision. An RTL assertion
       compares the entry used with the table at every decision, and the
       drain engine's held entry with the table in every cycle.
     - ``make model`` with the early read and bypass in the tracker model,
       which fails with the narrow bypass; its counterexamples as
       ``make tracker-cases``, which fail on the narrow bypass
       (``tracker-cases-bad``); the assertions in every bench run (runs 26
       and 28)
   * - U2, the wrong list of failing paths, and no remedy for
       ``egress_ready``
     - The plan's list took a slow-corner hold check for a setup path and
       missed most of the 748 endpoints under 0.59 ns, among them
       ``egress_ready`` into the output register (+0.434 ns at 137.5 MHz),
       which cannot take a pipeline stage.
     - serious
     - The work list is sign-off's own list of endpoints under 0.59 ns.
       ``egress_ready`` makes only the last 2:1 selection between
       precomputed next states and has a buffer tree of its own, and the
       beat path takes a one-hot select from flops.
     - sign-off's setup check of ``frx_top`` at 150 MHz and the locked
       bench (runs 24, 26 and 28)
   * - U3, a predictor slot of 18 cycles
     - At 150 MHz a slot takes 19.2 cycles, so with ``BUDGET`` at 216 a
       cell 11 slots away is counted due in 216 cycles and can arrive 230
       cycles later.
     - moderate
     - The slot time is a parameter of 20 cycles, at least the true slot
       at either clock, stated in the specification and the ``BUDGET``
       row. An RTL assertion checks that a cell counted due within the
       budget reaches the head within it. The locked bench looks up cells
       at most about 10 slots from the head, so it cannot show the fault
       itself.
     - the assertion in every bench run at 6.6667 ns (runs 26 and 28)
       and at 7.2727 ns (``make bench``, in continuous integration)
   * - U4, a bench period that sign-off does not read
     - Sign-off appends ``+period_ns`` from the design file to every bench
       run, so a period given elsewhere either loses or fails the check,
       and no run covers release 3.0's RTL at 137.5 MHz.
     - moderate
     - ``core_clk``'s period and target are 6.6667 ns in both design files,
       ``make bench`` passes the same period, and it also runs every bench
       test at 7.2727 ns.
     - sign-off's bench check and ``make bench`` (runs 26 and 28)
   * - U5, unbuffered SRAM capture on 24 lane bits
     - Every ``B_DOUT`` bit of a lane buffer feeds the eight staging groups,
       and 24 bits of the even buffer also feed the header prefetch: nine
       loads against the fanout limit of 8.
     - moderate
     - Taken as planned, one buffer on those bits with the capture flops in
       the 60 um channel does not route: every net that leaves the channel
       crosses its east end, where 225 tracks meet 381 to 429 nets. The
       capture flops stay with the placer, whose repair buffers the pins
       within the fanout limit, and each ``B_CLK`` is taken one level above
       its leaf. The plan's 50 um goal stays open (README).
     - sign-off's electrical and setup checks of ``frx_lane`` (runs 25 and
       28)

Release 3.1
-----------

The plan of release 3.1 gates the clocks of the register banks that load
together, in both levels, to bring the block to at most 115 mW and a lane to
at most 17.5 mW at 150 MHz, with release 3.0's function, ports and timing
limits. It was read against release 3.0's RTL, flow scripts and sign-off
power report by instance before the work, and the review found the five
faults below. Run 29 gives release 3.0's power by group and bank, runs 30
and 31 the gated layouts, and run 32 the release run.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 30 14

   * - finding
     - failing case
     - severity
     - fix or reason
     - test or run
   * - V1, two tracker flags that load outside their entry's select
     - ``release_flag[e]`` is set by a release of source *e* and
       ``abort_pending[e]`` is cleared by an abort issue for *e*, in cycles
       whose select names another source. Behind the entry's gate the
       release is lost, so the drain row differs from the table, or the
       abort stays pending and a second abort beat goes out.
     - serious
     - Both flags stay on the free clock (64 flops). The rule is stated for
       every bank: a register that can change outside its gate's enable
       stays off that gate.
     - the locked bench with the tracker's assertions, the tracker's cases
       (``make tracker-cases``, ``tracker_gates_open`` among them), and the
       tracker beside release 3.0's tracker for 4 million random cycles
       with every output and flop equal (not kept as a target)
   * - V2, tap balancing that stops at the gates
     - The top's tap balancing took a gate's clock pin as a leaf. Balanced
       to the gate pins, the FIFO's 2,176 flops would land a gate subtree
       late, 0.64 to 0.94 ns from the earliest sink against the 0.6 ns
       limit, and hold from the ungated ``port_data`` would lose as much.
     - serious
     - The gates hang on taps of their own from the H-tree's halves, the
       tree builder builds a subtree under each gate, and the balancing
       follows the clock through every gate to its flops, first among the
       gates of a tap and then across the taps. The own clock-tree check
       follows every gate to its flops and fails on a gated sink that no
       clock reaches (``make clock-tree-bad``).
     - the own clock-tree and flat timing checks of the final layouts
       (run 32), and ``make own-checks-bad``
   * - V3, a power estimate about 9 mW short
     - The plan's table left out 4.7 mW of the core's own flops and counted
       a gated flop at a tenth of its power, where the lane's gated banks
       measure 0.7 to 1.3 uW a flop against about 6.4 uW ungated.
     - moderate
     - ``beat_data_in`` and the reorder's ``capture_data`` joined the
       banks, the estimate was made per bank at 1.2 uW a gated flop, and
       the block's goal was set at 115 mW.
     - sign-off's power check of both levels against the locked goals
       (runs 30 to 32), and ``make handoff-power``
   * - V4, a gap-age gate on the loop's decision
     - A gap age clears on ``w_select[e]`` with ``w_change``, and
       ``w_change`` is the decision of the one-cycle loop, which would put
       the gate's early clock and setup into that loop.
     - moderate
     - The gate opens on ``tick`` or ``w_select[e]``, from registers, and
       the clear stays a data enable behind it.
     - sign-off's setup check of ``frx_top`` and the locked bench (run 32)
   * - V5, ``EGRESS_HELD`` loaded from a pin
     - ``EGRESS_HELD`` sets on ``egress_valid`` with ``egress_ready`` low,
       and ``egress_ready`` arrives 3.6 ns into the cycle, which leaves no
       room for a gate's early setup.
     - moderate
     - ``EGRESS_HELD``, the egress output register and the FIFO's read side
       stay on the free clock.
     - sign-off's setup check of ``frx_top`` on the egress ports (run 32)

Release 3.2
-----------

The plan of release 3.2 gives the lane a floorplan in which both SRAMs' read
data is captured within 50 um of ``B_DOUT``, with release 3.1's function,
RTL, pins, outline and timing limits, and lays the top out again around the
new lane views. It was read against release 3.1's lane floorplan, the pin
table of release 1.1, run 25 and the kit's SRAM LEF before the work, and
the review found the four faults below. Run 34 gives release 3.1's read
paths, run 37 the candidate layouts and run 38 the release run.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 30 14

   * - finding
     - failing case
     - severity
     - fix or reason
     - test or run
   * - W1, the channel's west end cannot open
     - The first PHY pins (``rst_rx_n``, ``rx_data[10]``) stand at
       x = 717.98 um and must lie east of the SRAMs, so the macros can move
       east by 10.35 um at most. A west slot that wide lies inside the halo
       and adds about 43 tracks.
     - serious
     - Every region that a pin edge faces is sized on its east end alone,
       and the west slot carries only trunks (the band's ``scan_en``
       trunk). The SRAMs end at 717.95 um.
     - the floorplan check of the lane (``phy_corridor``) and global route
       of the chosen layout (run 37)
   * - W2, the strip beside the upper macro is an exit of fixed size
     - Every net between the core south and north of the upper macro passes
       the strip east of it, about 583 tracks less 55 under the strap vias,
       and the PHY wires cross it too while the receive logic sits north.
     - serious
     - The strip is counted as an exit. The parted layout puts the receive
       logic in the band beside the PHY pins, and ``scan_en`` reaches the
       band through the west slot.
     - the counts after the clock tree in run 37 (strip 46%) and global
       route
   * - W3, a count at floorplan misses the trees
     - Run 25's fixed rows had 311 crossing nets at placement and 411 after
       the tree, so a layout sized to 70% at floorplan ends near 92%.
     - moderate
     - Candidates are counted on the layout after the clock tree and its
       repair.
     - the counts of both candidates in run 37
   * - W4, a taller stack meets the west-edge scan pins
     - ``scan_in`` stands at y = 347.66 and 348.50 um, and a channel of
       134 to 152 um puts the upper macro beside those pins, whose wires can
       then turn only in the 10 um halo.
     - moderate
     - The odd SRAM stands between ``scan_in`` and ``scan_out``, its halo
       6.8 um above ``scan_in`` and 26 um below ``scan_out``.
     - the floorplan check and the detailed route of the lane (runs 37 and
       38)
