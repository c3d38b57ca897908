.. ============================================================================
.. README.rst  -  table of layout and sign-off runs
.. ============================================================================

########
Runs
########

Every run that decided something is listed in the following table, with its
record. Slack figures are clk_core at the slow corner (setup) and the worst of
both corners (hold); placement runs have ideal clocks, routed runs extracted
parasitics. Overflow counts gcell edges over their adjusted capacity that
had no free track.

=============  ==============  =========  ========  =========  ========  =====  ==================  ====================
Run            Stage reached   WNS (ns)   TNS (ns)  Hold (ns)  Overflow  DRC    Area                Record
=============  ==============  =========  ========  =========  ========  =====  ==================  ====================
synth_01       synthesis       n/a        n/a       n/a        n/a       n/a    82,219 cells        synth_01.rst
place_04       placement       -0.40      -0.94     -0.61      n/a       n/a    5.51 mm2, 52.6%     place_04.rst
place_cg_04    placement       +0.64      0         -0.69      n/a       n/a    5.36 mm2, 51.9%     place_cg_04.rst
route_11       GDS             +0.90      0         +0.10      0         0      5.36 mm2, 53%       route_11.rst
signoff_01     sign-off        +0.88      0         +0.056     0         0      5.36 mm2, 53%       signoff_01.rst
rtl_check      RTL comparison  n/a        n/a       n/a        n/a       n/a    n/a                 signoff_01.rst
ir_gap         power and IR    n/a        n/a       n/a        n/a       n/a    63.9 mW, 0.04%      signoff_01.rst
signoff_gap    GDS             +0.96      0         +0.11      0         0      5.36 mm2, 53%       signoff_01.rst
signoff_02     sign-off        +0.90      0         +0.077     0         0      5.36 mm2, 53.4%     signoff_02.rst
scan_shift_01  scan shift      n/a        n/a       n/a        n/a       n/a    16 of 16 chains     scan_shift_01.rst
views_01       hand-off views  n/a        n/a       n/a        n/a       n/a    18 of 18 items      views_01.rst
sim_four_01    four-state sim  n/a        n/a       n/a        n/a       n/a    9 of 9 runs         sim_four_01.rst
bench_02       bench, mutants  n/a        n/a       n/a        n/a       n/a    29 of 30 mutants    bench_02.rst
shift_resets   GDS, timing     +0.97      0         +0.065     0         0      5.36 mm2, 53%       shift_resets_01.rst
views_02       hand-off views  n/a        n/a       n/a        n/a       n/a    41 of 41 items      views_02.rst
ir_coarse_01   power and IR    n/a        n/a       n/a        n/a       n/a    0.044%, 200 um      ir_coarse_01.rst
bench_03       bench, mutants  n/a        n/a       n/a        n/a       n/a    29 of 30 mutants    bench_03.rst
resets_01      bench, RTL      n/a        n/a       n/a        n/a       n/a    0 misgraded         resets_01.rst
signoff_03     sign-off        +0.97      0         +0.065     0         0      5.36 mm2, 53.3%     signoff_03.rst
ir_coarse_02   power and IR    n/a        n/a       n/a        n/a       n/a    0.051%, 200 um      ir_coarse_02.rst
release_1_0    release         +0.97      0         +0.065     0         0      5.36 mm2, 53.3%     release_1_0.rst
power_01       power by unit   n/a        n/a       n/a        n/a       n/a    64.48 mW            power_01.rst
r11_01         placement       n/a        n/a       n/a        n/a       0      51% placed          gate_01.rst
r11_02         GDS, timing     +1.05      0         +0.059     0         0      5.36 mm2, 52.2%     gate_01.rst
r11_03         GDS, timing     +1.07      0         -0.034     0         0      57.04 mW            gate_02.rst
r11_04         GDS, timing     +1.07      0         +0.040     0         0      5.36 mm2, 52.2%     gate_02.rst
r11_05         GDS, timing     +1.06      0         +0.083     0         0      5.36 mm2, 52.3%     record_11.rst
record_11      record          +1.06      0         +0.083     0         n/a    56.98 mW            record_11.rst
dropin_01      abstract        n/a        n/a       n/a        n/a       n/a    LEF 8 of 8          dropin_01.rst
ir_coarse_03   power and IR    n/a        n/a       n/a        n/a       n/a    0.072%, 200 um      ir_coarse_03.rst
release_1_1    release         +1.06      0         +0.083     0         0      5.36 mm2, 52.3%     release_1_1.rst
drc_extra_11   DRC, all        n/a        n/a       n/a        n/a       0      862 rules           drc_extra_11.rst
rebuild_11     GDS             n/a        n/a       n/a        n/a       n/a    DEF 64d0cff7        rebuild_11.rst
eco_01         ECO GDS         +1.06      0         +0.083     0         0      354 cells added     eco_01.rst
ir_coarse_12   power and IR    n/a        n/a       n/a        n/a       n/a    0.072%, 200 um      ir_coarse_12.rst
release_1_2    release         +1.06      0         +0.083     0         0      374 cells added     release_1_2.rst
mutants_12     mutant draw 2   n/a        n/a       n/a        n/a       n/a    22 of 30 mutants    mutants_12.rst
models_12      timing models   n/a        n/a       n/a        n/a       n/a    6 of 6 model pairs  models_12.rst
draws_01       mutant draws    n/a        n/a       n/a        n/a       n/a    22 to 30 of 30      draws_01.rst
drc_extra_12   DRC, all        n/a        n/a       n/a        n/a       0      862 rules           drc_extra_12.rst
trial_135      global route    +0.134     0         +0.149     0         n/a    5.36 mm2, 52%       trial_135.rst
trial135_s684  global route    +0.175     0         +0.142     0         n/a    5.36 mm2, 52%       trial_135.rst
bench_04       bench run time  n/a        n/a       n/a        n/a       n/a    20.6 s and 21.1 s   bench_04.rst
r08            GDS, timing     +0.27      0         +0.126     0         0      5.36 mm2, 52.5%     layout_135.rst
so_slack_r08   slack, elec.    +0.259     0         +0.099     n/a       n/a    42 and 19 items     layout_135.rst
mutants_read   mutant draws    n/a        n/a       n/a        n/a       n/a    29 of 30 mutants    mutants_read.rst
mutants_core   mutant draws    n/a        n/a       n/a        n/a       n/a    27 of 30 mutants    mutants_core.rst
draws_02       mutant draws    n/a        n/a       n/a        n/a       n/a    27 to 30 of 30      draws_02.rst
recheck_12     release         +1.06      0         +0.083     0         0      57.85 mW            recheck_12.rst
estimate_12    estimate check  +1.06      0         +0.083     n/a       n/a    93,417 endpoints    estimate_12.rst
bench_05       bench, 135 MHz  n/a        n/a       n/a        n/a       n/a    40 of 40 runs       bench_05.rst
scanner_01     bench, instep   n/a        n/a       n/a        n/a       n/a    64 of 64 records    scanner_01.rst
intake_01      bench, intake   n/a        n/a       n/a        n/a       n/a    8 of 8 copies fail  intake_01.rst
window_12      power window    n/a        n/a       n/a        n/a       n/a    62.32 mW, 0.75%     window_12.rst
draws_03       mutant draws    n/a        n/a       n/a        n/a       n/a    27 to 30 of 30      draws_03.rst
bench_06       bench, gatesim  n/a        n/a       n/a        n/a       n/a    16.6 s and 24.1 s   bench_06.rst
signoff_20a    sign-off        +0.209     0         +0.100     0         0      68.64 mW            signoff_20a.rst
scan01         GDS, crossings  n/a        n/a       n/a        n/a       n/a    crossings pass      signoff_20a.rst
lead02         GDS, SRAM lead  +0.24      0         +0.128     0         0      3 lead misses       lead03.rst
lead03         GDS, SRAM lead  +0.19      0         +0.129     0         0      4 lead misses       lead03.rst
signoff_20b    sign-off        +0.227     0         +0.101     0         0      68.23 mW            signoff_20b.rst
models_20      timing models   n/a        n/a       n/a        n/a       n/a    6 of 6 models       models_20.rst
release_2_0    release         +0.227     0         +0.101     0         0      SIGNOFF PASS        release_2_0.rst
intake_02      unit benches    n/a        n/a       n/a        n/a       n/a    c + 8 latest        intake_02.rst
r21_01         GDS, timing     +0.238     0         +0.092     0         0      69.95 mW            layout_21.rst
r21_02         GDS, timing     +0.226     0         +0.093     0         0      5.36 mm2, 53%       layout_21.rst
record_21      record          +0.226     0         +0.093     0         n/a    69.85 mW            layout_21.rst
models_21      timing models   n/a        n/a       n/a        n/a       n/a    6 of 6 models       models_21.rst
release_2_1    release         +0.226     0         +0.093     0         0      SIGNOFF PASS        release_2_1.rst
drc_extra_21   DRC, all        n/a        n/a       n/a        n/a       0      862 rules           drc_extra_21.rst
engines_01     four-state sim  n/a        n/a       n/a        n/a       n/a    35 of 36, 1 listed  engines_01.rst
=============  ==============  =========  ========  =========  ========  =====  ==================  ====================

Run trial_135 and its variant trial135_s684, synthesized for 6.84 ns, are
release 1.1 timed at 135 MHz after global routing, on the parasitics
estimated from their global routes. Run estimate_12 gives sign-off's
figures of release 1.2 from run recheck_12, against which the flow's own
estimates of that layout were compared endpoint by endpoint.

The hold misses of the placement runs are the SRAM data and address inputs
before the clock tree, which the repair after the tree takes. The sign-off
figures are the sign-off command's own (extracted, each mode and corner in a
session of its own).

The main figures of sign-off are recorded in ``runs/signoff.csv``, which the
record check of every whole run compares with (within 2%, a slack within 2% of
the period). Only ``make signoff-record`` writes it, after a change that moves
the figures, and it is committed with the reason. It was written by signoff_02,
renewed by run shift_resets_01 on the layout of commit 09ad163, renewed
for the exception figures after commit 472fc34, renewed for release 1.1
by run record_11, and renewed for the workload power of both configurations
by run bench_04. For release 2.0 it was written afresh on the layout of run
signoff_20b, with the rows of the retired ECO configuration left out, and
for release 2.1 it was renewed on the layout of run r21_02 (run
record_21). The file is generated and is committed as written.
