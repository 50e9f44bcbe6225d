===============================
Cyclades-BF integration notes
===============================

1. Block
========

Cyclades-BF is delivered as a hard block of 4,280 x 1,070 um that routes met1 to met5 and
sits between the converter interface on its south side and the modem on its north side. It
contains four copies of the hardened quadrant ``bf_quadrant``, six SRAM macros and the
analog team's PLL ``bf_pll``, with its keep-out. Its function, floorplan and clocking are
given in Cyclades-BF specification, and its ports and registers in Cyclades-BF interface.

2. Hand-off views
=================

The Makefile builds every view below from a clean checkout. Liberty and SPEF are written
for each corner (ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95), and the constraints for
each mode (func and shift).

.. list-table::
   :header-rows: 1
   :widths: 24 26 26 24

   * - View
     - ``cyclades_bf``
     - ``bf_quadrant``
     - ``bf_pll``
   * - Layout
     - GDS
     - GDS
     - none, cell left empty
   * - Abstract
     - LEF
     - LEF
     - LEF (views/bf_pll.lef)
   * - Timing
     - Liberty per corner
     - Liberty per corner
     - Liberty per corner (views/bf_pll_*.lib)
   * - Netlist
     - Verilog
     - Verilog
     - RTL stub and behavioural model
   * - Parasitics
     - SPEF per corner
     - SPEF per corner
     -
   * - Constraints
     - SDC per mode
     - SDC per mode, with the port budgets
     -

The block's GDS places cell ``bf_pll`` without content, and the analog team's layout is
merged into it at chip level. The PLL views are written by the project from the analog
team's figures: a footprint of 180 x 140 um, a keep-out of 20 um, and 3 mA at 1.8 V on
``VDDA``. The quadrant views are needed only to rebuild or time the block flat.

3. Outline and pins
===================

The outline is 4,280 x 1,070 um, a strip of 4:1, fixed at RTL freeze. The pins face the
neighbours as listed below.

======  ===================================================  ============================
Edge    Pins                                                 Neighbour
======  ===================================================  ============================
South   ``elem_data[255:0]``, ``elem_valid``, ``elem_slot``  Converter interface
North   ``sum_data[31:0]``, ``sum_beam``, ``sum_valid``,     Modem
        ``sum_ready``
West    ``ref_clk``, ``VDDA``, ``VSSA``, ``ring_clk``,       Clock, supply, ring and test
        ``ring_rst_n``, ``ring_in_*``, ``rst_n``,            control of the chip
        ``test_mode``, ``scan_*``
East    ``ring_out_*``                                       Next node of the ring
======  ===================================================  ============================

The stretch of the west edge beside the PLL lies in its keep-out and carries only ``VDDA``
and ``VSSA``. No chip-level wire may cross the keep-out on met1 to met5. It spans x 0 to 220
and y 415 to 595 um in the first cut, and the LEF gives the final figures.

4. Supplies
===========

The block has two supply pairs, listed below. They share no metal.

=========  =======  =================================================  ================
Net        Voltage  Fed at                                             Current
=========  =======  =================================================  ================
``VPWR``   1.8 V    Every met4 strap end on the north and south edges  see the README
``VGND``   0 V      Every met4 strap end on the north and south edges  see the README
``VDDA``   1.8 V    West-edge pin on met4, in line with the PLL's pin  3 mA
``VSSA``   0 V      West-edge pin on met4, in line with the PLL's pin  3 mA
=========  =======  =================================================  ================

The drop analysis of the block takes the met4 strap ends on both long edges as its sources,
so the chip grid must feed every one of them. ``VDDA`` and ``VSSA`` must reach the west pins
on their own wires and never join the digital grid. The static drop inside the block is
held to 1.2% at the top level and 0.8% inside a quadrant, and the drop of the chip grid
comes on top.

5. Clocks
=========

The block takes the clocks below. The 90 MHz core clock is made by the PLL inside the block.

=============  =========  ==========  =====================================================
Clock          Frequency  Mode        Use
=============  =========  ==========  =====================================================
``ref_clk``    10 MHz     func        PLL reference, multiplied by 9 to ``core_clk``
``ring_clk``   25 MHz     func        Register ring, asynchronous to the core
``scan_clk``   25 MHz     shift       Both trees through the clock muxes
=============  =========  ==========  =====================================================

The element bus and the sum port are synchronous to ``core_clk``, which no port carries
out. Their budgets count from the mean arrival of ``core_clk`` at the block's registers on
those ports, about 5.0 ns after the PLL output on the clock budget of Cyclades-BF
specification, section 11. The converter interface must launch element sets, and the modem
must capture ``sum_*`` and launch ``sum_ready``, on a 90 MHz clock from the same reference,
whose edge at their own registers matches that arrival. How the chip delivers that clock
phase is open until the block's tree is built. The measured mean arrival will then be given
in the README. The ring ports are timed the same way against ``ring_clk`` at the ring
registers, and the 40 ns period leaves ample room.

6. Port budgets
===============

The budget of every port of the block and of the quadrant is given in Cyclades-BF
interface, sections 1 and 2. A budget is the outside's share of the period, counted from
the mean clock arrival at the port registers, and the outside must also hold its data for
0 ns after that arrival. The quadrant's budgets are derived from the block's budgets and
the floorplan, and they hold only inside this block.

7. Reset sequence
=================

Both resets are asserted at power-up. The minimum lengths are given in Cyclades-BF
specification, section 8. The sequence below brings the block up.

1. Hold ``rst_n`` and ``ring_rst_n`` low together, with ``ref_clk`` and ``ring_clk``
   running, for at least the minimum of both resets. This clears the setting registers and
   ``PLL_CFG``.
2. Release ``ring_rst_n``. Ring frames are handled from the cycle given in Cyclades-BF
   interface, section 11.
3. Release ``rst_n``. The order of steps 2 and 3 is free. The core leaves reset three core
   edges after the PLL reports lock. The behavioural PLL model locks after 32 reference
   cycles (3.2 us) and drops lock 2 to 2.5 reference periods after the reference stops,
   and the analog team's figures govern the silicon.
4. Write the settings and load the tables over the ring. A setting written before the
   core leaves reset is sent to it afterwards.
5. Wait until ``STATUS`` shows ``settings_valid`` at 1 and ``table_busy`` at 0, then start
   the element stream with a strobe set.

Either reset can be asserted alone at any later time for at least its minimum length. A
ring reset alone leaves the core running, and a core reset alone leaves every ring register
unchanged.

8. Estimates and open points
============================

The figures below rest on views that are not characterised, and they are marked as
estimates wherever they appear.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Basis
   * - SRAM timing
     - The macros have a typical Liberty view only. Every path through them is derated
       by 10% at every corner and is an estimate.
   * - PLL timing and power
     - The Liberty views are written from the analog team's figures. The output
       ``clk_out`` has no characterised slew, so the first stage of the core tree is timed
       with an ideal edge until the analog team supplies one.
   * - PLL configuration
     - Both resets clear ``PLL_CFG`` to 0. The analog team must confirm that configuration
       0 gives 90 MHz from 10 MHz, because the behavioural model ignores the configuration
       bits.
   * - Neighbour clock phase
     - Open until the tree is built, as stated in section 5.
   * - Measured figures
     - Timing, insertion, skew, power and drop come from runs and are given in the README
       with the state of sign-off.
