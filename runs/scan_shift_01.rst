.. ============================================================================
.. scan_shift_01.rst  -  scan shift simulation of the layouts
.. ============================================================================

#############################################
Run scan_shift_01: Scan Shift Simulation
#############################################

=============
1  The Run
=============

``make scan-shift`` was run on three gate-level netlists: the release layout
of commit bdb61c6 (layout run ``signoff``, whose checkout carried uncommitted
changes to the layout settings), a second release layout made afresh from a
clean checkout of commit 0421ccc, and an earlier CI placement, written as
Verilog from its placed database by ``make scan-shift-ci``. Each run first
traces every chain through the netlist from ``scan_in[i]`` to ``scan_out[i]``
and compares it with the chain report of the same layout. The simulator then
runs the netlist from X in shift mode (``test_mode`` and ``scan_en`` high,
clk_scan at 40 ns, both resets released after four cycles, functional clocks
idle) and shifts a 2,386-cycle stream into every chain. The stream starts with
1111, a 0, the chain number and a 0, and goes on as a 32-bit LFSR seeded from
the chain number. A chain passes when its traced, reported and measured
lengths are equal, and every scan_out sample after the chain is full matches
the stream delayed by that length, with no X.

=============
2  Results
=============

Every chain of every netlist passed. The lengths are given in the following
table. On each netlist the traced length equalled the reported one and the
measured one, every chain ended on its own scan_out, its flops were clocked
from one functional clock through a root mux from clk_scan, and no scan flop
was left off the chains. Mismatches and X were 0 for every chain.

=======  ========  ===================  ===================  ============
Chain    Domain    Release, bdb61c6     Release, 0421ccc     CI placement
=======  ========  ===================  ===================  ============
0        clk_core  1,028                1,028                1,023
1        clk_core  1,027                1,027                1,024
2        clk_core  1,028                1,028                1,023
3        clk_core  1,028                1,028                1,023
4        clk_core  1,027                1,027                1,023
5        clk_core  1,028                1,028                1,024
6        clk_core  1,027                1,027                1,023
7        clk_core  1,028                1,028                1,023
8        clk_core  1,028                1,028                1,023
9        clk_core  1,027                1,027                1,024
10       clk_core  1,028                1,028                1,023
11       clk_rda   1,161                1,161                1,161
12       clk_rda   1,160                1,160                1,160
13       clk_rdb   1,161                1,161                1,161
14       clk_rdb   1,160                1,160                1,160
15       clk_ring  236                  236                  236
Flops              16,182               16,182               16,134
Cells              81,180               81,958               93,005
Verdict            SCAN SHIFT PASS      SCAN SHIFT PASS      SCAN SHIFT PASS
=======  ========  ===================  ===================  ============

The CI placement predates the current commit and has 48 flops fewer. Its
chains are those of that placement's own report.

==================
3  The Bad Input
==================

``make scan-shift-case`` breaks chains 5 and 12 of the netlist as
``tests/cases/scan_bad`` describes. On the second release layout the check
failed on exactly those two chains, and the simulation measured a wrong length
for both. The rows of its report are:

.. code-block:: text

   5      clk_core    1028    514     none      689      0    1359  FAIL
          chain 5: chain stops after u_locator.l3_locator_b_q[2]$_DFF_PP0_: no scan input or scan_out is reached
          chain 5: measured length none, expected 1028
   12     clk_rda     1160    579     1159      598      0    1227  FAIL
          chain 12: chain forks after g_die[0].u_front_end.pin_data[39]$_DFF_PP0_ into 2 loads (...)
          chain 12: measured length 1159, expected 1160
   problem: 1095 scan flops on no chain, such as ...
   SCAN SHIFT FAIL (chains failed: 5 12; netlist problems: 1)

The case gave the same verdict on the first release layout and on the CI
placement. A missing netlist, a chain report with a garbled line and a
simulation stopped by the time-out each ended in SCAN SHIFT FAIL for all
sixteen chains.

================
4  Simulation
================

The simulator ran the netlist in four states on the kit's own cell and SRAM
models with their timing blocks off, so every cell has zero delay. Such runs
can lose a bit wherever a flop's clock passes more buffers than the clock of
the flop that feeds it. None was lost here, since every measured length
equals the traced one. To rule out a lucky ordering, the first release layout
was run once more on a generated copy of the cell models in which every flop
output has a delay of 0.1 ns. The scan_out trace was identical. The
two-state route through Verilator, with cells from Liberty, was not needed.

The run times on four threads are given below.

================================  ========  ================
Step                              Time (s)  Peak memory (MB)
================================  ========  ================
Chain trace (Python)              9.0       380
Simulation (2,386 cycles)         7.9       350
Verdict                           0.4       n/a
``make scan-shift``, all steps    19.5      n/a
``make scan-shift-case``          29.9      n/a
``make scan-shift-ci``            19        n/a
================================  ========  ================

===================
5  Not Checked
===================

The run shows shift only. Capture, the switch between shift and capture on
``scan_en``, and the reset values that the first cycles of an unload show are
not checked. Timing of the shift paths is zero-delay here and is left to the
shift-mode timing of the sign-off. Functional clocks were held low, and no
run toggled them during a shift.
