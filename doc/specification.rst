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

1.1 Levels and sizes
--------------------

Two levels are signed off, and the PLL is a black box whose views the project writes. The
cell counts of the plan and of the trial synthesis at ``NUM_CMUL`` = 4 are shown below.

=========  ===============  ===========================  ============  ===================
Level      Module           Instances                    Plan (cells)  Synthesised (cells)
=========  ===============  ===========================  ============  ===================
Top        ``cyclades_bf``  1                            17,000        50,929
Partition  ``bf_quadrant``  ``u_quad0`` to ``u_quad3``   15,000 each   18,470 each
Black box  ``bf_pll``       ``u_pll``                    analog macro
=========  ===============  ===========================  ============  ===================

The top's count includes its six SRAMs and the five black-box instances (Trial synthesis
and the multiplier count, section 2). The design is off the plan's estimates. The quadrant
is 23% above its 15,000 cells and the top three times its 17,000, mainly because of the
ratio detector (16,685 cells), the weight engine (11,600) and the crossbar (5,538). The
block holds about 124,800 cells before placement against the 77,000 placed cells of the
plan, and about 69,400 unique cells against 32,000.

The number of complex multipliers in a quadrant is ``NUM_CMUL`` in package ``bf_pkg``. It
is never overridden at an instance. The design is signed off at ``NUM_CMUL`` = 4 and also
works at 2, the other value in the accepted range of 2 to 4 that divides the eight products
of an element set evenly. The quadrant has 10,730 cells at 2, which is further from the
plan's 15,000 than the 18,470 at 4, and only 4 gives the specified throughput. Every figure
that depends on ``NUM_CMUL`` is given for both values.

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
their sum fits 29 bits. The saturation is symmetric because a weight of (-2048, -2048),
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

A quadrant accepts an element set when ``elem_valid`` is 1 and either the set carries
``elem_slot`` or the multipliers have reached the last step of the previous set. A set
without the strobe that arrives before that step is dropped whole. At ``NUM_CMUL`` = 4 the
four multipliers form beam 0 in one cycle and beam 1 in the next, so such a set is accepted
at least two cycles after the previous one. At ``NUM_CMUL`` = 2 each multiplier serves two
elements, a beam takes two cycles, and such a set is accepted at least four cycles after
the previous one.

A strobe set is always accepted and restarts the steps, and the steps of the set in
progress that have not started are dropped. At ``NUM_CMUL`` = 2, where a set takes four
steps and sets come every second cycle, every other set is accepted and the phase of the
accepted sets restarts at every strobe. Every strobe therefore starts a slot, at either
phase of the stream against the core's release. There, a strobe set that comes two cycles
after the last accepted set leaves that set with its beam 0 partial only (Cyclades-BF
interface, section 3). The top and the quadrants leave reset at the same edge (section 8),
so all four quadrants always accept the same sets.

The partial bus of each quadrant carries beam 0 and beam 1 on alternate cycles, and one
crossbar serves both beams. The rates that follow from the acceptance rule are shown below.

==============================  ====================  ==========================
Figure                          ``NUM_CMUL`` = 4      ``NUM_CMUL`` = 2
==============================  ====================  ==========================
Cycles between accepted sets    2                     4, or 2 before a strobe
Samples per beam                45 MS/s               22.5 MS/s
Sets of a 512-cycle slot taken  256                   128
==============================  ====================  ==========================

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
   * - t_s + 35, t_s + 71
     - First ``zero_power`` pulse of beam 0 and of beam 1, when the measurement is valid
       and its power is 0.
   * - t_s + 120
     - The four new gradients, formed with the gains, hold and force bits applied at t_s +
       D, are in use from this cycle.
   * - t_s + 140
     - The engine uses the gradients and the applied calibration channel as they stand.
   * - t_s + 154 + 16b + e
     - Table reads for beam b, element e.
   * - t_s + 160 + 16b + e
     - Weight write for beam b, element e, on the quadrants' ``wgt_*`` ports, beam 0 first.

The measurement of slot N is thus divided and filtered early in slot N+1, the weights are
written during slot N+1 and swapped in at the strobe that starts slot N+2. The sequence
ends at t_s + 191, which leaves 320 of the 512 cycles of a full slot unused.

