Thetford-DPD release notes
==========================

Release 1.0
-----------

Release 1.0 is commit d054c9e. Its build, sign-off and hand-off views were
made once from a clean checkout of that commit with an empty build folder
(run record *release-1.0*)::

    make signoff SIGNOFF_RUN_FLAGS=--release
    make handoff HANDOFF_RUN=release-1.0

``make signoff`` built the partition to its views, then ran the
partition's sign-off run and own checks beside the top's build, then the
top's sign-off run beside its own checks. With
``SIGNOFF_RUN_FLAGS=--release`` each level's sign-off run is ``signoff run
signoff/NAME.toml --release``, so the release bars were applied in the same
runs. The final netlists of the release are those of the closure runs
``phase-signoff-3`` and ``top-route-9`` line for line.

Verdicts
~~~~~~~~

=========================================  ======================================
item                                       verdict
=========================================  ======================================
partition, ``signoff run --release``       SIGNOFF PASS, 28 groups
top, ``signoff run --release``             SIGNOFF PASS, 30 groups
partition own checks                       all pass
top own checks                             scan shift passes; the timing, skew,
                                           insertion, window and idle-power
                                           checks miss (below)
=========================================  ======================================

Both levels ended ``SIGNOFF PASS`` under the release bars, but the release
is not signed off: ``make signoff`` exited non-zero, because two of its 11
items, the own top checks, failed.

What is delivered
~~~~~~~~~~~~~~~~~

- The hand-off folder that ``make handoff`` writes under ``build/``: for
  ``thetford_dpd`` and ``dpd_phase`` each the GDS, abstract LEF, Liberty
  views at SS, TT and FF, final netlist, SPEF, stand-alone SDC of the
  functional and shift modes, pin order and port budgets, with a manifest
  that names each file's level, run and commit (23 files). None of it is
  committed; ``make handoff`` builds it again from the final databases.
- *Thetford-DPD integration guide*: outline, pins, clocks, start-up and
  resets, port timing, scan, supplies, the SRAM views and the known
  misses.
- *Thetford-DPD pins and port budgets*, written by the hand-off from the
  release's final databases.
- *Thetford-DPD clock crossings* and *Thetford-DPD idle power*.
- *Thetford-DPD specification*, *Thetford-DPD interface* and the design
  review table.

Known misses
~~~~~~~~~~~~

The own checks miss these targets of the requirements in the release.
Each stands in the sign-off configuration's pending list with its figure
and cause; *Thetford-DPD integration guide* ("Known misses") gives the
causes.

- Flat timing: setup -19.8 ps (func, SS) on the ring hop from ``u_phase3``
  to ``u_phase4``; hold -32.5 ps (func, FF), -20.8 ps (shift, SS) and
  -48.7 ps (shift, FF) on the clk_h to clk_f transfer inside every
  partition; 11 partition budget groups over.
- The partition's Liberty views carry no derate and no input slew on their
  check arcs, so a run through the hand-off views sees partition inputs up
  to about 57 ps easier than flat timing, and the views hold no path inside
  the partition. The top's sign-off rests on those views.
- clk_q skew 113.4 ps at SS against 100 ps; insertion 675.6 ps (clk_f) and
  723.1 ps (clk_q) at SS against 595 and 714 ps; the SS clk_q crossing
  windows of ``u_phase1``, ``u_phase3`` and ``u_phase4`` (67.3, 68.0 and
  65.9 ps against 60 ps).
- Idle power at the top: 15.4% of full load at SS against 15%.
- The top's Liberty views have no arcs for the ports whose registers run
  on clk_h or clk_q, and the top's pins stand interleaved along the east
  and west edges (run record *handoff-1*).
- The hand-off manifest marks its files ``dirty``, because the target
  rewrites *Thetford-DPD pins and port budgets* before it writes the
  manifest (run record *release-1.0*).
- The SRAMs have a typical-corner view only, so every figure that rests on
  them at SS or FF is an estimate (*Thetford-DPD integration guide*, "SRAM
  views").
- Three mutants survive the bench (the README lists them with their
  reasons).
