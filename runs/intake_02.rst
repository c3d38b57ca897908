.. ============================================================================
.. intake_02.rst  -  word pool intake and its unit bench cases
.. ============================================================================

##############################################
Run intake_02: Word Pool Intake
##############################################

=================
1  Cause and Fix
=================

In release 2.0 the intake was one in-order path of input stage, skid
register and head register. A word 0 whose track had all four slots in use
stayed in the head, and the one or two words that the registered
``fmt_ref_ready`` let in behind it waited in the skid and the input stage
until that track's slot freed. When one of them was the last word of
another track's pair, that pair never became ready for read-back, its FIFO
filled, and its domain stopped with cause 3 about 100 cycles later. The
wait depends on another track's read-back or on the formatter taking
records, so it has no bound. Release 1.2 has the same path of head and skid
registers, with one word behind a waiting word 0 instead of two. This was
found by reading its RTL and was not simulated.

The head and skid are replaced by a pool of three entries behind the input
stage. Of the entries that can be taken, the oldest is written into its
slot, and an entry waits while an older word of its own track is in the
pool. With the input stage the pool holds at most three words under the
same ready rule as before, so the input stage always finds a free entry.
``fmt_ref_ready`` falls while a word waits for a slot and rises at the edge
after it is taken. Each entry looks up its own track's flags, word count
and write slot, so the pick selects among values that are already there.
The word and pair number of the last pick stay on the bank and slot table
inputs in idle cycles, so that those wide loads do not toggle (run
layout_21).
The latest cycle at which a taken word is in its slot, c + 8, is derived
in the specification, section 3.3, and stated in the interface
specification, section 2.

The track's byte register now loads only on a pop, so the qualified
crossing from the FIFO storage into it is true of the RTL as written.

=============
2  Results
=============

``make unit`` passes on the new RTL. The new cases of the intake bench take
word 0 of track 5 while its four slots are in use, word 59 of a track 7
pair in the next cycle and word 1 of track 5 in the cycle after. The slots
of track 5 are full of pairs not yet read back in the first case, and of
graded records held by a full queue in the second. Lines of the log
follow:

.. code-block:: text

   passing unread pairs: track 7 pair 7a00 ready for read-back in cycle 8569, its word 59 taken in cycle 8566 behind word 0 of track 5
   passing unread pairs: grade with no cause: slot of track 5 freed at edge 8579, word 0 taken in cycle 8579, stream again in cycle 8580
   passing held records: track 7 pair 7b00 ready for read-back in cycle 8926, its word 59 taken in cycle 8923 behind word 0 of track 5
   passing held records: record moved into the queue: slot of track 5 freed at edge 8934, word 0 taken in cycle 8934, stream again in cycle 8935
   bank reads: words in their slots: 179 at c + 2, 1 at c + 3, 2 at c + 4, 60 at c + 5, 1 at c + 6, 237 at c + 8
   slot writes: 9480 words in their slots, at most 8 cycles after the port unless waiting for their own track
   UNIT PASS

The bank read phase keeps both feeders of bank 4 reading at one word in
three cycles while tracks 8 and 9 stream in, and its latest word reaches
the bound of c + 8.

``make unit-case`` runs the bench on a copy of the release 2.0 intake, kept
in ``tests/cases/unit_bad``, which fails both cases and nothing else:

.. code-block:: text

   ERROR cycle 8575, passing unread pairs: word 59 of track 7 pair 7a00 taken in cycle 8566, not in its slot by the end of cycle 8574
   ERROR cycle 8576, passing unread pairs: track 7 pair 7a00 not ready for read-back in cycle 8575, its word 59 taken in cycle 8566 behind a waiting word 0 of track 5
   ERROR cycle 8932, passing held records: word 59 of track 7 pair 7b00 taken in cycle 8923, not in its slot by the end of cycle 8931
   ERROR cycle 8933, passing held records: track 7 pair 7b00 not ready for read-back in cycle 8932, its word 59 taken in cycle 8923 behind a waiting word 0 of track 5
   UNIT FAIL 4 errors

The copy whose pool entries keep the open flag from the cycle in which
they were filled leaves word 0 waiting in all six cases that free a slot
under it, and prints nothing else. The copy whose bank write also waits in
the cycle after a read fails only the bank read phase, with nine words late
("word 1 of track 8 pair 8c03 taken in cycle 9321, not in its slot by the
end of cycle 9329"). The locked bench passed 19 of 19 items
on the first pool RTL (commit 7b3244d), with its intake run unchanged:

.. code-block:: text

   release: word 0 of track 2 taken in cycle 3064, 2 words behind it, stalled 3067 to 3109, due 3110
   fmt_ref_ready low in 29 cycles of bank reads, at most 2 in a row
   pass: word 0 of track 0 taken in cycle 3298, 2 words behind it, stalled 3301 to 3342, due 3343

The release run of release 2.1 ran the locked bench on the final RTL.

The figures of release 2.0 and release 2.1 are compared below.

=====================================  ================  ================
Figure                                 Release 2.0       Release 2.1
=====================================  ================  ================
Other track's pair behind a waiting    never ready       ready 3 cycles
word 0                                                   after its word 59
Words behind a waiting word 0          held until its    taken
                                       slot frees
Cells after synthesis                  55,413            56,438
Registers                              16,686            16,780
Synthesis estimate at 6.84 ns          0.66 ns short     0.64 ns short
(latest path)                          (locator)         (intake into the
                                                         open flags)
=====================================  ================  ================

=====================
3  Left Unchecked
=====================

* The bound of c + 8 is derived by hand (specification, section 3.3) and
  reached in the bank read phase. It is not proved formally.
* Release 1.2 was not simulated with the new cases, because its intake has
  other ports to the slot table.
* The full-rate and stop-and-restart runs of the kind that stopped a domain
  in release 2.0 were not run on the top-level bench, which is locked.
