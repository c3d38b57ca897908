.. ============================================================================
.. intake_01.rst  -  formatter intake run and its broken copies
.. ============================================================================

##############################################
Run intake_01: Formatter Intake Checks
##############################################

=============
1  The Run
=============

The retimed intake of the 135 MHz speed grade must take a waiting word 0 in
the cycle after its slot frees (interface specification, section 8.2, and
design review case R20-1). The bench had no case in which word 0 waited for
a slot, and none with word 59 and word 0 of one track in consecutive cycles.
The new run ``+test=intake`` adds them on the release 1.1 and release 1.2
RTL as they are. Its phases and the derivation of the cycle in which each
slot frees are given in Dibang-RWV Verification, section 2.1. It is the last
entry of both design descriptions, so the release 1.1 bench has 10 runs and
the release 1.2 bench 12, the most that the sign-off bench check takes.

Both benches were run by the sign-off bench check at 8.333 ns, and the
intake run alone at 7.407 ns with the read clocks at 21.78 ns, on commit
2040660, and again on the merged bench of commit 580e5a6:

.. code-block:: text

   signoff run signoff/dibang_rwv.toml     --only design,bench --out build/signoff/q_base
   signoff run signoff/dibang_rwv_eco.toml --only design,bench --out build/signoff/q_eco
   make bench-135

=============
2  Results
=============

Every run of both benches passed at both speeds. The intake run takes 54 us
of simulated time at 8.333 ns and 53 us at 7.407 ns. Lines of its log on the
release 1.2 RTL at 8.333 ns follow:

.. code-block:: text

   26458.0 ns on time: word 0 of track 3 taken in cycle 3165, as its slot is released
   33374.4 ns fmt_ref_ready low in 29 cycles of bank reads, at most 1 in a row
   54043.2 ns pass: word 0 of track 0 taken in cycle 3238, 1 words behind it, stalled 3240 to 3282, due 3283
   54043.2 ns summary: 40 pairs graded (21 passed, 9 failed, 0 CUT, 10 UNREAD), 0 partial pairs waiting
   BENCH PASS

Each check was seen to fail on a copy of the release 1.1 RTL, or of the
bench, that breaks exactly its behaviour. The copies were run under
``build/`` and deleted, and their first errors are listed in the
verification notes, section 2.1. The copy that decides once, as the word
enters the head, whether a new pair may open (the draft of case R20-1)
stopped the reference stream for 400 cycles with word 0 of track 2 never
taken.

=====================
3  Left Unchecked
=====================

The following were not checked, or only against a bound.

* Both releases skip an UNREAD slot as soon as it reaches the read pointer,
  so word 0 never waits behind a skip, and the skip is checked against the
  bound of cycle e0 + 5 only. The specification gives no cycle for a skip.
* A byte 0 pop turns the oldest slot from READY to READING and frees no
  slot, so it cannot be the event that frees the slot that word 0 waits for.
  The three events are therefore a pass, a release and a skip.
* How many words the block takes behind a waiting word 0 is printed (one in
  both releases) and not bounded.
* The runs of one track expect no bank wait. A design that loads its word
  registers at other times could wait there without a fault and would fail.
* The branches "did not wait for its slot" and "ready low apart from the
  wait" were never seen to fail, because the scoreboard caught the copies
  first.
* The run takes 54 us, above the 40 us that was aimed at, because tracks 2
  and 3 each read three pairs in series.
