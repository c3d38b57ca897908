.. ============================================================================
.. power_01.rst  -  workload power of release 1.0 by unit and group
.. ============================================================================

#####################################################
Run power_01: Workload Power of Release 1.0 by Unit
#####################################################

=============
1  The Run
=============

The by-instance power table of sign-off run signoff_03 (the release 1.0
layout, test=workload, mode func, typical corner, 64.48 mW) was summed over
the routed netlist of the same run by ``scripts/power_breakdown.py``:

.. code-block:: text

   python3 scripts/power_breakdown.py --netlist layout/final.v --power power/instances.tsv

Both files lie in the run's own folder, so nothing was simulated or timed
again. Every one of the 80,490 netlist instances has a row, and the rows add up
to the sign-off total. A combinational cell is counted in the unit of the
nearest register that it drives. The clock tree is every cell between a clock
port and the register clock pins, the clock gates included, and is shown by
the port that reaches it first.

=============
2  By Group
=============

The groups agree with the sign-off command's own figures of the same run
(sequential 32.79, clock 21.09, combinational 8.80 and SRAMs 1.80 mW).

=====================  =======  =======  ======
Group                  Cells    mW       Share
=====================  =======  =======  ======
Registers              16,182   32.791   50.9%
Clock tree             4,008    21.087   32.7%
Combinational          60,269   8.804    13.7%
SRAMs                  8        1.801    2.8%
Total                  80,490   64.484   100%
=====================  =======  =======  ======

=============
3  By Unit
=============

The units are listed with their registers and logic, and each clock tree on a
line of its own. The front ends hold the FIFO storage. The last row holds the
record queue, the ring node, the reset synchronizers, the grader, the port
logic and the clk_ring tree (0.078 mW).

================================  =========  =====  ======  ======
Unit                              Registers  Logic  SRAMs   Total
================================  =========  =====  ======  ======
Clock tree of clk_core            n/a        n/a    n/a     16.839
Syndrome engines                  8.105      3.359  0       11.464
Front ends (both dies)            8.078      1.018  0       9.096
Reference buffer                  3.809      1.785  1.801   7.395
Track units                       3.179      1.122  0       4.301
Locator                           2.965      0.935  0       3.900
Slot table                        3.554      0.048  0       3.602
Clock tree of clk_rdb             n/a        n/a    n/a     2.105
Clock tree of clk_rda             n/a        n/a    n/a     2.065
Locator arbiters                  1.299      0.173  0       1.472
Core registers                    1.305      0.155  0       1.460
Domain controls                   0.289      0.018  0       0.307
Other units, clk_ring tree        0.209      0.189  0       0.476
================================  =========  =====  ======  ======

==================
4  FIFO Storage
==================

The storage figure of the release 1.1 target is the storage registers with
their entry gates. The clock buffers and logic that serve only the storage
(every load in the storage) are listed beside it.

==================================  ======  ======
Part                                Cells   mW
==================================  ======  ======
Storage registers                   4,096   5.529
Entry gates                         0       0
Storage with its gates              4,096   5.529
Clock buffers serving only it       467     2.436
Enable logic serving only it        12,346  0.635
All that serves the storage         16,909  8.601
==================================  ======  ======

The storage registers draw 5.53 mW, the same as the figure of signoff_02 that
the specification gave. The 467 leaf buffers of the read-clock trees that
drive only storage registers add 2.44 mW, so the storage takes 7.97 mW with
its clock and 8.60 mW with its enable logic, 13.3% of the workload.

=========================
5  Other Register Banks
=========================

The largest register banks are listed below. A gated bank sits behind an
inferred clock gate.

================================================  =====  =====  =====
Bank                                              Regs   Gated  mW
================================================  =====  =====  =====
Front end FIFO storage                            4,096  0      5.529
Syndrome engine other_q                           1,280  1,280  4.788
Syndrome engine next_q                            1,280  1,280  3.229
Slot table cause                                  320    0      1.588
Reference bank write_data_q                       512    512    0.918
Locator arbiter out_syn                           160    160    0.883
Slot table state                                  192    0      0.852
Track held_data_q                                 128    0      0.745
Track held_reference_q                            128    0      0.666
Track held_index_q                                144    0      0.657
FIFO write pointer synchronizer, second stage     96     0      0.424
FIFO write pointer synchronizer, first stage      96     0      0.419
================================================  =====  =====  =====

The track's held registers and the synchronizers load in every cycle, so a
gate would save nothing. The one other ungated bank with a write enable is the
slot table's cause and state, 512 registers in 5-bit and 3-bit fields of the
64 slots, 2.44 mW together. Synthesis gates no enable below 8 bits, and each
field is written by several transitions of the slot's state machine. Its
figure would justify a gate per slot, but the change of release 1.1 is held to
the write side of the FIFO storage, so the slot table is not gated in it and
stays listed as the next power item.

=============
6  Notes
=============

The power check of signoff_03 noted that its activity comes from a run
without cell delays, so glitch power is left out. Every figure above carries
that note.
