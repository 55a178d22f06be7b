Interface of the SRS channel estimator tile
=============================================

The tile ``srsce`` has an AXI4-Stream input for SRS samples, an AXI4-Stream
output for channel coefficients, an AXI4-Lite slave for configuration and the
coefficient table, two clocks, two resets and scan. Every port is a scalar or a
packed vector. Numbers in this document are decimal unless written in hex
(``0x``). Sample and coefficient formats, the processing and the timing are
given in the specification.

Ports
-----

All ports are synchronous to a rising edge of the clock named in the table.
Inputs are registered next to their pin and outputs come from flip-flops, or
from a multiplexer of flip-flops whose select is a flip-flop.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - main clock, 1,105.92 MHz (904.22 ps)
   * - ``csr_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, ``clk`` divided by 2, rising edges aligned at the pins
   * - ``rst_n``
     - in
     - 1
     - ``csr_clk``
     - synchronous reset of the ``clk`` domain, active low
   * - ``csr_rst_n``
     - in
     - 1
     - ``csr_clk``
     - synchronous reset of the ``csr_clk`` domain, active low
   * - ``s_axis_tdata``
     - in
     - 128
     - ``clk``
     - four samples of one antenna
   * - ``s_axis_tuser``
     - in
     - 5
     - ``clk``
     - bits 3:0 antenna, bit 4 occasion start
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a group
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - input beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - input beat accepted when high with ``s_axis_tvalid``
   * - ``m_axis_tdata``
     - out
     - 256
     - ``clk``
     - eight coefficients: two subcarriers of each of four antennas
   * - ``m_axis_tuser``
     - out
     - 18
     - ``clk``
     - bits 9:0 first subcarrier, bits 13:10 user, bits 17:14 first antenna
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - last beat of one user's coefficients for one group
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - output beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - output beat accepted when high with ``m_axis_tvalid``
   * - ``s_axil_awaddr``
     - in
     - 13
     - ``csr_clk``
     - write address, byte address
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - ``csr_clk``
     - write address handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - ``csr_clk``
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``csr_clk``
     - byte strobes of the write data
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - ``csr_clk``
     - write data handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - ``csr_clk``
     - write response: 0 OKAY, 2 SLVERR
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - ``csr_clk``
     - write response handshake
   * - ``s_axil_araddr``
     - in
     - 13
     - ``csr_clk``
     - read address, byte address
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - ``csr_clk``
     - read address handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - ``csr_clk``
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - ``csr_clk``
     - read response: 0 OKAY, 2 SLVERR
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - ``csr_clk``
     - read data handshake
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - ``clk``, ``csr_clk``
     - scan chain inputs; chains 0 to 6 on ``clk``, chain 7 on ``csr_clk``
   * - ``scan_out``
     - out
     - 8
     - ``clk``, ``csr_clk``
     - scan chain outputs, inverted, since the scan flip-flop has only QN

The AXI4-Lite ports carry no ``PROT`` signals. The interconnect ties them off.

Input stream
------------

A beat carries four consecutive samples of one antenna, sample ``4w + p`` of
the antenna in ``s_axis_tdata[32p+31:32p]``, I in the lower 16 bits and Q in
the upper 16 bits. A group is ``N`` beats: the ``N/4`` beats of antenna
``4g``, then those of ``4g+1``, ``4g+2`` and ``4g+3``.

.. list-table:: ``s_axis_tuser``
   :header-rows: 1

   * - bits
     - field
     - expected value
   * - 3:0
     - antenna
     - ``4g + floor(b / (N/4))`` for beat ``b`` of group ``g``
   * - 4
     - occasion start
     - 1 on beat 0 of group 0, else 0

``s_axis_tlast`` is expected on beat ``N-1`` of each group. The tile places
every beat by its count and never by its tags. A tag that differs from the
expected value sets a sticky bit in ``STATUS`` at the ``clk`` edge after the
beat's transfer. A beat without the start flag where an occasion start is
expected is discarded and sets no sticky bit, whatever its antenna field and
``tlast``.

