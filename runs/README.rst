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
