.. ============================================================================
.. drc_extra_12.rst  -  all DRC rules on the release 1.2 layout
.. ============================================================================

##########################################################
Run drc_extra_12: All DRC Rules on the Release 1.2 Layout
##########################################################

=============
1  The Run
=============

At a release of over 10,000 cells the sign-off command runs only the kit's
590 main DRC rules, so release run release_1_2 left the extra rules out for
both configurations. They were run on the release 1.2 GDS of that same
release run (SHA-256 of ``6_final.gds`` beginning d8307b793f7761b1), in a
worktree of tag release-1.2 whose build folder is that of the release run,
with an output folder of its own::

   signoff run signoff/dibang_rwv_eco.toml --only drc -j 4 --out .../drc_extra_12

The check ran every deck of the kit, the extra decks included, in 9,277 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 9277 s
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

The nine marker files of the decks (front, back, wells and the six extra
decks) hold no item. The release 1.1 GDS passed the same 862 rules in run
drc_extra_11, so both released layouts are clean on every rule of the kit's
decks.

================
3  Not Checked
================

Density and the SRAMs' insides (black boxes) were not checked.
