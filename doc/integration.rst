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
inside and no hierarchy below it. Sizes and pin regions in these notes are
those of the layout settings, and the clock figures are measured on layout
run signoff_02. The block is summarized in the following table.

=========================  ===================================================
Item                       Value
=========================  ===================================================
Die                        2,855.04 x 1,912.68 um, core 2,834.88 x 1,890.00 um
Signal pins                341, layers and positions in the LEF
Supplies                   VDD and VSS, TopMetal1 straps
Functional clocks          clk_core, clk_rda, clk_rdb, clk_ring
Test clock                 clk_scan, shift mode only
Modes                      func and shift
Routing inside the block   Metal1 to Metal5, TopMetal1 for supplies only
Free for the chip          TopMetal2 over the whole block
=========================  ===================================================

=======
2  Pins
=======

Pins are grouped by interface and edge so that each group lies next to the
logic it feeds. The regions are listed below in die coordinates. The order of
pins inside a region is chosen by the pin placer, and the LEF gives the final
positions.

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

The read channels face their dies on the west and east, the formatter and the
chip's core clock come from the south, and the register ring and the test
controller reach the block from the north.

=========
3  Clocks
=========

Every functional clock passes a scan mux at its root, and the read clocks
then pass a root gate. The clk_core and clk_ring trees also hold the
test-enabled clock gates that synthesis infers for register groups. The
insertion delay that the block presents, measured at the slow corner on
extracted parasitics in layout run signoff_02, is given below.

=========  ==============================  ====================  ==============
Clock      Root and tree                   Insertion (ns)        Source
=========  ==============================  ====================  ==============
clk_core   scan mux, H trunk, 1,159 gates  1.98 to 2.34          chip tree
clk_rda    scan mux, root gate, trunk      1.34 to 1.40          read channel A
clk_rdb    scan mux, root gate, trunk      1.38 to 1.44          read channel B
clk_ring   scan mux, small tree, 26 gates  0.82 to 0.87          register ring
clk_scan   four root muxes                 2.59 to 2.80 (mean)   test pin
=========  ==============================  ====================  ==============

The specification limits insertion to 2.7 ns on every functional clock so that
the block matches its neighbours, and skew within a domain to 0.6 ns. The
chip balances its clk_core tap for the block against the neighbours with the
block's measured insertion. The formatter ports carry 3.3 ns of input and
output delay, and the ring ports 20 ns, both counted from the mean clock
arrival at the block's port registers.

The read-back data is timed against the forwarded clock at the block pin, with
data valid from 2.0 to 11.0 ns after the rising edge. The chip must therefore
route each read channel's clock, data and valid from the die with matched
delay, and the window applies at the block pins after that routing.

========
4  Power
========

The block's supply pins are its vertical TopMetal1 straps, 4.0 um wide with a
VDD and VSS pair every 75.6 um over the full core height. The chip
feeds them from its horizontal TopMetal2 straps where these cross. The IR-drop
analysis of the block assumes a VDD and a VSS strap of TopMetal2 every 100 um,
so each TopMetal1 strap is fed about every 100 um along its length. The
crossings are given to sign-off as the power sources. If the chip's TopMetal2
pitch is wider, the block's figure no longer holds and must be rerun with the
chip's pitch.

The specification limits static IR drop to 3% per rail, and this limit is
shared with the chip level, because the drop of the chip grid down to the
crossings and the drop of the block below them add. The block is analysed with
ideal sources at the crossings, and its measured drop is stated in the README.
The chip must keep its own drop to the crossings within the rest of the 3%.

VDD! and VDDARRAY! of the SRAMs are joined to VDD inside the block, so the
block has one supply and one ground.

==================
5  Views Delivered
==================

``make views`` builds the views below from the routed layout into
``build/views``, and ``make signoff`` builds them with every other result from
a checkout. The corners are the PDK's slow (1.08 V, 125 C), typical (1.20 V,
25 C) and fast (1.32 V, -40 C) corners.

