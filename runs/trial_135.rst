.. ============================================================================
.. trial_135.rst  -  placed trial of release 1.1 at 135 MHz
.. ============================================================================

#############################################
Run trial_135: Placed Trial at 135 MHz
#############################################

=============
1  The Run
=============

Release 1.1 was taken through synthesis, placement, clock trees and global
routing at a core clock of 135 MHz, to measure what a faster speed grade
would need. Nothing of the design, its constraints or its flow was changed.
``scripts/trial_constraints.py`` wrote a copy of ``constraints/`` and
``flow/`` under ``build/trial135``, in which five lines of the SDC differ
from release 1.1, besides a first line that names its source. They are
listed below.

============================================  ============  ==============
Setting                                       Release 1.1   Trial
============================================  ============  ==============
clk_core period                               8.333 ns      7.407 ns
clk_core setup uncertainty                    0.25 ns       0.222 ns
clk_rda and clk_rdb period                    24.500 ns     22.222 ns
clk_rda and clk_rdb setup uncertainty         0.75 ns       0.667 ns
============================================  ============  ==============

Every port delay is an absolute value in ns and is unchanged (read-back 2.0
and 11.0 ns, formatter 3.3 ns, ring and scan 20 ns), and so are clk_ring,
clk_scan, the hold uncertainty of 50 ps, the derates and the bounds of
8.333 ns on crossings and asynchronous inputs. The release synthesis script
ran inside the copy and read its SDC, and the release flow ran through
placement with its repair, the clock trees with the repair after them, and
global routing with its repair, on eight threads. Detailed routing was not
run. The commands were::

   make trial-135 FLOW_THREADS=8          # at commit ad50f71
   make trial-report-case
   make trial-constraints-case

The run took 3 min 45 s on a machine shared with other work. The steps are
given below with their times, and each stage's database is kept as
``build/trial135/layout/results/{3_5_place_dp,4_cts,5_1_grt}.odb`` with a DEF
beside it.

==================================  ==========
Step                                Time
==================================  ==========
Constraints copy                    1 s
Synthesis                           25 s
Floorplan and placement             52 s
Clock trees and repair              45 s
Global routing and repair           19 s
DEF of each stage                   2 s
Reports, both modes and max RC      81 s
Picture                             8 s
==================================  ==========

An earlier clean run at commit e5d18f9, whose layout steps are the same,
took 4 min 13 s and gave identical DEF files at every stage (SHA-256 of
``5_1_grt.def`` beginning 98b096fe5b91), so the run repeats exactly. The
synthesized netlist is identical to the one that ``make synth`` makes for
release 1.1 (SHA-256 beginning 162b9f2c5c18), because the release synthesis
script maps
the logic for its own fixed period of 7.7 ns and reads the SDC only for its
reports. The trial therefore shows what the layout flow's repair makes of the
120 MHz netlist at 135 MHz.

The layout after global routing is shown below (``make trial-picture``). The
cells are coloured by unit, with the slot table drawn in the colour of the
reference buffer, and the failing endpoints and 20 worst paths are those of
the max-RC timing of section 3.

.. image:: img/trial_135.png

=============
2  Results
=============

All figures of this section are from the trial's database after global
routing, timed on the parasitics estimated from its global routes at the
slow corner with 5% derates, the setup uncertainty, scan flops and clock
gates in, and hold at the fast corner, by ``scripts/trial_report.tcl``
(reports in ``build/trial135/layout/reports/trial_func`` and
``trial_shift``). The flow's own estimate after its global-route repair found
no setup violation either (worst +0.135 ns).

2.1  Slack by Path Group
------------------------

The worst slack, total negative slack and failing endpoints of each path
group in func mode are given below (ns). The groups are those of the timer:
one for each capture clock, the recovery and removal checks, and the
bounded paths of the crossings and asynchronous inputs.

===============  =========  ========  =======  ========  =========  =======  =========
Group            Endpoints  Setup     Failing  Setup     Hold fast  Failing  Hold slow
                            slow                fast
===============  =========  ========  =======  ========  =========  =======  =========
clk_core         24,282     +0.134    0        +2.686    +0.149     0        +0.320
clk_rda          4,845      +10.788   0        +10.585   +0.150     0        +0.436
clk_rdb          4,845      +10.688   0        +10.405   +0.150     0        +0.428
clk_ring         358        +15.606   0        +17.498   +0.149     0        +0.437
asynchronous     11,981     +1.606    0        +4.877    +0.275     0        +0.758
path delay       540        +4.855    0        +6.914    n/a        n/a      n/a
===============  =========  ========  =======  ========  =========  =======  =========

