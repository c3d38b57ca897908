.. ============================================================================
.. dropin_01.rst  -  release 1.1 layout against the release 1.0 outline
.. ============================================================================

#######################################################
Run dropin_01: Release 1.1 as a Drop-In for Release 1.0
#######################################################

=============
1  The Run
=============

Release 1.1 must keep the outline, pins, supply straps and clock trunks of
release 1.0, so that chip integration keeps its floorplan. Layout r11_05 was
made from commit 80c8641, and a clean checkout of the same commit made the
same final DEF (SHA-256 beginning 64d0cff70e22f57e489e). Its views were
written by ``make views`` and compared with those of the release 1.0 release
run (run release_1_0, whose DEF begins 453a5791deb4922639e0).

=============
2  Results
=============

The comparisons are listed below.

=================================  ==========================================  ======
Item                               Compared by                                 Result
=================================  ==========================================  ======
Die, 2,855.04 x 1,912.68 um        DEF DIEAREA and LEF SIZE                    equal
Core, 2,834.88 x 1,890.00 um       floorplan check of the placement            equal
Die area goal                      ``signoff run --only goals`` (run gate_01)  PASS
SRAM positions and keep-outs       floorplan check, 19 of 19                   equal
Signal pins                        pin table of ``scripts/pin_table.py``       equal
LEF pins, straps, obstructions     ``make dropin-check``                       8 of 8
TopMetal2 feed points              ``scripts/power_sources.py``                equal
Clock trunks                       positions of the 25 trunk buffers           equal
=================================  ==========================================  ======

The LEF comparison printed the following:

.. code-block:: text

   PASS  size           2855.04 BY 1912.68 and 2855.04 BY 1912.68
   PASS  pin_names      343 and 343 pins; missing [], added []
   PASS  pin_shapes     416 shapes compared; 0 pins differ []
   PASS  pin_kinds      direction and use; 0 pins differ []
   PASS  obstructions   6 and 6 rectangles
   INFO  antenna        340 pins have other antenna figures, which follow the wiring inside
   PASS  lef            8 of 8 items

The 416 pin shapes are those of the 341 signal pins and the 75 TopMetal1
supply straps. The antenna figures of the pins are not compared, because
they follow the wiring inside the block, and the chip's antenna check must
read those of release 1.1.

The comparison was seen to fail on its bad input (``make dropin-case``): a
copy of the release 1.0 abstract with clk_core moved by one track,
``scan_in[3]`` left out and one obstruction narrowed fails exactly the items
pin_names, pin_shapes and obstructions.

=============================
3  How the Outline Is Kept
=============================

The pins were placed by the pin placer in release 1.0, which moved 337 of
them in the first layout of the change (run gate_01). The trunk buffers were
placed at the centre of each quadrant's sinks, which moved all of them by up
to 50 um and changed the number of buffers on some legs in layouts r11_01 to
r11_04. Both are now fixed at their release 1.0 positions by files generated
from the release 1.0 DEF (``flow/pins_release.tcl`` by
``scripts/pin_placement.py`` and ``flow/trunks_release.tcl`` by
``scripts/trunk_placement.py``). The die, core, SRAM positions and supply
straps follow from the layout settings, which the change did not touch.

===============
4  Not Checked
===============

The comparison reads the abstract of release 1.0 from the views of its
release run. The release run of release 1.1 builds the release 1.0 views
again from the tag (``make released-views``) and repeats the comparison.
