.. ============================================================================
.. estimate_12.rst  -  flow estimates against sign-off on release 1.2
.. ============================================================================

##############################################################
Run estimate_12: Flow Estimates Against Sign-off, Release 1.2
##############################################################

=============
1  The Run
=============

The repair stages of the flow judge slack on their own estimate of the wires,
and sign-off judges it on its own extraction. The 135 MHz speed grade
(architecture, section 12) needs to know how far apart the two lie before
its repair margins are set. Run estimate_12 measured this on the released
layout of release 1.2, endpoint by endpoint, in func mode. Nothing in the
flow, the constraints or the RTL was changed.

The layout is the ECO's routed database of the release run recheck_12. Its
final DEF has the SHA-256 ``49e9c0e2d351722e...``, and the comparison stops
unless the DEF begins with ``49e9c0e2`` and sign-off's report names the
same hash as its input. Sign-off's endpoint slacks were read from the
``sta.tsv`` reports of that run (func mode, slow and fast corners), which
were not made again. The constraints are ``constraints/func.sdc``, identical
to the file that sign-off read.

The commands were run at commit c9cba49, with the release folders given on
the command line::

   make estimate-compare ESTIMATE_LAYOUT=RELEASE/eco/flow/results \
       ESTIMATE_SIGNOFF=RELEASE/signoff/dibang_rwv_eco ESTIMATE_THREADS=4
   make estimate-case ESTIMATE_LAYOUT=... ESTIMATE_SIGNOFF=... \
       ESTIMATE_UNROUTED=RELEASE/flow/signoff/results/4_cts.odb

The first took 61 s on four threads, seven router sessions of 6 to 9 s and
12 s for the comparison. The second took 10 s. Every estimate was made three
times, and the slack files were identical each time.

=============
2  Estimates
=============

Each estimate times the routed database in one session at both corners,
with the flow's libraries (the slow corner at 1.08 V and 125 C with the
SRAM's slow view, the fast corner at 1.32 V and -40 C with the SRAM's fast
view, both from the flow's corrected copies), the platform's ``setRC.tcl``,
the tree propagated and the constraints read again so that port budgets
count from the mean clock arrival. The estimates are listed in the following
table.

=====================  ==================================================  ==========================================
Estimate               Parasitics                                          Used by the flow
=====================  ==================================================  ==========================================
global_route (a)       ``estimate_parasitics -global_routing`` on the      repair after global routing (stock
                       guides kept in the routed database                  ``global_route.tcl``)
extracted (b)          the final report's extraction,                      report stage after detailed routing,
                       ``extract_parasitics -ext_model_file`` with the     read by ``make layout-reports`` and
                       platform's ``rcx_patterns.rules``                   ``make eco-reports``
global_route_again     the placement routed again in the session with      a second global route of the same
                       ``flow/global_route.tcl`` and the stock arguments   placement
placement              ``estimate_parasitics -placement``                  repair after the clock tree
                                                                           (``flow/post_cts.tcl``) and the ECO's
                                                                           repair on the routed release 1.1
cap_1.001, cap_1.12    global routes, slow-corner layer values given       the speed trial's reference and max-RC
                       again with the capacitance times 1.001 and 1.12     runs (run trial_135)
rules_global_route     global routes, with the router's estimate taking    nothing today
                       the platform's extraction rules (``tools/``)
=====================  ==================================================  ==========================================

The flow has no repair after detailed routing. The stock detailed routing
script repairs only antennas, and the finishing script extracts the SPEF
that estimate (b) reads, so (b) is what the flow last sees of its timing.
Sign-off extracts the same database with the same rules file in OpenROAD,
and times the slow corner on that extraction with every capacitance times
1.12 and the fast corner with 0.88. The flow's SPEF holds 787.0 pF of wire
capacitance, sign-off's 747.5 pF at nominal, 837.2 pF at slow and 657.8 pF
at fast, so the flow's extraction reads 5.3% above sign-off's nominal.

