B3, M7 and M8: deskew after a loss of lock, on the bench, and the mutants
==========================================================================

Simulation of ``mpa_top`` at its ports on release 1.3 (commit ``866d017``)
showed two faults in how deskew handles a loss of lock in one lane. Both
are mended in ``rtl/deskew.sv`` alone, so the lane's RTL is unchanged.

Faults and mends
----------------

Overflow after a one-frame loss of frame lock
  The hold limits assumed that a held lane's queue behind its AM is empty
  when the hold starts, as at bring-up. A hold that starts at a break from
  ALIGNED begins with each early lane's share of the skew queued behind its
  AM. With 16 words of skew the earliest lane's skid buffer was already
  full, the silent-lane count ran from the first cycle of the hold, and the
  earliest lane's elastic FIFO overflowed before the held AMs were dropped.
  Deskew now holds an AM only in a lane whose skid buffer has been empty in
  some cycle since it left ALIGNED, and discards it otherwise.

A whole frame between two losses dropped
  SEARCH discarded every lane's words while any ``lane_locked`` was low.
  That flag falls about 340 rx cycles ahead of the lane's last whole
  frame, so a frame that every lane delivered whole between losses in two
  lanes two frames apart was discarded. SEARCH now looks at ``lane_ready``
  alone, and deskew no longer takes ``lane_locked``.

Overflow after losses in consecutive frames
  With the two mends above (commit ``232fb34``), a probe with losses of
  frame lock in two lanes in consecutive frames still overflowed the
  earliest lane (9 or 10 words per event at 1.000 ns, 16 words of skew).
  The held AMs of frame F+1 waited while the lane that lost F+1 passed its
  last words of F, each of which restarted that lane's silent count, and
  then for 40 more cycles. The cycle limit is now one count for the whole
  hold, of the cycles in which a held lane's skid buffer is full, and no
  lane's words restart it (commit ``ebc1a6e``).

B3: the limit of the hold's cycle count
---------------------------------------

The limit was set from probe runs outside the committed bench. A scratch
copy of the tree carried a monitor bound into ``deskew`` that printed the
hold's counts at each alignment and each expiry, and one bound into every
``elastic_fifo`` that printed each overflow. The probe cases came from the
model's case generator with 16 words of skew (the ``lowrate``
arrangement), losses of frame lock in consecutive frames, and the
committed ``lowrate`` and ``framelock`` cases. Neither the monitors nor the
probe cases are committed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - probe
     - limit
     - result
   * - ``lowrate`` at 2.000 ns, -300 to +300 ppm in steps of 100; ``framelock``
       and consecutive-frame pairs at 2.000 ns, 300 ppm fast and slow
     - 43
     - every alignment made, with at most 37 counted cycles
   * - ``lowrate`` and ``framelock`` at 1.481 ns
     - 43
     - at most 27 counted cycles at an alignment
   * - ``lowrate`` and ``framelock`` at 1.481 ns and ``lowrate`` at
       1.000 ns, 300 ppm fast and slow
     - 41
     - every alignment made, no overflow; at most 28 counted cycles at
       1.481 ns and 19 at 1.000 ns
   * - consecutive-frame pairs at 1.000 ns, -300 to +300 ppm in steps of 100
     - 44
     - no overflow
   * - the same pairs at 1.000 ns, 300 ppm fast and slow
     - 45, 46, 48, 50
     - lane 0 overflows: 3, 6, 12 and 12 words over the case
   * - the same pairs with both limits out of reach
     - 63 cycles, 31 words
     - lane 0's first overflow 61.4 ns into the hold, at about 51 counted
       cycles
   * - the pairs, ``framelock``, block lock lost at the end of a frame, and
       losses in the earliest lane, at 1.000 ns ±300 ppm and 2.000 ns
     - 41
     - no overflow and every alignment made; holds without a partner end
       51 or 52 cycles in

A true match needs the limit above 37 and the FIFO needs it at 44 or
below, so 41 leaves three cycles on each side. Both bounds are at the
testbench's fixed clock phases.

B3: the new checks on three RTL versions
----------------------------------------

