.. ============================================================================
.. bench_02.rst  -  bench, coverage and mutants after the new cases
.. ============================================================================

#################################################
Run bench_02: Bench, Coverage and Mutants
#################################################

=============
1  Cause
=============

The mutant check of sign-off run signoff_02 (commit 0421ccc) passed, but six
mutants survived it: four of the general draw and two of the control draw
(a third mutant of the control draw was proved equivalent).
The bench then gained directed cases for each survivor that the
specification lets the ports distinguish, without any change to the RTL or
the draw. The bench, coverage and mutant checks of the sign-off command were
then run alone on commit b46a0d6.

=============
2  Results
=============

The figures before and after are listed below.

==========================  ==================  ==================
Figure                      signoff_02          bench_02
==========================  ==================  ==================
Cycles per track byte       2.9408              2.9408
Record latency, cycles      12                  12
Lines covered               99.89%              99.89%
Branches covered            99.47%              99.47%
General mutants caught      26 of 30            29 of 30
Control mutants caught      18 of 20            18 of 20
Bench run time              28.6 s              33.0 s
==========================  ==================  ==================

The survivors and what became of them are given in the following table.

=======  ====================================================  ===============================================
Mutant   Change                                                Outcome
=======  ====================================================  ===============================================
3        bank 3 grants both of its tracks in one cycle         caught by the errors run: clean pairs on both
                                                               tracks of banks 3 and 7 whose first reference
                                                               reads meet in one cycle must pass
20       die A's gate enable released without its              caught by the resets run: the clean pair after
         synchronizer                                          a start with the read clock held must be read
                                                               and graded before any later stop
27       the record scanner always serves the lowest slot      caught by the backpressure run: a failing pair
                                                               of track 15 may see at most 79 other records
                                                               ahead of its own (rotating order)
5        storage of one FIFO lane never reset                  survives, equivalent: an entry is popped only
                                                               after it has been written since the last
                                                               domain reset, so its reset value is never read
101      bank 7 always serves the odd track first              survives: two reads of one bank may go in either
                                                               order, the even track's fetch moves by one cycle
                                                               at most, and no bound of the specification sees
                                                               that
108      grading on the codeword flag alone                    survives, equivalent: the flag is only ever set
                                                               together with its valid bit
=======  ====================================================  ===============================================

The gate-level check of the sign-off command was then run with the bench of
commit b14a0d8 on the synthesized and final netlists of signoff_02, and
passed every run from every start state:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 102 s
   PASS  gatesim      18 of 18 items passed, 379 s

=====================
3  Weaknesses
=====================

The case for mutant 20 depends on the start being taken inside the 25-cycle
hold of the read clock. The specification places the start within six ring
beats, and in simulation it is taken about 59 ns after the last data beat,
so a slower ring would weaken the case. Mutant 101 could only be caught by an
exact-timing check taken from the RTL, which the bench does not hold. The
backpressure run's running check now accepts the last stop cause that the
bench itself caused, in place of none.
