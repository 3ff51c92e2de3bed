T11 read again before release 1.2
=================================

Before the top's clock flow changes for release 1.2, we went back over the
release 1.1 top of run T11 (built at ``1a5b821``, signed off at +7.9 ps of
setup at SS). Nothing was rebuilt. We read T11's sign-off reports, the
flow's logs and five of its databases: the placed top, the top after the
clock tree, after global routing, routed before the ECO (with the flow's
own extraction) and after the ECO (the database signed off). Timing
sessions read the platform's WC Liberty with the ICG mend that the own
checks use, the SRAM views, L9's slow lane view, ``constraints/top/func.sdc``
with propagated clocks and OCV. On T11 after the ECO our session gives the
same worst setup as sign-off (+7.884 ps at ``u_trace_write.read_data[47]``).
The T10 databases were read the same way for comparison.

Setup at SS by class
--------------------

Sign-off's own report (``timing/func/SS``, worst slack of each of its
14,234 setup endpoints with that path's startpoint) gives every class below
but the trace read-out. A read-out register's worst path starts at the bank
select register, so the paths from the banks themselves were timed in our
session, pair by pair.

.. list-table:: T11 after the ECO, func, SS
   :header-rows: 1

   * - class
     - worst slack
     - worst path
     - source
   * - read-out select to ``u_trace_write.read_data``
     - +7.9 ps
     - ``u_trace_write.bank_three[0]`` to ``read_data[47]``
     - sign-off
   * - ports, outputs (inputs)
     - +100.9 ps (+197.1 ps)
     - ``u_lane1/scan_out[0]`` to ``scan_out[4]`` (``scan_in[14]`` to ``u_lane3/scan_in[2]``)
     - sign-off
   * - histogram SRAM inputs
     - +132.5 ps
     - ``u_hist1.forward`` to ``u_hist1`` SRAM ``wdata_in[24]``
     - sign-off
   * - trace read-out from a bank, pair 3 (0, 1, 2)
     - +144.6 ps (+276.0, +475.3, +325.0)
     - pair 3 west bank ``rd_out[47]`` to ``read_data[47]``
     - our session
   * - clock gate enables
     - +145.4 ps
     - ``u_strip1.u_payload.head_data[33]`` to ``u_strip0`` head gate
     - sign-off
   * - flop to flop in the top
     - +160.0 ps
     - ``u_strip1.u_payload.head_data[33]`` to ``u_strip0.u_payload.head_data[2]``
     - sign-off
   * - histogram SRAM outputs
     - +254.8 ps
     - ``u_hist3`` SRAM ``rdata_out[36]`` to ``u_top_regs.hist_held[36]``
     - sign-off
   * - trace bank writes
     - +533.7 ps
     - ``u_trace_write.u_pair3.stored_data[7]`` to its east bank
     - sign-off
   * - partition outputs, inputs
     - +647.5 ps, +653.5 ps
     - ``u_lane3/pay_data[4]``; ``u_strip3.pay_credit`` to ``u_lane3``
     - sign-off

Only one class lies within 100 ps of the limit. Every one of the 128
``read_data`` registers takes its worst path from the bank select of the
read-out multiplexer (118 from ``bank_three[0]``, 10 from ``bank_three[1]``),
and the 30 worst lie at +7.9 to +53.7 ps. Clock skew against the path makes
the loss, not its logic::

    24   42.7231  0.0805  0.0569  0.2851 ^ clkbuf_5_15_0_core_clk_regs/Y (BUFx8_ASAP7_75t_L)
     1    1.2086  0.0173  0.0699  0.3550 ^ clkstep_97/Y (BUFx4_ASAP7_75t_L)
     2    2.3785  0.0117  0.0262  0.3812 ^ clkbuf_leaf_277_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
    ...
    10   19.8498  0.0424  0.0400  1.2386 ^ clkbuf_5_30_0_core_clk_regs/Y (BUFx8_ASAP7_75t_L)
     1    1.0303  0.0119  0.0283  1.2669 ^ u_trace_write.read_data_slice[1].u_read_data_gate.u_cell/GCLK (ICGx2_ASAP7_75t_L)
    32   19.9158  0.0318  0.0300  1.2969 ^ clkbuf_gate_u_trace_write_read_data_slice_1__u_read_data_gate_u_cell/Y (BUFx12_ASAP7_75t_L)
                                  0.0079   slack (MET)

The free select register is clocked at 381.5 ps and the gated read-out
register at 300.0 ps, so 81.5 ps of skew goes against the path. The
select register's step buffer (``clkstep_97``) takes 69.9 ps where a
register gate takes 28 ps. It stands 36 um from its level-5 buffer, which
drives 24 loads over 118 um of wire with an 80 ps slew.

