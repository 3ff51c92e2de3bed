T12 and T13: the top's clock tree closed at the tree stage
==========================================================

Both runs restart the top of release 1.1 from its placed database (T11's
``3_place.odb``, whose inputs did not change) with L9's lane, and take it
through the clock tree, routing, the ECO and a whole sign-off run
(``signoff run signoff/top.toml``, without ``--record``). T12 ran the tree
stage of commit ``a73a477``. T13 ran the tree stage of ``2d6e24a`` and the
ECO of ``f96a994``, which is the flow that stands at the end of the
session. Neither is a build from an empty ``build/``. A third build, T14,
tried 45 ps for the read-out (last section) and was worse.

What changed at the tree stage
------------------------------

- Each gate's registers are cut into clusters of at most 30 um and 20
  registers, with a gate copy for each further cluster (343 clusters, 158
  copies, one more halved at 66.1 ps). Every gate or copy drives one BUFx12
  leaf and is fed from the least loaded net above its leaves.
- Tree leaves of free registers wider than a cluster are cut (6 on T13).
  This removes the leaf of T11 that spread six port registers over 113 um.
- Leaves more than 25 ps off their clock's mean get a delay cell or a
  stronger gate or step (T13: 6 and 30). The trace read-out's ``read_data``
  leaves are delayed to at least 25 ps after core_clk's mean (15 delay
  cells).
- Memory clocks are measured against the registers in the fan-in of their
  input pins, tried on the writers' nets and up to two levels above, fed
  through a BUFx12 at the nearest writer where the pin is over 40 um away,
  and trimmed by delay cells, ICGx3 and SLVT. The ECO's first round trims
  them once more by cell flavour on the extracted parasitics.
- Chains 16 to 19 start and end on free flops of the leaves nearest their
  scan ports. The port register groups are held to 30 ps.
- Hold is repaired with 5 ps of margin and 20 ps of uncertainty at the
  registers that capture a partition output (16 ps before).

Causes found on the way
-----------------------

The tree stage's hold buffers came from the margin, not from skew. With
16 ps, 993 of the 1,352 scan-link buffers of the first attempt joined two
flops of one leaf, whose link read about 13 ps at FF (``hold6633`` into
``u_trace_write.u_pair0.stored_data[19]/SI``, +27.1 ps with the buffer).
The margin of 5 ps gave 1,111 buffers where 10 ps gave 1,668 and 16 ps
3,263, on the same tree.

The trace read-out limits setup on every build. On T12 it read -3.2 ps
routed before the ECO and +12.7 ps in sign-off::

    u_trace_write.bank_three[0]  launch clock 391.2 ps (behind clkstep_97, 68.2 ps)
    place6189, place6188 (BUFx5)  82.7 and 128.6 ps on the select net
    u_trace_write.read_data[56]  capture clock 311.5 ps (clkgate_cluster_301)
                                 -3.22   slack (VIOLATED)

On T13 the ``read_data`` leaves were clocked 32 ps later (343.0 ps), but
the routed select net took 25 ps more, so the path read +3.7 ps before the
ECO and +30.4 ps in sign-off. The paths out of ``read_data`` have over
850 ps of room at SS.

The end trace pairs' clock pins stand 100 to 140 um from every writer. On
placement estimates the far pins' offsets at SS and FF drift apart by up to
25 ps, and routing moved them by up to 20 ps (T12: pair 0 -22.4 and
-33.9 ps at SS routed, against -8.4 and -14.6 ps estimated). The ECO's
flavour trim brings them back without routing. Its first version swapped
in both directions and overshot pair 0 from -35 to +7 ps; it now moves each
clock one way and undoes a swap that does not help.

Results
-------

Sign-off of T12 and T13, and the own clock report on their final
databases (``make check-clocks``). Hold buffers are counted by
``scripts/hold_classes.tcl`` (scan link, flop to flop, memory pin,
partition pin, mixed).

