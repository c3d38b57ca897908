.. ============================================================================
.. models_21.rst  -  release 2.1 timing models against release 1.2
.. ============================================================================

######################################################
Run models_21: Timing Models of 2.1 against 1.2
######################################################

=============
1  The Run
=============

The six timing models of release 2.1 (func and shift, slow, typical and
fast), written by its release run from the layout of run r21_02 (final DEF
00355f10), were compared arc by arc with those of release 1.2 (final DEF
49e9c0e2)::

   make models-compare MODELS_OLD=<release 1.2 views> MODELS_NEW=<release 2.1 views>

Every pin and arc is in both releases: 355 pins, 651 arcs in func mode and
176 in shift mode. Of 391,991 values, 334,857 moved and 304,776 moved beyond
the tolerance of 5 ps or 0.5 fF. The expected moves of release 2.0 (run
models_20) left 575 items outside their classes, for example:

.. code-block:: text

   FAIL  func/slow  value  fmt_ref_ready/clk_core:rising_edge/cell_rise  24 values beyond tolerance, largest +0.77779
   FAIL  func/slow  value  rst_core_n/clk_core:recovery_rising/rise_constraint  81 values beyond tolerance, largest -0.87260
   FAIL  models  0 of 6 models pass; 391991 values compared, 334857 moved, 304776 beyond tolerance

Release 2.1 is laid out afresh with the flow of release 2.0, and its word
pool changes the logic behind the formatter reference ports. The expected
moves were therefore written again for release 2.1 against release 1.2 in the
manner of run models_20: 159 rows, each bounding one pin and arc class with
its largest move over the three corners and about 10% added. The last lines
of the comparison follow:

.. code-block:: text

   INFO  -  expected       models_expected.txt  line 44  func/* fmt_ref_ready clk_core:rising_edge* 0.856               352 values, largest 0.77779
   INFO  -  expected       models_expected.txt  line 90  func/* rst_core_n clk_core:recovery_rising 0.960               243 values, largest 0.87260
   INFO  -  expected       models_expected.txt  line 159 shift/* scan_out[*] pin:*capacitance 0.3087                    126 values, largest 0.28060
   PASS  models  6 of 6 models pass; 391991 values compared, 334857 moved, 304776 beyond tolerance

To tell the moves of release 2.1 from those of release 2.0, the views of
release 2.0 were written again by ``make views`` from its routed database
(final DEF aeb42adb). Compared with release 1.2 under the release 2.0 file,
they gave the counts of run models_20 exactly (392,345 values, 305,966 beyond
tolerance, PASS). The failing items of each model are given below.

==============================  =========  ========  =========  ==========  =========  ==========
Expected moves, newer models    func/slow  func/typ  func/fast  shift/slow  shift/typ  shift/fast
==============================  =========  ========  =========  ==========  =========  ==========
Release 2.0 file, release 2.1   145        93        69         111         89         68
Release 2.1 file, release 2.1   0          0         0          0           0          0
Release 2.1 file, release 2.0   84         61        46         63          53         44
==============================  =========  ========  =========  ==========  =========  ==========

=====================
2  Moves and Causes
=====================

Of the 143 rows of release 2.0, 54 were exceeded by release 2.1 and were
widened with the causes below. 21 grew only by their margin, because their
largest move lies inside the release 2.0 bound and 10% is added to it as to
every row. 58 became narrower and 6 kept their bound. The rows of the
test_mode capacitance and the clk_scan maximum transition were dropped in
both modes, because those values no longer move. 20 rows were added: the
capacitance of fmt_ref_data[0] to [3] and of fmt_ref_track[3] in rows of
their own, the maximum transition of fmt_ref_data, fmt_ref_pair and
fmt_ref_track, and the capacitance of clk_rdb and rst_ring_n.

The classes that release 2.1 widened or added are listed below, with the
release 2.0 bound, the largest move over all corners and modes, and the
cause.

===================================  =========  ==========  ======================================
Class                                2.0 bound  Largest     Cause
===================================  =========  ==========  ======================================
fmt_ref_ready, clock to output       0.412      +0.848      ready register placed with the word
                                                            pool control, a repair buffer on its
                                                            wire (2.1)
fmt_ref_valid, hold                  0.072      -0.288      shortest path ends at the input stage
                                                            clock gates (2.1)
fmt_ref_track, setup                 1.079      -1.273      bits registered in the input stage
                                                            through one mux (2.1)
fmt_ref_data, _track, _pair,         0.0176     +0.150 pF   input buffers beside the input stage
capacitance                                                 registers, up to 895 um from the pins
                                                            (2.1)
fmt_ref_pair and _track, hold        0.599      +0.618      hold cells sized afresh (2.2)
Read-back data and valid, setup      0.361 to   +0.797      delay cell or buffer at the pin (2.2)
and hold                             0.695
rda_valid and rdb_data,              0.0963     +0.113 pF   capture registers placed up to
capacitance                                                 1,040 um from their pins
rst_core_n, recovery (func) and      0.050 to   -0.895      reset buffer trees built shallower
setup, hold, removal (shift)         0.618                  (2.3)
rst_ring_n, recovery (shift)         0.514      -0.568      ring reset tree built afresh (2.3)
ring_in_data and ring_in_valid,      0.253 to   +0.970      earlier clk_ring, longer input wires
setup and hold                       0.666                  (2.4)
rda_lock, setup                      0.117      +0.288      input buffer 194 um short of the lock
                                                            synchronizer (2.4)
fmt_rec_ready, setup, hold and       0.395      +0.653      load select of the queue, a buf_8 at
capacitance                                                 the pin (2.5)
fmt_rec_data, clock to output        0.474      +0.536      longer wires, clk_scan 0.07 ns later
(shift) and capacitance                                     (2.5)
clk_rda and clk_scan, pulse width    0.043,     -0.044,     root mux load, sink slews (2.6)
                                     0.023      -0.077
scan_out from clk_rda                1.478      +1.687      table extended past its own grid (2.7)
rst_core_n, clk_rdb and rst_ring_n,  none or    +0.017 pF   first cell 257, 32 and 17 um from the
capacitance                          0.0024                 pin (112, 39 and 27 um)
===================================  =========  ==========  ======================================

The causes were traced at the slow corner with the layout tool's timer on
each release's views (netlist, SPEF and the constraints of each mode, with
propagated clocks), and from the final DEF files. The path figures below are
those of that timer at nominal slews. The models' largest moves lie at the
slow input transitions of their tables, so they can exceed them.

2.1  Word Pool Intake
---------------------

The intake registers the formatter inputs in an input stage ahead of a pool
of three entries. The placer put the pool control, the ready register and
the input stage registers of fmt_ref_data[0] to [3] and fmt_ref_track[3]
760 to 910 um north of the south edge, where release 1.2 kept its head and
skid registers within 440 um of the pins. The input buffers sit beside those
registers, so the port wires grew.

.. code-block:: text

                                      release 1.2                release 2.1
   u_ref_buffer.fmt_ref_ready         (1351, 151)                (1538, 854)
   input register of fmt_ref_data[1]  head_data[1] (1322, 287)   in_data[1] (1535, 881)
   input buffer of fmt_ref_data[1]    24 um from the pin         894 um, 0.152 pF of wire
   input buffer of fmt_ref_track[3]   25 um from the pin         777 um, 0.123 pF of wire

The ready register drives the port through the port_fire logic at the south
edge, and the repair stage put a buffer on its 0.18 pF of wire:

.. code-block:: text

   release 1.2   fmt_ref_ready/CLK 2.223   Q (0.079 pF) 2.911   output8992/X 3.220
   release 2.1   fmt_ref_ready/CLK 2.185   Q (0.087 pF) 2.901   rebuffer9725/X (sg13g2_buf_1, 0.107 pF) 3.628
                 output8458/X 4.038

The shortest path from fmt_ref_valid now ends at the enables of the input
stage clock gates (clockgate$_837, clocked at 1.865 ns), through the port_fire
nand2 and a repair inverter on 0.131 pF. In release 1.2 it ended at
head_valid, clocked at 2.223 ns. The hold arc falls by up to 0.29 ns. The
track bits are loaded into in_track and in_unread through one mux, 0.47 ns
from the pin, where release 1.2 fed head_track[3] through an o21ai_1 on
0.080 pF in 1.46 ns, so the setup of fmt_ref_track[3] falls by up to 1.27 ns.

2.2  Cells at the Input Pins
----------------------------

Hold repair makes the first cell at an input a delay cell where the pin
needs hold, and the two layouts chose differently pin by pin. The largest
cases are given below.

================  ===============================  ============================  ===============
Pin               Release 1.2                      Release 2.1                   Move (ns)
================  ===============================  ============================  ===============
rda_data[7]       buf_1 and a hold buf_1, 0.25 ns  dlygate4sd3_1, 0.65 ns        setup +0.80
rdb_data[55]      buf_1, 0.16 ns                   dlygate4sd3_1, 0.63 ns        setup +0.78
rdb_valid[4]      dlygate4sd3_1, 0.60 ns           buf_1 on 0.038 pF, 0.25 ns    hold +0.63
fmt_ref_pair[6]   dlygate4sd3_1 and buf_1,         buf_1 and dlygate4sd2_1,      hold +0.62
                  0.66 ns                          0.41 ns
fmt_ref_track[3]  buf_1 and dlygate4sd1_1,         buf_1 and a hold buf_1,       hold +0.26
                  0.50 ns                          0.27 ns
================  ===============================  ============================  ===============

2.3  Reset Trees
----------------

The repair stage buffers both reset nets from the placement, and release
2.1's trees are shallower:

.. code-block:: text

   rst_core_n to u_core_reset_sync.stage1        1.2: 11 buffers, 1.613 ns   2.1: 5 buffers, 0.777 ns
   rst_core_n to die B u_gate_sync.stage2        1.2: 3.048 ns               2.1: 2.183 ns
   rst_core_n to the read root gates, shift      1.2: 2.06 to 2.69 ns        2.1: 1.53 to 2.10 ns
   rst_ring_n to its latest register, shift      1.2: 2.561 ns (ECO shadow)  2.1: 1.846 ns

The recovery arcs of func fall by up to 0.89 ns. In shift the removal arc
also grows because clk_scan reaches die B's domain reset 0.24 ns later
(2.793 against 2.556 ns).

2.4  Ring and Lock Inputs
-------------------------

clk_ring reaches the ring node's capture registers 0.14 to 0.17 ns earlier
(ring_out_data[10] at 0.871 against 1.037 ns), and the input buffers drive
longer wires: ring_in_valid a sg13g2_buf_2 on 0.098 pF (a buf_1 on 0.007 pF
before), ring_in_data[10] a buf_1 on 0.054 pF (0.021 pF). The rda_lock input
buffer stands 194 um short of the die A lock synchronizer and drives
0.030 pF (27 um and 0.008 pF in release 1.2).

2.5  Record Port
----------------

fmt_rec_ready now enters through a sg13g2_buf_8 41 um from the pin, where a
buf_1 sat 441 um away, so its capacitance falls from 0.059 to 0.014 pF. Its
worst setup path now ends at fmt_rec_data[22], whose register lies 461 um
north of the pins (246 um in release 1.2), through the queue's load select,
where a nand4_1 drives 0.038 pF with a 0.72 ns slew. The path takes 2.64 ns
from the pin, against 2.32 ns to the room register in release 1.2. The
register of fmt_rec_data[23] drives 0.110 pF to its output buffer
(0.050 pF), and in shift clk_scan reaches it 0.07 ns later (2.804 against
2.736 ns at slow), while clk_core arrives as before.

2.6  Pulse Width
----------------

The pulse-width arcs follow the clock slew at the worst sink. In release 1.2
the low pulse of clk_core and clk_scan was set by the ECO flops of the
margin counter (snap_warn_pairs, 0.124 ns falling slew). Release 2.1's worst
sink has 0.091 ns, and a clock gate with a 0.138 ns rising slew sets the
high pulse. From the kit's pulse-width tables and each sink's slew and
arrivals, the clk_scan low pulse falls by 0.053 ns, against 0.077 ns in the
model. clk_rda's pulse width at a 2.5 ns port transition follows the load of
its root mux: 0.036, 0.022 and 0.019 pF in releases 1.2, 2.0 and 2.1 give
0.562, 0.524 and 0.518 ns.

2.7  Tables on Another Grid
---------------------------

1,910 tables have another number of index points in release 2.1 and were
compared on the release 1.2 grid. The drivers of ring_out, scan_out[12] and
most scan outputs are sg13g2_buf_1 cells, whose tables end at 0.3 pF, where
release 1.2's sg13g2_buf_2 reached 0.6 pF. The comparison then extends the
newer table past its grid. scan_out[12] from clk_rda has a rise transition
of 2.04 ns at 0.6 pF in release 1.2 and 3.72 ns on the extended release 2.1
table, the move of +1.69 ns.

==========================
3  Check on a Bad Input
==========================

``make models-case`` passed in 7 s with the new file and failed on exactly
its five planted items:

.. code-block:: text

   FAIL  func/slow  parse          dibang_rwv_slow.lib  line 2644 of build/models_case/dibang_rwv_slow.lib: capacitance is followed by '0.0051', not ':' or '('
   FAIL  func/slow  pin_only_old   ring_out_data[3]  2 arcs, line 21166
   FAIL  func/slow  arc_only_old   fmt_rec_ready/clk_core:hold_rising  line 2860
   FAIL  func/slow  value          fmt_rec_valid/clk_core:rising_edge/cell_rise  1 values beyond tolerance, largest +1.00000
   FAIL  -  expected       models_expected.txt  line 169: largest move 'about_0.02' is not a number

The planted move of 1 ns lies far outside the new row of its arc (0.105 ns).
The new file also rejects the models of release 2.0 on 351 items (section 1),
so the narrowed rows hold release 2.1's moves and not release 2.0's.

================
4  Not Checked
================

No move was left outside the classes. Every item that failed under the
release 2.0 file falls in a class whose cause is traced above.

The causes were traced on the largest pin of each class that outgrew its
release 2.0 bound, at the slow corner only. Rows whose largest move lies
inside the release 2.0 bound keep their release 2.0 reason unless a trace
above gave a more exact one, and were not traced again apart from a look at
two chain heads (scan_in[9] and [12] now drive buffers 61 and 463 um from
their pins, 1,439 and 1,596 um in release 1.2). The fall of the
fmt_rec_ready hold arc at the typical and fast corners (up to -0.070 ns) was
not traced at those corners. The pulse-width causes rest on an estimate from
the sink slews, which leaves 0.024 ns of the clk_scan move unaccounted. The
cell area, 5,196,842.965 against 5,198,121.740 um2, is printed and not
judged.

The trace scripts and reports, and the views of release 2.0, are kept in
``build/models`` and ``build/views20`` and are not committed.
