.. =============================================================================
.. 05_first_full_pass.rst
.. Scan, clock tree, routing, fill and the first full sign-off
.. =============================================================================

===================================================
Run 05: Scan, Clock Tree, Routing and Full Sign-off
===================================================

1 Run
=====

The RTL of commit 8ec314a (the frozen RTL, with the eight chain-end buffers) went through every stage at eight
threads: synthesis 63 s, scan replacement 5 s, floorplan 9 s, power grid 5 s, placement 634 s, stitching 181 s,
clock tree 311 s, global route with repair 1,272 s, detailed route with two antenna rounds 2,997 s and finish
(netlist, DEF, GDS, seal ring and fill) 174 s. The flow repairs against ``constraints/flow.sdc``, which is the
functional set with ``test_mode`` and scan enable left free. Then ``signoff run signoff/blumenau_chip.toml -j 12``
judged the filled GDS in all five modes at the slow, typical and fast corners, and ``make checks`` ran the
project's own scripts on the same database.

2 Flow figures
==============

The flow's own figures, each read with the parasitics estimate of its stage, are given in the following table.

=================================== ================= =====================================================
figure                              value             stage
=================================== ================= =====================================================
scan flops in chains                7,103             stitch (the scan-mode bit is left out)
chains, flops each                  8, 887 to 888     stitch
lockup latches                      5                 stitch (sck and tck trees, tck falling edge)
setup, flow mode, slow              -0.588 ns         stitch, ideal clocks
setup, flow mode, slow              +0.023 ns         clock tree
hold, fast                          +0.050 ns         clock tree, after the shift-mode pass
clock insertion, rising edges       2.48 to 2.78 ns   clock tree, slow
skew within clk                     0.293 ns          clock tree, slow
clock buffers                       1,442             clock tree
global route overflow               0                 Metal2 37.8%, Metal3 35.6%, Metal4 17.6%, Metal5 18.8%
setup and hold at global route      -0.338, -0.155 ns global route, after repair
detailed route violations           0                 409 diodes, 380 at global route and 29 after it
antenna violations                  0                 after detailed routing
setup and hold after routing        +0.269, +0.041 ns placement estimate on the routed netlist
=================================== ================= =====================================================

The tool's lines at the end of detailed routing::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

3 Sign-off
==========

The sign-off verdict and the failing checks, in the tool's own lines::

    FAIL  electrical   26 of 46 items passed
        fail slew/func/slow_1p08V_125C: 212 pins over; worst u_core.g_lane[3].u_lane._9441_/B 3.654 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 168 pins over; worst u_core.u_frontend.base1_q[15]/Q 453.8 fF (at most 300)
    FAIL  slack        87 of 99 items passed
        fail setup/func/slow_1p08V_125C: -1.8431 ns (at least 0), u_core.u_frontend.bcast_valid_q/Q to
             u_core.g_lane[3].u_lane.u_gate.u_cell/GATE; 211 of 15369 endpoints miss, by 126.1 ns in all
        fail hold/func/fast_1p32V_m40C: -0.050513 ns (at least 0), u_core.g_lane[3].u_lane.score_c1_q[3]/Q to
             u_core.g_lane[2].u_lane.min_index_q[3]/SCD; 47 of 14987 endpoints miss, by 0.7047 ns in all
        fail hold/shift/fast_1p32V_m40C: -0.45001 ns (at least 0), jtag_tms to u_core.u_tap.state_q[2]/D;
             144 of 15348 endpoints miss, by 14.03 ns in all
    FAIL  gatesim      23 of 24 items passed
        fail final/test=jtag: ... ERROR 34245.0 ns: jtag_tdo changed to 0 away from a falling jtag_tck edge
    FAIL  clocks       38 of 43 items passed
        fail slew/func/typ_1p20V_25C: 192.52 ps (at most 150), u_core.u_spi.held_data_q[47]/CLK; 6 of 7109 pins over
    FAIL  routing      5 of 6 items passed
        fail top_layer: 54 nets above Metal5: adc_convst on TopMetal2 at 105.000 363.000 um, ...

