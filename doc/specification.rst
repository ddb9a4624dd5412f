.. =============================================================================
.. specification.rst
.. BLUMENAU-MPC chip specification
.. =============================================================================

==========================
BLUMENAU-MPC Specification
==========================

1 Overview
==========

BLUMENAU-MPC is a model-predictive current controller for the inverter of a six-phase motor with two three-phase
winding sets. It is a flat chip in IHP SG13G2 with a 76-pad ring, about 52,000 synthesized standard cells and nine
single-port SRAM macros, running from one 133 MHz clock (7.5 ns).

The plan estimated about 31,000 cells. Trial synthesis at four lanes gave 52,908 (runs, run 01), because a lane
takes about 8,000 cells against 4,000 planned and the front end, duty solver and PWM about twice their estimates.
Three lanes would still give about 45,000 cells, and they take 1,408 cycles to evaluate against the goals of 1,024
cycles of evaluation and 1,100 cycles of latency, so ``LANES`` stays at 4 and the size is planned at about 52,000
synthesized cells. The die area that follows is derived in section 9.1.

Each sample, the chip reads six phase currents and the DC-link voltage from two external ADCs, decomposes the
currents into the torque-producing alpha-beta plane and the harmonic x-y plane, and predicts the state one sample
ahead to cover the actuation delay. ``LANES`` evaluation lanes then score every two-step sequence of 64 candidate
vectors against the rotated current reference. The cheapest sequence wins, and its first step is applied. A virtual
vector is applied with a duty against the zero vector that is solved in closed form. The PWM unit drives 12 gate
outputs with dead time and minimum pulse width.

A host configures the chip over SPI. Production test uses full scan in eight chains, a March C- memory BIST and an
IEEE 1149.1 TAP.

``LANES`` is 4. The design accepts 3 to 6, and every figure below that depends on it is given as a formula.

The RTL is frozen at commit 8ec314a, after the first routed and filled layout and its full sign-off run. A later
change to the RTL names in its commit the report, review finding or failing test that calls for it.

2 Number formats and arithmetic
===============================

The formats in the following table are used throughout. All arithmetic is two's complement. A right shift of a
signed value is arithmetic (rounding towards minus infinity).

======================== ============= ========================================================================
quantity                 format        notes
======================== ============= ========================================================================
ADC current word         signed 16     one count is one current LSB
current offset           signed 16     ``off_k``, in current counts
ADC DC-link word         unsigned 16
DC-link threshold        unsigned 16   ``vdc_th0`` to ``vdc_th2``
state component          signed 16     alpha, beta, x, y, in current counts
candidate increment      signed 16     change of a state component over one period
coefficient ``T``, ``A`` signed Q1.14  16384 is 1.0
sine, cosine             signed Q1.14
angle                    unsigned 16   65536 is one electrical revolution; the table index is bits 15..8
weight ``w``             unsigned Q2.2 0 to 3.75
duty                     unsigned 9    0 to 256, where 256 is the whole period
cost                     unsigned 24
======================== ============= ========================================================================

``sat16(v)`` limits ``v`` to the range -32768 to 32767. Every state computation below is written with it, and no
other rounding or limiting takes place.

The state update over one period uses the per-component model term ``A_j`` (``A_ab`` for alpha and beta, ``A_xy``
for x and y), a back-EMF term ``e`` and an increment ``d``::

    base(x, e)_j   = sat16( ((A_j * x_j) >>> 14) + e_j )
    f(x, e, d)_j   = sat16( base(x, e)_j + d_j )

The back-EMF has no x-y part, so ``e_x = e_y = 0``.

3 Function
==========

3.1 Sample timing
-----------------

Time is counted in pad phases of four ``clk`` cycles. A divide-by-four enable marks the one cycle in four at which
every pad register (ADC inputs, ADC controls, gate and status outputs) loads. The sample timer runs while RUN is set
and counts pad phases from 0 to ``PERIOD - 1``. Pad phase 0 of each period is the carrier start.

The sequence of one sample ``k`` is as follows.

1. At the carrier start the encoder angle ``theta0`` is latched and ``adc_convst`` is high for one pad phase.
2. After ``CONV`` pad phases the seven ADC words are read, one a pad phase, as given in section 3.2.
3. The front end computes the measured state, the predictions and the rotated references (section 3.3).
4. The lanes evaluate all 4,096 sequences (section 3.4), the selector takes the cheapest, and the duty solver sizes
   it (section 3.5).
5. The decision is loaded into the PWM unit's shadow register and is applied from the next carrier start
   (section 3.6).

The shortest period is set by the latency bound ``LAT = 64 * ceil(64 / LANES) + 76`` cycles::

    PERIOD_min = CONV + 7 + LAT / 4      (pad phases)

At four lanes ``LAT`` is 1,100 cycles. With ``CONV`` = 34 (1.02 us) the shortest period is 316 pad phases
(1,264 cycles, 105.5 kHz). A write of ``PERIOD`` or ``CONV`` that would give a shorter period is dropped and sets
the error bit. The following table gives the rate for each accepted lane count at that conversion time.

