.. =============================================================================
.. 19_clean_signoff.rst
.. Seventh make signoff from a clean checkout: stopped at the functional repair round like run 18
.. =============================================================================

==============================================================
Run 19: ``make signoff`` of Commit b8ef2cc, Stopped in Repair
==============================================================

1 Run
=====

Run 19 is ``make signoff`` on a fresh clone of commit b8ef2cc, whose flow inputs equal those of 9fa8c7a (runs 17
and 18), in an empty build folder, with the lock beside the clone. Its build folder is not on this machine; the
figures below are the ones reported from that run.

2 What happened
===============

The run stopped after 3,035 s in the functional repair round, on the same error and the same net as run 18::

    [ERROR GRT-0183] Net clknet_4_8__leaf_u_core.g_lane\[3\].u_lane.datapath_clk: heap underflow during 3D maze routing.

Detailed route's track assignment gave run 18's counts in its second pass (39,316 vertical and 31,086 horizontal
wires, against 39,270 and 31,174 in run 17), and detailed route ended with 0 violations and 4.632 m of wire, as in
run 18. Runs 18 and 19 therefore agree with each other, and run 17 is the run that differed. The cause is found and
removed in run 20's record (runs, run 20).
