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
