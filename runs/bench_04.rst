.. ============================================================================
.. bench_04.rst  -  bench run time of releases 1.1 and 1.2
.. ============================================================================

###########################################
Run bench_04: Bench Run Time, Both Releases
###########################################

=============
1  The Run
=============

The sign-off bench check measured the runs of the release 1.1 bench at 48 s
and those of the release 1.2 bench at 57 s in release run release_1_2,
against the 40 s that the check allows. The same check was run on commit
64f56c1 in the working tree, on a machine shared with other jobs (load 5 to
20 on 15 cores):

.. code-block:: text

   signoff run signoff/dibang_rwv.toml --only design,bench --out build/signoff/bench_base_before
   PASS  bench        16 of 16 items passed, 141 s
           note: the runs took 49 s in all; over 40 s makes gatesim and mutants slow

   signoff run signoff/dibang_rwv_eco.toml --only design,bench --out build/signoff/bench_eco_before
   PASS  bench        18 of 18 items passed, 186 s
           note: the runs took 54 s in all; over 40 s makes gatesim and mutants slow

The bench binary of the check was profiled with ``perf record`` on the
workload, resets, restart, errors and backpressure runs, and with
``valgrind --tool=callgrind`` on the xcheck run. The bench was also built
once with a count of the core cycles spent in each of its drains, waits,
register accesses, stops and starts, a copy that was not committed. The
findings and the changes that followed are given in the verification notes
(Dibang-RWV Verification, section 3). Each change was checked with the same
bench check before it was committed, and the changes that keep every
decision of the bench gave logs identical to those before.

=============
2  Results
=============

On commit 59c3fd4 the bench check gave:

.. code-block:: text

   signoff run signoff/dibang_rwv.toml --only design,bench --out build/signoff/bench_base_v8
   PASS  bench        16 of 16 items passed, 128 s
   figures: bench_cycles_per_track_byte=2.9408 bench_record_latency_cycles=12

   signoff run signoff/dibang_rwv_eco.toml --only design,bench --out build/signoff/bench_eco_v8
   PASS  bench        18 of 18 items passed, 196 s
   figures: bench_cycles_per_track_byte=2.9408 bench_record_latency_cycles=12

The bench, coverage and mutant checks were then run together on commit
59c3fd4, as CI and the release run them, each configuration with ``-j 4``:

.. code-block:: text

   signoff run signoff/dibang_rwv.toml --only design,bench,coverage,mutants -j 4 --out build/signoff/bench_base
   PASS  bench        16 of 16 items passed, 302 s
   PASS  coverage     3 of 3 items passed, 316 s
   PASS  mutants      2 of 2 items passed, 766 s
           note: survivor 101 (control): rtl/rwv_ref_bank.sv:61: '!read_request[0] || favor_odd' stuck at 1, ...
           note: survivor 108 (control): rtl/rwv_grader.sv:54: u_locator.result_valid stuck at 1 in ...

   signoff run signoff/dibang_rwv_eco.toml --only design,bench,coverage,mutants -j 4 --out build/signoff/bench_eco
   PASS  bench        18 of 18 items passed, 480 s
   PASS  coverage     3 of 3 items passed, 497 s
   PASS  mutants      2 of 2 items passed, 933 s

The runs of the bench check took 19.8 s and 22.4 s there, beside the
coverage and mutant checks. The survivors are those of release run
release_1_2, on both configurations.

The figures before and after are listed below.

==================================  ==================  ==================
Figure                              64f56c1             59c3fd4
==================================  ==================  ==================
Release 1.1 bench, nine runs        49.1 s              20.6 s
Release 1.2 bench, eleven runs      54.3 s              21.1 s
Both benches                        103.3 s             41.7 s
Simulated time, release 1.1 bench   2,155 us            1,887 us
Simulated time, release 1.2 bench   2,473 us            2,204 us
Cycles per track byte               2.9408              2.9408
Record latency, cycles              12                  12
Workload power, release 1.1 layout  56.98 mW            57.49 mW
Workload power, release 1.2 layout  57.34 mW            57.85 mW
Lines covered, release 1.1          99.888%             99.888%
Branches covered, release 1.1       99.469%             99.469%
Lines covered, release 1.2          99.891%             99.891%
Branches covered, release 1.2       99.479%             99.479%
General mutants caught, both        30 of 30            30 of 30
Control mutants caught, both        18 of 20            18 of 20
==================================  ==================  ==================

