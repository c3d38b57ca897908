.. ============================================================================
.. bench_03.rst  -  held-clock start case and reset figures
.. ============================================================================

#################################################
Run bench_03: Bench, Coverage and Mutants
#################################################

=============
1  Cause
=============

Mutant 20 of the general draw releases die A's read-clock gate enable without
its synchronizer, so the gate opens in the core cycle of the start. The resets
run caught it in run bench_02, but only because the start was taken about
59 ns after the last data beat of the ring write, inside the 25-cycle hold of
the read clock. A slower path from the ring to the core would have moved the
start past the hold, and the case would then have passed on the mutant.

The obvious construction, holding the read clock until STATUS shows STARTING,
cannot be made at the stated clock rates. A domain in STARTING is stopped when
its read clock shows no edge for 32 core cycles (267 ns), while a STATUS read
may return a value taken up to 24 ring cycles (960 ns) before its header
arrived (interface specification, section 5.3).

=============
2  The Case
=============

The case now runs on both dies, on lane 2 of die A and lane 5 of die B. Each
one proceeds as follows:

1. The die is stopped by command and its read clock runs again at 24.5 ns.
2. The core clock keeps one rising edge in 60 (one every 500 ns), and the read
   clock is held low after its next edge.
3. The start is written to CONTROL, and STATUS is read until the die shows
   STARTING. The case fails if STATUS shows the die stopped by clock loss, or
   still stopped after 40 reads.
4. The core clock returns to 8.333 ns and the read clock resumes. Bytes with
   valid high are offered on the lane at the third and fourth edge, before the
   domain reset can be released (interface specification, section 9).
5. Once RUNNING shows, the lane's next pair carries three errors in codeword 0.
   Its record must arrive within 300 cycles of its last byte with cause
   SYMBOLS (001) alone.

The start is taken before the first edge after the hold by construction.
Because the clock-loss timer counts core cycles, the hold used 7 to 11 of its
32 core cycles in every run below. A slower ring would lengthen the hold in
nanoseconds but add few core cycles, and a start that is not seen in time now
fails the case instead of passing it. On a mutant the two early bytes enter
the FIFO, the pair is compared two bytes out of step, and its record carries
003.

===============
3  Mutant Runs
===============

Mutated copies of the RTL were made under the build folder and never
committed. A parameter of the front end ties the test-mode select of
``u_gate_sync`` high on one die, which is the change of mutant 20. One copy
has it on die A and one on die B. The bench of commit cdb5cdd was built in
Verilator for each copy and for the unmodified RTL, with the kit's SRAM model
and behavioural models of the clock gate and clock mux cells, and the resets
run was made with ``+seed=1`` to ``+seed=8``. The outcomes per seed are given
below. Each entry gives the verdict and the first error, or for a pass the
core cycles of the hold on dies A and B.

====  =====================  ====================================  ====================================
Seed  Unmodified RTL         Gate release on die A                 Gate release on die B
====  =====================  ====================================  ====================================
1     PASS, hold 11 and 7    FAIL, track 2 pair 5b8d record 003    FAIL, track 13 pair 49dd record 003
2     PASS, hold 11 and 10   FAIL, track 2 pair ec8e record 003    FAIL, track 13 pair b71b record 003
3     PASS, hold 11 and 8    FAIL, track 2 pair 170d record 003    FAIL, track 13 pair dd9c record 003
4     PASS, hold 10 and 7    FAIL, track 2 pair 42ce record 003    FAIL, track 13 pair 8f1b record 003
5     PASS, hold 10 and 7    FAIL, track 2 pair b20d record 003    FAIL, track 13 pair 2c1e record 003
6     PASS, hold 7 and 7     FAIL, track 2 pair 7dce record 003    FAIL, track 13 pair ffdc record 003
7     PASS, hold 7 and 7     FAIL, track 2 pair 228e record 003    FAIL, track 13 pair 3b1c record 003
8     PASS, hold 10 and 8    FAIL, track 2 pair 164d record 003    FAIL, track 13 pair 009c record 003
====  =====================  ====================================  ====================================

Every mutant run failed on the first pair after the held-clock start of its
own die (expected 001), and the case on the other die passed in each of them.
The previous bench also failed both copies on seeds 1 to 5, which shows that
the old case was not yet broken, only that it rested on the ring's latency.

=============
4  Results
=============

The bench, coverage and mutant checks of the sign-off command were then run
alone on commit cdb5cdd:

.. code-block:: text

   signoff run signoff/dibang_rwv.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench

   PASS  bench        16 of 16 items passed, 169 s
   PASS  coverage     3 of 3 items passed, 185 s
   PASS  mutants      2 of 2 items passed, 493 s
           note: survivor 5 (all): rtl/rwv_async_fifo.sv:81: g_die[0].u_front_end.g_lane[3].u_fifo.storage is never reset
           note: survivor 101 (control): rtl/rwv_ref_bank.sv:61: '!read_request[0] || favor_odd' stuck at 1, ...
           note: survivor 108 (control): rtl/rwv_grader.sv:54: u_locator.result_valid stuck at 1 in ...
   figures: bench_cycles_per_track_byte=2.9408 bench_record_latency_cycles=12

The whole run took 8 min 14 s. Mutant 20 is caught by the resets run, whose
log ends with ``BENCH FAIL 4 errors, first: record for track 2 pair 5b8d at
cycle 40017: cause 003, expected cause 001``. The figures before and after
are listed below.

==========================  ==================  ==================
Figure                      bench_02            bench_03
==========================  ==================  ==================
Cycles per track byte       2.9408              2.9408
Record latency, cycles      12                  12
Lines covered               99.89%              99.89%
Branches covered            99.47%              99.47%
General mutants caught      29 of 30            29 of 30
Control mutants caught      18 of 20            18 of 20
Resets run, simulated       535 us              554 us
Bench run time              33.0 s              44.8 s (32.3 s)
==========================  ==================  ==================

The survivors are those of run bench_02 and keep its explanation. The bench
run time is the sum of the nine runs' wall times. Only the resets run
simulates longer, because the domain-reset cases now wait for the first pair
after each start to be graded, which adds 3.6% to that run. The main run shared
the machine with other jobs (a load average near 10), and its nine runs took
44.8 s of wall time but 34.2 s of processor time. The bench check alone
was run again at once (``--only bench``, 148 s), and its nine runs took 32.3 s,
within the 40 s budget of the bench.

The changed bench also passed the resets, restart, xcheck and ringreset runs
in four-state simulation (``make sim-four-state``), and all nine runs on
seeds 1 to 3 in Verilator.

=====================
5  Weaknesses
=====================

The case stretches clk_core, which the chip does not do in operation. It
relies on the clock-loss window being counted in core cycles, as the
specification states (section 3.2). The other die keeps running through the
stretch, and its clock at 24.5 ns changes the parity of the toggle detector at
least every third stretched core edge, far inside the 32-cycle window. The
wall time of the bench depends on the load of the machine, and in the main run
it exceeded the 40 s budget, although the sign-off command does not hold the
bench to it. The mutant check runs each mutant on seed 1 only. The gate-level
check was not run with this bench.
