.. ============================================================================
.. spec.rst  -  Dibang-RWV block specification
.. ============================================================================

##############################
Dibang-RWV Block Specification
##############################

=========
1  Design
=========

Dibang-RWV is the read-while-write verify grader of a 16-track tape drive
controller. As the trailing read elements return the bytes just written, the
block compares each byte with the reference byte that the formatter sent,
computes the syndromes of each Reed-Solomon codeword from the read-back bytes,
and places up to two errors per codeword with a shared closed-form locator.
A pair that passes sends nothing. A pair that exceeds a threshold, whose
locator result disagrees with the compare, or that a domain stop cut or left
unread, is reported to the formatter in a 32-bit rewrite record.

The block is one flat level, ``dibang_rwv``, in IHP SG13G2. It runs its
grading logic on a 135 MHz core clock and holds the reference data in eight
single-port SRAMs (RM_IHPSG13_1P_512x64_c2_bm_bist). Each of the two read
channels keeps its own clock, which stops and restarts while the rest of the
block runs. Thresholds, counters and domain commands sit on the controller's
register ring. This specification describes release 2.1, the 135 MHz speed
grade of release 1.2, with the same function, ports and registers
(section 10). Release 2.1 replaces release 2.0, whose formatter intake
(section 3.3) it repairs.

The block contains the units below.

=========================  ==================  ===================  ==========================================
Unit                       Instances           Clock                Function
=========================  ==================  ===================  ==========================================
Read-back front end        2 (A west, B east)  clk_rda or clk_rdb,  pin registers, eight track FIFOs, clock
                                               clk_core             root with scan mux and gate
Domain control             2                   clk_core             stop and start, domain reset, gate enable
Reference buffer           1 (eight banks)     clk_core             formatter intake, bank arbiters, capture
                                                                    and word registers
Slot table                 1 (64 slots)        clk_core             pair framing, stop and start marking,
                                                                    record scanner
Track and compare          16                  clk_core             pop control, compare, counts, burst
Syndrome engine            SYNDROME_ENGINES    clk_core             ten syndromes per codeword
Locator                    1                   clk_core             closed-form placement of up to two errors
                                                                    and the agreement check
Grader and grading queue   1                   clk_core             causes against thresholds, 16-entry queue
Ring node                  1                   clk_ring, clk_core   framing, register access, shadows
=========================  ==================  ===================  ==========================================

The data of one track flows from the pins through its FIFO to the track's
byte register. The compare and the syndrome engine take the byte in the next
cycle, and at the end of each pair the track hands its syndromes and compare
results to the locator. The grader combines the locator outcome with the
compare and the thresholds, writes the cause into the pair's slot, and the
record scanner moves every nonzero cause into the grading queue.

==============
2  Data Format
==============

2.1  Code
---------

The code parameters below are fixed for the RTL, the reference model and the
testbench alike.

===================  =========================================================
Item                 Value
===================  =========================================================
Field                GF(2^8), p(x) = x^8 + x^4 + x^3 + x^2 + 1 (0x11D)
Primitive element    alpha = 0x02
Code                 RS(240,230), ten check bytes, minimum distance 11
Generator            g(x) = (x - alpha^0)(x - alpha^1) ... (x - alpha^9)
Byte position        n = 0 to 239, n = 0 sent first, coefficient of x^(239-n)
Data and check       n = 0 to 229 data, n = 230 to 239 the remainder of
                     d(x) x^10 mod g(x)
Locator value        X = alpha^(239-n), a valid position only if log X <= 239
Syndromes            S_j = r(alpha^j), j = 0 to 9
===================  =========================================================

2.2  Pairs and Words
--------------------

Each track's codewords are byte-interleaved two ways, so that a burst splits
between them. The pair and word layout is given in the following table.

===================  =========================================================
Item                 Value
===================  =========================================================
Pair                 480 bytes, pair byte b = 0 to 479
Codeword of byte b   b mod 2 (even bytes belong to codeword 0)
Position of byte b   n = b div 2
Word                 w = 0 to 59, holding pair bytes 8w to 8w+7
Byte lane            byte 8w+k in bits [8k+7:8k] of word w
Pair number          16 bits, carried with every word of the pair
===================  =========================================================

The read channel returns the same 480 bytes in the same order, one byte per
track per beat. The formatter sends a pair as 60 words of 64 bits.

=====================
3  Units and Pipeline
=====================

3.1  Read-Back Front Ends
-------------------------

Each front end takes the eight tracks of one read-channel die. Track t of die
A arrives in bits [8t+7:8t] of ``rda_data`` with its own valid bit, and die B
carries tracks 8 to 15 in the same way. Data and valid are registered at the
pins on the gated read clock. At the next read edge every byte whose valid
was high is written into its track's asynchronous FIFO (``rwv_async_fifo``,
FIFO_DEPTH bytes, Gray-coded pointers). Each entry of the FIFO storage has
its own test-enabled clock gate, enabled when a write is taken and the write
pointer addresses that entry, so an entry's registers see a clock edge only
when they are written and need no enable logic. The storage registers keep
their reset, because the track's byte register loads the FIFO head in every
core cycle, and an entry that was never written would otherwise be unknown
there in four-state and gate-level runs.

The core side sees the write pointer through a two-flop synchronizer and
pops the head byte of each lane. It also reports the occupancy of each lane
as the synchronized write pointer minus the read pointer. A valid byte that
finds its FIFO full is dropped and sets a sticky overflow flag, which stops
the domain because pair framing is lost. The margin on which that stop relies
is given in section 6.2.

The root of each read clock holds a clock mux for scan followed by a
test-enabled clock gate. A toggle flop on the ungated clock changes at every
rising edge, so the core can tell that the clock is running before the gate
is opened.

3.2  Domain Control
-------------------

Each die has one domain control in the core. Its state is STOPPED (the reset
state), STARTING or RUNNING. The outcome of every command in every state is
given in the interface specification, section 8.

A start is taken in STOPPED only with the lock pin high and a rising edge of
the ungated read clock seen in the last 32 core cycles. The start then runs
as follows:

1. The gate enable is set and passes a two-flop synchronizer on the ungated
   read clock, which opens the gate.
2. The domain reset is released by a two-flop synchronizer on the gated
   clock, two edges after the gate opens.
3. The core sees the released reset through a two-flop synchronizer, enters
   RUNNING and releases the read side of the eight FIFOs.

A domain is stopped by a ring stop command, by loss of lock, by a FIFO
overflow, or by loss of its clock. A FIFO overflow counts only in RUNNING,
where its synchronizer has been cleared by the domain reset since the last
stop. Loss of clock is the absence of any rising edge of the ungated read
clock for 32 core cycles (237 ns) while STARTING or RUNNING. At the slowest
read clock of 10 MHz a rising edge comes once per period, every 13.5 core
cycles, so the timeout spans more than two read clock periods. In the first
cycle of STOPPED the gate enable is cleared and the domain reset asserted,
both asynchronously from the core register, the FIFO read side is held
clear, and the track byte counters return to pair byte 0.

3.3  Reference Buffer and Banks
-------------------------------

Bank b holds tracks 2b and 2b+1, so each SRAM output feeds only two compare
units. The word address is {track bit, slot[1:0], word[5:0]}. Words 0 to 59
of a slot hold the pair and words 60 to 63 are unused, so the buffer holds
4 x 16 x 60 = 3,840 of its 4,096 words.

Every formatter input is registered at the south pins by an input stage.
From there a word moves into one of three pool entries, from which one word
per cycle is written into its slot. The input stage and the pool hold at
most three words, because ``fmt_ref_ready`` is driven from a flop that is
set only while at most two will be held after the edge. The word in the
input stage therefore always finds a free entry, and the stream runs at one
word per cycle. The input stage adds one cycle between the port and the slot
table. The intake lies outside the record latency of section 4. A word is
marked UNREAD when its domain is stopped at its acceptance or at any time
before it reaches the slot table, and the mark travels with the word through
the input stage and the pool.

