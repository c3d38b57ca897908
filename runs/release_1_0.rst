.. ============================================================================
.. release_1_0.rst  -  release run of release 1.0
.. ============================================================================

#####################################
Run release_1_0: Release 1.0
#####################################

=============
1  The Run
=============

Release 1.0 is commit 4a1bdab. ``make release`` was run in a clean checkout of
that commit with an empty home folder. It ran the nine bench runs in
four-state simulation on the RTL, then ``make signoff`` with the release bars:
synthesis and layout afresh, the TopMetal2 feed points, the scan shift
simulation, the hand-off views of both modes, the README picture, the pin
table, and the whole sign-off command with ``--release``, whose record check
compared the figures with ``runs/signoff.csv``. The whole target took
50 min 36 s. The files that the run regenerates came out identical to the
committed ones, and the final DEF is identical to that of sign-off run
signoff_03 (SHA-256 beginning 453a5791deb4922639e0). The verdict is PASS:

.. code-block:: text

   SCAN SHIFT PASS (16 of 16 chains)
   PASS  views build/views
   PASS  gatesim      18 of 18 items passed, 1040 s
   PASS  lvs          10 of 10 items passed, 2310 s
   PASS  drc          3 of 3 items passed, 2516 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dibang_rwv: 30 passed; not applicable: frozen, rebuilt, levels, faults

The report marks the run as a release, with no check left out. At a release
of over 10,000 cells the sign-off command leaves out the kit's extra DRC rules
and runs the 590 main rules. The same layout passed all 862 rules, the extra
ones included, in signoff_03.

=============
2  Results
=============

The results of the steps besides the sign-off command are listed below.

==========================  ===========================================
Step                        Result
==========================  ===========================================
Four-state bench runs       9 of 9 ended BENCH PASS on the RTL
Scan shift simulation       16 of 16 chains at their length, no X
Views check                 41 of 41 items, both modes, three corners
Feed points, pin table      identical to the committed files
==========================  ===========================================

The sign-off figures are those of signoff_03 on the same layout: setup
+0.975 ns and hold +0.065 ns worst over both modes and all corners, removal
+0.244 ns worst (shift, fast), 64.48 mW, IR drop 0.040% on VDD and 0.049% on
VSS, 0 DRC markers and LVS clean. The gate-level check ran the bench of run
bench_03, with the held-clock start case, on the synthesized and final
netlists from three random starts and from all ones, and every run passed
(run resets_01 lists the reset and restart figures). The bench took 33.2 s in
Verilator. Coverage was 99.89% of lines and 99.47% of branches, and the
mutant check caught 29 of 30 general and 18 of 20 control mutants.

================
3  Not Checked
================

Density, the SRAMs' insides (black boxes in DRC and LVS), scan capture and
the kit's extra DRC rules at this run were not checked. The extra rules were
run on the same layout in signoff_03.
