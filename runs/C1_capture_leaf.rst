C1: the lane's rxd capture flops on one leaf
============================================

The requirements hold a lane's 20 rxd capture flops within 30 ps of each
other. Until release 1.3 the lane floorplan only ordered the rxd pins so
that the flops could share a leaf, and no check measured their spread.

C1 built the lane in a work tree, first with the release 1.2 flow to the
tree stage, then with the new flow to the ECO stage (``THREADS=6``). The
own clock report's new lane item reads the late rx_clk arrival at each flop
that ends a timed path from an rxd port, at SS and at FF in separate
sessions.

Cause
-----

With the release 1.2 flow the flops lay spread over 7.3 um beside the pins
on three BUFx12 leaves (``clknet_leaf_19``, ``20`` and ``21``). Those
leaves happened to arrive within 1 ps of each other, but nothing held them
so. Placing the flops as a block of 2 by 10 beside the west core edge,
centred on the rx_clk pin, did not suffice by itself: the tree builder
split the block over three leaves (57, 56 and 20).

Fix
---

After detailed placement the flops are put in that block in the pins'
order and legalized, and the mirroring is optimized again, since
legalization undid it and cost 2% of wire length (``flow/lane/place.tcl``).
After the tree, and before the constraints are read again and timing is
repaired, the 20 flops are moved onto one new leaf buffer, a copy of the
leaf that drove most of them, fed from that leaf's input net and placed at
their centre. Leaves left without a register are removed with their dummy
loads (``flow/lane/post_cts.tcl``, ``flow/lib/capture.tcl``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - 
     - release 1.2 flow
     - C1
   * - spread at the tree stage, placement parasitics, SS / FF
     - 1.0 / 0.7 ps
     - 0.4 / 0.5 ps
   * - spread routed and after the ECO stage, SS / FF
     - not built
     - 1.3 / 1.4 ps
   * - leaves that drive the 20 flops
     - 3
     - 1 (``clkbuf_capture``)
   * - hold buffers at the tree stage
     - 1,256
     - 1,243
   * - rxd input and hold buffers, all 20 bits
     - 271
     - 260

Sign-off's timing checks on C1's routed database (``--only`` timing
checks, base variant) passed, with port-register skew 10.7 ps and rx_clk
skew 59.6 ps. The own clock report after the ECO gave rx_clk insertion
228.0 ps and skew 65.1 ps (L11: 228.7 and 65.9 ps). Setup was +203.0 ps at
SS, on the elastic FIFO's read-out, which the capture flops do not touch,
and hold +8.7 ps at FF (L11: +220.3 and +10.8 ps). ``make
lane-check-floorplan`` and ``make lane-early`` passed on C1's placement.

The item fails above 30 ps, and also when it finds other than 20 flops, a
flop without rx_clk or an rxd path that ends elsewhere. Its unit tests
show it failing on a spread of 31.0 ps and on 19 flops. On a synthetic lane
with one flop behind four extra clock buffers it read 87.8 ps at SS and
47.3 ps at FF, and failed.

The clock report reads the spread on the lane alone. At the top each copy
adds one delay to all 20 flops of that copy, which the report does not
read again.
