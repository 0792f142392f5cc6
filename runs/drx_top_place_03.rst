Top placement in a 490 um strip
===============================

This run repeated ``drx_top_place_02`` with the top strip raised from 300 um
to 490 um, as derived in that record, on the same netlist (commit
``5e1ca3a``) and the same abstract of the partition. The die is now
6,314.40 x 2,199.96 um (aspect 2.87) and the core 580 rows. The output SRAMs
stay along the north edge, and the placement stage puts every cell that
drives an SRAM input, tie cells included, beside its pin.

.. image:: ../doc/images/drx_top_placement.png

Results
-------

At the slow corner, functional mode, ideal clocks::

    worst slack max -9.49
    tns max -8331.43
    worst slack min -0.37

The worst path is the one of ``drx_top_place_02``, from
``u_matcher.close[1]`` to ``u_matcher.group_entry[8].slots[7]``: 65 cells,
of which 40 are logic (10.95 ns with the clock-to-output) and 25 are
repeaters (6.10 ns). The logic alone still misses the period, so the taller
strip cannot close it, and the target of -0.43 ns for placement is missed
by 9 ns. The reset recovery group now passes (+1.33 ns). One SRAM input
breaks the slew limit, ``u_out_buffer.u_sram_0.u_sram/A_DIN[17]`` at 0.62 ns
against 0.60 ns, on a net that repair left at the edge of its limit.

.. list-table::
   :header-rows: 1

   * - figure
     - ``drx_top_place_02`` (300 um)
     - ``drx_top_place_03`` (490 um)
   * - WNS (ns)
     - -9.29
     - -9.49
   * - TNS (ns)
     - -6,874.83
     - -8,331.43
   * - hold (ns)
     - -0.16
     - -0.37
   * - HPWL (m)
     - 4.29
     - 4.08
   * - placer's weighted congestion
     - 1.54
     - 1.22
   * - routability inflation
     - +35.4%
     - +71.4%
   * - largest legalization move (um)
     - 115.2
     - 103.1
   * - utilization of the core
     - 89%
     - 82%

The placer's congestion figure fell by a fifth and the wire by 5%, but the
cells still spread from 0.7 mm to 5.6 mm, since routability inflation
takes up the new area. The hold figure belongs to the output SRAMs' data
inputs at the slow corner (``u_out_buffer.u_sram_0.u_sram/A_DIN[11]``,
which needs 0.87 ns and gets 0.50 ns), which need hold delay as the
partition's SRAM inputs do.

The global route estimate ran at 3 threads for 23 minutes and was stopped
in its 33rd extra iteration of 50, without a result, so this run has no
overflow figure either. The placer's figure is the only measure of the
taller strip so far. Whether 490 um routes remains open, and the next top
run should take the estimate with the matcher's timing closed, since the
inflation that the -9 ns paths cause is a large part of the spread.

Not run: clock tree, hold repair, routing, DRC.
