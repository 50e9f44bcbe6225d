=========================
Cyclades-BF specification
=========================

1. Function
===========

Cyclades-BF is the monopulse auto-track beamformer of the crosslink terminal. It forms two
receive beams from a 16-element planar array and keeps each beam on one neighbouring
satellite. A set of 16 complex element samples arrives every second cycle of the 90 MHz
core clock. Four quadrant partitions multiply their four elements by one complex weight per
beam and add the products into a quadrant partial. The top level combines the four partials
into a sum, an azimuth difference and an elevation difference channel per beam, measures
each beam's pointing error over a slot of 256 samples, and writes new element weights
before the next slot. The sum channel of both beams leaves through a channel buffer to the
modem.

The block is built in sky130 with the sky130_fd_sc_hd library at 90 MHz. It holds four
copies of one hardened quadrant, six SRAM macros and the analog team's integer PLL, which
multiplies the 10 MHz reference by 9. Every setting and status is reached over a register
ring that runs on its own 25 MHz clock. Ports and registers are specified in Cyclades-BF
interface, and what chip integration needs is in Cyclades-BF integration notes.

1.1 Levels
----------

Two levels are signed off, and the PLL is a black box whose views the project writes. The
cell counts below are estimates, and the figures measured after synthesis are in the
README.

=========  ===============  ===========================  ====================
Level      Module           Instances                    Own cells (estimate)
=========  ===============  ===========================  ====================
Top        ``cyclades_bf``  1                            17,000
Partition  ``bf_quadrant``  ``u_quad0`` to ``u_quad3``   15,000 each
Black box  ``bf_pll``       ``u_pll``                    analog macro
=========  ===============  ===========================  ====================

The number of complex multipliers in a quadrant is ``NUM_CMUL`` in package ``bf_pkg``. It
is never overridden at an instance. The design is signed off at ``NUM_CMUL`` = 4 and also
works at 2, the other value in the accepted range of 2 to 4 that divides the eight products
of an element set evenly. Every figure that depends on it is given for both values.

2. Data formats
===============

The formats below fix the widths of every bus and table. All values are two's complement
unless stated otherwise.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Format
   * - Element sample
     - 8-bit I and Q. Element e is in ``elem_data[16e+15:16e]``, I in the upper byte.
   * - Element weight
     - 12-bit I and Q, Q1.11, each within -2047 to 2047, ``{I[11:0], Q[11:0]}``
   * - Quadrant partial
     - 21-bit I and Q, ``{I[20:0], Q[20:0]}``, one beam per cycle
   * - Sum and difference channels
     - 23-bit I and Q inside the crossbar, rounded to 16-bit I and Q
   * - Sum output word
     - I in ``[31:16]``, Q in ``[15:0]``
   * - Steering table word
     - cos in ``[31:16]``, sin in ``[15:0]``, Q1.15, 512 phase steps per turn
   * - Calibration table word
     - I in ``[23:12]``, Q in ``[11:0]``, Q1.11, bits ``[31:24]`` unused, address
       ``{element[3:0], channel[3:0]}``
   * - Phase gradient
     - 16 bits unsigned, modulo 2^16, 9 integer bits of table steps and 7 fraction bits
   * - Error ratio
     - 16 bits, Q2.14
   * - Loop gain
     - 8 bits unsigned

Quadrant q holds elements 4q to 4q+3. Q0 is upper left, Q1 upper right, Q2 lower left and
Q3 lower right, seen from the front of the array. Element k of a quadrant sits at row k/2
and column k mod 2 inside it. Rows count downward from the top and columns from the west,
so global element e = 4q + k sits at row r = 2(q/2) + k/2 and column c = 2(q mod 2) + k mod 2.

3. Arithmetic
=============

The arithmetic below is bit exact, and the reference model (model/bf_model.py) follows it.
The operator ``>>>`` is an arithmetic right shift, which rounds toward minus infinity, and
sat16 clamps to the signed 16-bit range.

3.1 Quadrant
------------

For element k and beam b the sample x is multiplied by the active weight w of that beam. A
muted element contributes zero, and the partial halves the sum of the four products.

::

   pI = xI*wI - xQ*wQ
   pQ = xI*wQ + xQ*wI
   partI = (p0I + p1I + p2I + p3I + 1) >>> 1      (and the same for Q)

