Release 1.1 partition ECO on release 1.0's ECO partition
========================================================

The partition's patch of release 1.1 (``make header-rx-netlist``: 343
cells, 17 of them registers, 213 dead gates) was inserted on release
1.0's ECO partition database as ``make signoff`` builds it
(``build/eco_rx/6_final.odb``, rebuilt from a clean clone of the
repository in the build folder that also holds release 1.0's other
levels) by ``make header-rx-layout header-rx-abstract`` (commit
``fe3fc1b`` for the netlist step, ``eco/layout`` as of ``6f691af``, 4
threads). The steps and their figures, from the stage's logs:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - figures
   * - insertion (``insert.tcl``)
     - 05:55 to 06:10, 15 min after the new synthesis and netlist step
     - 343 cells and 1,350 connections, 42 existing pins moved, 230 dead cells removed; largest move in legalization 38.6 um; worst setup on the placement estimate -1.20 ns before and +0.03 ns after the repair of the new cones (48 cells added or resized); 686 nets routed again, detailed route ending with no violation, no antenna violation
   * - repair round 1
     - 21 min
     - flow's extraction: setup -0.01 ns, hold +0.04 ns, 4 electrical misses; 15 cells new or resized, 26 nets routed again
   * - repair round 2
     - 2 min
     - setup +0.17 ns, hold +0.05 ns, no electrical miss: nothing to repair
   * - shift mode, final stage, GDS
     - 3 min
     - shift mode: no electrical miss but antenna diodes, no negative slack
   * - abstract, three corners
     - 2 min
     - ``build/header_rx/abstract``

The insertion's figures file gives 401 cells added, 230 removed and 686
nets routed again (ceilings 480 and 1,290 in ``signoff/drx_rx_header.toml``).
``doc/images/header_rx_final.png`` shows the new cells in red: they lie
beside the capture unit, below the partition's north pin field.

Own checks on the result: ``make header-rx-frozen`` passed (4 macros
with the same master, location and orientation as in release 1.0's ECO
partition); ``make header-rx-scan`` passed (4 of 4 chains, 2,014 bits
each, four-state shift included, 381 s).

Sign-off
--------

``signoff run signoff/drx_rx_header.toml --record`` (through ``make
build/header_rx/signoff.done SIGNOFF_FLAGS=--record``, 4 jobs, 1 h 31
min, clone at ``81d7ab3``; ``runs/excerpts/clean_drx_rx_header.txt``):
SIGNOFF PASS, 29 checks, ``frozen`` and ``goals`` included; not
applicable: lock (no locked limits beside the clone), rebuilt, levels,
faults, record (its 16 figures were written to ``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 ECO partition
     - release 1.1 partition
   * - setup, hold (every mode and corner)
     - +0.174 ns, +0.054 ns
     - +0.169 ns, +0.047 ns
   * - cells added, nets rerouted (against its start)
     - 1,624, 3,084
     - 415, 1,094 (ceilings 480 and 1,290)
   * - utilization
     - 51.8%
     - 51.86%
   * - power (workload, typical corner)
     - 43.1 mW
     - 43.2 mW
   * - static IR drop
     - passes
     - 0.052% (0.62 mV)
   * - coverage, lines and branches
     - 99.7%, 99.6%
     - 99.7%, 99.6%
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 29 of 30, 19 of 20

The surviving mutant of the whole set lies in logic new in release 1.1:
bit 0 of the capture's ``lowest_set`` stuck at 1 in the logic of
``desc_data``, where it gives the slot of a notice or a cancel, which
changes that field for a lowest slot that is even and not 0. That no run
kills it means that no run's records depend on that field for such a
slot; which cases the runs cover was not analysed further. It is listed
as a weakness of the bench (README, What is open); a run in which a
receive clear aborts a packet whose lowest slot is 2 or 4 is the test to add. The control survivor (the FFT's ``pick_valid`` stuck at
1) is release 1.0's.
