Molerat-PA integration notes
============================

Molerat-PA is delivered as one hard block, ``mpa_top``, 147.42 x 516.78 um,
which contains four placements of the hardened lane partition ``mpa_lane``
(61.83 x 123.66 um). The PHY of each lane connects on the west edge, and the
core clock, trigger, register ring and scan ports are on the east edge. These
notes give what an integrator needs beyond the views themselves. Ports and
registers are specified in the Molerat-PA interface, and the behaviour behind
them in the Molerat-PA specification.

The figures below come from release 1.0's build, runs L6 (lane) and T8
(top), which were built from an empty ``build/`` at commit ``f0368e7`` and
signed off at both levels. Release 1.1 adds clock gates and is signed off
at commit ``1a5b821`` by runs L9 and T11. For an integrator it
changes the following, and no port, outline or budget:

- ``scan_en`` now also opens every clock gate (the gates' test enable), so
  it must be held low in functional operation, as the constraints already
  state by case analysis. In shift every gated flop is clocked and every
  chain keeps its length.
- Static timing of shift mode in a stock OpenSTA session loses the gated
  registers, because an ICG whose SE pin is held at 1 passes no rising
  edge there. The project's own sessions read a copy of the kit's Liberty
  with that arc's condition removed (``scripts/timing_session.py``), and
  the sign-off command does the same.
- Power on the release 1.0 workload falls to 9.81 mW a lane (run L8) and
  to 87.4 mW for the top with its four partitions (run T10). The memory
  figures rest on typical-only models and are estimates.
- The routed top's netlist may hold a copy of a clock gate (cells named
  ``clkgate_clone_N``, two in run T10) with the same enable and test enable
  as the gate it copies; the registers behind it keep the same function.
- The trace banks' clock pins arrive up to 79 ps after the registers that
  they exchange data with (run T10, trace pair 3), where the specification
  aims at about 10 ps; sign-off's setup and hold at every corner pass with
  it.

Views
-----

``make views`` writes the views of both levels from their final results.
Each level's folder (``build/lane/views``, ``build/top/views``) holds the
files below, where DESIGN is ``mpa_lane`` or ``mpa_top`` and CORNER is
``slow``, ``typical`` or ``fast``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``DESIGN.gds``
     - final layout. The top's GDS contains the partitions' layout. The SRAMs
       (``fakeram_256x128``, ``fakeregfile_128x64``) have no layout in the
       kit and are empty cells that must be replaced by real macros.
   * - ``DESIGN.lef``
     - abstract with pins and obstructions over every occupied layer
       (partition M1 to M6, top M1 to M7)
   * - ``DESIGN_CORNER.lib``
     - timing model for ``slow``, ``typical`` and ``fast``, written in the
       func mode
   * - ``DESIGN.v``
     - final netlist, without supply connections
   * - ``DESIGN_CORNER.spef``
     - parasitics for each corner
   * - ``DESIGN_func.sdc``, ``DESIGN_shift.sdc``
     - constraints of each mode, standing alone

The constraints are written by ``write_sdc`` from the final timing session
(database, its parasitics and propagated clocks) after the project's own
constraints are read with every corner loaded. Each port budget that counts
from the mean clock arrival names the register clock pin that the project's
constraints picked for it (``-reference_pin``), so the file sources nothing
outside the delivery. Patterns are expanded into object names, and the comments
that carry each exception's reason are lost. The reasons stand in the timing
exception register.

Each Liberty view is written in a session that loads its corner alone,
because with several corners loaded every view gets the slow corner's
clock-to-output. It is written from the delivered func constraints without
``set_driving_cell``, since the timing model would otherwise count the
port's driving cell into every arc. The kit has one set of extraction rules,
so the three SPEF files hold the same extraction of the final database.

Note that the Liberty views model the func mode only. In shift the lane's
capture flops take their scan input, which the view cannot show, so the top
timed on the lane's view reports rxd hold in shift against the func window.

``make views-check`` reads each level's netlist, SPEF and constraints in a
plain ``sta`` session with the kit's Liberty of each corner (and, for the
top, the lane's view of that corner), in both modes. It fails on any
warning, which covers every unmatched port, pin, net or cell, and on any
line that ``check_setup`` prints for unconstrained endpoints, inputs without
a delay, clocks, loops and generated clocks. Each session also reads the
level's own Liberty view of its corner, which must parse without a warning.

Pins
----

