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
at its ports and through the register ring. The testbench of release 2.0 is
that of release 1.2, which was a patch on the release 1.1 files, as it stood
at commit 580e5a6. It is held in ``tb/`` unchanged and is locked for the
release.

The clocks run on an absolute time grid. clk_core takes its period from
``+period_ns``, which the sign-off bench check passes from the first clock of
the design description, 7.407 ns in release 2.0 and 8.333 ns in release
1.2. Each read clock runs at its top rate of 2.94 core periods,
rounded to 10 ps (24.5 ns and 21.78 ns), with a random phase within its
period, at 100 ns in the cases that need the slowest read clock, or stopped,
held or stretched where a case asks for it. clk_ring runs at 40 ns, and in
test mode clk_scan at 40 ns clocks every domain. Every wait, tape delay, pace
and watchdog limit that stands for core cycles or read beats is written in
cycles and scaled by the core period, so the same cases run at both speeds.
The bench acts on the rising edge of each clock and drives the inputs at its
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
each track) and ``FIGURE record_latency_cycles`` (the largest count over
pair ends with no other pair end within four cycles), and the bounds of its
sustained traffic (section 5.2). The count runs from the third core edge after
the FIFO write of byte 479 to the record. Byte 479 can be popped in the cycle
that begins at the second edge, when the synchronized write pointer shows it,
and a shared engine gives its track a turn every second cycle, so the pop
comes in that cycle or the next. The count is therefore one below the
latency of the interface specification (section 7) for a pop at the earliest
and equal to it for a pop one cycle later. It stays the figure of the
configuration, with its limit of 13.

Every isolated pair end must also show the specified latency of exactly 12
cycles. The latency is counted from the earliest pop cycle, and one cycle is
taken off for the pair ends whose pop waits for the turn. The two tracks of
a bank take alternate turns (specification, section 3.6), so the pair ends
of a bank fall into two turn phases by the parity of the end cycle and the
track. All ends of one phase wait alike, and the phase with the lower counts
is the one that pops at the earliest. A bank whose isolated ends all fall in
one phase is left unchecked, and the run reports how many were.

=======
2  Runs
=======

Each run is one plusargs entry of the design description. The release 1.1
bench has ten runs, all but the two margin runs, and the release 1.2 bench
all twelve, the most that the sign-off bench check takes. The time of a run
is the processor time that the simulator reports for it, which the sign-off
bench check adds up.

The runs are listed in the following table. The simulated time is given at
8.333 ns and 7.407 ns, and the time of each run in the release 1.1 and
release 1.2 benches at 8.333 ns, from the sign-off bench check of the
testbench of commit 580e5a6 on an idle machine (run bench_06). The times
before the faster testbench are given in run bench_04, and those at 7.407 ns
in section 5.3.

=============  ===========================================  =============  =============  =============
Run            Checks                                       Simulated us   Time 1.1 (s)   Time 1.2 (s)
=============  ===========================================  =============  =============  =============
workload       16 tracks at the top read rate with          113 / 101      1.85           1.27
               staggered starts, every beat valid, eight
               pairs per track; throughput and latency
               figures, exact latency, sustained window,
               no domain stop, activity for power
restart        20 stops and restarts of each read clock     473 / 420      3.75           4.72
               within 50,000 core cycles by command, lock
               and clock loss, at random points, at bytes
               470 to 479 and in the locator window,
               starts at 10 MHz with references begun
               while starting; stops one cycle apart after
               byte 479; slot reuse after an UNREAD pair
instep         16 pairs ending in one cycle, four rounds;   90 / 82        1.24           0.94
               contended latency within 44 cycles,
               PEAK_FILL below 32; a fifth round in
               which half the slots pass without a
               record; all 64 slots graded UNREAD by one
               stop of both dies, one record per cycle
errors         0 to 60 errors per codeword, bursts of 1 to  319 / 287      2.89           4.95
               250 bytes, corrupted references, two errors
               at given positions, at four threshold
               settings; bank read meetings on banks 3 and
               7
resets         ring reset alone in mid-traffic, each read   393 / 391      2.79           4.00
               domain reset alone, clock loss, overflow of
               every lane and at byte 478, domain commands
               in every state, pops at a pair boundary,
               start with the read clock held, core reset
               in mid-traffic, an access in the first
               frame after each reset
ringreset      ring reset at every beat of three kinds of   99 / 96        1.06           1.10
               frame and in every cycle of a write
               handshake, a write cut short
backpressure   records held for five pair times, rotating   259 / 254      1.98           2.62
               record order, read clocks at 10 MHz with
               records taken at random
xcheck         core reset in mid-pair and restarts, no      59 / 52        0.45           0.59
               unknown control output
testclock      test mode on clk_scan: starts stay           144 / 144      0.22           0.32
               STARTING, stop commands, core reset
margin         WARN_LIMIT and WARN_PAIRS at several limit   167 / 153      n/a            1.41
               settings, back-to-back grades, repeated
               writes, reads until a new value shows
margin_resets  WARN_PAIRS across ring resets, a domain      150 / 136      n/a            1.58
               stop and a core reset in mid-traffic
intake         formatter stream at full rate on all 16      54 / 49        0.39           0.58
               tracks and in runs of one track, word 0
               after word 59 as its slot frees and
               waiting behind a pass, a released record
               and a skipped UNREAD slot (section 2.1)
