.. =============================================================================
.. 07_full_signoff_drc_lvs.rst
.. Full sign-off of run 05's layout to the DRC and LVS verdicts
.. =============================================================================

=================================================
Run 07: Full Sign-off to the DRC and LVS Verdicts
=================================================

1 Run
=====

Run 05's sign-off ended before its DRC and LVS decks did. Run 07 is ``signoff run signoff/blumenau_chip.toml -j 7
--record`` on run 05's routing (``5_route.odb`` of commit f234335), finished again with the seal ring and fill
scripts of commit 8bec4ca. It judged all five modes at the slow, typical and fast corners, with the kit's extra DRC
rules. The verdict was SIGNOFF OPEN, with routing, drc, slack, clocks and electrical open. The DRC check alone took
14,275 s, nearly four hours, most of it in two single-threaded decks of the extra rules (front-end rules and
latch-up).

2 DRC and LVS
=============

LVS passed, in the tool's own line::

    PASS  lvs          25 of 25 items passed, 2217 s

The DRC markers are given in the following table. The 949 Pad.fR markers, where the kit's bond pad meets its I/O
cell, lie inside black boxes and are not counted. The fill spacing markers of run 05 (2,895) were down to 39.

========== ====== =====================================================================================
rule       count  description and cause
========== ====== =====================================================================================
M2.j       1      Metal2 over the die 28.7% against at least 35%
M2Fil.h    9      Metal2 in 800 um windows of the core 20.2% to 23.6% against at least 25%
M3Fil.h    6      Metal3 in 800 um windows of the core 22.4% to 24.7%
M5Fil.h    1      Metal5 in one window 24.7%
M2Fil.b    21     fill squares closer than 0.42 um, corner to corner
M3Fil.b    4      as above
M4Fil.b    14     as above
========== ====== =====================================================================================

The tool's line::

    OPEN  drc          3 of 10 items passed, 14275 s
        fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (1228.50, 1228.50) in blumenau_chip

3 Other checks
==============

The timing, electrical, clock and routing results equal run 05's (setup -1.843 ns in func, mbist and jtag at the slow
corner, hold -0.051 ns at the fast corner and -0.450 ns in shift and capture). The gate-level simulation passed 24 of
24 items with the bench of commit 191ba6e. IR drop was 0.34% (4.1 mV), and the workload power 49.7 mW.

4 Diagnosis and fix
===================

The core's routing leaves gaps too narrow for the fill of that script, and the fill kept 0.8 um from every wire, so
Metal2 and Metal3 stayed under a quarter in the core. The spacing markers lie where two keep-outs meet corner to
corner, which cuts the fill area into pieces that touch at a point, so squares on both sides come closer than the
rule. The fill script now uses a 3.5 um grid at 4.0 um pitch in the core (4.5 um squares for Metal2), a clearance
that stays at 0.43 to 0.81 um, strips of 1 um along the routing direction, and a shrink of each fill piece by
0.21 um. On the layout of run 08 it gives 36.18% of Metal2 over the die, by its own summary. The extra rules were
not run on that fill (run 08).
