L8 and T10: release 1.1, built from an empty build/
===================================================

L8 and T10 are release 1.1's lane and top, built by
``make -j3 -k signoff THREADS=8 SIGNOFF_FLAGS=--record
HANDOFF_RUN="T10 top with L8 lane"`` from an empty ``build/`` at
``b562523`` for everything up to the top's ECO stage. The lane is the one
with the second clock-tree version (gates that drive up to 17 flops, scan
chains stitched gate by gate), which release 1.1's earlier record (L7 and
T9) did not use. Commits ``84e8eca`` and ``664e9fe`` (a port-skew step in
the top's ECO second round, and the clock report's memory offsets) landed
while the lane was being built, and the make run read them when the top
reached its ECO stage. The lane reached its GDS in 38 minutes and its
sign-off ended at 51 minutes; the top started at 39 minutes, and the whole
make run ended after 2 h 53 min, with the top's sign-off failing as below.

The top's first sign-off failed on one hold check at SS and on port skew,
and flat timing on one hold check at FF. The ECO's second round was then
mended and run twice more on the routed database, outside make, in
sessions of their own: pass 2 with the port-register selection and the
fallback onto the net above a leaf of ``5fddaa5`` (without its gate
copies), pass 3 with the code of ``ef324e9``. The report and GDS stages and
the sign-off then ran on that database. The database signed off is the
result of that sequence. A rebuild at a later commit runs the first round
and then up to three passes all with the last code, so its database will
differ from T10's; that rebuild was not made.

Lane
----

``signoff run -j 4 signoff/lane.toml --record`` in the make run::

    SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (L6)
     - L7
     - L8
   * - power, workload at TT (sign-off)
     - 18.2 mW
     - 9.75 mW
     - 9.81 mW (goal 14.0)
   * - synthesized cells (sign-off ``synth_cells``)
     - 29,473
     - 25,432
     - 25,432 (goal 28,400)
   * - hold buffers added at the clock tree stage
     - 1,308 (L3)
     - 3,456
     - 1,256
   * - setup, func, SS (sign-off)
     - +162.3 ps
     - +212.5 ps
     - +220.3 ps
   * - hold, worst, FF (sign-off)
     - +11.4 ps
     - +5.3 ps
     - +10.8 ps
   * - rx_clk insertion and skew, own clock report, SS
     - 221.2 ps, 18.6 ps
     - 287.4 ps, 117.2 ps
     - 228.7 ps, 65.9 ps (limits 350, 80)
   * - worst gate and its subtree, own clock report, SS
     - no gates
     - 101.2 ps
     - 73.1 ps (limit 75)
   * - FEC buffer clock pins against their registers, SS
     - no gates
     - not read
     - +20.5 ps (wclk), +20.8 ps (rclk)
   * - utilization, final database
     - 62.4%
     - 60.0%
     - 57.7%

The clock report (``make check-clocks CLOCK_LEVELS=lane`` on L8's final
database) passes every item. It now compares each memory clock with the 98
registers that the FEC buffer exchanges data with, and reads both pins
about 20 ps later than their mean: the specification's aim is about 10 ps,
and the report holds the offset to no limit. The lane's power by kind,
from ``scripts/power_breakdown.py`` on the power check's instance table:
memories 2.64 mW (2.0 of it the IR allowance), registers 3.11, clock tree
3.27, clock gates 0.05, logic 0.74.

Top
---

The clock tree stage added 3,445 hold buffers (T9: 5,239) and global
routing 383, with no overflow. Routed, the flow read setup -17.7 ps at SS,
39 hold endpoints and 71 clock pins over the slew limit. The ECO's first
round hung five groups of clock pins on leaf buffers of their own; two of
them were fed from a gate's output across 64 and 114 um. Its figures and
those of each pass of the second round (setup SS and FF, hold FF and SS,
in ps; setup and hold endpoints; slew pins; instances), from the flow's
own timing on the extracted database::

    ECO figures: routed      -17.7 313.2 -15.5  -0.3  2 39 71 0 143668
    ECO figures: rerouted      7.5 318.9 -11.1 -36.3  0 44  0 0 143785   first round
    ECO figures: rerouted      7.6 319.0   0.6  -7.1  0  1  0 0 143901   pass 1 (in make)
    ECO figures: rerouted      7.4 318.9   5.2   6.7  0  0  0 0 143919   pass 2
    ECO figures: rerouted      7.6 319.0   5.1  25.9  0  0  0 0 143937   pass 3

Pass 1 counted ten port registers, with the two core_clk reset
synchronizer flops that sign-off leaves out, so it read the worst 40.2 ps
from their mean and moved nothing; sign-off then read
``u_trace_write.u_pair0.bank_enable[1]`` 54.7 ps from the mean of its 8
port registers (limit 50), and one scan link into
``u_deskew.symbol_data[5]`` 7.1 ps short of hold at SS. Pass 2 counted
the 8 registers, found no leaf near the mean within 40 um, and moved that
register onto the net above its leaf: the flow then read it 4.0 ps before
the mean, and the worst port register 20.1 ps from it. Pass 3 gave the two
far leaves a copy of their gate (``clkgate_clone_0`` for the trace data
slice 0 gate, ``clkgate_clone_1`` for the deskew lane 0 symbol gate), each
clocked from a net within 30 um whose arrival lies within 6 ps of the
original gate's, and repaired hold with 20 ps of uncertainty on the 187
registers that capture a partition output.

