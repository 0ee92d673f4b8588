Thetford-DPD specification
==========================

Thetford-DPD is the digital predistorter of one transmit chain of a direct-RF
transmitter that drives a load-modulated balanced PA. It takes 16 complex
baseband samples per clk_h cycle from the upconverter, forms a
memory-polynomial basis for every sample and sends two predistorted branches
of 8 complex samples per clk_f cycle to the DAC side. The chip holds four
chains and so four copies of the block.

The block is built in ASAP7 as eight identical phase partitions
(``dpd_phase``, instances ``u_phase0`` to ``u_phase7``) and a top level
(``thetford_dpd``) with eight ``fakeram_256x64`` SRAMs. Sign-off is at the SS
corner (0.63 V, 100 C) for setup and at SS and FF for hold, in the functional
mode ``func`` and the scan shift mode ``shift``.

This document is the plan of record. Ports and registers are specified in
*Thetford-DPD interface*, and each finding of the design review is answered in
*Thetford-DPD design review*.

Function
--------

Sample ``n`` of the input stream goes to phase ``n mod 8``. Each branch
``b`` (``a`` or ``b``) computes a memory polynomial with one memory tap::

    y_b[n] = c0_b x[n] + c1_b x[n]|x[n]|^2 + c2_b x[n-1] + c3_b x[n-1]|x[n-1]|^2

One coefficient set is four complex coefficients, ``c0`` to ``c3``, stored as
two 64-bit library words. The basis of sample ``n-1`` is formed in phase
``p-1`` in the same clk_f cycle, so each partition passes its basis to the
next phase over the ring. Phase 0 takes phase 7's basis of the previous cycle
through the wrap register at the top.

A sample of a group with ``up_valid`` low is taken as zero, and its output
sample is zero and marked invalid. The filter memory ``x[n-1]`` of the first
sample after an idle gap is therefore zero.

Number formats
~~~~~~~~~~~~~~

All formats are two's complement unless marked unsigned. Rounding is round
half up: add half of the last kept weight, then shift right arithmetically.
Saturation clips to the most negative or most positive code of the result.

=========================  ==========  ==========  ===============================================
quantity                   format      bits        computation
=========================  ==========  ==========  ===============================================
input ``x`` (I and Q)      Q1.11       12 + 12     from ``up_data``
``m = I^2 + Q^2``          integer     24          exact, at most 2^23
``|x|^2`` (``mag2``)       UQ2.14      16          ``(m + 2^7) >> 8``, never saturates
``x|x|^2`` (I and Q)       Q2.14       16 + 16     ``(I * mag2 + 2^10) >> 11``, saturated to 16 bits
coefficient (I and Q)      Q2.14       16 + 16     from the library
product ``c x``            Q4.25       29          exact complex product, real and imaginary
product ``c x|x|^2``       Q5.28       33          exact complex product, real and imaginary
sum of four terms          Q7.28       35          ``(cx0 << 3) + cxx0 + (cx1 << 3) + cxx1``
output (I and Q)           Q1.13       14 + 14     ``(sum + 2^14) >> 15``, saturated to 14 bits
=========================  ==========  ==========  ===============================================

The sum cannot overflow 35 bits, because its largest magnitude is
``6 * 2^30``. The reference model (``model/dpd_model.py``) is bit-exact to
this table and is the reference for every test vector.

Accuracy of the fixed-point path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The formats were settled by running the reference model against the same
filter in double precision. The figures below are printed by ``make
model-snr`` from a fixed seed. The input is complex Gaussian noise with an RMS
of 0.25 per component, clipped to the input range, and the coefficients are
the nominal set of the model's ``nominal_set()``.

========================================  =================================
measure                                   result
========================================  =================================
SNR of branch output against double       76.8 dB in both branches
worst sample error                        0.532 LSB of the Q1.13 output
========================================  =================================

Pipeline and latency
--------------------

Latency is counted in clk_f cycles from the clk_h edge ``E0`` that captures
a group at the partitions' input registers to the clk_f edge that launches
its last sample from the top's output register. There is no input register
at the top: the partitions' clk_h registers are the block's input registers.

Each partition takes the first sample of its pair into the crossing register
at ``E1`` and the second at ``E2``. For a sample that enters the crossing
register at edge ``t`` the stages are:

