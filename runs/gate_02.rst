.. ============================================================================
.. gate_02.rst  -  write data held from the entries not being written
.. ============================================================================

##################################################
Run gate_02: Write Data Held from Idle Entries
##################################################

=============
1  Cause
=============

In layout r11_02 (run gate_01) the storage with its entry gates drew
3.80 mW, against a target of at most 2.5 mW. Almost all of it was internal
power of the storage registers, driven by the write data on their D pins and
not by their clocks. A gated entry holds its clock low, so the master latch
of each of its scan registers stays open and follows the data.

=============
2  Change
=============

Commit dcdf376 feeds the write data only to the group of eight entries that
the write pointer is in, and zero to the other three groups of each lane. An
entry is clocked only when the pointer addresses it, so it always takes the
data of its own group, and the function is unchanged. The change adds one
AND gate for each data bit of each group, 512 in all, and synthesis gave
55,968 cells. The bench check passed on the RTL (16 of 16, run before the
layout), and the equivalence of the placed netlist with the RTL was proved
(exit 0 in 39 s).

=====================================
3  Layout r11_03
=====================================

Layout r11_03 routed with 0 violations, with the pin table and feed points of
release 1.0. The power check gave 57.04 mW for the workload, and the storage
figures from its by-instance table are listed below.

==================================  ===========  ===========  ===========
Figure (mW, workload, typical)      Release 1.0  r11_02       r11_03
==================================  ===========  ===========  ===========
Workload                            64.484       59.824       57.044
Storage registers                   5.529        3.450        1.141
Entry gates                         0            0.348        0.349
Storage with its gates              5.529        3.798        1.489
Clock buffers serving only it       2.436        0.356        0.283
Logic serving only it               0.635        0.515        0.260
==================================  ===========  ===========  ===========

Both targets of the change are met: the storage with its gates draws
1.49 mW (at most 2.5) and the workload 57.04 mW (at most 61.0). The storage
with every cell that serves only it draws 2.03 mW.

The slack check failed on one endpoint in shift mode at the fast corner:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 184 s
         fail hold/shift/fast_1p32V_m40C: -0.03363 ns (at least 0), scan_in[14] to
         g_die[1].u_front_end.g_lane[6].u_fifo.storage[35]$_DFF_PP0_/SCD

The first register of chain 14 is a storage register, whose clock passes its
entry gate and the inverter pair below it and arrives 0.13 ns later than the
ungated leaves of its domain. The flow had repaired this path with its hold
margin of 0.15 ns, but routing and sign-off's own extraction took 0.18 ns of
it.

=====================================
4  Layout r11_04
=====================================

The flow's constraints now repair the scan inputs against an arrival 0.2 ns
earlier than sign-off's (commit 8658bcf), which touches only the 16
paths from ``scan_in``. Layout r11_04 routed with 0 violations and the
release 1.0 pins, and the timing checks passed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 215 s
   PASS  slack        42 of 42 items passed, 217 s

The worst slacks at register endpoints of r11_04, from the command's endpoint
tables, are listed below (ns).

======================  ========  ========
Check                   Slow      Fast
======================  ========  ========
Setup, func             +1.065    +3.600
Hold, func              +0.315    +0.090
Recovery, func          +2.390    +5.866
Removal, func           +0.994    +0.364
Setup, shift            +13.969   +16.964
Hold, shift             +0.268    +0.040
Recovery, shift         +12.264   +16.232
Removal, shift          +1.027    +0.304
======================  ========  ========

The worst shift hold is now a read pointer bit into its first synchronizer
stage (+0.040 ns), timed on clk_scan because every register shifts on it.
