.. ============================================================================
.. bench_06.rst  -  function checks of the release 2.0 testbench
.. ============================================================================

##############################################################
Run bench_06: Function Checks of the Testbench of Release 2.0
##############################################################

=============
1  The Run
=============

The testbench of commit 580e5a6 joins the three changes made for the 135 MHz
speed grade: the bench at both speeds with the sustained window and the
exact latency check (run bench_05), the record scanner check of the instep
run (run scanner_01) and the intake run (run intake_01). No RTL, constraint
or flow file changed, and the lock passes (``signoff lock``, 27 of 27 locked
files equal). The function checks of sign-off ran on both configurations,
with gatesim on the built netlists of both releases (final DEFs beginning
64d0cff7 and 49e9c0e2), beside the seeded draws of run draws_03 and the
power runs of run window_12:

.. code-block:: text

   signoff run signoff/dibang_rwv.toml     --only lock,design,bench,gatesim,coverage,mutants -j 2
   signoff run signoff/dibang_rwv_eco.toml --only lock,design,bench,gatesim,coverage,mutants -j 2

The bench times were then taken on an idle machine, at 8.333 ns by the bench
check of both configurations and at 7.407 ns by ``make bench-135``, on
commit e9ec673, whose testbench is that of commit 580e5a6. Every run of
both benches also ran in the four-state simulator (``make sim-four-state``
with the runs of each release), and ``.ci/run`` ran in a clean clone of
commit e9ec673 with an empty HOME.

=============
2  Results
=============

Every item passed on both configurations. Lines of the release 1.2 report
follow:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  coverage     3 of 3 items passed, 1621 s
   PASS  bench        19 of 19 items passed, 1632 s
   PASS  gatesim      24 of 24 items passed, 2582 s
   PASS  mutants      2 of 2 items passed, 3236 s
           note: survivor 101 (control): .../rwv_ref_bank.sv:61: '!read_request[0] || favor_odd' stuck at 1 ...
           note: survivor 108 (control): .../rwv_grader.sv:56: u_locator.result_valid stuck at 1 ...
   figures: bench_cycles_per_track_byte=2.9408 bench_sustained_start_ns=14127 bench_sustained_end_ns=1.0741e+05 bench_record_latency_cycles=12

The figures of both configurations are given in the following table.

=================================  ======================  ======================
Figure                             Release 1.1 (base)      Release 1.2 (ECO)
=================================  ======================  ======================
Bench runs                         10 of 10                12 of 12
Gatesim, synthesized and final     20 of 20                24 of 24
Coverage, lines / branches         99.888% / 99.469%       99.891% / 99.479%
Mutants, sign-off draw             30 of 30, 18 of 20      30 of 30, 18 of 20
Four-state runs                    10 of 10                12 of 12
Bench check at 8.333 ns, idle      16.62 s (bar 40 s)      24.06 s (bar 30 s)
Bench check at 7.407 ns, idle      20.45 s                 23.19 s
Bench check before, idle           17.25 s, 9 runs         23.38 s, 11 runs
=================================  ======================  ======================

The figures before are those of commit 05e3628 in run recheck_12. The
coverage and the sign-off draw are unchanged, with the same survivors 101
and 108. The CI run ended with 12 passed and 0 failed in 1,253 s of steps,
at a lower priority beside other work, of which the new step at 135 MHz took
278 s. With the two configurations of that step run side by side (commit
39a780f), ``.ci/run`` in a clean clone with an empty HOME on an idle machine
ended with 12 passed and 0 failed in 1,080 s, the step taking 192 s.

=====================
3  Record and Gaps
=====================

The recorded figures of the bench are unchanged. The two window figures are
new figures of the bench check, which the record check failed on as
unlisted, so they were added to ``runs/signoff.csv`` (run bench_05). The
other recorded figures were not measured again. The workload run at
8.333 ns gives the same log as before, and the power check of the whole run
was not repeated, so the recorded workload power stays that of run
recheck_12.

CI takes 18 minutes on an idle machine, inside the 20 minutes that it aims
at, and about 21 minutes beside other work. The bench times move by about
20% between runs, and the release 1.2 bench keeps about 6 s below its bar.