The coverage and mutant figures before are those of release run
release_1_2, and the power figures before are those of the record (run
record_11 and run eco_01). The release 1.1 power after was first taken by
``signoff run signoff/dibang_rwv.toml --only power`` on the release 1.1
layout with the bench of commit 4b476a5, whose workload run is that of
commit 59c3fd4 (752 s), and both were renewed below. With 16 pairs per track in the workload run, the
same check gave 59.92 mW (799 s).

The four-state runs of the release were made on commit 59c3fd4 as the
release target makes them (``make sim-four-state`` with the runs of
``RELEASE_TESTS`` on the release 1.1 sources, then with those of
``RELEASE_TESTS`` and ``ECO_TESTS`` on the patched copy). All nine and all
eleven ended with BENCH PASS, in 28 s and 32 s. ``make eco-wrap`` passed in
8 min 33 s, and its summary line now reads:

.. code-block:: text

   57159443.2 ns summary: 76800 pairs graded (50857 passed, 25943 failed, 0 CUT, 0 UNREAD), 0 partial pairs waiting

The workload power moved, so the record was renewed with the checks of
``RECORD_CHECKS`` (the commands of ``make signoff-record`` and ``make
eco-signoff-record``, with ``-j 2`` and ``-j 4``) on the release layouts and
the bench of commit 59c3fd4:

.. code-block:: text

   signoff run signoff/dibang_rwv.toml --only bench,size,placement,routing,power,slack,constrained,exceptions --record -j 2 --out build/signoff/record
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=1.5991e+06 wire_length_um=5.0625e+06 power_mw=57.49 ...

   signoff run signoff/dibang_rwv_eco.toml --only bench,size,placement,routing,power,slack,constrained,exceptions,frozen --record -j 4 --out build/signoff/eco_record
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=1.607e+06 wire_length_um=5.1033e+06 power_mw=57.85 ...

Every check passed. The changed rows are listed below. Besides the power,
the cell area and wire length of the ECO configuration changed. Its rows had
been written in run eco_01, before the ECO's last change added 20 repair
buffers, and they now give the released layout of run release_1_2.

==============================  ==============  ==============
Row                             Before          After
==============================  ==============  ==============
dibang_rwv, power_mw            56.9828         57.4903
dibang_rwv_eco, power_mw        57.3441         57.8498
dibang_rwv_eco, cell_area_um2   1.60681e+06     1.60698e+06
dibang_rwv_eco, wire_length_um  5.09988e+06     5.10334e+06
==============================  ==============  ==============

=====================
3  Weaknesses
=====================

The two benches together take 41.7 s, over the 40 s that the check allows,
although each takes about half of it. Nearly all of the time is now the
design's simulation over the cycles that the cases need, and a case would
have to be dropped or shortened to cut it further. The times depend on the
machine's load by about 20%.

A first version of the errors run held its four bank read meetings on banks
1, 2, 3 and 7. The mutant check then left a mutant of bank 3's read grant
(``'!read_lane'`` stuck at 1 in ``read_request[0] && !read_lane``) uncaught,
29 of 30 general mutants. The meetings at delays 3 and 4 on bank 3 were
restored, and the draw came back to 30 of 30. The mutants are drawn per
instance, so a case moved to another instance can lose a mutant that the
same case caught before.

The workload power averages the whole run, bring-up included, and rises with
the run's length. The sustained traffic draws about 62.8 mW, above the
61.0 mW goal (Dibang-RWV Verification, section 3.3). The run was left at its
length, and the figure stays that of the whole run.

A WARN_LIMIT write that takes effect from the next grade is still not
checked cycle by cycle, for the reason given in the verification notes.
