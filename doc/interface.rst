Molerat-PA interface
====================

This is what is seen at the ports and registers of ``mpa_top`` and of the
lane partition ``mpa_lane``. The behaviour behind it is in the Molerat-PA
specification.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``rx_clk0`` .. ``rx_clk3``
     - in
     - 1
     - own
     - west
     - PHY recovered clock of lane k
   * - ``rx_rst_n0`` .. ``rx_rst_n3``
     - in
     - 1
     - async
     - west
     - reset of lane k's rx domain, active low
   * - ``rxd0`` .. ``rxd3``
     - in
     - 20
     - ``rx_clk{k}``
     - west
     - PHY word of lane k, bit 0 earliest
   * - ``core_clk``
     - in
     - 1
     - own
     - east
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - east
     - core reset, active low
   * - ``trig_in``
     - in
     - 1
     - ``core_clk``
     - east
     - external trigger, one-cycle pulse per trigger
   * - ``trig_out``
     - out
     - 1
     - ``core_clk``
     - east
     - trigger out, one-cycle pulse per match
   * - ``ring_clk``
     - in
     - 1
     - own
     - east
     - register ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - east
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ``ring_clk``
     - east
     - ring byte in
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ``ring_clk``
     - east
     - ring byte out
   * - ``scan_en``
     - in
     - 1
     - static
     - east
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - per chain
     - east
     - scan chains (below)

Scan chains of the top: chain ``4k+j`` runs through lane k, with j = 0 and
1 on ``rx_clk{k}``, 2 on ``core_clk`` and 3 on ``ring_clk``. Chains 16 to 18
are the top's own ``core_clk`` chains and chain 19 its ``ring_clk`` chain.

Lane partition ports
--------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``rx_clk``, ``rx_rst_n``, ``rxd``
     - in
     - 1, 1, 20
     - ``rx_clk``
     - west
     - PHY interface
   * - ``pay_valid``
     - out
     - 1
     - ``core_clk``
     - east
     - payload word valid (one per credit)
   * - ``pay_data``, ``pay_tag``
     - out
     - 32, 2
     - ``core_clk``
     - east
     - payload word and tag
   * - ``pay_credit``
     - in
     - 1
     - ``core_clk``
     - east
     - one payload credit per cycle high
   * - ``evt_valid``, ``evt_index``
     - out
     - 1, 8
     - ``core_clk``
     - east
     - corrected-symbol event and its position
   * - ``evt_credit``
     - in
     - 1
     - ``core_clk``
     - east
     - one event credit per cycle high
   * - ``lane_ready``
     - out
     - 1
     - ``core_clk``
     - east
     - both FIFOs running and configuration landed
   * - ``lane_locked``
     - out
     - 1
     - ``core_clk``
     - east
     - block and frame lock, synchronized
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - own
     - east
     - core clock and raw core reset
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1, 1
     - own
     - east
     - ring clock and raw ring reset
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ``ring_clk``
     - east
     - ring byte in
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ``ring_clk``
     - east
     - ring byte out
   * - ``lane_id``
     - in
     - 2
     - static
     - east
     - lane number, tied at the top
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - per chain
     - east
     - chains 0 and 1 ``rx_clk``, 2 ``core_clk``, 3 ``ring_clk``

Every partition output is driven from a register. Every input except
``rxd`` is registered within one cell of its pin.

Ring protocol
-------------

The ring carries packets of six bytes on consecutive ``ring_clk`` cycles
with ``ring_in_valid`` high. The first valid byte after an idle cycle, or
after six valid bytes, is a header. A packet cut short by an idle cycle is
executed by no node. Each node forwards a byte two cycles after it arrives,
before it can see the idle cycle, so the bytes already forwarded pass on,
answered by the node that they address: that node sets bit 7 and the
``error`` bit in the header, and for a cut read replaces the data bytes.

.. list-table::
   :header-rows: 1

   * - byte
     - request
     - response
   * - 0
     - ``{1'b0, node[2:0], 2'b00, op[1:0]}``
     - ``{1'b1, node[2:0], error, 1'b0, op[1:0]}``
   * - 1
     - register address
     - the same
   * - 2 to 5
     - write data, bits 7:0 first (0 for a read)
     - read data, or the write data echoed

