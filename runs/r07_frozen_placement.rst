Run 7: placement of the frozen RTL
==================================

Run 7 took the frozen RTL (commit ``e84dcf6``) through synthesis, floorplan and placement with the
committed flow of that time, on 6 threads beside the clock-tree run of run 5. It followed the RTL edits
that the placed paths of runs 3 and 4 called for: the butterfly takes its control one cycle ahead of its
data, the complex multiplier ends compression in its second stage, the digit reversal registers its
last-value flags, and the power unit splits its wide sums.

Synthesis gave 108,269 cells and 28,104 um2 with the SRAMs, against 114,731 cells and 28,707 um2 of run 4's
RTL. The floorplan then came out at 54.1% utilization with a core of 347.1 x 157.4 um (2.21:1), a die of
351.1 x 161.4 um, 15,520 um2 of standard cells and 14,045 um2 of SRAMs.

The setup repair log at SS, with scan flip-flops, clock gates, 5% derate and uncertainty::

        0* |  0 |  0 |  0 | 0 | 0 | +0.0% | -77.940 | -1627.0 | -2216.0 | 130 | lanes\[2\].u_lane/u_butterfly.high_3\[0\]\[41\]$_DFF_P_/D
       39* |  0 | 18 |  9 | 0 | 0 | +0.0% | -16.437 | -1286.4 |  -411.4 | 130 | lanes\[1\].u_lane/u_butterfly.high_3\[0\]\[32\]$_DFF_P_/D

After detailed placement the placement report read::

    slow max: worst slack -2.4 ps, total -5.1 ps
    fast min: worst slack -17.0 ps, total -3306.4 ps

The three endpoints still short by up to 2.4 ps are butterfly and multiplier registers of the lanes
(``u_butterfly.high_3``, ``u_butterfly.gain_1``, ``u_multiplier.imag_2``). Hold at FF is with ideal clocks
and is the SRAM hold time against address flip-flops beside the macros, which the clock tree's early SRAM
clocks and hold repair take up.

.. list-table::
   :header-rows: 1

   * - figure
     - run 4
     - run 7
   * - cells after synthesis
     - 114,731
     - 108,269
   * - cells placed, no taps
     - 119,778 (run 3)
     - 107,247, of which 818 SLVT (0.8%) and 16,250 scan flip-flops
   * - WNS at SS before repair (ps)
     - -199.7
     - -77.9
   * - WNS / TNS at SS after placement (ps)
     - -47.5 / -8,378
     - -2.4 / -5.1
   * - core
     - 351.1 x 159.3 um
     - 347.1 x 157.4 um

The floorplan and placement checks passed (eight chains of 2,260 or 2,261 flip-flops on ``clk`` and 427 on
``csr_clk``). This run used the pin script from before the fix of the output-stream pins (run 5), so
107 of the east pins stood outside the die; placement is not affected beyond the output-stream port
paths, which have margin, but the database is not routable, and the clock tree and routing of runs 5 and 6
continue from run 4.
