Molerat-PA specification
========================

Molerat-PA is one receive front end of a DisplayPort 2.x UHBR protocol
analyzer. Four identical lane partitions (``mpa_lane``) each take the PHY's
20-bit word on their own recovered clock, find 128b/132b block lock, correct
the RS(198,194) code, descramble, and hand 32-bit payload words and
corrected-symbol events to the core clock. The top (``mpa_top``) deskews the
four lanes, rebuilds the MTP slot allocation and the per-VC streams, matches
headers against trigger comparators, writes a 2,048-entry trace and keeps a
histogram of corrected-symbol positions for each lane. Registers are reached
over a byte-wide ring that runs through the top and the four lanes.

The ports and registers are tabulated in the interface description
(Molerat-PA interface, all sections). This document gives the behaviour
behind them, the unit pipelines, and the budgets that the floorplan, clock
trees and constraints are built to.

Levels, clocks and resets
-------------------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - memories
   * - lane partition
     - ``mpa_lane``
     - ``u_lane0`` to ``u_lane3``
     - one ``fakeregfile_128x64`` (FEC buffer)
   * - top
     - ``mpa_top``
     - one
     - eight ``fakeram_256x128`` (trace), four ``fakeregfile_128x64`` (histograms)

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - shift period
     - clocks
   * - ``rx_clk0`` to ``rx_clk3`` (lane: ``rx_clk``)
     - 1.000 ns at UHBR20 (1.481 ns and 2.000 ns at lower rates)
     - 10 ns
     - the lane receive pipeline, write sides of the lane FIFOs
   * - ``core_clk``
     - 1.000 ns
     - 10 ns
     - the top, read sides of the lane FIFOs
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - ring nodes and register banks

The three kinds of clock are asynchronous to each other. Each has its own
active-low reset input (``rx_rst_n0`` to ``rx_rst_n3``, ``core_rst_n``,
``ring_rst_n``). A reset input must stay low for at least four cycles of
every clock that samples it, so that every two-flop synchronizer that
watches it sees the assertion.

Inside a domain the reset is taken through a reset synchronizer with
asynchronous assertion and synchronous release, and every functional flop
uses its output as a synchronous reset. Where a domain must react to another
domain's reset (the FIFO sides and the register handshakes), the other
domain's raw reset is passed through two plain flops first, so the running
domain sees a clean synchronous stop.

Frame format
------------

The DisplayPort 2.x standard (VESA DisplayPort Standard, 128b/132b channel
coding and forward error correction) defines the real line format. The block
implements the structure below. Where a value below is marked as the
project's choice, it was fixed here because the standard's exact value was
not at hand; a change of those constants is confined to ``mpa_pkg``.

Bit order
  ``rxd[0]`` is the earliest bit of a PHY word. A frame is 3,960 bits, bit 0
  first. Frame word ``w`` (0 to 197) is frame bits ``20w`` to ``20w+19``, and
  frame word bit ``j`` is frame bit ``20w+j``. The PHY word boundary has an
  arbitrary offset from the frame word boundary.

Blocks
  A frame is 30 blocks of 132 bits. Block ``b`` is frame bits ``132b`` to
  ``132b+131``. Block bits 0 to 3 are the sync header, with header value
  ``h = bit0 + 2*bit1 + 4*bit2 + 8*bit3``. Block bits 4 to 131 are payload
  bits 0 to 127. A data block has ``h = 4'b0011`` and a control block has
  ``h = 4'b1100`` (project's choice; the two codes differ in all four bits).
  Any other value is an invalid header.