======= ============= ============== =============== ==================
LANES   evaluation    LAT (cycles)   shortest period sample rate
======= ============= ============== =============== ==================
3       1,408         1,484          1,648 cycles    80.9 kHz
4       1,024         1,100          1,264 cycles    105.5 kHz
5       832           908            1,072 cycles    124.4 kHz
6       704           780            944 cycles      141.2 kHz
======= ============= ============== =============== ==================

The evaluation time counts the step-2 sweep alone. The remaining 76 cycles of ``LAT`` are budgeted in the
following table.

================================================================ ======== ========
phase                                                            budget   design
================================================================ ======== ========
last ADC word to broadcast (decomposition, delay compensation,   30       18
step-1 base, band)
broadcast to the first step-2 score (step 1 of the first group)  10       20
last step-2 score to the selector result (drain and tree)        12       7
selector result to the decision (winner re-read, duty solver)    16       10
decision to the gate pins (shadow load, carrier start, gate      8        8
register on the pad phase)
================================================================ ======== ========

The design column gives the cycles of the RTL. Its sum of 63 leaves 13 cycles of the 76 unused, which the decision
spends waiting in the shadow register for the carrier start.

The latency is counted from the clock edge that registers the last ADC word to the clock edge at which
``gate_out`` first changes to apply the decision. At the shortest period it equals ``LAT`` exactly, because the last
word is registered at the start of pad phase ``CONV + 7`` and the gate registers take the new vector's levels at
the clock edge that starts the next carrier. The decision must therefore be in the shadow register before that edge.

3.2 ADC interface
-----------------

The two ADCs share ``adc_data[15:0]``. ADC 0 converts phases a1, b1, c1 and the DC-link voltage, ADC 1 converts
phases a2, b2 and c2. In read slot ``n`` (pad phase ``CONV + n``, ``n`` = 0 to 6) one ``adc_rd_n`` line is low for
that pad phase, and the word is registered at the clock edge that ends it. The slots are given in the following
table.

===== =========== ============ ====================
slot  read strobe channel      index ``k``
===== =========== ============ ====================
0     adc_rd_n[0] phase a1     0
1     adc_rd_n[1] phase a2     3
2     adc_rd_n[0] phase b1     1
3     adc_rd_n[1] phase b2     4
4     adc_rd_n[0] phase c1     2
5     adc_rd_n[1] phase c2     5
6     adc_rd_n[0] DC link      (band)
===== =========== ============ ====================

The ADC data registers and the ``adc_convst`` and ``adc_rd_n`` registers change only in the cycle of the pad
phase enable. This is the reason for the four-cycle timing of these pads (section 9.2). While RUN is clear,
``adc_convst`` is low and both ``adc_rd_n`` lines are high.

3.3 Front end
-------------

The front end reads its coefficients from the active bank of the coefficient memory (section 4.2). With the six
phase currents ``i_k = adc_k - off_k`` (17 bits, not limited), the measured state is::

    x0_j = sat16( (sum over k of T[j][k] * i_k) >>> 14 )        j = alpha, beta, x, y

The DC-link band is the number of the thresholds ``vdc_th0``, ``vdc_th1`` and ``vdc_th2`` that the DC-link word is
equal to or above, so 0 to 3. The thresholds must ascend.

The speed ``omega`` is the signed 16-bit difference between this sample's ``theta0`` and the previous one's. The
first sample after RUN is set has ``omega`` = 0. A rotation of a rotor-frame vector ``(d, q)`` by angle ``t`` uses
``c = cos[t[15:8]]`` and ``s = sin[t[15:8]]`` from the sine and cosine table::

    rot(d, q, t)_alpha = sat16( (c * d - s * q) >>> 14 )
    rot(d, q, t)_beta  = sat16( (s * d + c * q) >>> 14 )

Angles are added modulo 65536. The front end forms five rotations::

    e0   = rot(e_d,   e_q,   theta0)
    e1   = rot(e_d,   e_q,   theta0 + omega)
    e2   = rot(e_d,   e_q,   theta0 + 2 * omega)
    ref2 = rot(ref_d, ref_q, theta0 + 2 * omega)
    ref3 = rot(ref_d, ref_q, theta0 + 3 * omega)

The delay compensation predicts the state at the next carrier start from the increment ``u`` that is applied in
the current period (section 3.5), and the step-1 base follows from it::

    x1    = f(x0, e0, u)
    base1 = base(x1, e1)

The front end broadcasts ``base1``, ``e2``, ``ref2``, ``ref3``, ``A_ab``, ``A_xy``, ``w`` and the band to every
lane and to the duty solver, and then starts the evaluation.

3.4 Sequence evaluation
-----------------------

A sequence is a pair of candidates ``(c1, c2)``, each 0 to 63, with the index ``64 * c1 + c2``. The candidate
increment ``d(c)`` is the word at address ``{band, c}`` of the candidate table, which holds the same contents in
every lane. Each lane predicts and scores::

    x2 = sat16(base1 + d(c1))                    (per component)
    b  = base(x2, e2)
    x3 = sat16(b + d(c2))
    J  = cost(x2, ref2) + cost(x3, ref3)

    cost(x, r) = ((w * (ea^2 + eb^2)) >> 2) + ex^2 + ey^2
    ea = (x_alpha - r_alpha) >>> 7      eb = (x_beta - r_beta) >>> 7
    ex = x_x >>> 7                      ey = x_y >>> 7

