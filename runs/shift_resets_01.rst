.. ============================================================================
.. shift_resets_01.rst  -  resets and scan ports timed in shift mode
.. ============================================================================

##################################################
Run shift_resets_01: Resets Timed in Shift Mode
##################################################

=============
1  Cause
=============

The statement of work asks for recovery and removal on every asynchronous
reset pin in both modes. In sign-off run signoff_02 the shift constraints held
``rst_core_n`` and ``rst_ring_n`` high by case analysis, so no reset pin had a
recovery or removal path in shift mode. In test mode the reset synchronizers
are bypassed and the reset ports reach the reset pins directly. The limits now
give the resets, ``scan_in*`` and ``scan_out*`` a budget of [0, 20] ns of the
40 ns shift period against the mean arrival of clk_scan.

The constraints were changed at commit ccda2f6. In shift mode the resets stay
free and are given the budget above as inputs on clk_scan. In the flow, where
both modes are timed at once, the one-cycle bound and the hold exception of
the asynchronous inputs now end at the functional clocks only, so that the
shift checks on clk_scan remain.

=======================================
2  First Layout, Commit ccda2f6
=======================================

The layout (``make signoff-layout``, 5 min) routed with 0 violations, but the
layout's own reports showed two faults:

.. code-block:: text

   hold   slow  asynchronous                   -1.89    -357.700      851
   hold   fast  asynchronous                   -0.89    -309.290     2172
   FAIL  insertion__0000000000000000_p_Clock no register clock pins

Both came from the constraints. The flow and the report scripts read the
constraints twice, once before the clock tree and once after it, so that the
port budgets count from the mean clock arrival. The reset delays were given
with ``-add_delay``, so the second reading added a delay with the reference
pin beside the one of the first reading, which has none. That stale delay
starts the reset 2.9 ns before the clock arrival at slow and fails removal.
The second fault was a clock list of the constraints that overwrote the
clock report's own list of the same name.

Commit 09ad163 gives the shift delay of the resets with ``-add_delay`` only in
the flow, where the functional delay must stay beside it, and renames the
list. Timed again on the same layout, removal in shift mode was +0.68 ns at
slow and +0.24 ns at fast.

=======================================
3  Second Layout, Commit 09ad163
=======================================

The layout was made again from commit 09ad163 and routed with 0 violations
and 0 antenna violations. The timing groups of the sign-off command were then
run on it (``--only slack,electrical,sdc,clocks,constrained,exceptions,corners,parasitics``,
13 min) and passed, all 24 sdc items included:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 307 s
   PASS  clocks       19 of 19 items passed, 799 s
   PASS  sdc          24 of 24 items passed, 800 s
   figures: period_ns=8.333 setup_slack_ns=0.97481 hold_slack_ns=0.06484 timed_endpoints=91833 exceptions=15 excepted_endpoints=1240 max_delays_ns=8.333
   SIGNOFF PARTIAL dibang_rwv (not signed off): 8 passed

The worst recovery and removal slacks of each mode and corner are listed
below (ns).

=========================  ==========  ==========  ==========
Check                      Slow        Typical     Fast
=========================  ==========  ==========  ==========
Recovery, func             +2.365      +4.567      +5.837
Removal, func              +0.952      +0.559      +0.350
Recovery, shift            +12.066     +14.637     +16.119
Removal, shift             +0.681      +0.399      +0.244
=========================  ==========  ==========  ==========

The worst removal in shift mode is ``rst_ring_n`` at the first stage of the
ring reset synchronizer, and the worst recovery is ``rst_core_n`` at a track
register. The reset net of ``rst_core_n`` reaches every register of the core
and is buffered like a clock net, so its insertion is close to that of
clk_scan (mean arrival 2.86 ns at slow), which keeps removal positive.

The main figures before and after are given in the following table.

==========================  ==================  ==================
Figure                      signoff_02          shift_resets_01
==========================  ==================  ==================
Setup, worst (ns)           +0.900              +0.975
Hold, worst (ns)            +0.077              +0.065
Recovery, removal, shift    none timed          +12.07 and +0.244
Timed endpoints             79,912              91,833
Excepted endpoints          1,260               1,240
Exceptions                  16                  15
sdc items                   22 of 24            24 of 24
==========================  ==================  ==================

The layout's own clock report gives, at slow on extracted parasitics,
clk_core 1.902 to 2.330 ns (skew 0.428), clk_rda 1.435 to 1.496 (0.061),
clk_rdb 1.398 to 1.474 (0.076) and clk_ring 0.899 to 0.933 (0.034).

=============
4  Unchecked
=============

Only the timing groups were run on this layout here. Power, IR drop, DRC,
LVS and the rest come from the whole sign-off run of the same commit's
layout.
