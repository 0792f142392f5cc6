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

**Release 1.0 is commit `fa4c34e`** (tag `v1.0`), and it is the last
layout of both levels that is finished and signed off. It holds two
designs: the base design, and the ECO design, which adds the
access-address bit-error threshold (`doc/eco.rst`) as a layout change on
the base design's databases. `make signoff` from a clean checkout of that
commit built every level of both to GDS, and each sign-off run said
SIGNOFF PASS. The tables under Targets and results of release 1.0 give the
figures of those layouts. Release 1.0's ECO design has six faults, which
the present `rtl/` mends (Present design); its GDS, abstracts and timing
reports are those of a design with the six faults.

The present design's partition is laid out and signed off (run
`drx_rx_route_09`, at `ff0e80e`); its top is not yet (State of the
present design). The runs in which release 1.0 was first closed, and
release 1.1's header-error ECO, which was not released, are in
`runs/history.rst`.

## Present design

`rtl/` holds release 1.0's ECO design with the header-error handling that
release 1.1 was to add as an ECO (design review case S2), and the mends of
six faults found in release 1.0's ECO design. Each mend is at its cause,
and each has a test that fails on the design before it and passes after:

| Fault | Mend | Test |
|---|---|---|
| A copy with a wrong length bit splits its packet into two records (design review case S2) | each partition posts a notice when it opens a packet and a cancel when a receive clear aborts one; the matcher holds a group for the copies under way and closes early when the copies that agree on a length outnumber those awaited | bench run `split_length`; the header runs of `tests/long_runs.txt` |
| A clean packet is missed after earlier input left a class mean of the offset estimator far off | each channel keeps the class of its last clear symbol and corrects a stale mean from the packet's own unclear symbols | bench run `offset_recovery`; demodulator unit bench (six packets behind 12 us of carrier) |
| With the group table full, a copy of a higher-numbered partition reaches its group after it closed | the first partition left waiting for a table entry is owed the next one freed | bench run `table_full`; matcher unit tests 10 to 12 (`tests/unit/header`) |
| A core reset drops the AXI4-Lite readies between `axil_clk` edges | the readies come from `axil_clk` registers (the sampled AXI reset and a two-stage synchronizer of `rst_n`) | `tests/unit/resets`, core reset sweep |
| An ADC reset clears the sample FIFO's read side between clock edges, tearing SAMPLE_COUNT and FIFO_OVERFLOW_COUNT | the read side runs on the partition's core reset and sees an ADC reset only as the synchronized receive clear | `tests/unit/resets`, ADC reset sweep |
| The AXI4-Lite reset reaches `core_clk` registers through asynchronous clears | `s_axil_aresetn` is sampled on `axil_clk` and resets the slave synchronously; its address and data registers have no reset | `tests/unit/resets`, AXI reset sweep |

The changes reach both levels: the demodulator, capture and sample FIFO
of every partition, and the matcher, AXI4-Lite slave and clocking of the
top. Release 1.1's top ECO could not be routed in the crowded middle of
the strip (`runs/history.rst`, Release 1.1), so the present design is laid out by a new run of
both levels from `flow/`, not by an ECO on release 1.0's databases. The
ECO makefiles, patches, layout scripts and sign-off configurations stay in
`eco/` outside the build and CI: release 1.0's threshold ECO runs at
`fa4c34e`, release 1.1's header-error ECO at `d93ba71`.

### State of the present design