The formatter's input and output delays stay at 3.3 ns, so a formatter path
has 7.407 - 3.3 = 4.1 ns inside the block, 3.9 ns after the setup
uncertainty, against 5.0 ns at 120 MHz. The input stage leaves only the pin
wire and a register setup in that budget for the reference inputs, and the
outputs come from registers. ``fmt_rec_ready``, which the grading queue uses
in the same cycle, had +0.935 ns through 11 levels in the placed trial
(run trial_135).

For each track the slot table keeps registered copies of the write pointer,
an open flag, a receiving flag and the pair number of the receiving slot. The
open flag is set while the slot at the write pointer is FREE and no longer
queued (section 3.4). Every copy is loaded at the edge of the slot states
from their next-state logic, so it never lags the slots. Three events free
the slot at the write pointer and set the open flag: a grade with an empty
cause mask, the scanner's release of a GRADED slot, and the skip of an UNREAD
slot that has already sent its record. The pop of byte 0 moves a slot from
READY to READING and frees nothing.

A pool entry can be taken when its bank is free, no older entry of its track
is in the pool, and its word either continues the track's receiving slot or
starts a pair in an open slot. Of those entries the oldest is taken. Words
of one track therefore keep their order, and a word 0 that waits for a free
slot at its track's write pointer is passed by the words of other tracks.
While such a word waits, ``fmt_ref_ready`` is held low, and it rises at the
edge after the word is taken. No lookup of the slot table lies in the cycle
of the take beyond the registered flags, because the choice is made in two
steps:

1. As a word enters the pool, its pair number is compared with the copy of
   its track's receiving pair number, and the result is held with the word.
   A word that enters as a word of its own track opens a slot is compared
   with the pair number of that word instead, because the copy is loaded
   only at that edge. A word that waits is compared again whenever a word of
   its track opens a slot.
2. In every cycle the take of each entry is a select from registered bits. A
   word whose pair number matched continues the slot while the track's
   receiving flag is set, and any other word starts a pair once the track's
   open flag is set. A waiting word 0 is therefore taken in the cycle after
   its slot frees (interface specification, section 8.2).

The latest cycle of the interface specification, section 2, follows from
the ready rule and the bank arbiter below. A feeder is granted a read at
most once in three cycles, so each bank has a cycle without a read in any
three consecutive cycles, and in that cycle its write register empties and
can be loaded again. A word taken at the pins in cycle c was offered
while at most two older words were held, so the older of them is in the
pool by cycle c and the other by cycle c + 1. In the worst case all three
go to one bank whose write register is full, and they are taken by the
ends of cycles c + 2, c + 5 and c + 8.

Each bank has one arbiter for its single port. A read has priority over a
write, and the write waits in the bank's write register. The data of a read
issued in cycle t is captured at the next edge in registers placed along the
SRAM pin edge, and loaded into the track's 64-bit word register one cycle
later. The read path has no logic, and its budget at the slow corner is
given below.

==============================================================  ==============
Term                                                            ns
==============================================================  ==============
Core period                                                     7.407
Setup uncertainty                                               -0.222
Setup of the capture register                                   -0.327
SRAM clock-to-output with the 5% late derate (run trial_135)    -6.792
Slack with the SRAM and the capture register clocked together   +0.066
Capture clock later than the SRAM clock (section 8.4)           +0.2 to +0.3
Slack as planned                                                +0.27 to +0.37
==============================================================  ==============

At 120 MHz the same path kept 0.96 ns with both clocked together. A read
over two core cycles would gain a whole period, but it needs a multicycle
exception with its proof and one more cycle of lead in the word feeder, so
it is not used. The SRAM input hold at the slow corner is about 1 ns and
must be covered by the hold budget of the write and address registers.

Every SRAM is instantiated through ``rwv_sram``, with A_DLY tied high, A_BM
all ones and the BIST pins tied off.

3.4  Slots
----------

Each track has four slots, allocated in order by a write pointer and read
back in order by a read pointer. A slot holds its state, an UNREAD bit, a
queued bit, the pair number from its word 0 and its cause mask. Its states
and transitions are given in section 5.

The cause mask is written only by the intake (cleared at allocation, set to
UNREAD at an early end or at word 59 of an UNREAD pair), by a stop and by the
grade, never by the record scanner. Each slot's 5-bit cause field is therefore clocked through a clock
gate of its own, enabled by those events (section 7.1). The state fields
stay ungated, because the scanner releases the picked slot in the cycle of
its pick, and a gate there would end the scanner's path on an early-clocked
gate enable.

A slot is queued from its allocation until the read pointer has passed it,
by the pop of its byte 0 or by a skip. The read pointer skips a slot that is
marked UNREAD, and byte 0 of the track waits while a skip is due. A slot is
allocated again only when it is FREE and no longer queued, which is the
open flag of section 3.3. An UNREAD slot that has already sent its record
therefore stays out of use until the read pointer passes it. Without this rule the write pointer can overtake the read
pointer after a restart, and every later pair of the track is compared with
another pair's reference.

Pair framing uses the pair number. A word whose pair number differs from that
of the track's receiving slot ends that slot early, with cause UNREAD, and the
word is taken as word 0 of the next slot. The early end takes effect only when
that word is taken, which waits while the next slot is not free.

After a core reset the first word of each track is taken as word 0. A
formatter that resumes in mid-pair is therefore re-framed at its next pair.
The partial pair sends its UNREAD record when the track's next word 0
arrives, and if no further pair comes on that track, its slot is held until
the next core reset.

Read-back of a track is matched with the slot at the read pointer, which must
be READY and not marked UNREAD. Slots marked UNREAD leave through their
record.

3.5  Tracks and Compare
-----------------------

A track pops its FIFO head when all of the following hold: the domain is
RUNNING, the head is valid, the track has its engine turn, the reference word
of the byte is in the word register, for byte 0 the slot at the read pointer
is READY and not marked UNREAD, and the track is not waiting for the locator
grant of its previous pair.

Byte 0 of a pair waits from the pop of byte 479 of the previous pair until the
cycle after that pair's grant. The request is raised only in cycle 2, so a
pop in cycle 1 would overwrite the compare results of the previous pair while
its byte 479 is still in the compare. The pipeline of a track is shown below.

=====  ====================================================================
Cycle  Stage
=====  ====================================================================
0      byte popped into the track's byte register, byte counter advanced
1      compare, symbol-error count, burst tracking and syndrome update
2      at byte 479, codeword results final and the locator request raised
=====  ====================================================================

A byte is in error when the read byte differs from the reference byte. For
each codeword c the compare keeps count[c] (8 bits, 0 to 240) and the
positions n of its first two errors, pos[c][0] and pos[c][1]. The burst is the
longest run of consecutive error bytes in pair byte order across both
codewords (9 bits, 0 to 480). All of this finishes in the one cycle after the
pop.

3.6  Syndrome Engines
---------------------

An engine updates the ten syndromes of a codeword by Horner's rule, one byte
per cycle, and keeps the syndromes of both codewords of every track that it
serves.

.. math::

   S_j \leftarrow r_0 \ \text{(first byte)}, \qquad
   S_j \leftarrow S_j \cdot \alpha^j \oplus r_n \ \text{(later bytes)},
   \qquad j = 0 \ldots 9

