phase-signoff-4: the partition's clocks padded as the top drives them
=====================================================================

.. image:: images/phase_signoff_4.png

Why
---

The record *top-route-8 traced* found three causes inside the partition for
misses of the top's own checks on ``top-route-9``.

- In the top, every partition's clk_q registers sat 62 ps behind its clk_f
  registers when both pins arrive together. The tree step padded clk_h and
  clk_q against clk_f with the constraints' input driver (``BUFx2_ASAP7_75t_R``)
  on the clock pins, which loads the clk_f pin's two tree roots far more
  than a divided clock's single pad, so clk_f read about 47 ps later alone
  than in the top. That offset set the clk_q windows of three instances
  (up to 68.0 ps against 60 ps), most of the clk_q skew (113.4 ps) and the
  clk_q insertion (723.1 ps).
- Flat, the clk_h to clk_f transfer inside every partition
  (``u_input.group_data`` to ``u_input.sample``) missed hold by 32.5 ps at
  FF in the functional mode and 48.7 ps in shift mode, because the top's
  clk_h pins arrive 54 to 97 ps ahead of its clk_f pins at FF and the
  partition kept no margin for that transfer.
- Eight port budget groups missed by figures that the partition's own slack
  could take.

The own partition checks, run with the top's leaf cell on the clock pins
(below) on the database of ``phase-signoff-3``, put its windows at 47.9 ps
(clk_h) and 48.3 ps (clk_q) at SS against 30 ps, where the constraints'
driver had given 20.3 and 18.4 ps.

Fix
---

- The tree step pads the divided clocks with the top's leaf cell
  (``BUFx6f_ASAP7_75t_SL``, ``CLOCK_PAD_DRIVER``) driving the clock pins,
  and reads the constraints again for the repair, so the repair and
  sign-off keep the constraints' driver. The pads went from 7 to 4 on clk_h
  and from 3 to 1 on clk_q: the clk_f registers that capture from them read
  162.4 ps, where they had read 208.2 ps.
- The layout flow's constraints add 110 ps of hold uncertainty from clk_h to
  clk_f, as they already did from clk_q to clk_f.
- Budgets: ``ring_in_*`` minimum -10 ps (was 10), ``out_*`` maximum 710 ps
  (665), ``coef_*`` minimum 40 ps (50), ``ctl_take`` maximum 440 ps (400) and
  ``ctl_swap_*`` minimum 30 ps (40), in both modes' constraints and in the
  sign-off configuration.
- The partition's own clock checks now drive the clock pins with the top's
  leaf cell (``CHECK_CLOCK_DRIVER``), so they judge the partition as it is
  clocked in the top.
- The global-route hold floor is -5 ps. The first build stopped there at
  -1.0 ps on ``u_input.group_valid`` (clk_h, last flop of chain 1) to
  ``scan_out[1]``, which carries the flow's 110 ps clk_h to clk_f margin;
  sign-off times that path with 10 ps.

Run
---

``make phase-views`` at ``NUM_CORES=6`` (tree and route at four threads)
from commit c3216f0, again from the global route on with the floor of
273e4d0, then ``make signoff-phase`` (``signoff run
signoff/dpd_phase.toml -j 4``, signoff 1.6d), the own checks and the scan
and idle-power simulations. Synthesis took 166 s, floorplan 70 s,
placement 469 s, the tree 547 s, routing 6,013 s (0 violations; other runs
shared the machine), the final stage 283 s and the views 174 s. The sign-off
run took 19 min and ended::

    SIGNOFF PASS dpd_phase: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with these figures::

    synth_cells=48744 die_area_um2=11311 cell_area_um2=7055.3 power_mw=27.81
    setup_slack_ns=0.015384 hold_slack_ns=0.007481 timed_endpoints=17324

A second run, ``--only size,routing,slack,power --record``, renewed those
figures in ``runs/signoff.csv``.

The views moved as intended. The slow view's longest clock tree path is
153.7 ps for clk_f (153.6 ps before), 143.2 ps for clk_h (189.1 ps) and
167.9 ps for clk_q (197.9 ps).

=============================  ===================  ===================
figure                         ``phase-signoff-3``  ``phase-signoff-4``
=============================  ===================  ===================
setup, sign-off, func SS       +15.5 ps             +15.4 ps
hold, sign-off, FF             +6.90 ps             +7.48 ps
pads, clk_h / clk_q            7 / 3                4 / 1
hold buffers                   2,456                3,287
cells routed (taps left out)   51,758               52,658
cell area                      6,989 um2            7,055 um2
power at TT, workload burst    27.8 mW              27.8 mW
SLVT share                     13.5%                11.2%
idle against full load, SS     5.6%                 5.3%
=============================  ===================  ===================

Own checks on this database, all passed. Timing in both modes with the
constraints' driver gives setup +15.4 ps at SS and hold +7.5 ps at FF. With
the top's leaf cell on the clock pins, skew is 24.8 / 12.4 / 10.0 ps at SS
(clk_f / clk_h / clk_q), insertion 172.0 / 153.1 / 178.4 ps at SS, and the
crossing windows 15.6 ps (clk_h) and 19.1 ps (clk_q) at SS and 22.1 and
11.1 ps at FF, against 30 ps. SLVT is 11.2%, starting utilization 58.02%,
both chains shift (2,135 and 2,136 cells), and idle power is 5.3% at SS and
1.3% at TT (load 27.9 mW at TT).

Flat on the release top
-----------------------

The partition's pins are unchanged, so the own top checks were run on the
top of ``release-1.0`` (``top-route-9``) with this partition's netlist and
parasitics (``CHECK_TOP_RESULTS`` on the release build). That top was
padded for the old views, so only the partition's part of each figure is
new.

===============================  ====================  ===========================
own top check, SS unless noted   ``top-route-9``       ``top-route-9`` with this
===============================  ====================  ===========================
flat setup, func                 -19.8 ps              -23.1 ps (80 endpoints)
flat hold, func FF               -32.5 ps              +0.1 ps
flat hold, shift FF              -48.7 ps              +0.1 ps
budget groups missed             11                    5
clk_q skew                       113.4 ps              83.1 ps
clk_f / clk_q insertion          675.6 / 723.1 ps      676.0 / 691.0 ps
worst partition clk_q window     68.0 ps               38.6 ps
===============================  ====================  ===========================

The five budget groups left are the ring hop from ``u_phase3`` to
``u_phase4`` (three groups), ``u_phase3`` ``out_b_data[11]`` at 715.4 ps
against 710 ps, and ``u_phase4`` ``rst_f`` at 442.6 ps against 405 ps, all
on the top's side of the pin.

Not checked
-----------

The in-context clock checks time the partition with the top's leaf cell as
an ideal driver at each pin. The top's own pin slews were not compared with
it.
