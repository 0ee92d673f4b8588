release-1.0: the release run from a clean checkout
==================================================

.. image:: images/top_route_9.png

A clean clone of commit d054c9e, whose ``build`` folder was a link to a
new, empty folder, ran::

    make signoff SIGNOFF_RUN_FLAGS=--release
    make handoff HANDOFF_RUN=release-1.0

from 2026-12-24 20:35 UTC, the hand-off once the top's final stage had
ended. With ``SIGNOFF_RUN_FLAGS=--release`` the sign-off run of each level
inside ``make signoff`` is ``signoff run signoff/NAME.toml -j N --release``,
and each level's ``report.json`` says ``"release": true``. The thread
counts were those of the committed makefiles: six for the partition's
early stages and four for its tree and route, eight for the top, four and
seven for the two sign-off runs, four for the hand-off.

The routed top that the final stage pictured is byte for byte the picture
of ``top-route-9`` (same checksum), so the picture above is that file.

For the first 30 minutes ``.ci/run`` ran beside it on another clean
checkout of the same commit (it passed in 1,806 s), and for about two hours
a partition build of an experiment, stopped at its detailed route. Two
partition detailed routes side by side ran about 1.7 times slower each than
one alone (the first optimization iteration took 26 min 49 s against 15 min
40 s in ``phase-signoff-3``), so the partition's route stage took 6,635 s
here against 4,111 s there.

Stage times
-----------

=============================  ===========
stage                          time (s)
=============================  ===========
partition synthesis            134
partition floorplan            64
partition placement            566
partition tree                 882
partition route                6,635
partition final stage          265
partition views                164
partition sign-off run         1,409
partition own checks           98 + 59 + 8 + 811
top synthesis                  42
top floorplan                  84
top placement                  652
top tree                       876
top route                      5,056
top routed repair              4,011
top slew stage                 47
top final stage                660
top sign-off run               3,578
top own checks                 1,133 + 180 + 1,600
hand-off (beside sign-off)     about 680
=============================  ===========

The top's build started 8,710 s after the start and ended 20,138 s after
it (2026-12-25 02:10 UTC).

Verdicts
--------

``make signoff`` printed one verdict an item (``build/signoff_run/verdicts.txt``)::

    phase-views            PASS  build/signoff_run/phase-views.log  (8710 s)
    signoff-phase          PASS  build/signoff/dpd_phase/report.json  (1409 s)
    checks-phase           PASS  build/checks/phase  (98 s)
    checks-sim-scan        PASS  build/checks_sim/scan_phase.log  (59 s)
    checks-sim-xcheck      PASS  build/checks_sim/xcheck.log  (8 s)
    checks-sim-power       PASS  build/checks_sim/power_phase.log  (811 s)
    top-final              PASS  build/signoff_run/top-final.log  (11428 s)
    checks-top             FAIL  build/checks/top  (1133 s)
    checks-sim-scan-top    PASS  build/checks_sim/scan_top.log  (180 s)
    checks-sim-power-top   FAIL  build/checks_sim/power_top.log  (1600 s)
    signoff-top            PASS  build/signoff/thetford_dpd/report.json  (3578 s)

and ended::

    signoff: not signed off, 2 of 11 items failed: checks-top checks-sim-power-top

so ``make signoff`` exited non-zero after 23,716 s (6 h 35 min, ending
2026-12-25 03:10 UTC). Both levels' sign-off runs passed under the release
bars; the two failed items are the own top checks whose misses are listed
below.

Partition
~~~~~~~~~

The partition's sign-off run under the release bars ended::

    SIGNOFF PASS dpd_phase: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with setup +15.5 ps (func, SS), hold +6.90 ps (FF), power 27.8 mW and the
record group 20 of 20. Once the clone's folder name is set aside, the final
netlist is that of ``phase-signoff-3`` line for line and the SPEF differs in
its date line only. Every figure in the run's ``report.json`` equals that of
the release-bar preview on ``phase-signoff-3`` except the RTL simulation
time (1.197 s against 1.062 s). The own checks' reports (timing, skew,
insertion, window, SLVT, utilization, scan shift, four-state start-up and
idle power) differ from those of ``phase-signoff-3`` only in paths, dates
and run times.