SYNDROME_ENGINES (E, 8 to 16) sets the number of engines. Engine e, for
e = 0 to 15 - E, serves the two tracks of bank e on alternate cycles, and the
remaining engines serve one track each, in track order. The RTL takes every
value from 8 to 16, but at 135 MHz only E = 8, where every track shares its
engine, keeps the overflow margin of section 6.2. A shared engine gives
each of its tracks a byte every second cycle, which is the lowest drain rate
allowed (section 9.2). The turn changes in every cycle from the release of
the core reset, so the two tracks of a shared engine take opposite phases
that never move. After byte 479 the engine holds the final syndromes until
the locator takes them, and the track's FIFO absorbs the wait.

3.7  Locator
------------

The locator takes one codeword per cycle through five register stages (L1 to
L5). The work may be split among the stages in any way, but the latency is five
cycles. It places up to two errors in closed form without a Chien
search, as in the direct location used for short Reed-Solomon codes [1]. The
outcome of a codeword is decided in the order below.

NONE
   All S_j are zero.

ONE at X
   S_0 is nonzero, X = S_1 / S_0 is nonzero, S_(j+1) = X S_j for j = 0 to 8,
   and log X <= 239. The position is n = 239 - log X.

TWO at X_1, X_2
   The following values are formed.

   .. math::

      D = S_0 S_2 + S_1^2, \qquad
      \sigma_1 = \frac{S_0 S_3 + S_1 S_2}{D}, \qquad
      \sigma_2 = \frac{S_1 S_3 + S_2^2}{D}

   D, sigma_1 and sigma_2 must be nonzero, and the recurrence
   S_(j+2) = sigma_1 S_(j+1) + sigma_2 S_j must hold for j = 0 to 7. The roots
   of z^2 + sigma_1 z + sigma_2 are found with z = sigma_1 y, where
   y^2 + y = sigma_2 / sigma_1^2 is solvable only if the trace of the right side
   is zero, and y then follows from a fixed GF(2) linear map. The roots are
   X_1 = sigma_1 y and X_2 = sigma_1 (y + 1), and both must have log <= 239.
   The magnitudes e_1 = (S_1 + X_2 S_0) / sigma_1 and e_2 = S_0 + e_1 must be
   nonzero. The two positions are reported in increasing order of n.

FAIL
   Any other syndrome set.

Because the solution must satisfy all ten syndromes and the code distance is
11, every pattern of three to eight errors gives FAIL.

The locator agrees with the compare for a codeword when one of the following
holds, and otherwise reports a disagreement:

* count = 0 and NONE,
* count = 1 and ONE at pos[c][0],
* count = 2 and TWO at pos[c][0] and pos[c][1],
* count >= 3 and FAIL.

A nonzero syndrome with no compare error, for example from a corrupted
reference, is a disagreement.

Each die has a round-robin arbiter over its eight tracks
(``rwv_locator_arbiter``), which passes codeword 0 and then codeword 1 of the
granted track. The two half arbiters alternate at the locator's centre
register.

3.8  Grader and Grading Queue
-----------------------------

The grader forms the pair's cause mask when codeword 1 leaves the locator and
writes it into the pair's slot. It sets SYMBOLS when either codeword counts
more errors than SYM_LIMIT, BURST when the burst exceeds BURST_LIMIT, and
DISAGREE when the locator disagrees with the compare in either codeword. The
cause bits and the record format are given in the interface specification,
section 3, together with CUT and UNREAD, which the slot table sets.

The grader also compares the larger of the two codeword counts with
WARN_LIMIT in the grade cycle, from the same counts that SYMBOLS uses. A
pair lies in the margin when that count exceeds WARN_LIMIT and SYMBOLS is not
set. The margin flag is registered beside the grade event that PAIRS counts,
and WARN_PAIRS counts it at the same edge, so the flag and the event always
belong to one pair. WARN_LIMIT and WARN_PAIRS sit in the core register block
with the other registers and reach the ring through its snapshot and two
more shadows (interface specification, section 6).

The record scanner takes one graded slot with a nonzero cause per cycle, in
rotating order, and moves it into the 16-entry grading queue, which drives
the formatter record port. The slots are numbered four times the track plus
the slot (0 to 63). A search starts at the slot after the one that was moved
last and wraps at 63, and after a core reset it starts at slot 0.

The search start is held as a 64-bit rotation mask of the slots at and
above it. The mask is a register, decoded from the new start in the cycle in
which a record is moved, so no decode of the start lies on the search. One
parallel priority search over the GRADED slots ranks the masked slots ahead
of the others, and its one-hot result takes the pair number and cause of the
picked slot by an and-or select. Search, select and the write into the queue
finish in cycle 11 of section 4, so the restructuring adds no cycle. A record
waits in its slot while the queue is full and is never dropped, so the slot
stays occupied until the record is queued.

3.9  Ring Node
--------------

The ring node forwards the 16-bit beats of the register ring with one
clk_ring cycle of latency and serves the frames addressed to it. Reads are
answered from ring-domain shadows, which the core refreshes continuously
through a four-phase handshake, so the ring never waits for the core. Writes
pass to the core through a second four-phase handshake whose address and data
registers have no reset and load only while the channel is idle. The frame
format, the register map and the reset rules are given in the interface
specification, sections 5 and 6.

=================
4  Record Latency
=================

The record latency is counted from the cycle in which the pair's last byte
is popped from its FIFO. Without another pair competing, it is budgeted as
follows.

=====  =====================================================================
Cycle  Stage
=====  =====================================================================
0      byte 479 popped into the track's byte register
1      compare, count, burst and syndrome update
2      codeword results final, locator request raised
3      half arbiter holds codeword 0
4      centre register at the locator holds codeword 0, codeword 1 follows
5-9    locator stages L1 to L5 (codeword 1 one cycle behind)
10     pair graded against the thresholds and written to its slot
11     record scanner moves the record into the queue
12     record valid at ``fmt_rec_data``
=====  =====================================================================

The budget of 12 cycles leaves one cycle of margin to the limit of 13. The
figure measured by the testbench is given in section 9.3.

The locator takes one pair every two cycles. The eight tracks of a die share
one beat, so pair ends that coincide are normal. With all 16 pairs ending in
one cycle, the last pair waits for 15 others, and its record is valid within
12 + 2 x 15 + 2 = 44 cycles. The last two cycles cover the alternation of the
half arbiters. The bound holds for any pattern of pair ends, because each
track has at most one request outstanding. The record scanner and the
grading queue also carry the UNREAD records of early ends and of pairs begun
while their domain is stopped, one per cycle, so each such record sent
between the pop and a graded record can hold that record back by one cycle
(interface specification, section 7).

==============
5  Slot States
==============

A slot is in exactly one state and sends at most one record. The transitions
are listed in the following table. Stop marking applies to the eight tracks
of the stopped domain in the first cycle of STOPPED.

==========  ===========================================  ==========  =========
From        Event                                        To          Record
==========  ===========================================  ==========  =========
FREE        word 0 accepted at the write pointer, read   RECEIVING   none
            pointer past the slot
RECEIVING   word 59 accepted, UNREAD clear               READY       none
RECEIVING   word 59 accepted, UNREAD set                 GRADED      UNREAD
RECEIVING   word with another pair number                GRADED      UNREAD
RECEIVING   stop of the domain                           RECEIVING   sets
                                                                     UNREAD
READY       byte 0 popped                                READING     none
READY       stop of the domain                           GRADED      UNREAD
READING     byte 479 popped                              GRADING     none
READING     stop of the domain                           GRADED      CUT
GRADING     grade with an empty cause mask               FREE        none
GRADING     grade with a nonzero cause mask              GRADED      mask
GRADED      record moved into the queue                  FREE        sent
any         core reset                                   FREE        none
==========  ===========================================  ==========  =========

