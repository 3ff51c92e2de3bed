L11 and T15: release 1.2 built from an empty build/
===================================================

L11 (lane) and T15 (top) are one ``make signoff`` in a fresh clone at
commit ``07789ec``, from an empty ``build/``::

    make -j3 -k signoff THREADS=8 SIGNOFF_FLAGS=--record HANDOFF_RUN="T15 top with L11 lane"

It took 3 h 24 min, with T16's ECO and a CI run sharing the machine for
the first two hours. L11's figures equal L9's, and T15's tree stage and
global routing equal T13's (same hold buffer counts by class, same memory
clock lines), as nothing that the top's placement reads has changed
since T11. T16 is not a build: it is T13's routed top (``base``
results of T13, with L9's lane) taken through the ECO of ``07789ec`` at
``THREADS=4``, to judge the ECO's change before T15 reached it.

What changed since T13
----------------------

Only the top's ECO (``flow/top/eco.tcl``, ``eco_hold.tcl``,
``memory_trim.tcl``). The tree stage, routing, the lane and every input of
the top's placement are those of T13.

- **Parasitics of changed nets.** The ECO read the extraction and no
  parasitics source of the resizer's own. Each net that a repair built or
  split then lost its wire. In a session that ran the ECO's repairs on
  T13's routed top, after ``repair_design``,
  the path from ``scan_in[9]`` into lane 2 read its port net at 2.7 ps in
  place of 21.8 ps at FF, and the hold repair gave it five buffers where one
  met the margin::

      scan_in[9] (in)        2.68    2.68   (21.81 with the extraction)
      hold7928/Y (BUFx2)    13.37   16.06
      hold7818/Y (BUFx2)    11.18   27.24
      hold7929/Y (BUFx2)    11.19   38.43
      input385/Y (BUFx2)    16.39   54.82
      hold7930/Y (BUFx2)    20.53   75.35
      hold7819/Y (BUFx2)    16.63   91.98
      u_lane2/scan_in[1]     0.00   91.98

  Once routed, sign-off read that path's hold at +69.8 ps at FF, and flat
  timing missed its setup at SS by 6.3 ps (T13). The global route's
  estimates alone put T13's hold 18 ps and its setup 74 ps better than the
  extraction, so the ECO now makes them (``estimate_parasitics
  -global_routing``) and reads the extraction over them: unchanged nets
  keep the extracted values, and changed nets are estimated from their
  incremental global route. The estimates are made after the clock steps,
  since a cell swapped by odb under them stopped ``repair_design`` with
  EST-0104 in the first attempt.
- **Memory clock size-up.** A late memory clock whose gate and buffer are
  already SLVT has its BUFx12 buffers sized up to BUFx16f. In the ECO's
  session on T13's routed top this moved ``u_hist2`` rclk from -3.2/+4.6
  to -6.7/+2.4 ps (SS/FF) and ``u_hist1`` wclk from -3.3/+2.4 to
  -6.8/+0.2 ps.

Results
-------

Sign-off of both levels (whole runs with ``--record``), the own checks of
``make signoff``, and ``scripts/hold_classes.tcl`` on T15's databases.
T16's figures come from its ECO log and from ``make flat-timing
check-clocks`` on its result; sign-off was not run on T16.

