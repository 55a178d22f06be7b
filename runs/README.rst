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
     - revision of 23:59 (lane and sequencer edits)
     - detailed placement, ``make place`` from a clean synthesis, checks passed
     - -47.5
     - -8,378
     - -16.9
     -
     -
     - see check log
     - 30,760 with macros
     - this table

Run 4 took 31:42 on 8 threads from a clean synthesis: synthesis 2:30, floorplan 1:40, global placement
8:27, repair 10:57, detailed placement 2:40, placement check 2:30. Its worst path before repair
(-199.7 ps) ran from ``u_power_unit.outside_entry[0]`` through a fanout of 41 and a 40-bit ripple carry to
``u_power_unit.total[38]``; after repair the worst is again a lane's ``u_butterfly.gain_1`` register. The
floorplan check passed: core 351.1 x 159.3 um, 55.0% utilization, eight chains.
