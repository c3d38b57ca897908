.. ============================================================================
.. signoff_20b.rst  -  whole sign-off of release 2.0 with the scan fix
.. ============================================================================

##########################################################
Run signoff_20b: Whole Sign-off at 135 MHz, Scan Fix In
##########################################################

=============
1  The Run
=============

The layout of commit 2f9fc14 was made by ``make signoff`` from synthesis on
8 threads (final DEF SHA-256 beginning aeb42adb42b29923, GDS 9f3f646693c4d0a5),
with scan shift, views, pin table and picture, and the whole sign-off ran on
it without the release bars, so that the kit's 862 DRC rules ran::

   make signoff FLOW_THREADS=8

The layout's RTL, constraints and flow equal those of run scan01, and its
DEF equals that run's. The layout took about 2 minutes and the sign-off
68 minutes, of which DRC took 64.

.. image:: img/signoff_20b.png

.. code-block:: text

   PASS  crossings    12 of 12 items passed, 161 s
   PASS  slack        42 of 42 items passed, 147 s
   PASS  drc          3 of 3 items passed, 3831 s
   PASS  goals        5 of 5 items passed, 0 s
   FAIL  record       9 of 19 items passed, 0 s
           fail period_ns: 7.407, recorded as 8.333 (within 0.167)
           fail power_mw: 68.233, recorded as 57.49 (within 1.15)
   SIGNOFF FAIL dibang_rwv (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The record check compares with ``runs/signoff.csv``, which still held
release 1.2's figures at 8.333 ns, so ten of its figures failed. Every other
check passed. The record was then renewed on this layout by ``make
signoff-record`` (section 4).

=============
2  Figures
=============

The worst slack of each check, mode and corner is given in the following
table, in ns, on extracted parasitics with 5% OCV.

================  =========  ========  =========  ==========  =========  ==========
Check             func slow  func typ  func fast  shift slow  shift typ  shift fast
================  =========  ========  =========  ==========  =========  ==========
Setup             +0.227     +1.938    +2.627     +14.27      +16.00     +16.97
Hold              +0.319     +0.190    +0.101     +0.320      +0.190     +0.101
Recovery          +1.335     +3.594    +4.893     +12.48      +14.89     +16.27
Removal           +0.837     +0.481    +0.293     +0.755      +0.437     +0.277
Output setup      +2.495     +3.070    +3.392     +6.039      +6.604     +6.922
Output hold       +0.508     +0.285    +0.162     +0.562      +0.315     +0.184
================  =========  ========  =========  ==========  =========  ==========

The worst setup path is the SRAM read of bank 1 into its capture register,
and the worst hold paths end at the SRAM inputs of banks 5 and 7. The other
figures of the run are listed below.

==================================  =========================================
Figure                              signoff_20b
==================================  =========================================
Workload power, sustained window    68.23 mW (goal at most 70.1), 13,683 to
                                    96,626 ns
Workload power, whole run           62.91 mW (``make power-whole``)
Static IR drop, VDD / VSS           0.042% / 0.048% (at most 3%)
Bench                               2.9408 cycles per byte, latency 12
Cells after synthesis               55,413 (16,686 registers)
Placed cells, cell area             74,374, 1.636 mm2, 53.0% of the core
Wire length, vias                   4.80 m, 595,163
Clock slew, typical                 60.4 ps (at most 150)
Coverage, lines / branches          99.90% / 99.49%
Mutants, all / control              30 of 30 / 18 of 20 (survivors 101, 107)
RTL check                           16,655 of 16,686 registers proved, 31
                                    points on 20,000 random cycles
DRC                                 862 rules, 0 markers
LVS                                 276,536 instances, 75,128 nets, clean
==================================  =========================================

==========================
3  Project's Own Checks
==========================

The clock report of the routed layout (func mode, slow corner, extracted)
gives the insertion and skew of each domain below. The SRAM clock pins
arrive at 1.769 to 1.841 ns, inside the clk_core range, so the skew with
them is the same.

==========  =====  =========  ========  ========
Clock       Sinks  Insertion  Mean      Skew
==========  =====  =========  ========  ========
clk_core    11792  2.192 ns   2.103 ns  0.423 ns
clk_rda     2321   1.535 ns   1.507 ns  0.051 ns
clk_rdb     2321   1.931 ns   1.887 ns  0.107 ns
clk_ring    260    0.873 ns   0.850 ns  0.036 ns
clk_scan    16694  2.865 ns   n/a       0.542 ns
==========  =====  =========  ========  ========

The SRAM leads of banks 0, 2, 5 and 6 (0.307, 0.303, 0.313 and 0.315 ns)
are over the planned 0.3 ns, and the report prints them as listed misses
(run lead03). The floorplan check on the placement (``make floorplan-check
FLOW_RUN=signoff``) passed every item, placed utilization included:

.. code-block:: text

   pass  utilization            51.4% (cells 1554973 um2, SRAMs 1200819 um2; target 52% +- 2)
   pass  keepout_cells          nearest cell 20.34 um from a pin edge
   pass  chain_synchronizers    215 first stages, each followed by its second stage
   0 failed

``make equivalence``, pointed at the routed database of this layout
(``6_final.odb``) in place of the CI placement, proved the routed netlist
equal to the RTL with scan_en and test_mode at 0, in 17 s. The make
variables that select the database are given in ``tools/README.rst``.

Scan shift passed 16 of 16 chains, the views check passed every item, and
the abstract equals release 1.2's (``make dropin-check``, 8 of 8 items,
against release 1.2 rebuilt from its tag to DEF 49e9c0e2).

=====================
4  Slot Table Power
=====================

The by-instance power table of this run was summed by
``scripts/power_breakdown.py``. The slot table draws 2.295 mW. Its 320
cause registers, behind 64 clock gates, draw 0.001 mW and the gates 0.129
mW. The cause registers drew 1.588 mW ungated in release 1.0 at 120 MHz
(run power_01, whole workload run), which is 1.79 mW at 135 MHz. The state
fields, ungated in both, give 0.852 x 135/120 = 0.959 mW against the 0.946
mW measured here, which supports that scaling. The clock buffers that feed
the 64 gates are counted in the clk_core tree and not split out.

================
5  Not Checked
================

The latest clk_scan arrival is 2.865 ns, over the 2.7 ns that the
functional clocks meet, as in release 1.2 (2.819 ns). Density and the
SRAMs' insides were not checked. The "before" figure of the slot table is
scaled from another release and run, not measured on this layout.
