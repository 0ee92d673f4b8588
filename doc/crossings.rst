Thetford-DPD clock crossings
============================

``thetford_dpd`` runs on four clocks. clk_f comes from its pin, and the
clock unit divides it by 2 and by 4 into clk_h and clk_q. The two divider
flip-flops take clk_f at the pin and change on the same clk_f edge, so clk_h
and clk_q rise together with a clk_f rising edge. The three clocks are
synchronous, and every path among them is timed at its real edges with no
exception and no multicycle path. clk_cfg, the register port's clock, has no
relation to them.

A crossing among clk_f, clk_h and clk_q is therefore made safe by timing.
The one hazard beyond ordinary timing is the clock arrival at the two ends.
Each path runs from a divided-clock edge to the next clk_f edge or back, so
a late divided clock takes from setup and an early one from hold. The
specification holds the arrivals of clk_f and the divided clock at the
crossing flip-flops within 60 ps, shared as 30 ps at the partition clock
pins and 30 ps inside each partition. Crossings with clk_cfg and the
asynchronous inputs go through two-stage synchronizers or carry data that a
synchronized handshake qualifies.

This report lists every crossing at both levels, what sign-off found and
what the own window check measured. The design is not signed off,
although both levels ended ``SIGNOFF PASS`` in the runs named here. The top's
figures come from ``top-route-9``, except the clock arrivals at the
partition pins, which come from ``top-route-9``'s final clock report. The
partition's figures come from ``phase-signoff-3``, and the release run
``release-1.0`` gave the partition's figures again. Each table names its
run.

Crossings inside the partition
------------------------------

Each partition takes samples from clk_h and coefficients from clk_q into its
clk_f pipeline. No functional path crosses from clk_f back to a divided
clock, and clk_h and clk_q never meet.

.. list-table:: Partition crossings
   :header-rows: 1
   :widths: 12 30 58

   * - crossing
     - registers
     - how it is built
   * - clk_h to clk_f
     - ``u_input.group_data[47:0]`` and ``u_input.group_valid`` into
       ``u_input.sample[23:0]`` and ``u_input.sample_valid``
     - The clk_h input registers take a group pair at edge ``E0``. The
       crossing register takes the first sample at ``E1`` (``ctl_take[0]``)
       and the second at ``E2`` (``ctl_take[1]``), and loads a zero sample
       with valid low in every other cycle. The take strobes come from the
       clock unit's counter that runs one clk_f cycle ahead of the dividers.
   * - clk_q to clk_f
     - ``u_bank_a.shadow``, ``u_bank_b.shadow`` (128 bits each) into
       ``u_bank_a.active``, ``u_bank_b.active``
     - The shadow banks load library words on clk_q. The active banks copy
       them on ``ctl_swap_a`` or ``ctl_swap_b`` at one clk_f edge. A swap
       fires only after the load's last shadow write, and a load never
       starts while a swap of its branch armed before the load's write is
       pending, so the shadow bank holds still whenever the strobe can
       come.

The synchronous resets ``rst_f``, ``rst_h`` and ``rst_q`` each arrive on the
clock of the logic they reset. Two scan lockup latches join the partition's
chain segments across its clock trees.

Crossings at the top
--------------------

At the top the swap control, the clock unit, the gather and the capture
buffer cross among the three synchronous clocks.

