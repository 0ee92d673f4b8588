Thetford-DPD design review
==========================

This table keeps the findings against the plan, each shown with a concrete
failing case: the case, its severity, how the design answers it, and the
test or run that covers it. Rows R1 to R13 were found before the RTL was
written. Rows R14 to R17 come from a second reading of the plan after the
RTL was written. R14 to R16 were each seen to fail in the named bench run
before their fix, and R17 is answered in the top's sign-off configuration.
A fifth case of that reading, a library load requested while a swap is
armed, was already handled by the plan and is covered under R12. Rows R18
to R25 come from a review of the changed clock and reset structure (every
register balanced to the partitions, the clk_f reset copies, the scan
ports by partition), worked from the requirements and the plan alone
before the structure's first run. Bench runs
are named by their plusargs in the top's ``design.json``. The state of each
covering test is kept in the README's table of open items.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The last valid group is captured and the gates close a few groups
       later. The output registers keep a valid word through the receive
       slot, dozens of samples stay frozen in the pipeline and come out ahead
       of the next burst, and the wrap register keeps a stale ``x[n-1]``.
     - high
     - A valid flag travels with every sample. A drain counter keeps the
       clk_f gate open for 24 clk_f cycles after the last valid group, so
       zeros fill the pipeline and both branches launch a word with valid
       low and zero data. Invalid samples are zero at the output register.
     - bench run ``+test=gaps``: valid low and zero data in every idle
       cycle, first sample of the next burst checked with ``x[n-1] = 0``
   * - R2
     - A swap taken at the input boundary acts six cycles before the
       coefficients are used, so across a one-group gap the last group of
       the old slot is computed with the new set.
     - high
     - The slot-start flag travels in step with the samples, and the active
       banks load on the edge at which the slot's first sample enters the
       coefficient multiply (edge ``t+4``).
     - bench run ``+test=swap``: coefficient change across a one-group gap
       and across back-to-back slots, every sample against the model
   * - R3
     - A clk_h register at the top ahead of the partitions moves the
       partitions' capture one clk_h cycle later and gives a latency of 14
       clk_f cycles.
     - high
     - No top-level input stage. The partitions' clk_h registers take
       ``up_data`` from the ports, and latency is counted from the ports.
     - bench run ``+test=workload``: ``FIGURE latency_cycles``, goal at most
       13
   * - R4
     - The capture SRAMs have one clock and one address, but are written at
       clk_h and read at clk_q. A readout of 1,536 words takes 5.6 us and
       runs into a receive slot, where an idle-gated clk_h would stall it.
     - medium
     - The capture SRAMs stay on clk_h behind a gate that is open while a
       capture or a readout is pending or running. Reads are issued on clk_q
       and timed at the real edges.
     - bench run ``+test=capture``: a readout that starts in a burst and ends
       in an idle slot, and a capture armed during a readout
   * - R5
     - In a frame of back-to-back transmit slots ``up_valid`` never falls,
       so a swap armed for the next slot waits for the next frame.
     - medium
     - The ``up_slot`` input marks the first group of every slot.
     - bench run ``+test=swap``: swap at a boundary with ``up_valid`` high on
       both sides
   * - R6
     - The enable of the first gated clk_f edge has almost no time: an
       enable register that samples the pin directly has about 10 ps, and
       one registered a cycle later loses eight samples of every burst.
     - high
     - A top-level clk_h register of ``up_valid`` beside the root gate drives
       its enable through one OR gate.
     - gating slack at SS and FF in both modes (sign-off timing), and the
       bench's check that the first group of every burst comes out whole
       (``+test=gaps``)
   * - R7
     - A partition has thousands of clk_f sinks but 49 clk_h sinks, so clk_f
       reaches its crossing flops 90 to 110 ps after clk_h, however well the
       top matches its trees.
     - medium
     - The 60 ps window is shared as 30 ps at the partition pins and 30 ps
       inside. Each partition pads its clk_h and clk_q roots to its clk_f
       insertion.
     - the crossing-arrival report, per partition and flat (after the clock
       tree is built)
   * - R8
     - The locked cell figure is twice the estimate, so a 60,000-cell
       partition would pass the size check. Two memory taps need three
       library words a set and leave only 85 sets.
     - medium
     - No change to the function. The size report tracks synthesis against
       25,000 and 14,000 cells, and each outline is sized from the
       synthesized area. MEMORY_TAPS stays at 1.
     - the size report after the first synthesis
   * - R9
     - Eight SRAMs in one strip reach about 3.4 W/mm2 and a static drop of
       2.8 to 5.7% at the bump pitch, against the top's 2.0% share.
     - medium
     - The capture SRAMs stand along the west strip about a bump pitch
       apart, the library SRAMs in the south, and the top is fed at
       pad-sized sets of points.
     - sign-off's static drop check at the top with those sources
   * - R10
     - At power-up with ``up_valid`` low the gates stay closed through
       reset, so synchronous resets never reach the gated flops and the
       outputs stay unknown until the first burst.
     - high
     - Every gate is open while its domain is in reset, and the drain
       counter keeps the clk_f gate open for 24 cycles after it. The minimum
       reset length covers the synchronizers and the gate.
     - bench runs ``+test=reset``: reset from idle at the minimum length,
       and the four-state simulation of the control outputs after reset
   * - R11
     - With the counters reset by ``sync``, a sync sampled one clk_f period
       after a clk_q rise gives a clk_q cycle of 1,808 ps that timing never
       checks. The boundary also had no phase of the divided clocks.
     - medium
     - A realignment only holds the dividers for 0 to 3 clk_f cycles, so it
       only stretches a cycle. ``phase_h`` and ``phase_q`` give the divided
       clocks' phase.
     - bench run ``+test=sync``: sync at each of the four clk_f phases, no
       short clk_h or clk_q period
   * - R12
     - A swap armed during a load reaches the shadows between the load's two
       words and mixes ``c0`` and ``c1`` of the new set with ``c2`` and
       ``c3`` of the old one. A stream write to the set being loaded has no
       order.
     - medium
     - A swap fires only after the load's last shadow write, and STATUS shows
       ``load_busy``. Loads have priority over stream writes and hold
       ``adapt_in_ready`` low while they read the library.
     - bench run ``+test=swap``: arm during a load, a stream write to the
       set being loaded, and a LOAD performed in every clk_q cycle from 12
       clk_f cycles before to 12 after the edge at which an armed swap fires,
       each with the outcome that the interface states
   * - R13
     - ``adapt_in_ready`` from a synchronously reset flop stays high for up
       to one clk_q cycle after ``rst_n`` falls, so a beat can be taken in
       reset.
     - medium
     - ``adapt_in_ready``, ``adapt_out_valid`` and ``cfg_ack`` are forced low
       by the asynchronously asserted reset.
     - bench runs ``+test=reset``: ``rst_n`` and ``rst_cfg_n`` asserted in
       each cycle of a stream beat and a register handshake, alone and
       together
   * - R14
     - ``rst_n`` falls just before a clk_q edge while a beat is written.
       ``adapt_in_ready``, forced low by the asynchronously asserted reset,
       falls inside the adaptation processor's setup window, and the same
       edge reaches the data inputs of synchronously reset flops and the
       library SRAM inside theirs, so the neighbour, the write and the
       pointer can disagree. ``cfg_ack`` falls towards clk_cfg the same way.
     - high
     - Each reset synchronizer takes assertion as well as release on its own
       clock, and no flip-flop has an asynchronous reset. Ready, valid and
       acknowledge are forced low by the registered reset, in the cycle in
       which the synchronous resets act.
     - bench runs ``+test=reset``: every change of ``adapt_in_ready`` and
       ``adapt_out_valid`` at a clk_q edge and of ``cfg_ack`` at a clk_cfg
       edge, ``rst_n`` early in each clk_f cycle of a beat and 27 ps before
       its edge, and the library sets written around the resets checked at
       the outputs
   * - R15
     - ``rst_n`` on one chain after ``sync`` has aligned all four. The
       dividers clear and restart at whichever clk_f edge the release
       reaches, so clk_h can be one clk_f cycle out of step with the other
       chains until the next ``sync``, and while ``rst_n`` is held clk_h and
       clk_q stop, so their synchronous resets see no edge.
     - medium
     - The dividers and the ``sync`` synchronizer have no reset, so only
       ``sync`` sets the phase. A ``sync`` lets the dividers count on to the
       state that holds both clocks low and wait there until ``S+6``, which
       only stretches a cycle, leaves an aligned chain untouched and settles
       an unknown start. The start-up sequence gives ``sync`` before the
       resets are released.
     - bench run ``+test=sync``: ``rst_n`` falling and rising at each clk_f
       phase of clk_q after alignment, with every clk_h and clk_q period
       checked through it, and each realignment's hold checked against the
       phase it started from (0 on an aligned chain). Every run starts with
       ``sync`` inside the power-on reset and checks the rise at ``S+6``
   * - R16
     - ``rst_n`` while ``cfg_ack`` is high and ``cfg_req`` is still held. The
       front end drops the request and raises it again after the reset, so
       the access runs a second time on the reset registers and ``cfg_ack``
       falls and rises again while ``cfg_req`` is high.
     - medium
     - ``rst_n`` no longer touches the handshake. The clk_q side performs an
       access only out of reset, a request pending at reset is performed
       after release, and one performed before it keeps its own
       acknowledge and read data. The minimum lengths are 3 clk_q cycles
       for ``rst_n`` and 3 clk_cfg cycles for ``rst_cfg_n``.
     - bench runs ``+test=reset``: a READOUT write held past its
       acknowledge through ``rst_n``, and ``rst_n`` in its return phase,
       with no second readout, ``cfg_ack`` held until ``cfg_req`` falls and
       the next read answered on its own
   * - R17
     - The top's drop run sees each partition as an abstract with no power
       of its own beyond its workload average. About 200,000 of the cells
       draw their current through the top's mesh, so the top can pass at
       2.0% and each partition at 1.0% while the two together exceed 3%.
     - high
     - Each partition instance is given its full-load power (27.0 mW at TT,
       as the partition's sign-off run measures over the workload's burst),
       which the top's
       run draws at the partition's M6 pins, and the top is fed at bump
       points 50 um apart rather than over every strap.
     - top sign-off run, group ``ir``
   * - R18
     - The pin-to-root segment of the insertion budget (120 ps) does not
       hold the divided clocks' path: port buffer 39 ps, divider clock to
       output 91 ps and mux 62 ps with RVT cells, 192 ps in all, so clk_f,
       padded to them, reaches 642 ps against 595 ps.
     - high
     - The clock unit's path is built from SLVT cells (118 ps by the same
       count), and the budget is set again from the segments that the
       tree report measures.
     - own insertion check on ``top-route-6``: 747.9 ps (clk_f, SS), so
       the budget is still missed, chiefly in the trunk segment
   * - R19
     - In shift mode the muxes pass the pin, so clk_h and clk_q lose the
       divider's clock to output while clk_f keeps the pads that matched it.
       The divided clocks then lead clk_f by about 91 ps at SS, and hold on
       the clk_h and clk_q crossings in every partition misses by about
       30 ps in shift mode.
     - high
     - clk_f is padded ahead of the main input of its mux, which the shift
       mode bypasses, so in shift mode all three trunks start from the pin
       through one mux each.
     - own flat hold in shift mode on ``top-route-6``: -34.3 ps (SS) and
       -42.3 ps (FF), from -67.0 and -61.0 ps in ``top-route-5``; the
       remaining misses are scan paths, still open
   * - R20
     - The partition pads its clk_h and clk_q roots to one clk_f figure, but
       its clk_f crossing flops can sit anywhere in a 100 ps skew, so 30 ps
       at the pins plus a 70 ps spread inside puts a crossing 65 ps apart.
     - medium
     - The partition's own window check holds the partition's crossing
       flops to 30 ps.
     - own window check at the partition level, ``phase-signoff-3`` and
       again in ``release-1.0`` (20.3 ps and 18.4 ps at SS)
   * - R21
     - ``sync`` is asynchronous, so a rise inside one chain's first-stage
       setup window makes that chain count ``S`` one clk_f edge later than
       the others, and the four chains' clk_h differ by one clk_f period.
     - medium
     - The start-up steps tell the chip to compare ``phase_h`` and
       ``phase_q`` of the four chains and give ``sync`` again. No change
       in the block.
     - specification, "Start-up"; no test (one chain is modelled)
   * - R22
     - After a shift the dividers and the lead counter hold chain data.
       With a divider left high, dropping ``scan_mode`` while clk_f is low
       switches the clk_h mux from low to high, an extra clk_h edge.
     - low
     - Shift mode is left with ``rst_n`` low and the block started again
       with ``sync``, so the extra edge meets logic held in reset.
     - specification, "Clock structure"; no test
   * - R23
     - The scan ports cannot stand within 15 um of the west partitions'
       scan pins, because the capture SRAMs and the channels lie between
       them and the die edge.
     - low
     - The 15 um is the span along the edge around the pins' coordinate, as
       the interface now states, not a distance.
     - top floorplan check, item ``pin sides``
   * - R24
     - The partition budget table has no rows for ``rst_f``, ``rst_h`` and
       ``rst_q``, the plan's claim that no reset wire crosses the die in
       one cycle is untrue for the synchronizer-to-copy wire, and the two
       documents give different edges for the DAC outputs going quiet.
     - low
     - The three rows are added as the partition's constraints already
       had them, the sentence says which wire has a cycle of its own, and
       the specification refers to the interface's figure.
     - partition sign-off group ``budgets``; bench run ``+test=reset``
   * - R25
     - Pads on the never-gated clk_q are not the only pads that run in the
       idle state: the partitions' clk_h root pads and the top's ungated
       clk_f leaf pads do too.
     - low
     - The sentence names all three. The reviewer's estimate is about 40 uW
       against some 32 mW allowed.
     - own idle-power check at the top
