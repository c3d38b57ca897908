.. ============================================================================
.. models_12.rst  -  release 1.2 timing models against release 1.1
.. ============================================================================

############################################################
Run models_12: Timing Models of Release 1.2 Against 1.1
############################################################

=============
1  The Run
=============

Release 1.2 keeps the ports and pins of release 1.1, so its timing models
should differ from release 1.1's only where the ECO changed timing. The
integration notes (section 10.3) name one such move, the later clk_ring
arrival (mean 0.965 to 0.984 ns at the slow corner), which shows in the
ring-clocked arcs. Run models_12
compared the twelve models of release run release_1_2, written by ``make
views`` for release 1.1 and ``make eco-views`` for release 1.2, arc by arc.
The models were copied from that run's build folder into ``build/views`` and
``build/eco/views`` and compared there at commit 42461e7::

   make models-compare        # build/views against build/eco/views, 8 s

``scripts/compare_models.py`` reads each model with its own Liberty reader,
pairs pins by name and timing groups by related pin, timing type, sense,
condition and SDF condition, and compares every index value and every table
value. A value moves beyond tolerance when it changes by more than 5 ps, or
0.5 fF for a capacitance. Such a move passes only when a row of
``tests/cases/models_expected.txt`` names its model, pin and arc with a
bound at least as large, and gives the reason.

That move alone does not account for the models. The ring-clocked
arcs moved by up to 0.15 ns, the setup of the ring address bits by up to
1.06 ns, and arcs of clk_core, clk_scan and both resets moved as well. Every
move was traced to the ECO from the two layouts (section 3), and each one is
a row of the expected moves with its cause.

=============
2  Results
=============

The comparison of each mode and corner is given below. Pins count the 341
signal pins, the two supply pins and the 12 buses of each model.

==========  ======  ======  ========  =======  ========  ===============================  ======
Model       Pins    Arcs    Values    Moved    Beyond    Largest move (ns)                Result
==========  ======  ======  ========  =======  ========  ===============================  ======
func/slow   355     651     111,844   40,293   7,411     +1.056 ring_in_data[3] setup     PASS
func/typ    355     651     113,050   41,060   7,561     +0.575 ring_in_data[3] setup     PASS
func/fast   355     651     113,540   41,316   7,076     +0.316 ring_in_data[3] setup     PASS
shift/slow  355     176     19,749    12,378   3,333     +0.147 ring_out_data[4] output   PASS
shift/typ   355     176     21,001    13,259   3,577     +0.092 rst_ring_n recovery       PASS
shift/fast  355     176     21,427    13,622   3,591     +0.059 rst_ring_n recovery       PASS
==========  ======  ======  ========  =======  ========  ===============================  ======

No pin or arc is present in one release only, and every table has the same
index variables in both. 42 output tables of ``ring_out_data``,
``ring_out_valid`` and ``scan_out[15]`` (6, 4 and 2 at slow, typical and
fast in func, and 24, 4 and 2 in shift) have another number of index points
in release 1.2. These were compared on the release 1.1 grid, with the release 1.2
table interpolated there, and their index ends pointwise. Lines of the
report follow:

