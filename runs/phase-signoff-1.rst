phase-signoff-1: the partition's whole sign-off run
===================================================

``signoff run signoff/dpd_phase.toml -j 3 --out build/signoff_phase_full``
(signoff 1.6d) on the database of ``phase-route-2``, with every group and
both modes (``func`` and ``shift``). The run took 26 minutes and ended::

    SIGNOFF FAIL dpd_phase (not signed off): 25 passed; failed: electrical, record;
    not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Setup slack was +13.2 ps (``func``, SS) and hold slack +6.5 ps (FF). The
workload ran on the final netlist, so power (5.093 mW over the whole run at
TT) and the drop (0.051%) were judged this time. ``scan_out[0]`` and
``scan_out[1]`` now have their port buffers, and the ``port_buffers`` item
passed.

Failing items
-------------

In both modes at the FF corner::

    FAIL  electrical   11 of 13 items passed, 657 s
            fail slew/func/FF: 18 pins over; worst _82800_/B 0.3362 ns (at most 0.32), _88809_/B 0.3358 ns (at most 0.32)
            fail slew/shift/FF: 18 pins over; worst _82800_/B 0.3362 ns (at most 0.32), _88809_/B 0.3358 ns (at most 0.32)

and, for the run as a whole::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dpd_phase: run once with --record, and commit it

Max slew at FF
--------------

All 18 pins are loads of one net, ``net6851``, which a BUFx10 (LVT) placed
by the flow drives to 77 gate inputs between x = 34 and 69 um. Its slew
comes from the wire and not from the driver::

    corner  driver slew  _82800_/B slew  wire delay  net load
    SS      90.8 ps      319.3 ps        104.9 ps    71.7 fF
    FF      16.0 ps      333.0 ps        111.0 ps    81.8 fF

The fast corner's gate inputs have more capacitance than the slow corner's,
so the same wire degrades the edge more there. The flow's slew repair after
global routing reported ``0`` nets repaired, because the global route's
parasitics put the far loads at 253 ps (SS) and 256 ps (FF). The routed
slew was about 31% above that estimate.

The fix is ``SLEW_MARGIN = 30`` in the global route section of
``flow/dpd_phase/config.mk``, which the flow passes to ``repair_design`` as
``-slew_margin 30``, so that global route estimates above 224 ps are
repaired. On the database of ``phase-route-2`` that bound is crossed at 85
pins at FF and 212 at SS.

The workload after reset
------------------------

An earlier sign-off run on an older route could not judge power or the
drop, because the workload failed on the final netlist::

    [47.460 ns, clk_f 1053] error: DAC word launched at clk_f 1052 not zero with valid low, rst_n fell after clk_f 1000
      dac_a valid 1 0000000 0000000 0000000 0000000 0000000 0000000 0000000 0000000

The netlist that the bench loaded had two nets with two drivers each. On
one, a TIELO (``_90884_``) drove the QN net of ``u_input.group_valid``, and
on the other, a TIELO (``_90883_``) drove the QN net of
``u_bank_a.active[116]``. These were the tie cells that held ``scan_out``
low in the RTL. The scan stitch moved each ``scan_out`` port to its chain's
last flop and left the tie cell alone on the old net, which kept the port's
name. The placed database of ``phase-route-2`` still shows it::

    _90883__7 TIELOx1_ASAP7_75t_L L net scan_out[0] iterms 1 bterms 0
    scan_out[0] net _04238_ drivers {u_bank_a.active\[116\]$_SDFFE_PP0P_/QN}

The database had no short, but the written netlist names a port's net after
the port, so it joined the two nets of that name. With the QN of ``group_valid`` held
low, ``take`` in ``phase_input`` follows ``ctl_take`` alone, and the
partition passes zero samples marked valid as soon as reset ends. That is
what the bench printed (valid high, every word zero).

The cause was confirmed on that run's own netlist with the current bench:

=================================================  ====================================
netlist                                            workload
=================================================  ====================================
older route, as the bench loaded it                BENCH FAIL at clk_f 1052, as above
the same, with the two tie drivers deleted         BENCH PASS, 445 words checked quiet
``phase-route-2``                                  BENCH PASS, 445 words checked quiet
=================================================  ====================================