``op`` is 1 for a write and 2 for a read. Node 0 is the top and node
``1 + lane_id`` is lane ``lane_id``. Each node forwards every byte two
``ring_clk`` cycles later, through an input register at its pins and an
output register. A request for its own node is answered in place:
the node sets bit 7 of the header, and for a read replaces the data bytes.
A packet with bit 7 set passes every node unchanged, and a request for nodes
5 to 7 returns unanswered. The ``error`` bit is set for an unknown address,
a write to a read-only register, or another ``op``. An erroring read returns
zero, and another ``op`` echoes the data bytes. The ring visits the top,
then lanes 0 to 3, so a packet takes ten cycles from ``ring_in`` to
``ring_out``.

While ``ring_rst_n`` is low, and until the first idle cycle that a node sees
after its own synchronized release, every node drops what it receives and
``ring_out_valid`` is low. A packet that starts in the first cycle after the
release is therefore dropped.

Lane registers
--------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``LANE_INFO``
     - RO
     - ``0x4C41_000k``
     - bits 1:0 ``lane_id``
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x1
     - bit 0 ``correct_enable``
   * - 0x02
     - ``SEED``
     - RW
     - ``23'h1DBFBC ^ (k << 19)``
     - bits 22:0 scrambler seed
   * - 0x03
     - ``STATUS``
     - RO
     - 
     - bit 0 locked, bit 1 ready, bit 2 configuration copy in flight,
       bit 3 snapshot in flight
   * - 0x04
     - ``SNAPSHOT``
     - WO
     - 
     - any write requests a counter snapshot
   * - 0x05
     - ``CORRECTED``
     - RO
     - 0
     - corrected codewords at the last snapshot
   * - 0x06
     - ``UNCORRECTABLE``
     - RO
     - 0
     - uncorrectable codewords at the last snapshot
   * - 0x07
     - ``DROPS``
     - RO
     - 0
     - at the last snapshot: bits 15:0 losses of lane lock (block or frame
       lock), bits 23:16 elastic FIFO overflows, bits 31:24 dropped events
       (each saturating)

Bits that are not listed read as zero and ignore writes. A read of a
write-only register returns zero.

Counters are cleared by an rx reset and otherwise wrap (the 32-bit ones) or
saturate (the fields of ``DROPS``). A read of 0x05 to 0x07 returns the value
of the last completed snapshot, never a partly updated one. Status bits 0
and 1 pass through two-flop synchronizers and lag by up to three ring
cycles.

Top registers
-------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``TOP_INFO``
     - RO
     - ``0x5041_00nn``
     - bits 7:0 ``NUM_TRIGGERS``
   * - 0x01
     - ``CAPTURE_CMD``
     - WO
     - 
     - bit 0 arm, bit 1 stop, bit 2 clear histograms
   * - 0x02
     - ``CAPTURE_CFG``
     - RW
     - 0
     - bits 10:0 ``post_trigger_count``, bit 16 ``trig_in_enable``,
       bit 17 ``trig_out_forward``
   * - 0x03
     - ``CAPTURE_STATUS``
     - RO
     - 0
     - bits 1:0 state (0 IDLE, 1 ARMED, 2 TRIGGERED, 3 STOPPED),
       bit 2 wrapped (set when the write address wraps from 2,047 to
       0), bit 3 trigger address valid
   * - 0x04
     - ``TRIGGER_ADDR``
     - RO
     - 0
     - bits 10:0 trigger entry address
   * - 0x05
     - ``WRITE_ADDR``
     - RO
     - 0
     - bits 10:0 next write address
   * - 0x06
     - ``TRACE_READ``
     - RW
     - 0
     - bits 10:0 entry address; a write starts a read of that entry
   * - 0x07 .. 0x0A
     - ``TRACE_DATA0`` .. ``3``
     - RO
     - 0
     - entry bits 31:0 to 127:96 of the last read
   * - 0x0B
     - ``HIST_READ``
     - RW
     - 0
     - bits 6:0 word, bits 9:8 lane; a write starts a read
   * - 0x0C, 0x0D
     - ``HIST_DATA0``, ``1``
     - RO
     - 0
     - counters 0 and 1 of the last read word
   * - 0x0E
     - ``READ_STATUS``
     - RO
     - 
     - bit 0 trace read busy, bit 1 histogram read busy, bit 2 clearing,
       bit 3 last trace read refused, bits 11:8 ``lane_ready``, bits 15:12
       ``lane_locked``, bit 16 aligned, bit 17 MTP locked
   * - 0x0F
     - ``LINK_COUNT``
     - RO
     - 0
     - bits 15:0 realignments, bits 31:16 MTP lock losses (saturating)
   * - 0x10 + 16k
     - ``TRIG_CTRL`` k
     - RW
     - 0
     - bit 0 enable, bits 2:1 kind, bits 13:8 ``vc``
   * - 0x11 + 16k .. 0x14 + 16k
     - ``TRIG_PATTERN`` k
     - RW
     - 0
     - pattern bits 31:0 to 127:96
   * - 0x15 + 16k .. 0x18 + 16k
     - ``TRIG_MASK`` k
     - RW
     - 0
     - mask bits 31:0 to 127:96 (1 compares the bit)
   * - 0xA0
     - ``ALLOC_WRITE``
     - WO
     - 
     - bits 5:0 slot, bits 13:8 VC number; writes the pending table

