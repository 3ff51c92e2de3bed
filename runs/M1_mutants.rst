M1: the bench against the surviving mutants
===========================================

Eight mutants had survived the bench at the two levels (lane 26 of 30 and
19 of 20 in control logic, top 27 of 30 and 20 of 20, in the CI runs before
this one). Five of them changed the design only when a lane's FIFOs are
held while its rx side runs, which happens when an rx reset ends while
``ring_rst_n`` is still low, or when the rx side lags its core side, which
happens when the PHY stops ``rx_clk`` during an rx reset. Neither case was
specified or run.

Cause and fix
-------------

The specification now defines both cases (FIFO resets, An rx reset that
ends during a ring reset), and gives the lane timing that places such
resets to the cycle. The reference model keeps the first 32 words and 8
events of a held lane and chooses, from the start of the block search, rx
releases after which every lane outputs from the same frame. The new case
``overlap`` and the bench's twelfth run hold every lane twice: a short hold
that ends while lane 0, which starts 22 to 27 words ahead, has dropped its
first words and the others have not, and a long hold of six frames in which
lane 0 posts 16 events. In ``rx_resets`` the recovered clock of lanes 0 and
3 now stops 5 ns into the reset and restarts 40 ns after the release.

The run checks each lane's ``DROPS`` after both holds, the counters and
histogram against the model, four realignments, no trace entry while the
lanes are held, and a trace of five segments, each hold leaving frame
words 1 to 30 of its first frame. The mutants were killed as follows:

.. list-table::
   :header-rows: 1

   * - mutant
     - killed by
   * - lane: event FIFO accepts one event at 7 entries without a request
     - ``overlap``: lane 0 ``DROPS`` 0xFFFF0000 against 0x08FF0000
   * - lane: elastic FIFO gap word after an overflow never written
     - ``overlap``: trace entries of frame 10 from word 31 on match no frame
   * - lane: ring reset synchronizer releases one ring cycle early
     - ``overlap``: lane 0 drops no word in the short hold, four
       realignments read as three
   * - top: lane 1 ready without a landed configuration
     - ``overlap``: words dropped in lanes 0, 2 and 3 after the short hold
   * - top: lane 1 elastic FIFO rx side never clears its pointers
     - ``overlap``: lane 1 drops words in the short hold, which then leaves
       11 entries instead of 30
   * - top: lane 3 event FIFO core side sees its rx side as done
     - ``rx_resets``: lane 3 never realigns after its clock stop

``make mutant-proofs`` shows the lane's ``one_error`` mutant equivalent
(Molerat-PA open items, Bench and mutants), and the DONE condition of the rx sequencer is
not reached by any reset of the specified length.

Results
-------

``signoff run signoff/lane.toml --only bench,mutants,coverage`` and the
same for the top, each with ``--out`` under the build folder::

    PASS  mutants      2 of 2 items passed, 126 s
            note: survivor 14 (all): rtl/fifo_reset_seq.sv:38: u_elastic_fifo.u_wr_seq.done stuck at 1 in ...
            note: survivor 20 (all): rtl/fec_solver.sv:141: u_fec_solver.g_codeword[1].one_error stuck at 1
    mutants all 93.333 % (at least 85), 28 of 30 caught
    PASS  mutants      2 of 2 items passed, 277 s        (top)
    mutants all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - figure
     - lane before
     - lane M1
     - top before
     - top M1
   * - mutants caught, all
     - 26 of 30
     - 28 of 30
     - 27 of 30
     - 30 of 30
   * - mutants caught, control
     - 19 of 20
     - 20 of 20
     - 20 of 20
     - 20 of 20
   * - line coverage
     - 99.05%
     - 99.76%
     - 98.51%
     - 99.05%
   * - branch coverage
     - 98.23%
     - 99.56%
     - 97.83%
     - 98.78%
   * - simulation time of all runs
     - 4.0 s
     - 3.8 s
     - 3.9 s
     - 4.5 s

Not run: the gate-level runs (``gatesim``) of the new run and of the
changed ``rx_resets``, which need the synthesized and final netlists, and
CI's whole sequence. The short hold's timing rests on cycle counts of the
RTL at 1.0 ns clocks.
