.. ============================================================================
.. release_1_1.rst  -  release run of release 1.1
.. ============================================================================

#####################################
Run release_1_1: Release 1.1
#####################################

=============
1  The Run
=============

Release 1.1 is commit 99d9ffd. ``make release`` was run in a clean checkout of
that commit, with an environment holding only the tool paths and a home
folder that was empty. A first try with no home folder at all ended in an LVS
error, because the layout viewer that the LVS check starts crashes when HOME
is unset; that is a fault of the harness, not of the layout, and the run was
made again with HOME set to an empty folder.

The run took 56 min 51 s. It ran the nine bench runs in four-state simulation
on the RTL, then ``make signoff`` with the release bars (synthesis and layout
afresh, the feed points, the scan shift simulation, the views, the README
picture, the pin table and the whole sign-off command with ``--release``),
then built the views of release 1.0 from tag ``release-1.0`` in a worktree and
compared the two abstracts. The final DEF is identical to that of layout r11_05
and run record_11 (SHA-256 beginning 64d0cff70e22f57e489e), and the release
1.0 layout rebuilt from its tag is identical to that of run release_1_0
(453a5791deb4922639e0). The regenerated pin table differs from the committed
one only in the DEF checksum of its header, because the committed table was
written from the release 1.0 layout. The verdict lines were:

.. code-block:: text

   SCAN SHIFT PASS (16 of 16 chains)
   PASS  views build/views
   PASS  gatesim      18 of 18 items passed, 1156 s
   PASS  ir           2 of 2 items passed, 1754 s
   PASS  lvs          10 of 10 items passed, 2062 s
   PASS  drc          3 of 3 items passed, 2257 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dibang_rwv: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  pin_names      343 and 343 pins; missing [], added []
   PASS  pin_shapes     416 shapes compared; 0 pins differ []
   PASS  obstructions   6 and 6 rectangles
   INFO  antenna        340 pins have other antenna figures, which follow the wiring inside
   PASS  lef            8 of 8 items

The report marks the run as a release, with no check left out. The routed
layout of the run is shown below (``build/flow/signoff/routed.png``).

.. image:: img/release_1_1.png

=============
2  Results
=============

The results of every step are listed below.

==========================  ==================================================
Step                        Result
==========================  ==================================================
Four-state bench runs       9 of 9 ended BENCH PASS on the RTL
Scan shift simulation       16 of 16 chains at their length, no X
Views check                 40 of 40 items, both modes, three corners
Sign-off, release bars      SIGNOFF PASS, 30 checks, record compared
Release 1.0 from its tag    same DEF as release_1_0, views 40 of 40 items
Drop-in, abstract           8 of 8 items against release 1.0
==========================  ==================================================

The worst slacks of each mode and corner are listed below (ns).

=========================  ==========  ==========  ==========
Check                      Slow        Typical     Fast
=========================  ==========  ==========  ==========
Setup, func                +1.063      +2.890      +3.572
Hold, func                 +0.292      +0.183      +0.083
Recovery, func             +3.059      +5.000      +6.104
Removal, func              +1.002      +0.595      +0.375
Setup, shift               +14.189     +15.960     +16.954
Hold, shift                +0.255      +0.163      +0.083
Recovery, shift            +13.132     +15.298     +16.528
Removal, shift             +0.998      +0.586      +0.380
=========================  ==========  ==========  ==========

The clock report of the release layout (slow corner, extracted) gives the
register arrivals below. In shift mode clk_scan reaches every register
through the four root muxes, and the clocks check gives a mean arrival of
2.693 ns at its 11,944 port registers, the farthest 0.221 ns from it.

=================================  ======  ================  =====
Clock                              Sinks   Arrival (ns)      Skew
=================================  ======  ================  =====
clk_core                           11,312  1.953 to 2.257    0.304
clk_rda                            2,321   1.554 to 1.660    0.106
clk_rdb                            2,321   1.512 to 1.587    0.075
clk_ring                           236     0.958 to 0.981    0.022
clk_scan, all registers            16,190  2.485 to 2.819    0.334
=================================  ======  ================  =====

The latest clk_scan arrival, 2.819 ns, lies behind the clk_core root mux. It
is 0.119 ns above the 2.7 ns that the functional clocks are held to, while
the mean arrival (2.693 ns) is below it. From the clk_scan pin on the north
edge to the output of the clk_core root mux by the south pin takes 0.75 ns,
against 0.18 ns from the clk_core pin.

