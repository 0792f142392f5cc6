Partition repaired in rounds on its routed wires
================================================

The partition's repair stage database of ``drx_rx_route_04`` (the frozen
layout, rebuilt at ``1e4fccd``) was repaired in rounds on its routed wires
(``flow/scripts/fix_rounds.sh``, commits ``69cb67e`` to ``695127e``, 6
threads), then taken through the final stage, the abstracts, GDS and the
whole sign-off command.

Correlation
-----------

``flow/scripts/extract.tcl`` extracts a routed database in a session of
its own. It adds the final stage's metal fill when the database has none,
uses sign-off's rule file and cut resistances, and writes slow and fast
copies whose capacitance unit is 1.12 and 0.88 pF, as sign-off scales
them. On the final database of ``drx_rx_route_04`` its SPEF equals
sign-off's line for line, apart from the hierarchy divider. Read back by
``flow/scripts/timing.tcl``, one session with both corners:

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off (``drx_rx_route_04``)
     - flow's extraction, same database
   * - setup, slow
     - -0.243 ns, 2 endpoints
     - -0.243 ns, 2 endpoints
   * - hold, fast
     - -0.001 ns, 1 endpoint
     - -0.001 ns, 1 endpoint
   * - hold, slow; setup, fast
     - met
     - met
   * - slew misses, slow
     - 3 pins, worst 0.606 ns
     - the same 3 pins
   * - capacitance misses, slow
     - 5 pins, worst 352.1 fF
     - the same 5 pins

The earlier repair stages scaled resistance as well as capacitance by
1.12 (``adjust_rc``), which sign-off does not, and the partition's flow
read +0.53 ns on unscaled parasitics where sign-off read -0.243 ns.

Why the incremental route failed before
---------------------------------------

``drx_rx_route_05`` extracted its database in the session that then routed
it. The extraction orders every net's wires and drops the router's
patches, so a detailed route that kept the untouched wires found 262,808
markers at its first pass, and the short pieces at off-grid pins stopped
it (DRT-1010). Each round now extracts in a separate session and reads the
SPEF back. Kept wires then gave 978, 570, 284 and 44 markers at the first
pass of the rounds' routes, all cleared within 20 passes except those at
the clock port described below.

Rounds
------

Every round reads the last database and its fresh extraction, repairs
antennas, slew, capacitance, fanout, setup (margin 0.1 ns) and hold
(margin 0.05 ns) with the placed cells locked, legalizes the new and
resized cells, routes only their nets and writes a new database.

.. list-table::
   :header-rows: 1

   * - round
     - before (setup, hold, electrical, antenna)
     - edits
     - route
   * - 1
     - -0.243 ns, -0.001 ns, 11, 1
     - 1 diode, 24 buffers, 2 resized, 9 hold buffers (36 cells, 73 nets)
     - 978 markers at the first pass, 5 after 20; antenna rounds of 2 and 0 nets
   * - 2
     - +0.26 ns, -0.011 ns, 8, 0
     - 10 buffers, 1 hold buffer (11 cells, 22 nets)
     - 570 at the first pass; antenna round of 1 net
   * - 3
     - +0.26 ns, +0.05 ns, 6, 0
     - 3 buffers, 1 resized (4 cells, 8 nets)
     - 284 at the first pass, 0 after 20; 1 antenna net
   * - 4
     - +0.26 ns, +0.05 ns, 0, 1
     - 1 diode (1 net)
     - 150 at the first pass, 0 after 20
   * - 5
     - +0.26 ns, +0.03 ns, 0, 0
     - none: the loop stopped
     -
   * - 6
     - +0.26 ns, +0.03 ns, 0, 0; ``clk`` open
     - ``clk`` routed again, 6 cells by the design repair's margins (12 nets)
     - 3 markers after 20 passes
   * - 7
     - +0.26 ns, +0.05 ns, 0, 2
     - diodes, 7 cells (4 nets)
     - 3 markers after 20 passes
   * - 8
     - +0.26 ns, +0.05 ns, 0, 1
     - 1 diode (1 net)
     - 3 markers after 20 passes
   * - 9
     - +0.26 ns, +0.05 ns, 0, 0
     - none: the loop stopped
     -

Round 1 and 2 read the new nets as wire-load models (EST-0027), so the
buffers of round 2 left ``A_DIN[31]`` of ``u_buffer.bank[0]`` at a slew of
1.07 ns once routed. From round 3 the placement estimate is made first and
the extraction read over it, so only changed nets take the estimate.
Rounds 1 and 2 also ran antenna rounds with a detailed route each after
their main route (10 to 15 minutes each); from round 3 a round's antennas
are left to the next one.

The 5 markers that the detailed router leaves are spacing between the
``clk`` port's wire and the ``scan_in[1]`` and ``cfg_addr[1]`` pins beside
it, 0.48 um apart. The repair stage's own route of ``drx_rx_route_04``
left 13 of the same kind, and the kit's deck found no error there.

A first attempt at round 1 was lost: its script was edited while it ran,
and OpenROAD reads a script as it executes it. Scripts are now replaced by
renaming a new file over them.

The clock port cut from its buffer
----------------------------------

Sign-off of the database of round 5 (``--record``, 5 jobs, 59 minutes)
passed setup (+0.261 ns), hold (+0.032 ns at the fast corner), slew,
capacitance, antennas and DRC, and failed routing, LVS and parasitics on
one net:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 941 s
           fail opens: 1 of 35686 signal nets open: clk (port clk on Metal2 at 786.240 1738.440 um does not reach clkbuf_0_clk/A)

Round 4's detailed route had ripped up the clock port's wire among its
spacing markers and not joined it again. The extraction of round 5 had
warned (RCX-0114, ``clk`` does not start from an iterm or a bterm), and
the loop had stopped on it as clean. The port's net keeps the clock
tree's non-default rule of double spacing, which the pins 0.48 um apart
can't give. Since round 6 a net that the extraction finds in pieces loses
its wires and is routed again, and a round with such a net is not clean.
Round 6 joined ``clk`` again with its rule kept; the stage now also takes
the rule off a port's net that it routes again.

Sign-off
--------

The database of round 9 went through the final stage, the abstracts (one
corner a session, each on its corner's scaled parasitics) and GDS, and
the whole sign-off command (``--record``, 4 jobs, 57 minutes, commit
``5cfd51f``): **SIGNOFF PASS**, 29 checks passed.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - ``drx_rx_route_04``
     - ``drx_rx_route_06``
   * - setup, slow
     - -0.243 ns, 2 endpoints
     - +0.260 ns
   * - hold, fast
     - -0.001 ns, 1 endpoint
     - +0.053 ns
   * - slew and capacitance misses
     - 3 and 5
     - none
   * - antenna nets
     - 1
     - none
   * - routing, LVS, DRC
     - clean
     - clean (DRC 0 markers, the kit's deck with its extra rules)
   * - cells and macros
     - 1,371,083 um2
     - 1,371,801 um2 (utilization 51.41%)
   * - power on the workload, IR drop
     - 42.9 mW, 0.053%
     - 42.9 mW, 0.054%

The flow's extraction before the final stage read +0.26 ns and +0.05 ns,
as sign-off did. The project's own checks on the final database pass:
scan shift 4 of 4 chains of 1,730 flops from three random starts with
the four-state run, utilization 51.41%, and the TopMetal2 and clock-slew
checks (not applicable at this level).

The abstract's obstruction now starts 1.295 um from the west edge, one
track further out than that of ``drx_rx_route_04`` (1.775 um), for a
clock wire rerouted at 1.92 um. The top's layout of ``drx_top_route_05``
was built on the older abstract.
