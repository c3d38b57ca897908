.. ============================================================================
.. ir_coarse_12.rst  -  IR drop at 200 um on the release 1.2 layout
.. ============================================================================

################################################
Run ir_coarse_12: IR Drop at 200 um, Release 1.2
################################################

=============
1  The Run
=============

``make ir-coarse SIGNOFF_CONFIG=signoff/dibang_rwv_eco.toml`` was run on the
ECO layout of commit 1aee3bf, whose final DEF (SHA-256 beginning
49e9c0e2d351) is the one that release run release_1_2 builds, at four
threads. The 200 um feed points are written from the release 1.1 layout,
whose supply straps the ECO keeps, and are the committed ones: 370 on VDD and
342 on VSS.

=============
2  Results
=============

Both checks passed:

.. code-block:: text

   PASS  power        6 of 6 items passed, 670 s
   PASS  ir           2 of 2 items passed, 1813 s
   drop/VDD 0.040083 % (at most 3), 0.481 mV at _045911_ (1633.22, 755.665)
   drop/VSS 0.071833 % (at most 3), 0.862 mV at clkbuf_4_6__f_clock_tap_south_east_2_clock (1899.12, 813.089)

The figures of both releases at this pitch are compared below.

==========================  ==========================  ==========================
Figure                      Release 1.1 (ir_coarse_03)  Release 1.2 (ir_coarse_12)
==========================  ==========================  ==========================
Feed points, VDD and VSS    370 and 342                 370 and 342
Power, workload, typical    56.98 mW                    57.34 mW
Worst drop, VDD             0.040%, 0.480 mV            0.040%, 0.481 mV
Worst drop, VSS             0.072%, 0.862 mV            0.072%, 0.862 mV
==========================  ==========================  ==========================

The worst points are those of release 1.1. The ECO's cells lie west of the
centre, and the workload draws 0.36 mW more, so the drop at the east end of
the rail that release 1.1 traced is unchanged.

================
3  Not Checked
================

Only the typical corner was run, with ideal sources at the crossings, so the
drop of the chip's grid down to them is not included. Current density and
electromigration were not judged.
