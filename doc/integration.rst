Integration of the SRS channel estimator tile
===============================================

The tile ``srsce`` is a flat hard macro on ASAP7 that estimates the uplink
channel of up to 12 users from the SRS samples of 16 antennas. A chip holds
four tiles, each serving 16 of its 64 antennas. Each tile takes samples from
the demapper at its west edge, sends coefficients to the weight block at its
east edge and is configured over AXI4-Lite at its north edge. Function, ports
and registers are defined in the Specification of the SRS channel estimator
tile and the Interface of the SRS channel estimator tile. This document gives
what the chip needs to place, clock, power and time the tile.

Layout figures are those of the signed-off layout, run 14 (the routed block
after its flavour ECO), as recorded in Run 14 (``runs/``).

Abstract
--------

The die is 351.4 x 161.9 um (56,888 um2) and the core 347.3 x 157.7 um. The ten SRAMs stand in one row along the south core edge,
84 um high, and the logic fills the band above them. The south edge has no
pins.

Signals are routed on M1 to M7. M8 and M9 carry only the tile's own power
grid, so the chip routes no signal across the tile. The 542 signal pins are
spread evenly over their span, on routing tracks of their layer and at least
two tracks apart, in dictionary order of their names, from south to north on
the west and east edges and from west to east on the north edge. Positions
along the edges are measured from the south-west corner of the die.

.. list-table:: Signal pins
   :header-rows: 1
   :widths: 10 8 34 8 40

   * - edge
     - layer
     - ports
     - pins
     - span
   * - west
     - M4
     - ``s_axis_*``
     - 136
     - from 4 um above the SRAM row (about 90 um) to 3 um below the north
       edge (158.8 um)
   * - east
     - M4
     - ``m_axis_*``
     - 277
     - as on the west edge
   * - north
     - M5
     - ``s_axil_*``
     - 108
     - 10.0 to 163.6 um
   * - north
     - M5
     - ``rst_n``, ``csr_rst_n``, ``clk``, ``csr_clk``, in this order
     - 4
     - 167.6 to 183.6 um, centred on the middle of the edge
   * - north
     - M5
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 17
     - 187.6 to 341.1 um

The supply pins are the M9 straps of ``VDD`` and ``VSS``. They are 2 um
wide and run north to south over the full core height, in pairs 8 um apart
(centre to centre), one pair of each net every 50 um. The first ``VSS`` pair
is centred at x = 11.2 um on the die, 9.2 um east of the core's west edge, and
each ``VDD`` pair 25 um east of a ``VSS`` pair, which gives seven pairs of
each net. The M8 straps below them, also 2 um wide and in pairs 6 um apart,
run east to west every 25 um for each net and lie under the LEF's M8
obstruction.

The drop figures below hold for bumps placed as the tile's drop analysis
places them: one bump of each net every 50 um over the centre of each pair of
M9 straps, ``VSS`` at 17, 67 and 117 um and ``VDD`` at 42, 92 and 142 um
from the south die edge, so that the two nets are offset by 25 um both ways
and the array is centred on the core. Each bump is a 16 um pad over
both straps of its pair, modelled as three feed points 6 um apart along each
strap. This is 21 bumps of each net.
A chip bump map that differs needs the tile's drop to be analysed again.

Clocks
------

Both clocks enter on the north edge. Nothing in the tile is asynchronous, and
the paths between the two clocks are timed single-cycle paths.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 18 18 50

   * - clock
     - period in ``func``
     - period in ``shift``
     - source
   * - ``clk``
     - 904.224 ps (1,105.92 MHz)
     - 5 ns
     - chip clock tree
   * - ``csr_clk``
     - 1,808.448 ps (552.96 MHz)
     - 5 ns
     - ``clk`` divided by 2 outside the tile, rising edges aligned with
       those of ``clk`` at the pins

