===============================
Cyclades-BF integration notes
===============================

1. Block
========

Cyclades-BF is delivered as a hard block of 4,280 x 1,070 um that routes met1 to met5. It
sits between the converter interface on its south side and the modem on its north side. It
contains four copies of the hardened quadrant ``bf_quadrant``, six SRAM macros and the
analog team's PLL ``bf_pll`` with its keep-out. Its function, floorplan and clocking are
given in Cyclades-BF specification, its ports and registers in Cyclades-BF interface, and the
quadrant's budgets in Quadrant port budgets.

2. Hand-off views
=================

``make handoff`` writes the views below into ``build/handoff/``, one folder for each level,
from the final databases ``build/cyclades_bf/final.odb`` and
``build/bf_quadrant_eco/final.odb`` (the quadrant after its sizing stage, whose abstract
equals the one that the top was laid out with) and the files that the finish stage writes
next to them. The abstracts and the Liberty
files are written afresh from each database by ``flow/abstract.tcl`` and
``flow/timing_model.tcl``, one corner a session, in a working folder where the top's view
reads the quadrant's view handed off beside it. ``MANIFEST`` lists every file with its size
in bytes and its SHA-256. The input folders can be changed with ``HANDOFF_TOP``,
``HANDOFF_QUAD``, ``HANDOFF_CONSTRAINTS`` and ``HANDOFF_OUT``.

The following table lists the files of each level. Corners are ss_100C_1v60, tt_025C_1v80
and ff_n40C_1v95, and modes func and shift.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - View
     - ``cyclades_bf/``
     - ``bf_quadrant/``
     - ``bf_pll/``
   * - Layout
     - ``cyclades_bf.gds``, with the quadrant's layout in each copy and an empty cell
       ``bf_pll``
     - ``bf_quadrant.gds``
     - none
   * - Abstract
     - ``cyclades_bf.lef``
     - ``bf_quadrant.lef``, with antenna areas on every signal pin
     - ``bf_pll.lef``
   * - Timing
     - ``cyclades_bf_CORNER.lib``
     - ``bf_quadrant_CORNER.lib``
     - ``bf_pll_ss.lib``, ``bf_pll_tt.lib``, ``bf_pll_ff.lib``
   * - Netlist
     - ``cyclades_bf.v``
     - ``bf_quadrant.v``
     - ``bf_pll.sv`` (port stub), ``bf_pll_model.sv`` (behavioural model)
   * - Parasitics
     - ``cyclades_bf_CORNER.spef``
     - ``bf_quadrant_CORNER.spef``
     -
   * - Constraints
     - ``cyclades_bf.MODE.sdc``
     - ``bf_quadrant.MODE.sdc``
     -
   * - Datasheet
     -
     -
     - ``pll.rst`` (PLL macro bf_pll)

The netlists are the final databases' own and hold the fill, decap, tap and antenna diode
instances. The Liberty views are written from the func constraints without their driving
cells, which the make target verifies in each view's SDC. The constraints source the
sign-off command's ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, so they must be read
where that file is installed, or with that call replaced by the mean arrival that the
timing reports give.

The quadrant views are needed only to rebuild the block or to time it flat. The top's
Liberty carries arcs only where a clock enters at a port. ``core_clk`` is made inside the
block, so the element bus and the sum port are given by their budgets against the forwarded
clocks (section 4) and not by arcs of the view. The view is written in mode func, so scan
timing is given by the shift SDC alone.

The following table gives, for each view, the check that judges it. ``make handoff-check``
runs the sign-off's checks macros and corners of the top on the views under ``build/``, which
are the hand-off's own when the input folders are left at their defaults.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Check
   * - GDS of each level
     - drc and lvs of that level's sign-off run
   * - Quadrant LEF, Liberty, RTL
     - macros of the top's run (pins, directions, and the LEF that the layout was made
       with), corners of the top's run (each Liberty true to its corner)
   * - PLL LEF, Liberty, model
     - macros of the top's run, pins and directions only
   * - SDC of each level
     - sdc, constrained and exceptions of that level's run
   * - Netlists and SPEF
     - the sign-off writes and extracts its own from the database, and compares nothing
       with these files
   * - Top LEF and Liberty
     - none, because no level above reads them
   * - PLL figures (footprint, keep-out, supply, timing)
     - none, because they are written from the specification's figures

3. Outline and pins
===================

