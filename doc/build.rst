Molerat-PA build and sign-off
=============================

Both levels are built by make from a checkout with the installed tools. The
top places four copies of the lane's abstract, so the lane is built first.
Every result lands under ``build/``. After a fresh checkout,
``scripts/checkout_dates.sh`` gives each committed file the date of its
last commit, so that a kept ``build/`` is reused where no input changed.

Sign-off build
--------------

``make signoff`` builds the lane to GDS, runs its ECO stage and signs it
off, then does the same for the top. It writes the hand-off views of both
levels and runs the project's own checks, the spread report and the views
check. It runs in phases that wait for each other:

- the lane's layout;
- the lane's sign-off and views beside the top's layout;
- the top's sign-off beside the own checks, the views and the spread
  report;
- the check of the views.

With ``-j3`` the steps of a phase run side by side, which suits a 15-core
machine at ``THREADS=8``. The flow's own steps always run one at a time.
Without ``-j`` the steps run one after another, in about three and a half
hours. Release 1.1 was built by::

    make -j3 -k signoff THREADS=8 SIGNOFF_FLAGS=--record HANDOFF_RUN="T11 top with L9 lane"

in 2 h 54 min (runs L9 and T11), and release 1.0 in 3 h 00 min (runs L6 and
T8). The variables are these:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - variable
     - use
   * - ``THREADS``
     - threads of the flow and of its OpenROAD sessions (4 unless given).
       The own checks' sessions take one thread each.
   * - ``HANDOFF_RUN``
     - the name of the run that built the databases, which the spread
       report prints. ``make signoff`` and ``make spread-report`` need it.
   * - ``SIGNOFF_FLAGS``
     - options for both levels' whole sign-off runs. ``--record`` renews
       ``runs/signoff.csv``, and ``--release`` holds a run to the release
       bars and compares its figures with the committed record. The tool
       takes the two in separate runs.
   * - ``LANE_FINAL``, ``TOP_FINAL``
     - the folders of the final results that the views and the own checks
       read (by default the ECO stage's results)

``-k`` lets make go on past a level that fails. The top's sign-off reads the
lane's report from ``build/signoff/lane``, which a lane run empties when it
starts, so a top run must not overlap a lane run.

``make signoff`` does not run ``make formal`` or ``make exceptions``, which
CI runs, nor ``make mutant-proofs`` or ``make readme-picture``.

Stages
------

Each level has a target for each stage of the flow (``lane-synth``,
``lane-floorplan``, ``lane-place``, ``lane-cts``, ``lane-route``,
``lane-final``, ``lane-eco`` and the same with ``top-``). ``lane-final`` and
``top-final`` end at GDS in ``build/LEVEL/results/asap7/LEVEL/base``, and
the ECO stage writes ``build/LEVEL/results/asap7/LEVEL/eco``. These
targets serve while working:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - target
     - result
   * - ``make lane-abstract``
     - the lane's LEF and Liberty views that the top's flow and sign-off
       read, one corner to a session, in ``build/lane/abstract``
   * - ``make lane-timing STAGE=4_cts``
     - timing of the lane at one stage (``3_place`` unless given) with
       placement-estimated parasitics, and ``top-timing`` for the top
   * - ``make lane-design``, ``make top-design``
     - ``signoff run --only lock,design,bench`` for one level
   * - ``make lane-early``, ``make top-early``
     - ``signoff run --early`` on the placed lane, and on the top's
       synthesized netlist unless ``TOP_EARLY`` names a placed database
   * - ``make lane-placed-layout``
     - sign-off's macro and grid checks on the placed lane
   * - ``make lane-check-floorplan``
     - the placed lane held to the floorplan and scan targets
   * - ``make lane-signoff``, ``make top-signoff``
     - each level's whole sign-off run
   * - ``make exceptions``
     - the timing exception register
   * - ``make lane-clean``, ``make top-clean``
     - removes one level's build and sign-off folders

The Molerat-PA integration notes (Building) give the targets that write
the hand-off views from any folder of final results.

ECO stage
---------

Each level's flow ends with an ECO stage (``flow/lane/eco.tcl``,
``flow/top/eco.tcl``) on the routed database and its extracted parasitics.
It repairs slew, capacitance, setup and hold with margins of 5 ps or 5%,
except the top's setup, which it repairs to sign-off's setup goal plus
10 ps (``flow/top/goals.tcl`` reads the goal from
``signoff/top.limits.toml``). It legalizes only the cells it added or
resized, and reroutes only their nets
(and those of neighbouring cells when a pin loses its access point). The
result is finished as the flow variant ``eco``, whose ``6_final`` files are
the level's final result. The databases that chip integration receives are
``build/lane/results/asap7/lane/eco/6_final.odb`` (``make lane-eco``) and
``build/top/results/asap7/top/eco/6_final.odb`` (``make top-eco``).

