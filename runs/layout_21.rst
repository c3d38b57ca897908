.. ============================================================================
.. layout_21.rst  -  layout of the word pool intake at 135 MHz
.. ============================================================================

#############################################
Run layout_21: Layout of the Word Pool Intake
#############################################

=============
1  The Runs
=============

The RTL with the word pool intake was synthesized for 6.84 ns and laid out
with the flow of release 2.0, unchanged. Each layout took about two and a
half minutes and synthesis 13 s. Two layouts were made, listed below.

======  =======  ==============================================  ========  ==========
Run     Commit   RTL                                             Setup     Power
======  =======  ==============================================  ========  ==========
r21_01  a294410  word pool, picked values zero when idle         +0.238    69.95 mW
r21_02  2f201de  word pool, last pick held on the wide inputs    +0.226    69.85 mW
======  =======  ==============================================  ========  ==========

Setup is sign-off's worst func slack at the slow corner and power the
workload's sustained traffic at typical, both from ``make signoff-record``
on the layout (run record_21). The first layout drew 1.72 mW more than
release 2.0, and ``scripts/power_breakdown.py`` on both by-instance tables
showed 0.46 mW of it in the slot table, where the pair registers rose from
0.122 to 0.374 mW with no change of their own. The picked pair number and
word fell to zero in every cycle without a take and toggled the D pins of
1,024 pair registers, 256 receiving pair copies and the bank write
registers. Holding the last pick on those inputs brought the slot table back
to 2.351 mW, but the clk_core tree of the second layout drew 0.32 mW more
than that of the first, so the whole fell by 0.10 mW only. In the second
layout the 320 cause registers of the slot table draw 0.002 mW and their 64
clock gates 0.129 mW, as in release 2.0.

The second layout came out the same at six and eight threads (final DEF
SHA-256 beginning 00355f106efea7b0), and ``make signoff-layout`` made it
again for the record, the pin table and the README picture. Sign-off's
slack check passed 42 of 42 items on it in the record run:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 126 s
   figures: ... synth_cells=56438 ... wire_length_um=5.1347e+06 power_mw=69.852 period_ns=7.407 setup_slack_ns=0.22556 hold_slack_ns=0.092891

.. image:: img/layout_21.png

The worst setup path is the SRAM read of bank 0 into its capture register
(+0.226 ns). The flow's own figures after routing, by path group at the
slow corner, are given below in ns.

==============  =========  ==========
Group           Setup      Hold, fast
==============  =========  ==========
SRAM read       +0.233     +2.085
Intake          +0.980     +0.173
Scanner         +1.089     +0.172
Arbiter         +0.903     +0.163
clk_core, rest  +0.553     +0.126
==============  =========  ==========

Global routing left two gcell edges over their adjusted capacity, with free
tracks, and detailed routing ended with no violation and no antenna fault.
The floorplan check passed every item, with 51.8% placed utilization.
``make equivalence``, pointed at the routed database of this layout by the
make variables that ``tools/README.rst`` gives, proved the routed netlist
equal to the RTL with scan_en and test_mode at 0, in 17 s.

=============
2  Clocks
=============

The clock report of the routed layout (func mode, slow corner, extracted)
gives the trees below.

==========  ======  =========  =====
Clock       Sinks   Insertion  Skew
==========  ======  =========  =====
clk_core    11,886  2.275 ns   0.435
clk_rda     2,321   1.615 ns   0.089
clk_rdb     2,321   1.614 ns   0.077
clk_ring    260     0.892 ns   0.037
clk_scan    16,788  2.889 ns   0.435
==========  ======  =========  =====

The SRAM clock pins lead their capture registers by 0.263 to 0.316 ns.
Banks 1, 4 and 6 lie 0.016, 0.002 and 0.004 ns over the planned 0.3 ns,
where the branch search left no free branch nearer the goal of 0.25 ns, so
the listed figure of the clock report is 0.016 ns for this layout. Lines of
the report follow:

.. code-block:: text

   MISS  sram_lead u_ref_buffer.g_bank[1].u_bank 0.316 ns, planned 0.2 to 0.3 (listed miss, 0.016 ns over its plan, ...)
   MISS  sram_lead u_ref_buffer.g_bank[4].u_bank 0.302 ns, planned 0.2 to 0.3 (listed miss, 0.002 ns over its plan, ...)
   MISS  sram_lead u_ref_buffer.g_bank[6].u_bank 0.304 ns, planned 0.2 to 0.3 (listed miss, 0.004 ns over its plan, ...)

=====================
3  Before and After
=====================

The layout of r21_02 is compared with that of release 2.0 (run
signoff_20b) below.

=================================  ===============  ===============
Figure                             Release 2.0      r21_02
=================================  ===============  ===============
Cells after synthesis              55,413           56,438
Registers                          16,686           16,780
Cell area                          1.636 mm2        1.658 mm2
Placed utilization                 51.4%            51.8%
Wire length                        4.80 m           5.13 m
Setup, func, slow                  +0.227 ns        +0.226 ns
Hold, worst corner                 +0.101 ns        +0.093 ns
Power, sustained traffic           68.23 mW         69.85 mW
Power, clk_core tree               19.61 mW         20.30 mW
clk_core insertion / skew          2.192 / 0.423    2.275 / 0.435
Latest clk_scan arrival            2.865 ns         2.889 ns
SRAM leads over 0.3 ns             4, up to 0.315   3, up to 0.316
=================================  ===============  ===============

The power is 0.25 mW under its goal of 70.1 mW. The whole sign-off ran in
the release run of release 2.1.

=====================
4  Not Checked
=====================

The rise of the clk_core tree's power (0.69 mW over release 2.0 for 94 more
sinks) and of the wire length (0.33 m) was not traced further. The latest
clk_scan arrival stays over 2.7 ns, as in release 2.0.