Every signal pin is on M4, 0.24 um long into the block. Pins are listed
north to south.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - level
     - edge
     - pitch
     - pins, north to south
   * - ``mpa_lane``
     - west
     - 0.864 um
     - ``rxd[0]`` to ``rxd[9]``, ``rx_clk`` at mid-height (61.84 um),
       ``rxd[10]`` to ``rxd[19]``, ``rx_rst_n``
   * - ``mpa_lane``
     - east
     - 0.768 um
     - ``ring_in_valid``, ``ring_in_data[0]`` to ``[7]``, ``ring_clk``,
       ``ring_rst_n``, ``lane_id[0]``, ``lane_id[1]``, ``scan_en``,
       ``scan_in[0]`` to ``[3]``, ``pay_credit``, ``pay_valid``,
       ``pay_tag[0]``, ``pay_tag[1]``, ``pay_data[0]`` to ``[31]``,
       ``core_clk`` at mid-height, ``core_rst_n``, ``evt_credit``,
       ``evt_valid``, ``evt_index[0]`` to ``[7]``, ``lane_ready``,
       ``lane_locked``, ``scan_out[0]`` to ``[3]``, ``ring_out_valid``,
       ``ring_out_data[0]`` to ``[7]``
   * - ``mpa_top``
     - west
     - 0.864 um
     - lanes 0 to 3 in order, each level with its partition's own west pins
       and in the same order: ``rxd{k}[0]`` to ``rxd{k}[9]``, ``rx_clk{k}``,
       ``rxd{k}[10]`` to ``rxd{k}[19]``, ``rx_rst_n{k}``
   * - ``mpa_top``
     - east
     - 0.768 um
     - above trace pair 0: ``scan_in[0]``, ``scan_out[0]`` to ``scan_in[3]``,
       ``scan_out[3]``. Between pairs 0 and 1: the same for chains 4 to 7.
       Between pairs 1 and 2: ``trig_in``, ``trig_out``, ``scan_en``,
       ``scan_in[16]``, ``scan_out[16]`` to ``scan_in[19]``,
       ``scan_out[19]``, ``core_rst_n``, ``core_clk`` at mid-height (258.01
       um), ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
       ``ring_in_data[7]`` to ``[0]``, ``ring_out_valid``,
       ``ring_out_data[7]`` to ``[0]``. Between pairs 2 and 3: chains 8 to
       11. Below pair 3: chains 12 to 15.

The lanes' west pins sit at y = 443.29 to 461.44 um (lane 0), 313.69 to
331.84 um, 184.09 to 202.24 um and 54.49 to 72.64 um (lane 3). The PHY
should be placed against these spans, since the rxd hold window is met at
the pins with only a port buffer and a short wire between each pin and its
partition.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period (func, shift)
     - enters
     - reaches
   * - ``rx_clk0`` to ``rx_clk3``
     - 1.000 ns, 10 ns
     - west, at mid-height of its partition
     - one lane's receive pipeline and FIFO write sides
   * - ``core_clk``
     - 1.000 ns, 10 ns
     - east, mid-height
     - the top, the four lane strips, eight trace banks, and every lane's
       FIFO read sides
   * - ``ring_clk``
     - 10 ns, 10 ns
     - east, beside ``core_clk``
     - the ring nodes of the top and the four lanes

All six clocks are asynchronous to each other. The block's constraints
define no clock groups. Every crossing is bounded by ``set_max_delay
-ignore_clock_latency`` with its hold check removed, and the chip's
constraints must not add clock groups or false paths between these clocks,
since they would remove those bounds.

Insertion delay is given for each level in the figure tables: from the
partition's own pins to its registers, from the top's pins to the top's
registers, and flat from the top's pins to every register of both levels.
The limits are 350 ps for rx_clk and 595 ps for core_clk to any flop at
either level, with 80 ps of skew within a partition domain and 100 ps for
core_clk across the hierarchy.

What to balance against:

- ``core_clk``: the budgets of ``trig_in`` and ``trig_out`` count from the
  mean arrival of ``core_clk`` at the top's registers (figure table, top).
  The chip's tree should therefore clock the timebase block's trigger
  registers at that arrival, taking the block's ``core_clk`` pin as a sink
  with that insertion delay. Inside the block, the top's tree is balanced
  against the partitions' own core_clk latency, which their Liberty views
  carry.
- ``rx_clk{k}``: nothing. The rxd window is given at the ``rx_clk{k}``
  pin, and the partition's rxd inputs carry their own hold delay cells.
- ``ring_clk``: its budget of 4.5 ns each way leaves more than any tree
  difference, and it needs no balancing.

Port budgets
------------

