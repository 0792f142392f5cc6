# Latten-DRX

Latten-DRX is the four-receiver Bluetooth LE diversity-combining baseband of
a monitoring probe chip, in IHP SG13G2 at 117.5 MHz. Four hardened receive
partitions (`drx_rx`) each split a 16 MHz window of 10-bit I/Q into eight
2 MHz channels, demodulate GFSK into soft bits, detect configured access
addresses and buffer each packet in four two-port SRAMs. The top
(`drx_top`) matches the copies of one packet across the receivers, weights
them by SNR, sums them, dewhitens, checks CRC-24 and streams one record per
packet to the host over AXI4-Stream, with AXI4-Lite for configuration.

![Partition of the delivered layout (drx_rx_route_09)](doc/images/drx_rx_route_09.png)

![Top of the delivered layout (drx_top_route_09)](doc/images/drx_top_route_09.png)

The pictures show the layouts of runs `drx_rx_route_09` and
`drx_top_route_09` (cells by module; SRAMs and partitions grey), whose
cells and wires the delivered layout keeps.

The delivered layout is that of the present `rtl/`, runs `drx_rx_route_10`
and `drx_top_route_10`: the stages of `drx_rx_route_09` and
`drx_top_route_09`, with the same figures, and the present final stage,
in which a partition fills no TopMetal2 and keeps its fill 4.9 um inside
its outline (integration notes, Metal fill). Both levels were built from
synthesis to GDS at 8 threads in a clean checkout of `b595df5` with an
empty `build/` folder (`runs/make_signoff_route_10.rst`). Each level's
sign-off said SIGNOFF PASS with every check, the kit's extra rules
included. The top's run holds each partition as a black box and so does
not judge shapes of one level against the other's (What is open); across
the levels the kit's decks find no marker in `drx_top_route_10` (`make
check-layout-top`, `drc_windows`).
Release 1.0 (commit `fa4c34e`, tag `v1.0`) is the earlier finished
layout; its ECO design has the six faults that the present design mends
(Design changes since release 1.0), and its figures, pictures and closure
history are in `runs/history.rst`.

## Targets and results

Timing figures come from the sign-off command, with extracted parasitics
at the slow corner with maximum RC and the fast corner with minimum RC.
The figures come from the sign-off runs on `drx_rx_route_10` and
`drx_top_route_10` (`runs/excerpts/clean_route_10_drx_rx.txt`,
`runs/excerpts/clean_route_10_drx_top.txt`), which equal those of
`drx_rx_route_09` and `drx_top_route_09` to the digit, and from the own
checks on the same layouts (`runs/make_signoff_route_10.rst`), unless a
row names another run.

| Target | Specification | Delivered layout |
|---|---|---|
| Core clock, partition | 117.5 MHz (8.51 ns) at 1.08 V, 125 C | SIGNOFF PASS, 29 checks: setup +0.170 ns, hold +0.050 ns (every mode and corner), 38,194 cells |
| Core clock, top | 117.5 MHz | SIGNOFF PASS, 30 checks with `levels`: setup +0.260 ns, hold +0.035 ns (every mode and corner; the least in scan shift at the fast corner), 38,646 cells |
| Sample interval | at most 7 cycles | 7 (bench `saturation`, in the partition's sign-off run) |
| Combine time, 2,048 soft bits | at most 300 cycles | 268 (bench `workload`, in the partition's sign-off run) |
| Read loop, `rd_addr` to registered weighted sum | at most 7 cycles | 7 (specification, combiner) |
| Partition outline | 2,687,000 to 2,690,000 um2 | 2,688,324 um2 (1,546.08 x 1,738.80 um) |
| Die | at most 6,314.40 x 2,249.10 um | 6,314.40 x 2,249.10 um, aspect 2.81 (What is open) |
| Partition utilization | 52% within one point | 52.71% (`make check-layout-rx`) |
| Coverage | 90% of lines and branches | partition 99.7% of lines and 99.7% of branches; top 99.7% and 99.3% |
| Mutants | 85% of 30, 70% of 20 in control | partition 29 of 30 and 18 of 20 in control; top 27 of 30 and 18 of 20 in control (survivors under What is open, or proved equivalent in the verification manual, Mutants) |
| Static IR drop | 3% of each rail across both levels, 2.0% in the partition, 1.0% in the top | 0.07% on each rail at `u_rx0` across both levels, 0.02% of it in the top (`make check-layout-top`); sign-off `ir`: partition 0.051%, top alone 0.058% |
| Power | (recorded) | partition 47.8 mW, block 246.9 mW on the workload (typical corner) |
| DRC and LVS | clean, no waiver, each level | partition (`drx_rx_route_10`): 0 markers of the kit's main deck and extra rules, LVS clean; top (`drx_top_route_10`): 0 markers of the kit's main deck and extra rules (862 rules), LVS clean, with the partitions and SRAMs as black boxes; across the levels (`drx_top_route_10`, `make check-layout-top`): the kit's main deck and extra rules find no marker in 19 windows of 150 um (the 12 at the partitions' corners and centres and 7 at the filler faults' places; 27,957 markers within 10 um of a cut left out) and none of the main deck's filler tables over the whole die (TopMetal2 filler 53,835 shapes, TopMetal1 43,287) |
| Flat timing across levels | clean, both modes, both corners, four instances | clean: setup +0.170 ns (functional, slow), hold +0.035 ns and output hold +0.084 ns (scan shift, fast), with both levels' sign-off netlists and parasitics in all four instances (`make flat-timing`) |
| Scan shift | every chain | 4 of 4 partition chains and 20 of 20 top chains, each with the four-state shift as well (`make scan-shift-rx`; the top's four-state shift by `make scan-shift-top SCAN_TOP_FOUR_STATE=1`) |
| CI time | about 20 minutes | 1,170 s for six steps (the function checks of both levels, the four-state check, the unit testbenches, the partition's flow to placement and the early checks) on a clean clone of `05365b0` with an empty home and the machine to itself (`.ci/run`) |

## Design changes since release 1.0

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

The top's synthesis now maps the matcher as a module of its own: mapped
flat with the rest of the top, the present matcher took the top to 48,331
cells, whose global route overflowed by 1,040 in the strip; kept apart,
the top has 32,343 cells (`runs/drx_top_route_07.rst`), and its global
route leaves an overflow of 16, which the detailed route clears
(`runs/drx_top_route_09.rst`).

## What is open

- `signoff/pending` holds one row of the project's own, marked `tool:`:
  sign-off's DRC of the top holds each partition as a black box and the
  partition's own run has none of the top's metal, so a shape of one level
  that breaks the kit's rules against the other's is seen by neither run;
  the TopMetal2 filler faults of `drx_top_route_09` (TM2Fil.a, .a1, .b and
  .c over every partition) passed both. The top's sign-off runs the kit's
  main deck and extra rules with the partitions as black boxes; across the
  levels the extra rules run only in the windows of `drc_windows`. The own
  check `drc_windows` (`make check-layout-top`) stands in: the kit's main
  deck and extra rules in windows cut across the levels out of the top's
  GDS (at each partition's lower-left and upper-right corners and centre,
  and at the places of the filler faults), and the main deck's filler
  tables over the whole die.

- Mutant survivors of the present RTL that no run of the top-level
  testbench kills: in the partition, bit 0 of the capture's `lowest_set`
  stuck at 1 in `desc_data` (the slot field of a cancel whose lowest slot
  is 2, 4 or 6; the bench's six cancels all have slot 0 or 1), killed by
  the capture unit bench only; `~test_mode` stuck at 1 in the sample
  FIFO's write reset, which shows at the pins only for a test-mode ADC
  reset shorter than one clock edge, killed by `make unit-fifo-reset`.
  The others are proved equivalent (verification manual, Mutants).
- The top's repair sessions read a scan-shift hold miss of 0.07 ns at the
  fast corner into `u_top_regs.crc_init_table[92]` that they do not mend
  and that sign-off's extraction does not show (+0.035 ns is sign-off's
  least hold, elsewhere); no round is therefore clean, and all five run.
  The cause has not been traced.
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

| Check | Target | Result (`make signoff` at `cd708c9` on `drx_rx_route_10` and `drx_top_route_10`, `runs/make_signoff_route_10.rst`) |
|---|---|---|
| scan shift simulation (`make scan-shift-rx scan-shift-top`) | every chain shifts a random pattern through in exactly its traced length | partition: 4 of 4 chains (1,757 flops each) at each of three seeds, four-state shift included; top: 20 of 20 chains at each seed, the partition's netlist in each instance; the top's four-state shift (`SCAN_TOP_FOUR_STATE=1`, 26 minutes of shifting) passed 20 of 20 in a run of its own |
| four-state reset check (`make xcheck`) | no control output unknown after reset | passes on the present RTL |
| flat timing (`make flat-timing`) | no negative slack with both levels' netlists and parasitics | pass in both modes at both corners: setup +0.170 ns, hold +0.035 ns |
| utilization, channels, IR split, TopMetal2 spacing, clock-path slew (`make check-layout-rx check-layout-top`) | 52% within one point; 30 um channels; 3% per rail across levels; TM2.bR; SDC clock-path limits | partition 52.71%; channels 30.00 um, no cell or signal wire in them; IR split 0.07% on each rail at `u_rx0` (0.02% in the top); widest TopMetal2 line 4.00 um; no SDC limits clock-path slew |
| DRC across the levels (`make check-layout-top`, `drc_windows`) | no marker of the kit's decks between shapes of the two levels | `drx_top_route_10`: PASS, no marker in 19 windows of 150 um (the 12 at the partitions' corners and centres and 7 at the filler faults' places; 27,957 markers within 10 um of a cut left out) and none of the main deck's filler tables over the whole die (TopMetal2 filler 53,835 shapes, TopMetal1 43,287); 24 min at 8 jobs |
| unit testbenches and the comparator proof (`make unit`) | every unit run passes | every unit run passes (capture, matcher and late-copy units, demodulator and detector, resets between clock edges, the sample FIFO's reset, partition control units, top with stand-in partitions); the comparator proof holds and fails on its saturated comparator |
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
