.. ============================================================================
.. integration.rst  -  Dibang-RWV notes for chip integration
.. ============================================================================

############################
Dibang-RWV Integration Notes
############################

========
1  Block
========

Dibang-RWV is delivered as one hard macro, ``dibang_rwv``, with eight SRAMs
inside and no hierarchy below it. These notes describe release 1.2, which is
the release 1.1 layout with the functional ECO of section 10, and release 2.1,
its 135 MHz speed grade, which keeps its outline, pins and function (sections
11.2 and 11.3). Release 2.1 replaces release 2.0, whose formatter intake it
repairs. Sizes and pin regions are those of the layout settings. Pin
positions are those of release 1.1, which releases 1.2, 2.0 and 2.1 keep.
Clock and power figures are given for release 1.1 and, where a later release
moved them, for that release, and every figure names the run that gave it.
The measured figures of release 2.1 are given in its release run record. The
block is summarized in the following table.

=========================  ===================================================
Item                       Value
=========================  ===================================================
Die                        2,855.04 x 1,912.68 um, origin at the lower left
Core                       2,834.88 x 1,890.00 um, at (10.08, 11.34) um
Signal pins                341 on Metal2 (south, north) and Metal3 (west,
                           east), positions in section 2.2
Supply pins                VDD and VSS, 75 vertical TopMetal1 straps
Functional clocks          clk_core, clk_rda, clk_rdb, clk_ring
Test clock                 clk_scan, shift mode only
Modes                      func and shift
Routing inside the block   Metal1 to Metal5, TopMetal1 for supplies only
Free for the chip          TopMetal2 over the whole block
=========================  ===================================================

Release 1.1 is a drop-in replacement for release 1.0. It clocks the FIFO
storage of the read domains through entry gates and draws less power, and
its die, core, SRAM positions, keep-outs, signal pins, supply straps,
obstructions and clock trunks are those of release 1.0. The release run
compares the LEF abstract of release 1.1 with that of release 1.0
(``make dropin-check``), and the outline, every pin with its shapes, layer,
direction and use, the supply straps and the obstructions are equal. Only the
antenna figures of the pins differ, because they follow the wiring inside.
The pin table and the TopMetal2 feed points written from the release 1.1
layout equal those of release 1.0. A chip that holds release 1.0 takes release
1.1 with its new timing models and netlist, and keeps its floorplan.

=======
2  Pins
=======

2.1  Edges and Regions
----------------------

Pins are grouped by interface and edge so that each group lies next to the
logic it feeds. The read channels face their dies on the west and east, the
formatter and the chip's core clock come from the south, and the register
ring and the test controller reach the block from the north. The regions set
by the layout are listed below in die coordinates. Every pin of the layout of
release 1.1 lies inside its region, at the position it has in release 1.0.

=====  ============================  ==============================================
Edge   Region (um)                   Pins
=====  ============================  ==============================================
west   y 202.68 to 763.56            rda_data and rda_valid of tracks 0 to 3
west   y 924.90 to 984.90            clk_rda, rda_lock
west   y 1,146.24 to 1,710.00        rda_data and rda_valid of tracks 4 to 7
east   as west                       rdb ports, tracks 8 to 11, clock and lock,
                                     tracks 12 to 15
south  x 1,407.36 to 1,447.36        clk_core, rst_core_n
south  x 944.32 to 1,910.40          all fmt_* ports
north  x 1,397.36 to 1,457.36        clk_ring, rst_ring_n, clk_scan, test_mode,
                                     scan_en
north  x 944.32 to 1,910.40          ring_in_*, ring_out_*, scan_in, scan_out
=====  ============================  ==============================================

2.2  Pin Positions
------------------

In release 1.0 the order of pins inside a region was chosen by the pin
placer. Release 1.1 fixes every signal pin at its release 1.0 position, from
place_pin commands generated from the release 1.0 layout, so the positions
hold for both releases. The tables below are generated from the final DEF by
``make pin-table``, and the same positions are in the LEF.

.. include:: integration_pins.rst

=========
3  Clocks
=========

3.1  Clock Trees
----------------

Every functional clock passes a scan mux at its root, and the read clocks
then pass a root gate. The clk_core and clk_ring trees also hold the
test-enabled clock gates that synthesis infers for register groups, and each
read clock tree holds the 256 entry gates of its FIFO storage. The trees
measured by the project's clock report at the slow corner on extracted
parasitics (release 1.1 layout, run record_11) are given below.

=========  ======================================  ======  ==============  =========
Clock      Root and tree                           Sinks   Insertion (ns)  Skew (ns)
=========  ======================================  ======  ==============  =========
clk_core   scan mux, H trunk, 1,159 gates          11,312  1.95 to 2.26    0.30
clk_rda    scan mux, root gate, trunk, 256 gates   2,321   1.55 to 1.66    0.11
clk_rdb    scan mux, root gate, trunk, 256 gates   2,321   1.51 to 1.59    0.08
clk_ring   scan mux, small tree, 26 gates          236     0.96 to 0.98    0.02
=========  ======================================  ======  ==============  =========

