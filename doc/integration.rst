Thetford-DPD integration guide
==============================

``thetford_dpd`` is the digital predistorter of one transmit chain, and the
chip places four copies of it. Each copy is a hard block in ASAP7 that holds
eight hardened phase partitions (``dpd_phase``, ``u_phase0`` to
``u_phase7``), eight ``fakeram_256x64`` SRAMs and the top's own logic: the
clock and reset units, the register port, the coefficient library, the swap
control, the capture buffer and the output gather. Function, formats and
registers are given in *Thetford-DPD specification* and *Thetford-DPD
interface*. This guide gives what you need to place, clock, start, test and
supply the block.

The design is not signed off, because no ``make signoff`` has yet ended
with ``SIGNOFF PASS`` at both levels and every own check passing. The
partition's sign-off run (``phase-signoff-3``) and the top's
(``top-route-9``) ended ``SIGNOFF PASS`` in both modes. The own checks on
the top still miss flat timing, clk_q skew, clk_f and clk_q insertion,
three partitions' clk_q crossing windows and idle power, which are listed
under `Known misses`_. The figures below come from ``top-route-9`` and
``phase-signoff-3`` unless a table names another run. Release 1.0 (commit
d054c9e, run record *release-1.0*) built both levels again from a clean
checkout to the same final netlists, and both ended ``SIGNOFF PASS`` under
the release bars. The hand-off views of the release come from that run
(*Thetford-DPD release notes*).

Since the release the capture buffer's SRAM enables take ``up_valid`` and
``up_slot``, so that the buffer is written only by a capture that has
started. Every top figure in this guide is of release 1.0's RTL.

Block outline
-------------

The die is a 1.5:1 rectangle, taller than wide. Its core holds the
synthesized area of the top's cells, the SRAMs and the partition outlines
(97,385.6 um2) at the specification's 52% starting utilization. That gives
a core of 353.16 x 529.74 um, which is 52.05% once the core is rounded to
whole rows. The die adds eight rows (2.16 um) at each side and 3.24 um at
the top and bottom.

.. table:: Outline, ``top-route-9`` and ``phase-signoff-3``

   ======================  ====================================  ===================
   figure                  value                                 run
   ======================  ====================================  ===================
   die                     357.48 x 536.22 um (191,687.9 um2)    ``top-route-9``
   core                    353.16 x 529.74 um (187,083.0 um2)    ``top-route-9``
   starting utilization    52.05%                                ``top-route-9``
   partition outline       129.683 x 87.218 um (11,311 um2)      ``phase-signoff-3``
   SRAM outline            16.72 x 42.0 um                       platform LEF
   ======================  ====================================  ===================

The partitions stand in two columns of four with channels of about 10.8 um.
The west column (phases 0 to 3, top to bottom) is placed R0 and the east
column (phases 7 to 4, top to bottom) is placed MX, so the ring runs down the
west column and up the east one. The six capture SRAMs stand along the west
edge beside ``up_data``, and the two library SRAMs at the south edge beside
the stream ports. The clock and reset units sit at the north edge above the
channel between the columns.

.. table:: Macro placement (lower left corner), ``top-route-9``

   ============================  ==================  ===========
   instance                      x, y (um)           orientation
   ============================  ==================  ===========
   ``u_phase0``                  43.680, 371.568     R0
   ``u_phase1``                  43.680, 273.552     R0
   ``u_phase2``                  43.680, 175.536     R0
   ``u_phase3``                  43.680, 77.520      R0
   ``u_phase4``                  184.176, 77.494     MX
   ``u_phase5``                  184.176, 175.510    MX
   ``u_phase6``                  184.176, 273.526    MX
   ``u_phase7``                  184.176, 371.542    MX
   ``u_capture.u_sram0``         4.320, 372.144      MY
   ``u_capture.u_sram1``         4.320, 172.128      MY
   ``u_capture.u_sram2``         4.320, 272.112      MY
   ``u_capture.u_sram3``         4.320, 322.128      MY
   ``u_capture.u_sram4``         4.320, 122.112      MY
   ``u_capture.u_sram5``         4.320, 222.144      MY
   ``u_library.u_sram_a``        132.020, 5.424      MY
   ``u_library.u_sram_b``        208.740, 5.424      R0
   ============================  ==================  ===========