=============
3  Results
=============

Every sign-off endpoint was found in every estimate by pin and check, 46,908
late checks (setup, recovery and output setup) and 46,509 early checks (hold,
removal and output hold), 93,417 in all, and no estimate had an endpoint that
sign-off lacked. A pin timed in more than one path group keeps its worst
slack. Figures below are the estimate's slack minus sign-off's, in ns, so a
positive figure means that the estimate is optimistic. Worst is the most
optimistic endpoint of the class.

Classes are taken in this order: a startpoint on an SRAM macro makes an SRAM
read, a recovery or removal check from the core reset synchronizer a core
reset path, and a formatter port at either end a formatter path. The unit of
a register is the leading part of its name up to the first ``u_`` level
(``g_track[7].u_track``, ``u_ref_buffer``, ``g_half[1].u_arbiter``). A path
whose two ends lie in one unit is inside that unit, and one between two
units whose ends lie more than 500 um apart (Manhattan distance between the
cell centres in the DEF) is a path between units. A clock gate has no unit
in its name, so a path into one counts as between units when its ends lie
more than 500 um apart. Everything else, the ring and read-back ports among
it, is other.

3.1  Setup at the Slow Corner
-----------------------------

At 120 MHz sign-off's worst setup slack is +1.063 ns (an SRAM capture
register of bank 3), so no endpoint lies below 1 ns. The row below 1.9 ns
is added because a single-cycle clk_core path loses 0.926 - 0.028 = 0.898
ns at 135 MHz, so these endpoints are the ones within about 1 ns of failing
in the speed grade. The differences by class are given below.

=================================  ======  ======  ======  ======  ======  ======  ======
Class                              Count   (a) global route        (b) extracted
---------------------------------  ------  ----------------------  ----------------------
\                                          Mean    p95     Worst   Mean    p95     Worst
=================================  ======  ======  ======  ======  ======  ======  ======
SRAM reads into capture registers  1,024   -0.007  +0.020  +0.032  +0.000  +0.018  +0.022
Inside one unit                    31,146  +0.020  +0.144  +1.450  +0.030  +0.108  +0.529
Between units, over 500 um         3,239   +0.162  +0.454  +1.013  +0.159  +0.260  +0.369
Formatter ports                    206     +0.008  +0.141  +0.164  +0.035  +0.108  +0.119
Core reset recovery                7,166   -0.019  +0.057  +0.116  +0.032  +0.062  +0.136
Other                              4,127   +0.071  +0.294  +0.802  +0.071  +0.183  +0.354
Sign-off slack below 1 ns          0       n/a     n/a     n/a     n/a     n/a     n/a
Sign-off slack below 1.9 ns        1,565   +0.008  +0.160  +1.013  +0.058  +0.213  +0.319
All endpoints                      46,908  +0.027  +0.244  +1.450  +0.042  +0.172  +0.529
=================================  ======  ======  ======  ======  ======  ======  ======

The 1,565 endpoints below 1.9 ns are the 1,024 SRAM capture registers and
541 others, in the groups that the speed trial found failing. Of these, 346
lie between units (278 from the slot table into the grading queue, 30 from
the reference buffer into clock gates, 22 from the reference buffer into
the slot table, 14 from the tracks into the locator arbiters and 2 from the
core registers), 133 are other (78 from the reference buffer into the slot
table and 49 into clock gates, all under 500 um), 61 lie inside one unit
(31 in the slot table, 24 in the reference buffer, 4 in an arbiter and 2 in
the margin counter) and one is the formatter path from ``fmt_rec_ready``.

The most optimistic of them under (a) is the locator arbiter's request from
track 8, at +1.013 ns. The estimate after global routing and the flow's
extraction time its path as follows (cell rows shortened):

