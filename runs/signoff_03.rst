.. ============================================================================
.. signoff_03.rst  -  whole sign-off run, SIGNOFF PASS
.. ============================================================================

###########################################
Run signoff_03: Whole Sign-Off, Signed Off
###########################################

=============
1  The Run
=============

``make signoff`` was run in a clean checkout of commit 6acd56d with an empty
home folder. It synthesized the block afresh, made the layout (layout run
``signoff``, 5 min), wrote the TopMetal2 feed points, flushed the scan chains,
wrote and checked the hand-off views, drew the README picture, wrote the pin
table, and ran the whole sign-off command. The record check compared the
run's figures with ``runs/signoff.csv``. The files that the run regenerates
(feed points and pin table) came out identical to the committed ones. The run
took 2 h 48 min, of which the DRC took 2 h 35 min. Its verdict is PASS:

.. code-block:: text

   SCAN SHIFT PASS (16 of 16 chains)
   PASS  views build/views
   PASS  drc          3 of 3 items passed, 9328 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dibang_rwv: 30 passed; not applicable: frozen, rebuilt, levels, faults

The pending list was empty. The four checks without anything to judge are
frozen (nothing is frozen), rebuilt (no committed view is rebuilt), levels
(no hardened block inside) and faults (no project fault is listed).

=============
2  Checks
=============

The checks and their results are given below.

============  ======  ===========================================================
Check         Result  Items and figures
============  ======  ===========================================================
lock          PASS    2 of 2
design        PASS    14 of 14
size          PASS    2 of 2, 65,664 cells synthesized (16,182 registers)
placement     PASS    3 of 3, 80,482 cells, 53.3% of the core with the SRAMs
structure     PASS    6 of 6
bench         PASS    16 of 16, nine runs, 2.9408 cycles per byte, latency 12
grid          PASS    7 of 7
antenna       PASS    1 of 1
macros        PASS    7 of 7
parasitics    PASS    3 of 3
electrical    PASS    19 of 19
corners       PASS    12 of 12
slack         PASS    42 of 42, recovery and removal in both modes
crossings     PASS    12 of 12, 4,767 crossings
equiv         PASS    6 of 6, with scan_en and test_mode at 0
coverage      PASS    3 of 3, lines 99.89%, branches 99.47%
mutants       PASS    2 of 2, 29 of 30 general, 18 of 20 control
gatesim       PASS    18 of 18
exceptions    PASS    3 of 3, 15 exceptions, 1,260 excepted endpoints
constrained   PASS    19 of 19, 91,843 timed endpoints
clocks        PASS    19 of 19
sdc           PASS    24 of 24, shift budgets of scan ports and resets included
power         PASS    6 of 6, 64.48 mW on the workload
rtl           PASS    7 of 7
routing       PASS    6 of 6, 5.158 m of wire, 0 router violations
ir            PASS    2 of 2, 0.040% on VDD and 0.049% on VSS
lvs           PASS    10 of 10, 282,313 instances, 81,247 nets, 343 ports
drc           PASS    3 of 3, 862 rules, main and extra decks, 0 markers
goals         PASS    4 of 4, die area 5,460,778 um2 within the outline goal
record        PASS    17 of 17, every figure as recorded
============  ======  ===========================================================

Every marker file of the kit's deck is empty. The DRC notes that density was
not checked, and LVS and DRC take the SRAMs as black boxes.

=============
3  Timing
=============

The worst slack of each mode and corner is listed below, on extracted
parasitics with 5% OCV.

=====  =======  ==========  =========  =============  ============
Mode   Corner   Setup (ns)  Hold (ns)  Recovery (ns)  Removal (ns)
=====  =======  ==========  =========  =============  ============
func   slow     +0.975      +0.321     +2.365         +0.952
func   typical  +3.013      +0.197     +4.567         +0.559
func   fast     +3.659      +0.095     +5.837         +0.350
shift  slow     +13.149     +0.278     +12.066        +0.681
shift  typical  +15.414     +0.141     +14.637        +0.399
shift  fast     +16.686     +0.065     +16.119        +0.244
=====  =======  ==========  =========  =============  ============

In shift mode the resets are timed against clk_scan (run shift_resets_01).
The worst setup path in shift runs from ``rst_core_n`` to the enable of a read
clock's root gate, and the worst removal from ``rst_ring_n`` to the first
stage of the ring reset synchronizer. The worst func setup path at slow runs
from a bank SRAM's read data to its feeder's capture register.

=======================
4  Clocks and Layout
=======================

The project's clock report on the same layout (slow corner, extracted) gives
the following insertion and skew. The sign-off command's own skew figure is
0.386 ns and its largest port register offset 0.240 ns (clk_scan).

=========  ======  ===============  ==========
Clock      Sinks   Insertion (ns)   Skew (ns)
=========  ======  ===============  ==========
clk_core   11,312  1.902 to 2.330   0.428
clk_rda    2,321   1.435 to 1.496   0.061
clk_rdb    2,321   1.398 to 1.474   0.076
clk_ring   236     0.899 to 0.933   0.034
=========  ======  ===============  ==========

The floorplan and scan check on the placed layout of the same run passed all
19 items, among them:

.. code-block:: text

   pass  aspect                 core 2834.88 x 1890.00 um, 1.500:1 (target 1.5:1)
   pass  utilization            51.9% (cells 1581304 um2, SRAMs 1200819 um2; target 52% +- 2)
   pass  chain_balance          chains outside clk_ring within 9.2% of their mean of 1063 flops (limit 10%)

The routed layout holds 1.657 mm2 of cells, 53.3% of the core, with 0 router
violations and 0 antenna violations.

.. image:: img/signoff_03.png

===================
5  Not Checked
===================

Density, the SRAMs' insides (black boxes in DRC and LVS) and scan capture were
not checked. The gate-level check ran the bench of this commit, which is the
bench of run bench_02; the bench of run bench_03 was run on the netlists by
the release run.