Input delays are the latest (max) and earliest (min) arrival outside the
block, output delays the time needed outside it. Every input is driven by
``BUFx4_ASAP7_75t_L`` and every output loads 10 fF in both modes. "Mean"
means the mean propagated clock arrival at the level's own registers of
that clock, at each corner.

.. list-table:: ``mpa_top``, func mode
   :header-rows: 1

   * - ports
     - clock
     - input max, min
     - output max, min
     - measured against
   * - ``rxd{k}[19:0]``
     - ``rx_clk{k}``
     - 450, 60 ps
     -
     - the ``rx_clk{k}`` edge at its pin
   * - ``trig_in``
     - ``core_clk``
     - 500, 0 ps
     -
     - mean
   * - ``trig_out``
     - ``core_clk``
     -
     - 450, 0 ps
     - mean
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - 4.5 ns, 0
     - 4.5 ns, 0
     - mean
   * - ``scan_in[4k]``, ``scan_in[4k+1]``, ``scan_out`` alike
     - ``rx_clk{k}``
     - 450, 0 ps
     - 300, 0 ps
     - the ``rx_clk{k}`` edge at its pin (the top has no rx register)
   * - ``scan_in``, ``scan_out`` of chains ``4k+2`` and 16 to 18
     - ``core_clk``
     - 500, 0 ps
     - 450, 0 ps
     - mean
   * - ``scan_in``, ``scan_out`` of chains ``4k+3`` and 19
     - ``ring_clk``
     - 4.5 ns, 0
     - 4.5 ns, 0
     - mean
   * - ``rx_rst_n{k}``, ``core_rst_n``, ``ring_rst_n``
     - own clock
     - 0 (launch point only)
     -
     - asynchronous; bounded to 1,000 ps of datapath from the pin, no hold
   * - ``scan_en``
     - none
     -
     -
     - held at 0 by case analysis

In shift mode every clock runs at 10 ns, ``scan_en`` is held at 1, and every
port has 4.5 ns and 0 on the clock of the logic behind it. The partition's
own budgets, which the top's lane strips are built to, are 300 ps each way
against the mean on its core_clk ports and scan chains 0 to 2, 4.5 ns on the
ring, and the same rxd window at its ``rx_clk`` pin.

Resets
------

Each clock domain has its own active-low reset input (``rx_rst_n0`` to
``rx_rst_n3``, ``core_rst_n``, ``ring_rst_n``). Each is synchronized inside
the block, in its own domain by a reset synchronizer with asynchronous
assertion and synchronous release, and in every other domain that reacts to
it by two plain flops. The flops use synchronous resets, because the kit has
no scan flop with an asynchronous one, so every clock must run while a reset
is low. A reset must stay low for at least four cycles of every clock that
samples it, which is 40 ns at the ``ring_clk`` period of 10 ns. The
testbench holds each reset for 60 ns.

At power-up all six resets are asserted together and released together, as
in every testbench run. Each reset
alone is specified in the interface description (Molerat-PA interface,
Resets alone) and tested in mid-traffic. In short:

.. list-table::
   :header-rows: 1

   * - reset alone
     - what the rest of the chip sees
   * - ``rx_rst_n{k}``
     - lane k's counters and lock are cleared and its FIFOs emptied;
       ``lane_ready`` falls and the link realigns once lane k locks again.
       The trace, the histograms and the registers keep their contents.
   * - ``core_rst_n``
     - trace control and histograms are cleared, every lane's FIFOs are
       emptied and the link realigns. Lane lock and the registers are kept.
   * - ``ring_rst_n``
     - every register returns to its reset value, which is pushed into the
       rx and core copies, and ring packets in flight are dropped. Data,
       trace and histograms are untouched.

Scan
----

Every functional flop is a scan flop. Reset synchronizer flops keep their
asynchronous clear and stay off the chains. Each chain runs on one clock, so
there are no lockup latches, and every clock must pulse during shift (10 ns,
``scan_en`` at 1). ``scan_en`` is held by case analysis in both modes, so no
path from it is timed, and it should change only while the clocks are
stopped.

.. list-table:: Chains of ``mpa_top`` (stitching of runs L6 and T8, read by the scan shift check)
   :header-rows: 1

   * - chain (``scan_in[i]``, ``scan_out[i]``)
     - clock
     - flops
     - inverting
   * - 4k, 4k+1 (through lane k)
     - ``rx_clk{k}``
     - 1,954 each
     - no
   * - 4k+2 (through lane k)
     - ``core_clk``
     - 116
     - no
   * - 4k+3 (through lane k)
     - ``ring_clk``
     - 259
     - yes
   * - 16, 17, 18
     - ``core_clk``
     - 1,674 each
     - no
   * - 19
     - ``ring_clk``
     - 1,050
     - no