``signoff run signoff/top.toml --only bench`` in work trees with the
committed bench, each with ``rtl/deskew.sv`` and ``rtl/mpa_top.sv`` of the
commit named. ``DROPS`` is given for lanes 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - check
     - release 1.3 (``866d017``)
     - first mend (``232fb34``)
     - mended (``ebc1a6e``)
   * - ``plus_framelock_no_overflow``, ``minus_framelock_no_overflow``: six
       losses one at a time, 16 words of skew
     - fail: ``DROPS`` 0x003e0000, 0x000c0002, 0x00000002, 0x00000002 at
       +300 ppm, lane 0 0x003f0000 at -300 ppm
     - pass
     - pass
   * - ``plus_framelock_pairs_no_overflow``,
       ``minus_framelock_pairs_no_overflow``: five pairs in consecutive
       frames
     - fail: lane 0 0x0063, lane 1 0x0011 in bits 31:16 at the end
     - fail: 0x00250001, 0x00050004 at +300 ppm, 0x00240001, 0x00050004
       at -300 ppm
     - pass: 0x00000001, 0x00000004, 0x00000005, 0x00000006
   * - ``twoloss_frame_between_stored``: frame F+1 between losses at F and
       F+2
     - fail: frames 4, 10 and 23 have no symbol stored
     - pass
     - pass
   * - ``twoloss_realignments_as_model``, ``twoloss_realignments``
     - fail: 6 segments where the model allows 9, ``LINK_COUNT`` 5 against
       8
     - pass
     - pass

The trace checks of ``framelock`` pass on every version, since the
overflowed words belong to frames that deskew discards anyway, so the
overflow count alone tells the versions apart. The reference model needed
no change. It presents a frame exactly when every lane outputs it whole,
which is the mended rule, and counts a loss of frame lock with block lock
kept as one lock loss in ``DROPS``, as the RTL does.

The existing twelve runs pass on the mended RTL. A probe with every
ordered pair of lanes in consecutive frames, on ``232fb34``, overflowed
lane 0 whenever the second lane was lane 2 or 3 and never when it was lane
0 or 1; the committed pairs have lane 2 or 3 second. The mended RTL
overflowed for no pair.

M7 and M8: mutants
------------------

The top's draw on the mended RTL left one survivor in control logic,
``rtl/hist_update.sv:83: '!clearing' stuck at 1`` in ``u_hist2.take_read``:
a histogram read pending during a clear takes the read port and answers
with the word that the clear is at. The ``clear`` run now replays the
``phases`` case for each lane and writes a ``HIST_READ`` of a counted word
(60 to 80) right after a clear command, so that the read is pending while
the clear runs, and requires the word as the clear left it
(``read_during_clear_lane0`` to ``3``). On the mutant in all four lanes
every lane read its count from before the clear (for example lane 2 word
60, 0x0000000200000000); on the RTL it read zero.

The second survivor came with the hold's new cycle limit:
``u_deskew.passed_count[16]`` stuck at 0, bit 1 of lane 3's word count, so
that lane 3 never reaches 24 words. The ``ppm_plus`` run's late-lane phase
had caught it while its holds ended at the word limit, but with one cycle
count for the whole hold those holds end at about the same time either
way. A further pass, ``late_relock``, puts lane 3 48 rx cycles behind lane
0 and holds lanes 0 to 2 in rx reset until frame 1, so that they lock
again on frames that lane 3 delivers whole and lane 3 passes words of a
frame ahead of its AM. With lane 3 45 to 51 rx cycles behind, the RTL never
aligns and the mutant aligns (``late_relock_never_aligned``,
``late_relock_nothing_stored``: 2,552 trace writes on the mutant). With
fresh lock alone, as in the first late-lane phase, the window was about one
rx cycle wide.

``signoff run --only mutants`` with the checks above:

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - caught
     - in control logic
     - survivors
   * - M7
     - top
     - ``bf6be32``
     - 30 of 30
     - 20 of 20
     - none (five mutants hang the ``overlap`` run and count as caught)
   * - M8
     - lane
     - ``1e298e6``
     - 27 of 30
     - 19 of 20 (one more proved equivalent)
     - as release 1.3: rx sequencer DONE held, FEC buffer ``wen_in`` held,
       ``one_error`` held, ``ring_node.synced`` without its reset

The lane's RTL and its mutant draw are those of release 1.3, and the lane's
bench changes between ``1e298e6`` and ``bf6be32`` are the ``late_relock``
pass alone. The sign-off runs of release 1.4 repeat both draws with the
same results: 27 of 30 and 19 of 20 in L14, 30 of 30 and 20 of 20 in
T20.
