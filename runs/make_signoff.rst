make signoff from a clean checkout
===================================

``make signoff NUM_CORES=4 THREADS=4`` was started on a fresh clone of
commit ``1bb8490`` with an empty ``build/`` folder, at 4 threads, while
the top's sign-off runs, the ECO's layout and sign-off runs and their
tests shared the machine (a load of 12 to 17 on 15 cores for most of
the run). Lines of make's output were stamped with the time, and each
stage's start is the start of its log.

.. list-table::
   :header-rows: 1

   * - stage (``drx_rx``)
     - start
     - time
   * - synthesis (ORFS)
     - 19:01:59
     - 47 s
   * - floorplan, macros, pins, scan replacement, power grid
     - 19:02:46
     - 8 s
   * - global placement
     - 19:02:54
     - 3 min 22 s
   * - scan stitching, legalization
     - 19:06:16
     - 40 s
   * - clock tree, scan after the tree
     - 19:06:56
     - 2 min 3 s
   * - global route
     - 19:08:59
     - 10 min 52 s
   * - detailed route
     - 19:19:51
     - 44 min 38 s
   * - repair stage (repair, three antenna rounds, every net routed again)
     - 20:04:29
     - 2 h 13 min 59 s
   * - first round of repair on the routed wires
     - 22:18:28
     - stopped at 22:34:31 in its detailed route (37 cells new or resized, 69 nets routed again)

The run was stopped after 3 h 32 min so that the memory of the machine
could take two top-level sign-off runs at once (an earlier top run had
been killed by the kernel for want of memory). Started again at 00:17
in the same folder, ``make signoff`` began with the rounds of repair
(``flow/scripts/fix_rounds.sh``) and redid no earlier stage, since each
stage is keyed by the content of its inputs and the stored stages
(``build/drx_rx/5_3_eco.odb`` and the stamps before it) had not changed.
That resumed run was still in its first round when this was written. The partition's remaining stages, the top's
flow (on its own about 2 hours to the clock stage, from earlier runs),
the four sign-off runs (about 70 minutes for a partition and 2 hours for
a top, most of it the kit's extra DRC rules) and the own checks have not
been timed from a clean checkout.

Since this run, ``make signoff`` also runs the ECO design's partition and
top and their sign-off, keys each sign-off run by the content of its
inputs (``build/signoff/NAME.sha``), and keeps a finished run
(``NAME.done``), so that it resumes with the first run that did not
finish (commit ``5358162``).
