.. ============================================================================
.. mutants_read.rst  -  mutant draws with the read-side checks
.. ============================================================================

########################################################
Run mutants_read: Mutant Draws with the Read-Side Checks
########################################################

=============
1  The Run
=============

The draws with seeds 2 and 3 left survivors in the read-back front ends, the
domain controls, the compares, the syndrome engines, the locator arbiter and
the grader. Five of them broke behaviour that the specification fixes and
that no run compared. The bench was given the checks listed in Dibang-RWV
Verification, section 4.1, and the mutant check was run again on both
configurations, each time with the design and bench checks before it, as
follows.

.. code-block:: text

   signoff run signoff/dibang_rwv.toml --only design,bench,mutants --seed N -j 3 --out build/signoff/mutants_base_sN
   make eco-sources
   signoff run signoff/dibang_rwv_eco.toml --only design,bench,mutants --seed N -j 3 --out build/signoff/mutants_eco_sN

The seeded draws ran on commit 2f2563a. Commit 8db8711 adds the later work
on the bench's run time, which runs the overflow sweep on both dies at once.
The sign-off draws (no seed) ran on it first, and again on commit 0177d92,
which moves the PEAK_FILL check after the core reset from the bring-up of
every run into test=xcheck (section 2). A seed 2 draw of the base
configuration on commit 8db8711 was stopped after 29 of its 50 mutants to
free the machine for these. It had caught 9 and 23 by then. The last
run-time commits were merged after the draws (commit 8b2197e), and on that
commit only the design and bench checks were run again.

=============
2  Results
=============

The bench check passed in every run, so every run of the unchanged RTL
passes with the new checks. The caught counts before and after are given in
the following table. The figures before are those of the draws made on
commit 64f56c1 and of release run release_1_2.

===========  =============  ========  ==============  ==============  ====================================
Draw         Configuration  Commit    General         Control         Survivors after
===========  =============  ========  ==============  ==============  ====================================
seed 2       base           2f2563a   22 to 24 of 30  18 to 18 of 20  2, 5, 10, 13, 19, 24; 97, 107
seed 2       ECO            2f2563a   22 to 24 of 30  18 to 18 of 20  2, 5, 10, 13, 19, 24; 97, 107
seed 3       base           2f2563a   25 to 29 of 30  16 to 18 of 20  5; 92, 97
seed 3       ECO            2f2563a   26 to 29 of 30  16 to 18 of 20  5; 92, 97
sign-off     base           8db8711   30 to 29 of 30  18 to 18 of 20  27; 101, 108
sign-off     ECO            8db8711   30 to 29 of 30  18 to 18 of 20  27; 101, 108
sign-off     base           0177d92   30 to 29 of 30  18 to 18 of 20  4; 101, 108
sign-off     ECO            0177d92   30 to 29 of 30  18 to 18 of 20  4; 101, 108
sign-off     base           8b2197e   30 to 30 of 30  18 to 18 of 20  101, 108
===========  =============  ========  ==============  ==============  ====================================

Mutants 9 and 23 of seed 2 and 6, 18 and 106 of seed 3 are caught on both
configurations, by the runs given in the verification document. Mutants 22,
31 and 99 of seed 3, which lie in the slot table and the register block, are
caught too, 31 by the PEAK_FILL check of the overflow sweep. The draw of seed
3 now passes both bars on both configurations, and the draw of seed 2 stays
below the general bar with six survivors, of which 10 and 19 are of the read
side and stay for the reasons given there.

Mutant 27 of the sign-off draw (the record scanner's choice of the upper half
of its slots stuck) was caught in release run release_1_2 by the rotation
case of test=backpressure and survives here. With the mutant the failing
pair of that case now has 79 records sent ahead of its own, which is exactly
the bound of 63 slots and 16 queue entries, where the case fails only above
it. The case reaches its bound only by the timing of the run. On the bench of
commit 4b476a5, without the new checks, the same mutant fails the case
with 80 records ahead. The register read that the PEAK_FILL check added at
the bring-up of every run had shifted the later traffic by one ring access,
so commit 0177d92 makes that check in test=xcheck alone.