The differences are 17 bits, so each scaled error lies in -512 to 511 and each square is at most 2^18. One step
then costs at most ``3.75 * 2^19 + 2^19``, and a sequence at most 4,980,736, which is below 2^23. The 24-bit cost
never limits, and any weight from 0 to 3.75 is allowed. A shift of 6 would let a full-scale step reach
``9.5 * 2^21``, above 2^24, which is why the shift is 7.

The winner is the sequence of lowest cost. A tie goes to the lowest index.

Lane ``l`` owns the first-step candidates ``c1 = l, l + LANES, l + 2 * LANES`` and so on below 64, one group of 64
sequences each, and sweeps ``c2`` from 0 to 63 in each group. A lane with fewer groups than lane 0 stays idle for
the last group. Each lane keeps its own running minimum, and the selector reduces the lane minima with the same tie
rule. The evaluation time is ``64 * ceil(64 / LANES)`` cycles, one sequence a lane a cycle, counted from the first
step-2 score to the last. The register ``EVAL_CYCLES`` gives it for the latest sample.

3.5 Duty solver and applied increment
-------------------------------------

The selector re-reads the winner's increment ``d(c1)`` from the winning lane's table, and the duty solver reads the
duty word ``W`` at ``{band, c1}`` of the duty table (section 4.4). For a plain switching state (``W[31]`` = 0) the
duty is 256 and the applied increment is ``u = d(c1)``. For a virtual vector (``W[31]`` = 1)::

    dot   = (ref2_alpha - base1_alpha) * d_alpha(c1) + (ref2_beta - base1_beta) * d_beta(c1)
    q     = (dot * W[30:16]) >>> 23
    duty  = min(max(q, dmin), 256)
    u_j   = (duty * d_j(c1)) >>> 8           for all four components

``W[30:16]`` is ``floor(2^31 / (d_alpha^2 + d_beta^2))``, and ``q`` approximates the duty (in 1/256) that brings the
alpha-beta prediction nearest to ``ref2`` within the truncation of ``W``. The truncation takes less than 1% off ``q``
while ``d_alpha^2 + d_beta^2`` is at most 2^24, and up to almost 50% just above 2^30, where ``W`` is 1 in place of
almost 2. The table writer must keep ``d_alpha^2 + d_beta^2`` above 2^16 for a virtual vector, so that the
reciprocal fits 15 bits.

The decision (``c1``, ``c2``, duty, band, virtual flag, cost) goes to the PWM shadow register, to the capture unit
and to the ``DECISION`` and ``COST`` registers. The increment ``u`` becomes the applied increment of the next period
when the decision is applied. After an overrun (section 3.7) the applied increment of the next period is the one of
the held vector.

3.6 PWM
-------

The PWM unit drives six legs in the order a1, b1, c1, a2, b2, c2 (leg 0 to 5). ``gate_out[2n]`` is the upper
switch of leg ``n`` and ``gate_out[2n+1]`` its lower switch. Its time unit is the pad phase, and the gate registers
load only in the pad phase cycle.

A switching state ``S`` is six bits, bit ``n`` high for the upper switch of leg ``n``. The duty word gives ``S_a =
W[15:10]``, ``S_b = W[9:4]`` and ``r = W[3:0]``. For a plain state, leg ``n`` is on for the whole period when
``S_a[n]`` is 1 and off otherwise. For a virtual vector with duty ``D`` and period ``P`` pad phases::

    t_act = (D * P) >> 8        t_a = (r * t_act) >> 4

and each leg's on-interval within the period, counted in pad phases from the carrier start, is:

=================== ====================
leg in              on-interval
=================== ====================
``S_a`` and ``S_b`` [0, t_act)
``S_a`` only        [0, t_a)
``S_b`` only        [t_a, t_act)
neither             none
=================== ====================

The legs outside the on-interval carry the zero vector (lower switches on). The minimum pulse width ``MINPULSE``
then applies to each leg's interval of length ``L``: with ``0 < L < MINPULSE`` the leg stays off for the whole
period, and with ``P - L < MINPULSE`` and ``L > 0`` it stays on for the whole period.

The minimum also holds for each level of a leg across carrier starts. A leg's level ``v`` changes only after it has
held its value for at least ``MINPULSE`` pad phases. A change that the on-intervals call for earlier takes effect at
the first pad phase at which ``v`` has held that long, if the on-interval still calls for it then, and is dropped
otherwise. When RUN is set, ``v`` counts as having held long enough. This covers the off time of a leg in ``S_b``
only, whose pieces [0, t_a) and [t_act, P) join the levels of the neighbouring periods.

Dead time ``DEADTIME`` (pad phases) is inserted at every change of a leg's level ``v``. Each leg counts the pad
phases since ``v`` last changed. The upper switch is on when ``v`` is 1 and the count is at least ``DEADTIME``, and
the lower switch is on when ``v`` is 0 and the count is at least ``DEADTIME``. The count saturates, and it starts
saturated when RUN is set.

