# Latten-DRX

Latten-DRX is the four-receiver Bluetooth LE diversity-combining baseband of
a monitoring probe chip, in IHP SG13G2 at 117.5 MHz. Four hardened receive
partitions (`drx_rx`) each split a 16 MHz window of 10-bit I/Q into eight
2 MHz channels, demodulate GFSK into soft bits, detect configured access
addresses and buffer each packet in four two-port SRAMs. The top
(`drx_top`) matches the copies of one packet across the receivers, weights
them by SNR, sums them, dewhitens, checks CRC-24 and streams one record per
packet to the host over AXI4-Stream, with AXI4-Lite for configuration.

![Partition after routing](doc/images/drx_rx_final.png)

![Top after routing](doc/images/drx_top_final.png)

The design is **not signed off**. The RTL is frozen at commit `c48a850`.
Both levels have been routed, repaired after routing and streamed to GDS,
and both have been through the whole sign-off command. The partition
stands at SIGNOFF OPEN (every failing item on the pending list); the top
misses setup by 1.7 ns on 10 endpoints and hold by 0.04 ns on 2.

## Targets and results

| Target | Specification | Result | Run | Commit |
|---|---|---|---|---|
| Core clock, partition | 117.5 MHz (8.51 ns) at 1.08 V, 125 C | setup -0.243 ns (2 endpoints into one SRAM), hold -0.001 ns (1 endpoint) | `drx_rx_route_04`, sign-off | `1a38078` |
| Core clock, top | 117.5 MHz | setup -1.716 ns (10 endpoints), hold -0.037 ns (2 endpoints) | `drx_top_route_03`, sign-off | `6c7cbd2` |
| Sample interval | at most 7 cycles | 7 | bench `saturation` | `f786338` |
| Combine time, 2,048 soft bits | at most 300 cycles | 267 | bench `workload` | `f786338` |
| Partition utilization | 52% within one point | 51.38% (458-row core) | `drx_rx_route_04`, `make check-layout-rx` | `1a38078` |
| Partition cells | planned 17,000 | 29,074 after synthesis | `drx_rx_route_04`, sign-off | `1a38078` |
| Coverage | 90% of lines and branches | partition 99.7% and 99.6%, top 99.6% and 99.1% | `signoff --only coverage` | `f786338` |
| Mutants, partition | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | `drx_rx_route_04`, sign-off | `1a38078` |
| Mutants, top | 85% of 30, 70% of 20 in control | 27 of 30, 17 of 20 | `signoff --only mutants` | `f786338` |
| Static IR drop, partition | 2.0% of each rail | 0.053% (0.64 mV, ideal supplies at the pins) | `drx_rx_route_04`, sign-off | `1a38078` |
| Power, partition | (recorded) | 42.9 mW on the workload | `drx_rx_route_04`, sign-off | `1a38078` |
| DRC and LVS, partition | clean, no waiver | both clean | `drx_rx_route_04` (rebuilt), sign-off | `1e4fccd` |
| Routing overflow, top | none | 39 after global routing; detailed route, routing check and LVS clean | `drx_top_route_03` | `6c7cbd2` |
| DRC and LVS, top | clean, no waiver | both clean (the kit's deck with its extra rules, 862 rules) | `drx_top_route_03`, sign-off | `b252438` |
| Flat timing across levels | clean | the levels' own misses only (setup -1.716 ns on 18 endpoints, hold -0.037 ns on 2); every partition-edge crossing positive, least 0.087 ns of hold | `drx_top_route_03`, `make flat-timing` | `b252438` |

Timing figures come from the sign-off command, with extracted parasitics
at the slow corner with maximum RC and the fast corner with minimum RC.

## What is open

Every sign-off item that fails stands in `signoff/pending` with its
figure. In short:

- Partition (`runs/drx_rx_route_04.rst`): 2 setup endpoints (-0.243 ns)
  and 1 hold endpoint (-0.001 ns) into one SRAM, 3 slew misses of up to
  11 ps and 5 capacitance misses of up to 52 fF, 1 antenna net. A second
  repair stage (`runs/drx_rx_route_05.rst`) met setup but has not yet
  reached a clean sign-off, so it is off by default (`RX_FIX=1`).
- Top (`runs/drx_top_route_03.rst`): 10 setup endpoints (-1.716 ns) from
  the combiner to the west output SRAM and 2 hold endpoints (-0.037 ns),
  4 slew and 3 capacitance misses. The repair stage repaired on the first
  detailed route and then routed every net again, on longer wires.
- A copy whose header was received with an error decides a shorter length
  in its partition and forms a group of its own (design review, case S2).
- Surviving mutants: the sample FIFO's entry-0 write enable stuck at 1 and
  the FFT's output hold stuck at 1 (partition); four in all modules and
  three in control logic at the top, listed in the verification manual.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also uses OpenROAD-flow-scripts (for
synthesis only), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and the IHP SG13G2 PDK in `$PDK_ROOT`, with Python
3 and NumPy for the reference model.

The project's own checks cover only what the sign-off command leaves to
the project:

| Check | Target | Last result |
|---|---|---|
| scan shift simulation (`make scan-shift-rx scan-shift-top`) | every chain shifts a random pattern through in exactly its traced length | partition (`drx_rx_route_04`, rebuilt): 4 of 4 chains of 1,730 passed, four-state shift included; top (`drx_top_route_03`): 20 of 20 chains passed, two-state only |
| four-state reset check (`make xcheck`) | no control output unknown after reset | passes on the RTL |
| flat timing (`make flat-timing`) | no negative slack with both levels' netlists and parasitics | fails on the levels' own setup and hold misses (`drx_top_route_03`); partition edges pass |
| utilization, channels, IR split, TopMetal2 spacing, clock-path slew (`make check-layout-rx check-layout-top`) | 52% within one point; 30 um channels; 3% per rail across levels; TM2.bR; SDC clock-path limits | partition 51.38% (pass, `drx_rx_route_04`); routed top (`drx_top_route_03`): channels, TopMetal2 and IR split pass (0.07% on each rail at `u_rx3`, 0.02% of it in the top); no SDC limits clock-path slew |
| floorplan and scan targets in CI (`make ci-flow`) | keep-outs, pin sides, macro orientation, chains, layers | passes on the placed partition |

Each of these checks has a self-test (`make scan-shift-selftest
flat-timing-selftest check-layout-selftest floorplan-check-selftest`) that
requires it to fail on a broken input.

## Use

| Command | What it does |
|---|---|
| `make bench` | top-level testbench on the RTL, all runs |
| `make xcheck` | four-state check that no control output is unknown after reset (Icarus) |
| `make ci-flow` | partition synthesis through global placement with the constraint, macro, supply and floorplan checks |
| `make early` | `signoff run --early` on both levels |
| `make ci` | what CI runs (`.ci/run`) |
| `make rx-gds`, `make top-gds` | a level through every stage of `flow/` to GDS; the top waits for the partition's routed abstract |
| `make top-final TOP_ECO=0` | the top's final views from its detailed route, without the repair stage, as for run `drx_top_route_02` |
| `make rx-final RX_FIX=1` | the partition's final views after its second repair stage (`flow/scripts/fix.tcl`), which has not yet reached a clean sign-off (`runs/drx_rx_route_05.rst`) |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) into `build/views` |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, then the project's own checks |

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
