.. ============================================================================
.. protocol_model.rst  -  Model checking of the slot protocol
.. ============================================================================

##########################
Dibang-RWV Protocol Models
##########################

=========
1  Models
=========

The slot protocol is checked in two Murphi models before the RTL of slot
control, domain control and the grader is trusted. The message model holds
the slot, domain and record messages of one read domain, and a message that a
state does not expect ends the check with an error. The pipeline model runs
the grading path cycle by cycle, from the pop of a byte to the record queue,
with a domain stop possible in any cycle. Both models are checked with rumur
2025.02.02 (Debian package rumur).

``make model`` runs ``model/protocol/run.sh``. The script generates each
verifier in ``build/protocol/``, compiles it with ``cc -O2 -mcx16``, runs it
on four threads with rumur's stuttering deadlock check, and fails on any
error, deadlock, unreached cover or a run longer than 300 s. The message model
is also run from a copy with one track of four slots. The models are not run
in CI. The last run gave the results below.

==================  =====================================================  =========  ========  ======
Model               Size                                                   States     Run time  Result
==================  =====================================================  =========  ========  ======
slot_messages       one domain, 2 tracks of 2 slots, queue of 1, 2 stops   4,687,752  122 s     pass
slot_messages_four  one domain, 1 track of 4 slots, queue of 1, 2 stops    571,033    15 s      pass
grading_pipeline    die A with 2 tracks of 2 slots, die B as traffic,      1,718,680  112 s     pass
                    2 locator stages, queue of 2
==================  =====================================================  =========  ========  ======

Run times are wall-clock times on a shared 15-core machine.

================
2  Message Model
================

2.1  Contents
-------------

The model file is ``model/protocol/slot_messages.m``. Its messages are listed
in the following table, with the effect that each has in the slot table.

===========================  ==================  ===================================================
Message                      Sender              Effect
===========================  ==================  ===================================================
word 0 of a pair             formatter           slot at the write pointer to RECEIVING, or held
word 59 of a pair            formatter           RECEIVING to READY, or to GRADED with UNREAD
word with another pair       formatter           receiving slot to GRADED with UNREAD, word taken as
number                                           word 0 of the next slot
start request                register ring       STOPPED to STARTING when taken
start taken                  domain control      STARTING to RUNNING
stop                         ring, lock, FIFO,   stop marking of both tracks, domain to STOPPED
                             toggle detector
pair begin (byte 0)          read channel        slot at the read pointer to READING
pair end (byte 479)          read channel        READING to GRADING, one graded message sent
graded                       locator and grader  GRADING to FREE on a pass, else GRADED
record queued                scanner             GRADED to FREE, one queue entry
record taken                 formatter           one queue entry removed
===========================  ==================  ===================================================

The words of a pair are reduced to word 0 and word 59. The block's word
counter is kept as one bit per slot, set when the slot's word 0 was not the
pair's word 0. Such a slot never counts to 59 and can only be ended by the
framing rule. The model starts in the state after a core reset, with track 0
either at a pair boundary or in mid-pair, which is the only way in which the
framing rule can fire.

The neighbours keep the rules of the interface specification. The formatter
holds a word that cannot be taken, and the words of the other track wait
behind it. It writes a pair to tape once the pair's word 59 is accepted. The
read channel returns, in tape order, only pairs whose word 0 was accepted
after the start was taken, and a stop ends its current pair and drops the
pairs it would have returned. The formatter may stop taking records at any
time. A ghost bit per pair number marks a pair that is owed its outcome, a
pass or one record.

2.2  Size
---------

Each track has two slots against four in the block. The rules act on one
slot at a time, except the stop, which marks every slot of a track alike.
Slots meet only through the write pointer, the read pointer and
the single receiving and single reading slot of a track. Two slots already
reach every pair of slot states, wrap both pointers, and fill a track so that
the reference stream stalls, which is all that the counterexample of section
4.1 needs. More slots add longer rows of the same states. The argument is
checked by the run with one track of four slots.

Pair numbers are taken modulo 3 (modulo 5 with four slots), one more than the
slots, so the pairs that a track holds always have distinct numbers. The
record queue has one entry. Its size only sets how soon it is full, and a full
queue is reached with one entry. Stops are limited to two in a run, so that
the drain check cannot rely on a stop to empty a slot once they are used.

2.3  Checks
-----------

The checks of the model are listed in the following table.

