Thetford-DPD interface
======================

This document gives what you see at the ports and registers of
``thetford_dpd`` and of its phase partition ``dpd_phase``. Clocks, resets,
formats and the pipeline are in *Thetford-DPD specification*.

Top-level ports
---------------

========================  =====  ======  =======  ====================================================================================
port                      dir    edge    clock    meaning
========================  =====  ======  =======  ====================================================================================
``clk_f``                 in     north            1,105.92 MHz clock
``clk_cfg``               in     north            100 MHz register port clock, asynchronous
``sync``                  in     north   async    divider alignment, rising edge
``rst_n``                 in     north   async    reset of the clk_f, clk_h and clk_q logic, active low
``rst_cfg_n``             in     south   async    reset of the register port front end, active low
``phase_h``               out    north   clk_f    high in the clk_f cycle that ends on a clk_h rising edge
``phase_q``               out    north   clk_f    high in the clk_f cycle that ends on a clk_q rising edge
``scan_mode``             in     north            shift mode: dividers bypassed, gates open, resets direct
``scan_en``               in     north            scan shift enable
``scan_in[16:0]``         in     varies           scan chain inputs, held low by the tester outside shift
``scan_out[16:0]``        out    varies           scan chain outputs, low while ``scan_en`` is low
``up_data[383:0]``        in     west    clk_h    16 samples, sample ``i`` at ``24i+23:24i``, I above Q
``up_valid``              in     west    clk_h    group valid; an invalid group is taken as zero
``up_slot``               in     west    clk_h    first group of a transmit slot
``dac_a_data[223:0]``     out    east    clk_f    branch a, sample ``i`` at ``28i+27:28i``, I above Q
``dac_a_valid``           out    east    clk_f    branch a word valid
``dac_b_data[223:0]``     out    east    clk_f    branch b, as branch a
``dac_b_valid``           out    east    clk_f    branch b word valid
``adapt_in_data[63:0]``   in     south   clk_q    library word
``adapt_in_valid``        in     south   clk_q    input stream valid
``adapt_in_ready``        out    south   clk_q    input stream ready
``adapt_out_data[63:0]``  out    south   clk_q    capture readout word
``adapt_out_valid``       out    south   clk_q    output stream valid
``adapt_out_ready``       in     south   clk_q    output stream ready
``cfg_req``               in     south   clk_cfg  request
``cfg_we``                in     south   clk_cfg  write (1) or read (0)
``cfg_addr[11:0]``        in     south   clk_cfg  byte address
``cfg_wdata[31:0]``       in     south   clk_cfg  write data
``cfg_ack``               out    south   clk_cfg  acknowledge
``cfg_rdata[31:0]``       out    south   clk_cfg  read data, loaded on clk_q while ``cfg_ack`` is low, valid while ``cfg_ack`` is high
========================  =====  ======  =======  ====================================================================================

Sample ``i`` of ``up_data`` is stream sample ``16g+i`` of group ``g``, and
lane ``i`` of a DAC word is stream sample ``8k+i``. Ports on clk_h and clk_q
are timed against those clocks, and ``phase_h`` and ``phase_q`` give their
phase at the boundary.

Partition ``p`` carries chains ``2p`` and ``2p+1``. Their ``scan_in`` and
``scan_out`` ports stand on the die edge nearest that partition's scan
pins, within 15 um along the edge of the pins' coordinate: phase 0 on the north edge, phases 1 to 3 on
the west edge, phase 4 on the south edge and phases 5 to 7 on the east
edge. Chain 16 is the top's own and ends in the register port's logic, so
its ports stand on the south edge beside the register port.

Input groups
------------

The upconverter presents one group per clk_h cycle. A group with
``up_valid`` low is taken as sixteen zero samples, and ``up_slot`` is ignored
with it. ``up_slot`` marks the first group of every transmit slot, also when
``up_valid`` stays high from one slot into the next. There is no
backpressure.

DAC outputs
-----------

