.. =============================================================================
.. integration.rst
.. Pads, clocking, budgets and test access for integration
.. =============================================================================

========================
BLUMENAU-MPC Integration
========================

1 Die and pads
==============

1.1 Die
-------

The die is a square of 2,457.0 um with a seal ring and fill (Specification, section 9.1). All coordinates in this
document are in um in the die's frame, with the origin at the south-west corner of the die and x pointing east. The
core occupies x = 370.08 to 2,086.08 um and y = 370.44 to 2,086.56 um. Each side carries one row of pad cells
(80 um wide, 180 um deep) from 140 um to 320 um in from the die edge, with a corner cell at each end. Every pad has a
70 um square bond pad on TopMetal2 between 70 um and 140 um from the die edge, which is also the port's pin in the
layout. The four sides hold 76 pads, 54 signal pads and 22 supply pads.

1.2 Pad list
------------

The pads are given in the following table with their bond pad centres. They are numbered from south to north on the
west and east sides and from west to east on the north and south sides. The positions were read with OpenROAD from
the final database of the current build (build/flow/6_final.odb). They agree with the pad order that the floorplan
writes, and no later stage moves a pad. Port functions are given in the Interface (section 1).

====== ==== ============================== ======================== ========= =========
side   no.  pad                            cell                        x (um)    y (um)
====== ==== ============================== ======================== ========= =========
west   1    adc_convst                     sg13g2_IOPadOut16mA          105.0     363.0
west   2    adc_rd_n[0]                    sg13g2_IOPadOut16mA          105.0     450.0
west   3    adc_rd_n[1]                    sg13g2_IOPadOut16mA          105.0     536.0
west   4    adc_data[0]                    sg13g2_IOPadIn               105.0     623.0
west   5    adc_data[1]                    sg13g2_IOPadIn               105.0     709.0
west   6    adc_data[2]                    sg13g2_IOPadIn               105.0     796.0
west   7    adc_data[3]                    sg13g2_IOPadIn               105.0     882.0
west   8    adc_data[4]                    sg13g2_IOPadIn               105.0     969.0
west   9    VDD (u_pad_vdd_west)           sg13g2_IOPadVdd              105.0    1055.0
west   10   adc_data[5]                    sg13g2_IOPadIn               105.0    1142.0
west   11   adc_data[6]                    sg13g2_IOPadIn               105.0    1229.0
west   12   adc_data[7]                    sg13g2_IOPadIn               105.0    1315.0
west   13   adc_data[8]                    sg13g2_IOPadIn               105.0    1402.0
west   14   adc_data[9]                    sg13g2_IOPadIn               105.0    1488.0
west   15   adc_data[10]                   sg13g2_IOPadIn               105.0    1575.0
west   16   VSS (u_pad_vss_west)           sg13g2_IOPadVss              105.0    1661.0
west   17   adc_data[11]                   sg13g2_IOPadIn               105.0    1748.0
west   18   adc_data[12]                   sg13g2_IOPadIn               105.0    1834.0
west   19   adc_data[13]                   sg13g2_IOPadIn               105.0    1921.0
west   20   adc_data[14]                   sg13g2_IOPadIn               105.0    2007.0
west   21   adc_data[15]                   sg13g2_IOPadIn               105.0    2094.0
north  1    spi_sck                        sg13g2_IOPadIn               382.0    2352.0
north  2    spi_cs_n                       sg13g2_IOPadIn               506.0    2352.0
north  3    spi_mosi                       sg13g2_IOPadIn               630.0    2352.0
north  4    spi_miso                       sg13g2_IOPadTriOut16mA       755.0    2352.0
north  5    VDD (u_pad_vdd_north_0)        sg13g2_IOPadVdd              879.0    2352.0
north  6    IOVDD (u_pad_iovdd_north)      sg13g2_IOPadIOVdd           1003.0    2352.0
north  7    VSS (u_pad_vss_north_0)        sg13g2_IOPadVss             1127.0    2352.0
north  8    clk                            sg13g2_IOPadIn              1229.0    2352.0
north  9    VDD (u_pad_vdd_north_1)        sg13g2_IOPadVdd             1323.0    2352.0
north  10   IOVSS (u_pad_iovss_north)      sg13g2_IOPadIOVss           1432.0    2352.0
north  11   VSS (u_pad_vss_north_1)        sg13g2_IOPadVss             1540.0    2352.0
north  12   jtag_tck                       sg13g2_IOPadIn              1649.0    2352.0
north  13   jtag_tms                       sg13g2_IOPadIn              1757.0    2352.0
north  14   jtag_tdi                       sg13g2_IOPadIn              1866.0    2352.0
north  15   jtag_tdo                       sg13g2_IOPadTriOut16mA      1974.0    2352.0
north  16   jtag_trst_n                    sg13g2_IOPadIn              2083.0    2352.0
east   1    IOVDD (u_pad_iovdd_east_0)     sg13g2_IOPadIOVdd           2352.0     363.0
east   2    gate_fault_n[0]                sg13g2_IOPadIn              2352.0     450.0
east   3    gate_fault_n[1]                sg13g2_IOPadIn              2352.0     536.0
east   4    gate_enable                    sg13g2_IOPadIn              2352.0     623.0
east   5    IOVSS (u_pad_iovss_east_0)     sg13g2_IOPadIOVss           2352.0     709.0
east   6    gate_out[0]                    sg13g2_IOPadOut16mA         2352.0     796.0
east   7    gate_out[1]                    sg13g2_IOPadOut16mA         2352.0     882.0
east   8    gate_out[2]                    sg13g2_IOPadOut16mA         2352.0     969.0
east   9    VDD (u_pad_vdd_east)           sg13g2_IOPadVdd             2352.0    1055.0
east   10   gate_out[3]                    sg13g2_IOPadOut16mA         2352.0    1142.0
east   11   gate_out[4]                    sg13g2_IOPadOut16mA         2352.0    1229.0
east   12   gate_out[5]                    sg13g2_IOPadOut16mA         2352.0    1315.0
east   13   gate_out[6]                    sg13g2_IOPadOut16mA         2352.0    1402.0
east   14   VSS (u_pad_vss_east)           sg13g2_IOPadVss             2352.0    1488.0
east   15   gate_out[7]                    sg13g2_IOPadOut16mA         2352.0    1575.0
east   16   gate_out[8]                    sg13g2_IOPadOut16mA         2352.0    1661.0
east   17   gate_out[9]                    sg13g2_IOPadOut16mA         2352.0    1748.0
east   18   IOVDD (u_pad_iovdd_east_1)     sg13g2_IOPadIOVdd           2352.0    1834.0
east   19   gate_out[10]                   sg13g2_IOPadOut16mA         2352.0    1921.0
east   20   gate_out[11]                   sg13g2_IOPadOut16mA         2352.0    2007.0
east   21   IOVSS (u_pad_iovss_east_1)     sg13g2_IOPadIOVss           2352.0    2094.0
south  1    enc_a                          sg13g2_IOPadIn               370.0     105.0
south  2    enc_b                          sg13g2_IOPadIn               471.0     105.0
south  3    enc_z                          sg13g2_IOPadIn               572.0     105.0
south  4    VDD (u_pad_vdd_south_0)        sg13g2_IOPadVdd              673.0     105.0
south  5    rst_n                          sg13g2_IOPadIn               774.0     105.0
south  6    VSS (u_pad_vss_south_0)        sg13g2_IOPadVss              875.0     105.0
south  7    IOVDD (u_pad_iovdd_south_0)    sg13g2_IOPadIOVdd            976.0     105.0
south  8    test_mode                      sg13g2_IOPadIn              1077.0     105.0
south  9    IOVSS (u_pad_iovss_south_0)    sg13g2_IOPadIOVss           1178.0     105.0
south  10   status_irq_n                   sg13g2_IOPadOut16mA         1279.0     105.0
south  11   VDD (u_pad_vdd_south_1)        sg13g2_IOPadVdd             1380.0     105.0
south  12   status_run                     sg13g2_IOPadOut16mA         1481.0     105.0
south  13   VSS (u_pad_vss_south_1)        sg13g2_IOPadVss             1582.0     105.0
south  14   status_trip                    sg13g2_IOPadOut16mA         1683.0     105.0
south  15   IOVDD (u_pad_iovdd_south_1)    sg13g2_IOPadIOVdd           1784.0     105.0
south  16   status_sync                    sg13g2_IOPadOut16mA         1885.0     105.0
south  17   IOVSS (u_pad_iovss_south_1)    sg13g2_IOPadIOVss           1986.0     105.0
south  18   status_capture                 sg13g2_IOPadOut16mA         2087.0     105.0
====== ==== ============================== ======================== ========= =========

