L12, T17, L13 and T18: release 1.3's layout of both levels
===========================================================

Release 1.3 changes the RTL of both levels (deskew's hold limits and its
exit from ALIGNED, the lane's gap word after its last whole frame, the
ring handshakes across a core reset) and the lane's flow (the rxd capture
flops on one leaf), so both levels were laid out again. The bench checks
of the RTL changes are recorded in run B2 and the capture-flop flow in run
C1.

Builds
------

L12 and T17 are ``make -j3 -k signoff THREADS=8 SIGNOFF_FLAGS=--record``
in a fresh clone. The lane was synthesized and floorplanned at commit
``3ed2248``, placed, routed and taken through the ECO at ``d1ee71e``
(``make lane-floorplan``, then ``make lane-eco``), and the sign-off run
started at ``d24a2eb``. Neither later commit changed anything that the
stages before it read. L12 signed off (SIGNOFF PASS, 28 checks), but the own clock report
failed five of the lane's clock gate subtrees::

    FAIL  lane slow rx_clk gate u_elastic_fifo.g_entry[7].u_entry_gate.u_cell subtree 77.6 ps
          to u_elastic_fifo.entry[253]$_DFF_P_/CLK over 34 flops, 0 memory pins and 0 other
          loads through 2 buffers (limit 75)

and ``g_entry[15]``, ``[5]``, ``[6]`` and ``[1]`` at 76.9, 76.8, 76.7 and
75.3 ps. Each elastic FIFO entry gate drives 34 flops spread over the
whole FIFO through two BUFx12 leaf buffers in LVT. C1, the same flow on
release 1.2's lane RTL, read at most 72.9 ps, so the spread of the entry
flops in L12's placement is what moved them. In a session on L12's routed
database, swapping the two leaf buffers of each of those gates to SLVT
took them to 68.8 to 71.0 ps, with the same footprint and wires. The lane's
ECO now does this for every gate subtree over 72 ps at SS before its
repairs (``flow/lane/eco.tcl``).

T17 was stopped after global routing, because its lane views were L12's.
L13 is L12's routed lane taken through the new ECO, and T18 is the top
built again from synthesis on L13's views, by one ``make -j3 -k signoff``
at commit ``6c1545a``. That commit also makes the lane's views depend on
its ECO result: the first attempt at this build kept the views that
existed and went on with T17's top, and was stopped when that was seen.

T18's layout through the tree stage is T17's: the views of L12 and L13
differ only in rx_clk's clock tree path of the Liberty views (latest
216.4 ps against 210.1 ps at SS), which no stage of the top's placement
and tree reads, and the flow's logs give the same database checksum at
every stage from floorplan to ``4_1_cts`` (``700dce04b94c988ca07b``).

The lane's ECO
--------------

On L12's routed database the gate trim acted on 15 elastic FIFO entry
gates over 72 ps, each by about 6.4 ps::

    gate trim: u_elastic_fifo.g_entry[15].u_entry_gate.u_cell 76.9 to 70.4 ps at SS
    gate trim: u_elastic_fifo.g_entry[1].u_entry_gate.u_cell 75.3 to 68.8 ps at SS

L13's worst gate subtree is 71.8 ps. Its sign-off hold rose from +10.5 to
+12.4 ps. Setup stays at +70.7 ps on both, on the path from
``u_fec_correct.cw_valid`` to ``u_descramble.raw_data[34]``; L11 read
+220.3 ps on the elastic FIFO's read-out, and C1 +203.0 ps, so this path
moved with L12's placement, which the capture flops' block changed.

The top's ECO
-------------

The first round's clock steps found no register clock pin over 60 ps and
left the port registers within 28.5 ps. The memory trim acted on seven
memory clocks, among them trace pair 0's two banks::

    memory_trim: u_trace_write.u_pair0.u_bank_east.u_macro/clk at -44.3/-12.9 ps (SS/FF), now -8.0/+0.4 ps
      after clkbuf_... BUFx12_ASAP7_75t_R, clkfeed_... BUFx12_ASAP7_75t_R, u_trace_write.u_pair0.u_bank_east.u_gate.u_cell ICGx2_ASAP7_75t_R
    memory_trim: u_trace_write.u_pair0.u_bank_west.u_macro/clk at -16.1/+6.4 ps (SS/FF), now -22.4/+4.1 ps
      after clkfeed_... BUFx12_ASAP7_75t_SL

The repairs took setup from +50.1 to +46.7 ps and hold from -16.7 to
+1.4 ps at FF (the ECO's own figures on the extraction) with 28 hold
buffers, and the second round found nothing to mend.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - L13 and T18
   * - sign-off verdict
     - lane PASS (28 checks), top PASS (29 checks)
   * - lane setup SS, hold FF (sign-off)
     - +70.7 ps, +12.4 ps
   * - top setup SS, hold FF (sign-off)
     - +46.7 ps on the trace read-out (``bank_three[0]`` to ``read_data[72]``), +1.4 ps
   * - power (sign-off, workload at TT)
     - lane 9.83 mW, top 88.1 mW
   * - hold buffers, tree stage and global routing
     - 850 and 214 (T15: 1,063 and 109)
   * - rxd capture flop spread (own clock report)
     - 2.0 ps at SS, 2.2 ps at FF
   * - gate subtrees (own clock report, SS)
     - lane at most 71.8 ps; top at most 69.9 ps, and 94.3 ps at trace pair 0 east (FAIL)
   * - top memory clocks (own clock report)
     - SS -22.6 (trace pair 0 west, FAIL) to -1.3 ps, FF -17.3 to +4.3 ps
   * - lane FEC buffer clocks against their writers (SS)
     - +32.0 ps (rclk), +34.3 ps (wclk), no limit in the lane
   * - flat timing, whole design (SS setup, FF hold)
     - +46.7 ps, +1.4 ps; rxd capture setup +211.7 ps, hold +97.0 ps
   * - Gray pointer spread report
     - worst bit 106.8 ps, widest spread 96.8 ps (PASS)

The two clock report misses come from the ECO's memory trim. Pair 0's
east bank clock was 44.3 ps early at SS on the routed top, and the trim
slowed it by taking its gate and buffers to RVT, which put 94.3 ps between
the gate's clock input and the bank's clock pin. Pair 0's west bank read
-16.1 ps at SS and +6.4 ps at FF, 22.5 ps apart in a window 25 ps wide, and
the trim that brought FF inside took SS 2.6 ps outside. Both are listed in
``signoff/pending``. No further attempt was made on them in this release.

The ``--release`` runs were not made on this build.
