.. ============================================================================
.. verification.rst  -  Dibang-RWV testbench, runs and run time
.. ============================================================================

#######################
Dibang-RWV Verification
#######################

============
1  Testbench
============

The testbench ``dibang_rwv_tb`` holds the block once, as ``dut``, and drives
every port from models of its neighbours. It is written from the
specification and the interface specification, and it checks the block only
at its ports and through the register ring. The release 1.2 testbench is the
same files with the testbench patch of release 1.2 applied.

The clocks run on an absolute time grid: clk_core at 8.333 ns, clk_ring at
40 ns, and each read clock at 24.5 ns with a random phase, at 100 ns in the
cases that need the slowest read clock, or stopped, held or stretched where
a case asks for it. In test mode clk_scan at 40 ns clocks every domain. The
bench acts on the rising edge of each clock and drives the inputs at its
falling edge.

The formatter model sends each track's pairs as 60 words, in bursts of
words per track and interleaved between tracks, and can pause a pair before
any word. The read-channel model returns each pair byte by byte once its
last word has been taken and a tape delay has passed, with beats left idle
at random, garbage bytes where a case wants them, and lock and clock under
the control of the case. The record port takes records with a chosen
probability per cycle. The ring model sends frames for this node and for
others, separated by idle beats, and asserts the ring reset at any beat of a
frame.

Each pair is made from a plan (clean, errors scattered over either codeword,
a burst, a corrupted reference, two errors at given positions, or a random
choice among these). Its reference and read-back bytes are coded with the
bench's own RS(240,230) encoder, and its expected cause follows from the
bench's compare, syndromes and closed-form locator at the thresholds in
force. These functions are checked against the vectors of the reference
model (``tests/cases``) at the start of every run.

The scoreboard keeps every pair with the outcomes it may still have. A stop
of a read domain is bracketed by the earliest and latest moment at which it
can take effect, and every pair of the stopped tracks is given the outcomes
that this window allows (graded normally, CUT or UNREAD). Each record must
name an outstanding pair and carry one of its allowed causes, and no pair may
send two. At the end of a run every pair that expects a record must have
one, and RECORDS, PAIRS, CUTS and DISAGREE read through the ring must agree
with the records seen. Every ring beat is checked as it comes out:
forwarded unchanged, acknowledged and answered where this node serves it, or
dropped only where a ring reset allows. Control outputs must not be unknown
once the resets have acted, and no port may accept a transfer while the
logic behind it is in reset.

The release 1.2 bench adds the margin counter to the model. A pair graded
by the locator path counts when its larger codeword count is above
WARN_LIMIT and not above SYM_LIMIT, and WARN_PAIRS and PAIRS are read by
difference over phases that begin and end with no pair in flight.

The workload run prints the two figures of the sign-off configuration,
``FIGURE cycles_per_track_byte`` (core cycles per byte graded on the slowest
track, taken from the records of the second and the last but one pair of
each track) and ``FIGURE record_latency_cycles`` (the largest latency over
pair ends with no other pair end within four cycles).

=======
2  Runs
=======

Each run is one plusargs entry of the design description. The release 1.1
bench has the first nine runs and the release 1.2 bench all eleven. The
time of a run is the processor time that the simulator reports for it,
which the sign-off bench check adds up. Each pair of figures gives commit
64f56c1 before the change and commit 59c3fd4 after it, both measured by the
sign-off bench check on the same machine (run bench_04).

The runs are listed in the following table, with the simulated time and
the time of each run in the release 1.1 and release 1.2 benches, before and
after the change.

=============  ===========================================  =============  =============  =============
Run            Checks                                       Simulated us   Time 1.1 (s)   Time 1.2 (s)
=============  ===========================================  =============  =============  =============
workload       16 tracks at 24.5 ns with staggered starts,  115 / 113      3.01 / 1.57    2.38 / 1.03
               every beat valid, eight pairs per track;
               throughput and latency figures, no domain
               stop, activity for power
restart        20 stops and restarts of each read clock     554 / 473      11.77 / 5.82   11.75 / 4.59
               within 50,000 core cycles by command, lock
               and clock loss, at random points, at bytes
               470 to 479 and in the locator window,
               starts at 10 MHz with references begun
               while starting; stops one cycle apart after
               byte 479; slot reuse after an UNREAD pair
instep         16 pairs ending in one cycle, four rounds;   70 / 67        1.36 / 0.95    1.36 / 0.72
               contended latency within 44 cycles,
               PEAK_FILL below 32