The outline is 4,280 x 1,070 um, a strip of 4:1 fixed at RTL freeze, with its origin at the
lower left. Signal pins are on met2 on the north and south edges and on met3 on the east and
west edges, except ``conv_clk`` on met4. Supply pins are on met4. The positions below are
those that ``flow/cyclades_bf/floorplan.tcl`` gives for a quadrant of 1,020 x 244.8 um,
and the handed-off LEF holds the exact shapes.

.. list-table::
   :header-rows: 1
   :widths: 9 45 46

   * - Edge
     - Pins
     - Position (um)
   * - South
     - ``elem_data[64q+31:64q]``, ``elem_data[64q+63:64q+32]``
     - below 5 to 45% and 55 to 95% of quadrant q, whose west edges lie at x 54.74,
       1,104.64, 2,154.54 and 3,204.44
   * - South
     - ``conv_clk`` (met4)
     - x 2,139.46, below the channel between Q1 and Q2, with no other pin within 2 um
   * - South
     - ``elem_valid``, ``elem_slot``
     - x 2,159.6 to 2,179.6
   * - North
     - ``modem_clk``
     - x 2,246.87, above the centre gap of the channel buffers
   * - North
     - ``sum_data[31:0]``, ``sum_beam``, ``sum_valid``, ``sum_ready``
     - x 2,046.9 to 2,446.9
   * - West
     - ``ring_in_frame``, ``ring_in_data[7:0]``
     - y 209.3 to 259.3, level with Q0's ring input
   * - West
     - ``VDDA``, ``VSSA`` (met4, 2 x 20 um)
     - y 383.8 to 403.8 and y 463.8 to 483.8
   * - West
     - ``ref_clk``
     - y 433.5, level with the PLL's own pin
   * - West
     - ``ring_clk``, ``ring_rst_n``, ``rst_n``, ``test_mode``, ``scan_clk``, ``scan_en``
     - y 543.8 to 603.8
   * - West
     - ``scan_in[9:0]``, ``scan_out[9:0]``
     - y 623.8 to 843.8
   * - East
     - ``ring_out_frame``, ``ring_out_data[7:0]``
     - y 209.3 to 259.3, level with Q3's ring output
   * - North, south
     - ``VPWR``, ``VGND`` (met4)
     - the end of every met4 strap, section 5

The PLL's zone, the macro and its 20 um keep-out, spans x 0 to 220.24 and y 343.8 to
523.8. The stretch of the west edge beside it carries only ``ref_clk``, ``VDDA`` and
``VSSA``. The abstract blocks met1 to met5 and li1 over the whole outline, so no chip-level
wire crosses the block or the zone. Every signal pin is on its own net. The element bus and
the ring pins, which run to and from the quadrants, each have a buffer of their own beside
the pin (``buf_2`` on an input, ``buf_4`` on an output), so no pin but ``ref_clk`` meets a
macro's pin directly; ``ref_clk`` runs straight to the PLL's pin inside its corridor.

4. Forwarded clocks
===================

The block makes its 90 MHz core clock from ``ref_clk`` in the PLL, so it gives the
neighbours that clock on two output ports. Each is a tap of the core tree after the clock
mux, driven through a clock buffer, and balanced so that its arrival at the pin equals the
mean arrival at the registers of its interface within 0.2 ns at every corner.

.. list-table::
   :header-rows: 1
   :widths: 14 18 32 36

   * - Port
     - Edge
     - Balanced to
     - Interface
   * - ``conv_clk``
     - south, x 2,139.46, met4, led down the Q1-Q2 channel on a reserved met4 track
     - the quadrants' element capture registers
     - ``elem_*``: input 4.4 ns, hold 0 ns
   * - ``modem_clk``
     - north, x 2,246.87, above the channel buffers
     - the ``sum_*`` output registers and the ``sum_ready`` register
     - ``sum_*``: output 5.0 ns; ``sum_ready``: input 5.0 ns; hold 0 ns

The neighbours must take the rising edge of each forwarded clock at the block's pin as the
edge of the block's own interface registers. The converter interface must present each
element set at the south pins no later than 4.4 ns after a ``conv_clk`` edge at the pin and
hold it until that edge. The block drives ``sum_*`` so that the modem can capture them at
the next ``modem_clk`` edge with 5.0 ns of setup at the pins, and changes them no earlier
than the edge at the pin, and the modem must drive ``sum_ready`` within 5.0 ns of the edge.
The neighbours' own clock insertion from these pins counts against these figures. Both
ports carry ``scan_clk`` in mode shift, where every port is budgeted at 16 ns of its 40 ns
period.

5. Supplies
===========