5.1 Cancellation
----------------

The sequencer learns of a new strobe t_s' in cycle t_s' + D, when the beam-0 partial of the
strobe set reaches the crossbar input register. Every event of the previous sequence due in
cycle t_s' + D or earlier still happens, and every later one is dropped. An event is the
gradient commit (all four axes or none), a ``zero_power`` pulse or one weight write. Writes
due in cycles t_s' to t_s' + D land in the shadow set after the swap at t_s'.

A slot of n sets ends at t_s' = t_s + 2n at ``NUM_CMUL`` = 4. At ``NUM_CMUL`` = 2 a strobe
can come at either phase of the stream, so a slot ends at t_s' = t_s + L, where L = 4n for
a slot of n whole sets and L = 4n - 2 for one whose last set gives its beam 0 partial only
(section 4.1). The outcomes for the slot that ends at t_s' are shown below, in n at
``NUM_CMUL`` = 4 and in L at 2.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Outcome
     - ``NUM_CMUL`` = 4
     - ``NUM_CMUL`` = 2
   * - Loop update of the slot's own strobe kept
     - n >= 58
     - L >= 114
   * - ``zero_power`` of beam 0, beam 1 kept
     - n >= 15, n >= 33
     - L >= 30, L >= 66
   * - Weight write of beam b, element e issued
     - 160 + 16b + e <= 2n + 5
     - 160 + 16b + e <= L + 6
   * - Beam 0 swaps at t_s'
     - n >= 88
     - L >= 176
   * - Beam 1 swaps at t_s'
     - n >= 96
     - L >= 192
   * - Beam 0, beam 1 armed after t_s'
     - n = 85 to 87, n = 93 to 95
     - L = 170 to 174, L = 186 to 190

A slot of 57 sets therefore drops the gradient update of its strobe and a slot of 58 keeps
it. A beam whose sequence is cut after its element 0 is left with a partial shadow set and
unarmed, because element 0 clears the arming and only element 15 sets it. Such a beam keeps
its active weights until a later sequence writes a whole set. At ``NUM_CMUL`` = 4 a slot of
78 sets, for example, writes elements 0 and 1 of beam 0 and nothing more.

In the last row of the table the whole set of a beam is written, but element 15 lands after
the swap at t_s'. The beam stays armed and swaps that set in at the next strobe, unless the
new sequence has written the beam's element 0 by then. At ``NUM_CMUL`` = 4 that needs a
next slot of more than 80 sets for beam 0 and more than 88 for beam 1, and at 2 an L of
more than 160 and 176.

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
slew limit on address and mask pins, so the run-time copy of each timing view drops that
limit, the pins are driven straight from registers, and the constraints hold every core
data net, the SRAM inputs included, to 0.5 ns. The sign-off configuration does not yet list
these pins as macro-pin exceptions.

The capture registers of the two unused read ports (port 1 of the steering tables, port 0
of the channel buffers) are in the wrappers but have no load, and synthesis removes them.

The channel buffer of each beam is written in two halves of 256 words, one half per slot,
and the completed half is read out while the other is written. Words are written at address
``{half, k}`` for the k-th set of the slot. The drain reads one word per cycle, from the
two beams' buffers in turn, into a four-entry output queue whose head drives the sum port. It
outputs exactly 256 words per beam for every slot it sends, beams interleaved, and pads a
short slot with zero words. The first word of a slot reaches the port 3 cycles (R_DRAIN)
after the SRAM write edge of beam 1's strobe word. The rules for a drain that falls behind
are in Cyclades-BF interface, section 6.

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
     - Same handshake, snapshots pushed by the core one after the other
   * - PLL lock, pending table write, replay state
     - to ring
     - Two-flop synchroniser ``bf_sync``
   * - PLL configuration
     - ring to PLL
     - Static register outputs
   * - Resets
     - pin to each domain
     - Four ``bf_reset_sync`` in ``u_clock_reset`` (core and table on the core clock, ring
       and both on the ring clock), asserted asynchronously, released through two flops

