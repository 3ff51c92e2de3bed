Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - S1
     - lane, top
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - lane 25,825 cells (3,779 um2 with scan); top 28,059 cells
   * - L1
     - lane
     - clock tree
     - +207
     - 0
     - +15
     - not routed
     - not run
     - die 61.8 x 123.7 um, 31,027 cells
   * - S2
     - lane, top
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - lane 26,691 cells, top 28,087 cells (``NUM_TRIGGERS`` = 2), buffers
       and ties aside
   * - L2
     - lane
     - GDS, whole sign-off run
     - +236
     - 0
     - +10
     - 0
     - 0
     - die 61.8 x 123.7 um, 29,558 cells, 62.1%
   * - L3
     - lane
     - GDS, whole sign-off run
     - +233
     - 0
     - +11
     - 0
     - 0
     - die 61.8 x 123.7 um, 29,693 cells, 62.3%
   * - T1
     - top
     - placement
     - +54
     - 0
     - -10 (before repair)
     - not routed
     - not run
     - die 147.4 x 516.8 um, 31,076 cells, 64.0%
   * - T2
     - top
     - clock tree
     - +82
     - 0
     - +15
     - not routed
     - not run
     - 3,507 hold buffers
   * - T3
     - top
     - GDS, whole sign-off run
     - -14
     - -31
     - -68 (shift)
     - 0
     - 0
     - die 147.4 x 516.8 um, 35,789 cells, 64.7%
   * - T4
     - top
     - GDS, whole sign-off run
     - +17
     - 0
     - -13 (shift, FF)
     - 0
     - 0
     - die 147.4 x 516.8 um, 39,005 cells, 65.0%
   * - L4
     - lane
     - GDS and ECO, whole sign-off run
     - +220
     - 0
     - +12
     - 0
     - 0
     - die 61.8 x 123.7 um, 62.4%
   * - T5
     - top
     - GDS, ECO stopped in routing
     - +43
     - 0
     - -4 (FF, before the ECO)
     - 0
     - not run
     - die 147.4 x 516.8 um, 4,121 hold buffers at the clock tree
   * - L5
     - lane
     - GDS and ECO, whole and release sign-off runs
     - +162
     - 0
     - +11
     - 0
     - 0
     - die 61.8 x 123.7 um, 26,741 cells, 62.4%
   * - T6
     - top
     - GDS and ECO, whole sign-off run
     - +47
     - 0
     - +5 (ECO's figure, FF)
     - 0
     - see T6 record
     - die 147.4 x 516.8 um, 4,384 hold buffers
   * - T7
     - top
     - T6 base with the clock-sink ECO, whole sign-off run (PASS)
     - +46
     - 0
     - +5 (sign-off, FF)
     - 0
     - 0
     - die 147.4 x 516.8 um, 2 clock buffers and 1 hold buffer over T6
   * - L6
     - lane
     - release build, GDS and ECO, whole sign-off and release runs
     - +162
     - 0
     - +11
     - 0
     - 0
     - die 61.8 x 123.7 um, 26,741 cells, 62.4%
   * - T8
     - top
     - release build, GDS and both ECO rounds, whole sign-off and release runs
     - +46
     - 0
     - +5
     - 0
     - 0
     - die 147.4 x 516.8 um, 27,927 cells, 64.7%
   * - L7
     - lane
     - release 1.1, GDS and ECO, whole sign-off run
     - +212
     - 0
     - +5
     - 0
     - 0
     - die 61.8 x 123.7 um, 25,432 cells synthesized, 60.0%
   * - T9
     - top
     - release 1.1, GDS and both ECO rounds, whole sign-off run (FAIL on clocks, sdc, crossings)
     - +32
     - 0
     - +1
     - 0
     - 0
     - die 147.4 x 516.8 um, 21,738 cells synthesized
   * - L9
     - lane
     - release 1.1, one make signoff from an empty build/ at 1a5b821, whole and release sign-off runs
     - +220
     - 0
     - +11
     - 0
     - 0
     - as L8
   * - T11
     - top
     - release 1.1, the same make run, whole sign-off run and own checks
     - +8
     - 0
     - +3
     - 0
     - 0
     - die 147.4 x 516.8 um, 21,738 cells synthesized
   * - L8
     - lane
     - release 1.1, from an empty build/, GDS and ECO, whole sign-off run
     - +220
     - 0
     - +11
     - 0
     - 0
     - die 61.8 x 123.7 um, 25,432 cells synthesized, 57.7%
   * - T10
     - top
     - release 1.1, GDS, ECO first round and three passes of the second, whole sign-off run
     - +8
     - 0
     - +0.04
     - 0
     - 0
     - die 147.4 x 516.8 um, 21,738 cells synthesized
   * - T12
     - top
     - release 1.2 work, from T11's placement with L9: clock tree closed at the tree stage, GDS, ECO, whole sign-off run (goal missed)
     - +13
     - 0
     - +5
     - 0
     - 0
     - as T11, 4,109 um2 of cells
   * - T13
     - top
     - release 1.2 work, as T12 with leaf balance, the read-out's clock and the memory trim, whole sign-off run
     - +30
     - 0
     - +2
     - 0
     - 0
     - as T11
   * - T14
     - top
     - release 1.2 work, as T13 with the read-out 45 ps late, on lane L10; whole sign-off run failed hold at three port inputs
     - +61
     - 0
     - -14
     - 0
     - 0
     - as T11
   * - T16
     - top
     - release 1.2 work, T13's routed top through the ECO of ``07789ec`` (``THREADS=4``); flow figures, no sign-off run
     - +35
     - 0
     - +1
     - 0
     - not run
     - as T11
   * - L11
     - lane
     - release 1.2, GDS and ECO, whole sign-off run with ``--record`` (PASS), by one ``make signoff`` from an empty ``build/`` at ``07789ec``
     - +220
     - 0
     - +11
     - 0
     - 0
     - as L9
   * - T15
     - top
     - release 1.2, GDS and ECO, whole sign-off run with ``--record`` (PASS), in the same ``make signoff``; ``--release`` runs of both levels pass
     - +34
     - 0
     - +1
     - 0
     - 0
     - 4,126 um2 of cells, 25,570 placed cells
   * - C1
     - lane
     - release 1.3 work, the capture flops' block and shared leaf, GDS and ECO in a work tree (``THREADS=6``); sign-off's timing checks only
     - +203
     - 0
     - +9
     - 0
     - not run
     - not read
   * - L12
     - lane
     - release 1.3, GDS and ECO, whole sign-off run with ``--record`` (PASS); the own clock report fails five gate subtrees
     - +71
     - 0
     - +10
     - 0
     - 0
     - 3,873 um2 of cells, 26,129 placed cells
   * - T17
     - top
     - release 1.3, on L12's views, stopped after global routing
     - not read
     - not read
     - not read
     - not read
     - not run
     - 850 hold buffers at the tree stage, 214 at global routing
   * - L13
     - lane
     - release 1.3, L12's routed lane through the ECO with the gate trim, whole sign-off run with ``--record`` (PASS)
     - +71
     - 0
     - +12
     - 0
     - 0
     - as L12
   * - T18
     - top
     - release 1.3, from synthesis on L13's views, GDS and ECO, whole sign-off run with ``--record`` (PASS); the own clock report fails two items at trace pair 0
     - +47
     - 0
     - +1
     - 0
     - 0
     - 4,138 um2 of cells, 25,635 placed cells
   * - L14
     - lane
     - release 1.4, L13's routed lane unchanged, whole sign-off run with ``--record`` (PASS)
     - +71
     - 0
     - +12
     - 0
     - 0
     - as L13
   * - T19
     - top
     - release 1.4, from synthesis on L13's views, GDS and ECO; sign-off stopped after the electrical check failed one slew at SS
     - not read
     - not read
     - not read
     - 0
     - not read
     - as T20 but one inverter
   * - T20
     - top
     - release 1.4, T19's routed top through the ECO with the slew step, whole sign-off run with ``--record`` (FAIL on the goals check alone); setup misses the +30 ps goal by 0.004 ps, and the own clock report fails two items at trace pair 0
     - +30
     - 0
     - +4
     - 0
     - 0
     - 4,146 um2 of cells, 25,691 placed cells
   * - L15
     - lane
     - release 1.5, L13's routed lane unchanged, two whole sign-off runs with ``--record`` (PASS)
     - +71
     - 0
     - +12
     - 0
     - 0
     - as L13
   * - T21
     - top
     - T19's routed top through a first version of release 1.5's ECO, with a buffer in front of every memory gate; stopped in the second round, with the memory clocks 15 to 120 ps late
     - +43 (ECO's view)
     - 0
     - -75 (ECO's view, before the second round)
     - 0
     - not run
     - not read
   * - T22
     - top
     - release 1.5, T20's database through the ECO's new second round, two whole sign-off runs with ``--record`` (the first FAIL on a stale pending row alone, the second the second PASS)
     - +43
     - 0
     - +4
     - 0
     - 0
     - 4,146 um2 of cells, 25,692 placed cells
   * - T23
     - top
     - T19's routed top through both rounds of release 1.5's ECO (``THREADS=4``), not signed off
     - +44 (ECO's view)
     - 0
     - +2 (ECO's view)
     - 0
     - not run
     - not read

S2 is the synthesis of both levels after ``NUM_TRIGGERS`` was set to 2 by
the sizing rule (specification, Sizing). L2 and L3 are recorded in
``L2_lane_routed.rst`` and ``L3_lane_signed_off.rst``. The flat timing,
clock and spread checks on T4 with L3 are recorded in
``T4_flat_checks.rst``.

B1 is ``signoff run signoff/lane.toml --only lock,design,bench``: every one
of the bench's runs passed on the RTL (16 of 16 items, the lane tested in
place as all four instances), with the figures ``bench_pair_cycles=198``
and ``bench_trigger_cycles=6``. The runs took 46 s together, over the 40 s
that the sign-off tool asks for, which is open.

L4 and T5 are the closure build's first pass, recorded in
``L4_lane_eco.rst`` and ``T5_top_rebuilt.rst``. L5 and T6 are the closure
build at the FIFO change, from an empty ``build/``, recorded in
``L5_T6_closure.rst``. T7 is T6's routed top through the ECO stage with the
clock-sink repair and the second hold round, recorded in ``T7_clock_eco.rst``.
L6 and T8 are the release build from an empty ``build/`` by one ``make -j3
signoff``, recorded in ``L6_T8_release.rst``. L7 and T9 are release 1.1's
first build, recorded in ``L7_T9_release_1_1.rst``; L8 and T10 its build
from an empty ``build/``, whose top's ECO second round was run twice more
outside make, recorded in ``L8_T10_release_1_1.rst``. L9 and T11 are
release 1.1's build by one ``make signoff`` at ``1a5b821``, recorded in
``L9_T11_release_1_1.rst``.

M1 is the bench, mutants and coverage at both levels after the tests for
the surviving mutants, recorded in ``M1_mutants.rst``.

M2 is the same at both levels after the lane FIFOs were made to wait for
the configuration copy, recorded in ``M2_overlap.rst``.

M3 is the bench and mutants at both levels after a test for the top's
survivor in lane 1's elastic FIFO, recorded in ``M3_mutants.rst``.

M4 is the bench, mutants and coverage at both levels after a hold of lane 1
alone was added to the ``overlap`` run for the top's ``rx_ready``
survivor, recorded in ``M4_mutant19.rst``.

B2 is the top's bench on release 1.2's RTL and on release 1.3's mended RTL,
with the new phases for deskew at 2.000 ns, a lane's lock loss and ring
requests cut by a core reset. M5 and M6 are the mutants at the top and the
lane after further phases for the survivors (top 30 of 30, lane 27 of 30).
All three are recorded in ``B2_M5_M6_repairs.rst``. C1 is recorded in
``C1_capture_leaf.rst``.

Before release 1.0: flat checks and netlist runs on L3 and T4
-------------------------------------------------------------

Before the SPEF files were joined at the partition pins, flat timing on T4
read 377 boundary drivers with only one level's half of their wire
(`run record T4 with L3 <T4_flat_checks.rst>`_). Flat figures of T3 and
earlier in these records rest on that reading.

On the final netlists (``6_final.v`` of L3 and T4) the first four-state
netlist runs found ``scan_out`` unknown. With ``scan_en`` low each scan
output shows the last flop of its chain, and seven chains end in data flops
without a reset. These are ``u_elastic_fifo.entry[22][20]`` at the end of
every lane's chain 1 (3,236 to 3,247 of 8,000 samples unknown), and at the
top ``u_trace_write.one_data[101]`` (chain 17, 3,226 samples),
``u_top_regs.status_held[12]`` (chain 16, 38) and ``u_hist3.last_write[4]``
(chain 18, 4). Every control output stayed known. The check no longer
watches ``scan_out``, and ``checks-a`` has since run the netlist check on
both the synthesized and the final netlists (``check-four-state-final``).

Release 1.0
-----------

Release 1.0 is commit ``2d61cb2`` and stays buildable from it. It is
signed off at both levels. Its databases were built from an empty
``build/`` at commit ``f0368e7`` by
``make -j3 -k signoff THREADS=8 SIGNOFF_FLAGS=--record`` in 3 h 00 min
(runs L6 and T8, `run record L6 and T8 <L6_T8_release.rst>`_), and
``2d61cb2`` adds only the record and the spread report that this run
wrote. The whole runs
of that build give SIGNOFF PASS for the lane (28 checks) and the top (29
checks), and the release runs at ``2d61cb2`` give SIGNOFF PASS at both
levels.

Release 1.0's runs caught 28 of 30 lane mutants and 29 of 30 top mutants.
After the release the ``overlap`` run gained a hold of lane 1 alone, which
catches the last top survivor (run M4, 30 of 30). That change touches only
the bench, the reference model, the test cases and the specification's
text, so the release's databases stand, but its whole runs have not been
repeated on it.

The RTL was frozen at commit ``9b260d4``. Two changes followed, each named
in the specification (RTL freeze): every assertion skips time zero, and
the lane FIFOs take nothing until the configuration copy has landed, which
the ``overlap`` run's hold of lane 0 alone failed without.

Use case 1 of the specification (Use cases and acceptance), a link offset
by plus or minus 300 ppm from core_clk with 16 words of lane skew that
crosses into the core without loss, is accepted when both of these pass:

- the bench runs ``ppm_plus`` and ``ppm_minus`` (cases in ``tests/cases``),
  whose check ``link_trigger_trace`` compares the trace with the reference
  model while the four lane clocks run 300 ppm fast or slow;
- the spread report on the routed databases
  (`spread report <spread_report.rst>`_, ``make spread-report``), for
  every Gray bus in all four placements at SS and FF.

On T8 with L6 both pass. The bench runs of T8's whole sign-off run pass on
the RTL and, in its gate-level check, on the final netlist from four
start-up states each, and the spread report gives a worst bit of 116.9 ps
and a widest spread of 106.9 ps.

.. list-table:: Release 1.0 targets against results (release build, commit ``f0368e7``)
   :header-rows: 1

   * - target
     - specification
     - result
     - run
   * - lane setup slack, func, SS
     - >= 0 ps
     - +162.3 ps (extracted, sign-off)
     - L6
   * - lane hold slack, worst corner
     - >= 0 ps
     - +11.4 ps at FF (extracted, sign-off)
     - L6
   * - lane clock insertion, rx_clk / core_clk
     - 350 / 595 ps
     - 221.2 / 102.1 ps (own clock report, SS, derated)
     - L6
   * - lane clock skew in a domain
     - 80 ps
     - 18.6 ps rx_clk, 9.8 ps core_clk, 37.7 ps ring_clk (own clock report)
     - L6
   * - Gray pointer bits and spread, all four placements
     - 700 ps per bit, 200 ps spread
     - 116.9 ps worst bit, 106.9 ps widest spread, both at SS (own spread report, flat)
     - T8 with L6
   * - lane utilization
     - 56%
     - 62.4% on the final database (sized at 56% of the synthesized area)
     - L6
   * - lane static IR drop
     - 1.0% in a partition
     - 0.65%
     - L6
   * - codeword pairs accepted
     - one per 198 rx cycles
     - 198 (bench figure ``bench_pair_cycles``)
     - L6, T8
   * - trigger match to trace write
     - <= 9 core cycles
     - 6 (bench figure ``bench_trigger_cycles``)
     - L6, T8
   * - cells, lane and top
     - 22,000 and 15,000
     - 26,741 and 27,927 (``NUM_TRIGGERS`` = 2), buffers and ties aside
     - L6, T8
   * - top setup slack, func, SS
     - >= 0 ps
     - +46.0 ps (T4: +16.7 ps)
     - T8
   * - top hold slack, worst
     - >= 0 ps
     - +5.4 ps at FF, func and shift (T4: -12.9 ps in shift)
     - T8
   * - top clock-pin slew at TT and port-register skew
     - 60 ps, 50 ps
     - 51.6 ps, 35.1 ps at SS (T6: 157.2 ps and 54.0 ps)
     - T8
   * - top static IR drop
     - 1.5% in the top
     - 0.89%
     - T8
   * - core_clk insertion and skew across the hierarchy
     - 595 ps, 100 ps
     - 369.1 ps, 67.9 ps (own clock report, flat, SS, derated)
     - T8 with L6
   * - flat timing, both levels, func and shift
     - no miss
     - setup +46.0 ps (func, SS), hold +2.4 ps (FF, across the boundary), rxd capture hold +99.8 ps or more, every loaded driver annotated
     - T8 with L6
   * - channels between partitions
     - 12 um or less
     - 5.94 um
     - T8
   * - SLVT share overall
     - <= 25% of cells
     - 6.4% (lane 5.6%, top 8.9%)
     - L6, T8
   * - die area, lane and top
     - 7,646 and 76,184 um2
     - 7,645.9 and 76,183.7 um2
     - L6, T8

Figures through the FEC SRAM and the other SRAMs rest on typical-only
timing views and are estimates.

Release 1.1
-----------

Release 1.1 adds clock gates at both levels on release 1.0's workload.
Its first build, L7 and T9, was not made by one ``make signoff``, and T9
failed sign-off on clocks, sdc and crossings. In the build from an empty
``build/``, L8 gave SIGNOFF PASS, and T10 reached SIGNOFF PASS only after
the ECO's second round was mended and run twice more on its routed
database outside make. Its own clock report then found 9 of its 203 gates
0.4 to 2.8 ps over the 75 ps budget for a gate and its subtree. L9 and
T11, one ``make signoff`` at ``1a5b821``, pass every check and are the
release.

Against release 1.0 (L6 and T8) the lane falls from 18.2 mW to 9.81 mW and
from 29,473 to 25,432 synthesized cells (L9), and the top with its four
partitions from 170.6 mW to 87.4 mW (T11). The memory figures rest on
typical-only SRAM models, so the saving is an estimate. The other figures
against release 1.0 are in the run records L7 and T9, L8 and T10, and L9
and T11.

.. csv-table:: Release 1.1 targets against results (commit ``1a5b821``)
   :header: target, specification or goal, result, run
   :widths: 38, 17, 35, 10

   "lane power, workload at TT (sign-off)", 14.0 mW (goal), 9.81 mW, L9
   "top power with four partitions (sign-off)", 130.0 mW (goal), 87.4 mW, T11
   lane synthesized cells, "28,400 (goal)", "25,432", L9
   "lane setup and hold (sign-off)", >= 0 ps, "+220.3 ps, +10.8 ps", L9
   "top setup and hold (sign-off)", >= 0 ps, "+7.9 ps, +3.4 ps", T11
   "lane rx_clk insertion and skew (own clock report, SS)", "350 ps, 80 ps", "228.7 ps, 65.9 ps", L8
   "gate and its subtree (own clock report, SS)", 75 ps, "lane at most 73.1 ps (74 gates), top at most 74.0 ps (203 gates)", "L8, T11"
   "core_clk insertion and skew across the hierarchy (flat, SS)", "595 ps, 100 ps", "399.9 ps, 77.9 ps", T11 with L9
   "memory clock against its registers (own clock report, SS)", "about 10 ps (aim, no limit)", "FEC buffer +20.5 and +20.9 ps, histogram files -6.1 to +8.6 ps, trace banks +0.9 to +79.1 ps (pair 3)", T11 with L9
   "partition clock pin transition (own clock report, SS)", 60 ps, 14.7 to 20.5 ps, T11
   "lane utilization, final database", 56% or more, 57.7%, L8
   SLVT share overall, 25%, 7.0%, T10 with L8
   channels between partitions, 12 um, 5.94 um, T10
   "Gray pointer bits and spread, all four placements (own spread report, flat)", "700 ps, 200 ps", "112.8 ps, 105.0 ps", T11 with L9
   "codeword pairs accepted (bench figure ``bench_pair_cycles``)", one per 198 rx cycles, 198, "L9, T11"
   "trigger match to trace write (bench figure ``bench_trigger_cycles``)", <= 9 core cycles, 6, "L9, T11"

Rows that name L8 or T10 give the figure as that earlier build of release
1.1 read it. L9 repeats L8's lane figures, and the checks behind those
rows pass on L9 and T11. Memory power rests on typical-only SRAM models and is an
estimate, as is the saving, and so is every figure of a path through an
SRAM (Molerat-PA integration notes, Estimates).

Release 1.2
-----------

Release 1.2 closes the top's clock tree before routing. Before the change
the top of run T11 was read again, without rebuilding it: its worst setup
paths at SS by class, the trace bank clock offsets, the register clock
pins over 60 ps, and the hold buffers of the tree stage and of global
routing (`T11 read again before release 1.2 <T11_reading_1_2.rst>`_). Runs T12 and
T13 then rebuilt the top from T11's placement with the new tree stage: the
tree stage and global routing added 1,172 hold buffers on T13 (3,828 on
T11), no register clock pin read over 60 ps before the ECO, the ECO's
second round found nothing, and sign-off read +30.4 ps of setup (`run
record T12 and T13 <T12_T13_release_1_2.rst>`_). In the ECO, the nets that a
repair builds are now estimated from their global route (T16, on T13's
routed top), which mended flat timing's scan input path. L11 and T15 are
release 1.2's build by one ``make signoff`` at ``07789ec`` from an empty
``build/``: SIGNOFF PASS at both levels, top setup +34.5 ps, and one memory
clock 1.0 ps outside its window at FF (`run record L11 and T15
<L11_T15_release_1_2.rst>`_).

.. csv-table:: Release 1.2 targets against results (commit ``07789ec``)
   :header: target, specification or goal, result, run
   :widths: 38, 17, 35, 10

   "lane power, workload at TT (sign-off)", 14.0 mW (goal), 9.81 mW, L11
   "top power with four partitions (sign-off)", 130.0 mW (goal), 88.0 mW, T15
   lane synthesized cells, "28,400 (goal)", "25,432", L11
   "lane setup and hold (sign-off)", >= 0 ps, "+220.3 ps, +10.8 ps", L11
   "top setup (sign-off, SS)", +30 ps (goal), +34.5 ps, T15
   "top hold (sign-off, FF)", >= 0 ps, +1.3 ps, T15
   "top hold buffers, tree stage and global routing", "2,000", "1,172 (1,063 and 109)", T15
   "register clock pins over 60 ps, gates and subtrees over 72 ps, port registers over 35 ps from their mean, before the ECO (flow, SS)", none, "none; the ECO's four clock steps find nothing (its memory trim acts on 5 memory clocks)", T15
   "lane rx_clk insertion and skew (own clock report, SS)", "350 ps, 80 ps", "228.7 ps, 65.9 ps", L11
   "gate and its subtree (own clock report, SS)", 75 ps, "lane at most 73.1 ps (74 gates), top at most 74.5 ps", "L11, T15"
   "core_clk insertion and skew across the hierarchy (flat, SS)", "595 ps, 100 ps", "407.7 ps, 83.3 ps", T15 with L11
   "top memory clock against the registers that write it (own clock report, SS and FF)", -20 to +5 ps, "SS -15.5 to -3.8 ps; FF -13.6 to +6.0 ps (``u_hist2`` rclk misses)", T15 with L11
   "core_clk port registers from their mean (top, SS)", "30 ps at the tree stage", 23.7 ps, T15
   "partition clock pin transition (own clock report, SS)", 60 ps, 14.7 to 20.5 ps, T15
   "lane utilization, final database", 56% or more, 57.7%, L11
   SLVT share overall, 25%, 7.1%, T15 with L11
   channels between partitions, 12 um, 5.94 um, T15
   "Gray pointer bits and spread, all four placements (own spread report, flat)", "700 ps, 200 ps", "112.8 ps, 104.7 ps", T15 with L11
   "codeword pairs accepted (bench figure ``bench_pair_cycles``)", one per 198 rx cycles, 198, "L11, T15"
   "trigger match to trace write (bench figure ``bench_trigger_cycles``)", <= 9 core cycles, 6, "L11, T15"

The rows of release 1.2 name L11 and T15, as its README gave them.

Release 1.3
-----------

Release 1.3 mends deskew's hold limit at 2.000 ns, the loss of whole frames
at a lane's lock loss and ring requests cut by a core reset, with new bench
phases that fail on release 1.2's RTL and pass on the mends (run B2), and
further phases for the surviving mutants (runs M5 and M6, `run record B2,
M5 and M6 <B2_M5_M6_repairs.rst>`_). The lane's rxd capture flops are put
on one leaf (run C1, `run record C1 <C1_capture_leaf.rst>`_). Both levels
were laid out again: L12 failed five lane gate subtrees in the own clock
report, the lane's ECO now trims them, T17 was stopped after global
routing, and L13 and T18 are the release build (`run record L12, T17, L13
and T18 <L13_T18_release_1_3.rst>`_).

.. csv-table:: Release 1.3 targets against results (commit ``6c1545a``)
   :header: target, specification or goal, result, run
   :widths: 38, 17, 35, 10

   "lane power, workload at TT (sign-off)", 14.0 mW (goal), 9.83 mW, L13
   "top power with four partitions (sign-off)", 130.0 mW (goal), 88.1 mW, T18
   lane synthesized cells, "28,400 (goal)", "25,501", L13
   "lane setup and hold (sign-off)", >= 0 ps, "+70.7 ps, +12.4 ps", L13
   "top setup (sign-off, SS)", +30 ps (goal), +46.7 ps, T18
   "top hold (sign-off, FF)", >= 0 ps, +1.4 ps, T18
   "top hold buffers, tree stage and global routing", "2,000", "1,064 (850 and 214)", T18
   "lane rxd capture flop spread of rx_clk (own clock report, SS and FF)", 30 ps, "2.0 ps, 2.2 ps", L13
   "lane rx_clk insertion and skew (own clock report, SS)", "350 ps, 80 ps", "234.6 ps, 66.1 ps", L13
   "gate and its subtree (own clock report, SS)", 75 ps, "lane at most 71.8 ps (74 gates); top at most 69.9 ps but trace pair 0 east, 94.3 ps (misses)", "L13, T18"
   "core_clk insertion and skew across the hierarchy (flat, SS)", "595 ps, 100 ps", "416.4 ps, 88.3 ps", T18 with L13
   "top memory clock against the registers that write it (own clock report, SS and FF)", -20 to +5 ps, "SS -22.6 to -1.3 ps (trace pair 0 west misses); FF -17.3 to +4.3 ps", T18 with L13
   "partition clock pin transition (own clock report, SS)", 60 ps, 14.7 to 20.7 ps, T18
   "lane utilization, final database", 56% or more, 57.9%, L13
   SLVT share overall, 25%, 5.3%, T18 with L13
   channels between partitions, 12 um, 5.94 um, T18
   "Gray pointer bits and spread, all four placements (own spread report, flat)", "700 ps, 200 ps", "106.8 ps, 96.8 ps", T18 with L13
   "codeword pairs accepted (bench figure ``bench_pair_cycles``)", one per 198 rx cycles, 198, "L13, T18"
   "trigger match to trace write (bench figure ``bench_trigger_cycles``)", <= 9 core cycles, 6, "L13, T18"

The rows of release 1.3 name L13 and T18, as its README gave them.

Release 1.4
-----------

Release 1.4 mends deskew after a loss of lock in one lane, with bench
phases that fail on release 1.3's RTL and pass on the mends, and checks
for the two mutants that survived the mended RTL (runs B3, M7 and M8,
`run record B3, M7 and M8 <B3_M7_M8_deskew.rst>`_). Only the top's RTL
changed: L14 is L13's lane signed off again, T19 the top built again from
synthesis, and T20 T19's routed top through the ECO with its new slew step
(`run record L14, T19 and T20 <L14_T20_release_1_4.rst>`_).

.. csv-table:: Release 1.4 targets against results (commit ``fc490f7``)
   :header: target, specification or goal, result, run
   :widths: 38, 17, 35, 10

   "lane power, workload at TT (sign-off)", 14.0 mW (goal), 9.83 mW, L14
   "top power with four partitions (sign-off)", 130.0 mW (goal), 88.2 mW, T20
   lane synthesized cells, "28,400 (goal)", "25,501", L14
   "lane setup and hold (sign-off)", >= 0 ps, "+70.7 ps, +12.4 ps", L14
   "top setup (sign-off, SS)", +30 ps (goal), "+29.996 ps (misses by 0.004 ps)", T20
   "top hold (sign-off, FF)", >= 0 ps, +3.8 ps, T20
   "top hold buffers, tree stage and global routing", "2,000", "1,127 (1,058 and 69)", T20
   "lane rxd capture flop spread of rx_clk (own clock report, SS and FF)", 30 ps, "2.0 ps, 2.2 ps", L14
   "lane rx_clk insertion and skew (own clock report, SS)", "350 ps, 80 ps", "234.6 ps, 66.1 ps", L14
   "gate and its subtree (own clock report, SS)", 75 ps, "lane at most 71.8 ps (74 gates); top at most 65.8 ps but trace pair 0 east, 75.1 ps (misses)", "L14, T20"
   "core_clk insertion and skew across the hierarchy (flat, SS)", "595 ps, 100 ps", "399.0 ps, 77.4 ps", T20 with L14
   "top memory clock against the registers that write it (own clock report, SS and FF)", -20 to +5 ps, "SS -53.5 to -2.6 ps (trace pair 0 west misses); FF -14.5 to +2.6 ps", T20 with L14
   "partition clock pin transition (own clock report, SS)", 60 ps, 14.7 to 20.6 ps, T20
   "lane utilization, final database", 56% or more, 57.9%, L14
   SLVT share overall, 25%, 5.2%, T20 with L14
   channels between partitions, 12 um, 5.94 um, T20
   "Gray pointer bits and spread, all four placements (own spread report, flat)", "700 ps, 200 ps", "106.8 ps, 96.2 ps", T20 with L14
   "codeword pairs accepted (bench figure ``bench_pair_cycles``)", one per 198 rx cycles, 198, "L14, T20"
   "trigger match to trace write (bench figure ``bench_trigger_cycles``)", <= 9 core cycles, 6, "L14, T20"

The rows of release 1.4 name L14 and T20, as its README gave them.

Release 1.5
-----------

Release 1.5 keeps release 1.4's RTL and bench and lays the top out again.
The top's ECO now repairs setup to the sign-off goal plus 10 ps and trims
the memory clocks on the wires that sign-off reads. L15 is L13's lane
signed off again, T21 a first version of the new ECO that was stopped, T22
release 1.4's top (T20) through the new second round, and T23 a rebuild of
the ECO from T19's routed top (`run record L15, T21, T22 and T23
<L15_T22_release_1_5.rst>`_).

L1: lane through clock tree synthesis
-------------------------------------

The lane was synthesized from the full RTL, its flops swapped to scan flops
on the synthesized database, and floorplanned at 56% utilization of the
synthesized cell area plus the FEC SRAM (``flow/lane/outline.mk``, written
by ``scripts/outline.py``). Global placement reported 62.7% after timing
buffers. Timing was read after the clock tree at the slow corner with
estimated parasitics (``make lane-timing STAGE=4_cts``)::

    worst slack max 207.3
    tns max 0.0
    worst slack min 14.8
    Clock core_clk  45.75 setup skew
    Clock rx_clk    73.13 setup skew
    cells LVT 7481 (24.1%)  RVT 20259 (65.3%)  SLVT 3287 (10.6%)

The worst setup path runs from an elastic FIFO entry to its read-out
register. The rx_clk setup skew of 73 ps is set by the FEC SRAM's write
clock pin, which hangs on the register tree. Nothing was routed, and no
figure here rests on extracted parasitics. The SRAM view is typical-only,
so paths through it are estimates.
