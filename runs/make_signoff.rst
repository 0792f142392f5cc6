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

Third session: the chain through
--------------------------------

On 2026-12-27 (from 07:47) the same folder was brought to commit
``fa4c34e``, which changes only the README and this record since
``07746cf``, and ``make`` went on from its stored stages at 4 and 8
threads, each part from its own target so that two ran side by side;
lines of make's output were stamped with the time. Nothing else ran on
the machine but a first pass of the own checks (below).

.. list-table::
   :header-rows: 1

   * - stage
     - start
     - time
   * - ``drx_rx``: sign-off (``signoff run``, 4 jobs), again since its GDS header's date changed
     - 07:47:07
     - 1 h 3 min 16 s: SIGNOFF PASS, 29 checks (``lock`` not applicable); setup +0.176 ns, hold +0.047 ns, 42.9 mW
   * - ``drx_top``: floorplan, macros, pins, scan replacement, power grid (synthesis kept)
     - 07:47:26
     - 11 s
   * - ``drx_top``: global placement
     - 07:47:37
     - 5 min 53 s
   * - ``drx_top``: scan stitching, legalization
     - 07:53:30
     - 33 s
   * - ``drx_top``: clock tree, hold repair and scan after the tree
     - 07:54:03
     - 3 min 6 s
   * - ``drx_top``: global route
     - 07:57:09
     - 15 min 39 s
   * - ``drx_top``: detailed route
     - 08:12:48
     - 42 min 21 s
   * - ``drx_top``: clock stage
     - 08:55:09
     - 8 min 42 s
   * - ``drx_top``: rounds of repair on the routed wires (three, the third clean; 47 port cells given a buffer of their own in the first)
     - 09:03:51
     - 37 min 2 s
   * - ``drx_top``: final stage, GDS, abstracts one corner a session, parasitics for the views
     - 09:40:53
     - 2 min 55 s
   * - ECO ``drx_rx``: abstracts, one corner a session
     - 09:45:59
     - 1 min 42 s
   * - ECO ``drx_top``: frozen top read again with the ECO partition's views, timed in both modes at both corners (no repair needed), GDS, merge check, abstracts, parasitics
     - 09:47:41
     - 5 min 19 s
   * - ``drx_top``: sign-off (``signoff run``, 8 jobs, every check)
     - 09:44:45
     - 2 h 31 min 34 s: SIGNOFF PASS, 30 checks (``levels`` included; ``lock`` not applicable); setup +0.123 ns, hold +0.042 ns, 35,484 cells, 222.2 mW
   * - ECO ``drx_top``: sign-off (``signoff run``, 6 jobs, every check)
     - 09:53:47
     - 2 h 33 min 18 s: SIGNOFF PASS, 31 checks (``frozen`` and ``levels`` included; ``lock`` not applicable); setup +0.123 ns, hold +0.042 ns, no cell added, no net rerouted, 223.0 mW

The top's final database, DEF and netlist are byte for byte those of the
scratch clone of ``07746cf`` whose ``--release`` run passed in the
session before, so the full run above judges the same layout with the
kit's extra DRC rules added. The two top sign-off runs shared the machine
with each other (14 jobs on 15 cores); memory reached 45 of 47 GB at one
point, with each run's own process holding about 14 GB while its DRC
decks ran, so the base top's run was given the kernel's default score and
the ECO top's a higher one, so that a shortage would have stopped the ECO
run first. None did.

The ECO partition's layout and sign-off were not run again in this
session: its rules are keyed by the dates of their inputs, not by the
content of the scripts they call, so the repair script's change in
``07746cf`` did not restart them. Its rounds (and the partition's) hit no
RSZ-3006, so that change's new path was not taken there, and the
partition's rounds, run again with it, gave the same database. The ECO
partition's sign-off run of the session before (SIGNOFF PASS, 30 checks,
setup +0.174 ns, hold +0.054 ns, 1,624 cells added, 3,084 nets rerouted)
was kept by ``make``, since the content of its inputs is the same at
``fa4c34e``.

