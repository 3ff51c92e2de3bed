T7: the top's clock pins repaired by ECO
=======================================

T7 is T6's routed top (``build/top/results/asap7/top/base/6_final.odb`` of
the closure build, with the L5 lane) put through the ECO stage again with
two additions: the clock-sink repair at the start of ``flow/top/eco.tcl``
(commit ``9c05758``) and the second round ``flow/top/eco_hold.tcl`` (commit
``f0368e7``). Both ran on 8 threads (``make top-eco THREADS=8``; the second
round first by hand on the first round's result, then ``make top-eco``
finished the report and GDS). Nothing upstream of the ECO was rebuilt.

Cause
-----

T6's whole sign-off run failed clocks on two items. The pins were read in
an OpenROAD session on T6's ECO result with its extracted parasitics:

- ``u_top_regs.u_node.ring_out_data[7]`` hung on net ``net8213``, which a
  ``BUFx16f`` repeater of the flow's repair drives from 127 um away; its
  clock pin read 158.3 ps of slew at SS (sign-off: 157.2 ps at TT).
- ``u_trace_write.u_pair0.bank_enable[0]`` and ``[1]``, two of the eight
  core_clk registers on port paths (``[1]`` takes ``scan_in[16]``), sat at
  the end of an 80 um wire of leaf ``clknet_leaf_223_core_clk_regs``, whose
  buffer stands beside the other trace registers it drives. Their clock pins
  read 86.5 and 87.3 ps of slew and 378.6 and 378.9 ps of arrival at SS,
  the latest core_clk leaf.

Fix
---

``mpa::repair_clock_sinks`` (``flow/lib/eco.tcl``) gives each group of
register clock pins whose slew at SS exceeds 60 ps a ``BUFx12`` leaf of its
own, placed at their centre and driven from the net above their present
driver; the net they leave loses its wires. Macro clock pins (the partitions
and SRAMs) are left out, since sign-off's slew item counts register pins.
It added two buffers: ``clkbuf_sink_0`` for ``ring_out_data[7]``, fed from
``clknet_3_5_0_ring_clk_regs``, and ``clkbuf_sink_1`` for the two
``bank_enable`` registers, fed from ``clknet_5_29_0_core_clk_regs``.

Before that fix was chosen, variants were tried in OpenROAD sessions with
global-route estimates: upsizing the level-5 driver alone moved the
``bank_enable`` pins 22 ps earlier; the sessions that changed nets gave
estimates that could not be compared with the unchanged one, so they were
not used.

ECO figures
-----------

The ECO's own figures (flow constraints, which add 14 ps of hold
uncertainty at the partition pins; ``reports/asap7/top/base/eco_figures.tsv``
and ``reports/asap7/top/eco/eco_hold_figures.tsv``):

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold FF / SS (ps)
     - hold endpoints
     - slew pins
   * - routed (T6 base)
     - +45.9
     - -23.6 / -29.1
     - 8
     - 4
   * - first round, repaired (estimated)
     - +45.9
     - +5.1 / +28.9
     - 0
     - 0
   * - first round, rerouted (extracted)
     - +46.0
     - -2.5 / +1.0
     - 1
     - 0
   * - second round, repaired
     - +46.0
     - +5.4 / +28.9
     - 0
     - 0
   * - second round, rerouted (extracted)
     - +46.0
     - +5.4 / +28.9
     - 0
     - 0

The first round's miss was ``scan_in[16]`` into ``bank_enable[1]``'s scan
input, whose clock the new leaf had made 19.5 ps earlier: its repair had
read the new clock nets with estimated parasitics. The second round added
one hold buffer and rerouted two nets; its detailed routing began with 21
spacing violations on M1 and M2 and ended with none.

After the first round the pins read (SS, extracted): ``ring_out_data[7]``
302.0 ps and 16.6 ps of slew; ``bank_enable[0]`` and ``[1]`` 359.5 and
359.3 ps, both 20.1 ps of slew.

Sign-off
--------

``signoff run -j 4 signoff/top.toml --only clocks,timing --out
build/signoff/top-t7-ct`` on the first round's result passed every item of
clocks (the pending row aside, which it asked to remove) and of slack:

- clock-pin slew at TT: 51.6 ps at most (``u_trace_write.u_pair0.stored``),
  0 of 6,076 pins over 60 ps (T6: 157.2 ps, 3 pins).
- port-register skew, core_clk: 35.1 ps at SS, 32.9 ps at TT, 31.6 ps at FF
  (T6: 54.0, 48.6, 45.8 ps).
- setup +46.0 ps at SS; hold +0.3 ps at FF on ``scan_in[16]`` to
  ``bank_enable[1]``, the path that the second round then repaired.

The whole run on the second round's result (``signoff run -j 4
signoff/top.toml --out build/signoff/top-t7``, at commit ``f0368e7``, with
the L5 lane's views and report) gave::

    SIGNOFF PASS top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - T6
     - T7
   * - setup, func, SS
     - +46.6 ps
     - +46.0 ps
   * - hold, worst (FF)
     - +5.4 ps
     - +5.4 ps
   * - clock-pin slew at TT
     - 157.2 ps (3 pins over 60)
     - 51.6 ps (first round)
   * - core_clk port-register skew, SS
     - 54.0 ps
     - 35.1 ps (first round)
   * - IR drop
     - 0.89%
     - 0.89%
   * - power
     - 170.6 mW
     - 170.6 mW
   * - mutants, control mutants
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - line and branch coverage
     - 98.8%, 98.5%
     - 98.8%, 98.5%

The run was not recorded (``--record``), since T7 is not a build from an
empty ``build/``: the lane is L5's and the top's base database T6's. The
release build repeats both from an empty ``build/`` at commit ``f0368e7``.
The project's own checks were not run on T7.
