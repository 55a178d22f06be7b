Run 13: one cell set in the ECO round, sign-off's parasitics in its session, standalone SDC views
================================================================================================

Run 13 is ``make signoff SIGNOFF_FLAGS=--record`` with 8 threads on a fresh clone of commit ``16db7ca``,
with an empty build folder and the locked limits beside the clone, so that ``lock`` is judged. Nothing but
short checks ran beside it, apart from continuous integration's test command (25 minutes, while the clock
tree was built). It answers what a reading of run 12's hand-off found.

.. list-table::
   :header-rows: 1

   * - found in run 12
     - cause
     - change in run 13
   * - the ECO round's 69 hold buffers are ``HB4xp67``, which the flow's don't-use list bars in every
       other stage
     - the round's session set no don't-use list
     - the round applies the flow's list (``report_dont_use`` lists the ``HB`` cells); the Specification
       of the SRS channel estimator tile (Constraints) says what the list bars and why
   * - the round read run 11's two worst input paths 3.5 ps better than sign-off
     - the final extraction gave the cut layers no resistance, which sign-off's extraction counts, and the
       round read the database's copy of the constraints, whose reference register was chosen by the
       clock tree's stage on placement estimates
     - cut resistance from the platform's RC file in the final stage (``flow/final_rc.tcl``); the round
       opens its session as sign-off does, parasitics first, then the project's constraints
   * - the round's hold margin rested on two paths
     - no comparison of the two timings over many endpoints
     - ``make eco-gap`` compares them on sign-off's worst 200 hold endpoints at FF and 200 setup endpoints
       at SS; the margin is 10 ps (below)
   * - the SDC views source the sign-off command's procedure file
     - the project's constraints choose each clock's reference register when they are read
     - ``flow/views_sdc.tcl`` writes each mode's view with that register named and no file sourced, and
       ``make views-check`` fails a view that sources a file

The hold margin of 10 ps was set before any comparison ran, for time: 4 to 6 ps is what a chip's flat
timing has read hold inside such a block worse than the block alone, and the rest was to cover the gap
between the round's timing and sign-off's. The comparison itself was not run in this session (below).

Base layout
-----------

Every stage up to the final report gave run 11's layout again: 787,204 um of signal wire and 1,209,456
vias, 0 violations after seven router passes (22,545, 3,536, 2,454, 93, 6, 6, 0). Only the final stage's
extraction changed. The router took 2:32:28 to its database at a peak of 41.8 GB, against 1:30:27 and
40.6 GB in the rebuild of run 12 on an earlier machine of this kind. The work was the same (the same
passes and counts), so the difference is the machine's speed, which was not measured apart.

.. list-table:: Stages of the base layout (8 threads)
   :header-rows: 1

   * - stage
     - time
     - peak memory
   * - synthesis
     - 3:30
     - 0.9 GB
   * - floorplan, macros, taps, grid
     - 1:28
     - 1.3 GB
   * - global placement, repair, detailed placement
     - 12:59
     - 2.4 GB
   * - clock tree
     - 12:58
     - 2.4 GB
   * - global route
     - 27:19
     - 3.9 GB
   * - detailed route
     - 2:32:28
     - 41.8 GB
   * - fill and final report
     - 10:30
     - 4.3 GB

The ECO round
-------------

With via resistance counted and the constraints read after the parasitics, the round read +3.3 ps of setup
and -16.9 ps of hold before any repair, where run 12's round had read -12.5 ps. The slew miss's driver was
swapped to SLVT, and 26 flavour swaps on hold paths mended 25 endpoints, leaving 15 under 5 ps. The hold
repair with buffers from the flow's cell set then found 282 endpoints under 10 ps, the worst
``u_axis_in.incoming`` at -9.6 ps, and ended at +10.0 ps with 219 buffers:

::

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% |  -9.579 | -11.061 | u_axis_in.incoming$_SDFF_PP0_/D
          ...
        final |       0 |     219 |            0 |    +0.1% |  10.005 |   0.000 | u_axis_out.data[3][202]$_DFFE_PP_/SI
    [INFO RSZ-0032] Inserted 219 hold buffers.

The repair's table counts 219 buffers in its last pass; the netlists count 282 new cells, all
``BUFx2_ASAP7_75t_R``, since an earlier pass of the same command had inserted 63 (the table's buffer column
restarts at its 70th iteration). No cell outside the flow's set was placed: the final netlist has no ``HB``
cell. Against the base layout 115,112 cells became 115,394, and 26 cells changed only flavour.