The queued bit of section 3.4 is set when the slot is allocated and cleared
when the read pointer passes the slot, whatever its state. A FREE slot that is
still queued is not allocated.

A slot whose word 0 is accepted while its domain is STOPPED gets the UNREAD
bit. A slot begun while the domain is STARTING or RUNNING is eligible for
compare. A word accepted in the cycle in which a start is taken still sees
STOPPED. A pair in GRADING is not touched by a stop, and neither is a pair
whose locator request is still waiting. Its engine state and request are kept
and it is graded normally. A stop clears the compare and engine state and the
locator request of a READING pair in the cycle of the stop.

=============
6  FIFO Depth
=============

6.1  Depth
----------

FIFO_DEPTH is derived from the worst normal case, all 16 pairs ending in one
cycle, with the read clocks at 21.78 ns (section 7.1). A read clock then
delivers one byte per 21.78 / 7.407 = 2.94 core cycles, the ratio of release
1.2 (24.5 / 8.333), so every term below is counted in core cycles as before.
The last track to be granted pops no byte of its next pair until its request
is taken, and its write side sees the freed entries only after the read
pointer has crossed back. The time in which the
write side of that track sees no entry freed is counted below.

=================================================================  ===========
Term                                                               Core cycles
=================================================================  ===========
Compare, request, arbiter and centre register (cycles 1 to 4)      4
Fifteen pairs ahead at the locator, two codewords each             30
Alternation of the half arbiters                                   2
Own two codewords taken, grant and first pop                       2
Read pointer synchronization, two read clock edges                 6
Total                                                              44
=================================================================  ===========

At most floor(44 / 2.94) + 1 = 15 bytes arrive in 44 cycles. At most two bytes
of the next pair are already in the FIFO at cycle 0, because the core pops a
byte within about three cycles of its arrival. The peak occupancy seen by the
write side is therefore 2 + 15 = 17 bytes.

Four entries must stay free, so the depth must be at least 17 + 4 = 21, and
the next power of two is 32. At FIFO_DEPTH = 32 the peak leaves 15 entries
free, which absorbs another 44 cycles of locator wait. A depth of 16 cannot
keep four entries free in this case. Once popping resumes, the FIFO drains by
at least 1/2 - 1/2.94 = 0.16 bytes per cycle and is empty again within about
110 cycles, against a pair time of 480 x 2.94 = 1,411 cycles.

The PEAK_FILL register reports the core-side view of the occupancy, which is
up to two bytes lower than the write side's.

6.2  Overflow Margin
--------------------

A byte is lost only when the write side sees its FIFO full, and the FIFO goes
on taking the bytes that follow it. The overflow stop is therefore safe only
if every byte popped before the stop takes effect is older than the lost byte.
Otherwise a later byte is taken as the next byte of the pair and can complete
it with shifted data.

The write side sees the read pointer two read clock edges late, so the bytes
ahead of the gap are FIFO_DEPTH less the pops of that time. The overflow flag
reaches domain control through a two-flop synchronizer, and the pops of the
die stop at the latest at the fourth core edge after the loss, when the domain
is STOPPED and the pair being read is cut. A track with an engine of its own
pops at most once per core cycle. With one more edge counted for a
synchronizer that resolves late, a read period T_r and a core period T_c,
that track makes at most floor(2 T_r / T_c) + 2 pops that the write side has
not seen, and at most 4 before the stop. A track on a shared engine pops at
most every second cycle, which halves both counts, rounded up. The stop is
safe while the bytes ahead of the gap are at least the pops before the stop.

The margin at both ends of the read clock range is given in the following
table for both core clocks.

==========  ==========  ======  ===================  ==============  ===============  =====
Core clock  Read clock  Engine  Pops not seen by     Bytes ahead of  Pops before the  Safe
                                the write side       the gap         stop
==========  ==========  ======  ===================  ==============  ===============  =====
120 MHz     24.5 ns     own     5 + 2 = 7            25              4                yes
120 MHz     100 ns      own     24 + 2 = 26          6               4                yes
135 MHz     21.78 ns    own     5 + 2 = 7            25              4                yes
135 MHz     100 ns      own     27 + 2 = 29          3               4                no
135 MHz     100 ns      shared  15                   17              2                yes
==========  ==========  ======  ===================  ==============  ===============  =====

A track with its own engine is safe only while floor(2 T_r / T_c) is at most
26, that is while T_r is below 13.5 core periods. That bound is 112.5 ns
(8.9 MHz) at 120 MHz but 100.0 ns at 135 MHz, so at 10 MHz such a track is
one byte short. With E engines, 2E - 16 tracks have an engine of their own,
so every setting from 9 to 16 has at least two tracks that fail at 10 MHz.
With SYNDROME_ENGINES at 8 every track shares its engine, and a shared
track is safe at every read period below 29.5 core periods (218 ns,
4.6 MHz), where its 30 unseen pops leave just the 2 bytes that the stop
needs.

===========================
7  Clocks, Resets and Modes
===========================

7.1  Clocks
-----------

The clocks are listed in the following table. The setup uncertainty given is
3% of the period in the specification's limits, the hold uncertainty is 50 ps,
and each port is named after its clock.

=========  ==============  ===========  ===========  ==============================
Clock      Frequency       Constrained  Uncertainty  Source and edge
=========  ==============  ===========  ===========  ==============================
clk_core   135 MHz         7.407 ns     0.222 ns     chip tree, south
clk_rda    10 to 45 MHz    21.78 ns     0.667 ns     read channel A, west
clk_rdb    10 to 45 MHz    21.78 ns     0.667 ns     read channel B, east
clk_ring   25 MHz          40 ns        1.2 ns       register ring, north
clk_scan   25 MHz          40 ns        1.2 ns       test pin, north, shift only
=========  ==============  ===========  ===========  ==============================

A read clock follows tape speed and can run slightly fast, so the read clocks
are constrained and simulated at 2.94 core periods, 21.78 ns, which is 2%
above 45 MHz. Their setup uncertainty stays at 0.667 ns, 3% of the 22.222 ns
period of 45 MHz in the specification's limits. The flops of each domain are
counted in section 7.4.

Every clock passes a clock mux (``rwv_clock_mux``) at its root, which selects
clk_scan when ``test_mode`` is high. The read clocks then pass a test-enabled
root gate (``rwv_clock_gate``, an sg13g2_slgcp_1 with the gate enable on
GATE and ``scan_en`` on SCE). clk_core and clk_ring have no root gate and
never stop.

Below the roots, synthesis infers a test-enabled clock gate of the same cell
for every group of eight or more register bits with a common enable (1,185 in
release 1.2, 1,159 of them on clk_core). No synchronizer is gated.
Synthesis ties the test enable of an inferred gate low, and the layout flow
joins each one to ``scan_en``, so every gate is open while the chains shift.

In each read domain, every 8-bit entry of the FIFO storage is clocked through
a gate of its own below the root gate, 256 per domain, instantiated in the
RTL with ``scan_en`` on SCE (section 3.1). A restarted domain opens its root
gate while the domain reset holds every write pointer and valid bit low, so
the first edges of the fresh tree write no entry.

The slot table clocks the 5-bit cause field of each slot through a gate of
its own, 64 gates in all, instantiated in the RTL through ``rwv_clock_gate``
with ``scan_en`` on SCE (section 3.4). The state fields stay ungated.

All functional clocks are asynchronous to each other. Every crossing is one of
the following: a two-flop synchronizer (``rwv_sync``), a Gray-coded FIFO
pointer, a reset synchronizer (``rwv_reset_sync``), or data held stable under
a four-phase handshake. Every path of a crossing, and every path from an
asynchronous input to its first synchronizer stage, is bounded to one core
period, 7.407 ns. The worst of them took 3.48 ns in the placed trial at
135 MHz (run trial_135).

