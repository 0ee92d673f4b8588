top-route-14: repeaters on the long ring hops, the repair's long nets from M4 up
===============================================================================

.. image:: images/top_route_14.png

Why
---

``top-route-13`` (record beside this one) moved the leaves of five late
partition clk_f pins and left three causes, each traced on its database:

- the moved leaves of ``u_phase2`` and ``u_phase3`` drive their pins over
  55 um of M2, because the global router gives a clock net that ends at a
  leaf pin the signal layers from M2;
- the ring hop from ``u_phase3`` to ``u_phase4`` takes 63.4 ps on 41.9 fF of
  top wire behind the partition's port buffer, and ``u_phase4``'s input
  buffer 65.3 ps at the 198 ps of slew that reaches it;
- the one sign-off miss, hold -1.2 ps at FF on ``u_capture.u_sram1``'s
  ``addr_in[1]``, was planned at 3 ps or more and moved by the repair's own
  routing.

Fix
---

Commits 4002368 and bae7dd9, the routed repair:

- each partition ring output whose one load is another partition's input
  more than 80 um away takes a BUFx6f (SLVT) half-way along its route
  (``TOP_ECO_HOP_PINS``, ``TOP_ECO_HOP_SPAN``, ``TOP_ECO_HOP_CELL``); a hold
  endpoint that takes such a repeater takes no hold cells;
- the repair routes globally in two passes: the hop repeaters and the moved
  clock cells with the signal layers from M4 (``TOP_ECO_MIN_LAYER``), then
  the hold and slew cells on the flow's layers. A first run of 4002368
  routed every net of the repair from M4 up, and its detailed route stopped
  on short hold nets beside the scan input buffers on the west edge for
  which it found no path (DRT-0255);
- functional endpoints are padded to 8 ps of hold at each corner, not 3 ps.

Before the run, the repair's two global-route passes were run alone on the
routed database of ``top-route-10``: the moved leaves of ``u_phase2`` and
``u_phase3`` got 56.4 um of M4 guides each.

Run
---

``make top-final`` at twelve threads from bae7dd9, in a work folder of its
own, on the routed database of ``top-route-10`` (placement, tree and routing
unchanged). The routed repair took 3,790 s, the slew stage 48 s. The repair
reported, besides the lines of ``top-route-13``::

    ECO plan func fast: 6 endpoints listed under 8 ps of hold, 0 other endpoints, worst -0.6 ps
    ECO: 6 functional endpoints take hold cells
    ECO: 36 partition hops longer than 80 um take a repeater half-way
    ECO: 16 placed cells moved by legalization or for clock slew, 65 nets to route again
    ECO: 51 hold cells on 17 endpoints (0 short of setup, 1 held), 13 slew cells on 5 long and 2 wide nets
    ECO: 61 placed cells moved by legalization or for clock slew, 148 nets to route again

All 36 repeaters went to nets of the hop from ``u_phase3`` to ``u_phase4``
(``ring_*[4]``); no net into ``u_phase0`` qualified. The SRAM address of
``top-route-13`` (7.6 ps in the fast plan) and three ``ring_in`` pins of
``u_phase0`` were among the six padded functional endpoints. The repair's
detailed route met 2,400 markers after its first pass and ended with none. The flow's final report, functional mode at SS, times
clk_f setup at +16.9 ps.

Sign-off
--------

``signoff run signoff/thetford_dpd.toml -j 7`` in the run's own checkout
and work folder, beside the own top checks and the simulations. It took
3,004 s to its DRC group's end and ended::

    PASS  slack        36 of 36 items passed
    PASS  clocks       22 of 22 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed, 3004 s
            note: the deck ran on 389 of the die's 1944 windows; --seed draws others
    FAIL  levels       0 of 1 items passed
            fail dpd_phase: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  record       21 of 21 items passed
    SIGNOFF FAIL thetford_dpd (not signed off): 28 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults

Setup is +31.1 ps at SS and hold +2.4 ps at FF in both modes, the worst clock
slew 58.0 ps, the static drop 1.35%; bench 16 of 16, gate-level simulation,
LVS, equivalence, the router's rules and mutants (2 of 2, the three
survivors as before) passed. The check of levels looks for the partition's
own passing run under the work folder's sign-off folder, which that
checkout's folder did not hold, and with no lock beside that checkout the
lock was not compared. With this database in the main work folder, beside
``phase-signoff-4``'s passing run, ``signoff run signoff/thetford_dpd.toml
--only lock,levels`` ended ``PASS lock 2 of 2``, ``PASS levels 1 of 1``. A
whole sign-off run in the main work folder was started after that.

