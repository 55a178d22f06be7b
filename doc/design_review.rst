Design review
=============

The plan of the tile was reviewed twice before design work, each time against
the requirements alone, by working concrete cases through it. The table keeps
each fault that was shown with a failing case, the fix now in the
specification, and the bench run or flow run that covers it. Bench runs are
named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The gated branches see no edge while the clock-domain reset is
       asserted with no input, so the sequencer never leaves its unknown
       state. After reset the sequencer waits for input with run clear, so
       the coefficient memory never takes the host's writes and the power
       memory cannot be read.
     - critical
     - Every clock gate is enabled while the ``clk`` domain reset is
       asserted. The coefficient and power memories have gates of their own.
     - four-state simulation of the netlist (no control output unknown after
       reset), ``reset_core``
   * - R2
     - A registered ``m_axis_tready`` sends a beat twice when ready rises and
       loses one when it falls. ``s_axil_bready`` and ``s_axil_rready`` fail
       the same way.
     - critical
     - Ready inputs act in the same cycle on the valid flag and read pointer
       of a small output buffer, never on data registers.
     - ``stall240`` on RTL and both netlists, ``registers``
   * - R3
     - The input stall read a FIFO level one cycle old and ignored the pop in
       flight, so an empty FIFO could be popped and every later group
       misframed.
     - critical
     - Run counts the pop that the current run value enables. The registered
       ``s_axis_tready`` counts beats in flight.
     - ``stall240`` with input gaps, RTL assertion that the input FIFO is
       never popped empty
   * - R4
     - The power memory was never restarted, so after ``k`` occasions the
       threshold was ``k`` times too high, and random at power-up.
     - high
     - Group 0 of each occasion writes its sums and later groups add. The
       threshold is 0 for the first occasion after a ``clk`` domain reset.
     - ``occasions``, gate-level runs from random and all-ones memories
   * - R5
     - The coefficient memory and the configuration could change between the
       groups of one occasion, or between two configuration writes.
     - high
     - Enable bit. Coefficient accesses only while disabled and idle, else
       SLVERR. The configuration is copied at each occasion start.
     - ``registers``, ``radix``
   * - R6
     - A ``clk`` domain reset alone left the host writing the coefficient
       memory into logic in reset, and a reset that ended mid-occasion took
       the next beat as a group start.
     - high
     - Coefficient accesses get SLVERR during that reset and in the first
       ``csr_clk`` cycle after it. The input discards beats until one carries
       the occasion-start flag.
     - ``reset_core``, ``reset_csr``
   * - R7
     - The logic budget per cycle left out the scan flip-flop's clock to
       output and setup. About 700 to 740 ps remain, of which cross-die paths
       take 150 to 250 ps.
     - medium
     - Pipelines and cross-die paths sized against 700 to 740 ps.
     - placed timing at the slow corner with scan flip-flops, clock gates,
       derates and uncertainty
   * - R8
     - A flip-flop next to an input pin misses hold at the fast corner by
       about 9 ps, and by 25 ps where it is clocked late.
     - low
     - Hold delay cells are allowed between a pin and its first flip-flop.
     - hold at the fast corner in every sign-off run
   * - R9
     - The locked cell ceiling of 100,000 and group goal of 53,000 cycles are
       looser than the stated 50,000 cells and about 52,000 cycles.
     - medium
     - The design aims at about 52,000 cycles. The goal stays at 53,000
       because "about" sets no exact bound. The cell count is reported
       against 50,000, with the lane count set after the first synthesis.
     - ``workload`` (group figure), cell count of the first synthesis

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With one gate for both shared memories, a refused host access or the
       threshold calculation gave the coefficient memory an edge during an
       output stall, so its read data moved on and the lanes took the wrong
       coefficient twice.
     - high
     - The coefficient memory and the power memory have separate gates. The
       coefficient gate opens for run or for a host access accepted while
       disabled and idle, the power gate for run or the threshold
       calculation.
     - ``coef_stall``
   * - S2
     - Beats taken into the input FIFO ahead of a group's load waited there,
       so the latency of the last beat differed by the FIFO occupancy between
       legal input patterns.
     - high
     - The input accepts beats only while a group loads, so its FIFO is
       empty at every load's start and the latency does not depend on input
       gaps.
     - ``latency`` with and without input gaps
   * - S3
     - The threshold is made from power summed over 16 antennas but compared
       with one antenna's tap power, so a factor of 2 deleted taps 13 dB
       above the noise.
     - high
     - The mean is divided by the 16 antennas as well. The threshold is
       ``floor(floor(A / n_out) * F / 256)``, saturated to 32 bits.
     - ``occasions`` against the reference model
   * - S4
     - Start beats of the next occasion could be accepted before the host
       cleared the enable bit, so host and tile could disagree on which
       coefficient tables applied.
     - medium
     - ``s_axis_tready`` stays low after a group's last beat until the next
       load, and at an occasion start until the enable bit is set.
       Acceptance of the start beat puts the occasion in flight.
     - ``registers``
   * - S5
     - Four 32-bit host writes committed as one 128-bit word left a partial
       last word of the twiddle table unwritten, for example at 60 points.
     - medium
     - Each accepted 32-bit write changes only its own entry, by a
       read-modify-write of the word.
     - ``occasions`` (60 points)

Found consistent: bank and coefficient capacity at 768 points, whole-word
passes in place after a radix-4 first pass, the single port of every memory
within its budget, the port budgets left inside the tile, and the area and
outline at 54% utilization.
