Specification of the SRS channel estimator tile
=================================================

The tile ``srsce`` estimates the uplink channel of up to 12 cyclic-shift users
from comb-4 sounding reference signal (SRS) samples. A chip holds four tiles,
each serving 16 of its 64 antennas. The tile is one flat hard macro on ASAP7,
clocked at 1,105.92 MHz (904.22 ps), nine times the 122.88 Msps sample rate.

Four antenna lanes run in lockstep under one sequencer, in the manner of the
SIMD clusters in "A Feasibility Study on the Application of Stream
Architectures for Packet Processing Applications", section 4.6: one sequencer
broadcasts addresses and coefficients to every lane, and one run enable stalls
every lane when the input runs dry or the output backs up.

Ports, beat layouts and registers are given in the interface document
(Interface of the SRS channel estimator tile). The reference model in
``model/`` computes every output of this specification bit for bit.

Function
--------

Groups and occasions
~~~~~~~~~~~~~~~~~~~~

A group is one SRS symbol of four antennas, one antenna a lane. An occasion is
the four groups of the tile's 16 antennas, group ``g`` holding antennas ``4g``
to ``4g+3``. For each group the tile does the following.

1. Load. The ``N`` samples of each of the four antennas are written to the
   working bank W of the antenna's lane.
2. Inverse DFT. The lane multiplies each sample by the conjugated base
   sequence and takes an ``N``-point inverse DFT into the tap bank T. Tap
   ``n`` of T is the channel's delay-domain response at delay ``n``.
3. For each user ``u`` from 0 to ``U-1``, a DFT. Every tap that lies outside
   user ``u``'s window, or whose power is below the threshold, is set to zero,
   and the ``N``-point DFT of the masked taps is sent to the output stream.
4. During the DFT of user 0, each tap's power is summed over the four lanes
   and added into the power memory.

Once the last group of an occasion has added its power, the threshold of the
next occasion is computed from the power memory.

Lengths
~~~~~~~

The length ``N`` is a multiple of 12 from 12 to 768 with no prime factor above
5, which gives 27 lengths. Each transform is computed in ``P`` passes of radix
2, 3, 4 or 5. Pass 1 is always radix 4. Passes 2 to ``P`` take the radix-4
passes first, then at most one radix-2 pass, then the radix-3 passes, then the
radix-5 passes.

.. list-table:: Pass plans
   :header-rows: 1

   * - N
     - P
     - radices of passes 1 to P
   * - 12
     - 2
     - 4 3
   * - 24
     - 3
     - 4 2 3
   * - 36
     - 3
     - 4 3 3
   * - 48
     - 3
     - 4 4 3
   * - 60
     - 3
     - 4 3 5
   * - 72
     - 4
     - 4 2 3 3
   * - 96
     - 4
     - 4 4 2 3
   * - 108
     - 4
     - 4 3 3 3
   * - 120
     - 4
     - 4 2 3 5
   * - 144
     - 4
     - 4 4 3 3
   * - 180
     - 4
     - 4 3 3 5
   * - 192
     - 4
     - 4 4 4 3
   * - 216
     - 5
     - 4 2 3 3 3
   * - 240
     - 4
     - 4 4 3 5
   * - 288
     - 5
     - 4 4 2 3 3
   * - 300
     - 4
     - 4 3 5 5
   * - 324
     - 5
     - 4 3 3 3 3
   * - 360
     - 5
     - 4 2 3 3 5
   * - 384
     - 5
     - 4 4 4 2 3
   * - 432
     - 5
     - 4 4 3 3 3
   * - 480
     - 5
     - 4 4 2 3 5
   * - 540
     - 5
     - 4 3 3 3 5
   * - 576
     - 5
     - 4 4 4 3 3
   * - 600
     - 5
     - 4 2 3 5 5
   * - 648
     - 6
     - 4 2 3 3 3 3
   * - 720
     - 5
     - 4 4 3 3 5
   * - 768
     - 5
     - 4 4 4 4 3

Number formats
~~~~~~~~~~~~~~

Samples, base sequence entries, twiddles and coefficients are complex numbers
of two 16-bit two's complement parts in Q1.15, the real part (I) in bits 15:0
and the imaginary part (Q) in bits 31:16 of a 32-bit entry. Entry ``n`` of a
128-bit memory word or stream beat occupies bits ``32p+31:32p``, with
``p = n mod 4``, in word ``floor(n/4)``.

Two operations are used throughout. ``rne(v, b)`` is the integer ``v``
divided by ``2^b`` and rounded to the nearest integer, ties to the even one.
``sat16(v)`` limits ``v`` to the range -32768 to 32767. Power values are 32-bit
unsigned, and ``sat32`` limits them to ``2^32 - 1``.

