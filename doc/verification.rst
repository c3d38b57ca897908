.. ============================================================================
.. verification.rst  -  Dibang-RWV bench, coverage and mutant survivors
.. ============================================================================

#######################
Dibang-RWV Verification
#######################

=====================
4  Mutant Survivors
=====================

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
