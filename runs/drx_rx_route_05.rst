Second repair stage on the partition
====================================

A second repair stage (``flow/scripts/fix.tcl``, commit ``6c7cbd2``, 6
threads) was run on the repair stage's database of ``drx_rx_route_04``,
followed by the final stage, GDS, the abstracts and the whole sign-off
command (``signoff run signoff/drx_rx.toml --record``, 5 jobs).

Cause
-----

The setup miss of ``drx_rx_route_04`` (-0.243 ns into ``A_MEN`` of
``u_buffer.bank[3]``) read +0.53 ns in the flow's own extraction of the
same layout. The path runs through a ``sg13g2_nand2_1`` and a
``sg13g2_inv_1`` on 234 fF and 215 fF of wire, whose delays grow steeply
with the load, and sign-off reads 1.12 times the flow's resistance and
capacitance at the slow corner. With the extraction scaled by ``adjust_rc``
to match, the stage read -0.26 ns before its repair, within 20 ps of
sign-off.

What the stage does
-------------------

- The slow corner's extraction is scaled by 1.12; the fast corner's is not.
- The one antenna net gets its diode first, so that the timing repair sees
  it.
- Design repair on the extraction (29 slew, 21 capacitance and 3 fanout
  violations, 38 buffers), setup repair with a 0.3 ns margin (2 cells
  resized, worst +0.372 ns) and hold repair with 0.05 ns (7 buffers).
- An incremental global route, then every signal wire removed and a full
  detailed route. With the untouched nets' wires kept, the detailed
  router started at 262,808 markers and was stopped; the first detailed
  route's diagonal pieces at off-grid pins also stop it (DRT-1010).
- Two antenna rounds after the route (13 and 2 nets), then fill.

Results
-------

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - ``drx_rx_route_04``
     - ``drx_rx_route_05``
   * - setup, slow
     - -0.243 ns, 2 endpoints
     - +0.141 ns
   * - hold, fast
     - -0.001 ns, 1 endpoint
     - -0.022 ns, 1 endpoint (``u_buffer.row_write_data[53]`` to ``A_DIN[21]`` of ``u_buffer.bank[2]``), also -0.003 ns at the slow corner
   * - slew misses, slow
     - 3 pins, worst 0.606 ns
     - 6 pins, worst 0.758 ns at ``A_DIN[31]`` of ``u_buffer.bank[0]``
   * - capacitance misses, slow
     - 5 pins, worst 352.1 fF
     - 1 pin, 312 fF
   * - antenna nets
     - 1
     - none
   * - DRC
     - clean
     - 31,658 Metal2, 3,496 Metal3 and 975 Metal4 minimum-area markers, 4 Metal2 spacing, 2 Metal2 width

The minimum-area markers come from the stage itself: it wrote its database
after its last extraction, which drops the detailed router's patches. The
final stage's own comment names the same hazard. The routing check found
the same pieces (8,856 Metal2 minimum-area violations among them). The
stage now writes its database first (commit ``1e4fccd``).

The full detailed route and the diodes after it moved the SRAM inputs
away from the stage's estimate: up to 0.16 ns more slew and 0.07 ns less
hold. The stage's margins were raised to 50% of slew and 0.1 ns of hold,
and the stage was left out of the default flow (``RX_FIX=1`` selects it)
until it reaches a clean sign-off. The partition's final views were made
again from the repair stage's database and are those of
``drx_rx_route_04``; their abstracts are identical to it.

The stage was run once more with those margins (commit ``1e4fccd``, its
own extraction only, not signed off): 272 cells added, antenna rounds of
17 and 1 nets, then setup +0.62 ns and hold +0.08 ns, but 8 slew misses
on SRAM inputs, worst 1.87 ns at ``A_MEN`` and ``A_WEN`` of
``u_buffer.bank[3]``. A full reroute after the repair moves too much for
margins to cover; the repair has to follow the last route.

Equivalence, crossings, LVS, clocks, power (42.9 mW), IR drop,
structure, placement, the SDC checks, coverage and mutants passed in this
run as well.
