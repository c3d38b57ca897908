.. ============================================================================
.. signoff_02.rst  -  whole sign-off run on the final layout
.. ============================================================================

############################################
Run signoff_02: Whole Sign-Off, Final Layout
############################################

=============
1  The Run
=============

``make signoff`` was run in a clean checkout of commit 0421ccc. It
synthesized the block afresh, made the layout with the two-row gap between
the middle banks (layout run ``signoff``), wrote the TopMetal2 feed points,
and ran the whole sign-off command with ``--record``, which wrote the run's
main figures to ``runs/signoff.csv``. The run took 2 h 0 min, of which the
DRC took 1 h 56 min. Its verdict is open on one item only, the scan port
budgets that the limits do not give:

.. code-block:: text

   OPEN  sdc          22 of 24 items passed, 895 s
           fail input_delay/shift: scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]] gives input_ns
           fail output_delay/shift: scan_out[0], scan_out[10], scan_out[11] and 13 more: no [[timing.port]] gives output_ns
   PASS  drc          3 of 3 items passed, 6941 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN dibang_rwv (not signed off): 28 passed; open: sdc; not applicable: frozen, rebuilt, levels, faults, record

=============
2  Checks
=============

The checks and their results are given below.

============  ======  ===========================================================
Check         Result  Items and figures
============  ======  ===========================================================
lock          PASS    2 of 2
design        PASS    14 of 14
size          PASS    2 of 2, 65,664 cells synthesized, 81,971 placed
placement     PASS    3 of 3
structure     PASS    6 of 6
bench         PASS    16 of 16, nine runs, 2.9408 cycles per byte, latency 12
grid          PASS    7 of 7
antenna       PASS    1 of 1, 0 nets over
macros        PASS    7 of 7
parasitics    PASS    3 of 3
electrical    PASS    19 of 19
corners       PASS    12 of 12
slack         PASS    36 of 36
crossings     PASS    12 of 12, 4,767 crossings
equiv         PASS    6 of 6, with scan_en and test_mode at 0
coverage      PASS    3 of 3, lines 99.89%, branches 99.47%
mutants       PASS    2 of 2, 26 of 30 general, 18 of 20 control
exceptions    PASS    3 of 3
constrained   PASS    19 of 19
clocks        PASS    19 of 19
sdc           OPEN    22 of 24, no scan port budget in the limits (listed)
gatesim       PASS    18 of 18
power         PASS    6 of 6, 63.86 mW on the workload
rtl           PASS    7 of 7
routing       PASS    6 of 6
ir            PASS    2 of 2, 0.042% on VDD and 0.036% on VSS
lvs           PASS    10 of 10, 285,361 instances, 82,738 nets, 343 ports
drc           PASS    3 of 3, all decks, SRAMs as black boxes
goals         PASS    2 of 2
============  ======  ===========================================================

Every marker file of the kit's deck is empty, the extra decks included, so
the seam markers of signoff_01 are gone. The DRC notes that density was not
checked, and LVS and DRC take the SRAMs as black boxes.

=============
3  Timing
=============

The worst slack of each mode and corner is listed below, on extracted
parasitics with 5% OCV.

=====  =======  ==========  =========  =============  ============
Mode   Corner   Setup (ns)  Hold (ns)  Recovery (ns)  Removal (ns)
=====  =======  ==========  =========  =============  ============
func   slow     +0.900      +0.289     +2.594         +0.796
func   typical  +2.885      +0.176     +4.729         +0.466
func   fast     +3.608      +0.078     +5.945         +0.289
shift  slow     +26.746     +0.289     none           none
shift  typical  +27.581     +0.165     none           none
shift  fast     +28.032     +0.077     none           none
=====  =======  ==========  =========  =============  ============

In shift mode both reset ports are held high by case analysis, as the tester
holds them while shifting, and the reset synchronizers are bypassed, so no
asynchronous reset pin has a recovery or removal path in that mode. The worst
setup path at the slow corner in func runs from ``u_ref_buffer.head_track[3]``
to ``u_slot_table.state[34]``.

=======================
4  Clocks and Layout
=======================

The project's clock report on the same layout (slow corner, extracted) gives
the following insertion and skew. The sign-off command's own port skew stays
below 0.05 ns for every functional clock.

=========  ======  ===============  ==========
Clock      Sinks   Insertion (ns)   Skew (ns)
=========  ======  ===============  ==========
clk_core   11,312  1.979 to 2.337   0.358
clk_rda    2,321   1.337 to 1.395   0.058
clk_rdb    2,321   1.378 to 1.441   0.063
clk_ring   236     0.823 to 0.865   0.042
=========  ======  ===============  ==========

The floorplan and scan check on the placed layout of the same run passed all
19 items, among them:

.. code-block:: text

   pass  aspect                 core 2834.88 x 1890.00 um, 1.500:1 (target 1.5:1)
   pass  utilization            52.0% (cells 1582665 um2, SRAMs 1200819 um2; target 52% +- 2)
   pass  chain_balance          chains outside clk_ring within 9.2% of their mean of 1063 flops (limit 10%)

The routed layout holds 1.658 mm2 of cells, 53.4% of the core, with 0 router
violations, 0 antenna violations and no global-route overflow (38 gcell edges
over their adjusted capacity, all with free tracks).

.. image:: img/signoff_02.png
   :width: 420

===================
5  After the Run
===================

The scan shift simulation (run scan_shift_01) and the hand-off views (run
views_01) were made on this layout. The bench then gained cases that catch
three of the six surviving mutants (run bench_02), which changes no figure
above. No check of this run failed other than the listed sdc items.