The first period after RUN is set has no decision yet. It applies the zero vector with an applied increment of
zero, and it is not an overrun.

All 12 gate outputs are low while RUN is clear, while the trip is set, while ``gate_enable`` is low and while the
MBIST runs, from the next pad phase edge on, so that the gate pads keep their four-cycle timing. During ``rst_n``
they are low at once (asynchronously). ``status_sync`` is high in pad phase 0 of each period while RUN is set.

3.7 Overrun and trip
--------------------

A decision that is not in the shadow register at the carrier start is an overrun. The PWM unit then applies the
previous vector again, sets the sticky ``OVERRUN`` status bit, and raises the interrupt if enabled. A second overrun
in consecutive periods sets the trip. In normal operation an overrun cannot occur, because the period is never
shorter than ``PERIOD_min``. For diagnostic coverage of the reaction, ``CTRL.FORCE_OVERRUN`` discards the next one
to three decisions (its value), each of which then gives an overrun. A discarded decision is still recorded by the
capture unit and the ``DECISION`` register.

The trip is set by an overrun in two consecutive periods or by either ``gate_fault_n`` input being low (after its
synchronizer). The trip switches all gates off at the next pad phase edge, clears RUN, and sets ``status_trip`` and
the ``TRIP`` status bit, which only ``CTRL.CLEAR_TRIP`` clears. ``status_run`` and ``status_trip`` follow the gates
within one pad phase. A carrier start at the pad phase edge that switches the gates off still takes place.
``CTRL.CLEAR_TRIP`` clears the trip only when both fault inputs are high. Otherwise it has no effect and sets no
error bit.

3.8 Encoder
-----------

``enc_a``, ``enc_b`` and ``enc_z`` pass two-flop synchronizers. Each valid quadrature transition moves ``POSITION``
by one and ``ANGLE`` by ``ANGLE_STEP``, up for the sequence A leading B (reversed by ``ENC_CTRL.DIR``). A
transition of both inputs at once is ignored and sets the sticky ``ENC_ERROR`` status bit, and the new input levels
are the reference for the next transition. A rising edge of ``enc_z`` sets ``ANGLE`` to ``ANGLE_OFFSET`` when
``ENC_CTRL.Z_EN`` is set. ``theta0`` is the value of ``ANGLE`` at the carrier start. A synchronized transition takes
effect two or three clock cycles after the pin changes, so an encoder edge less than four ``clk`` cycles before a
carrier start may fall in either sample.

3.9 Capture
-----------

While ``CTRL.CAPTURE_EN`` and RUN are set, the capture unit writes a record of two 64-bit words for each decision
into the capture buffer that it is filling. A buffer holds 128 records (record ``n`` at words ``2n`` and ``2n+1``).
Whenever ``CTRL.CAPTURE_EN`` and RUN both become set, the unit starts again at record 0 of the buffer being filled.
When a buffer is full, the unit sets the sticky ``CAPTURE_FULL`` status bit and fills the other buffer.
``STATUS.CAPTURE_BUFFER`` gives the buffer being filled, and the host reads the other one. ``status_capture`` is high
while ``CTRL.CAPTURE_EN`` and RUN are both set. The record layout is given in the following table.

====== ========= =====================================
word   bits      content
====== ========= =====================================
0      15:0      ``x0`` alpha
0      31:16     ``x0`` beta
0      47:32     ``x0`` x
0      63:48     ``x0`` y
1      5:0       ``c1``
1      11:6      ``c2``
1      20:12     duty
1      22:21     band
1      23        virtual flag
1      47:24     cost
1      55:48     ``theta0[15:8]``
1      63:56     sample count, bits 7..0
====== ========= =====================================

The sample count is the value of ``SAMPLE_COUNT`` for that sample. It is cleared when RUN is set and counts each
carrier start, so the first sample has count 0.

4 Memories
==========

4.1 Macros
----------

All nine memories are IHP single-port macros of 256 words with a BIST port. Each is used through a wrapper that
drives the address, data and enables from registers of its own and registers the read data in the rows next to the
pins with no logic in front, because the macro delivers read data about 5.3 ns after the clock at the slow corner.
``A_DLY`` is tied high. The following table lists them at four lanes. The MBIST index is the bit of the fail mask
(section 7.2).

========================= ========== ========== ===============================================================
instance                  macro      MBIST idx  contents
========================= ========== ========== ===============================================================
lane ``l`` table          256x64     ``l``      candidate increments, address ``{band, c}``
coefficients              256x32     LANES      two banks of 128 words (section 4.2)
sine and cosine           256x32     LANES+1    word ``n``: cosine of angle ``n * 2 pi / 256`` in bits 15..0,
                                                sine in bits 31..16
duty table                256x32     LANES+2    duty words, address ``{band, c}`` (section 4.4)
capture buffer 0          256x64     LANES+3    capture records
capture buffer 1          256x64     LANES+4    capture records
========================= ========== ========== ===============================================================