=====  ==================================================================  ========
edge   register loaded                                                     stage
=====  ==================================================================  ========
t      crossing register: ``x``, valid                                     crossing
t+1    ``I^2`` and ``Q^2``                                                 basis
t+2    ``mag2``                                                            basis
t+3    partial products of ``I * mag2`` and ``Q * mag2``                   basis
t+4    basis register (``x``, ``x|x|^2``, valid), which drives the ring    basis
t+5    partial products of the four complex coefficient products           multiply
t+6    real products                                                       multiply
t+7    complex products (real and imaginary parts)                         multiply
t+8    sum of the four terms                                               output
t+9    rounded and saturated sample, partition output register             output
t+10   top output register after the gather and the delay select           gather
=====  ==================================================================  ========

The second sample of a pair enters at ``t = E2`` and leaves at ``E12``, so
the latency at zero branch delay is 12 clk_f cycles against the limit of 13.
Every register added on the ring, the coefficient path or the gather costs
the one spare cycle. The active coefficient bank is read by the stage that
loads at ``t+5``.

Throughput is one sample per phase per clk_f cycle: each output word holds
samples ``8k`` to ``8k+7`` of the stream, one from each phase, with sample
``8k+i`` at lane ``i``.

Branch delay alignment
~~~~~~~~~~~~~~~~~~~~~~

Each branch can be delayed by 0 to 15 samples (``DELAY`` register). The
gather keeps the last two output words of each branch, so an output lane
``i`` at delay ``d`` carries sample ``8k + i - d``. Samples before the first
of a burst are zero. A word's valid output is high when any of its eight
samples comes from a valid group.

Clocks
------

=========  =====================  ===========  ===================  ==================================
clock      source                 period       setup / hold unc.    gated when idle
=========  =====================  ===========  ===================  ==================================
clk_f      pin ``clk_f``          904.22 ps    30 / 10 ps           partitions, wrap, gather, outputs
clk_h      divide by 2 of clk_f   1,808.44 ps  55 / 10 ps           capture SRAMs only
clk_q      divide by 4 of clk_f   3,616.88 ps  110 / 10 ps          never
clk_cfg    pin ``clk_cfg``        10 ns        300 / 10 ps          never
=========  =====================  ===========  ===================  ==================================

clk_f is the DAC clock divided by 16. clk_h and clk_q are made by the clock
unit from clk_f and rise together on every other (clk_h) or every fourth
(clk_q) clk_f rising edge. All paths among clk_f, clk_h and clk_q are timed at
their real edges, with no exception. clk_cfg is asynchronous to the other
three.

Divider alignment
~~~~~~~~~~~~~~~~~

``sync`` is asynchronous and passes a two-stage synchronizer on clk_f. Let
``S`` be the first clk_f edge at which the first stage samples ``sync`` high
after sampling it low. clk_h and clk_q then rise together at clk_f edge
``S+6``. To get there the dividers count on to the state that holds both
clocks low and wait in it, for 0 to 3 clk_f cycles. A realignment therefore
only stretches a clk_h or clk_q cycle and never shortens one, and a chain that
is already aligned does not wait, so a repeated ``sync`` leaves its clocks
untouched. A rising edge of ``sync`` that the first stage samples within three
clk_f cycles of ``S`` is ignored.

The dividers and the ``sync`` synchronizer have no reset. clk_h and clk_q run
through ``rst_n`` at the phase that ``sync`` set, and only ``sync`` changes
it. The dividers count from any power-up state. From the fifth clk_f edge
after clk_f starts no clk_h or clk_q cycle is shorter than its period. Before
that, an alignment left half done in the power-up state can give one short
cycle, while ``rst_n`` is still low (see "Start-up").

The crossing registers take a sample only in the first two clk_f cycles of a
clk_h cycle. A stretched clk_h cycle therefore gives each held clk_f cycle an
output word with valid low and zero data, and the ring and the filter memory
see a zero sample there. A realignment during a burst inserts these zero
samples into the stream, so the adaptation processor should realign only
between bursts.

``phase_h`` and ``phase_q`` are clk_f outputs that are high in the clk_f
cycle that ends on a clk_h (``phase_h``) or clk_q (``phase_q``) rising edge.

Clock gating and idle
~~~~~~~~~~~~~~~~~~~~~

The partitions' clk_f, the wrap register, the gather and the output
registers are on one gated clk_f branch. The gate's enable is the OR of:

- a top-level clk_h register of ``up_valid`` beside the gate (``valid_h``),
- a drain counter on the ungated clk_f, loaded with 24 while ``valid_h`` is
  high or the clk_f domain is in reset, and counting down to zero otherwise,
- the clk_f domain's reset.

The first group of a burst is captured at ``E0`` by the ungated clk_h input
registers and by ``valid_h``, and the gate then passes ``E1``, so no sample
is lost. After the last valid group the gate passes at least 24 more clk_f
edges. The last sample leaves by ``E14`` at a branch delay of 15, so zeros
fill the pipeline, both output registers launch a word with valid low and
zero data, and the ring and gather history are zero at the next burst.
The crossing registers load zero samples while ``ctl_take`` is low, so the
24 edges after a reset also flush every pipeline register with zeros.

The capture SRAMs are clocked by a gated clk_h that is open while a capture
or a readout is pending or running, or while the clk_h domain is in reset.
The partitions' clk_h input registers, clk_q and clk_cfg are never gated.

Resets
------

``rst_n`` resets the clk_f, clk_h and clk_q logic and ``rst_cfg_n`` the
register port's clk_cfg front end. The reset unit passes each of them
through a two-stage synchronizer in every domain that it resets, for
assertion as well as release. A domain therefore enters reset at the second
edge of its own clock after the reset input falls and leaves it at the
second edge after it rises, or one edge later when the input changes inside
the first stage's setup window. No flip-flop has an asynchronous reset, and
the logic uses the synchronized resets as synchronous resets, because no
ASAP7 scan flip-flop has an asynchronous reset.

``adapt_in_ready`` and ``adapt_out_valid`` are forced low by the registered
clk_q reset and ``cfg_ack`` by the registered clk_cfg reset, in the same
cycle in which the synchronous resets act. No port accepts or offers a
transfer while the logic behind it is in reset, and every port signal
except ``cfg_rdata`` changes only just after an edge of its own clock, also
when a reset input falls. A beat at a clk_q edge before the clk_q logic
enters reset is taken and written to the library as usual.

The clk_f reset passes one more register on the gated clk_f before it
reaches the partitions, the wrap register and the swap unit. There is one
copy for each partition, placed beside its pins, and one for the top's
logic, so that the wire across the die from the synchronizer to a copy has
a clk_f cycle of its own and the copy's wire to its partition is short. These
loads enter and leave reset one clk_f edge after the clock unit's gate
control and the gather, which take the synchronizer's output. The gate opens
as the synchronizer's output rises and stays open for the drain's 24 edges
after it falls, so the copies see every edge they need. The DAC outputs
go quiet as *Thetford-DPD interface* states, because the gather, which
clears them, takes the synchronizer's output. The minimum low time and the ready time in the table
below hold with the extra register, since it shifts the partitions' reset by
one edge and shortens it by none. In shift mode the copies are bypassed
along with the synchronizers.

The dividers are not reset (see "Divider alignment"), so clk_h and clk_q keep
running and every synchronous reset sees the edges of its own clock. Every
clock gate is open while its domain is in reset.

=============  ==============================  ===============================================================
reset          minimum low time                block is ready
=============  ==============================  ===============================================================
``rst_n``      12 clk_f cycles (3 clk_q)       for register and stream transfers 16 clk_f cycles after release
``rst_cfg_n``  3 clk_cfg cycles                for a new request 3 clk_cfg cycles after release
=============  ==============================  ===============================================================

Three clk_q cycles put ``rst_n`` across at least two clk_q edges clear of the
first stage's setup window, so the clk_q reset acts on at least two edges,
and the clk_f and clk_h resets on more. ``rst_n`` leaves the register port's
handshake alone, so its length does not depend on clk_cfg. Three clk_cfg
cycles do the same for ``rst_cfg_n``, and they also cover the return of an
acknowledge from clk_q, which must have fallen before the port takes a new
request. The ready time after ``rst_n`` is one clk_q cycle later when the
release lands in the clk_q synchronizer's setup window.

Register accesses and ``rst_n``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register port's handshake is reset by ``rst_cfg_n`` alone. The clk_q side
performs an access only while the clk_q logic is out of reset, and each
request is performed once. A request still waiting at ``rst_n`` is performed
after release and acknowledged then. A request that was performed before the
clk_q logic entered reset keeps its own ``cfg_ack`` and ``cfg_rdata`` through
the reset and is not performed again, and a write's effect is then cleared
by the reset. The read data register is not reset.