The engine saturates weights to -2047 to 2047 (section 3.5), so a product stays within
2 x 128 x 2047 = 524,032 and fits 20 bits. The sum of four stays within 2,096,128, and the
halved partial within 1,048,064, which fits 21 bits without saturation. The quadrant forms
its products in 21 bits, so that a weight of -2048 on its port, which the engine never
writes, only wraps the partial modulo 2^21.

3.2 Crossbar
------------

For beam b and channel c (0 sum, 1 azimuth, 2 elevation) the crossbar adds or subtracts the
four partials P_q according to sign bit s[12b + 4c + q] (1 subtracts) into a 23-bit value v.
The four partials stay within 4,192,256, below 2^22. Each difference channel is then
rotated by a quarter turn (section 3.6) and every channel is rounded to 16 bits.

::

   v     = sum over q of (s[12b+4c+q] ? -P_q : +P_q)
   I'    = -vQ,  Q' = vI                 (difference channels only)
   r     = sat16((v + 64) >>> 7)

The rounded value stays within 32,752, so the saturation never acts. The default signs per
beam are ``12'hCA0``, that is sum = Q0 + Q1 + Q2 + Q3, azimuth = (Q0 + Q2) - (Q1 + Q3) and
elevation = (Q0 + Q1) - (Q2 + Q3).

3.3 Ratio detector and divider
------------------------------

Per beam the detector accumulates three sums over the first 256 samples of a slot, from the
strobe sample on. Its operands are the rounded 16-bit channels S, Az' and El', with the
differences already rotated.

::

   accAz += AzI*SI + AzQ*SQ
   accEl += ElI*SI + ElQ*SQ
   accP  += SI*SI + SQ*SQ

One term is at most 2^30, two terms 2^31, and 256 samples 2^39, so 41-bit accumulators hold
the worst case. A measurement is valid when both strobes that bound its slot came after the
last core reset.

One shared sequential divider forms the four ratios in the order beam 0 azimuth, beam 0
elevation, beam 1 azimuth, beam 1 elevation.

::

   ratio = sign(num) * min(floor(abs(num) * 2^14 / accP), 32767)

A zero power sum gives a ratio of 0, sets the sticky flag ``zero_power`` of that beam and
skips the loop update of that beam on both axes.

3.4 Tracking loop
-----------------

Per beam and axis the loop keeps a gradient g and an integrator i, both reset to 0. With
the ratio e and the gains kp and ki of that beam and axis, a valid measurement updates them
as follows.

::

   p     = (kp * e) >>> 8
   i_new = sat16(i + ((ki * e) >>> 12))
   g_new = (g - p - i_new) mod 2^16

The hold bit of the axis keeps g and i. The force bit sets g to the force value and i to 0,
wins over hold, and applies even without a valid measurement. Without a valid measurement,
or with zero power, g and i are kept unless forced.

For small errors the ratio is the residual phase step per column phi (radians) times 2^14,
and one gradient step is 2 pi / 2^16 radians per column, so the proportional term removes
kp x 2 pi / 1024 of the error per update. An update acts two slots after the slot it was
measured in (section 5), and a proportional loop with that delay is stable for
kp x 2 pi / 1024 < 1, that is kp < 163.

3.5 Weight engine
-----------------

For beam b and global element e at row r and column c the engine forms the phase, reads the
steering word at the rounded phase and the calibration word of the applied calibration
channel ch, and multiplies them.