In release 1.1 the top's ECO first gives every register clock pin whose
slew at SS exceeds sign-off's clock-pin limit a leaf buffer of its own. The
limit is 60 ps, which sign-off holds at TT. The buffer is placed among
those pins and fed from the net above their present driver. In release 1.2
it then trims the memory clocks (``flow/top/memory_trim.tcl``). Each
memory clock is read as the own clock report reads it: its late arrival
less the mean late arrival at the registers that write its memory, in each
corner's own scene, and its gate's subtree at SS. A memory clock that lies more than 18 ps
before or 2 ps after its writers, at SS or FF, or whose gate subtree reads
over 72 ps, then takes the set of cell flavours (of the same footprint and
pins) that best meets both, tried over every such set of its feed buffer,
gate buffer, gate and memory buffer. A late one whose best set still misses
has its buffers sized up to BUFx16f. A flavour swap is recorded as no
change, so its nets keep their wires. The repairs above follow.

The top's repairs read the extraction for every net that they leave alone,
and estimate each net that they build or split from its incremental global
route. Until release 1.2 the extraction alone was loaded, so the resizer
timed a new net with no wire: on T13 the hold repair gave the path from
``scan_in[9]`` into lane 2 five buffers where one met its margin, and flat
timing then missed that path's setup by 6.3 ps. On T13's routed database the
first round's hold repair now inserts 81 buffers in place of 125.

A second round (``flow/top/eco_hold.tcl``) then runs up to three passes,
each in a session of its own on the latest extraction. Each pass first
trims the memory clocks by flavour alone, as above, which needs no new
routing, so that what it reads is what sign-off and the clock report read.
A pass that finds nothing else to mend writes those swaps, if any, and
leaves the routing as it is. Otherwise it:

- gives a first-round leaf buffer more than 40 um from its clock gate a
  copy of that gate beside it (``flow/top/gate_clone.tcl``);
- gives a gate whose subtree of registers reads over 72 ps at SS, and its
  leaf buffers, the SLVT cells (a gate that clocks a memory is left to the
  memory clock trim);
- moves a core_clk port register more than 35 ps from the mean of its port
  registers onto a leaf, or the net above its leaf, nearer that mean
  (``flow/top/port_skew.tcl``);
- puts a buffer in front of the gate of a memory clock that its flavours
  left outside -20 to +5 ps or over a 75 ps subtree, where the gate's clock
  input slew exceeds 60 ps at SS, for the next pass to trim;
- repairs setup to the goal plus 10 ps where the worst setup at SS reads
  under the goal plus 5 ps;
- repairs hold with 20 ps of uncertainty on the registers that capture a
  partition output, and reroutes.

The before-and-after figures land in
``reports/asap7/LEVEL/base/eco_figures.tsv``, and those of the second round
in ``reports/asap7/top/eco/eco_hold_figures.tsv``.

Hand-off views
--------------

``make views`` writes the hand-off views of both levels from each level's
final result: GDS, LEF, netlist, Liberty and SPEF for each corner, and
standalone constraints for each mode, under ``build/lane/views`` and
``build/top/views``. ``make views-check`` reads each level's netlist, SPEF
and constraints in a plain ``sta`` session at every corner and mode, and
fails on any warning or unconstrained endpoint. The integration notes give
what an integrator needs beyond the views.

