.. ============================================================================
.. record_11.rst  -  sign-off checks and record of the release 1.1 layout
.. ============================================================================

########################################################
Run record_11: Sign-Off Checks of the Release 1.1 Layout
########################################################

=============
1  The Run
=============

The release 1.1 layout was made twice from commit 80c8641: as layout r11_05
in the working tree, and by ``make signoff-layout`` in a clean checkout with
an empty home folder (5 min 16 s). Both final DEFs are identical (SHA-256
beginning 64d0cff70e22f57e489e). On the clean checkout ``make signoff-record``
ran the checks whose figures the change moves and wrote ``runs/signoff.csv``
(14 min):

.. code-block:: text

   PASS  size         2 of 2 items passed, 15 s
   PASS  placement    3 of 3 items passed, 52 s
   PASS  bench        16 of 16 items passed, 119 s
   PASS  slack        42 of 42 items passed, 239 s
   PASS  power        6 of 6 items passed, 541 s
   PASS  exceptions   3 of 3 items passed, 803 s
   PASS  constrained  19 of 19 items passed, 804 s
   PASS  routing      6 of 6 items passed, 840 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=55960 cell_area_um2=1.5991e+06 power_mw=56.983 setup_slack_ns=1.0626 hold_slack_ns=0.082726

On layout r11_05 the slack, clock and electrical checks were run with their
own output folder:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 265 s
   PASS  slack        42 of 42 items passed, 267 s
   PASS  clocks       19 of 19 items passed

=============
2  Timing
=============

The worst slacks of each mode and corner are listed below (ns).

=========================  ==========  ==========  ==========
Check                      Slow        Typical     Fast
=========================  ==========  ==========  ==========
Setup, func                +1.063      +2.890      +3.572
Hold, func                 +0.292      +0.183      +0.083
Recovery, func             +3.059      +5.000      +6.104
Removal, func              +1.002      +0.595      +0.375
Setup, shift               +14.189     +15.960     +16.954
Hold, shift                +0.255      +0.163      +0.083
Recovery, shift            +13.132     +15.298     +16.528
Removal, shift             +0.998      +0.586      +0.380
=========================  ==========  ==========  ==========

The clock trees at the slow corner, from the layout's clock report, are
listed below. In shift mode clk_scan reaches the registers behind the four
roots with mean arrivals of 2.50 to 2.75 ns, and the clocks check gives a
mean arrival of 2.693 ns at the port registers.

=========  ======  ================  =====
Clock      Sinks   Insertion (ns)    Skew
=========  ======  ================  =====
clk_core   11,312  1.953 to 2.257    0.304
clk_rda    2,321   1.554 to 1.660    0.106
clk_rdb    2,321   1.512 to 1.587    0.075
clk_ring   236     0.958 to 0.981    0.022
=========  ======  ================  =====

``scripts/storage_timing.tcl`` on the sign-off layout and parasitics gave the
figures below for the read-back paths and the entry gates.

===================================  ===========  ===========
Path, fast corner                    func         shift
===================================  ===========  ===========
Read-back pins to pin registers      +1.453       not timed
Pin registers to storage             +0.287       +0.287
Scan input of a storage register     +0.143       +0.142
Entry gate enables                   +0.328       +0.328
===================================  ===========  ===========

The worst clock slew at the slow corner is 95 ps at an entry gate output and
85 ps at a storage register, against the clock check's limit of 150 ps.

=============
3  Power
=============

``scripts/power_breakdown.py`` summed the by-instance table of the power
check. The workload draws 56.98 mW, against the goal of at most 61.0 mW.

==================================  ===========  ===========
Figure (mW, workload, typical)      Release 1.0  Release 1.1
==================================  ===========  ===========
Workload                            64.484       56.983
Registers                           32.791       28.360
Clock tree                          21.087       18.111
Combinational                       8.804        8.721
SRAMs                               1.801        1.791
Storage registers                   5.529        1.141
Entry gates                         0            0.349
Storage with its gates              5.529        1.490
Clock buffers serving only it       2.436        0.319
Logic serving only it               0.635        0.260
Front ends, registers and logic     9.096        4.343
Read-clock trees (rda and rdb)      4.170        1.593
==================================  ===========  ===========

The storage with its gates draws 1.49 mW, against the target of at most
2.5 mW. The release 1.0 column is that of run power_01.

=============
4  Size
=============

Synthesis gives 55,960 cells (65,664 in release 1.0), 16,182 of them
registers, and the final layout 73,417 cells of 1.599 mm2 (80,482 of
1.657 mm2), 52.3% of the core with the SRAMs. The floorplan check gives 50.9%
as placed (51.9%), inside its 52% +- 2.

=============
5  Notes
=============

The checks printed these notes:

.. code-block:: text

   bench        the runs took 41 s in all; over 40 s makes gatesim and mutants slow
   power        activity comes from a run without cell delays, so glitch power is left out
   constrained  timed by set_max_delay alone, with no port budget: rda_lock, rdb_lock, scan_out[2], scan_out[3]
   routing      the router's checker skips some LEF58_ENCLOSURE rules of the LEF
   routing      nets with a non-default rule were held to the LEF's spacing, not to that rule's
