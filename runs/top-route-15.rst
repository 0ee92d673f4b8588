top-route-15: clock pads in RVT, window pads in the routed repair
=================================================================

.. image:: images/top_route_15.png

Why
---

``top-route-14`` (record beside this one) was signed off and left three
of its own targets open that the top's flow can reach: idle power (15.2% of
full load at SS, against 15%), the top's own clk_q crossing window (62.9 ps
against 60 ps) and the clk_f insertion (601.5 ps against 595 ps).

- ``top-cts-7`` had judged at global route a padding of the trees in RVT
  with an SLVT finish (319 pads for 474), for some 124 uW less idle power
  by the per-pad figures.
- The top's clk_q window ran from ``u_gather.delay_b_f[1]`` (clk_f,
  capturing from clk_q, 483.6 ps) to ``u_clock.drain_open`` (clk_f,
  launching into clk_q, 546.5 ps): both clk_f flops, whose leads the routed
  wires had spread apart. The tree hook pads each lead to a mean target,
  and the flops of a crossing are a handful among hundreds on their lead.

Change
------

- 8f101d3: ``TOP_PAD_CELL`` is BUFx2 in RVT with a 25 ps step, and
  ``TOP_PAD_FINE_CELL`` BUFx2 in SLVT finishes each pad chain to within
  ``TOP_PAD_TOLERANCE``: the change of ``top-cts-7``.
- dae0e76: the routed repair's plan lists, at each corner of the
  functional mode, the top's flops that launch or capture a timed path
  between clk_f and clk_h or clk_q, with the mean of their early and late
  clock arrival, their hold slack at the data inputs and their setup slack
  at the outputs. Its insert step pads each clk_f flop that the slow plan
  finds more than ``TOP_ECO_WINDOW`` (50 ps) ahead of the latest flop of
  its crossing with BUFx2 cells at its clock pin, one per 15 ps missing, as
  long as every plan's hold slack keeps the functional hold margin and the
  slow setup slack keeps the setup target after 20, 14 and 10 ps a pad at
  SS, TT and FF. On the routed database of ``top-route-14``, in a session
  of its own, the plan listed 54 crossing flops and its arrivals equalled
  the own window check's to 0.01 ps (483.64 and 546.50 ps); the insert step
  put one pad on each of the eight ``u_gather.delay_*_f`` flops, with a
  placement estimate of +17.7 ps at ``u_gather.delay_b_f[1]``.

Run
---

``make top-final`` at twelve threads in the main work folder from
8f101d3: the tree of ``top-cts-7`` and a new global and detailed route
(the route stage took 4,415 s and its detailed route ended with 0 violations). Its routed
repair and later stages ran from the working tree of dae0e76 and cf13580,
whose later change (the clk_f trunk offset of ``top-cts-8``) only the tree
hook reads. The repair took 5,532 s, beside the route of ``top-route-16``
in another work folder; the final stage 701 s. The repair reported::

    Before repair: setup 12.6 ps, hold -8.7 ps, 3 pins over the slew limit, worst slew slack -19.6 ps
    ECO plan func slow: 3 of 8 clk_f partition pins over 10 ps after the earliest (419.7 ps)
    ECO plan func slow: 54 top crossing flops of clk_f and clk_h clk_q
    ECO: 36 partition hops longer than 80 um take a repeater half-way
    ECO: crossing flop u_gather.delay_a_f\[0\]$_DFF_P_, 2.0 ps early at SS, takes 1 pads
    ECO: crossing flop u_gather.delay_a_f\[2\]$_DFF_P_ is 1.3 ps early, and its slack leaves no room for a pad
    ECO: crossing flop u_gather.delay_a_f\[1\]$_DFF_P_ is 2.1 ps early, and its slack leaves no room for a pad
    ECO: crossing flop u_gather.delay_b_f\[1\]$_DFF_P_, 1.1 ps early at SS, takes 1 pads
    ECO: 2 window pads on 2 crossing flops
    ECO: 81 hold cells on 46 endpoints (0 short of setup, 1 held), 6 slew cells on 2 long and 1 wide nets

In this route the crossing flops came within 52 ps of the latest, not 63
ps: the pads had less to do. The flow's final report (functional mode,
views) gives clk_f setup +13.1 ps at SS and hold +2.1 ps at FF, shift hold
+6.7 ps at FF, 732 clock buffers and 4,448 hold buffers.

Sign-off
--------

