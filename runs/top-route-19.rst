top-route-19: both levels rebuilt with the capture enable of ea21efc
=====================================================================

.. image:: images/top_route_19.png

Why
---

A bench sequence showed that the capture buffer's address 0 changed while a
capture waited for its slot start and ``rst_n`` then cleared the capture,
although the SRAMs must keep their contents over ``rst_n``. The SRAM write
enable was ``(capture_pending && !readout_running) || capture_busy`` with
the address at 0 while pending, so every pending group was written there,
and the clk_h edge at which the reset acts still wrote. Commit ea21efc
takes the enable from the capture's start condition or ``capture_busy``,
and off while ``rst_h`` is high. The address select keeps the old term, so
``up_valid`` and ``up_slot`` reach only the 12 enable pins of the six
capture SRAMs, as ``up_valid`` already reached their write data.

The capture bench run gained three sequences, each a full capture, a second
capture armed, ``rst_n`` while it waits, and a readout of all 1,536 words
compared with the bench's copy: invalid groups with a random ``up_slot``,
valid groups carried through the reset, and a slot-start group at the clk_h
edge at which the clk_h reset acts (the bench checks that edge). Each
sequence fails on the old enable (word 0 of the readout), the last also on
an enable qualified by ``up_valid && up_slot`` without ``rst_h``, and all
pass on ea21efc. Every bench run passes, and the sign-off groups lock,
design, bench, coverage and mutants passed on the RTL (100% lines and
branches, the three survivors listed in the README).

Run
---

The machine's work folder was empty. ``make phase-views`` built the
partition from the files of 2b24785, which ea21efc leaves as they are
(synthesis 172 s, floorplan 71 s, placement 513 s, tree 651 s, route 5,844
s, final 356 s, views 177 s). ``make signoff`` from be5bfce, whose RTL,
constraints and flow are those of ea21efc, then found the partition up to
date and ran its sign-off run and own checks beside the top's build
(``top-final`` at twelve threads). The later commits change documents only.

Partition
~~~~~~~~~

``signoff run signoff/dpd_phase.toml`` ended::

    PASS  record       20 of 20 items passed, 0 s
    figures: ... cell_area_um2=7055.3 wire_length_um=2.1071e+05 power_mw=27.81 period_ns=0.90422 setup_slack_ns=0.015384 hold_slack_ns=0.007481 ...
    SIGNOFF PASS dpd_phase: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

These are the figures of ``phase-signoff-4`` (setup +15.4 ps, hold +7.48
ps, 27.81 mW, 7,055.3 um2), so the partition's flow repeated on this
machine. Its own checks (``checks-phase``, scan, four-state start-up and
idle power) passed.

Top
~~~

The top's stages from ``make signoff`` (``build/signoff_run``), at twelve
threads beside the partition's sign-off run and own checks:

===================  =========  ==================================================
stage                time (s)   result
===================  =========  ==================================================
synthesis            43
floorplan            79
placement            580        setup +34.4 ps (clk_f, SS), placement parasitics
tree                 1,202      setup +26.3 ps, hold +18.9 ps (clk_f)
route                4,891      global route without overflow, 0 markers after
                                detailed route
routed repair        4,544      before: setup -7.8 ps, hold -20.4 ps, 10 slew pins
slew                 58
final                785        setup +15.3 ps (clk_f, SS), hold +7.5 ps (clk_q,
                                FF), functional mode on the views
===================  =========  ==================================================

The routed repair reported::

    ECO plan shift fast: 17 endpoints listed under 20 ps of hold, 165 other endpoints, worst -80.5 ps
    ECO: 17 scan endpoints take hold cells
    ECO: 157 functional endpoints take hold cells
    ECO: 107 lead pads in front of 25 register roots, 108 RVT pads swapped to BUFx2_ASAP7_75t_SL
    ECO: 300 hold cells on 174 endpoints (15 short of setup, 1 held), 9 slew cells on 9 long and 0 wide nets

With the plan of e1aecc6 the shift mode lists scan endpoints only, 17
here. The final stage's report gives the shift mode at FF a hold miss of
-36.3 ps at 132 endpoints, from ``adapt_in_data`` to the write data of the
library SRAMs (``u_library.u_sram_a``, ``u_sram_b``)::

    0.0  254.0 ^ input external delay
             362.7 ^ u_library.u_sram_b.u_ram/wd_in[6] (fakeram_256x64)
    339.1  339.1   clock network delay (propagated)
                             -36.3   slack (VIOLATED)

In shift mode these inputs are timed against clk_f, whose reference
register arrives 85 ps ahead of the library SRAMs' clock pins at FF. They
are not scan endpoints, so the shift plan counts them among the 165 other
endpoints, and the functional plan does not list them, because their
functional hold slack is positive. The sign-off run does not time them
("mode shift only shifts scan chains, and was not searched").

``signoff run signoff/thetford_dpd.toml -j 7`` started at the final
stage's end, beside the own checks. When the records were written, 22
groups had ended, 8 minutes in::

    FAIL  electrical   7 of 13 items passed, 79 s
        fail slew/func/SS: 3 pins over; worst wire10372/A 0.3655 ns (at most 0.32), wire10222/A 0.3388 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 79 s
    PASS  crossings    9 of 9 items passed, 193 s
    PASS  bench        16 of 16 items passed
    PASS  clocks       22 of 22 items passed, 435 s
    PASS  gatesim      24 of 24 items passed, 440 s

Lock, size, structure, design, equivalence, parasitics, slack, corners,
placement, crossings, grid, bench, rtl, coverage, power, clocks,
constrained, exceptions, macros, gatesim and sdc passed. Routing, LVS,
IR, mutants, DRC, levels and record were still running and end with the
session's stop. Electrical failed on slew at three pins.
The two worst are the inputs of the buffers ``wire10372`` and
``wire10222``, whose nets (``eco_slew_net_31521477`` and
``eco_slew_net_31721479`` in the final netlist) come from the routed
repair's half-way splits of long nets. Split, they still miss 320 ps. The other groups, the own
top checks, the power simulation and the scan shift did not run.

The new enable path on the placed top (placement parasitics, ideal clocks),
from a report session on ``3_6_place_repair_timing.odb``:

==========================================  =============  ============
path                                        setup, SS      hold, FF
==========================================  =============  ============
``up_valid``, ``up_slot`` to ``ce_in``,     +249.3 ps      +79.9 ps
``we_in`` (12 pins)
``up_valid`` to ``wd_in`` (384 pins)        +247.6 ps      +26.8 ps
any start to ``ce_in``, ``we_in``           +249.3 ps      +33.4 ps
==========================================  =============  ============

The worst enable path runs from ``up_valid`` (810 ps of input delay)
through seven cells to ``u_capture.u_sram0``'s ``ce_in`` at 1,454.1 ps,
against 1,703.4 ps required (50 ps of SRAM setup and 55 ps of
uncertainty on the 1,808.4 ps clk_h cycle).

Open
----

- The top at ea21efc is not signed off. Its sign-off run failed
  electrical on three slew pins behind the repair's half-way splits.
  Twenty-one other groups passed, and seven did not end.
- The shift mode's hold at FF from ``adapt_in_data`` to the library SRAMs
  (-36.3 ps, 132 endpoints in the flow's report) needs hold cells that the
  shift plan now leaves out. The 85 ps between the shift reference register
  and the SRAM clock pins at FF needs tracing too.
- The own top checks, the power simulation and the scan shift have not run
  on this database, so flat timing, skew, insertion, windows, budgets and
  idle power are unmeasured at ea21efc.
- The enable path was reported on the placed database only. The sign-off's
  slack group passed on the routed one.
