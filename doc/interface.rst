.. ============================================================================
.. interface.rst  -  Dibang-RWV ports, registers and protocols
.. ============================================================================

####################
Dibang-RWV Interface
####################

========
1  Ports
========

The block talks to four neighbours: the two read-channel dies, the write
formatter and the controller's register ring. A test interface serves scan
shift only. Read-back data is timed against the forwarded clock at the pin.
Formatter and ring ports are timed against the mean arrival of their clock at
the port registers. Every port is driven by an sg13g2_buf_4 and loaded with
10 fF. The ports are listed in the following table.

==================  =====  ===  ========  =====  ===============================================
Port                Width  Dir  Clock     Edge   Timing
==================  =====  ===  ========  =====  ===============================================
clk_rda             1      in   (clock)   west   10 to 45 MHz, period at least 21.78 ns
rda_data            64     in   clk_rda   west   valid 2.0 to 11.0 ns after the rising edge
rda_valid           8      in   clk_rda   west   valid 2.0 to 11.0 ns after the rising edge
rda_lock            1      in   none      west   asynchronous, synchronized in the core
clk_rdb             1      in   (clock)   east   as clk_rda
rdb_data            64     in   clk_rdb   east   as rda_data
rdb_valid           8      in   clk_rdb   east   as rda_valid
rdb_lock            1      in   none      east   as rda_lock
clk_core            1      in   (clock)   south  135 MHz
rst_core_n          1      in   none      south  asserted asynchronously, released through a
                                                 synchronizer
fmt_ref_valid       1      in   clk_core  south  3.3 ns input delay
fmt_ref_ready       1      out  clk_core  south  3.3 ns output delay, driven by a register
fmt_ref_data        64     in   clk_core  south  3.3 ns input delay
fmt_ref_track       4      in   clk_core  south  3.3 ns input delay
fmt_ref_pair        16     in   clk_core  south  3.3 ns input delay
fmt_rec_valid       1      out  clk_core  south  3.3 ns output delay, driven by a register
fmt_rec_ready       1      in   clk_core  south  3.3 ns input delay
fmt_rec_data        32     out  clk_core  south  3.3 ns output delay, driven by a register
clk_ring            1      in   (clock)   north  25 MHz
rst_ring_n          1      in   none      north  asserted asynchronously, released through a
                                                 synchronizer
ring_in_valid       1      in   clk_ring  north  20 ns input delay
ring_in_data        16     in   clk_ring  north  20 ns input delay
ring_out_valid      1      out  clk_ring  north  20 ns output delay
ring_out_data       16     out  clk_ring  north  20 ns output delay
clk_scan            1      in   (clock)   north  25 MHz, shift mode only
test_mode           1      in   none      north  static, high in shift mode
scan_en             1      in   none      north  static, high in shift mode
scan_in             16     in   clk_scan  north  shift mode only, chain i on bit i
scan_out            16     out  clk_scan  north  shift mode only, chain i on bit i
==================  =====  ===  ========  =====  ===============================================

The block has 341 signal pins. Track t of die A is carried in bits
[8t+7:8t] of ``rda_data`` and bit t of ``rda_valid``. Die B carries tracks 8
to 15 in the same lanes of its own ports.

=============================
2  Formatter Reference Stream
=============================

A reference word is transferred at a rising edge of clk_core when
``fmt_ref_valid`` and ``fmt_ref_ready`` are both high. It consists of
``fmt_ref_data``, the track on ``fmt_ref_track`` and the pair number on
``fmt_ref_pair``. Once the formatter raises ``fmt_ref_valid`` it must hold the
word stable until it is taken.

The words of one track's pair are sent in order, word 0 to word 59, in the
byte order of the specification, section 2.2. Words of different tracks may
interleave freely at word granularity. Every word of a pair carries the same
pair number, and two consecutive pairs of one track must carry different pair
numbers, because the block frames pairs by the pair number. A pair whose
words stop before word 59 and are followed by a word with a new pair number
is ended early and reported UNREAD when that word is taken. After a core
reset the first word of each track starts a pair, so a formatter that resumes
in mid-pair leaves a partial pair, whose UNREAD record is sent when the
track's next word 0 arrives. A track that gets no further pair holds that
slot until the next core reset.