A candidate word holds ``d_alpha`` in bits 15..0, ``d_beta`` in 31..16, ``d_x`` in 47..32 and ``d_y`` in 63..48.

4.2 Coefficient banks
---------------------

Bank ``b`` occupies words ``128 * b`` to ``128 * b + 127``. The front end reads only the active bank, and the host
reads and writes only the inactive one. Bank 0 is active after reset. The bank layout is given in the following
table. Words 21 to 127 are free for the host.

========== ============================================================
word       content (bits 15..0, bits 31..16)
========== ============================================================
2k         ``T[alpha][k]``, ``T[beta][k]``  for phase ``k`` = 0 to 5
2k + 1     ``T[x][k]``, ``T[y][k]``
12         ``off0``, ``off1``
13         ``off2``, ``off3``
14         ``off4``, ``off5``
15         ``A_ab``, ``A_xy``
16         ``e_d``, ``e_q``
17         ``ref_d``, ``ref_q``
18         ``vdc_th0``, ``vdc_th1``
19         ``vdc_th2``, unused
20         ``w`` in bits 3..0, ``dmin`` in bits 15..8
========== ============================================================

Writing 1 to ``CTRL.SWAP`` requests a swap, and a request while one is pending has no further effect. The banks swap
at the next carrier start, or at once while RUN is clear. From the request until the swap, ``STATUS.SWAP_PENDING`` is
set, and every host access to the coefficient memory is dropped with the error bit set (a read returns zero). After a
swap the inactive bank holds the values of the bank that was active before, not the latest writes. A host that
updates coefficients therefore writes the complete set to the inactive bank, requests the swap, waits for
``SWAP_PENDING`` to clear, and writes the next set.

4.3 Host access and the schedule
--------------------------------

The hardware never gives the host a macro cycle that the schedule needs. The candidate, sine and cosine, and duty
tables are read and written with RUN clear only. A coefficient access waits for a cycle that the front end does not
use, which takes at most 32 cycles. A capture buffer read goes to the buffer that is not being filled, and
needs no wait. An access that breaks a rule is dropped, sets the error bit, and a read returns zero. While the MBIST
runs, every host memory access is dropped in that way.

4.4 Duty table
--------------

The duty word ``W`` at ``{band, c}`` is laid out as in the following table.

========= ==================================================================
bits      content
========= ==================================================================
31        virtual flag
30:16     ``floor(2^31 / (d_alpha^2 + d_beta^2))`` of a virtual vector
15:10     switching state ``S_a``
9:4       switching state ``S_b`` (virtual vectors)
3:0       share ``r`` of the active time on ``S_a``, in sixteenths
========= ==================================================================

5 Clocks
========

The clocks are given in the following table. Setup uncertainty is 225 ps and hold uncertainty 50 ps in every mode,
with 5% on-chip variation.

====== ============ ======================================= =====================================================
clock  pad          period                                  logic
====== ============ ======================================= =====================================================
clk    clk          7.5 ns; 40 ns in shift and capture      everything but the two rows below
sck    spi_sck      40 ns                                   SPI shift and frame logic
tck    jtag_tck     50 ns, declared in every mode           TAP and its data registers; in shift and capture only
                                                            the scan-mode bit
====== ============ ======================================= =====================================================

The ADCs and gate drivers run from the board oscillator that also drives ``clk``. The clock tree's insertion delay
from the ``clk`` pad therefore comes out of their pad budgets, and it is at most 3.5 ns to every flip-flop and
macro clock pin in every mode, with at most 0.6 ns of skew within ``clk``. In scan mode one clock mux for ``sck``
and one for ``tck`` put those domains on the ``clk`` pad, and the SRAM clock pins hang off the same tree, so hold
repair in shift cannot add delay at the root.

The insertion delay is measured from the ``clk`` port at the bond pad, so it counts the input pad cell and the
tree but not the board's clock driver. The flow's constraints model that driver by a ``sg13g2_buf_4`` on the port,
whose own delay into the pad (about 0.30 ns at the slow corner) is taken off every sink's arrival.

The ``clk`` pad drives a root buffer (``sg13g2_buf_16``) in the first free row below the pad, and a trunk of the
same buffers, at most 800 um apart, carries the clock to the centre of the core. Two buffers at the trunk end share
the ten branches between them, since the kit's fanout limit of eight binds the clock tree too, and every branch has
a driver of its own there. The branches are the four clock gates (``sg13g2_slgcp_1``), the ``clk`` inputs of the
two test clock muxes, and one quadrant buffer for the ungated registers of each quarter of the core, placed at the
middle of their clock pins. Each quadrant buffer and each clock gate drives a tree of its own with buffers at most
400 um apart and ``sg13g2_buf_8`` leaves that drive at most eight sinks within 100 um. Sinks that the tree builder
leaves on a branch net get leaf buffers of their own in groups within 100 um. The stage count from the pad to a
register clock pin follows from these rules, as in the following table.