Total negative slack is 0 in every group. In shift mode only clk_scan runs,
and its figures differ, as given below.

===============  =========  =======  =========  =======
Group            Endpoints  Setup    Hold fast  Hold
                            slow                slow
===============  =========  =======  =========  =======
clk_scan         34,348     +13.900  +0.149     +0.320
asynchronous     11,981     +11.826  +0.247     +0.805
path delay       51         +7.094   n/a        n/a
===============  =========  =======  =========  =======

The bounds on the crossings stay at 8.333 ns as written. Their worst path
takes 3.48 ns, so a bound of one 135 MHz cycle (7.407 ns) would still leave
+3.93 ns.

2.2  Setup Slack Histogram
--------------------------

Every setup endpoint counts once, with its worst slack at the slow corner.
No endpoint fails, so the bins run from 0 to 1.0 ns. The third column gives
the same layout timed with the slow-corner capacitance scaled by 1.12
(section 3).

==================  ===============  =================
Slack (ns)          Platform values  Capacitance x1.12
==================  ===============  =================
-0.4 to -0.3        0                1
-0.3 to -0.2        0                6
-0.2 to -0.1        0                13
-0.1 to 0           0                15
0 to +0.1           0                70
+0.1 to +0.2        557              765
+0.2 to +0.3        467              653
+0.3 to +0.4        9                293
+0.4 to +0.5        10               312
+0.5 to +0.6        37               196
+0.6 to +0.7        66               131
+0.7 to +0.8        148              113
+0.8 to +0.9        284              61
+0.9 to +1.0        302              91
+1.0 and above      44,810           43,970
Above 0, all        46,690           46,655
==================  ===============  =================

The 1,024 endpoints between +0.1 and +0.3 ns are the SRAM capture registers,
two word feeders of 64 bits in each of the eight banks.

2.3  Named Paths
----------------

The SRAM reads, the formatter and read-back ports and the core reset are
given below, each with the port budget that it is timed against. Levels count
the cells between the start and end cells, and the span is the distance in um
between the start and end pins. The core reset paths start at the release
stage of the core reset synchronizer.

=============================  =====  =======  ======  ====  ======================================
Path                           Check  Slack    Levels  Span  Worst endpoint
=============================  =====  =======  ======  ====  ======================================
SRAM read, bank 0              setup  +0.151   0       34    ``g_feeder[1].capture_data[12]``
SRAM read, bank 1              setup  +0.153   0       39    ``g_feeder[0].capture_data[13]``
SRAM read, bank 2              setup  +0.151   0       30    ``g_feeder[0].capture_data[1]``
SRAM read, bank 3              setup  +0.134   0       34    ``g_feeder[1].capture_data[62]``
SRAM read, bank 4              setup  +0.205   0       43    ``g_feeder[1].capture_data[20]``
SRAM read, bank 5              setup  +0.223   0       37    ``g_feeder[0].capture_data[49]``
SRAM read, bank 6              setup  +0.170   0       35    ``g_feeder[0].capture_data[11]``
SRAM read, bank 7              setup  +0.159   0       31    ``g_feeder[1].capture_data[22]``
SRAM inputs                    setup  +4.466   8       332   bank 1 A_ADDR[4], from a read request
SRAM inputs                    hold   +0.149   2       52    bank 2 A_DIN[6], from write data
Formatter inputs, 3.3 ns       setup  +0.935   11      286   ``fmt_rec_ready`` to ``fmt_rec_data``
Formatter inputs, 0 ns         hold   +0.154   2       149   ``fmt_ref_data[28]`` to skid register
Formatter outputs, 3.3 ns      setup  +2.452   1       155   ``fmt_rec_data[4]``
Formatter outputs, 0 ns        hold   +0.151   1       237   ``fmt_rec_data[16]``
Read channel A, 11.0 ns        setup  +10.788  1       1573  ``rda_valid[7]`` to pin register
Read channel A, 2.0 ns         hold   +1.502   1       458   ``rda_data[63]`` to pin register
Read channel B, 11.0 ns        setup  +10.688  1       1607  ``rdb_valid[2]`` to pin register
Read channel B, 2.0 ns         hold   +1.510   1       587   ``rdb_data[15]`` to pin register
Core reset recovery            setup  +1.606   19      741   ``g_track[7]`` compare
Core reset removal             hold   +0.439   4       117   ``g_half[1]`` arbiter
=============================  =====  =======  ======  ====  ======================================

