.. ============================================================================
.. ir_coarse_02.rst  -  IR drop at 200 um on the final layout
.. ============================================================================

####################################################
Run ir_coarse_02: IR Drop at 200 um, Final Layout
####################################################

=============
1  The Run
=============

Run ir_coarse_01 measured the drop with the chip's TopMetal2 straps at twice
the assumed pitch on the layout of signoff_02. The constraints have changed
since, so ``make ir-coarse`` was run again on the layout of commit 09ad163,
whose final DEF is identical to that of sign-off run signoff_03 (SHA-256
453a5791deb4922639e0 for both, first 20 digits). The target took 21 min 15 s
at four threads. The 200 um feed points that it wrote are the same as those of
ir_coarse_01, 370 on VDD and 342 on VSS.

=============
2  Results
=============

Both checks passed:

.. code-block:: text

   PASS  power        6 of 6 items passed, 581 s
   PASS  ir           2 of 2 items passed
   pass  drop/VDD  0.0435 % (at most 3), 0.522 mV at _074370_ (1916.4, 1330.23)
   pass  drop/VSS  0.05125 % (at most 3), 0.615 mV at rebuffer12247 (1220.66, 223.35)

The figures at both pitches on this layout are compared below. The 100 um
figures are those of the ir check of sign-off run signoff_03.

==========================  ==========================  ==========================
Figure                      100 um (signoff_03)         200 um (ir_coarse_02)
==========================  ==========================  ==========================
Feed points, VDD and VSS    703 and 722                 370 and 342
Power, workload, typical    64.48 mW                    64.48 mW
Worst drop, VDD             0.040%, 0.480 mV            0.044%, 0.522 mV
Worst drop, VSS             0.049%, 0.593 mV            0.051%, 0.615 mV
Average drop, VDD and VSS   0.088 and 0.088 mV          not read
==========================  ==========================  ==========================

As on the layout of signoff_02, doubling the pitch adds less than 10% to the
worst drop, so most of the drop lies below the TopMetal1 straps. Both pitches
leave more than 2.94% of the 3% limit to the chip's own grid.

================
3  Not Checked
================

Only the typical corner was run, with ideal sources at the crossings, so the
drop of the chip's grid down to them is not included. Current density and
electromigration were not judged.
