top-cts-6: the top's clock changes judged at global route
=========================================================

Why
---

The record *top-route-8 traced* found the root gate ``u_clock.u_gate_f``
driving the clk_f trunk root and 13 register leads (33.8 fF) at a 182 ps
slew, 91.7 ps of the 675.6 ps clk_f insertion, and the trunk rows of five
partition pins routed partly on M2 and M3. It also found that the flow saw
the ring hop from ``u_phase3`` to ``u_phase4`` 59 ps easier than flat timing,
because the partition views' setup checks carry no derate and no input
slew.

Fix
---

- Each mux or root gate of the clock unit now drives its trunk root and one
  lead buffer (``registers_<root>_fanout``), which feeds the register leads
  and the SRAM branch of that root. The build reported 13 leads behind
  ``registers_clk_f_gated_fanout``, 3 behind the ungated clk_f root, 3 on
  clk_h, and 7 leads and 2 SRAM pins on clk_q.
- The flow's top constraints derate the setup checks of the partition
  instances by 15% (``set_timing_derate -cell_check -late 1.15``), the
  ratio of the flat figure to the view's at the hop's worst pin (469.8
  against 410.6 ps). Sign-off reads the views as they are.
- The routed repair's leakage pass starts at 100 ps of setup slack, in
  place of 150 ps.

Run
---

``make top-route`` of commit d5e0484 with ``TOP_WORK`` in a scratch folder,
``TOP_PHASE_VIEWS`` on the views of ``release-1.0`` (the partition of
``phase-signoff-3``) and ``TOP_GRT_SETUP_FLOOR=100000``, which stops the
stage after its global-route report. Placement took 684 s and the tree
1,048 s. Three more global routes started from the same tree, with a rule at the
default width and spacing on some trunk nets, because the global router
assigns layers to nets with a rule first and had dropped the long trunk
rows to M2 and M3 (five row nets in ``top-route-9``). With the rule on
every trunk, lead and branch net (commit 273e4d0) the flow's repair at
global route was run too. With the rule on every trunk net, and on the
rows, nodes and leaves alone, only the global route and its report were
run (``SKIP_INCREMENTAL_REPAIR=1``, no scan hold hook).

The figures below are the flow's own reports (``4_top_clock.txt``,
``5_1_grt_clock_tree.txt``, ``5_1_grt_summary.txt``), at SS with the
flow's two corners loaded and placement or global-route parasitics. The
release column is the same report of the release run.

======================================  ===============  ===============
figure                                  ``release-1.0``  ``top-cts-6``
======================================  ===============  ===============
trunk means after alignment (tree)      366.9 ps         325.5 ps
clk_f partition pins (tree)             447.4-448.2 ps   387.2-387.9 ps
clk_f pins (global route)               441.5-471.5 ps   378.6-398.5 ps
clk_h pins (global route)               416.5-433.0 ps   373.6-392.0 ps
clk_f tree sinks, mean (global route)   631.7 ps         549.1 ps
clk_q tree sinks, mean (global route)   613.3 ps         588.0 ps
pads inserted, all passes (tree)        583              503
clock buffers (tree)                    978              907
hold buffers (global route)             5,344            5,101
clk_f setup WNS (tree)                  -58.7 ps         -10.5 ps
clk_f setup WNS (global route)          +39.0 ps         +39.7 ps
clk_f hold WNS at FF (global route)     +18.6 ps         +20.0 ps
overflow (global route)                 0                0
======================================  ===============  ===============

The clk_f pins came 60 to 73 ps earlier, with the same margin at global
route, which now includes the 15% on the partitions' setup checks.

The trunk rule matched the pins of each clock within 5 ps. With the rule on
the lead repeaters too, every clk_f pin came 12 ps later, so the rule stays
on the rows, nodes and leaves (commit dd83a2a). A global route of the
release's own tree with the rule on every trunk, lead and branch net had
moved the guides of those nets from M6 and M7 (954 and 564 um) mostly to
M4 (M6 and M7 158 and 109 um), and from M2 and M3 (293.0 and 89.5 um) to
19.4 and 8.6 um, with no overflow.

=========================================  ===============  ===============  ===============
pin arrival at SS, global route            no rule          every trunk net  rows, nodes, leaves
=========================================  ===============  ===============  ===============
clk_f pins                                 378.6-398.5 ps   402.4-407.4 ps   390.1-395.1 ps
clk_h pins                                 373.6-392.0 ps   380.1-385.1 ps   380.1-385.1 ps
clk_f setup WNS, after repair              +39.7 ps         +40.2 ps         not repaired
=========================================  ===============  ===============  ===============

Not judged
----------

The partition views of this run are those of ``phase-signoff-3``, whose
clk_q registers sit 48 ps behind its clk_f registers in context, so the
clk_q pins and registers of this run do not stand for the next partition.
Detailed routing, extraction, flat timing and the own checks were not run.
