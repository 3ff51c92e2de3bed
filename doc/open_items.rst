Molerat-PA open items
=====================

Release 1.5 is built by runs L15 (L13's lane signed off again) and T22
(release 1.4's top through the ECO's new second round), from one
``make signoff``, which signs off both levels (SIGNOFF PASS, the lane on
28 checks and the top on 29). Every own check, the views check and the
spread report pass there. The items below do not fail a check, but each
limits what a passing check shows, or needs care when the design or the
tools change. Where an item has a figure, it names the run that measured
it.

Bench and mutants
-----------------

- Release 1.4's bench catches 30 of 30 top mutants and 20 of 20 in the
  top's control logic (run M7), and 27 of 30 lane mutants and 19 of 20 in
  the lane's control logic (run M8). The four lane survivors stand in
  ``signoff/pending``:

  - the elastic FIFO's rx sequencer with DONE held true (below);
  - the FEC buffer's ``wen_in`` stuck at 1, which is redundant behind the
    gated write clock;
  - ``fec_solver``'s ``one_error`` held at 1 (below);
  - ``ring_node.synced`` without its reset. The top and every lane leave
    the ring reset on the same ``ring_clk`` edge, each through the same
    two-flop synchronizer, and the top sends nothing in the first cycle
    after it, so every lane sees an idle cycle at once and sets ``synced``
    as the mutant does. Only ``ring_out_data`` while ``ring_out_valid`` is
    low differs, which the interface leaves undefined. A probe outside the
    committed bench sent 26 trains of packets across a ring reset and its
    release, and every valid output byte and every register read back was
    the same on the design and on the mutant.

- ``fec_solver``'s ``one_error`` held at 1 gives the same outputs as the
  design. ``make mutant-proofs`` shows this by induction over every input
  sequence in which a new pair of syndromes arrives only while the solver
  is idle. With both error flags clear S0 is zero, so the first error value
  is zero and no correction is taken. The sign-off command's own proof ends
  undecided, so it still counts the mutant as a survivor.

- The other lane survivor holds the DONE condition of the elastic FIFO's
  rx sequencer true. The rx side would then go from FREEZE to RUN without
  clearing if the core side were still in RUN when the rx side leaves
  reset. After a reset of the specified four cycles the core side has left
  RUN by then, by about one cycle. Bench runs with lane 0's rx reset cut to
  4, 3 and 2 ns at four phases of rx_clk, a probe outside the committed
  bench, changed no check, so no test within the specification reaches it.

- A top mutant that holds lane 1's or lane 2's ``rx_ready`` high out of rx
  reset is caught only by the ``overlap`` run's holds of that lane alone
  (lane 2's in its phase on the ``lane2_hold`` case). Lane 1's copy lands 6
  rx cycles after lane 0 writes the AM of the aimed frame, lane 2's 6 to 12,
  and the mutant then aligns on that frame instead of the next. A probe
  caught the lane 1 mutant for landings from 2 to 16 rx cycles after lane
  0's AM (run M4). Lane 3 is never held alone. A shift of the
  lane's AM latency or of the ready path by more than about 4 rx cycles
  therefore loses the kill or fails the check on the design. The bench
  cannot see the early ``lane_ready`` itself, because the sign-off's design
  check forbids reading the lane's ports, and ``READ_STATUS`` gives its
  first sample after a ring reset only once the copy has landed.

- The rx sequencer's done flag held at 1 in lane 1 is caught by a core
  reset behind lane 1's AM in the ``core_reset`` run. That check depends on
  the AM latency of the specification's lane timing, so it stops catching
  the mutant if that latency moves by more than about 15 rx cycles.

- The ``overlap`` run aims four of its five ring releases from the cycle
  counts in the specification's lane timing, and the generator picks the
  frames of the holds of one lane from the landing phase of the
  testbench's clocks. If the lane's latency or those phases change, the
  aimed holds fail (``overlap_aim`` or a resume check) until the figures
  are measured again.

- An rx reset that ended during a ring reset used to leave the lane's first
  32 words to be delivered late, where deskew could join them with later
  frames of the lanes that kept running. The lane FIFOs now take nothing
  until the configuration copy lands (Molerat-PA specification, RTL
  freeze). The ``overlap`` run holds lane 0 alone twice, with the copy
  landing 18 and 2 rx cycles ahead of lane 0's AM, and on the RTL before
  the change it stores 60 trace entries that match no frame. A probe
  outside the committed bench moved that landing over four frames and six
  ring edges each. The earlier RTL joined frames for every landing from 26
  cycles ahead of lane 0's AM to 8 after it, and the present RTL stored no
  wrong entry at any of the 24. Lanes 0, 1 and 2 are held alone, at
  1.0 ns clocks, lanes 1 and 2 once each, and lane 3 never.

- No run overflows an elastic FIFO or saturates a drop count, so the
  overflow counter in ``lane_regs`` is not reached (coverage in run M2).
  Deskew's return to SEARCH on a gap word is reached by the gap words that
  the lanes write after a lock loss (``lanestop``'s phase on the
  ``lockloss`` case). The event FIFO's drops are reached by the ``clear``
  run's train of clear commands.

- The bench never loads the top's ``held_address`` and ``held_data``, so
  that clock gate is not exercised.

- The stability of the top's held handshake arguments and results, on
  which their crossing bounds rest, is argued from the RTL and not asserted
  in the bench.

- Use case 1 is checked by ``ppm_plus`` and ``ppm_minus``, which carry 27
  words of skew between the lanes on the line, 16 of them payload words,
  at 1.000 ns, and by their phases on the ``lowrate`` case (16 payload
  words of skew) at 2.000 ns, 300 ppm fast and slow. The ``trigger`` run
  goes on with the same case at 1.481 ns. Each skew is one arrangement of
  the lanes at the testbench's fixed clock phases.

- Deskew's hold cycle limit of 41 lies three cycles inside each of the
  two bounds measured in run B3: 37 counted cycles at a true match with 16
  words of skew at 2.000 ns, and a first elastic FIFO overflow with the
  limit at 45 at 1.000 ns (specification, Deskew hold limits). Both were
  measured at the testbench's fixed clock phases with one arrangement of
  the skew, so a change of the lane's latency or of the skid buffer's fill
  time can take up either margin.

- ``ppm_plus``'s ``late_relock`` pass catches the mutant of deskew's word
  count (lane 3 never reaching 24 words) only where the word limit ends a
  hold before lane 3's AM arrives and the cycle limit would not. With lane
  3 behind lane 0 by 45 to 51 rx cycles the real RTL never aligns and the
  mutant aligns; the pass uses 48, at 1.000 ns, 300 ppm fast, and the
  testbench's fixed clock phases. A change of the lane's latency, the skid
  buffer's fill time or either hold limit can move that window. The pass
  also relies on lanes 0 to 2 locking again by frame 10 after an rx reset
  (about frame 8 now).

- The ``core_reset`` run cuts trace reads (55 points), histogram reads
  (28), arms (28) and allocation writes (8) with ``core_rst_n``, 0 to
  110 ns after the ring drives the write's first byte. An arm that the core
  ran just before the reset, before any symbol was stored, leaves no trace
  (about 88 to 100 ns), so those points are not judged. Stop and clear
  commands, configuration writes and the status snapshot are not cut, and
  no run produces a refused trace read in that window.

- A ring reset during a histogram or trace read that the core has started
  withdraws the work (``handshake_sink``), and no bench run reaches that
  case.

- The sign-off bench is built without Verilator's ``--assert``, so it does
  not evaluate the RTL assertions. A probe build of the same bench with
  ``--assert`` at commit ``d24a2eb`` passed all 12 runs with no assertion
  failing.

Four-state simulation
---------------------

- The four-state simulation of the RTL misses a lost reset that an ``if``
  hides, since an unknown condition takes the else branch. With the reset
  of ``blk_locked`` in ``block_sync`` removed it still passes. The netlist
  runs (``make check-four-state-netlist``) have no such masking. On a lane
  with that reset removed and synthesized by a plain Yosys script to the
  RVT cells (not by the flow), ``lane_locked`` is unknown in all four lanes
  from 7 to 21 ns after the resets end (unit test in ``tests/flow``). On
  the synthesized netlists of lane L3 and top T4 both netlist runs pass,
  and the same outputs change as in the RTL run.

- The runs watch only the control outputs, for 8,000 ns of the workload
  case, so an unknown that stays in the data path or needs other traffic is
  not seen. ``scan_out`` is not watched either, because it is a test output
  that carries no defined value in func mode (Molerat-PA interface, Top
  ports). In the RTL and the synthesized netlists it is tied low, and on
  the final netlists with ``scan_en`` low it shows the last flop of its
  chain.

- Gate-level X handling is pessimistic where the RTL is optimistic, so a
  netlist failure must be traced to its flop before it is taken as a lost
  reset.

- The netlist runs have no delays except 10 ps on every flop and latch
  output, so they say nothing about timing. Crossings are sampled up to
  10 ps later than in the RTL, and ``pay_valid`` changes a few times more
  or fewer over the run (lane 0: 1,494 against 1,490).

- Icarus 13 reads a package constant used only in a port connection
  (``node_id`` of the top's ring node) as a new one-bit net. The four-state
  simulation compiles with ```default_nettype none`` first, which avoids
  it.

- Verilator 5.046 folded a counter changed inside a nested loop of the
  bench to a constant in one draft (its ``V3Life`` pass). The bench as
  committed gives the same logs with that pass off, but the hazard stands
  for new bench code.

Timing views and extraction
---------------------------

- Each level is extracted alone, so coupling between a partition's wires
  and the top's wires over it is in neither SPEF file, and the flat checks
  do not see it.

- The kit has one set of extraction rules, so each level's three SPEF
  files are one extraction under three names.

- The shift constraints take the rxd input delay from the mean rx_clk
  arrival at the registers behind the port. Flat, that is the partitions'
  own registers (109.0 ps at FF), while the top's sign-off, which sees the
  partition only through its timing view, starts the same input delay at
  0 ps. On T4 with L3 the same path read +84.0 ps flat and -12.9 ps in
  sign-off. On T8 with L6 both pass (+148.8 ps flat, and sign-off's hold is
  +5.4 ps overall), but the two readings still differ by the reference.

- The Liberty views of both levels are written in the func mode. In shift
  the lane's capture flops take their scan input, which the view cannot
  show. The lane therefore repairs rxd hold against the shift mode's
  earliest arrival of 0 ps as well, so that its one view holds in both
  modes (T6 to T8: shift hold passes at the top).

- The delivered constraints take each reference pin of a mean-arrival
  budget from a session with all three corners loaded, where sign-off
  picks one pin for each corner. In the views of L3 and T4 every chosen pin
  arrives within 0.2 ps of the sign-off's mean at each corner, read once in
  ``sta``, but no check bounds the difference.

- ``make views-check`` requires the GDS and LEF to exist but reads
  neither.

- Figures of a path through an SRAM, memory power and static IR drop rest
  on typical-only SRAM views and the specification's assumed SRAM power,
  and are estimates (Molerat-PA integration notes, Estimates).

Clock tree and ECO
------------------

- Each top memory clock is held to -20 to +5 ps of the registers that
  write it, at SS and FF, in the own clock report, and each gate with its
  subtree to 75 ps at SS. On T22 every item passes, with little room at
  trace pair 0: the west bank lands -18.5 ps at SS (1.5 ps inside) and its
  gate takes 73.2 ps, the east bank -14.8 ps and 63.9 ps. The far trace
  pairs' pins stand 100 to 140 um from their writers, and trace pair 0's
  feed wires run about 150 um from the tree to their gates. How such a
  wire is routed moves its clock a long way: on T19's routes the west
  bank's gate saw a clock input slew of 165 ps, on T20's 85 ps (27 ps less
  gate delay), and on T23 its new gate buffer saw 170 ps and took 138 ps
  with its wire. The ECO's trim reads the wires that sign-off reads and
  keeps them for flavour swaps, but a clock whose feed net is routed again
  (for a new gate buffer, or a BUFx16f upsize in the first round) is only
  known once the next pass has extracted it, and flavours move a clock by
  about 40 ps at most. On T23, the ECO rebuilt at commit ``43eb8a3`` from T19's
  routed top, the west bank ends +12.7 and +35.6 ps from its writers (SS
  and FF) in the ECO's view, outside the window, so a rebuild is not known
  to meet this item. No layer or width rule is set on these
  feed nets.
- The first round's memory trim still reads the routed top before its
  other repairs and routes; in T21 a buffer in front of every memory gate
  (a first version of the ECO) made the memory clocks 15 to 120 ps late
  once routed, so such buffers are now given only in the second round, to
  a clock that flavours leave outside.

- The lane's FEC buffer clocks land +32.0 (rclk) and +34.3 ps (wclk) after
  the registers that write them at SS (L13 to L15; +16.2 and +20.8 ps on
  L9),
  outside the window that the top's memory clocks are held to. The report
  notes them without a limit in the lane. In release 1.1 the trace banks
  read up to +79.1 ps (T11, pair 3).

- The top's setup margin rests on the trace read-out, whose select net
  fans out to 128 read-out bits. Release 1.2 clocks the ``read_data``
  leaves 25 ps after core_clk's mean. The ECO repairs setup to the goal
  plus 10 ps (40 ps), in its view of the extraction, which read within
  0.1 ps of sign-off on T20 and T22; T22's sign-off reads +42.964 ps (T20
  +29.996 ps, T18 +46.7 ps). The margin of 10 ps rests on those two
  readings alone. At 45 ps (T14) the skew across the hierarchy and three
  port inputs' hold failed instead.

- Sign-off's clock-pin slew item counts register clock pins. Read in an
  OpenROAD session on T6 at SS with extracted parasitics, the partitions'
  clock pins took 118 to 131 ps (core_clk) and up to 171 ps (ring_clk),
  and the inputs of the two leaf buffers that the top's ECO adds took 97
  and 132 ps on T7. The own clock report now holds the partition clock pins
  to 60 ps (14.7 to 20.5 ps on T11). The lane's timing view models its
  clock pin's slew, and every cell pin stays under the 320 ps electrical
  limit, but no check holds the inputs of the ECO's leaf buffers to 60 ps.
  The ECO's first round can leave a pin over the 320 ps limit (T19: an
  inverter 180 um from the lane pin that it drives), which its second
  round mends by upsizing the driver; a driver that no size of its own
  cell mends is left as it is.

- The top's ECO repairs on the extraction, with the nets that it builds or
  changes estimated from their incremental global route. Before release
  1.2 those nets had no parasitics at all, and the hold repair over-buffered
  long port nets (T13: five buffers on ``scan_in[9]`` where one served).
  The estimates still differ from the routed result: on T15 the first
  round's hold repair read +5.0 ps, and 13 endpoints missed hold by up to
  3.2 ps once rerouted, which the second round mended with 10 buffers.
  A change that moves the top's clock tree or scan stitching needs the
  second round to run again.

- The lane's ECO (``flow/lane/eco.tcl``) still repairs on the extraction
  alone, so the nets that it builds are timed without wire, as the top's
  were. Release 1.3 did not change that; the lane's sign-off hold is
  +12.4 ps (L13).

- The lane's ECO swaps the leaf buffers of a clock gate subtree over 72 ps
  at SS to SLVT. On L13 it acted on 15 elastic FIFO entry gates, which had
  read up to 77.6 ps against the clock report's 75 ps on L12. The swap
  gains about 6.5 ps, so a subtree over about 81 ps would still fail, and
  the swap moves those 34-flop entries about 6.5 ps earlier than the rest
  of rx_clk's registers.

- The top's ECO meets DRT-1231 (a pin without access point) on most
  builds, and it releases the nets of that pin's instance and its
  neighbours before each new attempt. On T13, T16 and T15 the first round
  needed three attempts (the last with the nets of every cell within 2 um
  of a changed one, 7,432 nets on T15) and then finished.

Spread report
-------------

- The spread report finds Gray synchronizers by name (``u_sync_*gray``).
  A Gray bus under another name would be missed.

- The FIFO sequencers' two-bit flag pairs also change one bit at a time,
  but they are bounded as single-bit synchronizers and are not in the
  report.

Run time
--------

- CI aims at 20 minutes. The last measured CI runs took 2,418 s (40.3
  min, commit ``b95078e`` in a clone on this machine, with sign-off runs
  sharing it) and 2,477 s (41.3 min, commit ``c8d8128`` in a clone on this
  machine, with nothing else running).

- The bench's step takes 50 to 80 s at each level on a shared machine
  (runs B2, B3 and M7), over the 40 s that the sign-off tool asks for.
  Most of it is the build. The simulation itself took 30.6 s at the lane's
  sign-off (L14).