1.3 Supplies
------------

The supply rails are given in the following table. The voltages are those of the kit libraries at the three timing
corners of the flow (slow, typical, fast). Every supply pad is joined to its rail in the pad ring by abutment. Only
the VDD and VSS pads connect to the core ring (TopMetal1 and TopMetal2, 10 um wide, the VDD and VSS lines 5.0 um
apart as the kit's recommended rule TM2.bR asks beside TopMetal2 lines wider than 5.0 um), which feeds the TopMetal1
and TopMetal2 mesh of the core. The SRAM array supply is tied to VDD. The west side has no I/O supply pads.

======= ====== ==================== ========================= =================================================
rail    pads   per side             voltage (slow/typ/fast)   supplies
======= ====== ==================== ========================= =================================================
VDD     6      W 1, N 2, E 1, S 2   1.08 / 1.20 / 1.32 V      core logic, SRAM macros, pad core side
VSS     6      W 1, N 2, E 1, S 2   ground                    core logic, SRAM macros, pad core side
IOVDD   5      N 1, E 2, S 2        3.0 / 3.3 / 3.6 V         pad drivers and receivers
IOVSS   5      N 1, E 2, S 2        ground                    pad drivers and receivers
======= ====== ==================== ========================= =================================================

At the workload of sustained four-lane evaluation with capture running, the sign-off power analysis gave 96.70 mW and
a static IR drop of 0.63% on VDD and 0.46% on VSS against a limit of 1.6% at that power (runs, run 27, and
Specification, section 9.3). The analysis counts the activity from RUN set with capture enabled to RUN clear in the
workload run, without the table loads and read-back around it. No I/O supply current is specified.

2 Clock
=======

2.1 Clock inputs
----------------

``clk`` enters at the centre of the north side and runs at 133 MHz (7.5 ns) in operation, MBIST and JTAG access, and
at 25 MHz (40 ns) in scan shift and capture. The board oscillator that drives ``clk`` also clocks the ADCs and the
gate drivers. ``spi_sck`` (40 ns, 25 MHz at most) and ``jtag_tck`` (50 ns, 20 MHz at most) are the host and test
clocks. In scan mode both are replaced inside the chip by ``clk`` (section 5). The clocks, their uncertainty and the
on-chip variation are given in the Specification (section 5).

2.2 Insertion delay and the pad budgets
---------------------------------------

Every pad budget counts from the clock edge at the pad (Specification, section 9.2). A register inside the chip sees
that edge one insertion delay ``L`` later. The ADC data, ADC control, gate and status registers load only in the pad
phase cycle, so their pad paths span four ``clk`` cycles (30 ns), with the hold check at the launch edge. The
constraints (section 3) then require the following, where ``t_out`` runs from a register clock pin to the pad,
``t_in`` from the pad to a register, and ``u_setup`` and ``u_hold`` are the clock uncertainty::

    gate, ADC control and status outputs    L + t_out           <= 30 - 15.0 - u_setup      (ns)
    ADC data inputs, setup                  12.0 + t_in         <= 30 + L - t_setup - u_setup
    ADC data inputs, hold                   0.0 + t_in(min)     >= L + t_hold + u_hold

The output condition is where the insertion is spent. The board's gate drivers and ADCs take 15 ns of the 30 ns pad
phase, and the tree delay comes out of the chip's 15 ns. In run 08 the tightest output in func at the slow corner,
``gate_out[11]``, met this with 7.034 ns to spare, insertion included (sign-off, run 08). On the inputs, a late clock
gains setup margin, but the budget lets the ADC data change at the clock edge, so every ADC data path must be longer
than the insertion. The Specification therefore caps ``L`` at 3.5 ns from the ``clk`` pad to every flip-flop and SRAM
clock pin in every mode, with at most 0.6 ns of skew within ``clk`` (section 5).

2.3 Measured insertion and skew
-------------------------------

Insertion and skew are measured by the project's checks ``clock_insertion`` and ``clock_skew`` (``make checks``).
They read the late and early arrivals with the 5% derates at every flip-flop and SRAM clock pin, on the routed
database with parasitics extracted by the flow's rules. Insertion counts from the ``clk`` port and includes the
input pad cell. The constraints' board driver model (a ``sg13g2_buf_4`` on the port) adds 0.297 ns at the slow
corner and 0.121 ns at the fast one ahead of the port, which the board's own clock driver replaces. The figures of
run 27's final database are given in the following table.

========================== ================== ================== ========== ==================================
figure                     func, mbist, jtag  shift, capture     limit      source
========================== ================== ================== ========== ==================================
latest arrival, slow       3.138 ns           3.189 ns           3.5 ns     ``clock_insertion``, run 27
latest arrival, fast       1.713 ns           1.713 ns           3.5 ns     ``clock_insertion``, run 27
earliest arrival, slow     2.368 ns           2.167 ns                      ``clock_insertion``, run 27
earliest arrival, fast     1.140 ns           1.096 ns                      ``clock_insertion``, run 27
skew within clk, slow      0.473 ns           not measured       0.6 ns     ``clock_skew``, run 27
skew within clk, fast      0.422 ns           not measured       0.6 ns     ``clock_skew``, run 27
========================== ================== ================== ========== ==================================

In func, mbist and jtag the latest sink is ``reference_q[21]`` of lane 3 at both corners. In shift and capture it is
the TAP's ``start_level_q`` at the slow corner, a falling-edge register whose clock passes the test clock mux, its
inverter and a leaf buffer, and the same lane 3 register at the fast one.

3 Port budgets
==============

3.1 Modes
---------

Sign-off times the chip in five modes, each with its own constraints. The modes are given in the following table
with the values that each holds constant.

======== ============ ========== ============== ============== ===================================================
mode     clk period   test_mode  scan-mode bit  scan enable    use
======== ============ ========== ============== ============== ===================================================
func     7.5 ns       0          0              free           operation
mbist    7.5 ns       0          0              free           MBIST run, every macro on its BIST port
jtag     7.5 ns       1          0              free           TAP access with ``test_mode`` high
shift    40 ns        1          1              1              scan shift, SPI and TAP logic on ``clk``
capture  40 ns        1          1              0              scan capture, SPI and TAP logic on ``clk``
======== ============ ========== ============== ============== ===================================================

In func, mbist and jtag, ``spi_sck`` (40 ns) and ``jtag_tck`` (50 ns) are clocks of their own, and the crossings to
and from ``clk`` are bounded to 7.5 ns. In shift and capture every SPI and TAP port is timed against ``clk``.
``jtag_tck`` is still declared there, and it clocks only the scan-mode bit. The scan-mode bit is clear in func and
mbist because ``test_mode`` is low.

3.2 Budgets
-----------

The port budgets are given in the following table. A maximum delay is the board's share of the cycle, counted from
the clock edge at the pad, and a minimum delay of 0 ns lets the board change an input at the clock edge. The pad
phase paths span four ``clk`` cycles (30 ns) in func, mbist and jtag, with the hold check at the launch edge. In shift
and capture they span one cycle of 40 ns.

============================ ===== ================== ================ ====== ====== ==========================
ports                        dir   clock in func,     clock in shift,  max    min    cycles in func,
                                   mbist, jtag        capture                        mbist, jtag
============================ ===== ================== ================ ====== ====== ==========================
``adc_data[15:0]``           in    ``clk`` rise       ``clk``          12.0   0.0    4
``adc_convst``,              out   ``clk`` rise       ``clk``          15.0   0.0    4
``adc_rd_n[1:0]``
``gate_out[11:0]``           out   ``clk`` rise       ``clk``          15.0   0.0    4
``status_*`` (five)          out   ``clk`` rise       ``clk``          15.0   0.0    4
``spi_mosi``, ``spi_cs_n``   in    ``sck`` rise       ``clk``          18.0   0.0    1
``spi_miso``                 out   ``sck`` rise       ``clk``          20.0   0.0    1, and 2 from ``spi_cs_n``
``jtag_tms``, ``jtag_tdi``   in    ``tck`` rise       ``clk``          20.0   0.0    1
``jtag_tdo``                 out   ``tck`` fall       ``clk`` fall     25.0   0.0    1
``spi_sck``                  in    clock              ``clk``          0.0    0.0    clock
============================ ===== ================== ================ ====== ====== ==========================

The status outputs have no budget of their own in the Specification and take the gate outputs' 15 ns. ``spi_miso``
is launched on the rising ``spi_sck`` edge before the one that samples it, so its 20 ns counts within a full
period. ``jtag_tdo`` changes on the falling edge of ``jtag_tck`` and is strobed at the next falling edge
(Specification, sections 8.2 and 8.3). In shift and capture ``spi_sck`` reaches only the deselected input of its
clock mux and is timed as data against ``clk``. All delays are in ns.

The asynchronous inputs have no cycle budget. They are given in the following table.

=========================================== ============================================================
ports                                       constraint in every mode
=========================================== ============================================================
``rst_n``, ``enc_a``, ``enc_b``, ``enc_z``, pad to the first synchronizer stage at most 7.5 ns, no hold
``gate_enable``, ``gate_fault_n[1:0]``      check
``jtag_trst_n``                             pad to the TAP registers at most 7.5 ns, no hold check
``spi_cs_n`` into ``clk``                   at most 25.5 ns from the ``spi_sck`` edge (18 ns input delay
                                            and one ``clk`` period), func, mbist and jtag
``test_mode``                               held constant in every mode
=========================================== ============================================================

3.3 Board model
---------------

Timing assumes a ``sg13g2_buf_4`` driving every input and clock pad and 2.0 pF of load on every output, which is
inside the output pads' Liberty limit of 2.1 pF. The setup uncertainty is 0.225 ns and the hold uncertainty 0.05 ns
on every clock, with 5% derates on cell and net delays for on-chip variation.

4 Resets
========

The resets are given in the following table with their minimum lengths (Specification, section 6.1). ``clk`` must
run while ``rst_n`` is low.

================= =========== ==================================================================================
reset             minimum     effect
================= =========== ==================================================================================
``rst_n``         100 ns low  Asserts asynchronously and is released through a two-flop synchronizer on ``clk``.
                              Clears every ``clk`` register and the SPI frame logic, and the gate outputs go low
                              at once. Outside scan mode it does not reset the TAP.
``jtag_trst_n``   100 ns low  Resets the TAP and its registers alone (instruction IDCODE, scan-mode bit clear,
                              MBIST start level low). An MBIST run in progress stops and reports not done. It
                              must be low at power-up.
``spi_cs_n``      50 ns high  Ends an SPI frame. A word not yet handed to ``clk`` is dropped.
================= =========== ==================================================================================

After ``rst_n``, RUN is clear, the tables are marked invalid, bank 0 of the coefficient memory is active and the SRAM
contents are kept. RUN is refused until the host has written ``CTRL.TABLES_LOADED`` in an earlier write (Interface,
section 4). In scan mode ``rst_n`` replaces the reset synchronizer outputs directly and also resets the TAP.

5 Test access
=============

5.1 Scan pins
-------------

Full scan uses eight chains on shared pads (Specification, section 7.1). The pins of a scan test are given in the
following table.

======================= ========================= ==========================================================
function                pad                       use
======================= ========================= ==========================================================
test mode               ``test_mode``             high for scan tests, tied low on the board
scan mode               TAP instruction           SCAN_MODE with data 1, effective while ``test_mode`` is high
                        SCAN_MODE
test clock              ``clk``                   40 ns (25 MHz) in shift and capture
scan enable             ``adc_data[8]``           high to shift, low to capture
scan inputs             ``adc_data[7:0]``         ``adc_data[n]`` feeds chain ``n``
scan outputs            ``gate_out[7:0]``         chain ``n`` drives ``gate_out[n]``
unused gate outputs     ``gate_out[11:8]``        low in scan mode
reset                   ``rst_n``                 replaces the synchronized resets and resets the TAP
======================= ========================= ==========================================================

5.2 Entering scan mode
----------------------

Scan mode is the scan-mode bit ANDed with ``test_mode``. The bit is clocked by the falling edge of the raw
``jtag_tck`` pad and stands outside the chains. A tester enters and leaves scan mode as follows.

1. Hold ``test_mode`` high and ``jtag_trst_n`` high, with ``clk`` running.
2. Through the TAP, load the SCAN_MODE instruction (0x2) and shift 1 into its one-bit data register. The bit is set
   at the falling ``jtag_tck`` edge in Update-DR.
3. From then on, the SPI and TAP logic runs from ``clk`` through the two clock muxes, and ``jtag_tck`` clocks only
   the scan-mode bit. The TAP registers are part of the chains.
4. Shift with ``adc_data[8]`` high and capture with it low, at the 40 ns test clock.
5. ``test_mode`` low or ``jtag_trst_n`` low clears the bit. Nothing else clears it.

5.3 Chains
----------

The chains are given in the following table, as stitched in run 27 (build/flow/reports/scan_chains.txt). Each chain
is ordered by placement and has a lockup latch at each crossing between clock trees. A lockup latch adds no shift
stage, so the shift depth of each chain equals its flip-flop count.

====== ================= ================= ============ ===============
chain  scan in           scan out          flip-flops   lockup latches
====== ================= ================= ============ ===============
0      ``adc_data[0]``   ``gate_out[0]``   889          0
1      ``adc_data[1]``   ``gate_out[1]``   889          2
2      ``adc_data[2]``   ``gate_out[2]``   889          0
3      ``adc_data[3]``   ``gate_out[3]``   889          0
4      ``adc_data[4]``   ``gate_out[4]``   888          0
5      ``adc_data[5]``   ``gate_out[5]``   888          3
6      ``adc_data[6]``   ``gate_out[6]``   888          0
7      ``adc_data[7]``   ``gate_out[7]``   888          0
====== ================= ================= ============ ===============

The eight chains hold 7,108 flip-flops, every flip-flop but the scan-mode bit, and the clock gates take scan enable on
their test input. The project check ``chain_lengths`` traced all 7,108 in the final netlist, and ``scan_shift``
shifted all eight chains for 1,842 cycles at 40 ns in a gate-level simulation of the final netlist with each output
delayed by its chain's flip-flop count (``make checks``, run 27). The project generates no scan test patterns, and
no fault coverage is specified.

6 TAP
=====

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no boundary-scan register, so it has no EXTEST,
SAMPLE or PRELOAD instruction (Specification, section 8.3). ``jtag_tck`` runs at up to 20 MHz. ``jtag_tms`` and
``jtag_tdi`` are sampled on the rising edge, and ``jtag_tdo`` changes on the falling edge and is driven only in
Shift-IR and Shift-DR, high impedance otherwise. The instruction, the scan-mode bit and the MBIST start level change
at the falling edge in Update-IR or Update-DR, so ``jtag_tck`` may stop low there. Registers shift least significant
bit first. The instruction register captures 0b0001, and a TAP reset or Test-Logic-Reset selects IDCODE. The
instructions are given in the following table (Interface, section 6).

====== ============ ============= ===========================================================================
code   instruction  DR length     data register
====== ============ ============= ===========================================================================
0x1    IDCODE       32            0x1B3C6001, captured at Capture-DR
0x2    SCAN_MODE    1             the scan-mode bit, captured at Capture-DR and set by a 1 at Update-DR while
                                   ``test_mode`` is high
0x3    MBIST        LANES + 13    MBIST start level and results (section 7), 17 bits at four lanes
other  BYPASS       1             captures 0
====== ============ ============= ===========================================================================

The IDCODE fields are given in the following table.

======== ========== ====================================================================
bits     value      field
======== ========== ====================================================================
31:28    0x1        version
27:12    0xB3C6     part number
11:1     0x000      manufacturer, zero as no JEDEC code is assigned
0        1          fixed by IEEE 1149.1
======== ========== ====================================================================

7 MBIST
=======

7.1 Run
-------

The MBIST runs March C- on the nine SRAM macros in turn, with ``clk`` at 7.5 ns and ``test_mode`` low (Specification,
section 7.2). A run takes at most ``(LANES + 5) * (10 * 256 + 8)`` cycles, which is 23,112 cycles or 173.3 us at four
lanes at 7.5 ns. The gate outputs are low for the whole run, and every table is invalid after it. A tester runs it
through the TAP as follows.

1. Release ``rst_n`` and keep RUN clear. The start level must have been seen low since ``rst_n``.
2. Load the MBIST instruction (0x3) and shift a 1 into bit 0. The start level rises at the falling ``jtag_tck`` edge
   in Update-DR, and the run starts a few ``clk`` cycles later.
3. Poll with further MBIST scans until done reads 1. Each scan must shift 1 into bit 0 again, because a low start
   level at Update-DR stops a run in progress, which then reports not done. Test-Logic-Reset stops it too.
4. Shift a 0 into bit 0 before the next run.

In the netlist simulation of the project check ``mbist_netlist``, the result was read 178 us after the start with
every macro passing (``make checks``, run 27).

7.2 Result fields
-----------------

Capture-DR of the MBIST instruction loads the fields in the following table. The result fields read zero until done
is set, and a new start clears them. Until a new start has been seen and its outcome has reached the TAP, and after
an ``rst_n`` assertion, a capture reads done and the result fields as zero, so a poll never sees a mixed result. The
bit positions hold for any ``LANES``, and the values in parentheses are those at four lanes.

============================== =============================================================================
bits                           field
============================== =============================================================================
0                              start level, as last written
1                              done
2                              pass, every macro passed
3                              refused, RUN was set at the start; a refused start sets done and refused, with
                               pass clear
LANES + 8 .. 4 (12 .. 4)       fail mask, bit ``4 + i`` for the macro of MBIST index ``i``
LANES + 12 .. LANES + 9        MBIST index of the first failing macro (16 .. 13), zero when no macro fails
============================== =============================================================================

The MBIST index of each macro is given in the following table (Specification, section 4.1).

============ ==============================================
index        macro
============ ==============================================
0 to 3       candidate table of lane 0 to 3
4            coefficient memory
5            sine and cosine table
6            duty table
7            capture buffer 0
8            capture buffer 1
============ ==============================================

8 Hand-off views
================

``make views`` writes the hand-off views of the final database into build/flow/views/. They are built from the
checkout and are not kept in the repository. Each names its generator in its header where the format allows. The
views are given in the following table, where ``<corner>`` is slow, typ or fast and ``<mode>`` is func, shift,
capture, mbist or jtag.

================================== ================================================================================
file                               content
================================== ================================================================================
``blumenau_chip.gds``              layout with seal ring and fill, a copy of the final GDS
``blumenau_chip.lef``              LEF abstract of the chip
``blumenau_chip.<corner>.lib``     Liberty timing model of the func mode at each corner
``blumenau_chip.model.sdc``        the func constraints that the timing models are written from, without the
                                   driving cell on the clock ports
``blumenau_chip.v``                final gate netlist without the physical cells
``blumenau_chip.lvs.v``            final gate netlist with every placed cell and the supply connections, for LVS
``blumenau_chip.<corner>.spef``    parasitics at each corner
``blumenau_chip.<mode>.sdc``       constraints of each mode as OpenSTA reads them
``blumenau_chip.scan_chains.txt``  scan chain definitions with the scan in and out pads, scan enable, test clock,
                                   length, flip-flops in shift order and lockup latch positions
``README.txt``                     contents list of the views
================================== ================================================================================

The flow's extraction rules hold one nominal model. The SPEF of the typical corner is that extraction, and those of
the slow and fast corners scale its capacitance by 1.12 and 0.88 as sign-off does, with resistance left nominal. The
timing models leave out the board driver model on the clock ports, so their arcs count from the ``clk`` port.

9 Open and estimated figures
============================

The chip is signed off: run 27, ``make signoff`` from a clean clone of commit 31703f3, built the chip, and
``make signoff`` at commit 6368d9e on its build, with the record written on it, gave SIGNOFF PASS with every project
check passing (runs, run 27). The clock figures of section 2.3, the chains of section 5.3 and the MBIST run of
section 7.1 are run 27's, and the others name the run that gave them. No sign-off figure is open.

The hand-off views are written by ``make views`` from the final database. Its pads are those of section 1.2.

The following are not specified: the package and bond diagram, the board's clock driver and trace delays, the I/O
supply current, and scan test patterns with their fault coverage.