``fmt_ref_ready`` is driven by a register and does not depend on the inputs of
the same cycle. It is low while the core is in reset, and the block may hold
it low while a word waits for its bank or for a free slot at its track's write
pointer. A slot is free for a new pair only once the read pointer has passed
it, by read-back of its byte 0 or by a skip of an UNREAD slot (specification,
section 3.4). A word that has been taken is never lost. With a free slot on
every track the intake sustains 0.68 words per cycle, the stream load at full
tape speed.

The block registers the formatter inputs at the pins. A word taken in cycle
c is written into its slot at the end of cycle c + 2 at the earliest, one
cycle later than in release 1.2, and at the end of cycle c + 8 at the
latest, unless it waits for a free slot at its track's write pointer or
follows a word of its own track that does. A word that waits for a slot
never holds up a taken word of another track, so a read channel may begin a
pair as soon as its last word is taken. A word is judged against the state of
its domain in the cycle in which it is taken (section 8.2).

The formatter writes a pair to tape only after all 60 of its reference words
have been taken. It must take records independently of its own reference
stream, because a record that waits keeps its slot and can hold
``fmt_ref_ready`` low.

================
3  Record Stream
================

A rewrite record is transferred at a rising edge of clk_core when
``fmt_rec_valid`` and ``fmt_rec_ready`` are both high. The block holds
``fmt_rec_valid`` and ``fmt_rec_data`` stable until the record is taken. The
record fields are given below.

=======  ==========  =======================================================
Bits     Field       Contents
=======  ==========  =======================================================
31:28    track       track number, 0 to 15
27:12    pair        pair number from the pair's word 0
11:0     cause       cause mask, bits 11:5 zero
=======  ==========  =======================================================

The cause bits are defined in the following table. A pair with an empty cause
mask sends no record, and every pair sends at most one record. SYMBOLS, BURST
and DISAGREE may appear together. CUT and UNREAD records carry only their own
bit.

===  ========  ===============================================================
Bit  Cause     Condition
===  ========  ===============================================================
0    SYMBOLS   count[0] > SYM_LIMIT or count[1] > SYM_LIMIT
1    BURST     burst > BURST_LIMIT
2    DISAGREE  the locator disagrees with the compare in either codeword
3    CUT       the pair was being read when its domain stopped
4    UNREAD    the pair was never read back, because it was ready or being
               received at a stop, was begun while its domain was stopped,
               or was ended early
===  ========  ===============================================================

The count, burst and agreement are defined in the specification, sections 3.5
and 3.7. The order of records, within a track and between tracks, is free.
The formatter identifies a pair by its track and pair number. Records wait for
queue space and are never dropped. While ``fmt_rec_ready`` is low they fill
the 16-entry queue and then stay in their slots, and the reference stream
stalls once a track has no free slot.

================
4  Read Channels
================

A read-back byte is taken at a rising edge of the forwarded clock when its
lane's valid bit is high. Data and valid are valid from 2.0 ns to 11.0 ns
after the rising edge at the pin. The clock runs at 10 to 45 MHz and its
period is never shorter than 21.78 ns. A clock that shows no rising edge for
32 core cycles while the domain is STARTING or RUNNING is taken as stopped.
That is 237 ns at 135 MHz, and 267 ns at the 120 MHz of release 1.2, both
more than two periods of the slowest read clock.

Each track returns the 480 bytes of each pair in pair byte order, and its
pairs in the order of their references. Beats with valid low may fall
anywhere. The block takes byte 0 of a track's next pair from its FIFO only
after the previous pair has been granted the locator, from the cycle after the
grant, and the FIFO absorbs the wait. The block frames pairs by counting bytes
from the first byte after a start, so the read channel must never insert or
drop a byte. Only pairs whose reference has been taken are on tape, so
read-back never outruns the reference stream.

After a start, the read channel returns on each track only pairs whose first
reference word was taken after the start was taken. It holds valid low on
each track until byte 0 of the first such pair, and byte 0 must reach the
pins after STATUS shows the domain RUNNING. Bytes presented earlier are not
taken, because the domain is still in reset.

``rda_lock`` and ``rdb_lock`` are asynchronous. A start is taken only with
lock high, and lock falling while the domain is STARTING or RUNNING stops the
domain. The read clock may stop at any time, for example at a wrap turn, with
lock high or low. A byte that finds its FIFO full is dropped and stops the
domain, and the pair being read is graded CUT. The FIFO takes the bytes after
the lost one, and the stop relies on the older bytes ahead of the gap to
cover the pops until it takes effect (specification, section 6.2).

================
5  Register Ring
================

5.1  Frames
-----------