Signals route on M2 to M7. M8 and M9 carry the supply mesh alone. The
partitions route on M1 to M6 and carry their supply pins on M6.

The flow writes the top's GDS, final database and SPEF. The GDS holds the
partitions' routed layout. The SRAMs have no layout in it, so sign-off's
DRC and LVS take them as their LEF pins.

``make handoff HANDOFF_RUN=run`` collects the views you place: for each
level the GDS, an abstract LEF, one Liberty view at each of SS, TT and FF,
the final netlist, the SPEF and a stand-alone SDC for each mode, with the
pin order, the port budgets and a manifest of every file with its run and
commit. The SPEF comes from one extraction corner. The stand-alone SDC holds
every constraint of the project's SDC but none of its comments, and it is
valid only with propagated clocks.

The top's Liberty views refer every arc to the rising edge of the ``clk_f``
pin, also for the ports whose registers run on clk_h or clk_q. Their arcs
include the dividers' delay, but a view can't show that such a register takes
data only at every second or fourth clk_f edge. You must therefore time these
ports with the multicycle paths below, counted from a clk_f edge on which
clk_h or clk_q rises (see `Alignment of the four copies`_). The part of
``cfg_rdata`` that comes from clk_q registers crosses to clk_cfg and is
qualified by ``cfg_ack``, so it takes no multicycle path.

Time the views with propagated clocks. With ideal clocks, the OpenSTA
installed here moved every arc of a trial view of ``top-route-7`` by the
view's clk_f tree delay (654 ps of hold at SS).

.. table:: Multicycle paths for the ports on the divided clocks

   ===========================================================  ============  =====  ====
   ports                                                        registers on  setup  hold
   ===========================================================  ============  =====  ====
   ``up_data``, ``up_valid``, ``up_slot``                       clk_h         2      1
   ``adapt_in_data``, ``adapt_in_valid``, ``adapt_out_ready``   clk_q         4      3
   ``adapt_in_ready``, ``adapt_out_data``, ``adapt_out_valid``  clk_q         4      3
   ===========================================================  ============  =====  ====

Pins
----

Every signal pin stands on the edge that *Thetford-DPD interface* gives for
it. Pins on the west and east edges are on M4 and pins on the north and
south edges on M5.

.. table:: Pin sides, layers and spans, ``top-route-9``

   ====================================================  ======  =====  ===========================
   ports                                                 edge    layer  span along the edge (um)
   ====================================================  ======  =====  ===========================
   ``clk_f``, ``clk_cfg``, ``sync``, ``rst_n``           north   M5     x 148.8 to 149.4
   ``phase_h``, ``phase_q``, ``scan_mode``               north   M5     x 148.9 to 149.2
   ``scan_en``                                           north   M5     x 208.7
   ``up_data[383:0]``                                    west    M4     y 137.7 to 413.5
   ``up_slot``                                           west    M4     y 174.1
   ``up_valid``                                          west    M4     y 454.9
   ``dac_a_data``, ``dac_a_valid``                       east    M4     y 247.8 to 289.8
   ``dac_b_data``, ``dac_b_valid``                       east    M4     y 240.9 to 289.7
   ``adapt_*``                                           south   M5     x 148.8 to 161.4
   ``cfg_*``, ``rst_cfg_n``                              south   M5     x 227.5 to 235.6
   ``scan_in``, ``scan_out`` of each chain               varies  M4/M5  see `Scan`_
   ``VDD``, ``VSS``                                      face    M9     the M9 straps of the mesh
   ====================================================  ======  =====  ===========================

Each 64-bit slice of ``up_data`` stands beside the capture SRAM that
stores it (SRAM ``k`` holds ``up_data[64k+63:64k]``). From south to north
the slices therefore follow SRAMs 4, 1, 5, 2, 3 and 0, not the bit order.

Clocks
------

