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

The pictures show the layouts of release 1.0, as `make signoff` built them
from a clean checkout of `fa4c34e` (cells by module; SRAMs and partitions
grey).

The RTL was frozen at commit `c48a850`; two changes to the top's RTL since
then answer layout reports (the specification's freeze section). The
partition (`drx_rx`) stands at **SIGNOFF PASS** (run `drx_rx_route_06`,
commit `5cfd51f`). The top
(`drx_top`) was repaired in seventeen rounds on its routed wires (run
`drx_top_route_06`); its sign-off run on the final layout of round 17 is
**SIGNOFF PASS** (commit `de772cc`). Flat timing across both levels, with all four partition
instances, is clean in both modes at both corners. The bit-error ECO
(`doc/eco.rst`) is a layout change on the frozen databases: its partition
stands at **SIGNOFF PASS** (run `drx_rx_eco_02`), and so does its top
(run `drx_top_eco_01`, commit `99fe61e`), which needs no edit against the
ECO partition's views. Flat timing of the ECO design is clean too, and
`signoff run --release` passes on every level of both designs.

**Release 1.0 is commit `fa4c34e`** (tag `v1.0`): `make signoff` from a
clean checkout of it built every level of both designs to GDS, and each
sign-off run said SIGNOFF PASS (see Release 1.0 below). The targets
tables give the runs of the working folder in which the design was
closed; the release's own layouts are the clean build's.

## Targets and results

### Base design

| Target | Specification | Result | Run | Commit |
|---|---|---|---|---|
| Core clock, partition | 117.5 MHz (8.51 ns) at 1.08 V, 125 C | SIGNOFF PASS: setup +0.260 ns, hold +0.053 ns (every mode and corner); `--release` run passes | `drx_rx_route_06`, sign-off | `5cfd51f`, release run at `81b3def` |
| Core clock, top | 117.5 MHz | SIGNOFF PASS: setup +0.275 ns, hold +0.050 ns (every mode and corner); `--release` run passes | `drx_top_route_06` round 17, sign-off | `de772cc`, release run at `a3e20fe` |
| Sample interval | at most 7 cycles | 7 | bench `saturation` | `4782642` |
| Combine time, 2,048 soft bits | at most 300 cycles | 268 | bench `workload` | `4782642` |
| Read loop, `rd_addr` to registered weighted sum | at most 7 cycles | 7 | specification, combiner | `4782642` |
| Partition outline | 2,687,000 to 2,690,000 um2 | 2,688,324 um2 (1,546.08 x 1,738.80 um) | `drx_rx_route_06`, sign-off | `5cfd51f` |
| Die | at most 6,314.40 x 2,249.10 um | 6,314.40 x 2,249.10 um | `drx_top_route_06`, sign-off | `de772cc` |
| Partition utilization | 52% within one point | 51.41% (458-row core) | `drx_rx_route_06`, sign-off | `5cfd51f` |
| Coverage | 90% of lines and branches | partition 99.7% and 99.6%; top 99.6% and 99.1% | sign-off | `5cfd51f`, `de772cc` |
| Mutants, partition | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | `drx_rx_route_06`, sign-off | `5cfd51f` |
| Mutants, top | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20; the survivors are proved equivalent (verification manual, Mutants) | `drx_top_route_06`, sign-off | `de772cc` |
| Static IR drop | 3% of each rail across both levels, 2.0% in the partition, 1.0% in the top | partition 0.054% (0.65 mV); top 0.059% (0.71 mV); 0.07% per rail at `u_rx0` across both levels (0.02% of it in the top) | sign-off and `make check-layout-top` | `5cfd51f`, `de772cc` |
| Power | (recorded) | partition 42.9 mW, block 222.3 mW on the workload (typical corner) | sign-off | `5cfd51f`, `de772cc` |
| DRC and LVS, partition | clean, no waiver | both clean | `drx_rx_route_06`, sign-off | `5cfd51f` |
| DRC and LVS, top | clean, no waiver | both clean (the extra rules' five Metal4 minimum-area markers inside the partitions are taken as the partition's own, which its run passed) | `drx_top_route_06`, sign-off | `de772cc` |
| Routing overflow, top | none | 0 after global routing; 0 markers after the detailed route and after each round of repair | `drx_top_route_05`, `drx_top_route_06` | `4782642`, `547099f` |
| Flat timing across levels | clean, both modes, both corners, four instances | clean: setup +0.257 ns, hold +0.050 ns, output hold +0.029 ns (scan shift, fast) | `make flat-timing`, `drx_top_route_06` with `drx_rx_route_06` | `e9d9965` |
| CI time | about 20 minutes | 985 s on a clean clone with an empty home, steps side by side (13 threads), while a sign-off DRC run shared the machine | `.ci/run` | `36d368d` |

### ECO design (bit-error threshold)

| Target | Specification | Result | Run | Commit |
|---|---|---|---|---|
| Core clock, partition | 117.5 MHz | SIGNOFF PASS: setup +0.111 ns, hold +0.050 ns; comparator path into `cand_hits[2]` +0.245 ns; `--release` run passes | `drx_rx_eco_02`, sign-off | `6cc0631`, release run at `4ce2b08` |
| Frozen outline, pins and macros, partition | unchanged | ports, pins, pin order and outline unchanged (sign-off `frozen`); 4 macros unchanged (`make eco-rx-frozen`); LEF identical | `drx_rx_eco_02` | `6cc0631` |
| Change size, partition | at most 2,050 cells added, 3,950 nets rerouted | 1,620 cells added, 621 removed, 3,120 nets rerouted | `drx_rx_eco_02`, sign-off | `6cc0631` |
| Coverage and mutants, partition | as the base design | 99.7% and 99.6%; 30 of 30, 19 of 20 | `drx_rx_eco_02`, sign-off | `6cc0631` |
| Core clock, top | 117.5 MHz | SIGNOFF PASS: setup +0.275 ns, hold +0.050 ns (every mode and corner); `--release` run passes | `drx_top_eco_01`, sign-off | `99fe61e`, release run at `ca1cbb1` |
| Change size, top | no cell added, no net rerouted | none: the frozen top meets every timing check against the ECO partition's views | `drx_top_eco_01` | `b3a415d` |
| Flat timing across levels | clean, both modes, both corners, four instances | clean: setup +0.111 ns, hold +0.050 ns, output hold +0.008 ns (scan shift, fast) | `make eco-flat-timing`, `drx_top_eco_01` with `drx_rx_eco_02` | `99fe61e` |

Timing figures come from the sign-off command, with extracted parasitics
at the slow corner with maximum RC and the fast corner with minimum RC.
The flow's own extraction (`flow/scripts/extract.tcl`) gives the same
SPEF and the same slack, so repair on the routed wires is judged by
sign-off's figures (`runs/drx_rx_route_06.rst`).

## Release 1.0

Release 1.0 is commit `fa4c34e`. `make signoff` ran from a clean checkout
of it (and, for its first stages, of earlier commits whose flow scripts,
constraints, RTL and bench have the same content; every stage is keyed by
its inputs' content; the ECO partition's rounds ran with the repair
script as it stood before `07746cf`, whose change they never reach) in three parts (stopped twice by the end of a working session), at 4 to 8
threads, each part from its own target so that two ran side by side, and
resumed after each stop from the first stage that had not finished. Its
stages and times are in `runs/make_signoff.rst`; the verdict lines of the
four sign-off runs are in `runs/excerpts/clean_*.txt`. Commits after
`fa4c34e` change only this README and the run records.

| Design, level | Verdict (every check) | Setup | Hold | Cells | Run |
|---|---|---|---|---|---|
| base, `drx_rx` | SIGNOFF PASS, 29 checks | +0.176 ns | +0.047 ns | 36,246 | 4 jobs, 1 h 3 min |
| base, `drx_top` | SIGNOFF PASS, 30 checks, `levels` included | +0.123 ns | +0.042 ns | 35,484 | 8 jobs, 2 h 32 min |
| ECO, `drx_rx` | SIGNOFF PASS, 30 checks, `frozen` included | +0.174 ns | +0.054 ns | 37,253 (1,624 added, 3,084 nets rerouted) | 4 jobs, 1 h 21 min |
| ECO, `drx_top` | SIGNOFF PASS, 31 checks, `frozen` and `levels` included | +0.123 ns | +0.042 ns | 35,484 (none added or rerouted) | 6 jobs, 2 h 33 min |

The `lock` check is not applicable in a clone that has no locked limits
beside it; in the working repository it passes (the `--release` excerpts
in `runs/excerpts/`). Flat timing of the release's base design (`make
flat-timing`, both levels' sign-off netlists and parasitics, four
instances): clean in both modes at both corners, setup +0.123 ns, hold
+0.042 ns, output hold +0.048 ns (scan shift, fast); of its ECO design
(`make eco-flat-timing`): clean, setup +0.123 ns, hold +0.042 ns, output
hold +0.062 ns. The own checks that `make signoff` runs after the sign-off
runs all passed (48 minutes; scan shift through every chain of both
levels and of the ECO partition, layout checks, four-state reset check,
the ECO's frozen macros and merged layout, and each check's self-test).
In the same folder `make views` then wrote the hand-off views of both
designs from the release's layouts (107 files with their manifest, 42 s).

## What is open

No sign-off check fails at any level of either design. What stays open
(`signoff/pending` holds the first item):

- A copy whose header was received with an error decides a shorter length
  in its partition and forms a group of its own (design review, case S2).
- The ECO design of the working folder (`drx_top_eco_01` with
  `drx_rx_eco_02`) leaves 0.008 ns of output hold in scan shift at the
  fast corner in flat timing; the release's ECO design leaves 0.062 ns.
- The ECO partition's layout rules in `make` are keyed by the dates of
  their inputs, not by the content of the scripts they run (the
  partition's and the top's stages are keyed by content), so a changed
  repair script does not remake the ECO partition.
- `make` rewrites a GDS and an abstract whose content has not changed
  (the GDS header carries the date), which remakes the sign-off run and
  the top's flow behind them.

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
| scan shift simulation (`make scan-shift-rx scan-shift-top`, `make eco-rx-scan`) | every chain shifts a random pattern through in exactly its traced length | partition (`drx_rx_route_06`): 4 of 4 chains of 1,730 passed, four-state shift included; top (`drx_top_route_06` round 17): 20 of 20 chains passed, four-state shift included (`SCAN_TOP_FOUR_STATE=1`, 29 min, at `82a031d`), the axil_clk divider held out by name with its scan enable tied low; ECO partition (`drx_rx_eco_02`): 4 of 4 chains (6,932 flops) passed |
| four-state reset check (`make xcheck`, `make eco-xcheck`) | no control output unknown after reset | passes on the RTL of both designs |
| flat timing (`make flat-timing`, `make eco-flat-timing`) | no negative slack with both levels' netlists and parasitics | base design (`drx_top_route_06` round 17 with `drx_rx_route_06`): passes in every mode and corner; ECO design (`drx_top_eco_01` with `drx_rx_eco_02`): passes in every mode and corner |
| utilization, channels, IR split, TopMetal2 spacing, clock-path slew (`make check-layout-rx check-layout-top`) | 52% within one point; 30 um channels; 3% per rail across levels; TM2.bR; SDC clock-path limits | partition 51.41% (pass, `drx_rx_route_06`); top (`drx_top_route_06` round 17): channels, TopMetal2 spacing and IR split pass (0.07% on each rail at `u_rx0`, 0.02% of it in the top); no SDC limits clock-path slew |
| frozen macros and merged layout of the ECO (`make eco-rx-frozen`, `eco-top-merged-selftest`) | the ECO keeps every macro's master, place and orientation; the ECO top holds the ECO partition in every instance | pass (`drx_rx_eco_02`, `drx_top_eco_01`) |
| floorplan and scan targets in CI (`make ci-flow`) | keep-outs, pin sides, macro orientation, chains, layers | passes on the placed partition |

Each of these checks has a self-test (`make scan-shift-selftest
flat-timing-selftest check-layout-selftest floorplan-check-selftest
check-frozen-selftest eco-top-merged-selftest`) that requires it to fail on
a broken input.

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
| `make views` | the hand-off views of both designs, each level (GDS, LEF and Liberty at three corners, netlists, SPEF at three corners, SDC per mode), with the flat timing reports, into `build/views/base` and `build/views/eco` |
| `make formal` | the equivalence proofs of the mutants that no bench can kill, with their self-tests (about 7 minutes, three jobs) |
| `make signoff` | every level of both designs from a clean checkout to GDS, the sign-off command on each, then the project's own checks; a finished sign-off run is kept while its inputs' content is unchanged, so it resumes after a stop |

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
