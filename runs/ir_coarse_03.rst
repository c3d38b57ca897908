.. ============================================================================
.. ir_coarse_03.rst  -  IR drop at 200 um on the release 1.1 layout
.. ============================================================================

######################################################
Run ir_coarse_03: IR Drop at 200 um, Release 1.1
######################################################

=============
1  The Run
=============

``make ir-coarse`` was run on the release 1.1 layout (layout r11_05, whose
final DEF the clean checkout of run record_11 repeats) at four threads. The
200 um feed points that it wrote from the layout are the committed ones, 370
on VDD and 342 on VSS, as in release 1.0, because the supply straps did not
change.

=============
2  Results
=============

Both checks passed:

.. code-block:: text

   PASS  power        6 of 6 items passed, 491 s
   PASS  ir           2 of 2 items passed, 1178 s
   drop/VDD 0.04 % (at most 3), 0.48 mV at _045911_ (1633.22, 755.665)
   drop/VSS 0.071833 % (at most 3), 0.862 mV at clkbuf_4_6__f_clock_tap_south_east_2_clock (1899.12, 813.089)

The figures of both releases at this pitch are compared below.

==========================  ==========================  ==========================
Figure                      Release 1.0 (ir_coarse_02)  Release 1.1 (ir_coarse_03)
==========================  ==========================  ==========================
Feed points, VDD and VSS    370 and 342                 370 and 342
Power, workload, typical    64.48 mW                    56.98 mW
Worst drop, VDD             0.044%, 0.522 mV            0.040%, 0.480 mV
Worst drop, VSS             0.051%, 0.615 mV            0.072%, 0.862 mV
==========================  ==========================  ==========================

The worst VSS drop moved from a repair buffer in the south centre to a leaf
buffer below the south-east tap of the clk_core trunk. Its cause was not
traced further. It is less than a fortieth of the 3% limit.

================
3  Not Checked
================

Only the typical corner was run, with ideal sources at the crossings, so the
drop of the chip's grid down to them is not included. Current density and
electromigration were not judged.
