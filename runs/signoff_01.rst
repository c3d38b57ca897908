.. ============================================================================
.. signoff_01.rst  -  first whole sign-off run
.. ============================================================================

###########################################
Run signoff_01: First Whole Sign-Off
###########################################

``make signoff-layout`` was run in a clean checkout of commit 4c7e0ad, which
synthesized and laid out the block afresh (layout run ``signoff``, the same
figures as route_11), and then the whole sign-off command ran on the result
with eight threads. The verdict is not a pass:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8944 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dibang_rwv: run once with --record, and commit it
   SIGNOFF FAIL dibang_rwv (not signed off): 25 passed; failed: mutants, rtl, crossings, record; open: sdc

The checks and their results are given below, in the order the command finished them.

============  ======  ===========================================================
Check         Result  Items and notes
============  ======  ===========================================================
lock          PASS    2 of 2
design        PASS    14 of 14
size          PASS    2 of 2
structure     PASS    6 of 6
placement     PASS    3 of 3
antenna       PASS    1 of 1
crossings     FAIL    4,767 crossings with no entry (none were listed yet)
grid          PASS    7 of 7
bench         PASS    15 of 15, eight runs
equiv         PASS    6 of 6, with scan_en and test_mode at 0
parasitics    PASS    3 of 3
electrical    PASS    19 of 19
slack         PASS    36 of 36, setup +0.88 ns, hold +0.056 ns
macros        PASS    7 of 7
corners       PASS    12 of 12
coverage      PASS    3 of 3
exceptions    PASS    3 of 3
constrained   PASS    19 of 19
clocks        PASS    19 of 19
sdc           OPEN    22 of 24, no scan port budget in the limits (listed)
power         PASS    6 of 6
routing       PASS    6 of 6, no router marker
gatesim       PASS    16 of 16
ir            PASS    2 of 2, 0.03% on VDD and 0.04% on VSS
lvs           PASS    10 of 10
mutants       FAIL    25 of 30 in the general draw (26 needed), control passed
rtl           FAIL    1,997 of 13,506 registers differ, 2,695 without partner
drc           PASS    3 of 3, all decks, SRAMs as black boxes
goals         PASS    2 of 2
record        ERROR   no row in runs/signoff.csv yet
============  ======  ===========================================================

The drop was computed with the grid fed over all its TopMetal1 pin shapes,
because the feed points of the chip's TopMetal2 straps were added to the
configuration only after this run, so 0.03% is an optimistic figure.

Crossings
---------
The run drafted the entries, and the configuration now lists every crossing
with its scheme and reason (synchronizers for the lock pins, Gray pointers,
flags and handshake levels, resets, qualified data for the snapshot, the ring
write and the FIFO words, and the scan outputs in func mode). A run of the
crossing check alone on the same layout with that list passed 12 of 12:

.. code-block:: text

   PASS  crossings    12 of 12 items passed, 101 s
           note: listed with a reason, and not verified: other/g_die[*].u_front_end.*

RTL comparison
--------------
The RTL of commit 4c7e0ad still had sixteen syndrome engines as the top's
default, while synthesis set eight, so the engine and arbiter registers had
no partner and every register fed from them differed:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 5854 s
           fail registers: 1997 of 13506 registers' next states differ from the RTL
           note: 2695 registers of the RTL have no partner

Eight engines are now the top's default. The placed netlist is proved equal
to the RTL of eight engines by the equivalence step of CI. The comparison was
started again on the same layout with the corrected RTL, and its outcome is
stated in the README.

DRC
---
The sign-off DRC passes, because it does not look inside the kit's SRAMs. The
raw marker files of the kit's deck still hold two rules. Every M2.b marker lies on one line, y = 954.875 um, and every NW.b1 marker
between y = 809.0 and 1,100.8 um, across both columns:

.. code-block:: text

   back.lyrdb   2578  'M2.b'
   wells.lyrdb   516  'NW.b1'

That is the seam where banks 1 and 2 (and 5 and 6) stood back to back with
no gap, so the two SRAMs' own edge shapes broke the Metal2 and NWell spacing
rules between them. These markers lie inside the SRAM outlines, so sign-off
counts none of them, but the shapes are real. The floorplan now leaves
7.56 um (two rows) between the middle banks, under a placement blockage. The extra decks that had finished
(extra1, extra2, extra4, extra5) found nothing.

Mutants
-------
The five general survivors are a FIFO storage register and a syndrome-engine
register without reset, a test-mode bypass in a reset synchronizer, the
clk_scan input of a root clock mux, and the record scanner's rotation, whose
only effect is record order, which the interface leaves free. The test-mode
ones need a run in test mode, which the bench is given next.

Layout signoff_gap
------------------
The layout with the two-row gap (``make layout`` on the same netlist) routed
with 0 router violations and 0 antenna violations. clk_core insertion rose to
2.34 ns (skew 0.36 ns), within the 2.7 ns limit and the 2.5 ns budget of
the specification, and the flow's timing gave setup +0.96 ns and hold
+0.11 ns at the fast corner. The floorplan and scan check passed all 19
items. Its power and IR drop were judged by the sign-off command alone (run ir_gap),
with the grid fed at the 703 VDD and 722 VSS points where TopMetal2 straps
every 100 um would cross the TopMetal1 straps:

.. code-block:: text

   PASS  power        6 of 6 items passed, 660 s
   PASS  ir           2 of 2 items passed, 1239 s
   figures: power_mw=63.862
   VDD.log: Percentage drop  : 0.04 %
   VSS.log: Percentage drop  : 0.04 %

Its DRC on the sign-off command with the main decks (run drc_gap, the extra
decks left out) passed 3 of 3 items, and the kit deck's raw marker files of
that layout are empty: the M2.b and NW.b1 markers of the seam are gone.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1810 s
   back.lyrdb 0
   front.lyrdb 0
   wells.lyrdb 0
