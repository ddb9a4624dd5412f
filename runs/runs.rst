.. =============================================================================
.. runs.rst
.. Table of flow runs
.. =============================================================================

=========
Flow Runs
=========

The runs are given in the following table. Timing is mode ``func`` at the slow corner for setup and the fast corner
for hold, with ideal clocks before the tree. A dash means that the stage was not reached.

==== ============================ ============ ========== ========== ========== ========== ===== ============
run  content                      stage        WNS (ns)   TNS (ns)   hold (ns)  overflow   DRC   cell area
==== ============================ ============ ========== ========== ========== ========== ===== ============
01   trial synthesis, LANES = 4   synthesis    \-         \-         \-         \-         \-    742,299 um2
02   first placement, no repair   placement    -7.61      not read   not read   \-         \-    not read
03   placement with repair        placement    -0.616     -6.927     -0.309     \-         \-    876,232 um2
04   re-pipelined lanes, duty     placement    +0.639     0.000      -0.310     \-         \-    876,958 um2
==== ============================ ============ ========== ========== ========== ========== ===== ============