``signoff run signoff/thetford_dpd.toml -j 7 --out build/signoff/thetford_dpd``
in the main work folder, beside ``phase-signoff-4``'s passing run and
beside the own checks and the route of ``top-route-16``. It took 3,680 s to
its DRC group's end and ended::

    PASS  slack        36 of 36 items passed, 50 s
    PASS  clocks       22 of 22 items passed, 317 s
    PASS  lvs          7 of 7 items passed, 820 s
    PASS  ir           2 of 2 items passed, 1030 s
    PASS  routing      5 of 5 items passed, 1340 s
    PASS  mutants      2 of 2 items passed, 1631 s
    PASS  drc          3 of 3 items passed, 3680 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... setup_slack_ns=0.013113 hold_slack_ns=0.008141 ...
    SIGNOFF PASS thetford_dpd: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup +13.1 ps at SS and hold +8.1 ps, the worst clock slew 56.9 ps, the
static drop 1.35%; bench, gate-level simulation, equivalence and mutants
(the three survivors as before) passed. ``top-route-15`` is signed off.

Own checks
----------

``make checks CHECK_LEVEL=top``, the power simulation and the scan shift in
the main work folder, at SS unless noted.

=========================================  ================  ================
figure                                     ``top-route-14``  ``top-route-15``
=========================================  ================  ================
flat setup, func                           +19.4 ps          +13.1 ps
flat hold, func FF / shift FF              +2.4 / +2.4 ps    -6.9 / -4.9 ps
budget groups missed                       4                 9
skew clk_f / clk_h / clk_q, SS             75.8 / 75.9 /     80.7 / 63.3 /
                                           61.2 ps           72.6 ps
skew clk_f, FF                             73.8 ps           102.3 ps
insertion clk_f                            601.5 ps          605.6 ps
crossing windows over 60 ps                62.9 ps (top      none (top clk_q
                                           clk_q)            51.5 ps SS,
                                                             50.8 ps FF)
idle against full load, SS                 15.2% (1.928 of   14.6% (1.797 of
                                           12.696 mW)        12.333 mW)
idle against full load, TT                 10.9%             10.4%
SLVT share, top                            15.2%             14.5%
scan shift, 17 chains                      pass              pass
=========================================  ================  ================

Idle power is met: 131 uW less idle and 363 uW less at full load than
``top-route-14`` at SS. Every crossing window passes.

The RVT pads scale differently from the SLVT trees between the corners.
The hook pads each lead and reset copy to its target at SS, where an RVT
pad gives 25.5 ps; at FF the same pads give relatively less, so the most
padded flops move earlier against the partitions' flops. The reset copies
carry the longest pad chains: ``u_reset.stage[5].rst_f_copy`` is the latest
clk_f flop at SS (605.6 ps late, which sets the insertion) and
``u_reset.stage[8].rst_f_copy`` the earliest at FF (290.8 ps, against
393.1 ps in ``u_phase5``), which sets the FF skew of 102.3 ps. The same
shift moves the top's launching registers earlier at FF against the
partitions, which shows as the new budget misses (all minimums at FF:
``ctl_take`` of ``u_phase2`` 13.5 and of ``u_phase6`` 29.7 against 40 ps,
``ctl_swap_*`` of ``u_phase6`` 17.6 against 30 ps, ``rst_f`` of
``u_phase0`` 37.6 and of ``u_phase7`` 39.2 against 40 ps, ``ring_in_*`` of
``u_phase0`` -24.9 against -10 ps) and as the flat hold misses. A flat
session at FF, loaded as the check loads it, lists the 53 failing
functional hold endpoints: every one is a DAC output port
(``dac_b_data[202]`` -6.92 ps, ``phase_h`` -3.13 ps among them). In flat
timing the port delays refer to a partition flop
(``u_phase7/u_branch_b.u_memory_linear.u_multiply_ii.product[1]``), while
the ports are driven by the top's ``u_gather`` registers, so the FF shift
of the top's registers reaches the ports' hold there; sign-off, with the
partitions as views, refers the ports to the top's own registers. The
maximum budgets missed are those of ``top-route-14`` (``out_*`` of
``u_phase0`` 718.1 against 710 ps, ``ring_out_*`` of ``u_phase3`` 716.2
against 650 ps, ``ring_in_*`` of ``u_phase4`` 245.4 against 180 ps).

Open
----

- The pads must match their targets at both corners: a pad chain of RVT
  and SLVT cells can meet an SS and an FF target at once, or the leads and
  reset copies keep SLVT pads and only the trunks' long chains take RVT.
  Not run.
- clk_f insertion 605.6 ps (a reset copy); the trunk offset of
  ``top-cts-8`` runs in ``top-route-16``.
- Flat hold at the DAC ports at FF, 9 budget groups, clk_f skew at FF.