The specification limits insertion to 2.7 ns on every functional clock, so
that the block matches its neighbours, and skew within a domain to 0.6 ns.
The clk_core sinks include the eight SRAMs.

Release 2.1 builds its trees afresh below the same trunk entries, as release
2.0 did. Its trees, measured the same way on its release layout (release run
release_2_1), are given below. The SRAM clock pins are hung on branches 0.26
to 0.32 ns ahead of their capture registers, and arrive at 1.84 to 1.88 ns,
inside the clk_core range.

=========  ======  ==============  =========
Clock      Sinks   Insertion (ns)  Skew (ns)
=========  ======  ==============  =========
clk_core   11,886  1.84 to 2.28    0.44
clk_rda    2,321   1.53 to 1.62    0.09
clk_rdb    2,321   1.54 to 1.61    0.08
clk_ring   260     0.86 to 0.89    0.04
=========  ======  ==============  =========

3.2  Arrival for Tree Balancing
-------------------------------

The chip balances its trees against the mean arrival of each clock at the
block's registers. The arrivals measured by the sign-off clocks check on the
release 1.1 layout (run record_11) are listed below, with the largest offset
of a port register from the mean at the slow corner. A chip that balanced its
trees to release 1.0 must balance them again, because the arrivals moved by
up to 0.17 ns.

=========  =====  =========  ============  =========  ===================
Clock      Mode   Slow (ns)  Typical (ns)  Fast (ns)  Port registers (ns)
=========  =====  =========  ============  =========  ===================
clk_core   func   2.160      1.370         0.933      0.055
clk_rda    func   1.552      0.992         0.675      0.039
clk_rdb    func   1.508      0.957         0.647      0.042
clk_ring   func   0.965      0.638         0.449      0.010
clk_scan   shift  2.693      1.727         1.191      0.221
=========  =====  =========  ============  =========  ===================

The formatter and ring budgets of section 4 count from these mean arrivals.
The chip's clk_core tap at the block pin must therefore lead the formatter's
registers by the block's mean arrival, 2.160 ns at the slow corner. Where the
chip's tree and the block's insertion differ over the corners, the difference
counts against the 3.3 ns budget. The timing models of section 8 contain the
same insertion, and the constraints delivered with them begin with the mean
arrival of every clock per corner.

The mean arrivals of release 2.1 on its release layout (release run
release_2_1) are given below. A chip that balanced its trees to release 1.2
or 2.0 must balance them again, because the clk_core mean is 2.149 ns at the
slow corner, against 2.160 ns in release 1.2 and 2.062 ns in release 2.0,
and the clk_rdb mean 1.539 ns, against 1.508 and 1.843 ns.

=========  =====  =========  ============  =========  ===================
Clock      Mode   Slow (ns)  Typical (ns)  Fast (ns)  Port registers (ns)
=========  =====  =========  ============  =========  ===================
clk_core   func   2.149      1.365         0.929      0.044
clk_rda    func   1.541      0.985         0.675      0.049
clk_rdb    func   1.539      0.980         0.664      0.031
clk_ring   func   0.862      0.555         0.385      0.018
clk_scan   shift  2.772      1.777         1.223      0.249
=========  =====  =========  ============  =========  ===================

clk_scan reaches the four root muxes with matched arrival, so the registers
behind them have mean arrivals of 2.50 to 2.75 ns at the slow corner (clock
report of the release 1.1 layout). The tester's scan and reset budgets count
from the mean of 2.693 ns. Because the resets reach 11,944 registers in shift
mode, every one of them is a port register there, and the farthest lies
0.221 ns from the mean.

The read-back data is timed against the forwarded clock at the block pin, so
the read clocks need no balancing. The chip must route each read channel's
clock, data and valid from the die with matched delay, because the window of
section 4.1 applies at the block pins after that routing.

=================
4  Port Budgets
=================

Every input is timed as driven by an sg13g2_buf_4, and every output with a
10 fF load. An input delay is the time from the reference edge to the arrival
at the pin, between its minimum and maximum. An output delay is the time that
the outside needs after the output changes, as a setup (maximum) and a hold
(minimum).

4.1  Functional Mode
--------------------

In func ``test_mode``, ``scan_en``, clk_scan and ``scan_in`` are held low. The
budgets, from the specification's limits and the func constraints, are listed
below.

==========================  ========  ==============================  ===============  ===============
Ports                       Clock     Reference                       Input (ns)       Output (ns)
==========================  ========  ==============================  ===============  ===============
rda_data, rda_valid         clk_rda   rising edge at the pin          2.0 to 11.0
rdb_data, rdb_valid         clk_rdb   rising edge at the pin          2.0 to 11.0
fmt_* inputs                clk_core  mean arrival at the registers   0.0 to 3.3
fmt_* outputs               clk_core  mean arrival at the registers                    0.0 to 3.3
ring_in_*                   clk_ring  mean arrival at the registers   0.0 to 20.0
ring_out_*                  clk_ring  mean arrival at the registers                    0.0 to 20.0
rda_lock, rdb_lock          none      asynchronous, synchronized      any time
rst_core_n, rst_ring_n      none      asynchronous, synchronized      any time
scan_out                    none      not sampled in func
==========================  ========  ==============================  ===============  ===============