A chain through lane k enters at the top's ``scan_in[4k+j]`` and reaches the
partition's ``scan_in[j]`` through buffers only, and leaves the same way.
The longest chain takes 1,954 shift cycles, 19.5 us at 10 ns. The lengths
and polarities are those that the project's scan shift simulation traced
through the final netlists.

Power
-----

There is one supply, ``VDD`` and ``VSS``.

- ``mpa_lane``: 23 straps of each net on M6, 0.288 um wide at a 5.4 um
  pitch, across the full width. They are the partition's supply pins, and
  the top's M7 straps land on them.
- ``mpa_top``: 14 straps of each net on M7, 0.544 um wide at a 10.8 um
  pitch, across the full height. The chip's grid must land on these from
  M8 or above.

The static IR-drop limit of 2.5% per rail is shared as 1.0% inside a
partition and 1.5% in the top, because the drops add. Each level's figure
takes its own supply pins as ideal, so any drop in the chip's grid up to
the top's M7 straps comes on top of the two figures. The SRAM power behind
these figures is the specification's assumption of 4 mW per 256x128 and
2 mW per 128x64 bank at 1.0 GHz.

Exceptions
----------

The timing exception register (generated by ``make exceptions``) lists
every exception of both levels and modes with its source line, its reason
and the number of endpoints that it covers. Why each kind holds:

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - exception
     - why it holds
     - shown by
   * - ``scan_en`` case analysis, 0 in func and 1 in shift
     - the pin is static within each mode
     - the shift mode is timed with its own constraints
   * - raw resets: 1,000 ps datapath bound, no hold
     - each enters its own domain through a reset synchronizer and the
       other domains through two plain flops. The bound keeps every
       domain's reset within the same few cycles.
     - sign-off crossings check (reset scheme); testbench runs
       ``rx_resets``, ``core_reset``, ``ring_reset``
   * - Gray pointers of the elastic and event FIFOs: 700 ps per bit, no
       hold
     - the bits of one pointer are sampled at most one code apart when each
       arrives within 700 ps of its launch and the bits spread by no more
       than 200 ps
     - the project's spread report, every bus in all four placements
       (figure tables)
   * - single-bit synchronizer inputs: 1,000 ps, no hold
     - FIFO sequencer flags, lane status and handshake toggles each change
       alone into a two-flop synchronizer
     - sign-off crossings check (synchronizer scheme)
   * - held data (FIFO entries, configuration copy, counter holding
       registers): 1,000 ps to the reading clock, no hold
     - each is read only after a synchronized pointer, request or
       acknowledgement that follows its last change by two stages
     - sign-off crossings check (qualified scheme); testbench runs
       ``ppm_plus``, ``ppm_minus`` and the reset runs
   * - top ``ring_clk`` to ``core_clk`` and back: 1,000 ps, no hold
     - only handshake toggles into two-flop synchronizers and argument or
       result registers that stay still until the toggle has passed
     - sign-off crossings check (synchronizer and qualified schemes)

Estimates
---------

The SRAM views are typical-only, so the constraints derate them by 10% at
every corner, and the SRAMs have no layout. These figures rest on them and
are estimates:

- every timing figure of a path into or out of an SRAM pin, at both levels,
  among them the lane's worst hold path at FF (into the FEC SRAM's read
  enable), the histogram increment loop and the trace read-out;
- the Liberty views of both levels, wherever an arc passes an SRAM;
- power and static IR drop at both levels, whose SRAM share is the assumed
  4 mW and 2 mW per bank;
- the delivered GDS, DRC and LVS, where the SRAMs are black boxes with
  their LEF pins only.

Building
--------

Each level is built by make from a checkout. The top reads the lane's
abstract, so the lane comes first.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make lane-final``
     - the lane from synthesis to GDS, in ``build/lane/results/asap7/lane/base``
       (``6_final.odb`` and the rest); ``lane-synth`` to ``lane-route`` stop
       at each stage
   * - ``make lane-abstract``
     - the lane's LEF and Liberty views that the top's flow and sign-off
       read, in ``build/lane/abstract``
   * - ``make top-final``
     - the top from synthesis to GDS, in ``build/top/results/asap7/top/base``
   * - ``make lane-signoff``, ``make top-signoff``
     - each level's whole sign-off run
   * - ``make views``
     - ``lane-views`` and ``top-views``: both levels' views, from the
       folders that ``LANE_FINAL`` and ``TOP_FINAL`` name, into
       ``LANE_VIEWS_OUT`` and ``TOP_VIEWS_OUT``
   * - ``make views-check``
     - the plain ``sta`` reading of both levels' views

