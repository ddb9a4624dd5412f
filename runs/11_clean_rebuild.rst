.. =============================================================================
.. 11_clean_rebuild.rst
.. First make signoff from a clean checkout
.. =============================================================================

=======================================
Run 11: First Clean ``make signoff``
=======================================

1 Cause
=======

Run 10 left setup and the SRAM input slew open after a diode at every macro input pin, and no ``make signoff`` had
been timed from a clean checkout. Commit 96948ab puts one diode on each net into a macro, commit 523a692 pins the
flow at fourteen threads, keeps ``sg13g2_buf_1`` out of the repair rounds and runs the project's checks beside the
sign-off command. Run 11 is ``make signoff`` on a clean clone of commit 523a692, in an empty build folder.

2 Stage times
=============

The stage times, from the ``elapsed_seconds`` line of each log, are given in the following table. The flow took
5,514 s in all. The sign-off run and the checks then shared the machine with a second flow run, at the lowest
priority, and the whole target took 8,167 s.

=================================== ============ ===================================================
stage                               time         note
=================================== ============ ===================================================
synthesis, scan, floorplan, grid    56 s
placement                           616 s        timing-driven, two repair iterations
scan stitching                      79 s
clock tree                          148 s
global route with repair            544 s        no overflow; 186 diodes
detailed route                      1,076 s      clean after its antenna rounds
functional repair round             1,610 s      10,327 nets routed again
shift repair round                  395 s        4,180 nets routed again
antenna rounds                      791 s        41 nets, then 1, then none
finish                              159 s
sign-off, DRC with the extra rules  2,645 s      in the sign-off run, beside the other checks
=================================== ============ ===================================================

The kit's extra rules took 2,645 s for all DRC items, against 11,948 s for their longest part in run 09, after the
finish stage filled the rows with the widest fillers first.

3 Results
=========

The sign-off run (``build/signoff/blumenau_chip`` of the clone, full configuration) gave SIGNOFF FAIL with 26 checks
passed. The results are given in the following table against run 10.

============================== ======================================= =============================================
check                          run 10 (main rules)                     run 11 (full configuration)
============================== ======================================= =============================================
setup, slow                    -1.052 ns, 18 ``A_BIST_DIN``            +0.109 ns
hold, typical and fast         met                                     -0.155 ns fast, -0.101 ns typical, 4 endpoints
                                                                       in every mode
slew                           18 SRAM inputs, worst 1.791 ns          8 SRAM inputs, worst 1.554 ns
capacitance                    4 repair buffers, worst 418.7 fF        met
DRC                            main rules clean                        clean with the extra rules (3 of 3 items)
LVS, antenna, clocks, IR       pass                                    pass
power                          56.7 mW                                 59.4 mW
record                         written                                 fails: the figures moved from run 10's
============================== ======================================= =============================================

The project's checks passed except ``clock_skew`` (0.711 ns slow, 0.489 ns fast, against 0.6 ns). Insertion was
3.015 ns, and ``strict_antenna`` passed with a worst ratio of 208.4 on 10 gates.

4 Diagnosis
===========

The hold misses end at scan data inputs behind the tree of one quadrant, whose branch net runs 750 um from the
trunk end to a balance buffer::

     2    0.33    0.02    0.06    0.67 ^ clock_branch28627/X (sg13g2_buf_16)
     1    0.02    0.04    0.43    1.10 ^ clock_delay28673/X (sg13g2_buf_4)

Global routing's antenna repair put a diode on that net, and ``apply_clock_route_rules`` counts a net as a branch
only when every load is a tree cell. The repair round then took the wide rule off the net, which was routed at
minimum width. Its wire delay grew more at the fast corner than the padded leaves of the other quadrants, and the
skew within ``clk`` passed its limit. The resizer stopped at -0.180 ns on one scan data input without trying a
move (``RSZ-0064``).

The slow SRAM inputs are table data inputs whose nets were routed 1.7 to 2.9 mm around their macro for a distance
under 0.3 mm, after the diode next to each pin crowded the macro edge::

    net26095 Metal2 504.26 Metal3 308.64 Metal4 258.36 Metal5 652.48
    net31453 Metal2 647.34 Metal3 2182.32 Metal4 30.66

The functional round repairs on the estimate before it routes, so it never saw them, and ``repair_design`` on the
extracted wires of a later round left them as they were.

5 Fixes
=======

The fixes are given in the following table (commits 6b27b7c to 528b4b4).

=============================== ==================================================================================
fix                             where
=============================== ==================================================================================
branch nets keep the wide rule  ``clock_route.tcl``: antenna diodes do not count as loads of a branch net
scan data inputs                shift round: a ``sg13g2_dlygate4sd3_1`` in front of each ``SCD`` pin whose hold
                                the resizer leaves short
repair on routed wires          both repair rounds repair slew and capacitance on the extracted wires
macro input buffers             both repair rounds buffer each macro input whose routed slew passes 0.40 ns
=============================== ==================================================================================

The shift round with the last three fixes, run on run 11's functional round database, left no hold miss on its
own extraction (worst hold +0.011 ns) and one macro input at 0.484 ns slow and 0.380 ns fast, below the 0.40 ns
target that was then set. The record of runs/signoff.csv must be written again from a database of the fixed flow
before a clean run can pass its record check.
