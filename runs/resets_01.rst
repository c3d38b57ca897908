.. ============================================================================
.. resets_01.rst  -  reset and restart results on the RTL
.. ============================================================================

#################################################
Run resets_01: Reset and Restart Results, RTL
#################################################

=============
1  The Runs
=============

Each clock domain of the block has its own reset. The core and ring resets
come from their ports, and a read domain is reset by its stop and released by
its start (interface specification, section 9). The testbench applies each
of them alone while pairs are being read, makes an access in the first cycle
after it ends, and prints the cycles and outcomes as note lines.

The figures below are taken from the bench logs of the sign-off bench check
of run bench_03 (commit cdb5cdd, Verilator, seed 1), which are kept in
``build/signoff/bench/bench``. Cycles are core cycles counted from the start
of each run. Every run ended with ``BENCH PASS``.

=================
2  Restart Run
=================

The restart run stops and restarts each read clock at random points, by
command, loss of lock and loss of clock. Of its 40 stops, 14 are aimed at
bytes 470 to 479 of a pair and 8 at a pair end. After the 50,000-cycle window
it adds directed stops around byte 479 and a slot reuse case on die A. Its
figures are given below.

====================================  ===================  ===================
Figure                                Window               Whole run
====================================  ===================  ===================
Stops and restarts, die A             20 and 20            27 stops, 28 starts
Stops and restarts, die B             20 and 20            20 stops, 21 starts
Cycles                                44,954 of 50,000     66,529
Pairs reported CUT                    277                  299
Pairs reported UNREAD                 354                  360
Pairs failed with another cause       30                   57
Pairs passed                          not counted          39
Pairs misgraded                       0                    0
====================================  ===================  ===================

The stops were 14 by command, 19 by loss of lock and 7 by loss of clock, and
32 of them fell while a reference pair of the die was being received. A pair
is counted misgraded when its record differs from the outcome that the bench
expects, or when it expects a record and none came. The lines of the log are
these:

.. code-block:: text

    374603.2 ns die A: 20 stops and 20 restarts by cycle 44954
    374603.2 ns die B: 20 stops and 20 restarts by cycle 44954
    374603.2 ns records by cycle 44954: 277 CUT, 354 UNREAD, 30 others, 0 against the expected outcome
    554403.2 ns summary: 755 pairs graded (39 passed, 57 failed, 299 CUT, 360 UNREAD), 0 partial pairs waiting
    554403.2 ns summary: 0 pairs misgraded (0 records against the expected outcome, 0 pairs without their record)

=================
3  Single Resets
=================

The resets of the resets run are listed below, each with the traffic at its
assertion and the first access after it.

===============  ================  ================  ==========  =======================================  ===============================
Reset            Asserted          Ended             Reading     First access after it                    Outcome
===============  ================  ================  ==========  =======================================  ===============================
Ring             cycle 3,092, at   cycle 3,106       16 tracks   STATUS read in the first beat after the  not acknowledged (shadows not
                 beat 1 of a                                     release, then a SYM_LIMIT write          yet valid), write acknowledged,
                 frame                                                                                    SYM_LIMIT reads 2
Domain A         stop sent in      RUNNING seen in   8 tracks    byte 0 of track 1 pair 3707, 39 ns       passed
                 cycle 6,643       cycle 8,395                   after RUNNING showed
Domain B         stop sent in      RUNNING seen in   8 tracks    byte 0 of track 9 pair 2d10, 22 ns       record 001, as expected
                 cycle 10,109      cycle 11,347                  after RUNNING showed
Held start, A    stop sent before  clock resumed in  none        bytes at the third and fourth read edge  not taken, next pair record 001
                 the hold          cycle 37,245                  after the hold                           as expected
Held start, B    stop sent before  clock resumed in  none        as for die A                             not taken, next pair record 001
                 the hold          cycle 43,124                                                           as expected
Core             cycle 50,873      cycle 50,879      16 tracks   word 23 of track 8, offered across the   taken in cycle 50,882
                                                                 reset
Core, ring       cycle 50,873      cycle 50,879      16 tracks   SYM_LIMIT write 1 beat after the         not acknowledged, SYM_LIMIT
                                                                 release                                  reads 2
===============  ================  ================  ==========  =======================================  ===============================

A read domain's reset is not seen at the ports, so its assertion is given by
the stop command and its end by the STATUS read that showed RUNNING. In the
held-clock cases STATUS showed STARTING after 12 and 7 reads, 11 and 7 core
cycles into the hold. The core reset's partial pair sent its UNREAD record
after the next word 0 of its track, which the bench checks at the end of the
run. The run's summary shows 215 pairs graded (30 passed, 81 failed, 33 CUT,
71 UNREAD) and none misgraded.

The ringreset run asserts the ring reset at each beat of three kinds of frame
and in the idle beat after, twelve cases with up to 16 tracks reading. In
every case SYM_LIMIT kept its value, and no beat came out before the first
idle beat. The STATUS read right after the release was never acknowledged,
because SHADOW_VALID waits for a full refresh. Where that read had begun one
or two beats before the release (three cases), the write behind it was not
acknowledged either. The xcheck run resets the core in cycles 1,219 to 1,223
with 3 tracks reading, and word 23 of track 4 was taken in cycle 1,226.

The lines of the resets run are these:

.. code-block:: text

    26963.2 ns ring reset in cycles 3092 to 3106 at beat 1 of a write for node 9, 16 tracks reading; STATUS read sent 0 beats after the release not acknowledged, SYM_LIMIT write after it acknowledged, SYM_LIMIT then reads 2
    84239.0 ns domain reset of die A: stop sent in cycle 6643 with 8 tracks reading, STOPPED seen in cycle 6792, RUNNING seen in cycle 8395; byte 0 of track 1 pair 3707 at the pins 39 ns later, passed
   340403.8 ns start with the read clock held on die A: STARTING seen after 12 STATUS reads, 11 core cycles into the hold; clock resumed at cycle 37245 with bytes at its third and fourth edge; track 2 pair 5b8d record 001, expected 001
   435323.2 ns core reset in cycles 50873 to 50879 with 16 tracks reading and word 23 of track 8 offered, taken in cycle 50882; SYM_LIMIT write 1 beat after the release not acknowledged, SYM_LIMIT then reads 2

==================================
4  Synthesized and Final Netlists
==================================

The gate-level check of release run release_1_0 (commit 4a1bdab) ran the same
bench on the synthesized netlist and on the final netlist of the release
layout, each run from three random start states (seeds 1 to 3) and from all
ones. The runs that ended with ``BENCH PASS`` are counted below.

============  =========  =========  =========
Netlist       restart    resets     ringreset
============  =========  =========  =========
Synthesized   4 of 4     4 of 4     4 of 4
Final         4 of 4     4 of 4     4 of 4
============  =========  =========  =========

The seed 1 runs on the final netlist printed the same figures as the RTL
above, among them these lines:

.. code-block:: text

    374603.2 ns records by cycle 44954: 277 CUT, 354 UNREAD, 30 others, 0 against the expected outcome
    554403.2 ns summary: 0 pairs misgraded (0 records against the expected outcome, 0 pairs without their record)
    435323.2 ns core reset in cycles 50873 to 50879 with 16 tracks reading and word 23 of track 8 offered, taken in cycle 50882; SYM_LIMIT write 1 beat after the release not acknowledged, SYM_LIMIT then reads 2

The netlists were run by the gate-level check of the sign-off command, in
Verilator.

=================
5  Not Covered
=================

Every figure of sections 2 and 3 is from seed 1. The core and ring resets
are each applied once in mid-traffic in the resets run, and the domain resets
twice per die.
