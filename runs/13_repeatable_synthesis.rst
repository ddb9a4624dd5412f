.. =============================================================================
.. 13_repeatable_synthesis.rst
.. Repeatable synthesis, and the flow that the record was written from
.. =============================================================================

==================================================
Run 13: Repeatable Synthesis and the Record's Flow
==================================================

1 Cause
=======

Runs 11 and 12 synthesized the same inputs to netlists with the same cell counts and other internal net names
(``1_synth.v`` differs from line 52,860 on), so their placements, their leaf padding and their power differed, and
run 12's record check failed on a reference written from run 11's routing (runs, run 12).

2 Where the netlists part
=========================

``synth.tcl`` was run in two clean clones whose paths differ in length, with ``write_rtlil`` after each step. The
design was the same in both after reading, generic synthesis, register renaming, register mapping and ABC, and
differed after ``setundef``, ``splitnets`` and ``opt_clean``: the same wires stood in another order. ``splitnets``
deletes the wires it has split in the order of a map keyed by their addresses in memory, and each deletion moves
the module's last wire into the freed place. The addresses follow the heap layout, which changes with the length of
the folder's path and with address randomization, so the wire order changes with them. ``rename -enumerate`` then
numbers each unit's private objects in that order.

Commit a0c949b sorts the module's objects by name (``sort``) right after ``splitnets``. Three clones in three
folders and a repeat in the first then wrote byte-identical netlists, and run 14's netlist equals run 13's.

3 Flow and record
=================

Run 13 is the flow of commit a0c949b (``make finish gds``) in a clean clone, with nothing else on the machine. Its
stages took 3,943 s, as given in the following table, from the ``elapsed_seconds`` line of each log.

=================================== ============ ===================================================
stage                               time         note
=================================== ============ ===================================================
synthesis, scan, floorplan, grid    40 s
placement                           537 s
scan stitching                      83 s
clock tree                          153 s
global route with repair            434 s        no overflow (Metal2 36.6%, Metal3 34.5%)
detailed route                      984 s        clean
functional repair round             637 s        656 of 956 leaves padded with 1,099 buffers
shift repair round                  342 s        2 SPI leaf buffers, 11 macro inputs buffered
antenna rounds                      553 s        25 nets, then none
finish                              180 s
=================================== ============ ===================================================

``signoff run --only slack,electrical,clocks,power,size,routing,exceptions,constrained,placement,structure,goals,
parasitics,corners,ir,sdc,record --record`` on its database (7 min 10 s at eleven jobs) wrote the record of commit
1e54eed: setup +0.126 ns at the slow corner, hold +0.064 ns at the fast corner, 52.50 mW, cell area 1.0568 mm2 and
4.70 m of wire. Thirteen of those checks passed. ``clocks`` passed all 43 of its items, and failed only on the
pending row of run 12's clock-pin slew, which commit 1e54eed removes. ``goals`` could not judge the bench figures,
since the bench was not in the run.

4 Notes
=======

- The shift round reads the functional round's parasitics, and the parasitics reader could not place 72 of their
  nodes on ``macro_input`` buffers (``STA-1652``, 18 in run 12), whose output nets carry their names. Those nets are
  timed in that round with part of their wire; the sign-off extracts the final database anew.
- Global routing in the shift round dropped the wide rule on two clock leaf nets to ease congestion (``GRT-0273``).
  Both stayed within the clock-pin slew limit in runs 13 and 14.
