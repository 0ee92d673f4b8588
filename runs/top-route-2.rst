top-route-2: the top rerouted with the register port clocked
============================================================

``make top-final TOP_CORES=6`` with the flow of commit a2d9741, which keeps
the tree builder off a clock port's net once its registers hang on leads and
removes dead tie cells after the tree. Synthesis, floorplan and placement
were those of ``top-route-1``, whose inputs and content hashes were
unchanged. The tree took 434 s, routing 2,671 s (0 violations, 0 antenna)
and the final stage 492 s. The whole sign-off run followed with
``signoff run signoff/thetford_dpd.toml -j 10 --out build/signoff/thetford_dpd``.

The register port's lead is now driven and the dead tie cells are gone::

    Removed _18002__1, which drives nothing

so the gate-level bench passes on the final netlist, and the groups that
failed on the clockless flops in ``top-route-1`` pass: structure,
equivalence, the RTL check, crossings, constraint coverage, exceptions and
gate simulation. Two crossing entries were corrected on this netlist
(``u_cfg.cfg_rdata`` to the port, and the shift-mode bypass named for
``rst_n`` alone), after which ``--only crossings`` passes 9 of 9. The
partition's passing run now stands under ``build/signoff``, and ``levels``
passes. The own scan check passes all 17 chains of the top.

For the first time the workload ran on the top's final netlist, so power
and the drop were judged: 247 mW in all at TT, with each partition at
27.0 mW, and::

    fail drop/VDD: 4.6977 % (at most 2), 32.9 mV at u_phase1 (108.507, 316.029)
    fail drop/VSS: 4.2991 % (at most 2), 30.1 mV at u_phase1 (108.507, 315.645)

This is the case of review finding R17: with the partitions' current drawn
through the top's mesh from bumps 50 um apart, the top drops more than
twice its 2% share. The mesh and the bump plan must be sized again.

==============================  ===============  ===============
figure                          top-route-1      top-route-2
==============================  ===============  ===============
setup, sign-off, func SS        -318.9           -329.6
``scan_out`` output setup, SS   -364.7           -347.7
hold, SS / FF                   -98.5 / -96.9    -96.0 / -96.0
flat setup, own check           -575.3           -574.6
gate-level bench, final         fails            passes
drop, VDD                       not judged       4.70%
scan shift, own check           chain 16 fails   17 of 17 pass
verdict                         FAIL             FAIL, misses listed
==============================  ===============  ===============

The timing misses are unchanged in kind, as the tree and placement are the
same as in ``top-route-1``. Skew, insertion and the top's own crossing
windows from the own checks are in ``signoff/pending``.
