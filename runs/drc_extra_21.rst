.. ============================================================================
.. drc_extra_21.rst  -  all DRC rules on the release 2.1 layout
.. ============================================================================

##########################################################
Run drc_extra_21: All DRC Rules on the Release 2.1 Layout
##########################################################

=============
1  The Run
=============

With ``--release`` the sign-off command runs only the kit's 590 main DRC
rules, so release run release_2_1 left the extra rules out. They were run on
the GDS of the same layout made by ``make signoff-layout`` in the working
copy (final DEF SHA-256 beginning 00355f10, as in the release run), with an
output folder of its own::

   signoff run signoff/dibang_rwv.toml --only drc --out build/signoff/drc_extra_21

The GDS differs from that of the release run in its bytes, and KLayout's
layout comparison (``LayoutDiff`` with smart cell mapping) finds the two
identical. The check ran every deck of the kit, the extra decks included, in
3,737 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3737 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

=============
2  Results
=============

The items of the check are listed below.

===========  ====================================================
Item         Result
===========  ====================================================
gds/wires    0 shapes of the database are missing from the GDS
gds/cells    0 cells differ between the GDS and the database
deck         862 KLayout rules, 0 markers
===========  ====================================================

================
3  Not Checked
================

Density and the SRAMs' insides were not checked, as the notes above say.
