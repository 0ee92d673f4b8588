top-route-17: lead pads in the routed repair
============================================

.. image:: images/top_route_17.png

Why
---

``top-route-15`` and ``top-route-16`` missed the clk_f skew at FF and the
flat hold at the DAC ports, both set by top flops that arrive early at FF.
Their records put this down to the RVT clock pads. The reports of
``top-route-16`` show a larger cause. Between global route and the final
database the top's clk_f registers moved 40 to 60 ps earlier at SS while
the partition clock pins stayed within 3 ps:

=========================  =====================  ===================
flops                      global route, SS / FF  final, SS / FF
=========================  =====================  ===================
``u_gather`` (1,313)       542.5 / 353.2 ps       481.6 / 308.4 ps
``u_swap`` (7)             540.6 / 344.8 ps       503.7 / 321.6 ps
partition clk_f pins       382.8 to 388.7 ps      376.6 to 400.0 ps
=========================  =====================  ===================

A clock path of ``u_gather.dac_b_data[178]`` was reported on both
databases. The lead repeaters' nets carry 19.3 to 23.5 fF in the global
route's estimate and 10.7 to 12.1 fF in the extracted parasitics, and
each lead leg takes 34 to 36 ps against 22 to 24 ps. The leads are routed
with twice the default spacing (the lead rule of the route stage), which
the estimates do not see, so they count the full coupling to neighbours.
The tree stage pads the leads against those estimates. The trunks, at
default spacing, came out as estimated. The drift grows with the lead's
length: from the tree stage's estimate to the routed database, the
``u_gather`` roots moved -38 to -47 ps at SS, ``u_wrap`` -26 ps,
``u_swap`` and the strobes -19 ps, and the roots beside the clock unit
within 3 ps.

The partitions' flops sit, on average, at the mean arrival of their clock
pins plus the middle of the view's clock tree bounds. On ``top-route-16``
that came within 1 ps of the own flat check's mean at both corners (SS
525.5 ps, FF 373.7 ps for clk_f).

Change
------

The routed repair's plan lists, in each functional
corner, the partitions' mean flop arrival for each clock and every top
flop behind a register root with its mean clock arrival, and the setup and
hold paths between roots. The insert step gives each root whose flops lie
ahead of the partitions' flops BUFx2 pads in SLVT at its input, as many
as bring the mean of its SS and FF lags nearest to zero, no later than
40 ps after the partitions' flops at SS. Setup paths bound the pads by the
difference of pads at their two ends, and hold paths that the pads take
under the margin join the hold endpoints. Commits 180ec15, 52de727,
6aad78f and 957322b; the last two fix a failed first pad run (RSZ-3017 on
a second pad at a held net).

Run
---

The routed repair, slew and final stages at twelve threads from 957322b,
in a checkout and work folder of their own, on the routed database of
``top-route-16`` (a copy of its work folder). The repair's threshold swaps
and plans ran as a stage; its insert step failed twice, was fixed, and
was then run on its own on those plans with the fixed script, after
which the stage's hash was written from the same inputs and ``make
top-final`` found the stage up to date. The repair reported::

    ECO plan func slow: the partitions' clk_f flops at 530.4 ps
    ECO plan func fast: the partitions' clk_f flops at 377.4 ps
    ECO: root registers_clk_f_gated_u_gather_1_root, 657 flops, 48.5 ps early at SS and 69.9 ps at FF: 5 pads
    ECO: root registers_clk_f_root_u_clock_root, 16 flops, 5.4 ps early at SS and 87.3 ps at FF: 2 pads
    ECO: 465 hold paths that the lead pads take under the margin
    ECO: 84 lead pads in front of 29 register roots
    ECO: 402 hold cells on 293 endpoints (0 short of setup, 1 held), 8 slew cells on 4 long and 1 wide nets

The repair's detailed route ended with 0 violations. The flow's final
report (views) gives clk_f setup +1.7 ps at SS (``u_clock.ctl_take[0]``
to ``u_phase4``) and hold +9.1 ps.

