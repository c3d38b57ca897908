.. ============================================================================
.. engines_01.rst  -  bench runs at 9, 12 and 16 syndrome engines
.. ============================================================================

###########################################
Run engines_01: Other Syndrome Engine Counts
###########################################

=================
1  Cause and Fix
=================

The RTL takes SYNDROME_ENGINES from 8 to 16, but every simulation in CI and
in sign-off ran the released setting of 8, where every engine serves two
tracks. The engines that serve one track, and the turn that the top takes
from them, were built by no test. A copy in which each such track takes
the turn of its engine's idle lane 1 therefore passed every check, although
those tracks never pop a byte.

``make engines`` now runs the twelve bench runs in four states on copies of
the RTL with 9, 12 and 16 engines, at 8.333 ns, and CI runs it with its bad
inputs (verification notes, section 2.4). The RTL and the testbench are
unchanged.

=============
2  Results
=============

The runs were made on commit d158f22, on a machine with 15 cores, with eight
runs side by side. The judge's closing lines follow:

.. code-block:: text

   PASS    16/margin_resets: BENCH PASS
   LISTED  16/intake: on time: word 0 in cycle 3166, slot released in cycle 3165, not the same cycle; pass: stream moves again in cycle 3283 behind word 0 of track 0, due in cycle 3284
   engine runs: 35 passed, 1 listed misses, 0 failed

The workload run prints the figures below at each setting. The latency of
11 at 16 engines is that of a byte 479 popped at the earliest cycle
(verification notes, section 1).

=======  ======================  =====================  ================
Engines  cycles_per_track_byte   record_latency_cycles  Pairs misgraded
=======  ======================  =====================  ================
9        2.9408                  12                     0
12       2.9408                  12                     0
16       2.9404                  11                     0
=======  ======================  =====================  ================

The copy with the lane 1 turn (``tests/cases/engines_bad``) fails at every
setting, in the same eleven runs, as the following table shows with the
first error of each workload run. Only the setting of 16 is a CI step.

=======  ===========  ======================================================================
Engines  Runs failed  First error of the workload run
=======  ===========  ======================================================================
9        11 of 12     record for track 8 pair 40c8 at cycle 1788: cause 008, expected pass
12       11 of 12     record for track 8 pair 40c8 at cycle 1753: cause 010, expected pass
16       11 of 12     record for track 0 pair 3e00 at cycle 1702: cause 010, expected cause 004
=======  ===========  ======================================================================

With 9 engines the FIFOs of tracks 14 and 15 fill and stop die B, so the
pairs being read on its other tracks are CUT (cause 008) and those of
tracks 14 and 15 UNREAD (cause 010).

The testclock run passes on every copy, because in test mode no domain
leaves STARTING, so no byte is popped. ``make engines-judge-case`` passes,
with each of the seven damaged logs refused for its own reason.

A CI run (``.ci/run`` on a clean clone of commit ab55eb8, with an empty home
folder) passed 14 of 14 steps in 542 s. The two new steps took 19 s
(``engine-counts``) and 6 s (``engine-counts-bad``).

=====================
3  Not Checked
=====================

- The settings of 10, 11 and 13 to 15 were not run.
- Coverage, mutants, gate-level runs and the layout are made only at 8 engines.
- The intake run at 16 engines stays a listed miss. Its two exact-cycle checks hold only for shared engines, and the locked testbench cannot be changed for them.
- The runs are at 8.333 ns alone. At 7.407 ns only 8 engines keep the overflow margin of specification section 6.2.
