.. ============================================================================
.. place_04.rst  -  first placement on the designed floorplan
.. ============================================================================

#############################################
Run place_04: First Placement at 120 MHz
#############################################

The synthesized netlist of run synth_01 was placed on the designed floorplan:
core 2,874.72 x 1,916.46 um (1.50:1, 5.51 mm2), sized for 52% from the
synthesized cell area plus 20%, with the eight SRAMs in two columns 150 um in
from the west and east edges and 20 um keep-outs on their pin edges. Scan
flops were swapped in after the floorplan and 16 chains stitched by location
after the first global placement.

.. image:: img/place_04.png
   :width: 480

Timing was read at the slow corner with ideal clocks, scan flops, 5% derates
and the setup uncertainty in. The figures are given below.

============  =========  =========  =========
Clock         WNS (ns)   TNS (ns)   Failing
============  =========  =========  =========
clk_core      -0.40      -0.94      4
clk_rda       +11.59     0          0
clk_rdb       +11.81     0          0
clk_ring      +15.30     0          0
recovery      +1.76      0          0
============  =========  =========  =========

Utilization as placed was 52.6%. Hold before the tree failed only at the SRAM
data and address inputs (-0.61 ns slow, -0.25 ns fast, about 490 endpoints),
which the hold repair after the tree is meant to take.

The worst setup path was the peak FIFO occupancy, a serial maximum over eight
lanes in one cycle, 32 cells deep:

.. code-block:: text

   Startpoint: u_core_regs.fill_a_q[11]$_DFF_PP0_
   Endpoint: u_core_regs.largest_a_q[0]$_DFF_PP0_
                                       -0.397   slack (VIOLATED)

The maximum was rebuilt as a registered tree of pair maxima (RTL commit
"Take the peak FIFO occupancy through a registered maximum tree"). The
register value is a peak, so one more cycle of delay changes nothing that the
interface states. The next run on the same floorplan (place_cg_04, which also
carries the clock gates) placed clk_core at +0.64 ns.

The core reset leaves one release register through 27 buffers (5.98 ns to
the farthest reset pin) and meets recovery by 1.76 ns as placed.
