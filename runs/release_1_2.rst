.. ============================================================================
.. release_1_2.rst  -  release run of release 1.2
.. ============================================================================

############################
Run release_1_2: Release 1.2
############################

=============
1  The Run
=============

Release 1.2 is commit 1aee3bf. ``make release`` was run in a clean checkout of
that commit, with the tool paths of the machine and an empty home folder. It
took 111 min 6 s. It ran the nine bench runs of release 1.1 on the RTL and the
eleven runs of the patched bench on the patched RTL in four-state simulation,
then the wrap run of WARN_PAIRS (``make eco-wrap``). ``make signoff`` then
built release 1.1 afresh (synthesis, layout, feed points, scan shift, views,
pin table), built the ECO on its routed database (patched sources, synthesis
of the patched RTL, the ECO stages, finishing, reports, scan shift, views,
README picture), and ran the sign-off command with ``--release`` on the base
configuration and then on the ECO configuration. ``make dropin-check`` last
compared the abstract of release 1.2 with that of release 1.1.

The release 1.1 final DEF is identical to that of release run release_1_1
(SHA-256 beginning 64d0cff70e22f57e489e), and the release 1.2 final DEF to
that of the layout on which run ir_coarse_12 was taken (49e9c0e2d351722eb69f).
The regenerated pin table and feed points equal the committed ones, so the
checkout was clean after the run. The verdict lines were:

.. code-block:: text

   SCAN SHIFT PASS (16 of 16 chains)
   PASS  views build/views
   SCAN SHIFT PASS (16 of 16 chains)
   PASS  views build/eco/views
   PASS  gatesim      18 of 18 items passed, 1208 s
   PASS  ir           2 of 2 items passed, 1813 s
   PASS  lvs          10 of 10 items passed, 2169 s
   PASS  drc          3 of 3 items passed, 2368 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dibang_rwv: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  gatesim      22 of 22 items passed, 1370 s
   PASS  ir           2 of 2 items passed, 1991 s
   PASS  lvs          10 of 10 items passed, 2332 s
   PASS  drc          3 of 3 items passed, 2598 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dibang_rwv_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  pin_names      343 and 343 pins; missing [], added []
   PASS  pin_shapes     416 shapes compared; 0 pins differ []
   PASS  obstructions   6 and 6 rectangles
   INFO  antenna        0 pins have other antenna figures, which follow the wiring inside
   PASS  lef            8 of 8 items

The routed release 1.2 layout (``build/eco/flow/routed.png``) and its added
cells in red over the release 1.1 cells in grey
(``build/eco/flow/added_cells.png``) are shown below.

.. image:: img/release_1_2.png

.. image:: img/release_1_2_added.png

=============
2  Results
=============

The results of every step are listed below.

===================================  ============================================
Step                                 Result
===================================  ============================================
Four-state runs, release 1.1 bench   9 of 9 BENCH PASS on the RTL
Four-state runs, patched bench       11 of 11 BENCH PASS on the patched RTL
Wrap run, four states                BENCH PASS, 69,226 pairs counted, one wrap
Scan shift, release 1.1              16 of 16 chains, 73,380 cells
Scan shift, release 1.2              16 of 16 chains, 73,754 cells
Views check, each release            40 of 40 items
Sign-off, release 1.1 (base)         SIGNOFF PASS, 30 checks passed, record 17 of
                                     17, with the release bars
Sign-off, release 1.2 (ECO)          SIGNOFF PASS, 31 checks passed, record 17 of
                                     17, goals 9 of 9, with the release bars
Drop-in against release 1.1          8 of 8 items, 0 pins with other antenna
                                     figures
===================================  ============================================

The figures of the ECO's frozen check and goals are given below.

==========================  =========  ============
Figure                      Bound      Release 1.2
==========================  =========  ============
cells_moved                 <= 0       0
cells_added                 <= 600     374
cells_resized               <= 0       0
cells_removed               listed     0
nets_rerouted               <= 770     585
power_mw                    <= 61.0    57.344
==========================  =========  ============

The 374 added cells are 72 scan flops, 64 enable multiplexers, 127 cells of
the new logic's cones, 39 read-mux cells, 6 clock leaf buffers and 66 repair
buffers. The chains before and after the ECO are those of run eco_01: chains
1 and 4 take 24 core flops each (1,027 to 1,051) and the ring chain 24 ring
flops (236 to 260).

The slack of every mode and corner is given below beside release 1.1's (ns).