The block takes two clocks. clk_f is the DAC clock divided by 16, and
clk_cfg is the register port's clock, asynchronous to clk_f. The clock unit
makes clk_h and clk_q from clk_f by dividing it by 2 and by 4. Both rise
together with a clk_f rising edge, and every path among clk_f, clk_h and
clk_q is timed at its real edges. *Thetford-DPD clock crossings* describes
each crossing.

=========  ===================  ============  =============  ==================================
clock      source               frequency     period         setup / hold uncertainty
=========  ===================  ============  =============  ==================================
clk_f      pin ``clk_f``        1,105.92 MHz  904.22 ps      30 / 10 ps
clk_h      clk_f divided by 2   552.96 MHz    1,808.44 ps    55 / 10 ps
clk_q      clk_f divided by 4   276.48 MHz    3,616.88 ps    110 / 10 ps
clk_cfg    pin ``clk_cfg``      100 MHz       10 ns          300 / 10 ps
=========  ===================  ============  =============  ==================================

Each clock is distributed from the clock unit at the north edge through a
matched trunk to the partition clock pins, and every top register is padded
to the partitions' own flip-flops. Only the two divider flip-flops take
clk_f at the pin, because their outputs start clk_h and clk_q. The root
gate of the partitions' clk_f closes in idle (see *Thetford-DPD
specification*, "Clock gating and idle"), and the capture SRAMs' clk_h
closes when no capture or readout is pending. clk_q and clk_cfg are never
gated.

The flat insertion delay runs from the clock pin to the latest flip-flop,
through the dividers and into the partitions. You need it to place the
block's clock edge against the chip's DAC and upconverter clocks.

.. table:: Clock arrival at the flip-flops, flat, own checks on ``top-route-9``

   ==================================  =============  =============  =============  ===========
   figure                              clk_f          clk_h          clk_q          limit
   ==================================  =============  =============  =============  ===========
   insertion, latest flop, SS          675.6 ps       687.7 ps       723.1 ps       595 / 714
   insertion, mean, SS                 596.6 ps       619.5 ps       641.7 ps
   insertion, latest flop, FF          468.7 ps       459.7 ps       487.2 ps       595 / 714
   insertion, mean, FF                 409.0 ps       411.4 ps       428.7 ps
   skew, SS                            70.7 ps        63.4 ps        113.4 ps       100 ps
   skew, FF                            77.5 ps        61.8 ps        94.8 ps        100 ps
   ==================================  =============  =============  =============  ===========

The skew leaves out the two divider flip-flops, which sit at 29.8 and 30.4 ps
at SS.

Alignment of the four copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only ``sync`` sets the phase of clk_h and clk_q. The dividers and the
``sync`` synchronizer have no reset, so ``rst_n`` never moves the phase.
``sync`` is asynchronous and passes a two-stage synchronizer on clk_f. Let
``S`` be the first clk_f edge at which the first stage samples ``sync``
high after sampling it low. clk_h and clk_q then rise together at clk_f
edge ``S+6``. A realignment only stretches a clk_h or clk_q cycle, never
shortens one, and a chain that is already aligned does not move. A rising
edge of ``sync`` that the first stage samples within three clk_f cycles of
``S`` is ignored.

To put the four copies in step, give ``sync`` to all four at once. A copy
whose first stage samples the edge inside its setup window counts ``S`` one
clk_f edge later than the others, so compare ``phase_h`` and ``phase_q`` of
the four copies and give ``sync`` again if they differ. ``phase_h`` is high
in the clk_f cycle that ends on a clk_h rising edge, and ``phase_q`` in the
cycle that ends on a clk_q rising edge.

A realignment during a burst inserts zero samples with valid low into the
output stream, so realign only between bursts. Inside the block the path
from the ``sync`` pin to the first stage is bounded to one clk_f period and
has no hold check. The bench models one chain, so the comparison of four
chains has no test.

Start-up and resets
-------------------

Both resets are active low and asynchronous. ``rst_n`` resets the clk_f,
clk_h and clk_q logic, and ``rst_cfg_n`` the register port's clk_cfg front
end. The reset unit passes each through a two-stage synchronizer in every
domain that it resets, for assertion as well as release, so a domain enters
and leaves reset at the second edge of its own clock, or one edge later when
the input changes inside the first stage's setup window. No flip-flop has an
asynchronous reset.