total                                                                      16.62          24.06
=============  ===========================================  =============  =============  =============

The wrap run of WARN_PAIRS (``margin_wrap``) grades 76,800 pairs in 50
chunks of 96 pairs per track, counts 69,110 of them and wraps WARN_PAIRS
once, in 57.2 ms of simulated time and 8 min 33 s in the four-state
simulator (run bench_04).

2.1  Formatter Intake
---------------------

The intake run offers the reference stream from a fixed order of tracks,
one word in each cycle, instead of the formatter model's random choice. It
records every cycle in which ``fmt_ref_valid`` is high and ``fmt_ref_ready``
low. Every pair that it sends is read back and graded, so a word that is
lost, taken twice or written into another slot makes its pair misgrade or
lose its record. The checks rest on the interface specification, sections 2
and 8.2, and on the specification, sections 3.4, 3.6, 4 and 5.

The phases of the run and their checks are listed in the following table.
Track 0 waits on a pass, track 2 on a released record, track 3 takes word 0
as its slot is released and track 4 waits behind an UNREAD slot. The filler
words behind each waiting word 0 belong to die B, whose banks see no read
at that time.

==================  ===================================================  ==========================================
Phase               Stream                                               Check
==================  ===================================================  ==========================================
Full rate           one pair on each track (two words on track 4),       ``fmt_ref_ready`` high in every cycle
                    the 16 tracks interleaved so that successive words
                    go to different banks, read-back held
Runs of one track   tracks 0, 2, 3 and 4 filled to four slots with       ``fmt_ref_ready`` high in every cycle
                    short pairs, and on track 4 a whole pair whose
                    word 59 is followed by word 0 in the next cycle
Skip                word 0 for the slot of an UNREAD pair that has       next word taken by cycle e0 + 5
                    sent its record, then the next pair's byte 0
Release             word 59 and word 0 into a full track whose oldest    ready low after word 0, next word taken
                    pair fails                                           in cycle R + 1 exactly
On time             word 59 and word 0 into a full track, word 0         no cycle with ready low, record valid
                    offered in the cycle in which the scanner releases   in the next cycle
                    its slot
Pass                word 0 into a full track whose oldest pair passes    ready low after word 0, next word taken
                                                                         in cycle p + 12 exactly
Completion          every pair completed, read-back running              ready low at most two cycles in a row
==================  ===================================================  ==========================================

The cycle in which a slot frees is derived from the ports. Byte 479 enters
its FIFO in cycle e, which the bench sees at the read clock edge. It is
popped in cycle p = e + 2, behind the two-flop synchronizer, or in e + 3 when
e + 2 is not the track's turn at its shared engine, because a shared engine
serves the two tracks of its bank on alternate cycles. A failing pair's
record is valid in cycle R = p + 12, and the scanner released the slot in
cycle R - 1. A passing pair frees its slot at its grade, in cycle p + 10. A
slot freed in one cycle takes word 0 in the next, and ``fmt_ref_ready``
comes from a register, so the word behind word 0 is taken one cycle after
that, in cycle R + 1 after a release and in cycle p + 12 after a pass. The
turn parity of track 0 is taken from the record of its fifth pair, which
fails, and that of track 3 from the record of track 2, which takes the
other parity.

The specification does not give the cycle of a skip. Byte 0 of the next
pair waits while a skip is due, so the skip must be done by the cycle in
which that byte can first be popped, at most three cycles after it enters
its FIFO in cycle e0, and the stream must move again by cycle e0 + 5. Both
releases skip an UNREAD slot as soon as it reaches the read pointer, and
word 0 is taken there without a wait, so this case is checked against the
bound only.

The two phases without read-back expect no wait for a bank. In the full
rate phase a write that waits behind a read waits in its own bank's write
register, and the next word goes to another bank. In the runs of one track
every word goes to one bank, and a read of that bank to load a word
register would be a legal wait. No such wait occurs there in either
release, but a design that loads its word registers at other times would
fail this phase without a fault.

Each check was seen to fail on a copy of the release 1.1 RTL that breaks
its behaviour, and the check that a record is alone in the queue on a copy
of the testbench that reads the first pairs of tracks 2 and 3 in step. The
copies are listed in the following table with the first error of the run.

==============================================  ==============================================================
Copy                                            First error
==============================================  ==============================================================
A freed slot opens for word 0 one cycle late    release: next word in cycle 3051, due in cycle 3050. The on
                                                time and pass phases fail too.
No word is taken in the cycle after a word 59   full rate: ``fmt_ref_ready`` low in 12 cycles. The runs of
                                                one track and the on time phase fail too.
Whether a new pair may open is decided once,    release: word 0 of track 2 never taken, the stream stopped
as the word enters the head                     for 400 cycles
A skipped UNREAD slot stays queued              skip: word 0 of track 4 never taken, the stream stopped for
                                                400 cycles
Word 0 opens a slot that the read pointer has   the failing pair of track 2 reported under the pair number
passed, whatever its state                      of word 0, and no record of its own
A write waits two more cycles after each read   runs of one track: ``fmt_ref_ready`` low in one cycle. The
of its bank                                     completion phase fails with six cycles in a row.
The scanner sees a graded slot one cycle late   release: record 16 cycles after byte 479, not 14 or 15. The
                                                pass phase fails too.
Testbench copy, first pairs of tracks 2 and 3   release: the record of track 3 is not alone in the queue
read in step
==============================================  ==============================================================

