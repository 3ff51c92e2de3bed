T4: top rebuilt with the T3 fixes, whole sign-off run
=====================================================

The top was rebuilt from synthesis with the fixes of T3: repair margins of
40 ps (setup), 20 ps (hold) and 20% on slew and capacitance, an earliest
arrival of 0 ps on the rx chains' scan inputs, and M5 straps at 1.35 um over
the SRAMs. The hold repair at the tree stage took 6,770 buffers (3,507 in
T3). The four partition clock pins arrived at 286.2 to 286.4 ps after the
tree. Global routing ended with no overflow after extra iterations (M3
22.6%), and detailed routing converged to 0 violations. The whole run
(``signoff run -j 4 signoff/top.toml --out build/signoff/top-whole``, 41
minutes) passed 23 checks::

    OPEN  electrical   11 of 13 items passed
      fail slew/func/SS: 2 pins over; worst _34832_/A2 0.322 ns (at most 0.32), _34946_/A2 0.3209 ns (at most 0.32)
    OPEN  slack        41 of 42 items passed
      fail hold/shift/FF: -0.01287 ns (at least 0), rxd0[2] to u_lane0/rxd[2]; 72 of 13749 endpoints miss, by 0.2762 ns in all
    FAIL  gatesim      22 of 23 items passed
      fail pending/*: nothing fails under the pending row top:gatesim: remove the row
    FAIL  ir           2 of 3 items passed
      fail pending/*: nothing fails under the pending row top:ir: remove the row
    OPEN  rtl          5 of 6 items passed
      fail registers: 183 of 5389 registers' next states differ from the RTL: u_mtp_track.pending_table[0], ...
    FAIL  levels       0 of 1 items passed
      fail mpa_lane: build/signoff/lane/report.json says PASS, but changed since: rtl/fec_frame.sv, ...
    OPEN  record       0 of 1 items passed
    SIGNOFF FAIL top (not signed off): 23 passed; failed: gatesim, ir, levels; open: rtl, slack, electrical, record

What each miss is:

- Setup, the func hold checks, the static drop (1.05%) and the gate-level
  runs now pass. The pending rows of ``gatesim`` and ``ir`` cover nothing
  any more.
- ``hold/shift/FF``: the rxd inputs take 0 ps as their earliest arrival in
  shift, against 60 ps in func, and the lane's timing view holds its rxd
  pins to the func window, since its hold delay cells were sized for it.
  In shift the capture flops take their scan input, which the view cannot
  show. The 72 misses are rxd bits of all four lanes, by 13 ps at most.
  This is open.
- ``electrical``: two pins 1 and 2 ps over the 320 ps slew limit at SS.
- ``rtl``: unchanged from T3.
- ``levels``: the lane's whole run predates the assertion changes in its
  RTL, so it has to be repeated before the top can pass.

.. list-table::
   :header-rows: 1

   * - figure (sign-off's)
     - T3
     - T4
   * - setup slack, func, SS / TT / FF
     - -13.7 / +196.6 / +295.5 ps
     - +16.7 / +222.4 / +310.5 ps
   * - hold slack, func, SS / TT / FF
     - -7.8 / +1.0 / -3.1 ps
     - +17.0 / +6.9 / +2.3 ps
   * - hold slack, shift, SS / TT / FF
     - -67.8 / -59.0 / -54.2 ps
     - +17.0 / +5.2 / -12.9 ps
   * - core_clk mean arrival at SS, top registers' skew
     - 306 ps, 57 ps
     - 302 ps, 54 ps
   * - port skew, clock slew
     - 36 ps, 49 ps
     - 29 ps, 37 ps
   * - placed cells, cell area
     - 35,789, 5,025 um2
     - 39,005, 5,259 um2
   * - utilization (sign-off's figure, partitions and macros counted)
     - 64.7%
     - 65.0%
   * - wire length
     - 333,427 um
     - 333,095 um
   * - IR drop, VDD
     - 1.80%
     - 1.05%
   * - power (workload, TT)
     - 170.7 mW
     - 170.7 mW
   * - DRC
     - 0 (51,770 stock markers)
     - 0 (56,462 stock markers)

The SRAM views are typical only, so paths through them and the power and IR
figures are estimates. The top is timed on the lane's Liberty views, not
flat. Coverage (98.5% of lines, 97.8% of branches) and mutants (90%) are the
bench's, run again here.
