# Thetford-DPD

Thetford-DPD is the digital predistorter of one transmit chain of a direct-RF
transmitter. It takes 16 complex samples per clk_h cycle from the upconverter,
forms a memory-polynomial basis for every sample and sends two predistorted
branches of 8 complex samples per clk_f cycle (1,105.92 MHz) to the DAC side.
It is built in ASAP7 as eight hardened phase partitions (`dpd_phase`) and a
top level (`thetford_dpd`) with eight `fakeram_256x64` SRAMs.

![routed top](runs/images/top_route_9.png)

The routed top of `release-1.0`, the same picture byte for byte as that of
`top-route-9`, with its eight partitions in two columns;
the routed partition of `phase-signoff-3` is pictured in
`runs/images/phase_signoff_3.png`, and the top's clk_f tree of `top-route-7`
in `runs/images/top_route_7_clk_f.png`.

## State

Release 1.0 is commit d054c9e (*Thetford-DPD release notes*; run record
`release-1.0`). One `make signoff SIGNOFF_RUN_FLAGS=--release` from a clean
checkout of that commit, with an empty build folder, rebuilt both levels
to GDS in 5 h 36 min and ran each level's `signoff run --release` and
every own check, 6 h 35 min in all: the partition ended SIGNOFF PASS (28
groups) and the top SIGNOFF PASS (30 groups), so both levels are signed
off under the release bars. `make handoff`, run beside the top's sign-off
once its final stage had ended, wrote the hand-off views of both levels
from that build. `make signoff` itself exited non-zero, because the own
top checks miss targets (below).

The release run repeated the closure runs exactly: the partition's final
netlist and parasitics are those of `phase-signoff-3` (partition files of
commit d512466, views script of 357f1b2), and the top's are those of
`top-route-9` (flow of commit 7da76ab on the routed database of
`top-route-8`), so every figure of those runs stands for the release.

The own checks pass at the partition, and at the top they pass clk_f and
clk_h skew, clk_h insertion, the top's own crossing windows, scan shift
through all 17 chains, SLVT and utilization. In the release they miss flat
timing, clk_q skew, clk_f and clk_q insertion, three partition instances'
clk_q windows and idle power (figures below), and these targets of the
requirements are not met. The runs since the release are under *Since the
release*, and `signoff/pending` holds the misses of main's latest runs.

The figures below come from `release-1.0` and its sign-off and own-check
runs, unless a row names another run. `.ci/run` passed on clean checkouts
of 7da76ab (1,298 s), 3daeb0c (1,167 s), d054c9e (1,806 s, beside the
release run), 0dccb8c (1,216 s, the release records), 273e4d0 (1,498 s),
a796e90 (1,367 s) and bf3bc72 (1,164 s).

RTL freeze is declared at commit bdda5cb. Later RTL changes need a reason
from a report, a review finding or a failing test; the one since is the
staged clk_f reset (cc4b067), from the setup miss of `top-route-5`. The
top's die outline that the specification's 52% starting utilization yields
at that RTL is 357.48 x 536.22 um (191,687.9 um2). It comes from 97,383.8
um2 of standard cells, SRAMs and partition outlines at synthesis (eight
outlines of 129.683 x 87.218 um, eight SRAMs of 16.72 x 42.0 um and the
top's cells), over a 1.5:1 core of 353.16 x 529.74 um (187,083.0 um2,
52.05% after the core is rounded to two rows), with margins of eight rows
(2.16 um) at the sides and 3.24 um at the top and bottom.

