Run 14: reset mend, input hold margin in the flow, no ECO round
===============================================================

Run 14 is ``make signoff SIGNOFF_FLAGS=--record`` with 8 threads on a fresh clone of commit ``d07df7b``,
with an empty build folder and the locked limits beside the clone, so that ``lock`` is judged. It lays out
the RTL with the reset mend. The routed layout met hold without the ECO round of runs 11 to 13 and missed
slew on one net, which an ECO of threshold voltage flavours alone (commit ``8ae66f5``) mended without new
wires. That layout is signed off: **SIGNOFF PASS srsce: 28 passed**.

.. list-table::
   :header-rows: 1

   * - change
     - cause
     - in run 14
   * - the AXI4-Lite ready and valid registers take ``csr_rst_n`` from the pin and from its register;
       ``s_axis_tready`` and ``m_axis_tvalid`` take ``rst_n`` from ``core_reset``, one edge ahead of the
       units
     - each port took a transfer at the edge at which the logic behind it was reset
     - no transfer at an edge at which the logic behind a port is in reset (bench ``reset_ports``)
   * - the sticky bits of ``STATUS`` are reset by the registered ``csr_rst_n``
     - they were reset by ``rst_n``
     - kept through ``rst_n``, cleared by ``csr_rst_n`` (bench ``reset_status``)
   * - a COEF access waiting for the core is answered by the core's answer where it came in time, and the
       core starts no memory write once ``rst_n`` has been sampled low
     - the host was answered SLVERR while the core went on and wrote the entry
     - the answer matches the effect at every offset tried (bench ``reset_coef``)
   * - start beats are refused from the first ``clk`` edge after ``csr_rst_n`` is sampled low
     - ``s_axis_tready`` followed the reset's clear of ``ENABLE`` one edge late, and the occasion started
       with the reset configuration
     - no occasion starts with the reset configuration (bench ``reset_start``)
   * - the flow's constraints move every input's minimum delay 40 ps earlier
     - sign-off chooses the input budgets' reference register at each corner alone, the flow with both
       corners loaded; in runs 11 and 13 the worst input path fell from +10 ps at the global route to a
       miss at FF in sign-off
     - hold repair after the clock tree and on the global routes keeps 50 ps on input paths
   * - ``make signoff`` judges the routed layout (``SIGNOFF_VARIANT=base``); ``make eco`` and ``make
       eco-gap`` leave the Makefile
     - the ECO round reran the router over the whole block (2:26:00 in run 13) for a few hundred hold
       buffers
     - ``flow/eco.tcl``, ``flow/hold_swap.tcl``, ``flow/eco_gap.tcl`` and ``flow/eco_gap.py`` stay in the
       tree; they run at commit ``d79bde1``