Block types
  Block 0 of every frame is a control block, and blocks 1 to 29 are data
  blocks (project's choice). A control block anywhere else, or a data block
  in position 0, is a framing error.

Codewords and interleave
  Frame word ``w`` carries symbol ``w`` of codeword A in bits 9:0 and symbol
  ``w`` of codeword B in bits 19:10, with the symbol's bit 0 in the lower bit.
  Symbol position ``w`` is the coefficient of ``x^(197-w)``: the first
  symbol received is the highest degree. Positions 194 to 197 hold the four
  parity symbols of each codeword, so the 80 parity bits are the last 80 bits
  of block 29 (its payload bits 48 to 127).

Field and code
  GF(2^10) with the primitive polynomial ``x^10 + x^3 + 1`` and
  ``alpha = x`` (project's choice). The generator polynomial is
  ``g(x) = (x + alpha^0)(x + alpha^1)(x + alpha^2)(x + alpha^3)``, and the
  code is systematic: ``c(x) = m(x) x^4 + (m(x) x^4 mod g(x))``. The
  syndromes are ``S_j = r(alpha^j)`` for ``j`` = 0 to 3.

Scrambler
  An additive scrambler with the 23-bit polynomial
  ``x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1`` (project's choice). The
  register is loaded with the lane's seed at the start of every frame and
  advances once for every payload bit of all 30 blocks, sync headers
  excluded, so it advances 3,840 times per frame. For each payload bit, in
  order::

      out   = in ^ s[22]
      fb    = s[22] ^ s[20] ^ s[15] ^ s[7] ^ s[4] ^ s[1]
      s     = {s[21:0], fb}

  The transmitter scrambles the payload, then computes the parity over the
  whole frame as sent (sync headers, scrambled payload), and puts the parity
  unscrambled into payload bits 48 to 127 of block 29. The receiver corrects
  first and descrambles after. The seed reset value of lane ``k`` is
  ``23'h1DBFBC ^ (k << 19)`` (project's choice; lanes use different seeds).

Payload words
  After descrambling, a frame carries 117 payload words of 32 bits. Word 0
  is block 0 payload bits 0 to 31, the alignment marker (tag AM). Words 1
  to 3 are the rest of block 0 (tag control). Words 4 to 115 are blocks 1
  to 28 (tag data, four per block, payload bit ``32i`` to ``32i+31`` as word
  bits 0 to 31). Word 116 is block 29 payload bits 0 to 31 (tag data). Block
  29 payload bits 32 to 47 are fill and are dropped (project's choice).
  A lane therefore delivers 117 words per 198 rx cycles, 0.591 words per
  cycle.

Payload tags (``pay_tag``): 0 data, 1 control, 2 alignment marker (AM),
3 gap. A gap word carries no data (``pay_data`` is 0) and marks a
discontinuity in the lane's stream. It is sent:

- ahead of the first frame after block or frame lock is gained,
- after the last word of a whole frame when the next frame does not follow
  it on schedule (lock lost, or the next frame discarded), in the slot that
  the next frame's AM would have taken,
- in place of the first word that finds room in the elastic buffer after an
  overflow,
- in place of the first word taken after words that arrived before the rx
  copy of the configuration had landed.

Link symbols
  The top forms one 128-bit link symbol from one word of each lane, lane
  ``k`` in bits ``32k+31`` to ``32k``. A link symbol has the common tag of
  its four words.

MTP structure
  Data link symbols (tag data) form MTPs of 64 slots. Slot 0 is the MTP
  header (MTPH). Lane 0's word of an MTPH holds the sync pattern
  ``24'hC35A96`` in bits 31:8 and flags in bits 7:0, where bit 0 is ACT
  (project's choice). Slots 1 to 63 carry the VC streams as the slot
  allocation table says. An SDP header is a data symbol in an allocated
  slot whose lane 0 word has ``8'h5C`` in bits 31:24 (project's choice).
  Control and AM symbols do not occupy slots.

Lane partition
--------------

The pipeline runs west to east on ``rx_clk``, with the FIFO read sides and
the payload and event ports on ``core_clk`` and the ring node on
``ring_clk``.

lane_capture
  Registers ``rxd`` at the west edge. The 20 capture flops stand in one
  block beside the rxd pins and share one leaf of the tree, so that their
  rx_clk arrivals lie within 30 ps of each other.

block_sync
  A 20-to-132 gearbox and the lock state machine. Blocks are tested at a
  candidate bit offset. In search, 16 consecutive valid headers at the
  offset give block lock; an invalid header before that slips the offset by
  one bit and restarts the count. In lock, 4 consecutive invalid headers
  drop lock, and the search starts again at the next offset. Each loss of
  lock is counted. Output: one 132-bit block at a time with its header, and
  the lock state.

fec_frame
  Frame lock and de-interleave. The first control block after the block
  that completes block lock is taken as block 0, and the lane has frame
  lock. From then the block count runs modulo 30. A control block at a
  position other than 0, or a data block at position 0, drops frame lock,
  and the next control block is searched for. Losing block lock drops frame
  lock too. A frame that is not received whole under frame lock is
  discarded, and so is a frame in which lock is lost at any of its blocks.
  Output: frame-aligned 20-bit words with their index 0 to 197, and a mark
  on the first word of a frame that does not follow the previous output
  frame without a break.
  ``lane_locked`` is block lock and frame lock together.

fec_syndrome
  Four syndromes for each of codewords A and B by Horner's rule, one symbol
  of each codeword per cycle: ``S_j <= S_j * alpha^j + r_w``.

fec_buffer
  Packs three frame words (six symbols, 60 bits) into each 64-bit word of
  the FEC SRAM, used as a 128-word circular buffer. A pair occupies 66
  buffer words, written and read back at one word per three cycles. Bits
  63:60 of a buffer word are written as zero.

fec_solver
  For each codeword: no error if every syndrome is zero. Otherwise the
  decoder proposes zero, one or two errors. With
  ``D = S0 S2 + S1^2`` nonzero, the two-error locator is
  ``L2 = (S2^2 + S1 S3) / D`` and ``L1 = (S0 S3 + S1 S2) / D``, and the
  error locations ``X1``, ``X2`` are the inverses of its roots. With ``D``
  zero and ``S0`` nonzero, one error is proposed at ``X = S1 / S0`` with
  value ``S0``. For two errors the values are
  ``Y1 = (S1 + S0 X2) / (X1 + X2)`` and ``Y2 = S0 + Y1``. A location
  ``X = alpha^d`` is position ``197 - d``, and is valid only for ``d`` from
  0 to 197.

  A codeword is corrected only if the locator has exactly as many distinct
  roots as its degree, every location is valid, every value is nonzero, and
  the proposed errors reproduce all four syndromes
  (``S_j = sum Y_i X_i^j``). Any other codeword is uncorrectable: it is left
  as received, is counted, and posts no events. Every position and value is
  known before read-out of the pair starts.

fec_correct
  Applies the corrections as words are read back, counts corrected and
  uncorrectable codewords (each of A and B counts on its own), and posts one
  event for each corrected symbol with its position 0 to 197. Codewords A
  and B can both be corrected at one position, so up to two events arise in
  one cycle. With ``correct_enable`` clear (register ``CONTROL``) the words
  pass as received, and nothing is counted or posted.

descramble
  Rebuilds the 132-bit blocks from the corrected frame words, strips the
  sync headers and the parity, and descrambles the payload with the lane's
  seed. A new seed applies from the first frame that descramble starts
  after the copy lands.

payload_pack
  Splits the payload into 32-bit words with their tags as listed under
  Frame format, and inserts the gap word ahead of a frame that is marked as
  following a break. Frames leave the FEC buffer back to back, so block 0
  of a frame that follows without a break arrives exactly 7 rx cycles after
  block 29 of the frame before. When no block arrives in that cycle, a gap
  word is written where the AM would have been, 7 rx cycles after word 116.

elastic_fifo
  32 entries of 34 bits (tag and data) in flops, written on ``rx_clk`` and
  read on ``core_clk``, with Gray-coded pointers. A word that arrives while
  the FIFO is full is dropped and the overflow is counted; the first word
  that then finds room is replaced by a gap word. A word that arrives
  before the rx copy of the configuration has landed is refused in the same
  way, but is not counted.

event_fifo
  8 entries of one 8-bit position, up to two writes per rx cycle (A first),
  one read per core cycle, Gray-coded pointers. An event that finds no room
  is dropped and counted. An event posted before the rx copy of the
  configuration has landed is refused and not counted.

lane_regs
  The lane's ring node and register bank on ``ring_clk`` (Registers in the
  interface description). Configuration is copied into the rx domain by a
  synchronized update handshake after every write to a configuration
  register, after a ring reset (which pushes the reset values), and on a
  request that the rx side raises at the end of every rx reset. Counters are
  copied from the rx domain into holding registers on a synchronized
  request, and from there into ring-domain registers that the ring reads.

The FEC buffer must not be overrun. A lane accepts one codeword pair every
198 rx cycles with no stall. Read-out of a pair must start within 186 cycles
of the write of its last buffer word, less the read pipeline, or the next
pair overwrites it.

Payload and event ports
~~~~~~~~~~~~~~~~~~~~~~~

Both ports are credit-based on ``core_clk``. ``pay_credit`` and
``evt_credit`` are one-cycle pulses, each worth one word. The partition keeps
a credit count for each port, which is zero while ``lane_ready`` is low, and
sends a word (``pay_valid`` or ``evt_valid`` high for one cycle) in any cycle
in which it holds a credit and a word. A credit pulse that arrives while
``lane_ready`` is low, including the first cycle after ``lane_ready`` falls,
is ignored.

The top grants the first credits after it sees ``lane_ready`` high: 8 for the
payload port (its skid buffer in the lane strip has 8 entries) and 4 for the
event port. It then returns one credit for each word that it takes out of a
skid buffer. When it sees ``lane_ready`` low it empties that lane's skid
buffers and forgets the credits it has granted.

FIFO resets
~~~~~~~~~~~

A reset of one domain alone empties every FIFO that the domain writes or
reads, on both sides. Each FIFO side runs a four-state sequencer:

RUN
  Normal operation. The side leaves RUN when its own domain's reset or the
  other domain's reset (through two plain flops) is asserted.
FREEZE
  No reads or writes, and the side's outgoing Gray pointer is held. The
  side waits until it sees the other side out of RUN.
CLEAR
  The side clears its pointers, so its outgoing Gray pointer goes to zero
  only after the other side has stopped.
DONE
  The side waits for its resets to be released and for the other side to
  have left FREEZE (seen as DONE, or back in RUN), then returns to RUN.

Words taken by the rx side after it returns to RUN are kept, and are read
once the core side returns to RUN. ``lane_ready`` is high exactly while the
core sides of both FIFOs are in RUN, the rx sides of both have been in RUN
since the last reset, and the rx copy of the configuration has landed since
the last rx reset.

The PHY may stop ``rx_clk`` while it holds ``rx_rst_n`` low, once the reset
has been low for four rx cycles, and start it again after the release. The
core sides then see the release while the rx sides are still held in
FREEZE. Each core side clears its pointers and waits in DONE until it sees
its rx side leave FREEZE, so both sides return to RUN only once ``rx_clk``
runs again. The words that the line carried while the clock was stopped are
lost, and the lane locks again on the line that follows.

An rx reset that ends during a ring reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When ``rx_rst_n`` rises while ``ring_rst_n`` is still low, the lane's
receive pipeline starts, locks and decodes, and the rx sides of both FIFOs
return to RUN. The rx side has no landed copy of the configuration, so
``lane_ready`` stays low until the ring reset has ended and the copy of the
reset values has landed. Until the copy lands the FIFOs take nothing:

- Every payload word written before the landing is refused, and so is a
  word written at the edge that lands the copy. The first word written after
  that edge is replaced by a gap word, and the words behind it are taken as
  usual. Refused words are not counted as overflows.
- Every event posted before the landing is refused and is not counted as a
  dropped event, so the histogram never counts it.
- ``CORRECTED`` and ``UNCORRECTABLE`` count every codeword decoded since the
  release of the rx reset, as after any rx reset, whether its words were
  taken or not. The hold adds nothing to ``DROPS``.

Both FIFOs are therefore empty when ``lane_ready`` rises, and the lane
delivers nothing that it wrote before the landing. Deskew is in SEARCH at
that point. It discards the gap word and the rest of the frame in progress,
and the link aligns on the first frame whose AM every lane delivers once
every lane is ready. A held lane loses the AM of a frame when the AM is
written before the landing, or when it is the first word written after it,
which happens if the landing falls between the AM and the word written
ahead of it (Lane timing).

When only some lanes were held, every AM that a held lane delivers was
written after the landing, within the lane skew of the same frame's AMs in
the other lanes. An AM that finds no partner is dropped by the hold limits
(deskew), so the link aligns only on the AMs of one frame.

A lane that kept running can write its AM of a frame before the landing
while a held lane that lags it still takes the same frame's AM. Deskew
discards the running lane's AM, because the held lane is not yet ready when
that AM arrives, and the link aligns on the next frame. A held lane that
reported ready before its copy landed would have the AM held instead, and
the link would align on the earlier frame.

Lane timing
~~~~~~~~~~~

The figures below are cycle counts of the RTL with all clocks at 1.0 ns,
taken from simulation of the ``overlap`` case. They place the resets of the
testbench's ``overlap`` run. The PHY word of a frame is the word that holds
the frame's bit 0.

.. list-table::
   :header-rows: 1

   * - event
     - when
   * - first block tested after ``rx_rst_n`` rises
     - begins 131 bits before the first bit of the word that the PHY
       drives at the first ``rx_clk`` edge after the release; a header that
       is not valid moves the next block one bit later
   * - AM of the first frame after lock written into the elastic FIFO
     - 343 rx cycles after the frame's PHY word is driven (344 when bit 0
       lies in bits 13 to 19 of that word), one cycle sooner for later
       frames
   * - word written ahead of an AM
     - the gap word, 1 rx cycle ahead, for the first frame after lock;
       otherwise word 116 of the frame before, 7 rx cycles ahead
   * - gap word after the last whole frame
     - 7 rx cycles after its word 116, in place of the next frame's AM
   * - configuration copy landing after ``ring_rst_n`` rises
     - at the third ``rx_clk`` edge after the third ``ring_clk`` edge that
       follows the release
   * - AM of a lane that kept running, against the landing in a held lane
     - discarded by deskew when written 1 rx cycle or more before the
       landing, held when written at or after it, and either in between

Top
---

deskew
  Takes words from each lane's 8-entry skid buffer in the lane strip. In
  SEARCH, while every lane is ready, a lane whose head word is not an AM has
  it discarded, and a lane whose head is an AM holds it. When all four heads
  are AMs they are taken together, the link is aligned, and the AM link
  symbol is passed on. Held AMs are discarded by the hold limits (Deskew
  hold limits). While any lane is not ready, SEARCH discards every lane's
  words, held AMs included. An AM is held only in a lane whose skid buffer
  has been empty in some cycle since deskew last left ALIGNED. Until then
  the lane still queues its share of the skew, and its AM is discarded like
  any other word.

  In ALIGNED, one word is taken from every lane in each cycle in which all
  four skid buffers hold a word, and gives one valid link symbol. Tags that
  differ between lanes, a gap word, or a lane that is not ready return
  deskew to SEARCH and count a realignment. Up to 16 words of skew are
  absorbed, because an early lane's words wait in its skid buffer and its
  elastic FIFO.

  Deskew does not look at ``lane_locked``. It leads the lane's words by
  about 340 rx cycles, so when it falls the lane's last whole frames are
  still on their way, and when it rises the lane delivers nothing for about
  as long. The break is taken instead from the gap word that the lane
  writes after its last whole frame (payload_pack), every lane's whole
  frames up to the break are passed on, and the link aligns again on the
  first frame that every lane delivers whole.

mtp_track
  Counts slots over data link symbols. Out of MTP lock, a data symbol with
  the sync pattern in lane 0 is taken as slot 0 and gives MTP lock. In MTP
  lock the slot count runs modulo 64, and a slot 0 symbol without the sync
  pattern drops MTP lock. A realignment drops MTP lock too. The pending
  allocation table (64 entries of a 6-bit VC number, 0 meaning
  unallocated) is written over the ring. An MTPH with ACT set copies the
  pending table into the active table after slot 63 of that MTP, so the new
  allocation applies from the next MTP. The copy is cancelled if MTP lock is
  lost first, and an ``ALLOC_WRITE`` that lands before slot 63 is included. Each data symbol in slots 1 to 63 under MTP lock is tagged
  with the VC number of its slot in the active table.

header_match
  ``NUM_TRIGGERS`` comparators (2, from the sizing rule; allowed 2 to 8). Comparator ``k``
  matches a link symbol when it is enabled, the symbol is of the selected
  kind, and ``((symbol ^ pattern) & mask) == 0``. Kinds: 0 any data symbol,
  1 MTP header (slot 0 under MTP lock, the header that gives lock
  included), 2 SDP header (of VC ``vc``, or of any VC when ``vc`` is 0),
  3 any data symbol of VC ``vc`` in slots 1 to 63 (with ``vc`` 0, the data
  symbols of unallocated slots).
  The trigger is the OR of the comparator matches and, when
  ``trig_in_enable`` is set, of ``trig_in``. ``trig_in`` is registered at
  its pin and ``trig_out`` is driven from a register beside its pin.
  ``trig_out`` pulses for one cycle for each cycle of comparator match, and
  also for each ``trig_in`` pulse when ``trig_out_forward`` is set.

trace_ctrl
  States IDLE, ARMED, TRIGGERED and STOPPED. An arm command clears the write
  address and the wrap flag and enters ARMED. Data and control link symbols
  are stored in ARMED and TRIGGERED, one entry each at the write address,
  which then advances modulo 2,048; AM symbols and cycles without a link
  symbol store nothing. The first trigger in ARMED enters TRIGGERED and
  holds the trigger entry address: the address of the entry that holds the
  symbol presented with the trigger, or of the next stored entry if that
  symbol is not stored. After ``post_trigger_count`` more entries, counted
  with the value in effect at the trigger, the capture stops. A stop
  command enters STOPPED at once, from any state. A command takes effect
  in the core cycle in which it arrives, and the symbol of that cycle is
  not stored. An arm clears the trigger-valid flag. A trace read-out over
  the ring is served only in IDLE or STOPPED.

trace_write
  Two register stages: stage one beside the centre column, and stage two in
  the channel of each pair of trace banks, which drives both banks' data
  pins. Entry address bits 10:8 select the bank and bits 7:0 the word.

hist_update
  One for each lane. Each event increments counter ``index mod 2`` of
  histogram word ``index / 2`` (counter 0 in bits 31:0, counter 1 in bits
  63:32), wrapping modulo 2^32. The read-modify-write takes one cycle: the
  SRAM read data passes through the forwarding mux and the 32-bit increment
  straight into the SRAM write data, and a register of the last write
  forwards it when the next update hits the same word. Ring read-outs use the
  read port in cycles without an event and pass through the same forwarding
  mux. After every core reset, and on the clear command, every word 0 to 127
  is written with zero, one word per cycle; the top grants no event credits
  while it clears, and events that reach the skid buffer before or during
  the clear are discarded. A histogram read-out requested during a clear is
  served after it.

top_regs
  The top's ring node and register bank, the configuration copy into the
  core domain, and the handshakes that read the trace and the histograms.
  Each request crosses on a toggle, and the core toggles its
  acknowledgement only for work that it has done. A request that meets a
  core reset stays outstanding. The core starts it once the reset has ended
  and the ring side has seen it end, because the ring side writes the
  configuration straight into its copy until then. The status snapshot
  alone also runs during a core reset, and then shows the core's reset
  state. While the ring reset is asserted the acknowledgement follows the
  request, and work that the ring reset cut finishes without one, so both
  toggles are equal when it ends.

Deskew hold limits
~~~~~~~~~~~~~~~~~~

A hold starts when an AM reaches the head of a drained lane in SEARCH with
every lane ready. It ends when all four heads are AMs, when some lane is no
longer ready, or when a limit is reached. During a hold, deskew keeps these
counts:

- for every lane that does not hold an AM, the words discarded from it,
  with a limit of 24 words (a lane stops counting once its own AM is at its
  head),
- for the hold as a whole, the core cycles in which the skid buffer of a
  lane that holds an AM is full, with a limit of 41 cycles.

When any count reaches its limit, every held AM is discarded together with
the other heads, the counts clear, and the search goes on.

Both limits take a held lane's queue behind its AM as empty, apart from up
to 3 words in flight, when the hold starts. A lane in SEARCH has every
word discarded as it arrives, so that holds once the lane has been seen
empty. When deskew leaves ALIGNED, each early lane still queues its share
of the skew: at 16 words the earliest lane's skid buffer is full and its
elastic FIFO holds about 9 words more. Held from there, that lane's AM
would leave room for about 20 more words, 34 cycles at 1.000 ns, which is
shorter than the cycle limit. Such an AM is discarded instead. In SEARCH a
lane drains at one word a cycle less its rx rate (0.41 words a cycle at
1.000 ns), which takes about 41 cycles for the earliest lane's share of
the skew, and about 95 for the 39 words that a dropped hold leaves at most.
Both end well before the lane's next AM, written 198 rx cycles after the
last.

The word limit sets the hold by the other lanes' progress along the line, so
it is the same at every rx rate. A lane delivers 117 words per 198 rx cycles
at 1.000, 1.481 and 2.000 ns, 300 ppm either way. The limit lies between
these two bounds:

- A lane that lags the held lane by the full 16 words of skew has at most 16
  words ahead of its own AM (13 in fact, because the four blocks before an
  AM are blocks 26 to 29, and block 29 carries one word). Lanes reach
  deskew with latencies that differ by up to 2 core cycles (the pointer
  synchronizer's phase, and one read per core cycle in a burst of four
  words), worth up to 4 words counted at both lanes. A true match therefore
  passes at most 20 words from any lane.
- A held lane has room for 39 words behind its AM: 7 in the skid buffer and
  32 in the elastic FIFO. While another lane passes 24 words, the held lane
  writes at most 24 words, plus 4 for the latency difference and 3 because
  the passing lane's words may include a block 29. Up to 3 words of the
  held lane are in flight when the hold starts, which leaves 34 of 39.

The cycle limit serves a lane that is ready but delivers no word, because
it is out of lock or has just locked, and a lane that passes the last words
of a frame and then falls silent because it lost the next one.
``lane_locked`` rises about 340 rx cycles before the lane's first gap word
and AM, and a lane out of lock delivers nothing until then, so the other
lanes' AMs must not wait for it. The count runs from the start of the hold
whatever the other lanes deliver, so no lane can stretch the hold past it.
A held lane's skid buffer is full once the AM block and the next block have
arrived, 7 words behind the AM and about 10 rx cycles after it, so the
count starts later at a slower rx rate. The limit lies between these two
bounds, both measured with 16 words of skew in run B3:

- In a true match the latest lane's AM trails the earliest lane's by 16
  words (26.4 rx cycles) plus up to 2 core cycles of crossing jitter.
  Counted cycles at the match were at most 37 at 2.000 ns (300 ppm fast,
  slow and five rates between), 27 at 1.481 ns and 19 at 1.000 ns.
- Once its skid buffer is full, a held lane fills its elastic FIFO at its
  rx rate, 0.59 words a cycle at 1.000 ns. With the limit raised, the
  earliest lane first overflowed at a limit of 45 (3 words at 1.000 ns,
  300 ppm fast or slow), and not at 44.

The limit of 41 leaves three cycles on each side. At 1.000 ns the held AMs
are then dropped 51 or 52 cycles into a hold whose partner never comes.

Trigger latency
~~~~~~~~~~~~~~~

Counted from the edge that presents a link symbol to the comparators
(edge 0).

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 0
     - symbol register at the comparators; ``trig_in`` pin register
   * - 1
     - partial compare of 16-bit slices
   * - 2
     - match of each comparator
   * - 3
     - trigger (OR of matches and ``trig_in``)
   * - 4
     - trace_ctrl: entry address assigned, write stage one; ``trig_out`` register
   * - 5
     - trace_write stage two
   * - 6
     - the trace bank stores the entry

A matching symbol is therefore stored 6 core cycles after it is presented,
within the 9-cycle bound, and ``trig_out`` rises 4 cycles after the
presentation. A ``trig_in`` pulse sampled at edge 0 marks the symbol
presented at edge 0, and with ``trig_out_forward`` set it reaches
``trig_out`` at edge 4.

Clock gating
------------

Release 1.1 adds clock gates to both levels. Function, ports, outlines,
timing targets and the workload are those of release 1.0, and nothing
visible at the ports changes by a cycle.

Every gate is an instance of ``mpa_clock_gate`` (``clk``, ``enable``,
``test_enable``, ``gated_clk``). In simulation it is a latch that is
transparent while ``clk`` is low, followed by an AND. In synthesis the flow
defines ``MPA_ICG_CELL`` and the wrapper becomes the kit's integrated clock
gate (``ICGx2_ASAP7_75t_L``, which the resizer may size from ICGx1 to
ICGx3). ``test_enable`` is ``scan_en`` at every gate, so in shift mode
every gated flop is clocked and every scan chain keeps its release 1.0
length.

Memory clocks
  Each SRAM clock pin has a gate of its own in the SRAM wrapper, enabled by
  the strobe that drives that port's enable in the same cycle. A memory is
  therefore clocked only in a cycle in which it is read or written, and a
  wrong enable loses an access.

  .. list-table::
     :header-rows: 1

     * - memory
       - clock pin
       - gate enable
       - gates
     * - FEC buffer (lane)
       - ``wclk``, ``rclk``
       - ``wr_en``, ``rd_en`` of ``fec_buffer``
       - 2 in each lane
     * - histogram file (top)
       - ``wclk``, ``rclk``
       - ``write``, ``array_read`` of ``hist_update``
       - 8
     * - trace bank (top)
       - ``clk``
       - ``bank_enable`` bit of its ``trace_pair``
       - 8

Register gates
  A gate serves one data register whose flops all load together on one
  enable, at least 8 flops of one clock, and the enable is the register's
  own load condition of the present cycle. Such a register has no hold
  multiplexer, so its D input is the new value alone. A register with a
  synchronous reset keeps being clocked in reset, because its gate enable
  includes the reset term. A table written one row at a time (the MTP
  pending table) keeps its row select and is gated on the table's write
  strobe as a whole. Wide registers take one gate for about every 32 flops.

  Valid, control and state flags are never gated, and neither are
  synchronizer and reset synchronizer flops, Gray pointers, FIFO sequencer
  flags, the rxd capture flops, the ring node's shift path, or a register
  that another domain reads without a handshake. No function depends on a
  gated flop being clocked in a cycle in which its enable is low.

  .. list-table:: Lane register gates
     :header-rows: 1

     * - unit
       - register
       - gate enable
     * - ``elastic_fifo``
       - each of the 32 entries (34 bits)
       - ``write`` and the entry's decode of ``wr_bin``
     * - ``event_fifo``
       - each of the 8 entries (8 bits)
       - the entry's own write decode
     * - ``fec_solver``
       - syndromes, locator products and numerators, locator, roots,
         error value numerator, quotient and values, check terms, result
       - the solver step that loads each of them (``sd_valid``,
         ``at_products``, ``at_select``, ``at_locator``, root loads,
         ``at_value_numerator``, ``at_value_quotient``, ``at_values``,
         reset or ``at_done``)
     * - ``lane_regs``
       - configuration copy on the ring side and in the rx domain,
         counter holding registers and their ring copies
       - ``copy_start``, ``copy_land``, ``snapshot_take``,
         ``snapshot_load``

  .. list-table:: Top register gates
     :header-rows: 1

     * - unit
       - register
       - gate enable
     * - ``top_regs``
       - trigger pattern, mask, kind, VC and post-trigger count (core side)
       - ``config_copy`` (with reset for kind, VC and count)
     * - ``top_regs``
       - ring-side pattern and mask words, trigger kind and VC, write
         registers and their held arguments, trace, histogram and status
         results
       - reset or the write of that register, or that channel's launch or
         done
     * - ``trace_write``
       - stage-one address and data, read data
       - ``load``, ``store``, ``read_three``
     * - ``trace_pair``
       - bank address and data
       - ``selected``, ``selected && write``
     * - ``mtp_track``
       - pending table (row select kept), active table (loaded whole)
       - reset or the allocation write, reset or ACT at the last slot
     * - ``deskew``
       - link symbol data and tag
       - ``emit``
     * - ``skid_buffer``
       - each payload and event entry, and the head registers
       - the entry's own write decode of the present cycle
     * - ``hist_update``
       - last written word, word address and counter select
       - ``write``, ``issue_write || take_read``

Enable timing
  The latch checks its enable against the rising edge at its own clock
  pin, which is ahead of its flops' clocks by the gate and its subtree, at
  most 75 ps at SS. Every enable comes from a flop or a short decode. The
  elastic FIFO's entry enable is the write decode of the present cycle (the
  write pointer flops, the full compare and a 5-bit decode), about 800 ps
  of the period. It is never registered a cycle ahead, since ``full`` would
  then miss the write in flight and the next write would overwrite an
  unread entry.