Routed and before the ECO, the same path read -17.7 ps with the same two
clock arrivals (381.5 and 300.1 ps), so the ECO's setup repair won its
25.6 ps on the data path and left the skew. The per-endpoint
slacks of T11 before the ECO equal T10's at every one of the 14,268 setup
endpoints in our session, and the classes after the ECO differ from T10's
by at most 0.9 ps, save the port class (T10 +178.4 ps).

Setup lost between T9 and T10
-----------------------------

T9 (built at ``cce0be5``) closed at +32.3 ps and T10 (built at
``b562523``) at +7.6 ps. The loss was already there before the ECO. T9's
routed top read +32.4 ps in the flow, T10's -17.7 ps, and T10's ECO
won back 25 ps. The ECO code that changed in between ran only after routing.

Between the two commits the top's own flow scripts (``flow/top``, its
``config.mk``, ``flow/lib/eco.tcl``) did not change. Three changes reach the
top's build before its ECO:

- Scan stitching groups the flops of each clock gate
  (``scripts/scan_insert.tcl``, ``b6bee9b``). The top's chains 16 to 19 are
  stitched by it after global placement, so every later stage differs. It
  is the one change aimed at scan-link hold, and the tree stage's hold
  buffers fell from 5,239 to 3,445 between the two runs.
- The lane abstract is L8 instead of L7, with the lane's second clock tree.
  The top's tree builder balances the partitions' clock pins with the
  insertion delay of that view.
- The crossing constraints name the packed ring pattern and mask
  registers (``4ed29b8``). On T9's sign-off these names matched nothing.

``flow/lib/clock.tcl`` also changed, but only in procedures that the lane
calls. What could not be settled is which of the three made the loss, and
whether T9's worst path was this read-out select path. T9's database and
timing reports no longer exist, and its run record names no path. T10 and
T11 do not tell the changes apart, since both have all three. A rebuild of
the top at ``b562523`` with the L7 abstract would separate the lane view from
the stitching, and was not made.

Trace bank clocks
-----------------

The flow's post-CTS step takes the candidate nets that feed the gate or
leaf step of a bank's own registers. It feeds the bank's gate from the one
whose driver stands nearest the bank's clock pin, and places the gate and
its BUFx12 at that pin. The registers that write a bank (its pair's
stage-two data, address and enables, 138 flops) stand between y = 177 and
396 um for every pair, beside the banks of pairs 1 and 2. Pair 0's clock
pins lie at y = 494 um and its writers at y = 332 to 396 um. Pair 3's pins
lie at y = 105 um and its writers at y = 177 to 224 um. The read-out
register stands at y = 271 um. So every candidate driver for an end pair
lies 114 to 151 um from the pin, and the wire runs on the gate's clock
input, on a tree net that it shares with other loads. Both gates of a pair
hang on the same net.

.. list-table:: Trace bank clock feed, T11 after the ECO (our session at SS)
   :header-rows: 1

   * - pair
     - feed net (loads, wire)
     - gate from feed driver
     - gate from writers' centre
     - driver out, gate CLK (slew), GCLK, buffer out, pin
     - pin against writers
   * - 0
     - ``clknet_5_23_0`` (7, 155 um)
     - 116, 127 um
     - 132, 141 um
     - 271.5, 307.2 (120), 336.1, 374.7, 376.8 ps
     - +33.3, +33.1 ps
   * - 1
     - ``clknet_5_18_0`` (14, 69 um)
     - 4, 15 um
     - 26, 35 um
     - 275.2, 279.2 (60), 304.5, 342.7, 345.2 ps
     - +4.0, +3.8 ps
   * - 2
     - ``clknet_5_11_0`` (21, 200 um)
     - 8, 19 um
     - 26, 35 um
     - 286.8, 296.4 (106), 324.7, 362.6, 364.9 ps
     - +16.2, +16.4 ps
   * - 3
     - ``clknet_5_11_0`` (21, 200 um)
     - 121, 132 um
     - 97, 107 um
     - 286.8, 354.6 (224), 387.6, 426.5, 428.7 ps
     - +77.0, +76.7 ps

Stages are given for the west bank. The gate and buffer stand 1 um apart
and the pin wire is under 2 um. The own clock report's +31.2/+31.5 ps
(pair 0) and +78.8/+79.1 ps (pair 3) compare the pin with 266 registers,
the writers and the read-out registers. The table compares it with the 138
writers alone. The offset is made in three places:

- the feed wire from the level-5 buffer to the gate: 36 ps at pair 0 and
  68 ps at pair 3, against 4 ps at pair 1
- the gate's clock slew that the wire leaves (120 and 224 ps), which also
  slows the gate (29 and 33 ps, against 25 ps at pair 1)
- from the gate's clock pin to the memory pin, the gate, its BUFx12 and
  the pin wire take 66 ps (pair 1), 70 ps (pair 0) and 74 ps (pair 3),
  against 62 ps for the read-out register's gate and leaf

