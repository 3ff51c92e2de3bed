M3: a test for the stale FIFO words of lane 1
=============================================

Run M2 left two top mutants alive in lane 1. Both had been killed in run
M1 through the words that a held lane used to keep:

- mutant 8, ``done`` of the elastic FIFO's rx sequencer stuck at 1
  (``rtl/fifo_reset_seq.sv`` line 25). The rx side then never passes
  through FREEZE and CLEAR, so its write pointer survives every reset while
  the core side clears its own. The core side reads the old entries again.
- mutant 19, ``rx_ready`` stuck at 1 out of rx reset (``rtl/mpa_lane.sv``
  line 263). ``lane_ready`` then rises once the core sides are in RUN,
  without waiting for the rx sides or for the configuration copy.

The bench sees the design at the top's ports only. The sign-off command's
design check fails a bench that reads a port of ``dut.u_lane1``
(``bench/inside``, tried once in a scratch copy), so every new check
reads the lane through the ring and the trace.

Mutant 8
--------

After an rx reset the stale words come out while lane 1 is still out of
lock, and deskew discards them in SEARCH. A core reset is different,
because the lanes keep their lock through it. The ``core_reset`` run now
ends with a second core reset, asserted 2 ns after lane 1 writes the AM
of a frame and held for 165 ns. A FIFO that keeps its pointers then
delivers that AM again as soon as ``lane_ready`` rises. Deskew holds it
until the other lanes present the AMs of the next frame and joins the two
frames. The tags differ soon after, and deskew counts a realignment.
With the FIFO cleared, the link aligns on the next frame and
``LINK_COUNT`` stays zero.

The mutant was written by hand into a scratch copy of the RTL (lane 1
only, built without assertions as in the sign-off's mutant runs). Holds
from 100 to 200 ns in steps of 10 to 20 ns were tried. The mutant shows a
realignment for holds of 150 to 180 ns, and the design shows none at any
hold::

    check reset_behind_am_in_time: ok frame 103
    FAIL nothing_kept_behind_am at 24603.300 ns: LINK_COUNT 0x00000001 after the reset behind lane 1's AM of frame 103
    BENCH FAIL

At 165 ns, Verilator seeds 1 to 6 all failed the mutant and all passed
the design, so the initial pointer value does not matter here. The check
relies on the lane timing of the specification (AM write 342 rx cycles
after the frame's PHY word for later frames). If that latency moves by
more than about 15 cycles, the reset no longer falls behind the AM. The
check then still passes on the design but no longer catches the mutant.

Mutant 19
---------

No new test catches it. At the top's ports the early rise of
``lane_ready`` is seen only in ``READ_STATUS`` bits 11:8. A read of
``READ_STATUS`` was posted 0 to 8 ring cycles after the release of the
``overlap`` run's long hold (a probe, not committed). The reads posted
after 0 to 4 cycles returned 0x00000000, because the status copy had not
yet been refreshed since the ring reset. From 5 cycles on they returned
0x0000FF00, with every lane ready. The design and the mutant gave the
same values, since the first status sample after a ring reset is taken
after the copy has landed.

Deskew treats a lane that is ready with an empty FIFO differently from a
lane that is not ready in one respect. The other lanes' AMs are held for
48 cycles instead of being discarded. By reasoning, not by a run, that
changes the aligned frame only if lane 1 is held alone across a ring
reset, lags the other lanes by roughly 10 to 40 rx cycles, and its copy
lands just before their AMs reach deskew. The ``overlap`` case holds only
lane 0 alone. A hold of lane 1 alone would need a new hold from the case
generator and its own aim.

Results
-------

``signoff run -j 4 signoff/top.toml --only bench,mutants --out
build/signoff/top-mut``, then ``--only design,coverage --out
build/signoff/top-cov``, and ``signoff run -j 4 signoff/lane.toml --only
design,bench,coverage,mutants --out build/signoff/lane-mut``::

    PASS  bench        20 of 20 items passed, 36 s                (top)
    PASS  mutants      2 of 2 items passed, 289 s
    mutants all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
            note: survivor 19 (all): rtl/mpa_lane.sv:263: '...' stuck at 1, in the logic of u_lane1.rx_ready
    PASS  bench        17 of 17 items passed, 62 s                (lane)
    PASS  mutants      2 of 2 items passed, 145 s
    mutants all 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)

Mutant 8 is now caught by ``test=core_reset``. The lane's draw is
unchanged, and its two survivors are those of run M2.

.. list-table::
   :header-rows: 1

   * - figure
     - lane M2
     - lane M3
     - top M2
     - top M3
   * - mutants caught, all
     - 28 of 30
     - 28 of 30
     - 28 of 30
     - 29 of 30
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
     - 5.0 s
     - 5.6 s
     - 4.0 s
     - 5.7 s

Coverage did not move. The new reset returns deskew to SEARCH on a gap
word or on tags that differ only with the mutant, so those lines stay
unreached on the design. The simulation times were taken on a shared
machine. The new reset adds about 1.5 us of simulated time to the
``core_reset`` run (0.4 s to 0.6 s of wall time). The gate-level runs and the rest of the sign-off were
not run.