.. code-block:: text

   PASS  shift/fast  summary  0 failures
   INFO  -  expected       models_expected.txt  line 29  func/* ring_in_data[3] clk_ring:setup_rising 1.170    486 values, largest 1.05644
   INFO  -  expected       models_expected.txt  line 61  shift/* rst_ring_n clk_scan:recovery_rising 0.165    243 values, largest 0.14675
   PASS  models  6 of 6 models pass; 400611 values compared, 161928 moved, 32549 beyond tolerance

The failing items (tables and pin values) are given below without
expected moves, with the clk_ring move alone, and with the 45 rows of the
expected moves. For the second line a file of two rows allowed every
clk_ring arc and the clk_ring pin up to 0.025 ns. It was made for this run
in ``build/models`` and is not committed.

===============================  =========  ========  =========  ==========  =========  ==========
Expected moves                   func/slow  func/typ  func/fast  shift/slow  shift/typ  shift/fast
===============================  =========  ========  =========  ==========  =========  ==========
None                             291        288       284        237         233        233
clk_ring arcs up to 0.025 ns     228        190       133        237         233        233
models_expected.txt, 45 rows     0          0         0          0           0          0
===============================  =========  ========  =========  ==========  =========  ==========

Every row of the expected moves was used, and each bound lies 10 to 17%
above the largest move that it accepted.

===================================
3  Largest Moves and Their Causes
===================================

The moves at the slow corner and their causes are listed below, largest
first. Each is the largest over the bits of a bus and over rise and fall.

================================  ========================  ===========  ==============================
Pin                               Arc                       Move (ns)    Cause
================================  ========================  ===========  ==============================
ring_in_data[0] to [7]            setup to clk_ring         +0.26 to     read address decode (3.1)
                                                            +1.06
ring_out_data                     output from clk_ring and  +0.147       ring tree taps (3.2), coupling
                                  clk_scan                               of the Q nets (3.3)
rst_ring_n, shift                 recovery to clk_scan      +0.147       repair buffer on the ring
                                                                         reset tree (3.4)
clk_ring                          minimum period            +0.141       ring tree taps, coupling
ring_in_data                      hold to clk_ring          +0.139       ring tree taps, coupling
ring_in_data[8] to [15]           setup to clk_ring         -0.118 to    ring tree taps, coupling
                                                            +0.091
scan_in[15], shift                setup, hold to clk_scan   +0.090       coupling (3.3)
ring_in_valid                     setup, hold to clk_ring   +0.081       ring tree taps, coupling
clk_ring                          tree path, latest         +0.077       ring tree taps
rst_core_n                        recovery to clk_rdb,      +0.074,      coupling of the reset buffers
                                  clk_rda, clk_core         +0.063,      by the core registers (3.3)
                                                            +0.050
rst_core_n, shift                 gate setup, hold          +0.072       the same buffers
clk_core, clk_scan                minimum pulse width       +0.054       clk_core tree taps (3.5)
rst_ring_n, func                  recovery to clk_ring      -0.049       ring tree taps
scan_in[3], scan_in[5], shift     setup, hold to clk_scan   +0.028       coupling
ring_in_valid, ring_in_data       capacitance (pF)          +0.024       coupling
rdb_lock                          setup to clk_core         -0.020       clk_core tree taps
================================  ========================  ===========  ==============================

The causes were traced on the two layouts of release run release_1_2 with
the open timer, reading each release's netlist, SPEF and constraints at the
slow corner with propagated clocks, and from the nets and parasitics of both
final DEF and SPEF files. The scripts and reports are kept in
``build/models/trace`` and are not committed. Their path figures are not
sign-off figures and only show where each move comes from.

3.1  Read Address Decode
------------------------

The new read-mux entries of WARN_LIMIT and WARN_PAIRS decode the header
address straight from the ring input buffers. Bits 1 to 3 enter
``eco_read_match_lower``, bits 4 to 7 ``eco_read_match_upper`` and bit 0
the select gates, and the decode ends at the ``read_value`` registers. The
worst path of ``ring_in_data[3]`` before and after the ECO follows:

.. code-block:: text

   release 1.1   input8931/X (sg13g2_buf_2)            20.541
                 _070766_/Y (sg13g2_nand4_1)           22.341   read_value[2]/D   slack 16.925
   release 1.2   input8931/X (sg13g2_buf_2)            20.545
                 eco_read_match_lower/X (sg13g2_and3_1) 21.415   load 0.091 pF
                 eco_read_match/X (sg13g2_and2_1)       22.027
                 eco_read_select_a/Y (sg13g2_nor2b_1)   22.553
                 eco_read_value5/Y (sg13g2_nand2b_1)    23.484   read_value[5]/D   slack 15.870

The path is longer by 1.14 ns, and the setup arc of the model grows by up to
1.06 ns. The path keeps 15.87 ns of slack in that timing run, and the sign-off
port budgets of release run release_1_2 were met.

3.2  Ring Tree Taps
-------------------

The ECO hung its new ring leaves ``eco_clock_leaf_5`` and ``6`` on the
branch buffers ``clkbuf_4_0__f`` and ``clkbuf_4_1__f`` of clk_ring and
tapped eight new flops on leaves 5 to 9 of that tree. The release registers
below those branches are clocked later, which shows in the latest clock tree
path of the model (0.951 to 1.027 ns at zero slew) and moves every arc of
those registers. The launch of ``ring_out_data[4]`` follows:

.. code-block:: text

   release 1.1   clkbuf_4_1__f__000528_/X  fanout 5   0.811   clkbuf_leaf_7__000528_/X  fanout 7   0.989
   release 1.2   clkbuf_4_1__f__000528_/X  fanout 6   0.832   clkbuf_leaf_7__000528_/X  fanout 8   1.035

The register is clocked 0.049 ns later, well above the 0.019 ns of the mean.
``ring_out_valid`` sits on leaf 9, which gained two sinks. Hold grows at the
capture registers of the ring inputs, and the recovery arcs of
``rst_ring_n`` and ``rst_core_n`` to clk_ring fall by 0.049 and 0.010 ns,
as a later clock at their registers would make them. Those two were not
traced to a register.

3.3  Coupling to New and Rerouted Wires
---------------------------------------

The routes of the port nets examined are unchanged, but new ECO nets and
the rerouted address nets run beside them. In the SPEF, the Q net of
``ring_out_data[4]`` grew from 35.3 to 49.4 fF, 15.6 fF of it coupling to
``eco_net_held_24``,
``net27938`` and two new snapshot nets, which adds 0.10 ns to the path
beyond its later clock. The input wires of ``ring_in_valid`` and
``ring_in_data[11]`` gained 17 and 23 fF of coupling to ``net8906`` and
``net8915``, the buffered address bits 0 and 3, which now lead to the
decode. The reset buffers of ``rst_core_n`` beside the core registers
(``rebuffer9038`` to ``rebuffer8588``) each gained 0.6 to 5.7 fF from new
register wires, 0.075 ns over the chain, and the buffered nets of
``scan_in[15]``, ``[3]`` and ``[5]`` gained 3.7 to 13.3 fF. The 1.9 mm
output wire of ``scan_out[2]`` is crossed by 47 segments of new or rerouted
nets, against 12 before, and its capacitance rose by 1.1 fF.

3.4  Ring Reset Repair Buffer
-----------------------------

In shift mode ``rst_ring_n`` reaches every ring register through the
test-mode bypass of the reset synchronizer. The repair stage put
``fanout28323`` below ``rebuffer20011`` to drive the new ring shadows, so the
worst recovery path now ends at a new shadow:

.. code-block:: text

   release 1.1   rebuffer20011/X   22.334   records[7]/RESET_B          clock 42.286
   release 1.2   rebuffer20011/X   22.352   fanout28323/X  22.556   warn_pairs[11]/RESET_B   clock 42.343

3.5  clk_core Tree Taps
-----------------------

The die B lock synchronizer ``u_lock_sync.stage1`` sits on
``clkbuf_leaf_155``, which the ECO gave ``snap_warn_limit[4]`` as an eighth
sink, so its clock is later and the setup of ``rdb_lock`` falls by 0.020 ns.
Die A's synchronizer is on an untouched leaf and moved by 0.001 ns. New flops
tapped up to 74 um from leaves 67 and 114 see clock slews of 0.147 ns rising
and 0.124 ns falling, above the worst of any release 1.1 clk_core register
(0.103 and 0.088 ns). The flops' minimum pulse width grows with slew, and the
pulse width of clk_core, and of clk_scan through the same flops, grows by
0.054 ns. The pulse-width check itself was not reported per pin, so this
cause rests on the slews.

==================
4  The Bad Input
==================

``make models-case`` damages a copy of the release 1.1 models and the
expected moves (``tests/cases/models_bad``) and passes only when the
comparison fails on exactly the planted items. It passed in 15 s, and the
failures were:

.. code-block:: text

   FAIL  func/slow  parse          dibang_rwv_slow.lib  line 2642 of build/models_case/dibang_rwv_slow.lib: capacitance is followed by '0.0051', not ':' or '('
   FAIL  func/slow  pin_only_old   ring_out_data[3]  2 arcs, line 21166
   FAIL  func/slow  arc_only_old   fmt_rec_ready/clk_core:hold_rising  line 2858
   FAIL  func/slow  value          fmt_rec_valid/clk_core:rising_edge/cell_rise  1 values beyond tolerance, largest +0.10000
   FAIL  -  expected       models_expected.txt  line 63: largest move 'about_0.02' is not a number

The same target with the arc item left off its list failed, as it must. The
reader was also given five small faulty files by hand (an open string, an
unclosed group, a stray brace, a word among the values and an undefined
template) and one good table continued by backslashes. It reported each
fault with its line and read the continued table.

=========================
5  Not Compared and Open
=========================

The comparison does not judge the library's attributes other than its name,
units, nominal conditions and default operating conditions, nor the
contents of its operating conditions, pin attributes other than direction,
clock, bus type, capacitance, maximum capacitance and maximum transition,
or the attributes of a timing group outside its key. The models carry no
power data. The cell area is printed and not judged. It fell from
5,196,843.796 to 5,196,842.965 um2 although cells were added, which was not
traced.

Each bound of the expected moves is the slow corner's move with 10 to 17%
added, so at the typical and fast corners a bound is about two to three
times the move. A row on a whole bus also covers the small moves of bits
that have rows of their own. The causes were traced at the slow corner only,
and the other corners were taken to follow them, as their moves scale
alike. The tables with another grid are compared only where the release 1.1
grid lies.

The comparison needs the views of both releases, so it does not run in CI,
and ``make models-case`` needs the release 1.1 models in ``build/views``.

The items below stay open:

- The recovery moves of ``rst_ring_n`` and ``rst_core_n`` to clk_ring in
  func (-0.049 and -0.010 ns) were not traced to a register, only matched in
  sign and size to the later ring clock.
- The pulse-width move of clk_core and clk_scan rests on the clock slews of
  the new flops, because the per-pin pulse-width check was not reported.
- The fall of the cell area by 0.831 um2 was not traced.
- The integration notes (section 10.3) and the README's open items still
  say that no arc-by-arc comparison of the two sets of models was made.
