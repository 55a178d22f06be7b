Clock tree on the placed design
===============================

This run built the clock tree on the placed database of run 4 (``make place`` of commit 24a5edf).
The stage reads ``flow/stages.mk``, which adds its settings to ``flow/config.mk``, so that synthesis,
floorplan and placement did not run again.

Tree
----

``flow/cts.tcl`` estimates clock wires on M5 and takes the ten SRAM clock pins off their nets before
``clock_tree_synthesis``, which then builds a BUFx12f tree from the ``clk`` port to the seven clock gates
and below each gate. Once the tree is built, ``flow/cts_repair.tcl`` gives each SRAM a BUFx12f of its own
beside its clock pin, fed from the buffer output of its own branch, within 80 um, whose arrival leads the
branch's registers by the planned 70 ps and the buffer's delay. Tree levels are 30 to 40 ps apart, so the
feed was moved up to five times and the nearest result kept. The ``csr_clk`` registers then arrived 194 ps
before the ``clk`` registers. Eight BUFx4 at the ``csr_clk`` port brought that to 10 ps after. The
constraints were read again on the built tree before setup and hold repair at both corners.

The first attempt hung each SRAM straight on a buffer output. A long wire from an upper tree level made
four SRAMs 76 to 302 ps late against their registers, and moving them up the tree made it worse, since the
earlier buffers carry larger loads. ``insert_buffer`` after direct edits of the database stopped with
``[ERROR EST-0104] inconsistent parasitics state``. The buffers are therefore created with ``odb`` calls and
legalised by the detailed placement.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - after repair
   * - setup WNS at SS (ps)
     - -95.5
     - -22.3
   * - setup TNS at SS (ps)
     - -26,015
     - -4,873
   * - hold WNS, both corners (ps)
     - -76.4
     - 10.0 (margin met)
   * - hold endpoints violating
     - 3,760
     - 0
   * - buffers added
     -
     - 313 setup, 6,068 hold, 2,674 cells resized

Setup repair covered the worst 20% of the endpoints and took 13 minutes. Hold repair took 3 minutes. Most hold
endpoints were scan inputs (``SI``) and SRAM data inputs. The whole stage took 23:40 on 8 threads.

SRAM leads over the registers of their branch, from the hook's placement estimate at both corners:

.. list-table::
   :header-rows: 1

   * - SRAM
     - lead (ps)
   * - lane 0 T, W
     - 68.0, 64.6
   * - lane 1 T, W
     - 56.1, 53.6
   * - lane 2 T, W
     - 90.2, 51.0
   * - lane 3 T, W
     - 37.7, 73.0
   * - COEF
     - -21.5
   * - POWER
     - 58.5

COEF has no tap early enough. Its gate's only output drives a short branch of 140 registers, and the gate's
own net to the SRAM is the earliest point on it.

Clock check
-----------

``make check-clocks`` on this database (placement estimate with the platform's clock wire resistance,
one corner a session):

.. list-table::
   :header-rows: 1

   * - corner
     - clk mean (ps)
     - clk skew (ps)
     - csr_clk mean (ps)
     - csr_clk skew (ps)
   * - SS
     - 380.1
     - 238.7
     - 372.4
     - 19.4
   * - FF
     - 245.9
     - 205.1
     - 227.8
     - 20.2

The skew of lanes 0 and 3 (138 and 137 ps at SS, against 33 and 60 ps in lanes 1 and 2) and of the
output stream's launching registers (92 ps) is above the 30 ps that was planned for gated against free
branches. The check's estimate charges clock wires at the platform's resistance, which is over twice M5's,
so the routed figures decide.

Timing after the tree
---------------------

A session with both corners loaded on the written database (placement estimate, clock wires on M5) gave:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - SS
     - -22.5
     - 10.9
   * - FF
     - 173.8
     - -4.9

Total negative setup slack over both corners was -1,480 ps. The worst setup path runs from the output
stream's last register to a port, ``_51045_/QN`` through three placement buffers and ``_34017_``,
``_34018_``, ``_34019_`` to ``m_axis_tdata[159]`` (798.0 ps against 775.6 ps). The output budget counts
from a lane register near the mean arrival (350.4 ps), and the launching register's clock arrives 25.7 ps
after it (376.1 ps), on the ungated tree behind four delay buffers that the builder added to balance the
gates. The worst hold endpoint at FF is
``u_axis_out.read_pointer[1]`` (-4.9 ps). The hold repair met its 10 ps margin at both corners in its own
session, and the written database read back with its constraints gives this figure.
