.. =============================================================================
.. 25_tap_mbist_pwm_repairs.rst
.. Layout of the TAP, MBIST start and PWM repairs, and its record
.. =============================================================================

================================================================
Run 25: Layout of the TAP, MBIST Start and PWM Repairs
================================================================

1 Cause
=======

Five defects of the RTL of release 1.0.1 (design ed0484a) were repaired at their causes in commit 753321d, after
the bench cases that show them (commits 120d391 to e617c0c) had failed on ed0484a:

- a RUN write and an MBIST start in one ``clk`` cycle both took effect, since each side judged the other's old
  state; the same pattern let ``CTRL.TABLES_LOADED`` pass in the cycle of an accepted start;
- the MBIST register read done 1 with a new run's cleared fields at a poll right after a start, and within two
  ``tck`` edges of ``rst_n``;
- the minimum pulse width held only within a period, so a level that spans a carrier start could be shorter;
- the instruction, the MBIST start level and the scan-mode bit updated on the rising ``tck`` edge that leaves
  Update-IR or Update-DR, not on the falling edge in those states;
- Test-Logic-Reset reached through ``jtag_tms`` left the start level high and an MBIST run going.

The sign-off power and IR checks took the activity of the whole workload run, mostly table loads and read-back
with RUN clear and the lanes gated off. Commit b5a622c limits them to the window from RUN set with capture enabled
to RUN clear.

2 Why the flow and not an ECO
=============================

The repairs move seven TAP flip-flops (instruction, start level, TDO) to the inverted ``tck`` branch, put an
inverter in front of the scan-mode bit, and add five flip-flops (the MBIST start acknowledge and its ``tck``
synchronizer) that the chains must take. The clock stage, scan stitching and the shift-mode hold repair of the flow
handle each of these, while a metal or functional ECO would have had to redo them by hand on a routed database. The
build of release 1.0.1 is also not on this machine. The chip was therefore laid out again by the flow, and no ECO
script or patch exists for these repairs.

3 Run
=====

Run 25 is ``make gds`` in a fresh clone of the repaired design, started at 14:54:43 UTC on 2026-12-25, at fourteen
threads. Its commit (4dba7a2, not on main) holds the same flow inputs as commit 753321d (RTL, ``design.json``,
``flow/``, ``constraints/``, ``scripts/``, ``Makefile``, compared with ``git diff``); only bench files and documents
differ. The clone was then advanced to commit b5a622c, where ``make gds`` rebuilt nothing, and the record was run
on its databases. The flow shared the machine with bench, coverage and mutant runs during placement and global
route.

The stages took 7,006 s in all: synthesis to grid 74 s, placement 1,080 s, stitching 166 s, clock tree 286 s,
global route with repair 2,131 s, detailed route 1,271 s, functional round 895 s, shift round 429 s, antenna
stage 347 s, finish 265 s, and two extractions of 31 s. The global route stage's timing repair started from
-1.135 ns (``u_core.u_pwm.shadow_on_time_q[14]/D``) and ran 1,213 iterations::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.135 |      -53.6 |      -77.1 |    260
    final |       3 |     487 |      244 |      0 |   247 |    +0.2% |    0.008 |        0.0 |        0.0 |      8

Stitching gave eight chains of 888 and 889 flip-flops (7,108 in all) with five lockup latches, and the inverted
``tck`` domain holds the seven falling-edge TAP flip-flops::

    u_core.u_crg.u_tck_mux.u_cell            0        56
    u_core.u_crg.u_tck_mux.u_cell            1        7

The clock stage hung their inverter at the mux root (``u_core.u_tap._344_ moved to u_core.tck``), and the shift
round gave its seven clock pins a leaf buffer (``leaf buffer for 7 clock pins of u_core.u_tap._165_``). The
functional round padded 832 of 951 leaves with 1,678 buffers (latest sink 3.357 ns at its estimate) and routed 7,596
nets again, the shift round 267, and the antenna stage needed one round (22 nets, 49 diodes, then none).

4 Record
========

``signoff run signoff/blumenau_chip.toml -j 14 --only slack,electrical,clocks,power,size,routing,exceptions,
constrained,placement,structure,goals,parasitics,corners,ir,sdc,bench,record --record`` took 749 s, passed every
check that it ran, and wrote ``runs/signoff.csv`` (commit e9a2145). Power is counted over the window::

    PASS  power        4 of 4 items passed, 512 s
            note: activity is counted from 2.44425e+06 to 3.74655e+06 ns of the run's 4.45137e+06
    drop/VDD  0.62942 % (at most 1.6), 7.55 mV at clock_branch28776 (1232.88, 1183.65)
    drop/VSS  0.44875 % (at most 1.6), 5.38 mV at clock_branch28779 (1220.88, 1179.75)

Of the 97.40 mW, the clock network takes 34.49 mW, sequential cells 36.32 mW and the macros 17.58 mW.

The following table gives run 23 (ed0484a) and run 25. Insertion, skew and hold share are the project checks of
``make checks`` on run 25's build.