7.2  Resets
-----------

Two resets enter the block. ``rst_core_n`` resets the core domain and, through
the domain controls, both read domains. ``rst_ring_n`` resets the ring domain
alone. Both are asserted asynchronously and released through a two-flop
synchronizer. The core reset net is as large as the clock net, so it is
distributed as a buffered tree and its recovery is timed at 135 MHz. The stop
of a read domain is that domain's reset.

The core reset is released by one stage for the whole core, not by one stage
per band and one for the centre as planned, because the buffered tree of a
single stage meets recovery. At 120 MHz the worst recovery slack at the slow
corner was +3.06 ns on the final layout of release 1.1 (run record_11). The
placed trial at 135 MHz, with the netlist mapped for 6.84 ns, gave +1.215 ns
on the flow's estimate after global routing (run trial_135).

The effect of each reset on its own is given in the following table. While the
logic behind a port is in reset, that port accepts no transfer.

+----------------+-----------------------------+-----------------------------+-----------------------------+
| Event          | Core domain                 | Read domains                | Ring domain                 |
+================+=============================+=============================+=============================+
| ``rst_core_n`` | slots free, queue empty,    | both STOPPED, gates closed, | shadows invalid, core       |
|                | thresholds and counters to  | domain resets asserted      | register accesses not       |
|                | reset values,               |                             | acknowledged, forwarding    |
|                | ``fmt_ref_ready`` and       |                             | continues                   |
|                | ``fmt_rec_valid`` low       |                             |                             |
+----------------+-----------------------------+-----------------------------+-----------------------------+
| ``rst_ring_n`` | unchanged, a write in       | unchanged                   | framing reset, shadows      |
|                | flight done whole or not    |                             | invalid, ``ring_out_valid`` |
|                | at all                      |                             | low until the first idle    |
|                |                             |                             | input beat                  |
+----------------+-----------------------------+-----------------------------+-----------------------------+
| Stop of one    | slots of its eight tracks   | that domain's reset         | unchanged                   |
| read domain    | marked (section 5), FIFO    | asserted and its gate       |                             |
|                | read side held clear        | closed, the other domain    |                             |
|                |                             | runs on                     |                             |
+----------------+-----------------------------+-----------------------------+-----------------------------+

Configuration lives in the core domain, so a ring reset leaves grading
unchanged.

7.3  Modes
----------

The block has two modes, set as follows.

=====  =============  ===========  =================================================
Mode   ``test_mode``  ``scan_en``  Clocks
=====  =============  ===========  =================================================
func   0              0            clk_core, clk_rda, clk_rdb, clk_ring
shift  1              1            clk_scan at all four root muxes, 25 MHz
=====  =============  ===========  =================================================

In shift mode every clock gate is open, the reset synchronizers are bypassed
so that every asynchronous reset pin follows its reset port, and the domain
resets of the read clocks follow ``rst_core_n``. clk_scan reaches the four
root muxes with matched arrival, so that the registers at the scan ports sit
near the mean arrival. The measured arrivals are given in section 8.4.

Test mode is meant for shifting and capture, not for grading. Because the
domain resets follow ``rst_core_n`` in test mode, the domain's ``live_raw``
flop is already set when a start command arrives, and the start, which waits
for that flop to rise, does not complete. A domain started in test mode
therefore stays in STARTING until a stop command, a lost lock or a missing
clock stops it. Pairs taken meanwhile are ended by that stop, as section 5
gives for any stop. The testbench's test-mode run checks this behaviour.

7.4  Scan
---------

Full scan uses 16 chains over every flop. No chain crosses a clock domain,
and no chain ends on the first stage of a synchronizer. The ring domain has
one chain, and the other 15 are shared among the other domains so that the
longest chain is as short as possible. The 15 chains must stay within 10% of
their mean length. The chains are stitched by location after the first
global placement. In the RTL ``scan_out`` is tied low.

The retimed intake and scanner add about 470 core flops: 320 in the
per-track copies of section 3.3 (16 x 20 bits), 86 in the input stage and 64
in the rotation mask. The word pool of release 2.1 adds 94 flops to the
intake, three 87-bit entries, three age flags and three flags of the last
pick in place of the skid and head registers. The flops of release 1.2 and the chains that follow
for release 2.0 from this estimate are given below. The chains as built are
listed in the run record of release 2.0.

=========  ===========  =============  ======  ==========================
Domain     Release 1.2  Release 2.0    Chains  Flops per chain, release
                        (estimate)             2.0 (estimate)
=========  ===========  =============  ======  ==========================
clk_core   11,352       11,822         11      1,074 to 1,075
clk_rda    2,321        2,321          2       1,160 to 1,161
clk_rdb    2,321        2,321          2       1,160 to 1,161
clk_ring   260          260            1       260
=========  ===========  =============  ======  ==========================

The 15 chains would average 1,098 flops, and the longest would be 5.8% above
that mean. A load of the longest chain takes 1,161 x 40 ns = 46.4 us.

=========================
8  Floorplan and Clocking
=========================

The sizes in this section are those of the layout settings. Release 2.0
keeps the die, the core, the SRAM positions and orientations, the keep-outs,
the pins, the supply straps and the clock trunk entries of release 1.2
exactly, so its LEF abstract equals that of release 1.2. Figures taken from
a routed layout are marked measured, with the run that gave them.

8.1  Core and Macros
--------------------

The core is 2,834.88 by 1,890.00 um (5,906 sites by 500 rows, 5.36 mm2,
1.50:1) inside a die of 2,855.04 by 1,912.68 um. It was sized from the
clock-gated placement for the utilization target of section 9.1. The margins
between die and core are whole sites and rows (10.08 and 11.34 um), so the
rows start on the core edge. The SRAMs (784.48 by 191.34 um, signal pins
along one long edge) stand in two columns, banks 0 to 3 on the west and 4 to
7 on the east, each column 150 um in from its core edge. The lower-left
corners in die coordinates, snapped to the site and row grid, are given
below.

======  ======  ===========  ========  ===================
Bank    Column  Orientation  Pins      Lower left (um)
======  ======  ===========  ========  ===================
0       west    MX           north     (159.84, 11.34)
1       west    R0           south     (159.84, 759.78)
2       west    MX           north     (159.84, 958.68)
3       west    R0           south     (159.84, 1710.00)
4       east    MX           north     (1910.40, 11.34)
5       east    R0           south     (1910.40, 759.78)
6       east    MX           north     (1910.40, 958.68)
7       east    R0           south     (1910.40, 1710.00)
======  ======  ===========  ========  ===================

Banks 1 and 2 stand back to back, two rows (7.56 um) apart under a placement
blockage, because abutted SRAMs break the Metal2 and NWell spacing rules
between their edge shapes (sign-off run signoff_01). The column height leaves
(1,890.00 - 4 x 191.34 - 7.56) / 2 = 558.54 um for each of the two logic
bands. Because banks 1 and 2 snap down to a row, band 0-1 is 557.10 um tall
and band 2-3 is 559.98 um. A keep-out of 20 um lies along each SRAM pin edge and one of
5 um along the other sides.

8.2  Regions
------------

Besides the SRAMs and their keep-outs, the placer is given the pins, the
SRAM columns, the clock trunks of section 8.4 and three placement regions.
The regions shorten the two long paths between units that the placed trial
at 135 MHz found (run trial_135), and are listed below. The gains are the
trial's estimates.

=======================  =====================================  ==========================================
Region                   Placed                                 Path and gain
=======================  =====================================  ==========================================
Grading queue            against the slot table's pair          record scanner into the queue, 700 to
                         registers, south of the centre column  760 um with 11 to 15 buffers in the trial,
                                                                about 200 um and 0.3 ns less
