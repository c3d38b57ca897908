.. ============================================================================
.. mutants_12.rst  -  a second mutant draw on the release 1.2 RTL
.. ============================================================================

###############################################
Run mutants_12: Second Mutant Draw, Release 1.2
###############################################

=============
1  The Run
=============

The mutant draw of the sign-off configuration holds no mutant of the margin
counter's logic. To look for one, the mutant check was run once more on the
patched RTL with another draw (``signoff run signoff/dibang_rwv_eco.toml
--only mutants --seed 2``), on commit 9df5872. It took 660 s.

=============
2  Results
=============

The check failed on the general bar:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 660 s
           pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The general mutants were caught in 22 of 30 (73%, against the bar of 85%).
This draw again holds no mutant of the new logic, so it says nothing of the
new runs. All ten survivors lie in logic of release 1.1 and are listed
below.

=====  ========================================================================
No.    Survivor
=====  ========================================================================
2      slot table, ``read_pointer[10]`` bit stuck at 0 in slot 22's begin match
5      register block, ``wr_addr == ADDR_PEAK_FILL`` stuck at 1
9      die B lane 4 FIFO, read pointer synchronizer output stuck at 1
10     track 7, ``held_last`` stuck at 0 in the blocked condition
13     reference buffer, ``head_unread`` update stuck at 0
19     die A domain reset, ``test_mode`` stuck at 0 in the reset bypass
23     die A lane 0 FIFO, ``rd_fill`` bit 1 inverted
24     slot table, a constant bit in slot 21's abort match inverted
97     locator arbiter, ``!found`` stuck at 1 (control)
107    register block, ``cut_records[10]`` stuck at 0 (control)
=====  ========================================================================

Each of these is a gap of the bench of release 1.1, which the sign-off draw
did not reach. Their causes were not traced, except where the mutant shows
it. Mutant 5 makes every captured write also clear PEAK_FILL, which a run
sees only if it reads a nonzero PEAK_FILL after a write to another register.
Mutant 107 shows only after 1,024 CUT records.

=================
3  What Followed
=================

Nothing was changed in this session. The survivors stay listed in the
README's open items, each to get a better test of the bench.