In every handshake the sender loads its payload registers, which have no reset, only while
its request and the synchronised acknowledge are both low, and the receiver takes the
payload when it sees the request. A reset of the sending side is the one exception, stated
in Cyclades-BF interface, section 8. The PLL's lock output has an arc from the rising edge of
``ref_clk`` in its views (1.5 ns at the slow corner), which gives the timer a start for the
lock paths. Those paths are bounded by ``set_max_delay`` because lock is asynchronous to the
core and ring clocks.

8. Resets
=========

There are two reset inputs. ``rst_n`` resets the core, and ``ring_rst_n`` resets the ring.
The core reset is asserted while ``rst_n`` is 0 or the PLL reports no lock, and it is
released through one ``bf_reset_sync`` on the core clock at the top. The top's own core
logic and each quadrant take the synchronised reset, assert it asynchronously and re-time
its release through one local stage (``bf_reset_stage``), so the top and all four
quadrants leave reset at the same edge. Independent synchronisers in each quadrant would
release up to one cycle apart across the 4 mm strip. The ring reset is released in the
same way on the ring clock.

Two more resets are asserted only while both pins are 0, so neither pin alone nor a loss
of lock asserts them. The both reset is released through ``u_both_reset_sync`` on the ring
clock. It clears the top's setting registers and the PLL configuration. Each quadrant takes
it on its port ``both_rst_n``, re-times its release through one local stage
(``u_regs/u_both_reset_stage``) and clears its ``MUTE`` register with it. The table reset
is released through ``u_table_reset_sync``, a ``bf_reset_sync`` on the core clock. It
clears the core side of the command link, the pending table write and the table ports (the
SRAM chip selects, write enables, addresses and write data, and the write-done flag).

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
     - Every ring register, the PLL configuration, the core side of the command link, a
       table write that the ring side has accepted, the table ports, the table contents
   * - Ring alone (``ring_rst_n``)
     - Ring nodes (frames in flight are lost), the ring side of every link, ``TABLE_ADDR``,
       ``TABLE_DATA``, table writes and status clears not yet taken by the core,
       ``table_overrun``, the status snapshot
     - Setting registers (``MUTE`` included), ``PLL_CFG``, a table write that the core has
       taken, the core and the settings it applies
   * - Both together
     - All of the above, the setting registers (``MUTE`` included), ``PLL_CFG``, the core
       side of the command link, a table write not yet performed and the table ports
     - The table contents

After a core reset the core asks the ring side to send every setting again (the replay of
Cyclades-BF interface, section 8) and applies none before the first strobe by which every
setting group has arrived since the core reset. Until then the applied copies hold the register defaults. Element sets
before the first strobe after the reset are multiplied but not used by the detector or the
channel buffer. The active weights are 0 until the first swap, so the first slot after a
core reset has zero sum power and sets ``zero_power`` for both beams.

Each reset must last long enough for four edges of every clock that observes it, directly
or through a handshake. That is two edges for a synchroniser, one for the register behind
it and one for the unknown phase. The core reset is observed by the core clock and, through
the acknowledges of the links, by the ring clock, and the two counts are added. The ring
reset is observed by the ring clock and, through the requests, by the core clock, whose
four cycles fit inside four ring periods. The both reset is observed by the ring clock, and
the table reset by the core clock and, through the command link's acknowledge, by the ring
clock, so the overlap of the two pins needs the same length as the core reset. The minimum
lengths that follow are shown below.

=================================  ==========================  ==========
Reset                              Rule                        Minimum
=================================  ==========================  ==========
``rst_n`` alone                    4 x 40 ns + 4 x 11.111 ns   204.4 ns
``ring_rst_n`` alone               4 x 40 ns                   160 ns
Both together (overlap)            the longer of the two       204.4 ns
=================================  ==========================  ==========

A loss of lock while ``ring_rst_n`` is low holds the core in reset and asserts neither the
both reset nor the table reset. ``MUTE`` keeps its value whenever the two pins are not low
together, whatever the PLL's lock does, exactly as the top's settings do.

The core figure counts core cycles once the PLL runs. The handshakes themselves recover
from a core reset of any length, so a short loss of lock is safe. A loss of lock holds the
core in reset until lock returns, and the core then leaves reset at the third core edge
after lock rises (the synchroniser and the local stage).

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

