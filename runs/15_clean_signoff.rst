.. =============================================================================
.. 15_clean_signoff.rst
.. Fourth make signoff from a clean checkout, after the scan order change
.. =============================================================================

======================================
Run 15: Fourth Clean ``make signoff``
======================================

1 Cause
=======

Run 14 failed only the crossings check, on the first stage of the MBIST start synchronizer feeding a lockup latch
(runs, run 14). Commit 9d6260a moves such a stage one place ahead in its chain. Run 15 is ``make signoff`` on a clean
clone of commit 9d6260a in an empty build folder. Its synthesis, floorplan and the first 10 minutes of placement ran
while run 14's DRC finished.

2 Stage times
=============

The stage times, from the ``elapsed_seconds`` line of each log, are given in the following table.

=================================== ============ ===================================================
stage                               time         note
=================================== ============ ===================================================
synthesis, scan, floorplan, grid    53 s         netlist byte-identical to runs 13 and 14
placement                           732 s        placement report identical to run 14's
scan stitching                      107 s        one synchronizer stage moved, chain 4
clock tree                          187 s        tree report identical to run 14's
global route with repair            787 s        report identical to run 14's
detailed route                      1,372 s      clean
functional repair round             770 s        658 of 956 leaves padded with 1,103 buffers
shift repair round                  504 s        14 macro inputs buffered
antenna rounds                      287 s
finish                              161 s
flow total                          4,960 s
sign-off run, checks beside it      2,731 s      DRC with the extra rules 2,725 s of it; checks 1,426 s
``make signoff`` in all             7,691 s      10:37:59 to 12:46:10 UTC
=================================== ============ ===================================================

The detailed route of one changed scan connection took another course from run 14's, and the repair rounds after it
differ in a few leaves and macro inputs.

3 Results
=========

The sign-off run (full configuration, the kit's extra rules included) gave::

    SIGNOFF FAIL blumenau_chip (not signed off): 27 passed; failed: clocks, record; not applicable: lock,
    frozen, rebuilt, levels, faults

Crossings passed 19 of 19. Slack passed 99 of 99 (setup +0.124 ns at the slow corner, hold +0.051 ns at the fast
corner, the worst over all five modes), electrical 46 of 46, DRC with the extra rules 3 of 3, LVS 25 of 25, IR drop
0.37% (4.4 mV), power 52.50 mW, mutants 29 of 30 and control mutants 20 of 20. Two checks failed::

    fail slew/func/typ_1p20V_25C: 184.54 ps (at most 150), scan_lockup_1/GATE_N; 1 of 7109 pins over
    (the same in shift, capture, mbist and jtag)
    fail excepted_endpoints: 35189, recorded as 35193 (within 0.02)

- The lockup latch's ``GATE_N`` pin is a clock pin on the ``spi_sck`` leaf net ``clknet_5_9__leaf_u_core.sck``,
  whose four slow SPI register pins the shift round moved to a leaf buffer of their own; the round selected register
  ``CLK`` pins only, and left the latch. Its slew was within the limit in run 14, whose routing differs. The round
  now takes latch ``GATE_N`` pins too. Run again, with the antenna and finish stages, on run 15's functional-round
  database, it moved five pins, the latch among them, to the leaf buffer (``clock_slew33477``), and ``signoff run
  --only clocks,slack,electrical,antenna,routing`` passed all five there, clocks 43 of 43 (the only failing item
  being the pending row that no longer had a miss under it).
- The record was written from run 13, the flow of commit a0c949b. Commit 9d6260a changed the scan order, the
  excepted endpoints moved by four, and no run has recorded that commit. Every other figure lies within the band:
  setup +0.124 ns against +0.126 ns, hold +0.051 ns against +0.064 ns, 52.504 mW against 52.497 mW.

Every project check passed, as given in the following table.

============================== =====================================================================================
check                          result
============================== =====================================================================================
clock_insertion                2.366 ns at the slow corner, from the ``clk`` port, in every mode; 1.264 ns fast
clock_skew                     0.316 ns slow, 0.312 ns fast
chain_lengths, scan_shift      8 chains of 887 to 888 flip-flops, 5 lockup latches, shifted 1,840 cycles through the pads
mbist_netlist                  9 of 9 macros pass; with a stuck bit in the duty table, the fail mask reads 001000000
                               and the first failing index 6
xprop, signal_layers           pass
hold_share, utilization        4.01%; 53.16% at the floorplan, 59.92% final
strict_antenna                 8 markers on 2 gates, worst ratio 200.3, none over 220
============================== =====================================================================================
