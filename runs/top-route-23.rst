top-route-23: register roots held for the tree builder, matched trunk leads
===========================================================================

.. image:: images/top_route_23.png

Why
---

``top-route-22`` ended SIGNOFF PASS, and its own window check missed the
top's clk_f and clk_q window at SS (114.2 ps) and seven partitions' clk_f
and clk_q windows at SS (60.1 to 71.3 ps). Both come from the tree of
``top-route-19``, on which ``top-route-20`` to ``top-route-22`` ran.

Copies of register roots. ``clone_1_registers_clk_f_gated_u_swap_root``
and ``clone_1_registers_clk_q_u_capture_root`` are already in
``top-route-19``'s ``4_1_pre_repair.odb``, so the tree builder made them
inside ``clock_tree_synthesis``, not the later repair (probe of the tree
stage's databases). The builder's clock gate cloning, which it runs on
every net given with ``-clk_nets``, builds a Steiner tree of the net's
loads, splits it at edges longer than its wire length threshold, and gives
every group but the nearest a copy of the net's driver, fed from the
driver's own input, unless the driver is fixed (OpenROAD's TritonCTS
source, ``cloneClockGaters`` and ``findLongEdges``). The setup hook placed
the register roots as plain placed cells, so the two roots whose loads lay
in two groups far apart were copied: the copies hung on the lead ahead of
the roots, where the repair hook's pads go in, and their four flops came
160 to 172 ps early at SS before the routed repair.

Trunk leads. A probe of ``top-route-22``'s final database, clock arrival
at each cell of the path to ``u_phase1``'s clock pins:

==============================  ===========  ===========  ===========
SS (ps)                         clk_f        clk_h        clk_q
==============================  ===========  ===========  ===========
trunk root output               124.7        119.9        127.2
lead repeaters                  2            2            1
trunk centre (``node_1_0``)     229.6        212.6        258.0
leaf output (``leaf_6``)        378.9        340.3        401.3
==============================  ===========  ===========  ===========

The setup hook counted each lead's repeaters from its own length, one per
120 um, and the clk_q lead took one repeater where those of clk_f and
clk_h took two: on the same placement, this run's tree stage reports lead
paths of 239.8 to 244.9 um, about the 240 um at which a second repeater
starts. Its two legs of some 118 um came
out 26 to 38 ps slower at SS from root to centre than the others' three
legs, after the repair hook had aligned the trunks on placement estimates,
and set the partitions' clk_q pins late against their clk_f pins.

Change
------

Commit 7f03ca6 changes the tree stage (``top_cts_setup.tcl``,
``top_cts_repair.tcl``):

- The setup hook legalizes its buffers and holds every register root
  fixed (FIRM) while the builder runs; the repair hook releases them and
  counts any copy of a root.
- The three trunk leads take the same number of repeaters, the count of
  the longest lead, spread evenly along each path.

The comments of the routed repair's long-net split and of
``TOP_ECO_SLEW_SPAN`` now give their reason without the runs; the routed
repair's handling of a copied root stays in place and has nothing to do.

Run
---

``make top-final`` at 7f03ca6 in the main work folder at twelve threads,
from the tree stage on (placement and earlier found up to date), with
``top-route-22``'s work folder kept aside. After the first sign-off run
(below), commit 8015df8 changed the slew stage, and ``make top-final``
ran the slew and final stages again.

===================  =========  ==================================================
stage                time (s)   result
===================  =========  ==================================================
tree                 1,253      no copy of a register root; setup -3.5 ps (clk_f,
                                SS), hold +18.9 ps (clk_f, FF), placement
                                parasitics
route                5,738      global route without overflow, setup -7.6 ps
                                (clk_q, SS), hold +18.8 ps; 0 violations after
                                detailed route
routed repair        4,360      before: setup -46.5 ps, hold -15.7 ps, 11 slew
                                pins; 0 violations after its detailed route
slew (7f03ca6)       67         6 flavour swaps, no pin over 320 ps
final (7f03ca6)      752        flow's report: setup clk_f -38.2 ps (SS), two
                                endpoints
slew (8015df8)       50         6 slew swaps, then 13 setup swaps: worst setup
                                -38.2 to +10.1 ps, hold 11.4 ps as before
final (8015df8)      725        flow's report: setup clk_f +10.1 ps, clk_q
                                +18.8 ps (SS); hold +11.4 ps (clk_q, FF),
                                functional mode; shift hold +8.7 ps (FF)