A complex product of a sample ``(a, b)`` and a factor ``(c, d)`` is

* real part ``sat16(rne(a*c - b*d, 15))``,
* imaginary part ``sat16(rne(a*d + b*c, 15))``,

computed from the exact integer products. Factor parts are 17-bit signed
integers, so that the value 32768 can stand for 1.0.

Transform
~~~~~~~~~

Both transforms are decimation in time, in place, with the input in
digit-reversed order. With radices ``r_1`` to ``r_P`` let
``L_s = r_1 * ... * r_(s-1)`` (``L_1 = 1``) and ``M_s = N / (L_s * r_s)``.
A position ``i`` has digits ``d_s = floor(i / L_s) mod r_s``, and its
digit-reversed index is ``rev(i) = sum of d_s * M_s`` over all passes.

Pass 1 reads the input at ``rev(i)`` for ``i = 0`` to ``N-1`` and writes
position ``i``. Pass ``s`` takes, for every block ``b`` from 0 to
``N/(L_s r_s) - 1`` and every ``j`` from 0 to ``L_s - 1``, the ``r_s`` values
``x_k`` at positions ``b L_s r_s + j + k L_s`` (``k = 0`` to ``r_s - 1``) and
writes output ``z_m`` to position ``b L_s r_s + j + m L_s``:

* ``y_k`` is the complex product of ``x_k`` and the twiddle of exponent
  ``e = j k M_s`` (pass 1 has ``j = 0``, so its twiddles are 1),
* ``S_m`` is the sum over ``k`` of the exact complex products
  ``y_k * K_r[(m k) mod r]``,
* ``z_m`` has real and imaginary parts ``sat16(rne(S_m, 15 + h_r))``, with the
  pass shift ``h_2 = 1``, ``h_3 = 2``, ``h_4 = 2`` and ``h_5 = 3``.

The butterfly constants are ``K_r[t] = C_r[t] + i sigma S_r[t]``, with
``sigma = -1`` in the DFT and ``+1`` in the inverse DFT.

.. list-table:: Butterfly constants
   :header-rows: 1

   * - r
     - t
     - C_r[t]
     - S_r[t]
   * - 2
     - 0, 1
     - 32768, -32768
     - 0, 0
   * - 3
     - 0, 1, 2
     - 32768, -16384, -16384
     - 0, 28378, -28378
   * - 4
     - 0, 1, 2, 3
     - 32768, 0, -32768, 0
     - 0, 32768, 0, -32768
   * - 5
     - 0, 1, 2, 3, 4
     - 32768, 10126, -26510, -26510, 10126
     - 0, 31164, 19261, -19261, -31164

The constants are ``round(32768 cos(2 pi t / r))`` and
``round(32768 sin(2 pi t / r))``. Any arrangement of the sum that keeps exact
integers, such as pairing ``k`` with ``r - k``, gives the same ``S_m``.

Twiddles
~~~~~~~~

The twiddle of exponent ``e`` (``0 <= e < N``) is built from the quarter-wave
table in the coefficient memory. Let ``Q = N/4``, ``q = floor(e / Q)`` and
``t = e mod Q``. Entry ``t`` of the table holds ``(c, s)``, the host's values
of ``cos(2 pi t / N)`` and ``sin(2 pi t / N)`` in Q1.15. For ``t = 0`` the
table entry is not read and ``(c, s) = (32768, 0)``.

.. list-table:: Twiddle factor (real, imaginary) by quadrant
   :header-rows: 1

   * - q
     - DFT
     - inverse DFT
   * - 0
     - ( c, -s)
     - ( c,  s)
   * - 1
     - (-s, -c)
     - (-s,  c)
   * - 2
     - (-c,  s)
     - (-c, -s)
   * - 3
     - ( s,  c)
     - ( s, -c)

The host writes entry ``t`` as ``min(32767, round(32768 cos(2 pi t / N)))``
and ``round(32768 sin(2 pi t / N))``. The tile uses whatever the table holds.

Inverse DFT of a lane
~~~~~~~~~~~~~~~~~~~~~

Pass 1 of the inverse DFT reads sample ``n = rev(i)`` from W and forms the
complex product of the sample and base sequence entry ``B[n]`` of the
coefficient memory. This product replaces the twiddle product of pass 1, and
the pass continues with the radix-4 butterfly above. The host writes ``B`` as
the conjugate of the base sequence. The result of the last pass is the tap
array ``T``, tap ``n`` at position ``n``.

DFT of a user
~~~~~~~~~~~~~

