.. ============================================================================
.. draws_02.rst  -  three mutant draws on the new testbench
.. ============================================================================

###########################################################
Run draws_02: Three Mutant Draws on the New Testbench
###########################################################

=============
1  The Run
=============

The draws of run draws_01 were repeated on commit 05e3628, which holds the
faster testbench (run bench_04) and the checks for the survivors of those
draws (runs mutants_read and mutants_core, verification notes, section 4).
The RTL, the patches of the RTL and the draw are those of run draws_01. The
sign-off draw ran with the bench and coverage checks, as CI runs them::

   signoff run signoff/dibang_rwv.toml     --only lock,design,bench,coverage,mutants -j 2
   signoff run signoff/dibang_rwv_eco.toml --only lock,design,bench,coverage,mutants -j 2
   signoff run signoff/dibang_rwv.toml     --only mutants --seed 2 -j 2     # and --seed 3
   signoff run signoff/dibang_rwv_eco.toml --only mutants --seed 2 -j 2     # and --seed 3

The six ran side by side, each with its own output folder, in 1,195 to
1,483 s.

=============
2  Results
=============

Every draw now meets both bars on both configurations. The caught counts
before (run draws_01) and after are given below.

=============  ======  ================  ================  ================  ================
Configuration  Seed    General before    General after     Control before    Control after
=============  ======  ================  ================  ================  ================
base           none    30 of 30          30 of 30          18 of 20          18 of 20
base           2       22 of 30          27 of 30          18 of 20          18 of 20
base           3       25 of 30          29 of 30          16 of 20          18 of 20
ECO            none    30 of 30          30 of 30          18 of 20          18 of 20
ECO            2       22 of 30          27 of 30          18 of 20          18 of 20
ECO            3       26 of 30          29 of 30          16 of 20          18 of 20
=============  ======  ================  ================  ================  ================

Lines of the seed-2 report of the base configuration follow:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1211 s
           note: survivor 10 (all): rtl/rwv_track.sv:64: g_track[7].u_track.held_last stuck at 0 ...
           note: survivor 13 (all): rtl/rwv_ref_buffer.sv:101: the value after 'end else if (head_free && port_fire) begin' stuck at 0 ...
           note: survivor 19 (all): rtl/rwv_reset_sync.sv:26: g_die[0].u_front_end.u_domain_reset.test_mode stuck at 0 ...
           note: survivor 97 (control): rtl/rwv_locator_arbiter.sv:52: '!found' stuck at 1 ...
           note: survivor 107 (control): rtl/rwv_core_regs.sv:157: u_core_regs.cut_records[10] stuck at 0 ...

The survivors that are left are listed below, the same on both
configurations. The reason for each is given in the verification notes,
section 4, with the specification's section.

======  ========  =========  ==========================================================
Seed    Number    Draw       Survivor and reason in short
======  ========  =========  ==========================================================
none    101       control    bank 7 serves its odd track first; either order is allowed
none    108       control    grader valid flag stuck at 1; no input brings a codeword
                             flag without its valid flag (argued, not proved)
2       10        general    track 7 pop block after byte 479; with eight engines a
                             track pops only every second cycle
2       13        general    reference head update; no port shows the start cycle
2       19        general    die B toggle reset bypass in test mode; two clk_scan
                             edges that no start can reach (argued by cycle count)
2       97        control    locator arbiter order; the order of coinciding requests
                             is free within the 44-cycle bound
2       107       control    CUTS bit 10; needs 1,024 CUT records, about 10 s of the
                             bench's budget
3       5         general    engine 5 state without reset; bytes 0 and 1 of every pair
                             overwrite it
3       92        control    second error position; compared only at a count of two
3       97        control    register block ``wr_ack`` without reset; a few beats of
                             write acceptance after a core reset, which the interface
                             allows
======  ========  =========  ==========================================================

The coverage check of the same runs gave 99.888% of lines and 99.469% of
branches on release 1.1 and 99.891% and 99.479% on release 1.2, as before.
The bench checks of these runs took 17.5 s and 23.9 s beside the mutant
checks.

==================
3  Not Checked
==================

The draws of seeds 4 and higher were not run. The argument for survivors 19
and 108 is written, not proved. Survivor 107 would need a run of over 1,024
cut pairs, which the bench does not make.
