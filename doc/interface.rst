Lowick-FRX interface
====================

This page gives what you see at the ports and registers of ``frx_top``. The
behaviour behind them is in the Lowick-FRX specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - meaning
   * - ``rxclk0`` to ``rxclk3``
     - in
     - 
     - recovered clock of PHY N, 125 MHz +/-100 ppm
   * - ``rst_rx0_n`` to ``rst_rx3_n``
     - in
     - async
     - receive-side reset of lane N, active low
   * - ``rxN_data[31:0]``, ``rxN_k[3:0]``
     - in
     - ``rxclkN``
     - decoded word and K flags, byte i in ``data[8i+7:8i]``
   * - ``core_clk``
     - in
     - 
     - core clock, 150 MHz, or 137.5 MHz in a chip that keeps the clock
       of releases before 3.0
   * - ``rst_core_n``
     - in
     - async
     - core reset, active low
   * - ``egress_data[127:0]``
     - out
     - ``core_clk``
     - beat, byte j in ``egress_data[8j+7:8j]``
   * - ``egress_valid``
     - out
     - ``core_clk``
     - a beat is offered
   * - ``egress_ready``
     - in
     - ``core_clk``
     - the beat is taken in a cycle where valid and ready are both high
   * - ``egress_start``
     - out
     - ``core_clk``
     - beat 0 of a packet's first cell
   * - ``egress_end``
     - out
     - ``core_clk``
     - last beat of a packet's last cell, or an abort beat
   * - ``egress_bytes[4:0]``
     - out
     - ``core_clk``
     - valid bytes of the beat, 1 to 16, from byte 0 up
   * - ``egress_error``
     - out
     - ``core_clk``
     - abort beat
   * - ``reg_clk``
     - in
     - 
     - register clock, 40 MHz
   * - ``rst_reg_n``
     - in
     - async
     - register reset, active low
   * - ``reg_req``, ``reg_write``, ``reg_addr[7:0]``, ``reg_wdata[15:0]``
     - in
     - ``reg_clk``
     - register request
   * - ``reg_ack``, ``reg_rdata[15:0]``
     - out
     - ``reg_clk``
     - register acknowledge and read data
   * - ``test_mode``, ``scan_en``
     - in
     - 
     - test controls, 0 in functional use
   * - ``scan_in[12:0]``, ``scan_out[12:0]``
     - in, out
     - 
     - scan chains (below)

Egress stream
-------------

A beat moves in every cycle in which ``egress_valid`` and ``egress_ready``
are both high. Once ``egress_valid`` is high, the beat and its flags hold
until taken. ``egress_ready`` may be held low for any time, and may change in
any cycle. Each source's cells arrive in sequence order and whole. Cells of
different sources may alternate, and the source in bytes 0 to 2 of beat 0
tells them apart.

.. list-table:: Beats of one cell
   :header-rows: 1

   * - cell
     - beats
     - ``egress_end``
     - ``egress_bytes`` on the last beat
   * - not the last of its packet (L = 0)
     - 0 to 3
     - low
     - 16
   * - last, L payload bytes (1 to 56)
     - 0 to (7 + L) div 16
     - on the last beat
     - ((7 + L) mod 16) + 1
   * - abort
     - one beat
     - high, with ``egress_error``
     - 8

For example, L = 8 gives one beat with 16 bytes, L = 9 two beats with 1 byte
in the second, and L = 56 four beats with 16 bytes in the last.
``egress_start`` is high on beat 0 of a cell whose start flag is set. An abort
beat carries the header fields start 0, length 0, the source and the first
lost sequence in bytes 0 to 2, and zeros in bytes 3 to 15. Beat 0 of every
other cell carries the cell's header unchanged.

Register port
-------------

The port uses a four-phase handshake on ``reg_clk``:

1. You set ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raise
   ``reg_req``, holding them until ``reg_ack`` is high.
2. The block performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. You lower ``reg_req``. The block lowers ``reg_ack``.

A new request may start once ``reg_ack`` is low. A register held in
``reg_clk`` flops answers within four ``reg_clk`` cycles. A counter or status
read, and a counter clear, cross to ``core_clk`` and back, and answer within
16 ``reg_clk`` cycles. While ``rst_reg_n`` is low, ``reg_ack`` stays low.
While the core side is in reset, a counter or status read returns 0 and a
counter clear completes without effect.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4658
     - block identifier
   * - 0x01
     - ``CTRL``
     - RW
     - 0x00F1
     - bit 0 merge enable, and while it is 0 the merge takes no head, so the
       lane buffers fill, overrun and discard (lane counters 3 and 6); bits 7:4
       lane enable, bit 4 for lane 0; other bits read 0
   * - 0x02
     - ``BUDGET``
     - RW
     - 0x0400
     - predictor budget in ``core_clk`` cycles. A queued cell *d* slots
       from the head is due within it when (*d* + 1) x 20 + 40 cycles is at
       most the budget, because 20 cycles are no less than a slot's 128 ns at
       150 MHz (19.2 cycles) or at 137.5 MHz (17.6 cycles) and the merge
       takes up to 40 cycles to reach and serve the slot. The reset value
       lasts 6.83 us at 150 MHz and 7.45 us at 137.5 MHz.
   * - 0x03
     - ``GAP_TIMEOUT``
     - RW
     - 0x0080
     - gap timeout in units of 16 ``core_clk`` cycles (107 ns at 150 MHz,
       116 ns at 137.5 MHz), where 0 turns it off. The reset value lasts
       13.7 us at 150 MHz and 14.9 us at 137.5 MHz.
   * - 0x04
     - ``COUNTER_CLEAR``
     - WO
     - 
     - writing 1 to bit 0 clears every counter of the lanes and the top;
       reads 0
   * - 0x05
     - ``STATUS``
     - RO
     - 0
     - bits 3:0 lane up; bits 7:4 lane in lockstep; bit 8 configuration
       applied in ``core_clk``, 0 from a core reset until the first
       configuration transfer completes, then 1; bit 9 ``DROP_SEEN`` (added
       in release 1.1), a cell dropped or declared lost (top counters 3 to
       7) since the later of the last core reset and the last counter clear;
       bit 10 ``EGRESS_HELD`` (added in release 2.1), a ``core_clk`` cycle with
       ``egress_valid`` high and ``egress_ready`` low since the later of the
       last core reset and the last counter clear, seen by a read from the
       second ``core_clk`` cycle after it; other bits read 0
   * - 0x10 + 8N + i
     - ``LANE_COUNTER``
     - RO
     - 0
     - lane N's counter i (table below), N = 0 to 3
   * - 0x40 + i
     - ``TOP_COUNTER``
     - RO
     - 0
     - top counter i (table below)

