Access-address bit-error ECO
============================

The ECO design lets the access-address detector accept up to 3 bit errors
in the 32-bit address. The threshold is written through the partition's
existing configuration bus, at the register address that the base design
reserves. Everything else, including the outline, pins and macros of both
levels, stays as in the frozen design.

Register
--------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x40
     - ``AA_THRESHOLD``
     - RW
     - 0
     - bits 1:0: number of bit errors (0 to 3) that a match may have; bits 31:2 read 0

With the reset value 0 the ECO design behaves exactly as the base design,
which needs all 32 bits equal.

Detection
---------

The comparator ``drx_aa_compare`` counts the bits in which the history
differs from the configured address. It reports a match when that count
is at most the threshold, and gives the count, saturated at 3, on
``errors``. The detector already resolves candidates by fewest errors, then
largest eye metric, then lowest phase, then lowest address index, over the
four frames that follow the first match on a channel, so its selection
logic is unchanged.

The threshold is read by the comparators in every cycle. A write takes
effect at the first comparison after the register's write cycle. A
detection that is already pending keeps the candidates collected under the
old value and adds those found under the new one, so a write during a
detection window can affect only that one packet. Software sets the
threshold while ``enable`` is clear to avoid this.

Implementation
--------------

The frozen RTL and test files stay as they are. The ECO is a set of
patches in eco/ that make applies to a copy of rtl/ and tb/:

- ``drx_aa_compare`` counts differing bits with a popcount tree and
  compares with the threshold.
- ``drx_rx_regs`` holds ``AA_THRESHOLD`` as a 2-bit register that reads
  back, and ``drx_rx`` drives the detector's threshold from it instead of
  the constant 0.
- The reference model and the testbench gain the threshold.

The ECO on the layout starts from the frozen routed database of the
partition. The changed cells (the four comparators' logic and the new
register) are placed in the free space near the detector, only the touched
nets are routed, and timing is repaired on the final wires. The
partition's outline, pins and macros are compared with the frozen
database by script. At the top the four instances are reassembled with
the ECO partition's views and the top's own layout is not changed, except
by repair on its final wires.
