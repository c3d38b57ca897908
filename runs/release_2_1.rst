.. ============================================================================
.. release_2_1.rst  -  release run of release 2.1
.. ============================================================================

############################
Run release_2_1: Release 2.1
############################

=============
1  The Run
=============

Release 2.1 is commit fc3ad6d. ``make release`` was run in a clean clone of
that commit, with the tool paths of the machine and an empty home folder, on
8 threads for the layout. It took 40 min 23 s. It ran the twelve bench runs in
four-state simulation at 7.407 ns and the wrap run of WARN_PAIRS, then
``make signoff`` (synthesis, layout, feed points, scan shift, views, pin
table and README picture) and the sign-off command with ``--release``. It
then rebuilt release 1.2 from its tag and compared the abstracts of the two
releases.

The final DEF is that of run layout_21 (SHA-256 beginning
00355f106efea7b0). The regenerated pin table, feed points and README
picture equal the committed ones, so the clone was clean after the run.

.. image:: img/layout_21.png

The picture is that of run layout_21, whose final DEF the release rebuilt.

The verdict lines were:

.. code-block:: text

   SCAN SHIFT PASS (16 of 16 chains)
   PASS  views build/views
   PASS  slack        42 of 42 items passed, 170 s
   PASS  mutants      2 of 2 items passed, 1021 s
   PASS  drc          3 of 3 items passed, 1162 s
   PASS  ir           2 of 2 items passed, 1220 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dibang_rwv: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  release 1.2 rebuilt, final DEF 49e9c0e2d351722eb69f32a2aedaa4aa75a17202a343d4adbbd79030e691f6ef
   PASS  lef            8 of 8 items

The lock check is not applicable in the clone, which lies outside the
project's folder tree. ``signoff lock`` in the working copy of the same
commit passed (LOCK PASS, 0 of 5 locked files missing or changed).

=============
2  Figures
=============

The worst slack of each check, mode and corner is given in the following
table, in ns, on extracted parasitics with 5% OCV.

================  =========  ========  =========  ==========  =========  ==========
Check             func slow  func typ  func fast  shift slow  shift typ  shift fast
================  =========  ========  =========  ==========  =========  ==========
Setup             +0.226     +1.898    +2.636     +14.67      +16.28     +17.16
Hold              +0.311     +0.185    +0.093     +0.311      +0.185     +0.093
Recovery          +1.496     +3.718    +4.963     +13.32      +15.45     +16.65
Removal           +0.872     +0.515    +0.322     +0.622      +0.329     +0.193
Output setup      +2.072     +2.827    +3.252     +5.553      +6.321     +6.753
Output hold       +0.618     +0.350    +0.209     +0.654      +0.370     +0.217
================  =========  ========  =========  ==========  =========  ==========

The worst setup path is the SRAM read of bank 0 into its capture register,
and the worst hold path ends at the address input of the SRAM of bank 4.
The other figures of the run are listed below.

==================================  =========================================
Figure                              release_2_1
==================================  =========================================
Workload power, sustained window    69.85 mW (goal at most 70.1), 13,683 to
                                    96,626 ns
Static IR drop, VDD / VSS           0.043% / 0.060% (at most 3%)
Bench                               2.9408 cycles per byte, latency 12
Cells after synthesis               56,438 (16,780 registers)
Placed cells, cell area             75,827, 1.658 mm2, 53.4% of the core
Wire length, vias                   5.13 m, 620,213
Clock slew, typical                 64.7 ps (at most 150)
Mean clock arrival, slow            clk_core 2.149, clk_rda 1.541, clk_rdb
                                    1.539, clk_ring 0.862, clk_scan 2.772 ns
Coverage, lines / branches          99.90% / 99.51%
Mutants, all / control              30 of 30 / 18 of 20 (survivors 101, 107)
RTL check                           16,744 of 16,780 registers proved, 36
                                    points on 64 random runs of 20,000
                                    cycles
DRC                                 590 rules with ``--release``, 0 markers
LVS                                 275,264 instances, 76,577 nets, clean
==================================  =========================================

The whole workload run draws 64.33 mW (``make power-whole`` on the same
layout in the working copy), against 62.91 mW in release 2.0.

=====================
3  Not Checked Here
=====================

The release bars run 590 of the kit's DRC rules. The extra rules ran on the
same GDS content in run drc_extra_21. The coarse feed of the IR drop and
mutant draws of other seeds were not run on release 2.1.