Reads of any other address return 0, and writes to it or to a read-only
register are acknowledged without effect.

Every counter is 16 bits, counts up by one per event (lost cells by the
number declared lost), saturates at 0xFFFF, and is cleared only by reset and
by ``COUNTER_CLEAR``.

.. list-table:: Lane counters
   :header-rows: 1

   * - i
     - counts
   * - 0
     - header CRC errors (header error slots)
   * - 1
     - cell CRC errors (cell error slots)
   * - 2
     - idle slots
   * - 3
     - overruns
   * - 4
     - losses of word alignment
   * - 5
     - losses of marker lock
   * - 6
     - slots discarded because the write pointer led by more than 496 words
   * - 7
     - good cells, each one popped, also as a receive reset flushes the lane

.. list-table:: Top counters
   :header-rows: 1

   * - i
     - counts
   * - 0
     - cells forwarded straight from a lane
   * - 1
     - cells stored in the reorder buffer
   * - 2
     - cells sent from the reorder buffer
   * - 3
     - duplicates dropped
   * - 4
     - cells dropped beyond the window. A lost report that still lies beyond
       the window is not counted here, only in counter 12.
   * - 5
     - cells dropped before their source was synchronized
   * - 6
     - cells dropped because the reorder buffer was full
   * - 7
     - cells declared lost
   * - 8
     - gap timeouts, not counting the sources handled as timed out after a
       long outage of every lane
   * - 9
     - abort beats
   * - 10
     - stranded cells freed or dropped
   * - 11
     - every lane that leaves lockstep while the merge is enabled, also one
       that goes down or is disabled
   * - 12
     - lost-cell reports from the lanes (cell error slots)
   * - 13
     - slots skipped from lanes out of lockstep

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - a counter event in the cycle of a clear
     - the clear wins; the counter reads 0 after it
   * - a counter read while the counter counts
     - the value before or after the event; the order is free
   * - an event of top counters 3 to 7 in the cycle of a clear
     - the clear wins; ``STATUS`` bit 9 reads 0 after it
   * - a ``STATUS`` read while such an event sets bit 9
     - bit 9 reads 0 or 1; the order is free
   * - a ``core_clk`` cycle with ``egress_valid`` high and ``egress_ready``
       low, in the cycle of a clear
     - the clear wins; ``STATUS`` bit 10 reads 0 after it, and is set again
       by the next such cycle
   * - a ``STATUS`` read while such a cycle sets bit 10
     - bit 10 reads 0 or 1 only where the read's ``core_clk`` sample falls
       in the cycles that the request's crossing leaves open; before them it
       reads 0, after them 1
   * - a ``STATUS`` read while the core side is in reset
     - it returns 0, bits 9 and 10 included
   * - a register write while a configuration transfer is in flight
     - the transfer in flight completes, and a second one carries the new
       value
   * - a register write and a core reset
     - the register holds the written value, and the core receives it once it
       leaves reset
   * - a counter or status read, or a counter clear, in the first cycles
       after ``rst_reg_n``
     - it waits up to three ``reg_clk`` cycles, then reads or clears the core
       side as usual; it returns 0, or clears nothing, only while the core
       side is in reset
   * - a ``STATUS`` read and the configuration transfer after a core reset
     - bit 8 shows whether the transfer has completed; the order is free
   * - ``egress_ready`` falling while a beat is offered
     - the beat holds until taken; nothing is lost or repeated
   * - a head cell and the drain engine on one source in one cycle
     - the head cell is judged first; in the same cycle the engine may drain
       that source's cell at *E* when the head can neither forward nor move
       *E*, and takes any other action on that source in a later cycle
   * - a pointer table read and write of one entry in one cycle
     - the read returns the written value

Scan
----

.. list-table::
   :header-rows: 1

   * - bit
     - chain
   * - 0 to 3
     - top ``core_clk`` chains
   * - 4
     - top ``reg_clk`` chain
   * - 5 + 2N
     - lane N ``rxclk`` chain
   * - 6 + 2N
     - lane N ``core_clk`` chain

``scan_en`` and ``test_mode`` are held at 1 for shift, when every clock runs
at 25 MHz and every reset follows its pin.