The constraints create both clocks at their pins with no offset, so any skew
that the chip leaves between the ``clk`` and ``csr_clk`` pins comes out of the
slack of the crossing paths. The only allowance for it is the 27 ps setup and
8 ps hold uncertainty.

The port budgets count from the mean clock arrival at the tile's registers.
The chip tree must therefore treat each clock pin as a sink whose own
insertion delay is that mean arrival, so that the tile's registers are clocked
together with those of the demapper and the weight block. The tile balances
its ``csr_clk`` tree to its ``clk`` tree.

.. list-table:: Insertion delay of the tile, run 14 (ps)
   :header-rows: 1
   :widths: 46 10 10 10 24

   * - figure
     - SS
     - TT
     - FF
     - measured by
   * - ``clk``, mean arrival at the registers
     - 258.7
     - 197.3
     - 165.9
     - sign-off
   * - registers on port paths, farthest from that mean (limit 45.2)
     - 32.9
     - 36.7
     - 40.4
     - sign-off
   * - ``clk``, mean arrival at the registers and SRAMs
     - 280.3
     - not measured
     - 178.7
     - own clock check
   * - ``csr_clk``, mean arrival at its registers, and spread
     - 293.4, 10.9
     - not measured
     - 177.1, 9.1
     - own clock check

The own clock check counts the SRAMs too and reads the flow's final
extraction, where sign-off counts the registers alone on its own extraction.
Its ``csr_clk`` figure is therefore compared with its own ``clk`` figure, and
lies 13.1 ps later at SS and 1.6 ps earlier at FF. Sign-off's mean
``csr_clk`` arrival at the registers is 275.0, 206.0 and 166.4 ps at SS, TT and
FF.

Resets
------

``rst_n`` resets the ``clk`` domain and ``csr_rst_n`` the ``csr_clk`` domain.
Both are active low and synchronous, come from the chip's reset controller on
``csr_clk``, and are timed against ``csr_clk`` with 900 ps outside the tile.
No register has an asynchronous reset, so both clocks must run while a reset
is asserted. Every clock gate is open during ``rst_n``.

No order is required. Each reset may be asserted and released alone, with the
outcome given in the specification (Resets) and in the interface document
(Reset timing). In mid-operation the tile acts as specified for a reset of
either domain of one ``csr_clk`` cycle or more. At power-up the testbench asserts both for eight ``csr_clk``
cycles and releases them at the same edge, and shorter power-up resets are not
tested. After the release the host waits until ``STATUS.IDLE`` is 1, loads
the coefficient memory and the configuration, and sets ``CTRL.ENABLE``, as in
the specification (Enable and idle). A coefficient memory access taken while
``rst_n`` is asserted, or in the first ``csr_clk`` cycle after it, is answered
with SLVERR.

Port budgets
------------

Each budget is the delay outside the tile, counted from the mean clock
arrival at the tile's registers. The tile registers every input next to its
pin and drives every output from a flip-flop, which leaves the rest of the
cycle, less 27 ps of setup uncertainty, inside the tile.

.. list-table:: Port budgets in the functional mode
   :header-rows: 1
   :widths: 18 9 18 12 14 29

   * - interface
     - edge
     - neighbour
     - clock
     - outside, each way
     - inside
   * - input stream
     - west
     - demapper
     - ``clk``
     - 362 ps
     - 515 ps
   * - output stream
     - east
     - weight block
     - ``clk``
     - 452 ps
     - 425 ps
   * - AXI4-Lite
     - north
     - interconnect
     - ``csr_clk``
     - 900 ps
     - 880 ps
   * - ``rst_n``, ``csr_rst_n``
     - north
     - reset controller
     - ``csr_clk``
     - 900 ps, inputs
     - 880 ps
   * - scan
     - north
     - tester
     - both, 5 ns
     - 900 ps, shift mode
     - 4.07 ns

The budgets assume the following of each neighbour:

* Its registers are clocked at the tile's mean arrival, as the balanced chip
  tree gives.
* Its launching registers and wires deliver every input of the tile within the
  budget and change none of them before the clock edge.
