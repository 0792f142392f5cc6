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

The design is **not signed off**. The RTL was frozen at commit `c48a850`;
two changes to the top's RTL since then answer layout reports (the
specification's freeze section). The partition (`drx_rx`) stands at
**SIGNOFF PASS** (run `drx_rx_route_06`, commit `5cfd51f`). The top
(`drx_top`) was repaired in twelve rounds on its routed wires (run
`drx_top_route_06`). Its whole sign-off run on that layout (commit
`547099f`) passed setup (+0.272 ns) and hold (+0.052 ns) in every mode
and corner, LVS and equivalence, and failed on clock slew and port skew
at two registers, on six unbuffered reset inputs and on five Metal4
minimum-area markers inside the partitions (`signoff/pending`).

## Targets and results

| Target | Specification | Result | Run | Commit |
|---|---|---|---|---|
| Core clock, partition | 117.5 MHz (8.51 ns) at 1.08 V, 125 C | SIGNOFF PASS: setup +0.260 ns, hold +0.053 ns (every mode and corner) | `drx_rx_route_06`, sign-off | `5cfd51f` |
| Core clock, top | 117.5 MHz | setup +0.272 ns, hold +0.052 ns in every mode and corner (sign-off, round 12); the flow's extraction read +0.28 and +0.05 ns on the next layout (round 17), which has had no sign-off run | `drx_top_route_06`, sign-off | `547099f` |
| Sample interval | at most 7 cycles | 7 | bench `saturation` | `4782642` |
| Combine time, 2,048 soft bits | at most 300 cycles | 268 | bench `workload` | `4782642` |
| Read loop, `rd_addr` to registered weighted sum | at most 7 cycles | 7 | specification, combiner | `4782642` |
| Partition outline | 2,687,000 to 2,690,000 um2 | 2,688,324 um2 (1,546.08 x 1,738.80 um) | `drx_rx_route_06`, sign-off | `5cfd51f` |
| Partition utilization | 52% within one point | 51.41% (458-row core) | `drx_rx_route_06`, sign-off | `5cfd51f` |
| Coverage | 90% of lines and branches | partition 99.7% and 99.6%; top 99.6% and 99.1% | sign-off | `5cfd51f`, `f786338` |
| Mutants, partition | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | `drx_rx_route_06`, sign-off | `5cfd51f` |
| Mutants, top | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20; both survivors proved equivalent (verification manual, Mutants) | `drx_top_route_06`, sign-off | `547099f` |
| Static IR drop, partition | 2.0% of each rail | 0.054% (0.65 mV, ideal supplies at the pins) | `drx_rx_route_06`, sign-off | `5cfd51f` |
| Power, partition | (recorded) | 42.9 mW on the workload | `drx_rx_route_06`, sign-off | `5cfd51f` |
| DRC and LVS, partition | clean, no waiver | both clean | `drx_rx_route_06`, sign-off | `5cfd51f` |
| Routing overflow, top | none | 0 after global routing; 0 markers after the detailed route and after each round of repair | `drx_top_route_05`, `drx_top_route_06` | `4782642`, `547099f` |
| DRC and LVS, top | clean, no waiver | 5 Metal4 minimum-area markers (extra rules) inside the partitions, cause not found; LVS clean | `drx_top_route_06`, sign-off | `547099f` |
| Flat timing across levels | clean | signed layout (round 12): clean but for one output hold of -0.009 ns in scan shift at the fast corner; next layout (round 17, flow's extraction, not signed off): clean in both modes at both corners, setup +0.257 ns, hold +0.050 ns | `make flat-timing`, `drx_top_route_06` with `drx_rx_route_06` | `547099f`, `c2e1dd8` |
| CI time | about 20 minutes | 985 s on a clean clone with an empty home, steps side by side (13 threads), while a sign-off DRC run shared the machine | `.ci/run` | `36d368d` |

Timing figures come from the sign-off command, with extracted parasitics
at the slow corner with maximum RC and the fast corner with minimum RC.
The flow's own extraction (`flow/scripts/extract.tcl`) gives the same
SPEF and the same slack, so repair on the routed wires is judged by
sign-off's figures (`runs/drx_rx_route_06.rst`).

## What is open

Every sign-off item that fails stands in `signoff/pending` with its
figure. In short:

- Top (`runs/drx_top_route_06.rst`): the whole sign-off run on the layout
  of the twelfth round of repair passed timing but found one register
  far from its clock driver (246 ps of clock slew at the typical corner),
  the axil_clk divider a port register in scan shift, six reset inputs
  without a buffer, and five Metal4 minimum-area markers inside the
  partitions whose cause was not found. The flow's clock stage
  and repair rounds now answer each of these items, and a thirteenth and
  later rounds on the layout they give were clean in the flow's own
  extraction; that layout has had no final stage and no sign-off run.
- Flat timing: one output-hold miss of 0.009 ns in scan shift at the fast
  corner (`s_axil_rdata[25]`) on the signed layout; the next layout passes
  flat timing on the flow's extraction but has had no sign-off run.
- A copy whose header was received with an error decides a shorter length
  in its partition and forms a group of its own (design review, case S2).
- The bit-error ECO (`doc/eco.rst`) is verified on the RTL, and its layout
  change on the frozen partition (`runs/drx_rx_eco_01.rst`) does not yet
  meet timing; the ECO's top, its sign-off and release 1.0 are not done.
- `make signoff` has not been timed from a clean checkout, and resumes only
  where a stage's database and stamp are left in `build/`. `make views`
  gathers both levels' views but has not been run on a signed-off top.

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
| scan shift simulation (`make scan-shift-rx scan-shift-top`) | every chain shifts a random pattern through in exactly its traced length | partition (`drx_rx_route_06`): 4 of 4 chains of 1,730 passed, four-state shift included; top: the signed layout (`drx_top_route_06`, round 12) failed on the axil_clk divider, left off its chain with its scan enable live; the next layout (round 17) passed 20 of 20 chains two-state, the divider held out by name with its enable tied low |
| four-state reset check (`make xcheck`) | no control output unknown after reset | passes on the RTL |
| flat timing (`make flat-timing`) | no negative slack with both levels' netlists and parasitics | `drx_top_route_06` round 12 (signed layout): one output hold of -0.009 ns in scan shift at the fast corner; round 17 (flow's extraction): passes in every mode and corner |
| utilization, channels, IR split, TopMetal2 spacing, clock-path slew (`make check-layout-rx check-layout-top`) | 52% within one point; 30 um channels; 3% per rail across levels; TM2.bR; SDC clock-path limits | partition 51.41% (pass, `drx_rx_route_06`); routed top (`drx_top_route_03`, before the RTL changes): channels, TopMetal2 and IR split pass (0.07% on each rail at `u_rx3`, 0.02% of it in the top); no SDC limits clock-path slew |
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
| `make rx-fix`, `make top-fix` | rounds of repair on the routed wires, each on a fresh extraction, until a round finds nothing to repair (`FIX_ROUNDS`, 4 by default) |
| `make top-clock_eco` | the top's clock stage on its routed database: output SRAMs' macro tree, the axil_clk divider's scan connections and clock pad, far clock sinks, bare input ports |
| `make eco-help` | the bit-error ECO's targets (patched copies, bench, function sign-off) |
| `make views` | the hand-off views of both levels (GDS, LEF and Liberty at three corners, netlists, SPEF at three corners, SDC per mode) and the flat timing reports into `build/views` |
| `make formal` | the equivalence proofs of the mutants that no bench can kill, with their self-tests (about 7 minutes, three jobs) |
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
