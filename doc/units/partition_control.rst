Partition control
=================

The partition top (``drx_rx``) registers its configuration, release and
time-base inputs, synchronizes the core reset and the ADC reset, and
connects the units as the specification's Unit interfaces table lists
them. ``scan_in`` is read by nothing and ``scan_out`` is tied to 0 in the
RTL, because the chains are stitched after synthesis.

Resets
------

.. list-table::
   :header-rows: 1

   * - Signal
     - Source
     - Synchronizer
     - Drives
   * - ``core_rst_n``
     - ``rst_n``
     - ``drx_reset_sync`` on ``clk``
     - every core register of the partition, with the sample FIFO's read pointer, write-pointer synchronizers and overflow event
   * - write-side reset
     - ``rst_n`` AND (``adc_rst_n`` OR NOT ``rx_clear``), and ``rst_n`` AND ``adc_rst_n`` while ``test_mode`` is 1
     - ``drx_reset_sync`` on the FIFO's write clock
     - ADC input registers, write pointer, FIFO entries, overflow toggle, read-pointer synchronizers
   * - ``rx_clear``
     - ``adc_rst_n``
     - ``drx_sync2`` on ``clk``, reset by ``core_rst_n``
     - synchronous clear of the FIFO's read pointer, channelizer, demodulator, detector and capture, and the mask of overflow events

Every reset synchronizer takes ``test_mode``. ``rx_clear`` is a plain
two-flop synchronizer of the ADC reset, so it is asserted and released on
``clk`` edges and can serve as a synchronous clear. It is 1 while
``core_rst_n`` is low and for 2 cycles after it, and for the ADC reset's
length plus about 2 cycles. The ADC reset's minimum of 4 ADC cycles gives
at least 29 core cycles.

Sample FIFO
-----------

``drx_adc_fifo`` registers ``adc_i`` and ``adc_q`` on the write clock,
which is ``adc_clk`` or, while ``test_mode`` is 1, ``clk`` through
``drx_clock_mux``. A flag set at the first write-clock edge after reset
keeps the reset value of the input registers out of the FIFO. The FIFO has
8 entries of 20 bits, each written through its own clock gate. Pointers
are 4-bit binary with registered Gray copies, and each Gray bit crosses in
a ``drx_sync2``. The FIFO is full when the write Gray pointer equals the
synchronized read pointer with its two upper bits inverted.

The read side is first-word fall-through: ``sample_valid`` is the
inequality of the read Gray pointer and the synchronized write pointer,
and ``sample_i`` and ``sample_q`` come from the entry at the read
pointer. ``sample_take`` with ``sample_valid`` advances the read pointer.

A sample that meets a full FIFO is dropped and toggles a flop on the write
side. The toggle crosses in a ``drx_sync2``, and each change gives one
``overflow_event`` cycle, so the event rate is bounded by the ADC rate.

A core reset clears both sides at once. An ADC reset reaches the read side
only as ``rx_clear``, which clears the read pointer at a ``clk`` edge and
holds it at 0, and which blocks ``overflow_event``. The write side is
reset only once ``rx_clear`` is 1, so the read side never sees the write
pointer jump back while it reads, and the write side's return to 0 gives
no overflow event. Under an ADC reset ``sample_take`` and
``overflow_event`` therefore change only at ``clk`` edges, and
``SAMPLE_COUNT`` and ``FIFO_OVERFLOW_COUNT`` are never torn. The write
side is released by the later of ``rst_n`` and ``adc_rst_n``, not by
``rx_clear``, and leaves reset two write-clock edges after it, so the pin's
release alone sets the first sample kept. The read pointer stays at 0 until ``rx_clear`` has
ended, so the first sample written is the first read.

A sample captured at one write-clock edge is written at the next, and
``sample_valid`` shows it 2 to 3 core cycles later, when its Gray pointer
has passed the synchronizer.

Register file
-------------

``drx_rx_regs`` decodes ``cfg_addr`` bits 7:2. Each configuration
register (``RX_CTRL``, ``AA_ENABLE``, ``AA_k``, ``CHAN_INDEX_m``) is a bank
behind its own ``drx_clock_gate``, with ``scan_en`` as the test enable.
``AA_THRESHOLD`` is two flops with a plain enable, and its output goes
straight to the detector, which holds it for each frame.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - c
     - request at the pins with ``cfg_ready`` 1
   * - c + 1
     - request in the port register
   * - c + 2
     - ``cfg_rvalid`` and ``cfg_rdata``; a write has been applied at the edge that starts this cycle

The response is therefore always 2 cycles after the request. ``cfg_ready``
is a register cleared by ``core_rst_n`` and set at the first edge after
it, so a request during reset is neither accepted nor answered, and one
that a core reset cuts off before its response gets none.

Counters
--------

.. list-table::
   :header-rows: 1

   * - Register
     - Event
     - At the top
   * - ``FIFO_OVERFLOW_COUNT``
     - ``overflow_event``
     - saturates
   * - ``DROP_COUNT``
     - ``drop_event``
     - saturates
   * - ``PACKET_COUNT``
     - ``packet_event`` (the pulse of a finished descriptor)
     - wraps
   * - ``SAMPLE_COUNT``
     - ``sample_take``
     - wraps

A ``COUNT_CLEAR`` write clears the selected counters at the edge that
applies it. An event in that same cycle is counted from zero, so the
counter reads 1 afterwards and no event is lost.
