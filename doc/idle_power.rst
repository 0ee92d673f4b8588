Thetford-DPD idle power
=======================

Between bursts ``thetford_dpd`` stops most of its clock. Once the last valid
group has been captured and the drain of 24 clk_f edges has run out, the
root gate stops clk_f to the eight partitions, the wrap register, the swap
strobes, the gather and the output registers. The capture SRAMs' clk_h stops
too unless a capture or a readout is pending. Everything else keeps running,
because the adaptation processor uses the register port and the library
stream in the receive slot.

*Thetford-DPD specification* ("Power") defines idle power as the
standard-cell power in a receive slot with transmission off and clk_q
running, and limits it to 15% of the power at full load, both taken from
the workload run of the testbench. The own idle-power check measures it on
the routed netlist of each level. This report gives its figures at both
levels. The design is not signed off, although both levels ended
``SIGNOFF PASS`` in the runs named here. The top's figures come from ``top-route-9``
and the partition's from ``phase-signoff-3``, whose figures the
release run ``release-1.0`` gave again. Each table names its run.

What runs in idle
-----------------

.. table:: Clocks in the idle state

   ==========================  =========  ===========================================================
   clock and branch            in idle    loads
   ==========================  =========  ===========================================================
   clk_f, gated branch         stopped    partitions, wrap register, swap strobes, gather, output
                                          registers, the clk_f reset copies
   clk_f, ungated              running    clock unit (dividers and their counter, phase flags, take
                                          strobes, drain counter, ``sync`` synchronizer), clk_f reset
                                          synchronizer
   clk_h                       running    partitions' input registers, ``valid_h``, the slot start
                                          register, clk_h reset synchronizer
   clk_h, capture branch       stopped    capture SRAMs and their control, open again while a
                                          capture or readout is pending
   clk_q                       running    register file, register port's clk_q side, library and its
                                          SRAMs, load sequencer, readout, swap control, partitions'
                                          shadow banks
   clk_cfg                     running    register port front end
   ==========================  =========  ===========================================================

The running trees carry the pads that balance them to the partitions. Pads
on clk_q, on the ungated clk_f leaves and on the partitions' clk_h roots
therefore switch in idle and count against the limit. The take strobes come
from registers on the ungated clk_f, so they toggle in every clk_h cycle
whether groups arrive or not. Inside a partition every clk_q flip-flop sits
behind a clock gate that opens only for a coefficient load or a reset.

Workload
--------

Both levels take their activity from the workload case of the testbench
(``tests/cases/workload``), which the reference model writes. It holds 256
groups of 16 samples in four transmit slots of 64 groups each, every group
valid and the first of each slot marked. The samples are complex Gaussian
noise with an RMS of 0.25 per component, clipped to the input range. Branch
a uses the model's nominal coefficient set and branch b a second fixed set,
both at zero branch delay. After the last group ``up_valid`` stays low.

.. table:: Measurement windows

   ===========  ==================================================  ===============================================
   level        full load                                           idle
   ===========  ==================================================  ===============================================
   partition    groups 16 to 240 of the burst, 448 clk_f cycles     the same length, starting 64 clk_f edges after
                (405 ns)                                            the last of 32 valid groups
   top          capture of group 16 to that of group 240, 448       the receive slot, from 64 clk_f cycles after
                clk_f cycles (405 ns)                               the last group, 1,787 clk_f cycles (1,615 ns)
   ===========  ==================================================  ===============================================

The partition bench drives the routed partition netlist with the clocks
that the top makes and with the top's gate, modelled from ``valid_h`` and the
drain. It loads the first coefficient set of the case into both branches and
swaps it in. The full-load run plays the partition's two samples of each of
the 256 groups. The idle run sends 32 groups and then idle groups. The ring
input takes the partition's own ring output in place of a neighbour's.

The top bench drives the ports of the top's final netlist, with the
partitions simulated from the routed partition netlist and the SRAMs from
their model. It starts the block as *Thetford-DPD specification*
("Start-up") describes, streams the first set of the case into library set 7
of both branches, loads it, arms the swap and plays the 256 groups. Every
valid DAC word is compared with the case's reference words, and all 512
words of each branch must be out before the idle window opens. In the idle
window the bench sends the receive-slot traffic of the testbench with
``up_valid`` low:

- a STATUS read,
- 64 library beats to branch b from word 128,
- six reads each of STATUS, ACTIVE and LIB_PTR,
- a last STATUS read.

The first and the last STATUS read must show the gate closed (bit 7), and
``adapt_in_data`` carries random data in every clk_q cycle without a beat.

How the figure is taken
-----------------------

Verilator writes the activity of each window, and OpenROAD reads it onto
the final database with its SPEF at TT and at SS (0.63 V, 100 C). No clock is
defined in that session, because the timer would give a clock's pins the
clock's rate and so count a stopped clk_f in full. The clock buffers and pads
are therefore booked under the combinational row, and the clock row stays
empty. At the top the figure is the total less the macro row (partitions and
SRAMs) and the pad row, and the report is printed with five digits, because
the difference of two rows rounded to three digits is too coarse near the
limit. The partitions' and SRAMs' views load the top's nets all the same.

The check fails if idle is above 15% of full load at either corner, or if
fewer than 95% of the pins have simulated activity. You run it with ``make
checks-sim-power`` for the partition and ``make checks-sim-power-top`` for the
top.

Results
-------

