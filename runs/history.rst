Release 1.0, its closure history, and release 1.1
=================================================

Release 1.0 as built and signed off from a clean checkout, the runs in
which each level of release 1.0 first passed sign-off in the
working folder, and the header-error ECO that release 1.1 was to be. The
run records named here hold the details.

Release 1.0
-----------

``make signoff`` ran from a clean checkout of ``fa4c34e`` (and, for its first
stages, of earlier commits whose flow scripts, constraints, RTL and bench
have the same content) in three parts, stopped twice by the end of a
working session, at 4 to 8 threads. Each part ran from its own target, so
that two ran side by side, and resumed after each stop from the first
stage that had not finished. The ECO partition's rounds ran with the
repair script as it stood before ``07746cf``, whose change they never reach.

.. list-table::
   :header-rows: 1

   * - Design, level
     - Verdict (every check)
     - Setup
     - Hold
     - Cells
     - Run
   * - base, ``drx_rx``
     - SIGNOFF PASS, 29 checks
     - +0.176 ns
     - +0.047 ns
     - 36,246
     - 4 jobs, 1 h 3 min
   * - base, ``drx_top``
     - SIGNOFF PASS, 30 checks, ``levels`` included
     - +0.123 ns
     - +0.042 ns
     - 35,484
     - 8 jobs, 2 h 32 min
   * - ECO, ``drx_rx``
     - SIGNOFF PASS, 30 checks, ``frozen`` included
     - +0.174 ns
     - +0.054 ns
     - 37,253 (1,624 added, 3,084 nets rerouted)
     - 4 jobs, 1 h 21 min
   * - ECO, ``drx_top``
     - SIGNOFF PASS, 31 checks, ``frozen`` and ``levels`` included
     - +0.123 ns
     - +0.042 ns
     - 35,484 (none added or rerouted)
     - 6 jobs, 2 h 33 min

The ``lock`` check is not applicable in a clone that has no locked limits
beside it; in the working repository it passes (the ``--release`` excerpts
in ``runs/excerpts/``). The own checks that ``make signoff`` runs after the
sign-off runs all passed (48 minutes; scan shift through every chain of
both levels and of the ECO partition, layout checks, four-state reset
check, the ECO's frozen macros and merged layout, and each check's
self-test). In the same folder ``make views`` then wrote the hand-off views
of both designs from the release's layouts (107 files with their
manifest, 42 s).

The layouts of release 1.0 as ``make signoff`` built them from a clean
checkout of ``fa4c34e`` (cells by module; SRAMs and partitions grey):

.. image:: ../doc/images/drx_rx_final.png

.. image:: ../doc/images/drx_top_final.png

Targets and results of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Timing figures come from the sign-off command, with extracted parasitics
at the slow corner with maximum RC and the fast corner with minimum RC.
Unless a row says otherwise, a figure comes from ``make signoff`` in a clean
checkout of ``fa4c34e`` (sign-off verdicts in ``runs/excerpts/clean_*.txt``,
own checks and stage times in ``runs/make_signoff.rst``). Coverage and
mutant counts come from the sign-off command's function checks (``signoff
run --only lock,design,bench,coverage,mutants``) on a clean checkout of
``fa4c34e`` on 2026-12-27, the same RTL and bench that ``make signoff`` judged;
its own runs kept verdicts only.