=================================== ==================== ====================
figure                              run 23               run 25
=================================== ==================== ====================
synthesized cells                   51,855               52,003
scan flip-flops, chain lengths      7,103, 887 to 888    7,108, 888 to 889
falling-edge ``tck`` flip-flops     2                    7
leaves padded in the round          887 of 956           832 of 951
buffers added by leaf padding       1,396                1,678
nets routed in the functional round 6,939                7,596
nets routed in the shift round      173                  267
antenna rounds                      3                    1
setup slack, slow                   +0.192 ns            +0.274 ns
hold slack, fast                    +0.084 ns            +0.039 ns
CLK insertion from the port, slow   2.992 ns             3.175 ns
skew within clk, slow / fast        0.340 / 0.281 ns     0.421 / 0.312 ns
hold buffers, share of cell area    4.05%                4.08%
cell area                           1,060,670 um2        1,069,110 um2
wire length                         4.619 m              4.722 m
power                               53.33 mW, whole run  97.40 mW, window
static IR drop, VDD / VSS           0.39% / 0.28%        0.63% / 0.45%
=================================== ==================== ====================

The latest ``clk`` sink is ``u_core.u_tap.instruction_q[2]/CLK`` in shift and capture (3.175 ns, 3.071 ns in the
other modes), on the inverted branch behind its leaf buffer, 0.325 ns inside the 3.5 ns limit. Power nearly doubles
because the window holds only evaluation with capture running, and the drop follows it, still under half of the
1.6% limit.

5 Sign-off
==========

The remaining checks at commit b5a622c with the record just written, the files of commit e9a2145 (``signoff run --only lock,design,coverage,mutants,gatesim,equiv,rtl,
crossings,frozen,macros,grid,antenna,drc,lvs,rebuilt,levels,faults``, 4,238 s beside ``make checks`` and run 26's
flow) passed all but ``gatesim``::

    FAIL  gatesim      22 of 24 items passed, 1643 s
            fail final/test=workload: fails from seed2: BENCH FAIL, after: ERROR 3785523.8 ns: power window from 0 ns to 0 ns
            fail final/test=jtag: fails from seed1, seed2, ones: BENCH FAIL, after: ERROR 67500.0 ns: both ADCs drive adc_data
    PASS  drc          3 of 3 items passed, 4231 s
    PASS  lvs          25 of 25 items passed, 2476 s

Both are faults of the new bench cases on the final netlist from random starts, not of the chip. A random start
raised ``status_capture`` at time zero, before the first reset, and the workload took that as its window. In the
jtag run's scan-mode rest with RUN set, the chip's ADC selects carry scan data, so both ADC models answered.
Commit 2c2931b takes the window only after the first reset and leaves the bus check out while test mode is on. The
four failing runs, rebuilt from the sign-off's own command lines with that bench, passed on run 25's final netlist.
Mutants caught 29 of 30 (survivor 3 as before) and control mutants 20 of 20; DRC left 949 ``Pad.fR`` markers inside
the kit's pad cells uncounted, as in runs 17 and 23.

``make checks`` on run 25's build passed every project check: 8 chains of 888 to 889 flip-flops (7,108) with 5
lockup latches, scan shift for 1,842 cycles, netlist MBIST 9 of 9 macros with the stuck bit reported alone,
``xprop`` 22 outputs, insertion 3.175 ns (shift and capture, slow; 3.071 ns in func, mbist and jtag), skew
0.421 ns slow and 0.312 ns fast, hold buffers 4.08% of cell area, utilization 60.33%, no signal shape off Metal1
to Metal5, and the strict antenna deck with 10 markers on 2 gates, worst ratio 200.4 against the 220 allowed.

The whole sign-off at commit 2c2931b on run 25's databases (``signoff run signoff/blumenau_chip.toml -j 8``, 3,632 s,
beside run 26's flow) then gave::

    PASS  gatesim      24 of 24 items passed, 1946 s
    PASS  drc          3 of 3 items passed, 3623 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS blumenau_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``make views`` on run 25's build wrote all 17 views in 151 s at four threads.

6 Clean run
===========

Run 26 is ``make signoff`` in a fresh clone of commit e9a2145, started at 17:18:17 UTC. During its global route,
its checkout was advanced to commit 2c2931b, which changes only ``tb/blumenau_tb.sv``, a file that no flow stage
reads, so its sign-off and project checks judged 2c2931b. Its flow took 6,079 s (placement 1,265 s, global route
1,715 s, detailed route 1,186 s, functional round 629 s, shift round 326 s, antenna 225 s in one round, finish
176 s) beside run 25's sign-off runs. Every database it wrote equals run 25's byte for byte, from the netlist to
``6_final.odb`` and ``6_final.v``, and its GDS differs from run 25's only in 2,364 bytes of header dates (394
headers).

It gave::

    SIGNOFF PASS blumenau_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    make signoff rc 0 wall 9104 s end 2026-12-25T19:50:01Z

with every project check of ``make checks`` passing and the same figures as run 25 (record 22 of 22, insertion
3.175 ns, skew 0.421 and 0.312 ns, strict antenna worst ratio 200.4). Its sign-off run took 3,025 s, DRC 3,016 s of
it, and the project checks 1,723 s beside it. CI (``.ci/run`` on a clean clone of commit 8c0c960, empty HOME, at a
lowered priority) ran beside it and passed in 970 s.