* Its capturing registers take every output of the tile within the budget,
  setup included, and need no hold time at the tile's pin.
* Each input is driven as by a ``BUFx4_ASAP7_75t_R`` or stronger, and each
  output sees at most 5 fF of wire and pin.

The demapper must also hold the samples of a group until the tile asks for
them, because ``s_axis_tready`` is high only while the tile loads a group
(specification, Occasions and the input). The latency and throughput below
hold while the weight block keeps ``m_axis_tready`` high, because every cycle
in which the tile's output FIFO is full stalls every lane. The AXI4-Lite interconnect
runs on ``csr_clk`` and ties off the ``PROT`` signals, which the tile does not
have.

Latency
-------

With ``m_axis_tready`` held high, the first output beat of a group follows the
transfer of its last input beat by a fixed number of ``clk`` cycles that
depends on the length alone. Input gaps, host traffic and the threshold
calculation do not change it. The weight block schedules against the figure
of the specification (Schedule, table of latency and group interval of every
length), which is 7,152 cycles (6.47 us) at 768 points, against a limit of
8,700. In run 14's sign-off the testbench counted 1,532, 4,552 and 7,152
cycles at 192, 480 and 768 points, and found the other 24 lengths equal to the
specification too. ``make measure`` counted the same on run 14's final
netlist, in every group (``runs/r14_reset_mend.rst``).

Throughput
----------

A group is four antennas, one a lane, and an occasion is the four groups of
the tile's 16 antennas. The four tiles of the chip work in parallel, so the
chip's 64 antennas take the time of one tile's occasion.

.. list-table:: Share of the 500 us slot at 768 points and 12 users
   :header-rows: 1
   :widths: 30 20 20 30

   * - figure
     - cycles
     - time
     - share of the slot
   * - group interval
     - 52,222
     - 47.2 us
     - 9.4%
   * - occasion, four group intervals
     - 208,888
     - 188.9 us
     - 37.8%

The group interval was counted by the testbench's workload run in run 14's
sign-off and equals the specification. It holds with input always valid and
output always ready. Shorter lengths and fewer users take less, as given in
the specification (Schedule).

Scan
----

Every flip-flop is an ``SDFHx1`` scan flip-flop, in eight chains that start
and end on the north edge. Chains 0 to 6 run on ``clk`` and chain 7 on
``csr_clk``. Run 14 has 16,496 flip-flops, 2,295 or 2,296 on each
``clk`` chain and 426 on the ``csr_clk`` chain, and the project's scan check
shifted the chains of its final layout (``runs/r14_reset_mend.rst``).

In the shift mode ``scan_en`` is 1, both clocks run at 5 ns, and every clock
gate is open, so every register shifts. Setup in the shift mode met with
3.650 ns to spare at SS in run 14. ``SDFHx1`` has only a QN output, so a chain
inverts once for every flip-flop and inverter on it, and the pattern source
takes each chain's polarity from the delivered netlist. In the functional
mode the chip must hold ``scan_en`` at 0.

Both signed-off modes hold ``scan_en`` constant, so no change of it is signed
off. The implementation timed the ``scan_en`` tree, about 16,000 loads, to
settle within five ``clk`` periods (two of ``csr_clk``).

Power and IR drop
-----------------

At TT (0.70 V, 25 C), with the activity of the testbench's workload (one
occasion at 768 points and 12 users), run 14's sign-off gives the figures
below. The SRAM figures rest on the typical-only SRAM model and include the
4 mW a macro that the specification adds to it, so they, and with them the
total and the drop, are estimates.

.. list-table:: Power at the workload, run 14
   :header-rows: 1

   * - part
     - mW
   * - total
     - 123.6
   * - SRAMs
     - 69.1
   * - clock tree
     - 18.7
   * - internal, switching and leakage of the cells and SRAM models
     - 65.3, 16.8, 1.5