Base design
^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.0
   * - Core clock, partition
     - 117.5 MHz (8.51 ns) at 1.08 V, 125 C
     - SIGNOFF PASS, 29 checks: setup +0.176 ns, hold +0.047 ns (every mode and corner), 36,246 cells
   * - Core clock, top
     - 117.5 MHz
     - SIGNOFF PASS, 30 checks with ``levels``: setup +0.123 ns, hold +0.042 ns, 35,484 cells
   * - Sample interval
     - at most 7 cycles
     - 7 (bench ``saturation``, in the partition's sign-off run)
   * - Combine time, 2,048 soft bits
     - at most 300 cycles
     - 268 (bench ``workload``, in the partition's sign-off run)
   * - Read loop, ``rd_addr`` to registered weighted sum
     - at most 7 cycles
     - 7 (specification, combiner)
   * - Partition outline
     - 2,687,000 to 2,690,000 um2
     - 2,688,324 um2 (1,546.08 x 1,738.80 um)
   * - Die
     - at most 6,314.40 x 2,249.10 um
     - 6,314.40 x 2,249.10 um, aspect 2.81 (What is open)
   * - Partition utilization
     - 52% within one point
     - 51.41% (``make check-layout-rx``)
   * - Coverage
     - 90% of lines and branches
     - partition 99.7% of lines and 99.6% of branches; top 99.6% and 99.1%
   * - Mutants
     - 85% of 30, 70% of 20 in control
     - partition 30 of 30 and 19 of 20 in control; top 28 of 30 and 18 of 20 (the top's survivors are proved equivalent, verification manual, Mutants)
   * - Static IR drop
     - 3% of each rail across both levels, 2.0% in the partition, 1.0% in the top
     - 0.07% on each rail at ``u_rx0`` across both levels, 0.02% of it in the top (``make check-layout-top``); sign-off ``ir`` passes at each level
   * - Power
     - (recorded)
     - partition 42.9 mW, block 222.2 mW on the workload (typical corner)
   * - DRC and LVS
     - clean, no waiver, each level
     - clean at both levels; the top's run includes the kit's extra DRC rules
   * - Flat timing across levels
     - clean, both modes, both corners, four instances
     - clean: setup +0.123 ns, hold +0.042 ns, output hold +0.048 ns (scan shift, fast) (``make flat-timing``)
   * - Scan shift
     - every chain
     - 4 of 4 partition chains (four-state shift included) and 20 of 20 top chains
   * - CI time
     - about 20 minutes
     - 1,203 s for eight steps (15 threads: the function checks of both levels, the four-state check, the ECO patches and the ECO design's bench, release 1.1's patches, bench and unit testbenches, the partition's flow to placement and the early checks), on a clean clone of ``af4a619`` with an empty home, while the top's layout and sign-off runs shared the machine (``.ci/run``, not part of the release build)

ECO design (bit-error threshold)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.0
   * - Core clock, partition
     - 117.5 MHz
     - SIGNOFF PASS, 30 checks with ``frozen``: setup +0.174 ns, hold +0.054 ns, 37,253 cells
   * - Change size, partition
     - at most 2,050 cells added, 3,950 nets rerouted
     - 1,624 cells added, 3,084 nets rerouted
   * - Frozen outline, pins and macros, partition
     - unchanged
     - ports, pins, pin order and outline unchanged (sign-off ``frozen``); 4 macros unchanged (``make eco-rx-frozen``)
   * - Partition utilization
     - 52% within one point
     - 51.8% (sign-off's cell area of 778,640 um2 and the SRAMs' 602,601 um2 over the 2,668,326 um2 core; the own utilization check was not run on the ECO partition)
   * - Coverage and mutants
     - as the base design
     - partition's run: 99.7% of lines, 99.6% of branches, 30 of 30 and 19 of 20 in control; top's run: 99.7% and 99.2%, 27 of 30 and 18 of 20 (What is open)
   * - Core clock, top
     - 117.5 MHz
     - SIGNOFF PASS, 31 checks with ``frozen`` and ``levels``: setup +0.123 ns, hold +0.042 ns, 35,484 cells
   * - Change size, top
     - no cell added, no net rerouted
     - none: the base top meets every timing check against the ECO partition's views
   * - Static IR drop, power
     - as the base design
     - sign-off ``ir`` passes at each level (the split across levels was not measured for the ECO design); block 223.0 mW, partition 43.1 mW
   * - Flat timing across levels
     - clean, both modes, both corners, four instances
     - clean: setup +0.123 ns, hold +0.042 ns, output hold +0.062 ns (scan shift, fast) (``make eco-flat-timing``)
   * - Scan shift
     - every chain
     - 4 of 4 chains of the ECO partition (6,932 flops)

Release 1.1 (not released)
--------------------------

Release 1.1 was to fix design review case S2 as a functional ECO on
release 1.0's ECO design, at both levels, inside the frozen pins
(``doc/eco_header.rst``). Its fix is now part of the present design. At
``d93ba71`` its bench passed 44 of 44 runs, and its partition ECO (415 cells
added, 230 removed, 1,094 nets rerouted on release 1.0's ECO partition)
said SIGNOFF PASS with 29 checks: setup +0.169 ns, hold +0.047 ns,
51.86%, 43.2 mW (``runs/excerpts/clean_drx_rx_header.txt``,
``runs/header_rx_eco_01.rst``). Its top ECO added 6,707 cells in the middle
of the strip; the detailed route began with 66,883 violations at a
placement density of 0.7 and stalled at 16,989 at 0.5, and both were
stopped (``runs/header_top_eco_01.rst``). Release 1.1 was not tagged.

History of closure
------------------

The design was closed in the working folder before the release build. The
runs below are those in which each level first passed sign-off; their
layouts differ from the release's (the release's partition was rebuilt at
4 threads with the final repair script, so it has 26 fewer cells and
0.084 ns less setup slack than ``drx_rx_route_06``).

Base design, working folder
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Result
     - Run
     - Commit
   * - Core clock, partition
     - 117.5 MHz (8.51 ns) at 1.08 V, 125 C
     - SIGNOFF PASS: setup +0.260 ns, hold +0.053 ns (every mode and corner); ``--release`` run passes
     - ``drx_rx_route_06``, sign-off
     - ``5cfd51f``, release run at ``81b3def``
   * - Core clock, top
     - 117.5 MHz
     - SIGNOFF PASS: setup +0.275 ns, hold +0.050 ns (every mode and corner); ``--release`` run passes
     - ``drx_top_route_06`` round 17, sign-off
     - ``de772cc``, release run at ``a3e20fe``
   * - Sample interval
     - at most 7 cycles
     - 7
     - bench ``saturation``
     - ``4782642``
   * - Combine time, 2,048 soft bits
     - at most 300 cycles
     - 268
     - bench ``workload``
     - ``4782642``
   * - Read loop, ``rd_addr`` to registered weighted sum
     - at most 7 cycles
     - 7
     - specification, combiner
     - ``4782642``
   * - Partition outline
     - 2,687,000 to 2,690,000 um2
     - 2,688,324 um2 (1,546.08 x 1,738.80 um)
     - ``drx_rx_route_06``, sign-off
     - ``5cfd51f``
   * - Die
     - at most 6,314.40 x 2,249.10 um
     - 6,314.40 x 2,249.10 um
     - ``drx_top_route_06``, sign-off
     - ``de772cc``
   * - Partition utilization
     - 52% within one point
     - 51.41% (458-row core)
     - ``drx_rx_route_06``, sign-off
     - ``5cfd51f``
   * - Coverage
     - 90% of lines and branches
     - partition 99.7% and 99.6%; top 99.6% and 99.1%
     - sign-off
     - ``5cfd51f``, ``de772cc``
   * - Mutants, partition
     - 85% of 30, 70% of 20 in control
     - 30 of 30, 19 of 20
     - ``drx_rx_route_06``, sign-off
     - ``5cfd51f``
   * - Mutants, top
     - 85% of 30, 70% of 20 in control
     - 28 of 30, 18 of 20; the survivors are proved equivalent (verification manual, Mutants)
     - ``drx_top_route_06``, sign-off
     - ``de772cc``
   * - Static IR drop
     - 3% of each rail across both levels, 2.0% in the partition, 1.0% in the top
     - partition 0.054% (0.65 mV); top 0.059% (0.71 mV); 0.07% per rail at ``u_rx0`` across both levels (0.02% of it in the top)
     - sign-off and ``make check-layout-top``
     - ``5cfd51f``, ``de772cc``
   * - Power
     - (recorded)
     - partition 42.9 mW, block 222.3 mW on the workload (typical corner)
     - sign-off
     - ``5cfd51f``, ``de772cc``
   * - DRC and LVS, partition
     - clean, no waiver
     - both clean
     - ``drx_rx_route_06``, sign-off
     - ``5cfd51f``
   * - DRC and LVS, top
     - clean, no waiver
     - both clean (the extra rules' five Metal4 minimum-area markers inside the partitions are taken as the partition's own, which its run passed)
     - ``drx_top_route_06``, sign-off
     - ``de772cc``
   * - Routing overflow, top
     - none
     - 0 after global routing; 0 markers after the detailed route and after each round of repair
     - ``drx_top_route_05``, ``drx_top_route_06``
     - ``4782642``, ``547099f``
   * - Flat timing across levels
     - clean, both modes, both corners, four instances
     - clean: setup +0.257 ns, hold +0.050 ns, output hold +0.029 ns (scan shift, fast)
     - ``make flat-timing``, ``drx_top_route_06`` with ``drx_rx_route_06``
     - ``e9d9965``
   * - CI time
     - about 20 minutes
     - 985 s on a clean clone with an empty home, steps side by side (13 threads), while a sign-off DRC run shared the machine
     - ``.ci/run``
     - ``36d368d``


ECO design, working folder
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Result
     - Run
     - Commit
   * - Core clock, partition
     - 117.5 MHz
     - SIGNOFF PASS: setup +0.111 ns, hold +0.050 ns; comparator path into ``cand_hits[2]`` +0.245 ns; ``--release`` run passes
     - ``drx_rx_eco_02``, sign-off
     - ``6cc0631``, release run at ``4ce2b08``
   * - Frozen outline, pins and macros, partition
     - unchanged
     - ports, pins, pin order and outline unchanged (sign-off ``frozen``); 4 macros unchanged (``make eco-rx-frozen``); LEF identical
     - ``drx_rx_eco_02``
     - ``6cc0631``
   * - Change size, partition
     - at most 2,050 cells added, 3,950 nets rerouted
     - 1,620 cells added, 621 removed, 3,120 nets rerouted
     - ``drx_rx_eco_02``, sign-off
     - ``6cc0631``
   * - Coverage and mutants, partition
     - as the base design
     - 99.7% and 99.6%; 30 of 30, 19 of 20
     - ``drx_rx_eco_02``, sign-off
     - ``6cc0631``
   * - Core clock, top
     - 117.5 MHz
     - SIGNOFF PASS: setup +0.275 ns, hold +0.050 ns (every mode and corner); ``--release`` run passes
     - ``drx_top_eco_01``, sign-off
     - ``99fe61e``, release run at ``ca1cbb1``
   * - Change size, top
     - no cell added, no net rerouted
     - none: the frozen top meets every timing check against the ECO partition's views
     - ``drx_top_eco_01``
     - ``b3a415d``
   * - Flat timing across levels
     - clean, both modes, both corners, four instances
     - clean: setup +0.111 ns, hold +0.050 ns, output hold +0.008 ns (scan shift, fast)
     - ``make eco-flat-timing``, ``drx_top_eco_01`` with ``drx_rx_eco_02``
     - ``99fe61e``


The flow's own extraction (``flow/scripts/extract.tcl``) gives the same
SPEF and the same slack, so repair on the routed wires is judged by
sign-off's figures (``runs/drx_rx_route_06.rst``).

The working folder's ECO design (``drx_top_eco_01`` with ``drx_rx_eco_02``)
leaves 0.008 ns of output hold in scan shift at the fast corner in flat
timing; the release's ECO design leaves 0.062 ns.
