.. ============================================================================
.. design_review.rst  -  Dibang-RWV plan review results
.. ============================================================================

########################
Dibang-RWV Design Review
########################

=========
1  Result
=========

The plan was checked against the requirements before design work began, by
working concrete cases through it: area and pins against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. Cases DR-1 to DR-12 come from the first pass over
the plan and R2-1 to R2-6 from a second pass. Cases PM-1 and PM-2 were found
later by the protocol models, in the slot and grading rules of the
specification (Dibang-RWV Protocol Models, section 4). Cases R11-1 to R11-3
come from the review of the release 1.1 change, which gates the FIFO storage,
and R12-1 to R12-5 from the review of the release 1.2 ECO, whose first draft
held a per-track rewrite mask cleared by writing ones. Two of its cases led
to the margin counter that release 1.2 holds. Cases R20-1 to R20-3 come
from the review of the plan for the 135 MHz speed grade of release 2.0. Their
bench checks were added before the bench is locked for that release, and
their timing and power runs belong to its layout.
Every case held for the plan or the specification as it then stood, and each
was fixed or settled in the specification. No fix eases a requirement.

The cases, their fixes and the runs that cover them are listed in the
following table. Where the built block gives a figure for a case, the figure
is added with the run that measured it.

+-------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| Case  | Failing case                                 | Severity | Fix                                          | Covered by                   |
+=======+==============================================+==========+==============================================+==============================+
| DR-1  | A reference pair that straddled a stop was   | high     | A slot receiving at a stop, or begun while   | test=restart with stops and  |
|       | graded unread at the stop and again at its   |          | the domain is stopped, gets the UNREAD bit   | starts at random reference   |
|       | last word. A pair begun while stopped and    |          | and sends its one record at word 59. After a | words, with the UNREAD       |
|       | finished after the start got no record and   |          | start, read-back is matched with the first   | record of every pair begun   |
|       | kept its slot, so a few restarts blocked the |          | slot begun after the start.                  | while stopped due within 100 |
|       | reference stream.                            |          |                                              | cycles of its word 59, slot  |
|       |                                              |          |                                              | protocol model               |
+-------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| DR-2  | A stop inside the locator window graded a    | high     | The cut is made at the FIFO exit. A pair     | test=restart with stops at   |
|       | pair cut that the locator path then graded   |          | whose last byte has left is graded normally. | bytes 470 to 479 and in each |
|       | again. A stop between bytes 478 and 479 left |          | A pair being read is cut, and its compare,   | cycle of the locator window, |
|       | codeword 0 alone at the locator and blocked  |          | engine state and request are cleared in the  | grading pipeline model       |
|       | the engine after the restart.                |          | cycle of the stop.                           |                              |
+-------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| DR-3  | A ring reset released during a data beat     | high     | Frames are separated by an idle beat, and    | test=ringreset, test=resets  |
|       | made the node take that beat as a header,    |          | the node resumes at the first idle beat.     | with an access in the first  |
|       | which could write a core register. A read in |          | SHADOW_VALID holds back read acknowledges    | frame after each reset       |
|       | the first frame after the reset returned a   |          | until one full refresh.                      |                              |
|       | reset shadow with acknowledge.               |          |                                              |                              |
+-------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| DR-4  | 1.0 mm2 of cells and 1.2 mm2 of SRAM in a    | high     | The core is sized from the placement with    | utilization and floorplan    |
|       | 2,450 by 1,635 um core came to 54.9% against |          | cells and macros counted over the core,      | check script at every        |
|       | 52%, with about 7 um of keep-out at each     |          | 2,834.88 by 1,890.00 um as built. Keep-outs  | placement, 51.9% measured as |
|       | SRAM pin edge.                               |          | along pin edges are at least 20 um.          | placed in placement run      |
|       |                                              |          |                                              | place_cg_04                  |
+-------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| DR-5  | With read clocks at exactly 40 MHz the       | medium   | The core drains at least one byte per two    | test=workload,               |
|       | throughput figure is the clock ratio         |          | cycles per track. The read clocks are        | cycles_per_track_byte near   |
|       | whatever the grader does, and a grader       |          | constrained and simulated at 24.5 ns, and    | 2.94                         |
|       | draining exactly one byte in three cycles    |          | the workload run fails on any domain stop.   |                              |
|       | overflows within 0.33 ms at a read clock     |          |                                              |                              |
|       | 0.1% fast.                                   |          |                                              |                              |
+-------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| DR-6  | A 5-byte burst gives codeword 0 three        | medium   | The locator solution must satisfy all ten    | test=errors with 0 to 6      |
|       | errors, and a fit from four syndromes placed |          | syndromes, and agreement is defined for      | errors per codeword and      |
|       | two wrong positions in about 44% of such     |          | counts of 0, 1, 2 and 3 or more.             | bursts across the interleave |
|       | codewords, so the verdict depended on the    |          |                                              |                              |
|       | data.                                        |          |                                              |                              |
+-------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| DR-7  | Sixteen pairs ending together queue 32       | medium   | The contended bound of 44 cycles is part of  | test=workload for the        |
|       | codewords at the locator and the last record |          | the interface. The latency figure is taken   | figure, test=instep for the  |
|       | comes about 30 cycles later. An in-step      |          | with track starts staggered by at least two  | bound                        |
|       | workload gave the latency figure no sample.  |          | beats.                                       |                              |
+-------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| DR-8  | A formatter holding fmt_rec_ready low fills  | medium   | A pair is written to tape only after its     | test=backpressure            |
|       | the slots, and read-back of pairs without a  |          | reference is taken, so a record pause stalls |                              |
|       | reference would then fill the FIFOs.         |          | the formatter through fmt_ref_ready and      |                              |
|       |                                              |          | nothing is lost.                             |                              |
+-------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| DR-9  | With FIFOs of 16 bytes and 16 coinciding     | medium   | FIFO_DEPTH is 32, derived at 24.5 ns with    | test=instep, which reports   |
|       | pair ends, the last track's write side saw   |          | four entries kept free. The derived peak is  | the peak occupancy and fails |
|       | 15 of 16 entries in use, one cycle from a    |          | 17 bytes.                                    | on a full FIFO               |
|       | domain stop.                                 |          |                                              |                              |
+-------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| DR-10 | A port buffer, the scan mux, a root gate and | medium   | clk_core has no root gate and runs on a      | insertion and skew script    |
|       | a trunk of buf_16 at 200 um spacing put      |          | placed Metal5 and Metal4 trunk with 400 um   | after clock tree synthesis,  |
|       | clk_core at about 2.80 ns at bank 3, over    |          | segments and a non-default rule, budget 2.5  | every functional clock.      |
|       | the 2.7 ns limit.                            |          | ns. Read clocks are kept to about 1.8 ns so  | Layout of run signoff_03     |
|       |                                              |          | that pin hold closes.                        | (measured): clk_core 1.90 to |
|       |                                              |          |                                              | 2.33 ns with 0.43 ns of      |
|       |                                              |          |                                              | skew, read clocks at most    |
|       |                                              |          |                                              | 1.50 ns                      |
+-------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| DR-11 | In shift mode clk_scan reached the ring      | medium   | clk_scan reaches the four root muxes with    | sign-off clocks check in     |
|       | registers at about 1.4 ns and the core       |          | matched arrival.                             | shift mode. Layout of run    |
|       | registers at about 3.4 ns, so the ring       |          |                                              | signoff_03 (measured): mean  |
|       | chain's port registers sat 1.9 ns from the   |          |                                              | arrivals of 2.63 to 2.92 ns  |
|       | mean, over the 1.2 ns allowed.               |          |                                              | behind the four roots        |
+-------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| DR-12 | One chain per read domain held 1,200 flops   | medium   | Sixteen chains are shared so that the        | floorplan and scan check     |
|       | against 615 in each core chain, which is 78% |          | longest is as short as possible (11, 2, 2    | script, and the shift        |
|       | more shift time.                             |          | and 1 as stitched), within 10% of the mean   | simulation through every     |
|       |                                              |          | length and none across a domain. The longest | chain (run scan_shift_01: 16 |
|       |                                              |          | is 9.2% above the mean.                      | of 16 chains at their        |
|       |                                              |          |                                              | stitched length)             |
+-------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| R2-1  | A slot begun while the domain was starting   | high     | Only slots begun while the domain is STOPPED | test=restart with word 0     |
|       | was both marked unread and chosen as the     |          | get the UNREAD bit. A slot begun while       | arriving while STARTING at a |
|       | first match after the start, so the track    |          | STARTING is eligible for compare.            | 10 MHz read clock, slot      |
|       | was either graded one pair off or the pair   |          |                                              | protocol model               |
|       | was graded twice.                            |          |                                              |                              |
+-------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| R2-2  | A pair whose reference was complete before a | high     | Settled as an interface rule. After a start  | test=restart, whose read     |
|       | start but that was written to tape after it  |          | the read channel returns only pairs whose    | channel model keeps the rule |
|       | could come back from the read channel, and   |          | first reference word was taken after the     |                              |
|       | the block matched it with the next slot.     |          | start was taken, and holds valid low until   |                              |
|       |                                              |          | then.                                        |                              |
+-------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| R2-3  | A core reset while the formatter held word   | high     | Pairs are framed by the pair number. A word  | test=resets with a core      |
|       | 23 of a pair made the block take that word   |          | with a new number ends the receiving slot    | reset in mid-pair,           |
|       | as word 0, and every later slot of the track |          | early as UNREAD, so a formatter that resumes | test=xcheck, test=errors     |
|       | was shifted by 23 words.                     |          | mid-pair is re-framed at its next pair. No   | with four pairs ended early  |
|       |                                              |          | first-word flag is needed.                   | by the next pair number on   |
|       |                                              |          |                                              | every track                  |
+-------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| R2-4  | After a ring reset that swallowed a header,  | high     | ring_out_valid stays low after a ring reset  | test=ringreset with the      |
|       | the node forwarded the two data beats of     |          | until the first idle input beat, then        | reset at every beat of a     |
|       | that frame, and the next node could decode   |          | forwarding and framing start together. An    | frame                        |
|       | the first as a header.                       |          | idle beat inside a frame ends it.            |                              |
+-------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| R2-5  | A read clock that stopped at a wrap turn     | high     | No rising edge of the ungated read clock for | test=restart with the clock  |
|       | with lock high left the domain running with  |          | 32 core cycles while STARTING or RUNNING     | stopped and lock high        |
|       | a pair in reading, so the next wrap was      |          | stops the domain with cause 4.               |                              |
|       | compared against the old pair and the next   |          |                                              |                              |
|       | start was ignored.                           |          |                                              |                              |
+-------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| R2-6  | A ring reset during a register write cleared | high     | The address and data registers have no reset | test=ringreset with the      |
|       | the address and data registers while the     |          | and load only while the channel is idle. The | reset in each cycle of a     |
|       | core captured them, so the core could store  |          | level request is cleared by the ring reset,  | write handshake, sign-off    |
|       | mixed bits or decode a false stop.           |          | and no new request starts until the          | crossing check               |
|       |                                              |          | acknowledge is seen low.                     |                              |
+-------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| PM-1  | With the read pointer skipping UNREAD slots  | high     | A slot is allocated again only after the     | test=restart with pairs      |
|       | only when read-back arrived, an UNREAD slot  |          | read pointer has passed it, by the pop of    | begun in the start window,   |
|       | freed after a restart was allocated again    |          | its byte 0 or by a skip. The read pointer    | slot protocol model          |
|       | before the read pointer passed it, and the   |          | skips UNREAD slots, and byte 0 waits while a |                              |
|       | next pair of the track was read back against |          | skip is due.                                 |                              |
|       | a newer pair's reference.                    |          |                                              |                              |
+-------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| PM-2  | Byte 0 of the next pair could be popped in   | high     | Byte 0 of a pair waits from the pop of byte  | test=errors with a burst at  |
|       | the cycle after byte 479, before the locator |          | 479 of the previous pair until the cycle     | the end of one pair and      |
|       | request was raised, and its compare          |          | after that pair's locator grant.             | errors at the start of the   |
|       | overwrote the results of the pair being      |          |                                              | next on every track, grading |
|       | graded.                                      |          |                                              | pipeline model               |
+-------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| R11-1 | The first draft of release 1.1 shrank the    | high     | Release 1.1 keeps the release 1.0 outline,   | goals on the first placement |
|       | outline to 52% after the change, which the   |          | pins, straps and trunks. Utilization falls   | (run gate_01), floorplan     |
|       | locked die area does not allow, and which    |          | to about 51% as placed, inside 52% +- 2.     | check in CI, make            |
|       | would move the feed points and the chip's    |          | Every signal pin is fixed at its release 1.0 | dropin-check in the release  |
|       | abstract.                                    |          | position.                                    | run                          |
+-------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| R11-2 | The power target had no margin over the      | medium   | Targets of at most 2.5 mW for the storage    | power check before (run      |
|       | D-pin power that gating leaves, and its      |          | with its gates and at most 61.0 mW for the   | power_01) and after (runs    |
|       | baseline mixed two runs.                     |          | workload, each before and after from one     | gate_01, gate_02 and the     |
|       |                                              |          | run's by-instance report.                    | release run)                 |
+-------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| R11-3 | Without its reset, an unwritten storage      | low      | The storage keeps its reset.                 | nine four-state runs and the |
|       | entry would be unknown at the track's byte   |          |                                              | gate-level runs of both      |
|       | register, which loads the FIFO head in every |          |                                              | netlists in the release run  |
|       | core cycle.                                  |          |                                              |                              |
+-------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| R12-1 | A register that a ring write clears loses a  | high     | No register is cleared by a write.           | test=margin, which writes    |
|       | count when the controller repeats a write    |          | WARN_LIMIT is a plain value and WARN_PAIRS a | WARN_LIMIT again between     |
|       | whose frame a ring reset cut after the write |          | counter that wraps and is read by            | rounds of grades;            |
|       | was performed.                               |          | difference.                                  | test=margin_resets, which    |
|       |                                              |          |                                              | repeats a write cut by a     |
|       |                                              |          |                                              | ring reset                   |
+-------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| R12-2 | A count taken from the record port one cycle | high     | The margin flag is formed in the grader's    | test=margin with 16 pairs    |
|       | late reads the fields of the next record     |          | grade cycle from the counts that SYMBOLS     | graded back to back,         |
|       | when two records go back to back.            |          | uses and counted at the edge where PAIRS     | alternating inside and       |
|       |                                              |          | counts.                                      | outside the margin;          |
|       |                                              |          |                                              | equivalence and mutant       |
|       |                                              |          |                                              | checks on the patched RTL    |
+-------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| R12-3 | A read soon after a clear is answered from a | medium   | Removed with the clear (R12-1). The          | test=margin, which reads     |
|       | shadow taken before it, so firmware counts   |          | interface states that a read soon after a    | after each write until the   |
|       | twice.                                       |          | write of WARN_LIMIT can show the old value.  | new value shows and fails    |
|       |                                              |          |                                              | past the bound of interface  |
|       |                                              |          |                                              | 5.3                          |
+-------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| R12-4 | With only moved and added cells bounded,     | medium   | clock_tree joins the kept items, with only   | frozen check and goals of    |
|       | repair could upsize clock buffers and        |          | the new leaves and sinks excepted, and the   | the ECO configuration (run   |
|       | reroute nets far from the change while every |          | specification bounds resized cells and       | eco_01 and the release run)  |
|       | check passed.                                |          | rerouted nets before the first run.          |                              |
+-------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| R12-5 | About 50 new clk_core flops and 24 new       | low      | New flops tap leaves with a free slot or new | electrical check, clock      |
|       | clk_ring flops on one new leaf break the     |          | leaves of at most eight sinks on branch      | report and leaf arrival      |
|       | fanout limit of 8.                           |          | buffers above the leaves.                    | report of the ECO layout     |
|       |                                              |          |                                              | (run eco_01 and the release  |
|       |                                              |          |                                              | run)                         |
+-------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| R20-1 | The draft of the 135 MHz intake kept a       | high     | Only the pair-number compare is registered   | test=intake: word 59 and     |
|       | per-track open flag decided as word 0 enters |          | as a word enters the pool. The slot table    | word 0 back to back, and a   |
|       | the head. With the four slots of a track     |          | keeps a per-track open flag loaded from its  | waiting word 0 taken in the  |
|       | full and word 0 waiting, a slot freed later  |          | next-state logic at the edge of the slot     | cycle after its slot frees   |
|       | by the scanner's release, a grade with no    |          | states, and the take decision is a select    | by a pass or a release,      |
|       | cause or the byte 0 skip is never seen, and  |          | from registered bits made in every cycle.    | behind a skip against a      |
|       | the whole reference stream stops.            |          |                                              | bound (fails on a copy that  |
|       |                                              |          |                                              | decides the flag once); the  |
|       |                                              |          |                                              | intake bench's six waiting   |
|       |                                              |          |                                              | cases (run intake_02);       |
|       |                                              |          |                                              | intake paths +0.980 ns at    |
|       |                                              |          |                                              | slow on the routed 2.1       |
|       |                                              |          |                                              | layout, sign-off setup       |
|       |                                              |          |                                              | +0.226 ns (release run       |
|       |                                              |          |                                              | release_2_1)                 |
+-------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| R20-2 | Clock gates on the slot state fields put the | medium   | Only the cause fields are gated (1.59 of the | run window_12 gives the      |
|       | scanner's release of the picked slot on a    |          | 2.44 mW of ungated fields). The state fields | sustained baseline; scanner  |
|       | gate enable, which needs more setup than a   |          | stay ungated, and gate endpoints are counted | paths with the gate          |
|       | flop and is clocked earlier, about -0.45 to  |          | in the scanner's closure figures.            | endpoints +0.977 ns at slow  |
|       | -0.55 ns at 135 MHz in the trial.            |          |                                              | on the routed 2.0 layout;    |
|       |                                              |          |                                              | cause fields and gates 0.13  |
|       |                                              |          |                                              | mW (runs signoff_20b and     |
|       |                                              |          |                                              | record_21)                   |
+-------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| R20-3 | The bench printed the uncontended latency    | medium   | The workload run checks every isolated pair  | workload run, all 74         |
|       | and failed only above 13, so a scanner with  |          | end against exactly 12 cycles before the     | isolated pair ends at 8.333  |
|       | a fallback cycle (13 and 42 cycles) passed   |          | bench is locked. A fallback cycle then fails | ns and 69 at 7.407 ns; fails |
|       | every check while the specification kept 12  |          | that check and stands as a listed miss.      | on a copy with a register    |
|       | and 44.                                      |          |                                              | before the grading queue     |
|       |                                              |          |                                              | (run bench_05); passes on    |
|       |                                              |          |                                              | the 2.0 RTL (run             |
|       |                                              |          |                                              | signoff_20b)                 |
+-------+----------------------------------------------+----------+----------------------------------------------+------------------------------+

The review of the change also asked for two figures that the release 1.0
records did not give: the clock slew below an entry gate at the slow corner,
and hold from the pin registers into the storage in both modes at the fast
corner. Both are given in run gate_01, and for the release layout in run
record_11, whose final DEF is that of release run release_1_1.