Half arbiter, die A      between the west bands and the         track request and syndromes into the
                         locator                                arbiter, 569 um with 6 buffers, about
                                                                0.2 ns less
Half arbiter, die B      between the east bands and the         as for die A
                         locator
=======================  =====================================  ==========================================

Every other unit is placed by its connections. The placement of release 1.2,
which had no region, is described below (layout picture of the README).

===========================  ==============================================
Region                       Units as placed
===========================  ==============================================
West and east strips, and    front end of that side's die: pin registers,
the outer half of each band  FIFO storage with its entry gates, write side,
                             read-clock root and trunk
Along each SRAM pin edge     the bank's capture, write and word registers
Centre column, south         word feeders, slot table, grader and record
                             queue, beside the formatter pins and the
                             clk_core pin
Inner half of each band and  compares and track units of the band's tracks,
centre column, middle        ring node and core registers
Centre column, north         syndrome engines and locator
===========================  ==============================================

The 2,321 scan flops of a read domain do not fit the edge strip with their
logic, so each front end also fills the outer half of both bands of its
column, beside the pins of its tracks. Its read side (FIFO read multiplexers
and core-side synchronizers) lies at the inner end of that area, towards the
compares that pop the FIFOs. The core units gather in the centre column around
the clk_core trunk, with the slot table and queue at the south end beside the
formatter pins, and the engines and locator, which take the most wire between
them, at the north end.

This placement meets the targets for the following reasons. Each read domain
stays on its own side of the die, in the strip and the outer half of its
bands, so its tree has an insertion of at most 1.66 ns and hold at the pin
registers closes without delay cells. The clk_core sinks lie within the reach
of the four trunk taps, which keeps the insertion at 2.26 ns and the skew at
0.30 ns. The longest core paths run
between neighbouring units of the centre column, and setup is met with
+1.06 ns at the slow corner. The figures are those of the release 1.2 layout
at 120 MHz (section 8.4). The same pins, macros and trunks give release 2.0
the same arrangement, apart from the units that the regions move.

8.3  Pins
---------

Read channel A is on the west edge, B on the east, the formatter, clk_core and
``rst_core_n`` on the south, and the ring and test ports on the north. The
pins of tracks 0 to 3 lie beside band 0-1 and those of tracks 4 to 7 beside
band 2-3, with the read clock and lock between them. The pin regions are given
in the integration notes.

8.4  Clock Trees
----------------

The root mux of every functional clock is placed at its clock pin, and the
root gate of each read clock beside it. clk_core enters at the south centre.
Its farthest sinks, the capture registers at the outer end of banks 3 and 7,
lie about 1,270 + 1,690 = 2,960 um away. A placed trunk of sg13g2_buf_16
buffers, with segments of at most 400 um and a non-default rule of twice the
width and spacing on Metal4 and Metal5, runs north up the centre column from
the root mux and splits into an H with one tap in each quadrant, at the centre
of that quadrant's sinks. It holds 15 buffers, three on the stem, two on each
arm and two on each leg, so every way from the root to a tap passes the same
number. The tree builder works below the taps, through the inferred clock
gates. The insertion budget is 2.5 ns at the slow corner with derates,
0.2 ns under the limit of 2.7 ns, and skew within a domain is at most 0.6 ns.

Release 2.0 gives clk_core one planned skew. The SRAM read capture registers
are clocked 0.2 to 0.3 ns later than the clock pins of their SRAM, set in
the clock tree script, which gives the SRAM read the slack of section 3.3.
The SRAM clock pins are taken earlier, not the capture registers later, so
the latest clk_core sink is held near the 2.26 ns of release 1.2 and the mean
arrival that the chip balances against (integration notes, section 3.2)
moves little. Skew is counted over every sink of the domain, the SRAM clock
pins included, so the early SRAM pins must stay within 0.6 ns of the latest
sink. The earlier SRAM clock takes the same 0.2 to 0.3 ns from the setup of
the SRAM inputs, which had +4.47 ns in the trial, and adds it to their hold.

The trunks are placed once, in the release 1.0 layout. A later release places
every trunk buffer of the core and read clocks where release 1.0 has it, from
a file generated from that layout, so that its trunks are those of release
1.0.

Each read clock enters at the middle of its edge. From the root gate, a trunk
leg runs along the strip to a tap at the centre of each of the domain's two
register groups, south and north, with the same number of buffers on both
legs. Its insertion is kept to about 1.8 ns at the slow corner. Read-back data
is valid from 2.0 ns after the edge at the pin, so an insertion below that lets
hold at the pin registers close without delay cells. clk_ring is a small tree
from its pin in the north centre. Registers on the formatter and ring ports
are balanced to the mean arrival of their clock.

Each read domain also holds the 256 entry gates of its FIFO storage below
the root gate, with eight storage registers each. The tree builder balances
them against the ungated sinks and puts an inverter pair below each gate, so
the worst clock slew at a storage register is 85 ps at the slow corner (run
record_11).

The trees of the release 1.2 layout, measured at the slow corner on
extracted parasitics (release run release_1_2), are given below with the
plan of release 2.0. The trees of release 2.0 as measured are given in its
run record.

=========  ======  ============  =====  ====================================
Clock      Sinks   Release 1.2   Skew   Release 2.0, plan
                   (ns)          (ns)
=========  ======  ============  =====  ====================================
clk_core   11,360  1.95 to 2.26  0.30   latest sink near 2.26 ns, SRAM pins
                                        0.2 to 0.3 ns ahead of their capture
                                        registers, skew at most 0.6 ns
clk_rda    2,321   1.55 to 1.66  0.11   insertion about 1.8 ns
clk_rdb    2,321   1.51 to 1.59  0.08   insertion about 1.8 ns
clk_ring   260     0.96 to 1.05  0.09   small tree, as in release 1.2
=========  ======  ============  =====  ====================================

The clk_core sinks include the eight SRAMs. In shift mode clk_scan reaches the
registers behind the four root muxes with mean arrivals of 2.50 to 2.75 ns at
the slow corner in release 1.1, and its mean arrival at the port registers
is 2.693 ns in releases 1.1 and 1.2.

8.5  Power Grid
---------------

The grid has Metal1 rails, horizontal Metal5 straps and vertical TopMetal1
straps over the whole core, the SRAMs included. TopMetal2 carries nothing of
the block. The block's supply pins are its TopMetal1 straps, fed where the
chip's TopMetal2 straps cross them, and the integration notes give the strap
pitch assumed for the IR-drop analysis. Signals use Metal1 to Metal5. The
planned straps are listed below.

=========  ===========  =========  ==========  ================================
Layer      Direction    Width um   Pitch um    Use
=========  ===========  =========  ==========  ================================
Metal1     horizontal   0.44       row         cell rails
Metal5     horizontal   2.20       37.80       straps over the cells
Metal5     horizontal   2.20       18.90       straps over the SRAMs
TopMetal1  vertical     4.00       75.60       straps and supply pins
=========  ===========  =========  ==========  ================================

The SRAM supply pins (VDD!, VDDARRAY! and VSS!) are vertical Metal4 bars, and
VDD! is only 38.8 um tall. The Metal5 straps over an SRAM are therefore placed
at half the pitch, so that each bar is crossed at least twice. VDD! and
VDDARRAY! both join VDD.

8.6  Timing Closure
-------------------

Synthesis maps the logic for (7.407 - 0.222) / 1.05 = 6.84 ns, the core
period less its setup uncertainty and the 5% late derate, by the rule that
gave 7.7 ns at 120 MHz. In the placed trial this took the intake and the
locator arbiter out of the failing set at 1.12 times the wire capacitance
(run trial_135).