In release 2.0 the read clocks are timed at 21.78 ns, the core clock at
7.407 ns and the ring clock at 40 ns (24.5 ns and 8.333 ns in release 1.2).
The wires from the asynchronous inputs to their synchronizers are bounded to
one core cycle inside the block. In release 1.1 recovery and removal at every
reset pin were met in func with at least +3.059 ns and +0.375 ns over the
three corners (run record_11). ``scan_out`` carries the chain ends in func and must not be used.

4.2  Shift Mode
---------------

In shift ``test_mode`` and ``scan_en`` are high, and clk_scan runs at up to
25 MHz (40 ns). The tester holds clk_core, clk_rda, clk_rdb and clk_ring low,
as well as ``rda_lock``, ``rdb_lock`` and every read-back, formatter and ring
input. The reset synchronizers are bypassed in test mode, so each reset port
reaches its reset pins directly and is timed for recovery and removal against
clk_scan. The budgets are listed below.

==========================  ========  ==============================  ===============  ===============
Ports                       Clock     Reference                       Input (ns)       Output (ns)
==========================  ========  ==============================  ===============  ===============
scan_in[15:0]               clk_scan  mean arrival at the registers   0.0 to 20.0
scan_out[15:0]              clk_scan  mean arrival at the registers                    0.0 to 20.0
rst_core_n, rst_ring_n      clk_scan  mean arrival at the registers   0.0 to 20.0
fmt_*, ring_out_* outputs   none      not sampled in shift
==========================  ========  ==============================  ===============  ===============

The release 1.1 layout meets these budgets at every corner (run record_11).
Its worst shift slacks are listed below (ns).

=========================  ==========  ==========  ==========
Check, shift mode          Slow        Typical     Fast
=========================  ==========  ==========  ==========
Setup                      +14.189     +15.960     +16.954
Hold                       +0.255      +0.163      +0.083
Recovery                   +13.132     +15.298     +16.528
Removal                    +0.998      +0.586      +0.380
=========================  ==========  ==========  ==========

The worst setup path runs from ``rst_core_n`` to the enable of a read clock's
root gate, the worst hold path from a bank's write address register to its
SRAM, and the worst removal from ``rst_ring_n`` to the last stage of the ring
reset synchronizer. The first register of a chain can be a FIFO storage
register behind its entry gate, so the scan inputs are repaired in the flow
against an arrival 0.2 ns earlier than the budget's.

========
5  Power
========

5.1  Supply Pins and Feed
-------------------------

The block has one supply and one ground. Its supply pins are vertical
TopMetal1 straps 4.0 um wide over the full core height, alternating VDD and
VSS every 37.8 um, so each net has a strap every 75.6 um. There are 37 VDD and
38 VSS straps, and their positions are the last table of section 2.2. VDD! and
VDDARRAY! of the SRAMs are joined to VDD inside the block.

The chip feeds the straps from horizontal TopMetal2 straps where these cross
them. The block's IR analysis assumes one VDD and one VSS strap of TopMetal2
every 100 um, crossing about 25 um (VDD) and 75 um (VSS) above the lower ends
of the TopMetal1 straps, which lie at y = 10.71 to 11.12 um. The crossings are
given to sign-off as ideal sources.

5.2  IR Drop
------------

The specification limits static IR drop to 3% per rail, and this limit is
shared with the chip, because the drop of the chip grid down to the crossings
and the drop of the block below them add. The drop measured at the assumed
pitch and at twice it, on the same layout and workload at the typical corner,
is given below for each release.

=======  ==========  ======================  ================  ================  ============
Release  Pitch (um)  Feed points (VDD, VSS)  VDD drop          VSS drop          Run
=======  ==========  ======================  ================  ================  ============
2.1      100         703, 722                0.043%, 0.511 mV  0.060%, 0.715 mV  release_2_1
2.0      100         703, 722                0.042%, 0.499 mV  0.048%, 0.581 mV  signoff_20b
1.2      100         703, 722                0.037%, 0.443 mV  0.070%, 0.838 mV  release_1_2
1.2      200         370, 342                0.040%, 0.481 mV  0.072%, 0.862 mV  ir_coarse_12
1.1      100         703, 722                0.037%, 0.443 mV  0.070%, 0.838 mV  release_1_1
1.1      200         370, 342                0.040%, 0.480 mV  0.072%, 0.862 mV  ir_coarse_03
1.0      100         703, 722                0.040%, 0.480 mV  0.049%, 0.593 mV  signoff_03
1.0      200         370, 342                0.044%, 0.522 mV  0.051%, 0.615 mV  ir_coarse_02
=======  ==========  ======================  ================  ================  ============

