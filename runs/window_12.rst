.. ============================================================================
.. window_12.rst  -  release 1.2 power over the sustained traffic
.. ============================================================================

#######################################################
Run window_12: Release 1.2 Power over Sustained Traffic
#######################################################

=============
1  The Run
=============

The recorded workload power of release 1.2 (57.85 mW, run recheck_12)
averages the whole workload run, with its idle bring-up and the ramp while
the first pairs are formatted, and it rose with the length of the run (run
bench_04). The power goal of the 135 MHz speed grade is to be set from the
power of the sustained traffic alone. The workload run now prints the bounds
of that traffic, from byte 0 of the last track to begin reading to byte 479
of the first track to run out of pairs (Dibang-RWV Verification, section
5.2), and ``+pairs_per_track`` lengthens it.

``make power-window`` writes three copies of the release 1.2 sign-off
configuration under ``build/power_window``, each with a power section that
names the workload run and the two window figures, and runs the power check
of each on the release 1.2 layout (final DEF 49e9c0e2...) at the typical
corner, one core each. The released configurations, their goals and
``runs/signoff.csv`` are unchanged. The run was made on commit 580e5a6:

.. code-block:: text

   make power-window WINDOW_CORES=1
   [power]
   workload = "+test=workload +pairs_per_track=12"
   from_ns  = "sustained_start_ns"
   to_ns    = "sustained_end_ns"

The same three runs on the bench of commit 1760b89, before the bench was
made period-derived, gave the same figures to the microwatt, since the
workload run's log at 8.333 ns did not change.

=============
2  Results
=============

The power check's lines for the three runs follow:

.. code-block:: text

   note: activity is counted from 14127 to 107413 ns of the run's 112683
   figures: power_mw=62.316
   note: activity is counted from 14127 to 154453 ns of the run's 159603
   figures: power_mw=62.634
   note: activity is counted from 14127 to 201493 ns of the run's 206763
   figures: power_mw=62.784

The figures of each window are given in the following table, in mW.

===============  ==================  ======  ========  =========  ======  ==========  =====
Pairs per track  Window (ns)         Total   Internal  Switching  Clock   Sequential  SRAMs
===============  ==================  ======  ========  =========  ======  ==========  =====
8                14,127 to 107,413   62.32   44.74     17.56      18.85   31.27       2.19
12               14,127 to 154,453   62.63   44.95     17.66      18.86   31.36       2.30
16               14,127 to 201,493   62.78   45.05     17.71      18.87   31.40       2.36
===============  ==================  ======  ========  =========  ======  ==========  =====

The three figures lie within 0.75% of each other, inside the 1% asked of a
stable window. The summary of ``scripts/power_window.py`` fails above it,
and was seen to fail with a bound of 0.5% and with a missing report. The figure still
rises with the length, by 0.51% from 8 to 12 pairs and 0.24% from 12 to 16,
and most of the rise is in the SRAMs and the logic, while the clock power
stays at 18.86 mW. The window of the run as it is, 62.32 mW, is the baseline
of the speed grade. Scaled by 135/120, its goal would be 70.1 mW.

The sustained figure of release 1.2 is above the released goal of 61.0 mW,
which the whole-run figure of 57.85 mW meets. Run bench_04 had estimated the
sustained power at 62.8 mW from the difference of two whole-run figures,
which is what the 16-pair window gives.

=================
3  Not Checked
=================

The activity comes from a run without cell delays, so glitch power is left
out, as the power check notes. The window was taken on the release 1.2
layout at 8.333 ns only, and the power of the 135 MHz speed grade was not
estimated from a layout. The power of the base configuration (release 1.1)
over the window was not run.