.. list-table:: Top crossings among clk_f, clk_h and clk_q
   :header-rows: 1
   :widths: 12 30 58

   * - crossing
     - registers
     - how it is built
   * - clk_h to clk_f
     - ``u_clock.valid_h`` into ``u_clock.drain_count``,
       ``u_clock.drain_open`` and the enable of the root gate
       ``u_clock.u_gate_f``
     - ``valid_h`` registers ``up_valid`` beside the gate and reaches the
       enable through one OR. The gate takes clk_f at the root, so the
       enable path has one clk_f period less the leaf's insertion.
   * - clk_h to clk_f
     - ``u_swap.slot_h`` into ``u_swap.slot_stage[0]``
     - The slot start is taken together with ``ctl_take[0]``, as the
       partitions take their first sample, and then travels with the first
       sample.
   * - clk_q to clk_f
     - ``u_swap.swap_pending``, ``u_library.load_pending``,
       ``u_library.load_running``, ``u_library.load_waits`` and
       ``u_registers.load_branch`` into ``u_swap.swap_strobe`` and
       ``u_swap.fired``
     - A swap stays pending on clk_q until clk_q sees ``fired``. Loads
       block the swap of their branch through ``swap_blocked``.
   * - clk_f to clk_q
     - ``u_swap.fired`` into ``u_swap.swap_pending``, ``u_swap.active_a``
       and ``u_swap.active_b``
     - ``fired`` stays high until ``swap_pending`` drops, so clk_q sees it
       at any phase.
   * - clk_q to clk_f
     - ``u_registers.delay_a``, ``u_registers.delay_b`` into
       ``u_gather.delay_a_f``, ``u_gather.delay_b_f``
     - The DELAY fields are retimed once on clk_f. A new delay applies
       from the second clk_f edge after the clk_q edge that performs the
       write, before ``cfg_ack`` rises, and up to ``|new - old|`` samples
       are repeated or skipped across the change.
   * - clk_f to clk_q
     - ``u_clock.drain_open`` and ``u_reset.u_sync_f.stage2`` into
       ``u_cfg.cfg_rdata[7]``
     - STATUS bit 7 (``clock_on``) is a level read on clk_q.
   * - clk_q to clk_h
     - ``u_capture.arm_held`` into the capture state on the gated clk_h,
       and the readout registers (``read_active``, ``read_address``,
       ``read_bank``, ``out_valid``) into the SRAM address and enables
     - The arm is held for one clk_q cycle, so the capture logic sees it at
       a clk_h edge. Reads start on clk_q and reach the capture SRAMs at
       the next clk_h edge.
   * - clk_h to clk_q
     - ``capture_pending``, ``capture_busy`` and the SRAM read data into
       the readout registers and ``u_capture.out_data``, and these with
       ``u_clock.valid_h`` into STATUS
     - The read data is taken at the next clk_q edge after the SRAM's clk_h
       edge. Capture and readout never overlap, because the SRAMs have one
       port. STATUS bits are levels read on clk_q.

The clk_f reset leaves its synchronizer on the ungated clk_f and passes one
more register on the gated clk_f beside each partition. That is one clock
through a gate, not a crossing.

.. list-table:: Top crossings with clk_cfg and from asynchronous inputs
   :header-rows: 1
   :widths: 12 30 58

   * - crossing
     - registers
     - how it is built
   * - clk_cfg to clk_q
     - ``u_cfg.request`` into ``u_cfg.u_sync_request``
     - The request level passes a two-stage synchronizer on clk_q.
   * - clk_q to clk_cfg
     - ``u_cfg.served`` into ``u_cfg.u_sync_acknowledge``
     - The acknowledge level passes a two-stage synchronizer on clk_cfg.
   * - clk_cfg to clk_q
     - ``u_cfg.access_write``, ``u_cfg.access_word``, ``u_cfg.access_data``
       into the read data register, the register file, the library, the
       capture buffer, the swap control and four clock gate enables
     - The fields are held on clk_cfg while the synchronized request is
       high, and they are used only then.
   * - clk_q to clk_cfg
     - ``u_cfg.cfg_rdata`` into the ``cfg_rdata`` ports
     - The read data is loaded on clk_q at a read and held until the next
       one, so it is stable while ``cfg_ack`` is high.
   * - asynchronous to clk_f
     - ``sync`` into ``u_clock.u_sync``
     - Two-stage synchronizer on the ungated clk_f.
   * - asynchronous to each domain
     - ``rst_n`` into ``u_reset.u_sync_f``, ``u_sync_h`` and ``u_sync_q``,
       ``rst_cfg_n`` into ``u_reset.u_sync_cfg``
     - Two-stage synchronizers for assertion as well as release. In shift
       mode ``scan_mode`` bypasses them.

The functional constraints bound every path from clk_cfg to the other three
clocks to one clk_q period (3,616.88 ps) and every path back to one clk_cfg
period (10 ns), and drop their hold checks. ``sync`` and ``rst_n`` are
bounded to one clk_f period and ``rst_cfg_n`` to 10 ns, without hold
checks.

In shift mode ``scan_mode`` passes clk_f to all three trees, so the crossings
among clk_f, clk_h and clk_q become paths on one clock. clk_cfg stays a clock
of its own, and the shift constraints bound the register port's paths as the
functional ones do. Five lockup latches at the top and two in each
partition join chain segments across clock trees.