Output stream
-------------

A beat carries two consecutive subcarriers ``k`` and ``k+1`` of the four
antennas of a group: coefficient ``k + h`` of lane ``a`` in
``m_axis_tdata[64a+32h+31:64a+32h]``, I in the lower 16 bits and Q in the
upper 16 bits. The beat order is given in the specification (Output).

.. list-table:: ``m_axis_tuser``
   :header-rows: 1

   * - bits
     - field
   * - 9:0
     - first subcarrier ``k`` of the beat
   * - 13:10
     - user
   * - 17:14
     - first antenna of the group, ``4g``

``m_axis_tlast`` is 1 on the last beat of each user of each group.

Registers
---------

Registers are 32 bits wide at byte addresses that are multiples of 4. Byte
strobes are honoured on every writable field. An access to an address not in
the table is answered with SLVERR, and a write to it changes nothing.
Unlisted bits read 0. Outside ``COEF``, a write takes effect at the ``csr_clk``
edge at which ``s_axil_bvalid`` rises for it, except that a write of 1 to a
sticky bit of ``STATUS`` clears the bit at the two ``clk`` edges after that
edge, and a bit that a beat sets at the same edge stays set. A read returns
the register as it stands before the edge at which ``s_axil_rvalid`` rises for
it.

.. list-table:: Register map
   :header-rows: 1
   :widths: 12 14 8 12 54

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x53525343
     - identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ENABLE``
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0
     - bit 0 ``IDLE`` (RO), bit 1 ``RESET`` (RO, ``clk`` domain in reset),
       bit 8 ``ANTENNA_ERROR``, bit 9 ``LAST_ERROR``, bit 10 ``START_ERROR``
       (sticky, write 1 to clear)
   * - 0x00C
     - ``LENGTH``
     - RW
     - 768
     - bits 9:0 ``N``
   * - 0x010
     - ``USERS``
     - RW
     - 1
     - bits 3:0 ``U``
   * - 0x014
     - ``FACTOR``
     - RW
     - 0x10
     - bits 7:0 threshold factor, unsigned 4.4
   * - 0x018
     - ``THRESHOLD``
     - RO
     - 0
     - threshold ``THR`` in use for the next occasion
   * - 0x040 + 4u
     - ``WINDOW[u]``, u = 0 to 11
     - RW
     - 0
     - bits 9:0 start ``w_s``, bits 25:16 length ``w_l``
   * - 0x1000 + 16w + 4p
     - ``COEF[w][p]``, w = 0 to 255, p = 0 to 3
     - RW
     - none
     - entry ``4w + p`` of the coefficient memory

A write of a value that is not a legal length to ``LENGTH``, or of 0 or more
than 12 to ``USERS``, is answered with SLVERR and changes nothing. The value
judged is the field after the byte strobes are applied, and bits above the
field are ignored, so a write without strobes is answered OKAY and changes
nothing. A write to ``ID`` or ``THRESHOLD`` is answered OKAY and changes
nothing. The reset values of ``THRESHOLD``, ``STATUS.IDLE`` and
``STATUS.RESET`` follow the ``clk`` domain (``rst_n``). Every other field,
the sticky bits of ``STATUS`` included, takes its reset value from the
``csr_clk`` domain (``csr_rst_n``) and keeps its value through ``rst_n``.

The coefficient memory holds the conjugated base sequence ``B[n]`` at entries
0 to 767 (words 0 to 191) and the quarter-wave table at entries 768 to 959
(words 192 to 239), entry ``768 + t`` holding ``cos`` in bits 15:0 and
``sin`` in bits 31:16 for ``t = 0`` to ``N/4 - 1``. Words 240 to 255 are not
used by the processing.

Reset timing
------------