The ring carries 16-bit beats on ``ring_in_data`` with ``ring_in_valid`` and
forwards them to ``ring_out_data`` and ``ring_out_valid`` with one clk_ring
cycle of latency. A frame is three consecutive valid beats: a header, the data
bits 31:16 and the data bits 15:0. Frames are separated by at least one idle
beat (valid low). An idle beat inside a frame ends it, and a write whose two
data beats did not both arrive is not performed. After a ring reset the
upstream node must send an idle beat before its first frame, because the
node forwards nothing and frames nothing until it has seen one. The header is
laid out as follows.

=======  ===========  =========================================================
Bits     Field        Contents
=======  ===========  =========================================================
15:12    node         node number, RING_NODE (default 4'h3) for this block
11       write        1 for a write, 0 for a read
10       acknowledge  0 as sent, set to 1 by the node that serves the frame
9:8      zero         0
7:0      address      register address
=======  ===========  =========================================================

5.2  Node Behaviour
-------------------

Frames for other nodes, and frames for this node that already carry
acknowledge 1, pass unchanged. A frame for this node with acknowledge 0 is
served as below. The acknowledge is set in the header as it passes, before
the data beats arrive.

Read
   When the shadows are valid, the frame is forwarded with acknowledge 1 and
   its data beats replaced by the register value. Otherwise it is forwarded
   unchanged.

Write
   When the core is out of reset and the write channel is idle, the header is
   forwarded with acknowledge 1 and the data beats unchanged. The write is
   performed once both data beats have arrived, if the core is still out of
   reset. A write whose frame is cut short, or that meets a core reset before
   its last data beat, is not performed although its header carries
   acknowledge 1. When the channel is busy or the core is in reset, the frame
   is forwarded unchanged and not performed.

A frame that comes back with acknowledge 0 was not served, and the controller
repeats it, as it does a write whose frame came back cut short. Every write of
the register map can be repeated without harm. The two data beats of a read
come from one shadow register, so a 32-bit value is never torn.

After a write the write channel is busy while the write passes to the core
and the core's acknowledge returns. This takes at least the five beats that
follow the last data beat, so a write header for this node that arrives
within them comes back with acknowledge 0. With clk_core at 135 MHz, as at
120 MHz, and the core out of reset, the channel is idle again from the sixth
beat. A write frame cut short leaves the write channel idle. A core reset
during the handshake keeps the channel busy until the core has left reset
and answered the request.

5.3  Shadows
------------

Reads are answered from ring-domain shadows. The core takes a snapshot of its
registers and passes it to the shadows by a four-phase handshake, over and
over. A value read was taken in the core at most 24 clk_ring cycles before the
header of the read arrived. SHADOW_VALID is cleared by either reset and set
after one complete refresh, and no read is acknowledged before it is set.

============
6  Registers
============

The register map is given below. Values are 32 bits wide, bits not listed
read 0, and the reset values are loaded by the core reset. A ring reset does
not change any register.

=====  ===========  ======  ==========  =================================================
Addr   Name         Access  Reset       Contents
=====  ===========  ======  ==========  =================================================
0x00   ID           R       5257_0001   block identifier
0x01   CONTROL      W       0           bit 0 stop A, bit 1 start A, bit 2 stop B,
                                        bit 3 start B, one-cycle commands, reads 0
0x02   STATUS       R       0001_0000   [1:0] domain A state, [3:2] domain B state
                                        (0 STOPPED, 1 STARTING, 2 RUNNING),
                                        [6:4] last stop cause of A, [10:8] of B,
                                        [16] SHADOW_VALID
0x03   SYM_LIMIT    R/W     2           [7:0] symbol-error threshold per codeword
0x04   BURST_LIMIT  R/W     4           [8:0] burst threshold
0x05   RECORDS      R       0           records sent, wraps
0x06   PAIRS        R       0           pairs graded by the locator path, pass or
                                        record, wraps
0x07   CUTS         R       0           [15:0] CUT records sent, [31:16] UNREAD
                                        records sent, each wraps
0x08   PEAK_FILL    R/W     0           [5:0] peak FIFO occupancy of die A, [13:8] of
                                        die B, a write of any value clears both
0x09   DISAGREE     R       0           [15:0] records sent with DISAGREE, wraps
0x0A   WARN_LIMIT   R/W     1           [7:0] symbol-error margin threshold per
                                        codeword (release 1.2)
0x0B   WARN_PAIRS   R       0           [15:0] pairs graded inside the margin, wraps
                                        (release 1.2)
=====  ===========  ======  ==========  =================================================

After a core reset STATUS reads both domains STOPPED with stop causes 0. Its
SHADOW_VALID bit always reads 1, because a read is acknowledged only once the
shadows are valid. The last stop cause is coded 1 for a command, 2 for loss of
lock, 3 for a FIFO overflow and 4 for loss of clock. When several causes come
in one cycle, the lowest code is recorded, so a command goes ahead of lock
loss, lock loss ahead of an overflow, and an overflow ahead of clock loss.
Addresses not listed read 0. Writes to them, to registers of access R, and
to bits not listed have no effect. All of these accesses are acknowledged
under the rules of section 5.2.

RECORDS, CUTS and DISAGREE count one cycle after the transfer of a record on
the record port, and PAIRS counts when the grader grades a pair. PEAK_FILL
holds the largest occupancy seen by the core side of any FIFO of the die since
it was last cleared.

WARN_PAIRS counts at the same point as PAIRS. It counts every pair graded by
the locator path whose larger codeword symbol-error count exceeds WARN_LIMIT
and does not exceed SYM_LIMIT, whatever its other causes. Such a pair passes
on symbol errors, but with little margin. A pair with a BURST or DISAGREE
record is counted too when its counts lie in the margin, and a CUT or UNREAD
pair, which the locator path does not grade, is never counted. When WARN_LIMIT
is equal to or above SYM_LIMIT no pair is counted. Only the core reset clears
WARN_PAIRS, so firmware reads it by difference, as it does the other counters.
A write of WARN_LIMIT applies from the grade in the next cycle, and can be
repeated without harm. A read soon after such a write can still return the old
value, within the bound of section 5.3.

Release 1.1 has neither register, and reads 0 at addresses 0x0A and 0x0B.

=================
7  Record Latency
=================

The latency of a record is counted in core cycles from the cycle in which the
pair's last byte is popped from its FIFO to the cycle in which the record is
valid at ``fmt_rec_data``. The bounds are given below.

===================================================  ==========
Case                                                 Bound
===================================================  ==========
No other pair end within the locator window          12 cycles
Any pattern of pair ends, up to all 16 in one cycle  44 cycles
===================================================  ==========

The bounds hold for a pair whose last byte is popped after every record that
waited while ``fmt_rec_ready`` was low, and every CUT or UNREAD record of an
earlier stop, has been sent, while ``fmt_rec_ready`` stays high and no stop
takes effect until its record. Each UNREAD record of an early end, or of a
pair begun while its domain is stopped, that the record port sends between
the pop and the record adds one cycle to either bound.

With track starts staggered by at least two beats, the workload run checks
that every pair end with no other pair end within four cycles has a latency
of exactly 12 cycles, the count of the pipeline in the specification,
section 4. Its figure ``record_latency_cycles`` is the testbench's own count
from the FIFO write of byte 479, which reads one cycle low for a byte popped
at the earliest (Dibang-RWV Verification, section 1). The in-step run checks
the second bound. The measured figures are given in the specification,
section 9.3.

======================
8  Concurrent Requests
======================

8.1  Domain Commands
--------------------

A stop is a stop command, loss of lock, a FIFO overflow or loss of clock. A
FIFO overflow stops a domain only in RUNNING, and the other causes stop it in
STARTING or RUNNING. Each command is judged against the state of its cycle,
and the outcome in each domain state is given in the following table.

==========  =====================================  =============  ==================
State       Start                                  Stop           Start and stop in
                                                                  one cycle
==========  =====================================  =============  ==================
STOPPED     to STARTING, if lock is high and the   ignored        as a start alone
            clock rose in the last 32 cycles,
            otherwise ignored
STARTING    ignored                                to STOPPED     to STOPPED
RUNNING     ignored                                to STOPPED     to STOPPED
==========  =====================================  =============  ==================

A CONTROL write that sets both the stop and the start bit of one domain is
a start and a stop in one cycle. The controller learns whether a start was
taken from STATUS.

8.2  Other Meetings
-------------------

Where two requests can meet on one address or resource, the outcome is given
below.

+-------------------------------+--------------------------------------------------------------+
| Meeting                       | Outcome                                                      |
+===============================+==============================================================+
| Bank read and formatter write | The read goes first and the write waits in the bank's write  |
| in one cycle                  | register, at most two cycles. Two reads of one bank go in    |
|                               | either order.                                                |
+-------------------------------+--------------------------------------------------------------+
| Ring write and core update    | PEAK_FILL is the only register both write. The clear wins.   |
| of one register               | The occupancy reaches PEAK_FILL three cycles late, so the    |
|                               | value after a clear covers the occupancy from two cycles     |
|                               | before the clear onward.                                     |
+-------------------------------+--------------------------------------------------------------+
| Threshold write and a grade   | A grade uses the threshold held in its cycle. A write        |
| in one cycle                  | applies to grades from the next cycle.                       |
+-------------------------------+--------------------------------------------------------------+
| Stop and a pair end           | The cut is made at the FIFO exit. A pair whose byte 479 was  |
|                               | popped while the domain was still RUNNING is graded          |
|                               | normally, with or without its request granted. Any other     |
|                               | pair being read is graded CUT.                               |
+-------------------------------+--------------------------------------------------------------+
| Stop and word 59 of a pair    | The pair sends one UNREAD record.                            |
| being received                |                                                              |
+-------------------------------+--------------------------------------------------------------+
| Start and word 0 of a pair in | The word counts as taken before the start, and the pair is   |
| one cycle                     | graded UNREAD.                                               |
+-------------------------------+--------------------------------------------------------------+
| Stop and a full grading queue | The CUT and UNREAD records wait in their slots and are       |
|                               | never dropped. The scanner moves one per cycle as space      |
|                               | frees.                                                       |
+-------------------------------+--------------------------------------------------------------+
| Slot freed and word 0 for it  | A slot freed in one cycle can take word 0 from the next.     |
+-------------------------------+--------------------------------------------------------------+
| Coinciding locator requests   | Served in round-robin order within a die, the dies           |
|                               | alternating. The order is free within the bound of           |
|                               | section 7.                                                   |
+-------------------------------+--------------------------------------------------------------+
| Ring reset and a write in     | The write is performed in full or not at all. A write whose  |
| flight                        | last data beat arrived at least two clk_ring cycles before   |
|                               | ``rst_ring_n`` fell is performed.                            |
+-------------------------------+--------------------------------------------------------------+
| Ring reset and a frame on the | The node forwards nothing until the first idle input beat    |
| ring                          | after the reset. Frames cut by the reset are removed from    |
|                               | the ring and the controller repeats them.                    |
+-------------------------------+--------------------------------------------------------------+
| Core reset and a ring access  | No read or write is acknowledged while the core is in reset. |
|                               | A write in flight when ``rst_core_n`` falls is performed     |
|                               | before the reset or not at all, even if its header came back |
|                               | with acknowledge 1. A request still pending when the core    |
|                               | leaves reset is answered but not performed.                  |
+-------------------------------+--------------------------------------------------------------+
| Core reset and records        | Slots and queued records are discarded.                      |
+-------------------------------+--------------------------------------------------------------+

==================
9  Reset Behaviour
==================

A reset must stay asserted for at least two cycles of its clock (clk_core
for ``rst_core_n``, clk_ring for ``rst_ring_n``). The core reset is released
at the second rising edge of clk_core after ``rst_core_n`` rises, and the
ring reset at the second rising edge of clk_ring after ``rst_ring_n`` rises.
A domain reset is released two edges of the gated read clock after its gate
opens. In shift mode every reset pin follows its port directly. The
behaviour of each port is given in the following table.

==================  ===============================  =============================================
Port                During its reset                 After release
==================  ===============================  =============================================
fmt_ref_ready       low (core reset)                 rises at the next clk_core edge unless a word
                                                     waits
fmt_ref_valid and   ignored (core reset)             a word offered in the first cycle is taken
word                                                 once ``fmt_ref_ready`` is high
fmt_rec_valid       low (core reset)                 low until a pair is graded
fmt_rec_data        don't care (core reset)          valid with ``fmt_rec_valid``
rda_* and rdb_*     ignored (domain STOPPED, or      bytes taken from the first gated edge after
                    its reset not yet released)      the domain reset is released
ring_out_valid      low (ring reset)                 low until the first idle input beat, then
                                                     forwarding
ring_out_data       don't care (ring reset)          valid with ``ring_out_valid``
ring_in_*           ignored (ring reset)             ignored up to the first idle beat
ring accesses to    not acknowledged (core reset)    reads acknowledged after SHADOW_VALID,
core registers                                       writes once two clk_ring edges have
                                                     passed after ``rst_core_n`` rises
scan_out            no reset                         shift mode only
==================  ===============================  =============================================
