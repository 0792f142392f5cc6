Partition of the present design, from synthesis to sign-off
===========================================================

The present RTL (``rtl/`` as at ``c843153``) through every stage of
``flow/`` at 8 threads on a machine with an empty build folder:
``make rx-final rx-gds NUM_CORES=8``, ``make rx-abstract NUM_CORES=4``,
then ``make signoff-rx THREADS=4 SIGNOFF_FLAGS=--record``. The flow is
that of ``88e3f08`` (the floorplan of ``drx_rx_route_08``, the repair
rounds of ``506d7d9``); the sign-off configuration adds one entry to the
sample FIFO's crossing list (below). Other runs shared the machine: the
top's run and a top trial, 11 threads in all.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - synthesis
     - 30,311 cells, the same netlist as ``drx_rx_route_07`` and
       ``drx_rx_route_08``
     - 4 min
   * - floorplan to legalized placement
     - as ``drx_rx_route_08``
     - 4 min
   * - clock tree and scan-shift hold
     - setup +0.09 ns, hold +0.05 ns (placement estimate)
     - 2 min
   * - global route, antennas, fill
     - overflow 1, setup -0.31 ns, hold -0.07 ns (global-route estimate)
     - 21 min
   * - detailed route
     - 0 markers
     - 22 min
   * - repair stage (``eco.tcl``)
     - on the route's extraction setup -0.84 ns, hold -0.05 ns; 0 markers
     - 34 min
   * - repair rounds (``fix_rounds.sh``), slow and fast corners, flow's
       extraction
     - round 1: -0.51 ns, -0.04 ns, 19 electrical misses; 69 cells new or
       resized, 131 nets routed again. Round 2: +0.17 ns, +0.04 ns, 4
       electrical misses, 3 antenna nets; the two buffers that an earlier
       round had put at the driver of the lower east SRAM's write enables
       were upsized to ``sg13g2_buf_16``; 19 cells. Round 3: +0.17 ns,
       +0.05 ns, nothing to repair
     - 27 min
   * - final stage, GDS, abstract (three corners, a session each)
     - 
     - 3 min

The stages up to the repair rounds gave the same figures as
``drx_rx_route_08``, as they must at the same thread count. The slew
misses at ``A_WEN`` and ``A_MEN`` that four rounds of ``drx_rx_route_08``
left (0.74 ns against 0.6 ns) were met by the upsizing rule of
``ea8ca1b`` in the second round, with no pin losing its access.

Sign-off
--------

``make signoff-rx`` (4 jobs, about 88 minutes beside the top's runs):
**SIGNOFF PASS drx_rx: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record**.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, slow corner, functional mode
     - +0.170 ns (``u_capture/slot_done[5]`` to
       ``u_capture/channel[3].used.is_open``)
   * - hold, fast corner
     - +0.050 ns (``rd_en`` to ``u_buffer.read_enable``, functional
       mode); +0.051 ns in scan shift
   * - worst slew, capacitance
     - 0.577 ns at ``bank[2]``'s ``B_ADDR[8]`` (limit 0.595 ns); 291.3 fF
       (limit 300 fF)
   * - cells, area
     - 38,194 placed cells, 803,999 um2 of cells and 602,601 um2 of SRAMs
       on the 2,668,326 um2 core; 30,307 cells in sign-off's synthesis
       count
   * - wire length, vias
     - 2,085,056 um, 287,843 vias; 0 router violations
   * - DRC, LVS
     - 0 markers (862 rules of the kit's deck); LVS clean
   * - static IR drop
     - VSS 0.051% (0.61 mV), VDD 0.047% (0.56 mV)
   * - power (typical corner, workload)
     - 47.8 mW, 24.6 mW of it in the clock network
   * - coverage, mutants
     - 99.7% of lines, 99.7% of branches; 29 of 30, 18 of 20 in control
       (survivors 25, 101 and 107, each in What is open or proved
       equivalent in the verification manual, Mutants)

``crossings`` failed once on a first run: synthesis now merges the sample
FIFO's top read-pointer bit with its top Gray bit, as it had merged the
write pointer's, so the synchronizer's first stage of bit 3 is fed from
``u_adc_fifo.read_binary[3]``. The two bits are equal by construction
(the Gray code's top bit is the binary top bit), and the entry that lists
the write pointer's merged bit now lists the read pointer's too. The run
was stopped and started again with that entry.

Own checks
----------

- ``make scan-shift-rx``: 4 of 4 chains (2,013 bits each, 1,757 shifts)
  at each of three seeds, and the four-state shift: PASS.
- ``make check-layout-rx``: utilization 52.71% (cells 803,999 um2 and
  SRAMs 602,601 um2 over the 2,668,326 um2 core; fill left out); no
  TopMetal2 in the partition; no SDC of the partition limits clock-path
  slew: PASS.

.. image:: ../doc/images/drx_rx_route_09.png