| target | limit | measured | run |
|---|---|---|---|
| samples per branch per clk_f cycle | at least 8 | 8 | bench `+test=workload` |
| latency, port to port at zero delay | at most 13 clk_f cycles | 12 | bench `+test=workload` |
| partition setup and hold, both modes, SS and FF | met | +15.5 ps setup (func, SS), +6.90 ps hold (FF) | `release-1.0` (as `phase-signoff-3`) |
| top setup, sign-off | met | +15.3 ps (func, SS) | `release-1.0` (as `top-route-9`) |
| top hold, sign-off | met | +17.7 ps (func, FF), +14.1 ps (shift, FF) | `release-1.0` (as `top-route-9`) |
| flat setup and hold, own check | met | setup -19.8 ps (func, SS); hold -32.5 ps (func, FF), -20.8 ps (shift, SS), -48.7 ps (shift, FF); 11 budget groups missed | own check on `release-1.0` (as `top-route-9`) |
| SLVT share of cells | at most 28% | 13.5% partition, 15.6% top, 13.6% chip | own check on `release-1.0` (as `top-route-9`) |
| partition utilization at start | 58% | 58.02% | `release-1.0` (as `phase-signoff-3`) |
| top utilization at start | 52% | 52.05% | `release-1.0` (as `top-route-9`) |
| skew per domain, flat | at most 100 ps | 70.7 / 63.4 / 113.4 ps (clk_f / clk_h / clk_q, SS), divider flops left out; partition alone 23.8 ps | own check on `release-1.0` (as `top-route-9`, `phase-signoff-3`) |
| insertion delay from the pin, flat | 595 ps clk_f, 714 ps clk_h and clk_q | 675.6 / 687.7 / 723.1 ps (SS) | own check on `release-1.0` (as `top-route-9`) |
| clk_f against divided clocks at crossings | within 60 ps | the top's own 40.6 ps (clk_h) and 44.1 ps (clk_q) at SS; clk_q windows of u_phase1, u_phase3, u_phase4 67.3, 68.0, 65.9 ps at SS, all others within 60 ps | own check on `release-1.0` (as `top-route-9`) |
| idle power against full load, standard cells | at most 15% | partition 5.6% at SS (1.3% TT); top 15.4% at SS (11.1% TT) | own check on `release-1.0` (as `phase-signoff-3`, `top-route-9`) |
| static drop, partition | at most 1.0% | 0.21% at full load | `release-1.0` (as `phase-signoff-3`) |
| static drop, top | at most 2.0% | 1.35% (9.48 mV), with each partition at 27.9 mW | `release-1.0` (as `top-route-9`) |
| scan shift through every chain | every bit returns after the chain length | partition: both chains; top: all 17 chains | own check on `release-1.0` (as `phase-signoff-3`, `top-route-9`) |
| no control output unknown after reset | none | none in 654 checks over 600 clk_f cycles | own four-state check on the RTL, `release-1.0` |
| coverage | 90% lines and branches | 100% and 100% | sign-off runs of `release-1.0`, both levels |

The top bench passed 16 of 16 runs on the final netlist in the sign-off
run of `release-1.0` (as in `top-route-9`), the reset runs at the minimum reset length among them.
Three survivors are listed. The two shift-mode survivors of earlier runs
are caught by `+test=reset`, which now checks capture and an armed swap in
shift mode (the top's sign-off run of `release-1.0`: 16 of 16 bench runs,
29 of 30 mutants caught, 18 of 20 in control, as at commit 2a10074).

| survivor | why no test catches it |
|---|---|
| drain count 24 read as 25 | the gate passes one more clk_f edge, and that edge finds every register of the gated branch at zero or at its steady value, so no DAC word changes; STATUS shows `clock_on` only at clk_q edges, where both counts read alike, and the documents do not give the register port's sampling edge to one clk_f cycle |
| reset of `stage_valid` dropped in `u_phase6` and in `u_phase7` | the valid pipeline's input has its own reset, so a clk_f reset of six edges or more fills all five stages with zeros; at the specified minimum `rst_n` length the partitions' reset lasts at least 11 clk_f edges in either mode, so only a shorter reset, which the specification does not allow, would show it |

## Since the release

The table above stands for the release. Main has moved on, and its
`make signoff` now builds the runs below.

The partition was rebuilt and signed off again as `phase-signoff-4`
(SIGNOFF PASS, 28 groups, setup +15.4 ps, hold +7.48 ps; own checks pass).
Its divided clocks are padded with the top's leaf cell driving the clock
pins, as in the top, its layout flow keeps 110 ps of hold margin from clk_h
to clk_f, and five port budgets moved within its slack (`ring_in_*` minimum
-10 ps, `out_*` maximum 710 ps, `coef_*` minimum 40 ps, `ctl_take` maximum
440 ps, `ctl_swap_*` minimum 30 ps). The partition's own clock checks now
drive its clock pins with that leaf cell.

