Run 11: closure run with the proved synthesis, gate copies, paired supply straps and a routing-free hold ECO
===========================================================================================================

Run 11 is ``make final`` on a clean clone of commit ``908bc78``, with ``build/`` empty and 8 threads, followed
by ``make signoff`` on the same clone at commit ``1bf0be1``, which changes only the ECO round
(``flow/eco.tcl``, ``flow/hold_swap.tcl``), the open list and documents, so no stage before the round ran
again. It carries a fix for each item that release 1.0 left open:

.. list-table::
   :header-rows: 1

   * - open in run 10
     - cause found
     - change in run 11
   * - RTL proof, 895 registers and 271 outputs
     - ``opt_mem`` renumbered ``carry_save_2`` past two constant bits; ``memory_dff`` left six unnamed
       read-pointer copies
     - synthesis without ``opt_mem`` and ``memory_dff`` (committed after release 1.0)
   * - SRAM clock leads of lanes 0 and 1, COEF and POWER short
     - shallow branches, where no output of the branch arrives early enough
     - a copy of the branch's clock gate beside the SRAM, fed from the tree above the gates
   * - -8.4 ps of setup after the tree in the gate-copy trial
     - the port buffer restored after the tree was spliced in at the driver of a scan output that also
       feeds a butterfly, and drove both at 275 ps of slew
     - a restored output port buffer sits at the pin with the port alone on its output
   * - clock slew 66.3 ps at TT on ``u_seq.pack``
     - clock pins were repaired only in the ECO round, and the pin read 75.4 ps at the tree's estimate
     - clock pins over 50 ps at SS get a buffer of their own in the tree stage
   * - static drop 3.98% on VSS
     - one 1.6 um strap a rail on M8 and M9, which the solver rates at 0.4 ohm a square like the fine
       straps, and no VSS bump row over the macro row
     - two 2 um straps a rail on M8 and M9, the bump array centred on the core (``runs/grid_drop.rst``)
   * - hold, -5.3 ps (FF) and -4.0 ps (SS) on two scan endpoints
     - the flow's global-route estimate of short scan hops; the ECO round found both but its router did
       not finish
     - the ECO round swaps cells on the path to a slower flavour, which needs no routing
   * - die area 56,888 um2 against 56,900 um2
     - 54% of the new synthesis (0.13% larger) would exceed the limit
     - the outline of run 10 is fixed in the configuration (``DIE_AREA``, ``CORE_AREA``)

Synthesis and floorplan
-----------------------

Synthesis took 3:44 and gave 109,095 cells (run 10: 108,451) with 16,556 flip-flops and 28,221 um2 of cells
and SRAMs. The outline is run 10's, 351.4 x 161.9 um (56,888 um2), now given in the configuration, since 54%
of this synthesis would have exceeded the 56,900 um2 of the limits.

Placement
---------

Global placement took 6:40, repair 3:15 and detailed placement 2:09. The scan stitching cut seven chains of
2,295 or 2,296 flip-flops and one of 426 on ``csr_clk``, and gave the eight scan inputs and eight scan
outputs their buffers (each output's buffer now at its pin). After detailed placement at SS
(``3_place_timing.rpt``)::

    slow max: worst slack -20.5 ps, total -20.5 ps

The one endpoint is a scan hop in lane 1's butterfly, where placement repair strung 37 buffers
(``rebuffer*``, 21 ps each) along the hop; the tree stage's repair recovered it. Run 10 read +5.1 ps here.

Clock tree
----------

The stage took 11:14. One SRAM (COEF) needed a copy of its clock gate; the other nine found a tap in their
branch. Three clock pins over 50 ps at SS (two ``u_occasion.plan`` registers at 96 ps, and
``u_axis_out.data[0][250]``) got a buffer each. Seven BUFx4 at the ``csr_clk`` port took its registers from
176.3 ps behind ``clk``'s to 3.1 ps ahead. Setup repair took the worst slack from -31.3 ps to +24.3 ps against
its 30 ps margin (341 buffers, 1,533 cells resized, 1,479 of them to a lower Vt). Hold repair cleared 1,126
endpoints with 1,554 buffers (run 10: 2,871). No port lost its buffer in the repairs. A fresh estimate of the
written database reads +25.0 ps of setup and +9.8 ps of hold, with no register clock pin over 50 ps (the
gate-copy trial had read -8.4 ps here).

SRAM clock leads over the registers of their branch at the hook's estimate (plan 60 to 80 ps):

.. list-table::
   :header-rows: 1

   * - SRAM
     - run 10
     - run 11
     - feed in run 11
   * - lane 0 T, W
     - 57.6, 72.9
     - 62.2, 76.5
     - branch taps (BUFx12f, BUFx8)
   * - lane 1 T, W
     - 56.1, 52.3
     - 76.5, 74.4
     - branch taps
   * - lane 2 T, W
     - 71.9, 75.2
     - 75.2, 78.3
     - branch taps
   * - lane 3 T, W
     - 73.4, 76.4
     - 70.4, 62.3
     - branch taps (BUFx8, BUFx12f)
   * - COEF
     - -37.2
     - 69.8
     - gate copy
   * - POWER
     - 27.7
     - 63.8
     - branch tap

Global route
------------

The stage took 19:20 with no overflow. On the global routes' parasitics the worst slack read -24.9 ps over 449
endpoints, where the tree's estimate had read +25.0 ps (50 ps optimistic; run 10: 63 ps). Repair took it to
+27.2 ps (332 buffers, 1,678 cells resized) and cleared 343 hold endpoints with 344 buffers.

.. list-table::
   :header-rows: 1

   * - layer
     - usage
   * - M2, M3, M4
     - 36.1%, 27.3%, 27.3%
   * - M5, M6, M7
     - 4.9%, 19.0%, 0.2%

Detailed routing
----------------

The detailed router took 1:48:54 on 8 threads (run 10: 1:24:05) with a peak of 41.4 GB, and ended with no
violation after seven iterations (34,960, 4,316, 2,966, 99, 6, 6, 0); 787,204 um of signal wire and
1,209,456 vias. ``make final`` took 2:47:47.

The ECO round
-------------

The final report's extraction read +3.3 ps of setup and -12.5 ps of hold at ``u_axis_in.incoming`` (from
``s_axis_tvalid``), with one slew miss on the output of ``lanes[3].u_lane/sample_delay[2][20]``, no clock pin
over its limit and no port without a buffer. The round took five attempts:

