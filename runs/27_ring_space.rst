.. =============================================================================
.. 27_ring_space.rst
.. Core ring space for TM2.bR, clean run, record and sign-off
.. =============================================================================

================================================================
Run 27: Core Ring Space for TM2.bR
================================================================

1 Cause
=======

The VDD and VSS lines of the core ring are 10 um wide and ran 3.0 um apart all round the core. On TopMetal2, which
carries the ring's north and south sides, the kit's recommended rule TM2.bR asks at least 5.0 um of space beside a
line wider than 5.0 um where the two run side by side for more than 50 um. The GDS of commit b7e9270 broke it twice,
once along each of those sides, at (1228.08, 352.94) and (1228.08, 2104.06) um. The sign-off's DRC runs the kit's
rules without the recommended ones, so it did not show them.

Commit 31703f3 sets the ring's line space to 5.0 um on both layers. The ring then takes 6 + 10 + 5 + 10 = 31 um of
the 50 um between the core and the pad row, and the die, core and pads stay where they were.

2 Check
=======

The kit's deck holds TM2.bR in its TopMetal2 table, as a two-layer separation from the wide parts of TopMetal2 to all
of it. Run on drawn layouts with the kit's deck (``klayout -b -r ihp-sg13g2.drc``, table ``topmetal2``, the other
tables off, KLayout 0.30.8), a 10 um line 3 um beside a 4 um line over 120 um gave one marker, and two 10 um lines
3 um apart over 120 um gave none: a pair whose facing edges both lie on wide parts is skipped. That is the ring's
case, so the deck cannot judge it.

The project check ``wide_space`` (commit d837ad0, in ``make checks``) therefore measures the rule as the kit's table
states it, on the final GDS flattened: the space check of all TopMetal2 drawing (134/0) under 5.0 um with more than
50 um of projection, kept where either facing edge lies on a part wider than 5.0 um. It was seen to fail as
follows.

- ``make check-wide-space-test`` (``tests/checks/wide_space_test.py``) draws eight layouts with one line in a
  rotated subcell. The check failed on the five that break the rule (10 um beside 10 um at 3.0 and 4.99 um, 10 um
  beside 4 um at 3.0 um, 5.0 um beside 5.01 um at 3.0 um, 10 um beside 10 um over 50.1 um) and passed on the three
  that keep it (5.0 um space, a run of exactly 50 um, two 5.0 um lines at 3.0 um).
- On run 27's floorplan database, the grid stage rerun with the former 3.0 um space gave these two markers from the
  TopMetal2 shapes of the supply nets, and the grid of run 27 gave none::

      marker TM2.bR space 3.00 um between (350.08, 351.44) and (2106.08, 354.44) um, centre (1228.08, 352.94) um
      marker TM2.bR space 3.00 um between (350.08, 2102.56) and (2106.08, 2105.56) um, centre (1228.08, 2104.06) um
      wide_space: FAIL 2 markers of TM2.bR ..., 3 space pairs with such a run, 74 wide parts

On run 27's final GDS (pads, bond pads, seal ring and fill included)::

    wide_space: PASS 0 markers of TM2.bR (space 5 um beside TopMetal2 wider than 5 um, run over 50 um) in
    blumenau_chip, 1 space pairs with such a run, 175 wide parts, layout .../6_final.gds (3 s)

The one pair is two 2.0 um lines at 2.0 um over 103 um near (455, 1648) um, neither of them wide.

3 Run
=====

Run 27 is ``make signoff`` in a fresh clone of commit 31703f3, started at 11:05 UTC on 2026-12-26, at fourteen
threads, with nothing else on the machine but this check's short runs. The flow took 3,825 s: synthesis to grid
40 s, placement 528 s, stitching 85 s, clock tree 167 s, global route with repair 1,012 s, detailed route 756 s,
functional round 523 s, shift round 283 s, antenna stage 220 s, finish 172 s, and two extractions of 39 s.

The ring lies outside the core, but the stages after the grid did not repeat run 25's: the netlist is the same
(52,003 cells), while the global route stage's repair started from the same worst path with a slightly different
total (-1.135 ns, -53.5 ns against -53.6 ns, ``u_core.u_pwm.shadow_on_time_q[14]/D``). The functional round padded
881 of 951 leaves with 1,562 buffers and routed 7,265 nets again, the shift round 318, and the antenna stage needed
one round (27 nets, 54 diodes, then none). The chains are those of run 25: eight of 888 and 889 flip-flops (7,108)
with five lockup latches.

