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

Second session: partition sign-off, top flow and ECO partition
--------------------------------------------------------------

On 2026-12-27 the same folder was brought to commit ``a3e20fe`` (which
changes no flow script, constraint or RTL since ``1bb8490``) and ``make``
went on from its stored stages; the lines of make's output were stamped
with the time again. The partition's sign-off run had been stopped by the
end of the session before. The top's flow ran at 8 threads from the
partition's new abstract while the ECO partition's layout ran beside it
at 4 (each from its own make target, so that both used the machine);
the two tops' ``--release`` runs shared the machine until 03:16.

.. list-table::
   :header-rows: 1

   * - stage
     - start
     - time
   * - ``drx_rx``: rounds of repair on the routed wires (from the first round again; three rounds, the third clean)
     - 00:17:52
     - 1 h 5 min 45 s
   * - ``drx_rx``: final stage and GDS
     - 01:23:37
     - 1 min 2 s
   * - ``drx_rx``: sign-off (``signoff run``, 4 jobs)
     - 01:56:27
     - 1 h 5 min 45 s: SIGNOFF PASS, 29 checks (``lock`` not applicable: a clean checkout has no locked limits beside it); setup +0.176 ns, hold +0.047 ns, 42.9 mW
   * - ``drx_rx``: abstracts, one corner a session
     - 03:02:26
     - 1 min 43 s
   * - ``drx_top``: synthesis (ORFS)
     - 03:04:09
     - 47 s
   * - ``drx_top``: floorplan, macros, pins, scan replacement, power grid
     - 03:04:56
     - 12 s
   * - ``drx_top``: global placement
     - 03:05:08
     - 7 min 17 s
   * - ``drx_top``: scan stitching, legalization
     - 03:12:25
     - 34 s
   * - ``drx_top``: clock tree, hold repair and scan after the tree
     - 03:12:59
     - 2 min 28 s
   * - ``drx_top``: global route (overflow 10)
     - 03:15:27
     - 14 min 59 s
   * - ``drx_top``: detailed route (0 markers)
     - 03:30:26
     - 49 min 41 s
   * - ``drx_top``: clock stage
     - 04:20:07
     - 8 min 10 s
   * - ``drx_top``: first round of repair on the routed wires
     - 04:28:17
     - stopped at 04:31:51 with RSZ-3006 (below)
   * - ECO ``drx_rx``: synthesis of the patched RTL, netlist patch
     - 03:11:13
     - 1 min 23 s
   * - ECO ``drx_rx``: insertion on the frozen database, route of the touched nets
     - 03:12:36
     - 28 min 57 s
   * - ECO ``drx_rx``: rounds of repair (four, the fourth clean), shift-enable pass, final stage, GDS
     - 03:41:33
     - 1 h 20 min 1 s
   * - ECO ``drx_rx``: sign-off (``signoff run``, 4 jobs)
     - 05:01:34
     - 56 min 40 s: SIGNOFF FAIL, 21 checks passed; ``design``, ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``power``, ``ir``, ``goals`` and ``record`` could not run (below); setup +0.174 ns, hold +0.054 ns

The partition rebuilt from the clean checkout is not the layout of
``drx_rx_route_06``: its rounds ran at 4 threads with the final scripts,
where ``drx_rx_route_06`` came from rounds at 6 threads while the scripts
changed (its record says so). It passed sign-off with 26 fewer cells and
0.084 ns less setup slack. The ECO partition above was laid out on this
rebuilt partition, not on ``drx_rx_route_06``.

The top's first round stopped in its third session (hold at the slow
corner):

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'output15282/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net u_matcher.group_entry\[11\].timestamp\[2\]

The net is scan chain 16's last flop, which drives ``scan_out[16]``'s port
buffer 1,240 um away and four gates beside itself; the repair stage keeps
the port cells dont_touch, so the resizer could not put a buffer ahead of
that load, and an error in the resizer ends the session. ``make`` stopped
there, and a second start stopped at the same place. The layout of
``drx_top_route_06`` never met this case, since its rounds started from
another routed database. The repair stage (``flow/scripts/fix.tcl``) now
catches that error, gives each port buffer that shares its net with other
loads a buffer of its own beside it, and runs the command again.

The ECO partition's sign-off run reads the ECO design's patched bench
(``build/eco/tb/drx_tb.sv``), and ``make signoff`` did not name it as a
prerequisite, so in a clean checkout it was never made: every check that
runs the bench stopped with ``there is no file build/eco/tb/drx_tb.sv``.
The runs of the working folder had found the file left by earlier bench
runs. Both ECO sign-off runs now depend on the patched RTL and bench. In
the same way, no rule made ``build/eco_rx/1_synth.v``, which the run
also reads: that one stopped ``make`` before the layout, and was fixed
first (``make`` then built the ECO partition's layout as above).

After the fix (``07746cf``)
---------------------------

- The top's rounds were run by ``flow/scripts/fix_rounds.sh`` at 8
  threads, with the scripts of ``07746cf``, on a copy of the clean
  build's clock-stage database (``5_3_clock.odb``), in a scratch folder:
  05:31:50 to 06:14:27, three rounds. The first round's slow-corner hold
  session took the new path (``fix: 47 port cells given a buffer of
  their own ahead of the resizer``) and went on; the slow corner read
  -0.60 ns of setup before the first round and +0.17 ns before the
  second, and the third round found nothing to repair. Its final stage
  (1 min 9 s) and GDS (23 s) were made by the flow's commands in a
  scratch clone of ``07746cf``, with the clean build's partition views
  and sign-off report, and ``signoff run signoff/drx_top.toml --release``
  (8 jobs) ran there: SIGNOFF PASS, 30 checks passed (``lock`` not
  applicable, as in any clone without the locked limits beside it), setup
  +0.123 ns, hold +0.042 ns, 35,484 cells, 222.2 mW, 51 minutes. This stands in for the top's part of
  ``make signoff`` until the chain itself reaches it; the ``--release``
  run leaves out the extra DRC rules of a full run, so the full run of
  that layout has not been made.
- The ECO partition's sign-off was run again by ``make`` in the clean
  folder, which now made the patched bench first (06:03:21): SIGNOFF PASS, 30 checks passed, setup +0.174 ns, hold +0.054 ns,
  1,624 cells added, 3,084 nets rerouted, 1 h 21 min at 4 jobs.
- The changed repair script changed the partition's stamp, so ``make``
  ran the partition's rounds again from its repair stage at 4 threads
  (from 06:04:06): three rounds, the third clean, to 07:26:19 (1 h
  22 min). The database, DEF, netlist, abstract and Liberty came out
  identical to those before the change; only the GDS differs (its header
  carries the date), which is enough to make ``make`` run the
  partition's sign-off again, and the top's flow again from its
  floorplan, since the abstract was written anew.