Release 1.2's workload draws 57.34 mW (release run release_1_2), about
48 mA from 1.2 V, against 56.98 mW in release 1.1 and 64.48 mW in release
1.0. Release 1.2 keeps release 1.1's grid, and its worst points are those of
release 1.1. The worst VSS drop lies at a leaf buffer below the south-east
tap of the clk_core trunk at both pitches.
Release 2.0 draws 68.23 mW over the workload's sustained traffic and
62.91 mW over the whole run (run signoff_20b), about 57 mA and 52 mA from
1.2 V. Release 2.1 draws 69.85 and 64.33 mW (release run release_2_1 and
run record_21), about 58 mA and 54 mA. Both keep release 1.2's grid. The
worst VSS point of release 2.0 lies in the logic near the centre, and that
of release 2.1 at a clk_core buffer of the south-west quadrant. The coarse
feed was not run on release 2.0 or 2.1.
At either pitch the block takes less than 0.08% of the 3%, so the chip keeps
more than 2.92% for its own grid down to the crossings. The drop hardly
depends on the pitch, because most of it lies below the TopMetal1 straps. A
wider pitch than 200 um must be run again, with ``make ir-coarse`` and
``IR_COARSE_PITCH`` set to the chip's pitch.

==================
6  Reset and Start
==================

6.1  Power-Up
-------------

Both resets are asserted asynchronously and need no clock. The block is
brought up as follows:

1. Hold ``test_mode``, ``scan_en``, clk_scan and ``scan_in`` low, and assert
   ``rst_core_n`` and ``rst_ring_n``.
2. Run clk_core and clk_ring. The read clocks need not run.
3. Release ``rst_core_n`` and ``rst_ring_n``, in either order. The core reset
   is released inside the block at the second rising edge of clk_core after
   ``rst_core_n`` rises, and the ring reset at the second rising edge of
   clk_ring after ``rst_ring_n`` rises.
4. Send an idle beat on the ring before the first frame, because the node
   frames nothing until it has seen one.
5. Continue as in section 6.2.

While the core is in reset ``fmt_ref_ready`` and ``fmt_rec_valid`` are low,
and both read domains are STOPPED with their gates closed.

6.2  After a Core Reset
-----------------------

A core reset empties the slots and the grading queue, sets the thresholds and
counters to their reset values, and leaves both read domains STOPPED. The
controller must then do the following:

1. Read STATUS until the read is acknowledged, which shows that the shadows
   are valid.
2. Write SYM_LIMIT and BURST_LIMIT if values other than 2 and 4 are wanted.
3. Treat as unverified every pair whose reference was taken before the reset
   and whose record could still have been outstanding, and have it rewritten.
   A pair that passes sends no record, so a discarded slot cannot be told
   from a pass.
4. Start each read domain as in section 6.3.

A ring write that was in flight when the reset began has no effect, even if
its frame came back with acknowledge 1. The formatter may resume in mid-pair
after the reset. The block reports that partial pair UNREAD when the track's
next pair begins.

6.3  At Each Start
------------------

The block does not report the cycle in which a start is taken, but the read
channel must return exactly the pairs whose first reference word was taken
after it. The controller makes that boundary exact as follows:

1. Hold the formatter from beginning a new pair on the eight tracks of the
   die. Pairs already under way may finish.
2. Write the start bit of the domain to CONTROL, and read STATUS until the
   domain shows STARTING or RUNNING. If it stays STOPPED, the start was
   ignored because lock was low or the clock was not running. Repeat it once
   both are present.
3. Release the formatter. Every pair begun from now on is compared, and every
   pair begun earlier is reported UNREAD.
4. Have the read channel hold valid low on each track until byte 0 of the
   first pair begun after step 2, and let that byte reach the block only after
   STATUS shows RUNNING.

6.4  At a Stop and a Ring Reset
-------------------------------

A stop by command, lock loss, FIFO overflow or clock loss grades every pair of
the die that is cut or left unread, and STATUS gives the cause. The controller
starts the domain again as in section 6.3. After a ring reset, frames that
were on the ring come back unacknowledged or not at all, and the controller
repeats them once a read of STATUS is acknowledged. Every write of the
register map can be repeated without harm.

6.5  Tape Motion
----------------

A pair that is compared keeps its slot until it has been read back and
graded. The drive must therefore keep the tape moving until the written pairs
have passed the read head, even while ``fmt_ref_ready`` is low. If the tape
stops while the reference stream waits for a free slot, neither the stream nor
the read-back can go on. A stop of the read domain also frees the slots, with
an UNREAD record for every pair not yet read.

============
7  Test Mode
============

7.1  Clock Muxes and Gates
--------------------------

``test_mode`` selects the clock at the four domain roots, and ``scan_en``
opens the clock gates. Their effect is given in the following table.

============================  ======================  =======================================
Element                       ``test_mode`` low       ``test_mode`` high
============================  ======================  =======================================
Root mux of each clock        functional clock        clk_scan
Read clock root gate          opened two read clock   open while ``rst_core_n`` is high, and
                              edges after a start,    also while ``scan_en`` is high
                              closed at a stop
Inferred clock gates          their own enables       their own enables, or open while
                                                      ``scan_en`` is high
Reset synchronizers           in use                  bypassed, each reset pin follows its
                                                      port
Read domain resets            follow the domain       follow ``rst_core_n``
                              controls
============================  ======================  =======================================