============================== ======== ==========================================================================
stage                          buffers  reason
============================== ======== ==========================================================================
input pad and root             2        the pad cell and the root buffer below it
trunk                          1 to 2   about 860 um from the root to the centre at 800 um spacing
trunk end                      2        two shared buffers for the fanout limit, then the branch driver
balance                        1 to 6   ``sg13g2_buf_4`` that bring a branch's sinks to the latest branch (run 22)
quadrant buffer or clock gate  1
tree                           3 to 4   about 500 to 1,500 sinks a tree, leaves of eight, 400 um spacing
============================== ======== ==========================================================================

This gives 10 to 17 stages, against about 14 and up to eight padding buffers with a single register tree below
the centre. The branch nets between tree cells are routed on Metal4 and Metal5 at the default width and spacing,
with no non-default rule, so that a repair round routes again only the nets that it changes. The tree is built and
balanced on an estimate with the mean of those layers' resistance and capacitance. Leaf nets route with the
signals. The
SRAM clock pins (``A_CLK`` and ``A_BIST_CLK``) are kept off the tree builder, which would give them an early
branch of their own, and each macro hangs on a copy of the nearest register-tree leaf buffer.

Delay buffers in front of each branch input bring the middle of its sinks' arrivals to that of the latest branch,
first on the placement estimate and again on the global route's parasitics, since the long branch nets from the
trunk's end detour once routed. Each leaf buffer of ``clk`` whose sinks arrive more than 0.25 ns ahead of the latest
sink then gets ``sg13g2_buf_4`` delay buffers in front of it, at most eight, first on the estimate and again in the
functional repair round on the extracted wires of the routed chip. ``spi_sck`` and ``jtag_tck`` reach their muxes
through a trunk from a buffer below their pad. Hold repair adds delay on data paths only, in the functional
constraints and then in shift mode, where a ``sg13g2_dlygate4sd3_1`` goes in front of any scan data input that the
resizer leaves short.

The input pad passes a falling edge about 0.6 ns later than a rising one at the slow corner. In shift and capture
the TAP's two falling-edge registers (``jtag_tdo``) take the falling edge of ``clk`` through the test clock mux,
so their inverter is driven from the root of the TAP tree, two buffer stages ahead of its leaves.

SPI transfers cross into ``clk`` by a toggle handshake with held data. The TAP starts the MBIST by a synchronized
level and reads its results as held data, qualified by a synchronized done bit. ``enc_a``, ``enc_b``, ``enc_z``,
``gate_enable`` and ``gate_fault_n`` pass two-flop synchronizers.

6 Resets
========

6.1 Reset behaviour
-------------------

The resets are given in the following table with their minimum lengths. Each length covers every clock, pipeline
and handshake that the reset must clear.

================= =========== ===================================================================================
reset             minimum     effect
================= =========== ===================================================================================
``rst_n``         100 ns low  Asynchronous assertion, release synchronized to ``clk`` by two flip-flops. Clears
                              every ``clk`` register; the gate outputs go low at once. Holds the SPI toggle and the
                              ``sck`` frame logic asynchronously. After the release, the rest of a frame that was
                              open is ignored: no word is accepted until ``spi_cs_n`` has been high. A frame that
                              opens at or after the release is accepted, because the ``spi_cs_n`` synchronizer
                              keeps running during the reset. A frame whose ``spi_cs_n`` falls after the last
                              rising ``clk`` edge before ``rst_n`` rises counts as opening at the release.
                              Outside scan mode it does not reset the TAP. An MBIST start level that the TAP
                              still holds is not taken as a start: a start is accepted only after the level has
                              been seen low.
``jtag_trst_n``   100 ns low  Resets the TAP and its registers alone (instruction IDCODE, scan-mode bit clear,
                              MBIST start level low). An MBIST run in progress stops and reports not done. It must
                              be low at power-up.
Test-Logic-Reset  1 ``tck``   Reached through ``jtag_tms``. At the falling ``jtag_tck`` edge in that state the TAP
                              selects IDCODE and lowers the MBIST start level, so an MBIST run in progress stops
                              and reports not done. The scan-mode bit is kept.
``spi_cs_n``      50 ns high  Ends the SPI frame. A word not yet handed to ``clk`` is dropped.
================= =========== ===================================================================================

100 ns is 13 ``clk`` cycles, more than the two-stage synchronizer and the 2 ``tck`` cycles needed to hold the TAP.
50 ns exceeds the 2-cycle synchronizer on the ``clk`` side of the SPI handshake. ``clk`` must run during ``rst_n``.
After ``rst_n`` is released, ``RUN`` is clear, the tables are marked invalid, bank 0 is active and every sticky status
bit is clear. The SRAM contents are kept.

6.2 Requests at one resource
----------------------------

The outcomes where two requests meet are given in the following table.

======================================= ===========================================================================
requests                                outcome
======================================= ===========================================================================
host table access and RUN set           dropped with the error bit; a read returns zero
host coefficient access and the         the front end goes first; the host access waits (at most 32 cycles)
front end
host coefficient access and a pending   dropped with the error bit until the swap
swap
swap request and carrier start in one   the swap takes effect at that carrier start
cycle
host access and MBIST                   every memory access is dropped with the error bit
MBIST start and RUN set                 the start is refused; ``refused`` is set in the MBIST register and the
                                        error bit is set. A RUN write performed in the ``clk`` cycle in which the
                                        start is seen counts as RUN set
