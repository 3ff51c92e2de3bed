L3: lane routed again and signed off
====================================

The lane was rebuilt from synthesis with the two flow fixes that L2 called
for (scan enable buffered by repair, a buffer at each scan output) and
signed off whole with ``signoff run -j 4 signoff/lane.toml --record``, from
a clean copy of the committed sources. Global routing ended with no
overflow (20.7% of resources used), detailed routing with 0 violations in
the sixth iteration. The clock tree stage added 1,308 hold buffers, most of
them on scan paths, which the flow now repairs too since ``scan_en`` is
free in its constraints.

Every check passed its items except mutants::

    PASS  bench        16 of 16 items passed
    electrical   13 of 14 items passed (the 14th was the stale pending row)
    gatesim      22 of 23 items passed (likewise)
    OPEN  mutants      1 of 2 items passed
      fail all: 83.333 % (at least 85), 25 of 30 caught

.. list-table::
   :header-rows: 1

   * - figure
     - L2
     - L3
   * - setup slack, func, SS / TT / FF
     - +236 / +417 / +485 ps
     - +233 / +426 / +483 ps
   * - hold slack, func, SS / TT / FF
     - +37 / +21 / +10 ps
     - +38 / +22 / +11 ps
   * - rx_clk / core_clk mean arrival at SS
     - 196 / 104 ps
     - 196 / 90 ps
   * - clock skew
     - 25 ps
     - 18 ps
   * - scan_en slew, worst SE pin
     - 59.5 ns
     - within the Liberty limit
   * - placed cells
     - 29,558
     - 29,693
   * - utilization (sign-off's figure)
     - 62.1%
     - 62.3%
   * - IR drop
     - 0.60%
     - 0.51%
   * - power (workload, TT)
     - 18.2 mW
     - 18.2 mW
   * - DRC violations
     - 0
     - 0 (11,252 markers in 13 rules that stock blocks also break)
   * - gate-level runs
     - 0 of 22
     - 22 of 22

The lock check read N/A in this run, because the clean copy stood outside
the project's usual place; the lock is compared in every other run. The
SRAM's timing view is typical only, so paths through it are estimates. The
mutant survivors are taken up in the bench.

.. image:: lane_final.png
   :width: 200

Sign-off pass
-------------

Once the bench caught 26 of 30 mutants (and 19 of 20 in control logic), the
whole run was repeated on the same database from the project's own
checkout, with the lock compared::

    PASS  mutants      2 of 2 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures were those above. The antenna check is not applicable because
the kit has no antenna rules.