The repairs of the flow judge slack on the flow's own estimate of the wires.
Run estimate_12 compared that estimate with sign-off's extraction on the
release 1.2 layout, endpoint by endpoint. Each repair margin covers the 95th
percentile of the estimate's optimism over the near-critical endpoints other
than the SRAM reads, or the worst SRAM read (setup) or SRAM pin (hold) where
that is larger. The margins are given below with the optimism measured
(ns).

========================  ========================  ======  =====  ===================  ==================
Repair stage              Parasitics                Setup   Hold   Setup optimism, p95  Hold optimism, SRAM
                                                                                        pins
========================  ========================  ======  =====  ===================  ==================
After the clock tree      placement estimate        0.30    0.15   +0.154               +0.138
After global routing      global route estimate     0.30    0.15   +0.284               +0.081
After detailed routing    final extraction          0.25    0.06   +0.244               +0.052
========================  ========================  ======  =====  ===================  ==================

The flow takes one setup and one hold margin for the first two stages, so
both take the larger figure. Release 1.2 had no repair after detailed
routing. Release 2.0 adds a repair stage on the routed database, timed on
the final extraction with the margins of the last row.

A margin at the 95th percentile leaves a tail. On the release 1.2 layout 25
of the 541 near-critical endpoints were read more than 0.30 ns optimistic
after global routing, by up to 1.013 ns at a locator arbiter output, and 18
more than 0.25 ns on the final extraction, by up to 0.319 ns. The 25 lie in
the slot table, the locator arbiters, the intake and the margin counter.
The long paths between units are therefore judged after the repair on the
routed database and in sign-off's own report, not on the estimate. The
trial's timing at 1.12 times the wire capacitance is no bound either,
because it was pessimistic on 98.7% of the near-critical logic and still
optimistic on seven endpoints and on the SRAM reads.

====================
9  Sizes and Margins
====================

9.1  Area
---------

The requirements estimated about 31,000 cells as placed, and the plan 28,000
at synthesis, both far below what the RTL synthesizes to. The planned size was
corrected from the first synthesis with SYNDROME_ENGINES at 8, its lowest
setting, which gave about 81,500 cells without clock gating and 65,700 with
the inferred gates of section 7.1, among them 16,182 registers. The outline of
section 8.1 was set from that plan at the RTL freeze of release 1.0, and it is
kept by every later release.

Release 1.1 gave each entry of the FIFO storage its own clock gate (section
3.1), and synthesis then gave 55,960 cells instead of 65,664 (sign-off size
check). The size by unit, from a synthesis of release 1.1 that keeps every
module, is given below (``scripts/module_cells.py`` on the log of ``make
synth-modules``). Release 1.2 added the margin counter, planned at 250 to 300
cells.

======================================  ======
Unit                                    Cells
======================================  ======
Front ends with 16 FIFOs of 32 bytes    13,384
Slot table                              10,886
Syndrome engines, eight, shared         6,543
Locator                                 5,525
Locator arbiters                        3,861
Word feeders                            3,252
Compares, 16                            3,230
Tracks, 16                              2,456
Banks                                   1,301
Core registers                          1,215
Record queue                            1,057
Reference buffer                        965
Ring node                               519
Rest                                    588
Total                                   54,782
======================================  ======

The lowest setting of SYNDROME_ENGINES saves little. Before clock gating,
synthesis gives 82,219, 82,711 and 83,058 cells at 8, 12 and 16 engines,
because each track keeps its own syndrome state and a shared engine saves
only the update logic.

Release 2.0 is synthesized for 6.84 ns (section 8.6), which gave 56,115 cells
for the RTL of release 1.1, 147 more than for 7.7 ns (run trial_135). The
retiming adds about 1,200 cells: the 470 flops of section 7.4, about 700
cells of compare, bypass and select logic in the intake (estimate of run
trial_135), the decode of the scanner's mask and the 64 cause-field gates.
With the margin counter, release 2.0 is expected at about 57,600 cells at
synthesis. Its run record gives the size measured.

Placement adds scan, buffering and repair. The utilization counts cells and
SRAMs over the core, 5.3579 mm2 of which the eight SRAMs take 1.2008 mm2.
The trial at 135 MHz held 1.600 mm2 of cells after global routing. The
margin counter and the retiming add about 1,500 cells, which at the 21.8 um2
mean cell of the release 1.1 layout (1.599 mm2 over 73,417 cells) is
0.033 mm2, or 0.6 points. The figures are given in the following table.

=========================================  ==============  ===================
Utilization                                Value           Source
=========================================  ==============  ===================
Release 1.2, as placed and final           50.9%, 52.4%    release run
                                                           release_1_2
Release 1.1 at 135 MHz, global routing     52.3%           run trial_135
Release 2.0, global routing (estimate)     about 52.9%     52.3% + 0.6 points
Limit as placed                            52% +- 2        floorplan check
=========================================  ==============  ===================

Release 2.0 is therefore expected inside the limit, lower as placed than
after global routing. The word pool of release 2.1 (section 3.3) adds 1,025
cells at synthesis, 56,438 against 55,413, of which 94 are registers, and
release 2.1 is placed at 51.8% (run layout_21).

9.2  Throughput
---------------

The required throughput is one byte per track every three core cycles, which
at 135 MHz equals a 45 MHz read clock with every beat valid. The loads that
follow from the read clocks at 21.78 ns are listed below. They are those of
release 1.2 at 24.5 ns and 8.333 ns, because the ratio of the two clocks is
the same.

=========================================  ==================================
Quantity                                   Value
=========================================  ==================================
Offered rate per track                     one byte per 2.94 core cycles
Lowest drain rate per track (shared        one byte per 2 core cycles, 1.47
engine)                                    times the offered rate
Pair time                                  480 x 2.94 = 1,411 core cycles,
                                           10.45 us
Locator load, 32 codewords per pair time   2.3%
Bank load, two tracks                      two reads and two writes per 23.5
                                           cycles, busy 17%
Formatter stream load                      16 words per 23.5 cycles, 68%
=========================================  ==================================

Because the drain is faster than the fill, the FIFOs fill only while a track
waits and then empty again. A read that delays a bank write by one cycle costs
the formatter stream nothing on average, because the stream has 32% spare.
The workload run measures the cycles per track byte over the sustained window
and expects 2.94. With SYNDROME_ENGINES at 8 every track shares its engine,
so every track drains at the lowest rate of the table. The sustained traffic
of the run lasts from the first byte of the last track to begin reading to
the last byte of the first track to run out of pairs, while every track
reads. The run prints both bounds in ns as ``sustained_start_ns`` and
``sustained_end_ns``.

9.3  Margins
------------

The main targets of release 2.0 are listed below with their planned values
and planned margins, and with the figures measured on release 1.2, at
7.407 ns where the testbench gives one. The measured figures of releases 2.0
and 2.1 are given in their release run records.

==================================  ===========  =========================  ===========================  ============
Target                              Limit        Planned, release 2.0       Release 1.2                  Margin
                                                                                                         planned
==================================  ===========  =========================  ===========================  ============
Cycles per track byte               3.0          2.94                       2.9408 at 7.407 ns           2%
                                                                            (bench_05)
Record latency, uncontended         13 cycles    12                         12 at 7.407 ns (bench_05)    1 cycle
Record latency, contended           44 + n       44 + n, for n UNREAD       41 (instep run)              0 cycles
                                    cycles       records sent meanwhile
                                                 (section 4)