Start-up
~~~~~~~~

The dividers have no reset, so a four-state simulation leaves clk_h and clk_q
unknown until ``sync``, and on the chip only ``sync`` puts the four chains in
step. Start the block in this order:

1. Run clk_f and clk_cfg with ``rst_n`` and ``rst_cfg_n`` low.
2. Give ``sync`` to all four chains at once. clk_h and clk_q are known and
   aligned from ``S+6``. A chain whose first synchronizer stage samples the
   edge inside its setup window counts ``S`` one clk_f edge later, so check
   that ``phase_h`` and ``phase_q`` of the four chains agree, and give
   ``sync`` again if they do not.
3. Hold ``rst_cfg_n`` low for at least 3 clk_cfg cycles, and ``rst_n`` for at
   least 5 clk_cfg cycles and at least 12 clk_f cycles after ``S+6``. The
   longer ``rst_n`` lets the cleared request reach clk_q before the clk_q
   logic leaves reset, because the handshake has no power-up state of its
   own.
4. Release the resets in either order.

In shift mode (``scan_mode`` high) the reset synchronizers are bypassed, so
``rst_n`` and ``rst_cfg_n`` act directly and the ports follow them at once.
The minimum reset lengths are the same in both modes.

Coefficient library and swap
----------------------------

Each branch has a library SRAM of 256 words, holding 128 sets of two words
(set ``s`` at words ``2s`` and ``2s+1``). The adaptation processor writes it
over the input stream. A load copies one set of each selected branch into the
shadow banks of all eight partitions on clk_q. An armed swap copies the
shadow banks into the active banks of every partition on one clk_f edge, the
edge ``t+4`` of the first sample of a slot, so every sample of a slot is
computed with one set. The swap strobe is made at the top from the slot-start
flag, which travels with the first group of each slot in step with the
partitions' pipeline.

A swap fires only after the load that it follows has written its last shadow
word, and a load never starts while a swap of its branch armed before the
load's write is pending, so a slot never mixes two sets. A load that is written while such a swap is armed
waits, with ``load_busy`` high, until the swap has fired, wherever the write
lands against the slot start.

Capture buffer
--------------

Six SRAMs on the gated clk_h hold 256 groups of 16 samples (4,096 samples,
one 384-bit group per address, 64 bits in each SRAM). A capture is armed by a
register write and starts with the next group that has ``up_valid`` and
``up_slot`` high. It writes 256 consecutive clk_h cycles, with invalid groups
stored as zero. The SRAM write data comes straight from ``up_data``. A
readout, started by a register write, reads the buffer from clk_q and sends
it over the output stream. Reads are issued on clk_q, reach the SRAMs at the
next clk_h edge and are taken at the next clk_q edge. Capture and readout
never overlap, because the SRAMs have one port.

Clock structure
---------------

Each clock is distributed from the clock unit at the top's north edge,
beside the clock pins, in three segments: the unit's own cells, a matched
trunk from the unit to the partition clock pins, and each partition's own
tree. Every other edge-triggered flip-flop of the top, the clock and reset
units' registers included, is clocked on a leaf that is padded to the
partitions' flip-flops, so that each domain is balanced as one group.

The two divider flip-flops are the only exception. They take clk_f at the
pin, through its port buffer, because their outputs are the sources of
clk_h and clk_q. The skew of a domain is taken over all of its flip-flops
at both levels, flat, except these two. The clock unit's clock path (port
buffer, dividers, muxes and root gates) is built from SLVT cells.

Each divided clock leaves the unit through its divider and a mux, and
clk_f through a mux of its own. The clk_f path is padded ahead of the main
input of its mux until the three trunks reach the partitions together, so
the pads act in the functional mode only. In shift mode every mux passes
its bypass input, the pin itself, so the three trunks then start together
without the pads, and the divided clocks are not early by the dividers'
clock to output. The trunks of clk_h and clk_q are padded at their roots,
and each partition pin is padded to the latest pin of its clock, so that
the crossing flip-flops of every partition see clk_f and the divided clocks
within 60 ps. The window is shared as 30 ps at the partition pins and 30 ps
inside each partition, where the partition's own window check holds it.
Each partition pads its clk_h and clk_q roots to its clk_f insertion, with
its clock pins driven as in the top, by the top's leaf cell
(``BUFx6f_ASAP7_75t_SL``) beside each pin, and not by the constraints'
input driver, which loads the clk_f pin's two tree roots far more than a
divided clock's single pad (run record top-route-8 traced, Clock
insertion, skew and windows). Each mux or root gate of the unit drives its
trunk root and a single lead buffer, which feeds that clock's register
leads and SRAM branch.

