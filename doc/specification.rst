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
working banks. At an occasion's start position, ``s_axis_tready`` is high only
while the enable bit is set. There, beats that do not carry the
occasion-start flag are accepted and discarded. Acceptance of the start beat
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
``csr_clk`` and are timed against ``csr_clk``.

A reset of the ``clk`` domain alone abandons the occasion in flight. While it
lasts, ``s_axis_tready`` and ``m_axis_tvalid`` are low, ``STATUS.IDLE`` is 0,
and coefficient memory accesses are answered with SLVERR, as is an access in
the first ``csr_clk`` cycle after it ends. Afterwards the input discards
beats until one carries the occasion-start flag, and the threshold is 0. The
registers of the ``csr_clk`` domain and the memories keep their contents.

A reset of the ``csr_clk`` domain alone sets every register to its reset
value, which clears the enable bit. The AXI4-Lite ready and valid outputs are
low while it lasts, and a transaction in progress is abandoned. The occasion
in flight completes with its own copy of the configuration, and the tile then
waits, idle, for the enable bit.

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
     - (set by the RTL)
   * - ``D_1``
     - overhead after pass 1
     - (set by the RTL)
   * - ``D_r``
     - overhead after a later pass of radix ``r``
     - (set by the RTL)
   * - ``E_r``
     - first read of a DFT's last pass, of radix ``r``, to its first output beat
     - (set by the RTL)

The latency from the last input beat of a group to its first output beat, with
``m_axis_tready`` held high, is

``K_in + (sum over s = 1 to P of (N + D_s)) + (sum over s = 1 to P-1 of (N + D_s)) + E_(r_P)``

with ``D_1`` for pass 1 and ``D_(r_s)`` for pass ``s > 1``. It does not depend
on input gaps, host traffic or the threshold calculation.