.. code-block:: text

   global route estimate
      1    0.043    0.798    0.762    7.065 v _074444_/Y (sg13g2_nand4_1)
      1    0.015    0.114    0.434    7.498 v _074445_/X (sg13g2_or2_1)
                                      2.300   slack (MET)
   flow's extraction
      1    0.088    1.590    1.450    7.568 v _074444_/Y (sg13g2_nand4_1)
      1    0.030    0.194    0.622    8.189 v _074445_/X (sg13g2_or2_1)
                                      1.564   slack (MET)

A smallest nand4 drives the arbiter's long output wire, whose capacitance the
global route estimate puts at half the extracted value. Sign-off's row for
the endpoint reads::

   slack  max  setup  0  1.287671  g_half[1].u_arbiter.out_syn[47]$_DFFE_PP0P_/D  g_track[8].u_track.request_q$_DFFE_PP0P_/Q

3.2  Hold at the Fast Corner
----------------------------

Sign-off's worst hold slack at the fast corner is +0.083 ns, at the address
pin ``A_ADDR[2]`` of bank 3's SRAM. Repair works on the endpoints near its
hold margin, so the table also gives the endpoints below 0.2 ns in
sign-off, and those on SRAM pins (data, address and control), whose hold
the flow's margin was set for. The differences by class are given below.

=================================  ======  ======  ======  ======  ======  ======  ======
Class                              Count   (a) global route        (b) extracted
---------------------------------  ------  ----------------------  ----------------------
\                                          Mean    p95     Worst   Mean    p95     Worst
=================================  ======  ======  ======  ======  ======  ======  ======
SRAM reads into capture registers  1,024   +0.004  +0.017  +0.023  +0.004  +0.012  +0.014
Inside one unit                    33,308  +0.016  +0.077  +0.309  +0.008  +0.027  +0.172
Between units, over 500 um         870     +0.030  +0.107  +0.218  +0.041  +0.068  +0.104
Formatter ports                    170     +0.008  +0.048  +0.057  +0.009  +0.039  +0.041
Core reset removal                 7,166   +0.056  +0.095  +0.133  +0.038  +0.061  +0.098
Other                              3,971   +0.017  +0.056  +0.231  +0.020  +0.046  +0.103
Sign-off slack below 0.2 ns        15,420  +0.004  +0.015  +0.081  +0.004  +0.010  +0.052
Sign-off slack below 1 ns          39,856  +0.016  +0.066  +0.309  +0.013  +0.042  +0.166
Endpoints on SRAM pins             608     +0.017  +0.044  +0.081  +0.012  +0.031  +0.052
All endpoints                      46,509  +0.022  +0.083  +0.309  +0.014  +0.048  +0.172
=================================  ======  ======  ======  ======  ======  ======  ======

The most optimistic hold endpoints in both estimates are the reference
buffer's write data, from ``head_data`` in the centre column to the
``write_data_q`` registers of the banks, which lie inside one unit but 1,200
to 2,500 um apart.

3.3  The Other Estimates
------------------------

The figures that set the margins are given below for every estimate. The
first three columns are the mean, 95th percentile and worst over the 541
endpoints below 1.9 ns in setup other than the SRAM reads, then come the
worst of the SRAM reads, the 95th percentile over the hold endpoints below
0.2 ns, and the worst of the 608 endpoints on SRAM pins in hold.

====================  =======  =======  =======  ========  =========  ========
Estimate              Mean     p95      Worst    SRAM      Hold p95   SRAM
                                                 reads                pins
====================  =======  =======  =======  ========  =========  ========
global_route (a)      +0.036   +0.284   +1.013   +0.032    +0.015     +0.081
extracted (b)         +0.166   +0.244   +0.319   +0.022    +0.010     +0.052
global_route_again    -0.001   +0.220   +0.977   +0.034    +0.017     +0.102
placement             -0.091   +0.154   +0.601   +0.013    +0.019     +0.138
cap_1.001             -0.287   +0.023   +0.765   +0.045    +0.024     +0.144
cap_1.12              -0.583   -0.240   +0.494   +0.045    +0.024     +0.144
rules_global_route    -0.040   +0.164   +0.659   +0.032    +0.011     +0.051
====================  =======  =======  =======  ========  =========  ========