Start the block in this order:

1. Run clk_f and clk_cfg with ``rst_n`` and ``rst_cfg_n`` low.
2. Give ``sync`` to all four copies and check ``phase_h`` and ``phase_q``
   as `Alignment of the four copies`_ describes. clk_h and clk_q are known
   and aligned from ``S+6``.
3. Hold ``rst_cfg_n`` low for at least 3 clk_cfg cycles, and ``rst_n`` for
   at least 5 clk_cfg cycles and at least 12 clk_f cycles after ``S+6``.
4. Release the resets in either order.

The longer ``rst_n`` lets the cleared register request reach clk_q before
the clk_q logic leaves reset, because the handshake has no power-up state of
its own.

=============  ==============================  ===================================================
reset          minimum low time                block is ready
=============  ==============================  ===================================================
``rst_n``      12 clk_f cycles (3 clk_q)       for register and stream transfers 16 clk_f cycles
                                               after release, or one clk_q cycle later when the
                                               release lands in the clk_q synchronizer's setup
                                               window
``rst_cfg_n``  3 clk_cfg cycles                for a new request 3 clk_cfg cycles after release
=============  ==============================  ===================================================

From the fifth clk_f edge after ``rst_n`` falls, both DAC outputs carry
zero data with valid low until the first valid group after the reset.
``adapt_in_ready`` falls at the second clk_q edge after ``rst_n`` falls and
rises at the fourth after it rises. ``phase_h`` and ``phase_q`` keep running
through ``rst_n``. After a reset the shadow and active coefficient banks
hold zero, so the outputs stay zero until a load and a swap.

Inside the block each reset pin is bounded to one cycle of the fastest clock
that samples it (904.22 ps for ``rst_n``, 10 ns for ``rst_cfg_n``) and has no
hold check.

.. table:: Start-up and reset verification, ``top-route-9`` and its RTL

   ==============================================  ========================================================
   check                                           result
   ==============================================  ========================================================
   bench, RTL and final netlist (12 runs, among    every run passes, at gate level from three random
   them reset runs), sign-off on ``top-route-9``   starts and from all ones
   own four-state start-up, RTL (``top-route-7``)  654 checks over 600 clk_f cycles, none unknown
   ==============================================  ========================================================

Port timing
-----------

The port budgets below are the external delays that the block's constraints
assume. Each counts from the clock's arrival at the block's own registers of
that clock, not from the clock pin. The constraints take as the origin the
register whose arrival is nearest the clock's mean. Inputs are driven by a
``BUFx2_ASAP7_75t_R`` and outputs load 10 fF, every net is held to 320 ps
of slew, and cells and nets are derated by 5%.

.. table:: Top port budgets, functional mode, hand-off of ``top-route-9``

   ===========================================================  =====  =========  ======  ======
   ports                                                        dir    clock      min     max
   ===========================================================  =====  =========  ======  ======
   ``up_data``, ``up_valid``, ``up_slot``                       in     clk_h      0       810 ps
   ``dac_*``, ``phase_h``, ``phase_q``                          out    clk_f      0       360 ps
   ``adapt_in_data``, ``adapt_in_valid``, ``adapt_out_ready``   in     clk_q      0       1,450 ps
   ``adapt_in_ready``, ``adapt_out_data``, ``adapt_out_valid``  out    clk_q      0       1,450 ps
   ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``         in     clk_cfg    0       5,000 ps
   ``cfg_ack``, ``cfg_rdata``                                   out    clk_cfg    0       5,000 ps
   ``scan_out``                                                 out    clk_f      0       300 ps
   ``sync``, ``rst_n``                                          in     none       none    904.22 ps
   ``rst_cfg_n``                                                in     none       none    10 ns
   ===========================================================  =====  =========  ======  ======

The functional mode holds ``scan_mode``, ``scan_en`` and every ``scan_in``
low. ``cfg_rdata`` is valid while ``cfg_ack`` is high, so take it once you
see ``cfg_ack``.

