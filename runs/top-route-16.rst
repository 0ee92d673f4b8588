top-route-16: the clk_f trunk 15 ps ahead of the divided clocks
===============================================================

.. image:: images/top_route_16.png

Why
---

``top-cts-8`` (record beside this one) moved the partitions' clk_f pins
15.0 ps earlier at SS at global route, for the clk_f insertion that
``top-route-14`` and ``top-route-15`` missed (601.5 and 605.6 ps against
595 ps). This run takes that tree through the whole flow of cf13580.

Run
---

``make top-final`` at twelve threads from cf13580, in a checkout and work
folder of its own, from the tree of ``top-cts-8``: the RVT pads of
8f101d3, the window pads of dae0e76 and the trunk offset. The route stage
took 6,275 s and the routed repair 5,172 s, both beside the routed repair,
sign-off and own checks of ``top-route-15``; the final stage 770 s. The
repair reported::

    Before repair: setup -2.3 ps, hold -11.7 ps, 5 pins over the slew limit, worst slew slack -20.6 ps
    After repair: setup 15.4 ps, hold -11.7 ps, 2 pins over the slew limit, worst slew slack -8.5 ps
    ECO plan func slow: 3 of 8 clk_f partition pins over 10 ps after the earliest (412.7 ps)
    ECO: 9 scan endpoints take hold cells
    ECO: 69 functional endpoints take hold cells
    ECO: 36 partition hops longer than 80 um take a repeater half-way
    ECO: 4 clock buffers moved
    ECO: 3 window pads on 3 crossing flops
    ECO: 121 hold cells on 78 endpoints (0 short of setup, 1 held), 8 slew cells on 4 long and 1 wide nets

The repair's detailed route ended with 0 violations. The flow's final
report (functional mode, views) gives clk_f setup +13.3 ps at SS and hold
+4.8 ps at FF (clk_f), shift hold +9.6 ps at FF, 732 clock buffers and
4,435 hold buffers.

Sign-off
--------

``signoff run signoff/thetford_dpd.toml -j 5`` was first started in the
main work folder with this run's database once its final stage had ended,
beside the own checks (four timing sessions) and the power simulation. It
passed lock, size, structure, design, placement, crossings, electrical,
parasitics, slack (36 of 36 items) and corners, and then the kernel ended
it for want of memory (a process of 10.9 GB).

The run was repeated on its own, ``signoff run signoff/thetford_dpd.toml -j 7
--out build/signoff/thetford_dpd``, started on its own; four flat timing
sessions and the routed repair of ``top-route-17`` ran beside its second
half. It took 3,601 s to its DRC group's end and ended::

    PASS  slack        36 of 36 items passed, 79 s
    PASS  clocks       22 of 22 items passed, 358 s
    PASS  lvs          7 of 7 items passed, 887 s
    PASS  ir           2 of 2 items passed, 1117 s
    PASS  routing      5 of 5 items passed, 1432 s
    PASS  mutants      2 of 2 items passed, 1555 s
    PASS  drc          3 of 3 items passed, 3601 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... setup_slack_ns=0.013305 hold_slack_ns=0.004772 ...
    SIGNOFF PASS thetford_dpd: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup +13.3 ps at SS and hold +4.8 ps, the worst clock slew 57.1 ps, the
static drop 1.35%; bench, gate-level simulation, equivalence and mutants
(the three survivors as before) passed. ``top-route-16`` is signed off.

Own checks
----------

``make checks CHECK_LEVEL=top``, the power simulation and the scan shift in
the main work folder with this run's database, at SS unless noted.

=========================================  ================  ================
figure                                     ``top-route-15``  ``top-route-16``
=========================================  ================  ================
flat setup, func                           +13.1 ps          +11.4 ps
flat hold, func FF / shift FF              -6.9 / -4.9 ps    -9.7 / -7.2 ps
flat hold endpoints failing, func / shift  53 / 30           131 / 79
budget groups missed                       9                 11
skew clk_f / clk_h / clk_q, SS             80.7 / 63.3 /     81.8 / 69.0 /
                                           72.6 ps           71.2 ps
skew clk_f, FF                             102.3 ps          111.1 ps
insertion clk_f, SS                        605.6 ps          594.8 ps
crossing windows over 60 ps                none              none (top clk_q
                                                             50.8 ps SS,
                                                             53.2 ps FF)
idle against full load, SS                 14.6% (1.797 of   14.5% (1.793 of
                                           12.333 mW)        12.341 mW)
SLVT share, top                            14.5%             14.4%
scan shift, 17 chains                      pass              pass
=========================================  ================  ================

The clk_f insertion is met, by 0.2 ps: its latest flop is again a reset
copy, ``u_reset.stage[2].rst_f_copy`` (555.4 ps nominal, 594.8 ps late).
At FF the latest clk_f flop is in a partition (``u_phase1``, 393.4 ps) and
the earliest the reset copy ``u_reset.stage[8].rst_f_copy`` (282.3 ps):
the skew of 111.1 ps and the flat hold misses at FF come from the RVT pads,
as in ``top-route-15``. With the earlier trunk the reset copies came 8.5 ps
earlier at FF (290.8 ps in ``top-route-15``), while the latest partition
flop at FF did not move (393.1 ps in ``top-route-15``, then in
``u_phase5``). The budget groups missed are those of ``top-route-15`` and
two more: the ``rst_h`` maximum of ``u_phase7`` (1232.3 against 1200 ps)
and the ``rst_f`` minimum of ``u_phase3`` at FF (38.4 against 40 ps); the
``ctl_take`` minimum of ``u_phase2`` at FF fell to 3.6 ps against 40 ps.

A flat session at FF in the functional mode, loaded as the check loads it,
listed the 60 worst failing hold endpoints: all are DAC output ports
(``dac_a_data`` 21, ``dac_b_data`` 39, worst -9.7 ps); the other 71 were
not listed.

Open
----

- The RVT pads against the SLVT trees at FF (``top-route-15``): clk_f
  skew 111.1 ps at FF, flat hold at the DAC ports, the FF budget minimums.
- The ring budgets of ``u_phase3`` and ``u_phase4`` and ``out_*`` of
  ``u_phase0`` (partition), and the ``rst_h`` maximum of ``u_phase7``.
- The cause of the FF misses above was traced further in
  ``top-route-17``: the routed register leads come out 40 to 60 ps earlier
  than the tree stage padded them for, not mainly the RVT pads.
