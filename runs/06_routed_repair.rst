.. =============================================================================
.. 06_routed_repair.rst
.. Repair round on the routed database against an extraction
.. =============================================================================

=============================================
Run 06: Repair Round on the Routed Database
=============================================

1 Run
=====

Run 05 showed that every stage had repaired against the placement estimate of the wires. This round starts from
run 05's routed database (``make eco`` and ``make gds`` at eight threads, commit 8bec4ca). ``extract.tcl`` extracts
the routed wires with the kit's rules in a session of its own, ``eco.tcl`` repairs slew, capacitance, setup (with
0.3 ns of margin for the slow corner's RC, since the rules hold one nominal model) and hold against that SPEF, and
routes again only the 1,889 nets whose pins changed or moved. ``antenna.tcl`` then repairs the antennas of those
nets (64 diodes) in two rounds.

The first two attempts stopped in detailed routing::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(453.6, 489.09) end=(453.12, 501.9), layer Metal2 on net net575

The nets named were unchanged by the round. The extractor had rewritten the wires it read in the same session,
which is why extraction now runs apart and the database is not written back.

2 Result
========

The flow's figures on its nominal extraction are given in the following table. They are not sign-off figures.

=================================== ================ ================
figure                              before           after
=================================== ================ ================
setup, flow mode, slow              -1.265 ns        +0.124 ns
total negative setup slack          -49.016 ns       0.000 ns
hold, fast                          -0.131 ns        +0.050 ns
slew, capacitance, fanout misses    140, 284, 23     repaired
detailed route violations           \-               0
antenna violations                  33 nets          0
hold buffers, share of cell area    2.96%            3.47%
=================================== ================ ================

The project's checks on the new database gave clock insertion 3.801 ns in func and 4.105 ns in shift, skew 0.751 ns
at the slow corner (both still over their limits, since the round does not touch the tree), chain lengths 887 to
888 and utilization 56.95%.

Sign-off on this database (``signoff run --only slack,electrical,clocks,antenna,routing,placement``) disagreed
with the flow's extraction. Setup became worse and only hold and the electrical misses improved, in the tool's own
lines::

    fail setup/func/slow_1p08V_125C: -2.1163 ns (at least 0), u_core.u_regs.run_q/Q to
         u_core.g_lane[2].u_lane.step_reference_q[14]/D; 306 of 15369 endpoints miss, by 231.3 ns in all
    fail hold/func/fast_1p32V_m40C: -0.10196 ns (at least 0), u_core.g_lane[1].u_lane.u_cand.read_data_q[52]/Q to
         u_core.g_lane[1].u_lane.pending_q[52]/D; 2 of 14987 endpoints miss, by 0.1657 ns in all
    fail slew/func/slow_1p08V_125C: 84 pins over; worst u_core.g_lane[1].u_lane._10105_/B 3.706 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 123 pins over; worst load_slew20762/X 447.8 fF (at most 300)

The sign-off figures against run 05 are given in the following table.

=================================== ================ ================
figure                              run 05           run 06
=================================== ================ ================
setup, func, slow                   -1.843 ns        -2.116 ns
setup endpoints missed              211              306
hold, func, fast                    -0.051 ns        -0.102 ns
hold endpoints missed               47               2
hold, shift, fast                   -0.450 ns        -0.449 ns
slew misses, slow                   212              84
capacitance misses, slow            168              123
=================================== ================ ================

The flow's extraction and sign-off's differ by far more than the 11% of resistance that the margin allowed for, so
the round repaired the wrong paths. The finish stage therefore stays on run 05's routed database, and ``make eco``
builds this round on its own. The next round must repair against sign-off's own parasitics of each corner.

3 Not run
=========

The full sign-off run was made on run 05's GDS, not on this one. On this database only the checks listed above
were run. The GDS of this run was streamed with the fill script of commit 8bec4ca, which keeps later fill passes
off the tile edges; run 05's GDS used an earlier version of it.
