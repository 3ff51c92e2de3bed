L7 and T9: release 1.1, clock gating
====================================

Release 1.1 adds clock gates to both levels (Molerat-PA specification,
Clock gating): one gate on each SRAM clock pin, enabled by that port's own
access strobe, 72 register gates in the lane and 185 in the top's own
logic. The testbench and the workload are those of release 1.0, so the
power figures below come from the same stimulus.

L7 is the lane built from the RTL and flow of ``5883cfb``, stage by stage
in one ``build/`` (placement with ``THREADS=4``, then
``make lane-eco THREADS=8``), and signed off by
``signoff run -j 4 signoff/lane.toml --record`` at ``cce0be5``, which
changes only the top's flow and the ECO's clock-sink repair, and with the
crossing entry below. T9 is the top built from ``cce0be5`` with the L7
abstract (``make lane-abstract``, then
``make top-eco THREADS=8``). Neither was built by one ``make signoff`` from
an empty ``build/``, so the release's build run is still to be made.

Lane
----

The first whole lane run failed two checks. ``crossings`` found that
synthesis now shares the event FIFO's Gray write pointer top bit with the
register ``shown_bin[3]`` and no longer shares the elastic FIFO pointers'
top bits with their binary counts::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_event_fifo.shown_bin[3] (rx_clk) to u_event_fifo.u_sync_wr_gray.stage1[3] (core_clk)
    fail synchroniser/u_elastic_fifo.wr_gray: u_elastic_fifo.wr_bin[5], u_elastic_fifo.rd_bin[5]: matches no crossing that an earlier entry has not taken

The synchronizer entry in ``signoff/lane.toml`` was changed to name
``shown_bin[3]`` and drop the two binary bits. ``record`` failed because
the figures had moved, which the ``--record`` run then renewed. The second
whole run gave::

    SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (L6)
     - release 1.1 (L7)
   * - power, workload at TT (sign-off)
     - 18.2 mW
     - 9.75 mW (goal 14.0)
   * - synthesized cells (sign-off ``synth_cells``)
     - 29,473
     - 25,432 (goal 28,400)
   * - clock gates
     - 0
     - 74 (2 memory, 72 register)
   * - hold buffers added at the clock tree stage
     - 1,308 (L3)
     - 3,456
   * - setup, func, SS (sign-off)
     - +162.3 ps
     - +212.5 ps
   * - hold, worst, FF (sign-off)
     - +11.4 ps
     - +5.3 ps
   * - rx_clk insertion, own clock report, SS
     - 221.2 ps
     - 287.4 ps (limit 350)
   * - rx_clk skew, own clock report, SS
     - 18.6 ps
     - 117.2 ps (limit 80, missed)
   * - core_clk insertion and skew
     - 102.1 ps, 9.8 ps
     - 82.7 ps, 2.7 ps
   * - utilization, final database
     - 62.4%
     - 60.0%
   * - scan chains
     - 4 chains, 116 to 1,954 flops
     - the same lengths, shift check passes

