.. ============================================================================
.. synth_01.rst  -  first synthesis and the engine count
.. ============================================================================

#####################################
Run synth_01: First Synthesis of RTL
#####################################

The full RTL was synthesized at the slow corner (1.08 V, 125 C) with every
register kept under its own name and polarity. The cell count was taken at
three values of SYNDROME_ENGINES to choose the engine count.

The counts are given in the following table.

=================  ========  =========
SYNDROME_ENGINES   Cells     Registers
=================  ========  =========
8                  82,219    16,100
12                 82,711    16,100
16                 83,058    16,134
=================  ========  =========

The engine count hardly moves the size, because every track keeps its own
syndrome state and a shared engine only saves the Horner update logic. Eight
engines come nearest the 31,000-cell target of the statement of work, so the
synthesis script sets SYNDROME_ENGINES to 8. Nothing is near the target.

The size by unit (eight engines, every module kept) is given below.

=========================================  =======  =====
Unit                                       Cells    Flops
=========================================  =======  =====
Front ends with FIFOs and domain control   23,130   5,076
Slot table                                 12,215   1,766
Syndrome engines (8)                       12,191   2,568
Reference buffer (banks, feeders)          11,747   3,125
Tracks and compares (16)                    8,144   1,664
Locator                                     5,549     578
Locator arbiters (2)                        3,846     246
Record queue                                1,965     451
Core registers                              1,555     409
Ring node                                     912     228
Grader                                         97       9
=========================================  =======  =====

The kit has no flip-flop with an enable, so every register with an enable
gets an a22oi gate and an inverter in front of it: 19,147 a22oi and 18,179
inv_1 cells in the flat netlist. Run place_cg_04 takes most of these out with
inferred clock gates.

Not run here: placement, timing with wires, equivalence.
