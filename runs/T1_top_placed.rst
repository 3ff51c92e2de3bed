T1: top floorplan and placement
===============================

The top was synthesized at ``NUM_TRIGGERS`` = 2 and placed against the lane's
views (first from its placed database, then from its clock tree, then from
its routed database, ``make lane-abstract``). Synthesis gave 30,784 cells, or
28,087 without buffers, ties and the 16 macros, with 6,102 flops and
4,041 um2 of standard cells before the scan swap.

The outline is written by ``scripts/top_outline.py`` into
``flow/top/outline.mk``. The height is four partitions and three channels of
5.94 um, the smallest channel under 6 um that keeps every partition on the
2.16 um grid where rows and M4 tracks repeat. The width is the partition,
the lane strip of about 15 um, the histogram SRAM, a centre column and one
trace pair. The own cells need 7,215 um2 of rows at 56%, which a centre
column of its 10.8 um minimum already gives several times over, so the macro
columns set the width and not the utilization::

    top_outline: die 147.420 x 516.780 um, own cells at 15% of their rows, bound by macro columns

Two floorplans were rejected on the way:

- With rows in the channels between partitions and a placement blockage
  over them, ``tapcell`` still put end caps and taps there, and detailed
  placement stopped with ``[ERROR DPL-0033] detailed placement checks
  failed`` after ``[WARNING DPL-0004] Placed in rows check failed (138)``,
  all in channel rows. The floorplan now cuts those rows back to the
  partitions' east edge.
- With 3 um of rows east of the east trace banks, the M5 strap there lost
  its rail vias (``[WARNING PDN-0195] Removing 3 via(s) between M2 and M5``,
  632 times) and ``check_power_grid`` found those rows unconnected. The east
  pins sit in the gaps between the pairs, where their port buffers are, so
  the banks now stand flush with the core's east edge and the die is 3.2 um
  narrower.

As in the lane, the flow reads the func constraints with ``scan_en`` free
(``build/top/flow_func.sdc``, made by the Makefile), so that repair buffers
the scan enable. With 6,102 loads on it, the timing-driven placer's
rebuffering then stopped::

    [CRITICAL RSZ-2008] buffering pin input370/Y: wire step options empty

``input370`` is the scan enable's port buffer. The net is now held out of
global placement with ``set_dont_touch`` (``flow/top/global_place.tcl``) and
released in the resize step (``flow/top/resize.tcl``), which gives it its
port buffer and its buffer tree (112 buffers in 5 nets).

Placement timing with estimated parasitics and ideal clocks
(``make top-timing STAGE=3_place``), on the lane's routed views, in the run
that was taken on to GDS (T4)::

    worst slack max 54.2
    tns max 0.0
    u_top_regs.hist_held[4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  935.39  881.23   54.17 (MET)
    worst slack min -9.5
    cells LVT 21528 (49.5%) RVT 18578 (42.7%) SLVT 3392 (7.8%)

The worst path runs from the histogram lane select through the 4-to-1
read-out mux, whose inputs come from the four lane strips, 390 um apart at
the ends, to ``hist_held``. Earlier placements of the same netlist gave it
+89.5 and +89.8 ps. The hold misses at this stage are SRAM enables and scan
inputs at the fast corner, which the clock tree stage repairs.
``make top-early`` passed on the synthesized netlist and on this database
(every check that an early run makes, ``SIGNOFF PARTIAL``).

.. list-table::
   :header-rows: 1

   * - figure
     - T1
   * - die (um)
     - 147.42 x 516.78 (170.1 x 459.5 before, from an older lane outline)
   * - core (um)
     - 145.26 x 514.62
   * - placed cells (taps aside)
     - 31,076 (4,571 um2)
   * - utilization, cells, taps and macros over the core less partitions
     - 39.1%
   * - utilization, partitions counted as macros
     - 64.0%
   * - setup at SS (func)
     - +54.2 ps

The SRAM views are typical only, so paths through them are estimates.
Nothing here was routed.
