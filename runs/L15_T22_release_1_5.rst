L15, T21, T22 and T23: release 1.5's layout
===========================================

Release 1.5 keeps release 1.4's RTL and bench and lays the top out again,
because T20 missed the top's setup goal by 0.004 ps and two items of the
own clock report at trace pair 0. The lane keeps L13's layout.

Where the memory trim and the clock report parted
-------------------------------------------------

On T20 the own clock report read trace pair 0's west bank clock at
-53.5 ps from its writers at SS, where the ECO's memory trim had left it at
-27.8 ps. Three probes (OpenROAD sessions on the databases, as the ECO
loads them, outside the flow) found the cause:

- The trim's own reading, run on T20's final database, gives -53.5 ps at
  SS, as the report does. So the two methods agree on one database.
- On T19's routed database with the trim's three swaps made by hand, the
  same reading gives -27.8 ps. The clock paths of the two databases differ
  in one stage: the west bank's gate (``ICGx2_ASAP7_75t_SL``) takes
  77.3 ps on T19's wires and 50.7 ps on T20's.
- The gate's clock input slew is 165 ps on T19's feed wire and 85 ps on
  T20's. The trim's swaps counted as changes to the ECO, so the feed net
  lost its wire and was routed again, and the new wire was much faster.

Two smaller differences were found on the way. The trim read FF as the
early arrival scaled by the two derates, which put the west bank at
-11.8 ps where the report reads -14.5 ps; and the second round's slow gate
step read a gate's subtree over its registers only, so it never saw the
east bank's 75.1 ps to its memory pin. The first round also repaired setup
to a margin of 5 ps and nothing aimed at the +30 ps goal.

Commit ``43eb8a3`` changes the ECO (``flow/top/memory_trim.tcl``,
``flow/top/goals.tcl``, ``flow/top/eco.tcl``, ``flow/top/eco_hold.tcl``;
`Molerat-PA build and sign-off <../doc/build.rst>`_, ECO stage): a
flavour swap keeps its nets' wires; each second-round pass trims by flavour
alone first, reading each corner's own scene and the gate subtree to the
memory pin; a clock that flavours leave outside gets a buffer in front of
its gate in the second round; and setup is repaired to the goal plus
10 ps in the first round, and again in the second where it reads under the
goal plus 5 ps.

Builds
------

L15 is L13's routed lane, the same database as L14, signed off again.

T21 was T19's routed top through a first version of that ECO, whose first
round also put a buffer in front of every memory gate with a clock input
slew over 60 ps at SS (11 gates). Its first round repaired setup from +4.0
to +44.8 ps in its own view; once routed, eleven memory clocks read 15.5
to 120.2 ps late at SS against their writers in the second round (trace pair 0
west +120.2 and +89.0 ps at SS and FF, +39.4 and +56.3 ps after the
flavour trim), and hold read -74.5 ps at FF over 280 endpoints. It was
stopped in the second round's first pass. The buffers now go only to a
memory clock that the flavours cannot bring inside, in the second round.

T22 is T20's database through the second round's three passes at commit
``43eb8a3``, run by the Makefile's own command (``THREADS=8``), then
finished by ``make top-eco``. Its ECO figures (setup SS, setup FF, hold FF,
hold SS in ps; setup and hold endpoints; slew and capacitance pins;
instances)::

    pass 1: extracted 30.0 330.3 3.8 21.4 0 0 0 0 141421
    memory_trim: u_trace_write.u_pair0.u_bank_east.u_macro/clk at -17.2/-5.2 ps (SS/FF), subtree 75.1 ps, now -20.8/-5.1 ps, subtree 71.6 ps
    memory_trim: u_trace_write.u_pair0.u_bank_west.u_macro/clk at -53.5/-14.5 ps (SS/FF), subtree 52.4 ps, now -18.5/-2.1 ps, subtree 73.2 ps
    memory_trim: clkfeed_memory_gate_u_trace_write_u_pair0_u_bank_east_u_macro_clk added in front of u_trace_write.u_pair0.u_bank_east.u_gate.u_cell, whose clock input slew read 69.4 ps at SS
    pass 1: repaired 40.4 331.2 5.0 21.2 0 0 0 0 38130
    pass 1: rerouted 42.9 329.4 1.7 21.2 0 0 0 0 141421
    pass 2: memory_trim: u_trace_write.u_pair0.u_bank_east.u_macro/clk at +17.5/+15.0 ps (SS/FF), subtree 60.4 ps, now -14.8/+0.9 ps, subtree 63.9 ps
    pass 2: no hold miss, no setup under the floor (43.0 ps), ...; the memory clock swaps are written
    pass 3: extracted 43.0 329.4 3.8 21.3 0 0 0 0 141421; the database stands