Most of the new hold buffers sit on scan links between flops behind
different gates (``SI`` pins of elastic FIFO entries in the clock tree
stage's repair log), whose clocks now differ by the gate and its leaf
buffers.

Power by kind of cell, from the power check's per-instance table
(``power/instances.tsv``) by ``scripts/power_breakdown.py``. Release 1.0's
row is the same table of a rebuild of release 1.0's RTL and flow made
before this release, read by hand, and is not in ``runs/``. The memories'
figures include the 2.0 mW IR allowance that sign-off adds for the FEC
SRAM. The SRAM views are typical-only, so the memory figures and the
saving are estimates.

.. list-table::
   :header-rows: 1

   * - lane
     - total
     - memories
     - registers
     - clock tree
     - clock gates
     - logic
   * - release 1.0
     - 18.2 mW
     - 7.5
     - 5.2
     - 4.8
     - 0
     - 0.75
   * - release 1.1 (L7)
     - 9.75 mW
     - 2.64
     - 3.11
     - 3.22
     - 0.04
     - 0.73

Register power by unit (mW, release 1.0 from the same rebuild where it was
read):

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - release 1.0
     - release 1.1
   * - ``elastic_fifo``
     - 1,189
     - 1.43
     - 0.21
   * - ``fec_solver``
     - 702
     - 0.89
     - 0.27
   * - ``block_sync``
     - 432
     - 
     - 0.61
   * - ``descramble``
     - 429
     - 
     - 0.58
   * - ``fec_frame``
     - 353
     - 
     - 0.44
   * - ``fec_correct``
     - 285
     - 
     - 0.37
   * - ``fec_buffer``
     - 178
     - 
     - 0.24
   * - ``event_fifo``
     - 131
     - 
     - 0.09
   * - ``lane_regs``
     - 419
     - 
     - 0.07

Own checks on L7: utilization 60.0% (PASS), scan shift through all 4
chains (PASS), four-state with the lane netlist not yet run on L7. The
clock report fails three ways, each listed in ``signoff/pending``:

- rx_clk skew 117.2 ps against 80 ps, from an ungated counter flop of
  ``fec_correct`` to an elastic FIFO entry behind its gate.
- 32 of 74 gates exceed the 75 ps budget for a gate and its subtree, all
  of them elastic FIFO entry gates (82.7 to 101.2 ps). Each drives 34 flops
  through three leaf buffers that the flow adds after the tree. The other
  42 gates read 33 to 66 ps.
- The memory clock offset is not read, because the flow raises both FEC
  buffer gates one level above the leaf beside which the report looks for
  flops. After the tree and before that raise, the flow read both SRAM
  clock pins 10.8 and 11.0 ps ahead of their leaf's registers.

The skew and the gate subtrees are the same cause. The next attempt is a
gate that drives its 34 flops directly, or a tree built on the gated nets
with the gates as its roots. Neither was run.

Top
---

T9 was built with ``make top-eco THREADS=8`` from the L7 abstract. The
clock tree stage added 5,239 hold buffers (T5 of release 1.0: 4,121),
global routing 508 and the ECO 37. Global routing had no overflow. The
ECO's clock-sink repair gave two gated nets and two leaf nets a leaf
buffer of its own, fed from the gate's output or from the old leaf's
input. The ECO read::

    ECO figures: routed 32.4 316.6 -14.4 -28.0 0 5 14 0 144777
    ECO figures: extracted 32.3 317.7 0.6 7.6 0 0 0 0 144861

and the second round found no hold miss. The whole sign-off run
(``signoff run -j 4 signoff/top.toml --record``, at ``cce0be5``) gave::

    fail port_skew/func/SS/core_clk: 0.06355 ns (at most 0.05), u_trace_write.u_pair0.bank_enable[1]$_SDFF_PN0_/CLK at 0.3942, mean 0.3307
    fail read/func: constraints/top/crossings.sdc:22, constraints/top/crossings.sdc:24: instance 'u_top_regs.ring_pattern_word*' not found
    fail unlisted/func: 512 crossings with no [[crossing]] entry: u_top_regs.ring_mask_flat[9] (ring_clk) to u_top_regs.trigger_mask[9] (core_clk), ...
    SIGNOFF FAIL top (not signed off): 26 passed; failed: crossings, clocks, sdc

The last two come from one cause. The Icarus-readable select added to
``top_regs`` makes synthesis name the ring-side pattern and mask flops by
their packed view (``ring_pattern_flat``, ``ring_mask_flat``), which the
constraints and the crossing list did not name. Both were mended after the
run. ``signoff run signoff/top.toml --only crossings`` on T9 then passed,
and the whole run was not repeated. The port skew is the register that
release 1.0's ECO also had to move, and the repair now made it later. It
stays in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (T8)
     - release 1.1 (T9)
   * - power with four partitions (sign-off)
     - 170.6 mW
     - 87.0 mW (goal 130.0)
   * - the top's own instances
     - 57.7 mW
     - 8.03 mW
   * - synthesized cells
     - 30,669
     - 21,738
   * - clock gates
     - 0
     - 201 (16 memory, 185 register)
   * - setup, func, SS (sign-off)
     - +46.0 ps
     - +32.3 ps
   * - hold, worst (sign-off)
     - +5.4 ps
     - +0.6 ps
   * - partition clock pins, own clock report, SS
     - 118 to 171 ps (T6)
     - 14.8 to 21.1 ps
   * - core_clk insertion and skew across the hierarchy (flat, SS)
     - 369.1 ps, 67.9 ps
     - 420.0 ps, 100.5 ps (limit 100, missed)

``power_mw`` adds the four partitions at L7's 9.75 mW and the SRAMs' IR
allowances (40 mW) to the top's own 8.03 mW. The top's own power by kind,
from ``scripts/power_breakdown.py`` (release 1.0 from the rebuild named
above):

.. list-table::
   :header-rows: 1

   * - top's own
     - total
     - memories
     - registers
     - clock tree
     - clock gates
     - logic
   * - release 1.0
     - 57.7 mW
     - 44.6
     - 6.5
     - 6.0
     - 0
     - 0.53
   * - release 1.1 (T9)
     - 8.03 mW
     - 2.01
     - 1.79
     - 3.02
     - 0.10
     - 1.10

Register power by unit in T9: ``header_match`` 0.75 mW (559 flops, its
symbol pipeline loads every cycle and is not gated by the plan's rules),
each lane strip 0.13 to 0.15, ``trace_write`` 0.14, ``deskew`` 0.08,
``top_regs`` 0.07 (1,786 flops, 1.0's largest group), ``mtp_track`` 0.04.

Own checks on T9 with L7: SLVT 6.0% (top), 6.2% overall, channels
5.94 um, every partition clock pin within 60 ps (14.8 to 21.1 ps). The
clock report fails on the lane items above in every copy, on core_clk skew
across the hierarchy (100.5 ps), on 10 of the top's 201 gates (75.0 to
125.9 ps) and on the memory offsets, which it does not read (each listed in
``signoff/pending``). Flat timing, the spread report, the scan shift of the
top, the four-state runs on the netlists and the views were not run on
T9.

Not done
--------

- No ``make signoff`` from an empty ``build/`` at one commit, and no
  ``--release`` run at either level.
- The lane's second clock-tree version (commit ``b6bee9b``: gates driving
  up to 17 flops, scan chains stitched gate by gate) gave rx_clk skew
  66.0 ps, a worst gate subtree of 73.1 ps and 1,256 hold buffers on a
  trial build outside this record, with the own clock report passing on
  it. It changes the top's scan stitching too, and neither level of this
  record was built with it.