Pass 1 of user ``u``'s DFT reads tap ``n = rev(i)`` from T, ``(a, b)``, and
computes its power ``p = a*a + b*b``, an exact 32-bit unsigned value. The tap
enters the butterfly unchanged if it lies inside user ``u``'s window and
``p >= THR``, the threshold, and as zero otherwise. The result of the last
pass is the user's coefficient array, coefficient ``k`` at position ``k``.

Tap ``n`` lies inside the window of user ``u``, with start ``w_s`` and length
``w_l``, when ``d < w_l``, where ``d = n - w_s`` if that is not negative and
``d = n - w_s + N`` otherwise. A tap whose ``d`` is still negative, which
happens only with a start of ``N`` or more, lies outside the window.

Power and threshold
~~~~~~~~~~~~~~~~~~~

During pass 1 of user 0's DFT, the lanes' powers of read position ``i`` are
added, ``P_i = sat32(p_0 + p_1 + p_2 + p_3)``. Group 0 of an occasion writes
``POWER[i] = P_i`` into the power memory, and groups 1 to 3 write
``POWER[i] = sat32(POWER[i] + P_i)``. POWER is kept in read order, so entry
``i`` belongs to tap ``rev(i)``.

When group 3 has written POWER, the threshold of the next occasion is
computed with the occasion's own length, users, windows and factor ``F``
(unsigned 4.4):

* ``A`` is the sum of ``POWER[i]`` over the positions whose tap lies outside
  the window of every user ``u < U``, and ``n_out`` their count;
* ``THR = 0`` when ``n_out = 0``, and otherwise
  ``THR = min(2^32 - 1, floor(floor(A / n_out) * F / 256))``.

The division by 256 takes the 4.4 factor's 16 and the 16 antennas of the
occasion, so that ``THR`` compares with one antenna's tap power. ``THR`` is 0
for the first occasion after a ``clk`` domain reset. An occasion cut short by
that reset computes no threshold.

Output
~~~~~~

The last pass of each DFT sends its results to the output stream instead of
writing them back. The last pass has ``L_P = N / r_P`` and one block. It
handles ``j`` four at a time, ``j0 = 0, 4, ...``, and for each ``j0`` sends,
for ``m = 0`` to ``r_P - 1``, the subcarriers ``j0 + m L_P`` to
``j0 + m L_P + 3`` as two beats of two consecutive subcarriers each. A beat
carries those two subcarriers of all four lanes. There are ``N/2`` beats per
user and group, sent for users 0 to ``U-1`` of group 0, then group 1 and so on.

Operation
---------

Occasions and the input
~~~~~~~~~~~~~~~~~~~~~~~

The input of a group is ``N`` beats, antenna ``4g`` first, each antenna's
samples in order, four samples a beat. The first beat of an occasion carries
the occasion-start flag. When it is accepted, the configuration (``N``,
``U``, factor and windows) is copied into the ``clk`` domain and holds for the
whole occasion.

The tile accepts input only while it loads a group. After a group's last beat
``s_axis_tready`` stays low until the group's last DFT pass has read the
working banks. At an occasion's start position, ``s_axis_tready`` follows the
enable bit one ``clk`` edge later, so a start beat accepted at the edge at
which a write clears the bit, or at the next ``clk`` edge, still starts its
occasion. A reset of the ``csr_clk`` domain refuses the start beat from the
edge at which it clears the bit. At that position, beats that do not carry
the occasion-start flag are accepted and discarded. Acceptance of the start beat
puts the occasion in flight.

Each accepted beat is placed by its position in the group, whatever its tags
say. A beat whose antenna field differs from the expected antenna, a
``tlast`` that differs from "last beat of the group", and an occasion-start
flag at any position but the first set sticky error bits in ``STATUS``.

Enable and idle
~~~~~~~~~~~~~~~

The host changes the coefficient memory and the configuration only between
occasions. It clears the enable bit, waits until ``STATUS.IDLE`` is 1, writes
the coefficient memory and the configuration, and sets the enable bit again.
``IDLE`` is 1 when no occasion is in flight: the last output beat of the
previous occasion has been accepted, the threshold calculation is done, and
no start beat has been accepted since. With the enable bit clear, the tile
finishes the occasion in flight and then holds ``s_axis_tready`` low.

A coefficient memory access (read or write) is performed only while the
enable bit is clear, ``IDLE`` is 1 and the ``clk`` domain is out of reset.
Otherwise it is answered with SLVERR and not performed. Each accepted 32-bit
write changes only its own entry of the 128-bit word, by a read-modify-write
of that word.

Resets
~~~~~~

``rst_n`` resets the ``clk`` domain and ``csr_rst_n`` the ``csr_clk`` domain.
Both are synchronous and active low, come from the chip's reset controller on
``csr_clk`` and are timed against ``csr_clk``. The edges at which the ports
follow them are given in the interface document (Reset timing).

