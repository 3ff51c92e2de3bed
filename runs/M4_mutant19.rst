M4: a hold of lane 1 alone for the rx_ready survivor
=====================================================

Run M3 left one top mutant alive, mutant 19: ``rx_ready`` of lane 1 held
at 1 out of rx reset (``rtl/mpa_lane.sv`` line 263). ``lane_ready`` then
rises once the core sides of the FIFOs are in RUN, without waiting for the
configuration copy. The FIFOs take nothing before the copy lands, so the
lane is ready with both FIFOs empty. Deskew in SEARCH holds the other
lanes' AMs for up to 48 cycles while such a lane shows no word, where it
discards every lane's words while a lane is not ready.

The ``overlap`` case starts lane 0 22 words ahead of lane 1. When lane 1 is
held alone across a ring reset and its copy lands after lane 0 has written
the AM of a frame but before lane 1 writes its own, the design discards
lane 0's AM and aligns on the next frame. The mutant holds lane 0's AM
until lane 1's arrives and aligns on the earlier frame. The specification
(An rx reset that ends during a ring reset) already says that the link
aligns on the first frame whose AM every lane delivers once every lane is
ready. It now says so for this case in a paragraph of its own, and gives
the measured discard figure in the lane timing table, because the
reference model needs it.

Probe
-----

The mutant was written into a scratch copy of the RTL through a parameter
of ``mpa_lane`` set in ``u_lane1`` only. The scratch bench held lane 1
alone at the short hold's reset word of the old ``overlap`` case and aimed
the ring release at lane 0's AM of the first to fifth frame after lane 1's
first frame after lock (F below). The trace segment after the hold gave the
aligned frame:

.. list-table::
   :header-rows: 1

   * - landing in lane 1 against lane 0's AM (rx cycles)
     - design aligns on
     - mutant aligns on
   * - -24 to 0 (10 landings)
     - F
     - F
   * - 2 to 16 (8 landings)
     - F + 1
     - F
   * - 18 to 38 (8 landings)
     - F + 1
     - F + 1

From 18 cycles on, the landing falls after lane 1's word ahead of its AM,
so lane 1 loses that AM in both. Every landing lies 0.24 ns after a lane 0
edge, since the two clocks start 0.24 ns apart, so only even offsets were
reached.

Test
----

The generator adds a fifth hold to ``overlap``: lane 1 alone, asserted at
frame 56, with the copy aimed 6 to 12 rx cycles after lane 0's AM of the
aimed frame. The case grows from 62 to 70 frames. The reference model takes
a running lane's AM as discarded when it was written 2 or more rx cycles
before the landing, and the first four holds come out as before (their
lines in ``params.hex`` are unchanged). ``params.hex`` has three more lines
in every case. The bench's new check ``lane1_hold_resumes`` requires the
trace segment after the hold to start on the frame after the aimed one::

    overlap aim: frame 60, lane 1 copy due 6 rx cycles after lane 0's AM
    check lane1_hold_resumes: ok on frame 61, after the aimed frame 60

and the sign-off's mutant run 19 of the top fails on it alone::

    FAIL lane1_hold_resumes at 18143.300 ns: on frame 60, after the aimed frame 60
    BENCH FAIL

In the scratch copy, Verilator seeds 1 to 6 all failed the mutant and
passed the design.

Results
-------

``signoff run -j 4 signoff/top.toml --only bench,mutants --out
build/signoff/top-mut -v``, then ``--only design,coverage --out
build/signoff/top-cov``, and ``signoff run -j 4 signoff/lane.toml --only
design,bench,mutants --out build/signoff/lane-mut`` and ``--only coverage
--out build/signoff/lane-cov``::

    PASS  bench        20 of 20 items passed, 38 s                (top)
    PASS  mutants      2 of 2 items passed, 322 s
            pass all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    PASS  coverage     3 of 3 items passed, 48 s
    figures: lines_percent=98.782 branches_percent=98.509
    PASS  bench        17 of 17 items passed, 42 s                (lane)
    PASS  mutants      2 of 2 items passed, 122 s
    mutants_percent=93.333 control_mutants_percent=100
    PASS  coverage     3 of 3 items passed, 40 s
    figures: lines_percent=99.524 branches_percent=99.338

.. list-table::
   :header-rows: 1

   * - figure
     - lane M3
     - lane M4
     - top M3
     - top M4
   * - mutants caught, all
     - 28 of 30
     - 28 of 30
     - 29 of 30
     - 30 of 30
   * - mutants caught, control
     - 20 of 20
     - 20 of 20
     - 20 of 20
     - 20 of 20
   * - line coverage
     - 99.52%
     - 99.52%
     - 98.78%
     - 98.78%
   * - branch coverage
     - 99.34%
     - 99.34%
     - 98.51%
     - 98.51%
   * - simulation time of all runs
     - 5.6 s
     - 4.7 s
     - 5.7 s
     - 5.6 s

The lane's two survivors are those of run M3. The new hold adds about
1.6 us of simulated time to the ``overlap`` run (its last check at 18,143
ns against 16,553 ns). The times were taken on a shared machine with a
load of about 14. The same top bench on the tree before the change took
32 s, and a first run of these commands on the change took 68 s, so most
of the difference is load. Coverage did not move, because the hold reaches
no line that the other holds do not.

The check depends on three figures of the specification's lane timing: the
22 words by which lane 1 follows lane 0 in the case, the AM latency, and the
discard figure. A landing from 2 to 16 rx cycles after lane 0's AM catches
the mutant, and the aimed window leaves 4 cycles at each end. If the path
from the landing to ``lane_ready`` became more than about 4 cycles shorter
against lane 0's AM path into deskew, the design would align on the aimed
frame and the check would fail on the design. If lane 1's AM moved more
than about 4 cycles earlier against the landing, both would align on the
next frame and the mutant would survive again. Only lane 1 is held this
way, once, at 1.0 ns clocks. The gate-level runs and the rest of the
sign-off were not run.
