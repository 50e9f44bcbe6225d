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

The views of each level are listed below with their state. Available views are built from a
clean checkout by the Makefile. The quadrant's come from its final layout, ``make
finish-quadrant`` for the GDS, the final netlist and the SPEF, and ``make quadrant-views``
for the LEF and the Liberty. Scripted views have their flow stage and make target (``make
finish-top`` at the top) but have not been produced yet, because that level is not yet
routed. Planned views have no script yet. Liberty and SPEF are written for each corner
(ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95), and the constraints for each mode (func and
shift).

.. list-table::
   :header-rows: 1
   :widths: 16 28 30 26

   * - View
     - ``cyclades_bf``
     - ``bf_quadrant``
     - ``bf_pll``
   * - Layout
     - GDS, scripted
     - GDS, available
     - none, cell left empty
   * - Abstract
     - LEF, planned
     - LEF with the antenna areas of its signal pins, available
     - LEF, available
   * - Timing
     - Liberty per corner, planned
     - Liberty per corner with the extracted parasitics of that corner, available
     - Liberty per corner, available
   * - Netlist
     - Synthesised Verilog, available. Final netlist scripted.
     - Synthesised and final Verilog, available
     - RTL stub and behavioural model, available
   * - Parasitics
     - SPEF per corner, scripted
     - SPEF per corner, available
     -
   * - Constraints
     - SDC per mode, available
     - SDC per mode with the port budgets, available
     -

The block's GDS places cell ``bf_pll`` without content, and the analog team's layout is
merged into it at chip level. The PLL views are written by the project from the analog
team's figures, a footprint of 180 x 140 um, a keep-out of 20 um and 3 mA at 1.8 V on
``VDDA`` (PLL macro bf_pll). The quadrant views are needed only to rebuild or time the
block flat.

3. Outline and pins
===================

The outline is 4,280 x 1,070 um, a strip of 4:1, fixed at RTL freeze. The pins face the
neighbours as listed below. Their exact positions are given in Cyclades-BF specification,
section 10.5.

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

The PLL zone spans x 0 to 220.24 and y 371.0 to 551.0 um. The stretch of the west edge
beside it carries only ``ref_clk`` (met3, y 460.7), ``VDDA`` (met4, y 411 to 431) and
``VSSA`` (met4, y 491 to 511). No chip-level wire may cross the zone on met1 to met5
except on those pins.

4. Supplies
===========

The block has two supply pairs, listed below. They share no metal.

=========  =======  ====================================================  ==============
Net        Voltage  Fed at                                                Current
=========  =======  ====================================================  ==============
``VPWR``   1.8 V    met4 strap ends on the north and south edges          see the README
``VGND``   0 V      met4 strap ends on the north and south edges          see the README
``VDDA``   1.8 V    West-edge pin on met4, y 411 to 431 um                3 mA
``VSSA``   0 V      West-edge pin on met4, y 491 to 511 um                3 mA
=========  =======  ====================================================  ==============

The quadrants and the SRAMs block the top's met4, so the grid carries the supply across
the macro rows only where they are open. Each quadrant channel, each SRAM gap and each end
of the die holds one 10 um met4 strap a net from edge to edge (narrower where the opening
is narrower), and 3 um straps at a 100 um pitch a net cover the band between them. A met5
bus a net runs along each long edge and joins every strap end there, and 3 um met5 straps
at a 60 um pitch a net run along the block over the band and the macros. The chip grid must
feed every met4 strap end on both long edges. The points are listed under ``[power]`` in
``signoff/cyclades_bf.toml``, written by ``flow/cyclades_bf/power_sources.tcl``, and are
the block's sources for the drop analysis.
``VDDA`` and ``VSSA`` must reach the west pins on their own wires and never join the digital
grid. The static drop inside the block is held to 1.2% at the top level and 0.8% inside a
quadrant, and the drop of the chip grid comes on top.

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
whose edge at their own registers matches that arrival. On the second routed top, the
sign-off reads that mean arrival 5.43 ns after the PLL output at ss_100C_1v60, 3.04 ns at
tt_025C_1v80 and 1.98 ns at ff_n40C_1v95 (Top sign-off, section 5). These figures come from a top
that does not yet meet timing, and they are to be confirmed on the one that does. The ring
ports are timed the same way against ``ring_clk`` at the ring registers, and the 40 ns
period leaves ample room.

6. Port budgets
===============

The budget of every port of the block and of the quadrant is given in Cyclades-BF
interface, sections 1 and 2. A budget is the outside's share of the period, counted from
the mean clock arrival at the port registers, and the outside must also hold its data for
0 ns after that arrival. The quadrant's budgets are derived from the block's budgets and
the floorplan, and they hold only inside this block.

7. Reset sequence
=================

Both resets are asserted at power-up. Their minimum lengths, from Cyclades-BF specification,
section 8, are 204.4 ns for ``rst_n`` (4 ring periods and 4 core cycles, counted once the
core clock runs), 160 ns for ``ring_rst_n``, and 204.4 ns of overlap for both together. The
sequence below brings the block up.

1. Hold ``rst_n`` and ``ring_rst_n`` low together, with ``ref_clk`` and ``ring_clk``
   running, for at least 204.4 ns after the PLL output runs. This clears the setting
   registers and ``PLL_CFG``.
2. Release ``ring_rst_n``. Ring frames are handled from the fourth ``ring_clk`` edge after
   the release (Cyclades-BF interface, section 11).
3. Release ``rst_n``. The order of steps 2 and 3 is free. The core leaves reset at the third
   core edge after the later of the release and the PLL's lock. The behavioural PLL model
   locks after 32 reference cycles (3.2 us) and drops lock 2 to 2.5 reference periods
   after the reference stops, and the analog team's figures govern the silicon.
4. Write the settings and load the tables over the ring. A setting written before the
   core leaves reset is sent to it afterwards.
5. Wait until ``STATUS`` shows ``settings_valid`` at 1 and ``table_busy`` at 0, then start
   the element stream with a strobe set.

Either reset can be asserted alone at any later time for at least its minimum length. A
ring reset alone leaves the core running, and a core reset alone leaves every ring register
unchanged. After a core reset the first slot runs on zero weights, so software clears
``STATUS`` after the first two slots.

8. Estimates and open points
============================

The figures and items below rest on views that are not characterised or on work that is
not done yet.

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
       with an ideal edge until the analog team supplies one. The ``lock`` output has an
       arc from the rising edge of ``ref_clk`` (1.5 ns at the slow corner).
   * - PLL configuration
     - Both resets clear ``PLL_CFG`` to 0. The analog team must confirm that configuration
       0 gives 90 MHz from 10 MHz, because the behavioural model ignores the configuration
       bits.
   * - Neighbour clock phase
     - Given in section 5 from the first routed top, to be confirmed on a top that meets
       timing.
   * - Top layout
     - The top is routed to GDS with fill, and its final netlist and SPEF are written by
       ``make finish-top``. It does not yet meet timing, antenna or IR drop, and its
       routed database was built from a netlist older than the RTL (Top sign-off). Its
       LEF abstract and its Liberty at each corner are built by ``make top-views``, each corner in a
       session of its own, as for the quadrant.
   * - Measured figures
     - Timing, insertion, skew, power and drop come from runs and are given in the README
       with the state of sign-off.