Bits that are not listed read as zero and ignore writes. A read of a
write-only register returns zero.

``CAPTURE_STATUS``, ``TRIGGER_ADDR``, ``WRITE_ADDR``, ``LINK_COUNT`` and the
core fields of ``READ_STATUS`` are read from a copy of the core state that
is refreshed continuously and is at most 8 ring cycles old. Bit 2 of
``READ_STATUS`` is set from the ring write of a clear command onward.

Comparator registers exist for k below ``NUM_TRIGGERS``; the rest of 0x10 to
0x9F is an unknown address.

Where requests meet
-------------------

Ring access during capture
  Register reads and writes are served at any time. A trace read in ARMED or
  TRIGGERED is refused: ``TRACE_DATA`` keeps its old value and bit 3 of
  ``READ_STATUS`` is set until the next trace read that is served.

Histogram read-out against an update of the same word
  Updates win the read port. A read-out waits for a cycle without an event
  for that lane, and its data passes through the update's forwarding mux, so
  it returns the word with every update stored up to that cycle.

``trig_in`` and a comparator match in one cycle
  Both mark the same symbol, and make one trigger and one ``trig_out``
  pulse.

Configuration written while armed
  The core copy of ``CAPTURE_CFG`` and the comparator registers is replaced
  as a whole, in one core cycle, within 40 ring cycles of the ring write. A
  symbol is matched either wholly against the old values or wholly against
  the new ones.

A trace or histogram read written while one is busy
  A ``TRACE_READ`` or ``HIST_READ`` written while a read of its kind is
  busy is served after it. The busy bit stays set, and the data registers
  end with the later read.

Two commands in one ``CAPTURE_CMD`` write
  Stop wins over arm, and the arm is then ignored. A clear runs alongside
  either.

A credit in the first cycle after a reset
  Ignored: the partition's credit count stays zero until ``lane_ready`` is
  high, and the top grants none before it sees ``lane_ready``.

Resets alone
------------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
     - first access after it ends
   * - ``rx_rst_n{k}``
     - lane k's receive pipeline, counters and lock are cleared; both lane k
       FIFOs are emptied on both sides; ``lane_ready`` falls, so deskew
       returns to SEARCH and the link realigns when lane k locks again.
       Other lanes, the top and the ring keep running.
     - lane k registers read and write normally; the lane's rx copy of the
       configuration equals the ring registers before ``lane_ready`` rises
   * - ``core_rst_n``
     - the top's core logic, trace control and histogram contents (cleared
       after release) are reset; every lane's FIFOs are emptied on both
       sides and ``lane_ready`` falls in every lane. Lane receive pipelines
       keep their lock. The ring and its registers keep their values, and
       the configuration is copied into the core domain again. A trace or
       histogram read, ``CAPTURE_CMD`` or ``ALLOC_WRITE`` that the reset
       cuts is held and served after it ends, as if written then. The
       trace entries are kept, and both MTP allocation tables (pending and
       active) are cleared.
     - a credit in the first cycle is ignored; a trace read is served (the
       capture is IDLE); a histogram read waits for the clear
   * - ``ring_rst_n``
     - every register returns to its reset value and is pushed into the rx
       and core copies; packets in flight are dropped. Lane data, FIFOs,
       trace, histograms and the MTP allocation tables are not touched,
       and ``lane_ready`` stays high.
     - a packet that starts in the first ring cycle after the release is
       dropped, and one that starts in any later cycle is answered

An rx reset that ends while ``ring_rst_n`` is still low leaves
``lane_ready`` low until the copy of the reset values has landed after the
ring reset. The lane's FIFOs take no word or event in that time, none of
them is counted in ``DROPS``, and the first word after the landing is a gap
word (Molerat-PA specification, An rx reset that ends during a ring reset). A stopped ``rx_clk`` during an rx
reset delays the lane's return until the clock runs again (Molerat-PA
specification, FIFO resets).
