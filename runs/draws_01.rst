.. ============================================================================
.. draws_01.rst  -  two more mutant draws before the bench change
.. ============================================================================

##############################################################
Run draws_01: Mutant Draws of Seeds 2 and 3, Before the Change
##############################################################

=============
1  The Run
=============

The mutant check of the sign-off catches 30 of 30 general and 18 of 20
control mutants on both configurations (release run release_1_2), but a
second draw caught only 22 of 30 (run mutants_12). To measure the bench of
release 1.2 as it was released, the check was run with two more draws on
both configurations, on commit 64f56c1 (the bench of tag release-1.2), in a
worktree of its own with the patched copy made by ``make eco-sources``::

   signoff run signoff/dibang_rwv.toml     --only mutants --seed 2 -j 3 --out .../base_s2
   signoff run signoff/dibang_rwv.toml     --only mutants --seed 3 -j 3 --out .../base_s3
   signoff run signoff/dibang_rwv_eco.toml --only mutants --seed 2 -j 3 --out .../eco_s2
   signoff run signoff/dibang_rwv_eco.toml --only mutants --seed 3 -j 3 --out .../eco_s3

The four ran side by side and took 1,613 to 1,741 s each. The sign-off draw
(no seed) is that of release run release_1_2.

=============
2  Results
=============

The caught counts of each draw are given below. Three of the four draws miss
the general bar of 26.

=============  ======  =====================  =====================  ======
Configuration  Seed    General (bar 26)       Control (bar 14)       Result
=============  ======  =====================  =====================  ======
base           none    30 of 30               18 of 20               pass
base           2       22 of 30               18 of 20               FAIL
base           3       25 of 30               16 of 20               FAIL
ECO            none    30 of 30               18 of 20               pass
ECO            2       22 of 30               18 of 20               FAIL
ECO            3       26 of 30               16 of 20               pass
=============  ======  =====================  =====================  ======

The seed-3 draws replaced three mutants each, two proved equivalent (a
feeder's ``fetch_slot`` and one synchronizer flop without reset) and one set
aside (the SRAM's enable stuck at 1), and one control mutant proved
equivalent. A line of the ECO's seed-3 report follows:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1741 s

The survivors of every draw are listed below. The two draws of one seed hold
the same mutants, because the draw follows each expression's text and the
patch leaves these modules unchanged. Mutant 22 of seed 3 is caught on the
ECO configuration by its run margin_resets and survives on the base.

======  ========  =========  =================================================================
Seed    Number    Draw       Survivor
======  ========  =========  =================================================================
none    101       control    reference bank 7, ``!read_request[0] || favor_odd`` stuck at 1
none    108       control    grader, ``result_valid`` stuck at 1 in ``result_valid && result_cw``
2       2         general    slot table, ``read_pointer[10]`` bit stuck at 0 in slot 22's
                             begin match
2       5         general    register block, ``wr_addr == ADDR_PEAK_FILL`` stuck at 1
2       9         general    die B lane 4 FIFO, read pointer synchronizer output stuck at 1
2       10        general    track 7, ``held_last`` stuck at 0 in the blocked condition
2       13        general    reference buffer, ``head_unread`` update stuck at 0
2       19        general    die A domain reset, ``test_mode`` stuck at 0 in the reset bypass
2       23        general    die A lane 0 FIFO, ``rd_fill`` bit 1 inverted
2       24        general    slot table, a constant bit inverted in slot 21's abort match
2       97        control    locator arbiter, ``!found`` stuck at 1
2       107       control    register block, ``cut_records[10]`` stuck at 0
3       5         general    syndrome engine 5, ``other_q`` never reset
3       6         general    die B domain control, ``!live_last`` inverted in the live rise
3       18        general    die A front end, ``toggle_raw`` never reset
3       22        general    slot 13, ``at_intake`` stuck at 1 in the intake abort (base only)
3       31        general    register block, ``first > second`` inverted in ``largest_b``
3       92        control    track 10 compare, ``count_q == 1`` stuck at 1 in ``second_q``
3       97        control    register block, ``wr_ack`` never reset
3       99        control    slot table, ``unread || stop_here`` stuck at 0 in the cause
3       106       control    track 0 compare, ``run_next[6]`` stuck at 0
======  ========  =========  =================================================================

================
3  What Followed
================

Each survivor is a gap of the bench, or a change that the specification
allows. The bench's checks that answer them, and the reasons for those that
stay, are given in the verification notes (section 4) and in run draws_02,
which repeats these draws on the new bench.