On commit 0177d92 mutant 27 is caught again, and mutant 4 of the sign-off
draw survives (a bank's read grant to its first feeder, in the reference
buffer). It was caught in release run release_1_2 by test=errors and on
commit 8db8711 by test=resets. On the bench of commit 4b476a5 it passes
test=errors and test=resets as well, so whether it is caught depends on the
timing of those runs. The run-time work merged last (commit 83687c5) makes
the bank 3 meetings of test=errors one after another again for this mutant,
and the sign-off draw of the base configuration on the merge catches it.
Every sign-off draw passes both bars.

The survivors of the read side and grading that stay, and the reason for
each, are given in the verification document. The others belong to the slot
table, the reference buffer and the register block.

===============
3  Run Time
===============

The bench of commit 4b476a5, the last of the run-time work, and that of
commit 8db8711 were built alike in Verilator and run one at a time on the
unchanged RTL. Every run passed on both. The simulated time of each run is
given in the following table. Wall times on the shared machine varied by up
to half between two passes of the same binary, so the simulated time is the
figure to compare. The figures of commit 0177d92 are those of the bench
check of its sign-off draws, where the nine runs took 23.1 s of wall time
three at a time, and the eleven of the ECO bench 25.9 s.

============  ==========  ==========  ==========  =======================================
Run           4b476a5     8db8711     0177d92     Check that adds to it
============  ==========  ==========  ==========  =======================================
workload      113 us      114 us      113 us      none on 0177d92
restart       529 us      529 us      529 us      none on 0177d92
instep        67 us       68 us       67 us       none on 0177d92
errors        240 us      261 us      263 us      long bursts against a limit of 64
resets        427 us      428 us      412 us      PEAK_FILL in the overflow sweep
ringreset     99 us       100 us      99 us       none on 0177d92
backpressure  259 us      258 us      259 us      none on 0177d92
xcheck        52 us       59 us       59 us       PEAK_FILL after reset, start after a
                                                  core reset in two rounds
testclock     147 us      145 us      144 us      STATUS held at STARTING in test mode
Total         1,933 us    1,962 us    1,945 us
============  ==========  ==========  ==========  =======================================

Run one at a time, the nine runs took 19.9 and 20.0 s of wall time on the
bench of commit 4b476a5 and 19.0 and 22.0 s on that of commit 8db8711, in
two passes each. At the bench's speed of about 90 us of simulated time per
second, the 12 us added on commit 0177d92 come to about 0.15 s for the nine
runs, most of it the long bursts of test=errors (23 us, about 0.25 s) and
the start case of test=xcheck (7 us). The resets run is shorter on commit 0177d92
because its traffic moved with the sweep taken in step, so the cost of the
sweep's own reads does not show in its total.

==================
4  Not Checked
==================

The checks leave the following open:

- The overflow sweep admits a lane that reads one or two bytes short of
  full, because the core's view may lag by two bytes. A fault that makes a
  FIFO read full at 31 entries passes it.
- The long bursts catch a burst counter that loses one of its bits 0 to 6.
  Bits 7 and 8 would need limits of 127 and 255 with bursts beyond them,
  which were not added.
- The start after a core reset catches a toggle flop without reset only
  while the flop is high where its clock stopped, so the case runs after an
  even and an odd number of edges, and only while the start is performed
  within the 32 core cycles in which the core takes that level for a
  toggle. The start was sent two beats after the release in every run.
- The seeded draws ran on commit 2f2563a, before the last run-time commits
  were merged. Those commits run the overflow sweep on both dies at once,
  and the PEAK_FILL check of the sweep was changed to take both dies in step.
  On commit 8db8711 it caught mutant 9 again (lane 4 of die B read 33), but
  the draws of seed 3 were not run again there, nor any seeded draw on
  commit 0177d92. Survivor 23 was not run again with its check moved into
  test=xcheck.
- Survivor 19 rests on the cycle count in the verification document, and
  survivor 108 on the argument there. Neither was proved formally.
- Each mutant was run on one seed of the bench, as the sign-off check does.
- On commit 8b2197e, the last merge of the run-time work, only the sign-off
  draw of the base configuration was run. The seeded draws and the ECO's
  sign-off draw were not run there.
