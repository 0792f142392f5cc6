# Latten-DRX

Latten-DRX is the four-receiver Bluetooth LE diversity-combining baseband of
a monitoring probe chip, in IHP SG13G2 at 117.5 MHz. Four hardened receive
partitions (`drx_rx`) each split a 16 MHz window of 10-bit I/Q into eight
2 MHz channels, demodulate GFSK into soft bits, detect configured access
addresses and buffer each packet in four two-port SRAMs. The top
(`drx_top`) matches the copies of one packet across the receivers, weights
them by SNR, sums them, dewhitens, checks CRC-24 and streams one record per
packet to the host over AXI4-Stream, with AXI4-Lite for configuration.

![Top level at placement](doc/images/drx_top_placement.png)

The design is **not signed off**. It is at the trial netlist: the RTL, the
testbench and the reference model are complete, and both levels are placed.
Clock trees, routing, GDS and the full sign-off runs have not been done.

## Targets and results

| Target | Specification | Result | Run | Commit |
|---|---|---|---|---|
| Core clock, partition | 117.5 MHz (8.51 ns) at 1.08 V, 125 C | placed WNS +0.09 ns, TNS 0 | `drx_rx_place_04` | `383f2f6` |
| Core clock, top | 117.5 MHz | placed WNS -0.10 ns, TNS -0.10 (estimate on the partition's abstract) | `drx_top_place_04` | `c48a850` |
| Sample interval | at most 7 cycles | 7 | bench `saturation` | `8c80cb7` |
| Combine time, 2,048 soft bits | at most 300 cycles | 267 | bench `workload` | `8c80cb7` |
| Partition utilization | 52% | outline derived for 52%; 49% at placement, before the tree and repair | `drx_rx_place_04` | `383f2f6` |
| Partition cells | planned 17,000 | 27,497 without buffers | `drx_rx_channels` | `d109466` |
| Mutants, partition | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | `signoff --only mutants` | `8c80cb7` |
| Mutants, top | 85% of 30, 70% of 20 in control | 26 of 30, 16 of 20 | `signoff --only mutants` | `8c80cb7` |
| Routing overflow, partition | none | 1,978 (global route estimate) | `drx_rx_place_04` | `383f2f6` |
| Routing overflow, top | none | 0 (global route estimate) | `drx_top_place_04` | `c48a850` |
| Static IR drop | 3% per rail | not run | | |
| Flat timing across levels | clean | not run | | |

Figures from bench runs come from `signoff run signoff/drx_top.toml --only
bench`; placement figures are at the slow corner with ideal clocks and no
parasitics, and the top's rest on a preliminary abstract of the placed
partition, so they are estimates.

## What is open

The open sign-off items, each with its figure, stand in `signoff/pending`.
Among them:

- The top strip was widened from 300 to 490 um to carry the top's wiring
  (plan change C1 in the design review), so the die is 6,314 x 2,200 um.
- The partition's global route still overflows over the upper SRAM row.
- Surviving mutants, each without a test that catches it yet: the sample
  FIFO's entry-0 write enable stuck at 1 and the FFT's output hold while
  `chan_valid` is 0 (partition); the detector's candidate-channel sample,
  the matcher's closing mask, an unreset SNR square sum that is written
  before use, the core reset synchronizer's first stage, two demodulator
  controls and the dewhitening start (top).
- A copy whose header was received with an error decides a shorter length
  in its partition and forms a group of its own (design review, case S2);
  the partition pins carry no length back from the top, so the base design
  does not fix it.
- Clock tree, routing, fill, GDS, LEF and Liberty views, DRC, LVS, IR drop,
  flat timing and the ECO have not been built yet.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also uses OpenROAD-flow-scripts (for
synthesis only), OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout and the IHP SG13G2 PDK in `$PDK_ROOT`, with Python 3 and
NumPy for the reference model.

## Use

| Command | What it does |
|---|---|
| `make bench` | top-level testbench on the RTL, all runs |
| `make xcheck` | four-state check that no control output is unknown after reset (Icarus) |
| `make ci-flow` | partition synthesis through global placement with the constraint, macro, supply and floorplan checks |
| `make early` | `signoff run --early` on both levels |
| `make ci` | what CI runs (`.ci/run`) |

`build/` holds every generated file and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | top-level testbench and the four-state check |
| `model/` | integer-exact reference model and the stimulus generator |
| `tests/` | generated stimulus (`tests/cases/`), unit benches (`tests/unit/`) |
| `constraints/` | SDC per level and mode |
| `flow/` | synthesis set-up and the OpenROAD stages |
| `signoff/` | sign-off configuration per level, locked limits, open items |
| `doc/` | specification, interface manual, integration notes, design review |
| `runs/` | run table and run records |