MBIST start and ``CTRL.TABLES_LOADED``  the write is dropped with the error bit and the tables stay invalid, also
                                        when it is performed in the ``clk`` cycle in which the start is seen
MBIST start and host memory access      an access performed in the ``clk`` cycle in which the start is seen
                                        completes, and the first macro changes hands after it
RUN request while the tables are        refused with the error bit; the tables become valid when the host writes
invalid, the MBIST runs or the trip     ``CTRL.TABLES_LOADED`` after the MBIST has ended
is set
capture buffer read and buffer switch   each word is read from the buffer that is not being filled at the time of
                                        its read; a read that spans a switch continues in the newly full buffer
SPI frame and ``rst_n``                 the frame is ignored from the reset until ``spi_cs_n`` is high
SPI frame and ``spi_cs_n`` high early   the word in progress is dropped; completed words have been performed
two host accesses                       performed in frame order; SPI carries one at a time
register write and hardware update of   the host write wins for a read-write field; sticky bits set by hardware
one register in one cycle               in the same cycle as a write-1-to-clear stay set
======================================= ===========================================================================

7 Test
======

7.1 Scan
--------

With ``test_mode`` high, the TAP's SCAN_MODE instruction sets the scan-mode bit. The bit is clocked by the falling
edge of the raw ``jtag_tck`` pad, cleared while ``test_mode`` is low, and kept out of the chains. Scan mode is the
bit ANDed with ``test_mode``, so holding ``test_mode`` low makes every test multiplexer a constant. The board ties
``test_mode`` low.

In scan mode the ``sck`` and ``tck`` logic is clocked from the ``clk`` pad through one clock mux each, and the reset
synchronizer outputs are replaced by ``rst_n``. The eight chain inputs are ``adc_data[7:0]``, scan enable is
``adc_data[8]``, the chain outputs drive ``gate_out[7:0]``, and ``gate_out[11:8]`` are low. Every flip-flop except
the scan-mode bit is in one of the eight chains, whose lengths differ by at most one. The chains are ordered by
placement, with a lockup latch at every crossing between clock trees. Clock gates take scan enable on their test
input.

Synthesis maps every register to a plain flip-flop, and the flow replaces each one by a scan flip-flop before the
floorplan. The chains are stitched after placement. One serpentine runs over the core in bands 40 um high, from the
south, west to east and back. It is cut into eight chains of 889 or 888 flip-flops, chain ``n`` from ``adc_data[n]``
to ``gate_out[n]``. In scan mode four clock trees exist: ``clk`` from the pad, the ``sck`` and ``tck`` clock mux
outputs, and the inverted ``tck`` branch of the TAP's falling-edge registers (TDO, instruction and MBIST start
level). The flip-flops of each smaller tree are kept together in the order, so each costs at most two crossings. A
crossing gets a lockup latch (``sg13g2_dllrq_1``, reset tied inactive) that is open while the launching clock pin is
low, so the capture side always takes the previous bit. A falling-edge launch into a rising-edge capture already has
that half period and gets no latch. Lockup latches add no shift stage. A chain never ends on the first stage of a
synchronizer. The scan-mode bit has its scan enable and scan data tied low.

The eight chain-end buffers stand in the RTL with their inputs tied low, so that synthesis keeps the nets to the
gate pads, and stitching moves each input to the last element of its chain. The flow writes the chain definitions
as a hand-off file with one line for each chain and one for each element in shift order.

7.2 MBIST
---------

The MBIST controller runs March C- on each macro in turn, in the order of the MBIST index::

    up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

The data backgrounds are all zeros and all ones. The functional port of a macro stays idle for a cycle before and
after each change of its BIST enable. A run takes ``(LANES + 5) * (10 * 256 + 8)`` cycles or less, 23,112 at four
lanes. The gates are off for the whole run, and every table is invalid after it.

The run is started through the TAP (section 8.3) with RUN clear. The result register holds done, pass, refused, a
fail mask of ``LANES + 5`` bits and the index of the first failing macro.

8 Interfaces
============

8.1 Pads
--------

The ports and their pad sides are listed in the interface document. The ADC and gate pads are system-synchronous
to ``clk``, which the ADCs and gate drivers share.

8.2 SPI
-------

The SPI slave uses mode 0 at up to 25 MHz. Its frames, registers and address map are given in the interface
document. ``spi_miso`` is launched on the rising ``spi_sck`` edge that samples the previous bit, so the master
samples each bit one full period after it is launched. A falling-edge launch would leave the 20 ns output budget of
a 40 ns period nothing for clock-to-output and the pad, so the output is timed as a full-period path, and the
master's hold is checked with the minimum output delay.

8.3 JTAG
--------

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no boundary scan. The instruction, the scan-mode
bit and the MBIST start level take their new values at the falling edge of ``jtag_tck`` in Update-IR or Update-DR,
so ``jtag_tck`` may stop low in either state. Test-Logic-Reset selects IDCODE and lowers the start level at its
falling edge. ``jtag_tdo`` changes on the falling edge of ``jtag_tck`` as the standard requires, and its 25 ns
output budget is counted against a tester strobe at the next falling edge, one period after the change.