===================  =========  ==================================================

The tree stage reported::

    Trunk leads: 2 repeaters each, paths of 239.8 to 244.9 um
    Register roots held for the builder: 32
    Register roots released: 32; copies of register roots: 0

and the routed repair::

    ECO: 121 lead pads in front of 25 register roots, 102 RVT pads swapped to BUFx2_ASAP7_75t_SL
    ECO: root registers_clk_f_gated_u_swap_root, 5 flops, 3.6 ps early at SS and 13.4 ps at FF: 2 pads, 3 of 4 RVT pads swapped, -2.9 and 1.5 ps left
    ECO: 334 hold cells on 239 endpoints (48 short of setup, 1 held), 8 slew cells on 1 wide nets

``registers_clk_f_gated_u_swap_root`` now drives all five of its flops,
``u_swap.fired[0..1]`` among them, through the builder's tree.

The clock paths to the partitions after detailed route, a probe of ``5_route_routed.odb``
with the repair's extraction (``5_4_eco.spef``), against the same probe of
``top-route-22``'s final database:

==================================  ================  ================
SS (ps)                             ``top-route-22``  ``top-route-23``
==================================  ================  ================
``u_phase1`` leaves, clk_f / clk_q  378.9 / 401.3     397.3 / 400.3
clk_q lead, root to centre          130.8             123.0
clk_f lead, root to centre          104.9             111.3
==================================  ================  ================

Across the eight partitions, clk_q less clk_f at the pins ranges from
-20.4 to +3.2 ps at SS and +23.4 to +43.2 ps at FF after detailed route.
The clk_q lead is still 11.7 ps slower than the clk_f lead at SS, with the
same cells.

The first sign-off run, at 7f03ca6 (``make signoff-top-items``, ``-j 7``),
failed the slack group after 68 s::

    FAIL  slack        35 of 36 items passed, 68 s
            fail setup/func/SS: -0.038233 ns (at least 0), u_reset.stage[8].rst_f_copy$_DFF_P_/QN to u_swap.fired[1]$_SDFF_PP0_/D; 2 of 6048 endpoints miss, by 0.04873 ns in all

and was stopped, with the own checks beside it. The path runs 842 ps at SS
from the reset copy to ``u_swap.fired[1]``, through four BUFx2 hold cells
(``hold17162``, ``hold17303``, ``hold17304``, ``hold17316``, 116 ps) that
the global-route repair had put in, where it reported -63.9 ps of hold at
that endpoint before the routed repair's lead pads; on the final database that endpoint has
+106.9 ps of hold at FF. The routed repair swaps for setup before it
inserts its cells, and no later step swapped for setup. The
slew stage of 8015df8 swaps such paths' cells after the repair's cells:
here the seven hold cells of the two endpoints to SLVT and ``_17609_`` to
LVT.

Sign-off
~~~~~~~~

The second sign-off run, at 8015df8 (``make signoff-top-items``, ``-j 7``,
beside the own checks), ended after 2,968 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 68 s
    PASS  slack        36 of 36 items passed, 68 s
    PASS  clocks       22 of 22 items passed, 344 s
    PASS  routing      5 of 5 items passed, 566 s
    PASS  lvs          7 of 7 items passed, 689 s
    PASS  mutants      2 of 2 items passed, 1252 s
    PASS  drc          3 of 3 items passed, 2964 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... power_mw=254.2 period_ns=0.90422 setup_slack_ns=0.010081 hold_slack_ns=0.008721 timed_endpoints=13204 exceptions=22 excepted_endpoints=718 max_delays_ns=14.521
    SIGNOFF PASS thetford_dpd: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``top-route-23`` ended SIGNOFF PASS: setup +10.1 ps, hold +8.7 ps, with
the partition's sign-off run of ``top-route-20`` in ``build/signoff``
for the levels group. The mutants group passed with the three survivors
listed in the README.

Own checks
~~~~~~~~~~

``make checks CHECK_LEVEL=top`` beside the second sign-off run, at SS
unless noted, then the scan shift and the power simulation:

=========================================  ================  ================
figure                                     ``top-route-22``  ``top-route-23``
=========================================  ================  ================
flat setup, func                           +13.6 ps          +10.1 ps
flat hold, func FF / shift FF              +7.5 / +7.5 ps    +7.5 / +7.5 ps
budget groups missed                       13                15
skew clk_f / clk_h / clk_q, SS             78.1 / 48.9 /     65.5 / 44.3 /
                                           70.7 ps           58.3 ps