.. list-table::
   :header-rows: 1

   * - attempt
     - repairs
     - outcome
   * - 1
     - one slew buffer (``repair_design``), 14 flavour swaps, one hold buffer; 4 nets to reroute
     - the router stopped after 8:26 with DRT-1231, no access point on the scan-enable pin of
       ``lanes[1].u_lane/read_word[38]``, a net the round had not touched; 41.3 GB at 40% of its first pass
   * - 2
     - as 1, with the nets of every cell within 2 um of a changed cell (89 nets)
     - the same DRT-1231 at 40% of the first pass
   * - 3
     - the slew miss mended by a faster flavour of its driver, one hold buffer (8 nets)
     - the same DRT-1231 at 40% of the first pass
   * - 4
     - flavour swaps only, no buffer
     - 44 nets without wires: the swaps ran inside the incremental global route, which dropped the wires of
       every net on a swapped cell, and with no cell added the detailed router never ran; sign-off's
       ``parasitics`` and ``lvs`` failed (run stopped)
   * - 5
     - flavour swaps before the incremental global route
     - no net lost its wire and none was rerouted

The router loads the whole block and sweeps every tile in its first pass whatever the size of the change,
so its memory is that of the full route (41.4 GB peak in run 11's detailed route, 41.3 GB at 40% of the
round's first pass), and the same untouched pin stopped it each time. ``swapMaster`` alone keeps the wires
(checked on run 11's routed database). In the fifth attempt the driver of the slew miss went from LVT to
SLVT, and 14 swaps to RVT (eight input buffers of the AXI4-Stream and AXI4-Lite inputs, four launch flops
of scan hops, the buffer of ``scan_in[2]`` and the AND4 on the ``s_axis_tvalid`` path) took 9 of 13 hold
endpoints below 5 ps to 5 ps or more. ``u_axis_in.incoming`` stays at -5.2 ps in the round's timing, with its input buffer and gate
already at RVT; three others stay between 3.0 and 4.4 ps.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on the clone at commit ``1bf0be1`` (36:00 for ``signoff run`` with
``-j 8``, the project's own checks beside it): **SIGNOFF OPEN**, 26 checks passed, ``slack`` open, seven not
applicable. Own checks: ``CLOCKS PASS``, ``SLVT PASS`` (6.62%), ``XPROP PASS``, ``SCAN PASS`` (16,496 flops,
2,360 bits shifted through each chain), ``MEASURE SELFTEST PASS`` and ``MEASURE PASS``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 10 (release 1.0)
     - run 11
   * - setup, functional mode, SS / TT / FF (ps)
     - +14.6 / +83.5 / +116.5
     - +3.3 / +95.3 / +136.1
   * - hold, SS / TT / FF (ps)
     - -4.0 / +5.6 / -5.3
     - +12.2 / +4.9 / -8.8 (``s_axis_tvalid`` to ``u_axis_in.incoming``; a second input path at -0.5)
   * - clock slew at register pins, TT
     - 66.3 ps, one pin over
     - 38.0 ps
   * - port registers from the mean arrival, SS (limit 45.2 ps)
     - 28.1 ps
     - 32.6 ps
   * - ``clk`` insertion, SS / FF
     - 274.3 / 175.1 ps
     - 264.2 / 168.6 ps
   * - static drop, fed at the bumps, VSS / VDD
     - 3.98% / 2.11%
     - 1.05% (7.4 mV at lane 3's tap SRAM) / 1.36% (9.5 mV)
   * - RTL proof
     - 895 registers and 271 outputs not shown equal
     - 318 of 318 outputs, 16,941 of 16,949 registers proved; the other 8 compare points rest on 64
       random runs of 20,000 cycles with no difference
   * - routing, DRC, LVS
     - clean
     - clean; 787,204 um, 1,209,456 vias
   * - power at the workload, TT
     - 123.7 mW
     - 123.8 mW
   * - mutants, coverage
     - 27 of 30, 19 of 20; 99.5% and 99.4%
     - the same

The sign-off hold miss at FF is 3.6 ps worse than the round's own timing (-5.2 ps) on this input path; the
input delay counts from a port register's clock (``u_axis_out.data[3][45]`` at 156.6 ps), and
``u_axis_in.incoming`` is clocked later on another branch of the tree. Global-route repair had left it at
+10 ps on its estimate.

What failed or went unchecked
-----------------------------

* Hold at FF, -8.8 ps and -0.5 ps on two input paths, open in ``signoff/pending``. A hold buffer mends it,
  but the detailed router stopped three times on the same untouched pin. Not tried: destroying the wires of
  that pin's net as well before the router runs, which served elsewhere.
* The ECO round's router still loads the whole block (41 GB) for any change.
* 8 of 51,651 compare points of the RTL proof rest on random simulation, not on a proof.
* The hand-off views of run 11 were not built.
* ``make measure``'s own figures (beats compared, latency) on run 11's netlist passed but are not copied here.
