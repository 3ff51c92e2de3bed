L2: lane routed, first whole sign-off run
=========================================

The lane was taken from synthesis to GDS with ``make THREADS=8 lane-final``
(55 minutes on this machine) and signed off whole with ``signoff run -j 4
signoff/lane.toml``. Global routing ended with no overflow (M2 41%, M3 39%
of resources), and detailed routing converged from 7,981 violations in the
first iteration to 0 in the sixth. The antenna check found no violation.

The sign-off run failed on two real items, and gate-level simulation was
open. Every other check passed its items; the remaining failures were rows
of the pending list under which nothing failed any more::

    OPEN  electrical   6 of 13 items passed
      fail slew/func/SS: 4284 pins over; worst u_block_sync.history[4]$_DFF_P_/SE 59.49 ns (at most 0.32)
      fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    OPEN  gatesim      0 of 22 items passed
      fail synth/test=workload: fails from seed1, seed3, ones: %Error: trace_write.sv:154:
        Assertion failed in mpa_tb.dut.u_trace_write.latency[0].trigger_stored_in_time

.. list-table::
   :header-rows: 1

   * - figure
     - L2
   * - setup slack, func, SS / TT / FF
     - +236 / +417 / +485 ps
   * - hold slack, func, SS / TT / FF
     - +37 / +21 / +10 ps
   * - clock latency (rx_clk at SS)
     - 196 ps
   * - clock skew
     - 25 ps
   * - placed cells
     - 29,558
   * - utilization (sign-off's figure)
     - 62.1%
   * - IR drop
     - 0.60%
   * - power (workload, TT)
     - 18.2 mW
   * - DRC
     - 0 violations (11,223 markers in 14 rules that stock blocks also break)
   * - coverage, lines / branches
     - 99.0% / 98.2%
   * - mutants, all / control
     - 25 of 30 / 90%

Causes and fixes:

- The scan enable reached 4,284 SE pins on one unbuffered net. The flow
  read the func constraints, whose case analysis on ``scan_en`` makes the
  net a constant, and repair skips constant nets. The flow now reads a copy
  of the func constraints without that line (``build/lane/flow_func.sdc``,
  made by the Makefile), so repair buffers the net and also fixes hold on
  the shift paths.
- The scan outputs were buffered before the chains existed, so the last
  flop of each chain drove its port directly. The stitching now puts a
  buffer at each scan output.
- The gate-level runs from random starts failed at the first clock edge,
  before the reset had reached the reset synchronizers. The bench's resets
  started low, so no falling edge cleared the synchronizers' asynchronous
  reset. They now start high and fall at time zero. A gate-level run alone
  (``--only gatesim``) then passed 22 of 22 on the same netlists.

The mutant survivors are open and are taken up in the bench. The SRAM's
timing view is typical only, so paths through it are estimates.