The chains are stitched after placement and ordered by location, in vertical stripes that
are walked down and up in turn from the west. At the top, the flops of the north strip (y
1,015.1 um and above) form one segment at the end of each chain, walked from the east. A
chain then crosses the SRAM row once, instead of once for every stripe. A scan hop across
the row was one of the nets that overflowed the first global route of the top (Top routing,
first attempt, section 2).

10. Floorplan
=============

The die is a strip of 4:1 between the converter interface on the south side and the modem
on the north side. Data flows from south to north. Each quadrant takes its element slice
straight up from the south edge, and its partial leaves from its north edge into the band
that leads to the crossbar at the centre. The channel buffers lie above the crossbar, so
they are written from the band and read towards the sum output pins on the north edge. The
regions are shown below, as the floorplan script builds them.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Region
     - Extent (um)
     - Contents
   * - Die
     - 4,280 x 1,070
     -
   * - South strip
     - y 0 to 24.48
     - Port buffers of the element bus, with taps
   * - Quadrant row
     - y 24.48 to 269.28
     - Q0 to Q3 west to east, 1,020 x 244.8 each, at x 54.74, 1,104.64, 2,154.54 and
       3,204.44, with channels of 29.9 um
   * - Band
     - y 269.28 to 598.56 (617.6 below the 1 kB macros)
     - PLL at the west end, crossbar and detector at the centre, each engine near its
       tables, clock trunk, weight bus, partial buses, ring
   * - SRAM row
     - x 250.24 to 4,243.5, y 598.56 to 1,015.1
     - steer0, cal0, chbuf0, chbuf1, cal1, steer1 west to east, gaps of 60.26 um
   * - North strip
     - y 1,015.1 to 1,070
     - Channel-buffer read capture, output queue, output registers

The core rows start 2.76 um (six sites) inside the east and west edges and one row inside
the south edge. Rows are cut around every macro with a halo of 1.38 um across and 1.36 um up
and down, and rows that cross the PLL zone start at x 221.72, the first site at least
1.38 um east of it. The north strip keeps only its three lowest rows (y 1,017.28 to
1,025.44), and only over the two channel buffers (x 1,533.64 to 2,959.64), because a net
between the strip and the band has to run around an SRAM.

10.1 Width
----------

The SRAM row sets the width. The gap of 60 um is rounded down to the site grid and one site
is added, so each gap is 60.26 um. Four 2 kB macros, two 1 kB macros and five gaps take
4 x 683.10 + 2 x 479.78 + 5 x 60.26 = 3,993.26 um. The row starts at x 250.24, 30 um east of
the PLL zone, and ends at x 4,243.5, which leaves 36.5 um to the east edge. The die is
4,280 um wide and 1,070 um high, an aspect ratio of exactly 4:1.

The macros are placed as follows, mirrored about the centre gap. In orientation N, port 0
has its data, mask and two address pins on the south edge and its clock, select, write
enable and other address pins on the west edge, and port 1 has its pins on the north and
east edges. FN swaps west and east. Every port 0 therefore faces the band and a gap, the
open area west of the row or the east margin. The channel buffers face each other, so that
their read address pins and the read logic share the centre gap.

.. list-table::
   :header-rows: 1
   :widths: 18 30 30 22

   * - Instance
     - x (um)
     - y (um)
     - Orientation
   * - ``u_steer0``
     - 250.24 to 933.34
     - 598.56 to 1,015.10
     - N (R0)
   * - ``u_cal0``
     - 993.60 to 1,473.38
     - 617.60 to 1,015.10
     - N (R0)
   * - ``u_chbuf0``
     - 1,533.64 to 2,216.74
     - 598.56 to 1,015.10
     - N (R0)
   * - ``u_chbuf1``
     - 2,277.00 to 2,960.10
     - 598.56 to 1,015.10
     - FN (MY)
   * - ``u_cal1``
     - 3,020.36 to 3,500.14
     - 617.60 to 1,015.10
     - FN (MY)
   * - ``u_steer1``
     - 3,560.40 to 4,243.50
     - 598.56 to 1,015.10
     - FN (MY)

