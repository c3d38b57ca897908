.. ============================================================================
.. ir_coarse_01.rst  -  IR drop with the chip straps at 200 um
.. ============================================================================

################################################
Run ir_coarse_01: IR Drop at a 200 um Feed Pitch
################################################

=============
1  The Run
=============

The block's TopMetal1 straps are fed where the chip's horizontal TopMetal2
straps cross them. The committed feed points assume one VDD and one VSS strap
of TopMetal2 every 100 um, and sign-off run signoff_02 measured the drop with
them. Integration also needs the drop with the chip's straps twice as far
apart, so ``make ir-coarse`` (commit 788763f) was run on the layout of
signoff_02. The final DEF that it read has the SHA-256
131baf8aed18618aebf065c5f5bdede7153295d97788418ab75b92675841647a, the same
file that signoff_02 lists among its inputs.

The target writes the feed points of a 200 um pitch into
``signoff/power_sources_coarse.toml`` and runs the sign-off command with
``--only power,ir -j 4`` and ``-D power_sources=`` that file, so the committed
configuration is not edited. The VDD points lie 50 um above the lower end of
each VDD strap and every 200 um after that, and the VSS points 150 um above the
lower end of each VSS strap, which gives 370 VDD and 342 VSS points against 703
and 722 at 100 um. The target took 19 min 8 s, of which the power check
reported 581 s and the IR check 1,143 s.

=============
2  Results
=============

Both checks passed. The sign-off command printed:

.. code-block:: text

   PASS  power        6 of 6 items passed, 581 s
   PASS  ir           2 of 2 items passed, 1143 s
           note: static, with ideal supplies: VDD at the 370 points of power.sources; VSS at the 342 points of power.sources
   figures: power_mw=63.862

   pass  drop/VDD  0.044417 % (at most 3), 0.533 mV at clkbuf_leaf_28_clock_tap_south_east_2_clock (1753.2, 543.812)
   pass  drop/VSS  0.039333 % (at most 3), 0.472 mV at g_track[10].u_track.held_valid_q$_DFF_PP0_ (1875.78, 872.877)

The figures at both pitches are compared below. Both runs use the workload of
the sign-off bench at the typical corner on the same layout, so the power is
the same.

==========================  ==========================  ==========================
Figure                      100 um (signoff_02)         200 um (ir_coarse_01)
==========================  ==========================  ==========================
Feed points, VDD and VSS    703 and 722                 370 and 342
Power, workload, typical    63.86 mW                    63.86 mW
Worst drop, VDD             0.042%, 0.503 mV            0.044%, 0.533 mV
Worst drop, VSS             0.036%, 0.436 mV            0.039%, 0.472 mV
Average drop, VDD and VSS   0.087 and 0.087 mV          0.100 and 0.102 mV
Worst VDD point (um)        (1,743.99, 544.07)          (1,753.20, 543.81)
Worst VSS point (um)        (1,875.78, 872.88)          (1,875.78, 872.88)
==========================  ==========================  ==========================

Doubling the pitch raises the worst drop by 6% on VDD and 8% on VSS, and the
worst points stay where they were. Most of the drop therefore lies below the
TopMetal1 straps, in the Metal5 straps, the vias and the Metal1 rails, and
little of it along the straps, which carry about 53 mA in all. Both pitches
leave more than 2.95% of the 3% limit to the chip's own grid.

=======================
3  Scripts on Bad Input
=======================

The feed point script failed with a message, and wrote nothing, on a missing
DEF, on a pitch of 0, on a pitch of 5,000 um (no VSS point left) and on a DEF
cut off before its SPECIALNETS section. With the default pitch it wrote the
committed ``signoff/power_sources.toml`` of signoff_02 byte for byte. The pin
table script failed on a DEF without a PINS section, on one with
``PINS 0``, on a missing file, on a pin count that differs from the header,
on a pin in orientation S and on a pin moved 5 um off the die edge.

================
4  Not Checked
================

The figures are on the layout of signoff_02. The release layout is run again
by the same target. Only the typical corner was run, as sign-off does, and the
sources are ideal, so the drop of the chip's grid down to the crossings is not
included. Current density and electromigration were not judged. The command
writes each segment's current to ``ir/VDD.current.csv`` and
``ir/VSS.current.csv``, which no check reads. The feed points follow the
lower end of their own strap, and those ends differ by 0.41 um between
straps, far less than a TopMetal2 strap is wide.