Own checks
----------

The project's own checks cover what the sign-off command does not measure.
Each prints a verdict line and fails on anything it cannot read.
``make checks-a`` runs the simulation and layout checks, and
``make checks-b`` runs flat timing, the spread check and the clock report.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - target
     - what it runs
   * - ``make check-four-state``
     - four-state Icarus simulation of the top, no control output unknown
       after reset
   * - ``make check-four-state-netlist``
     - the same simulation with the lane's netlist in the RTL top, then with
       both levels' netlists (ASAP7 cell models), on the synthesized
       netlists, and ``check-four-state-final`` on the final ones
   * - ``make check-scan-shift-lane``, ``make check-scan-shift-top``
     - shift through every scan chain of the lane, and of the top with the
       lane's netlist
   * - ``make check-slvt``
     - SLVT share per level and overall
   * - ``make check-utilization``
     - lane utilization on its final database
   * - ``make check-channels``
     - partition order and channels at the top
   * - ``make flat-timing``
     - both levels' netlists and parasitics in one timer, SS and FF, func
       and shift, inside and across the levels and at every copy's rxd
       capture flops
   * - ``make check-spread``
     - Gray pointer bits and spread in the lane alone and in every copy
   * - ``make spread-report``
     - the same for the four copies, written as the hand-off document
       ``runs/spread_report.rst``
   * - ``make check-clocks``
     - clock insertion and skew per level and across the hierarchy, each
       gate's subtree (75 ps), each partition clock pin's transition
       (60 ps), the memory clocks' offsets and the spread of rx_clk over
       the lane's 20 rxd capture flops (30 ps)
   * - ``make formal``
     - proof that no elastic FIFO entry is clocked while it holds an unread
       word, on the gated RTL, and the failing variant with a registered
       enable
   * - ``make mutant-proofs``
     - proof that a surviving solver mutant changes no output, with the
       clock gates read as enables
   * - ``make readme-picture``
     - the layout picture of the README, from the final databases
   * - ``make views-check``
     - each level's delivered netlist, SPEF and constraints in plain
       ``sta`` at every corner and mode, with no warning and no
       unconstrained endpoint

The clock report holds the top's memory clocks to -20 to +5 ps of the mean
of the registers that write each memory, at SS and FF. The lane's FEC
buffer is reported against that window without a limit. The lane's rxd
capture flops are found as the ends of timed paths from the rxd ports, and
their rx_clk arrivals must lie within 30 ps of each other at SS and at FF.
``CHECK_STAGE=4_cts``
reads both trees before routing, where the port registers of core_clk and
ring_clk are held to 30 ps, and ``CLOCK_LEVELS=lane`` reads the lane alone
before the top has a tree.

``scripts/power_breakdown.py build/signoff/NAME/power/instances.tsv --level NAME``
splits a sign-off power table by kind of cell (memories, registers, clock
tree, clock gates, logic) and gives register power by unit, for the run
records.

Inputs of the timing checks
---------------------------

Flat timing, the spread check, the spread report and the clock report read
the final netlists and SPEF files of ``LANE_FINAL`` and ``TOP_FINAL``
unless ``LANE_NETLIST``, ``LANE_SPEF``, ``TOP_NETLIST`` and ``TOP_SPEF``
name others. Flat, they read both SPEF files joined at the partition pins
by ``scripts/flat_spef.py``, and they fail when any driver with a load is
left without parasitics.

With ``ESTIMATE=1`` a level that is not yet routed is read from a netlist
and placement-estimated parasitics written from its latest database
(``3_place``, ``4_cts`` or ``5_1_grt``), and every figure is marked as an
estimate. A top without a clock tree is then read without parasitics and
with ideal clocks up to the partition pins. ``CHECK_STAGE`` names the stage
of both levels and implies ``ESTIMATE``, even where a routed level exists.
The databases are chosen when make starts, so every check of one make run
reads the same stage while the flow moves on.
