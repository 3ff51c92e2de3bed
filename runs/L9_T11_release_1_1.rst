L9 and T11: release 1.1, one make signoff at one commit
========================================================

L9 and T11 were built in a fresh clone at commit ``1a5b821`` from an empty
``build/`` by ``make -j3 -k signoff THREADS=8 SIGNOFF_FLAGS=--record
HANDOFF_RUN="T11 top with L9 lane"``. The run took 2 h 54 min and ended
with exit status 0: both levels' sign-off, every own check in
``checks-a`` and ``checks-b`` (the clock report included), the views, the
spread report and the views check passed. ``runs/signoff.csv``,
``runs/spread_report.rst`` and ``runs/top_floorplan.png`` are that run's
output (the picture by ``make readme-picture`` on its databases).

Sign-off
--------

::

    SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

L9's figures equal L8's (run record L8 and T10): 9.81 mW, 25,432
synthesized cells, setup +220.3 ps, hold +10.8 ps, 1,256 hold buffers at
the clock tree stage. The top's clock tree and global routing also
matched T10's (3,445 and 383 hold buffers). The ECO's second round ended
its work in its first pass; the flow's figures (setup SS and FF, hold FF
and SS in ps, endpoints, slew pins, instances)::

    ECO figures: rerouted      7.5 318.9 -11.1 -36.3 0 44 0 0 143785   first round
    ECO figures: rerouted      7.9 319.4   5.2  25.9 0  0 0 0 143833   second round, pass 1
    ECO: no hold miss, no port register off the mean, no far gated leaf and no slow gate; the database stands   (passes 2 and 3)

Pass 1 copied the two far gates, gave 26 gates over 72 ps and their leaf
buffers the SLVT cells, and moved ``u_trace_write.u_pair0.bank_enable[1]``
onto the net above its leaf (worst port register then 23.2 ps from the
mean in the flow's timing).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - T10
     - T11
   * - top power with four partitions (sign-off)
     - 170.6 mW
     - 87.4 mW
     - 87.4 mW (goal 130.0)
   * - the top's own instances (power breakdown)
     - 57.7 mW
     - 8.10 mW
     - 8.12 mW: memories 2.01, registers 1.79, clock tree 3.08, clock gates 0.12, logic 1.12
   * - setup SS, hold (sign-off)
     - +46.0 ps, +5.4 ps
     - +7.6 ps, +0.04 ps
     - +7.9 ps, +3.4 ps
   * - worst gate and its subtree, flat, SS (own clock report)
     - no gates
     - 77.8 ps (9 of 203 over 75)
     - 74.0 ps (limit 75)
   * - core_clk insertion and skew across the hierarchy, flat, SS
     - 369.1 ps, 67.9 ps
     - 399.9 ps, 73.8 ps
     - 399.9 ps, 77.9 ps (limits 595, 100)
   * - partition clock pins, SS
     - 118 to 171 ps (T6)
     - 14.7 to 20.5 ps
     - 14.7 to 20.5 ps
   * - flat timing, whole design: setup SS, hold FF
     - 
     - +7.6 ps, +0.2 ps
     - +7.9 ps, +3.8 ps
   * - Gray pointer worst bit and widest spread (spread report)
     - 116.9 ps, 106.9 ps
     - 112.8 ps, 105.0 ps
     - 112.8 ps, 105.0 ps
   * - mutants, all and control logic
     - 30 of 30, 20 of 20 (M4)
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

Memory clocks against the registers that each memory exchanges data with
(flat, SS; no limit is held, the specification aims at about 10 ps): FEC
buffer +20.5 and +20.9 ps, histogram files -6.1 to +8.6 ps, trace banks
+0.9 to +79.1 ps (pair 3 at +78.8 and +79.1 ps, pair 0 at +31.2 and
+31.5 ps). Memory power rests on typical-only SRAM views and is an
estimate, as is the saving.

Release runs
------------

``signoff run -j 4 signoff/lane.toml --release`` on L9 gave
``SIGNOFF PASS lane: 29 passed``. The top's release run on T11 followed it:
``signoff run -j 4 signoff/top.toml --release``, with an ``--out`` of its own,
gave ``SIGNOFF PASS top: 30 passed; not applicable: frozen, antenna,
rebuilt, faults``.
