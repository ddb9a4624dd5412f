.. =============================================================================
.. 03_placement.rst
.. Placement with timing repair at four lanes
.. =============================================================================

==========================
Run 03: Placed Full Chip
==========================

1 Run
=====

The RTL of commit d52d14c went through synthesis, scan flop replacement, floorplan, power grid and placement with
timing repair (``make place`` at four threads). Timing was read in mode ``func`` at the slow corner (1.08 V,
125 C) with 5% OCV, 0.225 ns setup uncertainty, placement parasitics and ideal clocks, after the ``spi_miso``
multicycle of run 02 was added.

2 Result
========

The results are given in the following table, from the flow's ``place_summary.txt`` and a cell count on
``3_place.odb``.

======================================== ===================
figure                                   value
======================================== ===================
worst setup slack, func, slow            -0.616 ns
total negative slack, func, slow         -6.927 ns
worst hold slack, fast, before the tree  -0.309 ns
placed standard cells                    58,043
standard cell area                       876,232 um2
utilization (cells and macros of core)   55%
die                                      2,445 x 2,445 um
core                                     1,704.5 x 1,704.8 um
======================================== ===================

The worst endpoints are in the lanes' step-1 unit::

    u_core.g_lane[3].u_lane.low_q[19]     -0.62
    u_core.g_lane[3].u_lane.low_q[20]     -0.61
    u_core.g_lane[1].u_lane.state2_q[12]  -0.50
    u_core.g_lane[3].u_lane.low_q[16]     -0.41
    u_core.g_lane[1].u_lane.state2_q[10]  -0.39

The hold misses before the clock tree are the SRAM data inputs driven straight from the wrapper registers, which
hold repair after the tree covers.

3 Diagnosis
===========

Timing repair took the lanes' cost paths from -7.6 ns (run 02) to within the target, and the remaining paths are
the step-1 multiplier halves (``low_q``) and the saturation after it (``state2_q``). They miss the
issue's bound of -0.375 ns by 0.24 ns. The next change splits those paths in the RTL. The macros are placed as
the floorplan intends (four candidate tables R0 in the centre column, the capture buffers mirrored in the south
row, coefficient and sine/cosine tables turned R90 on the west edge, the duty table R270 on the east edge). The
lane fences were removed before legal placement, because repair buffers join no group, and the lanes' cells then
spread outside their bands (from 5% to 62% of each lane inside its band). Global routing has not been run.
