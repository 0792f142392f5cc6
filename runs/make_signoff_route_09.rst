make signoff from a clean checkout: the delivered layout
========================================================

The working folder was a fresh checkout of ``36104d5`` with an empty
``build/`` folder, on a machine of 15 cores and 47 GB. The targets that
``make signoff`` chains were run from their own make commands, so that
independent ones ran side by side: the partition's flow (``make
rx-abstract rx-gds NUM_CORES=8``), then the partition's sign-off (``make
signoff-rx THREADS=4 SIGNOFF_FLAGS=--record``) beside the top's flow
(``make top-gds NUM_CORES=8``), then the top's sign-off (``make
signoff-top THREADS=8 SIGNOFF_FLAGS=--record``). ``make signoff THREADS=8``
was then run in the same folder at ``981db63``: it found every stage and
both sign-off runs current (each is keyed by the content of its inputs)
and ran the project's own checks. Commits ``50bb376`` (the flat-timing
self-test) and ``981db63`` (the top's timing views) change no stage of
the flow and no input of either sign-off run; the partition's views,
written again under ``981db63``, are byte for byte those of the first
pass, so nothing behind them was redone.

Each stage's time runs from the end of the stage before it to the end of
its log.

.. list-table::
   :header-rows: 1

   * - stage
     - ``drx_rx`` (8 threads)
     - ``drx_top`` (8 threads)
   * - synthesis (ORFS)
     - 26 s
     - under 5 min, beside the partition's placement
   * - floorplan to legalized placement
     - 1 min 57 s
     - 3 min 0 s
   * - clock tree, scan after the tree (top: useful skew and hold too)
     - 1 min 6 s
     - 2 min 30 s
   * - global route with its repair
     - 11 min 14 s (overflow 1)
     - 9 min 19 s (overflow 16)
   * - detailed route
     - 9 min 1 s (0 violations)
     - 27 min 33 s (0 violations)
   * - repair stage (partition) or clock stage (top)
     - 12 min 56 s (-0.84 ns setup, -0.05 ns hold at its start)
     - 3 min 51 s
   * - rounds of repair on the routed wires
     - 3 rounds, 14 min 7 s: -0.51, +0.17, +0.17 ns setup at their starts
     - 5 rounds, 46 min 20 s: -2.22, -0.72, -0.11, +0.25, +0.26 ns setup
       at their starts
   * - final stage, GDS
     - 1 min 34 s
     - 46 s
   * - in all
     - 52 min (23:23 to 00:15)
     - 1 h 33 min (00:19 to 01:52)
   * - sign-off run
     - 4 jobs, 42 min 33 s: SIGNOFF PASS, 29 checks
     - 8 jobs, 1 h 14 min (74 minutes of it the kit's DRC deck): SIGNOFF PASS, 30 checks, ``levels`` included

Every stage figure equals that of the run records ``drx_rx_route_09`` and
``drx_top_route_09``, which were made on another machine from the same
commits' flow; the partition's sign-off figures are equal to the digit
(setup +0.16981 ns, hold +0.050423 ns, 47.774 mW, 30,307 cells from
synthesis), so ``runs/signoff.csv`` did not change. The sign-off verdict
lines are in ``runs/excerpts/clean_route_09_drx_rx.txt`` and
``runs/excerpts/clean_route_09_drx_top.txt``.

Own checks
----------

``make signoff THREADS=8`` at ``981db63`` redid no stage and no sign-off
run, and ran the own checks (22 min 13 s, status 0):

- ``make scan-shift-rx``: 4 of 4 chains (2,013 bits each after 1,757
  shifts) at each of three seeds, and the four-state shift: PASS.
  ``make scan-shift-top`` (two-state): 20 of 20 chains at each seed: PASS.
  The top's four-state shift, run on its own beside the top's sign-off
  (``make scan-shift-top SCAN_TOP_FOUR_STATE=1``, 1,041 s of shifting):
  20 of 20 chains at each seed, PASS.
- ``make flat-timing``: both levels' sign-off netlists and parasitics, the
  partition's in all four instances; every partition linked and every
  driver with a load annotated; PASS in every mode and corner.

  .. list-table::
     :header-rows: 1

     * - mode, corner
       - setup
       - hold
       - output hold
     * - functional, slow
       - +0.170 ns
       - +0.152 ns
       - +0.443 ns
     * - functional, fast
       - +2.719 ns
       - +0.051 ns
       - +0.158 ns
     * - scan shift, slow
       - +7.782 ns
       - +0.216 ns
       - +0.414 ns
     * - scan shift, fast
       - +15.410 ns
       - +0.035 ns
       - +0.084 ns

- ``make check-layout-rx check-layout-top``: utilization 52.71%;
  channels 30.00 um with no cell or signal wire in them; IR split 0.07%
  on each rail at ``u_rx0``, 0.02% of it in the top; no TopMetal2 in the
  partition, widest TopMetal2 line of the top 4.00 um; no SDC limits
  clock-path slew. PASS.
- ``make xcheck unit``: the four-state check and every unit testbench passed; the comparator proof holds and fails on its saturated comparator.
- Self-tests: ``scan-shift-selftest``, ``flat-timing-selftest`` and
  ``check-layout-selftest`` each failed their bad inputs for the expected
  reason, so passed. ``flat-timing-selftest`` had failed on the first run
  of this checkout (``36104d5``) for its own comparison: the partially
  annotated driver of its bad SPEF now lies in the matcher, whose
  flattened names OpenSTA prints with an escaped divider; fixed in
  ``50bb376``.

Views
-----

``make views`` in the same folder wrote the hand-off views of both levels
from these layouts (GDS, LEF, Liberty and SPEF at three corners,
netlists, SDC per mode, and the flat timing reports): 54 files with their
manifest, in 2 s. The top's Liberty views are those of ``981db63``
(Timing views of the top).

Timing views of the top
-----------------------

``make top-abstract`` on the first pass wrote the top's Liberty views
with the matcher's 21,836 drivers unannotated: the final database is read
back from its DEF, which drops the matcher's module, and the timer then
finds none of the SPEF's ``u_matcher/`` names. Nothing stopped on it. The
arcs of the scan ports whose chains run through the matcher were off by
up to 1.1 ns (``scan_out[16]``, ``scan_in[17]``); the other arcs by a few
picoseconds. Since ``981db63`` the view session maps those names in
memory and in the SPEF's name map and stops when a driver with a load has
no parasitics (it stops on the old script, with 21,825 such drivers).
Its slow view equals, arc for arc, one written from the repair rounds'
database, which keeps the module. The partition's views are byte for byte
unchanged. Sign-off and flat timing read the netlist and the SPEF
directly and were not affected.

