.. ============================================================================
.. verification.rst  -  Dibang-RWV testbench, coverage and mutants
.. ============================================================================

#######################
Dibang-RWV Verification
#######################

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
