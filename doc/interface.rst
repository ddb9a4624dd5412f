.. =============================================================================
.. interface.rst
.. Ports, frames and registers of BLUMENAU-MPC
.. =============================================================================

========================
BLUMENAU-MPC Interface
========================

1 Ports
=======

The chip's signal ports are given in the following table. Inputs and outputs are 3.3 V pads of the IHP SG13G2 I/O
library. The supply pads are given in section 5.

================== ===== ====== ========================================================================
port               dir   side   function
================== ===== ====== ========================================================================
clk                in    north  133 MHz system clock, shared with the ADCs and gate drivers
rst_n              in    south  reset, active low (specification, section 6)
test_mode          in    south  test mode enable; tied low on the board
adc_data[15:0]     in    west   ADC data bus; in scan mode, chain inputs [7:0] and scan enable [8]
adc_convst         out   west   conversion start, high for one pad phase at the carrier start
adc_rd_n[1:0]      out   west   read strobes of ADC 0 and ADC 1, active low
spi_sck            in    north  SPI clock, mode 0, up to 25 MHz
spi_cs_n           in    north  SPI chip select, active low
spi_mosi           in    north  SPI data in
spi_miso           out   north  SPI data out; high impedance while ``spi_cs_n`` is high
jtag_tck           in    north  JTAG test clock, up to 20 MHz
jtag_tms           in    north  JTAG test mode select
jtag_tdi           in    north  JTAG test data in
jtag_tdo           out   north  JTAG test data out; driven only in Shift-IR and Shift-DR
jtag_trst_n        in    north  JTAG test reset, active low; low at power-up
gate_out[11:0]     out   east   gate commands, ``[2n]`` upper and ``[2n+1]`` lower switch of leg ``n``;
                                in scan mode, chain outputs [7:0]
gate_enable        in    east   gate enable from the driver board; low forces every gate off
gate_fault_n[1:0]  in    east   desaturation faults of the two driver sets, active low; low trips
enc_a, enc_b       in    south  quadrature encoder
enc_z              in    south  encoder index
status_irq_n       out   south  interrupt, active low
status_run         out   south  RUN is set
status_trip        out   south  the trip is set
status_sync        out   south  high in pad phase 0 of each period
status_capture     out   south  ``CTRL.CAPTURE_EN`` and RUN are both set
================== ===== ====== ========================================================================

2 SPI frames
============

A frame starts at the falling edge of ``spi_cs_n`` and ends at its rising edge. Bits are sent most significant
first. The rising edges of ``spi_sck`` in a frame are numbered from 1. The master drives ``spi_mosi`` and samples
``spi_miso`` at each rising edge, and the chip launches each ``spi_miso`` bit at the rising edge before the one at
which it is sampled.

The frame layout is given in the following table.

============= ============== =====================================================================
edges         field          content
============= ============== =====================================================================
1 to 8        command        0x02 write, 0x03 read; any other value makes the chip ignore the frame
9 to 24       address        target in bits 15..12, index below (section 3)
write: 25 on  data words     64 bits each; each complete word is written, then the index increments
read: 25-40   turnaround     16 edges, ignored
read: 41 on   data words     64 bits each; bit 63 of the first word is sampled at edge 41
============= ============== =====================================================================

The index increments in its low eight bits and wraps within the target. A 32-bit register or memory word occupies
bits 31..0 of a 64-bit data word, bits 63..32 are ignored on a write and zero on a read. A read word is fetched
before its first bit is launched, so a read shows the contents at that time. Outside a read, ``spi_miso`` is low
while ``spi_cs_n`` is low.

3 Address map
=============

The targets are given in the following table. An access to a target not listed, or to a lane number of
``LANES`` or above, is dropped and sets the error bit.

======= ============================= ================== ==========================================================
target  memory                        index bits         rule
======= ============================= ================== ==========================================================
0x0     registers (section 4)         7..0
0x1     lane ``l`` candidate table    11..8 lane,        RUN clear; lane 0xF writes every lane at once, and a read
                                      7..0 word          of lane 0xF is dropped with the error bit
0x2     coefficient memory,           6..0 word          no swap pending; waits for a free cycle
        inactive bank
0x3     sine and cosine table         7..0               RUN clear
0x4     duty table                    7..0               RUN clear
0x5     capture buffer not being      7..0               read only
        filled
======= ============================= ================== ==========================================================

Index bits outside a target's field are ignored. While the MBIST runs, every access to targets 0x1 to 0x5 is dropped
with the error bit, and a read returns zero.

4 Registers
===========

The registers are 32 bits wide and are given in the following table. Reserved bits read zero. Registers marked
"RUN clear" drop a write with RUN set and set the error bit.

====== ============== ====== ========================================================================================
index  name           access content
====== ============== ====== ========================================================================================
0x00   ID             r      0x4D50 in bits 31..16, version 0x01 in bits 15..8, ``LANES`` in bits 7..0
0x01   CTRL           rw     bit 0 RUN; bit 1 CAPTURE_EN; bit 2 SWAP (write 1 requests, reads SWAP_PENDING);
                             bit 3 TABLES_LOADED (write 1, reads 0); bit 4 CLEAR_TRIP (write 1, reads 0);
                             bits 6..5 FORCE_OVERRUN (decisions still to discard, changed only by a CTRL write and by
                             each decision, so the count left is kept over a trip and a RUN clear)
