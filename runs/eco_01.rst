.. ============================================================================
.. eco_01.rst  -  first layouts of the release 1.2 ECO
.. ============================================================================

###################################################
Run eco_01: First Layouts of the Margin Counter ECO
###################################################

=============
1  The Runs
=============

The ECO stages (specification, section 10.2) were run on the routed release
1.1 database that run rebuild_11 shows to be the released one. The first
layout was judged with ``signoff run`` on single checks, and one fault of the
stages and one of the clock taps were mended before the layout that the
release builds. All stages of one layout take about a minute, and the
finishing stage with metal fill and GDS about 45 s.

==================
2  Netlist Names
==================

The first frozen check stopped before it compared anything:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 244 s
           error run: yosys exited with 1: ...final.v:215181: ERROR: Cannot add cell
           `\eco_clock_leaf_1' because a signal with the same name was already created

The stages had given some new cells and their output nets the same name,
which the layout database allows and a Verilog netlist does not. Every net
that the stages create is now named ``eco_net_...``. The frozen check of the
renamed layout then passed all seven items, and the goals on its figures
passed: 373 cells added, 0 removed, 0 resized, 0 moved and 587 nets
rerouted, against bounds of 600, none, 0, 0 and 770. The bounds stood in the
configuration before this run (specification, section 10.6).

==============
3  Clock Taps
==============

The clock report of that layout met its limits, but the skew of two trees
had grown, as the table below shows (slow corner, extracted).

===========  ==================  ==================  ==================
Clock        Release 1.1         First layout        Layout after fix
===========  ==================  ==================  ==================
clk_core     1.953 to 2.257      1.857 to 2.277      1.953 to 2.257
             (skew 0.304)        (skew 0.419)        (skew 0.304)
clk_ring     0.958 to 0.981      0.667 to 1.015      0.963 to 1.052
             (skew 0.022)        (skew 0.348)        (skew 0.089)
===========  ==================  ==================  ==================

The early sinks were all new flops. The arrival of every ring sink showed
the cause:

.. code-block:: text

   0.674623 {u_ring_node.warn_pairs[10]$_DFFE_PP0P_/CLK} eco_clock_leaf_4
   0.681747 {u_ring_node.warn_limit[0]$_DFFE_PP0P_/CLK} clkbuf_leaf_0__000528_
   0.978610 {u_ring_node.pairs[15]$_DFFE_PP0P_/CLK} clkbuf_leaf_0__002223_

The release flops sit behind clock gates, whose leaves are a gate's delay
later than the leaves that drive the gates. The clock stage had counted a
leaf that drives clock gates as a free slot, and had hung new leaves beside
such leaves. It now taps only leaves that drive flops alone, and hangs new
leaves only on branches whose buffers are all such leaves. The place stage
also draws each new register to the registers of its own unit. The layout
after the fix has six new leaves, and every leaf that a new flop taps lies
inside its domain's range (``build/eco/flow/reports/clock_leaves.txt``):

.. code-block:: text

   leaf                                clock     sinks   new      min      max
   eco_clock_leaf_1                    clk_core      8     8    2.245    2.245
   eco_clock_leaf_4                    clk_core      6     6    2.177    2.177
   eco_clock_leaf_5                    clk_ring      8     8    1.050    1.051
   eco_clock_leaf_6                    clk_ring      8     8    1.015    1.016

Removal of the core reset is met but has less margin than in release 1.1:
+0.266 ns at the fast corner (+0.375 ns in release 1.1), at
u_core_regs.warn_limit[3], whose reset comes from the nearest net of the
core reset tree while its clock comes late in the tree.

==================
4  Checks Passed
==================

The checks below ran on the layout after the fix (``make eco-layout``, final
DEF SHA-256 beginning 763c93c5735b), each with ``--only``. The ECO made 354
cells, six of them new leaf buffers and 72 scan flops.

==================================  ============================================
Check                               Result
==================================  ============================================
lock, design, bench                 PASS, 11 runs, 57 s in all
coverage                            PASS, 99.891% lines, 99.479% branches
mutants                             PASS, 30 of 30 and 18 of 20 (survivors 101
                                    and 108, as in release 1.1)
equiv, patched netlist              PASS, 16,254 registers
rtl                                 PASS, 34 of 51,085 points on random cycles
structure, crossings                PASS, 175 snapshot crossings qualified
frozen                              PASS, 7 of 7
slack, clocks, electrical           PASS, 42, 19 and 19 items
scan shift, 16 chains               SCAN SHIFT PASS (16 of 16 chains)
drop-in against release 1.1         8 of 8 items equal
==================================  ============================================

The draw of the mutant check is that of release 1.1, and none of its 50
mutants lies in the new logic. The bench's own mutants of the new logic, four
hand-made RTL faults (a compare of >= for >, the count one grade late, a
write that clears WARN_PAIRS, and pairs over SYM_LIMIT counted), each made
both new runs fail in the four-state simulator. They were made outside the
project and are not kept.

======================
5  Not Run Here
======================

No whole sign-off ran on these layouts. Power, IR drop, DRC and LVS of the
ECO layout, gate-level runs and the record are in run signoff_eco_01 and the
release run.