skew clk_f / clk_h / clk_q, FF             64.3 / 62.3 /     73.6 / 78.8 /
                                           90.6 ps           83.6 ps
insertion clk_f / clk_q, SS                583.0 / 632.1 ps  598.5 / 630.7 ps
top clk_f and clk_q window, SS / FF        114.2 / 57.4 ps   54.3 / 47.0 ps
partitions' clk_f and clk_q windows, SS    7 over 60 ps      all met, 52.0 ps
                                           (60.1 to 71.3)    at most
top clk_f and clk_h window, SS / FF        16.2 / 50.7 ps    51.6 / 55.6 ps
partitions' clk_f and clk_h windows, FF    47.4 ps at most   1 over 60 ps
                                                             (``u_phase5``,
                                                             60.3 ps)
scan shift, 17 chains                      pass              pass
idle against full load, SS                 14.7% (1.861 of   14.5% (1.845 of
                                           12.616 mW)        12.685 mW)
=========================================  ================  ================

SLVT share (13.6% at the top) and utilization pass. The top's clk_f and
clk_q window at SS runs from ``u_gather.delay_b_f[3]`` (clk_f, 526.2 ps)
to ``u_swap.active_a[1]`` (clk_q, 580.5 ps); ``u_swap.fired[0..1]`` no
longer bound it. The clk_f insertion at SS misses 595 ps at
``u_gather.delay_b_f[0]``, the one crossing flop that took the routed
repair's window pad. ``u_phase5``'s clk_f and clk_h window at FF runs from
``u_input.group_data[24]`` (clk_h, 326.6 ps) to ``u_input.sample[7]``
(clk_f, 386.8 ps): its clk_f pin arrives 15.6 ps after its clk_h pin at
FF, against 3.4 ps before it in ``top-route-22``. In the flow's final
reports the partitions' clk_f pins average 287.4 ps at FF and 400.3 ps at
SS, against 266.7 and 376.0 ps in ``top-route-22``; at global route they
were 270.7 and 388.6 ps, against 263.5 and 380.7 ps on ``top-route-19``'s
tree. A probe of this run's clk_f path to ``u_phase5`` finds the same
arrivals before and after the routed repair (277.1 and 277.4 ps at the
leaf at FF). This was not traced further.

The budget groups missed are the ``ring_in_*`` maximums of ``u_phase0``
and ``u_phase4``, the ``ring_out_*`` maximum of ``u_phase3``, the
``in_data``/``in_valid`` maximum of ``u_phase4`` (1480.9 against 1470 ps),
the ``out_*`` minimums of ``u_phase4`` to ``u_phase7``, the ``rst_f``
minimums at FF of ``u_phase0``, 1, 2, 3, 5 and 6 (35.0 to 39.2 against
40 ps) and the ``ctl_take`` minimum at FF of ``u_phase2`` (39.4 against
40 ps). Against ``top-route-22``, the ``ring_out_*`` minimum of
``u_phase7`` and the ``rst_f`` maximum of ``u_phase4`` are now met, and
the ``in_data``/``in_valid``, ``ctl_take`` and three ``rst_f`` minimums
are new.

The routed repair moved ``clkbuf_1_0_0_registers_clk_f_gated_u_swap``
next to ``u_swap.fired[0..1]`` for clock slew (366.2 ps at TT before), and
left the builder's dummy load on that net, ``clkload59``, 90 um away at
its old place; its input sees 257.7 ps at SS (probe of the slew stage's
database). The fired flops' clock pins see 42.3 ps.

Open
----

- The ``u_phase5`` clk_f and clk_h window at FF (60.3 ps), the clk_f
  insertion at SS (598.5 ps) and two more budget groups than
  ``top-route-22``: the partitions' clk_f pins came later than in
  ``top-route-22``, most at FF, and the cause is not traced.
- The clk_q lead still runs 11.7 ps slower at SS than the clk_f lead on
  the same cells (routed layers not read).
- The global-route repair puts hold cells in against the tree stage's
  register arrivals, before the routed repair's lead pads move them; the
  slew stage's setup swaps now take up what that costs on setup paths.
- The dummy load left behind by the routed repair's clock buffer move.