The block has two supply pairs, which share no metal. The currents are those of the
README.

.. list-table::
   :header-rows: 1
   :widths: 10 10 50 30

   * - Net
     - Voltage
     - Fed at
     - Current
   * - ``VPWR``
     - 1.8 V
     - every met4 strap end on the north and south edges
     - as the README gives
   * - ``VGND``
     - 0 V
     - as ``VPWR``
     - as the README gives
   * - ``VDDA``
     - 1.8 V
     - west-edge pin on met4, section 3
     - 3 mA
   * - ``VSSA``
     - 0 V
     - west-edge pin on met4, section 3
     - 3 mA

The chip grid must feed every met4 strap end of ``VPWR`` and ``VGND`` on both long edges.
The points are listed under ``[power]`` in ``signoff/cyclades_bf.toml`` and are the
sources of the block's drop analysis. The specification's drop limit of 2% is shared out
as 1.2% (21.6 mV) at the top and 0.8% (14.4 mV) inside a quadrant, and the chip grid's drop
to the feed points comes on top.

``VDDA`` and ``VSSA`` run on their own met4 straps, 20 um wide, from the west pins to the
PLL's supply pins 28.24 um in, across the keep-out, and never join the digital grid. The
chip must bring them to the west pins on their own wires. Their drop is measured by
``make check-analog-ir`` (``scripts/analog_ir.tcl``), because the sign-off's drop analysis
leaves them out. It runs PDNSim on each net of the top's final database with the PLL's
3 mA drawn at its pin, fed from the west pin, and fails beyond 2% of 1.8 V. It is seen to
fail on a current entered in amperes (``tests/cases/analog_ir_current_amps``) and on a
strap that stops short of the PLL's pin (``tests/cases/analog_ir_open_strap``), run by
``make check-analog-ir-cases``. At 3 mA the strap, about 1.4 squares of met4, drops
well under 1 mV, so a current 100 times too large still passes, and a strap of the same
length would fail only if it were narrower than the minimum met4 width.

6. Clocks
=========

The block takes the clocks below. The core clock is made by the PLL inside the block.

=============  =========  ==========  =====================================================
Clock          Frequency  Mode        Use
=============  =========  ==========  =====================================================
``ref_clk``    10 MHz     func        PLL reference, multiplied by 9 to ``core_clk``
``ring_clk``   25 MHz     func        register ring, asynchronous to the core
``scan_clk``   25 MHz     shift       both trees and both forwarded clocks, through the
                                      clock muxes
=============  =========  ==========  =====================================================

The ring ports are timed against ``ring_clk`` at the ring registers, and the scan ports in
mode func against the mean arrival of each chain's clock (Cyclades-BF interface, section
1).

``ring_clk`` may run slower, with a period of 40 ns or more. The ring times of Cyclades-BF
interface, sections 8, 9.1 and 10, then grow in proportion to its period.

7. Resets
=========

Both resets are active low and asynchronous at the pins. Their minimum lengths are given in
Cyclades-BF specification, section 8, and repeated below.

=================================  ==========  ==========================================
Reset                              Minimum     Rule
=================================  ==========  ==========================================
``rst_n`` alone                    204.4 ns    4 ring periods and 4 core cycles, counted
                                               once the PLL output runs
``ring_rst_n`` alone               160 ns      4 ring periods
Both together (overlap)            204.4 ns    the longer of the two
=================================  ==========  ==========================================

The block is brought up in the order below.

1. Hold ``rst_n`` and ``ring_rst_n`` low together, with ``ref_clk`` and ``ring_clk``
   running, for at least 204.4 ns after the PLL output runs. This clears the setting
   registers and ``PLL_CFG``.
2. Release ``ring_rst_n``. Ring frames are handled from the fourth ``ring_clk`` edge after
   the release (Cyclades-BF interface, section 11).
3. Release ``rst_n``. The order of steps 2 and 3 is free. The core leaves reset at the
   third core edge after the later of the release and the PLL's lock.
4. Write the settings and load the tables over the ring. A setting written before the
   core leaves reset is sent to it afterwards.
5. Wait until ``STATUS`` shows ``settings_valid`` at 1 and ``table_busy`` at 0, then start
   the element stream with a strobe set.

Either reset can be asserted alone at any later time for at least its minimum length. A
ring reset alone leaves the core running, and a core reset alone leaves every ring register
unchanged. After a core reset the first slot runs on zero weights, so software clears
``STATUS`` after the first two slots.

8. Scan and test mode
=====================