Clock trees with gates
  At both levels the tree builder sees every register on its gate's input
  net, so that one tree reaches all registers of a clock. In the lane a
  gate (ICGx3, SLVT) then stands among its flops, fed from the least loaded
  net above their leaves, and drives up to 17 flops itself or leaf buffers
  of up to 17 flops each. Its memory gate is fed from the net above the
  leaf of the register nearest the memory pin and drives the pin through a
  BUFx12 there.

  At the top, each register
  gate's registers are cut into clusters by place, halving across the
  longer side until a cluster spans at most 30 um and holds at most 20
  registers, which is one BUFx12 leaf's load. Every cluster has its own
  gate: the first keeps the RTL's gate instance and each further one gets
  a copy with the same enable and test enable (``clkgate_cluster_N``), so
  the netlist holds more gate cells than the RTL has gate instances. Each
  gate stands at its cluster's centre, drives it through exactly one BUFx12
  leaf, and is fed from the least loaded ungated net above the leaves that
  the tree gave its registers. Free leaves keep a BUFx4 step in front, which
  takes about as long as a gate, so free and gated registers are clocked
  together.

  Clusters are sized at SS on placement-estimated parasitics to 55 ps of
  clock-pin slew and 65 ps from the gate's clock pin to its latest
  register. That leaves room for routing below sign-off's 60 ps clock-pin
  limit and the 75 ps budget of a gate and its subtree, and below the
  60 ps and 72 ps at which the routed top's ECO adds leaves or swaps gates
  to SLVT. A cluster over either figure is halved with a further copy.

  A leaf of free registers wider than a cluster is cut the same way. A leaf
  more than 25 ps ahead of its clock's mean at SS gets a BUFx4 delay cell
  ahead of its gate or step, and one more than 25 ps behind gets the
  stronger gate or step. The trace read-out is the top's longest path: one
  ``read_data`` register takes all eight banks' read data, selected by the
  free ``bank_three`` flops, so the ``read_data`` leaves are clocked at
  least 25 ps after core_clk's mean. The paths out of ``read_data`` and the
  hold checks at its data pins have hundreds of picoseconds of room.

  A memory gate drives its pin through a BUFx12 at the pin and is fed so
  that the memory clock lands within -20 to +5 ps of the mean of the
  registers that write the memory, at SS and at FF. Those registers are the
  ones in the fan-in of the memory's input pins. A late memory clock costs
  hold at the memory's input pins, whose hold time is 50 ps, and an early
  one only setup into the memory. The gate is tried on the nets that feed
  its writers' gates and steps and on the nets up to two levels above
  them, and keeps the one that lands nearest 10 ps early at SS, since a
  feed's wire does not speed up at FF as its cells do. A pin more than
  40 um from every writer (the end trace pairs, 100 to 140 um) is reached
  through a BUFx12 at the nearest writer. A clock still more than 16 ps
  early gets BUFx4 delay cells ahead of its gate, and one later than 6 ps
  early an ICGx3 gate, then the SLVT gate and buffer. On the routed top the
  ECO's first round reads each memory clock again and swaps the cells
  between its feed and its pin to a faster or slower flavour of the same
  footprint where it lies more than 18 ps early or more than 2 ps late.

  The top drives every partition clock pin from a strong buffer placed at
  the pin, so that the pin's transition stays within the 60 ps clock-pin
  limit at SS. Chains 16 to 19 start and end on free flops of the leaves
  nearest their scan ports, since those flops are port registers in the
  func mode, and take their flops cluster by cluster in between. The port
  registers of core_clk and ring_clk are held to 30 ps of their group's
  mean at the tree stage, within sign-off's 50 ps. Hold is repaired at the
  tree stage with the ECO's margin of 5 ps, and registers that capture a
  partition output carry 20 ps of hold uncertainty there and in the ECO.

  On the routed top the ECO still checks each of its clock steps: a
  register clock pin over 60 ps gets a leaf of its own, a leaf more than
  40 um from its gate gets a gate copy, a gate whose subtree reads over
  72 ps takes the SLVT cell with its leaves, and a port register more than
  35 ps from its group's mean moves to another leaf. Each prints what it
  found in both ECO rounds.

