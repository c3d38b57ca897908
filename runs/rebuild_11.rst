.. ============================================================================
.. rebuild_11.rst  -  release 1.1 database rebuilt for the ECO
.. ============================================================================

##########################################
Run rebuild_11: Release 1.1 Database Again
##########################################

=========
1  Result
=========

The ECO of release 1.2 starts from the routed database of release 1.1, so
that database must still come out of ``make`` exactly. A clean clone of
commit defc93c, which holds the ECO scripts but leaves ``rtl/``, ``tb/``,
``constraints/`` and the flow scripts of release 1.1 unchanged, was built
with ``make signoff-layout`` and an empty HOME folder. The run took
4 min 8 s. Its final DEF is identical to that of release run release_1_1,
as the checksum below shows.

.. code-block:: text

   64d0cff70e22f57e489e71271426b148459fd0ea40592bf2adb5cf0a91d83e22  build/flow/signoff/results/6_final.def

The same checksum came from the working tree at the start of the change, so
the release 1.1 layout that the ECO reads is the released one. The release
run of release 1.2 builds it again from a clean checkout and records the
checksum too.

====================
2  What Was Not Run
====================

Only the layout was built here. No sign-off check ran on it in this run.
