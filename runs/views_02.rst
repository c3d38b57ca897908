.. ============================================================================
.. views_02.rst  -  shift-mode timing models of the final layout
.. ============================================================================

##########################################
Run views_02: Timing Models of Both Modes
##########################################

=============
1  The Run
=============

``make views`` and ``make views-case`` were run at commit 1306c58 on the
layout of sign-off run signoff_02. Every figure below is from that layout. The
layout was made before the constraint change of commit ccda2f6, and the models
were written from the constraints of commit 1306c58, which include it. The
release layout will be checked by the same target.

The views now hold a timing model of the shift mode at each corner beside the
func one. Each of the six models is written in a session of its own with one
corner loaded, from the mode's constraints without ``set_driving_cell``. The
whole target took 4 min 38 s at four threads (views_01: 2 min 56 s), about
25 s of it for each model, and the bad input took 21 s.

==================
2  The Models
==================

The models are listed in the following table. Both modes name the cell
``dibang_rwv``, so that a chip netlist links to either, and each library is
named after its file, so that no two clash when read in one session. A chip
timing run of one mode reads that mode's models only, as the header comment
of every model says.

===========================  =========================  =================================
File                         Library                    Arcs
===========================  =========================  =================================
dibang_rwv_CORNER.lib        dibang_rwv_CORNER          func, 658 timing groups
dibang_rwv_shift_CORNER.lib  dibang_rwv_shift_CORNER    shift, 176 timing groups, all on
                                                        clk_scan
===========================  =========================  =================================

In the shift models clk_scan is a clock pin with its tree insertion,
``scan_in`` has setup and hold, ``scan_out`` clock-to-output, and both resets
recovery and removal, all on clk_scan. ``scan_en`` and ``test_mode`` carry no
arc, because the shift constraints hold them by case analysis. The formatter
and ring outputs also have clock-to-output arcs on clk_scan, which nothing
samples while shifting.

=========================
3  Reset Arcs and the Fix
=========================

The first build failed the new arc item at every corner:

.. code-block:: text

   FAIL  liberty_shift_slow_arcs          4 missing: rst_core_n recovery_rising, rst_core_n removal_rising, rst_ring_n recovery_rising, rst_ring_n removal_rising

The model writer types every check of an input as setup or hold, and keeps
only the worst of all checks of an input against one clock edge. In shift
mode ``rst_core_n`` ends at 11,764 reset pins (recovery and removal) and at
the enables of the two read-clock root gates (clock-gating setup and hold),
and ``rst_ring_n`` at 217 reset pins only. The model therefore held one
setup and one hold arc per reset, with recovery and gating merged.

``write_liberty.tcl`` now finds, for every input, the cell pins at which its
recovery and removal checks end and those at which its other checks end. It
writes the model, writes it twice more with first the other checks and then
the reset checks disabled, retypes the reset-pin arcs as recovery and removal,
and puts both sets in place of the merged arcs with their table templates
renamed. The session stops if the worst value of a split arc differs from the
merged one. The func models get the same treatment.

The reset arcs of the slow shift model before and after the split are given
below, at zero slews, as largest of rise and fall. The "before" figures were
read from a model written on the same inputs without the split.

=============  ================  ==================  ================================
Input          Before (ns)       After (ns)          After, type
=============  ================  ==================  ================================
rst_core_n     setup 2.902       2.902               recovery_rising
rst_core_n     hold 1.800        1.800               removal_rising
rst_core_n     (merged)          2.198 and -0.476    setup and hold, root gate enables
rst_ring_n     setup -0.306      -0.306              recovery_rising
rst_ring_n     hold 2.199        2.199               removal_rising
=============  ================  ==================  ================================

=============
4  Results
=============

All 41 items of the view check passed. An excerpt of its report follows.