==================================  =============
target                              limit
==================================  =============
skew in each domain                 100 ps
insertion delay, clk_f              595 ps
insertion delay, clk_h and clk_q    714 ps
clk_f against divided-clock window  60 ps
==================================  =============

The insertion budget at SS, to the latest flip-flop, is given below. The
divided clocks set the first segment, because they pass a flip-flop, and
clk_f is padded to them, so all three clocks share one budget, which the
clk_f limit bounds.

====================================================  ==========
segment                                               budget
====================================================  ==========
pin to the trunk roots (port buffer, divider, mux)    140 ps
trunks, roots to the partition pins                   230 ps
partition pin to its flip-flops                       225 ps
total, latest flip-flop                               595 ps
====================================================  ==========

The top's registers, reset copies and SRAM clock pins are padded to the
partition pins' mean plus the middle of the partition's own insertion, so
they fall inside the partitions' spread. Pads on clk_q, on the ungated
clk_f leaves and on the partitions' clk_h roots run in the idle state and
count against the idle-power limit. The registers of the root gates'
enables (``valid_h``, the drain counter and the clk_f reset synchronizer)
sit beside the gates on padded leaves. The gates take their clock at the
root, so each enable path has one clk_f period less the leaf's insertion,
150 to 280 ps of margin at SS.

The lead counter of the clock unit is on a padded leaf too, and the
dividers take it on the next clk_f edge at the pin. That path runs from a
late clock to an early one, so it is a setup path with 150 to 260 ps of
margin and an easy hold path. The skew between the two clocks stays below
one clk_f period, so the dividers always take the state of the edge before.
The phase flags (``phase_h``, ``phase_q``) and the crossing control
(``ctl_take``) come from the lead counter, never from the divider
flip-flops, whose outputs reach no data pin. The two ``ctl_take``
registers stand with the swap strobes where the central channel meets the
middle row channel, because a strobe clocked with the partitions cannot
reach the far partitions from the north edge within one clk_f cycle.

Insertion is measured flat, from the pin to the flip-flops. In shift mode
``scan_mode`` selects clk_f past both dividers and opens every gate, and the
tester drives ``clk_f`` and ``clk_cfg`` at 100 MHz. Change ``scan_mode``
only while clk_f is low. The dividers and the lead counter hold chain data
after a shift, so leave shift mode with ``rst_n`` low and start the block
again as "Start-up" describes.

Floorplan
---------

The top die is 1.5:1, taller than wide, with the eight partitions in two
columns of four. The ring runs down the west column (phases 0 to 3), across
the bottom, up the east column (phases 4 to 7) and across the top. The west
column is placed R0 and the east column MX, so every ring output faces the
next phase's ring input. Channels between partitions are at most 12 um.

Each partition is a 1.5:1 rectangle, wider than tall, at 58% starting
utilization. Its pins are grouped by interface: samples on the west edge,
outputs on the east edge, ring input on the north edge and ring output on the
south edge, coefficients, control and clocks near each other on the north
edge. The top's utilization is the area of its standard cells, SRAMs and
partition outlines over the core, 52% at the start. Partitions route on M1
to M6 and the top on M1 to M7.

The six capture SRAMs stand along the west strip beside ``up_data``, about
one bump pitch apart, and the two library SRAMs in the south beside the
stream ports. SRAM pins are on one edge on M4, so every SRAM is placed R0 or
MY with its pins toward its logic.

The outline sizes come from the first synthesis and are recorded in the size
report.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partition's port delays were first derived from the top floorplan. The
partition's inputs from the ports (``in_*``) arrive after the top's 810 ps
input budget and up to 190 ps of wire along the west strip. A ring hop is one
neighbour's clock-to-output and a channel crossing of at most 12 um. The
outputs go to the gather at the east edge, which needs up to 300 ps for wire
and the delay select ahead of the output register.

