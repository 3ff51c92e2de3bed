T4 with L3: flat timing, clocks and Gray spread
===============================================

We ran the project's flat checks on the last routed build, the T4 top with
the L3 lane, with ``LANE_RESULTS`` and ``TOP_RESULTS`` pointing at its
results: ``make check-clocks`` at commit ``bfa56d5``, ``make spread-report
HANDOFF_RUN="T4 top with L3 lane"`` at ``d73f35d`` and ``make flat-timing
check-spread`` at ``e66778f``. The commits between them touched only the
spread report's document, the specification and the README.

The first flat session read the two SPEF files one after the other, the
lane's once for each copy. OpenSTA's annotation report showed that every
boundary net kept only the half of its wire that lies in the level of its
driver::

    Found 1676 unannotated drivers.
    Found 377 partially unannotated drivers.
     rx_clk0
      u_lane0/clkbuf_regs_0_rx_clk/A
      u_lane0/delaybuf_0_rx_clk/A

The 1,676 unannotated drivers have no load (the clock tree's dummy loads and
four unused read-data bits of each FEC SRAM). Each of the 377 partial ones
drives a net across a partition pin, and every load it misses lies on the
other side. A payload output, for example, lost the partition's route of
1.6 kohm from its output buffer to the east pin (``pay_data[0]``), and
rx_clk lost the partition's wire to its first buffer.

``scripts/flat_spef.py`` now joins the two files at the partition pins
(103 pins in each copy), and the flat checks fail on any driver with a load
that is not fully annotated. Both readings, shift mode at FF:

.. list-table::
   :header-rows: 1

   * - figure
     - two SPEF files
     - joined
   * - partially annotated drivers
     - 377
     - 0
   * - worst hold, whole design
     - -14.4 ps
     - +5.2 ps
   * - worst hold through a partition's ``pay_data`` pins
     - +9.0 ps
     - +71.2 ps
   * - worst hold at u_lane0's rxd capture flops
     - +84.2 ps
     - +84.0 ps

With the joined file no check misses:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
     - rxd capture setup
     - rxd capture hold
   * - func, SS
     - +16.7 ps
     - +20.7 ps
     - +365.0 ps
     - +65.5 ps
   * - func, FF
     - +299.7 ps
     - +5.2 ps
     - +472.0 ps
     - +35.1 ps
   * - shift, SS
     - +240.1 ps
     - +20.7 ps
     - +5,104.4 ps
     - +187.0 ps
   * - shift, FF
     - +488.6 ps
     - +5.2 ps
     - +5,296.8 ps
     - +84.0 ps

The top's sign-off reads the rxd hold in shift at FF as -12.9 ps through the
lane's timing view, with the input delay starting at 0 ps::

    0.0000    0.0000   clock network delay (propagated)
    0.0000    0.0000 v input external delay
   -0.0129   slack (VIOLATED)

Flat, the shift constraints' rxd input delay is taken from the mean rx_clk
arrival at the partition's registers, 109.0 ps at FF, which the sign-off
cannot see, so the flat figure is +84.0 ps. Molerat-PA open items lists this
under Timing views and extraction.

The clock report gives core_clk 372.8 ps insertion and 77.5 ps skew across
the hierarchy at SS, and rx_clk 219.3 ps in every copy. The spread report
(``runs/spread_report.rst``) passes all 16 buses at SS and FF, with a worst
bit of 118.4 ps and a widest spread of 110.8 ps, both in u_lane0's elastic
write pointer at SS. Timed alone with its own constraints, the lane gives the
same worst bit and a widest spread of 80.7 ps. In place, the top's share of
both clock trees is counted as well.

The estimate mode (``ESTIMATE=1``) was run once with the placed L3 lane
(``3_place.odb``) against the routed T4 top. Its estimated SPEF is written
in fF and kohm where the top's is in pF and ohm, so the join now converts
the partition's values to the top's units. The run then annotates every
driver with a load, and its spreads of up to 724 ps at FF show only that a
lane without its clock tree can't be judged this way.

Not run here: the TT corner, and the rxd hold in shift with the input delay
taken at the pin, whose figure in the README of that release was arithmetic. The SRAM views are typical only, so the
hold figures whose worst path passes an SRAM (7.1 ps inside the top and
11.3 ps inside each copy, at FF) are estimates.
