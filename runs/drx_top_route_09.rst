Top of the present design against the partition's routed views
===============================================================

The top's synthesis (matcher kept as a module, 32,343 cells) through the
stages of ``flow/`` at 8 threads (``make top-fix NUM_CORES=8``), against
the abstract and timing views that ``drx_rx_route_09`` wrote from its
final database, one corner a session. The flow is that of ``88e3f08``
with the useful-skew stage of ``b1f87e8``. Other runs shared the machine:
the partition's sign-off (4 jobs), a top trial (3 threads) and, from round
3, a clean clone's CI.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - floorplan to legalized placement
     -
     - 4 min
   * - clock tree, useful skew, hold, scan-shift hold
     - after the tree -2.11 ns (placement estimate); the skew stage gave
       11 ``stage_distance`` registers on 6 leaf nets a delay cell:
       -1.54 ns
     - 3 min
   * - global route with its repair
     - overflow 16 (3 horizontal, 2 vertical at most in a router cell);
       setup -0.96 ns before the route's repair, -0.79 ns after it
       (global-route estimate)
     - 16 min
   * - detailed route
     - 0 markers
     - 54 min
   * - clock stage (``clock_eco.tcl``) on the route's extraction
     - setup -2.22 ns, TNS -96.5 ns
     - 9 min
   * - repair rounds, slow setup and both corners' hold, each round on
       a fresh extraction (``FIX_ROUNDS`` 5)
     - setup at the start of rounds 1 to 5: -2.22 (clock stage's
       extraction), -0.72, -0.11, +0.25, +0.26 ns; hold at the slow
       corner +0.15 ns from round 2. Round 1 made 348 cells new or resized
       and routed 252 nets again, round 2 136 and 179, round 3 43 and 45,
       rounds 4 and 5 a few. 0 electrical misses from round 2. Each round's
       fast-corner scan-shift session read -0.07 ns of hold at
       ``u_top_regs.crc_init_table[92]`` and inserted nothing, so no round
       was clean and all five ran
     - 103 min (rounds 1 to 3 beside a trial, 3 and 4 beside CI)

The worst paths at global route are the matcher's, from
``u_matcher/current_slot[0]`` to ``current_timestamp[2]`` and to
``stage_distance[12..19]``. On the placement estimate a
``sg13g2_nand3_1`` and a ``sg13g2_nand4_1`` in them drive 0.18 pF and
0.09 pF (slews of 2.4 and 1.6 ns), and the global route's repair strung
36 ``rebuffer`` cells on one side input of the path into
``current_timestamp[2]``; the repair rounds remove such chains before
their setup repair.

A trial against the partition's clock-tree views (3 threads, from the
same flow) gave -1.72, -1.21, -0.85 and -0.10 ns at the start of its
rounds 1 to 4, and was stopped there; its figures are of views that the
top does not use.

Sign-off timing
---------------

``signoff run signoff/drx_top.toml --only parasitics,corners,slack,electrical
-j 8`` on the final database and GDS, against the partition's views of
``drx_rx_route_09``: **SIGNOFF PARTIAL**, all four groups passed. Setup
+0.260 ns (functional mode, slow corner, ``u_matcher/current_partition[1]``
to ``u_matcher/match[10]``); hold +0.045 ns in the functional mode and
+0.035 ns in scan shift at the fast corner (``u_axil_slave.write_addr[6]``
to ``u_cfg_forward.cfg_addr[22]``); 0 slew, capacitance or fanout misses.
Sign-off's extraction does not show the 0.07 ns scan-shift hold miss at
``u_top_regs.crc_init_table[92]`` that the repair sessions read. This is a
partial run; the full run follows (Full sign-off).

Flat timing and scan shift
--------------------------

- ``make flat-timing FLAT_TOP_RUN=top_timing FLAT_THREADS=2``: both
  levels' netlists, the partition's parasitics from its full sign-off run
  (``drx_rx_route_09``) in all four instances and the top's from the
  partial timing run above. Every partition linked, every driver with a
  load annotated; pass in both modes at both corners: setup +0.170 ns
  (functional, slow), hold +0.051 ns (functional, fast) and +0.035 ns
  (scan shift, fast).
- ``make scan-shift-top`` (two-state, the partition's netlist in each of
  its four instances): 20 of 20 chains passed at each seed.

Full sign-off
-------------

The layout was built again from a clean checkout of ``36104d5`` on
another machine (``runs/make_signoff_route_09.rst``), with the same stage
figures, and ``make signoff-top THREADS=8 SIGNOFF_FLAGS=--record`` ran the
whole sign-off command on it (8 jobs, 1 h 14 min, 74 minutes of it the
kit's DRC deck): **SIGNOFF PASS drx_top, 30 checks**, ``levels`` included
(``runs/excerpts/clean_route_09_drx_top.txt``).

- Timing: setup +0.260 ns and hold +0.035 ns, as in the partial run above;
  0 slew, capacitance or fanout misses; 38,646 placed cells (28,959 logic
  cells, buffers and ties aside, against at most 39,000).
- DRC: 0 markers of the kit's deck (862 rules); LVS clean (218,221
  instances, 38,011 nets, 277 ports), the partitions and the SRAMs as
  black boxes; routing 0 opens, shorts or rule violations; antenna clean.
- Static IR drop 0.058% (VDD) and 0.056% (VSS) in the top alone; power
  246.9 mW on the workload at the typical corner, each partition counted
  with the 47.77 mW of its own run.
- Coverage 99.7% of lines and 99.3% of branches; mutants 27 of 30 and 18
  of 20 in control (survivors 2, 7, 8, 96 and 108, each proved
  equivalent in the verification manual, Mutants).
- The pending row ``drx_top:*`` stood during the run and covered nothing;
  it has been removed.

.. image:: ../doc/images/drx_top_route_09.png