The root mux is an ordinary two-input mux (sg13g2_mux2_2), not a glitch-free
one. ``test_mode`` must therefore change only while ``rst_core_n`` and
``rst_ring_n`` are low, so that a clipped pulse at the switch cannot corrupt
state. Because the domain resets follow ``rst_core_n`` in test mode, a domain
started there stays in STARTING (specification, section 7.3). The block is
constrained and signed off in func and shift only. Capture with ``scan_en`` low
in test mode is not timed.

7.2  Shifting
-------------

A load is made as follows:

1. With both resets asserted and clk_scan low, stop the functional clocks low
   and set ``test_mode`` and ``scan_en`` high.
2. Release ``rst_core_n`` and ``rst_ring_n`` within the budget of section 4.2.
   They must stay high while shifting.
3. Shift with clk_scan at up to 25 MHz. Chain i runs from ``scan_in[i]`` to
   ``scan_out[i]``, and a bit shifted in appears at ``scan_out[i]`` after as
   many rising edges of clk_scan as chain i has flops, not inverted.
4. To return to func, assert both resets, lower ``scan_en`` and
   ``test_mode``, restart the functional clocks and continue as in section 6.1.

A shift simulation of the routed netlist checks every chain at its length
(``make scan-shift``). The chains as stitched are listed below.

=========  ==========  ======  ====================
Chains     Domain      Flops   Flops per chain
=========  ==========  ======  ====================
0 to 10    clk_core    11,304  1,027 to 1,028
11 to 12   clk_rda     2,321   1,160 to 1,161
13 to 14   clk_rdb     2,321   1,160 to 1,161
15         clk_ring    236     236
=========  ==========  ======  ====================

A load of the longest chain takes 1,161 x 40 ns = 46.4 us.

==================
8  Views Delivered
==================

``make views`` builds the views below from the routed layout into
``build/views``, and ``make signoff`` builds them with every other result from
a checkout. The corners are the PDK's slow (1.08 V, 125 C), typical (1.20 V,
25 C) and fast (1.32 V, -40 C) corners, named slow, typ and fast in the file
names.

===========  ================================  ===================================================
View         File                              Contents
===========  ================================  ===================================================
GDS          dibang_rwv.gds                    full layout with the SRAM and cell layouts merged
LEF          dibang_rwv.lef                    abstract with 341 signal pins, the VDD and VSS
                                               straps on TopMetal1 as supply pins, and
                                               obstructions over the whole die on Metal1 to
                                               Metal5 and TopMetal1
Liberty      dibang_rwv_<corner>.lib           timing model of the func mode per corner
Liberty      dibang_rwv_shift_<corner>.lib     timing model of the shift mode per corner
Netlist      dibang_rwv.v                      gate-level Verilog after scan stitching and
                                               routing, without filler, decap and antenna
                                               cells
SPEF         dibang_rwv_<corner>.spef          parasitics per corner
SDC          dibang_rwv_func.sdc,              constraints of func and of shift
             dibang_rwv_shift.sdc
===========  ================================  ===================================================

Each timing model is written with only its own corner and mode loaded, and
from constraints without ``set_driving_cell``, so that the chip's drivers are
counted once. The models contain the block's clock insertion from the clock
pins to its registers. In the func models clk_scan, ``scan_in``, ``scan_en``
and ``test_mode`` carry no arcs, and the resets carry recovery arcs only. The
shift models carry clk_scan alone: setup and hold of ``scan_in``,
clock-to-output of ``scan_out``, and recovery and removal of ``rst_core_n``
and ``rst_ring_n``. ``scan_en`` and ``test_mode`` are held by case analysis
in shift and carry no arcs. Every library has its own name, so a func and a
shift model can be read in one session, but a chip run should read the models
of one mode at a time. The PDK has no SRAM model at -40 C, so the
fast models use the SRAM model at 1.32 V and -55 C beside the cells at -40 C.

The PDK's extraction rules are nominal only. The slow and fast parasitics are
the nominal extraction with every capacitance scaled by 1.12 and 0.88, as in
sign-off, with nominal resistance.

The SDC files hold the sign-off constraints of func and shift. Port delays
count from the register nearest the mean clock arrival at each corner
(``-reference_pin``), and each file begins with the mean arrival of every
clock per corner.

The target checks that every port agrees in direction and width between the
netlist, the LEF and each timing model, that each model carries its corner's
operating conditions and only its own mode's clocks, that each model reads
back without a warning, that the shift models carry the arcs listed above,
that each SPEF names the design, and that the fast clock-to-output is below
the slow one in both modes.

=====================
9  Left to the Chip
=====================

The block leaves the items below to the chip.

====================  =====================================  =====================================
Item                  In the block                           Left to the chip
====================  =====================================  =====================================
TopMetal2             nothing, no fill                       the supply straps of section 5.1 and
                                                             all TopMetal2 fill over the block
Decoupling            no decap cells, because they break     supply decoupling for the block's
                      the kit's rule M1.b, so the rows hold  current (48 mA in release 1.2,
                      plain filler                           typical workload, section 11.4 for
                                                             release 2.1)
Density fill          fill on Metal1 to TopMetal1 by the     the density check over the block,
                      kit's fill rules                       which the block's DRC did not make
