top-route-12: the second routed repair on top-route-10
======================================================

.. image:: images/top_route_12.png

Why
---

The top's sign-off on ``top-route-10`` missed setup by 3.1 ps, hold by 0.5 ps
at FF, slew at 5 pins and clock slew at 3 pins at TT, and its routing check
found one M4 spacing marker beside ``u_phase4``. Record ``top-route-11`` traces
each of them. That run's partition output buffers are taken back (7636c26);
this run makes the rest of its routed repair (fb2624a) alone.

Fix
---

The routed repair of fb2624a, as listed in ``top-route-11``: setup swaps to
10 ps of slack; functional hold cells from plans made one mode and corner a
session; hold chains spread along the route from their driver; slew nets
split by load group or by fanout; the driver of a clock net over 55 ps at TT
moved toward its loads; and, while the repair routes, the layer of a router
marker at a partition kept clear 0.1 um outside the partition's edge between
its pins.

Run
---

``make top-final`` at twelve threads from 7636c26, on the routed database of
``top-route-10`` (placement, tree and routing unchanged). The routed repair
took 4,765 s, the slew stage 49 s and the final stage 733 s. The repair
reported::

    Before repair: setup -17.9 ps, hold -8.9 ps, 19 pins over the slew limit, worst slew slack -42.2 ps
    ECO setup round 1: 71 paths short of the target, 23 cells swapped
    ECO: 27 threshold swaps
    ECO: 2971 cells moved to a slower flavour for leakage, 4058 taken back
    After repair: setup -0.9 ps, hold -8.9 ps, 6 pins over the slew limit, worst slew slack -11.0 ps
    ECO plan func fast: 3 endpoints listed under 3 ps of hold, 0 other endpoints, worst -0.6 ps
    ECO: 11 scan endpoints take hold cells
    ECO: 3 functional endpoints take hold cells
    ECO: net net9250 of 85 loads split into 4 groups (330.5 ps at fast)
    ECO: net net8712 of 93 loads split into 4 groups (300.6 ps at fast)
    ECO: 48 hold cells on 14 endpoints (0 short of setup, 1 held), 13 slew cells on 5 long and 2 wide nets
    ECO: clock net clknet_1_0_0_registers_clk_q_u_capture (67.1 ps at TT): clkbuf_1_0_0_registers_clk_q_u_capture moved, its longest wire from 81.3 to 59.5 um
    ECO: 59 placed cells moved by legalization or for clock slew, 141 nets to route again
    ECO: M4 beside u_phase4 kept clear in 50 stretches between its pins while routing

The repair's detailed route met 1,605 markers after its first pass and ended
with none. The slew stage found one pin over 320 ps and left none. The
flow's final report, functional mode (its two-corner session, whose port
delays refer to other registers than sign-off's)::

    clock     setup_wns    setup_tns  failing   hold_wns     hold_tns  failing
    clk_f          -0.9         -0.9        1       43.1          0.0        0     (SS)
    clk_h         229.4          0.0        0       -5.2        -84.7       45     (FF)

The setup endpoint is the ring hop ``u_phase3/ring_out_x[23]`` to
``u_phase4/ring_in_x[23]`` (41.9 fF, no top cell); the hold endpoints are
``up_*`` inputs into the capture SRAMs, as in ``top-route-10``.

Sign-off
--------

``signoff run signoff/thetford_dpd.toml -j 7``, alone on the machine (a
first run beside the own checks, the simulations and a CI run was ended by
the out-of-memory killer after its timing groups), with the four pending
rows of ``top-route-10``'s setup, hold, slew and clock slew removed. It
took 3,552 s to its DRC group's end and ended::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       22 of 22 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed, 3552 s
            note: the deck ran on 389 of the die's 1944 windows; --seed draws others
    PASS  record       21 of 21 items passed
    SIGNOFF PASS thetford_dpd: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup is +15.4 ps at SS and hold +1.2 ps at FF (``setup_slack_ns`` and
``hold_slack_ns`` of the run's report), the worst slew 298.4 ps at SS, the
static drop 1.35%. The router's rules pass: the marker beside ``u_phase4``
is gone. A timing session of the routed top at TT, made before sign-off,
gave a worst clock pin slew of 57.9 ps (``u_wrap.ring_valid_out``), and
``u_capture.read_bank[0]`` 34.4 ps (67.1 ps in ``top-route-10``). Mutants:
2 of 2 items, the three survivors listed as before.

Own checks
----------

``make checks CHECK_LEVEL=top``, the scan shift and the power simulation:

=========================================  ================  ================
figure (SS unless noted)                   ``top-route-10``  ``top-route-12``
=========================================  ================  ================
sign-off setup, func                       -3.1 ps           +15.4 ps
sign-off hold, FF                          -0.5 ps           +1.2 ps
sign-off slew, pins over 320 ps            5                 0
flat setup, func                           -15.5 ps          -15.6 ps
flat hold, func FF / shift FF              -5.2 / -3.8 ps    -4.2 / -2.7 ps
budget groups missed                       7                 7
skew clk_f / clk_h / clk_q                 95.6 / 75.9 /     96.3 / 75.9 /
                                           63.1 ps           63.7 ps
insertion clk_f                            622.7 ps          622.7 ps
crossing windows over 60 ps                64.4, 67.0,       64.3, 67.0,
                                           62.2 ps           62.9 ps
idle against full load                     15.1%             15.1%
SLVT share, top                            15.2%             15.1%
scan shift, 17 chains                      pass              pass
=========================================  ================  ================

The routed repair met every sign-off miss that it was aimed at, and the top
is at SIGNOFF PASS. The own checks' misses stand where ``top-route-10`` left
them, since the repair changes no clock tree and no partition hop.

Not checked
-----------

The flow's final report still times the ring hop at -0.9 ps, and flat timing
still misses it (ring_out 742.9 against 650 ps at ``u_phase3``, ring_in 280.9
against 180 ps at ``u_phase4``); sign-off's timing through the partition's
views passes it. Why the views' timing and the flow's differ on this pin
pair was not traced.
