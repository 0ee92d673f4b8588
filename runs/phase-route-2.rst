phase-route-2: partition rerouted with its own hold repair
==========================================================

``make phase-cts phase-route phase-final phase-views`` on the placed
partition of ``phase-place-1``, with the flow of commit f189bbc at eight
threads. Three things changed from ``phase-route-1``:

- Tie cells that drive nothing are removed before the tree's timing repair.
  The scan swap and stitch had left eight of them: six that held the clock
  gates' test enables and two that held ``scan_out[1:0]`` low. The written
  netlist joined the last two to the chain ends on the nets named
  ``scan_out[0]`` and ``scan_out[1]``.
- Hold is repaired on its own after the combined repair at the tree, and
  again after global routing. The combined repair keeps the 20 ps setup
  margin and refuses hold buffers on paths with less setup slack than that.
- The view writer keeps its corner in a variable of its own, because the
  flow's Liberty reader sets and then unsets ``corner``.

The tree step took 4 min 46 s, global routing with repair 6 min 19 s and
detailed routing 28 min 58 s.

Results
-------

From ``6_final_summary.txt`` (SPEF parasitics, ps)::

    Timing at slow, spef parasitics (ps)
    clock     setup_wns    setup_tns  failing   hold_wns     hold_tns  failing
    clk_f          13.2          0.0        0       17.8          0.0        0
    clk_h         181.6          0.0        0       34.2          0.0        0
    clk_q          41.1          0.0        0       33.5          0.0        0

    Timing at fast, spef parasitics (ps)
    clock     setup_wns    setup_tns  failing   hold_wns     hold_tns  failing
    clk_f         125.9          0.0        0        6.5          0.0        0
    clk_h         274.8          0.0        0        8.5          0.0        0
    clk_q         116.9          0.0        0        7.9          0.0        0

Setup and hold are met at both corners. The clk_q hold miss of
``phase-route-1`` (-0.7 ps at the fast corner) is gone.

==================  ==============  ==============
figure              phase-route-1   phase-route-2
==================  ==============  ==============
clk_f setup, SS     +14.8           +13.2
clk_q setup, SS     +57.3           +41.1
clk_f hold, FF      +6.8            +6.5
clk_q hold, FF      -0.7            +7.9
cells               48,357          48,349
buffers             3,812           3,812
clock buffers       321             321
hold buffers        655             656
cell area (um2)     6,706.5         6,706.1
utilization         61.8%           61.8%
==================  ==============  ==============

The eight fewer cells are the removed tie cells. The core is 10,843.4 um2,
and 50,088 fill cells were placed.

Hold repair
-----------

After the tree, the combined repair found 502 hold endpoints, inserted 609
buffers and stopped with ``RSZ-0064`` (unable to repair all hold checks
within margin). The separate pass then found one endpoint
(``u_branch_a.u_cubic.u_multiply_iq.product[18]`` on its scan input) and
inserted one buffer. After global routing, the combined repair found 46
hold endpoints and inserted 46 buffers, and the separate pass reported
``RSZ-0033`` (no hold violations found).

=================================  ==============  ==============
stage                              clk_f setup SS  clk_f hold FF
=================================  ==============  ==============
tree, placement parasitics         +20.0           +9.9
global route, its parasitics       +4.0            +10.0
final, SPEF                        +13.2           +6.5
=================================  ==============  ==============

Routing
-------

Global routing ended with no overflow on any layer (M2 at 50.2% of its
resource, M6 at 0.7%). The detailed router finished with
``[INFO DRT-0199] Number of violations = 0``, and the antenna check after it
found 0 net and 0 pin violations (``ANT-0002``, ``ANT-0001``).

Clock tree
----------

From ``6_final_clock_tree.txt`` at the slow corner (ps)::

    clock   sinks     mean    least     most     skew port_off
    clk_q     257    193.2    187.7    198.7     11.1      5.6
    clk_f    3967    177.4    167.3    192.4     25.1     15.0
    clk_h      49    186.2    183.5    191.4      7.9      5.2
    clk_h  mean difference -6.9
    clk_q  mean difference -6.8

The padding put seven buffers on clk_h and three on clk_q. The worst clock
pin slew is 36.2 ps, at ``u_input.group_valid``.

Open
----

The whole sign-off run on this database (``phase-signoff-1``) failed only
on max slew at the FF corner, on one net of 77 loads, and on the missing
sign-off record. The slew fix needs another route, described in that
record.