Sizes and margins
-----------------

Partition outline
  The outline follows from the utilization target of 56%, which counts
  standard cells (taps and buffers included, fill and decap excluded) and
  the FEC SRAM over the core area. The plan's 22,000 cells of 0.13 um2 gave
  about 53 x 106 um. The synthesized lane with its scan flops has 3,779 um2
  of cells, and the SRAM's 8.36 x 33.6 um adds 281 um2, so the core needs
  ``(3,779 + 281) / 0.56 = 7,250 um2``. A 2:1 outline with the long side
  west gives a core of 59.67 x 121.50 um and a die of 61.83 x 123.66 um
  (``flow/lane/outline.mk``, written by ``scripts/outline.py``). The clock
  tree, hold buffers and repair add cells after synthesis, so the final
  database reads about 62% (run L3). The die is priced at the 56% figure,
  so the final database must reach at least 56%, and a higher figure means
  the die is no larger than priced.

Top outline
  The four partitions stack down the west edge in lane order with three
  channels of 5.94 um, which sets the height. East of them lie the lane
  strips with the histogram SRAMs and the trace banks in four facing pairs
  (16.72 + 14 + 16.72 um wide, 84 um tall each). The macro columns, not
  the top's own 4,041 um2 of cells, bind the width, so the top's own area
  is used at about 15%. The die is 147.42 x 516.78 um
  (``flow/top/outline.mk``, written by ``scripts/top_outline.py``).

