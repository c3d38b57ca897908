.. ============================================================================
.. scanner_01.rst  -  record scanner check in the instep run
.. ============================================================================

##########################################
Run scanner_01: Record Scanner Check
##########################################

=============
1  The Run
=============

The instep run was extended by the record scanner check (Dibang-RWV
Verification, section 2.2). Each configuration was checked with a copy of
its design description that holds the instep run alone, once at 8.333 ns and
once at 7.407 ns, and the same was done with the testbench of the commit
before the check. For 7.407 ns the copies carry the read clocks at 21.78 ns.
This bench still drives them at 24.5 ns, so the clock items of those runs
fail, and the instep run itself was taken again with the read clocks at
24.5 ns to give a passing bench check. The commands were of this form:

.. code-block:: text

   signoff run build/scan_runs/eco_new_120.toml --only design,bench -j 3 --out build/signoff/scan_eco_new_120

The check was then seen to fail on a copy of the release 1.1 RTL in which
the scanner ignores slot 60 whenever its search starts at slot 60. The
change to ``rwv_slot_table`` was the following, and the copy was deleted
after the run.

.. code-block:: text

   -    assign graded[index] = state[index] == GRADED;
   +    assign graded[index] = state[index] == GRADED && !(index == 60 && scan_base == 6'd60);

=============
2  Results
=============

The results of the instep run alone are given in the following table. The
release 1.2 RTL is the ECO configuration, with the testbench patch of
release 1.2 applied to the new bench.

==================  ==========  ===========  ================================================
Configuration       clk_core    Read clocks  Result
==================  ==========  ===========  ================================================
Release 1.1         8.333 ns    24.5 ns      PASS, 8 of 8 items
Release 1.2         8.333 ns    24.5 ns      PASS, 8 of 8 items
Release 1.1         7.407 ns    21.78 ns     run passes, clk_rda and clk_rdb items fail
Release 1.2         7.407 ns    21.78 ns     run passes, clk_rda and clk_rdb items fail
Release 1.1         7.407 ns    24.5 ns      PASS, 8 of 8 items
Release 1.2         7.407 ns    24.5 ns      PASS, 8 of 8 items
Slot 60 copy        8.333 ns    24.5 ns      FAIL, run fails
Slot 60 copy, old   8.333 ns    24.5 ns      PASS, 8 of 8 items
Spacing copy        8.333 ns    24.5 ns      FAIL, run fails
==================  ==========  ===========  ================================================

Every passing run gave the same lines for the new parts at each clock, for
example at 8.333 ns:

.. code-block:: text

   75931.0 ns release round: 8 of 16 pairs pass
   PEAK_FILL die A 11, die B 12 of 32 entries
   84003.2 ns full slot table: 64 of 64 UNREAD records, cycles 9937 to 10000
   89963.2 ns largest in-step record latency 41 cycles (bound 44)

At 7.407 ns the full slot table sent its records in cycles 10871 to 10934,
PEAK_FILL read 10 and 10, and the largest latency was again 41 cycles. On
the slot 60 copy the run ended as follows, while the testbench before the
check passed on the same copy with its largest latency of 41 cycles.

.. code-block:: text

   86130.6 ns full slot table: 63 of 64 UNREAD records, cycles 9937 to 9999
   86130.6 ns ERROR only 63 of 64 slots sent their UNREAD record after both dies stopped
   88747.2 ns ERROR track 15 pair 1717 got no record, expected unread (words 60, bytes read 0)
   BENCH FAIL 2 errors, first: only 63 of 64 slots sent their UNREAD record after both dies stopped

The spacing check of the full slot table was seen to fail on a second copy
of the release 1.1 RTL, in which the scanner moves no record in the cycle
after one it moved. The rounds before kept their largest latency of 41
cycles.

.. code-block:: text

   -  assign record_push  = scan_found && record_room;
   +  assign record_push  = scan_found && record_room && !pushed_last;
   (pushed_last is record_push delayed by one clock)

   84003.2 ns full slot table: 64 of 64 UNREAD records, cycles 9937 to 10063
   84003.2 ns ERROR 64 UNREAD records of a full slot table took 127 cycles, not one per cycle

The release round's own condition was seen to fail on a copy of the
testbench in which every pair of round 5 fails:

.. code-block:: text

   76839.3 ns release round: 0 of 16 pairs pass
   76839.3 ns ERROR release round without both passing and failing pairs

Both copies were deleted after their runs. Both whole benches were then run
once on the final testbench:

.. code-block:: text

   signoff run signoff/dibang_rwv.toml --only design,bench -j 3 --out build/signoff/scan_whole_base
   PASS  bench        16 of 16 items passed, 96 s
   figures: bench_cycles_per_track_byte=2.9408 bench_record_latency_cycles=12

   signoff run signoff/dibang_rwv_eco.toml --only design,bench -j 3 --out build/signoff/scan_whole_eco
   PASS  bench        18 of 18 items passed, 149 s
   figures: bench_cycles_per_track_byte=2.9408 bench_record_latency_cycles=12

The bench check gave ``rtl_simulation_s`` of 12.97 s for release 1.1 and
13.83 s for release 1.2, on a machine shared with other jobs (load about 5
on 15 cores). The instep run took 90 us of simulated time in both.

=================
3  Not Checked
=================

The order of the records is free, so a scanner that serves the slots in a
fixed order passes this run. Only the backpressure run bounds how many
records can pass a waiting one. A slot lost from a search start is seen
only where that start meets a single waiting slot. The run gives this after
each record of the in-step rounds and at the last search of the full slot
table, a small share of the 4,096 pairs of start and slot. The slot 60 copy
was placed on the last of them, which a copy of the RTL that printed each
search had shown. Where the search starts is taken as a round robin after
the slot taken last, which the specification does not state.
