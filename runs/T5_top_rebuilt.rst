T5: top rebuilt with the arrays mapped by word and the correlated hold margin
============================================================================

The top was built from synthesis in the same ``build/`` as L4, at commit
``7aeacb3``, with ``make THREADS=8 top-final``: 44 minutes to GDS. Against
T4 it has three changes. Synthesis maps every array to registers word by
word before synthesis proper (``flow/top/synth_arrays.tcl``), so that the
flops of ``mtp_track``'s allocation table keep the RTL's word names. The
ring and core crossings are bounded at the synchronizers' first stages and
the held registers instead of clock to clock. The flow repairs hold with a
margin of 16 ps and 6 ps more uncertainty at the partitions' clock pins,
taken from T4's comparison of the flow's last hold figure with sign-off's
for each class of endpoint:

.. list-table::
   :header-rows: 1

   * - endpoints (T4, FF)
     - flow's last figure
     - sign-off's worst
     - difference
   * - scan links
     - >= 20 ps
     - +10.1 ps
     - 10 ps
   * - other flops
     - >= 20 ps
     - +8.0 ps
     - 12 ps
   * - SRAM pins
     - >= 20 ps
     - +7.1 ps
     - 13 ps
   * - partition pins
     - >= 20 ps
     - +2.3 ps
     - 18 ps

Before the change the rtl check was run on T5's synthesized netlist alone
(``--only rtl``): it passed, where T4's netlist had paired 183 registers of
the table wrongly.

The clock tree stage found 3,309 endpoints short of the margin, against
5,605 in T4, and inserted 4,121 hold buffers against 6,770. By class
(``scripts/hold_buffers.tcl`` on the routed databases, counting every
buffer of a chain by what the chain ends on):

.. list-table::
   :header-rows: 1

   * - class
     - T4
     - T5
   * - scan links
     - 3,692
     - 1,882
   * - other flops
     - 1,317
     - 1,360
   * - SRAM and partition pins
     - 503
     - 373
   * - chains ending on both
     - 1,442
     - 731

Routed and extracted, the flow's final database read +42.8 ps of setup at
SS, hold -4.4 ps at FF on 2 endpoints, and 52 pins over the slew limit.
The ECO stage repaired them, and its detailed route then stopped::

    [ERROR DRT-1231] Pin u_mtp_track.pending_table\[2\]\[5\]$_SDFFCE_PN0P_/SE
                     does not have access point

on a net that the ECO had not touched. The ECO now releases the nets of
that pin's instance and of the cells near the changed ones and routes
again, up to four times. On T5 the second attempt (655 nets released)
stopped on another scan-enable pin (``u_top_regs.hist_data[57]``), and the
third (1,779 nets) passed pin access and was routing when it was stopped to
free the machine for T6. T5 was a trial of the flow and was not signed off.