====================================  ========================================================
Property                              Check
====================================  ========================================================
one outcome per accepted pair         A pair owed an outcome holds a slot or is still being
                                      sent, an occupied slot holds a pair owed an outcome,
                                      and a second outcome is an error.
no slot reused before its outcome     Word 0 takes only a free slot that the read pointer has
                                      passed, and a pair holds one slot at most.
read-back against its own reference   The pair number of the read channel's pair equals that
                                      of the slot at the read pointer.
eligibility                           Every pair that the read channel will return has a ready
                                      slot.
one receiving and one reading slot    Per track.
unexpected messages                   A grade for a slot that is not grading, byte 0 with no
                                      ready slot at the read pointer, byte 479 with no reading
                                      slot, and word 0 that continues a receiving slot are
                                      errors.
no deadlock                           Every state has a rule that changes it.
drain                                 From every state, a state with every slot free, no grade
                                      pending and the queue empty can be reached.
covers                                Eight interleavings must be reached, among them a cut
                                      pair, a partial pair, a pair begun while STARTING, a
                                      freed UNREAD slot held for the read pointer and a
                                      reference stream stalled by a full queue.
====================================  ========================================================

The drain check is a reachability check and not a fairness proof. It shows
that no slot can be left without a way out, and leaves the order of service
to the rotation of the scanner.

2.4  Not Modelled
-----------------

The model leaves out bytes, counts and locator results, so a grade is a pass
or a fail. Causes other than CUT and UNREAD are one cause. A core reset occurs
only as the start state. Time is not modelled, so the start synchronizers and
the skip of the read pointer are steps that may come at any point. The
scanner may take any graded slot, which includes the rotating order, and the
grades of a track arrive in order, as the locator keeps them.

2.5  Decisions
--------------

The following points had to be decided while the model was written. Points 4
to 6 are not yet stated in the specification and must be.

1. The early end of a slot by the framing rule takes effect only when the new
   word is taken, and waits with it while the next slot is not free.
2. A word taken in the step in which a start is taken sees STOPPED.
3. Commands that a state ignores have no rule, because they change nothing.
4. The UNREAD record of a partial pair is sent only when the track's next
   word 0 arrives. If the formatter sends no further pair on that track, the
   slot is held until a core reset.
5. All stop causes give the same message. For a FIFO overflow this needs
   every byte popped before the stop takes effect to come from ahead of the
   lost byte, or a later byte is taken as the next byte of the pair and can
   complete it with shifted data. The FIFO goes on taking bytes after the
   lost one, but it was full when the byte was lost, so nearly FIFO_DEPTH
   bytes lie ahead of the gap, against the few core cycles that the overflow
   flag needs to reach domain control. The specification must state this
   margin, or the FIFO must take no byte after an overflow until its domain
   reset.
6. The read channel keeps returning pairs already written while
   ``fmt_ref_ready`` is low. The drive must keep the tape moving until the
   written pairs have passed the read head, even while the reference stream
   is stalled, because their slots are freed only by read-back.

=================
3  Pipeline Model
=================

3.1  Contents
-------------

The model file is ``model/protocol/grading_pipeline.m``. One rule is one core
cycle. It computes every register from the state at the start of the cycle,
with the inputs of that cycle chosen freely: a FIFO head per track, a
completed reference, a stop or start command, ``fmt_rec_ready``, a pair
offered by die B and the grade of a pair that reaches the grader. The stages
are placed against the record latency table of the specification, section 4,
as follows.

=====  =====================================  =====  ============================================
Cycle  Stage in the specification             Cycle  Model
=====  =====================================  =====  ============================================
0      byte 479 popped                        0      pop into the byte register
1      compare and syndrome update            1      engine state from the byte register
2      request raised                         2      engine holds the pair (PAIR_FINAL)
3      half arbiter holds codeword 0          3      round-robin half arbiter of die A
4      centre register holds codeword 0       4      centre register, shared with die B
5-9    locator stages L1 to L5                5-6    two locator stages
10     grade written to the slot              7      grade, codeword 0 held one cycle for 1
11     scanner moves the record               8      rotating scanner over the four slots
12     record valid                           9      queue of two entries
=====  =====================================  =====  ============================================

