.. ============================================================================
.. layout_135.rst  -  layout flow of release 2.0 at 135 MHz
.. ============================================================================

#############################################
Run layout_135: Layout Flow at 135 MHz
#############################################

=============
1  The Runs
=============

The RTL of release 1.2 with the margin counter folded in, synthesized for
6.84 ns, was taken through the release 1.2 floorplan with four flow changes:
placement regions for the grading queue and the half arbiters, the repair
margins of run estimate_12, useful skew for the SRAM reads, and a repair stage
on the routed database. The floorplan, pins, straps and trunk entries are
those of release 1.2. Every run used eight threads, and each layout from
placement to GDS took about three minutes. Runs r05 and r06 differ only in a
setting that changed no choice of the flow, and their final DEF files are
identical (SHA-256 beginning 2c861cb39da2cae5), so the flow repeats exactly.

The runs are listed below. Slack is the router's estimate after global
routing at the slow corner (ns), by path group of ``scripts/placed_timing.tcl``;
clk_core is the rest of that clock. Insertion and skew of clk_core are from
the clock report after the tree, on the placement estimate.

===  =======================================  =========  ======  =======  =======  ========  =========  =========  =====
Run  Change                                   SRAM read  Intake  Scanner  Arbiter  clk_core  Hold fast  Insertion  Skew
===  =======================================  =========  ======  =======  =======  ========  =========  =========  =====
r01  release 1.2 flow                         +0.17      +0.50   +0.35    +0.84    +0.44     0.15       2.326      0.387
r02  regions kept through legalization        +0.167     +0.523  +0.266   +0.817   +0.711    0.149      2.355      0.410
r03  regions in global placement only         +0.228     +0.515  +0.457   +0.676   +0.471    0.149      2.293      0.403
r04  r03, margins, first SRAM hook-up         +0.170     +0.766  +0.681   +1.088   +0.856    0.149      2.380      0.460
r05  r04, SRAM branches within 200 um, GDS    +0.272     +0.627  +0.442   +1.176   +0.537    0.150      2.271      0.415
r07  r05, SRAM leads cut by a buffer (extr.)  +0.148     +0.622  +0.559   +0.805   +0.657    0.132      n/a        n/a
r08  r05, best of five branches, GDS (extr.)  +0.271     +0.693  +0.694   +0.988   +0.932    0.131      2.271      0.415
===  =======================================  =========  ======  =======  =======  ========  =========  =========  =====

Global routing left 1 to 29 gcell edges over their adjusted capacity in every
run, all with free tracks. Placed utilization is 51.1% (floorplan check on
r05) and 52.5% after routing (2.812 mm2 of cells and SRAMs), within
52% +- 2.

=====================
2  Cause and Fix
=====================

Regions.
The first placement put the grading queue 200 um south of the slot table's
pair registers, pulled towards its record pins, and spread each half arbiter
over 500 um and over two quadrants of the clk_core trunk, where its pointer
register got its clock 0.3 ns after its output registers. Boxes were drawn
from those positions: the queue against the north edge of the pair
registers, each half arbiter between its die's tracks and engines and the
locator on its own side of the trunk. The legalizer keeps every other cell
out of a region of any type (inclusive and suggested alike: 252 other cells
inside the queue box after global placement, none after legalization), and
in r02 this pushed the pair registers away and cost the scanner 0.08 ns. The
regions therefore bind global placement only and are removed before
legalization (r03).

Margins.
Setup 0.30 ns and hold 0.15 ns for the repairs after the tree and after
global routing, which both read ``SETUP_SLACK_MARGIN`` and
``HOLD_SLACK_MARGIN`` (the floorplan's setup repair reads the first too, on
wire load models). The repair after the tree added 2,288 hold buffers in
r05 (1,997 in r01), mostly at the SRAM data inputs.

Useful skew.
The SRAM clock pins are kept off the register tree and hung after it on a
branch of their own capture registers' tree. With the nearest branch by
arrival (r04) one SRAM hung on a branch 500 um away, with a clock slew of
0.177 ns and a lead of 0.14 ns. Limiting the branches to 200 um (r05) gave
leads of 0.27 to 0.32 ns and the reads +0.272 ns. The branches within reach
lie about 0.15 ns apart and the leaves are full or behind clock gates, so
a lead near 0.25 ns was not on offer. A buffer ahead of the SRAM pin takes
0.11 to 0.13 ns off (r07), which gave 0.16 to 0.19 ns and the reads
+0.148 ns, and was dropped. Each bank now tries the five nearest branches
with the pin on them and keeps the best (r08).

Repair after routing.
The new stage read the routed database of r08, extracted it with the
platform's rules, and found setup +0.269 ns and hold +0.027 ns. Repair with
0.25 and 0.06 ns added 74 hold buffers, changed 78 cells and routed 151
nets again. Detailed routing ended with 0 violations and no antenna
violation, and hold rose to +0.126 ns:

.. code-block:: text

   Slack before the repair, extracted
   worst slack max 0.269
   worst slack min 0.027
   [INFO FLW-0982] 78 cells new, resized or moved by the repair.
   [INFO FLW-0983] 151 nets to be routed again.
   Slack after the repair, extracted
   worst slack max 0.269
   worst slack min 0.126

=====================
3  Routed Layout r08
=====================

The clock report on the final extraction of r08 is given below.

==========  ======  =====  =====  =====  =====
Clock       Sinks   Min    Max    Mean   Skew
==========  ======  =====  =====  =====  =====
clk_core    11,360  1.732  2.214  2.101  0.483
clk_rda     2,321   1.570  1.663  1.619  0.092
clk_rdb     2,321   1.464  1.552  1.502  0.088
clk_ring    260     0.817  0.843  0.829  0.026
==========  ======  =====  =====  =====  =====

The lead of each SRAM clock pin over its earliest capture register is
0.312, 0.322, 0.295, 0.298, 0.325, 0.303, 0.301 and 0.320 ns for banks 0
to 7, so six banks lie up to 0.025 ns above the planned 0.3 ns and the
clock report fails on them. Skew over every sink, SRAM pins included, is
0.483 ns.

Sign-off was run on the routed DEF of r08 with slack and electrical only::

   signoff run signoff/dibang_rwv.toml --only slack,electrical -j 8 \
       -D layout_def=build/flow/r08/results/6_final.def --out SO_DIR

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 273 s
   PASS  slack        42 of 42 items passed, 275 s
   figures: period_ns=7.407 setup_slack_ns=0.2589 hold_slack_ns=0.098582

The configuration also names the synthesized netlist and GDS under
``build/flow/signoff/results``, which pointed at r08 for this run. Sign-off's
worst setup slack by group in func mode at the slow corner is given below,
against the flow's extraction.

==============  =========  ========  ================================================
Group           Sign-off   Flow      Worst endpoint in sign-off
==============  =========  ========  ================================================
SRAM read       +0.259     +0.271    bank 5 ``capture_data[62]``
Intake          +0.461     +0.693    slot clock gate 71
Scanner         +0.501     +0.694    queue ``entry[337]``
Arbiter         +0.770     +0.988    ``g_half[0]`` ``out_syn[1]``
Other           +0.833     +0.932    ``head_data[21]``
==============  =========  ========  ================================================

=================
4  Not Checked
=================

The runs used the RTL of release 1.2 and not the retimed intake and
restructured scanner. Shift mode was timed by the flow only. The other
sign-off checks, the scan shift simulation, IR drop and DRC were not run on
these layouts, and the floorplan check ran on the placement of r05, not on
the routed DEF.