Free FIFO entries at the peak       4            15                         at least 18 (instep run)     11 entries
Overflow stop at 10 MHz, bytes      pops before  17 against 2               19 against 2 at 120 MHz      15 bytes
ahead of the gap                    the stop     (section 6.2)
SRAM read setup slack               0 ns         +0.27 to +0.37 ns          +1.063 ns at 120 MHz         0.27 ns
                                                 (section 3.3)              (recheck_12)
clk_core insertion                  2.7 ns       near 2.26 ns               2.26 ns (release_1_2)        0.44 ns
clk_core skew, SRAM pins included   0.6 ns       at most 0.6 ns             0.30 ns (release_1_2)        none planned
Read clock insertion                2.7 ns       1.8 ns                     1.66 ns (release_1_2)        0.9 ns
Utilization as placed               52% +- 2     about 52.9% at global      50.9% (release_1_2)          1.1 points
                                                 routing
Workload power, sustained window    70.1 mW      about 69.3 mW (estimate)   62.32 mW at 120 MHz          0.8 mW
                                                                            (window_12)
==================================  ===========  =========================  ===========================  ============

The power goal is taken over the sustained traffic of the workload run only,
between its figures ``sustained_start_ns`` and ``sustained_end_ns``, at the
typical corner. Over that window release 1.2 draws 62.32 mW with eight pairs
per track at 8.333 ns, and 62.63 and 62.78 mW with 12 and 16 pairs, within
0.75% of each other (run window_12). Dynamic power scales with the clock, so
the goal of 62.32 x 135 / 120 = 70.1 mW keeps the energy per byte of release
1.2. It replaces the goal of 61.0 mW of release 1.2 over the whole run, which
averaged in the bring-up and the ramp. At 120 MHz the cause fields drew
1.59 mW of the 2.44 mW of the slot table's ungated fields (run power_01), so
their gates recover at most 1.59 x 135 / 120 = 1.79 mW. The added flops were
not estimated by a power run. At release 1.2's mean of 1.9 uW per flop at 120 MHz (31.27 mW of
sequential power over 16,254 flops, run window_12), the 470 flops of section
7.4 would add about 1.0 mW at 135 MHz, so the plan comes to about
70.1 - 1.8 + 1.0 = 69.3 mW.

The instep run reads core-side peaks of 11 and 12 bytes in PEAK_FILL, so the
write side saw at most 14 of 32 entries in use. The workload run checks the
uncontended latency of every isolated pair end against exactly 12 cycles,
and the same bench figures hold with clk_core at 8.333 ns and at 7.407 ns
(run bench_05). The intake run checks that a waiting word 0 is taken in the
cycle after its slot frees, and the instep run that all 64 slots send their
records one per cycle and each exactly once (Dibang-RWV Verification,
sections 2.1 and 2.2, runs intake_01 and scanner_01).

9.4  Parameters
---------------

The parameters of the top level are listed below.

==================  ===========  ==========================================
Parameter           Value        Range and use
==================  ===========  ==========================================
SYNDROME_ENGINES    8            8 to 16 in the RTL, 8 at 135 MHz
                                 (section 6.2)
FIFO_DEPTH          32           bytes per track FIFO, a power of two
RING_NODE           4'h3         node number on the register ring
==================  ===========  ==========================================

=============
10  Releases
=============

10.1  Release 2.0
-----------------

Release 2.0 is the 135 MHz speed grade of release 1.2 (commit 1aee3bf),
implemented anew from RTL as a drop-in replacement for it. The drive's
faster tape speed returns up to 45 MHz of read clock, and the grader must
still take one byte per track every three core cycles. The function, the
ports, the registers, the outline and every cycle count stay those of
release 1.2: the record latency of 12 cycles uncontended and 44 contended,
FIFO_DEPTH of 32, the clock-loss timeout of 32 core cycles and the UNREAD
record rules. The timing figures of the two releases are compared below.

=============================================  ========================  ========================
Item                                           Release 1.2               Release 2.0
=============================================  ========================  ========================
clk_core                                       120 MHz, 8.333 ns,        135 MHz, 7.407 ns,
                                               0.25 ns                   0.222 ns
clk_rda, clk_rdb                               10 to 40 MHz, 24.5 ns,    10 to 45 MHz, 21.78 ns,
                                               0.75 ns                   0.667 ns
Read clock period in the limits                25.0 ns                   22.222 ns
Bound on crossings and asynchronous inputs     8.333 ns                  7.407 ns
Clock-loss timeout, 32 core cycles             267 ns                    237 ns
Formatter budget inside the block              8.333 - 3.3 = 5.0 ns      7.407 - 3.3 = 4.1 ns
Synthesis target                               7.7 ns                    6.84 ns
clk_ring, clk_scan, hold uncertainty           40 ns (1.2 ns), 50 ps     unchanged
=============================================  ========================  ========================

The changes of the design are the following:

* The formatter inputs are registered at the pins, the slot table keeps
  per-track copies of the write pointer, the open and receiving flags and
  the receiving pair number, and the take is a one-bit select in every
  cycle (section 3.3).
* The slot table's cause fields are clock-gated, and its state fields are
  not (sections 3.4 and 7.1).
* The record scanner uses a registered rotation mask, one priority search
  and an and-or select, in the same cycle (section 3.8).
* The margin counter, an ECO patch in release 1.2, is part of the RTL and is
  synthesized with the rest (section 3.8).
* The SRAM capture registers are clocked later than their SRAMs, three
  regions place the grading queue and the half arbiters, and a repair stage
  runs on the routed database (sections 8.2, 8.4 and 8.6).
* The power goal is 70.1 mW over the sustained window, in place of 61.0 mW
  over the whole workload run (section 9.3).

Release 1.2 stays buildable from its tag. ``make release-1.2`` builds it in a
worktree under ``build/`` and checks that its final DEF comes out with the
SHA-256 beginning 49e9c0e2.

10.2  Release 1.2
-----------------

Release 1.2 added WARN_LIMIT and WARN_PAIRS (section 3.8) to the signed-off
release 1.1 as a functional ECO on its routed database, so that the chip kept
the placed and routed block that it held. The RTL and testbench changes were
patches that make applied to a copy of the release 1.1 sources. The ECO was a
staged script on the release 1.1 database. It placed the new cells in free
sites with every start cell locked, tapped the new flops from leaf buffers of
at most eight sinks, stitched them into the shortest chains, and repaired and
rerouted only the touched nets. Its bounds, derived from its plan before its
first run, and its results are given below (release run release_1_2).

=================  =====  ===========  ==============================================
Figure             Bound  Release 1.2  Derivation of the bound
=================  =====  ===========  ==============================================
cells_moved        0      0            every start cell locked while new cells are
                                       legalized
cells_added        600    374          twice the planned 250 to 300 cells
cells_resized      0      0            every start cell held during repair
nets_rerouted      770    585          411 new cells with an output and twice the
                                       180 start nets joined, 411 + 2 x 180 = 771
=================  =====  ===========  ==============================================

The frozen check compared the ports, pin shapes, pin order, outline,
placement and clock tree with release 1.1, and left out only the six new
leaf buffers and the 72 new flops.

10.3  Releases 1.0 and 1.1
--------------------------

Release 1.0 is the first release. Release 1.1 gave each entry of the FIFO
storage its own clock gate (section 3.1) with the outline, pins, straps and
trunks of release 1.0. Over the whole workload at typical, the storage with
its gates fell from 5.53 mW to 1.49 mW against a target of 2.5 mW, and the
block from 64.48 mW to 56.98 mW against a target of 61.0 mW (runs power_01
and record_11).

==============
11  References
==============

[1] H. Xia, H. Zhang, A. Nayak, B. Wilson and J. Yao, "A Study of Forward
    Error Correction Codes for SAS Channels". The RS(30,26) code studied there
    was chosen in part because its error locations are found directly, without
    a Chien search.
