Power grid: the flow's drop map and sign-off's ir figure
========================================================

Run 9's final report read 146 mV (23.2%) on VDD, worst in the four lane channels, and sign-off's ``ir``
check read 1.85% (13.0 mV) on VSS. Both analyses fed the grid at the same places, every node of the
fourteen M9 straps, which are the tile's supply pins. ``signoff/srsce.toml`` has no ``power.sources`` in
any revision, and the limits file has none either, so ``ir`` fed each net over its block pins on their top
layer. The run 9 record and the README call the sign-off figure "bumps as sources", which is wrong.
``analyze_power_grid`` without ``-vsrc`` also takes the block pin shapes as sources (its ``BUMPS`` default,
140 um pitch, applies only to a net without pins; the stock report printed no PSM-0073 line). The bump plan
of ``flow/bumps.tcl`` has been used by neither figure.

The gap between the two figures is the power, not the sources. The final report takes the SS libraries at
0.63 V and OpenSTA's default activity, which clocks every register at the full rate. Sign-off takes TT at
0.70 V and the workload's activity: 120.3 mW, of which 69.1 mW is in the SRAMs (``macro_mw`` adds 4 mW to
each SRAM instance), so about 51 mW is logic and clock tree. On the current placed database the default
activity gives 198 mW at SS and 254 mW at TT, five times the workload's logic, and most of it
(85%) is register power, which concentrates the current where registers are packed. Neither run 9 figure
is the one the specification asks for (workload power, fed at the bumps). The flow's map overstates the
power, and sign-off understates the feed, whose effect is measured below.

The sign-off configuration now gives the bump points of ``make bumps`` as ``power.sources`` in
``signoff/srsce.toml`` (the ``sources.VDD`` and ``sources.VSS`` lines that ``flow/bumps.tcl`` prints, 63 points a
net), so that ``ir`` judges the specified feed with the workload's power.

Grid in a channel
-----------------

Lane 0's channel (x 18.8 to 49.9 um, y 2.2 to 86.2 um, between the mirrored work SRAM and the tap SRAM) holds,
for each net, 156 M1 and M2 rails 27.1 um long, 5 M5 straps at 5.4 um with 780 via stacks from M2 to M5
(one at every rail and strap crossing), 16 M6 straps, M7 at 10.8 um and M8 at 25 um. One VDD M9 strap runs
through it at x = 33.1 um; VSS reaches it on M8 from the straps at 8.1 and 58.1 um over the SRAMs. M6, M7,
M8 and M9 cross every SRAM without a break, and the SRAM grid (M5 at 2.4 um over the M4 pins) joins M6 over
each macro. The strap pitch and via count per rail are those of the band above the macro row, so the
channels are fed no more weakly than the band.

On the current placement the channels read 7 to 30 mV in the stock analysis, against 70 and 118 mV at the
two ends of the band, where the input and output FIFO registers sit. At the east end M7 and M8 stop 9 um
short of the core edge and the nearest VSS M9 strap is 40 um away. Run 9's channel hot spots came from that
run's placement of the lane registers under the default activity. Run 9's database is no longer on the
machine, so its channels were not analyzed again.

The drop is local to the register banks more than it is in the mesh above them. At TT, feeding at the bumps
instead of the whole straps raises the worst figure by 12 mV on VDD and 22 mV on VSS (13% and 14%) and the
mean in the band by about 45%. Halving the M5 and M6 pitch lowers the worst figure by 29% on VDD and 27% on
VSS, where M5 alone at 2.7 um gains only 14% and 8%.

Drop figures
------------

The current placement is a ``3_place.odb`` of the run 10 flow (before its clock tree), whose grid scripts (``flow/pdn.tcl``,
``flow/macros.tcl``, ``flow/final_rc.tcl``) are those of run 9, analyzed after ``global_connect`` with
parasitics estimated from placement. There is no clock tree,
so the clock buffers' power is missing.