The other figures of the sign-off command are given below.

===================================  ============================================
Figure                               Release 1.1
===================================  ============================================
Workload power, typical              56.98 mW (goal at most 61.0)
IR drop, feed every 100 um           VDD 0.037% (0.443 mV), VSS 0.070% (0.838 mV)
Cells, synthesized                   55,960 (size check: 55,308 without
                                     buffers and ties)
Cell area, final                     1.599 mm2
Record latency, throughput           12 cycles, 2.9408 core cycles per byte
Coverage, lines and branches         99.888% and 99.469%
Mutants, general and control         30 of 30, 18 of 20 (one more proved
                                     equivalent)
Gate-level bench                     9 runs on each netlist, from three random
                                     starts and all ones
LVS                                  277,278 instances, 74,160 nets, 343 ports
DRC                                  590 main rules, 0 markers
===================================  ============================================

The worst VSS drop lies at a leaf buffer below the south-east tap of the
clk_core trunk, as at the 200 um feed (run ir_coarse_03). The final DEF shows
why. The Metal1 rails of that row (y = 812.70 um) end at x = 1,908.0 um, at
the keep-out of the east SRAM column, and their last VSS via stack to
TopMetal1 is at x = 1,843.38 um, because the next VSS strap lies over the
SRAM. The rail therefore runs 65 um past its last feed, and the clock buffer
clkbuf_4_6__f_clock_tap_south_east_2_clock (buf_16) stands near its end at
x = 1,899.1 um. The VDD rails of the row have a stack at x = 1,881.18 um, so
VDD has no such stub. Of the 277,278 VSS pins, 43 see more than 0.5 mV. The
bench took 46 s in Verilator.

=============
3  Notes
=============

The sign-off command printed these notes, copied in full from its report:

.. code-block:: text

   bench        the runs took 46 s in all; over 40 s makes gatesim and mutants slow
   mutants      survivor 101 (control): rtl/rwv_ref_bank.sv:61: '!read_request[0] || favor_odd' stuck at 1, in the logic of u_ref_buffer.g_bank[7].u_bank.read_lane
   mutants      survivor 108 (control): rtl/rwv_grader.sv:54: u_locator.result_valid stuck at 1 in 'result_valid && result_cw', in the logic of u_grader.grade_valid
   equiv        compared only with scan_en = 0, test_mode = 0
   equiv        outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   rtl          compared only with scan_en = 0, test_mode = 0
   rtl          outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   rtl          not a full proof: 33 of 50869 compare points rest on 20000 random cycles (u_locator.centre_d_q[2], u_locator.centre_d_q[3], u_locator.centre_d_q[4] and 30 more)
   crossings    mode shift only shifts scan chains, and was not searched
   crossings    an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   crossings    listed with a reason, and not verified: other/g_die[*].u_front_end.*
   crossings    structure only: Gray coding, pulse widths and the data's stability are left to the bench
   frozen       the configuration freezes nothing
   routing      the router's checker skips some LEF58_ENCLOSURE rules of the LEF
   routing      nets with a non-default rule were held to the LEF's spacing, not to that rule's
   power        activity comes from a run without cell delays, so glitch power is left out
   ir           static, with ideal supplies: VDD at the 703 points of power.sources; VSS at the 722 points of power.sources
   drc          black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   drc          the kit's extra rules were not run: this is a release of over 10,000 cells
   drc          density was not checked
   lvs          black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   corners      IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   sdc          the design's flow.sdc names constraints/dibang_rwv.sdc, which the main [[mode]] does not list
   constrained  timed by set_max_delay alone, with no port budget: rda_lock, rdb_lock, scan_out[2], scan_out[3]
   rebuilt      no [[rebuilt]] view is listed
   levels       no macro is a hardened block with a gds and no netlist
   faults       no [[fault]] is listed for this run

The README lists each note that bears on a figure, with what would close it.
The mutant marked equivalent is number 106, the slot table's cause field
with its allocation case stuck at 0.

================
4  Not Checked
================

Density, the SRAMs' insides (black boxes in DRC and LVS), scan capture, glitch
power, current density and the kit's extra DRC rules were not checked by this
run. The extra rules passed on the same GDS in run drc_extra_11 (862 rules,
0 markers). The
antenna figures of the abstract's pins are reported but not compared, because
they follow the wiring inside the block.