Both resets are sampled at rising edges of ``csr_clk``, which are also edges
of ``clk``. ``rst_n`` reaches the units of the ``clk`` domain through one
``csr_clk`` register and two ``clk`` registers, and the stream port registers
take it from the first ``clk`` register, one edge ahead of the units. The
AXI4-Lite ready and valid registers take ``csr_rst_n`` both from its pin and
from its ``csr_clk`` register, so they are reset from one ``csr_clk`` edge
before the registers behind them to one edge after. Edge ``A`` below is the
first ``csr_clk`` edge that samples a reset low and edge ``R`` the first that
samples it high again. ``A+n`` and ``R+n`` are the ``n``-th ``clk`` edges after
them, so the ``csr_clk`` edges are ``A``, ``A+2``, ``A+4`` and so on.

.. list-table::
   :header-rows: 1
   :widths: 12 34 54

   * - reset
     - port or access
     - behaviour
   * - ``rst_n``
     - ``s_axis_tready``, ``m_axis_tvalid``
     - low after ``A+2`` and at least until ``R+2``, so no transfer happens
       at the edges ``A+3`` to ``R+2``
   * - ``rst_n``
     - coefficient memory access taken before ``A`` and not answered by
       ``A``
     - OKAY and performed if the core completes it by ``A+1``, otherwise
       SLVERR and not performed
   * - ``rst_n``
     - coefficient memory access whose address or data transfer completes at
       ``R`` or at the next ``csr_clk`` edge
     - SLVERR, not performed
   * - ``rst_n``
     - coefficient memory access that completes at a later edge
     - performed when ``ENABLE`` is 0 and ``IDLE`` is 1
   * - ``csr_rst_n``
     - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
       ``s_axil_bvalid``, ``s_axil_rvalid``
     - low after ``A``, so no request is taken or answered at the edges
       ``A+2`` to ``R+2``. A request whose response has not been accepted by
       ``A`` is abandoned, whether or not it was performed. The ready
       outputs are high again after ``R+2``, and the first request can be
       taken at ``R+4``.
   * - ``csr_rst_n``
     - ``s_axis_tready`` at an occasion's start position
     - low after ``A+1``, so a start beat accepted at ``A+1`` or earlier
       starts its occasion with the configuration from before the reset, and
       a later one waits until ``ENABLE`` is set again
   * - ``csr_rst_n``
     - sticky bits of ``STATUS``
     - cleared at every ``clk`` edge from ``A+1`` to ``R``, so only beats
       transferred at ``R`` or later set them

The first ``csr_clk`` cycle after the reset, in the specification's sense, is
the cycle that ends at ``R``.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - coefficient memory access while ``ENABLE`` is 1, or while an occasion
       is in flight
     - SLVERR, not performed
   * - coefficient memory access taken while ``rst_n`` is asserted or in the
       first ``csr_clk`` cycle after it
     - SLVERR, not performed
   * - configuration write during an occasion
     - performed, takes effect at the next occasion start
   * - configuration write and the start beat of an occasion
     - the occasion takes the value from before the write if its start beat
       is accepted at or before the edge at which ``s_axil_bvalid`` rises for
       the write, and the new value otherwise
   * - AXI4-Lite read and write in the same cycle
     - both performed, the write first, so a read of the same register
       returns the written value. A read waits while a write address or write
       data is held, so a ``STATUS`` read during a coefficient load whose
       writes follow each other is answered after the load's last write. No
       bound on the response is given beyond this.
   * - ``ENABLE`` cleared while the start beat of an occasion is accepted
     - the occasion is in flight and completes; ``IDLE`` rises after it
   * - illegal ``LENGTH`` or ``USERS`` write
     - SLVERR, register unchanged
   * - input beat while the ``clk`` domain is in reset
     - not accepted (``s_axis_tready`` low)
   * - input beats after a ``clk`` domain reset
     - discarded until one carries the occasion-start flag
   * - ``tlast`` early or late, wrong antenna field, start flag inside an
       occasion
     - beat placed by its count, sticky error bit set
