.. =============================================================================
.. 20_repair_rounds.rst
.. Runs 20 to 24: why make signoff did not repeat, and repair rounds that pass on another detailed route
.. =============================================================================

==========================================================================
Runs 20 to 24: Repeatable Clock Tree and Repair Rounds without Wide Rule
==========================================================================

1 Question
==========

Run 17 gave SIGNOFF PASS; runs 18 and 19, clean runs of the same flow inputs, stopped in the functional repair
round on GRT-0183 (heap underflow in FastRoute's 3D maze) on the same clock net, after their detailed routes had
parted from run 17's in track assignment (runs, runs 18 and 19). This record finds why run 17 differed, why the
round crashed, and why the round is as large as it is, and gives the flow that came out of it.

2 Cause
=======

2.1 Why run 17 differed
-----------------------

The databases of runs 17 and 18 are byte-identical through placement (``1_synth.v`` to ``3_place.odb``) and first
differ in ``4_1_cts.odb``, by 83 bytes. Written out as DEF, the two differ only in the names of three buffers and
their nets: ``hang_macro_clock`` puts a buffer in front of each macro's clock pins, and the three macros of lane 3's
candidate table and of the two capture buffers got ``clock_macro28727`` to ``clock_macro28729`` in another order.
Placement and connections are the same; the instance and net numbers are not. The clock stage chose the order of
the macros with ``lsort -unique`` over the instance handles, which are strings holding memory addresses, so the
order followed the heap layout of the session. Run 17 hung the nine macros in the order lane 1, coefficient table,
sine/cosine table, lane 2, duty table, lane 0, lane 3, capture 0, capture 1; runs 18 and 19 in another. The
detailed router visits nets in database order, so its track assignment's second pass came out otherwise from there
on (39,270 and 31,174 wires in run 17, 39,316 and 31,086 in runs 18 and 19), and the repair round met another
routing. The run 18 record's sentence that the clock tree's results equal run 17's held for the logs, which print
no macro buffer names, and not for the databases.

``flow/common/clock_procs.tcl`` sorted the clock network's nets the same way (``clock_network_nets``, used for the
clock net type and the clock report), which changed no result but is address order too.

2.2 Why the round crashed
-------------------------

The clock branch nets carried a non-default rule at twice the width and spacing. The detailed router refuses
routed wires of such nets that it did not route in the same session (DRT-0206, run 10), so every repair and antenna
round destroyed and routed again every net on the rule: 1,364 of the 6,095 nets of run 17's functional round and
1,366 of the 1,532 of its shift round. Each round thus ran FastRoute's incremental 3D maze on every wide-rule net,
and in runs 18 and 19 it stopped there::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_4_1__leaf_net28681
    [ERROR GRT-0183] Net clknet_4_8__leaf_u_core.g_lane\[3\].u_lane.datapath_clk: heap underflow during 3D maze routing.

The plain-clock retry of run 18 (runs, run 18) passed the functional round on the same database, and failed the
shift round only on a branch net that had kept its wide wires. The rule and the rounds cannot live together in the
installed OpenROAD.

2.3 Why the round is large
--------------------------

Run 17's functional round padded 658 of 956 leaves with 1,103 buffers. The slow-corner clock arrivals of every leaf
buffer of ``clk`` were read three ways on run 17's databases: at the tree stage's estimate (``4_cts.odb``, with
the clock wire model), on a global route of ``5_1_global.odb`` (``estimate_parasitics -global_routing``), and on
the extraction of ``5_route.odb`` (the SPEF that the round reads). Below the leaf buffers the three agree: routed
minus estimated leaf stage 0.002 ns mean, 0.009 ns standard deviation. Above them they do not: the leaf buffers'
inputs arrived 0.104 ns earlier routed than estimated, with 0.105 ns of standard deviation (-0.263 to +0.087 ns).
The clock wire model is set with ``set_wire_rc -clock`` and so applies to the leaf nets too, but the leaf nets
are short and their error is small; the error lies in the long branch nets above.

Without the wide rule (run 20 below), routed minus estimated at the leaf buffers' inputs was +0.147 ns mean and
0.157 ns standard deviation (-0.092 to +0.494 ns), and again 0.003 ns mean, 0.018 ns deviation below them. Read
per branch, the error sits on the ten long nets from the trunk's end to the quadrant buffers, the lane clock gates
and the test clock muxes: the lane gates' clock inputs arrived 0.04 to 0.31 ns later routed than estimated, the
quadrant buffers' -0.02 to +0.20 ns, and each lane's leaves followed their gate (lane means +0.15 to +0.37 ns). The
global route's parasitics stood 0.319 ns above the routed arrivals at the leaf buffers' inputs, almost evenly
(0.064 ns standard deviation).

