.. ============================================================================
.. rebuild_12.rst  -  release 1.2 rebuilt from its tag
.. ============================================================================

################################################
Run rebuild_12: Release 1.2 Rebuilt From Its Tag
################################################

=========
1  Result
=========

Release 2.0 replaces the ECO flow of release 1.2 on main, so release 1.2 is
now built from its tag. ``make release-1.2`` checks out tag release-1.2
(commit 1aee3bf) in a worktree under ``build/release-1.2`` and runs that
commit's own targets there: the release 1.1 layout, its views, the ECO stages
and the views of the ECO. The run below was made on commit e5c3321 of main
with eight threads, as the release was, and took 13 min 29 s. The final DEF is
that of release run release_1_2, as the last line of the target shows.

.. code-block:: text

   PASS  views build/views
   PASS  views build/eco/views
   PASS  release 1.2 rebuilt, final DEF 49e9c0e2d351722eb69f32a2aedaa4aa75a17202a343d4adbbd79030e691f6ef

The checksum test stands alone as ``make release-1.2-check``. It fails with a
wrong expected prefix and with a missing DEF:

.. code-block:: text

   FAIL  release 1.2 final DEF 49e9c0e2d351...e691f6ef, released 12345678
   test -f build/none.def    (make stops with an error)

The views of this worktree are the old side of the drop-in check and of the
timing model comparison of release 2.0.

====================
2  What Was Not Run
====================

Only the layouts and views of release 1.2 were built. No sign-off check ran
on them here. The target runs outside CI, because it takes about as long as
the whole CI run.