The SRAM read path, taken from the report, is the SRAM's clock-to-output and
the capture register's setup, with no logic and 34 um of wire:

.. code-block:: text

                               2.065    2.065   clock network delay (propagated)
   2    0.011    0.083    6.792    8.857 ^ u_ref_buffer.g_bank[3].u_bank.u_sram.u_macro/A_DOUT[62]
                   0.063    0.001    8.857 ^ u_ref_buffer.g_bank[3]...capture_data[62]$_DFFE_PP_/D
                               1.984    9.391   clock network delay (propagated)
                              -0.222    9.169   clock uncertainty
                               0.148    9.318   clock reconvergence pessimism
                              -0.327    8.991   library setup time
                                        0.134   slack (MET)

2.4  Worst Paths
----------------

The 20 worst setup paths at the slow corner are all SRAM reads into the
capture registers of a word feeder: eight of bank 3 (+0.134 to +0.146 ns),
then banks 0 and 2 (+0.151 to +0.153 ns). Each runs from the SRAM to the
word feeder with no logic level, so the table of the 20 worst paths is given
for the max-RC timing of section 3, where logic paths lead.

2.5  Clock Trees
----------------

Insertion and skew at the register clock pins, slow corner with derates,
are given below. The first pair of columns is the clock report after the
tree on the placement estimate (``clock_cts_func.txt``), the second the trial
report after global routing. Release 1.1 was measured on extracted
parasitics (run release_1_1), so the estimates and the release figures do not
compare exactly.

=========  ======  ==============  =====  ==============  =====  ==============  =====
Clock      Sinks   After the tree  Skew   After global    Skew   Release 1.1     Skew
                   (ns)                   route (ns)             (ns)
=========  ======  ==============  =====  ==============  =====  ==============  =====
clk_core   11,312  2.116 to 2.415  0.299  2.039 to 2.446  0.407  1.953 to 2.257  0.304
clk_rda    2,321   1.490 to 1.542  0.052  1.432 to 1.501  0.069  1.554 to 1.660  0.106
clk_rdb    2,321   1.594 to 1.699  0.106  1.578 to 1.687  0.109  1.512 to 1.587  0.075
clk_ring   236     0.823 to 0.845  0.023  0.805 to 0.837  0.032  0.958 to 0.981  0.022
clk_scan   16,190  2.885 to 3.184  0.299  2.728 to 3.146  0.419  2.485 to 2.819  0.334
=========  ======  ==============  =====  ==============  =====  ==============  =====

Every functional clock stays within 2.7 ns of insertion and 0.6 ns of skew.
The clk_scan mean arrival after global routing is 2.912 ns by the estimate,
against 2.693 ns in release 1.1. The clk_core trunk is the release's, placed
from the same file, so most of the difference is taken to be the estimate,
but it was not measured on extracted parasitics.

2.6  Hold and Repair
--------------------

Hold at the fast corner after the tree and global routing is at least
+0.149 ns in every clock group of both modes, and removal +0.247 ns, because
the repair holds a margin of 0.15 ns. The repair after the tree inserted
2,103 hold buffers (1,458 delay cells in the database after global routing)
and resized 4,043 cells for setup, and the repair at global routing added
250 hold buffers and 515 buffers for slew and capacitance. The database after
global routing holds 73,826 instances and 1.600 mm2 of cells, 52% of the
core with the SRAMs (release 1.1 as placed, run record_11: 1.526 mm2, 50.9%).
Global routing ended with 4 gcell edges over their adjusted capacity, all
with free tracks.

The slack of clk_core at each stage, from the flow's own reports, is given
below.

=======================================  ============  ==========  =========
Stage                                    Parasitics    WNS (ns)    TNS (ns)
=======================================  ============  ==========  =========
Placement, ideal clocks                  placement     -0.10       -0.74
Clock trees, before their repair         placement     -0.255      -4.3
Clock trees, after their repair          placement     +0.125      0
Global routing, after its repair         global route  +0.134      0
=======================================  ============  ==========  =========