The run takes 54 us of simulated time at 8.333 ns, most of it read-back.
Tracks 2 and 3 each read three pairs in series (the failing pair,
the pair whose word 59 precedes word 0, and the pair that word 0 begins),
and each takes 11.8 us at 24.5 ns, so the read-back alone needs 35.3 us
after the first pair is complete.

2.2  Record Scanner
-------------------

The record scanner moves one graded slot with a nonzero cause per cycle
into the grading queue, in rotating order over the 64 slots of the slot
table (specification, section 3.8). The interface specification leaves the
order of records free (section 3) and bounds their latency (section 7), so
the check holds the scanner to what the ports show: every pair that expects
a record sends it exactly once with its own cause, none is sent for a pair
that passes, and every record keeps its latency bound. The instep run
checks this in three parts, listed in the following table.

=====================  ==================================  ==========================================
Part                   Slots and causes                    Check
=====================  ==================================  ==========================================
Rounds 1 to 4          16 pairs ending in one cycle per    record within 44 cycles of the pair end
                       round, every pair failing, each     (specification, section 4)
                       round in the next slot of every
                       track
Round 5                16 pairs ending in one cycle, even  records of the odd tracks within 44
                       tracks pass and odd tracks fail     cycles, no record for a pass
Full slot table        four complete references per track  64 UNREAD records, one per cycle with no
                       in all 64 slots, both dies stopped  gap, each pair once (specification,
                       by one CONTROL write                section 5, interface section 8.2)
=====================  ==================================  ==========================================

A track takes its four slots in turn (specification, section 3.4), so the
first four rounds send one record from every slot, each while no other
record waits. Where the scanner starts its search is not stated and is not
seen at the ports. For a round robin that starts after the slot it took
last, the first four rounds start one search after each of the 64 slots
with a single slot to find, and the full slot table starts one search at
each slot with all of them waiting, whatever the start was before the
stop. A scanner that loses a slot from one start then leaves a pair
without its record, and one that stalls leaves a gap in the records of the
full table. The order within a round is not checked.

One CONTROL write stops both dies, and the queue drains one record per cycle
while ``fmt_rec_ready`` is high, so the 64 records must come in 64
consecutive cycles. The bound of 44 cycles does not apply to them, because
they are graded by a stop (interface specification, section 7).

The check was seen to fail on a copy of the release 1.1 slot table whose
scanner ignored slot 60 while its search started at slot 60, the start of
the last search of the full slot table. The run without the check passes on
that copy (run scanner_01). The check adds the simulated time and run time
below to the instep run, from the sign-off bench check with the instep run
alone, each pair of figures before and after the check. The run time is
the least of nine runs of each bench binary on a shared machine, where
single runs varied by up to 60%.

======================  ==========  ===================  ===================
Configuration           clk_core    Simulated us         Run time (s)
======================  ==========  ===================  ===================
Release 1.1             8.333 ns    69.2 / 90.0          0.44 / 0.53
Release 1.2             8.333 ns    69.2 / 90.0          0.45 / 0.52
Release 1.1             7.407 ns    67.3 / 87.4          0.45 / 0.59
Release 1.2             7.407 ns    67.3 / 87.4          0.44 / 0.55
======================  ==========  ===================  ===================

2.3  Unit Benches
-----------------

The intake and the record scanner of release 2.0 also have benches of their
own, in ``tests/unit``, written from the specification and the agreed port
lists of the two units. They close two weaknesses of the top-level bench,
which cannot see where the scanner starts its search, and sees a waiting
word 0 behind a skip only against a bound. ``make unit`` runs both, and
``make unit-case`` runs them on damaged copies of the RTL, which must fail
with the messages given below. Both targets are steps of CI. The checks of
each bench are listed in the following table.

=============================  ==================================================================
Bench                          Checks
=============================  ==================================================================
Record scanner, alone          A reference model gives the slot that must move in every cycle.
                               Every slot from reset, one per cycle, starting at slot 0; a full
                               sweep and a mixed case from each of the 64 bases; 20,000 random
                               cycles with the queue full in some of them (no move, no record
                               lost); a core reset with the base at 37 and at 63. Track, pair
                               number and cause must come from exactly the slot moved, and the
                               one-hot slot output must name it.
