.. ============================================================================
.. recheck_12.rst  -  release run on the faster testbench
.. ============================================================================

###############################################
Run recheck_12: Release Run, Faster Testbench
###############################################

=============
1  The Run
=============

Commit 05e3628 holds the faster testbench (run bench_04) and the checks for
the mutant survivors of runs draws_01 and draws_02, with the RTL, patches of
the RTL, constraints and layout flow of release 1.2. ``make release`` was run
in a clean clone of that commit with an empty home folder. It took
106 min 6 s. It ran the nine runs of the release 1.1 bench and the eleven of the
patched bench in four-state simulation and the wrap run of WARN_PAIRS, built
release 1.1 and its ECO afresh, ran the scan shift simulation and the views
of both, ran the sign-off command with ``--release`` on both configurations,
and compared the abstract of release 1.2 with that of release 1.1. A CI run
of ``.ci/run`` in another clean clone, at low priority, overlapped the first
half of the sign-off.

The final DEF files are those of release run release_1_2 (SHA-256 beginning
64d0cff70e22f57e489e and 49e9c0e2d351722eb69f). The release 1.2 GDS differs
from that of release run release_1_2 in its bytes, and KLayout's layout
comparison finds the two identical in cells and shapes. The verdict lines
were:

.. code-block:: text

   SCAN SHIFT PASS (16 of 16 chains)
   PASS  views build/views
   SCAN SHIFT PASS (16 of 16 chains)
   PASS  views build/eco/views
   PASS  bench        16 of 16 items passed, 266 s
   PASS  gatesim      18 of 18 items passed, 1190 s
   PASS  drc          3 of 3 items passed, 2268 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dibang_rwv: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  bench        18 of 18 items passed, 236 s
   PASS  frozen       7 of 7 items passed, 687 s
   PASS  gatesim      22 of 22 items passed, 1162 s
   PASS  drc          3 of 3 items passed, 2275 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dibang_rwv_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  lef            8 of 8 items

=============
2  Results
=============

The figures that the testbench gives are listed below with those of release
run release_1_2. The layout figures are unchanged.

==================================  ==================  ==================
Figure                              release_1_2         recheck_12
==================================  ==================  ==================
Bench runs, release 1.1             48 s                18.9 s
Bench runs, release 1.2             57 s                21.7 s
Bench runs on an idle machine       n/a                 17.3 s and 23.4 s
Gate-level runs, release 1.1 / 1.2  18 / 22 items       18 / 22 items
Coverage, release 1.1               99.888% / 99.469%   99.888% / 99.469%
Coverage, release 1.2               99.891% / 99.479%   99.891% / 99.479%
Mutants, sign-off draw, both        30 / 18 of 20       30 / 18 of 20
Workload power, release 1.1         56.98 mW            57.49 mW
Workload power, release 1.2         57.34 mW            57.85 mW
Cycles per track byte               2.9408              2.9408
Record latency, cycles              12                  12
Four-state runs                     9 and 11            9 and 11
Wrap run summary                    0 pairs graded      76,800 pairs graded
==================================  ==================  ==================

The idle-machine figures come from the bench check run alone on commit
05e3628 before the release run (``signoff run CONFIG --only
lock,design,bench``, load about 3 on 15 cores): 17.25 s and 23.38 s, 40.6 s
together. In the release run the bench checks ran beside the other checks
of the sign-off and beside the CI run, and took 18.88 s and 21.66 s, 40.5 s
together. The two benches together stay above
the 40 s asked of both together, though each check
passes with no note. The wrap run counted 69,110 pairs and wrapped
WARN_PAIRS once. The record check compared the figures with
``runs/signoff.csv`` as it stood at commit 05e3628, before its renewal (run
bench_04), and the power moved by 0.9%, within the check's 2%. The renewed
file holds the figures that this run measured.

================
3  Not Checked
================

The kit's extra DRC rules are left out at a release of this size, and were
run on the same GDS content in runs drc_extra_11 and drc_extra_12. ``make
signoff`` without the release bars, which would run them inside the
sign-off, was not run as a whole. The notes of the sign-off are those of
release run release_1_2, less the bench's note of over 40 s.
