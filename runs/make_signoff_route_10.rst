Build of the delivered layout: drx_rx_route_10 and drx_top_route_10
===================================================================

The working folder was a fresh checkout of ``1761c30`` with an empty
``build/`` folder, on a machine of 15 cores and 47 GB that ran the flow's
stages about twice as long as the machine of ``make_signoff_route_09``.
``flow/scripts/final.tcl`` was changed to its content of ``b595df5``
before the partition's final stage began, so every stage ran from the
flow of ``b595df5``. The targets ran from their own make commands, side
by side where independent: the partition's flow (``make rx-abstract
rx-gds NUM_CORES=8 FIX_ROUNDS=5``), then the top's flow (``make top-gds
NUM_CORES=8 FIX_ROUNDS=5``) beside the partition's sign-off (``make
signoff-rx THREADS=4 SIGNOFF_FLAGS=--record``, at ``980c607``), then
``drc_windows`` on the top's GDS.

The two runs are the stages of ``drx_rx_route_09`` and
``drx_top_route_09`` with the present final stage: the partition fills
Metal1 to TopMetal1 in a box 4.9 um inside its outline and fills no
TopMetal2 (the top's straps and fill cover it); the top's fill is as
before. The final stage's log reads ``partition fill: no TopMetal2, 4.90
um inside the outline``; the partition's abstract has no TopMetal2.

.. list-table::
   :header-rows: 1

   * - stage
     - ``drx_rx`` (8 threads)
     - ``drx_top`` (8 threads)
   * - synthesis to legalized placement, clock tree and scan
     - 14:28 to 14:34
     - 16:23 to 16:38 (global placement stopped once at
       about 16:28 and run again from its start)
   * - global route with its repair
     - 22 min 28 s (overflow 1)
     - 14 min 36 s (overflow 16)
   * - detailed route
     - 20 min 46 s (0 violations)
     - 44 min 9 s (0 violations)
   * - repair stage (partition) or clock stage (top)
     - 28 min 41 s (-0.84 ns setup at its start)
     - 6 min 51 s (-2.22 ns setup on the route's extraction)
   * - rounds of repair on the routed wires
     - 3 rounds, 26 min 46 s: -0.51, +0.17, +0.17 ns setup at their
       starts
     - 5 rounds, 1 h 23 min: -0.72, -0.11, +0.25, +0.26 ns setup at the
       starts of rounds 2 to 5; slow hold +0.15 ns
   * - final stage, abstract, GDS
     - 2 min 17 s
     - 1 min 15 s
   * - in all
     - 1 h 47 min (14:28 to 16:15)
     - 2 h 45 min (16:23 to 19:08)

Every stage figure above equals that of ``drx_rx_route_09`` and
``drx_top_route_09`` (``runs/make_signoff_route_09.rst``). Times are the
logs' ends.

Partition sign-off
------------------

``make signoff-rx THREADS=4 SIGNOFF_FLAGS=--record``: SIGNOFF PASS, 29
checks, in 1 h 11 min (``runs/excerpts/clean_route_10_drx_rx.txt``). The
configuration now runs the kit's extra rules: the run's DRC read the GDS
with the main deck (front, wells, back) and the extra rules
(``sg13g2_maximal.drc`` in six parts), 0 markers in each. Every figure
equals ``drx_rx_route_09``'s to the digit (setup +0.16981 ns, hold
+0.050423 ns, 47.774 mW, 30,307 cells from synthesis), so
``runs/signoff.csv`` did not change.

Top
---

``signoff run signoff/drx_top.toml -j 8 --record --out
build/signoff/drx_top`` at ``cd708c9``, on the layout of this build, with
the partition's run above in ``build/signoff/drx_rx`` (``levels`` reads it:
same GDS and RTL): SIGNOFF PASS, 30 checks with ``levels``, in 2 h 19 min
(``runs/excerpts/clean_route_10_drx_top.txt``). Its DRC ran the kit's main
deck (front, wells, back) and the extra rules (``sg13g2_maximal.drc`` in
six parts), 862 rules, with the partitions and SRAMs as black boxes, in
1 h 30 min of the run; 0 markers counted. Every figure equals
``drx_top_route_09``'s to the digit (setup +0.26039 ns, hold +0.034978 ns,
246.89 mW, 38,646 placed cells), so ``runs/signoff.csv`` did not change.

The run was started by the command above, not through ``make
signoff-top``, beside a
second run of the partition's sign-off (``signoff run
signoff/drx_rx.toml -j 4``, into a folder of its own) on the same layout
at ``cd708c9``, whose pending list and configuration comments differ from
``980c607``'s: SIGNOFF PASS, 30 passed (the ``record`` check compared its
18 figures with ``runs/signoff.csv``: all equal). A later ``make`` of the
sign-off stamps ran the partition's sign-off once more at ``cd708c9``
(``make`` with its default 4 threads), which is the run now in
``build/signoff/drx_rx``: SIGNOFF PASS, 30 passed, figures equal.

