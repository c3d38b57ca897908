.. ============================================================================
.. bench_05.rst  -  bench at 120 and 135 MHz, exact record latency
.. ============================================================================

##############################################################
Run bench_05: Bench at Both Speed Grades, Exact Record Latency
##############################################################

=============
1  The Change
=============

The bench ran its read clocks at a fixed 24.5 ns and wrote its tape delays,
read phases, the wait before read-back and its watchdog limits in ns, so a
run at 7.407 ns would have read at the ratio of another design. The read
clocks now run at 2.94 core periods rounded to 10 ps, and those values are
written in core cycles and scaled by the period that the sign-off bench check
passes. The lock cases of the resets run stay in periods of the 10 MHz read
clock. The workload run also prints the bounds of its sustained traffic and
takes its pairs per track from ``+pairs_per_track``.

The workload run printed the largest count from the third core edge after
the FIFO write of byte 479 to the record, and failed only above 13. A shared
engine gives each track a turn every second cycle, so byte 479 is popped in
the earliest cycle or one cycle later, and the count is 11 or 12 where the
interface specification's latency (section 7) is 12 for both. A probe of the
FIFO pops in a debug copy of the bench, which was not kept, showed 41 of the
74 isolated pair ends popped at the earliest (count 11) and 33 one cycle
later (count 12), with 11 cycles from the edge that registers the pop to the
edge that registers the record in every case. The run now also counts each
isolated pair end from the earliest pop cycle, takes off the turn cycle for
the turn phase of its bank whose counts are higher, and requires exactly 12
cycles.

=============
2  The Runs
=============

The bench check was run on both configurations at 8.333 ns and, through
``make bench-135``, at 7.407 ns, on commit 27db050:

.. code-block:: text

   signoff run signoff/dibang_rwv.toml --only design,bench --out build/signoff/base_final
   PASS  bench        16 of 16 items passed, 119 s
   figures: bench_cycles_per_track_byte=2.9408 bench_sustained_start_ns=14127 bench_sustained_end_ns=1.0741e+05 bench_record_latency_cycles=12

   signoff run signoff/dibang_rwv_eco.toml --only design,bench --out build/signoff/eco_final
   PASS  bench        18 of 18 items passed, 147 s
   figures: bench_cycles_per_track_byte=2.9408 bench_sustained_start_ns=14127 bench_sustained_end_ns=1.0741e+05 bench_record_latency_cycles=12

   signoff run build/bench135/dibang_rwv.toml --only design,bench --out build/signoff/bench135
   PASS  bench        16 of 16 items passed, 101 s
   figures: bench_cycles_per_track_byte=2.9408 bench_sustained_start_ns=13683 bench_sustained_end_ns=96626 bench_record_latency_cycles=12

   signoff run build/bench135/dibang_rwv_eco.toml --only design,bench --out build/signoff/bench135_eco
   PASS  bench        18 of 18 items passed, 185 s
   figures: bench_cycles_per_track_byte=2.9408 bench_sustained_start_ns=13683 bench_sustained_end_ns=96626 bench_record_latency_cycles=12

The clock items of the 7.407 ns checks read as follows:

.. code-block:: text

   clock/clk_core  period_ns is 7.407; the runs applied 7.407 ns
   clock/clk_rda   period_ns is 21.78; the runs applied 21.78, 21.91 ns

The second read period of clk_rda is that of the directed stops of the
restart run, three core periods rounded down to whole pairs of picoseconds.

The exact latency check was shown to fail on a copy of the release 1.1 RTL
under ``build/broken`` with one register stage between the record scanner's
push to the grading queue and the queue (push, track, pair and cause), run
with the workload at both speeds. The copy was deleted afterwards.

.. code-block:: text

   FIGURE record_latency_cycles 13
    112403.2 ns ERROR track 0 pair 3e00: record latency 13 cycles, specified 12
   BENCH FAIL 74 errors, first: track 0 pair 3e00: record latency 13 cycles, specified 12

   FIGURE record_latency_cycles 13
    101203.2 ns ERROR track 5 pair d0c5: record latency 13 cycles, specified 12
   BENCH FAIL 69 errors, first: track 5 pair d0c5: record latency 13 cycles, specified 12

On that copy the figure reads 13 and the limit of 13 passes, as the design
review found for a scanner with one more cycle. The new checks of the bench
were also run once on bad inputs. ``+pairs_per_track=3`` fails at the start
of the workload run, and a copy of the bench under ``build/`` that staggered
the track starts a hundred times wider, run with four pairs per track, left
the window empty:

.. code-block:: text

   FIGURE sustained_start_ns 89318
   FIGURE sustained_end_ns 60373
   BENCH FAIL 1 errors, first: no sustained traffic: the last track began reading at 89317.3 ns, the first ended at 60373.5 ns

The configuration script stops on an output folder outside ``build/``, a
configuration without its design line and a design description without a
read clock.

=============
3  Results
=============

The figures before and after are listed below. Before is commit 9e246e3 at
8.333 ns, whose bench cannot run at 7.407 ns with its read clocks at the
core ratio.

===================================  ==============  ==============  ==============
Figure                               Before,         After,          After,
                                     8.333 ns        8.333 ns        7.407 ns
===================================  ==============  ==============  ==============
cycles_per_track_byte, both          2.9408          2.9408          2.9408
record_latency_cycles, both          12              12              12
Isolated ends checked at 12          none            74 of 74        69 of 69
Sustained window (ns)                not printed     14,127 to       13,683 to
                                                     107,413         96,626
Workload run, simulated              112.7 us        112.7 us        101.5 us
Release 1.1 bench, all runs          16.46 s         18.73 s         16.23 s
Release 1.2 bench, all runs          22.40 s         19.35 s         17.82 s
===================================  ==============  ==============  ==============

The bench times are ``rtl_simulation_s`` of the bench check, on a machine
shared with other jobs (load 4 to 6 on 15 cores), and move with its load by
about 20% and more. An earlier pass of the same checks on commit 35631d3,
whose bench differs only in a comment, took 16.95 s, 16.63 s, 14.93 s and
23.79 s. The
simulated time of every run and both benches is given in the verification
notes (Dibang-RWV Verification, section 5). At 8.333 ns every log is the
same as before the change apart from the new lines.

==============
4  Weaknesses
==============

The exact check takes the turn phase of each bank from the counts
themselves, the lower phase being the one that pops at the earliest, because
no port shows which track of a bank has the first turn after the core reset.
A latency that differs between the two phases by exactly the turn cycle
would therefore pass, and a bank whose isolated pair ends all fall in one
phase is left unchecked. In these runs every bank had both phases. With an
engine of its own a track pops on arrival in both phases, the two lowest
counts are equal, and nothing is taken off.

No bench time was measured on an idle machine, against the bars of 30 s for
the release 1.2 bench and 40 s for the release 1.1 bench. The worst time
seen was 23.79 s for the release 1.2 bench at 7.407 ns under load. The
coverage, mutant and gatesim checks were not run on this bench, and neither
was the four-state simulator.

The record check holds the main figures of a run to runs/signoff.csv, and it
failed on the two window figures, which the file did not list:

.. code-block:: text

   FAIL  record       2 of 3 items passed, 0 s
           fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_sustained_end_ns, bench_sustained_start_ns

The bench figures of both configurations were renewed with ``signoff run
signoff/dibang_rwv.toml --only bench --record`` and the same for the ECO
configuration, which added the two rows of each (14127 and 107413) and left
every other row as it was. The record check then passed (5 of 5 items). The
window figures at 7.407 ns differ from these rows by more than the 2% that
the check allows, so the release 2.0 configuration needs rows of its own.
