B2, M5 and M6: release 1.3's repairs on the bench, and the mutants
===================================================================

Release 1.3 mends three RTL defects that simulation of ``mpa_top`` at its
ports showed, and adds bench checks for them and for the mutants that
survived release 1.2's bench. The bench allows at most 12 runs
(``fail bench/runs: 13 runs (at most 12)`` from the design check), and all
12 are used, so every new check is a further phase of an existing run.

Defects and mends
-----------------

Deskew at 2.000 ns
  Deskew dropped a held AM after 48 core cycles, which counted the 27 rx
  cycles of 16 words of skew as core cycles. At 2.000 ns the late lane's AM
  came about 54 core cycles after the early lane's, and the link never
  aligned. The limit is now counted in words of the lanes that pass the
  held AMs (24 words), with a count of core cycles (40) for a lane that
  delivers no word, which runs only while a held lane's skid buffer is full
  (specification, Deskew hold limits).

Lock loss in one lane
  Deskew left ALIGNED when a lane's ``lane_locked`` fell, about 340 rx
  cycles ahead of that lane's last whole frames, which were then discarded.
  The lane now writes a gap word where the next frame's AM would have come
  (``payload_pack``), and deskew in ALIGNED leaves on that gap word, on
  tags that differ or on a lane that is not ready, and no longer looks at
  ``lane_locked``.

Ring requests cut by a core reset
  ``handshake_sink`` set its acknowledgement equal to the request while the
  core was in reset, so a request that reached the core then was
  acknowledged unserved, and ``top_regs`` loaded the previous read's data.
  The acknowledgement now moves without work only during a ring reset, and
  a request that a core reset cuts is served after the reset.

B2: the new checks on release 1.2's RTL and on the mended RTL
-------------------------------------------------------------

``signoff run signoff/top.toml --only bench`` in work trees, one at release
1.2's RTL with the new bench and one with the mends merged:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - check
     - release 1.2 RTL
     - mended RTL
   * - ``ppm_plus``, ``ppm_minus``: phase on ``lowrate`` at 2.000 ns,
       300 ppm fast and slow
     - fail: ``lowrate_aligned_in_time``, no alignment seen;
       ``lowrate_link_trigger_trace``, 0 entries
     - pass: aligned at lane 0 word 3485 (frame 5 starts at 3998), 2,632
       entries equal the model from frame 0
   * - ``lanestop``: phase on ``lockloss`` (five losses)
     - fail: ``lockloss_last_frame_whole``, 5 of 5 losses leave the frame
       before the damaged one short (27, 34, 23, 31 and 0 of 116 symbols)
     - pass: 0 of 5 short, 0 of 5 damaged frames with symbols stored,
       ``LINK_COUNT`` 0x00050005
   * - ``core_reset``: cuts of ring requests by ``core_rst_n``
     - fail: 18 of 55 trace reads and 9 of 28 histogram reads return the
       previous read's data, 7 of 28 arms and 3 of 8 allocation writes lost
     - pass: 55 trace reads served after the reset, 28 histogram reads
       zero, 8 of 8 allocation writes take effect

The first version of the deskew mend counted the silent lane's core cycles
from the start of the hold. It passed the lock-loss phase but aligned the
``lowrate`` phase on frame 1 instead of frame 0
(``lowrate_link_trigger_trace: 2516 entries equal the model from frame 1``),
because at 2.000 ns the latest lane's first word after lock came about 53
core cycles after the earliest lane's AM. The count now starts once a held
lane's skid buffer is full, and the phase aligns on frame 0.

Under the mended lock-loss rule the reference model delivers every frame
that a lane received whole. The expected results of ``errors`` (frames 15
to 17 and 25 to 27) and ``lanestop`` (frames 11 to 13, trigger and write
addresses 785 and 1,186) changed with it. Every stimulus file stayed
byte-identical, ``workload``'s included.

A further phase of the ``trigger`` run replays ``lowrate`` at 1.481 ns. It
passes on the mended RTL. With a scratch copy of deskew whose limits were
set to 8 words and 10 cycles, it failed (12 checks), and with the cycle
limit alone at 10 it still failed (trace from frame 3, ``TRIGGER_ADDR``
1083 against the model's 1431).

M5 and M6: mutants
------------------

``signoff run --only mutants`` at each level, on the mended RTL with the
bench above and the checks for the survivors below:

.. list-table::
   :header-rows: 1

   * - run
     - level
     - caught
     - in control logic
     - survivors
   * - M5
     - top
     - 30 of 30
     - 20 of 20
     - none
   * - M6
     - lane
     - 27 of 30
     - 19 of 20
     - rx sequencer DONE held, FEC buffer ``wen_in`` held, ``one_error``
       held, ``ring_node.synced`` without its reset

Before the new checks, the top's draw on the mended RTL left three
survivors and the lane's five:

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - survivor
     - check added
     - result on the mutant
   * - MTP pending table row 55, bit 5 inverted
     - ``trigger``: slot 55 allocated to VC 33, a kind-3 comparator on VC
       33 must pulse on slot 55's symbols only
     - ``kinds_vc33_header_pulses`` fails (2 pulses missing)
   * - deskew's word count of lane 3, bit 1 stuck at 0
     - ``ppm_plus``: lane 3 started about 60 rx cycles late, so it passes
       about 30 words past held AMs; the link must never align and no lane
       may overflow
     - ``late_lane_never_aligned`` fails; lane 0 ``DROPS`` 0x002a0000
   * - lane 2's ``rx_ready`` held high before its copy lands
     - ``overlap``: phase on ``lane2_hold``, lane 2 held alone with its copy
       landing 6 to 12 rx cycles after lane 0's AM
     - ``lane2_hold_resumes`` fails (resumes on the aimed frame)
   * - event FIFO entry 6, second write of a two-event cycle
     - ``burst``: phase on ``phases``, paired events at all eight pointer
       phases, histograms compared exactly
     - fails in all four lanes (2 or 3 wrong histogram words each)

``ring_node.synced`` without its reset was not caught. The top and every
lane leave the ring reset on the same ``ring_clk`` edge, and the top sends
nothing in the first cycle after it, so every lane sets ``synced`` at once
as the mutant does. A probe outside the committed bench sent 26 trains of
packets across a ring reset and its release, then read back each lane's
``SEED`` and ``CONTROL``: all 1,146 valid output bytes were equal on the
design and the mutant, and only ``ring_out_data`` in two cycles with
``ring_out_valid`` low differed, which the interface leaves undefined.

The bench step grew from about 54 s to 78 s at each level on a shared
machine. The longest run is ``core_reset`` (6.6 to 9.3 s of wall time).
Gate-level runs of the new phases were not timed here; the release
build's sign-off runs them.