While both top runs went on, the own checks were run once at the lowest
priority, each from its own target (09:55 to 10:43). All passed but
``make check-layout-top``, whose IR split needs the top's finished
sign-off report and failed for want of it, as it must. Then
``make signoff`` itself was started (12:27:37), found every sign-off run
kept, and ran the own checks in turn:

.. list-table::
   :header-rows: 1

   * - own check (``make signoff``, after the sign-off runs)
     - start
     - result
   * - scan shift, partition (four-state included), top, self-test
     - 12:27:42
     - 4 of 4 and 20 of 20 chains pass; the self-test's broken partition fails
   * - flat timing, both modes at both corners, four instances; self-test
     - 12:42:38
     - clean: setup +0.123 ns, hold +0.042 ns, output hold +0.048 ns (scan shift, fast); the self-test's cases fail
   * - layout checks of both levels, self-test
     - 12:58:17
     - utilization 51.41%, channels, IR split (0.07% a rail at ``u_rx0``, 0.02% of it in the top), TopMetal2 spacing pass; the self-test's cases fail
   * - four-state reset check
     - 12:59:08
     - XCHECK PASS, 502 samples
   * - ECO: frozen macros, scan shift, merge check self-test
     - 12:59:10
     - 4 macros unchanged; 4 of 4 chains pass; the frozen top fails the merge check, as it must
   * - ECO flat timing, both modes at both corners, four instances
     - 13:05:19
     - clean: setup +0.123 ns, hold +0.042 ns, output hold +0.062 ns (scan shift, fast)

``make signoff`` ended at 13:15:41 with status 0 after 47 min 59 s of own
checks. Added up, its stages took about 16 h 30 min of wall time at 4
to 8 threads (partition to its abstract 4 h 25 min, partition sign-off
1 h 3 min, top flow 1 h 57 min, top sign-off 2 h 32 min, ECO partition
and its sign-off 3 h 12 min, ECO top 7 min and its sign-off 2 h 33 min,
own checks 48 min; the partition's rounds counted once, though a script
change made them run twice). With the parts side by side as here, the
longest chain of dependent stages is about 11 hours. Commit ``fa4c34e``
is release 1.0.

In the same folder, ``make views`` then wrote the hand-off views of both
designs from these layouts: 107 files with their manifest, 42 s, status 0.

Fourth session: release 1.0 again on a new machine
--------------------------------------------------

The machine was replaced between sessions and ``build/`` was lost, so
release 1.1's ECO, which starts from release 1.0's ECO databases as
``make signoff`` builds them, needs them built again. On 2026-12-27 (from
21:17) a clean checkout of ``fa4c34e`` built the partition to its
abstracts at 4 threads (``make build/drx_rx/abstract/drx_rx.lef``), while
bench, synthesis and function runs of release 1.1 shared the machine.

.. list-table::
   :header-rows: 1

   * - stage (``drx_rx``)
     - start
     - time
   * - synthesis, floorplan, macros, pins, scan replacement, power grid
     - 21:17:08
     - 45 s
   * - global placement
     - 21:17:53
     - 2 min 4 s
   * - scan stitching, legalization, clock tree, scan after the tree
     - 21:19:57
     - 2 min 18 s
   * - global route
     - 21:22:15
     - 11 min 23 s
   * - detailed route
     - 21:33:38
     - 52 min 21 s
   * - repair stage
     - 22:25:59
     - 1 h 46 min 22 s
   * - rounds of repair on the routed wires (three, the third clean)
     - 00:12:21
     - 53 min 34 s
   * - final stage, abstracts one corner a session
     - 01:05:55
     - 1 min 33 s

The folder was then brought to the working commit of the time, whose
flow scripts, constraints and RTL have release 1.0's content (the changes
since are in ``make``'s keys, the ECO and release 1.1's files), and the
top's flow (``make top-gds``, 8 threads) and the ECO partition
(``make eco-rx-layout``, 4 threads) started from their own targets at
01:13. Both were paused for the CI runs and stopped by the end of the
session before they finished; ``make`` resumes them from their last
finished stage. No sign-off run was made in this session, so these
layouts are not yet compared with the release's figures.