.. list-table::
   :header-rows: 1

   * - figure
     - T13
     - T16
     - T15
   * - sign-off verdict
     - all but record (no ``--record`` run)
     - not run
     - lane PASS (28 checks), top PASS (29 checks)
   * - setup SS, hold FF (sign-off)
     - +30.4 ps, +1.8 ps
     - not run
     - +34.5 ps, +1.3 ps (goal +30 ps)
   * - worst setup path (sign-off, SS)
     - bank select to ``read_data``
     - 
     - bank select (``bank_three[0]``) to ``read_data[87]``, +34.5 ps
   * - hold buffers, tree stage and global routing
     - 1,063 and 109
     - (T13's)
     - 1,063 (151 scan link / 280 flop to flop / 493 memory pin / 12
       partition pin / 127 mixed) and 109 (24 / 55 / 24 / 1 / 5)
   * - register clock pins over 60 ps, gates over 72 ps, port registers
       over 35 ps before the ECO (flow, SS)
     - 0, 0, 0 (worst 23.8 ps)
     - 0, 0, 0 (worst 23.8 ps)
     - 0, 0, 0 (worst 23.8 ps)
   * - ECO clock steps, first and second round
     - none; 3 memory clocks trimmed
     - none; 5 memory clocks trimmed
     - none; 5 memory clocks trimmed
   * - ECO hold buffers, first and second round (RSZ-0032 lines)
     - 125 and 0
     - 81 and 10
     - 81 and 10
   * - flow's slack after the ECO's rerouting (setup SS, hold FF)
     - +30.4 ps, +1.8 ps
     - +34.5 ps, +1.3 ps
     - +34.5 ps, +1.3 ps
   * - ``scan_in[9]`` into lane 2 (sign-off hold FF; flat setup SS)
     - +69.8 ps; -6.3 ps
     - ; passes
     - +30.4 ps; passes (across the boundary WNS +92.4 ps)
   * - flat timing, func SS setup and FF hold (whole design)
     - -6.3 ps, +1.8 ps
     - +34.5 ps, +1.3 ps
     - +34.5 ps, +1.3 ps
   * - memory clocks against their writers (flat, SS / FF)
     - -19.4 to -3.2 / -13.5 to +5.4 ps
     - -15.5 to -3.8 / -13.6 to +6.0 ps
     - -15.5 to -3.8 / -13.6 to +6.0 ps (``u_hist2`` rclk at FF fails)
   * - worst top gate and subtree (flat, SS)
     - 73.9 ps
     - 
     - 74.5 ps (pair 0 west bank gate, limit 75)
   * - core_clk insertion, skew across the hierarchy (flat, SS)
     - 409.6 ps, 84.3 ps
     - 
     - 407.7 ps, 83.3 ps
   * - core_clk port registers, worst from the mean (top, SS)
     - 22.4 ps
     - 
     - 23.7 ps
   * - power, cell area, placed cells (sign-off)
     - 88.0 mW, 4,122 um2, 25,561
     - 
     - 88.0 mW, 4,126 um2, 25,570

Sign-off's last lines::

    figures: ... cell_area_um2=3857.4 ... power_mw=9.8124 period_ns=1 setup_slack_ns=0.22031 hold_slack_ns=0.01084 ...
    SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=4125.7 ... power_mw=87.968 period_ns=1 setup_slack_ns=0.034498 hold_slack_ns=0.00131 ...
    SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks of the same run: scan shift (4 lane chains and 20 top
chains, 2,018 shift cycles), four-state on the RTL, the synthesized
netlists and the final netlists (656 clock gate cells, the gate copies
among them, none unknown after reset), SLVT share (7.1% overall against
25%), lane utilization (57.7%), channels, flat timing in both modes and
corners, the spread report in all four placements (worst bit 112.8 ps,
widest spread 104.7 ps) and the views check all pass. The clock report
fails one item, below.

The first round's hold repair now reads the new nets' wire. On the same
routed database it inserted 81 buffers where T13's inserted 125, and
``scan_in[9]`` took one. Rerouted and extracted, 13 endpoints missed hold by
up to 3.2 ps, which the second round mended with 10 buffers; its next
passes found nothing.

Checks that did not pass or were not run
----------------------------------------

- The own clock report fails one item on T15 (and on T16)::

      FAIL  flat fast core_clk memory clock pin u_hist2.u_sram.u_macro/rclk at 214.0 ps, +6.0 ps from the mean of the registers that write its memory (24 registers, -5.2 to +11.5) (limit -20 to +5)

  The ECO's size-up put a BUFx16f on it and read -6.6/+2.5 ps (SS/FF) in
  its session, but the legalizer placed the wider cell 3.7 um west of the
  pin. Read routed in the flow's session (T16), the gate, buffer and wire
  take 36.5 ps at FF against T13's 36.8 ps with BUFx12, and in the clock
  report the pin lands 0.2 ps later than on T13 and the writers' mean
  0.4 ps earlier. This is the third
  attempt at this pin, after the tree stage's feed search with ICGx3 and
  SLVT and the ECO's flavour trim. It stays in ``signoff/pending`` with
  its best figure (+5.2 ps, T14) and cause. The size-up stays in the flow:
  ``u_hist1`` wclk read +2.2 ps at FF on T13 and +0.9 ps on T15.
- The ``--release`` runs were made after the record was committed
  (``811b763``), on the same build, one after the other, each with its own
  ``--out``. The lane's passed::

      PASS  record       17 of 17 items passed, 0 s
      SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  Then the top's::

      PASS  goals        5 of 5 items passed, 0 s
      PASS  record       17 of 17 items passed, 0 s
      SIGNOFF PASS top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
- Not rebuilt in this session: releases 1.0 and 1.1 from their commits.
- The lane's FEC buffer clocks stay outside the window the top holds
  (+16.2 and +20.8 ps at SS, L9 and L11); the lane is unchanged.
