L4: lane with rxd hold against 0 ps and the ECO stage
=====================================================

The lane was built from an empty ``build/`` at commit ``f2bdc93`` with
``make THREADS=8 lane-final`` (36 minutes to GDS), now with rxd hold repaired
against the shift mode's earliest arrival of 0 ps, so that its one timing
view holds in both modes at the top. The ECO stage (``make lane-eco``,
``flow/lane/eco.tcl``) then ran on the routed database with its extracted
parasitics, and the whole sign-off run followed. The RTL is the frozen one,
before the FIFO change of L5.

The first ECO result failed sign-off in routing, DRC and LVS::

    FAIL  routing      5 of 16 items passed
      fail rules/Min_Area/M2: 7302 in .../routing/violations.txt
      note: no wire has a patch: extract_parasitics drops them, so write
            the database and the DEF before it
    FAIL  lvs          6 of 7 items passed
      fail gds/wires: 2 wires, vias or pins of the database are missing
            from the GDS
    FAIL  drc          2 of 7 items passed

The ECO wrote its database after its own extraction, which strips the
routes' patches. With the database written before extraction (commit
``dee981f``) the whole run gave SIGNOFF PASS, with 29 checks passed.

The routed lane had 22 pins over the slew limit at extracted parasitics and
no timing miss. The ECO fixed the slew with one buffer and rerouted two
nets. Its own figures (``reports/.../base/eco_figures.tsv``) match the
sign-off's to 0.1 ps:

.. list-table::
   :header-rows: 1

   * - figure
     - routed
     - after ECO
     - sign-off
   * - setup, SS
     - +220.2 ps
     - +220.5 ps
     - +220.5 ps
   * - hold, FF
     - +11.6 ps
     - +12.1 ps
     - +12.1 ps
   * - slew pins over the limit
     - 22
     - 0
     - 0 (electrical passes)
   * - instances with fill
     - 62,734
     - 62,734
     -

The same ECO script on the routed L3 database, whose rxd hold had been
repaired against 60 ps only, took hold at FF from -34.3 ps (20 rxd
endpoints) to +9.8 ps with 87 buffers, and setup from +233.1 to +232.8 ps,
in 15 minutes of detailed routing on 4 threads with no violation left.
Other figures of L4: utilization 62.4%, IR drop 0.51%, clock skew 18 ps,
die 61.83 x 123.66 um.