Sign-off findings
-----------------

Sign-off's crossing search lists, in the functional mode, the paths between
clocks that have no phase relation and the paths from inputs that no clock
times, and matches each against an entry of the sign-off configuration. Its
table gives the clock of every clk_h and clk_q register as clk_f, the clock
that both are generated from, and so lists no crossing among the three. They
are left to timing.

.. table:: Crossing search at the top, sign-off on ``top-route-9``

   ===============================  ==========  ==================================================
   entry                            crossings   ends
   ===============================  ==========  ==================================================
   synchronizer, ``sync``           1           ``u_clock.u_sync.stage1``
   synchronizer, ``rst_n``          4           ``u_reset.u_sync_f``, ``u_sync_h``, ``u_sync_q``
                                                and ``u_sync_cfg`` (from ``rst_cfg_n``), first
                                                stages
   other, ``rst_n`` in shift mode   0
   synchronizer, request            1           ``u_cfg.u_sync_request.stage1``
   synchronizer, acknowledge        1           ``u_cfg.u_sync_acknowledge.stage1``
   other, read data                 20          ``cfg_rdata`` port bits
   qualified, request fields        406         ``access_write`` 20, ``access_word`` 350,
                                                ``access_data`` 36
   with no entry                    0
   registers with no clock          0
   total                            433         group ``crossings`` passes, 9 of 9 items
   ===============================  ==========  ==================================================

.. table:: Ends of the qualified request fields, sign-off on ``top-route-9``

   ===============================  ========================
   destination                      crossings
   ===============================  ========================
   ``u_cfg``                        160
   ``u_registers``                  125
   ``u_library``                    39
   ``u_capture``                    24
   ``u_swap``                       24
   four clock gate enables          34
   ===============================  ========================

.. table:: Crossing search in the partition, sign-off on ``phase-signoff-3`` and again in ``release-1.0``

   ===============================  ==========  ==================================================
   item                             result      note
   ===============================  ==========  ==================================================
   registers with no clock          0           passes
   crossings with no entry          0           passes
   crossings found                  0           clk_f, clk_h and clk_q are declared related and
                                                left to timing
   ===============================  ==========  ==================================================

Neither run searched the shift mode. At the top, sign-off also notes that
the entries ``other`` (``rst_n`` in shift mode and the read data) are
listed with a reason and not verified, and that the search checks structure
only and leaves the data's stability to the bench.

The timing of the crossings among clk_f, clk_h and clk_q is part of
sign-off's setup and hold groups. In ``top-route-9`` sign-off finds no
setup or hold miss in either mode at any corner. The scan paths through
the top's lockup latches, which the functional mode times because the scan
flip-flops' SI arcs carry no condition on ``scan_en``, missed in
``top-route-6``. The top chain now takes its clocks fastest first, so no
latch opens on the capture edge of the next segment, and the two latches
among these clocks meet setup and hold at every corner.

.. table:: Scan paths through the lockup latches among clk_f, clk_h and clk_q, functional mode, sign-off on ``top-route-9``

   ===========  ======================================================  ========================================
   check        path                                                    slack
   ===========  ======================================================  ========================================
   setup        ``scan_lockup_0`` (clk_f latch) into                    152.2 ps SS, 214.3 ps TT, 247.1 ps FF
                ``u_clock.valid_h`` (clk_h), SI
   hold         as above                                                460.2 ps SS, 458.7 ps TT, 458.1 ps FF
   setup        ``scan_lockup_1`` (clk_h latch) into                    483.3 ps SS, 566.2 ps TT, 612.9 ps FF
                ``u_capture.adapt_out_data[36]`` (clk_q), SI
   hold         as above                                                975.9 ps SS, 951.8 ps TT, 936.8 ps FF
   ===========  ======================================================  ========================================

In shift mode all three trees carry clk_f. There the slot start register
``u_swap.slot_h``, a clk_h register in the functional mode, meets hold into
``u_swap.slot_stage[0]`` with 16.0 ps at FF, its closest corner, where
``top-route-7`` missed by 10.3 ps.

Crossing window
---------------