A reset of the ``clk`` domain alone abandons the occasion in flight.
``s_axis_tready`` and ``m_axis_tvalid`` are low from one ``clk`` edge before
the reset reaches the units until the last edge at which it acts, so no
stream transfer meets logic in reset. While it lasts ``STATUS.IDLE`` is 0.
Coefficient memory accesses taken while it lasts, or in the first ``csr_clk``
cycle after it ends, are answered with SLVERR and not performed, and an access
already under way when it comes is answered OKAY only if the core completed
it. Afterwards the input discards beats until one carries the occasion-start
flag, and the threshold is 0. The registers of the ``csr_clk`` domain, the
sticky bits of ``STATUS`` and the memories keep their contents.

A reset of the ``csr_clk`` domain alone sets the registers of that domain to
their reset values, which clears the enable bit and the sticky bits of
``STATUS``. ``THRESHOLD``, ``STATUS.IDLE`` and ``STATUS.RESET`` follow the
``clk`` domain and are not reset. The AXI4-Lite ready and valid outputs
are low from one ``csr_clk`` edge before the reset reaches the logic behind
them until one edge after it has left that logic, and a transaction in
progress is abandoned. The occasion in flight completes with its own copy of the
configuration, and the tile then waits, idle, for the enable bit.

Timing of the processing
------------------------

Each lane processes one sample a cycle. A pass of ``N`` points reads ``N``
samples in ``N`` cycles. The sequencer issues the passes of a group back to
back: the first read of a pass follows the first read of the previous pass by
``N + D`` cycles, where the pass overhead ``D`` depends on the previous pass.
Every cycle here is a cycle in which the run enable is set.

.. list-table:: Schedule constants
   :header-rows: 1

   * - constant
     - meaning
     - cycles
   * - ``K_in``
     - last input beat accepted to first read of inverse DFT pass 1
     - 3
   * - ``D_1``
     - overhead after pass 1
     - 17
   * - ``D_r``
     - overhead after a later pass of radix ``r``
     - ``4r + 10`` (18, 22, 26, 30)
   * - ``E_r``
     - first read of a DFT's last pass, of radix ``r``, to its first output beat
     - ``4r + 13`` (21, 25, 29, 33)

The latency from the last input beat of a group to its first output beat, with
``m_axis_tready`` held high, is

``K_in + (sum over s = 1 to P of (N + D_s)) + (sum over s = 1 to P-1 of (N + D_s)) + E_(r_P)``

with ``D_1`` for pass 1 and ``D_(r_s)`` for pass ``s > 1``. It does not depend
on input gaps, host traffic or the threshold calculation.


Implementation
--------------

Units
~~~~~

.. list-table:: Units
   :header-rows: 1

   * - instance
     - module
     - clock
     - function
   * - ``u_csr``
     - ``srsce_csr``
     - ``csr_clk``
     - AXI4-Lite slave, configuration and status registers
   * - ``u_occasion``
     - ``srsce_occasion``
     - ``clk``
     - occasion copy of the configuration, ``IDLE``
   * - ``u_axis_in``
     - ``srsce_axis_in``
     - ``clk``
     - input registers, 4-beat FIFO, ``s_axis_tready``, tag checks
   * - ``u_seq``
     - ``srsce_seq``
     - sequencer branch
     - pass schedule, read and output walks, lane broadcast, COEF reads
   * - ``lanes[i].u_lane``
     - ``srsce_lane``
     - lane branch
     - banks W (``u_work``) and T (``u_tap``), complex multiplier, butterfly
       input delay line, butterfly, word gathering
   * - ``u_coef_port``, ``u_coef``
     - ``srsce_coef_port``, ``srsce_sram``
     - COEF branch
     - COEF port, host read-modify-write, read register and entry selection
   * - ``u_power_unit``, ``u_power``
     - ``srsce_power``, ``srsce_sram``
     - POWER branch
     - power sums, POWER read-modify-write, threshold calculation
   * - ``u_axis_out``
     - ``srsce_axis_out``
     - ``clk``
     - output packer, 4-beat FIFO, ``m_axis`` outputs

Each lane, the sequencer, COEF and POWER have a clock gate (``srsce_clock_gate``)
and a copy of the run register (``srsce_run``) beside it. The input and output
FIFOs run on ``clk`` and take the run value of lane 0 and lane 3, which stand
next to them.

Lane pipeline
~~~~~~~~~~~~~

The sequencer issues one element a cycle. An element is one sample position of
a pass: in pass 1 the position ``i``, read from word ``rev(i)/4``, and in a
later pass the entry ``j`` of word ``k`` of a block of four butterflies
``j0`` to ``j0+3``. Every word of a later pass is read once, in the cycle of its
first element, and its four entries are taken in the four following cycles. The
table gives the register that holds element ``e`` in each cycle, counted from
the cycle ``s`` in which the sequencer's broadcast register holds the element's
read.