Pair 0's feed net is the one above ``clkstep_53``, the step of leaf 215,
which clocks ``u_trace_write.u_pair0.bank_enable[0]`` and ``[1]``. So
the bank clock was not fed from the read-out side. It came from its own
writers' net. The distance remains because the writers' cluster stands 100
to 140 um from the end pairs' clock pins, and feeding from the stage-two
cluster alone will not remove it. The wire must then lie after the gate
and a strong buffer instead of on a shared tree net, or the cluster must
move to the bank.

Register clock pins over 60 ps before the ECO
---------------------------------------------

The ``71`` in the flow's figures (``ECO figures: routed -17.7 313.2 -15.5
-0.3 2 39 71 0 143668``) is OpenSTA's count of max-slew violations on the
flow's own constraints. It counts pins over the Liberty limit of 320 ps,
and they are data pins, not clock pins. In our session on T11 before the
ECO the same count is 65, all data pins (the worst ``_25662_/C`` at
348.2 ps). Register clock pins over 60 ps at SS number 17, on five nets,
the same 17 that the ECO's clock-sink repair listed::

    repair_clock_sinks: u_deskew.symbol_tag[0]$_DFF_P_/CLK slew 150.6 ps on clknet_gate_u_deskew_lane_0__u_symbol_gate_u_cell
    repair_clock_sinks: u_trace_ctrl.write_address[5]$_SDFFE_PP0P_/CLK slew 90.8 ps on clknet_leaf_247_core_clk_regs
    repair_clock_sinks: u_trace_write.u_pair0.bank_enable[0]$_SDFF_PN0_/CLK slew 95.1 ps on clknet_leaf_215_core_clk_regs

.. list-table:: T11 before the ECO, register clock pins over 60 ps at SS
   :header-rows: 1

   * - driver
     - kind
     - fanout
     - wire, farthest load
     - pins over, worst
   * - ``clkbuf_gate_u_deskew_lane_0__u_symbol_gate_u_cell``
     - gated leaf
     - 34
     - 150 um, 115 um
     - 2, 150.6 ps
   * - ``clkbuf_gate_u_strip2_u_payload_entry_0__u_entry_gate_u_cell``
     - gated leaf
     - 34
     - 90 um, 19 um
     - 11, 65.0 ps
   * - ``clkbuf_gate_u_trace_write_one_data_slice_0__u_one_data_gate_u_cell``
     - gated leaf
     - 32
     - 96 um, 65 um
     - 1, 70.0 ps
   * - ``clkbuf_leaf_247_core_clk_regs`` (behind ``clkstep_0``)
     - tree leaf
     - 6
     - 113 um, 86 um
     - 1, 90.8 ps
   * - ``clkbuf_leaf_215_core_clk_regs`` (behind ``clkstep_53``)
     - tree leaf
     - 3
     - 85 um, 85 um
     - 2, 95.1 ps

No step buffer drives a register directly. Two of these are gated leaves
whose one BUFx12 serves flops spread over 65 to 115 um. The strip 2 entry
leaf is compact but carries 34 flops on 90 um of wire. The two tree leaves
each hold a few registers that stand 85 um from the rest of their leaf.

Hold buffers by class
---------------------

``scripts/hold_classes.tcl`` counts the hold buffers that are new in one
database against an earlier one. Each buffer is classed by the capture pins
in its fanout, found through combinational cells up to the first flop,
gate, macro or output port. A buffer whose fanout reaches pins of more than
one class counts as mixed. The script stops with an error on a missing or
unreadable database, on a buffer that drives nothing or whose fanout it
cannot follow, and when no buffer was added::

    HOLD_BEFORE=.../3_place.odb HOLD_AFTER=.../4_cts.odb openroad -no_init -threads 4 -exit scripts/hold_classes.tcl

.. list-table:: T11 hold buffers
   :header-rows: 1

   * - class
     - tree stage (4_cts against 3_place)
     - global routing (5_1_grt against 4_cts)
   * - scan link (SI)
     - 1,269
     - 178
   * - flop to flop (D)
     - 341
     - 93
   * - memory pin
     - 1,143
     - 90
   * - partition pin
     - 20
     - 0
   * - other
     - 0
     - 0
   * - mixed
     - 672
     - 22
   * - total
     - 3,445
     - 383

The totals equal the repair log's ``Inserted 3445 hold buffers`` and
``Inserted 383 hold buffers``. At the tree stage the mixed buffers reach
memory pins and scan links (245), flops and memory pins (250), flops and
scan links (76), all three (74), and 27 others. The scan flops have one
output (QN), so a flop whose output feeds both a bank or histogram input
and the next scan link drives both from one net. The structure cannot tell
which of these pins the buffer was added for. Hold slack per pin would,
and was not read. Memory pins take a third of the tree stage's buffers,
which fits the memory clocks that land after their registers.

Not done
--------

- T9 could not be read, so the setup loss is pinned to three changes but
  not to one of them.
- Hold slack at FF was not read on any database, and the mixed class is
  not resolved.
- Memory-pin hold buffers were not split by memory (trace banks against
  histogram files).
