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