The first build, started from commit ``541efb5``, was stopped after synthesis when a one-cycle ``csr_rst_n``
was found to release the AXI4-Lite ports at the edge at which the registered reset cleared the logic behind
them (a write taken at the reset's first edge was answered OKAY and not performed). Commit ``d07df7b`` holds
those ports until the registered reset has ended, and run 14 was started again from it.

Layout
------

.. list-table:: Stages (8 threads; times from the stage logs and result files)
   :header-rows: 1

   * - stage
     - time
     - peak memory
   * - synthesis
     - 3:30
     - 0.9 GB
   * - floorplan, macros, taps, grid
     - about 1 minute
     - 1.3 GB
   * - global placement, repair, detailed placement
     - about 10 minutes
     - 1.7 GB
   * - clock tree, with setup and hold repair
     - 10:49
     - 2.5 GB
   * - global route, with repair
     - 16:25
     - 3.9 GB
   * - detailed route
     - 1:07:25
     - 42.1 GB
   * - fill, final report, GDS
     - about 7 minutes
     - 4.3 GB
   * - flavour ECO, its report and GDS (4 threads)
     - 8:25
     - 4.3 GB

.. image:: r14_routing.png
   :width: 600

The whole build to the routed GDS took 1:56, against 3:42 for run 13's base layout on an earlier machine of
this kind with about as much routing work (run 13's router took 2:32:28 for passes of 22,545, 3,536, 2,454,
93, 6, 6, 0; run 14's took 1:07:25 for 35,334, 4,034, 2,535, 65, 5, 5, 0). The speed of the two machines was
not measured apart. Global routing ended without overflow (M2 35.6%, M3 27.2%, M4 26.7%). The router ended
with no violation, 781,401 um of signal wire and 1,208,741 vias.

The input hold margin cost hold buffers where it was meant to. At the clock tree, hold repair started from
-90.6 ps at ``u_axis_in.data[52]`` (``s_axis_tdata[52]`` counted 40 ps early), inserted 290 buffers and
stopped at -20.9 ps with RSZ-0064, the west edge's input registers being clocked about 58 ps after the
reference register at FF in that stage's estimate. Repair on the global routes inserted 348 more and ended
at +10.0 ps on every endpoint, with setup at +11.2 ps:

::

    [INFO RSZ-0046] Found 475 endpoints with hold violations.
        final |       0 |     348 |            0 |    +0.2% |  10.012 |   0.000 | u_coef_port.read_word[27]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 348 hold buffers.

Sign-off of the routed layout
-----------------------------

``make signoff SIGNOFF_FLAGS=--record`` first judged the routed layout itself (``SIGNOFF_VARIANT=base``,
the default at commit ``d07df7b``). Every check that finished passed but one. Slack passed all 36 items:
setup +22.5 / +101.7 / +141.3 ps at SS / TT / FF, hold +14.8 / +12.4 / +0.1 ps, the worst hold at FF on
``lanes[0].u_lane/tap_enable`` into the tap SRAM's ``ce_in``, and every input path met hold. Electrical
failed on one net:

::

    FAIL  electrical   11 of 13 items passed, 460 s
            fail slew/func/SS: 4 pins over; worst lanes[3].u_lane/u_multiplier.real_sum[10]$_DFF_P_/SI 0.338 ns (at most 0.32)

The net is the ``QN`` output of ``lanes[3].u_lane/u_multiplier.real_2[27]``, an LVT scan flip-flop, which
drives two gates and the next flip-flop of its chain. That run was stopped before drc, mutants, goals and
record had finished, and its own checks were stopped with it.

The flavour ECO
---------------

``make eco`` (``flow/eco_flavour.tcl``) opens the routed database as sign-off does: the final stage's
extraction at both corners, then the functional constraints, with propagated clocks and the flow's cell set.
Its timing read the layout as sign-off had, +21.8 ps of setup and +0.1 ps of hold on the same path. It swapped
the drivers of the three nets over 300 ps to SLVT and eight cells on hold paths under 5 ps to slower flavours,
and then read +21.8 ps and +5.7 ps:

::

    [INFO FLW-0942] slew repaired by flavour: 3 swaps on 3 drivers
    hold: lanes[0].u_lane/tap_enable$_SDFF_PP0_ to SDFHx1_ASAP7_75t_R, lanes[0].u_lane/u_tap.u_macro/ce_in at 7.4 ps
    [INFO FLW-0941] hold repaired by flavour: 8 swaps, 8 endpoints, 0 left

No wire changed, so no router ran. The report and the GDS of the ECO's layout followed (``FLOW_VARIANT=eco``).

Sign-off of the ECO's layout
----------------------------

With the flavour ECO in the Makefile (``SIGNOFF_VARIANT=eco``), ``make signoff SIGNOFF_FLAGS=--record``
judged the ECO's layout in 25:17, with the project's own checks beside it:

::

    SIGNOFF PASS srsce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` wrote the 19 figures of ``runs/signoff.csv`` and compared none, since the figures were renewed by
this run. The own checks gave ``CLOCKS PASS`` (``clk`` insertion 280.3 ps at SS and 178.7 ps at FF, the
tree's full spread 127.6 and 107.0 ps; ``csr_clk`` 293.4 and 177.1 ps), ``SLVT PASS`` (8,349 of 117,501
cells, 7.11%), ``XPROP PASS``, ``SCAN PASS`` (16,496 flops on 8 chains, 2,360 bits shifted through each),
``MEASURE SELFTEST PASS`` and ``MEASURE PASS`` on the final netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - run 13 (ECO round)
     - run 14 (flavour ECO)
   * - setup, functional mode, SS / TT / FF (ps)
     - +17.0 / +107.2 / +148.3
     - +22.5 / +101.7 / +141.3
   * - hold, both modes, SS / TT / FF (ps)
     - +16.6 / +15.7 / -0.6
     - +14.8 / +12.4 / +5.7
   * - worst slew at SS (limit 320 ps)
     - within the limit
     - 294.4 ps (338.0 ps before the ECO)
   * - port registers from the mean ``clk`` arrival, SS / TT / FF (limit 45.2 ps)
     - not recorded
     - 32.9 / 36.7 / 40.4 ps
   * - clock slew at register pins, TT (limit 60 ps)
     - not recorded
     - 32.2 ps
   * - cells after synthesis, placed and routed
     - 109,085, 115,394
     - 108,889, 117,501
   * - cell area, utilization
     - 16,458 um2 (run 12)
     - 16,615 um2, 56.3%
   * - signal wire, vias
     - 787,284 um, 1,211,247
     - 781,401 um, 1,208,741
   * - SLVT share
     - 6.60%
     - 7.11%
   * - static drop, fed at the bumps, VDD / VSS
     - 1.36% / 1.05% (run 12)
     - 1.75% (12.2 mV at a clock buffer of lane 0) / 1.05%
   * - power at the workload, TT
     - 123.8 mW (run 12)
     - 123.6 mW
   * - router, time and peak
     - 2:32:28 and 2:26:00, 41.8 and 43.2 GB
     - 1:07:25, 42.1 GB
   * - build to the signed-off GDS
     - 6:32
     - 2:05

Cells grew by 2,107 against run 13. The clock tree and global route stages inserted 638 hold buffers (290
and 348), most of the first 290 on input paths. The VDD drop grew from 1.36% to 1.75%; its worst point moved to a clock buffer of
lane 0, and the cause was not looked into. Every figure through an SRAM is an estimate, since its model is
typical only.

Views
-----

``make views`` built the views of the ECO's layout with 4 threads beside the sign-off, and ``make
views-check`` failed on one arc:

::

    FAIL srsce_ff.lib clock to output clk -> s_axis_tready (rise, fall): model 302.37 ps, flat 310.84 ps, off by -8.47 ps, limit 8.22
    func at SS: 0 unmatched, check_setup clean, worst setup slack 20.1 ps, worst hold slack 26.3 ps (estimate: typical-only SRAM model)
    func at FF: 0 unmatched, check_setup clean, worst setup slack 176.6 ps, worst hold slack -16.8 ps (estimate: typical-only SRAM model)
    views check: FAIL, 1 items

The standalone functional view names ``lanes[3].u_lane/line[18][27]`` for ``clk``, the procedure's choice with
both corners loaded, where sign-off chose ``lanes[0].u_lane/line[24][2]``, ``u_power_unit.gathered[76]`` and
``lanes[3].u_lane/u_butterfly.base_1[1][2]`` at SS, TT and FF, so the views' flat timing
reads hold -16.8 ps at FF where sign-off read +5.7 ps. Both stand in ``signoff/pending``. The cause of the
model's 8.47 ps on ``s_axis_tready``, whose register now takes the reset from ``core_reset``, was not looked
into.

What failed or went unchecked
-----------------------------

* ``make views-check`` failed (above), and ``make views-selftest`` did not run.
* The clone's later commits (the four bench tests, the documents) were pulled into it after the stage keys
  had been computed and before the first sign-off began, so both sign-offs judged the bench of commit
  ``5ec375d`` or later on a layout built from ``d07df7b``. No file that a stage reads changed between them.
* A first ``make views`` in the clone, after that pull, found the synthesis key changed (``design.json``
  lists the bench runs), removed the synthesis results and started the flow again while the first sign-off
  ran; it was stopped during the floorplan and global placement steps, which it had written again. The
  synthesis netlist was then written again from commit ``d07df7b`` in another folder (synthesis statistics
  identical) and copied back; the stages from the placement on were not touched. The views were built after
  the result files had been made newer than their keys.
* The first sign-off (routed layout) was stopped before drc, mutants, goals and record had finished, once
  its electrical miss was known.
* Hold at FF has 5.7 ps inside the tile, against the 4 to 6 ps by which a chip's flat timing has read hold
  inside such a block worse than the block alone.
* The ECO round's comparison with sign-off's timing (``make eco-gap`` at commit ``d79bde1``) was not run on
  this layout.