Before the repair after the tree the worst endpoint was the enable of the
clk_rda root gate, which the repair closed.

=========================================
3  Sensitivity to Wire Capacitance
=========================================

Sign-off times the slow corner at max RC, the capacitance of the kit's rules
times 1.12. The flow's estimate uses the platform's fitted layer values,
and how they relate to the kit's rules, nominal or max, was not measured
here. To see which groups
the wire load can move, the func mode was timed twice more with the
slow-corner layer values given again: scaled by 1.001 as the reference, and
by 1.12. Values given again are read as plain values, not as fitted ones,
and that alone moves the worst slack from +0.134 to +0.023 ns, so the effect
of the capacitance is the difference between the two scaled runs.

===========================  ===============  ==============  ==============
Figure, slow corner          Platform values  Plain, x1.001   Plain, x1.12
===========================  ===============  ==============  ==============
Worst slack (ns)             +0.134           +0.023          -0.318
Total negative slack (ns)    0                0               -4.421
Failing endpoints            0                0               35
Endpoints below +0.3 ns      1,024            1,064           1,523
Recovery, worst (ns)         +1.606           +1.203          +0.972
===========================  ===============  ==============  ==============

The 12% of capacitance costs 0.24 to 0.40 ns on the logic paths below and
15 ps on the SRAM reads. The failing endpoints fall into four groups by the
units that they run between.

==================  ================  =====  ======  ======  ==========
From                To                Count  Worst   Levels  Span (um)
==================  ================  =====  ======  ======  ==========
Reference buffer    Slot table        18     -0.318  33      478
Slot table          Grading queue     15     -0.195  33      765
Track               Locator arbiter   1      -0.136  21      569
Slot table          Slot table        1      -0.100  20      221
==================  ================  =====  ======  ======  ==========

On the platform values these endpoints have +0.37 to +0.72 ns. The 20 worst
paths of the scaled run are listed below. The run is the length of wire
between the pins of the path, and the clock columns are the late arrivals at
the launching and capturing clock pins (ns).

===  ======  =====================================  ======  =======  ====  =====  ======  =======
#    Slack   Start, end                             Levels  Buffers  Span  Run    Launch  Capture
===  ======  =====================================  ======  =======  ====  =====  ======  =======
1    -0.318  ``head_track[3]``, slot gate 188       29      12       305   1,142  2.454   2.023
2    -0.266  ``head_track[3]``, slot gate 187       29      12       478   1,378  2.454   2.083
3    -0.260  ``head_track[3]``, slot gate 184       29      12       365   1,147  2.454   2.022
4    -0.251  ``head_track[3]``, slot gate 186       29      12       258   1,215  2.454   2.037
5    -0.245  ``head_track[3]``, ``write_pointer``   31      13       341   1,119  2.454   2.399
6    -0.212  ``head_track[3]``, slot gate 185       29      12       468   1,337  2.454   2.084
7    -0.208  ``head_track[3]``, slot gate 183       29      12       435   1,347  2.454   2.083
8    -0.195  ``scan_base[4]``, queue ``entry[6]``   33      15       723   999    2.429   2.381
9    -0.194  ``scan_base[4]``, ``entry[56]``        33      15       713   988    2.429   2.379
10   -0.191  ``scan_base[4]``, ``entry[181]``       33      15       746   1,021  2.429   2.392
11   -0.188  ``scan_base[4]``, ``entry[131]``       33      15       750   1,026  2.429   2.396
12   -0.177  ``scan_base[4]``, ``entry[81]``        33      15       704   980    2.429   2.404
13   -0.175  ``head_track[3]``, slot gate 182       29      12       336   1,124  2.454   2.023
14   -0.171  ``scan_base[4]``, ``entry[156]``       33      15       743   1,018  2.429   2.411
15   -0.153  ``scan_base[4]``, ``entry[106]``       33      15       736   1,011  2.429   2.424
16   -0.136  ``g_track[2]`` request, ``g_half[0]``  21      6        569   833    2.381   2.383
                 ``out_syn[78]``
17   -0.133  ``scan_base[4]``, ``fmt_rec_data[1]``  30      11       756   1,856  2.429   2.453
18   -0.122  ``head_track[3]``, slot gate 181       29      12       401   1,353  2.454   2.083
19   -0.102  ``head_track[3]``, slot gate 98        30      13       400   1,309  2.454   2.020
20   -0.102  ``head_track[3]``, slot gate 97        30      13       364   1,444  2.454   1.990
===  ======  =====================================  ======  =======  ====  =====  ======  =======