``LANE_FINAL`` and ``TOP_FINAL`` default to the ECO stage's results
(``build/lane/results/asap7/lane/eco`` and ``build/top/results/asap7/top/eco``).
Any folder that holds ``6_final.odb``, ``.gds``, ``.v``, ``.spef`` and
``.sdc`` can be named instead, and is only read. The top's views are timed
by the lane views written in the same run. For example::

    make views views-check \
      LANE_FINAL=/path/to/lane/results/asap7/lane/base \
      TOP_FINAL=/path/to/top/results/asap7/top/base

Figures
-------

.. list-table:: ``mpa_lane``, run L6
   :header-rows: 1
   :widths: 50 30 20

   * - figure
     - value
     - source
   * - rx_clk mean arrival at the port registers, SS / TT / FF
     - 196 / 146 / 117 ps
     - sign-off
   * - core_clk mean arrival at the port registers, SS / TT / FF
     - 90 / 67 / 54 ps
     - sign-off
   * - ring_clk mean arrival at the port registers, SS / TT / FF
     - 115 / 85 / 69 ps
     - sign-off
   * - port registers from the mean, worst, SS: rx_clk / core_clk / ring_clk
     - 6.9 / 4.1 / 28.0 ps
     - sign-off
   * - clock-pin slew at TT, worst
     - 46.5 ps
     - sign-off
   * - rx_clk largest insertion and skew, SS, derated
     - 221.2 ps, 18.6 ps
     - own clock report
   * - core_clk largest insertion and skew, SS, derated
     - 102.1 ps, 9.8 ps
     - own clock report
   * - ring_clk largest insertion and skew, SS, derated
     - 130.9 ps, 37.7 ps
     - own clock report
   * - setup slack, func, SS
     - +162.3 ps
     - sign-off
   * - hold slack, worst (FF)
     - +11.4 ps
     - sign-off
   * - Gray pointer worst bit and worst spread, lane alone, SS
     - 116.9 ps, 77.9 ps
     - own spread check
   * - static IR drop, VDD / VSS (estimate)
     - 0.49% / 0.65%
     - sign-off
   * - power, workload at TT (estimate)
     - 18.2 mW
     - sign-off
   * - views check, 2 modes at 3 corners
     - 6 of 6 sessions clean
     - ``make views-check``

.. list-table:: ``mpa_top``, run T8 with the L6 lane
   :header-rows: 1
   :widths: 50 30 20

   * - figure
     - value
     - source
   * - core_clk mean arrival at the top's port registers, SS / TT / FF
     - 301 / 223 / 179 ps
     - sign-off
   * - ring_clk mean arrival at the top's port registers, SS / TT / FF
     - 268 / 199 / 160 ps
     - sign-off
   * - port registers from the mean, worst, SS: core_clk / ring_clk
     - 35.1 / 36.4 ps
     - sign-off
   * - clock skew, worst domain, SS
     - 63.5 ps
     - sign-off
   * - clock-pin slew at TT, worst
     - 51.6 ps
     - sign-off
   * - core_clk largest insertion and skew across the hierarchy, flat, SS,
       derated
     - 369.1 ps, 67.9 ps
     - own clock report
   * - rx_clk{k} largest insertion and skew, flat, SS, derated
     - 221.7 ps, 18.6 ps
     - own clock report
   * - ring_clk largest insertion, flat, SS, derated
     - 364.0 ps
     - own clock report
   * - setup slack, func, SS
     - +46.0 ps
     - sign-off
   * - hold slack, worst (FF), func and shift
     - +5.4 ps
     - sign-off
   * - hold slack across the partition boundary, flat, FF
     - +2.4 ps
     - own flat timing
   * - Gray pointer worst bit and widest spread, flat, SS, all four
       placements
     - 116.9 ps, 106.9 ps
     - own spread report
   * - static IR drop, VDD / VSS (estimate)
     - 0.89% / 0.88%
     - sign-off
   * - static IR drop of both levels added, VDD / VSS (estimate)
     - 1.38% / 1.53%
     - sum of the L6 and T8 figures
   * - power, workload at TT, partitions and macros included (estimate)
     - 170.6 mW
     - sign-off
   * - views check, 2 modes at 3 corners
     - 6 of 6 sessions clean
     - ``make views-check``