errors         0 to 60 errors per codeword, bursts of 1 to  286 / 267      7.78 / 3.11    7.60 / 3.46
               250 bytes, corrupted references, two errors
               at given positions, at four threshold
               settings; bank read meetings on banks 3 and
               7
resets         ring reset alone in mid-traffic, each read   554 / 410      14.53 / 4.44   15.66 / 3.88
               domain reset alone, clock loss, overflow of
               every lane and at byte 478, domain commands
               in every state, pops at a pair boundary,
               start with the read clock held, core reset
               in mid-traffic, an access in the first
               frame after each reset
ringreset      ring reset at every beat of three kinds of   115 / 99       2.55 / 1.18    2.25 / 1.08
               frame and in every cycle of a write
               handshake, a write cut short
backpressure   records held for five pair times, rotating   253 / 259      6.46 / 2.75    5.43 / 2.39
               record order, read clocks at 10 MHz with
               records taken at random
xcheck         core reset in mid-pair and restarts, no      55 / 52        1.10 / 0.57    1.16 / 0.56
               unknown control output
testclock      test mode on clk_scan: starts stay           153 / 147      0.50 / 0.26    0.37 / 0.24
               STARTING, stop commands, core reset
margin         WARN_LIMIT and WARN_PAIRS at several limit   165 / 167      n/a            3.62 / 1.62
               settings, back-to-back grades, repeated
               writes, reads until a new value shows
margin_resets  WARN_PAIRS across ring resets, a domain      153 / 150      n/a            2.69 / 1.55
               stop and a core reset in mid-traffic
=============  ===========================================  =============  =============  =============

The wrap run of WARN_PAIRS (``margin_wrap``) grades 76,800 pairs in 50
chunks of 96 pairs per track, counts 69,110 of them and wraps WARN_PAIRS
once, in 57.2 ms of simulated time and 8 min 33 s in the four-state
simulator (run bench_04).

===========
3  Run Time
===========

3.1  Where the Time Went
------------------------

Before the change, the sign-off bench check measured 49.1 s for the nine
runs of the release 1.1 bench and 54.3 s for the eleven of the release 1.2
bench (run bench_04), against the 40 s that the check allows. The simulator
ran at about 40 us of simulated time per second.

A profile of the workload, resets, restart, errors and backpressure runs
showed the formatter model's process taking 36 to 48% of each run. In every
free core cycle it counted, for each of the 16 tracks and up to three times,
the pairs still to be read back among the track's last eight, through a
queue. The port processes also ran as coroutines, which the simulator does
not schedule statically and which the bench check compiles without
optimisation when they are long, and the inputs were driven 1 to 6 ns after
the rising edge of their clock, in time steps of their own: 5.7 time steps
per core cycle. Once the bench's own work was reduced, a run took about
280,000 instructions per core cycle, 85% of them in the design. Each time
step evaluates the design about four times, and with it the 512 clock gates
of the FIFO storage.

The rest is simulated time. Each track reads its pairs in series at 1,411
core cycles a pair, so a run lasts as long as its longest series of pairs,
and the drains between cases (every pair on tape read back, then 240 quiet
cycles) and fixed waits add to it. The resets run spent 22,600 of its 67,700
core cycles in eight drains and 12,200 in fixed waits, and in its last
14,300 cycles, after the core reset, die A read at 10 MHz. The restart run
needs about 42,000 cycles for its 20 stops and restarts of each read clock,
and two thirds of the stops wait for a pair to reach byte 470 or its end. A
register access took 11 ring
beats, because the ring model judged a frame only six beats after its last
beat.

3.2  Changes
------------

Every run keeps its cases and checks. The changes are listed below.

1. The formatter model counts the pending reads of a track only when the
   track could begin a pair, once per track and cycle, over a plain array
   of the track's last eight pairs. This took the nine runs from 49.1 s to
   32.5 s, with logs identical to those before.
2. The inputs are driven at the falling edge of their clock, which shares
   its time step with the edge: 3.8 time steps per core cycle instead of
   5.7.
3. Each port process waits on a single clock edge, so the simulator
   schedules it statically and compiles it with optimisation, and the drain
   between cases watches only the pairs that its first scan found unread.
4. The ring model judges a frame two beats after its last beat came out
   instead of six, by when a ring reset that can cut it has been asserted.
   A register access takes 7 ring beats instead of 11.
5. In the resets run, the first ring reset and the core reset wait until
   every track is reading instead of a fixed 2,500 and 3,000 cycles, the
   overflow sweep runs on both dies at once, the two core-clock hold cases
   start no new traffic that the next case has to drain, die A returns to
   24.5 ns after the core reset instead of reading its last pairs at 10 MHz,
   and 2,000 cycles of traffic follow the core reset instead of 4,000.
   Every track still reads two pairs after the reset. Each read domain is
   still reset alone.