``head_track`` lies in the reference buffer, ``scan_base`` and the slot gates
(clock gates of the slot table's pair registers) in the slot table, and the
queue entries in the grading queue. The worst path ends as follows:

.. code-block:: text

   6    0.048    0.168    0.413    7.923 ^ rebuffer25174/X (sg13g2_buf_2)
   5    0.030    0.385    0.341    8.263 v _048040_/Y (sg13g2_nand2_1)
   3    0.059    0.781    0.798    9.062 ^ _048049_/Y (sg13g2_nor2b_1)
                   0.781    0.004    9.065 ^ clockgate$_188/GATE (sg13g2_slgcp_1)
                            1.831    9.238   clock network delay (propagated)
                           -0.354    8.747   library setup time
                                    -0.318   slack (VIOLATED)

=====================================
4  Diagnosis and Changes
=====================================

Nothing fails on the flow's own estimate, so none of the changes below is
needed for the global-route figures. They are what each group would need if
sign-off reads the wires as the max-RC run does, and what would buy margin
on the SRAM reads. None of them was made.

4.1  SRAM Read
--------------

All 1,024 capture registers lie within 0.3 ns of failing on the platform
values, at +0.134 ns for the worst. The path is the SRAM's clock-to-output of
6.792 ns with its derate, the capture register's setup of 0.327 ns and the
uncertainty of 0.222 ns, with no logic and 30 to 43 um of wire, so neither
the floorplan nor the repair can help and the capacitance moves it by 15 ps.
The tree already gives the SRAM clock pins the earliest arrivals of clk_core
(2.04 to 2.08 ns) and the capture registers later ones (2.19 to 2.32 ns).

Two changes would buy margin. The clock tree can take the SRAM clock pins
about 0.2 ns earlier before the skew of clk_core reaches 0.6 ns (latest sink
2.446 ns by the estimate), for a few buffers, with the SRAM input setup at
+4.47 ns and their hold improved, for a gain of about 0.2 ns. Alternatively
the bank can read over two core cycles with a multicycle exception, which
gains a whole period and costs one more cycle of lead in the word feeder's
request. The reference word must reach the word register before the byte
that needs it is popped, so the record latency of 12 cycles does not change.

4.2  Reference Buffer to Slot Table
-----------------------------------

This group closes the intake of the formatter stream in one cycle. The
head word's track (``head_track``) selects its write pointer (a 16-way
multiplexer), the pair number of its receiving slot (a 64-way multiplexer of
16 bits) and the slot's state, the pair numbers are compared, and the result
decides in the reference buffer whether the word continues or starts a pair
and whether its bank takes it. That decision goes back into the slot table
as the allocation and finish enables of its 64 slots, into their pair
registers' clock gates and into the write pointers. The path takes 29 to 31
levels, 12 or 13 of them buffers, and runs 1,100 to 1,450 um back and forth
between the two units in the south of the centre column. In the worst path of
the max-RC run the lookup and compare take 3.4 ns (2.909 to 6.292 ns). The
clock gates add two costs: their clock arrives 0.62 ns before that of the
launching register, derates included, because they sit above the leaves of
the tree, and their setup is 0.354 ns. Synthesis's own estimate already gave
a path from ``head_track[3]`` to a clock gate as its worst, and missed its
7.7 ns target by 0.41 ns on it.

The change is a retiming of the intake in the RTL. The reference buffer keeps
for each track a copy of the receiving slot's pair number and of the open and
receiving flags (16 x 18 register bits), and compares the pair number of a
word when the word is loaded into the head register, with a bypass for a word
of the same track that follows a word which allocates a slot. The head
register then holds the decision in a flop. The gain is about 2 ns of this
path (the 3.4 ns of lookup and compare, less the bypass multiplexer), for
about 300 scan flops and 700 other cells, some 1.4% of the layout's cells. No
cycle is added to the record latency, because the intake lies outside the
budget of section 4 of the specification, and the stream still takes one
word per cycle. The case of back-to-back words of one track at a pair boundary
needs a bench test. Delaying the clock of the slot gates to the level of the
leaves, with a buffer ahead of each gate, would gain up to 0.4 ns on the 15
gate endpoints alone, for about 64 cells. It also delays the pair registers
behind the gates, which launch into the record scanner's multiplexers of
section 4.3.

