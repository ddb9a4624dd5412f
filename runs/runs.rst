.. =============================================================================
.. runs.rst
.. Table of flow runs
.. =============================================================================

=========
Flow Runs
=========

The runs are given in the following table. Timing is mode ``func`` at the slow corner for setup and the fast corner
for hold, with ideal clocks before the tree. A dash means that the stage was not reached. Run 05 gives the
sign-off figures on the extracted layout, and run 06 those of a sign-off run of the timing and layout checks alone.
The area of runs 05, 07, 08, 09, 11 to 17, 20 and 22 to 26 (two stars) holds the macros, with 57% and 60% utilization of the core. Run 07 judged
run 05's routing again, to the DRC and LVS verdicts. Run 08's hold (one star) is that of func at the fast corner;
shift and capture miss by 0.212 ns there. Run 08's DRC count (three stars) is that of the main rules and density;
the extra rules were not run on it. Run 09 judged run 08's layout after the repair rounds with every rule,
and its DRC count is that of fill spacing in the extra rules; its setup and hold are the worst over all modes. Run 10's DRC count (four stars) is that of the main rules and
density, without the extra rules. Run 11 is the first ``make signoff`` from a clean checkout, judged with every rule;
its hold is the worst over all modes at the fast corner, as are those of runs 12 to 24. Run 13 is the flow
alone, judged by the timing and layout checks of its record (no DRC), and run 16 the shift, antenna and finish stages of
commit 309a994 on run 15's functional-round database, judged the same way. Run 17 is the
first to give SIGNOFF PASS. Run 18, the same inputs, stopped in the functional repair round on a global router
error after its detailed route (0 markers) had parted from run 17's, and run 19, a clean run of commit b8ef2cc (the
same flow inputs), stopped the same way; its global route overflow was not read. Runs 20 to 22 start from run 18's
placement and are judged by the timing and layout checks of their record (no DRC): run 20 is the flow without the
wide clock rule and with the macros hung in order of name, run 21 the same with the macros in reverse order (another
detailed route; its antenna check failed on one net, and its area was not read), and run 22 the flow of commit
ed0484a, which wrote the record. Run 23 is ``make signoff`` from a clean clone of ed0484a; its databases equal run
22's byte for byte, and it gave SIGNOFF PASS; run 24, a second clean run of it, gave the same databases and verdict. Run 25 is the flow of the repaired TAP, MBIST start and PWM (commit 753321d's
flow inputs) in a clean clone, with its record and a sign-off run at commit 2c2931b, and run 26 is ``make signoff``
from a clean clone of commit e9a2145 whose checkout was advanced to 2c2931b, a bench-only change, during its flow
(runs, run 25). Run 27 is ``make signoff`` from a clean clone of commit 31703f3, the core ring's lines 5.0 um
apart, whose sign-off failed only the record, with the record then written on its databases and ``make signoff`` at
commit 6368d9e on its build giving SIGNOFF PASS (runs, run 27). The area of runs 20, 22, 25 and 27 is the cell area
of their record figures and the nine macros' 0.708 mm2.

==== ============================ ============ ========== ========== ========== ========== ========== ==============
run  content                      stage        WNS (ns)   TNS (ns)   hold (ns)  overflow   DRC        cell area
==== ============================ ============ ========== ========== ========== ========== ========== ==============
01   trial synthesis, LANES = 4   synthesis    \-         \-         \-         \-         \-         742,299 um2
02   first placement, no repair   placement    -7.61      not read   not read   \-         \-         not read
03   placement with repair        placement    -0.616     -6.927     -0.309     \-         \-         876,232 um2
04   re-pipelined lanes, duty     placement    +0.639     0.000      -0.310     \-         \-         876,958 um2
05   scan, tree, route, fill      sign-off     -1.843     -126.1     -0.051     0          0          1.671 mm2 \*\*
06   repair on the routed wires   ECO route    -2.116     -231.3     -0.102     \-         0          not read
07   run 05 layout, new fill      sign-off     -1.843     -126.1     -0.051     \-         56         1.671 mm2 \*\*
08   wire model, leaf balance     sign-off     +0.260     0.000      +0.028 \*  0          0 \*\*\*   1.759 mm2 \*\*
09   run 08 after repair rounds   sign-off     +0.090     0.000      +0.064     \-         125        1.761 mm2 \*\*
10   quadrant tree, macro diodes  sign-off     -1.052     -10.02     met        0          0 \*\*\*\* not read
11   clean make signoff           sign-off     +0.109     0.000      -0.155     0          0          1.789 mm2 \*\*
12   second clean make signoff    sign-off     +0.259     0.000      +0.040     0          0          1.762 mm2 \*\*
13   repeatable synthesis flow    ECO route    +0.126     0.000      +0.064     0          \-         1.764 mm2 \*\*
14   third clean make signoff     sign-off     +0.126     0.000      +0.064     0          0          1.764 mm2 \*\*
15   fourth clean make signoff    sign-off     +0.124     0.000      +0.051     0          0          1.764 mm2 \*\*
16   latch leaf buffer, record    ECO route    +0.126     0.000      +0.067     0          \-         1.764 mm2 \*\*
17   fifth clean make signoff     sign-off     +0.126     0.000      +0.067     0          0          1.764 mm2 \*\*
18   sixth clean make signoff     ECO route    stopped    \-         \-         0          0          \-
19   seventh clean make signoff   ECO route    stopped    \-         \-         not read   0          \-
20   no wide rule, macro order    ECO route    +0.323     0.000      +0.017     0          \-         1.777 mm2 \*\*
21   run 20, macros reversed      ECO route    +0.258     0.000      +0.052     0          \-         not read
22   branch balance, record       ECO route    +0.192     0.000      +0.084     0          \-         1.768 mm2 \*\*
23   clean make signoff, ed0484a  sign-off     +0.192     0.000      +0.084     0          0          1.768 mm2 \*\*
24   second clean run, ed0484a    sign-off     +0.192     0.000      +0.084     0          0          1.768 mm2 \*\*
25   TAP, MBIST, PWM repairs      sign-off     +0.274     0.000      +0.039     0          0          1.777 mm2 \*\*
26   clean make signoff, 2c2931b  sign-off     +0.274     0.000      +0.039     0          0          1.777 mm2 \*\*
27   ring space 5 um, 31703f3     sign-off     +0.239     0.000      +0.065     0          0          1.774 mm2 \*\*
==== ============================ ============ ========== ========== ========== ========== ========== ==============
