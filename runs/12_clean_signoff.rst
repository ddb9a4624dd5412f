.. =============================================================================
.. 12_clean_signoff.rst
.. Second make signoff from a clean checkout
.. =============================================================================

=====================================
Run 12: Second Clean ``make signoff``
=====================================

1 Cause
=======

Run 11 missed hold behind a clock branch that had lost its wide rule, the slew at eight SRAM table inputs, the skew
within ``clk`` and the record. Commits 6b27b7c to 528b4b4 fixed the first three (runs, run 11), and commit 2aa068d
wrote the record again. Run 12 is ``make signoff`` on a clean clone of commit 2aa068d, in an empty build folder.

Two earlier starts of this run, at commits 6b27b7c and 930f08a, were stopped in placement when a test of the shift
round on run 11's database showed that ``repair_design`` left the slow table inputs as they were.

2 Record reference
==================

The record was written before the run by ``signoff run --only ... --record`` on a database built by the repair
rounds of commit 528b4b4 from run 11's routed database, on the grounds that the stages before them had the same
inputs. That did not hold. Synthesis of the same inputs gave the same cell counts with other internal net names in
runs 11 and 12 (``1_synth.v`` differs from line 52,860 on), and with them a different placement. Two runs of
``yosys`` under ``setarch -R`` in one folder gave the same netlist, and runs in different folders did not. Run 12's
functional round then padded 608 leaves with 1,050 buffers, against 946 leaves and 2,702 buffers on run 11's routing,
and its power fell below the record's.

3 Stage times
=============

The stage times, from the ``elapsed_seconds`` line of each log, are given in the following table. The machine ran
nothing else during the flow. The sign-off run and the project's checks ran side by side after it.

=================================== ============ ===================================================
stage                               time         note
=================================== ============ ===================================================
synthesis, scan, floorplan, grid    49 s
placement                           582 s
scan stitching                      87 s
clock tree                          170 s
global route with repair            615 s        no overflow (Metal2 36.6%, Metal3 34.6%)
detailed route                      1,245 s      clean
functional repair round             881 s        5,606 nets routed again
shift repair round                  359 s        1,460 nets routed again
antenna rounds                      327 s        15 nets, then none
finish                              175 s
flow total                          4,538 s
sign-off run, checks beside it      2,865 s      DRC with the extra rules 2,859 s of it; checks 1,453 s
``make signoff`` in all             7,404 s
=================================== ============ ===================================================

4 Results
=========

The sign-off run (full configuration, the kit's extra rules included) gave SIGNOFF FAIL with 27 checks passed, failing ``clocks`` and ``record``. The results are given in
the following table against run 11.

============================== ======================================= =============================================
check                          run 11                                  run 12
============================== ======================================= =============================================
setup, slow                    +0.109 ns                               +0.259 ns
hold, fast                     -0.155 ns, 4 endpoints in every mode    +0.040 ns
slew and capacitance           8 SRAM inputs, worst 1.554 ns           met
clock-pin slew, typical        met                                     151.04 ps on 3 SPI register clock pins
                                                                       against 150 ps
DRC, extra rules included      clean                                   clean
LVS, antenna, IR               pass                                    pass, LVS 25 of 25
power                          59.4 mW                                 52.52 mW
record                         fails                                   fails: power 52.52 mW against 59.42 mW, cell area and excepted endpoints also outside 2%
============================== ======================================= =============================================

Every project check passed, as given in the following table.

============================== =====================================================================================
check                          result
============================== =====================================================================================
clock_insertion                2.579 ns at the slow corner, from the ``clk`` port, in every mode
clock_skew                     0.306 ns slow, 0.271 ns fast
chain_lengths, scan_shift      8 chains of 887 to 888 flip-flops, shifted 1,840 cycles through the pads
mbist_netlist                  9 of 9 macros pass; with a stuck bit in the duty table, index 6 fails alone
xprop, signal_layers           pass
hold_share, utilization        3.79%; 53.16% at the floorplan, 59.85% final
strict_antenna                 12 markers on 2 gates, worst ratio 202.2, none over 220
============================== =====================================================================================

5 Clock-pin slew
================

The three pins are SPI registers on a net of the ``spi_sck`` tree that its ``sg13g2_buf_16`` drives over 0.22 pF of
wire, 1.1 mm away, at 0.192 ns of slew at the slow corner::

    LOAD u_core.u_spi.shift_q[24]/CLK 0.191613
    LOAD clkbuf_5_0__f_u_core.sck/X 0.104637

The shift round now gives the register clock pins of one net whose routed slew passes 0.17 ns at the slow corner a
leaf buffer at their middle (commit 1f6dc93). That round, with the antenna round and finish stage after it, was run
on run 12's functional round database, and ``signoff run --only clocks,slack,electrical,antenna,routing`` passed all
five on it (43 of 43 clock items). A clean run has not judged it.