4.3  Slot Table to Grading Queue
--------------------------------

This is the record scanner (cycle 11 of the latency budget). From the
rotating base ``scan_base`` it masks the 64 slot states, searches twice for
the first graded slot, selects that slot's pair number and cause (64-way
multiplexers of 21 bits) and writes them into a queue entry or straight into
``fmt_rec_data``. The paths take 30 to 33 levels, 11 to 15 of them buffers,
and span 700 to 760 um from the slot table's registers to the grading queue,
the last two buffers alone taking 0.6 ns. The slot state endpoint of the
fourth group (-0.100 ns) is the release of the picked slot on the same path. It is
also the one group that a synthesis for 135 MHz leaves failing (section 4.5).

Registering the pick and reading the slot in the next cycle splits the
path at about 3.7 ns of its 6.5 ns, which gains about 2 ns for about 10
flops, but adds one cycle to every record. The uncontended record latency
then rises from 12 cycles (specification, section 9.3) to 13, the limit, and
the contended bound from 44 to 45 cycles. Without a cycle, the grading queue
can be placed against the slot table's pair registers by a placement region,
which shortens the span to about 200 um and removes the buffer chain at the
end, for about 0.3 ns and no cells.

4.4  Track to Locator Arbiter
-----------------------------

The request of track 2 passes the round-robin arbiter of die A over eight
tracks and selects 80 bits of syndromes into ``out_syn`` (cycle 3 of the
budget), in 21 levels with 6 buffers over 569 um, from track 2 beside the
west banks to the half arbiter of die A among the syndrome engines and the
locator in the north of the centre column. A placement of the two half arbiters between their bands and the
locator would gain about 0.2 ns for no cells. Registering the grant a cycle
earlier would add a cycle to the record latency and is not needed for 0.136
ns.

4.5  Synthesis
--------------

The release synthesis script maps for 7.7 ns, the 120 MHz period less its
setup uncertainty and late derate. The same rule gives (7.407 - 0.222) / 1.05
= 6.84 ns at 135 MHz. To measure what that buys, the trial was run once more
with a copy of the script that maps for 6.84 ns, the release script itself
unchanged (layout variant ``trial135_s684``, commit 231c85f, 4 min 58 s)::

   make trial-135 TRIAL_NAME=trial135_s684 TRIAL_SYNTH_PERIOD=6.84 FLOW_THREADS=8

The two layouts are compared below. Each is one placement, and the SRAM
reads, whose logic is the same in both, differ by 0.04 ns between them, which
gives an idea of the spread from placement alone.

======================================  ================  ================
Figure                                  Netlist for 7.7   Netlist for 6.84
                                        ns (trial_135)    ns (variant)
======================================  ================  ================
Synthesized cells                       55,968            56,115
Synthesis's estimate against its        -0.41 ns          -0.68 ns
period
Instances after global routing          73,826            73,798
clk_core setup, platform values         +0.134            +0.175
clk_core setup, plain x1.001            +0.023            -0.042, 6 fail
clk_core setup, plain x1.12             -0.318, 35 fail   -0.362, 70 fail
Slot gates, x1.12                       -0.318            +0.336
Slot write pointers, x1.12              -0.245            +0.589
Grading queue entries, x1.12            -0.195            -0.362
Locator arbiter, x1.12                  -0.136            +0.054
Core reset recovery, platform values    +1.606            +1.215
======================================  ================  ================

Synthesis for the shorter period takes the intake (section 4.2) and the
arbiter (section 4.4) out of the failing set, by about 0.6 and 0.2 ns, and
leaves the record scanner (section 4.3) as the only failing group, 0.17 ns
worse than before, with 68 endpoints from the slot table to the grading queue
and two inside the reference buffer. The worst slack does not improve. The
scanner's search over 64 slots therefore binds whatever synthesis does, and
its pipelining is the change that a speed grade needs first.

4.6  Summary
------------

The changes, their estimated gains and their costs are given below. The
gains are estimates from the path reports of this run and were not measured,
except that of synthesis, measured by the variant of section 4.5.

===================================  =====  ===========  =========================================
Change                               Group  Gain (ns)    Cost
===================================  =====  ===========  =========================================
Intake compare retimed, RTL          4.2    about 2      about 1,000 cells, no latency cycle,
                                                         one bench case