Its sign-off passed every check but ``record``::

    FAIL  record       21 of 22 items passed, 0 s
            fail excepted_endpoints: 35363, recorded as 35323 (within 0.02)
    SIGNOFF FAIL blumenau_chip (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The record takes the count of excepted endpoints exactly; timed endpoints rose by 20 (112,516) and excepted ones by
40. ``lock`` passed: the clone's parent folder holds the lock. Every project check of ``make checks`` passed (section
5).

4 Record
========

``signoff run signoff/blumenau_chip.toml -j 14 --only slack,electrical,clocks,power,size,routing,exceptions,
constrained,placement,structure,goals,parasitics,corners,ir,sdc,bench,record --record`` on run 27's databases took
453 s, passed every check that it ran, and wrote ``runs/signoff.csv`` (commit 6368d9e). The following table gives
run 25 and run 27.

=================================== ==================== ====================
figure                              run 25               run 27
=================================== ==================== ====================
synthesized cells                   52,003               52,003
scan flip-flops, chain lengths      7,108, 888 to 889    7,108, 888 to 889
leaves padded in the round          832 of 951           881 of 951
buffers added by leaf padding       1,678                1,562
nets routed in the functional round 7,596                7,265
nets routed in the shift round      267                  318
antenna rounds                      1                    1
setup slack, slow                   +0.274 ns            +0.239 ns
hold slack, fast                    +0.039 ns            +0.065 ns
CLK insertion from the port, slow   3.175 ns             3.189 ns
skew within clk, slow / fast        0.421 / 0.312 ns     0.473 / 0.422 ns
hold buffers, share of cell area    4.08%                4.04%
utilization, final                  60.33%               60.26%
strict antenna, worst ratio         200.4                213.2
cell area                           1,069,110 um2        1,066,920 um2
wire length                         4.722 m              4.715 m
power, sustained window             97.40 mW             96.70 mW
static IR drop, VDD / VSS           0.63% / 0.45%        0.63% / 0.46%
timed / excepted endpoints          112,496 / 35,323     112,516 / 35,363
=================================== ==================== ====================

The latest ``clk`` sink is the TAP's ``start_level_q`` in shift and capture (3.189 ns, on the inverted branch),
0.311 ns inside the 3.5 ns limit; in the other modes it is lane 3's ``reference_q[21]`` (3.138 ns). Skew at the
fast corner rose by 0.110 ns, to 0.422 ns of the 0.6 ns allowed, between lane 3's ``reference_q[21]`` and
``base_next_q[7]``.

5 Sign-off
==========

The clone was then advanced to commit 6368d9e, which adds the record, the ``wide_space`` check and its test, and
the ring space to Integration 1.3. ``make gds`` there rebuilt nothing, and ``make signoff`` (sign-off run at eleven
jobs, the project checks beside it at four threads) gave, in 2,556 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  gatesim      24 of 24 items passed, 786 s
    PASS  mutants      2 of 2 items passed, 927 s
    PASS  lvs          25 of 25 items passed, 1409 s
    PASS  drc          3 of 3 items passed, 2548 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS blumenau_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Mutants caught 29 of 30 (survivor 3 as before) and control mutants 20 of 20; DRC ran 863 KLayout rules and left 949
``Pad.fR`` markers inside the kit's pad cells uncounted, as in runs 17, 23 and 25. Every project check of ``make
checks`` passed, in 1,261 s: 8 chains of 888 to 889 flip-flops (7,108) with 5 lockup latches, scan shift for 1,842
cycles, netlist MBIST 9 of 9 macros with the stuck bit reported alone, ``xprop`` 22 outputs, insertion 3.189 ns,
skew 0.473 ns slow and 0.422 ns fast, hold buffers 4.04% of cell area, utilization 60.26%, no signal shape off
Metal1 to Metal5, the strict antenna deck with 10 markers on 2 gates, worst ratio 213.2 against the 220 allowed, and
``wide_space`` with no marker. The first sign-off of run 27 had given the same project checks without
``wide_space``, which was run on its GDS by hand with the same result.

``make views`` on run 27's build wrote all 17 views in 93 s at four threads.
