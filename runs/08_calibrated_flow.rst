.. =============================================================================
.. 08_calibrated_flow.rst
.. Flow on a wire model matched to the extraction, with leaf balance
.. =============================================================================

=================================================
Run 08: Wire Model, Repair Limit and Leaf Balance
=================================================

1 Cause
=======

Run 05 repaired every stage against OpenROAD's parasitics estimate, which sign-off's extraction then beat by 1.8 ns.
On run 05's routed database the estimate and the extraction were compared net by net (one net in 25, 2,342 nets).
Nets under 5 fF matched, and nets estimated above 0.1 pF extracted 1.46 times their estimate (median). The worst
path of run 05 ran through a ``sg13g2_buf_2`` driving 418 fF and a ``sg13g2_buf_1`` driving 295 fF, with transitions
of 1.1 to 1.9 ns. Repair had left them, since the kit's transition limit at the slow corner is 2.5 ns and its
margin of 20% allowed 2.0 ns.

2 Changes
=========

The changes are given in the following table (commit 2f0c342 and a9fb0c9).

=============================== ==================================================================================
change                          where
=============================== ==================================================================================
metal RC scaled for every       ``setup.tcl`` (``wire_cap_scale`` 1.40 slow and 1.10 fast, ``wire_res_scale`` 1.20),
estimate                        ``procs.tcl`` (``scale_wire_rc``)
repair transition 0.75 ns       ``constraints/flow.sdc``, read by the flow only
setup margin 0.10 ns            clock tree and global route
shift hold margin 0.15 ns       the shift-mode pass after the clock tree
leaf balance in the tree        ``pad_early_leaves``: delay buffers in front of leaves over 0.25 ns early
global-route adjustment         Metal2 0.55 and Metal3 0.40, from 0.65 and 0.50
ECO rounds                      functional repair, then shift-mode hold, each on a fresh extraction scaled as
                                sign-off scales it; not yet feeding the finish stage
fill                            denser core grid, larger Metal2 squares, pieces shrunk by 0.21 um (run 07)
=============================== ==================================================================================

3 Judged at each stage
======================

With the 0.75 ns limit, placement inserted 6,523 buffers in 3,034 nets and the design area grew by 2.5% to
1,634,874 um2 (56% of the core). The global route of the stock adjustments had not cleared its overflow after 42
extra iterations, so it was stopped. On the same clock-tree database, 0.55 on Metal2 and 0.40 on Metal3 converged
after 12 extra iterations with no overflow (Metal2 37.0%, Metal3 34.9%).

Two trees were built on the placed database and compared on the estimate, as given in the following table. A buffer
distance of 400 um saved 0.1 ns of insertion but raised skew, and the leaf balance halved skew without adding
insertion, for 669 buffers.

============================== ============ ============ ============ ==========================================
tree                           insertion    skew         setup        clock buffers
============================== ============ ============ ============ ==========================================
200 um, no leaf balance        3.199 ns     0.525 ns     +0.053 ns    1,409 (42,914 um2)
400 um, no leaf balance        3.098 ns     0.606 ns     +0.060 ns    1,315
200 um, leaf balance (kept)    3.199 ns     0.266 ns     +0.043 ns    2,078 (52,625 um2)
============================== ============ ============ ============ ==========================================

Global route with repair then read setup -0.419 ns (TNS -0.941 ns) and hold -0.109 ns on the scaled estimate.
Detailed route ended with 0 violations and 0 antenna violations after one antenna round, and the estimate read
-0.057 ns of setup and +0.113 ns of hold. Stage times at eight threads: synthesis 69 s, placement 1,163 s,
stitching 161 s, clock tree 428 s, global route 1,922 s, detailed route with the antenna round about 2,820 s and
finish 438 s.

4 Sign-off of the routed database
=================================

``signoff run --only slack,electrical,clocks -D final=5_route`` (build/signoff/run08_route) gave the results in the
following table against run 05.

=============================== ============================== ==============================================
figure                          run 05                         run 08
=============================== ============================== ==============================================
setup, func, slow               -1.843 ns, 211 endpoints       +0.260 ns
hold, func, fast                -0.051 ns, 47 endpoints        met
hold, shift and capture, fast   -0.450 ns, 144 endpoints       -0.212 ns, 22 endpoints (``jtag_tms`` into the TAP)
slew misses, slow               212 pins                       0
capacitance misses, slow        168 pins                       2 SRAM outputs (76.5 fF against 64 fF)
clock-pin slew, typical         192.5 ps on 6 pins             194.7 ps on 4 pins
=============================== ============================== ==============================================

The project's clock checks on the same database read 3.746 ns of insertion in func (3.977 ns in shift) and
0.711 ns of skew at the slow corner (0.571 ns fast), against 3.805, 4.104, 0.752 and 0.651 ns in run 05. The leaf
balance held on the estimate but not after routing.

5 Full sign-off
===============

``signoff run signoff/blumenau_chip.main_rules.toml -j 8`` (build/signoff/run08) judged the filled GDS in all five
modes without the kit's extra DRC rules. Timing, electrical and clock results equal those of section 4. The
verdict, in the tool's own lines::

    PASS  lvs          25 of 25 items passed, 2134 s
    FAIL  drc          3 of 4 items passed, 2299 s
        fail pending/*: nothing fails under the pending row blumenau_chip:drc: remove the row
        note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    FAIL  record       13 of 19 items passed, 0 s
    SIGNOFF FAIL blumenau_chip (not signed off): 24 passed; failed: drc, record; open: routing, slack, clocks, electrical

The main rules and the density rules found no marker, so the fill now meets M2.j and every window rule. The DRC
failure was the stale pending row, which is removed. The record check compared run 08 with the figures that run 07
had written to ``runs/signoff.csv``, and that file is removed until a full run writes it again. Gate-level
simulation passed 24 of 24 items, mutants 27 of 30, coverage 99.9% of lines and 99.5% of branches, and IR drop
0.35% on VDD and 0.28% on VSS. Workload power was 52.0 mW and the cell area 1,051,500 um2 beside 707,549 um2 of
macros.

The project's checks (``make checks``) passed chain lengths (887 to 888), scan shift, netlist MBIST, four-state
outputs, hold buffers (3,080, 4.79% of the cell area) and utilization (53.18% at the floorplan, 59.73% at the end).
Insertion and skew failed as given in section 4.

6 Not done
==========

The ECO rounds ran outside the finish stage. The functional round found nothing to repair in setup (+0.230 ns on the
extraction, with the flow's constraints) and repaired hold to +0.050 ns on 693 rerouted nets. The shift round
repaired the shift-mode hold from -0.236 ns on the extraction to +0.051 ns on 5_4_shift.odb, and its detailed
route ended with 0 violations. ``signoff run --only slack,electrical,clocks -D final=5_4_shift``
(build/signoff/run08_shift) then found every setup and hold item met in all five modes, with the two SRAM output
misses gone and one new capacitance miss at a repair buffer (``wire33382/X``, 328.1 fF against 300 fF). The
clock-pin slew miss stayed (194.8 ps on 4 pins). The antenna round after the two rounds took 2,795 s and left one
net violation. The finish stage now reads that round's database, but no GDS of it has been judged.
