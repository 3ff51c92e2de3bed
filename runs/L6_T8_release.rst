L6 and T8: the release build
============================

L6 (lane) and T8 (top) were built from a clean clone of commit ``f0368e7``
with an empty ``build/`` (a link to an empty folder under ``/var/cache``),
by one command on this machine's kind (15 cores, 48 GB)::

    make -j3 -k signoff THREADS=8 SIGNOFF_FLAGS=--record \
      HANDOFF_RUN="T8 top with L6 lane, release build at f0368e7"

It ran end to end in 3 h 00 min 13 s of wall time and exited 0, with a peak
resident set of 21.9 GB (the top's detailed routing in its ECO). The lane's
layout took 47 minutes, the top's layout with both ECO rounds 1 h 32 min
beside the lane's sign-off and views, and the top's sign-off 40 minutes
beside the own checks and the views. The record it wrote
(``runs/signoff.csv``) and the spread report (``runs/spread_report.rst``)
were committed as ``2d61cb2``, and the release runs were then made on the
same ``build/`` at that commit.

The lane's layout came out identical to L5: the same ECO figures and the
same database size. The top's base database has T6's size, and its ECO
rounds gave T7's figures to the last digit (``T7_clock_eco.rst``).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``signoff run -j 4 signoff/lane.toml --record`` (in ``make signoff``)
     - SIGNOFF PASS, 28 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults, record
   * - ``signoff run -j 4 signoff/top.toml --record`` (in ``make signoff``)
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt,
       faults, record
   * - ``signoff run -j 4 signoff/lane.toml --release`` at ``2d61cb2``
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults
   * - ``signoff run -j 4 signoff/top.toml --release`` at ``2d61cb2``
     - first run: SIGNOFF FAIL, 26 passed; failed: power, ir, levels, record
       (see below). Second run: SIGNOFF PASS, 30 passed; not applicable:
       frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - lane, L6
     - top, T8
   * - setup, func, SS
     - +162.3 ps
     - +46.0 ps
   * - hold, worst (FF)
     - +11.4 ps
     - +5.4 ps
   * - clock-pin slew at TT, worst
     - 46.5 ps
     - 51.6 ps
   * - port registers from the mean, worst, SS
     - 6.9 ps (rx_clk)
     - 35.1 ps (core_clk)
   * - static IR drop, VDD / VSS
     - 0.49% / 0.65%
     - 0.89% / 0.88%
   * - power, workload at TT
     - 18.2 mW
     - 170.6 mW
   * - mutants, control mutants
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - line and branch coverage
     - 99.5%, 99.3%
     - 98.8%, 98.5%
   * - cells (logic, buffers and ties aside; placed)
     - 26,741; 29,772
     - 27,927; 36,450
   * - utilization
     - 62.4%
     - 64.7%

The first release run of the top ran beside the lane's. A run empties its
own report folder, so the lane's run emptied ``build/signoff/lane`` while
the top's read the lane's report from it, and the top's power, ir and
levels checks stopped with "there is no file
build/signoff/lane/report.json" (record then missed ``power_mw``). Nothing
in the design was at fault. The top's release run was made again alone,
after the lane's had ended, on the same ``build/`` and commit, and passed.
A top release run must therefore follow the lane's, not run beside it.

Own checks
----------

Every own check in ``make signoff`` printed PASS on these databases:

- four-state simulation on the RTL, with the lane's synthesized and final
  netlists in the RTL top, and with both levels' synthesized and final
  netlists: 0 of 27 control outputs unknown in 8,000 ns after reset.
- scan shift through the lane's 4 chains and the top's 20 chains (116 to
  1,954 flops, 2,018 shift cycles).
- SLVT share 5.6% (lane), 8.9% (top), 6.4% overall; lane utilization 62.4%;
  channels 5.94 um, partitions in lane order and unrotated.
- flat timing of both netlists and joined SPEF files: setup +46.0 ps (func,
  SS); hold +5.4 ps inside the top, +11.4 ps inside each partition and
  +2.4 ps across the boundary (FF, func and shift); rxd capture hold +99.8 ps
  (func, FF) and +148.8 ps (shift, FF) or more; no driver with a load left
  without parasitics.
- clock report: core_clk 369.1 ps largest insertion and 67.9 ps skew across
  the hierarchy (flat, SS, T6: 378.8 and 77.8 ps); rx_clk 221.7 ps and
  18.6 ps; lane core_clk 102.1 ps and 9.8 ps, ring_clk skew 37.7 ps.
- spread report, all four placements at SS and FF: worst bit 116.9 ps,
  widest spread 106.9 ps.
- views check: 12 of 12 sessions (both levels, func and shift, three
  corners) with no warning line.

``make exceptions`` and ``make readme-picture`` are not part of
``make signoff``. Both were run afterwards on this build's databases: the
exception register came out the same as the committed one (44 exceptions,
the same path counts) apart from the database paths it names, and the
picture then in the README was this build's.
