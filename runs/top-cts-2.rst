top-cts-2: matched trunks from the clock unit at the north edge
================================================================

``make top-route TOP_GRT_SETUP_FLOOR=-400`` at six threads, on a new
placement of the same synthesized netlist, with the views written from the
routed partition. The partition flow wrote new views as this run started,
so ``phase-abstract`` copied them and the content hashes carried the
floorplan, placement and tree through again on their own. Floorplan,
placement and tree took 15 min 17 s, global routing with its report about
8 min. Five earlier tries of the tree on the previous views decided the
structure below, and their figures are kept where they explain a choice.

.. image:: images/top_cts_2.png

Cause
-----

In ``top-cts-1`` the placer had left the clock unit mid-die, and the stock
builder then ran every clock from there, through weak divider cells, with
the partitions, SRAMs and registers on one tree per clock. The flat clk_f
insertion was about 990 ps and the skew at the top's flops 586 ps.

Fix
---

The clock and reset units are held at the north edge above the channel
between the columns while the rest is placed. A fence region made the
placer diverge (``GPL-0305``), so ``top_global_place.tcl`` sets the units'
registers, muxes, gates and their feeding inverters firm on free rows there,
and ``top_resize.tcl`` releases them for legalization. The reset unit joined
the clock unit after the first try, in which ``rst_f`` ran 370 um from the
middle of the die to the dividers::

    Startpoint: u_reset.u_sync_f.stage2$_DFF_PN0_
    Endpoint: u_clock.clk_q_divider$_DFF_P_
                                -332.1   slack (VIOLATED)

``top_cts_setup.tcl`` builds one trunk for each of clk_f, clk_h and clk_q,
all alike: a leaf buffer beside each partition pin, a tap in the channel
between the columns equally far from the row's two leaves, taps paired
upwards midway between their children, and a lead with a repeater every 120
um from the root. Trunk cells are ``BUFx12f`` and leaves ``BUFx6f``, both
SLVT. With placement parasitics the eight pins of one clock come within 0.6
ps of each other at both corners. The muxes and root gates are moved to
SLVT, the dividers become ``SDFHx4`` in SLVT, and each divider's clock
inverter takes its input straight from the flop. The divider's logic loads
and the ``scan_out[16]`` port move behind a buffer of their own, because
repair of that logic once moved clk_q by 8 ps and once left a 405 ps hold
miss on the port it could not buffer.

The registers of each root are split by unit, and units wider than 125 um
are halved, each part with a root buffer at its centre. The builder then
makes only these register trees (``-clk_nets``), without its latency
balancing and without its net repair, which had cloned and buffered the
1,378-load clk_f root before the tree so that it saw only 57 sinks. One tree
over the gather strip had spread its arrivals from 500 to 825 ps; the halves
now span 512 to 565 ps. The capture and library SRAMs get a branch each, a
centre buffer that drives a leaf beside every SRAM clock pin.

``top_cts_repair.tcl`` then pads with ``BUFx2`` cells. It matches the three
trunks on the mean of their SS and FF arrivals, because the gate's path to
clk_f is slower than the dividers' at SS and faster at FF, and it matches
them again after the other pads. Each register root and SRAM branch is
padded to its clock's pin arrival plus half the view's clock tree path,
where the partitions' own registers sit. The clock and reset units' own
registers are padded to 300 ps ahead of that, because they feed the
dividers and the root gate, which take the clock at the root, and send the
resets and take strobes from the north edge to all partitions. With 150 ps
the take strobe to ``u_phase0`` missed setup by 264 ps at global route.

The SDC is read after the tree and again after the pads, before repair.
Setup and hold are repaired at both corners in functional mode, hold once
more on its own, and shift hold in a session of its own that reads
``thetford_dpd.shift.sdc`` alone. A shift mode loaded beside the flow's as a
second mode aborted the parasitic estimate (an assertion in
``est::ParasiticsCapacitance``).

The flow SDC now times the scan paths into flops, lockup latches and
partitions for hold only, as it already did for ``scan_en``. The functional
mode holds ``scan_en`` at 0, and sign-off's shift mode times these paths at
10 ns.

Results
-------

Clock arrival in ps at SS, placement parasitics, from ``4_cts_clock_tree.txt``::

    clk_f         8    415.1    414.7    415.3      0.6   view 119.76720 / 153.97299
    clk_h         8    389.9    389.6    390.1      0.5   view 171.20908 / 186.03467
    clk_q         8    393.4    393.0    393.7      0.6   view 175.20151 / 198.62305
    window over all partition clock pins 25.7 ps

Flat figures add the view's clock tree path to the pins and take the top's
registers outside the clock and reset units, with the SRAMs:

=========================  ==========  ==========  ==========  =========
figure                     clk_f       clk_h       clk_q       limit
=========================  ==========  ==========  ==========  =========
insertion, SS              569         622         600         595 / 714
skew, SS                   57          91          102         100
skew, FF                   62          49          62          100
pins, top's part, SS       415         390         393
pins, top's part, FF       274         304         307
=========================  ==========  ==========  ==========  =========

The pins of one partition see clk_f and the divided clocks within 25.7 ps
at SS and 32.7 ps at FF. The partition adds at most 17.9 ps of its own at its
crossing flops, so the crossing windows are within 44 and 51 ps against 60.
The clock unit's registers sit at 240 to 265 ps at SS, by design, and the
dividers at 31 ps.

