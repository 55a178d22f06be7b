Run 8: scan_en buffered, clock tree and global route of the frozen RTL
======================================================================

Run 8 took the frozen RTL (commit ``e84dcf6``) with the corrected pin script through synthesis, floorplan,
placement, clock tree and global routing on 8 threads, and stopped in detailed routing, so that the rebuild
from a clean checkout (run 9) could have the memory.

What changed
------------

Runs 4 to 7 read the functional constraints in the flow, where case analysis holds ``scan_en`` at 0. The
flow then gave ``scan_en`` no input buffer and no buffer tree (15,924 loads on one net), and left the shift
paths into the scan inputs without hold repair. ``flow/flow.sdc`` now reads the functional constraints and
lifts that case analysis; ``scan_en`` is timed over five ``clk`` or two ``csr_clk`` periods, less than the
shift mode's 5 ns, with hold on the launching edge.

Run 8's placement was made with a first version of that file, whose multicycle path to ``csr_clk`` moved
the hold check 3.6 ns late (placement repairs no hold, and its setup repair met the path either way); the
clock tree stage read the corrected file. Run 9 rebuilt everything with the corrected file.

Placement
---------

``make place`` took 20:04. The input buffers rose from 205 to 206 and repair_design then built the
``scan_en`` tree. After detailed placement (``3_place_timing.rpt``)::

    slow max: worst slack -2.9 ps, total -10.1 ps

with seven endpoints short by up to 2.9 ps: butterfly gain and multiplier product registers and
``m_axis_tdata[100]``. The placement checks passed.

Clock tree
----------

The stage took 10:48 (23:40 in run 5). SRAM clock leads over their branch's registers, from the hook's
placement estimate (plan 60 to 80 ps):

.. list-table::
   :header-rows: 1

   * - SRAM
     - lead (ps)
   * - lane 0 T, W
     - 78.4, 75.2
   * - lane 1 T, W
     - 67.1, 64.9
   * - lane 2 T, W
     - 87.9, 51.2
   * - lane 3 T, W
     - 62.3, 65.5
   * - COEF
     - -29.7
   * - POWER
     - 63.3

Eight BUFx4 at the ``csr_clk`` port took its registers from 196.1 ps before ``clk``'s to 7.9 ps after.
Setup repair at both corners took the worst slack from -58.2 ps to +0.2 ps (77 buffers, 274 cells resized),
and hold repair cleared 4,117 endpoints, most of them scan inputs now that the shift paths are timed, with
6,752 buffers (run 5: 6,068), to the 10 ps margin.

``make check-clocks`` (placement estimate at the platform's clock wire resistance, FF):

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - skew (ps)
   * - all of ``clk``
     - 15,833
     - 258.5
   * - lane 0, 1, 2, 3
     - 2,710 each
     - 196.6, 51.6, 50.7, 105.7
   * - sequencer, POWER, COEF, ungated
     - 1,033, 1,309, 140, 2,501
     - 78.7, 49.4, 14.3, 74.4
   * - ``csr_clk``
     - 427
     - 34.5

The stream port registers, at SS with clock wires estimated on M5, lie within -24.4 and +20.9 ps of
``clk``'s mean arrival (144 capturing and 1,094 launching registers). ``make check-slvt``: 2,040 of
116,717 cells are SLVT (1.75%).

Lane 0's skew comes from its tree's fourth level. The eight level-4 buffers stand in one column at
x = 91.5 um, east of lane 1's work SRAM, while their registers lie between lane 0's two SRAMs 40 to 70 um
further west: the lane's tap SRAM, the channel blockage and lane 1's work SRAM form one obstruction from
x = 50 to 89 um, and the tree builder moved the branch points that fell on it to its east side. One leaf
buffer's input wire then takes 214 ps at FF under the platform's clock wire estimate. A trial on the tree
database moved every clock buffer more than 20 um from its loads' centroid (63 buffers) to that centroid
and legalised it. With clock wires on M5 at SS, lane 0's skew fell from 131.6 to 105.5 ps, but every lane
arrived 40 ps later, the whole clock's spread grew from 194.9 to 204.2 ps and setup went from +0.1 to
-23.2 ps. The trial was not taken into the flow.

Global route
------------

No overflow; 887,402 um of wire over 117,376 nets, pin access 9:17 and routing 0:42:

.. list-table::
   :header-rows: 1

   * - layer
     - usage
   * - M2, M3, M4
     - 34.4%, 27.3%, 21.8%
   * - M5, M6, M7
     - 3.9%, 13.9%, 0.1%

Detailed routing
----------------

The first of ten iterations took 40 minutes on 8 threads, reached 31.7 GB, and ended with 21,312
violations; the run was stopped in the second iteration, since two routers at that size do not fit in the
machine's 48 GB together.