.. list-table:: Element pipeline
   :header-rows: 1

   * - cycle
     - register
     - content
   * - ``s``
     - sequencer broadcast, COEF address
     - bank read command, COEF word of the factor
   * - ``s+1``
     - lane broadcast register
     - bank enable, write and address pins
   * - ``s+2``
     - COEF read register
     - COEF word
   * - ``s+3``
     - lane read register, lane coefficient register
     - bank word, factor entry with its quadrant
   * - ``s+4``
     - sample and factor registers
     - sample entry, factor (twiddle, ``B[n]`` or the conjugated sample)
   * - ``s+7``
     - ``srsce_cmul`` output
     - product and real sum (the power in DFT pass 1)
   * - ``s+8``
     - value register, lane power, threshold byte compares
     - product, or the tap in DFT pass 1
   * - ``s+8+p``
     - delay line position ``p``, ``p`` from 1 to 33
     - the value, or zero for a tap outside the window or below the
       threshold

The output walk takes the butterflies in the order ``m`` outer and ``j``
inner. Output ``c`` of a block is selected in cycle ``t+1``, where
``t = s0 + OD + c``, ``s0`` is the cycle of the block's first read, and ``OD``
is 11 in pass 1 and ``4r + 4`` in a later pass of radix ``r``. Butterfly input
``k`` is then at delay line position ``4 + m - k`` in pass 1 and
``4(r - 1 - k + m) + 1`` in a later pass, which the sequencer broadcasts. Each
input selects among the positions it can reach. The butterfly's control
(radix, index ``m`` and direction) is registered in cycle ``t+1``, one cycle
ahead of its inputs, so that the butterfly decodes its operand and sign selects
beside its input registers. The butterfly inputs are registered in cycle
``t+2`` and ``z`` leaves ``srsce_butterfly`` in cycle ``t+6``. The gather
register collects four outputs into one word, which is written back in cycle
``t+7`` of its last output. In the last pass of a DFT, ``z`` goes to the output
packer instead, two outputs a beat.

Memory use
~~~~~~~~~~

Every macro has one port. A later pass of radix ``r`` reads ``r`` words and
writes ``r`` words every ``4r`` cycles. The reads fall in the cycles of a
block's first elements and the writes one cycle later modulo 4, so they never
meet.

.. list-table:: Bank use
   :header-rows: 1

   * - phase
     - read
     - written
   * - load
     - none
     - W, one word a cycle, in the lane of the beat's antenna
   * - inverse DFT pass 1
     - W, one word a cycle
     - T, one word every 4 cycles
   * - inverse DFT passes 2 to ``P``
     - T, ``r`` words in ``4r`` cycles
     - T in place, ``r`` words in ``4r`` cycles
   * - DFT pass 1
     - T, one word a cycle
     - W, one word every 4 cycles
   * - DFT passes 2 to ``P-1``
     - W, ``r`` words in ``4r`` cycles
     - W in place, ``r`` words in ``4r`` cycles
   * - DFT pass ``P``
     - W, ``r`` words in ``4r`` cycles
     - none, the results go to the output stream

COEF is read once a cycle in every pass but DFT pass 1, at the base sequence
word ``rev(i)/4`` in inverse DFT pass 1 and at the twiddle word
``192 + t/4`` otherwise. Host accesses use COEF only while the tile is
disabled and idle. POWER is read and written by ``srsce_power``, once each every
four positions during user 0's DFT pass 1 and during the threshold calculation.

Schedule
~~~~~~~~

A pass starts after the last write of the previous pass, so no pass reads a
word before it is written. The last write of a pass is issued ``N + OD + 5``
cycles after its first read, so the pass overhead is ``D = OD + 6``, 17 after
pass 1 and ``4r + 10`` after a later pass. The last pass of a DFT keeps the
same overhead. The first output beat of a DFT's last pass is written to the
output FIFO ``OD + 8`` cycles after the pass's first read and accepted one
cycle later, so ``E_r = 4r + 13``.

The last beat of a group is popped from the input FIFO at the second edge after
its transfer, whatever the gaps before it, because the run enable lets the FIFO
hold at most one beat besides the input register. The sequencer issues the
first read of inverse DFT pass 1 in the third cycle after the transfer, while
the lane writes that beat to W, so ``K_in = 3``.

The next group's load starts ``N + 34`` cycles after the first read of the
group's last pass, when the last output of a radix-5 pass is in the output FIFO,
whatever the radix of the last pass. No output is then in flight when the tile
waits for an occasion's start beat. With input always valid and output always
ready, the first beats of consecutive groups are

