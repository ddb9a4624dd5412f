.. =============================================================================
.. 17_clean_signoff.rst
.. Fifth make signoff from a clean checkout: SIGNOFF PASS
.. =============================================================================

=============================================
Run 17: Fifth Clean ``make signoff``, PASS
=============================================

1 Cause
=======

Run 15 failed the clock-pin slew of one lockup latch and one record figure (runs, run 15), and run 16 wrote the
record of the shift round that gives latch ``GATE_N`` pins a leaf buffer (runs, run 16). Run 17 is ``make signoff``
on a clean clone of commit 9fa8c7a, which holds that record and an empty pending list, in an empty build folder,
with nothing else on the machine.

2 Stage times
=============

The stage times, from the ``elapsed_seconds`` line of each log and the time stamps that ``make signoff`` prints, are
given in the following table.

=================================== ============ ===================================================
stage                               time         note
=================================== ============ ===================================================
synthesis, scan, floorplan, grid    40 s         netlist byte-identical to run 15's
placement                           613 s        log identical to run 15's but for run times
scan stitching                      91 s         one synchronizer stage moved, chain 4, as in run 15
clock tree                          158 s        log identical to run 15's
global route with repair            606 s        log identical to run 15's but for run times
detailed route                      1,213 s      clean
functional repair round             736 s        extraction 20 s and the round 716 s
shift repair round                  496 s        extraction 25 s and the round 471 s
antenna rounds                      385 s
finish                              202 s
flow total                          4,539 s      15:16:00 to 16:31:39 UTC
sign-off run                        3,103 s      DRC with the extra rules 3,094 s of it
project checks                      1,501 s      beside the sign-off run, done 16:56:40 UTC
``make signoff`` in all             7,643 s      15:16:00 to 17:23:22 UTC, 2026-12-24
=================================== ============ ===================================================

3 Results
=========

The sign-off run (full configuration, the kit's extra rules included) gave::

    SIGNOFF PASS blumenau_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` reads N/A in a clone whose parent folder holds no lock; the release run of section 4 compared it. Every
figure equals run 16's record, and the record check passed 20 of 20: setup +0.126 ns at the slow corner and hold
+0.067 ns at the fast corner, the worst over all five modes, 52.51 mW on the workload at the typical corner, cell
area 1.0569 mm2, 4.69 m of wire, 112,418 timed and 35,189 excepted endpoints. Slack passed 99 of 99, electrical 46
of 46, clocks 43 of 43, crossings 19 of 19, DRC with the extra rules (863 KLayout rules and density) 3 of 3, LVS 25
of 25 (182,336 instances, 66,308 nets, 58 ports), antenna 1 of 1, IR drop 0.37% on VDD (4.4 mV) and 0.27% on VSS,
bench 17 of 17, mutants 29 of 30 (96.7%) and control mutants 20 of 20.

Every project check passed, as given in the following table.

============================== =====================================================================================
check                          result
============================== =====================================================================================
clock_insertion                2.366 ns at the slow corner, from the ``clk`` port, in every mode; 1.264 ns fast;
                               earliest 1.802 ns slow (1.661 ns in shift and capture), 0.833 ns fast (0.761 ns)
clock_skew                     0.317 ns slow, 0.313 ns fast, over 6,892 sinks in func
chain_lengths, scan_shift      8 chains of 887 to 888 flip-flops, 5 lockup latches, shifted 1,840 cycles through the pads
mbist_netlist                  9 of 9 macros pass, result read 178 us after the start; with a stuck bit in the duty
                               table, the fail mask reads 001000000 and the first failing index 6
xprop                          22 control outputs known from 100 ns after the minimum resets
signal_layers                  no shape off Metal1 to Metal5 outside the pad cells and bond pads
hold_share, utilization        4.01% (2,594 hold buffers); 53.16% at the floorplan, 59.92% final
strict_antenna                 8 markers on 2 gates, worst ratio 200.3, none over 220
============================== =====================================================================================

4 Release run
=============

``signoff run signoff/blumenau_chip.toml --release -j 14`` then judged run 17's build from the working checkout at
commit a7aa957, whose files differ from commit 9fa8c7a only in the records of run 16, and where the lock is present.
It took 1,385 s and gave::

    SIGNOFF PASS blumenau_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

``lock`` passed 2 of 2 there, and every other check as in section 3. The release run's DRC left out the kit's extra
rules, with the note "the kit's extra rules were not run: this is a release of over 10,000 cells"; ``make signoff``
(section 3) ran them and passed. Both DRC runs leave 949 markers of the kit's ``Pad.fR`` rules (Metal2 to TopMetal2)
uncounted, which lie inside the kit's pad cells where a bond pad meets its I/O cell.

5 Views
=======

``make views`` on run 17's final database wrote all 17 views in 104 s at four threads, and the layout picture
(``runs/6_final.png``) was drawn from it. The fast timing model's ``spi_miso`` rise arcs (1.63 to 2.41 ns) lie below
the slow model's (4.03 to 5.70 ns), as each corner is written in a session of its own.
