top-route-22: long slew splits along the routed path
====================================================

.. image:: images/top_route_22.png

Why
---

``top-route-21``'s sign-off failed electrical on one pin, ``wire10222/A``
at 338.9 ps at SS (limit 320 ps). The pin is the load of the upper piece of
net16932, which the routed repair split once. The repair put the split
cell half-way along an L between the net's ends, horizontal leg first:
that point lay inside ``u_phase5`` and was moved to the partition's south
edge at (260.0, 174.5). The net itself ran 175.8 um round the west side of
``u_phase5``, on M2 to M4, from ``wire16937`` at (193.1, 173.6) to
``wire10222`` at (260.0, 264.1). Its upper piece, 90 um straight across
the partition, whose obstructions cover M1 to M6 under the top's M7
ceiling, was routed 203.9 um round the partition's east side, 111.4 um on
M4 and 88.4 um on M5 (probe of ``top-route-21``'s final database).

The same probe found the other splits uneven too: of the ten split nets,
the pieces on the driver's side had 0.3 to 169.0 um of routed wire and
those on the loads' side 54.6 to 203.9 um, where the moved points sat at
partition edges near one end.

Change
------

Commit bf91d18 changes the routed repair (``top_eco_insert.tcl``,
``TOP_ECO_SLEW_SPAN`` in the flow configuration). A long net near the
slew limit (at most 24 loads) now takes its split cells along its own
routed path, read from the database's wire, from the driver to the worst
load: one cell for each 120 um of that path past the first, at least one,
spread evenly. Where a net has no wire in the repair's database, the L
between its ends is still used.

Run
---

The routed repair, slew and final stages at twelve threads from bf91d18,
in a checkout of its own (``git worktree``) on a copy of
``top-route-21``'s work folder, so the routed databases are those of
``top-route-19``. The partition's folder is the main work folder's. Then
``make signoff-top-items``: the top's sign-off run (``-j 7``) beside the
own checks. The repair started beside the third sign-off run of
``top-route-20`` and ran at lower priority.

===================  =========  ==================================================
stage                time (s)   result
===================  =========  ==================================================
routed repair        6,739      0 violations after its detailed route
slew                 66         before: 1 pin over 320 ps; after 7 flavour swaps:
                                none
final                1,102      flow's report: setup clk_f +16.1 ps, clk_q -5.5 ps
                                (15% derate on the partitions' setup checks), SS;
                                hold +7.7 ps (clk_q, FF), functional mode
===================  =========  ==================================================

The insert step reported::

    ECO: net net16932 split by 1 cells along its routed path of 175.8 um, at (184.0,252.2), for 1 of its 1 loads (371.5 ps at slow)
    ECO: net scan_in_buffer_16_y split by 2 cells along its routed path of 314.3 um, at (327.5,16.7) (327.5,121.5), for 1 of its 1 loads (409.6 ps at slow)
    ECO: net net10538 split by 1 cells along an L between its ends of 152.3 um, at (226.8,76.5), for 3 of its 3 loads (357.0 ps at slow)
    ECO: 11 slew cells on long nets
    ECO: 123 lead pads in front of 27 register roots, 108 RVT pads swapped to BUFx2_ASAP7_75t_SL
    ECO: 470 hold cells on 241 endpoints (17 short of setup, 1 held), 0 slew cells on 0 wide nets

Eight nets took one cell on their routed path, ``scan_in_buffer_16_y``
two, and net10538, which had no wire in the repair's database, one on the
L. In the final database the pieces of the nine nets split along their
path have 81.0 to 111.4 um of routed wire, but for the last piece of
``scan_in_buffer_16_y`` (52.1 um, to its hold chain); net16932's are 94.6
and 96.4 um, along the channel west of ``u_phase5``. net10538's pieces
have 169.2 and 54.6 um, as in ``top-route-21``. The counts of lead pads
and hold cells are those of ``top-route-21``.

The flow's final report in the shift mode gives -25.8 ps of hold at FF at
98 endpoints, the library SRAMs' write data from ``adapt_in_data``, as in
``top-route-20`` (-25.5 ps); it reads the platform's clock gate views.

Sign-off
~~~~~~~~

The first sign-off run (``-j 7``, in the worktree beside the own checks)
ended after 4,165 s::

    PASS  electrical   13 of 13 items passed, 139 s
    PASS  slack        36 of 36 items passed, 139 s
    PASS  drc          3 of 3 items passed, 4159 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail dpd_phase: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL thetford_dpd (not signed off): 28 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults

Every design group passed, electrical with no slew pin over the limit and
slack with setup +19.7 ps and hold +11.5 ps. The levels group found no
sign-off run of the partition in the worktree's ``build/signoff``, which
had been emptied before the run; the partition's run of ``top-route-20``,
on the same partition GDS, is in the main work folder. The lock group was
not applicable there: the worktree has no copy of the specification's lock
beside it to compare with.

The work folder was then copied into the main work folder (the
``top-route-20`` folder kept aside), and a second sign-off run
(``-j 7``, alone) at commit bf91d18 judged the same database there, with
the partition's sign-off run of ``top-route-20`` beside it in
``build/signoff``, and ended after 4,004 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 108 s
    PASS  slack        36 of 36 items passed, 109 s
    PASS  clocks       22 of 22 items passed, 472 s
    PASS  lvs          7 of 7 items passed, 893 s
    PASS  routing      5 of 5 items passed, 1532 s
    PASS  drc          3 of 3 items passed, 4004 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... power_mw=254.2 period_ns=0.90422 setup_slack_ns=0.01972 hold_slack_ns=0.011515 timed_endpoints=13204 exceptions=22 excepted_endpoints=718 max_delays_ns=14.521
    SIGNOFF PASS thetford_dpd: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``top-route-22`` ended SIGNOFF PASS: setup +19.7 ps, hold +11.5 ps, and
the mutants group passed with the three survivors listed in the README. After
the copy, ``make top-final`` and ``make phase-views`` at main found every
stage's inputs unchanged.

Own checks
~~~~~~~~~~

``make checks CHECK_LEVEL=top``, at SS unless noted, then the scan shift
and the power simulation:

=========================================  ================  ================
figure                                     ``top-route-21``  ``top-route-22``
=========================================  ================  ================
flat setup, func                           +13.6 ps          +13.6 ps
flat hold, func FF / shift FF              +7.5 / +7.5 ps    +7.5 / +7.5 ps
budget groups missed                       13                13
skew clk_f / clk_h / clk_q, SS             78.7 / 48.8 /     78.1 / 48.9 /
                                           72.6 ps           70.7 ps
skew clk_f / clk_h / clk_q, FF             64.5 / 62.3 /     64.3 / 62.3 /
                                           92.0 ps           90.6 ps
insertion clk_f / clk_q, SS                583.0 / 633.9 ps  583.0 / 632.1 ps
top clk_f and clk_q window, SS / FF        113.8 / 56.7 ps   114.2 / 57.4 ps
partitions' clk_f and clk_q windows, SS    7 over 60 ps      7 over 60 ps
                                           (60.1 to 73.7)    (60.1 to 71.3)
scan shift, 17 chains                      pass              pass
idle against full load, SS                 not ended         14.7% (1.861 of
                                                             12.616 mW)
=========================================  ================  ================

SLVT share (13.6% at the top) and utilization pass. The budget groups
missed are the ``ring_in_*`` maximums of ``u_phase0`` and ``u_phase4``,
the ``ring_out_*`` maximum of ``u_phase3`` and minimum of ``u_phase7``,
the ``out_*`` minimums of ``u_phase4`` to ``u_phase7``, the ``rst_f``
maximum of ``u_phase4`` (405.1 against 405 ps) and the ``rst_f``
minimums at FF of ``u_phase0``, 1, 6 and 7 (35.6 to 39.8 against 40 ps).
The top's clk_f and clk_q window at SS runs from ``u_swap.fired[1]``
(clk_f, 466.2 ps) to ``u_swap.swap_pending[0]`` (clk_q, 580.4 ps).

Open
----

- The clones of register roots take the repair's most pads (eight) and
  stay early; the top's clk_f and clk_q window at SS, and the flow's
  derated clk_q setup from ``u_swap.fired[1]`` (-5.5 ps).
- The partitions' clk_f and clk_q windows at SS.
- Thirteen budget groups.