Each branch gives one word of eight samples per clk_f cycle. The word of the
group captured at clk_h edge ``E0`` leaves the output registers at ``E11``
(samples ``16g`` to ``16g+7``) and ``E12`` (samples ``16g+8`` to
``16g+15``) at zero branch delay. ``dac_a_valid`` is high when any sample of
the word comes from a valid group. Every sample from an invalid group is
zero, and while the clk_f gate is closed the outputs hold a word of zeros
with valid low.

Register port
-------------

The port is a four-phase handshake on clk_cfg:

1. You set ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and raise ``cfg_req``.
   They must stay stable while ``cfg_req`` is high.
2. The block performs the access on clk_q and raises ``cfg_ack``. For a read,
   ``cfg_rdata`` is valid while ``cfg_ack`` is high.
3. You lower ``cfg_req``.
4. The block lowers ``cfg_ack``. You may raise ``cfg_req`` again once
   ``cfg_ack`` is low.

``cfg_ack`` rises at most 12 clk_cfg cycles after ``cfg_req``, and falls at
most 8 clk_cfg cycles after ``cfg_req`` falls. Addresses are byte addresses
of 32-bit registers, and ``cfg_addr[1:0]`` is ignored. A read of an address
that is not listed returns zero, and a write to it has no effect. Every
access is acknowledged.

Registers
~~~~~~~~~

=========  =========  ======  ===============================================================
address    name       access  fields
=========  =========  ======  ===============================================================
``0x000``  ID         RO      ``0x54445044``
``0x004``  STATUS     RO      see below
``0x008``  LIB_PTR    RW      ``[7:0]`` library word address, ``[8]`` branch (0 a, 1 b)
``0x00C``  LOAD       RW      ``[6:0]`` set, ``[8]`` load branch a, ``[9]`` load branch b
``0x010``  SWAP       WO      ``[0]`` arm branch a, ``[1]`` arm branch b
``0x014``  DELAY      RW      ``[3:0]`` branch a delay, ``[11:8]`` branch b delay, in samples
``0x018``  CAPTURE    WO      ``[0]`` arm a capture
``0x01C``  READOUT    WO      ``[0]`` start a readout
``0x020``  ACTIVE     RO      ``[6:0]`` active set of branch a, ``[14:8]`` active set of branch b
=========  =========  ======  ===============================================================

STATUS fields:

=====  ===================  =============================================================================================
bit    name                 meaning
=====  ===================  =============================================================================================
0      ``load_busy``        a load is pending or running
1      ``swap_pending_a``   a swap of branch a is armed and has not fired
2      ``swap_pending_b``   a swap of branch b is armed and has not fired
3      ``capture_pending``  a capture is armed and has not started (it waits for a readout to end, then for a slot start)
4      ``capture_busy``     a capture is writing the buffer
5      ``capture_done``     a capture has finished since the last arm
6      ``readout_busy``     a readout is pending or running
7      ``clock_on``         the gated clk_f branch is running
=====  ===================  =============================================================================================

All registers reset to zero, except ID. ACTIVE is zero after reset although
the active banks then hold zero coefficients, not set 0.

Coefficient library
-------------------

Set ``s`` of a branch is library words ``2s`` (``c0`` at ``[31:0]``, ``c1``
at ``[63:32]``) and ``2s+1`` (``c2`` at ``[31:0]``, ``c3`` at ``[63:32]``).
Each coefficient has I at ``[31:16]`` and Q at ``[15:0]`` of its half.

Each beat of the input stream writes ``adapt_in_data`` to the library word
that LIB_PTR names and then increments ``LIB_PTR[7:0]``, wrapping from 255 to
0 within the branch. A beat is a clk_q edge with ``adapt_in_valid`` and
``adapt_in_ready`` both high.

A write of LOAD with bit 8 or 9 set starts a load of set ``LOAD[6:0]`` into
the shadow banks of the selected branches. ``load_busy`` is high from the
write until the last shadow word is written, at most 8 clk_q cycles after the
load starts. While a swap of one of its branches that was armed before the
LOAD write is pending, the load waits and ``load_busy`` stays high.

Swaps are armed by writing SWAP. An armed swap fires at the first slot start
after it is armed and after any load of its branch written before it has
finished: the active banks of that branch load the shadow banks on the clk_f
edge at which the slot's first sample reaches the coefficient multiply, in
every partition at once. ACTIVE then shows the set of the last load of that
branch since the reset, or zero if there was none.

