M2: a lane held by a ring reset takes nothing until its copy lands
==================================================================

Run M1 left a known hazard. After an rx reset that ends while
``ring_rst_n`` is low, a lane kept its first 32 words and 8 events and
delivered them once ``lane_ready`` rose. When only some lanes were held,
deskew could align the kept AM with later AMs of the lanes that kept
running, and the trace then stored link symbols that joined two frames. The
lane RTL was changed so that both lane FIFOs take words and events only
once the rx copy of the configuration has landed. The first word taken
after refused ones becomes a gap word, and neither refused words nor
refused events are counted in ``DROPS``.

Failing test
------------

The ``overlap`` run gained two holds of lane 0 alone across a ring reset.
The release of the ring reset is aimed so that the copy lands 12 to 21 rx
cycles ahead of lane 0's AM of a chosen frame, and then 1 to 6 cycles
ahead, where that AM is the first word taken and becomes the gap word. The
model says that the link aligns on the chosen frame and on the frame after
it. On the lane RTL before the change (``rtl/elastic_fifo.sv`` and
``rtl/mpa_lane.sv`` of the parent commit, in a scratch copy) the run
fails::

    overlap aim: frame 43, copy due -18 rx cycles after lane 0's AM
    overlap aim: frame 51, copy due -2 rx cycles after lane 0's AM
    FAIL lane0_drops at 16553.300 ns: read 0x00670000, model 0x00000000
    FAIL trace at 16553.300 ns: write 2972 (entry 924) holds c707002bc706002bc705002bc704002a, model frame 38 word 15 is ...
    FAIL trace_segments at 16553.300 ns: 4277 entries equal the model in 6 segments
    41 checks passed, 70 failed, at 16553.3 ns

The entry shown joins lane 0's control word of frame 42 (``...002a``) with
frame 43 of the other lanes. The run stored 60 entries that match no
symbol of the model. On the present RTL it passes with 52 checks.

The two holds of every lane were brought to the new behaviour. The short
hold now lands the copy from 1 cycle ahead of to 8 after lane 0's AM of its
first frame after lock, so lane 0 loses that AM while the other lanes take
theirs, and the link aligns on the next frame. Every hold now checks that
``DROPS`` stays zero and that the histogram leaves out the refused events.

Better tests for survivors
--------------------------

A first mutant run on the new bench (lane 27 of 30 and 19 of 20) left two
new lane survivors. Both had been killed by the kept words of the old
behaviour:

- ``gap_pending`` never set (``wr_running`` stuck at 0 in
  ``rtl/elastic_fifo.sv`` line 101, one of the changed lines). A refused
  word then leaves no gap word. The fourth hold, where lane 0's AM is the
  first word taken, now aligns one frame early with this mutant.
- The event FIFO taking a phantom event at seven entries
  (``rtl/event_fifo.sv`` line 99). No run filled an event FIFO any more.
  The ``clear`` run now starts with 32 clear commands 60 ns apart, which
  keep the histograms clearing for about ten frames with no event credit
  granted. Each lane's ``DROPS`` must then lie between the events posted in
  that time less the 8 entries and 4 credits, and all of them. With the
  mutant every lane reads 0xFF.

Both mutants were also written by hand into scratch copies of the RTL,
where the ``overlap`` and ``clear`` runs fail as described.

Results
-------

``signoff run -j 4 signoff/lane.toml --only design,bench,mutants,coverage
--out build/signoff/lane-m2`` and the same for the top
(``--out build/signoff/top-m2``)::

    PASS  bench        17 of 17 items passed, 58 s                (lane)
    PASS  mutants      2 of 2 items passed, 139 s
    mutants all 93.333 % (at least 85), 28 of 30 caught
    PASS  bench        20 of 20 items passed, 47 s                (top)
    PASS  mutants      2 of 2 items passed, 315 s
    mutants all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
            note: survivor 8 (all): rtl/fifo_reset_seq.sv:25: u_lane1.u_elastic_fifo.u_wr_seq.done stuck at 1
            note: survivor 19 (all): rtl/mpa_lane.sv:263: '...' stuck at 1, in the logic of u_lane1.rx_ready

.. list-table::
   :header-rows: 1

   * - figure
     - lane M1
     - lane M2
     - top M1
     - top M2
   * - mutants caught, all
     - 28 of 30
     - 28 of 30
     - 30 of 30
     - 28 of 30
   * - mutants caught, control
     - 20 of 20
     - 20 of 20
     - 20 of 20
     - 20 of 20
   * - line coverage
     - 99.76%
     - 99.52%
     - 99.05%
     - 98.78%
   * - branch coverage
     - 99.56%
     - 99.34%
     - 98.78%
     - 98.51%
   * - simulation time of all runs
     - 3.8 s
     - 5.0 s
     - 4.5 s
     - 4.0 s

The lane's survivors are the two of run M1. The top's two survivors in lane
1 were killed in run M1 by the kept words and have no new test (Molerat-PA
open items, Bench and mutants). Coverage fell where only the old behaviour reached: the
elastic FIFO's overflow count and deskew's return to SEARCH on a gap word.
The machine was shared with other runs, so the times vary by about a
third between runs.

Not run: the gate-level runs (``gatesim``), CI's whole sequence, and holds
of lanes other than lane 0 alone. The aimed holds rest on cycle counts of
the RTL at 1.0 ns clocks and on the testbench's clock phases.