The new cells cost the block its wires again: every signal net (115,514) was routed from the guides. The
router took 2:26:00 at a peak of 43.2 GB, with 0 violations after seven passes (22,840, 3,598, 2,429, 35, 1,
1, 0), and the round 2:50:12 in all from the base GDS to its own (the report and GDS 9:47). The routed block has 787,284 um of signal wire (base: 787,204)
and 1,211,247 vias (1,209,456).

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` judged the ECO layout with the locked limits beside the clone, so
``lock`` passed (2 of 2 items). Every check that had finished when this record was written passed but one:

::

    FAIL  slack        34 of 36 items passed, 1059 s
            fail hold/func/FF: -0.0006 ns (at least 0), s_axis_tvalid to u_axis_in.incoming$_SDFF_PP0_/D; 1 of 34155 endpoints miss, by 0.0006 ns in all
            fail hold/shift/FF: -0.0006 ns (at least 0), s_axis_tvalid to u_axis_in.incoming$_SDFF_PP0_/D; 1 of 34155 endpoints miss, by 0.0006 ns in all

The whole run took 49:42 (the last check, drc, at 2,982 s):

::

    SIGNOFF FAIL srsce (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

The project's own checks beside it gave ``CLOCKS PASS`` (``clk`` skew 138.1 ps at SS and 106.5 ps at FF, the
tree's full spread), ``SLVT PASS`` (7,619 of 115,394 cells, 6.60%), ``XPROP PASS`` and ``SCAN PASS`` (16,496
flops, 2,360 bits shifted through each chain), and ``MEASURE SELFTEST PASS`` and ``MEASURE PASS`` (on the
final netlist, 960 of 960 and 1,536 of 1,536 beats equal, latency 1,532, 4,552 and 7,152 cycles in all four
groups). 

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - run 13
   * - setup, functional mode, SS / TT / FF (ps)
     - +8.9 / +102.5 / +141.5
     - +17.0 / +107.2 / +148.3
   * - hold, both modes, SS / TT / FF (ps)
     - +17.2 / +14.9 / +4.5
     - +16.6 / +15.7 / -0.6
   * - cells after the round, of them added by it
     - 115,181, 69 (``HB4xp67``)
     - 115,394, 282 (``BUFx2_ASAP7_75t_R``)
   * - signal wire, vias
     - 787,311 um, 1,210,008
     - 787,284 um, 1,211,247
   * - SLVT share
     - 6.62%
     - 6.60%
   * - router after the round, time and peak
     - 1:25:29, 43.6 GB
     - 2:26:00, 43.2 GB

The path is run 11's and run 12's input path, now through a hold buffer (``hold27180``) ahead of the input
buffer. Sign-off's budget for ``s_axis_tvalid`` counts from ``u_axis_out.data[3][2]``, clocked at 157.1 ps at
FF, and ``u_axis_in.incoming`` is clocked at 208.2 ps, so the data arrive 0.2229 ns against a requirement of
0.2235 ns. The round had left every endpoint at 10.0 ps or more over its own timing, so it read this path at
least 10.6 ps better than sign-off.

The cause is in how the reference register is chosen, not in the parasitics. Sign-off reads each corner in
a session of its own, and the procedure chooses the register nearest the mean arrival at that corner:
``lanes[2].u_lane/u_butterfly.high_3[0][11]`` at SS, ``lanes[2].u_lane/line[5][16]`` at TT and
``u_axis_out.data[3][2]`` at FF (``effective.sdc`` of each corner). The round reads the constraints with the
slow and the fast corner loaded, where the procedure chooses one register for both; the views' session,
loaded the same way on this layout, chose ``lanes[1].u_lane/line[4][23]``. An input budget counted from a
register clocked later at FF delays the input's arrival, which reads as hold slack. Whether counting via
resistance and reading the parasitics first closed the rest of run 12's gap was not measured, since the
comparison did not run.

The standalone SDC views inherit the same fault: each names the register that the two-corner session chose,
which is none of sign-off's three, so a chip team's timing of the views reads the port budgets against
another clock edge than sign-off did.

Gap between the round's timing and sign-off's
---------------------------------------------

``make eco-gap`` (``GAP_VARIANT=base`` or ``eco``) was not run. Its sessions cannot share the machine with the
round's router (43.2 GB of 47 GB), and after the round there was no time left in the session for its own
slack run and six timing sessions. The distribution of the gap that the margin should rest on is therefore
still missing, and the margin of 10 ps rests on the reasoning above. The one endpoint that sign-off
reads worst shows that, for input paths, the gap exceeds the margin.

Views
-----

``make views`` ran beside the sign-off with 4 threads (40:53, 3.1 GB). The SDC views were written
standalone: the functional view names ``lanes[1].u_lane/line[4][23]`` for ``clk`` and
``u_csr.coef_write_data[23]`` for ``csr_clk``, the shift view ``u_axis_in.entries[1][114]`` and
``u_csr.coef_write_data[23]``. Sign-off chose other registers at every corner (above). ``make views-check``
read **views check: PASS**, with nothing unmatched and ``check_setup`` clean, but its flat timing of these
views differs from sign-off's:

::

    func at SS: 0 unmatched, check_setup clean, worst setup slack 35.2 ps, worst hold slack 25.1 ps
    func at FF: 0 unmatched, check_setup clean, worst setup slack 166.4 ps, worst hold slack -17.4 ps

Sign-off read setup +17.0 ps at SS and hold -0.6 ps at FF. The check holds the models against flat timing
and the views against each other, not the flat slack against sign-off's, so it passed views that time the
ports against another clock edge than sign-off did. ``make views-selftest`` did not run.

What failed or went unchecked
-----------------------------

* Hold at FF misses by 0.6 ps on ``s_axis_tvalid`` to ``u_axis_in.incoming`` in both modes, which stands in
  ``signoff/pending``. The round must time hold against the register that sign-off chooses at FF, and the
  SDC views must name each corner's register, or the procedure must choose one register for every corner
  in sign-off and the round alike. Neither was done in this run.
* The standalone SDC views time the ports against another register than sign-off's: their flat timing reads
  hold -17.4 ps at FF and setup +35.2 ps at SS in the functional mode. ``make views-check`` passed them,
  since it does not compare flat slack with sign-off's; that is a weakness of the project's own check.
* ``make eco-gap`` did not run, so the margin of 10 ps rests on reasoning, not on a distribution.
* ``runs/signoff.csv`` was not renewed from this run: its layout is not the one to be released, and the
  release run would judge ``record`` against figures of a layout that the fix above will change.
* The router took 2:32 and 2:26 for the two full routes, on a machine slower than the one that built run 12
  (1:30 and 1:25); the speed of the machine was not measured apart.
* The round added 282 buffers, 213 more than run 12's round, because its session now counts via resistance
  and reads the constraints after the parasitics (hold -16.9 ps before repair, against -12.5 ps in run 12).
  Setup at SS did not suffer: +17.0 ps, against +8.9 ps in run 12.
