Capture and buffer
==================

The capture (``drx_capture``) turns the detector's matches and the
demodulator's symbols into packets in the buffer. It keeps a channel map
of 8 entries (open, slot, chosen phase) and a bank of per-slot state. The
slot bank, rather than a per-channel one, holds the running counts, so a
finished packet keeps its figures in its slot until its descriptor has
been posted, and the channel is free again within 3 cycles of its last
soft bit.

Slot state
----------

Each slot has seven flags and two clock-gated register banks.

.. list-table::
   :header-rows: 1

   * - State
     - Set by
     - Cleared by
   * - ``busy`` (``RX_STATUS`` bits 7:0)
     - open
     - release, receive clear while capturing
   * - ``held``
     - open
     - descriptor posted, receive clear while capturing
   * - ``fresh``
     - open
     - first soft bit
   * - ``done``
     - last soft bit
     - descriptor posted
   * - ``overflow``
     - ``overflow_event`` while held and not done
     - next open
   * - notice pending
     - open
     - notice posted, receive clear while capturing
   * - cancel due
     - receive clear of a capturing slot whose notice was posted
     - cancel posted

A slot is capturing while it is held and not done. The match bank
(timestamp, address index, channel) is written through its clock gate at
the open. The statistics bank (bit count, length field, the 7 lower
nibbles of the current word, sum of magnitudes A, sum of squares B) is
written through its own gate at every soft bit of the slot. While
``fresh`` is set the update starts from zero instead of the bank, so an
open needs no write port into the statistics bank.

A release of a slot that is still held is ignored. The top releases only
posted slots, so this never happens in operation, but it keeps a stray
release from freeing a slot that capture is still writing.

Open
----

In the cycle of ``match_valid`` the lowest free slot is chosen, counting a
slot released in the same cycle as free. With a slot, the channel map
entry, the match bank and the flags are written at the next edge, so
``open_mask`` rises one cycle after ``match_valid``. With none,
``drop_event`` pulses one cycle after ``match_valid`` and the channel
stays armed. Matches that arrive during ``rx_clear`` are ignored.

Soft bits
---------

Symbols pass two register stages. The lookup stage registers the symbol
and compares its channel's map entry (open, and ``sym_phase`` equal to the
chosen phase). The update stage reads the slot's statistics bank, adds
the soft bit and writes the bank back.

.. list-table::
   :header-rows: 1

   * - Cycle (``sym_valid`` in cycle t)
     - Event
   * - t + 1
     - lookup stage: channel map compared
   * - t + 2
     - update stage: bank read, sums, nibble placed, end test
   * - t + 3
     - ``wr_en`` to the buffer when the word is full or the packet ends; ``open_mask`` bit cleared after the last soft bit

Soft bit i goes into nibble i mod 8 of the 32-bit word. Nibbles above the
current one are written as zero, so the last word of a packet needs no
special case. The first 16 hard bits are dewhitened with the sequence
seeded from ``CHAN_INDEX_m``. The sequence is formed combinationally from
the 6-bit index for positions 0 to 15 and selected by the bit count, so no
per-slot whitening register is needed. Hard bits 8 to 15 shift into the
length field L. The packet ends when the count reaches 16 + 8 L + 24, or
2,048 when L is over 251, which also sets ``truncated``. The test needs no
guard for the header itself, since the limit is at least 40.

Receive clear
-------------

While ``rx_clear`` is 1, both symbol stages and the channel map are
cleared and every capturing slot loses ``busy`` and ``held``. A slot that
is done but not yet posted is not a packet being captured: its descriptor
is still posted, as the reference model has already returned it.

SNR arithmetic
--------------

With n soft bits s, A = sum \|s\| (at most 14,336, 14 bits) and
B = sum s\ :sup:`2` (at most 100,352, 17 bits) are accumulated in the
update stage. The descriptor's value is

   snr = min(255, floor(4 A\ :sup:`2` / max(1, n B - A\ :sup:`2`)))