The static IR drop at that power, fed at the bump positions given under
Abstract, is 1.05% (7.36 mV) on ``VSS``, at the lane 3 tap SRAM at the east
end, and 1.75% (12.2 mV) on ``VDD``, at a clock buffer of lane 0, in run 14's
sign-off. The drops of the chip's grid and of the tile add, and the
specification allows 3% for each rail. The chip's part, from its bumps to the
tile's M9 straps, must therefore stay within 1.95% (13.6 mV) on ``VSS`` and
1.25% (8.8 mV) on ``VDD``.

Views
-----

``make views`` writes the views into ``build/views/`` from the routed
database. The SRAM model is typical only (0.70 V, 25 C), so in the SS and FF
views the SRAM arcs are the typical ones with 10% derates, and every figure
through an SRAM is an estimate.

.. list-table:: Views
   :header-rows: 1
   :widths: 28 40 32

   * - view
     - content
     - corner or mode
   * - GDS
     - layout of the tile
     -
   * - LEF
     - abstract, signal pins on M4 and M5, supply pins on the M9 straps,
       every layer under an obstruction
     -
   * - Liberty
     - timing of the ports
     - SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - netlist
     - with the physical cells (taps, fill) for LVS, and without them for
       simulation and timing
     -
   * - SPEF
     - parasitics of the routed layout
     - SS and FF
   * - SDC
     - clocks, budgets and exceptions, standalone
     - ``func`` and ``shift``

The SDC views source no file. The project's constraints take the port budgets
of each clock from the register whose clock arrival lies nearest the mean at
SS and FF, which a procedure of the sign-off command finds when they are read.
In each view that register's clock pin is named (``-reference_pin``), as the
procedure chose it on this layout with the parasitics read, and a comment of
one line says so. A chip team reads the views with the netlist and SPEF in
any order.

The shift view holds ``scan_en`` at 1. The kit's Liberty of
``ICGx1_ASAP7_75t_R`` as installed gives one falling ``CLK`` to ``GCLK`` arc
the condition ``when : "(ENA) + (!ENA * SE)"``, with which static timing passes
no clock edge through the clock gates in that mode, and every register behind
a gate is unclocked with its paths untimed. The shift view is therefore to be
read with a copy of the cell's libraries (``asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib``
and ``asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib``) in which that ``when`` line is
deleted from the ``timing`` group of ``timing_type : combinational_fall``
that carries it, so the arc becomes unconditional. Its ``sdf_cond``, its
tables, the ``(!ENA * !SE)`` falling arc and the rising arc stay as installed.
``make views-check`` makes such a copy of each uncompressed library of the
corner, deleting the line wherever it directly follows
``timing_type : combinational_fall`` (every ``ICG`` cell of the kit's ``SEQ``
libraries is edited alike). It keeps the file name and reads the copy in place of the
original when it times the ``func`` and ``shift`` modes.

Status
------

Run 14 is signed off: ``make signoff`` reads SIGNOFF PASS with 28 checks
passed, and the project's own checks pass (``runs/r14_reset_mend.rst``).
Setup is met by 22.5 ps at SS and hold by 5.7 ps at FF, on sign-off's own
extraction. A chip whose flat timing of the tile's netlist reads hold a few
ps worse than the tile alone has those 5.7 ps at FF.

``make views`` builds the views from this layout, and ``make views-check``
holds them against flat timing of the netlist and parasitics. On run 14's
views it fails on one arc: the FF Liberty model gives 302.4 ps from ``clk``
to ``s_axis_tready`` where flat timing reads 310.8 ps, 0.25 ps outside the
check's tolerance of 8.22 ps. The SDC views name the register that the
procedure chooses with both corners loaded, which differs from the register
that sign-off chooses at each corner, so they do not yet time the ports as
sign-off does: their flat timing reads hold -16.8 ps at FF where sign-off
reads +5.7 ps. The LEF gives the M9 straps as the supply pins and covers M8
with an obstruction.
