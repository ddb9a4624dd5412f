.. =============================================================================
.. 18_clean_signoff.rst
.. Sixth make signoff from a clean checkout, of the release tag: stopped at the functional repair round
.. =============================================================================

================================================================
Run 18: ``make signoff`` of the Release Tag, Stopped in Repair
================================================================

1 Cause
=======

Run 17 gave SIGNOFF PASS on commit 9fa8c7a (runs, run 17). Run 18 is ``make signoff`` on a clean clone of tag
``v1.0`` (commit 19a1228, whose flow inputs equal 9fa8c7a's) in an empty build folder, with nothing else on the
machine, to show that the tagged commit repeats run 17.

2 What happened
===============

The run stopped after 2,898 s (18:02:16 to 18:50:34 UTC, 2026-12-24), in the functional repair round::

    eco: 6002 nets to route again
    eco: 1339 clock branch nets on the wide rule
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_4_1__leaf_net28681
    [ERROR GRT-0183] Net clknet_4_8__leaf_u_core.g_lane\[3\].u_lane.datapath_clk: heap underflow during 3D maze routing.
    Error: eco.tcl, 350 GRT-0183

The logs of synthesis, placement, scan stitching, the clock tree and global route equal run 17's but for their run
times, and the netlist is byte-identical. Detailed route parts in its track assignment: the first pass placed the
same wires in both runs (174,878 vertical and 269,973 horizontal), and the second pass 39,316 and 31,086 in run 18
against 39,270 and 31,174 in run 17. Detailed route then ended with 4.632 m of wire against run 17's 4.631 m, on
other wires, and the repair round's incremental global route met the error above on a clock leaf net of
lane 3. The detailed router's track assignment is therefore not repeatable at a fixed thread count on this design,
although runs 13 and 14, and runs 15 and 17, came out equal.

GRT-0183 is FastRoute's 3D maze search finding its heap empty. The installed OpenROAD treats it as fatal; the
sign-off closing notes met it on clock nets with non-default rules and cleared it by taking the rules off.

3 Repair attempts
=================

Three repairs were tried on run 18's routed database, each on the functional repair round, and none is in the flow.

- Ending the incremental route a second time inside the same session, after the error and with every clock net off
  the wide rule: it went on without an error but routed none of the 6,002 nets whose wires the round had removed,
  and the round's detailed route ended with 4.231 m of wire against 4.717 m in run 17's round. Stopped.
- A full global route in the same session instead: it crashed in FastRoute's 3D maze (signal 6, an index past the
  end of its heap), so the router's state does not survive the error.
- The round run again in a new session, by a wrapper that reran it with plain clock routing (no clock net on the
  wide rule, and later stages kept so) after GRT-0183 alone. The functional round then passed: 637 of 956 leaves
  padded with 1,078 buffers, 5,855 nets routed again, detailed route clean with 4.671 m of wire (19:49 to 20:01
  UTC). The shift round on that database stopped in detailed route with DRT-0206 (checkConnectivity) on clock
  branch net ``net28690`` (``clock_branch28691`` to ``clock_delay28734``): the plain round had left that net's
  wide-rule wires from the first detailed route in place, and the router refuses such wires in a later session, as
  run 10's shift round showed for nets on the wide rule. Stopped at 20:10 UTC.

The third attempt needs, in plain mode, the removal of every clock branch net's wires as well, so that the round
routes all of them again to the default rule; it was not run, as the working time had ended.

4 Consequence
=============

Release 1.0 (tag ``v1.0``) is run 17's: ``make signoff`` from a clean checkout gave SIGNOFF PASS once (run 17), and a
second clean run of the same inputs (run 18) stopped in the functional repair round. ``make signoff`` from a clean
checkout is therefore not repeatable, and the README lists it as open.