.. list-table::
   :header-rows: 1

   * - database, analysis
     - corner, activity
     - sources
     - SRAM power
     - VDD worst (mV)
     - VSS worst (mV)
     - worst channel VDD / VSS (mV)
   * - run 9 routed, final report
     - SS 0.63 V, default
     - M9 straps (pins)
     - Liberty
     - 146 (23.2%)
     - 126 (20.1%)
     - the worst, in the lane channels
   * - run 9 routed, sign-off ``ir``
     - TT 0.70 V, workload
     - M9 straps (pins)
     - Liberty + 4 mW
     - 11.1 (1.58%)
     - 13.0 (1.85%)
     - not reported
   * - current placement, as the final report
     - SS 0.63 V, default (198 mW)
     - M9 straps (pins)
     - Liberty
     - 70.1 (11.1%)
     - 117.6 (18.7%)
     - 19.7 / 30.1
   * - current placement
     - TT 0.70 V, default
     - M9 straps (pins)
     - 4 mW
     - 92.7 (13.2%)
     - 152.3 (21.8%)
     - 26.6 / 40.8
   * - current placement
     - TT 0.70 V, default (291 mW)
     - bumps, 21 a net
     - 4 mW
     - 104.6 (14.9%)
     - 174.1 (24.9%)
     - 36.6 / 58.6
   * - current placement, proposed grid
     - TT 0.70 V, default
     - bumps, 21 a net
     - 4 mW
     - 73.8 (10.5%)
     - 127.1 (18.2%)
     - 30.4 / 49.9
   * - current placement, M5 at 2.7 um only
     - TT 0.70 V, default
     - bumps, 21 a net
     - 4 mW
     - 90.1 (12.9%)
     - 159.4 (22.8%)
     - 36.5 / 62.4

By region, with the bumps as sources at TT (worst / mean, mV):

.. list-table::
   :header-rows: 1

   * - region
     - VDD
     - VSS
   * - lane 0 channel
     - 36.6 / 13.6
     - 32.6 / 15.9
   * - lane 1 channel
     - 13.7 / 9.1
     - 17.5 / 14.2
   * - shared channel (COEF, POWER)
     - 25.6 / 11.6
     - 29.6 / 17.1
   * - lane 2 channel
     - 11.1 / 7.6
     - 18.7 / 15.1
   * - lane 3 channel
     - 31.3 / 10.2
     - 58.6 / 25.7
   * - band above the macros
     - 104.5 / 24.4
     - 174.1 / 30.0
   * - SRAM pins
     - 19.9 / 9.9
     - 39.5 / 17.6