Every macro's top edge lies at 1,015.1 um, which is 147 x 6.9 + 0.8 um from the die
origin. An offset of 0.8 um above the 6.9 um grid routed cleanly in the kit's notes, where
offsets of 2.5 and 3.6 um overflowed global routing. The 2 kB macros (416.54 um high)
therefore sit at y 598.56 and the 1 kB macros (397.5 um high) at y 617.6. The centre gap
between the channel buffers is centred at x 2,246.87, 106.87 um east of the die centre,
because the row must start east of the PLL.

10.2 Height
-----------

The quadrants set the height of the south row. A quadrant's utilization (cells and taps over
the core) must lie within 48 to 52% on the final layout and within 45 to 50% on the placed
design, because the first full layout grew the quadrant's cells by 4.5% from placement to
the routed layout (116,818 to 122,103 um2). About 117,000 um2 of cells are expected in the
final layout, so a core of about 234,000 um2 reads 50%. The width of 1,020 um is fixed by
the quadrant row, and the quadrant flow leaves a core margin of 5.44 um, which the site grid
widens to 5.52 um on the west edge and 5.7 um on the east edge. An outline of 1,020 x
244.8 um therefore gives a core of 1,008.78 x 233.92 um (86 rows) and 235,974 um2.
Synthesis gives 108,900 um2 of quadrant cells. The placed design holds 115,633 um2 (49.0%)
and the final layout 119,770 um2 (50.8%) (Quadrant at 50%, rebuild and tree, section 3).

The vertical stack adds up as 24.48 (south strip) + 244.8 (quadrants) + 329.28 (band) +
416.54 (SRAM row) + 54.9 (north strip) = 1,070 um. Four quadrants and three channels of
29.9 um take 4,169.7 um. The row starts at x 54.74 and ends at x 4,224.44, and the centre
channel spans x 2,124.64 to 2,154.54. Quadrant positions are kept on the met2 and met3
track grids, so that the abstract's pins land on the top's tracks.

