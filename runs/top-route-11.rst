top-route-11: a second routed repair with partition output buffers (taken back)
==============================================================================

.. image:: images/top_route_11.png

Why
---

The top's sign-off on ``top-route-10`` missed setup by 3.1 ps (``u_gather``),
hold by 0.5 ps at FF (an SRAM address behind hold buffers already in the
slowest flavour), slew at 5 pins (worst 428.2 ps on the input of an ECO hold
cell) and clock slew at 3 pins at TT (67.1 ps), and its routing check found
one M4 spacing marker beside ``u_phase4``. Each was traced on the database of
``top-route-10``:

- The setup path's swap session had ended at -0.9 ps, and the cells routed
  after it cost the rest; one more swap of ``_17064_`` (OA211x2, LVT) would
  have met it.
- The 428 ps input belonged to a chain of four hold cells that sat at the
  scan input of ``u_gather.delay_b_f[3]``, with the whole 257 um from the
  scan port's buffer on the south edge in front of the first cell.
- ``net9250`` drives 85 loads in a box of 11 by 15 um: 32 ps at its driver,
  330 ps at FF at its loads, over a mesh of M2 and M3. ``net9055`` runs
  145 um to three loads side by side.
- The clock leaf buffer of ``u_capture.read_bank`` sat 44 to 81 um from its
  five flops.
- The marker is 61 nm from the partition's edge, where the partition view
  obstructs M4 over the whole block and the kit's M4 spacing table asks 72 nm
  from wide metal. The net ran up the channel on the last M5 track beside
  the edge, and each M4 jog to that track broke the rule.

Flat timing of ``top-route-10`` showed the ring outputs of ``u_phase3`` driving
30 to 45 fF of top wire to ``u_phase4`` with no top buffer, where the
partition's constraints load each output with 10 fF: 359 partition outputs
drive more than 10 fF.

Fix
---

Commit fb2624a, the routed repair:

- swaps setup paths to 10 ps of slack (``TOP_ECO_SETUP_TARGET``), not 0;
- plans hold, slew and clock slew one mode and corner a session, and pads
  functional endpoints short of 3 ps of hold at any corner with hold cells
  where the slow corner's setup slack keeps the floor;
- spreads each hold chain evenly along the route from the endpoint's driver;
- splits a slew net of more than 24 loads into groups of at most 24, each
  behind a BUFx4f at the group's centre, and splits the worst load and those
  within 20 um of it off any other slew net half-way from the driver;
- moves the driver of a clock net over 55 ps at TT to the point on the route
  from its own driver to its loads' centre where the longer of its input and
  output wires is least, when that is a tenth shorter;
- keeps the layer of a router marker at a partition clear 0.1 um outside the
  partition's edge, between its pins, while the repair routes.

Commit 3cac579 added to the same stage a BUFx6f (LVT) just outside each
partition output loaded past 10 fF with 50 ps of setup slack, and repeaters
every 120 um on hops to one load.

Run
---

``make top-final`` at twelve threads from 3cac579, on the routed database of
``top-route-10``. The routed repair reported::

    ECO: 27 threshold swaps
    ECO: 2971 cells moved to a slower flavour for leakage, 4058 taken back
    After repair: setup -0.9 ps, hold -8.9 ps, 6 pins over the slew limit, worst slew slack -11.0 ps
    ECO: 11 scan endpoints take hold cells
    ECO: 3 functional endpoints take hold cells
    ECO: 359 partition outputs loaded past 10 fF buffered at the pin (4 short of setup), 80 repeaters on their longer hops
    ECO: 48 hold cells on 14 endpoints (0 short of setup, 1 held), 13 slew cells on 5 long and 2 wide nets
    ECO: 1 clock buffers moved
    ECO: 112 placed cells moved by legalization or for clock slew, 602 nets to route again
    ECO: M4 beside u_phase4 kept clear in 50 stretches between its pins while routing

The repair's detailed route met 7,213 markers after its first pass and ended
with none. The slew stage left no pin over 320 ps. The flow's final report,
in the functional mode at SS::

    clock     setup_wns    setup_tns  failing   hold_wns     hold_tns  failing
    clk_f         -40.8       -142.0       14       43.1          0.0        0

The five worst paths that the report lists (-40.8 to -10.8 ps) all cross
the ring hop from ``u_phase3`` to ``u_phase4``; the other nine failing
endpoints are not listed there. The worst::

    Startpoint: u_phase3 (rising edge-triggered flip-flop clocked by clk_f)
    Endpoint: u_phase4 (rising edge-triggered flip-flop clocked by clk_f)
         1    1.6   11.5  293.8  745.1 v u_phase3/ring_out_x[23] (dpd_phase)
         1   15.9   29.4   21.1  766.1 v eco_pin_20921945/Y (BUFx6f_ASAP7_75t_L)
         1   13.9   32.3   69.9  836.0 v eco_repeater_21021946/Y (BUFx6f_ASAP7_75t_L)
                    55.5   15.6  851.6 v u_phase4/ring_in_x[23] (dpd_phase)
                                 -40.8   slack (VIOLATED)

A timing session of ``top-route-10`` with the partition's views, in the
functional mode at SS, had given the same output pin +62.5 ps. The partition
clock pins stood at 395.7 to 423.5 ps (``top-route-10``: 401.7 to 429.1 ps),
so the clock did not cause the 103 ps: the buffered hop is that much slower
than the single net it replaced, and its repeater stage alone takes 69.9 ps.

Result
------

The partition output buffers are taken back (7636c26) and the rest of
fb2624a is run again as ``top-route-12``. Why the buffered hop is slower
(the layers that the repair's incremental route gave the new nets, or the
repeater spacing) was not traced.

Not checked
-----------

Neither sign-off nor the own checks were run on this database: the sign-off
run was stopped in its first minutes once the flow's report showed the
setup miss.