Where requests meet
~~~~~~~~~~~~~~~~~~~

============================================================  ==================================================================================
case                                                          outcome
============================================================  ==================================================================================
stream write to the set that a load is reading                loads have priority. Beats accepted up to the clk_q edge that performs the LOAD
                                                              write, after which ``adapt_in_ready`` falls, are in the library before the load
                                                              reads it. ``adapt_in_ready`` is low from then until the load's last library read,
                                                              and later beats do not reach this load's shadows
swap armed while a load of its branch is pending or running   the swap waits for the load's last shadow write, then fires at the next slot
                                                              start. A load waits only for the swaps pending when it is written; a later swap
                                                              of its branches waits for the load
LOAD written while a swap of its branch is pending            the load waits until that swap has fired, so the pending set is not changed
LOAD written while a load is busy                             the second LOAD is ignored and LOAD keeps its value. Read STATUS before
                                                              writing LOAD
SWAP written while a swap of that branch is pending           no effect; one swap fires
swap armed less than 8 clk_f cycles before a slot start       the swap fires at this slot start or the next one
DELAY written while samples flow                              the new delay applies from the second clk_f edge after the clk_q edge that
                                                              performs the write, before ``cfg_ack`` rises. Across the change, up to
                                                              ``|new - old|`` samples of that branch are repeated or skipped, and every other
                                                              sample is correct
CAPTURE written during a readout                              the capture waits until the readout has sent its last word, then for a slot start
READOUT written while a capture is pending or busy            the readout waits until the capture has finished
READOUT written during a readout                              no effect
CAPTURE written while a capture is pending or busy            no effect
``sync`` rising during a burst                                held clk_f cycles give zero words with valid low (see the specification)
============================================================  ==================================================================================

Input stream (library writes)
-----------------------------

``adapt_in_ready`` is low while the clk_q logic is in reset, for two more
clk_q cycles after that, and from a LOAD write until that load's last library
read, also while the load waits for a pending swap. It falls at the
second clk_q edge after ``rst_n`` falls and rises at the fourth after
``rst_n`` rises (one edge later for an edge inside the synchronizer's setup
window). Otherwise it is high, and one beat is taken per clk_q cycle.

Output stream (capture readout)
-------------------------------

A readout sends the 1,536 words of the capture buffer in order: address 0 to
255, and at each address SRAM 0 to 5. SRAM ``k`` holds
``up_data[64k+63:64k]`` of the group, so the words of one address are the
group's 384 bits from the least significant end. A word is transferred at a
clk_q edge with ``adapt_out_valid`` and ``adapt_out_ready`` both high. While
``adapt_out_ready`` is low, ``adapt_out_valid`` and ``adapt_out_data`` hold.
At most one word is sent per clk_q cycle. ``adapt_out_valid`` is low while the
clk_q logic is in reset, and a reset ends a readout, also one whose word
waits for ``adapt_out_ready``. A readout of a buffer that holds no capture
returns what the SRAMs hold.

Resets seen from the other domain
---------------------------------

===================================  ======================================================================================
case                                 outcome
===================================  ======================================================================================
``rst_n`` low, request pending       ``cfg_ack`` stays low. After release the request is performed and acknowledged
``rst_n`` low, request performed     the access is not performed again. ``cfg_ack`` and ``cfg_rdata`` stay until you lower
                                     ``cfg_req``, and the reset clears a write's effect
``rst_n`` low, stream beat           ``adapt_in_ready`` and ``adapt_out_valid`` fall at the second clk_q edge after
                                     ``rst_n`` falls. A beat at an earlier edge is taken and written, and none after it
``rst_cfg_n`` low                    ``cfg_ack`` falls at the second clk_cfg edge after ``rst_cfg_n`` falls. A request in
                                     flight may or may not have been performed, and you repeat it after release. The
                                     clk_q registers keep their values
both low                             as each alone. Each can be released in either order
===================================  ======================================================================================

