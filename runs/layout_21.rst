.. ============================================================================
.. layout_21.rst  -  layout of the word pool intake at 135 MHz
.. ============================================================================

#############################################
Run layout_21: Layout of the Word Pool Intake
#############################################

=============
1  The Run
=============

The RTL with the word pool intake and the track byte register loaded on a
pop (commit a294410) was synthesized for 6.84 ns and laid out with the flow
of release 2.0, unchanged, on eight threads (``make layout
LAYOUT_RUN=r21_01``). Synthesis took 13 s and the layout about two
minutes. ``make signoff-layout`` on commit 01df07b made the same final DEF
(SHA-256 beginning cc912fd0d0fdd400), and ``make signoff-record`` renewed
``runs/signoff.csv`` on it. Sign-off's slack and electrical checks were run
on the DEF of r21_01::

   signoff run signoff/dibang_rwv.toml --only slack,electrical -j 8 \
       -D layout_def=build/flow/r21_01/results/6_final.def --out SO_DIR

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 111 s
   PASS  slack        42 of 42 items passed, 112 s
   figures: period_ns=7.407 setup_slack_ns=0.23788 hold_slack_ns=0.092422

.. image:: img/layout_21.png

The worst setup path is the SRAM read of bank 3 into its capture register
(+0.238 ns), as in release 2.0 a bank read. The flow's own figures after
routing, by path group at the slow corner, are given below in ns.

==============  =========  ==========
Group           Setup      Hold, fast
==============  =========  ==========
SRAM read       +0.242     +2.079
Intake          +1.067     +0.172
Scanner         +0.908     +0.182
Arbiter         +1.110     +0.155
clk_core, rest  +0.531     +0.118
==============  =========  ==========

Global routing left one gcell edge over its adjusted capacity, with free
tracks, and detailed routing ended with no violation and no antenna fault.

=============
2  Clocks
=============

The clock report of the routed layout (func mode, slow corner, extracted)
gives the trees below.

==========  ======  =========  =====
Clock       Sinks   Insertion  Skew
==========  ======  =========  =====
clk_core    11,883  2.341 ns   0.478
clk_rda     2,321   1.640 ns   0.086
clk_rdb     2,321   1.673 ns   0.071
clk_ring    260     0.865 ns   0.031
clk_scan    16,785  2.909 ns   0.479
==========  ======  =========  =====

The SRAM clock pins lead their capture registers by 0.260 to 0.320 ns.
Banks 2 and 7 lie 0.020 and 0.019 ns over the planned 0.3 ns, where the
tree builder left no free branch nearer the goal of 0.25 ns, so the listed
figure of the clock report is 0.020 ns for this layout. Lines of the
report follow:

.. code-block:: text

   MISS  sram_lead u_ref_buffer.g_bank[2].u_bank 0.320 ns, planned 0.2 to 0.3 (listed miss, 0.020 ns over its plan, ...)
   MISS  sram_lead u_ref_buffer.g_bank[7].u_bank 0.319 ns, planned 0.2 to 0.3 (listed miss, 0.019 ns over its plan, ...)

=====================
3  Before and After
=====================

The layout is compared with that of release 2.0 (run signoff_20b) below.

=================================  ===============  ===============
Figure                             Release 2.0      layout_21
=================================  ===============  ===============
Cells after synthesis              55,413           57,229
Registers                          16,686           16,777
Cell area                          1.636 mm2        1.659 mm2
Placed utilization                 51.4%            51.9%
Wire length                        4.80 m           5.21 m
Setup, func, slow                  +0.227 ns        +0.238 ns
Hold, worst corner                 +0.101 ns        +0.092 ns
Power, sustained traffic           68.23 mW         69.95 mW
clk_core insertion / skew          2.192 / 0.423    2.341 / 0.478
Latest clk_scan arrival            2.865 ns         2.909 ns
SRAM leads over 0.3 ns             4, up to 0.315   2, up to 0.320
=================================  ===============  ===============

The power is 0.15 mW under its goal of 70.1 mW. The floorplan check passed
every item on the placement, and the whole sign-off ran in the release run
of release 2.1.

=====================
4  Not Checked
=====================

The power rise of 1.72 mW was not traced to units in this run. The latest
clk_scan arrival stays over 2.7 ns, as in release 2.0.