A pair is popped as three bytes (byte 0, byte 478 and byte 479), so that a
stop can fall before codeword 0 is final, between the two codewords, or after
the last byte. Die B is modelled as its half arbiter alone, which offers a
pair in any cycle and takes the centre for two cycles. A stop command in
cycle k still allows pops in cycle k, and the stop marking is done in cycle
k + 1, the first cycle of STOPPED.

Only the stalls and bypasses of the specification are modelled:

- byte 0 waits for a ready slot, and from the pop of byte 479 until the
  previous pair's grant (section 4.2)
- the engine holds the pair until both codewords are taken, and the grant is
  given in the cycle in which codeword 1 enters the half arbiter
- the half arbiter holds its codeword while the centre serves die B, and
  reloads in the cycle in which it empties, so one codeword passes per cycle
- the centre alternates between the dies after each pair, and codeword 1
  follows codeword 0
- the scanner waits while the queue is full, with no bypass

3.2  Size
---------

The model has two tracks of die A with two slots each, so that both a round
robin between tracks and a pair of die A held behind die B occur. The five
locator stages are cut to two, which moves the grade from cycle 10 to cycle
7 and keeps the state space small. The length of the locator adds no case,
because it has no stall.

3.3  Checks
-----------

The checks of the model are listed in the following table.

======================================  =======================================================
Property                                Check
======================================  =======================================================
one record per pair at most             A grade for a slot that is not grading is an error.
cut pair never graded normally          Every codeword in the arbiter, centre, locator and
                                        grader belongs to a grading slot.
pair past byte 479 graded after a stop  Every grading slot has its pair in the byte register,
                                        the engine or a codeword register.
engine and slot agree                   The engine holds a reading pair or a grading pair, as
                                        the slot says.
codeword order                          Codeword 1 without its codeword 0, and codeword 0
                                        behind another codeword 0, are errors.
byte 0 of the next pair                 Byte 0 reaching the compare while the engine holds a
                                        pair is an error.
one slot write per cycle                Two writes to one slot in one cycle are an error.
grant within 7 cycles                   A raised request is granted within 7 cycles.
slot freed after its record is queued   The scanner frees a slot only in the cycle in which its
                                        record enters a queue with room.
no deadlock                             Every state has a rule that changes it.
covers                                  Eight interleavings must be reached, among them a stop
                                        in each cycle from byte 478 to the locator and both
                                        tracks requesting while die B holds the centre.
======================================  =======================================================

The grant bound is one cycle plus two cycles for each of the three pairs that
can go ahead (die B, the other track, die B again), and 7 cycles were reached.
In the block, with 15 pairs ahead, the same count gives 30 cycles of wait,
which agrees with the contended bound of the specification, section 4.

3.4  Not Modelled
-----------------

The model leaves out causes, UNREAD bits and the reference intake, which the
message model covers. A free slot at the write pointer becomes ready in any
cycle, and a stop grades ready and reading slots. The read channel restarts
one cycle after the stop, without STARTING. Pairs are three pops long, so a
track can end its next pair sooner than it could in the block, which only
adds cases. A track pops at most one byte per cycle, as with an engine of its
own, and shared engines are left out. Die B has no slots and its grades are
not written. Record contents and a core reset are left out.

===========
4  Findings
===========

4.1  Read Pointer Overtaken
---------------------------

The message model was first written with the rule of the specification,
section 3.4: read-back takes the oldest ready slot that is not UNREAD, and
the read pointer skips UNREAD slots. With the skip made when read-back
arrives, the check failed with the message below.

::

   Assertion failed: slot_messages.m:348.5-86: read-back pair matched with
   another pair's reference

The trace on track 0 is given in the following table.

====  =========================================  ==========================================
Step  Event                                      Track 0 after the step
====  =========================================  ==========================================
1     word 0 of pair 0 accepted while STOPPED    slot 0 RECEIVING, UNREAD bit
2     word 59 of pair 0                          slot 0 GRADED (UNREAD)
3     start request taken                        STARTING
4     pair 1 accepted                            slot 1 READY, write pointer at slot 0
5     domain RUNNING, record of slot 0 queued    slot 0 FREE, read pointer still at slot 0
6     pair 2 accepted                            slot 0 READY
7     byte 0 of pair 1                           matched with slot 0, which holds pair 2
====  =========================================  ==========================================

In the block the same happens when an UNREAD slot is freed and allocated
again before the read pointer has passed it, which needs only a few pairs of
read-back delay after a restart. Pair 1 and every later pair on the track are
then compared with the wrong reference.