Clock insertion
  Limits are met with the 5% late derate, so budgets are set on figures
  before derating. rx_clk takes at most 30 ps in the top (port buffer and
  wire) and 300 ps in the partition: ``1.05 x 330 = 347 ps`` against
  350 ps. core_clk takes at most 390 ps to a partition pin and 140 ps
  inside it: ``1.05 x 530 = 557 ps`` against 595 ps. The partition's
  core_clk skew is held to 40 ps and the four pin arrivals to within 10 ps
  of each other, so skew across the hierarchy stays within the 100 ps
  limit. Skew within each partition domain is at most 80 ps.

Partition core_clk ports
  300 ps outside the partition in each direction, counted from the mean
  clock arrival at the partition's registers. The top registers every
  partition output at the lane strip and drives every partition input
  from a register there.

rxd hold window
  With the capture flops at insertion ``L`` and the input delay taken at
  the pin, the path ``d`` from pin to capture flop must satisfy
  ``60 + 0.95 d >= 1.05 L + 8 + t_hold`` and
  ``450 + 1.05 d + t_setup <= 1000 + 0.95 L - 30``. At ``L = 150 ps`` the
  window is about 100 ps to 600 ps at SS, so each rxd input carries hold
  delay cells, and rxd is exempt from the rule of one cell between an input
  pin and its register.