In shift mode clk_f and clk_cfg run at 100 MHz and clk_f alone clocks the
clk_h and clk_q trees. Every port keeps its budget, taken against clk_f in
place of the divided clocks. ``scan_in`` and ``scan_out`` have 0 to 300 ps,
and both reset pins are bounded to 10 ns.

.. table:: Arrival at the register that the budgets count from, sign-off on ``top-route-9``

   ==========  ==========  ==========  ==========
   clock       SS          TT          FF
   ==========  ==========  ==========  ==========
   clk_f       567.7 ps    437.0 ps    366.8 ps
   clk_h       580.6 ps    451.3 ps    377.8 ps
   clk_q       589.1 ps    456.9 ps    387.1 ps
   clk_cfg     282.4 ps    233.0 ps    207.8 ps
   ==========  ==========  ==========  ==========

Sign-off meets output setup and output hold at every corner in both modes.
The worst functional output setup is ``dac_b_data[165]`` with 287.4 ps at
SS. The worst output hold is ``dac_a_data[186]``, with 44.7 ps at FF in the
functional mode and 43.7 ps at FF in shift mode. Every input path meets
setup and hold as well. The smallest input hold slack is 14.1 ps at FF in
shift mode (17.7 ps in the functional mode), from ``up_valid`` into the
write data of ``u_capture.u_sram0``, a path that rests on the SRAM's typical
view (see `SRAM views`_). The scan inputs into the partitions keep at least
17.9 ps at FF (``scan_in[3]`` into ``u_phase1``).

Partition budgets
~~~~~~~~~~~~~~~~~

Each partition ended ``SIGNOFF PASS`` against port budgets derived from
the top's floorplan. They count from the mean clock arrival at the
partition's registers.

.. table:: Partition port budgets, ``phase-signoff-4``

   =================================  =======  =========  =========
   port group                         clock    min (ps)   max (ps)
   =================================  =======  =========  =========
   ``in_data``, ``in_valid``          clk_h    0          1,470
   ``ring_in_*`` input                clk_f    -10        180
   ``ring_out_*`` output              clk_f    -40        650
   ``out_*`` output                   clk_f    -35        710
   ``coef_*`` input                   clk_q    40         1,800
   ``ctl_take`` input                 clk_f    40         440
   ``ctl_swap_*`` input               clk_f    30         520
   ``rst_f`` input                    clk_f    40         405
   ``rst_h`` input                    clk_h    0          1,200
   ``rst_q`` input                    clk_q    50         1,800
   ``scan_in``, ``scan_out``          clk_f    0          600
   =================================  =======  =========  =========

The own flat check links the top's netlist with the partition netlist and
refers each partition pin of each instance to that instance's mean clock
arrival. The table gives the worst instance of each group at SS. A figure
above a maximum or below a minimum misses.

.. table:: Partition pins against their budgets, flat, own check on ``top-route-9``

   ==============  =====  ============================  ======  ============================
   port group      side   worst at SS (instance)        limit   instances over, SS and FF
   ==============  =====  ============================  ======  ============================
   ``in_*``        max    1,450.0 ps (``u_phase4``)     1,470   none
   ``ctl_take``    max    434.6 ps (``u_phase4``)       400     2 at SS
   ``ctl_take``    min    154.7 ps (``u_phase2``)       40      none
   ``ctl_swap_*``  max    490.6 ps (``u_phase0``)       520     none
   ``ctl_swap_*``  min    130.0 ps (``u_phase6``)       40      1 at FF (36.2 ps)
   ``ring_out_*``  max    757.1 ps (``u_phase3``)       650     1 at SS
   ``ring_out_*``  min    -24.8 ps (``u_phase7``)       -40     none
   ``out_*``       max    716.9 ps (``u_phase3``)       665     2 at SS
   ``out_*``       min    -9.7 ps (``u_phase4``)        -35     none
   ``ring_in_*``   max    276.0 ps (``u_phase4``)       180     1 at SS, 1 at FF (183.2 ps)
   ``ring_in_*``   min    65.6 ps (``u_phase0``)        10      1 at FF (-4.9 ps)
   ``rst_f``       max    441.6 ps (``u_phase4``)       405     1 at SS
   ``rst_h``       max    1,142.2 ps (``u_phase7``)     1,200   none
   ``coef_*``      max    1,066.0 ps (``u_phase0``)     1,800   none
   ``coef_*``      min    107.8 ps (``u_phase4``)       50      1 at FF (45.0 ps)
   ``rst_q``       max    1,334.2 ps (``u_phase0``)     1,800   none
   ==============  =====  ============================  ======  ============================