The rule was changed as follows. A slot is allocated again only after the
read pointer has passed it, by the pop of its byte 0 or by a skip. The read
pointer skips a slot that is marked UNREAD, and byte 0 waits while a skip is
due. The model now makes the skip a step of its own, so that it may come after
the slot is freed, and passes. A search for the oldest ready slot from the
write pointer was also checked and passes, but the specification follows the
rule above, which the slot table holds in a queued bit per slot. Section 3.4
of the specification must state it.

4.2  Byte 0 Before the Request
------------------------------

The specification, section 3.5, lets a track pop when no locator request of
the track is outstanding. The request is raised in cycle 2, so byte 0 of the
next pair can be popped in cycle 1 while byte 479 is still in the compare. A
copy of the pipeline model with that condition failed as follows.

::

   invariant "every grading slot has its pair in flight" failed

The trace on track 1 is given in the following table.

=====  ===================================  ===========================================
Cycle  Event                                Track 1 after the cycle
=====  ===================================  ===========================================
0      byte 479 of the pair in slot 0       slot 0 GRADING, byte 479 in the register
1      byte 0 of the next pair popped       slot 1 READING, the track's slot register
                                            and byte register now hold the next pair
2      request raised                       engine holds the pair of slot 0, but the
                                            byte 0 compare overwrites its results
=====  ===================================  ===========================================

The rule was changed as follows. Byte 0 of a pair waits from the pop of byte
479 of the previous pair until that pair's grant. The model allows the pop in
the grant cycle itself, so a track that waits one cycle more is also covered.
The track RTL already blocks the pop in the cycle after byte 479. Section 3.5
of the specification must state the rule.

================
5  Seeded Faults
================

Each model was seen to fail on faults seeded into a copy in
``build/protocol/``. The committed models hold none of them. The faults and
what rumur printed are listed in the following table.

=========================================  ========  ======================================================  ========
Fault                                      Model     Printed                                                 States
=========================================  ========  ======================================================  ========
stop grades a receiving slot at once       message   invariant "one slot per pair" failed                    131
(the plan before DR-1)
slot begun while STARTING gets the UNREAD  message   invariant "every pair on tape has a ready slot" failed  37
bit (the plan before R2-1)
freed UNREAD slot reused before the read   message   read-back pair with no ready reference at the read      2,309
pointer passes it                                    pointer
graded messages lost, stops unlimited      message   liveness property "all slots can drain" violated        2,938,512
stop also cuts a grading pair (the plan    pipeline  invariant "engine state matches the slot being read"    1,394
before DR-2)                                         failed
stop drops byte 479 from the byte          pipeline  invariant "every grading slot has its pair in flight"   2,610
register                                             failed
byte 0 popped while only the raised        pipeline  invariant "every grading slot has its pair in flight"   2,529
request blocks it                                    failed
=========================================  ========  ======================================================  ========

==============
6  Bench Tests
==============

Each counterexample needs a test in the block testbench, with every record and
every pass checked against the reference model. The tests are listed in the
following table. The faults of DR-1, DR-2 and R2-1 are covered by the restart
tests of the design review.

=================  ===================  =============================================================
Test               From                 Stimulus and expected result
=================  ===================  =============================================================
unread slot reuse  section 4.1          Word 0 of pair P arrives while the domain is stopped, a start
                                        follows, P completes, and pairs P+1 to P+4 are accepted with
                                        read-back held back, so that P+4 can take P's freed slot.
                                        Expected are one UNREAD record for P and P+1 compared with
                                        its own reference.
back-to-back pops  section 4.2          A track with its own engine and a full FIFO after a stall, so
                                        that byte 0 of the next pair is at the head in the cycle
                                        after byte 479. Errors are placed in the first pair only.
                                        Expected are its record and no record for the second pair.
stop after 479     section 5            A stop command timed so that the first cycle of STOPPED falls
                                        one cycle after the pop of byte 479. Expected is a normal
                                        grade of the pair.
overflow at 478    section 2.5, item 5  A FIFO overflow in which byte 478 finds the FIFO full and
                                        byte 479 follows. Expected is one CUT record and no normal
                                        grade.
partial pair       section 2.5, item 4  A core reset while the formatter is in mid-pair on a track.
                                        Expected is one UNREAD record for the partial pair, sent
                                        when the track's next word 0 arrives.
=================  ===================  =============================================================
