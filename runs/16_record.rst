.. =============================================================================
.. 16_record.rst
.. The record of commit 309a994, written from its repair rounds on run 15's database
.. =============================================================================

=============================================
Run 16: The Record of the Latch Leaf Buffer
=============================================

1 Cause
=======

Run 15 failed the clock-pin slew of one lockup latch and one record figure (runs, run 15). Commit 0e80bc4 gives latch
``GATE_N`` pins a leaf buffer in the shift round, as register ``CLK`` pins had one, and no run had recorded the flow
after commit 9d6260a. A record written from the flow of a commit holds for a clean run of that commit, since the flow
repeats exactly at fourteen threads (runs, runs 13 and 14).

2 Database
==========

Between commit 9d6260a, which run 15 built, and commit 309a994, the flow's inputs differ only in the shift round of
``flow/blumenau_chip/eco.tcl``. Every stage up to the functional repair round (``5_3_eco``) therefore has the same
inputs as in run 15. The shift round, the antenna rounds and the finish stage of commit 309a994 were run by hand, at
fourteen threads, on run 15's functional-round database, in the order and with the scripts that the Makefile gives
(shift round done at 14:08:12 UTC, antenna at 14:12:59, finish at 14:15:44, on 2026-12-24). The stages carry no
``elapsed_seconds`` line, as make did not run them. The shift round moved the ``GATE_N`` pin of ``scan_lockup_1``
with four SPI register pins onto the leaf buffer ``clock_slew33477``, and the antenna round found 22 nets and
repaired them.

3 Record
========

``signoff run signoff/blumenau_chip.toml -j 14 --only slack,electrical,clocks,power,size,routing,exceptions,
constrained,placement,structure,goals,parasitics,corners,ir,sdc,record --record`` on that database took 394 s and
wrote the record of commit 9fa8c7a: setup +0.126 ns at the slow corner, hold +0.067 ns at the fast corner (both the
worst over all five modes), 52.51 mW, cell area 1.0569 mm2, 4.69 m of wire, 112,418 timed and 35,189 excepted
endpoints. Thirteen checks passed, among them slack 99 of 99 and electrical 46 of 46. ``clocks`` passed 43 of its 44
items and failed only on the pending row of run 15's latch slew, under which nothing failed any more, and
``record`` only on the pending row of run 15's record figure; commit 9fa8c7a removes both rows. ``goals`` could not
judge the bench figures, since the bench was not in the run.

Hold rose from run 15's +0.051 ns to +0.067 ns. Run 15's worst hold path, the scan input of
``u_core.u_spi.held_address_q[14]`` from ``held_address_q[11]``, is no longer the worst; the worst is now the scan input
of lane 3's ``u_cand.write_data_q[0]`` from ``u_core.u_frontend.op2_q[0]``, in every mode (the sign-off reports of
runs 15 and 16). Why the SPI path gained was not traced.
