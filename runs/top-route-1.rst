top-route-1: the top from the frozen RTL to GDS, and its first whole sign-off
=============================================================================

``make top-final TOP_CORES=6`` in a clean checkout of commit d960936, which
holds the frozen RTL (bdda5cb) and the flow of ``top-cts-2`` with clock wires
kept on M4 to M7. The partition's views and GDS are those of
``phase-signoff-1``. Every stage ran from an empty work folder:

=============  ========  ==============================================
stage          time      notes
=============  ========  ==============================================
synthesis      33 s      10,694 cells
floorplan      73 s      die 357.48 x 536.22 um, 52.05% at the start
placement      472 s
clock tree     495 s     all slack met at SS and FF, both modes, except
                         one clk_h endpoint at -157.6 ps
route          2,969 s   global route without overflow, detailed route
                         38 min 50 s at 16.2 GB, 0 violations, 0 antenna
final          519 s     GDS with the partition's layout merged
=============  ========  ==============================================

The sign-off run that followed was
``signoff run signoff/thetford_dpd.toml -j 10 --out build/signoff/thetford_dpd``
(signoff 1.6d) on this database, every group and both modes.

Timing after routing
--------------------

From ``6_final_summary.txt`` (SPEF, ps, WNS / TNS and failing endpoints)::

    Timing in func mode at slow, spef parasitics (ps)
    clk_f        -378.2      -2804.9      100       23.9          0.0        0
    clk_h         143.6          0.0        0       39.1          0.0        0
    clk_q          69.7          0.0        0      -98.5      -4961.6       65

    Timing in func mode at fast, spef parasitics (ps)
    clk_f        -275.1       -614.7        5      -50.3       -324.1       25
    clk_h         467.5          0.0        0       -6.8        -73.3       35
    clk_q         473.8          0.0        0     -164.9      -7275.2      142

    Timing in shift mode at fast, spef parasitics (ps)
    clk_f        4221.2          0.0        0     -169.2       -432.5       14

The worst setup paths are the ``scan_out`` ports of the partitions in the
lower rows, timed in functional mode at the clk_f period across about 450 um
to the north edge, then the swap strobes and take strobes into the
partitions::

    -378.2  u_phase4 (clk_h) to scan_out[9]
    -346.9  u_phase4 (clk_f) to scan_out[8]
    -130.9  u_swap.swap_strobe[1] to u_phase0
     -29.9  u_clock.ctl_take[1] to u_phase0

Holding clock wires on M4 to M7 changed nothing at global route: every
figure of ``5_1_grt_summary.txt`` came out the same as in a run without the
setting. The register trees in the south are late for another reason. The
lead from the clock unit to ``u_swap``'s clk_q root is five BUFx12f stages
120 um apart, and at global route each stage drives about 37 fF and takes
85 to 97 ps at SS, where the tree step had estimated about 45 ps::

     1   37.9   22.4   43.5  287.2 ^ registers_clk_q_u_swap_repeater_1/Y (BUFx12f_ASAP7_75t_SL)
     1   37.0   29.3   88.3  375.5 ^ registers_clk_q_u_swap_repeater_2/Y (BUFx12f_ASAP7_75t_SL)
     1   36.8   28.6   84.8  460.3 ^ registers_clk_q_u_swap_repeater_3/Y (BUFx12f_ASAP7_75t_SL)
     1   40.9   29.1   85.5  545.8 ^ registers_clk_q_u_swap_repeater_4/Y (BUFx12f_ASAP7_75t_SL)
     1    2.1   19.4   91.3  637.0 ^ registers_clk_q_u_swap_root/Y (BUFx12f_ASAP7_75t_SL)

About 37 fF is the capacitance of some 210 um of wire, so the routed leads
are longer than their 120 um steps, and the mean arrival of ``u_swap``'s
clk_q registers moved from 537 ps after the tree to 760 ps after routing.
Where the leads detour was not examined.

Clock figures of the own checks (flat, SS, ``make checks CHECK_LEVEL=top``):

=====================  ==========  ==========  ==========  ==============
figure                 clk_f       clk_h       clk_q       limit
=====================  ==========  ==========  ==========  ==============
skew                   726.4       374.3       586.2       100
insertion              806.7       762.6       954.1       595 / 714
=====================  ==========  ==========  ==========  ==============

The skew counts the clock unit's own registers, which the tree places 300
ps early by design (the dividers at 29 ps), and the late units in the
south. The crossing windows inside the partitions stay within 60 ps, but
the top's own crossing from clk_f to clk_h spans 684.8 ps.

Sign-off
--------

The run found a fault of the flow in the layout. The tree builder was given
``clk_cfg`` as a root after the register port's gated flops had been moved
to a lead of their own, took the lead's input for no sink, and left it
unconnected::

    fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": registers_clk_cfg__18005__lead.A
    fail clock/func: 27 register clock pins have no clock: scan_lockup_2/CLK, u_cfg.access_data[0]$_DFFE_PP_/CLK, ...
    fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL cfg_ack did not rise within 12 clk_cfg cycles (write 008)

The same cause fails the crossings, the equivalence of those 26 registers'
clocks, the unconstrained endpoints behind them, the workload on the final
netlist (so power and the drop could not be judged), and the own scan check
of the top's chain 16 (``101 of 200 bits wrong after 1737 cycles``). The
builder is now kept off a clock port's net once its registers hang on
leads. The run also found two drivers on ``scan_out[16]``, from the tie
cell that held the port low in the RTL. The top now removes dead tie cells
after the tree, as the partition does. Both fixes came after this database
(commit a2d9741).

The run ended::

    SIGNOFF FAIL thetford_dpd (not signed off): 16 passed; failed: gatesim, equiv, rtl, structure,
    crossings, power, ir, slack, clocks, electrical, constrained, exceptions, levels, record;
    not applicable: frozen, antenna, rebuilt, faults

Placement, routing, grid, macros, DRC (389 of 1,944 windows), LVS, corners,
parasitics, the SDC, size, the bench, coverage, mutants and the goals
passed. Apart from the clk_cfg lead, the misses are the timing of the
previous section, slew of up to 447 ps on the long leads, ``clk_f`` meeting
the dividers without a port buffer, port registers up to 506 ps off their
clock's mean, and two items of the run itself: ``levels``, because the
partition's passing run had been written outside ``build/signoff``, and
``record``, because the top has no recorded row. Each stands in
``signoff/pending`` with its figure.

The synthesized netlist also failed one bench run, ``+test=swap`` from the
random start ``seed1``, with ``no LOAD performed from -12 to -9 clk_f
cycles after the swap edge``. Every LOAD of that run put the slot on its
own set. The sweep had jumped from -7 to -13 clk_f cycles between two
rounds, because one clk_f cycle more of burst delay moved the access by a
clk_q cycle at that start's phase of clk_cfg. The bench now runs further
passes of the sweep, each started 3 clk_f cycles later into clk_cfg, until
every window is hit. That netlist then passes from ``seed1`` after 77
rounds (``signoff run --only gatesim``), and the RTL run after 28.

What was not checked
--------------------

- The power and drop groups did not run, because the workload failed on
  the final netlist. The top's drop with the partitions' full-load power is
  therefore still unmeasured.
- The top's idle power needs a bench of its own, which is not written.