9 Floorplan, clocking and budgets
=================================

9.1 Floorplan
-------------

The die is square with a seal ring and fill. The floorplan follows the data flow from west to east: the ADC
interface, front end and the turned coefficient and sine/cosine tables in the west column; the lane bands, each a
candidate table facing its logic band, in the centre column; the selector, duty solver with the turned duty table,
PWM, host interface, TAP and MBIST sequencer in the east column. The two capture buffers form a row along the south
edge. Channels between macros are at least 40 um. Supply enters through six VDD and six VSS pads, into a core ring
and a TopMetal1 and TopMetal2 mesh. Signals use Metal1 to Metal5.

The core starts at 53% utilization, and the die follows from it as in the following table. The cell area is that of
the scan netlist at four lanes (runs, run 08, floorplan log), and the macro area that of the nine SRAM macros.

================================= =============== ==================================================================
quantity                          value           derivation
================================= =============== ==================================================================
standard cells after scan         851,160 um2     about 52,000 synthesized cells with scan flip-flops
SRAM macros                       707,549 um2     four candidate tables, three tables, two capture buffers
core side by area                 1,714.9 um      square root of the sum over 0.53
core side                         1,716.1 um      snapped up to the row grid, larger than the macro stacks
pad ring allowance per side       370 um          seal ring offset and bond pad 140 um, pad 180 um, core ring 50 um
die side                          2,457.0 um      core side plus twice the allowance, snapped up to 1 um
die area                          6,036,849 um2   square die, the outline fixed at RTL freeze
================================= =============== ==================================================================

The macro stacks (1,670.0 um) and the capture row (1,689.0 um) need less than the area, so the utilization target
sets the core.

The lane bands are fenced only during global placement. Repair buffers join no fence, and the legalizer fails on
them inside one, so the fences are removed before legal placement. The timing-driven placer then keeps each lane
compact but lets it drift towards the logic that it exchanges data with, as the following table gives for the
placed database of run 14 (``make lane-spread``: y of the cell centres between the 10th and 90th percentile, and
the share of the cells inside the band). Run 10's placement gave the same picture within 2 points of share.

====== ================== ================== ==============
lane   band (y, um)       cells (y, um)      cells in band
====== ================== ================== ==============
0      1,702 to 1,958     1,748 to 1,983     54%
1      1,318 to 1,573     1,525 to 1,964     15%
2      934 to 1,189       1,230 to 1,533     8%
3      549 to 805         607 to 1,147       34%
====== ================== ================== ==============

Lanes 1 and 2 lie about one band north of their own, above their tables, whose pins face south. The clock tree
does not suffer, since each lane's gated tree is built over its own cells wherever they stand (3 to 4 levels in run
10, as the quadrant trees). Timing does not suffer either: setup after routing and the repair rounds was +0.126 ns
at the slow corner in run 14, +0.124 ns in run 15 and +0.126 ns in run 17, and the skew within ``clk`` 0.240 ns,
0.316 ns and 0.317 ns.

9.2 Pad budgets
---------------

The ADC data, ADC control, gate and status pad registers load only in the pad phase cycle, so their pad paths are
timed as four-cycle paths (multicycle 4 for setup, 3 for hold). The ADC input delay is 12 ns and the gate output
delay 15 ns of the 30 ns pad phase. The SPI budgets are 18 ns in and 20 ns out of 40 ns, and the JTAG budgets
20 ns in and 25 ns out of 50 ns. All budgets count from the clock at the pad.

9.3 Power
---------

Static IR drop is at most 2% per rail at 1.25 times the power of sustained four-lane evaluation with capture
running. Static drop is proportional to current, so the limit at the workload's own power is 1.6%. The design is
one level, so the whole budget belongs to it, and flat timing across a hierarchy does not apply.

9.4 Macro inputs
----------------

The SRAM abstracts end at the pins and give no gate area, so neither the router nor sign-off's antenna check
counts the macros' own wiring from a pin to its gate, about 40 um inside. The kit's antenna deck also passes a gate
whose only diode is joined through a higher metal. Each net into a macro therefore gets one ``sg13g2_antennanp``
just outside the halo, in front of its first pin on that macro, in the functional repair round. One diode for each
pin doubled the loads of the BIST data and mask nets, which reach every pin of a macro, and their fanout repair
missed setup by 1.05 ns (run 10). The project's ``strict_antenna`` check runs the kit's deck with a diode counted only
where it is joined at the layer being judged, and allows a ratio up to 220 against the limit of 200.

The diodes crowd the macro edges, and a few nets into them were routed again 1.7 to 2.9 mm around the macro (run
11). Both repair rounds therefore read the slew at every macro input on the extracted wires, and put a
``sg13g2_buf_4`` in front of each pin whose slew passes 0.40 ns, two thirds of the 0.595 ns limit at the slow
corner, since the limit at the fast corner is 0.38 ns and a slew that the driver sets falls less there.
