.. ============================================================================
.. lead03.rst  -  wider branch search for the SRAM clock lead
.. ============================================================================

##############################################################
Runs lead01 to lead03: Wider Branch Search for the SRAM Lead
##############################################################

=============
1  The Runs
=============

The SRAM clock pins are hung on the clock tree after it is built, each on a
branch whose arrival lies near the planned lead before its earliest capture
register (specification, section 8.4). On the layout of commit f5d1fad the
routed leads of banks 0, 2, 5 and 6 were 0.303 to 0.315 ns, over the planned
0.2 to 0.3 ns. The branches above the capture registers lie about 0.15 ns
apart, and run signoff_20a had found no branch or buffered branch among them
inside the window.

Three layouts were made from the tree stage of that commit's placement, each
with a copy of the post-tree script that was not committed:

- lead01 searched the branches above every register of the same clocks
  within 200 um of the SRAM clock pin, as well as those above its own
  captures, and hung and timed each candidate in turn until one lay within
  0.03 ns of a 0.25 ns goal.
- lead02 was lead01 with every trial printed.
- lead03 added buffered options (drive 1, 2, 4 and 8, placed beyond the pin
  edge's keep-out) when no direct branch came within 0.025 ns, and aimed at
  0.235 ns, because routing had added 0.006 to 0.028 ns to the leads of the
  tree's estimate.

.. image:: img/lead03.png

=============
2  Results
=============

Most branches near an SRAM drive eight sinks already, so they have no free
slot under the fanout limit of 8. Bank 0 had three candidates. The trials of
bank 0 in lead03 show the gap in the options:

.. code-block:: text

   trial on clknet_leaf_4_clock_tap_south_west_2_clock, lead 0.304 ns
   trial on clknet_leaf_5_clock_tap_south_west_2_clock, lead 0.308 ns
   trial on clknet_leaf_0_clock_tap_south_west_2_clock, lead 0.483 ns
   trial on clknet_leaf_0_clock_tap_south_west_2_clock behind sg13g2_buf_4, lead 0.317 ns
   trial on clknet_leaf_5_clock_tap_south_west_2_clock behind sg13g2_buf_8, lead 0.194 ns
   trial on clknet_leaf_4_clock_tap_south_west_2_clock behind sg13g2_buf_2, lead 0.186 ns

The routed leads of the clock report (func mode, slow corner, extracted) are
given in the following table, in ns, for the committed script and the two
searches.

======  ===================  ======  ======
Bank    Committed (f5d1fad)  lead02  lead03
======  ===================  ======  ======
0       0.307                0.309   0.188
1       0.228                0.234   0.227
2       0.303                0.303   0.302
3       0.293                0.293   0.293
4       0.290                0.287   0.282
5       0.313                0.298   0.194
6       0.315                0.302   0.190
7       0.275                0.278   0.277
Misses  4                    3       4
======  ===================  ======  ======

The SRAM reads' worst setup slack was +0.232, +0.238 and +0.193 ns at the
slow corner. With buffers the leads fall below the window, because a buffer
costs 0.13 to 0.17 ns and the branches one level up lead by 0.42 to 0.48 ns.

========================
3  Decision and Open
========================

The wider search leaves three or four banks outside the window, as the
committed script does, and its buffered options cost the SRAM reads 0.04 ns
of slack. The committed script therefore stays, and the miss is listed. The
clock report's
``sram_lead`` check is named in ``CLOCK_LISTED_MISSES`` of the Makefile, so
that the layout goes on to sign-off with the miss printed. The miss is up to
0.015 ns over the plan, with the SRAM clocked early, which gives the SRAM
read more time and takes as much from the setup of the SRAM's inputs and
the hold of its read, both of which sign-off judges. A finer delay, such
as a second buffer or a delay cell on an upper branch, was not tried.