Slot gates at leaf level, tree       4.2    up to 0.4    about 64 cells, on the 15 gate endpoints
                                                         only
Scanner pick registered, RTL         4.3    about 2      about 10 flops, record latency 13 of 13
                                                         cycles, contended bound 45
Queue beside slot table, floorplan   4.3    about 0.3    a placement region, no cells
Half arbiters moved, floorplan       4.4    about 0.2    placement regions, no cells
SRAM clocks earlier, tree            4.1    about 0.2    a few buffers, clk_core skew near 0.6 ns
Two-cycle SRAM read, RTL             4.1    one period   a multicycle exception, one cycle of
                                                         word feeder lead
Synthesis at 6.84 ns                 4.2,   0.6 and 0.2  147 cells; the scanner 0.17 ns worse,
                                     4.4                 worst slack unchanged
===================================  =====  ===========  =========================================

=====================================
5  Comparison with Release 1.1
=====================================

The release 1.1 figures below are cited, not run again. The slacks are
those of its release run on extracted parasitics (run release_1_1, as in
``runs/signoff.csv``), the figures by clock those of the flow's own timing of
run route_11, the first routed layout, before release 1.0, and the size that
of run record_11. The trial's figures are estimates after global routing, so
the table shows the change of margin, not a like-for-like measurement. Where
release 1.1 has no recorded figure, the cell says so.

=======================================  ===========================  ==================
Figure                                   Release 1.1, 120 MHz         Trial, 135 MHz
=======================================  ===========================  ==================
Setup, func, slow                        +1.063 (release_1_1)         +0.134
Setup, clk_core, slow                    +0.90 (route_11)             +0.134
Setup, clk_rda and clk_rdb, slow         +12.99, +13.10 (route_11)    +10.788, +10.688
Setup, clk_ring, slow                    +14.59 (route_11)            +15.606
Hold, func, fast                         +0.083 (release_1_1)         +0.149
Recovery and removal, func               +3.059, +0.375               +1.606, +0.275
Setup and hold, shift                    +14.189, +0.083              +13.900, +0.149
Recovery and removal, shift              +13.132, +0.380              +11.826, +0.247
SRAM reads, ports, worst paths           not recorded                 section 2.3
Cells and cell area                      73,417, 1.599 mm2, final     73,826, 1.600 mm2,
                                         (record_11)                  after global route
=======================================  ===========================  ==================

Scaled to 135 MHz, the release's setup slack of +1.063 ns would leave
1.063 - 0.926 + 0.028 = +0.165 ns if its worst path were an SRAM read, close
to the +0.134 ns found here.

=====================================
6  Checks of the Scripts
=====================================

``make trial-report-case`` gives the report three bad inputs, and it fails on
each by name:

.. code-block:: text

   FAIL  corner_fast      corners given: slow
   FAIL  global_route     EST-0005
   FAIL  clock_tree       0 of 16190 register clock pins behind a clock buffer (0.0%)
   FAIL  global_route     EST-0005

The first is the global-route database with the fast corner left out, the
second the database after the clock tree, which has no global routes, and
the last two the placed database, which has neither a tree nor routes. While
the report was written it also stopped once on a path report line that it
could not read (endpoint lines carry the cell name), as it must. ``make
trial-constraints-case`` gives the constraints script a release SDC whose
clk_core period differs and one with a formatter delay written as a share of
the period, and it stops on both.

=====================================
7  Not Checked
=====================================

The trial stops at global routing, so the following were not run: detailed
routing, extraction and the sign-off timing, which decide whether the +0.134
ns holds or the max-RC figures of section 3 apply; hold after detailed routing, where the release needed its
margin of 0.15 ns (run route_11); the electrical, clocks, antenna and DRC
checks; equivalence of the trial's netlist, whose repair
rebuilt logic cones; the scan shift simulation; power and IR drop. Dynamic
power grows with the clock, so the workload's 56.98 mW of release 1.1 would
become about 64 mW at 135 MHz and 45 MHz read clocks (estimate), over the
61.0 mW target of release 1.1. The bench was not run at the new clocks. The
read clocks were constrained at 22.222 ns, exactly three core cycles per byte,
without the 2% allowance for a fast tape that the release's 24.5 ns carries,
and the FIFO depth of section 6 of the specification was not derived again
for them. The clk_scan arrivals were taken only from the estimates.