| Item | State |
|---|---|
| Function sign-off of both levels (`signoff run --only lock,design,bench,coverage,mutants`, at `c843153`, whose RTL is the present `rtl/`) | pass at both levels: partition 99.7% of lines and 99.7% of branches, mutants 29 of 30 and 18 of 20 in control; top 99.7% and 99.3%, 27 of 30 and 18 of 20 (survivors under What is open) |
| Fault runs `split_length`, `offset_recovery`, `table_full` (extra benches) | pass on `rtl/`, each fails on the RTL before its mend (verification manual, Runs) |
| `make unit`, equivalence proofs (`make formal`) | unit benches pass in CI (the sample FIFO's reset bench added); 18 of 18 proof results as expected on the present RTL |
| `make early` | passes at both levels (top on the netlist with the matcher kept as a module) |
| `.ci/run` on a clean clone of `da6d0fd` with an empty home | 6 of 6 steps passed in 1,685 s, beside the top's repair rounds (8 threads) |
| Partition layout and sign-off (`runs/drx_rx_route_09.rst`, 8 threads, from synthesis; sign-off at `ff0e80e`) | **SIGNOFF PASS**, 29 checks: setup +0.170 ns, hold +0.050 ns (every mode and corner), 38,194 placed cells, 0 DRC markers, LVS clean, IR drop 0.051%, 47.8 mW (typical corner, workload); repair rounds clean after three |
| Partition's own checks | scan shift 4 of 4 chains with the four-state shift; utilization 52.71%; no TopMetal2; no SDC limit on clock-path slew |
| Top layout (`runs/drx_top_route_09.rst`, 8 threads, against the partition's routed views) | detailed route with 0 markers; five repair rounds on the flow's extraction: setup -2.22 ns after the clock stage, +0.26 ns at the start of round 5, slow-corner hold +0.15 ns, 0 electrical misses; each round read -0.07 ns of hold in scan shift at the fast corner at `u_top_regs.crc_init_table[92]` and inserted nothing for it; final stage and GDS written. Sign-off's timing groups alone (`--only parasitics,corners,slack,electrical`, SIGNOFF PARTIAL): setup +0.260 ns, hold +0.035 ns (scan shift, fast corner), 0 electrical misses, every mode and corner |
| Flat timing across both levels (`make flat-timing FLAT_TOP_RUN=top_timing`: the partition's sign-off netlist and parasitics in all four instances, the top's from the partial timing run) | pass in both modes at both corners: setup +0.170 ns, hold +0.035 ns (scan shift, fast corner) |
| Top's scan shift (`make scan-shift-top`, two-state) | 20 of 20 chains passed at each seed |
| Full sign-off of the top, the top's layout checks, `make signoff`, `make views` | not run on the present design |

![Partition of the present design after sign-off (drx_rx_route_09)](doc/images/drx_rx_route_09.png)

![Top of the present design after its repair rounds (drx_top_route_09), not signed off](doc/images/drx_top_route_09.png)

The top's synthesis now maps the matcher as a module of its own: mapped
flat with the rest of the top, the present matcher took the top to 48,331
cells, whose global route overflowed by 1,040 in the strip; kept apart,
the top has 32,343 cells and routes with no overflow
(`runs/drx_top_route_07.rst`).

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

## What is open

`signoff/pending` holds the first item.

- The present design's top is laid out through its repair rounds, final
  stage and GDS but not signed off: its full sign-off run, its layout
  checks, `make signoff` and `make views` have not run (State of the
  present design). Sign-off's timing groups alone, flat timing across
  both levels and the top's two-state scan shift pass on it. Its repair
  sessions read a scan-shift hold miss of 0.07 ns at the fast corner into
  `u_top_regs.crc_init_table[92]` that they do not mend and that
  sign-off's extraction does not show; every round therefore runs.
- Mutant survivors of the present RTL that no run of the top-level
  testbench kills: in the partition, bit 0 of the capture's `lowest_set`
  stuck at 1 in `desc_data` (the slot field of a cancel whose lowest slot
  is 2, 4 or 6; the bench's six cancels all have slot 0 or 1), killed by
  the capture unit bench only; `~test_mode` stuck at 1 in the sample
  FIFO's write reset, which shows at the pins only for a test-mode ADC
  reset shorter than one clock edge, killed by `make unit-fifo-reset`.
  The others are proved equivalent (verification manual, Mutants).
- The top's twelve design-file runs take 44.3 s, over the 40 s after
  which the sign-off command notes that gatesim and mutants run slowly.
- The die is 6,314.40 x 2,249.10 um, an aspect of 2.81, where the chip's
  floorplan asks for a strip about 3.5 times as wide as tall. The top's
  own logic came out at about 25,000 cells against the 13,000 planned, and
  its strip was widened from 300 um to 490 um to keep half of its
  horizontal tracks free (specification, Floorplan).

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also uses OpenROAD-flow-scripts (for
synthesis only), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and the IHP SG13G2 PDK in `$PDK_ROOT`, with Python
3 and NumPy for the reference model.

The project's own checks cover only what the sign-off command leaves to
the project. `make signoff` runs them after the sign-off runs:

| Check | Target | Result on release 1.0 (`make signoff`, clean checkout of `fa4c34e`) |
|---|---|---|
| scan shift simulation (`make scan-shift-rx scan-shift-top`) | every chain shifts a random pattern through in exactly its traced length | partition: 4 of 4 chains passed, four-state shift included; top: 20 of 20 chains passed, the axil_clk divider held out by name with its scan enable tied low; ECO partition: 4 of 4 chains (6,932 flops) passed |
| four-state reset check (`make xcheck`) | no control output unknown after reset | passes on the base design's RTL (502 samples) |
| flat timing (`make flat-timing`) | no negative slack with both levels' netlists and parasitics | base design and ECO design: pass in every mode and corner |
| utilization, channels, IR split, TopMetal2 spacing, clock-path slew (`make check-layout-rx check-layout-top`) | 52% within one point; 30 um channels; 3% per rail across levels; TM2.bR; SDC clock-path limits | partition 51.41%; top: channels, TopMetal2 spacing and IR split pass (0.07% on each rail at `u_rx0`, 0.02% of it in the top); no SDC limits clock-path slew. Run on the base design only |
| unit testbenches and the comparator proof (`make unit`) | every unit run passes | not part of release 1.0's build |
| floorplan and scan targets in CI (`make ci-flow`) | keep-outs, pin sides, macro orientation, chains, layers | passes on the placed partition (CI) |

Each of these checks has a self-test (`make scan-shift-selftest
flat-timing-selftest check-layout-selftest floorplan-check-selftest
compare-proof-selftest`) that requires it to fail on a broken input. The
frozen-macro check of an ECO (`make check-frozen-rx`, with its self-test)
stays for ECOs; the present design has none.

## Use

| Command | What it does |
|---|---|
| `make bench` | top-level testbench on the RTL: the runs of both design files and both extra benches, and the long runs (`tests/long_runs.txt`) |
| `make xcheck` | four-state check that no control output is unknown after reset (Icarus) |
| `make ci-flow` | partition synthesis through global placement with the constraint, macro, supply and floorplan checks |
| `make early` | `signoff run --early` on both levels |
| `make ci` | what CI runs (`.ci/run`) |
| `make rx-gds`, `make top-gds` | a level through every stage of `flow/` to GDS; the top waits for the partition's routed abstract |
| `make rx-fix`, `make top-fix` | rounds of repair on the routed wires, each on a fresh extraction, until a round finds nothing to repair (`FIX_ROUNDS`, 5 at most by default) |
| `make top-clock_eco` | the top's clock stage on its routed database: output SRAMs' macro tree, the axil_clk divider's scan connections and clock pad, far clock sinks, bare input ports |
| `make unit` | unit testbenches (capture, matcher, late-copy release, demodulator and detector, resets between clock edges, the sample FIFO's write-side reset, partition control units, top with stand-in partitions) and the comparator proof |
| `make views` | the hand-off views of each level (GDS, LEF and Liberty at three corners, netlists, SPEF at three corners, SDC per mode) with the flat timing reports, into `build/views/drx_rx` and `build/views/drx_top`; release 1.0's views are made at its tag |
| `make formal` | the equivalence proofs of the mutants that no bench can kill, with their self-tests (about 7 minutes, three jobs) |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, then the project's own checks; a finished sign-off run is kept while its inputs' content is unchanged, so it resumes after a stop |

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
| `eco/` | release 1.0's threshold ECO (runs at `fa4c34e`) and release 1.1's header-error ECO (`eco/header/`, runs at `d93ba71`): patches, makefiles, layout scripts, sign-off configurations; outside the build and CI |
