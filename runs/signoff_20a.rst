.. ============================================================================
.. signoff_20a.rst  -  first whole sign-off of release 2.0 at 135 MHz
.. ============================================================================

###################################################
Run signoff_20a: First Whole Sign-off at 135 MHz
###################################################

=============
1  The Run
=============

The layout of commit 0972a07 (retimed intake, record scanner, cause-field
clock gates, placement regions, repair margins, SRAM useful skew and the
repair stage on the routed database) was made by ``make signoff-layout``
(final DEF SHA-256 beginning 2d6dac0cb3d0c693), followed by scan shift and
views, and the whole sign-off ran on it::

   signoff run signoff/dibang_rwv.toml --out SO_DIR

.. image:: img/signoff_20a.png

.. code-block:: text

   FAIL  crossings    11 of 12 items passed, 115 s
           fail synchroniser/g_die[*].u_front_end.overflow_raw: g_die[0].u_front_end.toggle_raw reaches scan_out[12], which is no flip-flop
   PASS  slack        42 of 42 items passed, 104 s
   PASS  drc          3 of 3 items passed, 2772 s
   PASS  goals        5 of 5 items passed, 0 s
   FAIL  record       9 of 19 items passed, 0 s
   SIGNOFF FAIL dibang_rwv (not signed off): 28 passed; failed: crossings, record; not applicable: frozen, rebuilt, levels, faults

==================================  ===========================
Figure                              signoff_20a
==================================  ===========================
Setup, func, slow / typ / fast      +0.209 / +2.188 / +2.826 ns
Hold, func, slow / typ / fast       +0.307 / +0.182 / +0.100 ns
Recovery, func, slow                +1.766 ns
Removal, func, fast                 +0.333 ns
Setup / hold, shift, slow / fast    +14.99 / +0.100 ns
Workload power, sustained window    68.64 mW (goal at most 70.1)
Static IR drop, VDD / VSS           0.035% / 0.040%
Bench                               2.9408 cycles per byte, latency 12
Cells after synthesis               55,413
Clock slew, typical                 52.9 ps
==================================  ===========================

The worst setup path is the SRAM read of bank 1 into its capture register.
Coverage, mutants (survivors 101 and 107, both control), gate-level
simulation, equivalence, the RTL check (32 of 52,381 points on random
cycles), LVS, DRC (862 rules), IR, placement, routing and antennas passed.

=====================
2  Cause and Fix
=====================

Crossings. The scan chains are stitched by location, and this placement
ended chain 12 on ``toggle_raw``, the read-domain flop that launches the
``overflow_raw`` crossing, so that its output also drove ``scan_out[12]``.
The stitching now moves the last unit that launches no crossing to the end
of each chain. Run scan01 is the layout with that change (chain 12 ends on
``u_domain_reset.stage2``); sign-off's crossing check alone passes on it::

   signoff run signoff/dibang_rwv.toml --only crossings -D layout_def=SCAN01_DEF --out SO_DIR
   SIGNOFF PARTIAL dibang_rwv (not signed off): 1 passed; ...

Record. ``runs/signoff.csv`` holds the figures of release 1.2 at 8.333 ns,
so ten figures differ (period, slack, power, cell area, wire length,
endpoints and the workload window). It is renewed by ``make
signoff-record`` on the release 2.0 layout once that layout is closed; it
was not renewed here.

==========================
3  SRAM Lead (own check)
==========================

The project's clock report checks each SRAM clock pin's lead over its
earliest capture register against the planned 0.2 to 0.3 ns. On this layout
banks 5, 6 and 7 lead by 0.310, 0.301 and 0.313 ns, and the report fails.
Four layouts of the same commit tried each branch within reach directly and
behind a buffer of 1, 2, 4, 8 or 16 drive, timed after each hook-up: the
branches give leads of 0.29 to 0.30 ns at the tree's estimate and every
buffered option 0.19 ns or less, so no option lies inside the window on
those banks, and the script was left as it stands. On run scan01 banks 0,
2, 5 and 6 lead by 0.303 to 0.315 ns. The miss stays open.

=================
4  Not Checked
=================

The whole sign-off was not run again on scan01, so its slack, DRC and LVS
figures are those of signoff_20a. The whole-run power, the slot table's
power before and after the cause-field gates, the extra DRC rules, the
timing model comparison with release 1.2 and ``make release`` were not run.
The drop-in check of this layout's abstract against release 1.2's passed
8 of 8 items, and release 1.2 was rebuilt from its tag to its final DEF
(SHA-256 beginning 49e9c0e2).