Routing the same placement again moved single endpoints by -0.72 to +0.49 ns
in setup at the slow corner (5% and 95% points -0.11 and +0.08 ns), so one
global route gives only a rough figure for a single path. Giving the slow
corner's layer values again, as the trial did, also moved the hold figures
at the fast corner, whose values were not touched. The cap_1.001 and
cap_1.12 hold columns therefore differ from (a).

=====================
4  Margins
=====================

4.1  Derivation
---------------

A repair margin has to cover the optimism of the estimate that the repair
sees on the endpoints that will be near critical. The rule used here takes
the 95th percentile of the optimism over the near-critical endpoints other
than the SRAM reads, and the worst case of the SRAM class if that is larger,
because all 1,024 SRAM reads lie together near the limit and one missed
capture register fails sign-off. For hold, the near-critical endpoints are
those below 0.2 ns in sign-off, and the SRAM class is the SRAM pins. The
comparison prints these figures for every estimate. The margins that follow
are given below.

=============================  ==========  ==========  ========================================
Repair stage                   Setup (ns)  Hold (ns)   Reason
=============================  ==========  ==========  ========================================
After the clock tree           0.30        0.15        setup as after global routing, which
(placement estimate)                                   takes the same setting (p95 +0.154 here),
                                                       and hold for the SRAM pins at +0.138
After global routing           0.30        0.15        setup p95 +0.284 of the near-critical
                                                       logic (+0.220 routed again), hold for the
                                                       SRAM pins at +0.081 and +0.102
After detailed routing         0.25        0.06        setup p95 +0.244 of the near-critical
(final extraction)                                     logic, hold for the SRAM pins at +0.052
=============================  ==========  ==========  ========================================

The flow reads one ``SETUP_SLACK_MARGIN`` and one ``HOLD_SLACK_MARGIN`` for
the repairs after the clock tree and after global routing, so each of these
takes the larger of its two figures. Under the placement estimate one hold
endpoint below 0.2 ns outside the SRAM pins is read 0.164 ns optimistic,
beyond 0.15 ns, and the repair after global routing, where the same
endpoints are read at most 0.081 ns optimistic, takes it up. The SRAM reads need only 0.03 to 0.05
ns, and repair cannot shorten them (there is no logic on the path). Under a
setup margin of 0.30 ns the repair will work on them without gain while
their slack lies below it, which costs run time and may size their capture
registers. The after-routing figures are targets for the flow's final
report, because no repair runs there.

A margin at the 95th percentile does not cover the tail. Above the 0.30 ns
margin under (a) lie 25 of the 541 near-critical endpoints, all in the
groups that the plan changes: 11 slot state registers fed from other slot
states, 9 outputs of the locator arbiters from tracks 8 and 4, two clock
gates and the bank 0 write valid fed from ``head_track[3]``, and two bits of
the margin counter. Above 0.25 ns under (b) lie 18. These endpoints
must be read in sign-off's own report after every routed run of the speed
grade, and a placement of the half arbiters and stronger drivers on their
output wires would reduce the largest of them.

4.2  Against the Present Margins and the Trial
----------------------------------------------

The margins in use today and the trial's assumption are compared with the
data in the following table.

========================================  ===========  ==============================================
Setting                                   Value        Against the data
========================================  ===========  ==============================================
``SETUP_SLACK_MARGIN`` of the flow        not set, 0   0.28 ns short of the near-critical p95 after
                                                       global routing
``HOLD_SLACK_MARGIN`` of the flow         0.15 ns      covers every SRAM pin under every estimate
                                                       (largest +0.138 at placement, +0.102 at
                                                       global routing), and sign-off's worst
                                                       hold is +0.083 ns
ECO repair, setup (``-setup_margin``)     0.05 ns      on the placement estimate, whose
                                                       near-critical p95 is +0.154 ns
