T2: top clock tree balanced against the partitions
===================================================

The tree builder puts the partitions' clock pins on a macro tree of their
own and balances it against the register tree with the insertion delay
from the lane's Liberty (83 to 95 ps on core_clk's rising edge at SS in
the routed lane's view, ``min_`` and ``max_clock_tree_path``). The SRAM clock pins are taken off the net
before the tree is built (``flow/top/clock.tcl``) and put back after it
(``flow/top/post_cts.tcl``). The shared detach in ``flow/lib/clock.tcl``
could not serve here: the lane's view marks all three partition clock pins
as register clocks, so it would have detached the partitions too, and the
histogram SRAM's view does not mark ``wclk``, which would have stayed on the
root.

The first tree (lane views from its clock tree stage) read at SS with
estimated parasitics::

    core_clk flops 5050 min 331.6 max 468.1 mean 355.0
    pin u_lane0/core_clk 275.1   pin u_lane1/core_clk 220.8
    pin u_lane2/core_clk 220.7   pin u_lane3/core_clk 275.3
    sram u_trace_write.u_pair0.u_bank_east.u_macro/clk 490.8
    scan_out[5] (output)                  520.00  571.98  -51.98 (VIOLATED)

Three causes, three fixes:

- Each SRAM clock pin loads 25 fF. Hung on the leaf net of its nearest
  register, it slowed that leaf by about 100 ps, which set the top's own
  skew of 136 ps. Each SRAM now gets a clock buffer of its own, driven from
  the net that feeds that leaf's buffer.
- The macro tree drives the partitions in pairs from a buffer beside one
  pin of each pair, so the other pin had 130 um more wire and arrived 55 ps
  later. The buffer now moves to the middle of its two pins. A loop then
  adds a delay buffer in front of any pin still more than 10 ps early; none
  was needed.
- The rx chains' scan outputs were budgeted like the PHY inputs (450 ps
  after the rx_clk edge at the pin), but they leave a register behind the
  partition's own 200 ps rx_clk tree, which the top cannot count from since
  it has no rx_clk register. They now take the 300 ps that the partition
  leaves outside its own scan outputs (``constraints/top/func.sdc``,
  ``signoff/top.toml``).

After the fixes (lane views from its routed database, same estimate), in
the run that was taken on to GDS (T3)::

    core_clk flops 5050 min 329.1 max 394.2 mean 353.0
    pin u_lane0/core_clk 286.3   pin u_lane1/core_clk 286.1
    pin u_lane2/core_clk 286.3   pin u_lane3/core_clk 286.4
    sram u_trace_write.u_pair0.u_bank_east.u_macro/clk 404.1
    worst slack max 82.4
    worst slack min 14.9

.. list-table::
   :header-rows: 1

   * - figure (SS, estimated parasitics)
     - first tree
     - T2
   * - core_clk at top registers, min / mean / max
     - 332 / 355 / 468 ps
     - 329 / 353 / 394 ps
   * - core_clk at SRAM clock pins, max
     - 491 ps
     - 404 ps
   * - core_clk at partition pins
     - 221 to 275 ps
     - 286.1 to 286.4 ps
   * - core_clk at partition registers (pin plus view, rising edge)
     - 309 to 376 ps
     - 369 to 382 ps
   * - spread over top and partition registers
     - 159 ps
     - 65 ps (75 with the SRAMs)
   * - setup WNS, func
     - -52 ps (rx scan output budget)
     - +82 ps
   * - hold WNS after repair
     - 
     - +14.9 ps
   * - hold buffers
     - 5,326
     - 3,507

In an earlier run of the same scripts the partition pins came to 261 ps.
The tree builder's macro tree moves with the placement, and both results lie
inside the skew budget. The figures rest on placement estimates and on the
lane's abstract; T3 gives the routed ones. The partition registers' time
is the pin arrival plus the view's insertion delay; flat timing was not run.