.. list-table::
   :header-rows: 1

   * - figure
     - T11 (release 1.1)
     - T12
     - T13
   * - setup SS, hold FF (sign-off)
     - +7.9 ps, +3.4 ps
     - +12.7 ps, +5.0 ps
     - +30.4 ps, +1.8 ps (goal +30)
   * - worst setup path (sign-off, SS)
     - bank select to ``read_data``
     - the same
     - the same; next classes over 100 ps
   * - hold buffers, tree stage
     - 3,445 (1,269 / 341 / 1,143 / 20 / 672)
     - 1,047 (152 / 197 / 581 / 12 / 105)
     - 1,063 (151 / 280 / 493 / 12 / 127)
   * - hold buffers, global routing
     - 383 (178 / 93 / 90 / 0 / 22)
     - 63 (17 / 31 / 10 / 1 / 4)
     - 109 (24 / 55 / 24 / 1 / 5)
   * - setup before the ECO (flow, extracted)
     - -17.7 ps
     - -3.2 ps
     - +3.7 ps
   * - register clock pins over 60 ps before the ECO (flow, SS)
     - 17
     - 2 (one tree leaf over 85 um)
     - 0
   * - ECO clock steps, first round
     - leaves for 17 pins
     - 1 leaf for 2 pins
     - none; 3 memory clocks trimmed
   * - ECO clock steps, second round
     - 2 gate copies, 26 SLVT swaps, 1 port move
     - none
     - none
   * - ECO hold buffers, first round
     - not counted
     - 124
     - 127
   * - worst top gate and subtree (flat, SS)
     - 74.0 ps
     - 68.7 ps
     - 73.9 ps (pair 0 west bank gate, slowed by the trim)
   * - memory clocks against their writers (flat, SS / FF)
     - pair 3 +76.9 / +62.4 ps
     - 4 outside: pair 0 -22.4 and -33.9 ps at SS, hist0 +5.5 and +5.8 ps at FF
     - 1 outside: hist2 rclk +5.4 ps at FF; SS -19.4 to -3.2 ps
   * - core_clk insertion, skew across the hierarchy (flat, SS)
     - 399.9 ps, 77.9 ps
     - 417.1 ps, 76.4 ps
     - 409.6 ps, 84.3 ps
   * - core_clk port registers, worst from the mean (flat, SS)
     - 23.2 ps (after a port move)
     - 8.1 ps
     - 22.4 ps
   * - power, cell area, placed cells (sign-off)
     - 87.4 mW, 4,225 um2, 27,850
     - 87.7 mW, 4,109 um2, 25,466
     - 88.0 mW, 4,122 um2, 25,561

T12's sign-off failed only the goal (setup 12.7 ps against 30) and the
record check, which compares with ``runs/signoff.csv`` and passes only in a
``--record`` run::

    FAIL  goals        4 of 5 items passed
            fail setup_slack_ns: 0.012717 (at least 0.03)
    SIGNOFF FAIL top (not signed off): 28 passed; failed: goals, record

T13's sign-off passed every check but the record, goals included::

    fail setup_slack_ns: 0.030363, recorded as 0.007884 (within 0.02)
    SIGNOFF FAIL top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Equivalence (with 158 gate copies), LVS, DRC, gate-level simulation and
mutants passed on both. Power rose by 0.6 mW over T11, mostly clock power
(3.81 to 4.44 mW), from the gate copies and their leaves.

Checks that did not pass or were not run
----------------------------------------

- T13's own clock report fails one item by 0.4 ps: ``u_hist2`` rclk
  +5.4 ps at FF against +5 ps. Its gate and buffer were already SLVT from
  the tree stage, so the ECO's trim had no faster cell.
- Flat timing of T13 fails one path by 6.3 ps, which T11 passed with
  97.6 ps: in the func mode at SS, ``scan_in[9]`` (rx_clk2, 450 ps of input
  delay) reaches ``u_lane2/u_block_sync.blk_data[128]/SI`` through six hold
  buffers at the top (``hold7929`` to ``hold7819``) and two in the lane::

      FAIL  func slow across the boundary WNS -6.3 ps, TNS -6.3 ps over 1 endpoints

  Sign-off of the top, which sees the partition through its timing view,
  passes. Which repair added the top's buffers was not traced.
- T13's spread report (all four placements), SLVT share (7.0% at the top,
  7.1% overall) and the four-state run on the RTL pass. The four-state runs
  on the netlists had not finished when this record was written.
- The top scan shift check first failed on T13 because it held the chains
  to the lengths of global placement (1,674 each), while the tree stage now
  cuts them again (1,676, 1,670, 1,676). It now reads the tree stage's
  lengths as well, and T13 passes (20 chains, 2,018 cycles, no wrong bit).
- Not run on T12 or T13: the hand-off views and their check, the
  ``--release`` runs, and a build from an empty ``build/``.
- T14 clocked the ``read_data`` leaves 45 ps after core_clk's mean (23
  delay cells), on lane L10, which ``make signoff`` had built from an empty
  ``build/`` at ``a73a477`` and signed off (PASS, 28 checks) before that
  run was stopped; the lane's inputs did not change after it. Routed
  setup before the ECO rose to +46.3 ps (T13 +3.7 ps), sign-off's setup
  at SS to +60.5 ps, and the tree stage
  and global routing added 1,180 hold buffers. But three port inputs
  missed hold in sign-off, and core_clk's skew across the hierarchy
  exceeded its limit::

      fail hold/func/FF: -0.013734 ns (at least 0), scan_in[18] to u_trace_ctrl.write_address[3]$_SDFFE_PP0P_/SI; 3 of 13522 endpoints miss
      FAIL  flat slow core_clk skew across the hierarchy 105.5 ps, u_trace_write.u_pair0.stored$_SDFF_PN0_/CLK to u_trace_write.read_data[0]$_DFF_P_/CLK (limit 100)
      FAIL  func slow across the boundary WNS -16.5 ps, TNS -16.5 ps over 1 endpoints

  The flow went back to 25 ps.
- The FEC buffer of the lane is not judged against the memory window: its
  clocks land +16.2 and +20.8 ps after their writers at SS (L9), and the
  lane is unchanged in this release.