Gray buses
  Every Gray-coded pointer across the lane and core boundary (elastic and
  event FIFOs, both directions, all four lanes) has each bit at most 700 ps
  from its launch flop to the first synchronizer stage, and at most 200 ps
  spread over the bits of one bus, counting launch and capture clock
  arrival. The constraints bound each bit with a datapath-only maximum
  delay. The spread is measured per bus, per corner, on the routed
  database in all four placements by the project's spread report.

Histogram loop
  SRAM clock to read data 218 ps, derated by 10% to 240 ps, the forwarding
  mux and 32-bit increment about 250 ps, wire 50 ps, SRAM write setup
  50 ps derated to 55 ps, and 30 ps of uncertainty leave about 375 ps of
  the 1,000 ps period, provided the logic is placed against the SRAM's
  pins.

FEC buffer occupancy
  A pair fills 66 of the 128 buffer words, one every three cycles. After
  the last write of pair ``n``, the next pair's writes reach pair ``n``'s
  first word after 63 more writes, 189 cycles. Read-out also advances one
  word every three cycles, so it stays ahead of the writes if it starts
  within 186 cycles of pair ``n``'s last write, which leaves three cycles
  for the read pipeline.

Throughput
  A lane accepts one codeword pair per 198 rx cycles and delivers 117
  payload words per pair, 0.591 words per cycle. At +300 ppm the lane runs
  0.03% faster than core_clk, which deskew takes out by withholding
  credits. The link delivers 117 link symbols per 198 core cycles, of
  which 116 are stored in the trace.

