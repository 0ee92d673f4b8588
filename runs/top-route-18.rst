top-route-18: lead pads and pad swaps in the routed repair
==========================================================

.. image:: images/top_route_18.png

Why
---

In ``top-route-17`` the lead pads, counted to the mean of each register
root's SS and FF lags, met the FF skew and the flat hold but left roots up
to 49 ps late at SS (record beside this one). A pad in SLVT adds some 16 ps
at SS and 10 ps at FF. Swapping one of the RVT pads already ahead of a
root to SLVT takes some 8.5 ps at SS and 2.7 ps at FF, so a pad and a swap
together move a root about 7.5 ps later at SS and 7 ps at FF. With both,
a root can be moved at FF with little change at SS.

Change
------

The insert step of the routed repair (baee83e) chooses for each root the
number of added pads and of swapped RVT pads whose SS and FF lags end
nearest to zero, the larger of the two counting, no more than 10 ps late
at SS. Swaps are kept to clk_f roots, because an SLVT pad on the never
gated clk_h and clk_q leads counts in idle power. Setup and hold paths are
charged with the shift in ps, taken a quarter larger where it costs slack
and a quarter smaller where it gives slack.

Run
---

The routed repair, slew and final stages at twelve threads from baee83e,
in a checkout and work folder of their own, on a copy of ``top-route-17``'s
work folder. The threshold swaps were applied again to the router's
database (the step writes the same database from the same swap list), and
the insert step ran on its own on ``top-route-17``'s plans, which baee83e
does not change; the stage's hash was then written from its inputs and
``make top-final`` found the stage up to date. The insert step reported::

    ECO: root registers_clk_f_gated_u_gather_1_root, 657 flops, 48.5 ps early at SS and 69.9 ps at FF: 5 pads, 3 of 4 RVT pads swapped, -6.0 and 28.0 ps left
    ECO: root registers_clk_f_root_u_clock_root, 16 flops, 5.4 ps early at SS and 87.3 ps at FF: 8 pads, 14 of 14 RVT pads swapped, -3.6 and 45.1 ps left
    ECO: root registers_clk_f_gated_u_reset_root, 1 flops, 12.8 ps early at SS and 95.1 ps at FF: 8 pads, 13 of 14 RVT pads swapped, -4.7 and 50.2 ps left
    ECO: 469 hold paths that the lead shifts take under the margin
    ECO: 232 scan endpoints take hold cells
    ECO: 108 lead pads in front of 25 register roots, 101 RVT pads swapped to BUFx2_ASAP7_75t_SL
    ECO: 515 hold cells on 303 endpoints (29 short of setup, 1 held), 8 slew cells on 4 long and 1 wide nets

The repair's detailed route ended with 0 violations. The flow's final
report (views) gives clk_f setup -19.4 ps at SS (6 endpoints, all DAC
data inputs) and hold +14.6 ps.

Setup miss
----------

The worst path runs from ``u_phase0/out_b_data[5]`` to
``u_gather.dac_b_data[33]``, whose clock moved some 50 ps later and whose
data input took three hold cells (91 ps). The insert step printed
``u_gather.dac_b_data[33]$_DFF_P_/D takes 0 of 2 cells, for its setup
slack`` for its functional hold, yet the three cells came from the shift
mode: the plan listed every data input of a lead flop in shift mode, not
only the scan endpoints as its hold list does, and the insert step padded
those inputs against the shift setup slack of some 4.7 ns. The plan of
e1aecc6 lists shift-mode inputs at scan endpoints only. On this run's plans
the insert step's lead and hold counting, run alone in ``tclsh`` with the
root pad counts of the database, then lists 10 scan endpoints for hold
cells (232 before) and 210 endpoints in all (304 before). That plan and
insert have not been run through the flow.

Sign-off
--------

