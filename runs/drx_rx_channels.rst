Partition size against CHANNELS
===============================

The partition was synthesized at both accepted values of ``CHANNELS`` with
the flow's synthesis settings (``flow/drx_rx/config.mk``: area mapping,
ABC buffers removed, hierarchy kept above 2,000 cells), on the RTL of
commit ``d109466`` plus the matcher and CORDIC changes that followed,
which do not touch the channelizer.

.. list-table::
   :header-rows: 1

   * - ``CHANNELS``
     - cells
     - buffers
     - cells without buffers
     - area with SRAMs (um2)
   * - 8
     - 28,981
     - 1,484
     - 27,497
     - 1,144,371
   * - 4
     - 23,603
     - 1,185
     - 22,418
     - 1,018,675

Both lie above the planned 17,000 cells, and 4 lies nearer. ``CHANNELS``
stays at 8 all the same. At 4 channels the window is 8 MHz wide and the
filter bank needs samples at 8 MS/s, while the specification fixes the
ADC sample clock at 16 MHz and the partition's input at 16 MS/s, and its
limits time ``adc_clk`` at 62.5 ns. Only 8 channels of 2 MHz fill the
16 MHz window that those samples span. The channelizer, demodulator and
detector still take ``CHANNELS`` = 4, and their unit runs pass at both
values.

The count is 1.6 times the plan. The channelizer's six multipliers and its
1,428-flop delay line, the capture's per-slot banks and the detector's
1,024 history bits account for most of it (see the unit sections of the
specification). Nothing was added or removed to reach a size.