Use cases and acceptance
------------------------

The design is accepted on three use cases.

.. list-table::
   :header-rows: 1

   * - use case
     - acceptance
   * - 1. A link offset by plus or minus 300 ppm from core_clk, with 16
       words of lane skew, crosses into the core without loss.
     - The trace matches the reference model, and the spread report on the
       routed database passes for every Gray bus in all four placements.
   * - 2. Burst errors hit one histogram word on consecutive cycles.
     - The counts match the model.
   * - 3. A trigger lands at a fixed trace position.
     - The testbench checks the nine-cycle bound.

Sizing
------

Cell counts from synthesis, mapped to ASAP7 at the slow corner, buffers and
ties aside, against the plan. The first synthesis (run S1) had four
comparators. The sizing rule sets ``NUM_TRIGGERS`` within 2 to 8 to come
nearest the planned 103,000 cells. Both levels were already over their
estimates at 2, so the rule gives 2, and the RTL default, the reference
model and the testbench cases use 2. The counts below are from the
synthesis of run S2 with that setting.

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - synthesized cells
     - flops
   * - ``mpa_lane`` (each of four)
     - 22,000
     - 26,691
     - 4,289
   * - ``mpa_top`` own logic, ``NUM_TRIGGERS`` = 2
     - 15,000
     - 28,087
     - 6,102
   * - whole design
     - 103,000
     - 134,851
     - 23,258

