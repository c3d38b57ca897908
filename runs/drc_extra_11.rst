.. ============================================================================
.. drc_extra_11.rst  -  all DRC rules on the release 1.1 layout
.. ============================================================================

############################################################
Run drc_extra_11: All DRC Rules on the Release 1.1 Layout
############################################################

=============
1  The Run
=============

At a release of over 10,000 cells the sign-off command runs only the kit's
590 main DRC rules, so the release run release_1_1 left the extra rules out.
They were run on the GDS of that same release run, in its clean checkout of
commit 99d9ffd, with ``signoff run signoff/dibang_rwv.toml --only drc -j 4``
and an output folder of its own. The check ran every deck of the kit, the
extra decks included, in 9,033 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 9033 s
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

Every marker file of the decks (front, back, wells and the six extra decks)
holds no item. The same 862 rules passed on release 1.0 in sign-off run
signoff_03.

================
3  Not Checked
================

Density and the SRAMs' insides (black boxes) were not checked.
