.. ============================================================================
.. release_2_0.rst  -  release run of release 2.0
.. ============================================================================

############################
Run release_2_0: Release 2.0
############################

=============
1  The Run
=============

Release 2.0 is commit 173d1cf. ``make release`` was run in a clean clone of
that commit, with the tool paths of the machine and an empty home folder, on
8 threads for the layout. It took 41 min 36 s. It ran the twelve bench runs
in four-state simulation at 7.407 ns and the wrap run of WARN_PAIRS, then
``make signoff`` (synthesis, layout, feed points, scan shift, views, pin
table and README picture) and the sign-off command with ``--release``. It
then rebuilt release 1.2 from its tag and compared the abstracts of the two
releases. A CI run of ``.ci/run`` in another clean clone, at low priority,
overlapped the first part and passed 12 of 12 steps in 8 min 34 s.

The final DEF is that of run signoff_20b (SHA-256 beginning
aeb42adb42b2992328c1), and release 1.2's final DEF again began 49e9c0e2. The
GDS differs from that of run signoff_20b in its bytes, and KLayout's layout
comparison (``LayoutDiff``) finds the two identical in cells and shapes. The regenerated pin table and feed points equal the
committed ones, so the clone was clean after the run.

.. image:: img/release_2_0.png

The verdict lines were:

.. code-block:: text

   SCAN SHIFT PASS (16 of 16 chains)
   PASS  slack        42 of 42 items passed, 210 s
   PASS  drc          3 of 3 items passed, 1263 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dibang_rwv: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  release 1.2 rebuilt, final DEF 49e9c0e2d351722eb69f32a2aedaa4aa75a17202a343d4adbbd79030e691f6ef
   PASS  lef            8 of 8 items

=============
2  Figures
=============

Every figure of the sign-off equals that of run signoff_20b on the same
DEF, whose record gives the full tables. The main ones are listed below.

==================================  ===================================
Figure                              release_2_0
==================================  ===================================
Setup, func, slow / typ / fast      +0.227 / +1.938 / +2.627 ns
Hold, func, slow / typ / fast       +0.319 / +0.190 / +0.101 ns
Setup / hold, shift, slow / fast    +14.27 / +0.101 ns
Workload power, sustained window    68.23 mW (goal at most 70.1)
Static IR drop, VDD / VSS           0.042% / 0.048%
Bench                               2.9408 cycles per byte, latency 12
Four-state runs                     12 of 12, and the wrap run
DRC                                 590 rules (release bars), 0 markers
==================================  ===================================

===========================
3  Listed and Not Checked
===========================

The layout's clock report printed the SRAM clock lead of banks 0, 2, 5 and
6 (0.303 to 0.315 ns, planned 0.2 to 0.3 ns) as listed misses, as in run
signoff_20b. The release bars run the kit's 590 main DRC rules, and the 862
rules with the extra decks passed on the same DEF in run signoff_20b. The
lock check was not applicable in the clone, which holds no locked copy
beside it, and ``signoff lock`` passed in the working checkout of the same
commit (LOCK PASS). The timing models were compared with release 1.2's in
run models_20, outside the release target.
