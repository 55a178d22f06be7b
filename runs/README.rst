Runs
====

Each row is one run of the flow on the full design. Timing is at SS for setup and at FF for hold, with
ideal clocks before the clock tree. The SRAM model is typical only, so every figure through it is an
estimate.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - 1
     - first full RTL
     - synthesis
     -
     -
     -
     -
     -
     - 128,565
     - 30,220 with macros
     - r01_synthesis.rst
   * - 2
     - delay-line revision
     - global placement, repair stopped
     - -205.1
     - -58,558
     -
     - 0.194 (placer)
     -
     - 114,731 after synthesis
     - 30,148 with macros
     - r02_first_placement.rst
   * - 3
     - delay-line revision
     - detailed placement
     - -29.7
     - -1,741
     - -17.1
     -
     -
     - 119,778
     - 30,651 with macros
     - r03_placement.rst
   * - 4
     - commit 24a5edf (lane and sequencer edits)
     - detailed placement, ``make place`` from a clean synthesis, checks passed
     - -47.5
     - -8,378
     - -16.9
     -
     -
     - see check log
     - 30,760 with macros
     - this table
   * - 5
     - commit 24a5edf, as run 4
     - clock tree with setup and hold repair
     - -22.3
     - -4,873
     - 10.0 (margin met, both corners)
     -
     -
     - 129,293 (6,068 hold buffers)
     - 31,630 with macros
     - r05_clock_tree.rst
   * - 6
     - commit 24a5edf, as run 4
     - global route (first attempt stopped on 107 pins outside the die); detailed routing not run;
       unrouted database streamed to GDS and signed off
     - -22.5 (run 5 database)
     - -1,480 (run 5 database)
     - -4.9 at FF (run 5 database)
     - 0
     - 0 on a fifth of the die, before routing (168 before the pin width fix)
     - 129,293
     - 31,630 with macros
     - r06_routing.rst
   * - 7
     - frozen RTL, commit e84dcf6
     - detailed placement, checks passed, 107 pins outside the die
     - -2.4
     - -5.1
     - -17.0 (ideal clocks)
     -
     -
     - 107,247
     - 29,565 with macros
     - r07_frozen_placement.rst
   * - 8
     - frozen RTL, ``scan_en`` free in the flow's constraints
     - placement, clock tree, global route; detailed routing stopped in its second iteration
     - -2.9 placed, +0.2 after the tree
     - -10.1 placed, 0 after the tree
     - 10.0 after the tree (margin met, both corners)
     - 0
     - 21,312 after the first routing iteration
     - 116,717 after the tree (6,752 hold buffers)
     -
     - r08_scan_enable.rst
   * - 9
     - frozen RTL, clean checkout of commit 0e3fbbf
     - GDS, whole sign-off in both modes; ECO round started
     - -30.9 (sign-off, SS)
     - -377.9 (sign-off, SS)
     - +2.1 (sign-off, FF)
     - 0
     - 0 after 7 router iterations; sign-off drc clean
     - 116,840
     - 30,533 with macros
     - r09_release.rst
   * - 10
     - frozen RTL, synthesis keeping register names; clean checkout of commit 7c8035c
     - GDS, whole sign-off in both modes before the ECO round (release 1.0); the ECO round's router stopped
     - +14.6 (sign-off, SS)
     - 0
     - -5.3 (sign-off, FF)
     - 0
     - 0 after 8 router iterations
     - 115,474
     - 30,533 with macros
     - r10_closure.rst, release_1.0.rst
   * - 11
     - frozen RTL, synthesis without opt_mem and memory_dff; clean checkout of commit 908bc78
     - GDS, ECO round by threshold-voltage swaps only, whole sign-off in both modes (SIGNOFF OPEN, hold)
     - +3.3 (sign-off, SS)
     - 0
     - -8.8 (sign-off, FF)
     - 0
     - 0 after 7 router iterations
     - 115,112
     - 30,496 with macros
     - r11_closure.rst
   * - 12
     - as run 11 (commit 908bc78), ECO round of commit 218afe5 on run 11's routed database
     - ECO round with 69 hold buffers, the block routed again; whole sign-off: SIGNOFF PASS; views checked
     - +8.9 (sign-off, SS)
     - 0
     - +4.5 (sign-off, FF)
     - 0
     - 0 after 8 router iterations
     - 115,181
     - 30,503 with macros
     - r12_eco.rst
   * - 13
     - frozen RTL; clean checkout of commit 16db7ca with the locked limits beside it
     - ECO round from the flow's cell set on sign-off's parasitics (282 hold buffers), the block routed
       again; whole sign-off: SIGNOFF FAIL (slack, hold at FF)
     - +17.0 (sign-off, SS)
     - 0
     - -0.6 (sign-off, FF)
     - 0
     - 0 after 7 router passes
     - 115,394
     - 30,517 with macros
     - r13_eco.rst
   * - 14
     - reset mend; clean checkout of commit d07df7b with the locked limits beside it
     - routed layout met hold with the flow's input hold margin and missed slew on one net; flavour ECO
       of commit 8ae66f5 (3 slew and 8 hold swaps, no wire changed); whole sign-off: SIGNOFF PASS
     - +22.5 (sign-off, SS)
     - 0
     - +5.7 (sign-off, FF)
     - 0
     - 0 after 7 router passes
     - 117,501
     - 30,660 with macros
     - r14_reset_mend.rst