::

   phase = (g_az * c + g_el * r) mod 2^16
   addr  = ((phase + 64) >> 7) mod 512
   wI'   = cos*cI - sin*cQ
   wQ'   = cos*cQ + sin*cI
   wI    = min(max((wI' + 2^14) >>> 15, -2047), 2047)      (and the same for Q)

The calibration word is read at address e x 16 + ch. The products are at most 2^26 and
their sum fits 28 bits. The saturation is symmetric because a weight of (-2048, -2048),
which a calibration word of (-2048, -2048) and a steering word of (32767, 0) would
otherwise give, makes pQ = 2^19 with a sample of (-128, -128), one beyond 20 bits. The
weight is applied in the quadrant as y = x w, without a conjugate.

3.6 Difference rotation and loop sign
-------------------------------------

Let L be the weighted signal of the west half of the array (Q0 and Q2) and R that of the
east half (Q1 and Q3). For a residual phase step phi per column the two identical halves
differ by psi = 2 phi, because their centres are two columns apart, so R = L exp(j psi).
With the default signs S = L + R and D = L - R, and

::

   D conj(S) = abs(L)^2 - abs(R)^2 + L conj(R) - R conj(L) = -2j abs(L)^2 sin(psi)

is purely imaginary, so the real part that the detector accumulates would be zero for every
error. The crossbar therefore rotates each difference by a quarter turn, D' = jD, which is
I' = -Q and Q' = I and costs one negation. Then

::

   Re(D' conj(S)) = 2 abs(L)^2 sin(psi)
   abs(S)^2       = 2 abs(L)^2 (1 + cos(psi))
   ratio          = sin(psi) / (1 + cos(psi)) = tan(psi/2) = tan(phi)

A positive azimuth ratio means that the east half leads. The weight of column c carries the
phase 2 pi g_az c / 2^16, so the residual is phi = alpha + 2 pi g_az / 2^16 for an incoming
phase step alpha per column, and the loop decreases g_az on a positive ratio. The elevation
channel works the same way with the upper half (Q0 and Q1) as L and the lower half as R.
Rows count downward, so a positive elevation ratio means that the lower half leads, and
g_el is decreased.

4. Pipeline
===========

4.1 Acceptance and rate
-----------------------

A quadrant accepts an element set when ``elem_valid`` is 1 and the multipliers have
finished the previous set. At ``NUM_CMUL`` = 4 the four multipliers form beam 0 in one cycle
and beam 1 in the next, so a set is accepted at least two cycles after the previous one. At
``NUM_CMUL`` = 2 each multiplier serves two elements, a beam takes two cycles, and a set is
accepted at least four cycles after the previous one. A set that comes earlier is ignored
whole, its strobe included. The quadrants leave reset at the same edge (section 8), so
all four always accept the same sets.

The partial bus of each quadrant carries beam 0 and beam 1 on alternate cycles, and one
crossbar serves both beams. The rates follow from the acceptance rule.

==============================  ====================  ====================
Figure                          ``NUM_CMUL`` = 4      ``NUM_CMUL`` = 2
==============================  ====================  ====================
Cycles between accepted sets    2                     4
Samples per beam                45 MS/s               22.5 MS/s
Sets of a 512-cycle slot taken  256                   128
==============================  ====================  ====================

4.2 Cycle table
---------------

The table gives the cycle in which each register holds beam 0 and beam 1 of a set that is
on the element pins in cycle 0. A register loaded at edge n holds its value in cycle n, and
edge 1 ends cycle 0.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Register
     - ``NUM_CMUL`` = 4 (beam 0, beam 1)
     - ``NUM_CMUL`` = 2 (beam 0, beam 1)
   * - Quadrant capture register
     - 1
     - 1
   * - Multiplier stages
     - 2 to 3, 3 to 4
     - 2 to 4, 4 to 6
   * - Adder tree and partial output register (``part_*``)
     - 4, 5
     - 5, 7
   * - Crossbar input register
     - 5, 6
     - 6, 8
   * - Crossbar pair register
     - 6, 7
     - 7, 9
   * - Crossbar output and buffer write register
     - 7, 8
     - 8, 10
   * - Channel-buffer SRAM write edge
     - 8, 9
     - 9, 11

The sum latency from the element pins to the channel-buffer write is 9 cycles at
``NUM_CMUL`` = 4 and 11 at 2, against the specification's limit of 12. That leaves 3 spare
cycles and 1 for a register stage in the band, should the outer quadrants' partial wires
need one. Such a stage goes on all four partial buses with their tags, because the buses
change beam every cycle. The crossbar checks that the valid, beam and slot tags of the four
partials agree, and a mismatch sets the sticky flag ``tag_error``.

5. Slot sequence and tracking loop
==================================

A slot starts with an accepted set that carries ``elem_slot`` (the strobe set), and t_s
denotes the cycle in which that set is on the element pins. Every strobe, the first after a
reset included, starts one sequence of the events below. D is the crossbar input delay, 5
at ``NUM_CMUL`` = 4 and 6 at 2.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Cycle
     - Event
   * - t_s
     - Quadrants swap in each armed beam's shadow weights and the staged mute bits at the
       edge that ends the cycle. The strobe set is the first to use them.
   * - t_s + D
     - The top applies the staged settings at the edge that ends the cycle, so both beams'
       strobe samples are the first to use them.
   * - t_s + D + 5, t_s + D + 6
     - The detector latches the sums of the slot that ended, for beam 0 and beam 1 (t_s +
       D + 5 and t_s + D + 7 at ``NUM_CMUL`` = 2), and restarts with the strobe sample.
   * - t_s + 16 to about t_s + 90
     - The divider forms the four ratios.
   * - t_s + 120
     - The four new gradients are in use from this cycle.
   * - t_s + 140
     - The engine uses the gradients and the applied calibration channel as they stand.
   * - t_s + 154 + 16b + e
     - Table reads for beam b, element e.
   * - t_s + 160 + 16b + e
     - Weight write for beam b, element e, on the quadrants' ``wgt_*`` ports, beam 0 first.

The measurement of slot N is thus divided and filtered early in slot N+1, the weights are
written during slot N+1 and swapped in at the strobe that starts slot N+2. The sequence
ends at t_s + 191, which leaves 320 of the 512 cycles of a full slot unused.

A new strobe in cycle t_s' cancels every event of the previous sequence that falls in a
later cycle. A loop update therefore takes effect only when the next strobe comes at least
120 cycles after t_s, and a weight write in cycle t_s' is still issued. The quadrants swap a
beam only when its whole set was written, which is the arming rule of Cyclades-BF interface,
section 4. A slot of 96 sets or more therefore swaps both beams, 88 to 95 sets swap beam 0
only, and a shorter slot keeps both beams' weights.

6. Memories
===========

All six SRAMs sit at the top level, three per beam, each behind a wrapper. Port 1 of the
steering and calibration macros is not used and is tied off.

.. list-table::
   :header-rows: 1
   :widths: 20 32 16 32

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - ``u_steer0``, ``u_steer1``
     - sky130_sram_2kbyte_1rw1r_32x512_8 in ``bf_sram_512x32``
     - 683.10 x 416.54
     - Steering table. Port 0 serves table writes and engine reads.
   * - ``u_cal0``, ``u_cal1``
     - sky130_sram_1kbyte_1rw1r_32x256_8 in ``bf_sram_256x32``
     - 479.78 x 397.50
     - Calibration table. Port 0 serves table writes and engine reads.
   * - ``u_chbuf0``, ``u_chbuf1``
     - sky130_sram_2kbyte_1rw1r_32x512_8 in ``bf_sram_512x32``
     - 683.10 x 416.54
     - Channel buffer. Port 0 writes sums and port 1 reads them for the output.

The macros register address and control at the rising edge and drive read data after the
falling edge. The wrapper captures the read data in a register placed beside the macro's
data pins, with no logic in between, so an address taken at edge n gives data in the
wrapper's register in cycle n+1 only. The tables are loaded over the ring and cannot be
read back. A reset does not clear any SRAM.

The macros have a typical Liberty view only. Every timing figure that involves them is
therefore an estimate, derated by 10% at every corner. No library cell meets their 0.04 ns
slew limit on address and mask pins at the slow corner, so those pins are driven straight
from registers and listed as macro-pin exceptions held to the constraints' own limit.

The channel buffer of each beam is written in two halves of 256 words, one half per slot,
and the completed half is read out while the other is written. Words are written at address
``{half, k}`` for the k-th set of the slot. The drain outputs exactly 256 words per beam
for every slot it sends, beams interleaved, and pads a short slot with zero words. The
rules for a drain that falls behind are in Cyclades-BF interface, section 6.

7. Clocks and crossings
=======================

The clocks below are named the same in every constraint file and in the limits.

.. list-table::
   :header-rows: 1
   :widths: 14 22 14 10 40

   * - Clock
     - Source
     - Period
     - Mode
     - Reaches
   * - ``core_clk``
     - pin ``u_pll/clk_out``
     - 11.111 ns
     - func
     - every core register, the SRAM clock pins, the quadrants' ``clk``
   * - ``ring_clk``
     - port ``ring_clk``
     - 40 ns
     - func
     - the ring nodes and setting registers, the quadrants' ``ring_clk``
   * - ``ref_clk``
     - port ``ref_clk``
     - 100 ns
     - func
     - ``u_pll/ref_clk`` only
   * - ``scan_clk``
     - port ``scan_clk``
     - 40 ns
     - shift
     - both trees, through the clock muxes

The core and ring clocks are asynchronous. Every crossing between them is listed below, and
each has a ``set_max_delay`` bound in the constraints. A level request and acknowledge is
used instead of a toggle, so that a reset on one side only lowers a request and is never
taken as a new transfer.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Crossing
     - Direction
     - Scheme
   * - Setting links (top and each quadrant)
     - ring to core
     - Four-phase level handshake, payload held in registers without reset
   * - Command link (table writes, status clears)
     - ring to core
     - Same handshake, no replay
   * - Status link
     - core to ring
     - Same handshake, continuous snapshots
   * - PLL lock, pending table write, replay state
     - to ring
     - Two-flop synchroniser ``bf_sync``
   * - PLL configuration
     - ring to PLL
     - Static register outputs
   * - Resets
     - pin to each domain
     - ``bf_reset_sync``, asserted asynchronously, released through two flops

8. Resets
=========

There are two reset inputs. ``rst_n`` resets the core, and ``ring_rst_n`` resets the ring.
The core reset is asserted while ``rst_n`` is 0 or the PLL reports no lock, and it is
released through one ``bf_reset_sync`` on the core clock at the top. Each quadrant asserts
the synchronised reset asynchronously and re-times its release through one local stage
(``bf_reset_stage``), so the four quadrants leave reset at the same edge and the top's core
logic no later. Independent synchronisers in each quadrant would release up to one cycle
apart across the 4 mm strip. The ring reset is released in the same
way on the ring clock. A third reset, asserted only while both pins are 0 and released
through a synchroniser on the ring clock, clears the setting registers and the PLL
configuration.

What each reset clears is shown below. The outcomes at the ports are in Cyclades-BF
interface, section 11.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Reset
     - Clears
     - Keeps
   * - Core alone (``rst_n`` or loss of lock)
     - Capture, multiplier, crossbar and buffer pipelines, active and shadow weights, arming
       bits and applied mute bits, detector, divider, loop (gradients and integrators to
       0), sequencer, channel-buffer writer and drain, core sticky flags, staged and applied
       setting copies (to the register defaults)
     - Every ring register, the PLL configuration, the table contents
   * - Ring alone (``ring_rst_n``)
     - Ring nodes (frames in flight are lost), the ring side of every link, ``TABLE_ADDR``,
       ``TABLE_DATA``, table writes and status clears not yet taken by the core,
       ``table_overrun``, the status snapshot
     - Setting registers, ``PLL_CFG``, the core and the settings it applies
   * - Both together
     - All of the above, the setting registers and ``PLL_CFG``
     - The table contents

After a core reset the core asks the ring side to send every setting again (the replay of
Cyclades-BF interface, section 8) and applies none before the first strobe after the
replay is complete. Until then the applied copies hold the register defaults. Element sets
before the first strobe after the reset are multiplied but not used by the detector or the
channel buffer. The active weights are 0 until the first swap, so the first slot after a
core reset has zero sum power and sets ``zero_power`` for both beams.

Each reset must last long enough for four edges of every clock that observes it, directly
or through a handshake. That is two edges for a synchroniser, one for the register behind
it and one for the unknown phase. The core reset is observed by the core clock and, through
the acknowledges of the links, by the ring clock, and the two counts are added. The ring
reset is observed by the ring clock and, through the requests, by the core clock, whose
four cycles fit inside four ring periods.

=================================  ==========================  ==========
Reset                              Rule                        Minimum
=================================  ==========================  ==========
``rst_n`` alone                    4 x 40 ns + 4 x 11.111 ns   204.4 ns
``ring_rst_n`` alone               4 x 40 ns                   160 ns
Both together (overlap)            the longer of the two       204.4 ns
=================================  ==========================  ==========

A loss of lock while ``ring_rst_n`` is low asserts the both reset of the quadrants, whose
core reset port carries the lock term, but not that of the top, which takes the pins. The
quadrants' ``MUTE`` registers then return to 0 while the top's settings stay. This is a
known weakness, and a host that resets the ring while the PLL may lose lock writes
``MUTE`` again.

The core figure counts core cycles once the PLL runs. The handshakes themselves recover
from a core reset of any length, so a short loss of lock is safe. A loss of lock holds the
core in reset until lock returns, and the core then leaves reset at the second core edge
after lock rises, plus the local stage.

9. Modes and scan
=================

Two modes are timed, and the table gives the static pins of each.

=========  =============  ===========  ==========================================
Mode       ``test_mode``  ``scan_en``  Clocks
=========  =============  ===========  ==========================================
``func``   0              0            ``core_clk``, ``ring_clk``, ``ref_clk``
``shift``  1              1            ``scan_clk`` on both trees
=========  =============  ===========  ==========================================

In mode shift a clock mux after the PLL (``bf_clock_mux``) and a second one on the ring
tree select ``scan_clk``, so every chain shifts on one clock. Every reset comes straight
from its pin through a mux after its synchroniser, the lock term is masked, and the
synchroniser flops are kept off the chains. Otherwise an idle reference would hold the core
in reset during shift, and shifting through a synchroniser would pulse the resets behind
it. Clock gates are sky130_fd_sc_hd__sdlclkp cells behind ``bf_clock_gate``, open while
``scan_en`` is 1.

The design has ten chains, one per clock domain and level, as listed below.

==========================  ====================================
Chain                       Flops
==========================  ====================================
0                           top, core domain
1                           top, ring domain
2 + 2q                      quadrant q, core domain (its chain 0)
3 + 2q                      quadrant q, ring domain (its chain 1)
==========================  ====================================

10. Floorplan
=============

The die is a strip of 4:1 between the converter interface on the south side and the modem
on the north side. Data flows from south to north. Each quadrant takes its element slice
straight up from the south edge, and its partial leaves from its north edge into the band
that leads to the crossbar at the centre. The channel buffers lie above the crossbar, so
they are written from the band and read towards the sum output pins on the north edge. The
floorplan below is the first cut. It is fixed at RTL freeze from the trial placement.

.. list-table::
   :header-rows: 1
   :widths: 20 38 42

   * - Region
     - Extent (um)
     - Contents
   * - Die
     - 4,280 x 1,070
     -
   * - South strip
     - y 0 to 25
     - Port buffers of the element bus, with taps
   * - Quadrant row
     - y 25 to 395
     - Q0 to Q3 west to east, 1,020 x 370 each, at x 55, 1,105, 2,155 and 3,205
   * - Band
     - y 395 to 596.9
     - PLL at the west end, crossbar and detector at the centre, each engine near its
       tables, clock trunk, weight bus, partial buses, ring
   * - SRAM row
     - x 250 to 4,241.96, y 596.9 to 1,015.1
     - steer0, cal0, chbuf0, chbuf1, cal1, steer1 west to east, 60 um gaps
   * - North strip
     - y 1,015.1 to 1,070
     - Channel-buffer read capture, output queue, output registers

10.1 Width
----------

The SRAM row sets the width. Four 2 kB macros, two 1 kB macros and five gaps of 60 um take
4 x 683.10 + 2 x 479.78 + 5 x 60 = 3,991.96 um. The row starts at x 250, east of the PLL
keep-out, and ends at x 4,241.96, which leaves 38.04 um to the east edge. The die is
4,280 um wide and 1,070 um high, an aspect ratio of exactly 4:1.

The macros are placed as follows, mirrored about the centre gap. In orientation N, port 0
has its data, mask and two address pins on the south edge and its clock, select, write
enable and other address pins on the west edge, and port 1 has its pins on the north and
east edges. FN swaps west and east. Every port 0 therefore faces the band and a gap, the
open area west of the row or the east margin. The channel buffers face each other (N and
FN), so that their read address pins and the read logic share the centre gap.

.. list-table::
   :header-rows: 1
   :widths: 18 26 26 15 15

   * - Instance
     - x (um)
     - y (um)
     - Top edge
     - Orientation
   * - ``u_steer0``
     - 250.00 to 933.10
     - 598.56 to 1,015.10
     - 147 x 6.9 + 0.8
     - N
   * - ``u_cal0``
     - 993.10 to 1,472.88
     - 596.90 to 994.40
     - 144 x 6.9 + 0.8
     - N
   * - ``u_chbuf0``
     - 1,532.88 to 2,215.98
     - 598.56 to 1,015.10
     - 147 x 6.9 + 0.8
     - N
   * - ``u_chbuf1``
     - 2,275.98 to 2,959.08
     - 598.56 to 1,015.10
     - 147 x 6.9 + 0.8
     - FN
   * - ``u_cal1``
     - 3,019.08 to 3,498.86
     - 596.90 to 994.40
     - 144 x 6.9 + 0.8
     - FN
   * - ``u_steer1``
     - 3,558.86 to 4,241.96
     - 598.56 to 1,015.10
     - 147 x 6.9 + 0.8
     - FN

Each macro's top edge lies 0.8 um above a multiple of 6.9 um from the die origin. That
offset routed cleanly in the kit's notes, where offsets of 2.5 and 3.6 um overflowed global
routing, so the two macro sizes sit at slightly different heights (bottoms at 598.56 and
596.90 um). Strips lower than 14 um between a macro and a row boundary get a placement
blockage, because rows that short get no tap. The centre gap between the channel buffers is
at x 2,245.98, 106 um east of the die centre, because the row must start east of the PLL.

10.2 Height
-----------

The quadrants set the height of the south row. The plan assumes about 157,000 um2 of
synthesised quadrant cell area with scan. The quadrant flow leaves a core margin of
5.44 um, so the core of a 1,020 x 370 um outline is 1,009.12 x 359.12 = 362,400 um2, and the
cells fill 43.3% of it at trial placement. Taps, repair and the clock tree add 7 to 10
points, which gives 50 to 53% at the end against the target of 50%. The earlier outline of
975 x 323 um would have started at 49.9% and ended near 58%. The outline is set from the
trial placement at RTL freeze, when the measured cell area replaces the estimate.

The vertical stack adds up as 25 (south strip) + 370 (quadrants) + 201.9 (band) + 418.2
(SRAM row) + 54.9 (north strip) = 1,070 um. Four quadrants and three 30 um channels take
4,170 um, which leaves 55 um on each side, so the centre channel is centred on x 2,140.

The band is 201.9 um high. The top's 17,000 cells, at the quadrant's average cell area,
take about 178,000 um2, which is 22% of the band less the PLL zone. The west half of the
band carries the partial buses of Q0 and Q1 (90 wires with tags), the weight bus (30) and
the ring (about 20), about 140 horizontal wires against about 297 met3 tracks.

10.3 PLL
--------

The PLL (180 x 140 um) sits at x 20 to 200 and y 435 to 575, west of the SRAM row. Its
keep-out of 20 um on every side covers x 0 to 220 and y 415 to 595. It holds no cells, no
grid and no routing but the PLL's own nets on met1 to met4, and the PLL's view blocks met1
to met5 over its body. The keep-out leaves 30 um to the first SRAM at x 250 and 20 um above
Q0, where Q0's west-end north pins and the ring are reached. ``VDDA`` and ``VSSA`` run on
their own met4 straps from west-edge pins to the PLL's west pins, across the keep-out. The
west edge carries no other pin between y 415 and 595.

10.4 Pins
---------

The die pins sit on the edges below. The south edge carries 258 pins over 4,280 um, one per
16.6 um on average.

=====  ===============================================================================
Edge   Pins
=====  ===============================================================================
South  ``elem_data[255:0]``, ``elem_valid``, ``elem_slot``, each slice below its quadrant
North  ``sum_data[31:0]``, ``sum_beam``, ``sum_valid``, ``sum_ready``, above the channel buffers
West   ``ref_clk``, ``VDDA``, ``VSSA``, ``ring_clk``, ``ring_rst_n``, ``ring_in_data[7:0]``,
       ``ring_in_frame``, ``rst_n``, ``test_mode``, ``scan_clk``, ``scan_en``,
       ``scan_in[9:0]``, ``scan_out[9:0]``
East   ``ring_out_data[7:0]``, ``ring_out_frame``
=====  ===============================================================================

The quadrant has one abstract for all four copies. Its element slice is on the south edge
(66 pins over 1,020 um), and its partial, weight bus, clocks, resets and scan pins are on
the north edge. Ring in is on the west edge and ring out on the east edge, both within 60 um
of the north corners, so the ring hops straight across the channels. The ring enters Q0
from the west margin below the keep-out and runs through Q0, Q1, the top node at the
centre, Q2 and Q3 to the east pins. Quadrants route met1 to met4 with their supply pins on
met4, and the top routes met1 to met5.

11. Clock structure
===================

The core clock leaves ``u_pll/clk_out`` on the PLL's east edge, passes the clock mux just
east of the keep-out and runs unbranched along the band to its centre as a trunk with
non-default width and spacing. There it splits into symmetric east and west spines, whose
taps feed each quadrant's ``clk`` pin, the SRAM clock pins and the top's local trees. The
quadrant pins are tapped earlier than the top's registers by the quadrant's own insertion,
which its timing view carries, so every register and SRAM clock pin is reached at about the
same time. The budget at the slow corner is shown below.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Part of the tree
     - Budget
   * - PLL pin to the centre split (about 1,940 um)
     - 1.8 ns
   * - Centre split to the farthest quadrant pin (about 1,680 um)
     - 1.7 ns
   * - Inside a quadrant
     - 1.5 ns
   * - Insertion to any register or SRAM clock pin
     - 5.0 ns (limit 6.0 ns)
   * - OCV spread on the unshared tree, 2 x 5% x (5.0 - 1.5) ns
     - 0.35 ns
   * - Skew inside one level
     - 0.25 ns
   * - Skew across the quadrants and the top
     - 0.60 ns (limit 0.7 ns)

The insertion budget leaves 1.0 ns below the specification's limit of 6.0 ns. About 1.5 ns
of the trunk is common to every pair of sinks. With 5% OCV taken late on one path and early
on the other, the remaining 3.5 ns spread arrivals by 0.35 ns, and with 0.25 ns inside a
level the skew reaches 0.60 ns, 0.10 ns below the specification's limit of 0.7 ns. A trunk
branched at the west end would share only its first 0.4 ns. Its 4.6 ns of unshared tree
would spread arrivals by 0.46 ns and the skew would reach 0.71 ns, over the limit.

Skew is measured flat at every corner as the largest difference in propagated clock arrival
between any two register or SRAM clock pins of the core clock, with the timing derates and
common path credit. The ring clock has its own balanced tree along the band to every ring
node. Measured insertion and skew are in the README.

12. Power grid and IR drop
==========================

The top's grid has met4 straps across the width and met5 straps along it, except over the
PLL and its keep-out. It connects the quadrants' met4 straps and the SRAMs' met4 rings. The
chip feeds ``VPWR`` and ``VGND`` at the met4 strap ends on both long edges, and those points
are the sources of the drop analysis. Each SRAM counts 4 mW and the PLL 5.4 mW (3 mA at
1.8 V on ``VDDA``).

The drops of the two levels add, so the specification's limit of 2% is shared out as shown
below. The figures are at the 1.8 V typical corner at which the drop is analysed.

======================  =========  ========  ===============================================
Level                   Share      Drop      Fed at
======================  =========  ========  ===============================================
Top                     1.2%       21.6 mV   met4 strap ends on the north and south edges
Quadrant                0.8%       14.4 mV   crossings of the top's met5 and its met4 straps
Sum                     2.0%       36.0 mV
======================  =========  ========  ===============================================

``VDDA`` and ``VSSA`` are held to the top's share of 1.2%, 21.6 mV, which at 3 mA allows
7.2 ohm on each net. Each strap is 20 um wide, as tall as the PLL's supply pin, and runs
20 um across the keep-out from the west edge. That is one square of met4 at 0.047 ohm,
which drops 0.14 mV. The analog supply is never joined to the digital grid. Measured drops
are in the README.

13. Timing budget
=================

At the slow corner (ss, 1.60 V, 100 C) with 5% OCV, the setup uncertainty of 0.35 ns
includes 150 ps of PLL jitter, and hold is checked at the slow and fast corners with
50 ps. The time left for each kind of path is shown below.

.. list-table::
   :header-rows: 1
   :widths: 48 22 30

   * - Path
     - Time
     - Derivation
   * - Core register to register
     - 10.76 ns
     - 11.111 - 0.35
   * - Element pins to the capture register
     - 6.36 ns
     - 11.111 - 0.35 - 4.4
   * - Clock to the sum output pins
     - 5.76 ns
     - 11.111 - 0.35 - 5.0
   * - Ring pins to and from the first and last node
     - 23.65 ns
     - 40 - 0.35 - 16
   * - Scan pins in mode shift
     - 23.65 ns
     - 40 - 0.35 - 16

The partial output register of a quadrant and the crossbar input register are one full
cycle apart, with registers at both ends. The 8 x 12, 16 x 12 and 16 x 16 multipliers are
split over two register stages, since a full adder alone takes about 1.2 ns at this
corner, and scan flops add about 0.2 ns to each path. Placed timing with scan, clock gates, OCV and
uncertainty must come within 5% of the period before routing starts. The budgets at the
quadrant's own ports are derived in Cyclades-BF interface, section 2. Measured slack is in
the README.
