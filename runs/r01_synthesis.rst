First synthesis of the full design
==================================

The first synthesis of the whole RTL ran through ``flow/synth.tcl`` with the ABC speed script, LVT and
RVT cells, no adder map and ``-noabc`` on Yosys's generic pass. Each ``srsce_lane`` keeps its own module,
so that the registers that the RTL copies into every lane are not merged across the die.

.. list-table::
   :header-rows: 1

   * - unit
     - flip-flops
     - cells
     - plan
   * - each ``srsce_lane`` (four)
     - 2,850
     - 24,500 to 25,000
     - 8,500
   * - top level
     - 5,284
     - 29,359
     - 13,500
   * - whole tile
     - 16,691
     - 128,565
     - 50,000

Of the 128,565 cells, 9,890 are buffers that ABC inserts and the floorplan removes. Standard cells take
16,200 um2, twice the plan's figure, so the core at 54% is 359 x 163 um rather than 300 x 136 um. The
count lies above the ``cells`` figure of the locked limits (100,000). The RTL revision that followed
(carry-save butterfly, delay-line taps) gave 114,731 cells, 15,846 flip-flops and 28,707 um2 with the
macros. The size is reported to the RTL's owners; synthesis settings are not used to hide it.

Run time
--------

Yosys took 12 minutes, 473 s of it in ABC, which maps one module after the other. ABC now maps every
module in a Yosys process of its own, all side by side, and reads the results back. On the same RTL the
netlist came out identical (28,707.19 um2, 114,731 cells) and synthesis took 2:30 in place of 8:40.

Threshold voltages
------------------

ABC maps to LVT and RVT only. SLVT cells are loaded in every later stage, where timing repair swaps only
critical cells to them, which keeps the SLVT share far below the 32% limit. The flip-flops map to
``DFFHQNx1`` (LVT), because ``DFFHQx4`` is barred on make's command line.

Clock gates
-----------

The RTL instantiates seven ``ICGx1_ASAP7_75t_R`` cells (four lanes, sequencer, COEF, POWER). Yosys's
``clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8`` was tried on the generic
netlist: it adds three gates and takes the enable off 66 of the 100 word-level enabled registers that lie
outside the gated branches. The flow does not run it. The saving is small, since the datapath already sits
on the run gates, and each new gate would add a gated branch on the free part of the tree for the clock
tree builder to balance.

Lane count
----------

The requirements accept three or four lanes after this synthesis, with throughput in proportion. Four
lanes give 114,731 cells. Three would remove one lane of about 21,000 cells and leave about 94,000, still
near twice the planned 50,000, while the output beat (two subcarriers of four antennas), the group of four
antennas and the occasion of four groups are all built on four lanes. ``LANES`` stays at 4, and the count
is reported against 50,000 in the README. The lane arithmetic was reworked instead: the complex
multiplier with three products (6,465 to 4,573 cells in unit synthesis) and the butterfly as one
carry-save sum with fixed constants (13,645 to 8,410 cells).
