================
PLL macro bf_pll
================

1. Design
=========

``bf_pll`` is the analog team's integer PLL. It multiplies the 10 MHz
reference by 9 and drives the 90 MHz core clock of Cyclades-BF. The top
instantiates it once as ``u_pll``. The project treats it as a black box and
writes its views, which the following table lists.

=============================  ===============================================
File                           Content
=============================  ===============================================
``views/bf_pll.lef``           Abstract with pins and obstructions
``views/bf_pll_ss.lib``        Timing view at ss_100C_1v60
``views/bf_pll_tt.lib``        Timing view at tt_025C_1v80
``views/bf_pll_ff.lib``        Timing view at ff_n40C_1v95
``tb/bf_pll_model.sv``         Behavioural model for simulation
``rtl/bf_pll.sv``              Port stub among the RTL files
=============================  ===============================================

There is no GDS. Every view is written from the analog team's figures as the
specification states them. They must be replaced by the analog team's own
views when these are delivered (section 7).

2. Footprint and placement
==========================

The macro is 180 x 140 um, of class BLOCK and without a site. It is placed in
orientation N at the west end of the band, so that its west edge faces the
die's west edge and its east edge faces the clock trunk.

A keep-out of 20 um surrounds the macro on every side. The keep-out holds no
cells and no power grid, and no routing other than the PLL's own nets on met1
to met4. With the keep-out the PLL zone is 220 x 180 um. A zone that starts
at the die's west edge therefore ends at x 220, short of the SRAM row at
x 250, and its height fits the band of about 329 um.

The abstract blocks met1 to met5 over the whole body. On met3 and met4 the
blockage stops 0.5 um short of each pin, so that a minimum-width wire that
enters a pin keeps its spacing to the blockage. Every signal pin centre lies
on a met3 track when the macro's origin sits on a multiple of 0.68 um in y.

3. Pins
=======

The signal pins are 1.0 x 0.4 um shapes on met3 at the macro edge, and the
supply pins are 8 x 20 um shapes on met4 at the west edge. Coordinates are
pin centres in um from the macro's lower-left corner in orientation N. The
following table gives every pin.

=========  =========  ====  =====  =======  =======  =========================
Pin        Direction  Side  Layer  x        y        Function
=========  =========  ====  =====  =======  =======  =========================
ref_clk    input      west  met3     0.50    69.70   Reference, 10 MHz
VDDA       supply     west  met4     4.00    30.00   Analog supply, 1.8 V
VSSA       ground     west  met4     4.00   110.00   Analog ground
clk_out    output     east  met3   179.50    69.70   Core clock, 90 MHz
cfg[0]     input      east  met3   179.50   102.34   Configuration bit 0
cfg[1]     input      east  met3   179.50   105.06   Configuration bit 1
cfg[2]     input      east  met3   179.50   107.78   Configuration bit 2
cfg[3]     input      east  met3   179.50   110.50   Configuration bit 3
cfg[4]     input      east  met3   179.50   113.22   Configuration bit 4
cfg[5]     input      east  met3   179.50   115.94   Configuration bit 5
cfg[6]     input      east  met3   179.50   118.66   Configuration bit 6
cfg[7]     input      east  met3   179.50   121.38   Configuration bit 7
lock       output     east  met3   179.50   124.10   Lock flag
=========  =========  ====  =====  =======  =======  =========================

The reference enters from the west, next to its die pin. The configuration
bits and the lock flag sit in the north part of the east edge, towards the
top's ring node at the centre of the band. The core clock leaves at mid
height of the east edge, along the band.

Each input carries ``ANTENNAGATEAREA 0.06`` so that the antenna check sees a
gate behind it. The configuration bits run about 2 mm from the ring node at
the centre of the die, and the flow must repair them with diodes. The outputs carry
``ANTENNADIFFAREA`` of 1.59 um2 (clk_out) and 0.45 um2 (lock).

4. Supplies
===========

The PLL runs from its own analog supply, which is never joined to the digital
grid. The following table gives the supply figures.

======  =======  =======  ======  ==========================================
Net     Voltage  Current  Power   Feed
======  =======  =======  ======  ==========================================
VDDA    1.8 V    3 mA     5.4 mW  West die pin, own met4 strap to the macro
VSSA    0 V      3 mA             West die pin, own met4 strap to the macro
======  =======  =======  ======  ==========================================