IR drop               below 0.08% of the 3% in release 1.2   the drop of its grid to the crossings
                      (sections 5.2 and 11.4)
SRAM layout           merged into the GDS, black boxes in    DRC and LVS with the SRAM layouts
                      the block's DRC and LVS                in place
Clock balancing       the block's own trees (section 3)      taps balanced to the mean arrivals
                                                             of section 3.2
====================  =====================================  =====================================

=================
10  Release 1.2
=================

10.1  Registers for Firmware
----------------------------

Release 1.2 adds two registers on the register ring (interface
specification, section 6). Every other register, port, clock and mode is
that of release 1.1. Their use is given below.

===========  ======  ==================================================================
Register     Reset   Use
===========  ======  ==================================================================
WARN_LIMIT   1       symbol errors per codeword above which a passing pair lies in the
                     margin; set it below SYM_LIMIT, or nothing is counted
WARN_PAIRS   0       pairs graded in the margin, 16 bits, read by difference
===========  ======  ==================================================================

With the reset limits (SYM_LIMIT 2, WARN_LIMIT 1), a pair is counted when its
worse codeword has exactly two symbol errors. WARN_PAIRS counts at the same
point as PAIRS, so the two can be read together and their differences
compared. At full tape speed the block grades up to 16 pairs per pair time,
10.45 us with the read clocks at 21.78 ns in release 2.0 (about 12 us at
24.5 ns in release 1.2), so WARN_PAIRS can wrap in 4,096 pair times, 43 ms (49 ms), if every pair
lies in the margin. Firmware must read it more often than that to keep its
difference exact. A write of
WARN_LIMIT can be repeated without harm, and a read soon after it can still
return the old value, as for every register (interface specification,
section 5.3).

10.2  What the ECO Changed
--------------------------

Release 1.2 was made on the routed database of release 1.1 by the stages of
the specification, section 10.2. The sign-off frozen check compares it with
the release 1.1 database, and its figures are given below (release run
release_1_2).

=======================================  ==================================================
Item                                     Release 1.2 against release 1.1
=======================================  ==================================================
Outline, pins, pin order, ports          unchanged
Placement of the 73,425 start cells      unchanged, none moved or removed
Cells resized                            none
Cells added                              374: 72 scan flops, 64 enable multiplexers, 127
                                         cells of the new logic, 39 read-mux cells, 6 clock
                                         leaf buffers, 66 repair buffers
Nets rerouted                            585 (bound 770), new nets and the start nets
                                         that new cells join or the router moved
Clock trees                              6 new leaf buffers on branch buffers with a free
                                         slot, 72 new sinks; no other change
Scan chains                              chains 1 and 4 grow from 1,027 to 1,051 flops and
                                         the ring chain from 236 to 260
Supply grid, straps and feed points      unchanged
=======================================  ==================================================

The abstract of release 1.2 equals that of release 1.1 in all 8 items that
``make dropin-check`` compares, the antenna figures of the pins included. A
chip that holds release 1.1 keeps its floorplan and takes release 1.2's
timing models, netlist, SPEF and GDS.

10.3  Timing Models
-------------------

The views of section 8 are written again from the release 1.2 layout, in the
same form and with the same ports and corners. Their table values are
not those of release 1.1, because the extraction and the clock arrivals of
the layout moved, so the chip must read the release 1.2 models and SPEF.

The twelve models were compared arc by arc with those of release 1.1 (``make
models-compare``, run models_12). Every pin and arc is present in both, and
every value that moved by more than 5 ps was traced to the ECO. The largest
moves at the slow corner are given below.

================================  ====================  ===========  ======================================
Pin                               Arc                   Move (ns)    Cause
================================  ====================  ===========  ======================================
ring_in_data[0] to [7]            setup to clk_ring     up to +1.06  the new read entries decode the
                                                                     address from the ring inputs
ring_out_data                     output from clk_ring  +0.15        later ring leaves, coupling of the
                                                                     output register nets
rst_ring_n, shift mode            recovery to clk_scan  +0.15        a repair buffer on the ring reset
                                                                     tree for the new shadows
ring_in_data, ring_in_valid       hold to clk_ring      up to +0.14  later ring leaves, coupling
rst_core_n                        recovery              up to +0.07  coupling of the reset buffers
================================  ====================  ===========  ======================================

The ring setup of the address bits leaves ample margin against the 40 ns ring
period (15.9 ns of slack on the worst path in that run), and the port
budgets of section 4 were met in release run release_1_2. The clock tables
of section 3 hold for release 1.2 with the figures below (project clock
report, slow corner, extracted).

=========  ======  ==============  =========
Clock      Sinks   Insertion (ns)  Skew (ns)
=========  ======  ==============  =========
clk_core   11,360  1.95 to 2.26    0.30
clk_ring   260     0.96 to 1.05    0.09
=========  ======  ==============  =========