The fix was already in ``phase-route-2``, whose tree step removes tie cells
that drive nothing (eight, logged as ``Removed _90883__7, which drives
nothing`` and so on). Its netlist has no net with more than one driver among
its 42,337 driven nets. The output registers reset as they should: the gate
simulation passed every bench run on the final netlist from three random
starts and from all ones.

Sign-off record
---------------

The partition had no row in ``runs/signoff.csv``. The final run below was
made with ``--record``, which wrote its 18 main figures there.

Power at full load
------------------

The power check took its activity from the whole workload run (0 to
2,749.5 ns), most of which lies before the sustained burst or in the idle
receive slot. The drop check is made at the power of this run, so
``signoff/dpd_phase.toml`` now sets the power window to the
burst, from ``load_start_ns`` to ``load_end_ns`` as the bench prints them.
Over that window the partition draws 26.92 mW at TT (internal 16.32,
switching 10.52, leakage 0.09, of which the clock takes 4.49), against
5.093 mW averaged over the whole run. The partition's own drop check is
then made at full load too.

Second route and final run
--------------------------

``make phase-views PHASE_LATE_CORES=4 NUM_CORES=6`` reran the tree, route,
final and view stages. The tree stage reran only because the stage hash
counts the thread count (``phase-route-2`` used eight), and it gave the
same tree and repair counts as before. Slew repair after global routing
reported ``Found 13 slew violations`` and ``Inserted 17 buffers in 13
nets``. Detailed routing took 61 min at four threads and ended with
``Number of violations = 0``, and the antenna check found 0 net and 0 pin
violations. Global routing had no overflow.

The whole run was then repeated with ``--record`` into
``build/signoff_phase_full2``::

    SIGNOFF PASS dpd_phase: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Between the two runs, commits on the main branch changed the top's RTL and
the testbench (reset synchronizers, divider start-up). The second run used
them, so its bench figures moved (the burst now starts at 512.1 ns).

=====================================  ===================  ===================
figure                                 first run            second run
=====================================  ===================  ===================
verdict                                FAIL                 PASS
worst slew, FF (limit 320 ps)          336.2 ps             248.5 ps
worst slew, SS                         319.3 ps             255.3 ps
pins over the slew limit, FF           18                   0
setup slack, ``func`` SS               +13.2 ps             +7.7 ps
hold slack, FF                         +6.5 ps              +7.7 ps
hold slack, SS                         +17.8 ps             +18.2 ps
cells                                  48,349               48,367
cell area                              6,706.1 um2          6,710.3 um2
wire length                            203,241 um           203,297 um
power, TT                              5.093 mW (run)       26.92 mW (burst)
drop, worse rail                       0.051%               0.190%
router and deck violations             0                    0
record                                 no row               written
=====================================  ===================  ===================

The flow's own final report for the new route, with SPEF parasitics (ps)::

    Timing at slow, spef parasitics (ps)
    clock     setup_wns    setup_tns  failing   hold_wns     hold_tns  failing
    clk_f           9.1          0.0        0       18.2          0.0        0
    clk_h         180.7          0.0        0       34.1          0.0        0
    clk_q          40.8          0.0        0       33.7          0.0        0

    Timing at fast, spef parasitics (ps)
    clock     setup_wns    setup_tns  failing   hold_wns     hold_tns  failing
    clk_f         126.3          0.0        0        7.7          0.0        0
    clk_h         272.4          0.0        0        8.5          0.0        0
    clk_q         116.4          0.0        0        8.1          0.0        0

The new route has 4.1 ps less clk_f setup slack at SS in the flow's report
and 5.5 ps less in sign-off's. The views in ``build/dpd_phase/views`` were
rewritten from the new database.

What was not checked
--------------------

- The database of the older route is gone. The diagnosis of the workload
  failure used that run's saved netlist and bench build, and the bench of
  that run, an uncommitted copy, could not be rebuilt.
- The second run wrote the record and did not compare against it. No run
  without ``--record`` has been made since.
- The tool's own notes still stand: glitch power is left out, the drop is
  static with ideal supplies at the M6 pins, the deck ran on 36 of the
  die's 117 windows, ASAP7 has no LVS deck, equivalence was shown only with
  ``scan_en`` low and without ``scan_out``, and the ``shift`` mode was not
  searched for crossings.
- Scan chains were not flushed here, and flat timing with the top was not
  run.
