.. =============================================================================
.. 04_placement_repipelined.rst
.. Placement after re-pipelining the lanes and the duty solver
.. =============================================================================

========================================
Run 04: Placement After Re-pipelining
========================================

1 Run
=====

The RTL of commit 42af6ea (lanes and duty solver re-pipelined after run 03) went through the same flow as run 03
(``make place`` at eight threads: synthesis 76 s, scan replacement 5 s, floorplan 16 s, power grid 6 s,
placement 807 s). Timing is mode ``func`` at the slow corner with 5% OCV, 0.225 ns setup uncertainty,
placement parasitics and ideal clocks.

2 Result
========

The results against run 03 are given in the following table.

======================================== ================ ================
figure                                   run 03           run 04
======================================== ================ ================
worst setup slack, func, slow            -0.616 ns        +0.639 ns
total negative slack, func, slow         -6.927 ns        0.000 ns
worst hold slack, fast, before the tree  -0.309 ns        -0.310 ns
synthesized cells (core)                 not recorded     51,820
flip-flops                               not recorded     7,104
placed standard cells                    58,043           54,866
standard cell area                       876,232 um2      876,958 um2
utilization                              55%              54%
======================================== ================ ================

The worst setup endpoints are now outside the lanes::

    u_core.u_pwm.shadow_level_q[1]          0.64
    u_core.u_pwm.shadow_level_q[5]          0.66
    u_core.u_frontend.partial_low_q[23]     0.69
    u_core.u_frontend.partial_high_q[24]    0.70

3 Diagnosis
===========

Applying the weight as gated rows a stage after the squares, registering broadcast values locally a cycle ahead,
and feeding the duty solver's multipliers from registers removed every lane and duty solver path from the top of
the list, and timing repair then had far less to do (3,000 fewer placed cells). The hold misses before the tree are
the SRAM data inputs, as in run 03, and are left to hold repair after the clock tree. The lane fences are still
removed before legal placement, so 4% to 53% of each lane's cells lie inside its band.

4 Checks on this database
=========================

The floorplan check (``make check-floorplan``) passed its 32 checks on this run's ``3_place.odb``. On a copy with
the duty table turned to R0 and unfixed it failed with 8 misses, among them::

    FAIL u_core.u_duty.u_table.g_macro.u_macro pins face south, not west (R0)
    FAIL u_core.u_duty.u_table.g_macro.u_macro is not fixed (PLACED)
    FAIL u_core.u_duty.u_table.g_macro.u_macro lies outside the core
    check_floorplan: 8 misses in /tmp/bad_place.odb

``signoff run --early`` on this run's ``3_place.odb`` passed its constrained, sdc and exceptions checks in all five
modes (SIGNOFF PARTIAL, as every early run ends).