The SRAMs' 4 mW alone gives at most 5.9 mV on VDD and 10.3 mV on VSS, at the SRAM pins, and up to 9.0 mV in
the lane 3 channel (the difference of two runs at 4 and 8 mW, bumps as sources).
Scaling the logic part to the workload's 51 mW (a factor of 0.20 on the 250 mW of cells, uniform) gives
21.5 and 35.7 mV (3.1% and 5.1%) with the bumps as sources, worst at the band's ends, and 19.4 and 31.7 mV
with the straps. The channels come to 4 to 16 mV with the bumps. The straps figures are
well above sign-off's 11.1 and 13.0 mV on run 9's layout, so uniform scaling does not stand in for the
workload (it keeps the FIFO registers' share of the default activity) and these figures are not a sign-off
estimate.

The flow's own map of VDD on M1 with the bumps as sources, the SRAMs at 4 mW and TT default activity
(``out/p_bumps.VDD.png`` of the analysis, scaled to 900 pixels with ImageMagick
``convert -resize 900x -colors 128``); the hot spots are the input FIFO (west) and the output FIFO (east):

.. image:: grid_ir_bumps.png
   :width: 700

The report lines of the same run::

    Net              : VDD
    Corner           : typ
    Total power      : 2.91e-01 W
    Worstcase IR drop: 1.05e-01 V
    Percentage drop  : 14.94 %
    Net              : VSS
    Worstcase IR drop: 1.74e-01 V
    Percentage drop  : 24.87 %

Proposed grid change
--------------------

.. code-block:: diff

   --- a/flow/pdn.tcl
   +++ b/flow/pdn.tcl
   @@ -8,9 +8,9 @@
    define_pdn_grid -name core -voltage_domains CORE -pins M9
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
   -add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
   -add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
   -add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
   +add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
   +add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
   +add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 5.0
    add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 6.0
    add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 6.0
    add_pdn_connect -grid core -layers {M1 M2}

Three lines change. M5 and M6 at 2.7 um double the via stacks from the M2 rails (12,620 to 25,107 on VDD)
and triple the M5 to M6 vias. M7 at an offset of 5.0 um centres the M7 pairs on the core, the outer ones 4.7 um
from the west edge and 5.9 um from the east edge (1.7 and 8.9 um before), and M8 follows it 3 um further
east. The bump plan and the M8 and M9 straps are unchanged. The M7 move alone, tried on a legalized copy of
the global placement, took 16 mV off VDD and 6 mV off VSS at TT, so most of the gain comes from the
M5 and M6 pitch. The change doubles the supply tracks on M5 and M6 and the via stacks that block M3
and M4 (run 9's global route used 34.4% of M2, 27.4% of M3, 21.7% of M4, 3.9% of M5 and 13.7% of M6),
and the north edge pins sit on M5, so routing and DRC must be seen before it is taken. Even with it the default
activity reads 10.5% and 18.2%, so the change is worth taking only if sign-off's ``ir``, fed at the bumps,
reads over 3% on the next routed layout.

What was run and what was not
-----------------------------

``analyze_power_grid`` ran in OpenROAD through the flow's ``run`` target (``DESIGN_CONFIG=flow/stages.mk``,
4 threads) on copies of ``3_place.odb``, after ``flow/final_rc.tcl`` and ``global_connect``. The bumps were a
``-vsrc`` file with a 16 um pad on each M9 strap every 50 um, VDD from y = 25 um and VSS from 50 um, the
places of ``flow/bumps.tcl``. SRAM power was set with ``set_pdnsim_inst_power``. TT runs loaded the kit's TT
libraries as a third corner (``CORNERS=typ``). The proposed grid was built by ``pdngen -ripup``,
``pdngen -reset`` and the changed script on the same database.

Not run here: sign-off ``ir`` with ``power.sources`` (run 10's record gives it on the routed layout);
the workload's activity in the flow's analysis; routing, DRC and LVS of the proposed grid; run 9's routed
database, which is gone. The placed database has no clock tree or hold buffers.

Paired M8 and M9 straps
-----------------------

Sign-off's ``ir`` check on run 10's routed layout read 3.98% on VSS and 2.11% on VDD, fed at the bump
points. Its solver gives every layer from M5 to M9 about 0.4 ohm a square, so M8 and M9, with one 1.6 um
strap a rail every 25 and 50 um, are as resistive as the fine straps below them, and the drop is spread
over the whole die rather than at one spot (VSS read 20 to 25 mV over the macro row and 8 mV at the top
bump row). The south 44 um had no VSS bump row, since the rows stood at y = 25, 75 and 125 um for VDD and
50, 100 and 150 um for VSS.

The grid was rebuilt on copies of run 10's routed database (``pdngen -ripup``, then ``pdngen`` with each
candidate script) and solved with ``analyze_power_grid`` at the layer resistances, instance powers and
source boxes that sign-off's ``ir`` check used for the release. Sources for the paired straps were the
points that ``flow/bumps.tcl`` prints for that grid.

.. list-table::
   :header-rows: 1

   * - grid
     - VSS
     - VDD
   * - run 10 (M8 and M9 at 1.6 um, one strap a rail)
     - 3.98%
     - 2.11% (sign-off)
   * - M5 and M6 at 2.7 um, M7 centred (the earlier proposal)
     - 3.32%
     - not run
   * - two 2 um straps a rail on M8 and M9, bump rows as before
     - 1.67%
     - 1.13%
   * - the same, with the bump array centred on the core
     - 1.16%
     - 1.31%

The layers allow at most 2 um (PDN-0107 for 4 um), and pdngen drops a strap that stands 2 um from
another, so each rail has two straps 8 um apart in every M9 column and 6 um apart in every M8 row. A 16 um
pad covers both straps of its column. The bump array keeps its 50 um pitch and 25 um offset and is centred
on the core: VSS columns at x = 11.2 um plus multiples of 50, VDD 25 um east of them, VSS rows at y = 17,
67 and 117 um and VDD rows at 42, 92 and 142 um. Nothing changes below M8, so signal routing is untouched,
and the M5 and M6 proposal was dropped. The change is in ``flow/pdn.tcl`` and ``flow/bumps.tcl``, and the
new points are in ``signoff/srsce.toml``.

Run 11 was built with the paired straps. Sign-off's ``ir`` check on its routed layout after the ECO round,
fed at the 126 points a rail of ``make bumps``, read 1.05% (7.4 mV) on VSS at lane 3's tap SRAM and 1.36%
(9.5 mV) on VDD, against 3% (``runs/r11_closure.rst``).