Across the levels
-----------------

``drc_windows`` (the command of ``make check-layout-top``, at 8 jobs in
place of 4) on ``build/drx_top/6_final.gds``, at ``b595df5``:

.. code-block:: text

   PASS drc_windows: no marker in 19 windows of 150 um and tables metalnfiller topmetal1filler topmetal2filler on the whole die (27957 at the windows' cuts left out)

22 min 2 s. The windows stand at the lower-left and upper-right corners
and the centre of each partition instance, and at the seven places where
the kit's decks had found TopMetal2 filler markers on
``drx_top_route_09``'s GDS; each was cut flat with both levels' shapes
and run through ``run_drc.py`` (main deck and ``sg13g2_maximal.drc``, no
density). The markers left out lie within 10 um of a window's cut
(enclosures, widths and areas of shapes that the cut itself splits). The
filler tables (``metalnfiller``, ``topmetal1filler``,
``topmetal2filler``; rules .c and .a1 and, on Metal1 to Metal5, .a2) ran
uncut over the whole die in 16 min 31 s: the top's GDS holds 53,835
TopMetal2 and 43,287 TopMetal1 filler shapes. At ``cd708c9``, within
``make check-layout-top DRC_WINDOW_JOBS=4`` (Own checks), it gave the same
line.

Noticed and left alone: the top's ``extra5.lyrdb`` holds four M3.d
markers (Metal3 area) at x 1,563.055 to 1,563.345 um, y 70.3, 84.2, 539.0
and 549.9 um, inside ``u_rx0`` 2.7 um from its east edge; sign-off does
not count them, since they lie inside a black box, whose drawn metal it
clips to the shapes beside the top's. ``drc_windows`` with windows
centred at (1,563.2, 77.3) and (1,563.2, 545.0), which cut both levels
flat, finds no marker there (PASS, 14 windows); the partition's own run
found none.

Own checks
----------

``make signoff THREADS=8 DRC_WINDOW_JOBS=8`` at ``cd708c9`` (``4a2cdb0``
differs from it in documents alone), with both sign-off runs current,
redid no stage and no sign-off run and ran the own checks in 65 min
(00:28 to 01:33), status 0: every line below passed again with the same
figures, ``ir_split`` included (VDD and VSS 0.07% at ``u_rx0``), and
``drc_windows`` took 24 min at 8 jobs. The lines below are from the
targets' first runs, each from its own make command, on the same layouts
at ``cd708c9``:

- ``make scan-shift-rx scan-shift-top scan-shift-selftest``: partition 4
  of 4 chains (2,013 bits each after 1,757 shifts) at each of three seeds,
  and the four-state shift (312 s): PASS. Top (two-state): 20 of 20
  chains at each seed, the partition's netlist in each instance: PASS.
  Self-test passed.
- ``make scan-shift-top SCAN_TOP_FOUR_STATE=1``, on its own: 20 of 20
  chains at each of three seeds and the four-state shift (1,557 s of
  shifting): PASS.
- ``make flat-timing flat-timing-selftest``: every partition linked and
  every driver with a load annotated; PASS in every mode and corner, with
  the figures of ``make_signoff_route_09`` to the picosecond: setup
  +0.170 ns and hold +0.152 ns (functional, slow), setup +2.719 ns and
  hold +0.051 ns (functional, fast), setup +7.782 ns and hold +0.216 ns
  (scan shift, slow), setup +15.410 ns, hold +0.035 ns and output hold
  +0.084 ns (scan shift, fast). Self-test passed.
- ``make check-layout-rx``: utilization 52.71%, no TopMetal2 in the
  partition, no SDC limits clock-path slew: PASS.
- ``make check-layout-top DRC_WINDOW_JOBS=4``: channels 30.00 um with no
  cell or signal wire in them, widest TopMetal2 line 4.00 um (14,393
  shapes), no SDC limits clock-path slew: PASS. ``drc_windows``: PASS, the
  line above, in 25 min at 4 jobs. ``ir_split`` failed on this first pass, as it must, since the
  top's sign-off had not yet written its report (``report.json does not
  exist``). Its command, run again once the report was there: VDD 0.07%
  at ``u_rx0`` (0.02% in the top and 0.05% in the partition), VSS the
  same, within 3%: PASS.
- ``make check-layout-selftest``: every layout check failed its bad case
  for the expected reason (``drc_windows`` with TM2Fil.c 9, .a 4, .a1 2,
  .b 2), so passed.
- ``make xcheck unit``: the four-state check (518 samples) and every unit
  testbench passed; the comparator proof holds and fails on its saturated
  comparator.

Self-tests at ``b595df5``
------------------------

``make check-layout-selftest`` passed (the top's placed database for the
channels case): ``drc_windows`` fails its bad GDS with TM2Fil.c 9,
TM2Fil.a 4, TM2Fil.a1 2 and TM2Fil.b 2 markers, and fails a GDS without a
partition cell; every other layout check fails its bad case as before.