Sign-off
--------

``signoff run signoff/thetford_dpd.toml -j 7 --out build/signoff/thetford_dpd``
in the main work folder, beside the own checks and the routed repair of
``top-route-18``. It took 4,336 s to its DRC group's end and ended::

    PASS  slack        36 of 36 items passed, 99 s
    FAIL  clocks       21 of 22 items passed, 459 s
            fail port_skew/func/FF/clk_f: 0.046536 ns (at most 0.045211), u_clock.phase_q$_DFF_P_/CLK at 0.3051, mean 0.3516; 2 of 452 port registers over
    PASS  lvs          7 of 7 items passed, 752 s
    PASS  ir           2 of 2 items passed, 888 s
    PASS  routing      5 of 5 items passed, 1182 s
    PASS  mutants      2 of 2 items passed, 1613 s
    PASS  drc          3 of 3 items passed, 4336 s
    figures: ... setup_slack_ns=0.007672 hold_slack_ns=0.008469 ...
    SIGNOFF FAIL thetford_dpd (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults

Setup +7.7 ps and hold +8.5 ps, the worst clock slew 57.1 ps and the
static drop 1.35% pass. The clock group fails on the spread of the port
registers' clk_f arrival at FF: the DAC registers moved 40 to 50 ps later
there, and the clock unit's port registers behind
``registers_clk_f_root_u_clock_root``, which took two pads for an SS lag
of 5.4 ps and an FF lag of 87.3 ps, stayed at 305.1 ps against a mean of
351.6 ps. ``top-route-17`` is not signed off.

Own checks
----------

``make checks CHECK_LEVEL=top`` with two jobs, the power simulation and the
scan shift in the main work folder, at SS unless noted.

=========================================  ================  ================
figure                                     ``top-route-16``  ``top-route-17``
=========================================  ================  ================
flat setup, func                           +11.4 ps          -5.7 ps (2
                                                             endpoints)
flat hold, func FF / shift FF              -9.7 / -7.2 ps    +7.5 / +7.5 ps
budget groups missed                       11                17
skew clk_f / clk_h / clk_q, SS             81.8 / 69.0 /     67.2 / 59.0 /
                                           71.2 ps           57.9 ps
skew clk_f / clk_h / clk_q, FF             111.1 / 83.3 /    88.4 / 73.2 /
                                           82.5 ps           63.5 ps
insertion clk_f, SS                        594.8 ps          616.0 ps
crossing windows over 60 ps                none              top clk_f and
                                                             clk_h at FF,
                                                             63.0 ps
idle against full load, SS                 14.5%             14.5% (1.820 of
                                                             12.517 mW)
scan shift, 17 chains                      pass              pass
=========================================  ================  ================

The FF skew and the flat hold are met, and every clk_f top root ends within
30 ps of the partitions' flops at FF. The price is at SS, where the pads
to the mean of the two lags leave the roots up to 49 ps late:

- the clk_f insertion (616.0 ps, at ``u_wrap.ring_valid_out``);
- the flat setup (-5.7 ps) and the view's +1.7 ps, both on
  ``u_clock.ctl_take[0]`` to ``u_phase4``, whose clock arrives at 594.1
  ps;
- the output minimums of ``out_*`` at ``u_phase4`` to ``u_phase7``
  (-65.6 to -93.1 ps against -35 ps) and of ``ring_out_*`` at
  ``u_phase7``, because the DAC and wrap registers that capture them now
  clock later than the partitions' flops, and the ``ctl_swap_*`` and
  ``ctl_take`` maximums at ``u_phase0`` and ``u_phase4``;
- the top's clk_f and clk_h window at FF, from ``u_clock.valid_h`` (clk_h,
  291.6 ps, unpadded) to ``u_swap.slot_stage[0]`` (clk_f, 354.6 ps).

Open
----

``top-route-17`` is not main's best top: ``top-route-16`` stays the signed
off reference. ``top-route-18`` takes the same database with swaps of the
RVT pads as a second lever, aimed at both corners within 10 ps at SS.
