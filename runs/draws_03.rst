.. ============================================================================
.. draws_03.rst  -  three mutant draws on the bench of release 2.0
.. ============================================================================

#############################################################
Run draws_03: Three Mutant Draws on the Bench of Release 2.0
#############################################################

=============
1  The Run
=============

The bench that release 2.0 will lock (commit 580e5a6) runs at both speed
grades and holds the intake run, the record scanner check of the instep run
and the exact latency check of the workload run. The sign-off draw and the
draws of seeds 2 and 3 were run on it on both configurations, with the RTL
of releases 1.1 and 1.2 unchanged. The sign-off draw ran inside the function
checks of run bench_06, and the seeded draws side by side with them::

   signoff run signoff/dibang_rwv.toml     --only lock,design,bench,gatesim,coverage,mutants -j 2
   signoff run signoff/dibang_rwv_eco.toml --only lock,design,bench,gatesim,coverage,mutants -j 2
   signoff run signoff/dibang_rwv.toml     --only mutants --seed 2 -j 2     # and --seed 3
   signoff run signoff/dibang_rwv_eco.toml --only mutants --seed 2 -j 2     # and --seed 3

Each seeded draw took 1,208 to 1,328 s.

=============
2  Results
=============

Every draw meets both bars on both configurations, with the counts of run
draws_02 (commit 05e3628) unchanged. They are given below.

=============  ======  ================  ================  ================  ================
Configuration  Seed    General before    General after     Control before    Control after
=============  ======  ================  ================  ================  ================
base           none    30 of 30          30 of 30          18 of 20          18 of 20
base           2       27 of 30          27 of 30          18 of 20          18 of 20
base           3       29 of 30          29 of 30          18 of 20          18 of 20
ECO            none    30 of 30          30 of 30          18 of 20          18 of 20
ECO            2       27 of 30          27 of 30          18 of 20          18 of 20
ECO            3       29 of 30          29 of 30          18 of 20          18 of 20
=============  ======  ================  ================  ================  ================

Lines of the seed-2 report of the base configuration follow:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1217 s
           note: survivor 10 (all): rtl/rwv_track.sv:64: g_track[7].u_track.held_last stuck at 0 ...
           note: survivor 13 (all): rtl/rwv_ref_buffer.sv:101: the value after 'end else if (head_free && port_fire) begin' stuck at 0 ...
           note: survivor 19 (all): rtl/rwv_reset_sync.sv:26: g_die[0].u_front_end.u_domain_reset.test_mode stuck at 0 ...
           note: survivor 97 (control): rtl/rwv_locator_arbiter.sv:52: '!found' stuck at 1 ...
           note: survivor 107 (control): rtl/rwv_core_regs.sv:157: u_core_regs.cut_records[10] stuck at 0 ...

The survivors are those of run draws_02 on both configurations, each listed
with its reason in the verification notes, section 4: 101 and 108
(sign-off draw), 10, 13, 19, 97 and 107 (seed 2), and 5, 92 and 97 (seed 3).
Survivor 13, in the reference head's UNREAD flag, is not caught by the new
intake run either, and stays with the reason given before.

==================
3  Not Checked
==================

The draws of seeds 4 and higher were not run. The arguments for survivors
19 and 108 are written, not proved.