Top
~~~

The top's placement, route and repair repeated those of ``top-route-8`` and
``top-route-9``: the same half-perimeter wire length after detailed
placement (450,856.9 um), the same router iterations (7,950, 1,056, 903,
34, 1, 1 and 0 violations), 585,692 um of wire and 240,339 vias after the
route, the same 37 lines of the routed repair and slew stages (1,379 swaps
applied, the same ECO plans and hold cells, 5 slew swaps), and a final
netlist equal to ``top-route-9``'s line for line. The
final clock report is the same file.

The top's sign-off run under the release bars took 3,578 s (DRC 3,574 s of
it) and ended::

    SIGNOFF PASS thetford_dpd: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with setup +15.3 ps (func, SS), hold +14.1 ps (the worst over both modes
and all corners, shift at FF), static drop 1.35% (9.48 mV), power 254.3 mW,
the bench 16 of 16, gate-level simulation 24 of 24, mutants 29 of 30 (18
of 20 in control) and the record group 21 of 21. Every figure of its
``report.json`` equals that of the release-bar preview on ``top-route-9``
except the RTL simulation time (1.457 s against 1.316 s).

The own top checks gave the reports of ``top-route-9`` again (paths, dates
and run times aside), and so the same misses: flat setup -19.8 ps (func,
SS), flat hold -32.5 ps (func, FF), -20.8 ps (shift, SS) and -48.7 ps
(shift, FF), 11 budget groups, clk_q skew 113.4 ps at SS, clk_f and clk_q
insertion 675.6 and 723.1 ps at SS, and the SS clk_q windows of
``u_phase1``, ``u_phase3`` and ``u_phase4`` (67.3, 68.0 and 65.9 ps).
Scan shift passed through all 17 chains. The top's idle power was 15.4% of full load at SS (1.987 of
12.883 mW) and 11.1% at TT (1.654 of 14.923 mW), over 15% at SS as in
``top-route-9``.

Hand-off
--------

``make handoff HANDOFF_RUN=release-1.0`` wrote 23 files and the manifest
in ``build/handoff`` in about 11 minutes, beside the top's sign-off run.
Each view was read back as sign-off reads it::

    handoff_check: func worst setup 15.5 ps, worst hold 6.9 ps over all corners
    handoff_check: shift worst setup 4542.2 ps, worst hold 6.9 ps over all corners
    handoff_check: func worst setup 15.3 ps, worst hold 18.2 ps over all corners
    handoff_check: shift worst setup 831.5 ps, worst hold 14.0 ps over all corners

(partition, then top). Against the files of ``handoff-3`` (the hand-off of
``top-route-9`` and ``phase-signoff-3``): the netlists, LEFs, SDCs, pin
tables, port budgets, the partition's three Liberty views and the top's SS
view are equal byte for byte. The SPEFs differ in their date line only, and
the GDS files in the dates of their library and structure records only
(compared record by record). The top's TT and FF Liberty views list the
three setup arcs of ``rst_n`` and those of ``scan_en`` in another order,
with the same lines once sorted. ``doc/pins.rst`` changed only in the run
names it gives.

The manifest marks every file ``dirty``, because the target rewrote
``doc/pins.rst`` (its run names) before it wrote the manifest. The clone
had no other change. The manifest should record the state of the tree
before the target writes into it.

Comparison with the README
--------------------------

Every figure in the README's table of targets and in its open items was
read against this run's reports: the two sign-off ``report.json`` files,
``build/checks/phase``, ``build/checks/top`` and the own simulation logs.
Each equals the run's figure. The README now names this run for them, with
the closure run that first gave each figure. The rows that come from the
bench (samples per cycle 8, latency 12 clk_f cycles) are the figures of
both sign-off runs' bench groups here, and coverage is 100% of lines and
branches at both levels.
