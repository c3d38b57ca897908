.. ============================================================================
.. sim_four_01.rst  -  four-state bench runs on the RTL
.. ============================================================================

#####################################
Run sim_four_01: Four-State Bench
#####################################

All nine runs of the testbench were run in the simulator's four-state mode on
the RTL of commit 0421ccc (``make sim-four-state`` with ``SIM_TESTS`` set to
all nine), with the kit's SRAM model. Every run checks that no control
output is unknown once the resets are released. Every run ended on its pass
line, and the workload run gave the same figures as the sign-off bench in
two-state simulation.

=============  =========  ==========================================
Run            Result     Figures
=============  =========  ==========================================
workload       PASS       2.9408 cycles per track byte, latency 12
restart        PASS
instep         PASS
errors         PASS
resets         PASS
ringreset      PASS
backpressure   PASS
xcheck         PASS
testclock      PASS
=============  =========  ==========================================

The nine runs together took 19 s of wall time at two threads. The four-state
runs were made on the RTL only; the netlists are simulated by the sign-off
gate-level check.