Intake (reference buffer,      Alloc, finish and abort of every word in the cycle the framing
slot table and scanner, with   rules give; the per-track flags against the slot states. Full
the kit's SRAM model)          rate on 16 tracks, 3,840 words in 3,840 cycles; word 59 then
                               word 0, and word 0 after word 0, one per cycle. A waiting word 0
                               on a full track taken in the cycle that begins at the edge that
                               frees its slot, and the stream moving in the next cycle, for a
                               grade with no cause (after a byte 0 pop that frees nothing), the
                               scanner's release, a stop with the skip and the release at one
                               edge, and a release after the skip. Word 59 of track 7 taken in
                               the cycle after a waiting word 0 of track 5, with word 1 of track
                               5 behind it, while track 5 holds four pairs not read back or four
                               records held by a full queue. The pair of track 7 must be READY
                               by the end of cycle c + 8, counted from word 59, and the waiting
                               word 0, once freed, must be taken as above. In every phase, each
                               word taken at the port is loaded into its bank from cycle c + 2
                               to c + 8, unless it or an earlier word of its own track waits
                               for a slot. Bank reads: both feeders of bank 4 read three
                               preloaded pairs each at one word in three cycles, and the later
                               pairs as they complete, while tracks 8 and 9 stream in runs of
                               one track, word by word and mixed with track 10. Every word read
                               back must be the one written, and at least one must be loaded
                               after c + 2.
=============================  ==================================================================

The bounds of c + 2 and c + 8 are those of the interface specification,
section 2. Only word 0 and word 59 show at the slot table port, so the bench
sees the take of every word at the write port of its bank inside the
reference buffer. A word that starts a pair counts as waiting for a slot once
it has been held for two cycles while its track's open flag is low, and the
later words of its track are exempt with it.

The damaged copies are made in ``tests/cases/unit_bad``, by sed scripts that
stop when they do not change the number of lines that they declare, or by a
whole file that replaces an RTL file. A scanner whose search always
starts at slot 0 fails the scanner bench ("moved slot 0 (track 0 slot 0),
expected slot 1 (track 0 slot 1) (search from base 1)"). An intake whose
pool entries keep the open flag from the cycle in which they were filled
fails the intake bench on exactly its six waiting cases ("word 0 of track 1
still waiting in cycle 7408, due in cycle 7402 after its slot frees at edge
7402"). The intake of release 2.0 fails both passing cases and nothing else,
with two errors each ("word 59 of track 7 pair 7a00 taken in cycle 8566, not
in its slot by the end of cycle 8574" and "track 7 pair 7a00 not ready for
read-back in cycle 8575, its word 59 taken in cycle 8566 behind a waiting
word 0 of track 5"). A bank whose write also waits in the cycle after a read
gets no cycle for it while both feeders read, and fails only the bank read
phase, with nine late words ("word 1 of track 8 pair 8c03 taken in cycle
9321, not in its slot by the end of cycle 9329"). Both benches take under
four seconds.

The banks read only in the bank read phase, where the latest word is loaded
at c + 8, the bound itself (specification, section 3.3).

One limit remains. A skip that frees the slot of a waiting word 0 as the last
of the freeing events cannot be reached in this design, because with the
four slots of a track in use the slot at the write pointer is the one at the
read pointer, and the skip then comes at the edge of the release or before
it. The bench reports which event came last in each case.

2.4  Other Engine Counts
------------------------

The RTL takes every setting of SYNDROME_ENGINES from 8 to 16 (specification,
section 9.4), and the releases use 8, the only setting that the sign-off
bench check runs. The single engines, which serve one track each, exist only
above 8, so ``make engines`` repeats the twelve runs of section 2 in the
four-state simulator on three copies of the RTL whose top has 9, 12 or 16 as
the default of SYNDROME_ENGINES. The testbench sets no parameter and runs as
it is locked. clk_core runs at 8.333 ns, where every setting keeps the
overflow margin of specification section 6.2. The tracks with engines of
their own are given in the following table.

=======  ==================  ==========================================
Engines  Own engine          Result (run engines_01)
=======  ==================  ==========================================
9        tracks 14 and 15    12 of 12 runs pass
12       tracks 8 to 15      12 of 12 runs pass
16       every track         11 of 12 runs pass, intake a listed miss
=======  ==================  ==========================================

The intake run with 16 engines fails two checks. Both predict the pop of
byte 479 of a pair from a shared engine's turn, which comes every second
cycle, and in both cases the predicted turn misses the earliest cycle, so the
pop is expected one cycle later. A track with an engine of its own pops at
the earliest cycle, and its slot is freed one cycle before the prediction:

.. code-block:: text

   ERROR on time: word 0 in cycle 3166, slot released in cycle 3165, not the same cycle
   ERROR pass: stream moves again in cycle 3283 behind word 0 of track 0, due in cycle 3284

At 9 and 12 engines the tracks of these cases (0 to 3) share their engines,
and the run passes. ``scripts/engine_runs.py`` passes the listed run only
with exit status 0, exactly these two errors, each with the design exactly
one cycle ahead, and no error line of the simulator. It fails the listing
once the run passes. Every other run must end with BENCH PASS and exit
status 0.

The check was seen to fail on a copy with 16 engines in which each single
engine's track takes the turn of the idle lane 1 (``make engines-case``,
``tests/cases/engines_bad``). Those tracks never pop, and eleven runs fail
with UNREAD records for pairs that expect another cause ("record for track 0
pair 3e00 at cycle 1702: cause 010, expected cause 004" in the workload run).
The testclock run passes, because no domain leaves STARTING in test mode.
The same fault at 9 and at 12 engines fails the same eleven runs (run
engines_01). ``make engines-judge-case`` runs the judge on seven damaged
logs of the listed run, each of which must fail with its own reason. All
three targets are steps of CI, and ``make engines`` takes 17 s on eight
cores.

Coverage, mutants, the gate-level runs and the layout are made only with 8
engines. The settings of 10, 11 and 13 to 15 are not run.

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
and the toggle count per cycle of that part is 6,346. A window long enough
for a steady power figure is one limited to the sustained traffic (a power
section of the sign-off configuration with its start after the ramp), and
its figure would be about 62.8 mW. The workload run now prints the bounds of
that traffic, the pairs per track are a plusarg of the bench, and the power
over the window was measured on release 1.2 as 62.32 mW (section 5.2, run
window_12).

That figure is above the workload power goal of 61.0 mW, which the
statement of work set for release 1.1 on the whole workload run and which
releases 1.1 and 1.2 were signed off on. The window was therefore not
changed in this release of the testbench, so that the recorded figure stays
the one that the goal was set on, and the workload still runs eight pairs
per track. The goal is met only with the bring-up and ramp in the average,
and the sustained power above it is an open item of the block. The
recorded figure moved from 56.98 mW (run record_11) to 57.49 mW on release
1.1 and from 57.34 mW to 57.85 mW on release 1.2 (run bench_04), because the
faster register accesses shorten the idle start and the run from 115.0 us to
112.7 us.

===================
4  Mutant Survivors
===================

4.1  Read Side and Grading
--------------------------

The survivors in this subsection lie in the read-back front ends and their
FIFOs, the domain controls, the tracks and compares, the syndrome engines,
the locator and its arbiters, and the grader. They come from the draws with
seeds 2 and 3 and from the sign-off draw. The draws of the base and ECO
configurations hold the same mutants of release 1.1 logic under the same
numbers. The checks that now catch them are listed in the following table.
Each check was seen to fail on its mutant and to pass on the unchanged RTL,
and the draws were run again with the checks in place (run mutants_read).

+------+-------+-------------------------+------------------------------+------------------------------+
| No.  | Seed  | Mutant                  | Behaviour broken             | Check added or sharpened     |
+======+=======+=========================+==============================+==============================+
| 9    | 2     | die B lane 4 FIFO, read | The FIFO takes a 33rd byte   | test=resets, overflow sweep: |
|      |       | pointer synchronizer    | over its oldest entry before | PEAK_FILL is cleared before  |
|      |       | output bit 0 stuck at 1 | it reads full, so a byte is  | each lane overflows on both  |
|      |       |                         | lost without a stop          | dies, and must then show     |
|      |       |                         | (specification, sections 3.1 | FIFO_DEPTH or up to two      |
|      |       |                         | and 6.2).                    | bytes less for each die. It  |
|      |       |                         |                              | read 33.                     |
+------+-------+-------------------------+------------------------------+------------------------------+
| 23   | 2     | die A lane 0 FIFO,      | PEAK_FILL reports an         | test=xcheck: PEAK_FILL reads |
|      |       | occupancy bit 1         | occupancy that the FIFO      | 0 after the core reset and   |
|      |       | inverted                | never held (interface,       | the bring-up, before any     |
|      |       |                         | section 6). A stopped        | byte has been sent. It read  |
|      |       |                         | domain's FIFOs are held      | 2.                           |
|      |       |                         | clear (specification,        |                              |
|      |       |                         | section 3.2).                |                              |
+------+-------+-------------------------+------------------------------+------------------------------+
| 6    | 3     | die B domain control    | A start in test mode reaches | test=testclock: 45 ring      |
|      |       | takes the live level,   | RUNNING, where it must stay  | beats after a start in test  |
|      |       | not its rise, as the    | in STARTING (specification,  | mode, STATUS shows the       |
|      |       | restarted domain        | section 7.3). A start close  | domain STARTING. The run     |
|      |       |                         | behind a stop would release  | accepted RUNNING before. It  |
|      |       |                         | the FIFOs before the domain  | read RUNNING.                |
|      |       |                         | reset ends (section 3.2).    |                              |
+------+-------+-------------------------+------------------------------+------------------------------+
| 18   | 3     | die A toggle flop       | After a core reset with the  | test=xcheck: a start         |
|      |       | without reset           | read clock stopped, a start  | performed at once after a    |
|      |       |                         | is taken with no toggle seen | core reset, with both read   |
|      |       |                         | (specification, section 3.2, | clocks stopped before it,    |
|      |       |                         | interface, section 8.1).     | after an even and after an   |
|      |       |                         |                              | odd number of edges. STATUS  |
|      |       |                         |                              | must read 0001_0000. It read |
|      |       |                         |                              | 0001_0040.                   |
+------+-------+-------------------------+------------------------------+------------------------------+
| 106  | 3     | track 0 compare, burst  | Bursts of 64 bytes or more   | test=errors: one pair per    |
|      |       | run counter bit 6 stuck | are counted short and miss   | track with a burst of 65 to  |
|      |       | at 0                    | BURST (specification,        | 415 bytes against a          |
|      |       |                         | section 3.5, interface,      | BURST_LIMIT of 64, and one   |
|      |       |                         | section 3).                  | burst at the limit. Track 0  |
|      |       |                         |                              | sent no record.              |
+------+-------+-------------------------+------------------------------+------------------------------+

The survivors below stay. Each changes nothing at the ports that the
specification constrains, or shows only in a case that no input sequence
reaches.

+------+-------+-------------------------+---------------------------------------------------------+
| No.  | Seed  | Mutant                  | Reason                                                  |
+======+=======+=========================+=========================================================+
| 10   | 2     | track 7, the block on   | With SYNDROME_ENGINES at 8 (specification, section      |
|      |       | a pop in the cycle      | 9.4) every track shares its engine and pops only in its |
|      |       | after byte 479 removed  | turn, every second cycle (section 3.6). The next pop    |
|      |       |                         | after byte 479 can come in cycle 2 at the earliest,     |
|      |       |                         | where the raised request blocks it (section 3.5). The   |
|      |       |                         | block matters only at a setting above 8.                |
+------+-------+-------------------------+---------------------------------------------------------+
| 19   | 2     | die B toggle monitor    | In test mode the toggle flop leaves reset two clk_scan  |
|      |       | keeps its reset         | edges later after ``rst_core_n`` rises, and in func     |
|      |       | synchronizer in test    | mode nothing changes. The toggle reaches the core only  |
|      |       | mode                    | as the clock condition of a start (specification,       |
|      |       |                         | section 3.2). A start needs a CONTROL write, which is   |
|      |       |                         | taken only two clk_ring edges after ``rst_core_n``      |
|      |       |                         | rises and then needs its three beats and the write      |
|      |       |                         | handshake (interface, sections 5.2 and 9), so the core  |
|      |       |                         | has seen the toggle before any start arrives.           |
+------+-------+-------------------------+---------------------------------------------------------+
| 97   | 2     | die A locator arbiter   | Requests that meet are served from the other end of the |
|      |       | picks the last waiting  | rotation. The order of coinciding locator requests is   |
|      |       | lane instead of the     | free within the bound of 44 cycles (interface, sections |
|      |       | first                   | 7 and 8.2). A track has one request at most and needs a |
|      |       |                         | pair time before its next, so no track waits for more   |
|      |       |                         | than 15 others and the bound holds. test=instep passes  |
|      |       |                         | with the mutant.                                        |
+------+-------+-------------------------+---------------------------------------------------------+
| 5    | 3     | syndrome engine 5       | Bytes 0 and 1 of every pair load both codeword states   |
|      |       | (tracks 10 and 11),     | afresh (specification, section 3.6), so the power-up    |
|      |       | codeword state without  | value is never part of a request and reaches no port.   |
|      |       | reset                   |                                                         |
+------+-------+-------------------------+---------------------------------------------------------+
| 92   | 3     | track 10 compare keeps  | The second position is compared only when the codeword  |
|      |       | the last error position | counts exactly two errors (specification, section 3.7), |
|      |       | as the second           | and the second error is then the last. A count of one   |
|      |       |                         | compares the first position alone, and three or more    |
|      |       |                         | compare none.                                           |
+------+-------+-------------------------+---------------------------------------------------------+
| 108  | sign- | grader takes the        | No input sequence brings the grader a codeword flag     |
|      | off   | codeword flag without   | without its valid flag. A half arbiter sets its         |
|      |       | the valid flag as a     | codeword flag only when it loads codeword 1 behind a    |
|      |       | grade                   | codeword 0 that it holds, in the same load that keeps   |
|      |       |                         | it valid, and clears both when it empties. The centre   |
|      |       |                         | register takes the flag of the half that it takes from, |
|      |       |                         | which is low when no half is taken, and every later     |
|      |       |                         | stage copies valid and flag together. Both are cleared  |
|      |       |                         | by the core reset, and no port drives them. The flag    |
|      |       |                         | therefore implies valid in every reachable state.       |
+------+-------+-------------------------+---------------------------------------------------------+

4.2  Core Side
--------------

The mutant draws with seeds 2 and 3 on both configurations, and the sign-off
draw, left the survivors below in the slot table, the reference buffer and
banks, and the core registers. Each mutant was located in the RTL, and the
check that answers it was written from the behaviour that the specification
and the interface specification give. A mutant run is the bench built on the
draw's mutated netlist and run with ``+signoff_mutant=N``.

Each survivor is listed in the following table with the check that answers
it and the run of the bench that fails first on it. The table ends with the
survivors that stay, each with its reason.

=====  =========  ==========  ================================  ========================================  ====================  =========
No.    Draws      Unit        Behaviour broken                  Check added or sharpened, or reason it    Fails on the mutant   Unchanged
                                                                stays
=====  =========  ==========  ================================  ========================================  ====================  =========
2      s2 base,   slot table  Byte 0 of track 5's slot 3 also   test=errors, first phase: a pair is read  yes, errors: die A    yes
       s2 ECO                 takes slot 2 to READING when      only once the three slots after it hold   stops on a FIFO
                              slot 2 is READY, so its pair is   complete references (``full_reads``,      overflow
                              never read (specification,        ``slots_full``)
                              sections 3.4 and 5)
5      s2 base,   core        Every ring write clears           test=instep: PEAK_FILL is read again      yes, instep           yes
       s2 ECO     registers   PEAK_FILL (interface, sections 6  after a repeated SYM_LIMIT write and
                              and 8.2)                          must read the same (``peak_kept``)
22     s3 base    slot table  A pair ended early on any track   test=errors, first phase: four pairs      yes, xcheck first,    yes
                              also ends track 3's slot 1 while  ended early by the next pair number on    errors also
                              it receives (interface, section   every track, one in each slot
                              2)                                (``PLAN_SHORT``), with their records
                                                                after the next word 0
24     s2 base,   slot table  A pair ended early in track 5's   as for 22                                 yes, errors: the      yes
       s2 ECO                 slot 1 stays RECEIVING and sends                                            stream stalls until
                              no UNREAD record (interface,                                                the watchdog
                              section 2)
31     s3 base,   core        PEAK_FILL of die B takes the      test=resets, overflow sweep: PEAK_FILL    yes, resets           yes
       s3 ECO     registers   smaller of two lane groups        cleared before each lane and read after
                              (interface, section 6,            that lane of both dies ran full, each
                              specification, section 6.1)       field at least FIFO_DEPTH - 2
99     s3 base,   slot table  A pair of track 9 begun while     every run: the UNREAD record of a pair    yes, restart          yes
       s3 ECO                 its die is stopped stays READY    begun while its die is stopped must come
                              at word 59 and sends its record   within 100 cycles of its word 59 while
                              only at the next stop             every record is taken at once
                              (specification, sections 3.8 and
                              5)
13     s2 base,   reference   A word 0 taken in the cycle in    Stays. No port shows the cycle in which   no                    yes
       s2 ECO     buffer      which a start is taken is         a start is taken, because a write
                              compared instead of graded        reaches the core within five beats
                              UNREAD, so the boundary moves by  (interface, section 5.2) and STATUS is
                              one core cycle (interface,        read from a shadow up to 24 beats old
                              section 8.2)                      (section 5.3). The probed starts of
                                                                test=restart and test=resets check that
                                                                the boundary lies in the start window
                                                                and that no pair begun after a compared
                                                                one is graded UNREAD.
97     s3 base,   core        The write acknowledge is held     Stays. Where the reset meets the end of   no                    yes
       s3 ECO     registers   into the first core cycle of a    a write handshake, the ring node can see
                  (control)   core reset                        the handshake finished and take the next
                                                                write a few beats earlier after the
                                                                reset. Writes are allowed from two
                                                                clk_ring edges after rst_core_n rises
                                                                (interface, section 9), and the write in
                                                                flight was performed or dropped before
                                                                the reset either way (section 8.2).
101    sign-off   reference   Two reads of bank 7 in one cycle  Stays. Two reads of one bank may go in    no                    yes
                  bank        always serve track 15 first, the  either order (interface, section 8.2).
                  (control)   other one cycle later             The bank meetings of test=errors check
                                                                that both pairs are graded as the model
                                                                gives.
107    s2 base,   core        CUTS[15:0] loses bit 10, which    Stays. Each CUT record is a pair being    no                    yes
       s2 ECO     registers   shows only after 1,024 CUT        read at a stop (specification, section
                  (control)   records (interface, section 6)    5), so all 60 of its reference words are
                                                                taken first (interface, section 2).
                                                                1,024 of them need at least 61,440 core
                                                                cycles of reference stream, 512 us
                                                                simulated, about 10 s of the 40 s that
                                                                both benches may take.
=====  =========  ==========  ================================  ========================================  ====================  =========

The mutants were run again by the mutant check of the sign-off command on the
same draws, in runs mutants_base_s2, mutants_eco_s2, mutants_base_s3 and
mutants_eco_s3, and the failing run of mutant N is logged in
``build/signoff/RUN/mutants/runs/N.log``. In each of these runs the bench
passed on the unchanged RTL, as the last column gives. Mutant 22 fails
test=xcheck first in the order of the sign-off command, and test=errors fails
on it too when run alone with ``+signoff_mutant=22``. The PEAK_FILL check of
the overflow sweep also catches mutants 9 and 23 of the seed 2 draw (a read
pointer synchronizer and a fill bit of the front ends), which read a fill of
33 and 34 bytes.

The caught counts of the draws before and after these checks are given in the
following table (run mutants_core). The counts before are those of the same
draws on the bench of release 1.2. The sign-off draw was run on the final
bench (runs mutants_base_final and mutants_eco_final), the seeded draws before
the last changes of the faster bench came in.

==============  =================  ================  =================  ================
Draw            General, before    General, after    Control, before    Control, after
==============  =================  ================  =================  ================
base, seed 2    22 of 30           27 of 30          18 of 20           18 of 20
ECO, seed 2     22 of 30           27 of 30          18 of 20           18 of 20
base, seed 3    25 of 30           27 of 30          16 of 20           17 of 20
ECO, seed 3     26 of 30           27 of 30          16 of 20           17 of 20
base, sign-off  30 of 30           30 of 30          18 of 20           18 of 20
ECO, sign-off   30 of 30           30 of 30          18 of 20           18 of 20
==============  =================  ================  =================  ================

The bench that release 2.0 will lock, with the intake run and the scanner
and exact latency checks, gives the same counts and the same survivors in
the three draws on both configurations (run draws_03).

Mutant 4 of the sign-off draw grants both tracks of bank 3 in one cycle. It
was caught by the bank read meetings of test=errors, and survived in runs
mutants_base_s1 and mutants_eco_s1, where the faster bench met bank 3 at one
delay only and the new first phase had moved that meeting off the cycle in
which both tracks request. The bench now meets bank 3 at delays 2, 3 and 4
again, and test=errors catches mutant 4 in the sign-off draw.

The checks cost the simulated time below, against the faster bench without
them (run mutants_core, the same on both configurations).

==============================  ============  =========================================
Check                           Run           Simulated time added
==============================  ============  =========================================
Slots full, pairs ended early   errors        29 us of 240 us
PEAK_FILL after a write         instep        2 us of 67 us
PEAK_FILL after each lane       resets        -11 us of 427 us, as both dies now take
                                              each lane in step
UNREAD record deadline          all           none
==============================  ============  =========================================

===============
5  Speed Grades
===============

5.1  Figures at Both Speeds
---------------------------

The bench runs at the core period that the sign-off bench check passes, and
the read clocks and every cycle count of the bench follow it. Release 2.0
keeps every cycle count of the specification at 135 MHz, so the bench must
give the same figures at 7.407 ns. At commit 580e5a6, ``make bench-135``
wrote copies of both sign-off configurations and design descriptions with
clk_core at 7.407 ns and the read clocks at 21.78 ns, and ran the design and
bench checks on them. Main's configuration now sets those periods itself, so
the target is gone and CI's bench check runs at 7.407 ns. The figures of the sign-off
bench check of the testbench of commit 580e5a6 at both speeds are given in
the following table (runs bench_05 and bench_06).

=====================================  ===============  ===============  ===============  ===============
Figure                                 Release 1.1,     Release 1.1,     Release 1.2,     Release 1.2,
                                       8.333 ns         7.407 ns         8.333 ns         7.407 ns
=====================================  ===============  ===============  ===============  ===============
Runs passed                            10 of 10         10 of 10         12 of 12         12 of 12
cycles_per_track_byte                  2.9408           2.9408           2.9408           2.9408
record_latency_cycles                  12               12               12               12
Isolated pair ends checked at 12       74 of 74         69 of 69         74 of 74         69 of 69
Contended latency (instep run)         41               41               41               41
64 UNREAD records (instep run)         64 cycles        64 cycles        64 cycles        64 cycles
Sustained window (ns)                  14,127 to        13,683 to        14,127 to        13,683 to
                                       107,413          96,626           107,413          96,626
Bench check, idle machine              16.62 s          20.45 s          24.06 s          23.19 s
=====================================  ===============  ===============  ===============  ===============

At 8.333 ns every run that the bench had before prints the same log as
before the period was made a parameter, apart from the new lines, so no
decision of the bench moved. The times were taken on an idle machine, and
they move by about 20% from one run to the next.

5.2  Sustained Window
---------------------

The sustained traffic of the workload run begins when the last track to
start reads byte 0 of its first pair and ends when the first track to run out
of pairs reads byte 479 of its last pair. Both moments are taken at the pins,
and every track reads in between. The run prints them as ``FIGURE
sustained_start_ns`` and ``FIGURE sustained_end_ns``, rounded inwards to
whole ns, and fails when the end does not follow the start. The power of
the sustained traffic is taken over this window.

``+pairs_per_track=N`` sets the pairs per track of the workload run, at
least 4 and by default 8, which gives the recorded figures. Longer runs at
8.333 ns gave the windows below, the same on both releases.

===============  ==================  ==========  =====================  ===========
Pairs per track  Window (ns)         Run (us)    cycles_per_track_byte  Power (mW)
===============  ==================  ==========  =====================  ===========
8                14,127 to 107,413   112.7       2.9408                 62.32
12               14,127 to 154,453   159.6       2.9403                 62.63
16               14,127 to 201,493   206.8       2.9404                 62.78
===============  ==================  ==========  =====================  ===========

The power column is the power check of sign-off over the window, on the
release 1.2 layout at the typical corner, through copies of its
configuration with a power section (``make power-window``, run window_12).
The three figures lie within 0.75% of each other, so the window gives a
stable figure, and that of eight pairs is the baseline of the speed grade's
power goal. The released configurations keep the whole-run figure of
57.85 mW and the goal of 61.0 mW, which the sustained traffic exceeds.

5.3  Run Time
-------------

The simulated time and the processor time of each run are given in the
following table, before the change (commit 9e246e3) and for the testbench of
commit 580e5a6 at both speeds, on an idle machine (run bench_06). A run is
shorter at 7.407 ns where its length is set by core cycles and read beats,
and keeps its length where the ring, the 10 MHz read clock or clk_scan sets
it. The instep run is longer by the record scanner check and the intake run
is new.

=============  ==========  =============  ===============  ===============
Run            Before      Simulated us,  Time 1.1 (s),    Time 1.2 (s),
               (us)        8.333 / 7.407  8.333 / 7.407    8.333 / 7.407
=============  ==========  =============  ===============  ===============
workload       112.7       113 / 101      1.85 / 1.28      1.27 / 1.33
restart        472.9       473 / 420      3.75 / 3.86      4.72 / 4.20
instep         69.2        90 / 82        1.24 / 1.29      0.94 / 1.02
errors         319.2       319 / 287      2.89 / 3.80      4.95 / 3.16
resets         393.3       393 / 391      2.79 / 4.21      4.00 / 4.43
ringreset      99.0        99 / 96        1.06 / 1.34      1.10 / 1.47
backpressure   259.4       259 / 254      1.98 / 2.96      2.62 / 2.65
xcheck         58.6        59 / 52        0.45 / 0.71      0.59 / 0.62
testclock      143.7       144 / 144      0.22 / 0.24      0.32 / 0.33
margin         167.0       167 / 153      n/a              1.41 / 1.47
margin_resets  150.3       150 / 136      n/a              1.58 / 1.92
intake         n/a         54 / 49        0.39 / 0.76      0.58 / 0.59
total                                     16.62 / 20.45    24.06 / 23.19
=============  ==========  =============  ===============  ===============

The processor time of one run moves by up to a factor of 1.7 between the two
benches, which run the same cases on RTL that differs only by the margin
counter, so a
single figure is good to about 20% only. The bars of the sign-off bench
check of release 2.0 are 30 s for the release 1.2 bench, which becomes the
only bench of that release, and 40 s for the release 1.1 bench. Both are
met at both speeds, against 17.25 s and 23.38 s before the change (run
recheck_12).
