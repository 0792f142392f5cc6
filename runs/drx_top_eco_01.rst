ECO top on the frozen top layout
================================

The first run of the ECO top stage (``eco/layout/top.sh``, commit
``528f9c2``, 3 threads) read the frozen top of ``drx_top_route_06``
(round 17, ``build/drx_top/6_final.def``) again with the ECO partition's
abstract, timed it with the flow's extraction and timing scripts in both
modes at the slow and the fast corner, one corner a session, and streamed
it with the ECO partition's GDS in all four instances. The stage took
3 minutes.

Partition views
---------------

The ECO partition's own views (``make eco-rx-views``) did not exist
during this run, since the partition was still being closed, so the stage
ran on a trial copy. The final layout of ``drx_rx_eco_01`` (one repair
round, setup -4.478 ns inside the partition, clock port open) was copied
to ``build/eco_top/rx_trial``, and the flow's ``abstract.tcl`` wrote its
LEF and Liberty there, one corner a session:

.. code-block:: text

   make eco-top-layout ECO_RX_VIEWS=build/eco_top/rx_trial/abstract \
       ECO_RX_GDS=build/eco_top/rx_trial/6_final.gds NUM_CORES=3

The trial LEF equals the frozen partition's abstract line for line (same
outline, pins and obstructions), so the database that the stage wrote is
byte for byte the frozen top's (md5 ``4c1d750c``). The Liberty differs in
about 1,000 lines per corner, in the arcs of the partition's ports.

Timing and repair
-----------------

Every session of ``timing.tcl`` found no negative slack and no slew,
capacitance or fanout violation, so the repair step ran nothing:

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
     - ECO views (trial)
   * - setup into a partition, slow
     - +1.80 ns
     - +1.64 ns
   * - setup out of a partition, slow
     - +1.23 ns
     - +1.34 ns
   * - hold into a partition, fast
     - +0.15 ns
     - +0.23 ns
   * - hold out of a partition, fast
     - +0.13 ns
     - +0.06 ns (``u_rx2/desc_data[23]`` to ``u_matcher.desc_in[123]``)

The merge check passed on the stage's GDS and failed, as it must, on the
frozen top's:

.. code-block:: text

   PASS merged: 4 instances of drx_rx hold the layout of build/eco_top/rx_trial/6_final.gds (341877 shapes, 490298 instances, sha256 b503296b35e9ee51)
   FAIL merged: drx_rx in the top (322460 shapes, 473534 instances) differs from build/eco_top/rx_trial/6_final.gds (341877 shapes, 490298 instances)

Sign-off groups
---------------

The ECO partition's sign-off report said SIGNOFF FAIL, so the whole run
was not made. The groups that need no partition report ran on the trial
views (``-D eco_rx=build/eco_top/rx_trial``, 3 jobs, each with its own
``--out`` under ``build/eco_top``). The first run of the logic checks
found two faults in the configuration: the design file named 15 runs,
where the command takes 12, and ``[frozen]`` started from the frozen
top's database, which the command refused as the final layout itself
(the two files are equal). The design file now has 12 runs with five in
the extra bench, and ``[frozen]`` starts from the frozen top's final DEF
(``43ed1fb``).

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
     - pass; setup +0.275 ns (functional, slow), hold +0.050 ns (scan shift, fast) and +0.061 ns (functional, fast, the same partition output)
   * - ``so_bench``
     - frozen, placement, macros, bench, goals
     - pass; the design file's 12 runs, ``combine_cycles`` 268, the views of ``drx_rx`` agree on pins, goals 4 of 4
   * - ``so_layout``
     - grid, routing, antenna, lvs
     - grid, routing and antenna pass (the partition's inputs are not checked for antennas, for want of gate areas in its abstract); LVS 11 of 12 items pass (217,174 instances, 34,819 nets, 277 ports compared, no open or short), and the item for the inside of ``drx_rx`` fails as it must without a partition report that says PASS

Flat timing
-----------

``make eco-flat-timing`` on the sign-off netlist and parasitics of
``so_timing`` and those of the ``drx_rx_eco_01`` sign-off run failed, on
the partition's own misses:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - hold (ns)
     - output hold (ns)
     - crossings, least setup and hold (ns)
   * - func, slow
     - -4.478 (44 endpoints, 11 in each instance)
     - +0.236
     - +0.530
     - +2.341, +0.295
   * - func, fast
     - +2.539
     - +0.055
     - +0.219
     - +6.045, +0.068
   * - scan shift, slow
     - +6.770
     - +0.229
     - +0.508
     - +33.831, +0.295
   * - scan shift, fast
     - +15.253
     - +0.050
     - +0.107
     - +37.535, +0.068

Every session also failed its parasitics check on 4 partially annotated
drivers. The flat script counts such drivers without naming them, and
``report_parasitic_annotation`` on the same inputs named the top's clock
buffers on the partitions' ``clk`` pins (``u_rx0_clock_10/X`` and three
more), whose nets inside each instance have no parasitics to
``clkbuf_0_clk`` and ``delaybuf_83_core_clk``: the partition's open clock
port, which its own sign-off reported. Every partition crossing has
positive slack in both modes.

Not run
-------

The ECO partition's final views, its sign-off PASS and therefore the
whole sign-off run of the ECO top with ``--record`` are still to come.
The stage, ``make eco-top-signoff`` and ``make eco-flat-timing`` must be
run again on those views. Not run here: the checks ``levels`` and
``record``, which need the partition's report; DRC (about two hours for
one of the top's decks in ``drx_top_route_06``); power and IR drop;
coverage, mutants, gate-level simulation and the RTL comparison.

Since the stage needed no repair, its repair path was run once on its
own in a scratch folder, with a timing summary that showed a miss: one
round from a copy of the frozen ``5_4_fix`` with the trial views was clean
in all five sessions (the flow's margins of 0.25 ns of setup and 0.05 ns
of hold, and 0.1 ns at the output ports), and the flow's final stage then
wrote a database, netlist and DEF equal byte for byte to the frozen top's
(6.6 minutes in all).