which ``drx_snr`` computes exactly, in these steps.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Operation
   * - product
     - 14
     - n B by shift and add, 18-bit adder, multiplier bits taken from the low end of the product register
   * - square
     - 15
     - n B moved to the divisor register, then A\ :sup:`2` in the same way
   * - variance
     - 1
     - D = n B - A\ :sup:`2` (28 bits, never negative), 0 replaced by 1
   * - limit
     - 1
     - floor(4 A\ :sup:`2` / 256) compared with D; if not smaller the result is 255
   * - divide
     - 8
     - restoring division, one quotient bit a cycle, 29-bit remainder

Since 4 A\ :sup:`2` < 256 D after the limit step, the remainder stays
below 2 D and fits 29 bits, and the 8 quotient bits are the result.

A finished slot is loaded into the unit in a cycle in which the update
stage is idle, since both share the bank's read multiplexer. Done slots
are served lowest first. The finished descriptor is registered with the
result, and ``packet_event`` pulses with its ``desc_valid`` only.

The testbench measured 36 to 48 cycles from the last soft bit's
``sym_valid`` to ``desc_valid``: 44 for an isolated packet, 36 when the
limit step saturates, and a few more while a frame's symbols keep the
update stage busy. Each descriptor waiting ahead adds 41 cycles (33 when
saturated), so eight packets that end in one frame are all posted within
about 350 cycles.

Notices and cancels
-------------------

The descriptor port also carries a notice of every open and a cancel
after a receive clear (interface manual, Descriptor). In a cycle in which
the SNR unit has no result, the port posts a cancel when one is due, with
the mask of the due slots in the ``snr`` field and the lowest of them as
its slot, and otherwise the notice of the lowest slot whose notice is
pending, with that slot's match bank. A cancel carries a slot number so
that the top's store write, which every descriptor makes, lands on an
aborted slot that holds nothing. A receive clear takes the notice-pending
flag from a slot that it aborts, and sets the slot's cancel-due flag only
when its notice has gone out, which includes a notice posted in the
clear's own cycle. A notice waits only while finished descriptors or a
cancel take the port.

Buffer
------

``drx_buffer`` holds four ``drx_sram_2p``. SRAM k receives the capture's
writes for slots 2k and 2k + 1 (``wr_addr`` bits 10:9 select it) and the
top's reads on port B. SRAMs 0 and 1 form the upper row, whose pins face
north, and SRAMs 2 and 3 the lower row, whose pins face south. Each row
has its own copy of the read request register and of a write register
stage, placed beside its pins, so that the shared buses cross the SRAM rows
once, through the channel, and not over the SRAMs. A write therefore
reaches its SRAM one cycle after the capture issues it, which is long
before the slot's descriptor is posted.

.. list-table::
   :header-rows: 1

   * - Edge
     - Read path
   * - n
     - ``rd_en`` and ``rd_addr`` registered
   * - n + 1
     - SRAM k reads when ``rd_en`` was 1 and ``rd_addr`` bits 10:9 equal k
   * - n + 2
     - every ``B_DOUT`` registered in a flop beside its SRAM, without an enable
   * - n + 3
     - output register loads the selected word, or 0 when no read was issued at edge n

The SRAM holds its last output when it is not read, so the select and the
read flag travel beside the data and the output register loads 0 after a
cycle without ``rd_en``. The ``B_DOUT`` registers load every cycle
because nothing but wire may stand between ``B_DOUT`` and its register.

Verification
------------

``tests/unit/header/capture_tb.v`` (``make unit-header``, Icarus) runs
the capture alone. Seven opens in consecutive cycles are placed around
the cycle in which a finished descriptor is posted, and every notice must
arrive with its fields, never after the finished descriptor of its slot.
A receive clear then aborts the seven slots whose notices have gone out
and must give one cancel with exactly those slots. A second clear follows two
opens at once, and its cancel must list exactly the slots whose notice
went out. ``packet_event`` must pulse for the finished descriptor
alone.

The benches of ``tests/unit/rx`` (``make unit-rx``) check the capture,
buffer and registers against the model with notices and cancels as the
interface manual gives them, plus the sample FIFO and the partition's
ports and resets.
