ECO top on the frozen top layout
================================

The first runs of the ECO top stage (``eco/layout/top.sh``, commit
``528f9c2``, 3 threads) read the frozen top of ``drx_top_route_06``
(round 17, ``build/drx_top/6_final.def``) again with the ECO partition's
abstract, timed it with the flow's extraction and timing scripts in both
modes at the slow and the fast corner, one corner a session, and streamed
it with the ECO partition's GDS in all four instances. Each run of the
stage took 3 to 4 minutes.

Partition views
---------------

The stage ran first on trial views, while the ECO partition was still
being closed. The final layout of ``drx_rx_eco_01`` (setup -4.478 ns
inside the partition, clock port open) was copied to
``build/eco_top/rx_trial``, and the flow's ``abstract.tcl`` wrote its LEF
and Liberty there, one corner a session:

.. code-block:: text

   make eco-top-layout ECO_RX_VIEWS=build/eco_top/rx_trial/abstract \
       ECO_RX_GDS=build/eco_top/rx_trial/6_final.gds NUM_CORES=3

The ECO partition then passed its own sign-off (SIGNOFF PASS, setup
+0.111 ns, hold +0.050 ns), and ``make eco-rx-views`` wrote its views.
The stage ran again on those views, step by step through ``top.sh``,
since ``make eco-top-layout`` with the default views would have remade
the partition's chain from its patched RTL. An abstract that this run had
made from a copy of the same final layout while the partition's sign-off
ran equals those views file for file.

Both partition LEFs equal the frozen partition's abstract line for line
(same outline, pins and obstructions), so the database that the stage
wrote is byte for byte the frozen top's (md5 ``4c1d750c``). The Liberty
views differ in about 1,000 lines per corner, in the arcs of the
partition's ports.

Timing and repair
-----------------

Every session of ``timing.tcl`` found no negative slack and no slew,
capacitance or fanout violation, against the trial views and against the
final ones, so the repair step ran nothing:

.. code-block:: text

   least slack func.slow.max 0.275
   least slack func.fast.min 0.061
   least slack scan_shift.fast.min 0.050
   top.sh: the frozen top meets every check against the ECO partition's views, so it is not repaired

The same extraction timed against the frozen partition's Liberty gave the
same worst figures. Only the paths across the partition boundary moved:

.. list-table::
   :header-rows: 1

   * - least slack at the partition pins
     - frozen views
     - trial views
     - ECO partition's views
   * - setup into a partition, slow
     - +1.80 ns
     - +1.64 ns
     - +1.85 ns
   * - setup out of a partition, slow
     - +1.23 ns
     - +1.34 ns
     - +1.18 ns
   * - hold into a partition, fast
     - +0.15 ns
     - +0.23 ns
     - +0.13 ns
   * - hold out of a partition, fast
     - +0.13 ns
     - +0.06 ns
     - +0.16 ns

Since the stage needed no repair, its repair path was run once on its
own in a scratch folder, with a timing summary that showed a miss. One
round from a copy of the frozen ``5_4_fix`` with the trial views was clean
in all five sessions, under the flow's margins (0.25 ns of setup, 0.05 ns
of hold, 0.1 ns of hold at the output ports), and the flow's final stage
then wrote a database, netlist and DEF equal byte for byte to the frozen
top's (6.6 minutes in all).

The merge check passed on each stage's GDS and failed, as it must, on the
frozen top's:

.. code-block:: text

   PASS merged: 4 instances of drx_rx hold the layout of build/eco_rx/6_final.gds (332144 shapes, 483399 instances, sha256 045b0a7cd1607fc7)
   FAIL merged: drx_rx in the top (322460 shapes, 473534 instances) differs from build/eco_top/rx_trial/6_final.gds (341877 shapes, 490298 instances)

Sign-off groups
---------------

On the trial views (``-D eco_rx=build/eco_top/rx_trial``, 3 jobs, each
run with its own ``--out`` under ``build/eco_top``) the groups that need
no partition report were run to shake out the configuration. The first
run of the logic checks found two faults in it: the design file named 15
runs, where the command takes 12, and ``[frozen]`` started from the
frozen top's database, which the command refused as the final layout
itself (the two files are equal). The design file now has 12 runs with
five in the extra bench, and ``[frozen]`` starts from the frozen top's
final DEF (``43ed1fb``).