The layout checks placement, macros, grid, antenna and parasitics passed, as did lock, design, size, structure,
bench, coverage, mutants (27 of 30), equiv, crossings, corners, constrained, sdc, exceptions and ir (0.34% on VDD
and 0.26% on VSS). The DRC and LVS decks were still running when this record was written. Their reports so far,
counted from the tool's marker databases, are given in the following table. The bond-pad markers (Pad.fR) come
from the kit's bond pad against its I/O cell. The fill markers come from the fill script of that run, which has
since changed (run 06).

=================== ====================================================================================
deck                markers so far
=================== ====================================================================================
main (back end)     Pad.fR on Metal2 to TopMetal2 949, M3Fil.a2 1
density             M2Fil.h 9, M3Fil.h 6, M5Fil.h 1, M2.j 1
fill spacing        M1Fil.b 1,334, M2Fil.b 336, M3Fil.b 237, M4Fil.b 396, M5Fil.b 292, M3Fil.a1 6, M5Fil.a1 1
front end, wells    none
other extra rules   two decks still running; LVS extraction still running
=================== ====================================================================================

4 Own checks
============

The project's scripts (``make checks``) on the same database gave the results in the following table.

=================== ======== ================================================================================
check               result   figures
=================== ======== ================================================================================
chain_lengths       PASS     8 chains of 887 to 888 flops, 5 lockup latches, every scan flop in one chain
scan_shift          PASS     1,840 cycles at 40 ns, each output delayed by exactly its chain's flop count
mbist_netlist       PASS     done, pass, fail mask 0, every macro written and read 1,280 times
xprop               PASS     22 control outputs known from 100 ns to 10.1 us after reset
clock_insertion     FAIL     3.805 ns func, mbist, jtag slow; 4.104 ns shift slow; at most 2.140 ns fast
clock_skew          FAIL     0.752 ns slow, 0.651 ns fast
hold_share          PASS     1,722 hold buffers, 2.96% of standard-cell area
utilization         PASS     53.18% at the floorplan, 56.74% at the end
=================== ======== ================================================================================

5 Diagnosis
===========

Every stage from placement to routing repaired against OpenROAD's parasitics estimate, and the extracted wires of
the routed layout are much slower. The estimate read +0.269 ns of setup slack on the routed netlist, the
extraction -1.843 ns. The worst paths are long wires between columns: the front end's broadcast valid bit to the
clock gate of lane 3, and the lane 3 adder trees. The same wires give the slew and capacitance misses, which
repair never saw. The clock tree, built and balanced against the estimate, lost about 1 ns of insertion and its
skew grew from 0.29 ns to 0.75 ns. Insertion counts from the ``clk`` port and holds the board driver's 0.30 ns and
the input pad's 0.22 ns.

The shift and capture hold misses are the TAP inputs in scan mode, where ``jtag_tms`` and ``jtag_tdi`` have a
minimum input delay of 0 ns against ``clk`` and the TAP registers lie 2.7 ns down the tree. The shift-mode hold pass
after the clock tree repaired data paths between registers only.

The gate-level jtag run failed because the bench kept judging ``jtag_tdo`` and the SRAM models' access rule in
scan mode, where the stitched chains shift random data on ``clk``. The bench now arms those checks only outside
scan mode and after both resets (commit 191ba6e), and ``signoff run --only gatesim`` then passed 24 of 24 items.

The routing miss is the 54 signal ports, whose pins are the bond pads' 70 um openings on TopMetal2. No signal wire
is routed above Metal5.

6 Next
======

A repair round on the routed database against an extraction of its wires (``flow/blumenau_chip/eco.tcl``) reached
+0.124 ns of setup at the nominal extraction with 0.3 ns of margin and closed hold, but its detailed route stopped
on wires left at moved pins::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(453.6, 489.09) end=(453.12, 501.9), layer Metal2 on net net575

The clock tree needs upper-layer routing or a wire model that matches the extraction, so that its balance holds
after routing. Hold in shift needs a pass that includes the port paths.