.. table:: Partition, own idle-power check on ``phase-signoff-3`` (the same figures again in ``release-1.0``)

   ======  ==========  ==========  ======  ======  ====================  ======
   corner  full load   idle        ratio   limit   pins with activity    result
   ======  ==========  ==========  ======  ======  ====================  ======
   TT      27.9 mW     0.361 mW    1.3%    15%     186,199 (100%)        pass
   SS      23.6 mW     1.33 mW     5.6%    15%     186,199 (100%)        pass
   ======  ==========  ==========  ======  ======  ====================  ======

.. table:: Partition by kind of power, own idle-power check on ``phase-signoff-3`` (the same figures again in ``release-1.0``)

   ==============  ==========  ==========  ==========  ==========
   kind            TT load     TT idle     SS load     SS idle
   ==============  ==========  ==========  ==========  ==========
   internal        17.1 mW     0.103 mW    14.6 mW     0.0886 mW
   switching       10.7 mW     0.0858 mW   8.25 mW     0.0661 mW
   leakage         0.117 mW    0.173 mW    0.793 mW    1.18 mW
   sequential      8.03 mW     0.0552 mW   6.64 mW     0.143 mW
   combinational   19.9 mW     0.306 mW    17.0 mW     1.19 mW
   ==============  ==========  ==========  ==========  ==========

The partition's report has three digits. In idle at SS leakage is 88.7% of
what the partition draws.

.. table:: Top, standard cells, own idle-power check on ``top-route-9``

   ======  ==========  ==========  ======  ======  ====================  ======
   corner  full load   idle        ratio   limit   pins with activity    result
   ======  ==========  ==========  ======  ======  ====================  ======
   TT      14.923 mW   1.654 mW    11.1%   15%     74,021 (100%)         pass
   SS      12.883 mW   1.987 mW    15.4%   15%     74,021 (100%)         fail
   ======  ==========  ==========  ======  ======  ====================  ======

.. table:: Top by kind of power, standard cells, own idle-power check on ``top-route-9``

   ==============  ==========  ==========  ==========  ==========
   kind            TT load     TT idle     SS load     SS idle
   ==============  ==========  ==========  ==========  ==========
   internal        8.636 mW    0.929 mW    7.479 mW    0.831 mW
   switching       6.220 mW    0.634 mW    4.921 mW    0.504 mW
   leakage         0.068 mW    0.091 mW    0.483 mW    0.652 mW
   sequential      3.466 mW    0.086 mW    2.874 mW    0.110 mW
   combinational   11.458 mW   1.569 mW    10.009 mW   1.877 mW
   ==============  ==========  ==========  ==========  ==========

The kinds are the sums of the report's sequential and combinational rows.
The macro row, which the figure leaves out, is 2.526 mW at full load and
2.520 mW in idle, at both corners.

.. table:: Gate activity in the top's windows, ``top-route-9``

   ===========  ==============================  ==========================  =====================
   window       span                            clk_f edges through the     valid words per
                                                gate                        branch, at its end
   ===========  ==============================  ==========================  =====================
   full load    527.032 to 932.024 ns           448 of 448                  468
   idle         1,017.904 to 2,633.100 ns       0 of 1,787                  512
   ===========  ==============================  ==========================  =====================

.. table:: Top's ratio by run, own idle-power check

   ================  ==============  ==============  ======
   run               TT              SS              result
   ================  ==============  ==============  ======
   ``top-route-3``   not recorded    16.2%           fail
   ``top-route-5``   10.9%           14.6%           pass
   ``top-route-6``   12.0%           16.2%           fail
   ``top-route-7``   12.1%           16.3%           fail
   ``top-route-9``   11.1%           15.4%           fail
   ================  ==============  ==============  ======

The top misses at SS
--------------------

At SS the top's idle power is 15.4% of full load against 15%, and 11.1% at
TT. Since ``top-route-6`` every top register is balanced to the partitions'
flip-flops, so the pads that balance the never-gated clk_q and the clock
unit's ungated clk_f registers run in idle. The routed repair's leakage
pass, which moves cells to slower flavours, holds slew and both timing
margins, and in ``top-route-7`` it moved 2,541 cells and took 2,027 back.
Leakage is 0.652 of the 1.987 mW of the SS idle window.

The trace of ``top-route-8`` ("Idle power") breaks the SS idle figure of
that run down by instance, and its total (1.987 of 12.884 mW) is within
0.001 mW of ``top-route-9``. Data logic and hold buffers take 0.743 mW, the
clk_q network 0.389 mW, the ungated clk_f network 0.376 mW and clk_h
0.292 mW, and the stopped clk_f network draws 0.154 mW of leakage. The
largest single item is the 39 buffers of the ``ctl_take`` strobes
(0.200 mW), which keep switching while the partitions' clock is gated. The
trace estimates about 13.9% if the strobes are held while the gate is
closed (an RTL change), and about 15.0% with fewer RVT pads on the
ungated clk_f leads. Neither estimate has been confirmed by a run.

Not measured
------------

- The FF corner.
- Glitch power. Verilator evaluates each time step once, so glitches are
  not counted. Leaving them out lowers full load more than idle, so the
  ratio errs high.
- Other receive-slot traffic than the testbench's, for example a capture
  readout, which opens the capture branch of clk_h.
- The partition with the top's real ring and control traffic. Its bench
  follows the documents, not the top's RTL.
- The idle power of the block as a whole. Each check holds its own level to
  15%, and no figure of the eight partitions and the top together was taken
  from one run.
- The SRAMs, which are outside the target. Their only view is typical, and
  it serves as their pin load at both corners.
