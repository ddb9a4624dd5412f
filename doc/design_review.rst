.. =============================================================================
.. design_review.rst
.. Design review findings and their coverage
.. =============================================================================

=====================
Design Review Results
=====================

1 Scope
=======

The plan was reviewed against the requirements before design work. Each finding below was shown with a concrete
failing case and fixed in the specification. The last column names the bench run or flow run that covers it and
whether that run has been made on the current design.

2 First review
==============

The findings of the first review are given in the following table.

==== ================================================ ========= ============================================== ==================================
no.  failing case                                     severity  fix                                            test or run
==== ================================================ ========= ============================================== ==================================
1    A reference step of 8,000 LSB saturates every    high      Errors shifted right by 7 before squaring;     bench ``step``
     24-bit cost, every sequence ties and                       the largest cost is below 2^23 for any weight
     candidate 0 is applied for ever                            (specification, section 3.4)
2    The winner's increment reaches neither the       high      The selector re-reads the winner's word; the   bench ``workload``, ``overrun``
     delay compensation nor the duty solver                     duty solver returns the applied increment
3    Predictions ignore rotor motion; a fixed         high      Back-EMF and reference given in the rotor      bench ``revolution``
     stationary back-EMF reverses in 50 samples                 frame and rotated to each step's angle
4    Step 1 of groups with c1 of 57 or more is late   medium    Step-1 unit works two groups ahead             bench ``workload`` (eval_cycles,
                                                                                                               winners with c1 >= 57)
5    A host read of a lane table under RUN has no     medium    Candidate, duty and sine/cosine tables only    bench ``access``
     port cycle                                                 with RUN clear, else dropped with error
6    Falling-edge MISO and TDO leave no time          high      MISO launched on the rising edge; TDO counted  sign-off timing in func, mbist,
                                                                against the next falling edge                  jtag; bench SPI and JTAG drivers
7    A lane of 7,000 cells makes no accepted LANES    high      10-bit squarers, sequential step-1 unit        trial synthesis, cells by unit
     reach 31,000 cells                                                                                        (runs/)
8    The macros do not fit the columns as drawn       high      Capture row south, 256x32 tables turned,       trial floorplan and global route;
                                                                lane bands sized from area                     floorplan check in CI
9    Latency counted short; a lasting overrun never   high      Latency to the gate pin, period in whole pad   bench ``workload`` figures,
     recovers                                                   phases at least PERIOD_min, second overrun     bench ``overrun``
                                                                trips
10   MBIST can run under RUN; its report is sized     high      Start refused with RUN set, tables-invalid     bench ``mbist``; MBIST simulation
     for nine macros                                            bit, fail mask of LANES + 5 bits               on the final netlist
11   Test clock muxes stay live in func and mbist;    medium    Scan mode is the bit ANDed with test_mode;     sign-off early and full timing in
     the scan-mode bit is unclocked in shift                    tck declared in every mode                     all five modes
==== ================================================ ========= ============================================== ==================================

3 Second review
===============

The second review worked five cases through the plan. Each held, and the following table gives its fix.

==== ================================================ ========= ============================================== ==================================
no.  failing case                                     severity  fix                                            test or run
==== ================================================ ========= ============================================== ==================================
12   The delay compensation leaves out the back-EMF,  high      ``x1 = f(x0, e0, u)`` with ``e0`` rotated to   bench ``workload``, ``revolution``
     so the current settles about 500 counts off its            the sample angle; five rotations during the    (model written from the fixed
     reference                                                  conversion wait (specification, section 3.3)   formulas)
13   After ``rst_n`` the rest of an interrupted SPI   high      Nothing is accepted after ``rst_n`` until      bench ``resets``
     frame is decoded as a new command                          ``spi_cs_n`` has been high
14   Coefficient writes during a pending swap mix     medium    Accesses dropped with the error bit while a    bench ``access``
     two updates                                                swap is pending; readable pending bit
15   RUN can be allowed on tables that MBIST          high      Tables-invalid resets to 1; host memory        bench ``mbist``, ``access``
     overwrote, and ``rst_n`` loses the invalid bit             accesses and TABLES_LOADED dropped during
                                                                MBIST
16   ``rst_n`` resets the TAP, which IEEE 1149.1      medium    TAP reset only by ``jtag_trst_n`` outside      bench ``resets``
     forbids                                                    scan mode; MBIST start only after the level
                                                                has been seen low
==== ================================================ ========= ============================================== ==================================

4 Coverage so far
=================

The bench runs named above all pass on RTL (17 of 17) and in the sign-off's gate-level runs on the synthesized and
the final netlist (24 of 24), in the sign-off of run 27 (runs, run 27). Finding 6 is covered by that sign-off run:
``spi_miso`` and ``jtag_tdo`` meet their output budgets in every mode and corner, and every setup and hold check of
the five modes passes. Finding 7 is closed as a corrected
estimate: trial synthesis gave 52,908 cells at four lanes (runs, run 01), three lanes would still give about
45,000 and miss the throughput goals, and the specification now plans for about 52,000 synthesized cells
(Specification, section 1) and derives the die from that size (section 9.1). Finding 8 is
covered by the routed layout: every macro stands in its planned orientation, global routing had no overflow and
detailed routing ended with no violation (runs, run 27). Finding 10 is also covered by the MBIST simulation on the
final netlist, started through the TAP, which tests all nine macros, and by a second run of it with a stuck data
bit in the duty table, which must report that macro alone. The bench's ``mbist`` case later stopped runs by
``jtag_trst_n`` with a capture read in flight and found that a stopped run released the macro's select one cycle
after it stopped counting as active, so a host access could reach the macro as its BIST enable fell. Commit ad7427b
holds the run active until the select is released. Commit 753321d later repaired the TAP's update edges and its
Test-Logic-Reset, a RUN write against an MBIST start in the same cycle, the MBIST result capture right after a start
or ``rst_n``, and the minimum pulse width across carrier starts, each after a bench case had failed on ed0484a. Finding 11 is covered by the full sign-off run
in all five modes, whose constraint, SDC and exception checks pass.