========================  ==========================  ==========================
Check                     Release 1.1 (release_1_1)   Release 1.2 (release_1_2)
========================  ==========================  ==========================
Setup, func               +1.063 / +2.890 / +3.572    +1.063 / +2.889 / +3.572
Hold, func                +0.292 / +0.183 / +0.083    +0.292 / +0.183 / +0.083
Recovery, func            +3.059 / +5.000 / +6.104    +3.020 / +4.982 / +6.095
Removal, func             +1.002 / +0.595 / +0.375    +1.071 / +0.635 / +0.398
Setup, shift              +14.19 / +15.96 / +16.95    +14.12 / +15.92 / +16.93
Hold, shift               +0.255 / +0.163 / +0.083    +0.292 / +0.183 / +0.083
Recovery, shift           +13.13 / +15.30 / +16.53    +13.10 / +15.29 / +16.52
Removal, shift            +0.998 / +0.586 / +0.380    +0.939 / +0.553 / +0.359
========================  ==========================  ==========================

Each entry is slow / typical / fast. The base configuration in the same run
gave exactly the release 1.1 column again.

The clock report of the release 1.2 layout (slow corner, extracted) is given
below beside release 1.1's.

=========  ======================  ======================
Clock      Release 1.1             Release 1.2
=========  ======================  ======================
clk_core   1.953 to 2.257, 0.304   1.953 to 2.257, 0.304
clk_rda    1.554 to 1.660, 0.106   1.554 to 1.660, 0.106
clk_rdb    1.512 to 1.587, 0.075   1.512 to 1.587, 0.075
clk_ring   0.958 to 0.981, 0.022   0.963 to 1.051, 0.088
clk_scan   2.485 to 2.819, 0.334   2.492 to 2.819, 0.327
=========  ======================  ======================

Each entry is the insertion range and the skew in ns. The clk_scan row
covers every register behind the four root muxes, whose mean arrival is
2.693 ns in both releases.

Every leaf that a new flop taps lies inside its domain's range; the six new
leaves reach their flops at 2.176 to 2.246 ns (clk_core) and 1.019 to
1.051 ns (clk_ring). The other figures of the sign-off command are given
below.

===================================  ============================================
Figure                               Release 1.2
===================================  ============================================
Workload power, typical              57.34 mW (56.98 in release 1.1, goal at
                                     most 61.0)
IR drop, feed every 100 um           VDD 0.037% (0.443 mV), VSS 0.070% (0.838 mV),
                                     at the points of release 1.1
Cells, synthesized                   55,892 (55,282 without buffers and ties)
Cells, final                         73,791, 1.607 mm2, utilization 52.4%
Record latency, throughput           12 cycles, 2.9408 core cycles per byte
Coverage, lines and branches         99.891% and 99.479%
Mutants, general and control         30 of 30, 18 of 20 (one more proved
                                     equivalent)
Gate-level bench                     11 runs on each netlist, from three random
                                     starts and all ones
Equivalence, ECO netlist             16,254 registers against the synthesized
                                     patched RTL
LVS                                  277,089 instances, 74,534 nets, 343 ports
DRC                                  590 main rules, 0 markers
===================================  ============================================

The bench took 57 s in Verilator. LVS counts fill cells, so its instance
count is below release 1.1's although 374 cells were added.

=============
3  Notes
=============

The sign-off command printed these notes on the ECO configuration, copied in
full from its report:

.. code-block:: text

   bench        the runs took 57 s in all; over 40 s makes gatesim and mutants slow
   mutants      survivor 101 (control): build/eco/src/rtl/rwv_ref_bank.sv:61: '!read_request[0] || favor_odd' stuck at 1, in the logic of u_ref_buffer.g_bank[7].u_bank.read_lane
   mutants      survivor 108 (control): build/eco/src/rtl/rwv_grader.sv:56: u_locator.result_valid stuck at 1 in 'result_valid && result_cw', in the logic of u_grader.grade_valid
   equiv        compared only with scan_en = 0, test_mode = 0
   equiv        outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   rtl          compared only with scan_en = 0, test_mode = 0
   rtl          outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   rtl          not a full proof: 34 of 51085 compare points rest on 20000 random cycles (u_locator.centre_d_q[2], u_locator.centre_d_q[3], u_locator.centre_d_q[4] and 31 more)
   crossings    mode shift only shifts scan chains, and was not searched
   crossings    an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   crossings    listed with a reason, and not verified: other/g_die[*].u_front_end.*
   crossings    structure only: Gray coding, pulse widths and the data's stability are left to the bench
   frozen       clock_tree: frozen.except allows 78 changes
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

The base configuration printed the notes of release run release_1_1, with
these figures: the bench took 48 s, and the same two mutants
survive. The README lists each note that bears on a figure, with what would
close it.

================
4  Not Checked
================

Density, the SRAMs' insides (black boxes in DRC and LVS), scan capture, glitch
power, current density and the kit's extra DRC rules were not checked by this
run. The extra rules were not run on the release 1.2 GDS in any run. The
timing models of release 1.2 were not compared arc by arc with those of
release 1.1. The mutant draw holds no mutant of the new logic.