``G = (N - 1) + K_in + (1 + U) S - (N + D_P) + (N - 1) + G_tail``

cycles apart, where ``S`` is the sum of ``N + D_s`` over the ``P`` passes,
``D_P`` is the overhead of the last pass and ``G_tail = 34``.

.. list-table:: Latency and group interval of every length
   :header-rows: 1

   * - N
     - P
     - latency (cycles)
     - group interval at 12 users (cycles)
   * - 12
     - 2
     - 120
     - 844
   * - 24
     - 3
     - 240
     - 1,714
   * - 36
     - 3
     - 308
     - 2,246
   * - 48
     - 3
     - 376
     - 2,778
   * - 60
     - 3
     - 444
     - 3,302
   * - 72
     - 4
     - 668
     - 4,856
   * - 96
     - 4
     - 844
     - 6,180
   * - 108
     - 4
     - 928
     - 6,816
   * - 120
     - 4
     - 1,020
     - 7,496
   * - 144
     - 4
     - 1,188
     - 8,776
   * - 180
     - 4
     - 1,448
     - 10,728
   * - 192
     - 4
     - 1,532
     - 11,372
   * - 216
     - 5
     - 2,152
     - 15,582
   * - 240
     - 4
     - 1,876
     - 13,960
   * - 288
     - 5
     - 2,808
     - 20,386
   * - 300
     - 4
     - 2,304
     - 17,192
   * - 324
     - 5
     - 3,132
     - 22,762
   * - 360
     - 5
     - 3,464
     - 25,182
   * - 384
     - 5
     - 3,680
     - 26,774
   * - 432
     - 5
     - 4,112
     - 29,942
   * - 480
     - 5
     - 4,552
     - 33,154
   * - 540
     - 5
     - 5,092
     - 37,114
   * - 576
     - 5
     - 5,416
     - 39,498
   * - 600
     - 5
     - 5,640
     - 41,126
   * - 648
     - 6
     - 7,380
     - 52,804
   * - 720
     - 5
     - 6,720
     - 49,046
   * - 768
     - 5
     - 7,152
     - 52,222

Run enable
~~~~~~~~~~

Every run register copy computes, at each ``clk`` edge, whether the gated
branches get the next edge. The inputs are registers: the input FIFO level
``L_in`` and the input register's beat ``b_in`` from ``srsce_axis_in``, the
sequencer's ``load_pop`` (a beat is popped at the next enabled edge) and
``load_pop_next`` (``load_pop`` after that edge), and the output FIFO level
``L_out`` from ``srsce_axis_out``. With ``p = run and load_pop``, the beats
available after the next edge are ``L_in + b_in - p``. The run register is
cleared when the sequencer needs a beat (``load_pop_next`` if run is set,
``load_pop`` otherwise) and none is available, or when ``L_out`` is 4. It is
set while the copy's reset is asserted, and each gate is also enabled by that
reset.

Output beats reach the output FIFO at most every other enabled cycle, so at
most one beat arrives between a run decision and the edge it controls, and a
full FIFO is the only level that must stop the lanes. The input FIFO pops only
in enabled cycles and the output FIFO pushes only in enabled cycles.
``s_axis_tready`` is high only while the sequencer loads a group, the group
has beats left, and the FIFO level, the input register's beat and a beat that
may arrive with ``s_axis_tready`` high add up to at most 3. At one beat a
cycle the FIFO holds one beat and the input register another.

.. list-table:: Clock gates
   :header-rows: 1

   * - gate
     - enable
   * - ``lanes[i].u_lane.u_gate``
     - run, or reset
   * - ``u_seq.u_gate``
     - run, or reset
   * - ``u_coef_port.u_gate``
     - run, or reset, or a host access in progress
   * - ``u_power_gate``
     - run, or reset, or the threshold calculation

The test enable of every gate is ``scan_en``.

Configuration copies and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``srsce_occasion`` copies ``LENGTH``, ``USERS``, ``FACTOR`` and the windows at
every ``clk`` edge at which the start beat of an occasion can be accepted, the
last time at the start beat's own transfer edge, so that a write in the same
cycle takes effect at the next occasion. The sequencer takes its group copy of
length, pass plan and users at the group's first pop. The threshold in use is
taken from ``srsce_power`` when user 0's DFT of group 0 starts, after the
previous occasion's calculation has finished, and holds for the occasion.

