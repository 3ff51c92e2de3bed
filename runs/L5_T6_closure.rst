L5 and T6: closure build at the FIFO change
===========================================

Both levels were built from an empty ``build/`` in a clean checkout, with
the level targets in order on 8 threads: ``make lane-eco`` at commit
``32452e3`` (the lane FIFOs wait for the configuration copy), then
``make lane-abstract`` and ``make top-eco``. The top's first ECO result read
setup -171.7 ps at SS, because the ECO session had not applied the flow's
dont-use list and repair_design drove a long wire with ``HB1xp67``. The
ECO scripts then set it (commit ``07d2fe8``) and ``make top-eco`` ran again
on the same routed top. Between those commits only the ECO scripts, bench,
model, documents and the lane's crossing list changed. The lane's ECO had
changed nothing (0 nets released), so its result was kept
(``make -o .../lane/eco/6_1_fill.odb``) and not rebuilt for the new script.
The whole runs, views and own checks ran at commit ``242a84b``.

ECO stage
---------

.. list-table::
   :header-rows: 1

   * - figure (ECO's own, extracted)
     - lane routed
     - lane after ECO
     - top routed
     - top after ECO
   * - setup, SS
     - +162.4 ps
     - +162.3 ps
     - +45.9 ps
     - +46.6 ps
   * - hold, FF / SS
     - +11.4 / +35.3 ps
     - +11.4 / +35.3 ps
     - -23.6 / -29.1 ps (8 endpoints)
     - +5.4 / +28.9 ps
   * - slew and capacitance pins over
     - 0
     - 0
     - 4
     - 0

The top's clock tree stage inserted 4,170 hold buffers and global routing
214 more. On the routed top, ``scripts/hold_buffers.tcl`` counts 1,994 on
scan links, 1,312 on other flops, 383 on SRAM and partition pins and 695
on chains that end on both (T4: 3,692, 1,317, 503 and 1,442).

Sign-off
--------

The lane's whole run (``signoff run -j 4 signoff/lane.toml --record``) gave
SIGNOFF PASS with 28 checks passed, after its first run failed crossings:
synthesis at the FIFO change shares the elastic FIFO's read pointer top bit
with its binary count, and no longer the event FIFO's, so the crossing list
names ``u_elastic_fifo.rd_bin[5]`` in place of ``u_event_fifo.rd_bin[3]``.
``signoff run signoff/lane.toml --release`` then gave SIGNOFF PASS too.

The top's whole run (``signoff run -j 4 signoff/top.toml --record``) gave
SIGNOFF FAIL with 28 checks passed and one failed::

    FAIL  clocks       13 of 16 items passed
      fail port_skew/func/SS/core_clk: 0.053973 ns (at most 0.05),
           u_trace_write.u_pair0.bank_enable[1]$_SDFF_PN0_/CLK at 0.3546,
           mean 0.3007; 1 of 8 port registers over
      fail slew/func/TT: 157.15 ps (at most 60),
           u_top_regs.u_node.ring_out_data[7]$_SDFF_PP1_/CLK; 3 of 6076 pins over
      fail slew/shift/TT: the same pins

Slack passes in both modes at every corner, hold in shift included: the
lane's rxd paths now hold against 0 ps. The slow pins hang on a ring_clk
net that the flow's repair drives from a ``BUFx16f`` repeater 127 um away,
in the base database as in the ECO's. The port register sits on the
deepest core_clk leaf (378.8 ps, the largest insertion of the flat clock
report). No ECO has been run on either yet.

.. list-table::
   :header-rows: 1

   * - figure
     - L5 lane
     - T6 top
   * - setup, func, SS
     - +162.3 ps
     - +46.6 ps (T4: +16.7 ps)
   * - hold, worst (FF)
     - +11.4 ps
     - +5.4 ps, func and shift (T4: -12.9 ps in shift)
   * - static IR drop
     - 0.65%
     - 0.89%
   * - power, workload at TT (estimate)
     - 18.2 mW
     - 170.6 mW
   * - cells (logic, buffers and ties aside)
     - 26,741
     - 27,927
   * - mutants, all and control
     - 28/30, 20/20
     - 29/30, 20/20
   * - line and branch coverage
     - 99.5%, 99.3%
     - 98.8%, 98.5%
   * - utilization
     - 62.4%
     - 64.7%

Own checks on the same databases
--------------------------------

All passed: flat timing in func and shift at SS and FF (setup +46.6 ps,
hold +2.3 ps at FF, rxd capture hold at least +99.8 ps in func and +148.8
ps in shift), the spread report (worst bit 116.9 ps, widest spread 106.9
ps, both u_lane0's elastic write pointer at SS), the clock report (core_clk
insertion 378.8 ps and skew across the hierarchy 77.8 ps, rx_clk insertion
221.7 ps and skew 18.6 ps in every copy), SLVT share 6.4% overall,
utilization 62.4%, channels 5.94 um, the scan shift simulation through all
20 chains, the four-state simulation on the RTL and on both levels'
synthesized and on their final netlists, the views check (12 sessions
clean) and the exception register (44 exceptions).