Both levels are over their estimates with the function as specified, the
lane by 21% and the top by 87%. In the lane the elastic FIFO is the largest
unit (about 5,400 cells): its 1,088 entry flops each carry a load-enable
mux, because ASAP7 has no enable flop. In the top, the register bank holds
the ring and core copies of the comparator and capture configuration, and
the payload skid buffers take about 6,200 cells. Nothing was padded or cut
to reach a size.

RTL freeze
----------

The RTL is frozen at commit ``9b260d4``, the change that set
``NUM_TRIGGERS`` to 2. Both levels in runs L3 and T1 onward are built from
it. After the freeze every RTL change needs a reason from a report, a
review or a failing test, given in its commit message. Two such changes
followed:

- The top's gate-level runs showed that the RTL assertions fired at time
  zero, before any reset had acted, so every assertion now skips time zero.
  Synthesis ignores assertions, so the netlists did not change.
- The lane FIFOs take words and events only once the rx copy of the
  configuration has landed. A lane whose rx reset ended during a ring reset
  used to keep its first 32 words and deliver them late, and deskew could
  align them with later frames of the lanes that kept running. The failing
  test was the ``overlap`` run's hold of lane 0 alone, which stored 30 trace
  entries that joined two frames.

Release 1.0 is commit ``2d61cb2``. Release 1.1 changes the RTL for clock
gating alone (Clock gating). Its registers keep their functions and their
cycle timing, and two changes ride with it. Arrays written under several
gates are declared packed, because synthesis cannot map an unpacked array
whose entries are clocked apart. The top's histogram lane select
(``hist_lane`` and ``hist_read_word``) gains a reset, because it selects
``hist_finish``, and in the four-state netlist run an unknown select left
the histogram read handshake unknown after reset.

At the frozen RTL the outlines are:

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
   * - ``mpa_lane``
     - 61.83 x 123.66
     - 59.67 x 121.50
   * - ``mpa_top``
     - 147.42 x 516.78
     - 145.26 x 514.62