.. code-block:: text

   PASS  liberty_shift_slow_conditions    slow_1p08V_125C, 1.08 V, 125 C
   PASS  liberty_shift_slow_clocks        clock pins clk_scan, 176 timing groups, none to another clock
   PASS  liberty_shift_slow_ports         29 ports agree
   PASS  liberty_shift_slow_arcs          52 arcs to clk_scan on scan_in, scan_out, rst_core_n, rst_ring_n; clock tree paths present; scan_en held by case analysis, no arc wanted
   PASS  liberty_shift_slow_load          library dibang_rwv_shift_slow, cell dibang_rwv, 353 pins, 176 arcs
   PASS  liberty_shift_fast_conditions    fast_1p32V_m40C, 1.32 V, -40 C
   PASS  liberty_slow_load                library dibang_rwv_slow, cell dibang_rwv, 353 pins, 658 arcs
   PASS  clock_to_output                  67 arcs; largest fast/slow 0.48 (scan_out[5] from clk_core, 2.322 against 4.813 ns)
   PASS  clock_to_output_shift            67 arcs; largest fast/slow 0.48 (scan_out[5] from clk_scan, 2.481 against 5.175 ns)
   PASS  views build/views

The load items read every model back in a fresh session of the open timer,
which must find the cell under the file's library name with every pin and
arc, and print no warning.

A few shift arcs are listed below. Clock-to-output is given at zero clock
slew and the smallest load, and checks at zero slews, as the range over the
bits of a bus.

===============================  =================  =================  =================
Arc on clk_scan (ns)             Slow               Typical            Fast
===============================  =================  =================  =================
``scan_out`` clock-to-output     3.341 to 4.788     2.117 to 2.941     1.439 to 1.908
``scan_in`` setup                -1.965 to -0.860   -1.242 to -0.643   -0.857 to -0.509
``scan_in`` hold                 1.438 to 2.373     0.998 to 1.500     0.732 to 1.031
``rst_core_n`` recovery          2.902              1.698              1.001
``rst_core_n`` removal           1.800              1.181              0.832
``rst_ring_n`` recovery          -0.306             -0.264             -0.249
``rst_ring_n`` removal           2.199              1.454              1.024
clk_scan tree, early to late     2.477 to 2.807     1.613 to 1.826     1.098 to 1.250
===============================  =================  =================  =================

==================
5  The Bad Input
==================

``make views-case`` now also drops the recovery arc of ``rst_ring_n`` from the
slow shift model, puts the slow shift model under the fast name and
conditions, and takes the recovery table templates out of the typical shift
model. It passes only when the check fails on exactly the planted items, and
it did:

.. code-block:: text

   FAIL  liberty_fast_load                library dibang_rwv_slow in dibang_rwv_fast.lib; no cell
   FAIL  liberty_shift_slow_arcs          1 missing: rst_ring_n recovery_rising
   FAIL  liberty_shift_typ_load           Warning 1253: dibang_rwv_shift_typ.lib line 1783, table template recovery_template_14 not found.; ...
   FAIL  clock_to_output_shift            67 of 67 arcs not faster at fast: fmt_rec_valid from clk_scan 5.039 fast, 5.039 slow, ...

``lef_ports``, ``liberty_fast_conditions`` and ``clock_to_output`` failed on
the earlier faults as before, and every other item passed. The same target
with one planted item left off its list failed, as it must.

=====================
6  Not Checked
=====================

The models' timing is not compared with sign-off timing, and no chip netlist
is linked against them. The LEF pin shapes are not compared with the DEF. The
views are not built in CI.

The model writer leaves out exceptions with ``-to``. Since commit ccda2f6 the
hold false paths of the locks and resets end at the functional clocks, so the
func models now carry hold arcs on ``rda_lock`` and ``rdb_lock`` (1.72 and
1.75 ns at slow and zero slews) and removal arcs on both resets to the clocks
of their synchronizers, which views_01 did not have. These are tighter than
sign-off, which times none of them. The constraints would need those two
exceptions without ``-to`` in func mode, where they cover every clock, and
this was not tried.

The integration notes and the README still describe the timing models as
func only, and the README still says that no reset pin has a recovery path in
shift mode.