clk_rda and clk_rdb are unchanged. The mean arrival of clk_ring at the
block's registers, against which the ring budgets count, moves from 0.965,
0.638 and 0.449 ns to 0.984, 0.649 and 0.455 ns at the slow, typical and
fast corners, because the 24 new shadows arrive late in the ring tree. The
mean arrivals of clk_core (2.160 ns slow) and clk_scan (2.693 ns slow) are
those of release 1.1 (release run release_1_2).

==============
11  Releases
==============

11.1  Released
--------------

The releases of the block are listed below, newest first. Each was made by
``make release`` from a clean checkout of its commit, and its release run
record gives every figure and note of the sign-off.

=======  =======  ===============  ============  =================================================
Release  Commit   Tag              Release run   Content
=======  =======  ===============  ============  =================================================
2.1      fc3ad6d  release-2.1      release_2_1   release 2.0 with the word pool intake and the
                                                 track byte register loaded on a pop, laid out
                                                 afresh with the flow of release 2.0
2.0      173d1cf  release-2.0      release_2_0   135 MHz speed grade built afresh from RTL, same
                                                 outline, pins, straps and trunks as release 1.2
1.2      1aee3bf  release-1.2      release_1_2   release 1.1's routed layout with the margin
                                                 counter added by a functional ECO (WARN_LIMIT,
                                                 WARN_PAIRS), 374 cells added, none moved
1.1      99d9ffd  release-1.1      release_1_1   FIFO storage clocked through entry gates, same
                                                 outline, pins, straps and trunks as release 1.0
1.0      4a1bdab  release-1.0      release_1_0   first release, signed off by run signoff_03
=======  =======  ===============  ============  =================================================

Release 1.2 is a drop-in replacement for release 1.1 (section 10). Its RTL
and testbench changes were patches that make applied to a copy of release
1.1's sources, and its build rebuilt the release 1.1 database with the final
DEF beginning 64d0cff7 (runs rebuild_11 and release_1_2). The final DEF of
release 1.2 begins 49e9c0e2. From release 2.0 on, a checkout builds its
release from its own RTL, and ``make release-1.2`` rebuilds release 1.2 from its
tag in a worktree under ``build/`` and checks that its final DEF begins
49e9c0e2. Release 1.0 is rebuilt from its tag in a worktree of its own, and
its final DEF came out identical to that of its own release run (release run
release_1_1).

Release 2.0 and release 1.2 take a word 0 whose track has all four slots in
use into an in-order head register, where it waits until that track's slot
frees, and the words taken behind it wait with it (one word in release 1.2,
two in release 2.0). When one of them is the last word of another track's
pair, that pair is not made ready for read-back, its FIFO overflows, and its
domain stops with cause 3. The formatter cannot avoid this, so both
releases must be replaced by release 2.1. Release 2.0 was seen to fail the
intake bench's cases for it (run intake_02). Release 1.2 has the same
in-order head and skid registers, which was found by reading its RTL and was
not simulated.

11.2  Release 2.0
-----------------

Release 2.0 is the 135 MHz speed grade of release 1.2, built afresh from RTL
as a drop-in replacement for it, so that the grader keeps up with read
clocks of up to 45 MHz (specification, section 10.1). It is released by
``make release`` like the releases above, which compares its LEF abstract
with that of release 1.2 (``make dropin-check``), and its release run record
gives its commit, its tag and every figure measured on its layout. It was
released from commit 173d1cf (release run release_2_0, final DEF SHA-256
beginning aeb42adb). Release 2.0 against release 1.2 is summarized in the
following table.

======================================  ==========================================================
Item                                    Release 2.0 against release 1.2
======================================  ==========================================================
Function, ports, registers and modes    unchanged, WARN_LIMIT and WARN_PAIRS included
Cycle counts                            unchanged: record latency 12 and 44 cycles, FIFO depth 32,
                                        clock-loss timeout 32 core cycles
Die, core, SRAMs, keep-outs             unchanged
Signal pins, pin order, supply straps   unchanged, so the LEF abstract equals that of release 1.2
and TopMetal2 feed points
Clock trunk entries                     unchanged, with the trees below them built afresh
clk_core                                135 MHz (7.407 ns) instead of 120 MHz (8.333 ns)
clk_rda, clk_rdb                        10 to 45 MHz, timed at 21.78 ns, instead of 10 to 40 MHz
                                        at 24.5 ns
Clock-loss time of a read clock         237 ns instead of 267 ns
Port budgets                            unchanged in ns (section 4)
Placement, routing, scan chains         made afresh, so the netlist, SPEF, timing models and
                                        GDS are new
Power goal at typical                   70.1 mW over the workload's sustained traffic, in place
                                        of 61.0 mW over the whole workload run
======================================  ==========================================================

11.3  Release 2.1
-----------------

Release 2.1 repairs the formatter intake of release 2.0 and is a drop-in
replacement for it. A word 0 that waits for a free slot at its track's write
pointer is held in a pool entry and passed by the words of other tracks
(specification, section 3.3), and the track's byte register loads only on a
pop. The layout was made afresh from RTL with the flow of release 2.0. It
was released from commit fc3ad6d (release run release_2_1, final DEF SHA-256
beginning 00355f10). Release 2.1 against release 2.0 is summarized in the
following table.

