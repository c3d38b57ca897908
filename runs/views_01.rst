.. ============================================================================
.. views_01.rst  -  hand-off views of the final layout
.. ============================================================================

##################################
Run views_01: Hand-off Views
##################################

=============
1  The Run
=============

``make views`` was run on the layout of sign-off run signoff_02 (commit
0421ccc, made from a clean checkout). It copies the merged GDS, extracts the
SPEF from the final DEF with the platform's rules, writes the LEF abstract and
the netlist, writes one timing model per corner in a session with only that
corner loaded, writes the func and shift constraints, and runs the views
check. The whole target took 2 min 56 s at four threads.

=============
2  Results
=============

Every item of the views check passed. Its report reads:

.. code-block:: text

   PASS  netlist_ports              29 ports, 341 bits
   PASS  lef_ports                  29 ports agree
   PASS  liberty_fast_ports         29 ports agree
   PASS  liberty_fast_conditions    fast_1p32V_m40C, 1.32 V, -40 C
   PASS  spef_slow                  design dibang_rwv, 82736 nets, 885.9 pF
   PASS  spef_scale                 capacitance against typical: slow 1.120, typ 1.000, fast 0.880
   PASS  clock_to_output            67 arcs; largest fast/slow 0.48 (scan_out[5] from clk_core, 2.322 against 4.813 ns)
   PASS  gds                        top cells dibang_rwv; SRAM layout merged
   PASS  views build/views

A few figures of the timing models are listed below. Clock-to-output is given
at zero clock slew and the smallest load, setup and hold at zero slews.

=====================================  ======  =======  ======
Figure (ns)                            Slow    Typical  Fast
=====================================  ======  =======  ======
``fmt_rec_valid`` clock-to-output      2.855   1.793    1.205
``fmt_ref_valid`` setup to clk_core    0.213   0.020    -0.077
``fmt_ref_valid`` hold to clk_core     1.473   n/a      0.653
Mean clk_core arrival                  2.223   1.410    0.958
=====================================  ======  =======  ======

The same target on the earlier release layout (commit bdb61c6) also passed
every item.

==================
3  The Bad Input
==================

``make views-case`` drops ``scan_out[15]`` from the LEF and puts the slow
model in place of the fast one. The check failed on ``lef_ports``,
``liberty_fast_conditions`` and ``clock_to_output`` (67 of 67 arcs equal) and
passed the rest, so the case passed.

=====================
4  Not Checked
=====================

The LEF pin shapes are not compared with the DEF, and the models' timing is
not compared with the sign-off timing. The models cover the func mode only.
Every model log carries a warning that exceptions with ``-to`` (bounds on
outputs that no register samples) are left out, so the model can be tighter
than sign-off there. The views are not built in CI, which stops at placement.