``signoff run signoff/thetford_dpd.toml -j 7 --out build/signoff/thetford_dpd``
in the main work folder, beside the own checks. It was stopped after 22
groups had ended, because the slack group had failed on the setup miss
above::

    FAIL  slack        35 of 36 items passed, 52 s
            fail setup/func/SS: -0.019402 ns (at least 0), u_phase0/out_b_data[5] to u_gather.dac_b_data[33]$_DFF_P_/D; 6 of 6048 endpoints miss, by 0.05616 ns in all
    PASS  clocks       22 of 22 items passed, 357 s
    PASS  bench        16 of 16 items passed, 383 s
    PASS  gatesim      24 of 24 items passed, 413 s

The clocks group, which ``top-route-17`` failed on the FF skew of the
clk_f port registers, passes. Routing, DRC, LVS, drop, mutants and the
later groups did not run. ``top-route-18`` is not signed off.

Own checks
----------

``make checks CHECK_LEVEL=top`` with two jobs in the main work folder, at
SS unless noted, then the power simulation and the scan shift (both pass).

=========================================  ================  ================  ================
figure                                     ``top-route-16``  ``top-route-17``  ``top-route-18``
=========================================  ================  ================  ================
flat setup, func                           +11.4 ps          -5.7 ps           -23.0 ps
flat hold, func FF / shift FF              -9.7 / -7.2 ps    +7.5 / +7.5 ps    +7.5 / +7.5 ps
budget groups missed                       11                17                15
skew clk_f / clk_h / clk_q, SS             81.8 / 69.0 /     67.2 / 59.0 /     56.6 / 50.5 /
                                           71.2 ps           57.9 ps           45.1 ps
skew clk_f / clk_h / clk_q, FF             111.1 / 83.3 /    88.4 / 73.2 /     75.5 / 83.2 /
                                           82.5 ps           63.5 ps           73.5 ps
insertion clk_f, SS                        594.8 ps          616.0 ps          593.2 ps
crossing windows over 60 ps                none              top clk_f and     top clk_f and
                                                             clk_h at FF,      clk_h at FF,
                                                             63.0 ps           68.2 ps
idle against full load, SS                 14.5%             14.5%             14.8% (1.873 of
                                                                               12.657 mW)
scan shift, 17 chains                      pass              pass              pass
=========================================  ================  ================  ================

Every skew and insertion target and the flat hold are met. The misses:

- the flat setup, on the DAC data inputs above;
- the top's clk_f and clk_h window at FF, from ``u_clock.valid_h`` (clk_h,
  282.4 ps) to ``u_swap.slot_stage[0]`` (clk_f, 350.6 ps): the clk_f roots
  now come 20 to 50 ps closer to the partitions at FF, and the ungated
  clk_h roots, which take no swaps, stay 64 to 66 ps early there
  (``registers_clk_h_u_clock_ports_root`` and
  ``registers_clk_h_u_reset_root`` took no pads, being on time or late at
  SS);
- 15 budget groups. The ``out_*`` minimums at ``u_phase4`` to
  ``u_phase7`` (-46.3 to -65.7 ps against -35 ps) and the ``ring_out_*``
  minimum at ``u_phase7`` are hold requirements of the top's capturing
  registers, which now clock within 10 ps of the partitions' flops at SS
  instead of 44 ps ahead; the ring hop from ``u_phase3`` to ``u_phase4``,
  the ``out_*`` maximum of ``u_phase0``, the ``rst_h`` maximum of
  ``u_phase7`` and the ``rst_f`` minimums at FF are as before.

Open
----

- Run the plan of e1aecc6 through the routed repair, then sign off.
- Give the ungated clk_h roots swaps too, or aim the clk_f roots' FF lag
  no closer than the clk_h roots', for the top's clk_h window at FF, and
  weigh the idle power of each SLVT pad there.
- The ``out_*`` minimums need min delay on the top's paths from the
  partition outputs to the DAC registers, planned against the budget.
- The tree stage still pads the leads against estimates that count twice
  the extracted capacitance; a correction by lead length there would leave
  the routed repair less to do.