A request counts as performed at the clk_q edge at which the clk_q side takes
it, which you see only by its ``cfg_ack``. A write acknowledged after
``rst_n`` falls may therefore have been cleared by the reset, and you repeat
it once the block is ready. ``phase_h`` and ``phase_q`` keep running through
``rst_n``.

From the fifth clk_f edge after ``rst_n`` falls, through the reset and until
the words of the first valid group after it, both DAC outputs carry zero data
with valid low. The words of the first four clk_f edges after ``rst_n`` falls
are free. Groups up to the second clk_h edge after ``rst_n`` rises are taken
as invalid, so the first group taken is the one at the third clk_h edge (one
edge later when the release lands in the synchronizer's setup window). After
``rst_n`` the library and capture SRAMs hold their contents, and all shadow and active banks hold zero coefficients, so the
outputs are zero until a load and a swap.

Phase partition ports
---------------------

``dpd_phase`` is placed eight times. ``p`` below is the instance's phase.

==========================  =====  =====  =======  ==========================================================
port                        dir    edge   clock    meaning
==========================  =====  =====  =======  ==========================================================
``clk_f``                   in     north           gated clk_f
``clk_h``                   in     north           clk_h, never gated
``clk_q``                   in     north           clk_q
``rst_f``                   in     north  clk_f    synchronous reset, active high
``rst_h``                   in     north  clk_h    synchronous reset, active high
``rst_q``                   in     north  clk_q    synchronous reset, active high
``in_data[47:0]``           in     west   clk_h    sample ``16g+p`` at ``[23:0]``, sample ``16g+p+8`` at ``[47:24]``
``in_valid``                in     west   clk_h    group valid
``ring_in_x[23:0]``         in     north  clk_f    ``x[n-1]`` from phase ``p-1``, I above Q
``ring_in_xx2[31:0]``       in     north  clk_f    ``x[n-1]|x[n-1]|^2`` from phase ``p-1``, I above Q
``ring_in_valid``           in     north  clk_f    ``x[n-1]`` valid
``ring_out_x[23:0]``        out    south  clk_f    this phase's basis register ``x``
``ring_out_xx2[31:0]``      out    south  clk_f    this phase's basis register ``x|x|^2``
``ring_out_valid``          out    south  clk_f    this phase's basis register valid
``out_a_data[27:0]``        out    east   clk_f    branch a sample, I above Q
``out_b_data[27:0]``        out    east   clk_f    branch b sample, I above Q
``out_valid``               out    east   clk_f    sample valid
``coef_a_data[63:0]``       in     north  clk_q    library word of branch a
``coef_b_data[63:0]``       in     north  clk_q    library word of branch b
``coef_word``               in     north  clk_q    0: ``c0`` and ``c1``, 1: ``c2`` and ``c3``
``coef_load_a``             in     north  clk_q    write ``coef_a_data`` into the shadow bank of branch a
``coef_load_b``             in     north  clk_q    write ``coef_b_data`` into the shadow bank of branch b
``ctl_swap_a``              in     north  clk_f    the active bank of branch a loads the shadow bank at this edge
``ctl_swap_b``              in     north  clk_f    as ``ctl_swap_a`` for branch b
``ctl_take[1:0]``           in     north  clk_f    ``[0]``: take the first sample at this edge, ``[1]``: the second
``scan_en``                 in     north           scan shift enable, also the clock gates' test enable
``scan_in[1:0]``            in     north           scan chain inputs
``scan_out[1:0]``           out    north           scan chain outputs
==========================  =====  =====  =======  ==========================================================

A clk_f input is sampled at the edge that ends the cycle in which it is high.
``ctl_take[0]`` is high in the cycle that ends at ``E1`` and ``ctl_take[1]``
in the cycle that ends at ``E2``. In other cycles the crossing register loads
a zero sample with valid low. The basis register loads at edge ``t+4`` for
the sample that entered the crossing register at ``t``, and ``ctl_swap_a``
is high in the cycle that ends at edge ``t+4`` of the slot's first sample
(``E5`` for a slot whose first group is captured at ``E0``). The partition's
outputs are its basis register (ring) and its output register.
