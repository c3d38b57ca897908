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
inside and no hierarchy below it. The figures in these notes are planned
values from the specification and the layout settings. The flow measures them,
and the measured values replace the planned ones in the README. The block is
summarized in the following table.

=========================  ===================================================
Item                       Value
=========================  ===================================================
Die                        2,560.32 x 1,721.16 um, core 2,540.16 x 1,701.00 um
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
logic it feeds. The planned regions are listed below in die coordinates. The
order of pins inside a region is chosen by the pin placer, and the LEF gives
the final positions.

=====  ============================  ==============================================
Edge   Region (um)                   Pins
=====  ============================  ==============================================
west   y 201.42 to 667.80            rda_data and rda_valid of tracks 0 to 3
west   y 829.14 to 889.14            clk_rda, rda_lock
west   y 1,050.48 to 1,519.74        rda_data and rda_valid of tracks 4 to 7
east   as west                       rdb ports, tracks 8 to 11, clock and lock,
                                     tracks 12 to 15
south  x 1,260 to 1,300              clk_core, rst_core_n
south  x 944.32 to 1,615.68          all fmt_* ports
north  x 1,250 to 1,310              clk_ring, rst_ring_n, clk_scan, test_mode,
                                     scan_en
north  x 944.32 to 1,615.68          ring_in_*, ring_out_*, scan_in, scan_out
=====  ============================  ==============================================

The read channels face their dies on the west and east, the formatter and the
chip's core clock come from the south, and the register ring and the test
controller reach the block from the north.

=========
3  Clocks
=========

Every functional clock passes a scan mux at its root, and the read clocks
then pass a clock gate. The insertion delay that the block presents at the
slow corner with derates is given below. The values are budgets until the
first clock tree run, and the measured values then replace them.

=========  ========================  ======================  ==================
Clock      Root                      Insertion (planned)     Source
=========  ========================  ======================  ==================
clk_core   scan mux, trunk and H     2.5 ns                  chip tree
clk_rda    scan mux, gate, trunk     1.8 ns                  read channel A
clk_rdb    scan mux, gate, trunk     1.8 ns                  read channel B
clk_ring   scan mux, small tree      from the first run      register ring
clk_scan   four root muxes           matched at the muxes    test pin
=========  ========================  ======================  ==================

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

The block's supply pins are its vertical TopMetal1 straps, planned 4.0 um wide
with a VDD and VSS pair every 75.6 um over the full core height. The chip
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

The Makefile builds the views below from a checkout. The corners are the
PDK's slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C)
corners.

==========  ====================================================================
View        Contents
==========  ====================================================================
LEF         abstract with signal pins, TopMetal1 supply pins and obstructions
            on Metal1 to Metal5 and TopMetal1
Liberty     timing model at the slow, typical and fast corners
Netlist     gate-level Verilog after scan stitching and routing
SPEF        parasitics at slow with maximum RC, fast with minimum RC, and
            typical
SDC         constraints for func and for shift
GDS         full layout with the SRAM and cell layouts merged
==========  ====================================================================

The PDK has no SRAM model at -40 C, so the fast view uses the SRAM model at
1.32 V and -55 C beside the cells at -40 C. Timing in the Liberty includes the
block's clock insertion from the clock pins to its registers.

=======
6  Scan
=======

In shift mode ``test_mode`` and ``scan_en`` are high and clk_scan runs at
25 MHz. Every reset synchronizer is bypassed in test mode, so every
asynchronous reset follows its port, and ``rst_core_n`` and ``rst_ring_n``
must be held high while shifting. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. The planned chains are listed below, and the chain report of
the layout flow gives their final lengths.

=========  ==========  ============  ====================
Chains     Domain      Flops (est.)  Flops per chain
=========  ==========  ============  ====================
0 to 8     clk_core    8,000         889
9 to 11    clk_rda     2,300         767
12 to 14   clk_rdb     2,300         767
15         clk_ring    400           400
=========  ==========  ============  ====================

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

The formatter may resume in mid-pair after the reset. The block reports that
partial pair UNREAD when the next pair number arrives.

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