That run, ``signoff run signoff/thetford_dpd.toml -j 7 --out
build/signoff/thetford_dpd`` in the main work folder beside
``phase-signoff-4``'s passing run, took 45 min (DRC 2,719 s) and ended::

    PASS  slack        36 of 36 items passed, 51 s
    PASS  clocks       22 of 22 items passed, 234 s
    PASS  lvs          7 of 7 items passed, 584 s
    PASS  ir           2 of 2 items passed, 680 s
    PASS  routing      5 of 5 items passed, 989 s
    PASS  mutants      2 of 2 items passed, 1262 s
    PASS  drc          3 of 3 items passed, 2719 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... setup_slack_ns=0.031087 hold_slack_ns=0.002375 timed_endpoints=13204 ...
    SIGNOFF PASS thetford_dpd: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The run's report lists the 41 files it read with their SHA-256 sums; each
equals the file of commit 92715cc and of this run's build folder, so the
verdict stands for that commit. ``top-route-14`` is signed off.

Own checks
----------

``make checks CHECK_LEVEL=top``, the power simulation and the scan shift,
at SS unless noted. A flat session gave the partitions' first clk_f buffers
at 427.6 to 440.3 ps (``top-route-12``: 432.3 to 465.6 ps).

=========================================  ================  ================  ================
figure                                     ``top-route-12``  ``top-route-13``  ``top-route-14``
=========================================  ================  ================  ================
sign-off setup, func SS                    +15.4 ps          +30.5 ps          +31.1 ps
sign-off hold, FF                          +1.2 ps           -1.2 ps           +2.4 ps
flat setup, func                           -15.6 ps          -14.4 ps          +19.4 ps
flat hold, func FF / shift FF              -4.2 / -2.7 ps    -1.2 / -1.2 ps    +2.4 / +2.4 ps
budget groups missed                       7                 6                 4
skew clk_f / clk_h / clk_q                 96.3 / 75.9 /     86.9 / 76.1 /     75.8 / 75.9 /
                                           63.7 ps           61.2 ps           61.2 ps
insertion clk_f                            622.7 ps          612.6 ps          601.5 ps
crossing windows over 60 ps                64.3, 67.0,       63.4, 62.9 ps     62.9 ps (top
                                           62.9 ps                             clk_q)
idle against full load                     15.1%             15.1%             15.2% (1.928 of
                                                                               12.696 mW)
SLVT share, top                            15.1%             15.1%             15.2%
scan shift, 17 chains                      pass              pass              pass
=========================================  ================  ================  ================

Flat setup and hold are met in both modes. Every partition's crossing
windows pass (``u_phase2``'s clk_h window 54.7 ps at SS, 59.0 ps at FF). The
budget groups still missed are ``out_*`` of ``u_phase0`` (733.5 against
710 ps; the worst flat setup path, +19.4 ps, runs from it to
``u_gather``), ``ring_out_*`` of ``u_phase3`` (725.5 against 650 ps),
``ring_in_*`` of ``u_phase4`` (272.8 against 180 ps) and the ``ring_in_*``
minimum of ``u_phase0`` at FF (-10.7 against -10 ps). The two ring budgets
add up to 830 ps of the 904 ps cycle, which leaves no room for a hop of
some 140 um of top wire; the flat path meets its cycle.

Open
----

- clk_f insertion 601.5 ps against 595 ps. The latest pin is ``u_phase2``'s
  (440.3 ps at its first buffer); within 6 ps of the earliest (427.6 ps)
  the insertion would be met.
- The top's own clk_q window, 62.9 ps: ``u_gather.delay_b_f[1]`` at 483.6
  ps (mean of its early and late arrival) against ``u_clock.drain_open`` at
  546.5 ps, unchanged since ``top-route-12``.
- Idle power 15.2% at SS (15.1% in ``top-route-13``). The 36 hop repeaters
  are in SLVT; their share of the change was not measured. The padding of
  ``top-cts-7`` is the next step.
- Four budget groups (above).