In all, 11 pin groups of the eight instances miss their budget, 7 at SS
and 4 at FF. The budgets in the table above are those of
``phase-signoff-3``, which gave eight of them the room that the flat figures
of ``top-route-7`` needed and split ``ctl_*`` into ``ctl_take`` and
``ctl_swap_*`` (run record of ``phase-signoff-3``, "Fix"). The budgets are
part of the partition's constraints, so moving one again means rebuilding
the partition and signing it off once more.

Scan
----

Every flip-flop is on one of 17 scan chains. Partition ``p`` carries chains
``2p`` and ``2p+1``, and chain 16 is the top's own. Each scan flip-flop
leaves the chain on QN, so a chain with an odd number of cells returns its
pattern inverted. A lockup latch joins chain segments that cross clock
trees, and no chain ends on a synchronizer's first stage. Chain 16 starts
at the corner nearest ``scan_in[16]`` and takes its clocks fastest first
(clk_f, clk_h, clk_q, then clk_cfg), so that no lockup latch opens on the
capture edge of the next segment. The divider flip-flops sit on chain 16
between the two halves of the register port's clk_cfg cells. Every
``scan_in`` port has a buffer at the port.

.. table:: Scan chains, own scan shift check on ``top-route-9``

   ==========  =============  ========  ==============  ===========================
   chain       partition      cells     pattern         ports (edge, layer)
   ==========  =============  ========  ==============  ===========================
   0, 1        ``u_phase0``   2,135,    inverted, not   north, M5
                              2,136     inverted
   2, 3        ``u_phase1``   as above  as above        west, M4
   4, 5        ``u_phase2``   as above  as above        west, M4
   6, 7        ``u_phase3``   as above  as above        west, M4
   8, 9        ``u_phase4``   as above  as above        south, M5
   10, 11      ``u_phase5``   as above  as above        east, M4
   12, 13      ``u_phase6``   as above  as above        east, M4
   14, 15      ``u_phase7``   as above  as above        east, M4
   16          top            1,746     not inverted    south, M5, by the register
                                                        port
   ==========  =============  ========  ==============  ===========================

Each partition's scan ports stand on the die edge nearest its scan pins,
within 15 um along the edge of the pins' coordinate. Every bit returns at
``scan_out`` exactly the chain's length in shift cycles later. The own
check shifted 200 bits through each of the 17 chains of the final netlist
of ``top-route-9``, and every chain passed.

.. table:: Test controls

   ================  ========================================================================
   port              effect when high
   ================  ========================================================================
   ``scan_mode``     clk_f passes both dividers to the clk_h and clk_q trees, every clock gate
                     opens, and the reset synchronizers and the clk_f reset copies are
                     bypassed, so ``rst_n`` and ``rst_cfg_n`` act directly
   ``scan_en``       every scan flip-flop shifts, the partitions' clock gates open, and every
                     ``scan_out`` is released (it is an AND with ``scan_en``)
   ================  ========================================================================

Shift at 100 MHz with ``scan_mode`` and ``scan_en`` high, and hold every
``scan_in`` low outside shift. Drive ``clk_cfg`` in phase with ``clk_f`` in
shift mode. Change ``scan_mode`` only while clk_f is low.
The dividers and the counter that runs ahead of them hold chain data after
a shift, so leave shift mode with ``rst_n`` low and start the block again as
`Start-up and resets`_ describes. The minimum reset lengths are the same in both modes.

The own scan check simulates shifting only. What the block does with
``scan_mode`` high and ``scan_en`` low is given in *Thetford-DPD
specification* ("Scan"). The bench's reset runs check it at the ports on
the RTL and on the final netlist of ``top-route-9``. They compare the valid
of every DAC word with ``up_valid`` 11 clk_f edges earlier and fire an
armed swap. No run loads a chain, captures and shifts the result out.