ECO repair, hold (``ECO_HOLD_MARGIN``)    0.15 ns      as the flow's hold margin
Trial: wire capacitance times 1.12        run          pessimistic on 98.7% of the near-critical
                                          trial_135    logic (p95 -0.240 ns, mean -0.583 ns), still
                                                       optimistic on 7 of them (up to +0.494 ns)
                                                       and on the SRAM reads (up to +0.045 ns)
========================================  ===========  ==============================================

The trial's max-RC runs scale the capacitance of the estimate after global
routing by 1.12, as sign-off scales its extraction at the slow corner. The
plan of the architecture, section 12, reads the 35 endpoints that failed
that way (by up to 0.318 ns) as what sign-off would find, and sets its
changes against them. The data contradict that reading. The factor is
pessimistic, by a mean of 0.58 ns on the near-critical logic. Half of that
comes from giving the layer values again at all (the run at 1.001 is already
0.29 ns pessimistic in the mean, against 0.04 ns optimistic on the platform's
values), and the 12% adds the rest. By this measurement most of the 35
endpoints would pass sign-off, which was not checked on the trial's layout.
The factor is not a bound either, because seven near-critical endpoints and
the SRAM reads stay optimistic under it. The estimate on the platform's
values, which the repair sees, is optimistic by 0.28 ns at the 95th
percentile. The trial's closure after global routing (+0.134 ns) therefore
holds for the SRAM reads, whose optimism is at most 0.032 ns, but a logic
path is safe only at about +0.30 ns on that estimate. The retiming and
placement changes of the plan stay needed to reach that, and the speed grade
should judge its closure on the unscaled estimate with these margins and on
sign-off's report, instead of on the scaled runs.

The router's estimate with the platform's extraction rules (rules_global_route)
brings the near-critical p95 down from +0.284 to +0.164 ns and the worst SRAM
pin hold from +0.081 to +0.051 ns, but raises the p95 over all setup endpoints
from +0.244 to +0.291 ns. It is an option for the speed grade and was not
taken into the margins above.

=================================
5  Checks of the Scripts
=================================

``make estimate-case`` gives the comparison an estimate without one
endpoint, an estimate with a row cut short, and a sign-off report without
its closing row, and the slacks script a database without global routes.
Each run fails on its planted item:

.. code-block:: text

   FAIL  input                    build/estimate_case/sta_cut.tsv: no end row, the report is incomplete
   FAIL  match_global_route       93416 of 93417 sign-off endpoints matched, 1 missing, 0 not in sign-off
         missing in global_route: max setup g_track[11].u_track.held_data_q[5]$_DFF_PP0_/D
   FAIL  input                    build/estimate_case/unread.tsv:1001: unread row of global_route: max  recovery  4.1706
   FAIL  global_route     no global routes in the database

The comparison also stops when the DEF is not release 1.2's, when sign-off's
report names another DEF, and when its worst slack row disagrees with the
slacks that it read.

=================
6  Not Checked
=================

The comparison was made on one layout at 120 MHz. The speed grade's
layout will differ in placement, repair and wire lengths, and its
differences are expected to follow the same classes, not the same
endpoints. Only the func mode was compared, on ``func.sdc``. The flow's own
repairs time the flow mode of the constraints, with clk_scan in and
scan_en free, so their worst paths can include scan paths that this run
left out. The estimate after global routing was taken from the guides kept
in the final database, after the release 1.1 repairs and the ECO's
incremental routing, not from the state that the release 1.1 repair saw.
The router warned that the pins of five nets (the first ``rda_data[16]``)
had left their global routes. Shift mode, the typical corner, hold at the
slow corner and setup at the fast corner were not compared, and no fresh
sign-off timing was made. The 79 clock gate endpoints below 1.9 ns were
not traced through the netlist to the unit that they clock, so they were
classed by distance alone (30 between units, 49 other).