3 Fix
=====

- ``flow/blumenau_chip/clock.tcl`` hangs the macros in order of instance name, and ``clock_network_nets`` keeps the
  nets in the order found, without address sorting.
- No clock net has a non-default rule (``flow/common/clock_route.tcl``). The branch nets keep the clock layers
  Metal4 and Metal5 at the default width, and the clock wire model takes the mean of those two layers without
  halving the resistance. The repair and antenna rounds route again only the nets whose pins changed or moved; the
  code that destroyed every wide-rule net's wires is gone from ``eco.tcl`` and ``antenna.tcl``.
- The global route stage balances the ten branches again on the global route's parasitics
  (``clk_branch_pins``, ``balance_branch``), with buffers in front of each branch's clock input, inside an
  incremental global route. With those parasitics ``insert_buffer`` legalizes each buffer, and the legalizer
  stopped on a floating point exception (``dpl::Opendp::pointOffMacro``) until a ``detailed_placement`` had set it
  up in the session, so one runs first.
- The antenna stage allows five rounds instead of three; a round that finds no violation ends it. What the
  rounds leave over the ratio gets a diode beside each gate that the last report names, and the diodes' nets and
  those of any cell that legalization moves are routed again (``flow/common/antenna_procs.tcl``).

Padding every leaf on the global route's parasitics, as first tried in run 20, was not kept: those parasitics put
lane 0's tree up to 0.75 ns later than the tree stage's estimate, and padding every leaf toward that latest sink
inserted 1,953 buffers for 807 of 956 leaves and raised the latest sink to 3.46 ns; the run was stopped there.

4 Runs
======

Runs 20 to 22 start from run 18's placement (``3_place.odb``), which a clean run repeats byte for byte, at fourteen
threads.

- Run 20: the macro order and the plain clock rule, the rounds as above, no branch balance at global route. Its
  functional round padded 727 of 956 leaves with 2,008 buffers and routed 8,349 nets again, with no error, and
  detailed route ended clean. The shift round routed 196 nets again, the antenna stage two rounds (1 net, then
  none).
- Run 21: run 20's flow with the macros hung in reverse order of name, a test of the rounds on another detailed
  route. Its track assignment's second pass placed 39,326 and 31,001 wires against run 20's 39,418 and 30,937, and
  its routed database differs. The functional round padded 724 leaves with 1,970 buffers and routed 8,285 nets
  again, the shift round 244, both without an error, and both detailed routes ended clean. Its antenna rounds went
  28, 3, 1 and 1 nets: three rounds left one net (``net28458``, ratio 213.17 against 200 on Metal2) that the last
  repair did not change, and ``signoff run --only antenna,routing,slack`` on its final database failed antenna on
  that net alone (``net28458 on Metal2 at place26209/A (ratio 213.17, at most 200.00)``). The diode step above,
  run alone on run 21's antenna database, put 1 diode beside ``place26209``, routed that one net again, and
  detailed route ended with 0 violations and ``check_antennas`` with 0 nets.
- Run 22: the flow of this record. The global route stage delayed the ten branches by 0 to 5 buffers (22 in all) to
  3.381 ns at its estimate. The functional round padded 887 of 956 leaves with 1,396 buffers and routed 6,939 nets
  again; the shift round 173; the antenna stage three rounds (21, 2, 2 nets, then none).

Run 22 ran the flow of commit ed0484a but for three edits made after its stages had run, none of which changes
what they do on its database: comment lines in ``eco.tcl``, the antenna loop's bound of five rounds (run 22 needed
three and ended with none left), and the diode step, which runs only when the rounds leave a violation. Its record,
``signoff run signoff/blumenau_chip.toml -j 14 --only slack,electrical,clocks,power,size,routing,exceptions,
constrained,placement,structure,goals,parasitics,corners,ir,sdc,record --record``, took 429 s and wrote
``runs/signoff.csv``: setup +0.192 ns, hold +0.084 ns, 53.33 mW, 4.619 m of wire, cell area 1,060,670 um2, 35,203
excepted endpoints. ``goals`` erred on the bench figures, since the bench was not in the run, as in run 16.

The following table gives the figures of run 17 and runs 20 and 22. Sign-off figures are those of ``signoff run
--only`` with the timing and layout checks on each final database; insertion, skew and hold share are the project
checks.