Supplies
--------

The block has one supply pair, VDD and VSS. The partitions carry their grid
on M1 to M6 with pins on M6. The top's mesh joins each partition's M6 straps
and reaches M9, whose straps are the block's supply pins.

.. table:: Top supply mesh

   =======  ===============================  =============
   layer    straps                           pitch
   =======  ===============================  =============
   M1, M2   rails, 0.018 um                  0.54 um
   M5       0.12 um                          5.4 um
   M6       0.288 um                         5.4 um
   M7       0.288 um                         5.4 um
   M8       2.0 um                           6.4 um
   M9       2.0 um                           6.4 um
   =======  ===============================  =============

Every partition pin strap meets an M7 strap of its net within 2.7 um. The
grid that joins the partitions starts 0.81 um from their outlines, inside
the 1.08 um row halo, so that the last rail beside each partition keeps its
vias.

Bumps stand every 50 um, centred on the die, and alternate between VDD and
VSS like a checkerboard. Each 25 um pad feeds the M9 straps of its net that
it covers, at its lower edge, its centre and its upper edge. ``make
power-sources`` writes these feed points from the top's grid. The table
that the sign-off of ``top-route-9`` used holds 462 VDD points and 444 VSS
points. They come from 44 bumps of each net, as counted on ``top-route-7``.
The drop below holds for these points only. If the chip's bumps stand
elsewhere, write the points again and repeat the drop run.

Static drop
~~~~~~~~~~~

The limit of 3% per rail is shared as 1.0% inside a partition and 2.0% at
the top. The top's drop run draws each partition's full-load power (27.9 mW
at TT) at its M6 pins, because the partitions' current flows through the
top's mesh, and 3 mW for each SRAM. Both runs are static, with ideal
supplies at the bump points (top) or at the M6 pins (partition).

.. table:: Static drop, ``top-route-9`` and ``phase-signoff-3``

   ===========  =========  ======================================  ========  ===================
   level        rail       drop                                    limit     run
   ===========  =========  ======================================  ========  ===================
   top          VDD        1.349% (9.45 mV, in ``u_phase5``)       2.0%      ``top-route-9``
   top          VSS        1.355% (9.48 mV, in ``u_phase3``)       2.0%      ``top-route-9``
   partition    VDD        0.213% (1.49 mV)                        1.0%      ``phase-signoff-3``
   partition    VSS        0.210% (1.47 mV)                        1.0%      ``phase-signoff-3``
   ===========  =========  ======================================  ========  ===================

Added over both levels, each rail drops 1.56%, against the 3% per rail.

.. table:: Power of the sign-off workload run at TT, ``top-route-9`` and ``phase-signoff-3``

   ==========================================  ==============  ===================
   figure                                      power           run
   ==========================================  ==============  ===================
   top, whole block, whole run (2,989 ns)      254.3 mW        ``top-route-9``
   of which partitions and SRAMs               249.9 mW        ``top-route-9``
   partition, over the sustained burst         27.84 mW        ``phase-signoff-3``
   ==========================================  ==============  ===================

The partitions' and SRAMs' power is what their Liberty views and the
sign-off configuration's figures per macro state, so the block's power and
drop are estimates. Idle power is reported in *Thetford-DPD idle power*.

SRAM views
----------

``fakeram_256x64`` comes from the ASAP7 platform with its LEF and one
Liberty view, which is typical. Sign-off and the own checks use that view at
SS, TT and FF alike, and the constraints derate its cell delays by 10%
(0.90 early, 1.10 late) to cover the missing corners. Every figure that rests
on the view is therefore an estimate:

- the slack of every path that starts or ends at an SRAM, among them the
  capture writes from ``up_data``, the readout to ``adapt_out_data`` and
  the library reads,
- the SRAM clock pins' minimum period check, which gives the same 1.651 ns
  of slack at SS, TT and FF,
- the SRAMs' power (3 mW each in the drop run), and with it the block's
  total power and the static drop,
- DRC and LVS, which see each SRAM as its LEF pins.