=============================  ====================  ====================
stage                          ``top-cts-1``         this run
=============================  ====================  ====================
clk_f setup after the tree     -393.5 / -70,874      +10.1 / 0
clk_q setup after the tree     -252.7 / -2,148       +117.0 / 0
hold at FF after the tree      -529.6 (clk_h)        +8.2 (clk_h)
shift hold after the tree      not checked           +32.5 SS, +9.1 FF
flat clk_f insertion           about 990             569
skew at top flops, clk_f       586                   57
partition pin window           35.8                  25.7
global route overflow          0                     0
clk_f setup, global route      -886.5 / -140,331     -280.1 / -1,004.7
clk_f setup, routed            not routed            -266.8 / -7,483.8
hold, routed, FF               not routed            -127.2 (clk_q)
=============================  ====================  ====================

The tree added 666 clock buffers and pads, and repair 3,768 hold buffers,
for 17,279 cells and 2,074.6 um2. Before repair, hold missed by up to 140 ps
at FF on 429 clk_h endpoints.

Global route
------------

Global routing ended without overflow (``Total 14280619 963478 6.75% 0 / 0 /
0``). The stage report then stopped on its floor::

    clk_f        -280.1      -1004.7       14       29.3          0.0        0
    clk_q         476.9          0.0        0       -5.8         -5.8        1
    Stage 5_1_grt stopped: hold WNS -5.8 ps, floor 0 ps

Of the 14 failing clk_f endpoints at SS, eight are ``scan_out`` ports fed
from the chain ends of the partitions in the lower rows, timed in
functional mode at the clk_f period against the 300 ps budget. Three are
``rst_f`` of ``u_phase0``, ``u_phase3`` and ``u_phase4`` (-63.0, -36.8 and
-16.8 ps), two are ``ctl_swap_b`` of ``u_phase0`` and ``u_phase1`` (-30.5
and -8.2 ps), and one is ``u_clock.ctl_take[1]`` (-44.9 ps), which shares
its input with the take strobe's long net::

    Startpoint: u_phase4 (rising edge-triggered flip-flop clocked by clk_h)
    Endpoint: scan_out[9] (output port clocked by clk_f)
                                -280.1   slack (VIOLATED)

The one hold miss runs from ``u_clock.drain_open`` to ``u_cfg.cfg_rdata[7]``.
Detailed routing was started by hand with these misses (``do-5_2_route``
onwards, then ``do-finish`` and ``do-gds``), so that the top has a routed
database and GDS to check. ``route.hash`` and ``final.hash`` were therefore
not written, and ``make top-final`` will run both stages again.

Routing and final report
------------------------

Detailed routing took 42 min 35 s at a peak of 16.9 GB and ended clean
(``Number of violations = 0``), and ``check_antennas`` found nothing
(``Found 0 net violations``). The final report renamed 167 nets that shared
their driver's name before writing the SPEF, because the reader had taken
their internal nodes for pins (``STA-1652``) in an earlier run. The GDS
merges the partition's routed layout; the SRAMs have none, as the platform
allows (``GDS_ALLOW_EMPTY``).

From ``6_final_summary.txt`` and ``6_final_shift_summary.txt`` (extracted
parasitics, WNS / TNS in ps, failing endpoints):

=======  ==========================  =====================  ======================  ======================
clock    setup SS                    hold SS                hold FF                 shift hold FF
=======  ==========================  =====================  ======================  ======================
clk_f    -266.8 / -7,483.8 (284)     +0.4                   -53.1 / -299.0 (25)     -82.1 / -309.2 (9)
clk_h    +47.0                       +54.2                  -24.3 / -63.6 (4)
clk_q    +27.5                       -51.3 / -5,493 (128)   -127.2 / -2,609.6 (157)
clk_cfg  +4,406.7                    +49.5                  +18.6                   +18.6
=======  ==========================  =====================  ======================  ======================

The trees did not hold their shape through routing. At SS the units in the
south sit 150 to 250 ps behind their target, and the partition pins of one
clock spread over 24 to 29 ps::

    clk_q    u_cfg                20    792.5    631.9    832.7
    clk_q    u_registers          26    823.3    635.9    832.6
    clk_h    u_swap                1    841.8    841.8    841.8
    clk_f    u_swap                7    691.0    690.4    692.4
    window over all partition clock pins 96.2 ps

The same units were already late after global routing (``clk_q u_cfg``
792 ps, skew 300 ps on clk_q), while the pins were still within 6.6 ps. Their
roots are led about 480 um from the north edge through repeaters 120 um
apart, whose wire was estimated on M5. The layers the router gave these
leads were not examined. The next run should keep clock wires on M5 to M7
and pad the roots again on global-route parasitics, before the final
repair.

Not settled here
----------------

- The ``scan_out`` paths from the partitions in the lower rows need about
  450 um of wire to the north edge, which the repair at global route
  buffered at 100 to 150 ps a stage. A resistance-aware global route stopped
  in its incremental reroute (``GRT-0183``, heap underflow), so it was left
  out.
- Skew on clk_q is 101.8 ps at SS, against 100 ps. The earliest sink is a
  capture register at 497.8 ps.
- The hold repair added 3,768 buffers. Which paths took them was not
  broken down.
- Insertion and skew at the partitions' registers come from the views'
  clock tree path, not from flat timing of both netlists.
- Setup and hold are not met after routing, in functional mode at both
  corners and in shift mode at FF. Sign-off was not run.
- The flow SDC's new setup exception on scan paths has not yet been
  through sign-off's check of exceptions.
- Two changes to the hooks came after this database and were not run: the
  tree's nets now take a ``_net`` suffix when they are made (the final
  report's renaming did the same here), and the SRAM branches are walked
  by a shorter procedure.
