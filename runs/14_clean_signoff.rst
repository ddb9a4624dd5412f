.. =============================================================================
.. 14_clean_signoff.rst
.. Third make signoff from a clean checkout, the first that repeats its record
.. =============================================================================

=====================================
Run 14: Third Clean ``make signoff``
=====================================

1 Cause
=======

Run 12 missed the clock-pin slew limit on three SPI registers and the record. Commit 1f6dc93 gave such pins a leaf
buffer, commit a0c949b made synthesis repeatable, and commit 1e54eed holds the record written from run 13, the flow
of commit a0c949b (runs, run 13). Run 14 is ``make signoff`` on a clean clone of commit 1e54eed, in an empty build
folder, in the folder that run 13 had used.

2 Repeat
========

Run 14 repeated run 13. Its netlist was byte-identical, its placement, stitching and repair-round reports were the
same, and the record check passed 20 of 20 figures with the same values: setup +0.126 ns, hold +0.064 ns, 52.497 mW,
cell area 1.0568 mm2 and 4.70 m of wire.

3 Stage times
=============

The stage times, from the ``elapsed_seconds`` line of each log, are given in the following table. The flow ran
alone; its stages took longer than run 13's, the detailed route by 274 s, on the same inputs and threads. A stitch
test at four threads ran for 2 minutes during the sign-off run, and run 15's synthesis and floorplan started 10
minutes before the sign-off run ended.

=================================== ============ ===================================================
stage                               time         note
=================================== ============ ===================================================
synthesis, scan, floorplan, grid    67 s
placement                           652 s
scan stitching                      90 s
clock tree                          153 s
global route with repair            473 s        no overflow
detailed route                      1,258 s      clean
functional repair round             844 s        656 of 956 leaves padded with 1,099 buffers
shift repair round                  451 s        2 SPI leaf buffers, 11 macro inputs buffered
antenna rounds                      628 s        25 nets, then none
finish                              175 s
flow total                          4,791 s
sign-off run, checks beside it      2,984 s      DRC with the extra rules 2,975 s of it; checks 1,308 s
``make signoff`` in all             7,777 s      08:38:59 to 10:48:36 UTC
=================================== ============ ===================================================

4 Results
=========

The sign-off run (full configuration, the kit's extra rules included) gave::

    SIGNOFF FAIL blumenau_chip (not signed off): 28 passed; failed: crossings; not applicable: lock, frozen,
    rebuilt, levels, faults

``lock`` had nothing to compare in the clone, whose parent folder holds no lock; the repository's copy is compared
where the lock is present, as in CI. Clocks passed 43 of 43 items, slack 99 of 99, electrical 46 of 46, DRC with the
extra rules 3 of 3, LVS 25 of 25 and the record 20 of 20. The crossings check failed one item::

    fail synchroniser/u_core.u_spi.toggle_q: u_core.u_tap.start_level_q to
    u_core.u_mbist.u_start_sync.meta_q: stage 1 of 2 (u_core.u_mbist.u_start_sync.meta_q) must feed one
    flip-flop of its own clock and nothing else, and feeds scan_lockup_4, u_core.u_mbist.u_start_sync.sync_q

Scan stitching had made the first stage of the MBIST start synchronizer the last ``clk`` flop before a lockup
latch, so the latch's data input loaded it in function mode. Run 12's order had put another flop there; the chain
order follows the placement, which changed with the netlist names. Commit 9d6260a moves such a stage one place
ahead in its chain, so that a flop of the same clock feeds the latch; on run 13's placement it moved that one flop.

Every project check passed, as given in the following table.

============================== =====================================================================================
check                          result
============================== =====================================================================================
clock_insertion                2.324 ns at the slow corner, from the ``clk`` port (shift, ``u_core.u_tap.tdo_enable_q``)
clock_skew                     0.240 ns slow, 0.222 ns fast
chain_lengths, scan_shift      8 chains of 887 to 888 flip-flops, 5 lockup latches, shifted 1,840 cycles through the pads
mbist_netlist                  9 of 9 macros pass; with a stuck bit in the duty table, the fail mask reads 001000000
                               and the first failing index 6
xprop, signal_layers           pass
hold_share, utilization        4.00%; 53.16% at the floorplan, 59.91% final
strict_antenna                 8 markers on 2 gates, worst ratio 200.3, none over 220
============================== =====================================================================================