======================================  ==========================================================
Item                                    Release 2.1 against release 2.0
======================================  ==========================================================
Function, ports, registers and modes    unchanged
Formatter reference stream              a taken word is in its slot by the end of cycle c + 8
                                        unless it waits for its own track's slot (interface
                                        specification, section 2), and no word waits for
                                        another track's slot
Cycle counts                            unchanged: record latency 12 and 44 cycles, FIFO depth 32,
                                        clock-loss timeout 32 core cycles
Die, core, SRAMs, pins, straps, feed    unchanged, so the LEF abstract equals that of release 1.2
points and clock trunk entries
Placement, routing, scan chains         made afresh, so the netlist, SPEF, timing models and
                                        GDS are new
Timing models                           every move against release 1.2 lies in a class with a
                                        traced cause (run models_21). The clock-to-output of
                                        fmt_ref_ready is up to 0.78 ns later than in release 1.2,
                                        because its register lies far from the pin, and its
                                        output budget keeps 2.07 ns at the slow corner.
Power at typical, sustained traffic     69.85 mW against 68.23 mW (goal 70.1 mW)
======================================  ==========================================================

11.4  Changes for the Chip
--------------------------

A chip that holds release 1.2 keeps its floorplan, its pin connections and
its supply feed when it takes release 2.1, and changes the following. A chip
that holds release 2.0 changes only items 4 and 5.

1. Run clk_core at 135 MHz. The formatter budgets stay at 3.3 ns and are not
   a share of the period, so the formatter keeps the time that it had, and
   the block's own part of the 7.407 ns falls from 5.0 ns to 4.1 ns.
2. Allow the read clocks up to 45 MHz. The block is timed with them at
   21.78 ns, 2% above 45 MHz, and the read-back window of 2.0 to 11.0 ns
   stays.
3. Take the clock-loss time as 237 ns. A read clock that shows no rising edge
   for 32 core cycles while its domain is starting or running stops the domain,
   and that is 237 ns at 135 MHz instead of 267 ns. It is still more than two
   periods of a 10 MHz read clock.
4. Read the timing models, netlist and SPEF of release 2.1 in place of those
   of release 1.2 or 2.0, and balance the clk_core tap against the mean
   arrival that its release run gives, 2.149 ns at the slow corner in
   place of 2.160 ns in release 1.2 and 2.062 ns in release 2.0 (section
   3.2). The SRAM clock pins are clocked early by plan (specification,
   section 8.4).
5. Size the supply decoupling and the current budget from the power that
   release 2.1 draws: 69.85 mW at typical over the sustained traffic
   (goal 70.1 mW), 58 mA from 1.2 V. Its static IR drop is 0.043% (VDD)
   and 0.060% (VSS) at the assumed pitch (section 5.2).
6. Read WARN_PAIRS at least every 43 ms at full tape speed (section 10.1).

=========================
12  Notes of the Sign-off
=========================

The sign-off command prints a note wherever a check left something out or
estimated it. The notes that bear on a figure of the block are listed below,
with what would close each one. The full lists are copied in the release run
records.

======================  ==============================  ==================================================
Note (check)            Figure it bears on              What would close it
======================  ==============================  ==================================================
Glitch power left out   workload and storage power      power from a gate-level workload run with cell
(power)                                                 and wire delays
Static drop, ideal      IR drop                         a dynamic run with the chip's grid down to its
sources (ir)                                            bumps as the sources
34 of 51,085 points     RTL comparison                  a full proof of the locator's centre registers
on random cycles (rtl)                                  (u_locator.centre_d_q), by unit
Compared only with      equivalence of both netlists    a comparison in the test modes, with the scan
scan_en and test_mode                                   outputs, or a capture simulation of the netlist
at 0 (rtl, equiv)
Shift mode not          crossings                       a search of the shift mode, where every register
searched, one crossing                                  runs on clk_scan, and a check of the front ends'
not verified,                                           crossing to scan_out; Gray coding and stability
structure only                                          rest on the bench
(crossings)
Timed by max delay      port timing of rda_lock,        port budgets from the chip for the lock inputs
alone (constrained)     rdb_lock, scan_out[2], [3]      and the shift-mode scan outputs
RC corners nominal      slack at the slow and fast      corner extraction rules of the kit, which it
+-12% (corners)         corners                         does not ship
LEF58_ENCLOSURE rules   routing, DRC                    the kit's DRC decks, whose main and extra rules
skipped, NDR spacing                                    pass the release 1.1 and 1.2 GDS (runs
(routing)                                               drc_extra_11 and drc_extra_12)
Black boxes, density    DRC and LVS                     the SRAM maker's own sign-off, and density after
(drc, lvs)                                              the chip's fill
Extra rules left out    DRC                             closed by runs drc_extra_11 and drc_extra_12 on
at a release (drc)                                      the same GDS files
78 changes allowed      frozen clock tree               none: they are the 6 new leaves and the 72 new
(frozen)                                                flops, which the clock stage lists
Survivors 101 and 108   control mutant score            none for 101, which the specification allows; for
(mutants)                                               108 see the verification notes, section 4
======================  ==============================  ==================================================
