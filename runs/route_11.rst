.. ============================================================================
.. route_11.rst  -  clock trees, routing and GDS
.. ============================================================================

#############################################
Run route_11: Routed Layout to GDS
#############################################

The clock-gated netlist of run place_cg_04 was taken through clock trees,
repair at both corners, routing on Metal1 to Metal5, antenna repair, fill and
GDS. The same settings, made afresh from a clean checkout as layout run
``signoff``, gave the same figures, and sign-off run signoff_01 judged that
layout.

.. image:: img/route_11.png
   :width: 420

The clk_core tree is a placed trunk of eleven sg13g2_buf_16 buffers on the
Metal4 and Metal5 wide-wire rule (a stem up the centre column, an arm to
each side and a leg to each band), with the tree builder below its taps. Each
read clock has a trunk along its edge strip from the root gate to the centre
of its south and north register groups. The tree builder's skew bound is
0.3 ns with clusters of eight sinks.

Insertion and skew at register clock pins, slow corner, extracted, are given
below (scripts/clock_report.tcl).

==========  =======  =====  =====  =====  ======  ==========  ==========
Clock       Sinks    Min    Max    Mean   Skew    Insertion   Skew
                     (ns)   (ns)   (ns)   (ns)    limit (ns)  limit (ns)
==========  =======  =====  =====  =====  ======  ==========  ==========
clk_core    11,312   1.806  2.129  2.030  0.323   2.7         0.6
clk_rda     2,321    1.554  1.637  1.582  0.083   2.7         0.6
clk_rdb     2,321    1.325  1.389  1.345  0.064   2.7         0.6
clk_ring    236      1.066  1.091  1.077  0.025   2.7         0.6
==========  =======  =====  =====  =====  ======  ==========  ==========

In shift mode clk_scan reaches the four root muxes with mean arrivals of
2.48 to 2.62 ns.

Slack after routing, from the flow's own timing of the extracted layout, is
given below.

=========  ==========  ==========  ==========  ==========
Clock      Slow setup  Fast setup  Slow hold   Fast hold
=========  ==========  ==========  ==========  ==========
clk_core   +0.90       +3.59       +0.21       +0.10
clk_rda    +12.99      +12.89      +0.45       +0.15
clk_rdb    +13.10      +12.94      +0.46       +0.15
clk_ring   +14.59      +17.09      +0.45       +0.16
clk_scan   +26.47      +27.87      +0.21       +0.09
=========  ==========  ==========  ==========  ==========

Global routing left 6 gcell edges over their adjusted capacity, all with free
tracks. Detailed routing ended with 0 violations and 0 antenna violations.
Utilization after the trees and repair is 53% (1.655 mm2 of cells). The
layout takes about 3.5 minutes on eight threads, most of it in the clock
tree, global routing and the GDS merge.

Hold repair keeps a margin of 0.15 ns. At 0.1 ns sign-off read the SRAM data
inputs 52 ps below the flow and left 8 ps at the fast corner; at 0.15 ns it
finds 56 ps.