0x02   STATUS         r/w1c  bit 0 RUNNING; bit 1 TABLES_INVALID; bit 2 SWAP_PENDING; bit 3 ACTIVE_BANK;
                             bit 4 TRIP; bit 5 OVERRUN (sticky); bit 6 ERROR (sticky); bit 7 CAPTURE_FULL (sticky);
                             bit 8 CAPTURE_BUFFER; bit 9 MBIST_ACTIVE; bit 10 ENC_ERROR (sticky);
                             bit 11 FAULT (a ``gate_fault_n`` input is low); bit 12 GATE_ENABLE
0x03   IRQ_ENABLE     rw     bit ``n`` enables STATUS bit ``n`` onto ``status_irq_n``, for ``n`` = 4 to 7 and 10;
                             other bits read zero
0x04   PERIOD         rw     bits 15..0 sample period in pad phases; RUN clear; at least ``PERIOD_min``
0x05   CONV           rw     bits 7..0 conversion wait in pad phases, 8 to 255; RUN clear; keeps ``PERIOD_min``; a
                             write below 8 is dropped and sets the error bit
0x06   DEADTIME       rw     bits 3..0 dead time in pad phases; RUN clear
0x07   MINPULSE       rw     bits 3..0 minimum pulse width in pad phases; RUN clear
0x08   ENC_CTRL       rw     bit 0 Z_EN; bit 1 DIR; RUN clear
0x09   ANGLE_STEP     rw     bits 15..0 angle change per encoder transition; RUN clear
0x0A   ANGLE_OFFSET   rw     bits 15..0 angle loaded by the index pulse; RUN clear
0x0B   POSITION       r      bits 15..0 encoder transitions, up or down
0x0C   ANGLE          r      bits 15..0 electrical angle
0x0D   SPEED          r      bits 15..0 ``omega`` of the latest sample, updated at each carrier start, including that
                             of a sample that a RUN clear abandons
0x0E   DECISION       r      latest decision: bits 5..0 ``c1``, 11..6 ``c2``, 20..12 duty, 22..21 band, 23 virtual
0x0F   COST           r      bits 23..0 cost of the latest decision
0x10   SAMPLE_COUNT   r      bits 15..0 carrier starts since RUN was set, less one
0x11   EVAL_CYCLES    r      bits 15..0 cycles from the first to the last step-2 score of the latest sample, plus one
====== ============== ====== ========================================================================================

Writes to read-only registers and to indices not listed are ignored without the error bit, and indices not listed
read zero.

The reset values are given in the following table. Every register not listed resets to zero.

============== ================================================
register       reset value
============== ================================================
STATUS         TABLES_INVALID set
PERIOD         ``CONV`` reset value + 7 + ``LAT`` / 4 (316 at four lanes)
CONV           34
DEADTIME       2
MINPULSE       2
ANGLE_STEP     64
============== ================================================

Setting RUN is refused with the error bit while TABLES_INVALID, MBIST_ACTIVE or TRIP is set. A RUN write is judged
on the state before the write, so TABLES_LOADED or CLEAR_TRIP in the same write does not let it through. Clearing RUN
stops the sample timer at once, switches the gates off, and abandons the sample in progress. ``status_irq_n`` is low
while any enabled STATUS bit is set. Writing 1 to a sticky STATUS bit clears it. TABLES_LOADED written while the MBIST
runs is dropped with the error bit.

5 Supplies
==========

The core supply enters through six VDD and six VSS pads: one pair on the west, two pairs on the north, one pair on
the east and two pairs on the south. The pad ring's I/O supply enters through IOVDD and IOVSS pads on the north, east
and south sides.

6 JTAG
======

The instruction register is 4 bits long and captures 0b0001. The instructions are given in the following table.
Every other code selects BYPASS.

====== ============ ============ =======================================================================
code   instruction  DR length    data register
====== ============ ============ =======================================================================
0x1    IDCODE       32           0x1B3C6001 (version 1, part 0xB3C6, manufacturer field zero, as no JEDEC
                                 code is assigned); selected after a TAP reset
0x2    SCAN_MODE    1            the scan-mode bit, which Capture-DR loads; takes effect only while
                                 ``test_mode`` is high
0x3    MBIST        LANES + 13   MBIST control and result, below
0xF    BYPASS       1            captures 0
====== ============ ============ =======================================================================

The MBIST data register is laid out as in the following table. Capture-DR loads the result fields and the current
start level. Update-DR takes the start level from bit 0 at its falling ``jtag_tck`` edge, and Test-Logic-Reset
lowers it. A rising start level starts a run, after the level has been seen low since ``rst_n`` (specification,
section 6.1). The result fields are valid while done is set, and a new start clears them. From the Update-DR that
raises the start level until the outcome of that start has reached the TAP, and from an ``rst_n`` assertion on,
Capture-DR loads done and the result fields as zero. A capture therefore shows a whole result or done clear, at any
``jtag_tck`` rate.

======================== ============================================================
bits                     content
======================== ============================================================
0                        start level
1                        done
2                        pass (all macros passed)
3                        refused (RUN was set at the start); a refused start sets
                         done and refused, with pass clear
LANES + 8 .. 4           fail mask, bit ``i`` for the macro of MBIST index ``i``
LANES + 12 .. LANES + 9  MBIST index of the first failing macro, zero when no
                         macro fails
======================== ============================================================