The own window check takes the launching and capturing flip-flops of every
timed path between clk_f and clk_h or clk_q, in either direction, for each
partition instance and for the top's own flip-flops. The window is the
spread of their nominal clock arrivals, the mean of early and late, which
cancels the 5% derates. Lockup latches and the root gate at a crossing are
left out. At the partition level the check holds the window to the 30 ps
share inside the partition. Flat at the top it holds each instance and the
top's own crossings to 60 ps. You run it with ``make checks``
(``CHECK_LEVEL=phase`` or ``top``).

.. table:: Window inside the partition, own check on ``phase-signoff-3`` and again in ``release-1.0``

   ==========  ================  ==========  ==========  ==========  ======
   clock       flops             SS          FF          limit       result
   ==========  ================  ==========  ==========  ==========  ======
   clk_h       49 launching,     20.3 ps     11.8 ps     30 ps       pass
               26 capturing
   clk_q       256 launching,    18.4 ps     18.2 ps     30 ps       pass
               256 capturing
   ==========  ================  ==========  ==========  ==========  ======

.. table:: Window by partition instance and for the top, flat, own check on ``top-route-9``

   ============  ============  ============  ============  ============
   flops         clk_h, SS     clk_q, SS     clk_h, FF     clk_q, FF
   ============  ============  ============  ============  ============
   ``u_phase0``  26.0          45.3          12.0          29.0
   ``u_phase1``  46.9          67.3 (over)   22.7          49.2
   ``u_phase2``  27.9          32.0          9.6           16.8
   ``u_phase3``  26.4          68.0 (over)   13.4          47.3
   ``u_phase4``  42.6          65.9 (over)   18.0          45.7
   ``u_phase5``  16.5          52.5          20.1          35.4
   ``u_phase6``  45.5          59.5          21.4          42.1
   ``u_phase7``  33.8          49.6          11.6          32.9
   top's own     40.6          44.1          25.7          35.5
   limit         60            60            60            60
   ============  ============  ============  ============  ============

Figures are in ps. Three windows miss, the SS clk_q windows of
``u_phase1``, ``u_phase3`` and ``u_phase4``. The top's own windows meet
60 ps at both corners, 44.1 ps at worst, and every window at FF passes.

Each partition instance's window counts 49 launching and 26 capturing
flip-flops for clk_h and 256 and 256 for clk_q. The top's own clk_h window
counts 2 launching and 8 capturing flip-flops, and its clk_q window 20 and
29. The check left out 18 crossing ends that are
no flip-flop: the lockup latches and ``u_clock.u_gate_f``.

.. table:: Earliest and latest flip-flop of each window, own check on ``top-route-9``

   ================  ======  =====================================================  ================================================
   window            corner  earliest                                               latest
   ================  ======  =====================================================  ================================================
   partition, clk_h  SS      ``u_input.sample_valid`` (clk_f)                       ``u_input.group_valid`` (clk_h)
   partition, clk_q  SS      ``u_bank_b.active[10]`` (clk_f)                        ``u_bank_a.shadow[7]`` (clk_q)
   partition, clk_h  FF      ``u_input.group_data[24]`` (clk_h), except             ``u_input.sample[7]`` (clk_f), except
                             ``u_input.sample_valid`` (clk_f) in ``u_phase1``,      ``u_input.group_valid`` (clk_h) in ``u_phase1``,
                             ``u_phase4``, ``u_phase6`` and ``u_phase7``            ``u_phase4``, ``u_phase6`` and ``u_phase7``
   partition, clk_q  FF      ``u_bank_b.active[10]`` (clk_f)                        ``u_bank_a.shadow[69]`` (clk_q)
   top, clk_h        SS      ``u_swap.slot_stage[0]`` (clk_f), 579.1 ps             ``u_clock.valid_h`` (clk_h), 619.8 ps
   top, clk_q        SS      ``u_gather.delay_a_f[3]`` (clk_f), 557.7 ps            ``u_library.load_running`` (clk_q), 601.8 ps
   top, clk_h        FF      ``u_clock.drain_count[4]`` (clk_f), 364.8 ps           ``u_swap.slot_h`` (clk_h), 390.5 ps
   top, clk_q        FF      ``u_gather.delay_a_f[2]`` (clk_f), 361.3 ps            ``u_library.load_running`` (clk_q), 396.8 ps
   ================  ======  =====================================================  ================================================