Run 4 took 31:42 on 8 threads from a clean synthesis: synthesis 2:30, floorplan 1:40, global placement
8:27, repair 10:57, detailed placement 2:40, placement check 2:30. Its worst path before repair
(-199.7 ps) ran from ``u_power_unit.outside_entry[0]`` through a fanout of 41 and a 40-bit ripple carry to
``u_power_unit.total[38]``; after repair the worst is again a lane's ``u_butterfly.gain_1`` register. The
floorplan check passed: core 351.1 x 159.3 um, 55.0% utilization, eight chains.

Runs 5 and 6 started from the placed database of run 4 through ``flow/stages.mk``, which adds the settings
of the later stages to ``flow/config.mk``, so that no earlier stage ran again. Run 5 built the clock tree
and repaired setup and hold in 23:40. Run 6 stopped in global routing on pins outside the die, placed the
pins again with the corrected script and then routed globally with no overflow in 22 minutes, pin access
included. Detailed routing was not started, since it was expected to take over an hour. The clock tree
database was filled and streamed as the ``unrouted`` variant, and sign-off judged it.

Sign-off of the unrouted layout
-------------------------------

``signoff run signoff/srsce.toml -D variant=unrouted`` ran in three parts: every group but the decks
(``build/signoff/full-rest``), the decks (``build/signoff/full-decks``), equivalence and structure again
after the configuration listed the inserted scan and the constant outputs (``build/signoff/full-logic``),
and drc again after the pin width fix (``build/signoff/full-drc``).

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - lock, design, bench, coverage, mutants, gatesim, size, equiv, structure, crossings, placement,
       macros, grid, goals
   * - pass after the pin width fix
     - drc (123 of 612 windows; 168 markers before)
   * - fail, layout not routed
     - routing (129,970 of 129,970 signal nets open), lvs (the same opens)
   * - error, no routed net to extract
     - parasitics, slack, clocks, electrical, sdc, constrained, corners, exceptions, power, ir
   * - fail, RTL changed since the layout's synthesis
     - rtl (281 of 326 outputs and 9,869 of 10,264 registers differ)
   * - fail, no recorded figures
     - record
   * - not applicable
     - frozen, antenna, rebuilt, levels, faults

Placement figures: 129,293 placed cells, 17,585 um2 of standard cells and 14,045 um2 of macros in a core of
351.1 x 159.3 um (55,932 um2), 56.9% utilization.