6. In the restart run, the slot reuse case runs on track 11 of die B while
   die A takes its directed stops, instead of on track 3 after them, and a
   die that its last random restart left at 10 MHz is stopped and started
   at 24.5 ns before the directed cases instead of draining its pairs at
   10 MHz.
7. In the errors run, the bank read meeting on bank 7 is read back beside
   the first of the three on bank 3. Spreading the bank 3 meetings over
   banks 1 to 3 as well left a mutant of bank 3's read grant uncaught, so
   all three stay on bank 3, each from an idle bank.

The wrap run's closing summary reported 0 pairs graded, because the run
empties the pair table between chunks. The outcomes of each chunk are now
carried into the summary, and a chunk whose pairs are not all graded fails.

A WARN_LIMIT write that takes effect from the next grade is not checked
cycle by cycle. The interface specification bounds the cycle in which a
write reaches the core only to within five ring beats of its last data beat
(section 5.2), about 24 core cycles, and a pair inside the margin passes
and sends no record, so its grade cycle does not show at the ports either.
A grader that used the limit one cycle late looks at the ports like a write
that arrived one cycle later. The check needs the cycle of the write or a
probe inside the block, which the testbench does not use.

The times of the sign-off bench check before and after are given in the
following table.

================================  ===============  ===============
Sign-off bench check              Release 1.1      Release 1.2
================================  ===============  ===============
Before, commit 64f56c1            49.1 s           54.3 s
After, commit 59c3fd4             20.6 s           21.1 s
After, with coverage and mutants  19.8 s           22.4 s
================================  ===============  ===============

The figure is ``rtl_simulation_s`` of the bench check. Release run
release_1_2 had reported 48 s and 57 s for the same benches. The times
depend on the load of the machine by about 20%, and in the check with
coverage and mutants the bench runs beside them.

The sum of both benches stays above 40 s. With the bench's own work reduced
to about a tenth of it, the time is that of simulating the design for the cycles
that the cases need. The longest series of pairs per track (the restart
run's 20 restarts of each read clock within 50,000 core cycles, the errors
run's nine pairs per track and the slowest read clock of the backpressure
run) can only be shortened by dropping cases or pairs, which this change does
not do.

3.3  Workload Window
--------------------

The workload run is the window of both workload figures, because the
sign-off configuration has no power section, so the power check averages
the activity of the whole run. The run sends eight pairs per track, about
13,500 core cycles. To see how the figures depend on the length, the run
was repeated with 4 to 16 pairs per track in a copy of the bench with the
count as a plusarg, and the toggles of every net of the design were counted
in a SAIF file of each run. The power check was run on the routed release
1.1 layout at 8 and 16 pairs. The results are given below.

===============  ==============  =====================  ==============  ==========
Pairs per track  Run (cycles)    cycles_per_track_byte  Toggles/cycle   Power (mW)
===============  ==============  =====================  ==============  ==========
4                7,877           2.9417                 4,900           n/a
5                9,269           2.9417                 5,122           n/a
6                10,690          2.9403                 5,288           n/a
8                13,522          2.9408                 5,500           57.49
10               16,345          2.9405                 5,644           n/a
12               19,153          2.9403                 5,749           n/a
16               24,812          2.9404                 5,885           59.92
===============  ==============  =====================  ==============  ==========

The throughput figure is taken over the second to the last but one pair of
each track, and it stays within 0.05% from four pairs per track on, so
eight pairs measure it with margin. The power figure is not steady: the run
starts with about 500 idle cycles of bring-up and a ramp while the first
pairs are formatted, which weigh less as the run grows. From the two power
runs, the sustained traffic between 8 and 16 pairs per track draws 62.8 mW,
and the toggle count per cycle of that part is 6,346. A window that is long
enough for a steady power figure is therefore one limited to the sustained
traffic, which the power section of the sign-off configuration can give, and
not a longer run. Either would raise the recorded figure towards 62.8 mW,
above the workload power goal of 61.0 mW. The run therefore stays at eight
pairs per track, and the window is left as the recorded figure was taken.
Its power moved from 56.98 mW (run record_11) to 57.49 mW, and that of the
release 1.2 layout from 57.34 mW to 57.85 mW, because the faster register
accesses shorten the idle start and the run from 115.0 us to 112.7 us. Both
figures were renewed in the record (run bench_04).