``rst_n`` is registered by one ``csr_clk`` register, which also tells
``srsce_csr`` that the ``clk`` domain is in reset, then by one ``clk`` register
and by one ``clk`` register for each unit. ``csr_rst_n`` is registered by one
``csr_clk`` register. The stream port registers take the reset from the first
``clk`` register and the AXI4-Lite ready and valid registers take ``csr_rst_n``
from its pin and from its register, so that each port is quiet one edge before
the logic behind it and stays quiet until that logic has left the reset.
The sticky bits of ``STATUS``, which ``srsce_axis_in`` holds on ``clk``, and
the input's acceptance of a start beat take the registered ``csr_rst_n``.
Only control registers are reset. Banks, COEF, POWER and the datapath keep
their contents.

Physical design
---------------

Floorplan
~~~~~~~~~

The tile is one flat hard macro. The core is sized from the synthesized
netlist for 54% utilization, standard cells and SRAMs over the core area, at
an aspect ratio of 2.2:1 with the long side east-west. Placement run 7 of the
flow (``runs/``), on the frozen RTL, gives the sizes below.

.. list-table:: Core size
   :header-rows: 1

   * - quantity
     - value
   * - standard-cell area
     - 15,520 um2
   * - SRAM area, ten macros of 16.72 x 84.0 um
     - 14,045 um2
   * - core area at 54%, ``(15,520 + 14,045) / 0.54``
     - 54,750 um2
   * - core width and height at 2.2:1
     - 347.1 x 157.4 um
   * - die, with a 2 um margin, on the routing grid (sign-off of release 1.0)
     - 351.4 x 161.9 um

The ten SRAMs stand in one row along the south core edge, in five facing
pairs from west to east: lane 0 (W0, T0), lane 1 (W1, T1), the shared pair
(COEF, POWER), lane 2 and lane 3. The SRAM's pins all lie on one side, on M4,
so the west macro of each pair is mirrored (MY) and both macros of a pair face
their pins into the channel between them, where the lane's own registers sit.
Pairs stand back to back 6 um apart, under a hard placement blockage, because
rows that short get no tap. The channel width is what the core width leaves,
``(347.1 - 10 x 16.72 - 4 x 6) / 5``, or about 31 um on the site grid. The band
of 73 um above the row holds the sequencer and power unit over the shared pair,
each lane's remaining logic over its pair, the CSR along the north edge, the
input stream at the west end and the output stream at the east end. The
scripts in ``flow/`` find every macro by its instance name, never by
coordinates.

Pins
~~~~

The input stream's 136 pins lie on the west edge and the output stream's 277
pins on the east edge, both above the macro row, on M4 with at least two
tracks between pins. AXI4-Lite, clocks, resets and scan lie on the north edge
on M5. Every input is registered next to its pin and every output comes from a
flip-flop, which leaves 515 ps (west), 425 ps (east) and 880 ps (north) of the
cycle inside the tile.

Power grid
~~~~~~~~~~

Standard-cell rails run on M1 and M2 at the 0.54 um row pitch, with straps on
M5 and M6 every 5.4 um and a mesh on M7 (10.8 um), M8 (25 um) and M9 (50 um).
M8 and M9 carry only power, and the M9 straps are the tile's supply pins. On
M8 and M9 each rail has a pair of 2 um straps, the widest the layers allow,
8 um apart in each M9 column and 6 um apart in each M8 row, because a single
strap left 3.98% of drop on VSS. The M9 columns are centred on the core, VSS
at x = 11.2 um plus multiples of 50 um and VDD 25 um east of each. The SRAMs
are strapped on M5 over their M4 supply pins. The M6 to M7 and M8 to M9 vias
use cut pitches of 0.078 um and 0.114 um, because the default arrays break the
spacing rules. For static IR drop each rail is fed at bumps 50 um apart, VDD
and VSS offset by 25 um, with the array centred on the core (VSS rows at y =
17, 67 and 117 um, VDD rows at 42, 92 and 142 um). Each bump is a 16 um pad
over the pair of straps of its column, modelled as three source points on
each strap, with 4 mW in each SRAM. The limit is 3% per rail.

Clocks
~~~~~~

``clk`` and ``csr_clk`` enter on the north edge. The ``clk`` tree runs a
trunk to the shared pair and branches to the seven clock gates (one per lane,
the sequencer, COEF and POWER) and to the free registers, and the gated
branches are balanced to the free registers within 30 ps. The SRAM clock pins
are clocked 60 to 80 ps ahead of the lane registers, so that the SRAM's hold
time of 50 ps (55 ps with the 10% derate of its typical-only model) is met
without delay cells on its 1,370 inputs. The ``csr_clk`` tree serves the north
band and is balanced to the insertion delay of the ``clk`` tree, so that the
timed single-cycle paths between the two clocks see the same edges.

