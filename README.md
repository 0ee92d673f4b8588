# Thetford-DPD

Thetford-DPD is the digital predistorter of one transmit chain of a direct-RF
transmitter. It takes 16 complex samples per clk_h cycle from the upconverter,
forms a memory-polynomial basis for every sample and sends two predistorted
branches of 8 complex samples per clk_f cycle (1,105.92 MHz) to the DAC side.
It is built in ASAP7 as eight hardened phase partitions (`dpd_phase`) and a
top level (`thetford_dpd`) with eight `fakeram_256x64` SRAMs.

![routed phase partition](runs/images/phase_route_3.png)

The routed partition of `phase-signoff-1`; the routed top of `top-route-2`
is pictured in `runs/images/top_route_2.png`.

## State

The partition is signed off: `signoff run signoff/dpd_phase.toml` ran every
group in both modes and ended SIGNOFF PASS (`phase-signoff-1`). The top is
routed to GDS from the frozen RTL (`top-route-2`), and its whole sign-off
run in both modes passed 16 groups, among them the bench on the final
netlist, equivalence, crossings, DRC and LVS. It is not signed off: timing,
slew, clock placement and the static drop miss, and every miss stands in
`signoff/pending` with its figure. See "Open items" below.

RTL freeze is declared at commit bdda5cb. Later RTL changes need a reason
from a report, a review finding or a failing test. The top's die outline
that the specification's 52% starting utilization yields at that RTL is
357.48 x 536.22 um (191,687.9 um2). It comes from 97,383.8 um2 of standard
cells, SRAMs and partition outlines at synthesis (eight outlines of
129.683 x 87.218 um, eight SRAMs of 16.72 x 42.0 um and the top's cells),
over a 1.5:1 core of 353.16 x 529.74 um (187,083.0 um2, 52.05% after the
core is rounded to two rows), with margins of eight rows (2.16 um) at the
sides and 3.24 um at the top and bottom.

| target | limit | measured | run |
|---|---|---|---|
| samples per branch per clk_f cycle | at least 8 | 8 | bench `+test=workload` |
| latency, port to port at zero delay | at most 13 clk_f cycles | 12 | bench `+test=workload` |
| partition setup and hold, both modes, SS and FF | met | +7.7 ps setup (clk_f, SS), +7.7 ps hold (FF) | `phase-signoff-1` |
| top setup, sign-off | met | -329.6 ps (func, SS, 73 endpoints); `scan_out` outputs -347.7 ps | `top-route-2` |
| top hold, sign-off | met | -96.0 ps (SS and FF) | `top-route-2` |
| flat setup and hold, own check | met | setup -574.6 ps (func, SS); hold -96.0 ps (SS and FF), -114.5 ps (shift, FF) | `top-route-2` |
| SLVT share of cells | at most 28% | 9.8% partition, 19.7% top, 10.2% chip | own check on `phase-signoff-1` and `top-route-2` |
| partition utilization at start | 58% | 58.02% | `phase-place-1` |
| top utilization at start | 52% | 52.05% | `top-route-2` |
| skew per domain, flat | at most 100 ps | 726.2 / 374.2 / 586.3 ps (clk_f / clk_h / clk_q, SS); partition alone 25.1 ps clk_f | own check on `top-route-2`, `phase-signoff-1` |
| insertion delay from the pin, flat | 595 ps clk_f, 714 ps clk_h and clk_q | 807.3 / 763.9 / 955.8 ps (SS) | own check on `top-route-2` |
| clk_f against divided clocks at crossings | within 60 ps | within 60 ps inside every partition; 685.1 ps (clk_h) and 591.0 ps (clk_q) at the top's own crossings | own check on `top-route-2` |
| idle power against full load, standard cells | at most 15% | 4.5% at SS, 1.1% at TT, partition only | own check on `phase-signoff-1` database |
| static drop, partition | at most 1.0% | 0.19% at full load | `phase-signoff-1` |
| static drop, top | at most 2.0% | 4.70% VDD, 4.30% VSS, with each partition at 27.0 mW | `top-route-2` |
| scan shift through every chain | every bit returns after the chain length | partition: both chains; top: all 17 chains | own check on `phase-signoff-1`, `top-route-2` |
| no control output unknown after reset | none | none in 654 checks over 600 clk_f cycles | own four-state check at bdda5cb |
| coverage | 90% lines and branches | 100% and 100% | `make test` at 4802dc1 |

The bench and coverage figures come from `make test` on a clean checkout of
commit 4802dc1 with an empty home folder (18 min 38 s), which also passed
mutants, the partition's floorplan and scan check and both early runs.
Four survivors are listed:

| survivor | why no test catches it |
|---|---|
| scan bypass input of the clk_h mux inverted | matters only with `scan_mode` high, where the documents state nothing that a port shows at clk_h |
| drain count 24 read as 25 | the gate stays open one cycle longer, which no port shows; the specification asks for at least 24 |
| reset of `stage_valid` dropped in `u_phase6` and in `u_phase7` | at the specified minimum reset length the clk_f reset lasts at least 11 edges, the valid pipeline fills with zeros and the output valid is held low meanwhile, so no port shows the missing reset |

## Open items

Every miss of the top's sign-off run and of the own checks stands in
`signoff/pending` with its figure and reason. In short:

- The top misses setup and hold after routing. The leads from the clock
  unit to the register trees in the south came out about 1.7 times longer
  than their 120 um steps, so those trees are 150 to 250 ps late, and the
  `scan_out` ports of the lower partitions, the take and swap strobes and
  three partition `rst_f` inputs miss their functional-mode budgets across
  about 450 um from the north edge. Holding clock wires on M4 to M7 made no
  difference. Flat setup (-574.6 ps) is 245 ps worse than the top's timing
  on the partition views (-329.6 ps).
- The top's static drop is 4.70% against 2%, once each partition draws its
  27.0 mW through the top's mesh from bumps 50 um apart (review finding
  R17). The mesh and bump plan must be sized for it.
- The skew, insertion and crossing-window targets are missed at the top,
  partly because the clock unit's own registers are clocked 300 ps early by
  design. Slew on the long clock leads reaches 412 ps against 320 ps.
- The top's idle power needs a bench of its own.
- The cell count is about twice the plan's estimate (see `runs/size.rst`).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review table |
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
| `make top-final` | top from synthesis to GDS, final database and SPEF, on the partition's views |
| `make signoff-phase`, `make signoff-top` | the whole sign-off run of one level |
| `make checks` | own timing, skew, insertion, window, SLVT and utilization reports (`CHECK_LEVEL=phase` or `top`) |
| `make checks-sim` | own scan shift, four-state start-up and idle power checks |
| `make checks-sim-demos` | the bad inputs that each own simulation check must catch |
| `make power-sources` | write the top's bump feed points from its grid |
| `make phase-check`, `make top-check-floorplan` | hold each placed level to its floorplan targets |
| `make sim` | the bench under Verilator, outside sign-off |
| `make model-snr` | the fixed-point path against double precision |
| `make cases` | write the vectors again |

The routed stages pin their thread counts (four for the partition's tree and
route, six for the top), because a stage repeats exactly only at the count
that made it. `build/` is a work folder and is never committed. Each stage
reruns only when the content of its inputs changes.