==========  ====================================================================
View        Contents
==========  ====================================================================
LEF         abstract with 341 signal pins, the VDD and VSS straps on TopMetal1
            as supply pins, and obstructions over the whole die on Metal1 to
            Metal5 and TopMetal1
Liberty     timing model of the func mode at the slow, typical and fast corners
Netlist     gate-level Verilog after scan stitching and routing, without
            filler, decap and antenna cells
SPEF        parasitics at the slow, typical and fast corners
SDC         constraints for func and for shift
GDS         full layout with the SRAM and cell layouts merged
==========  ====================================================================

Each timing model is written with only its own corner loaded, and from
constraints without ``set_driving_cell``, so that the chip's drivers are
counted once. The models contain the block's clock insertion from the clock
pins to its registers. clk_scan, ``scan_in``, ``scan_en`` and ``test_mode``
carry no arcs, so shift timing at the chip level uses the netlist, the SPEF
and the shift constraints. The PDK has no SRAM model at -40 C, so the fast
model uses the SRAM model at 1.32 V and -55 C beside the cells at -40 C.

The PDK's extraction rules are nominal only. The slow and fast parasitics are
the nominal extraction with every capacitance scaled by 1.12 and 0.88, as in
sign-off, with nominal resistance.

The SDC files hold the sign-off constraints of func and shift. Port delays
count from the register nearest the mean clock arrival at each corner
(``-reference_pin``), and each file begins with the mean arrival of every
clock per corner.

The target checks that every port agrees in direction and width between the
netlist, the LEF and each timing model, that each model carries its corner's
operating conditions, that each SPEF names the design, and that the fast
clock-to-output is below the slow one.

=======
6  Scan
=======

In shift mode ``test_mode`` and ``scan_en`` are high and clk_scan runs at
25 MHz. ``scan_en`` also holds every clock gate open. Every reset synchronizer
is bypassed in test mode, so every asynchronous reset follows its port, and
``rst_core_n`` and ``rst_ring_n`` must be held high while shifting. Chain i
runs from ``scan_in[i]`` to ``scan_out[i]``, and a bit shifted into
``scan_in[i]`` appears at ``scan_out[i]`` after as many rising edges of
clk_scan as chain i has flops, not inverted. A shift simulation of the routed
netlist checks both (``make scan-shift``). The chains as stitched are listed
below.

=========  ==========  ======  ====================
Chains     Domain      Flops   Flops per chain
=========  ==========  ======  ====================
0 to 10    clk_core    11,304  1,027 to 1,028
11 to 12   clk_rda     2,321   1,160 to 1,161
13 to 14   clk_rdb     2,321   1,160 to 1,161
15         clk_ring    236     236
=========  ==========  ======  ====================

The block is constrained and signed off in func and shift only.

========================
7  Controller Procedures
========================

7.1  After a Core Reset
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
4. Start each read domain as in section 7.2.

A ring write that was in flight when the reset began has no effect, even if
its frame came back with acknowledge 1. The formatter may resume in mid-pair
after the reset. The block reports that partial pair UNREAD when the track's
next pair begins.

7.2  At Each Start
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

7.3  At a Stop and a Ring Reset
-------------------------------

A stop by command, lock loss, FIFO overflow or clock loss grades every pair of
the die that is cut or left unread, and STATUS gives the cause. The controller
starts the domain again as in section 7.2. After a ring reset, frames that
were on the ring come back unacknowledged or not at all, and the controller
repeats them once a read of STATUS is acknowledged. Every write of the
register map can be repeated without harm.

7.4  Tape Motion
----------------

A pair that is compared keeps its slot until it has been read back and
graded. The drive must therefore keep the tape moving until the written pairs
have passed the read head, even while ``fmt_ref_ready`` is low. If the tape
stops while the reference stream waits for a free slot, neither the stream nor
the read-back can go on. A stop of the read domain also frees the slots, with
an UNREAD record for every pair not yet read.