The west bank's swaps (memory and feed buffers to ``BUFx16f_ASAP7_75t_R``,
gate to ``ICGx2_ASAP7_75t_L``) kept every wire, and the clock report reads
what the trim read. The east bank's new buffer sits beside its gate; its
feed wire, routed again, moved that clock 38 ps later, and the second
pass's flavours brought it back inside.

T23 is T19's routed top through both rounds at commit ``43eb8a3``, built
in a separate checkout with ``THREADS=4`` to see what a rebuild gives. It
was not signed off. Its first round repaired setup from +4.0 to
+40.1 ps (+44.4 ps once routed) and trimmed eight memory clocks on T19's
wires; the west bank, sized up to BUFx16f there and so routed again, read
-54.9 and -14.7 ps (SS and FF) in the second round and -20.9 and -2.5 ps
after its flavours, so the first pass put a buffer in front of its gate.
Routed, that buffer's feed wire (33.4 fF) gave it an input slew of 170 ps,
and the stage took 138 ps: the clock read +83.6 and +64.8 ps, and hold
-49.1 ps at FF over 128 endpoints. The second pass's flavours brought the
clock to +12.7 and +35.6 ps and its hold repair took hold to +2.3 ps, and
the third pass had nothing left that it can mend. In the ECO's own view
T23 ends with setup +44.4 ps, hold +2.3 ps at FF and trace pair 0's west
bank clock outside the window at both corners; the clock report and
sign-off were not run on it.

Results
-------

Two ``make -j3 -k signoff THREADS=8 SIGNOFF_FLAGS=--record
HANDOFF_RUN="T22 top with L15 lane"`` runs were made on L15 and T22. The
first, at ``43eb8a3``, read SIGNOFF PASS for the lane (28 checks) and
SIGNOFF FAIL for the top on the goals check alone, whose only failing item
was the pending row of the setup goal, which no longer failed ("nothing
fails under the pending row top:goals:setup_slack_ns: remove the row").
The row and the two clock report rows were taken out (``0803518``), and
the second run, at ``0803518``, is the release build: SIGNOFF PASS for
the lane (28 checks) and for the top (29 checks), and every target of the
run ended without error.

.. list-table::
   :header-rows: 1

   * - figure
     - L15 and T22
   * - sign-off verdict
     - lane PASS (28 checks), top PASS (29 checks)
   * - lane setup SS, hold FF (sign-off)
     - +70.7 ps, +12.4 ps (as L13)
   * - top setup SS, hold FF (sign-off)
     - +42.964 ps, +3.836 ps (T20: +29.996 ps, +3.8 ps)
   * - power (sign-off, workload at TT)
     - lane 9.83 mW, top 88.2 mW
   * - hold buffers, tree stage and global routing
     - 1,058 and 69 (T19's, unchanged)
   * - rxd capture flop spread (own clock report)
     - 2.0 ps at SS, 2.2 ps at FF
   * - gate subtrees (own clock report, SS)
     - lane at most 71.8 ps; top at most 73.2 ps (trace pair 0 west, the
       trim's choice), all other top gates at most 65.8 ps
   * - top memory clocks (own clock report)
     - SS -18.5 to -2.6 ps, FF -11.6 to +2.6 ps; trace pair 0 west -18.5
       and -2.1 ps, east -14.8 and +0.9 ps
   * - core_clk insertion and skew across the hierarchy (flat, SS)
     - 399.5 ps, 77.3 ps
   * - flat timing, whole design (SS setup, FF hold)
     - +43.0 ps, +3.8 ps; rxd capture setup +212.0 ps, hold +97.1 ps
   * - Gray pointer spread report
     - worst bit 106.8 ps, widest spread 96.2 ps (PASS)

The own checks (four-state, scan shift, SLVT share 5.2%, utilization
57.9%, channels 5.94 um, flat timing, clock report with no failing item)
and the views check pass in both runs. The ``--release`` runs were not
made on this build.