The block has full scan with ten chains, one for each clock domain and level. Their ports
are shown below.

=========  ========================================  ==============================
Chain      Ports                                     Flops
=========  ========================================  ==============================
0          ``scan_in[0]``, ``scan_out[0]``           top, core domain
1          ``scan_in[1]``, ``scan_out[1]``           top, ring domain
2 + 2q     ``scan_in[2+2q]``, ``scan_out[2+2q]``     quadrant q, core domain
3 + 2q     ``scan_in[3+2q]``, ``scan_out[3+2q]``     quadrant q, ring domain
=========  ========================================  ==============================

The static pins of each mode are given below. Only these two modes are timed.

=========  =============  ===========  ==================================================
Mode       ``test_mode``  ``scan_en``  Conditions
=========  =============  ===========  ==================================================
func       0              0            ``ref_clk`` and ``ring_clk`` running.
                                       ``scan_clk`` may run or stop; it has no
                                       effect.
shift      1              1            ``scan_clk`` at up to 25 MHz, ``ref_clk`` held
                                       low, so the PLL is unlocked and its lock term is
                                       masked, resets straight from their pins
=========  =============  ===========  ==================================================

In mode shift the clock muxes select ``scan_clk`` for both trees and both forwarded clocks,
every clock gate is open, and every reset comes straight from its pin through the test
bypass after its synchroniser. The shift constraints count the reset pins from the mean
``scan_clk`` arrival with no delay, so the top's ECO puts a delay cell (about 0.8 ns at ss)
behind the ``ring_rst_n`` pin's buffer, in front of the core, both and table reset
synchronisers, and in front of each ring-to-core synchroniser's first stage. A tester that
releases a reset at a ``scan_clk`` edge meets the registers' removal time with it. Capture
with ``scan_en`` at 0 and ``test_mode`` at 1 is not timed, and the chains are ordered by
location, so the tester must take the order from the final netlist.

9. SRAM views
=============

The SRAM macros come with a typical Liberty view only (TT, 1.8 V, 25 C), which stands in at
every corner with a derate of 10% instead of 5%. Every figure that rests on it is an
estimate: the half-cycle read paths into the capture registers beside the macros, the
weight engine's table reads, the channel buffer's write and its read towards the sum port,
the hold checks at the fast corner on those paths, the insertion and skew at the SRAM clock
pins, and the top's Liberty and flat timing wherever a path passes a macro. The macros'
0.04 ns slew limit on address and mask pins, which no kit cell meets, is held to the 0.5 ns
of the SDC instead.

10. Open items
==============

The items below are not closed in this hand-off. Measured figures are those of the README.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - State
   * - Sign-off
     - The block is signed off only when one run gives SIGNOFF PASS at both levels and the
       project's own checks pass. The figures and the pending list are those of the
       README.
   * - Forwarded clock phase
     - The arrival of ``conv_clk`` and ``modem_clk`` against their registers' mean is
       measured on the final layout, as the README gives it.
   * - Top abstract antenna figures
     - ``flow/abstract.tcl`` takes antenna areas from the standard cells' LEF alone. Pins
       that are wired straight to a quadrant pin, such as the element bus and the ring
       output, get none in the top's abstract, so the chip-level router sees no gate
       behind them.
   * - Top Liberty
     - Arcs for the ring ports only, section 2. No check covers the top's abstract and
       Liberty.
   * - OCV inside the Liberty views
     - The views' arcs carry no OCV on the paths inside the block. On release 1.1's
       layouts the quadrant's view gave ``elem_slot`` a setup arc 0.226 ns shorter at ss
       than the flat path needed, so the top's sign-off passed that path by 0.113 ns where
       the flat check missed it by 0.113 ns (review row W14); the quadrant's sizing stage
       has since given that path about 0.75 ns, and the flat check passes. Timing at the
       chip level should still add the 5% late derate to a view's inside delay, or read
       the block flat.
   * - Constraints
     - The SDC files call ``/opt/signoff/sdc.tcl``, section 2.
   * - Quadrant shift budgets
     - The ring hop between quadrants is over-budgeted in mode shift (Quadrant port
       budgets, section 4).
   * - PLL views
     - Written from the specification's figures. They must be replaced by the analog
       team's views, and the analog team must confirm that configuration 0 gives 90 MHz
       from 10 MHz (PLL macro bf_pll, section 7). ``clk_out`` has no characterised slew,
       so the first stage of the core tree is timed with an ideal edge.
   * - SRAM timing
     - Typical view only, section 9.