The straps run straight across the 20 um west keep-out from the die's west
edge to the supply pins. The top's share of the specification's 2% static
drop is 1.2%, which is 21.6 mV at 1.8 V and allows 7.2 ohm in each rail at
3 mA. A 20 um wide met4 strap over the 20 um keep-out is one square at
0.047 ohm per square, so it drops 0.14 mV. Its current density is well below
the met4 limit of 6.8 mA per um of width.

The timing views carry no power figures. The 5.4 mW is added per instance in
the sign-off configuration of the top, so it is not counted twice.

5. Timing views
===============

The three Liberty files use the kit's units (ns, V, mA, pF, nW) and corner
names. VDDA is 1.8 V in every file, because the corner voltage belongs to the
digital supply. The following table lists the corners.

====================  ======================  =======  =======  ===========
File                  Library                 Process  Voltage  Temperature
====================  ======================  =======  =======  ===========
``bf_pll_ss.lib``     bf_pll__ss_100C_1v60    ss       1.60 V   100 C
``bf_pll_tt.lib``     bf_pll__tt_025C_1v80    tt       1.80 V   25 C
``bf_pll_ff.lib``     bf_pll__ff_n40C_1v95    ff       1.95 V   -40 C
====================  ======================  =======  =======  ===========

The cell has an area of 25,200 um2 and the same pin figures at every corner.
The following table gives them.

=========  =========  ================  ===================  ================
Pin        Direction  Capacitance (pF)  Max transition (ns)  Max load (pF)
=========  =========  ================  ===================  ================
ref_clk    input      0.0050            0.50
cfg[7:0]   input      0.0025            1.50
clk_out    output                                            0.500
lock       output                                            0.100
=========  =========  ================  ===================  ================

The loop regenerates the clock, so clk_out has no arc from ref_clk. The
constraints create ``core_clk`` (11.111 ns) on ``u_pll/clk_out``, and
``ref_clk`` (100 ns) on its port reaches only ``u_pll/ref_clk``. The lock
detector runs on the reference, so lock has one arc, from the rising edge of
ref_clk (1.5 ns at ss, 1.0 ns at tt, 0.7 ns at ff). It gives the timer a start
for the lock paths, which the top bounds with ``set_max_delay`` because lock is
asynchronous to the core and ring clocks. It is synchronised into the ring
domain. The configuration bits are static ring-domain outputs.

Note that without an arc the timing tools see an ideal transition at clk_out,
so the first clock buffer's delay is slightly optimistic.

6. Behavioural model
====================

The model has the stub's module name and ports and takes its place in
simulation. It measures the reference period at every rising reference edge
and starts a burst of 9 output cycles on that edge. The half period is the
measured period over 18, rounded down to 1 ps, so each burst ends before the
next reference edge. At 10 MHz the output period is 11.110 ns, and the last
cycle of each burst takes 11.120 ns.

The following table gives the model's response to the reference.

============================  ================================================
Event                         Response
============================  ================================================
Reference starts              clk_out runs from the second reference edge
32 periods after first edge   lock is asserted (3.2 us at 10 MHz)
No edge for over 2 periods    lock drops, 2.5 periods after the last edge of a
                              reference that stops cleanly
Reference stopped             clk_out ends the last burst and stays low
Reference returns             as at the start, lock after 3.2 us
Period step or missing edge   the next edge ends the burst, and a rise closer
                              than a quarter output period to the last fall
                              is dropped, lock is kept
Any value on cfg              no effect, the ratio stays at 9
============================  ================================================

The model copies the value on cfg into the variable ``cfg_pins`` of the
package ``bf_pll_model_pkg``, defined in the same file, so that a testbench
can compare the configuration the PLL receives with ``PLL_CFG`` without
reaching into the design.

The model uses ``timescale 1ns/1ps``. RTL files without a timescale must
follow it in the file list, or Verilator needs ``--timescale 1ns/1ps``.

7. Replacement by delivered views
=================================

These views rest on the specification's figures alone. When the analog team
delivers its own LEF, Liberty, model and GDS, they replace these files. The
floorplan, the power straps and the constraints depend on the footprint, the
pin names and the pin sides given here, so a delivered view that moves a pin
or renames one changes those scripts. The delivered Liberty is expected to
give the output drive and the supply power, which these views leave out.
