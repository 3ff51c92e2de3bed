L14, T19 and T20: release 1.4's layout
======================================

Release 1.4 changes deskew alone (run B3), which lies in the top, so the
lane keeps L13's layout and only the top was laid out again.

Builds
------

L14 is L13's routed lane, the same database, signed off with release 1.4's
RTL and bench. Its checks read the lane's own RTL, which is unchanged, and
the bench, which runs the whole top around it.

T19 is the top built again from synthesis at commit ``ebc1a6e`` on L13's
views (``make top-eco THREADS=8``). The placement, tree and routing stages
ran as in release 1.3. The tree stage added 1,058 hold buffers and global
routing 69 (T18: 850 and 214). The ECO's first round repaired setup from
+4.0 to +30.0 ps and hold from -22.8 to +3.8 ps at FF in its own view of
the extraction, with 28 hold buffers, and its memory trim acted on ten
memory clocks. Trace pair 0's banks came out of the trim as follows::

    memory_trim: u_trace_write.u_pair0.u_bank_east.u_macro/clk at -32.5/-5.4 ps (SS/FF), now -12.9/+1.1 ps
    memory_trim: u_trace_write.u_pair0.u_bank_west.u_macro/clk at +1.9/+24.7 ps (SS/FF), now -27.8/+12.8 ps

The west bank's clock read 22.8 ps later at FF than at SS against its
writers, in a window 25 ps wide, and the trim split the miss between the
corners.

T19's sign-off run (commit ``b95078e``) failed the electrical check at SS
in both modes and was stopped::

    fail slew/func/SS: 1 pins over; worst _29120_/Y 0.3293 ns (at most 0.32)

``_29120_`` is an INVx2 that drives ``chain_data[5]``, lane 0's ring
input, 180 um away (39.1 fF of wire). The flow's own view read the same
329.3 ps after the ECO, whose first round's ``repair_design`` had left it.
The ECO's second round (``flow/top/eco_hold.tcl``) now also acts on a pin
over its slew limit at SS, and gives its driver the next larger drive of
its own cell before the hold repair. A first version sized it after the
global-route estimates and stopped with EST-0104.

T20 is T19's routed top through the new ECO. The first round is T19's
(the same figures, ``routed 4.0``, ``repaired 29.9``, ``rerouted 30.0``);
it was run by ``make -j3 -k signoff`` at commit ``17ac3eb``, and the three
passes of the second round by the Makefile's own command at commit
``fc490f7``, after the first attempt stopped at EST-0104. The second
round's first pass upsized ``_29120_`` to INVx3 and repaired hold::

    ECO figures: extracted 30.0 330.3 -2.5 21.4 0 1 1 0 141422
    ECO: _29120_ INVx2_ASAP7_75t_R to INVx3_ASAP7_75t_R for slew
    ECO figures: repaired 30.0 330.3 5.0 21.4 0 0 0 0 38129

Rerouted, the pass read setup +30.0 ps, hold +3.8 ps at FF and no slew
miss (``rerouted 30.0 330.3 3.8 21.4 0 0 0 0``). The second and third
passes found nothing to mend and left the database as it was.

Results
-------

One ``make -j3 -k signoff THREADS=8 SIGNOFF_FLAGS=--record HANDOFF_RUN="T20
top with L14 lane"`` at commit ``fc490f7`` ran the sign-off of both
levels, the own checks, the views and the spread report. The views check,
four-state, scan shift, SLVT share, utilization, channels, flat timing and
the spread report pass.

.. list-table::
   :header-rows: 1

   * - figure
     - L14 and T20
   * - sign-off verdict
     - lane PASS (28 checks); top FAIL on the goals check alone (28 checks pass), the setup goal then listed in ``signoff/pending``
   * - lane setup SS, hold FF (sign-off)
     - +70.7 ps, +12.4 ps (as L13)
   * - top setup SS, hold FF (sign-off)
     - +29.996 ps on the trace read-out (``bank_three[0]`` to
       ``read_data[103]``), +3.8 ps
   * - power (sign-off, workload at TT)
     - lane 9.83 mW, top 88.2 mW
   * - hold buffers, tree stage and global routing
     - 1,058 and 69 (T18: 850 and 214)
   * - rxd capture flop spread (own clock report)
     - 2.0 ps at SS, 2.2 ps at FF
   * - gate subtrees (own clock report, SS)
     - lane at most 71.8 ps; top at most 65.8 ps, and 75.1 ps at trace pair
       0 east (FAIL)
   * - top memory clocks (own clock report)
     - SS -53.5 (trace pair 0 west, FAIL) to -2.6 ps, FF -14.5 to +2.6 ps
   * - core_clk insertion and skew across the hierarchy (flat, SS)
     - 399.0 ps, 77.4 ps
   * - flat timing, whole design (SS setup, FF hold)
     - +30.0 ps, +3.8 ps; rxd capture setup +212.0 ps, hold +97.0 ps
   * - Gray pointer spread report
     - worst bit 106.8 ps, widest spread 96.2 ps (PASS)

The top misses the +30 ps setup goal by 0.004 ps. The ECO's first round,
which repairs setup with a margin of 5 ps, took the worst setup from +4.0
to +30.0 ps in its own view and stopped there, and neither round aims at
the goal. The goal stands in ``signoff/pending``.

Trace pair 0 misses two items of the own clock report, as on T18, both
after the ECO's memory trim. The west bank's clock reads -53.5 ps from its
writers at SS and -14.5 ps at FF in the report, about 26 ps earlier at
both corners than the trim's session read it after its swap (-27.8 and
+12.8 ps). Where that difference arises was not traced. The east bank's
gate subtree takes 75.1 ps against 75. Both stand in ``signoff/pending``.

The ``--release`` runs were not made on this build.
