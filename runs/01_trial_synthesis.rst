.. =============================================================================
.. 01_trial_synthesis.rst
.. Trial synthesis and the choice of LANES
.. =============================================================================

==============================
Run 01: Trial Synthesis
==============================

1 Run
=====

The full chip was synthesized at ``LANES`` = 4 with the project's synthesis script (yosys with read_slang, lanes
kept as separate modules until mapping, ABC mapped for delay at 7.5 ns against the slow Liberty). The counts below
are the script's own report ``synth_cells_by_unit.txt`` of that run. Pads and macros are counted apart.

2 Cells by unit
===============

The counts by unit are given in the following table.

=================== ======== ======== ============= ==========================
unit                cells    flops    area (um2)    planned cells
=================== ======== ======== ============= ==========================
lane 0              7,976    871      109,868       4,000
lane 1              7,978    874      109,541       4,000
lane 2              7,994    874      109,819       4,000
lane 3              7,907    871      108,759       4,000
front end           7,237    1,111    108,816       4,000
duty solver         4,098    393      52,727        1,500
PWM                 4,058    317      48,444        1,800
host registers      1,426    140      18,556        3,000 (with SPI)
selector            1,402    219      20,925        400
SPI slave           783      231      16,326
capture             710      246      16,651        800
encoder             382      44       5,276         700
ADC interface       336      62       5,514         600
MBIST controller    319      71       5,477         2,000
TAP                 250      62       4,512         350
clock and reset     19       5        377           150
core total          52,908   6,401    742,299       31,000
=================== ======== ======== ============= ==========================

3 Choice of LANES
=================

Each lane costs about 8,000 cells, twice its estimate, and the front end, duty solver and PWM are about double
theirs. Three lanes would give about 45,000 cells and four about 53,000, so three lanes come nearer to the planned
31,000. Three lanes, however, take 1,408 cycles to evaluate, and the specification's throughput goals (evaluation at
most 1,024 cycles and latency at most 1,100 cycles in the sustained workload) need four. ``LANES`` therefore stays
at 4. The count is within the specification's limit of 62,000 cells, and the excess over 31,000 is an open item
(README). The largest parts of a lane are the four squarers, the weighted sum and the step-1 multiplier, about 690
flip-flops with enables, and ripple-carry adders from the ABC script.
