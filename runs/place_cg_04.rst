.. ============================================================================
.. place_cg_04.rst  -  clock-gated netlist and the resized core
.. ============================================================================

##################################################
Run place_cg_04: Inferred Clock Gates
##################################################

Synthesis was set to infer test-enabled clock gates (sg13g2_slgcp_1) for
register groups of eight bits or more, never on a synchronizer. Synthesis
ties each gate's test enable low, so the layout flow joins every one to
scan_en after the floorplan and removes the tie cells that this leaves
unloaded. The gates are open while the chains shift.

Synthesis could infer no gate while the constraints' clocks were loaded,
because every register's clock passes a root clock mux. It therefore runs at
one period of 7.7 ns (the core period less its uncertainty and derate) and
reads the constraints only for its reports. The layout repairs against the
full constraints.

The effect is given in the following table.

=====================  ===========  ==========
Figure                 synth_01     This run
=====================  ===========  ==========
Cells, synthesized     81,524       65,672
Clock gates            2            1,187
a22oi cells            19,147       11,390
Cells as placed        92,914       76,411
Cell area as placed    1.696 mm2    1.581 mm2
=====================  ===========  ==========

The FIFO storage of the read domains stays ungated, because its clear comes
from the domain reset, which starts at a core register.

The core was resized for the new area: 2,834.88 x 1,890.00 um (1.50:1,
5.36 mm2), 51.9% with cells and SRAMs over the core.

.. image:: img/place_cg_04.png
   :width: 480

Placed timing at the slow corner with ideal clocks is given below.

=============  =========  ==========  ==========  ==========
Clock          Slow WNS   Fast WNS    Slow hold   Failing
=============  =========  ==========  ==========  ==========
clk_core       +0.64      +3.62       -0.69       513 (hold)
clk_rda        +11.81     +12.33      +0.47       0
clk_rdb        +11.70     +12.33      +0.48       0
clk_ring       +14.99     +17.10      +0.48       0
clk_scan       +26.31     +27.72      -0.69       513 (hold)
=============  =========  ==========  ==========  ==========

512 of the hold misses are SRAM A_DIN pins, whose hold is about 0.9 ns. The
16 scan chains hold all 16,182 scan flops: 11 on clk_core (1,027 to 1,028
flops), 2 on each read clock (1,160 to 1,161) and 1 on clk_ring (236), the 15
larger ones within 9.2% of their mean. The placed netlist is proved equal to
the RTL in 74 s with scan and test mode held at 0.