The top was rebuilt on that partition as `top-route-10`, with one lead
buffer behind each clock-unit cell, a layer-assignment rule on the trunk
rows, and a 15% derate on the partitions' setup checks in the flow (changes
judged at global route in `top-cts-6`). Its sign-off missed setup by 3.1 ps,
hold by 0.5 ps, slew at 5 pins, clock slew at 3 pins at TT and the router's
rules at one M4 marker beside `u_phase4`.

`top-route-12` ran a second routed repair (fb2624a) on the routed database of
`top-route-10`: setup swapped to 10 ps, hold cells for functional endpoints
from one-mode plans, hold chains spread along their route, slew nets split by
load group or fanout, a clock leaf driver moved toward its flops, and the
layer of the router's marker kept clear beside the partition's edge while
the repair routes. `top-route-11` had added buffers at 359 partition outputs
to the same stage and lost 103 ps on the ring hop from `u_phase3` to
`u_phase4`; they were taken back (7636c26).

`top-route-13` and `top-route-14` ran the routed repair again on the same
routed database. `top-route-13` (7f5cb5e) moved the leaves of the five
partition clk_f pins more than 10 ps late half-way along their row wires
(the pins had spread over 33 ps); two of the moved leaves came out on M2, a
sign-off hold miss of -1.2 ps appeared at an SRAM address, and the ring hop
still missed flat. `top-route-14` (4002368, bae7dd9) adds a repeater
half-way on each partition hop longer than 80 um (36 nets of the hop from
`u_phase3` to `u_phase4`), routes the repeaters and moved clock cells from
M4 up in a global-route pass of their own, and pads functional endpoints to
8 ps of hold.

`top-route-15` is main's latest complete top run: the tree of `top-cts-7`,
whose clock pads are BUFx2 in RVT with an SLVT finish (8f101d3), a new
route, and a routed repair (dae0e76) that also pads the top's clk_f flops
at a crossing with a divided clock that arrive more than 50 ps ahead of the
crossing's latest flop. It is signed off (SIGNOFF PASS, 30 groups, setup
+13.1 ps, hold +8.1 ps) and meets idle power and every crossing window, but
the RVT pads, matched to their targets at SS, fall behind the SLVT trees at
FF: clk_f skew at FF, flat hold at the DAC ports and six minimum budgets at
FF now miss. Figures of main's latest runs, against the release:

| target | limit | `release-1.0` | `top-route-14` | `top-route-15` | `top-route-16` |
|---|---|---|---|---|---|
| top setup, sign-off | met | +15.3 ps | +31.1 ps | +13.1 ps | no verdict (flow's report +13.3 ps) |
| top hold, sign-off | met | +14.1 ps | +2.4 ps (FF) | +8.1 ps | no verdict (flow's report +4.8 ps) |
| flat setup, own check | met | -19.8 ps | +19.4 ps | +13.1 ps | +11.4 ps |
| flat hold, own check | met | -32.5 / -48.7 ps | +2.4 / +2.4 ps | -6.9 / -4.9 ps (func / shift, FF; DAC ports) | -9.7 / -7.2 ps (DAC ports) |
| partition budget groups | none missed | 11 | 4 | 9 | 11 |
| skew clk_f / clk_h / clk_q | 100 ps | 70.7 / 63.4 / 113.4 ps | 75.8 / 75.9 / 61.2 ps (SS); clk_f 73.8 ps (FF) | 80.7 / 63.3 / 72.6 ps (SS); clk_f 102.3 ps (FF) | 81.8 / 69.0 / 71.2 ps (SS); clk_f 111.1 ps (FF) |
| insertion clk_f / clk_h / clk_q | 595 / 714 / 714 ps | 675.6 / 687.7 / 723.1 ps | 601.5 / 570.6 / 594.9 ps | 605.6 / 560.3 / 596.4 ps | 594.8 / 567.9 / 595.2 ps |
| crossing windows | 60 ps | 68.0 ps (u_phase3 clk_q) | 62.9 ps (top clk_q) | all met (top clk_q 51.5 ps) | all met (top clk_q 53.2 ps at FF) |
| idle power, top, SS | 15% | 15.4% | 15.2% | 14.6% (1.797 of 12.333 mW) | 14.5% (1.793 of 12.341 mW) |
| scan shift, 17 chains | pass | pass | pass | pass | pass |

`top-route-14` and `top-route-15` are signed off. For `top-route-14`,
`signoff run signoff/thetford_dpd.toml` in the main work folder, beside `phase-signoff-4`'s passing run, ended
`SIGNOFF PASS thetford_dpd: 30 passed` (slack, clocks, electrical, routing,
DRC, LVS, static drop 1.35%, bench 16 of 16, gate-level simulation,
equivalence, mutants, levels, record). The 41 files that its report lists
carry the SHA-256 sums of commit 92715cc's files and of that run's build.
An earlier run in a checkout and work folder of its own passed 28 groups
and failed levels, for want of the partition's run in that folder. The
partition stays at SIGNOFF PASS (`phase-signoff-4`). SLVT (14.5% top in
`top-route-15`) and utilization pass.

`top-cts-8` (cf13580) aims the clk_f trunk 15 ps ahead of the divided
clocks, as a mean of SS and FF, where the own window tables of
`top-route-14` had every partition's clk_f flops latest at both corners.
At global route it moved the partition clk_f pins 15.0 ps earlier at SS
and 8.8 ps at FF with the divided clocks within 0.8 ps, no overflow and
clk_f setup +3.7 ps. `top-route-16` ran the whole flow of cf13580, main's
flow, from that tree: the clk_f insertion is met (594.8 ps), with idle
power and every window, and the FF misses of the RVT pads grew (clk_f skew
111.1 ps at FF, flat hold -9.7 ps at the DAC ports, 11 budget groups). Its
sign-off run in the main work folder passed 10 groups, slack among them,
and was then ended by the kernel for want of memory beside the own checks,
so it has no verdict; `top-route-15` is main's latest signed-off top.

`.ci/run` passed on clean checkouts of a239159 (22 min), 19fade7 (21 min),
bae7dd9 (17 min, beside the routed repair of `top-route-14`), 5fb49c2
(18 min, beside `top-route-14`'s sign-off run in the main work folder) and
495c157 (23 min, beside the routed repair of `top-route-16`).

## Open items

Every miss stands in `signoff/pending` with its figure; the records of
`top-route-16`, `top-route-15`, `top-cts-8`, `top-route-14`, `top-route-13`, `top-cts-7`,
`top-route-11`, `phase-signoff-4` and *top-route-8 traced* give the causes.

- The clock pads in RVT (`top-route-15`, `top-route-16`) are matched to
  their targets at SS and fall behind the SLVT trees at FF: clk_f skew
  102.3 and 111.1 ps at FF, flat hold down to -9.7 ps (func) and -7.2 ps
  (shift) at FF on DAC output ports, and six or seven minimum budgets at
  FF. They save 131 uW of idle power (14.6% against
  15.2%). Pads that track the trees at both corners, or SLVT pads with idle
  power cut elsewhere, are the next step; neither has run.
- 11 partition budget groups miss in `top-route-16` (9 in
  `top-route-15`): the FF minimums above, the `rst_h` maximum of
  `u_phase7` (1232.3 against 1200 ps), `out_*` of `u_phase0` (739.8
  against 710 ps), and `ring_out_*` of `u_phase3` and `ring_in_*` of
  `u_phase4` (711.3 against 650 ps and 244.4 against 180 ps: the two budgets add up to 830 of the 904 ps cycle and
  leave nothing for the 140 um hop between them). The ring budgets need the
  partition's own ring paths shortened, which is a partition rebuild.
- clk_f insertion: met by 0.2 ps in `top-route-16` (594.8 ps) with the
  trunk offset of `top-cts-8`; 605.6 ps in `top-route-15`. The latest flop
  is a reset copy behind RVT pads in both.
- `top-route-16` has no sign-off verdict yet.
- The `ctl_take` strobes change every clk_f cycle while the partitions'
  clock is gated, and they cannot be held there without a change inside the
  partition.
- The partition's Liberty views carry no derate and no input slew on their
  setup checks. The top's flow adds 15% to them, sign-off reads them as
  they are.
- The constraints refer port delays to the register nearest the mean clock
  arrival. In the flow and in sign-off the partitions are views, so the
  top's registers alone set that mean; flat, the partitions' flops do, and
  the DAC ports' hold differs by more than 40 ps between the two
  (`top-route-13`).
- The flow's tree-stage shift repair and stage reports still read the
  platform's clock gate views.
- `doc/pins.rst` and the integration guide describe the hand-off of
  `release-1.0`; `make handoff` was exercised on `top-route-12` into a
  scratch folder (manifest of 23 files at 19fade7, none dirty). The top's
  pins stand interleaved along the edges.
- The cell count is about twice the plan's estimate (see `runs/size.rst`).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review table, integration guide, pin order and port budgets (generated), crossing report, idle-power report, release notes |
| `rtl/` | Verilog, one module per file |
| `model/` | bit-exact reference model, SNR run, vector writer |
| `tests/cases/` | vectors written by `model/make_cases.py` |
| `tb/` | self-checking testbench and SRAM model |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations and the project's Tcl hooks |
| `checks/` | the project's own timing, target and simulation checks |
| `signoff/` | sign-off configurations, locked limits, bump feed points, pending items |
| `runs/` | run table, run records, sign-off record and layout pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and OpenROAD-flow-scripts (`$FLOW_HOME`, default `/opt/orfs/flow`) with its
ASAP7 platform, OpenROAD and OpenSTA, Yosys, Verilator, Icarus Verilog,
KLayout and Python 3 with NumPy.

## Commands

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's self-test, `signoff run --only lock,design,bench` at
both levels, the mutants and coverage check, the partition flow through
placement with its floorplan and scan check, and `signoff run --early` at
both levels (the top's against views written from the placed partition).

Other targets:

| target | what it does |
|---|---|
| `make phase-views` | partition to GDS, final database, SPEF and one Liberty view a corner |
| `make top-final` | top from synthesis to GDS, with the routed repair stage (`make top-eco`), final database and SPEF, on the partition's views |
| `make signoff-phase`, `make signoff-top` | the whole sign-off run of one level |
| `make signoff` | the partition built, then its sign-off run and own checks beside the top's build, then the top's sign-off run beside its own checks, with one verdict a line and a summary, logged in `build/signoff_run/`; `SIGNOFF_RUN_FLAGS=--release` runs both levels' `signoff run` under the release bars; 6 h 35 min from an empty build folder in `release-1.0` |
| `make checks` | own timing, skew, insertion, window, SLVT and utilization reports (`CHECK_LEVEL=phase` or `top`) |
| `make checks-sim` | own scan shift, four-state start-up and idle power checks |
| `make checks-sim-demos` | the bad inputs that each own simulation check must catch |
| `make power-sources` | write the top's bump feed points from its grid |
| `make handoff HANDOFF_RUN=run` | both levels' GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, stand-alone SDC of each mode, pin order, port budgets and a manifest in `build/handoff`, and `doc/pins.rst`; `HANDOFF_PHASE_RUN` names the partition's run if it differs |
| `make phase-check`, `make top-check-floorplan` | hold each placed level to its floorplan targets |
| `make sim` | the bench under Verilator, outside sign-off |
| `make model-snr` | the fixed-point path against double precision |
| `make cases` | write the vectors again |

The routed stages pin their thread counts (four for the partition's tree and
route, twelve for the top), because a stage repeats exactly only at the count
that made it. `build/` is a work folder and is never committed. Each stage
reruns only when the content of its inputs changes.
