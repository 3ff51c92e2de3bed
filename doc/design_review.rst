Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. A second reading of the plan later added
four cases (R12 to R15), and R16 is a case that was considered and not
taken. Release 1.1 (clock gating) had the same kind of review against the
requirements, the plan and release 1.0's measured results, which gave
R17 to R24. Release 1.2 (the top's clock tree closed before routing) was
read against release 1.1's top, which gave R25 to R28. In releases 1.1 and
1.2 the testbench and the workload are those of release 1.0, so a case that
needs a new test is covered by an RTL assertion, a formal proof or an own
check. Each row gives the failing case, its severity, the fix now in the
specification, and the testbench run or sign-off run that covers it. The
bench runs are those of ``tb/mpa_tb.sv`` (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A registered valid-and-pop handshake across the partition boundary
       moves at most one word every two core cycles, against 0.59 words per
       cycle from a lane. A lane already holding 16 words of skew overflows
       its elastic buffer within a few hundred cycles.
     - serious
     - Credit-based payload and event ports with 8-entry (payload) and
       4-entry (event) skid buffers in the lane strips. Deskew holds an early
       lane back by withholding credits.
     - ``workload`` and ``ppm_plus`` (16 words of skew, +300 ppm), which
       read the ``DROPS`` overflow field of every lane and require zero, and
       the phases of ``ppm_plus`` and ``ppm_minus`` on the ``framelock``
       case, which do the same after losses of frame lock in one lane and
       in two lanes in consecutive frames
   * - R2
     - Writing a trace entry every core cycle stores the empty cycles too,
       and their places depend on the phase of the asynchronous clocks, so
       no model can predict the trace.
     - serious
     - An entry is written only for a stored link symbol (data or
       control). The trigger entry address is held in ``TRIGGER_ADDR``.
     - ``ppm_plus`` and ``ppm_minus``: the trace equals the model
   * - R3
     - A burst that corrupts symbol k of codewords A and B is corrected in
       one rx cycle. An event FIFO with one write port loses one of the two
       events.
     - serious
     - ``event_fifo`` takes two writes per rx cycle.
     - ``burst``: histogram counts equal the model with A and B hit at one
       position
   * - R4
     - After a reset of one domain, a pointer bit can cross before the ready
       flag, and the reading side pops entries that were never written.
     - serious
     - Both domains' resets reach both sides of every FIFO. Each side runs
       the FIFO reset sequence (specification, FIFO resets), and
       ``lane_ready`` waits for both sides.
     - ``rx_resets`` and ``core_reset``, with the RTL assertions that no
       FIFO is read while empty and no entry is overwritten unread
   * - R5
     - With the Chien search during read-out, a codeword with three errors
       has one symbol changed and its event posted before the missing root
       shows that it is uncorrectable.
     - serious
     - The solver finds every position and value before read-out starts.
     - ``errors``: corrected data, counters and events equal the model for
       three and more errors per codeword
   * - R6
     - A configuration copy started only by ring writes leaves the rx copy
       at its reset values after an rx reset.
     - serious
     - The rx side requests a copy at the end of every rx reset and holds
       ``lane_ready`` low until it lands. A ring reset pushes the reset
       values.
     - ``rx_resets`` (a lane programmed before the reset keeps its seed
       after it) and ``ring_reset`` (defaults in both domains)
   * - R7
     - 420 ps to the partition pin plus 150 ps inside is 598.5 ps with the
       5% late derate, against the 595 ps limit. The top's rx_clk buffer
       came on top of the partition's whole 350 ps.
     - serious
     - core_clk budgets of 390 ps to the pin and 140 ps inside (556 ps
       derated). rx_clk budgets of 30 ps in the top and 300 ps in the
       partition.
     - The project's clock report on the routed lane and on flat timing with
       the routed top (release build, run T8 with L6): core_clk insertion
       369.1 ps and skew across the hierarchy 67.9 ps, rx_clk insertion
       221.7 ps in each copy, all at SS with derates
   * - R8
     - A histogram read-out granted in the cycle after an update returns the
       word that is being written at the same edge.
     - minor
     - Read-outs pass through the update's address compare and forwarding
       mux.
     - ``burst``: a histogram read over the ring while events hit the same
       word
   * - R9
     - Two whole pairs need 132 buffer words, more than 128, if read-out
       may start a full pair period late.
     - minor
     - Read-out of a pair starts within 186 cycles of its last buffer write,
       less the read pipeline.
     - An RTL assertion in every bench run
   * - R10
     - trig_in at 500 ps and trig_out at 450 ps with 30 ps of uncertainty
       leave 20 ps for a combinational path.
     - minor
     - Both are registered at their pins. The extra cycle is counted in the
       specification (Trigger latency).
     - ``trigger``: trig_in to trig_out latency. Top port timing in sign-off
   * - R11
     - At 150 ps of insertion each rxd path needs about 100 ps of hold
       padding, two or more delay cells, against the rule of one cell
       between an input and its register.
     - minor
     - rxd is exempt from the rule, and its window is derived in the
       specification.
     - Top rxd port timing and port skew in sign-off at SS and FF (run T8:
       both pass, in func and in shift, where the lane repairs rxd hold
       against 0 ps)
   * - R12
     - Lane 0 is sending payload when ``rx_rst_n0`` falls just before a
       core_clk edge. A core-side reset synchronizer with asynchronous
       assertion drives the synchronous reset of running core-side flops
       from an asynchronous edge, so some reset and some don't, and
       ``pay_valid`` can go metastable.
     - serious
     - Another domain's raw reset passes two plain flops before any
       synchronous reset uses it. A resetting side freezes its Gray pointer
       and clears it only after the other side has stopped.
     - The sign-off crossings check (each raw reset reaches only
       synchronizer chains) and ``rx_resets``. Simulation cannot show the
       metastability itself.
   * - R13
     - Lane 2 loses block lock for 1,000 cycles while ``lane_ready`` stays
       high. Deskew withholds credits from the other lanes, whose buffers
       overflow unmarked, and on relock old words are joined to new ones.
     - serious
     - Deskew holds an AM only within the hold limits, which drop it before
       a held lane can overflow, and only in a lane that has drained since
       ALIGNED was left. A lane that loses lock writes a gap word after its
       last whole frame, and an overflow is marked in the stream by a gap
       word. In ALIGNED a gap word, a tag mismatch or a lane that is not
       ready forces realignment.
     - ``lanestop``, with its phases on the ``lockloss`` and ``twoloss``
       cases, and ``ppm_plus`` and ``ppm_minus`` with their phases on the
       ``framelock`` case
   * - R14
     - Histogram SRAMs are never cleared, so counts start from the power-up
       contents. A model that starts at zero passes every test.
     - serious
     - Every word is written with zero after each core reset and on the
       clear command, with event credits withheld meanwhile.
     - ``clear`` and ``core_reset``. Gate-level runs start with random
       memory contents, which the clear must remove for ``burst`` to pass.
   * - R15
     - Syndromes (1, 1, 1, 0) give a single-error locator with a valid root,
       so a root-count rule corrects a symbol wrongly. Syndromes
       (0, 0, 0, 1) give a locator of degree zero and pass as clean.
     - serious
     - A codeword is corrected only if the proposed errors reproduce all
       four syndromes. Otherwise it is uncorrectable.
     - ``errors``, and the reference model's unit tests
   * - R16
     - The review also considered trig_out setup against the core_clk
       latency, assuming the 450 ps output budget counts from the clock pin.
     - not taken
     - None. Port budgets count from the mean clock arrival at the
       registers, so the tree's latency cancels and only the trig_out
       register's offset from the mean counts. R10 already places that
       register at its pin.
     - Top trig_out port timing and port skew in sign-off (run T3: both
       pass)
   * - R17
     - Gating the histogram stages while no event is pending stops a ring
       read of a histogram word (``word`` and ``readout`` never load), the
       clear after a reset never runs, and the SRAM write strobe stays on
       from the last event. Gating the trace stages while not storing
       leaves ``one_write`` at 1, so a trace read never finishes.
     - serious
     - Valid, control and state flags are never gated, and each data
       register's gate enable is its own load condition of the present
       cycle (specification, Clock gating).
     - ``clear``, ``burst`` and ``trigger`` on the gated RTL (histogram
       read-out and clear, trace read), and sign-off's gate-level runs of
       the whole bench on both netlists
   * - R18
     - The MTP pending table gated in groups of 8 rows with the hold
       multiplexer removed writes VC 5 to slots 0 to 7 when slot 3 is
       allocated, and unallocated slots then match SDP triggers after ACT.
     - serious
     - Only a register whose flops all load together loses its
       multiplexer. The pending table keeps its row select and is gated on
       the allocation write as a whole, and the active table, loaded whole
       on ACT, loses its multiplexers.
     - ``workload``, ``ppm_plus`` and ``trigger`` (MTP allocation and
       trigger runs) on the gated RTL
   * - R19
     - An elastic FIFO entry enable registered a cycle ahead, with its data
       and pointer, lets ``full`` miss the write in flight. With 31 of 32
       entries held, two writes pass and entry 0 is overwritten unread, with
       no overflow flag. The testbench never fills an elastic FIFO.
     - serious
     - The entry enable is the write decode of the present cycle, about
       800 ps of the period, and no registered variant is used.
     - ``make formal``: k-induction proves on the gated RTL, with both
       clocks free, that no entry's clock rises while it holds an unread
       word, and the same property fails on the registered-enable variant
   * - R20
     - 1.0 left about 97 ps of the 350 ps rx_clk insertion. A gate with two
       buffer levels below it adds about 120 ps, which breaks insertion if
       the ungated sinks are padded and the 80 ps skew if not. ICG cells
       were also on the flow's don't-use list.
     - serious
     - Gates drive their flops or leaf buffers from the level above the
       leaves, with at most 75 ps for a gate and its subtree at SS. ICGx1 to
       ICGx3 are off the don't-use list. Insertion and skew are read after
       the clock tree, before routing.
     - The own clock report (``make check-clocks``) after the clock tree
       (``CHECK_STAGE=4_cts``) and on the final databases
   * - R21
     - At SS the partitions' clock pins read 118 to 131 ps (core_clk) and up
       to 171 ps (ring_clk), and the flow's slew repair skips block pins.
     - minor
     - A strong buffer at each partition clock pin, counted in the clock
       budgets, and the own clock report holds every partition clock pin to
       60 ps at SS.
     - The own clock report on the final top
   * - R22
     - With the gate inside the SRAM wrapper, each memory clock net holds
       only the memory pin, so both levels' clock scripts stop with
       "shares its clock net with no register", and reattaching the pin
       would bypass the gate.
     - serious
     - The clock scripts detach and reattach the gate's clock input and
       take the register list from its input net. They expect 16 memory
       gates at the top and 2 in the lane.
     - The clock tree stage of both levels, and sign-off's equivalence of
       the final netlists with the RTL
   * - R23
     - An ICGx3 on a 25 fF macro pin takes about 80 ps derated at SS, and
       ICGx1 breaks the 320 ps slew limit. A memory clock that late costs
       the paths out of the memories (the trace read-out closed at +46 ps
       in 1.0).
     - serious
     - Each memory gate is fed from the net above its registers' leaf
       buffer and drives the memory pin through a strong buffer, so the
       memory clock lands within about 10 ps of its registers.
     - Top setup at SS in sign-off, and the memory pin offsets in the own
       clock report
   * - R24
     - With the memory clock about 40 ps later at FF, the lane's worst hold
       (+11.4 ps into the FEC buffer's read enable) goes to about -27 ps,
       and the top's 1,424 memory input pins would need about 4,300 hold
       buffers.
     - serious
     - As R23.
     - Hold at FF in sign-off, and the hold buffer count in the run record
   * - R25
     - Sign-off's core_clk port registers include the first and last flops
       of chains 16 to 18. Stitched cluster by cluster, a chain ends on the
       last flop of some cluster, which can be gated: on T10 a gated tail
       flop arrived 54.7 ps after its group's mean against 50 ps, and was
       only mended after routing.
     - serious
     - Chains 16 to 19 start and end on free flops of the clock leaves
       nearest their scan ports. The port register group of each clock is
       found from the constraints after the chains are final and held to
       30 ps of its mean at the tree stage.
     - The port register figures at the end of the tree stage, the own
       clock report at ``4_cts``, and sign-off's port skew item; in T15
       (release 1.2's build) the ECO read the group within 23.8 ps of its
       mean before its repairs and sign-off's port skew item passed
   * - R26
     - Two trace pairs' bank clocks land 31 and 79 ps after their writers.
       The banks were fed from their writers' own net, but the clock pins of
       the end pairs stand 100 to 140 um from every writer, so the wire from
       that net to the pin adds the delay. Feeding from the gated net of the
       writers instead would stop the clock for read-out.
     - serious
     - Each memory gate is tried on the ungated nets that feed its writers'
       gates and steps and on the nets up to two levels above, keeps the one
       that lands its pin nearest 12 ps before the writers, and is then
       trimmed by delay cells or a stronger gate. The own clock report holds
       each memory clock to -20 to +5 ps of its writers at SS and FF.
     - The own clock report, the trace read-out setup of each pair in the
       run record, and the locked bench's trace read-out runs on the final
       netlist in sign-off. In T22 (release 1.5) every top memory clock
       lands -18.5 to -2.6 ps at SS and -11.6 to +2.6 ps at FF, within the
       window, each memory gate's subtree takes at most 73.2 ps, and the
       bench passes; the ECO's memory trim reads these figures as the clock
       report does
   * - R27
     - Clusters sized to sign-off's limits (60 ps at TT, 75 ps at SS) set off
       the ECO's leaf repair at 60 ps of slew at SS and its SLVT swap at
       72 ps once routed: on T11, 26 gates were swapped at a worst of
       74.0 ps.
     - serious
     - Clusters of at most 30 um and 20 registers, held at SS on the
       placement estimate to 55 ps of clock-pin slew and 65 ps from the
       gate to its latest register. Registers that capture a partition
       output get 20 ps of hold uncertainty at the tree stage, as in the
       ECO.
     - The printed counts of both ECO rounds (slow clock pins, far leaves,
       slow gates, port register moves), which must all be zero; all zero
       in T15
   * - R28
     - A small cluster driven by its gate alone arrives about 25 ps before
       a free leaf with its step buffer, and a heavy one about 80 ps at SS.
       Such offsets put hold buffers on the scan links between them.
     - moderate
     - Every gate or copy drives exactly one BUFx12 leaf at its cluster's
       centre, and free leaves keep their BUFx4 step.
     - Hold buffers of the tree stage and global routing by class in the
       run record; 1,063 and 109 in T15 (3,445 and 383 in T11)