The SRAM's pins are on one edge, on M4, and every SRAM is placed R0 or MY
with its pins toward its logic.

Known misses
------------

The top's sign-off run on ``top-route-9`` ended::

    SIGNOFF PASS thetford_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup, hold and slew are met at every corner in both modes (setup +15.3
ps at SS, hold +14.1 ps in shift mode at FF, worst slew 299.3 ps against
320 ps), and DRC, LVS, the router's rules, the static drop, equivalence,
crossings, the bench, gate-level simulation and power passed. The own
checks below miss targets of the requirements. Each stands in the sign-off
configuration's list of pending items with its figure and cause, and the
causes come from the record *top-route-8 traced*, whose clock tree and
wiring ``top-route-9`` keeps.

.. list-table:: Own check misses, ``top-route-9``
   :header-rows: 1
   :widths: 18 42 40

   * - check
     - figure
     - cause and state
   * - flat timing, setup
     - -19.8 ps (func, SS), 55 endpoints
     - Every endpoint crosses the ring hop from ``u_phase3`` to
       ``u_phase4``, which runs about 141 um along the bottom of the
       columns, and 36 of its 57 top nets have no buffer. Sign-off reads
       +39.3 ps on the same pin pair, because the partition's Liberty
       views carry no derate and no input slew on their check arcs.
   * - flat timing, hold
     - -32.5 ps (func, FF), -20.8 ps (shift, SS), -48.7 ps (shift, FF)
     - Every endpoint is the clk_h to clk_f transfer inside a partition
       (``u_input.group_data`` into ``u_input.sample``). The top delivers
       clk_h 54 to 81 ps ahead of clk_f at FF, and the partition keeps no
       hold margin for this transfer. The views hold no internal path, so
       sign-off does not see it.
   * - partition budgets
     - 11 groups over (see `Partition budgets`_)
     - The ring hop above, the ``rst_f`` reset mux of ``u_phase4`` placed
       91 um from its pin, and budgets that the partition has the slack to
       move (``ctl_take``, ``out_*``, ``ring_in_*`` minimum, ``coef_*``
       minimum, ``ctl_swap_*`` minimum).
   * - skew
     - clk_q 113.4 ps at SS (94.8 ps at FF), limit 100 ps; clk_f 70.7 ps,
       clk_h 63.4 ps
     - The top's clk_q registers (``u_capture``) arrive 74 ps ahead of the
       earliest partition clk_q flop, because routing made the register
       leads faster and the trunks slower than the tree stage's pads had
       assumed.
   * - insertion
     - clk_f 675.6 ps and clk_q 723.1 ps at SS, limits 595 and 714 ps;
       clk_h 687.7 ps
     - The shared clk_f path is 53 ps over even at the best partition pin.
       Its slowest stage is the root gate ``u_clock.u_gate_f``, which
       drives the trunk root and 13 register leads at a 182 ps slew.
   * - crossing window
     - clk_q windows of ``u_phase1``, ``u_phase3`` and ``u_phase4`` at
       67.3, 68.0 and 65.9 ps at SS, limit 60 ps
     - See *Thetford-DPD clock crossings*.
   * - idle power
     - 15.4% of full load at SS (11.1% at TT), limit 15%
     - See *Thetford-DPD idle power*.

The cell count of the whole design is about twice the plan's estimate
(400,640 cells at synthesis against 214,000), as the size report records.

What sign-off does not cover
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- DRC ran on 389 of the die's 1,944 windows.
- ASAP7 has no LVS deck. LVS traced the GDS's metal and vias to the cells'
  pins and extracted no device, and the partitions were traced to their
  pins only.
- Equivalence and the RTL comparison were made with ``scan_en`` low and
  without the ``scan_out`` ports.
- The crossing search did not cover the shift mode.
- Power leaves out glitches, because the activity comes from a run without
  cell delays.
- Sign-off times the partitions by their Liberty views. Their check arcs
  carry no derate and no input slew, so a run through them, sign-off's or
  yours, sees partition inputs up to about 57 ps easier than flat timing,
  and the views hold no path inside the partition. The own flat check
  times both netlists together and gives the misses above.
