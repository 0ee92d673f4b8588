top-route-10: the top on the partition of phase-signoff-4
=========================================================

.. image:: images/top_route_10.png

Why
---

The own top checks of ``top-route-9`` missed flat setup and hold, 11
partition budget groups, clk_q skew, clk_f and clk_q insertion, three
partition clk_q windows and idle power (record *top-route-8 traced*).
``phase-signoff-4`` removed the partition's part of the hold, window, skew
and clk_q insertion misses (its record, "Flat on the release top"). This run
builds the top on that partition's views with the changes of ``top-cts-6``.

Fix
---

- Each mux or root gate of the clock unit drives its trunk root and one lead
  buffer for that root's register leads and SRAM branch.
- The flow derates the partition instances' setup checks by 15%, for the
  derates and input slew that the views leave out.
- The trunk rows, nodes and leaves take a rule at the default width and
  spacing, so that the global router assigns their layers first and keeps
  them off M2 and M3.
- The trunk alignment finds the clk_f mux behind pads of an earlier pass.
- The routed repair's leakage pass starts at 100 ps of setup slack (was
  150 ps), and routes again the nets of the router's last markers.
- The top's stages run at twelve threads.

Run
---

``make top-final`` at twelve threads from commit 06658a0 with the trunk
rule of dd83a2a, on the views of ``phase-signoff-4``; the routed repair's
last step ran with the marker reroute of c553240, which was committed
while the stage was under way, so the stage's hash predates it and the next
``make`` runs the stage again. Placement took 709 s, the tree 819 s,
routing 5,358 s (detailed routing ended on one M4 spacing marker between
``u_phase4`` and ``net8473``), the routed repair 3,617 s, the slew stage
42 s and the final stage 531 s. Then ``signoff run
signoff/thetford_dpd.toml -j 7`` and the own top checks ran side by side.
The sign-off run's routing, DRC and mutant groups had not ended when this
record was written.

The routed repair reported::

    Before repair: setup -17.9 ps, hold -8.9 ps, 19 pins over the slew limit, worst slew slack -42.2 ps
    ECO: 2888 cells moved to a slower flavour for leakage, 3683 taken back
    After repair: setup -0.9 ps, hold -8.9 ps, 6 pins over the slew limit, worst slew slack -11.0 ps
    ECO: 1 nets of the router's markers to route again: net8473

Sign-off failed three groups, every other group that had ended passed
(bench 16 of 16, LVS, equivalence, static drop, power, crossings)::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 5 pins over; worst eco_hold_4121777/A 0.4282 ns (at most 0.32)
    FAIL  slack        33 of 36 items passed
            fail setup/func/SS: -0.003149 ns (at least 0), u_gather.delay_a_f[2]$_DFF_P_/QN to u_gather.dac_a_data[96]$_DFF_P_/D
            fail hold/func/FF: -0.000528 ns (at least 0), u_capture.write_address[1]$_SDFFE_PP0P_/QN to u_capture.u_sram4.u_ram/addr_in[1]
    FAIL  clocks       20 of 22 items passed
            fail slew/func/TT: 67.114 ps (at most 60), u_capture.read_bank[0]$_SDFFE_PP0P_/CLK; 3 of 1751 pins over

=========================================  ===============  ================
figure (SS unless noted)                   ``top-route-9``  ``top-route-10``
=========================================  ===============  ================
sign-off setup, func                       +15.3 ps         -3.1 ps
sign-off hold, FF                          +14.1 ps         -0.5 ps
sign-off slew, pins over 320 ps            0                5
flat setup, func                           -19.8 ps         -15.5 ps
flat hold, func FF / shift FF              -32.5 / -48.7    -5.2 / -3.8 ps
budget groups missed                       11               7
skew clk_f / clk_h / clk_q                 70.7 / 63.4 /    95.6 / 75.9 /
                                           113.4 ps         63.1 ps
insertion clk_f / clk_h / clk_q            675.6 / 687.7 /  622.7 / 570.6 /
                                           723.1 ps         598.8 ps
worst crossing window                      68.0 ps (clk_q)  67.0 ps (clk_h)
idle against full load                     15.4%            15.1%
SLVT share, top                            15.6%            15.2%
scan shift, 17 chains                      pass             pass
=========================================  ===============  ================

clk_q skew and the divided clocks' insertion are met. clk_f insertion came
53 ps closer. The clk_f partition pins, matched within 5 ps at global
route, came out 401.7 to 429.1 ps in the flow's final report. The ring hop
still misses with the 15% derate on the partitions' setup checks in the
flow.

Not checked
-----------

The sign-off run's routing, DRC, mutant and record groups had not ended
when the run was recorded. The same run later ended two of them: routing
failed on one M4 spacing marker between ``u_phase4`` and ``net8473`` at
(184.145, 95.340) um, which the routed repair had drawn again, and mutants
passed (2 of 2 items, three survivors listed as before). Its DRC group had
not ended when the run was stopped, so DRC is not judged for this run.
The sign-off misses were not repaired by a second round of the routed
repair. No trace of the flat setup and hold endpoints, the ring hop's
buffering or the two clk_h windows was made beyond the check's tables.
