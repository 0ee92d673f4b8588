top-cts-8: the clk_f trunk aimed 15 ps ahead of the divided clocks, judged at global route
==========================================================================================

Why
---

The clk_f insertion of ``top-route-14`` missed its 595 ps limit by 6.5 ps
(601.5 ps at SS, own check), while every partition's crossing window had
room on one side. In the own window tables of ``top-route-14`` (functional
mode, flat) the latest flop of every partition window is a clk_f flop at
both corners (``u_phase2``: clk_h window 54.7 ps at SS and 59.0 ps at FF,
``u_input.sample[7]`` latest), with one exception at SS (``u_phase4``'s clk_q
window, 19.4 ps, whose latest flop is a clk_q flop). The tree hook aligns the
three trunks on the mean of their SS and FF arrivals at the partition pins,
which puts two pads on clk_f ahead of the clock unit's mux. Shifting every
clk_f arrival of those tables 20 ps earlier at SS and 10 ps earlier at FF,
and leaving the divided clocks' as they are, gives partition windows of at
most 39.4 ps at SS and 49.0 ps at FF; this is an estimate from the tables of
the routed run, not a timing run.

Change
------

On top of dae0e76 (the pads of ``top-cts-7`` included):

- ``TOP_TRUNK_OFFSETS = clk_f -15``: the tree hook aims each listed clock
  that many ps, as a mean of both corners, from the others' common goal;
- the goal comes from the trunks that carry no pads of their own. A first
  tree with the offset alone came out with clk_h 17 ps later at its pins
  (374.2 against 357.0 ps): after the registers' pads the second alignment
  took clk_f's overshoot of its goal (312.0 against 306.0 ps, one pad's
  step) as the new goal and padded clk_h to it.

Run
---

``make top-cts`` at twelve threads in a work folder of its own, from the
placement of ``top-route-10``, then the flow's global route with its repair
hook and the functional stage report at three threads. The tree took 909 s.
The hook's log::

    Trunk clk_f: 1 pads at u_clock.u_mux_f.u_cell/A1, mean of corners 312.0 ps against 306.0 ps
    Trunk clk_h: 0 pads at trunk_clk_h_root/A, mean of corners 321.0 ps against 321.0 ps
    Trunk clk_q: 1 pads at trunk_clk_q_root/A, mean of corners 324.5 ps against 321.0 ps

Global routing ended without overflow (611,761 um). Against the global route
of the current main build (``top-cts-7``'s tree at twelve threads, the start
of ``top-route-15``), from the flow's stage reports:

=============================================  ==================  ==================
figure (global-route parasitics)               ``top-route-15``    ``top-cts-8``
=============================================  ==================  ==================
partition clk_f pins, mean, SS / FF            400.4 / 277.2 ps    385.4 / 268.4 ps
partition clk_h pins, mean, SS / FF            364.9 / 293.0 ps    365.7 / 293.7 ps
partition clk_q pins, mean, SS / FF            372.3 / 293.5 ps    372.2 / 293.5 ps
flat clk_f arrival by the views, latest, SS    584.6 ps            568.7 ps
clk_f setup WNS, func SS                       +18.1 ps            +3.7 ps
clk_h / clk_q setup WNS, func SS               +20.0 / +39.5 ps    +38.3 / +42.0 ps
clk_f hold WNS, func FF                        +19.2 ps            +19.2 ps
hold buffers                                   4,448               4,435
=============================================  ==================  ==================

clk_f moved 15.0 ps earlier at SS and 8.8 ps at FF, the divided clocks
stayed within 0.8 ps. The worst clk_f setup path is in both runs
``u_clock.ctl_take[0]`` into ``u_phase0/ctl_take[0]``: its launch moved 16.5
ps earlier and its capture 14.8 ps, and the last wire of its buffer tree,
into ``u_phase0``, took 31.6 ps where ``top-route-15``'s global route gave it
16.7 ps; the repair's buffers of that net came out in other places.

Result
------

The offset moves clk_f and its registers by the amount asked, and the
insertion would fall by about 15 ps if routing kept the shift. It is
committed (main after dae0e76) and not yet routed in detail; the routed
repair and sign-off will measure it.
