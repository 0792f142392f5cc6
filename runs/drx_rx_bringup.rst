Partition flow bring-up
=======================

These runs brought up the partition's own stages before the partition RTL
elaborated, on a stand-in netlist with the partition's exact ports, its four
two-port SRAMs and some registers. The stand-in was kept in the build area
only. Four faults came out of them, and each fix is in the stages as they
stand. The first placement of the real RTL is in ``drx_rx_place_01``.

Power grid channels
-------------------

The first grid had Metal5 straps over the whole core, as well as over the
SRAMs. pdngen stopped::

    [WARNING PDN-0178] Remaining channel (0.0000, 11.1200) - (1541.2800, 26.6800) on Metal1 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

Metal5 runs east-west, parallel to the Metal1 rails, so it never crosses
them. Its straps only stood in the way of the rails' via stacks up to
TopMetal1. The grid now ties the rails straight to the north-south TopMetal1
straps and keeps Metal5 for the macro grid over each SRAM, where it crosses
the Metal4 supply pins. pdngen then finished and ``check_power_grid`` found
every shape of VDD and VSS connected.

pdngen also made a pin of every rail end and Metal5 strap end on the die
edge, which left VDD with 152 Metal1 pins and 56 Metal5 pins beside its 30
TopMetal1 pins. The grid stage now keeps the TopMetal1 shapes only, since
the top joins the partition on TopMetal1. The core also moved five sites and
one row inside the die after the abstract showed the bottom rail and its via
stack 0.63 um outside the outline.

Clock multiplexer in the functional mode
----------------------------------------

With ``test_mode`` held at 0 by case analysis, ``check_setup`` still
reported every register behind the sample-clock multiplexer as having two
clocks::

    Warning: There are 109 register/latch pins with multiple clocks.

The timing paths were right (only ``adc_clk`` reached them), but the timer's
clock network does not apply the case value to the multiplexer's select.
The functional SDC now disables the multiplexer's ``clk`` leg with
``set_disable_timing``, which matches ``test_mode`` = 0, and the warning is
gone. The scan-shift SDC holds the idle ``adc_clk`` port at 0 instead.

Scan enable tree
----------------

The first placed database had the scan enable unbuffered, with 1,388 loads
on one ``sg13g2_buf_4`` and 6.9 ns from the port buffer to a flop's ``SCE``
in the scan-shift mode. Repair ran under the functional SDC, where
``scan_en`` is a constant, and repair skips constant nets. The stitch stage
now reads the scan-shift SDC, buffers the ports and repairs the scan nets
there, and the legalizing stage repairs again under the functional SDC.
The shift-mode slack of the enable paths rose from 2.1 ns to 14.7 ns.