The band is 329.28 um high below the 2 kB macros. The top's standard cells take about
344,500 um2 after synthesis (the top's area less its six SRAMs), which is 25% of the band
less the PLL zone, and the north strip and the area west of the SRAM row add room. The west
half of the band carries the partial buses of Q0 and Q1 (90 wires with tags), the weight
bus (30) and the ring (about 20), about 140 horizontal wires against about 484 met3
tracks.

10.3 PLL and keep-out
---------------------

The PLL (180 x 140 um) sits at x 20.24 to 200.24 and y 363.8 to 503.8, west of the SRAM
row. Its y position centres it in the band below the 2 kB macros, rounded down to the
0.68 um track grid. Its keep-out of 20 um on every side makes a zone of x 0 to 220.24 and
y 343.8 to 523.8, which holds a hard placement blockage and no rows. The zone leaves 30 um
to the SRAM row, 74.52 um above the quadrant row and 74.76 um below ``u_steer0``.

Routing is obstructed on met1 to met5 over the whole zone, except one corridor for each PLL
pin. A corridor runs from the pin to the zone's edge on the pin's side, eastwards from the
east pins to x 220.24 and westwards from the west pins to the die edge. It covers the pin
with the spacing to a wide shape around it and reaches at least one track pitch either side
of the pin's centre, because the global router counts the pin's track as free only then.
The signal pins have their corridors on met3, since the PLL's view blocks met2 and met4 over
them, and ``ref_clk`` has a second one on met2, where the ECO stage draws the reference to
meet the antenna rule. ``VDDA`` and ``VSSA`` have theirs on met4, where their own straps run
from the west-edge pins across the keep-out to the PLL's west pins. met1 and met5 have no
corridor. The PLL's view also blocks met1 to met5 over its body, and the power grid stops at
the zone (section 12).

The corridors that the floorplan script opens are listed below.

============  ======  ==================  ==================
Pin           Layer   x (um)              y (um)
============  ======  ==================  ==================
``ref_clk``   met3    0 to 21.64          432.82 to 434.18
``ref_clk``   met2    0 to 21.52          433.02 to 433.98
``VDDA``      met4    0 to 28.64          383.40 to 404.20
``VSSA``      met4    0 to 28.64          463.40 to 484.20
``clk_out``   met3    198.84 to 220.24    432.82 to 434.18
``cfg[0]``    met3    198.84 to 220.24    465.46 to 466.82
``cfg[1]``    met3    198.84 to 220.24    468.18 to 469.54
``cfg[2]``    met3    198.84 to 220.24    470.90 to 472.26
``cfg[3]``    met3    198.84 to 220.24    473.62 to 474.98
``cfg[4]``    met3    198.84 to 220.24    476.34 to 477.70
``cfg[5]``    met3    198.84 to 220.24    479.06 to 480.42
``cfg[6]``    met3    198.84 to 220.24    481.78 to 483.14
``cfg[7]``    met3    198.84 to 220.24    484.50 to 485.86
``lock``      met3    198.84 to 220.24    487.22 to 488.58
============  ======  ==================  ==================

10.4 Blockages
--------------

Besides the PLL zone, soft placement blockages fill the five SRAM gaps, from the bottom of
the western macro of each gap to y 1,015.1, and the three quadrant channels, from y 24.48 to
269.28. Only repair buffers go there, so that the routes into the macros' side pins and
the ring hops between quadrants keep their room. A soft blockage also fills the south
strip (y 0 to 24.48), where only the element inputs' buffers and hold delays are placed.

From global routing on, met5 is obstructed over the whole south strip and met4 over all of
it except below the Q1-Q2 channel (x 2,124.64 to 2,154.54), where ``conv_clk`` runs on met4.
Any other net in the strip would have to cross a quadrant to reach the band.

10.5 Pins
---------

The die pins sit on the edges below. Signal pins are on met3 on the east and west edges and
on met2 on the north and south edges, except ``conv_clk`` on met4, and the supply pins are
on met4.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Pins
     - Position
   * - South
     - ``elem_data[255:0]``
     - Bits 64q to 64q+31 below 5 to 45% and bits 64q+32 to 64q+63 below 55 to 95% of
       quadrant q's width
   * - South
     - ``conv_clk``
     - x 2,139.46, below the middle of the Q1-Q2 channel, with no other pin within 2 um
   * - South
     - ``elem_valid``, ``elem_slot``
     - x 2,159.59 to 2,179.59, east of ``conv_clk``
   * - North
     - ``modem_clk``
     - x 2,246.87, above the centre gap of the channel buffers, with no other pin within
       2 um
   * - North
     - ``sum_data[31:0]``, ``sum_beam``, ``sum_valid``, ``sum_ready``
     - Within 200 um of the centre gap of the channel buffers (x 2,246.87)
   * - West
     - ``ring_in_frame``, ``ring_in_data[7:0]``
     - y 209.28 to 259.28, level with Q0's ring input
   * - West
     - ``ref_clk``
     - y 433.5, level with the PLL's pin and inside its corridor
   * - West
     - ``VDDA``, ``VSSA``
     - y 383.8 to 403.8 and y 463.8 to 483.8, level with the PLL's supply pins
   * - West
     - ``ring_clk``, ``ring_rst_n``, ``rst_n``, ``test_mode``, ``scan_clk``, ``scan_en``
     - y 543.8 to 603.8, above the zone
   * - West
     - ``scan_in[9:0]``, ``scan_out[9:0]``
     - y 623.8 to 843.8
   * - East
     - ``ring_out_frame``, ``ring_out_data[7:0]``
     - y 209.28 to 259.28, level with Q3's ring output

No other pin lies on the west edge beside the zone. The south edge carries 259 signal pins
over 4,280 um, one per 16.5 um on average.

The quadrant has one abstract for all four copies, with the pins below. Positions are given
as fractions of the 1,020 um width, and the ring pins as heights above the quadrant's
south edge, which lies 244.8 um below the north edge. Pins are on met2 on the north and
south edges and on met3 on the east and west edges, and the supply pins are the met4 straps.

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - Edge
     - Pins
     - Position
   * - South
     - ``elem_data[31:0]``, then ``elem_valid``, ``elem_slot``, then ``elem_data[63:32]``
     - 5 to 45%, 48 to 52%, 55 to 95%
   * - North
     - ``scan_in[1:0]`` and ``quad_id[1:0]``
     - 2 to 8%
   * - North
     - ``wgt_valid``, ``wgt_beam``, ``wgt_elem[3:0]``, ``wgt_data[23:0]``
     - 12 to 42%
   * - North
     - ``test_mode``, ``scan_en``, ``rst_n``, ``clk``, ``ring_clk``, ``ring_rst_n``,
       ``both_rst_n``
     - 47 to 53%
   * - North
     - ``part_valid``, ``part_beam``, ``part_slot``, ``part_data[41:0]``
     - 58 to 90%
   * - North
     - ``scan_out[1:0]``
     - 94 to 98%
   * - West
     - ``ring_in_frame``, ``ring_in_data[7:0]``
     - 184.8 to 234.8 um
   * - East
     - ``ring_out_frame``, ``ring_out_data[7:0]``
     - 184.8 to 234.8 um

The ring pins lie within 60 um of the north corners, so the ring hops straight across the
channels. It enters Q0 from the west margin below the keep-out and runs through Q0, Q1, the
top node at the centre, Q2 and Q3 to the east pins. Quadrants route met1 to met4, and the
top routes met1 to met5.

11. Clock structure
===================

The core clock leaves ``u_pll/clk_out`` on the PLL's east edge and passes the clock mux in
``u_clock_reset`` just east of the keep-out. From there it runs unbranched along the middle
of the band (y 433.92 um) as a trunk of two ``clkbuf_16`` stages to a splitter at x 2,139.5
um, midway between the clock pins of Q1 and Q2. Beside the splitter, one ``clkbuf_16`` for
each quadrant drives that quadrant's spine wire, so the outer quadrants lie no more stages
from the PLL than the inner ones. The end of each spine wire feeds a ``clkbuf_8`` just above
the quadrant's ``clk`` pin and a register tap. The tap's region holds every top register and
clock gate that is nearer to that spine's end than to any other. The tree builder builds the
local trees below the four taps, below the outputs of the 18 clock gates and for the ring
clock. Each SRAM clock pin has a ``clkbuf_8`` of its own beside it, fed from its region's
tap, because the builder would otherwise put the SRAMs on a separate macro tree. The trunk
and spines carry no non-default rule.

The taps are then balanced. The target is the latest mean arrival among the quadrants'
registers and the regions, and delay elements (``clkdlybuf4s50_2``, ``clkdlybuf4s25_2``,
``clkdlybuf4s15_2`` and ``clkbuf_4``, longest first) are put in front of each earlier tap and
SRAM buffer. Each is measured after insertion and taken out again if it overshoots by more
than 50 ps.

The tree builder moves the driver of every net that it is given to the centre of the net's
sinks. The ring clock mux therefore drives a ``clkbuf_16`` beside it, which drives a second
one near the band's centre, and the builder is given only the second one's net.

Synthesis leaves buffers on the clock nets at module ports, and the builder would balance
each piece behind them on its own. They are removed at both levels before the tree is
built, 41 in the quadrant (Quadrant clock tree, section 1) and 81 at the top (Top clock
tree, section 1). The quadrant pins are reached earlier than the top's registers by about
the quadrant's own insertion, which its timing view carries, so every register and SRAM
clock pin is reached at about the same time. The budget at the slow corner is shown below.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Part of the tree
     - Budget
   * - PLL pin to the centre split (about 1,940 um)
     - 1.8 ns
   * - Centre split to the farthest quadrant pin (about 1,740 um)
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
node.

The quadrant's tree as finally built reaches its registers 2.15 to 2.70 ns after the
``clk`` pin at the slow corner, a spread of 0.55 ns, with extracted parasitics (Quadrant
routing, section 2). The latest arrival is 1.20 ns over the share above and the spread is
0.30 ns over the skew of one level. Removing the synthesis buffers took the first tree's
latest arrival from 3.27 to 2.58 ns (Quadrant clock tree, section 2). The quadrant's ring
tree has ``clkbuf_16`` stages at its root, which bring its mean arrival within 0.1 ns of the
core tree's at the slow corner, because both trees carry ``scan_clk`` in mode shift.

The top's tree estimates with placement parasitics at ss_100C_1v60 are shown below, as means
of the early and late arrival after the PLL output (Top clock tree, section 4). A quadrant's
registers are taken to lie the clock tree path of its timing view (2.22 to 2.53 ns) behind
its pin.

====================================  ===============
Sinks                                 Arrival
====================================  ===============
Quadrant ``clk`` pins                 2.76 to 2.80 ns
Quadrant registers                    5.13 to 5.17 ns
Top registers, mean of each region    5.10 to 5.16 ns
SRAM clock pins                       4.97 to 5.21 ns
====================================  ===============

The latest late arrival at a register or SRAM clock pin is 5.66 ns, 0.34 ns inside the
specification's limit of 6.0 ns. The earliest early arrival is 4.59 ns, and the 1.07 ns
between them, before common-path credit, is more than the skew budget, mostly between the
gated and the ungated registers of one region. The PLL's views give ``clk_out`` no output
slew, so the first stage of the tree is timed with an ideal edge.

On the routed top, read flat across both levels with extracted parasitics, the arrivals
are later than the estimate, as shown below (``make check-clock-skew``). The routed trunk
carries about twice the wire capacitance that placement estimated, and its last stage
before the splitter adds about 0.7 ns of wire delay (Top ECO, section 1).

=============  ==============  ==============  ==============
Corner         Insertion       Skew            Ring clock
=============  ==============  ==============  ==============
ss_100C_1v60   7.508 ns        1.697 ns        10.637 ns
tt_025C_1v80   4.194 ns        0.948 ns        5.954 ns
ff_n40C_1v95   2.681 ns        0.572 ns        3.795 ns
=============  ==============  ==============  ==============

Both limits are missed at the slow corner and the skew limit at the typical corner.

12. Power grid and IR drop
==========================

The top's grid has met1 rails along the rows, met4 straps 3 um wide at a pitch of 100 um
across the strip, and met5 straps 3 um wide at a pitch of 60 um along it. ``VPWR`` and
``VGND`` straps alternate 50 um apart on met4 and 30 um apart on met5. The met4 straps end
on the north and south die edges and are cut over the quadrants and the SRAMs, whose own
met4 takes their place, and the met5 straps run the length of the strip and join the pieces.
Neither layer enters the PLL zone. Macro grids drop vias from the top's met5 straps onto the
quadrants' met4 straps and the SRAMs' met4 supply pins. The chip feeds ``VPWR`` and ``VGND``
at the met4 strap ends on both long edges. The sources of the top's drop analysis are
generated from its power-grid database at every such strap end, 1 um inside the die, and
``VDDA`` and ``VSSA`` are fed at their west-edge pins. Each SRAM counts 4 mW and the PLL 5.4 mW (3 mA at
1.8 V on ``VDDA``).

The quadrant's grid has met1 rails and met4 straps 1.6 um wide at a pitch of 40.48 um, from
20.24 um inside its core. Those straps are its supply pins, and the top's met5 straps cross
them every 60 um. The crossings, 96 for ``VPWR`` and 100 for ``VGND``, are the sources of
the quadrant's drop analysis. They are generated from the quadrant's power-grid database
and the pitch and offset of the top's met5 straps. Fed there, the quadrant's static drop is
0.31 mV, 0.017% against its share of 0.8% (Quadrant sign-off, section 3).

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
7.2 ohm on each net. Each runs on its own met4 strap, 20 um wide (the height of the PLL's
supply pin), from a pin on the west edge to the east end of the PLL's pin, 28.24 um in. The
20.24 um from the edge to the pin are about one square of met4 at 0.047 ohm, which drops
0.14 mV. The analog supply is never joined to the digital grid. The drop at the top has not
been analysed yet, because the top is not routed.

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
corner, and scan flops add about 0.2 ns to each path. Placed timing with scan, clock gates,
OCV and uncertainty must come within 5% of the period before routing starts. The budgets at the
quadrant's own ports are derived in Cyclades-BF interface, section 2. Measured slack is in
the README.