The routed top (run record top-route-7, Flat timing) showed the top's side of
several groups longer than that, with room on the partition's side. Those
budgets were moved toward the top's figures as far as the partition's slack allowed,
and ``ctl_*`` was split into ``ctl_take`` and ``ctl_swap_*``, whose top
paths and partition slack differ. The flat check of top-route-9 (run record
top-route-8 traced, Partition budget groups) moved five more within the
partition's slack at their binding corner: the ``ring_in_*`` minimum from
10 to -10 ps, the ``out_*`` maximum from 665 to 710 ps, the ``coef_*``
minimum from 50 to 40 ps, the ``ctl_take`` maximum from 400 to 440 ps and
the ``ctl_swap_*`` minimum from 40 to 30 ps.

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
=================================  =======  =========  =========

Each budget counts from the mean clock arrival at the registers. A negative
output minimum asks the partition for that much delay from its registers to
the pin. The sum of a ring output's and a ring input's maximum budgets
(830 ps) stays below the clk_f period less its uncertainty (874 ps). The
partition's own halves of a ring hop leave the top less than that sum
allows, so the layout flow builds the partition with 60 ps more on the ring
input and 40 ps more on the ring output than these budgets, and with 110 ps of
hold uncertainty from clk_q and from clk_h to clk_f, for the derates on the
top's divergent trees and the top's clk_h pins, which arrive up to 97 ps
ahead of its clk_f pins at FF. Sign-off times the partition against the budgets in
the table.

Power
-----

Partitions carry their grid on M1 to M6 with pins on M6. The top adds a mesh
up to M9, joined to each partition's M6 straps, and is fed at the chip's bump
points in pad-sized sets of points. The static drop limit of 3% per rail is
shared as 1.0% inside a partition and 2.0% at the top, with 3 mW per SRAM.
The top's drop run draws each partition's full-load power (27.9 mW at TT,
as the partition's own idle-power check measures over its full-load window)
at its M6 pins, because the partitions' current flows through the top's
mesh. Bumps stand every
50 um, centred on the die and alternating between VDD and VSS, and each
25 um pad feeds the M9 straps of its net that it covers.

The top's mesh has straps on M5 and M6 at a 5.4 um pitch, 0.288 um M7
straps at 5.4 um, so that every partition pin strap meets an M7 strap of its
net within 2.7 um, and 2.0 um straps on M8 and M9 at 6.4 um. M8 and M9 carry
no signals. The macro grid that joins the partitions starts 0.81 um from
their outlines, inside the 1.08 um row halo, so that the last rail beside a
partition keeps its vias.

Idle power is the standard-cell power in a receive slot with transmission off
and clk_q running. It must be at most 15% of the power at full load, both
taken from the workload run of the testbench.

Scan
----

Every flip-flop is on a scan chain. Each partition has two chains
(``scan_in[1:0]``, ``scan_out[1:0]``), and the top joins the partitions'
chains to its own ports. No flip-flop has an asynchronous reset. No chain
ends on a synchronizer's first stage, and a lockup latch joins chains that
cross clock trees. Shift runs at 100 MHz with
``scan_mode`` and ``scan_en`` high. Drive ``clk_cfg`` in phase with
``clk_f`` in shift mode.

With ``scan_mode`` high and ``scan_en`` low the block captures. clk_h and
clk_q are then the clk_f pin itself, so every flip-flop takes its data at
the same rising edge of clk_f, and the block runs as in the functional mode
with every clk_f cycle a clk_h and a clk_q cycle. The crossing registers
take the first and the second sample of a pair in alternate cycles, so one
sample of each group goes through. A group with ``up_valid`` high at clk_f
edge ``E0`` gives a DAC word with valid high launched at ``E11`` at zero
branch delay, as in the functional mode. A slot start counts only in a cycle
that takes a first sample, and an armed swap fires at the first slot start
that counts.

Every ``scan_out`` port is driven through an AND with ``scan_en``, so the
scan outputs are low in functional operation. The dividers, which take
clk_f at its root, sit on the top's own chain between the two halves of the
register port's clk_cfg cells, so that only clk_cfg crossings feed them and
take from them.

The top's own chain takes its clock groups fastest first (clk_f, clk_h,
clk_q, then clk_cfg). A lockup latch opens on the falling edge of the group
before it, and the falling edge of a slower divided clock falls on a rising
edge of every faster one, so in the other order the latch would launch on
the capture edge of the next group's first cell. Sign-off times these scan
inputs in the functional mode too. Every ``scan_in`` port has a buffer at the
port.