Where no instance is named, the partition row holds for all eight.

Note that a scan lockup latch on clk_q feeds the scan input of the clk_f
flip-flop ``u_branch_a.u_memory_linear.u_multiply_iq.partial_sum[8]``, and
the check keeps such a flip-flop in the window. In ``top-route-7`` it was
the earliest end of the SS clk_q window of ``u_phase4`` and ``u_phase5``.
In ``top-route-9`` it is not among the check's crossing flip-flops and
ends no window.

The partition windows follow the clock arrivals at each instance's pins.
The flow's final clock report gives the top's part of each arrival, to the
partition pin, at SS.

.. table:: Partition clock pins at SS, top's part, flow's final clock report of ``top-route-9`` (the same report again in ``release-1.0``)

   ============  ========  ========  ========  =================  =================
   instance      clk_f     clk_h     clk_q     clk_h less clk_f   clk_q less clk_f
   ============  ========  ========  ========  =================  =================
   ``u_phase0``  464.4     411.1     426.4     -53.3              -38.0
   ``u_phase1``  448.6     415.6     432.2     -33.0              -16.4
   ``u_phase2``  472.7     421.1     422.2     -51.6              -50.5
   ``u_phase3``  465.3     412.4     449.8     -52.9              -15.5
   ``u_phase4``  446.6     409.4     429.0     -37.2              -17.6
   ``u_phase5``  465.2     402.5     434.7     -62.7              -30.5
   ``u_phase6``  463.5     429.2     439.5     -34.3              -24.0
   ``u_phase7``  464.4     418.7     430.6     -45.7              -33.8
   spread        26.1      26.7      27.7
   ============  ========  ========  ========  =================  =================

Figures are in ps. In ``top-route-9`` the divided clocks reach every
instance's pins ahead of clk_f, clk_h by 33.0 to 62.7 ps and clk_q by 15.5
to 50.5 ps. The three instances whose SS clk_q window misses
(``u_phase1``, ``u_phase3`` and ``u_phase4``) are the three with clk_q
least ahead (15.5 to 17.6 ps). Note that the flow's sessions read both
corners and so give the divided clocks the early source latency of the fast
corner. The trace of ``top-route-8`` ("Clock insertion, skew and windows")
finds that the flow's clock reports read clk_h and clk_q 24 to 26 ps off
the own check for this reason.

The partition's own clk_h and clk_q trees are longer than its clk_f tree,
so each window is narrowest where the divided clock is ahead at the pin by
the difference. In ``top-route-9`` the divided-clock register ends every
SS window late (``group_valid`` for clk_h, ``u_bank_a.shadow[7]`` for
clk_q). The trace of ``top-route-8``, whose clocks ``top-route-9`` keeps,
gives the cause of the three clk_q misses. Inside each partition the two ends of the clk_q window
sit 62.1 ps apart when both pins arrive together, so a window passes only
where the clk_q pin arrives ahead of the clk_f pin. The row branch wires of
the clk_f trunk part the instances by up to 28 ps.

Open items
----------

- The SS clk_q windows of ``u_phase1``, ``u_phase3`` and ``u_phase4``
  miss 60 ps (67.3, 68.0 and 65.9 ps), and that of ``u_phase6`` passes by
  0.5 ps. The trace of ``top-route-8`` estimates that removing one align
  pad ahead of ``trunk_clk_q_root`` (20.1 ps) would bring the three windows
  to 46 to 48 ps, with no clk_q to clk_f hold endpoint failing at FF. No
  run has confirmed the estimate.
- No own check measures the arrivals of clk_h against clk_q at the capture
  buffer's crossings. Those paths are judged by sign-off's timing alone.
- Sign-off did not search the shift mode for crossings.
- The specification shares the 60 ps window as 30 ps at the partition
  clock pins and 30 ps inside each partition. In ``top-route-9`` the
  flow's report puts clk_q 15.5 to 50.5 ps and clk_h 33.0 to 62.7 ps ahead
  of clk_f at the partition pins, so the share at the pins is not met in
  four instances for clk_q and in all eight for clk_h, and the clk_q
  window itself misses in three of the other four. The report's divided-clock figures carry
  the fast corner's source latency (24 to 26 ps, see above).
