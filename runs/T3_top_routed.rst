T3: top routed, first whole sign-off run
=========================================

The top was taken from synthesis to GDS with ``make THREADS=8 top-final``
(about 40 minutes from the power grid on) on the routed lane's views and GDS, and
signed off whole with ``signoff run -j 4 signoff/top.toml --out
build/signoff/top-whole`` (39 minutes, 24 checks passed). Global routing
ended with no overflow (M3 22.4%, M5 15.6% of resources), and detailed
routing converged to 0 violations in the sixth iteration. DRC passed with no
marker outside the rules that stock blocks also break, on 156 of the die's
780 windows.

Two routes went before this one and were not signed off:

- The flow's final report stopped on the grid::

      [WARNING PSM-0039] Unconnected instance u_lane0/VDD at location (34.371um, 63.537um).
      [ERROR PSM-0069] Check connectivity failed on VDD.

  The partition grid laid M7 straps of its own, which pdngen ends at the
  outermost M6 pin, 1.8 um inside the partition's edge, while the core
  grid's M7 straps stop at the edge. They never touched. The partition grid
  now only connects M6 to M7, and the core grid's M7 straps run on across
  the partitions, as they do over the SRAMs.
- Before that the flow read the func constraints with ``scan_en`` held at
  0, which leaves 6,102 scan enable pins on one unbuffered net (T1).

The sign-off run failed on six checks::

    FAIL  slack        36 of 42 items passed
      fail setup/func/SS: -0.013671 ns (at least 0), u_trace_write.bank_three[0]$_DFF_P_/QN to u_trace_write.read_data[63]$_DFFE_PP_/D; 4 of 13774 endpoints miss, by 0.03054 ns in all
      fail hold/shift/SS: -0.067807 ns (at least 0), scan_in[5] to u_lane1/scan_in[1]; 8 of 13749 endpoints miss, by 0.3001 ns in all
      fail hold/shift/FF: -0.054194 ns (at least 0), scan_in[5] to u_lane1/scan_in[1]; 81 of 13749 endpoints miss, by 0.5506 ns in all
    FAIL  electrical   9 of 13 items passed
      fail slew/func/SS: 12 pins over; worst _37746_/B 0.4044 ns (at most 0.32), _36784_/Y 0.3961 ns (at most 0.32)
    FAIL  ir           1 of 2 items passed
      fail drop/VDD: 1.7979 % (at most 1.5), 12.6 mV at u_hist1.u_sram.u_macro (83.668, 323.664)
    FAIL  rtl          5 of 6 items passed
      fail registers: 183 of 5389 registers' next states differ from the RTL: u_mtp_track.pending_table[0], ...
    FAIL  gatesim      0 of 22 items passed
      fail synth/test=workload: fails from seed1, seed2, seed3: %Error: payload_pack.sv:82: Assertion failed in mpa_tb.dut.u_u_lane0.u_payload_pack.no_block_overrun
    ERROR record       0 of 1 items passed

Causes and fixes:

- The flow repairs on placement and global-route estimates with margins of
  10 ps (setup), 15 ps (hold) and none on slew, and the extracted layout
  read worse: the trace read-out mux across all eight banks missed setup by
  14 ps, and 12 long nets crossed the 320 ps slew limit. The flow now
  repairs with 40 ps of setup and 20 ps of hold margin and 20% on slew and
  capacitance (``flow/top/config.mk``). A hold margin of 30 ps was tried
  first and stopped the tree stage with ``[ERROR RSZ-0060] Max buffer count
  reached`` after 8,899 hold buffers.
- The flow reads only the func constraints, where the rx chains' scan
  inputs had an earliest arrival of 60 ps. Shift gives them 0 ps, and the
  partition's scan flops sit behind its own 200 ps rx_clk tree, so hold on
  the 3 um from the port to the partition pin was never repaired for shift.
  The func constraints now give those inputs the shift mode's 0 ps.
- The static drop peaked at a histogram SRAM, whose M4 supply bars met only
  one or two core M5 straps. The SRAM grid now adds M5 straps at 1.35 um,
  a quarter of the core pitch, with vias up to M6, as in the lane.
- ``rtl``: the 64 by 6 bit ``pending_table`` of ``mtp_track`` comes out of
  synthesis as ``pending_table[0][0]`` to ``[0][383]`` and some unnamed
  flops, so the check pairs the wrong registers and its random runs find
  different next states. ``equiv`` (netlist against netlist) passed. This is
  open.
- ``gatesim``: every run stopped on an RTL assertion at time 0 of a random
  start, before any reset had acted. The assertions now skip time 0; the
  gate-level runs were not repeated here.
- ``record`` needs a recorded run, which this was not.

.. list-table::
   :header-rows: 1

   * - figure (sign-off's)
     - T3
   * - setup slack, func, SS / TT / FF
     - -13.7 / +196.6 / +295.5 ps
   * - hold slack, func, SS / TT / FF
     - -7.8 / +1.0 / -3.1 ps
   * - hold slack, shift, SS / TT / FF
     - -67.8 / -59.0 / -54.2 ps
   * - core_clk mean arrival at SS, top registers' skew
     - 306 ps, 57 ps
   * - port skew
     - 36 ps
   * - placed cells, cell area
     - 35,789, 5,025 um2
   * - utilization (sign-off's figure, partitions and macros counted)
     - 64.7%
   * - wire length
     - 333,427 um
   * - IR drop, VDD
     - 1.80%
   * - power (workload, TT)
     - 170.7 mW, of which 157.4 mW in macros and partitions
   * - DRC
     - 0 (51,770 markers in 16 rules that stock blocks also break)

The SRAM views are typical only, so paths through them are estimates. The
top is timed on the lane's Liberty views, not flat, so skew across the
hierarchy rests on the clock tree figures of T2.