=================================== ============== ============== ==============
figure                              run 17         run 20         run 22
=================================== ============== ============== ==============
wide rule on branch nets            yes            no             no
branch balance at global route      no             no             22 buffers
leaves padded in the round          658 of 956     727 of 956     887 of 956
buffers added by leaf padding       1,103          2,008          1,396
nets routed in the functional round 6,095          8,349          6,939
of them wide-rule nets              1,364          0              0
nets routed in the shift round      1,532          196            173
functional round                    716 s          645 s          514 s
shift round                         471 s          322 s          302 s
antenna rounds                      385 s          550 s          804 s
global route stage                  606 s          620 s          852 s
detailed route                      1,213 s        1,119 s        973 s
setup slack, slow                   +0.126 ns      +0.323 ns      +0.192 ns
hold slack, fast                    +0.067 ns      +0.017 ns      +0.084 ns
CLK insertion from the port, slow   2.366 ns       2.761 ns       2.992 ns
skew within clk, slow / fast        0.317 / 0.313  0.379 / 0.269  0.340 / 0.281
hold buffers, share of cell area    4.01%          4.10%          4.05%
power                               52.51 mW       57.65 mW       53.33 mW
wire length                         4.691 m        4.647 m        4.619 m
=================================== ============== ============== ==============

Run 22 was kept over run 20 for its hold slack (+0.084 against +0.017 ns) and power (53.33 against 57.65 mW), at
0.23 ns more insertion, which stays 0.51 ns inside the 3.5 ns limit.

5 Clean runs
============

Run 23 is ``make signoff`` on a fresh clone of commit ed0484a in an empty build folder, started at 00:17:22 UTC on
2026-12-25. It gave::

    SIGNOFF PASS blumenau_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    make signoff rc 0 wall 7273 s end 2026-12-25T02:18:35Z

with every project check of ``make checks`` passing: 8 chains of 887 to 888 flip-flops and 5 lockup latches,
scan shift through the pads for 1,840 cycles, netlist MBIST 9 of 9 macros with the stuck bit reported alone,
``xprop`` 22 outputs, insertion 2.992 ns (shift and capture, slow; 2.959 ns in func, mbist and jtag), skew 0.340 ns
slow and 0.281 ns fast, hold buffers 4.05% of cell area, utilization 60.04%, no signal shape off Metal1 to Metal5,
and the strict antenna deck with no marker. ``record`` passed 20 of 20 against run 22's record, mutants 29 of 30
and control mutants 20 of 20, DRC with the extra rules clean (863 rules, 949 ``Pad.fR`` markers inside the kit's
pad cells uncounted as in run 17), LVS 25 of 25, IR drop 0.39% (VDD) and 0.28% (VSS), power 53.33 mW.

The databases compared with ``cmp`` equal run 22's byte for byte: the netlist, the placed, clock tree, global and
detailed route databases, the extraction of the detailed route, each repair round's and the antenna stage's
database, and the final database and netlist. The GDS differs only in the date fields of its 394 library and
structure headers. So the macro order was
the only run-to-run difference that the flow met, and a clean run now repeats the run whose record it compares.

Stage times, flow 4,432 s: synthesis, scan, floorplan and grid 60 s, placement 663 s, stitching 100 s, clock tree
181 s, global route 629 s, detailed route 1,026 s, functional round 556 s with its extraction, shift round 326 s
with its extraction, antenna 713 s (three rounds), finish 178 s; sign-off run 2,839 s, of which DRC 2,833 s; project
checks 1,419 s beside it. A second clean run (run 24) was started beside it at the same time and stopped by hand two
minutes in, during placement, to give run 23 the cores; it was started again at 01:55 UTC, while run 23's DRC ran,
and shared the machine with it for the last 23 minutes.

``make views`` on run 23's build wrote all 17 views in 102 s at four threads.

Run 24 is the same on another fresh clone of ed0484a, started at 01:55 UTC beside run 23's DRC, and later beside the
release run below. It gave::

    SIGNOFF PASS blumenau_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    make signoff rc 0 wall 7350 s end 2026-12-25T04:00:17Z

with every project check passing and the same figures as run 23 (record 20 of 20). Its databases, compared the same
way, equal run 22's byte for byte, and its GDS equals run 23's but for the same header dates, so the detailed routes
of runs 22, 23 and 24 are equal. Its flow stages took 4,374 s (synthesis to grid 46 s, placement 609 s, stitching
95 s, clock tree 172 s, global route 619 s, detailed route 1,011 s, functional round 552 s, shift round 326 s,
antenna 756 s, finish 188 s), its sign-off run 2,975 s (DRC 2,967 s), and its project checks 1,539 s.

``signoff run signoff/blumenau_chip.toml --release -j 6 --out build/signoff/release`` on run 23's build, from the
working checkout at commit b1c2179 with the lock present, gave ``SIGNOFF PASS blumenau_chip: 30 passed; not
applicable: frozen, rebuilt, levels, faults`` in 2,879 s, ``lock`` 2 of 2; its DRC left out the kit's extra rules
(release above 10,000 cells) and did not count the 949 ``Pad.fR`` markers inside the pad cells.
