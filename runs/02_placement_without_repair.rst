.. =============================================================================
.. 02_placement_without_repair.rst
.. First placement, without timing repair
.. =============================================================================

======================================
Run 02: First Placement Without Repair
======================================

1 Run
=====

The first placement ran global placement, design repair (slew, capacitance and fanout) and legal placement, with
no timing repair. Timing was read in mode ``func`` at the slow corner with placement parasitics and ideal clocks.

2 Result
========

The flow's summary file printed a worst setup slack of ``-0.000``, because the timer returns seconds and the script
formatted them as nanoseconds. The path report of the same run shows the real figure::

    Endpoint: u_core.g_lane[0].u_lane.cost2_q[46]
    ...
                                    -14.53   data arrival time
                                     -7.61   slack (VIOLATED)

A per-unit sort of all endpoints gave the following worst slacks.

============================ ================== ===========
unit                         worst slack (ns)   endpoints
============================ ================== ===========
lane 0                       -7.61              208
lane 1                       -5.90              184
lane 2                       -4.42              296
lane 3                       -3.92              51
``spi_miso``                 -2.79              1
duty solver                  -1.78              28
PWM                          -0.14              2
============================ ================== ===========

3 Diagnosis and fix
===================

The lane paths run from the squared errors through the weight product and two 26-bit sums into the cost registers,
through chains of ``sg13g2_buf_1`` placement buffers with slews near 1 ns. The spread between the four identical
lanes shows that much of it is buffering and wire, not logic depth. The flow now runs ``repair_timing`` after
global placement, and its summary converts the slack to nanoseconds. The ``spi_miso`` endpoint is the output enable
driven from ``spi_cs_n`` through the pads alone (18 ns in plus 20 ns out of 40 ns), which the master first samples
40 periods after ``spi_cs_n`` falls. It now has a two-period multicycle with that reason in the SPI constraints.
