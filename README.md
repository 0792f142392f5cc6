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

**Release 1.0 is commit `fa4c34e`** (tag `v1.0`). It holds two designs:
the base design, and the ECO design, which adds the access-address
bit-error threshold (`doc/eco.rst`) as a layout change on the base
design's databases. `make signoff` from a clean checkout of that commit
built every level of both to GDS, and each sign-off run said SIGNOFF PASS.
The tables below give the figures of those delivered layouts. The runs of
the working folder in which the design was closed are kept under History
of closure.

## Targets and results of release 1.0

Timing figures come from the sign-off command, with extracted parasitics
at the slow corner with maximum RC and the fast corner with minimum RC.
Unless a row says otherwise, a figure comes from `make signoff` in a clean
checkout of `fa4c34e` (sign-off verdicts in `runs/excerpts/clean_*.txt`,
own checks and stage times in `runs/make_signoff.rst`). Coverage and
mutant counts come from the sign-off command's function checks (`signoff
run --only lock,design,bench,coverage,mutants`) on a clean checkout of
`fa4c34e` on 2026-12-27, the same RTL and bench that `make signoff` judged;
its own runs kept verdicts only.

### Base design

| Target | Specification | Release 1.0 |
|---|---|---|
| Core clock, partition | 117.5 MHz (8.51 ns) at 1.08 V, 125 C | SIGNOFF PASS, 29 checks: setup +0.176 ns, hold +0.047 ns (every mode and corner), 36,246 cells |
| Core clock, top | 117.5 MHz | SIGNOFF PASS, 30 checks with `levels`: setup +0.123 ns, hold +0.042 ns, 35,484 cells |
| Sample interval | at most 7 cycles | 7 (bench `saturation`, in the partition's sign-off run) |
| Combine time, 2,048 soft bits | at most 300 cycles | 268 (bench `workload`, in the partition's sign-off run) |
| Read loop, `rd_addr` to registered weighted sum | at most 7 cycles | 7 (specification, combiner) |
| Partition outline | 2,687,000 to 2,690,000 um2 | 2,688,324 um2 (1,546.08 x 1,738.80 um) |
| Die | at most 6,314.40 x 2,249.10 um | 6,314.40 x 2,249.10 um, aspect 2.81 (What is open) |
| Partition utilization | 52% within one point | 51.41% (`make check-layout-rx`) |
| Coverage | 90% of lines and branches | partition 99.7% of lines and 99.6% of branches; top 99.6% and 99.1% |
| Mutants | 85% of 30, 70% of 20 in control | partition 30 of 30 and 19 of 20 in control; top 28 of 30 and 18 of 20 (the top's survivors are proved equivalent, verification manual, Mutants) |
| Static IR drop | 3% of each rail across both levels, 2.0% in the partition, 1.0% in the top | 0.07% on each rail at `u_rx0` across both levels, 0.02% of it in the top (`make check-layout-top`); sign-off `ir` passes at each level |
| Power | (recorded) | partition 42.9 mW, block 222.2 mW on the workload (typical corner) |
| DRC and LVS | clean, no waiver, each level | clean at both levels; the top's run includes the kit's extra DRC rules |
| Flat timing across levels | clean, both modes, both corners, four instances | clean: setup +0.123 ns, hold +0.042 ns, output hold +0.048 ns (scan shift, fast) (`make flat-timing`) |
| Scan shift | every chain | 4 of 4 partition chains (four-state shift included) and 20 of 20 top chains |
| CI time | about 20 minutes | 1,203 s for eight steps (15 threads: the function checks of both levels, the four-state check, the ECO patches and the ECO design's bench, release 1.1's patches, bench and unit testbenches, the partition's flow to placement and the early checks), on a clean clone of `af4a619` with an empty home, while the top's layout and sign-off runs shared the machine (`.ci/run`, not part of the release build) |

### ECO design (bit-error threshold)

| Target | Specification | Release 1.0 |
|---|---|---|
| Core clock, partition | 117.5 MHz | SIGNOFF PASS, 30 checks with `frozen`: setup +0.174 ns, hold +0.054 ns, 37,253 cells |
| Change size, partition | at most 2,050 cells added, 3,950 nets rerouted | 1,624 cells added, 3,084 nets rerouted |
| Frozen outline, pins and macros, partition | unchanged | ports, pins, pin order and outline unchanged (sign-off `frozen`); 4 macros unchanged (`make eco-rx-frozen`) |
| Partition utilization | 52% within one point | 51.8% (sign-off's cell area of 778,640 um2 and the SRAMs' 602,601 um2 over the 2,668,326 um2 core; the own utilization check was not run on the ECO partition) |
| Coverage and mutants | as the base design | partition's run: 99.7% of lines, 99.6% of branches, 30 of 30 and 19 of 20 in control; top's run: 99.7% and 99.2%, 27 of 30 and 18 of 20 (What is open) |
| Core clock, top | 117.5 MHz | SIGNOFF PASS, 31 checks with `frozen` and `levels`: setup +0.123 ns, hold +0.042 ns, 35,484 cells |
| Change size, top | no cell added, no net rerouted | none: the base top meets every timing check against the ECO partition's views |
| Static IR drop, power | as the base design | sign-off `ir` passes at each level (the split across levels was not measured for the ECO design); block 223.0 mW, partition 43.1 mW |
| Flat timing across levels | clean, both modes, both corners, four instances | clean: setup +0.123 ns, hold +0.042 ns, output hold +0.062 ns (scan shift, fast) (`make eco-flat-timing`) |
| Scan shift | every chain | 4 of 4 chains of the ECO partition (6,932 flops) |

## Release 1.0

`make signoff` ran from a clean checkout of `fa4c34e` (and, for its first
stages, of earlier commits whose flow scripts, constraints, RTL and bench
have the same content) in three parts, stopped twice by the end of a
working session, at 4 to 8 threads. Each part ran from its own target, so
that two ran side by side, and resumed after each stop from the first
stage that had not finished. The ECO partition's rounds ran with the
repair script as it stood before `07746cf`, whose change they never reach.

| Design, level | Verdict (every check) | Setup | Hold | Cells | Run |
|---|---|---|---|---|---|
| base, `drx_rx` | SIGNOFF PASS, 29 checks | +0.176 ns | +0.047 ns | 36,246 | 4 jobs, 1 h 3 min |
| base, `drx_top` | SIGNOFF PASS, 30 checks, `levels` included | +0.123 ns | +0.042 ns | 35,484 | 8 jobs, 2 h 32 min |
| ECO, `drx_rx` | SIGNOFF PASS, 30 checks, `frozen` included | +0.174 ns | +0.054 ns | 37,253 (1,624 added, 3,084 nets rerouted) | 4 jobs, 1 h 21 min |
| ECO, `drx_top` | SIGNOFF PASS, 31 checks, `frozen` and `levels` included | +0.123 ns | +0.042 ns | 35,484 (none added or rerouted) | 6 jobs, 2 h 33 min |

The `lock` check is not applicable in a clone that has no locked limits
beside it; in the working repository it passes (the `--release` excerpts
in `runs/excerpts/`). The own checks that `make signoff` runs after the
sign-off runs all passed (48 minutes; scan shift through every chain of
both levels and of the ECO partition, layout checks, four-state reset
check, the ECO's frozen macros and merged layout, and each check's
self-test). In the same folder `make views` then wrote the hand-off views
of both designs from the release's layouts (107 files with their
manifest, 42 s).

## Release 1.1 (in progress)

Release 1.1 fixes design review case S2 as a functional ECO on release
1.0's ECO design, at both levels, inside the frozen pins
(`doc/eco_header.rst`). Each partition posts a notice when it opens a
packet and a cancel when a receive clear aborts one, and the top's matcher
waits for the copies it knows to be under way, closes early when the
copies that agree on a length outnumber those awaited, releases an
outvoted copy without a record, and closes groups in any order. `rtl/`,
`tb/` and release 1.0's patches are unchanged; the release's RTL and
bench are patches on top of the ECO design's (`eco/header/rtl.patch`,
`eco/header/tb.patch`).

Figures below come from runs on 2026-12-28 in a clone of the repository
whose build folder rebuilt release 1.0's levels with `make` and then made
release 1.1's on them (clone at `81d7ab3` for the partition's sign-off,
the release RTL of `cde6923` throughout). Release 1.1 is not tagged: its
top layout and sign-off are not finished.

| Item | State |
|---|---|
| Review of the fix (design review H1 to H14), choice and costs | done; figures from models, marked as estimates |
| Specification, interface manual, reference model, case generator | done |
| RTL patch | restructured so that fewer of the top's registers change; the copy lengths and the late release slot written through constant selects, since Verilator misreads Yosys' form of a variable-offset write and the sign-off's mutant baseline failed on it (ECO manual, ECO netlists) |
| `make header-bench` (the ECO design's 19 runs, the header runs at thresholds 0 and 3, `threshold_split`, `header_pairs`) | 44 of 44 pass on the release RTL |
| `make header-unit` (capture, matcher, late-copy release) and `make header-xcheck` | pass on the release RTL |
| Function sign-off of the top's configuration (`signoff/drx_top_header.toml`, `--only lock,design,bench,coverage,mutants`, release RTL) | coverage 99.7% of lines and 99.2% of branches, mutants 27 of 30 and 18 of 20 in control (bars 85% and 70%); survivors in What is open |
| ECO netlist of the partition (`make header-rx-netlist`) | 343 cells added (326 gates, 17 registers), 213 removed; made on the base synthesis, whose capture unit release 1.0 left alone, and proved equal to the new synthesis at 22,402 points on both patches applied to the base synthesis, named as release 1.0's ECO database names its cells |
| ECO netlist of the top (`make header-top-netlist`) | release RTL: 534 registers changed (352 new), 5,161 cells added, 1,008 removed, proved equal at 15,771 points (16,497 added before the RTL was restructured) |
| Partition layout (`make header-rx-layout header-rx-abstract`) on release 1.0's ECO partition | done: 415 cells added, 230 removed, 1,094 nets rerouted (ceilings 480 and 1,290); macros unchanged (`make header-rx-frozen`); scan shift 4 of 4 chains with the four-state shift (`make header-rx-scan`); run record `runs/header_rx_eco_01.rst`, picture `doc/images/header_rx_final.png` |
| Partition sign-off (`signoff/drx_rx_header.toml`, every check, `--record`) | SIGNOFF PASS, 29 checks with `frozen` and `goals`: setup +0.169 ns, hold +0.047 ns, 51.86%, 43.2 mW, IR 0.052%, coverage 99.7% and 99.6%, mutants 29 of 30 and 19 of 20 (`runs/excerpts/clean_drx_rx_header.txt`) |
| Top layout (`make header-top-layout`) on release 1.0's ECO top | in progress. The first insertion's detailed route began with 66,883 violations (52,930 after its first pass) and was stopped; the matcher's new cones had filled the middle of the strip to 0.81 of its 100 um tiles. A second insertion at a density of 0.5 with two free sites beside each gate (0.76 at most) stalled at 16,989 violations after three passes and was stopped too; the next attempt is to route again the released nets in the middle of the strip, or to spread the new cones along it (run record `runs/header_top_eco_01.rst`) |
| Top sign-off, flat timing, `make signoff` of both releases, `--release` runs | not run |

## What is open

No sign-off check fails at any level of either design. What stays open
(`signoff/pending` holds the first item):

- A copy whose header was received with an error decides another length
  in its partition and forms a group of its own (design review, case S2).
  Release 1.1 fixes it (above); its runs pass on the RTL and its partition
  is signed off, but its top's layout and sign-off are not finished.
- Release 1.1's mutant survivors: in the partition, bit 0 of the capture's
  `lowest_set` stuck at 1 in the logic of `desc_data`, where it gives the
  slot of a notice or cancel (new in 1.1; for a lowest slot that is even
  and not 0), with no test yet; in the top, `u_matcher.closing_mask[13]`
  stuck at 0 (release 1.0's logic), which lets a copy join group entry 13
  in the one cycle in which its hold passes, with no test yet; the other
  four (`u_aa_detect.cand_channel`, the capture's `square_total` without
  reset, `u_demod.corr_valid`, `u_dewhiten_crc.start`) and the partition's
  control survivor (`u_fft.pick_valid`) are release 1.0's.
- In the ECO top's mutant run one survivor is not proved equivalent: in
  the comparator's count tree (`drx_aa_compare`, the term `a[0] & b[2]`
  of the sixteens merge) stuck at 0, which lets a history with four
  errors in one 16-bit half of the address, one in one byte and three in
  the other, match at threshold 3. No run sends four errors split that
  way. The release passes the bar (27 of 30,
  85% needed); the release 1.1 bench adds the case.
- The die is 6,314.40 x 2,249.10 um, an aspect of 2.81, where the chip's
  floorplan asks for a strip about 3.5 times as wide as tall. The top's
  own logic came out at about 25,000 cells against the 13,000 planned, and
  its strip was widened from 300 um to 490 um to keep half of its
  horizontal tracks free (specification, Floorplan).

## History of closure

The design was closed in the working folder before the release build. The
runs below are those in which each level first passed sign-off; their
layouts differ from the release's (the release's partition was rebuilt at
4 threads with the final repair script, so it has 26 fewer cells and
0.084 ns less setup slack than `drx_rx_route_06`).

### Base design, working folder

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

### ECO design, working folder

| Target | Specification | Result | Run | Commit |
|---|---|---|---|---|
| Core clock, partition | 117.5 MHz | SIGNOFF PASS: setup +0.111 ns, hold +0.050 ns; comparator path into `cand_hits[2]` +0.245 ns; `--release` run passes | `drx_rx_eco_02`, sign-off | `6cc0631`, release run at `4ce2b08` |
| Frozen outline, pins and macros, partition | unchanged | ports, pins, pin order and outline unchanged (sign-off `frozen`); 4 macros unchanged (`make eco-rx-frozen`); LEF identical | `drx_rx_eco_02` | `6cc0631` |
| Change size, partition | at most 2,050 cells added, 3,950 nets rerouted | 1,620 cells added, 621 removed, 3,120 nets rerouted | `drx_rx_eco_02`, sign-off | `6cc0631` |
| Coverage and mutants, partition | as the base design | 99.7% and 99.6%; 30 of 30, 19 of 20 | `drx_rx_eco_02`, sign-off | `6cc0631` |
| Core clock, top | 117.5 MHz | SIGNOFF PASS: setup +0.275 ns, hold +0.050 ns (every mode and corner); `--release` run passes | `drx_top_eco_01`, sign-off | `99fe61e`, release run at `ca1cbb1` |
| Change size, top | no cell added, no net rerouted | none: the frozen top meets every timing check against the ECO partition's views | `drx_top_eco_01` | `b3a415d` |
| Flat timing across levels | clean, both modes, both corners, four instances | clean: setup +0.111 ns, hold +0.050 ns, output hold +0.008 ns (scan shift, fast) | `make eco-flat-timing`, `drx_top_eco_01` with `drx_rx_eco_02` | `99fe61e` |

The flow's own extraction (`flow/scripts/extract.tcl`) gives the same
SPEF and the same slack, so repair on the routed wires is judged by
sign-off's figures (`runs/drx_rx_route_06.rst`).

The working folder's ECO design (`drx_top_eco_01` with `drx_rx_eco_02`)
leaves 0.008 ns of output hold in scan shift at the fast corner in flat
timing; the release's ECO design leaves 0.062 ns.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also uses OpenROAD-flow-scripts (for
synthesis only), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and the IHP SG13G2 PDK in `$PDK_ROOT`, with Python
3 and NumPy for the reference model.

The project's own checks cover only what the sign-off command leaves to
the project:

| Check | Target | Result on release 1.0 (`make signoff`, clean checkout of `fa4c34e`) |
|---|---|---|
| scan shift simulation (`make scan-shift-rx scan-shift-top`, `make eco-rx-scan`) | every chain shifts a random pattern through in exactly its traced length | partition: 4 of 4 chains passed, four-state shift included; top: 20 of 20 chains passed, the axil_clk divider held out by name with its scan enable tied low; ECO partition: 4 of 4 chains (6,932 flops) passed, four-state shift included |
| four-state reset check (`make xcheck`, `make eco-xcheck`) | no control output unknown after reset | passes on the base design's RTL (502 samples); the ECO design's (`make eco-xcheck`, 518 samples) was not part of that build and passes on its own; `make signoff` runs it from release 1.1 on |
| flat timing (`make flat-timing`, `make eco-flat-timing`) | no negative slack with both levels' netlists and parasitics | base design and ECO design: pass in every mode and corner |
| utilization, channels, IR split, TopMetal2 spacing, clock-path slew (`make check-layout-rx check-layout-top`) | 52% within one point; 30 um channels; 3% per rail across levels; TM2.bR; SDC clock-path limits | partition 51.41%; top: channels, TopMetal2 spacing and IR split pass (0.07% on each rail at `u_rx0`, 0.02% of it in the top); no SDC limits clock-path slew. Run on the base design only |
| frozen macros and merged layout of the ECO (`make eco-rx-frozen`, `eco-top-merged-selftest`) | the ECO keeps every macro's master, place and orientation; the ECO top holds the ECO partition in every instance | pass |
| floorplan and scan targets in CI (`make ci-flow`) | keep-outs, pin sides, macro orientation, chains, layers | passes on the placed partition (CI) |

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
| `make eco-ci` | the ECO patches applied to `rtl/` and `tb/` as they stand, and the ECO design's `design` and `bench` checks at thresholds 0 and 3 (in CI) |
| `make header-help`, `make header-layout-help` | release 1.1's targets: patched copies, bench, unit testbenches, function sign-off; netlist steps, layouts, own checks |
| `make views` | the hand-off views of every design, each level (GDS, LEF and Liberty at three corners, netlists, SPEF at three corners, SDC per mode), with the flat timing reports: release 1.0 into `build/views/base` and `build/views/eco`, release 1.1 into `build/views/header` |
| `make formal` | the equivalence proofs of the mutants that no bench can kill, with their self-tests (about 7 minutes, three jobs) |
| `make signoff` | every level of releases 1.0 and 1.1 from a clean checkout to GDS, the sign-off command on each, then the project's own checks; a finished sign-off run is kept while its inputs' content is unchanged, so it resumes after a stop |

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