The tree is built of SLVT buffers (``BUFx12f``), since the 5% derates act on
the insertion delay. Each SRAM clock pin is driven by a buffer of its own
beside the pin. Its input is taken from the latest output of the SRAM's branch
that arrives by the planned lead, preferably within 80 um of the pin, and the
buffer's strength (``BUFx2`` to ``BUFx16f``) trims the lead that the tree
levels leave. Where every output of the branch, the gate's own output
included, arrives later than the planned lead allows (a shallow branch such as
COEF's), the SRAM gets a copy of its branch's clock gate, with the same enable
and test enable, fed from the tree above the gates, and the same search and
trim then run on that feed.

Scan
~~~~

Every flip-flop is an ``SDFHx1`` scan flip-flop, which has only QN, so each
chain inverts. Eight chains are stitched after global placement: chains 0 to 6
on ``clk``, 2,296 or 2,297 flip-flops each in release 1.0, and chain 7 on
``csr_clk`` with 426. The flip-flops of one clock-gate branch are stitched in a serpentine of
their own and the branches follow each other from west to east, so that a
chain passes from one branch to the next only once. A scan path between two
branches sees the skew between them, which the tree balances only coarsely,
and needs hold buffers. Each chain starts and ends at the north edge, where a
buffer stands at each scan port. The clock gates take ``scan_en`` on their
test enable, so every gated register shifts.

Constraints
~~~~~~~~~~~

The functional mode ``func`` times ``clk`` at 904.224 ps and ``csr_clk`` at
1,808.448 ps, and the shift mode ``shift`` times both at 5 ns, each with the
port budgets of the requirements counted from the mean clock arrival at the
registers, 27 ps of setup and 8 ps of hold uncertainty and 5% derates.
``scan_en`` is held at 0 in ``func`` and at 1 in ``shift``. The two clocks are
timed together. The functional mode has two exceptions.

.. list-table:: Exceptions in the functional mode
   :header-rows: 1

   * - exception
     - reason
   * - ``scan_in`` to every register, two cycles for setup
     - With ``scan_en`` at 0 every scan flip-flop takes D, so a scan input
       reaches no register's next state. The equivalence check of the final
       netlist against the synthesized one, with ``scan_en`` held at 0, proves
       it. The path stays timed, because an unconstrained SI pin would hide a
       missing constraint.
   * - ``scan_out``, false
     - A scan output repeats the last flip-flop of its chain and is read only
       in the shift mode, where it is timed.

The implementation flow reads the functional constraints with ``scan_en``
left free, so that it buffers ``scan_en`` (about 16,000 loads) and repairs
hold on the shift paths into the scan inputs, which case analysis would hide.
It times ``scan_en`` over five ``clk`` or two ``csr_clk`` periods, less than
the 5 ns of the shift mode, with hold on the launching edge. These
multicycle paths exist only in the flow; sign-off judges the two modes with
their own constraints, where ``scan_en`` is a constant.

Every setup repair of the flow, after placement, after the clock tree and on
the global routes, keeps 30 ps of slack in hand. This is the loss that run 9
showed between the clock tree's placement estimate and sign-off's extracted
parasitics. Electrical repair keeps a 20% margin on slew and capacitance, and
repair never removes buffers, so that the port buffers stay in place.

Hold repair after the clock tree and on the global routes keeps 10 ps of
slack in hand, and 50 ps on paths from inputs, since the flow's constraints
move the minimum delay of every input 40 ps earlier. Sign-off chooses the
register that the port budgets count from at each corner alone, while the
flow's sessions hold the slow and the fast corner and choose one register for
both, and routing moves the hold of input paths from the global route's
estimate. Both together took the worst input path of run 13's layout from a
slack of 10 ps at the global route to a miss at FF in sign-off.

An ECO on the routed database then changes threshold voltage flavours only,
which share footprint and pins, so no wire changes. Opened as sign-off opens
a session, it swaps the driver of each net whose slew exceeds 300 ps to a
faster flavour, 20 ps inside the Liberty's limit of 320 ps, and cells on hold
paths under 5 ps to slower flavours while 20 ps of setup stays through them.

Every stage, from synthesis to the ECO, chooses cells from one set. It
leaves out the kit's fractional-drive cells (``*x1p*`` and ``*xp*``, the
``HB`` delay cells among them), which the kit's flow bars to ease congestion,
the scan flip-flops and clock gates (``SDF*``, ``ICG*``), which only the scan
swap and the clock gate wrapper place, and ``DFFHQx4``, the one flip-flop with
a Q output, which has no scan twin.

Synthesis keeps every register of the RTL as written. Register arrays become
one register for each word and bit, named after the array and numbered as in
the RTL, and equal registers (the reset copies among them) are not merged, so
that each RTL register has its namesake in the netlist and the copies keep the
fanout that they split. Constant bits of an array are removed only after its
bits have their names, and no read address is folded into a memory port.
State machines keep their RTL coding.
