.. ============================================================================
.. mutants_core.rst  -  mutant draws again after the core-side checks
.. ============================================================================

##################################################
Run mutants_core: Mutant Draws, Core-Side Checks
##################################################

=============
1  The Run
=============

The draws with seeds 2 and 3 on both configurations left survivors in the
slot table, the reference buffer and banks, and the core registers (run
mutants_12 for the first of them). The bench gained the checks listed in the
verification document, section 4.2, written from the specification, and the
mutant check of the sign-off command was run again on each draw and on the
sign-off draw, one command per draw::

   signoff run signoff/dibang_rwv.toml --only design,bench,mutants --seed 2 -j 3 \
       --out build/signoff/mutants_base_s2
   make eco-sources
   signoff run signoff/dibang_rwv_eco.toml --only design,bench,mutants --seed 2 -j 3 \
       --out build/signoff/mutants_eco_s2

The seed 3 runs and the runs of the sign-off draw (no seed, runs
mutants_base_s1 and mutants_eco_s1) were made alike, the last two with -j 2.

=============
2  Results
=============

The caught counts before and after are given in the following table. The
counts before are those of the same draws on commit 64f56c1.

==============  ====================  ===================  ====================  ===================
Draw            General, before       General, after       Control, before       Control, after
==============  ====================  ===================  ====================  ===================
base, seed 2    22 of 30              27 of 30             18 of 20              18 of 20
ECO, seed 2     22 of 30              27 of 30             18 of 20              18 of 20
base, seed 3    25 of 30              27 of 30             16 of 20              17 of 20
ECO, seed 3     26 of 30              27 of 30             16 of 20              17 of 20
base, sign-off  30 of 30              29, then 30 of 30    18 of 20              18 of 20
ECO, sign-off   30 of 30              29, then 30 of 30    18 of 20              18 of 20
==============  ====================  ===================  ====================  ===================

The survivors left after the run are listed below. Those of the core side are
given with their reasons in the verification document, section 4.2. The others
lie in the front ends, domain control, tracks, compares, syndrome engines,
locator arbiter and grader.

==============  ==================================================================
Draw            Survivors
==============  ==================================================================
seed 2, both    10 (track 7), 13 (reference buffer), 19 (reset bypass), 97 (locator
                arbiter), 107 (CUTS bit 10)
seed 3, both    5 (syndrome engine), 6 (domain control), 18 (front end), 92 and 106
                (compare), 97 (write acknowledge reset)
sign-off, both  101 (bank 7 order), 108 (grader), and 4 (bank 3 grant) before the merge
==============  ==================================================================

Mutant 4 of the sign-off draw, which grants both tracks of bank 3 in one
cycle, was caught by test=errors before and survived runs mutants_base_s1 and
mutants_eco_s1. The bank read meetings of the errors run had been cut to one
delay per bank by the faster bench, and the timing that the new first phase
adds moved the one meeting of bank 3 off the cycle in which both reads are
requested. A second round of meetings one cycle later made test=errors fail on
it (commit 5450b53). The faster bench then met bank 3 at delays 2, 3 and 4
again, which replaced that round in the merge. On the merged bench the
sign-off draw catches 30 of 30 general and 18 of 20 control mutants on both
configurations (runs mutants_base_final and mutants_eco_final, commit 02c0cdf),
with 101 and 108 left.

The bench check of every run passed on the unchanged RTL. The simulated time
of the runs that changed is given below, against the faster bench alone
(commit 4b476a5) in run time_before_base.

==========  ==========  ==========  ===========================================
Run         Before      After       Cause
==========  ==========  ==========  ===========================================
errors      240 us      269 us      first phase read with every slot full, four
                                    pairs ended early on each track
instep      67 us       69 us       PEAK_FILL read again after a SYM_LIMIT write
resets      427 us      416 us      overflow sweep taken lane by lane on both
                                    dies, with a PEAK_FILL clear and read each
==========  ==========  ==========  ===========================================

The processor time of the nine base runs, as the median of three runs each on
the loaded machine, came to 19.7 s before and 20.3 s after. The spread of one
run between repeats was up to 20%, larger than the change.

=============
3  Open
=============

Mutants 13, 97, 101 and 107 stay, for the reasons of the verification
document. The seed 2 and seed 3 draws were run on commit eeef3c0, before the
last merge of the faster bench, and were not run again after it.