.. list-table::
   :header-rows: 1

   * - run (``--out``)
     - checks
     - result
   * - ``so_logic``
     - lock, design, size, frozen, equiv, structure, crossings
     - pass after the two fixes; frozen 19 of 19 items (ports, netlist, placement, pins, pin order, outline, 13 layers), 0 cells added, removed, resized or moved, 0 nets rerouted
   * - ``so_timing``
     - parasitics, electrical, slack, corners, exceptions, clocks, constrained, sdc
     - pass; setup +0.275 ns (functional, slow), hold +0.050 ns (scan shift, fast) and +0.061 ns (functional, fast, at ``u_rx2/desc_data[23]``)
   * - ``so_bench``
     - frozen, placement, macros, bench, goals
     - pass; the design file's 12 runs, ``combine_cycles`` 268, the views of ``drx_rx`` agree on pins, goals 4 of 4
   * - ``so_layout``
     - grid, routing, antenna, lvs
     - grid, routing and antenna pass (the partition's inputs are not checked for antennas, for want of gate areas in its abstract); LVS 11 of 12 items (217,174 instances, 34,819 nets, 277 ports compared, no open or short), and the item for the inside of ``drx_rx`` fails as it must without a partition report that says PASS
   * - ``so_drc``
     - drc
     - stopped: the kernel's memory manager killed the extra decks' KLayout sessions (10 to 16 GB each) while the frozen top's and the partition's sign-off runs shared the machine, so the run could not end in a verdict

On the ECO partition's own views and report, run ``so_real``
(``--only`` with every check but DRC, power, IR drop, coverage, mutants,
gate-level simulation and the RTL comparison, 3 jobs, 26 minutes) gave
SIGNOFF PARTIAL with 24 checks passed and none failed:

.. list-table::
   :header-rows: 1

   * - checks
     - result
   * - lock, design, size, structure, crossings, equiv
     - pass
   * - frozen
     - pass, 19 of 19 items; 0 cells added, removed, resized or moved, 0 nets rerouted
   * - parasitics, corners, slack, electrical, clocks, sdc, constrained, exceptions
     - pass; setup +0.275 ns (functional, slow), hold +0.050 ns (scan shift, fast)
   * - placement, macros, grid, routing, antenna
     - pass
   * - bench
     - pass, the design file's 12 runs
   * - lvs
     - pass, 11 of 11 items; ``drx_rx`` taken as a black box on the strength of its passing report
   * - levels
     - pass: ``build/eco_rx/signoff/report.json says PASS``
   * - goals
     - pass: ``combine_cycles`` 268 (at most 300), die area 14,201,717 um2, 0 cells added, 0 nets rerouted

Flat timing
-----------

``make eco-flat-timing`` (2 threads) on the sign-off netlist and
parasitics of the top (``so_timing``, whose files equal those of
``so_real`` but for the SPEF date line) and of the ECO partition's
passing sign-off run passed in both modes at both corners, with all four
instances:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - hold (ns)
     - output hold (ns)
     - crossings, least setup and hold (ns)
   * - func, slow
     - +0.111
     - +0.193
     - +0.368
     - +2.503, +0.377
   * - func, fast
     - +2.429
     - +0.054
     - +0.120
     - +6.140, +0.078
   * - scan shift, slow
     - +7.157
     - +0.193
     - +0.346
     - +33.993, +0.377
   * - scan shift, fast
     - +15.373
     - +0.050
     - +0.008
     - +37.629, +0.078

The partitions' registers now see ``core_clk`` 0.13 to 0.23 ns after the
top's at the slow corner and 0.07 to 0.09 ns after at the fast corner
(the frozen design: within 0.14 ns). The output hold in scan shift at the
fast corner (+0.008 ns) is the thinnest figure, against +0.029 ns in the
frozen design.

On the trial views the same target had failed, on the trial partition's
own misses: setup -4.478 ns on 44 endpoints (11 in each instance), and 4
partially annotated drivers in every session. The flat script counts such
drivers without naming them, and ``report_parasitic_annotation`` on the
same inputs named the top's clock buffers on the partitions' ``clk`` pins
(``u_rx0_clock_10/X`` and three more), whose nets inside each instance
had no parasitics: the open clock port that the partition's own sign-off
reported then. Every crossing was positive there too.

Not run
-------

The whole sign-off run of the ECO top with ``--record`` is still to do.
At 3 jobs its DRC alone takes about two hours (one of the top's decks ran
that long in ``drx_top_route_06``), and the extra decks need over 10 GB
each. Not run on the ECO top: DRC, power and IR drop, coverage, mutants,
gate-level simulation, the RTL comparison and the record.

Whole sign-off run
------------------

``signoff run signoff/drx_top_eco.toml --record -j 4`` at ``99fe61e``, on
the stage's outputs with the views of ``drx_rx_eco_02``, beside the base
top's run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 9202 s
           note: black boxes, not checked inside: drx_rx (passed in build/eco_rx/signoff/report.json)
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS drx_top_eco: 31 passed; not applicable: rebuilt, faults, record

Setup +0.275 ns and hold +0.050 ns, 223.1 mW on the workload. ``make
eco-flat-timing`` on this run's outputs and those of ``drx_rx_eco_02``
passed in both modes at both corners with the figures above
(``runs/excerpts/flat_drx_eco.txt``), and ``make views`` built the ECO
design's views beside the base design's. The ``--release`` run of the
ECO top, made on 2026-12-27 with main at ``ca1cbb1`` (8 jobs, 46 minutes),
gave SIGNOFF PASS with 32 checks passed, ``frozen`` among them
(``runs/excerpts/release_drx_top_eco.txt``).