The sign-off run on the result
(``signoff run -j 4 signoff/top.toml --record``)::

    SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It read setup +7.6 ps at SS and hold +0.04 ps at FF, and ``power_mw``
87.4 mW: the four partitions at L8's 9.81 mW and the SRAMs' IR allowances
(40 mW) added to the top's own 8.10 mW. The mutant draw caught 29 of 30
top mutants and 18 of 20 in control logic; the survivors are listed in
``signoff/pending``. The sign-off run before the repair passes, on the
database of pass 1, had failed with::

    fail hold/func/SS: -0.007143 ns (at least 0), u_header_match.stage2_symbol[30]$_DFF_P_/QN to u_deskew.symbol_data[5]$_DFF_P_/SI; 1 of 13363 endpoints miss
    fail port_skew/func/SS/core_clk: 0.054685 ns (at most 0.05), u_trace_write.u_pair0.bank_enable[1]$_SDFF_PN0_/CLK at 0.386, mean 0.3313; 1 of 8 port registers over

and on the two pending rows for constraint names that T9's run had left,
which passed and were removed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (T8)
     - T9
     - T10
   * - power with four partitions (sign-off)
     - 170.6 mW
     - 87.0 mW
     - 87.4 mW (goal 130.0)
   * - the top's own instances
     - 57.7 mW
     - 8.03 mW
     - 8.10 mW
   * - synthesized cells
     - 30,669
     - 21,738
     - 21,738
   * - clock gates
     - 0
     - 201
     - 203 (16 memory, 185 register, 2 copies)
   * - hold buffers at the clock tree stage
     - 4,121 (T5)
     - 5,239
     - 3,445
   * - setup, func, SS (sign-off)
     - +46.0 ps
     - +32.3 ps
     - +7.6 ps
   * - hold, worst, FF (sign-off)
     - +5.4 ps
     - +0.6 ps
     - +0.04 ps
   * - core_clk port registers from their mean, SS (sign-off)
     - within 50 ps
     - 63.6 ps
     - passes (the flow read 20.1 ps)
   * - partition clock pins, own clock report, SS
     - 118 to 171 ps (T6)
     - 14.8 to 21.1 ps
     - 14.7 to 20.5 ps
   * - core_clk insertion and skew across the hierarchy (flat, SS)
     - 369.1 ps, 67.9 ps
     - 420.0 ps, 100.5 ps
     - 399.9 ps, 73.8 ps (limits 595, 100)
   * - gates over the 75 ps budget (flat, SS)
     - no gates
     - 10 of 201
     - 9 of 203, 75.4 to 77.8 ps
   * - flat timing, whole design, worst hold FF and setup SS
     - 
     - not run
     - +0.2 ps, +7.6 ps

The top's own power by kind, from ``scripts/power_breakdown.py`` on the
power check's instance table: memories 2.01 mW, registers 1.79, clock
tree 3.08, clock gates 0.10, logic 1.13. Registers by unit: ``header_match``
0.75 mW (559 flops; its symbol pipeline loads every cycle and is left
ungated by the plan's rules), each lane strip 0.13 to 0.15,
``trace_write`` 0.14, ``deskew`` 0.08, ``top_regs`` 0.07 (1,786 flops),
``mtp_track`` 0.04. The memories' figures rest on typical-only SRAM views
and are estimates, as is the saving.

Own checks on T10 with L8 (``make -j4 -k checks-a checks-b views
spread-report``, then ``make views-check``): four-state on the RTL, the
synthesized and the final netlists, scan shift of both levels (4 lane
chains and 20 top chains at their release 1.0 lengths), SLVT share 7.0%
overall, lane utilization 57.7%, channels 5.94 um, flat timing, the spread
report in all four placements and the views check all pass. The clock
report fails on 9 of the top's 203 gates, 75.4 to 77.8 ps: seven skid
buffer entry gates of strip 1, the first of strip 2 and the deskew lane 1
symbol gate, each an ICGx2 and one BUFx12 leaf for 32 to 34 flops. It now
reads the memory clock offsets against the registers that each memory
exchanges data with: the histogram files lie -6.2 to +8.7 ps from theirs,
the trace banks +1.8 to +79.1 ps (pair 3 at +78.8 and +79.1 ps, pair 0 at
+31.6 and +31.9 ps), against the specification's aim of about 10 ps. The
report holds these offsets to no limit; sign-off's setup and hold at every
corner pass with them.

The ECO step that gives a slow gate and its leaf buffers the SLVT cells
(``1a5b821``) came after T10. Run on T10's database without routing, it
brought 24 gates from up to 77.8 ps to under 72 ps in the flow's timing;
T10 itself does not have it.

Release runs
------------

``signoff run -j 4 signoff/lane.toml --release`` on L8 and then
``signoff run -j 4 signoff/top.toml --release`` on T10, each with an
``--out`` of its own, gave::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The rebuild's lane L9 (from an empty ``build/`` at ``1a5b821``) gave the
same sign-off figures as L8, SIGNOFF PASS in the make run (28 checks) and
in its ``--release`` run (29 checks). Its top T11 was still being built
when this record was written.

Not done
--------

- T10's top was not built by one ``make signoff`` from an empty
  ``build/`` at one commit (its ECO passes ran with three versions of the
  code). A rebuild of both levels from an empty ``build/`` at ``1a5b821``
  was started after T10 (runs L9 and T11); T11 is not in this record.
- Eco passes 2 and 3 ran outside make, each in a session of its own with
  the flow's ``run`` target and the same variables as the Makefile's
  recipe; their logs are not in ``runs/``.
