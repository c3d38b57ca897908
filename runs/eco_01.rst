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
layouts were judged with ``signoff run`` on single checks. One fault of the
stages, one of the clock taps and one of the reset loads were mended before
the layout that the release builds. All stages of one layout take about a
minute, and the finishing stage with metal fill and GDS about 45 s.

The ECO stages, their make targets and the ``build/eco`` paths named below
are those of tag release-1.2. Main no longer holds them, and ``make
release-1.2`` runs them in a worktree of that tag.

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

=================
4  Reset Loads
=================

The layout after the clock fix met every slack, but the reset figures had
less margin than in release 1.1 (sign-off slack check, run with
``--only``):

.. code-block:: text

   pass recovery/func/slow_1p08V_125C: 2.5501 ns (at least 0), u_core_reset_sync.stage2$_DFF_PN0_/Q
        to g_track[15].u_track.held_data_q[7]$_DFF_PP0_/RESET_B
   pass removal/func/fast_1p32V_m40C: 0.26579 ns (at least 0), u_core_reset_sync.stage2$_DFF_PN0_/Q
        to u_core_regs.warn_limit[3]$_DFFE_PP0P_/RESET_B

The place stage had joined each new load to the net of its signal's buffer
tree whose driver was nearest. For the core reset that was a branch net,
which drives further buffers, so the new flops' wire slowed every register
below it, a track register among them. A new load now joins only a leaf net
of the tree, one that drives no buffer. The figures then return to those of
release 1.1, as the table below shows, for 20 more repair buffers (374 cells
added in all).

================================  ===========  ==============  ==============
Slack (ns)                        Release 1.1  Branch nets     Leaf nets only
================================  ===========  ==============  ==============
Recovery, func, slow              +3.059       +2.550          +3.020
Removal, func, slow               +1.002       +0.734          +1.071
Removal, func, fast               +0.375       +0.266          +0.398
Setup, func, slow                 +1.063       +1.063          +1.063
Hold, func, fast                  +0.083       +0.083          +0.083
================================  ===========  ==============  ==============

==================
5  Checks Passed
==================

The checks below ran on the layout after the clock fix and before the reset
fix (``make eco-layout``, final DEF SHA-256 beginning 763c93c5735b), each
with ``--only``. That ECO made 354 cells, six of them new leaf buffers and 72
scan flops. The release run judges the layout after both fixes.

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
6  Not Run Here
======================

No whole sign-off ran on these layouts. Power, IR drop, DRC and LVS of the
ECO layout, gate-level runs and the record are in run signoff_eco_01 and the
release run.
