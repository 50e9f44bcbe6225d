=========================
Quadrant port budgets
=========================

1. Basis
========

The quadrant ``bf_quadrant`` is hardened once and placed four times, so each of its ports
has one budget that must hold for every copy. A budget is the share of the period that the
outside of the quadrant takes at its pin, counted from the mean arrival of the port's clock
at the quadrant's own registers on that port, as the sign-off counts it. The earliest
outside delay is 0 ns on every port, so every hold budget is 0 ns. The budgets are derived
from the top's budgets at the die pins and from the floorplan, and they hold only inside
Cyclades-BF. ``constraints/bf_quadrant.func.sdc`` and ``constraints/bf_quadrant.shift.sdc``
state the figures of sections 3 and 4.

The top's budgets below are the starting point. All but the scan chains in mode func are
the specification's limits. The scan figure in mode func is the project's own.

.. list-table::
   :header-rows: 1
   :widths: 30 10 22 38

   * - Top ports
     - Mode
     - Budget
     - Clock of the budget
   * - ``elem_*``
     - func
     - input 4.4 ns
     - ``conv_clk`` at its pin
   * - ``sum_*``
     - func
     - 5.0 ns both ways
     - ``modem_clk`` at its pin
   * - ``ring_in_*``
     - func
     - input 16 ns
     - ``ring_clk``, mean of the ring registers
   * - ``ring_out_*``
     - func
     - output 16 ns
     - ``ring_clk``, mean of the ring registers
   * - ``scan_in``, ``scan_out`` (even chains)
     - func
     - 3.0 ns
     - ``core_clk``, mean of the core registers
   * - ``scan_in``, ``scan_out`` (odd chains)
     - func
     - 16 ns
     - ``ring_clk``, mean of the ring registers
   * - every port
     - shift
     - 16 ns
     - ``scan_clk``, which both forwarded clocks also carry

``conv_clk`` and ``modem_clk`` are taps of the core tree after the clock mux, balanced so that
their arrival at the die pin equals the mean arrival at their interface registers within
0.2 ns at every corner (Cyclades-BF specification, section 11). The element capture
registers of ``conv_clk`` are the quadrants' own, so the element budget at the die pin and
at the quadrant's pin count from the same edge, give or take that 0.2 ns.

2. Derivation
=============

The delay of the top's wiring between a die pin or top register and a quadrant pin is
taken at the slow corner as 0.45 ns per mm of buffered wire, measured as the Manhattan
distance on the floorplan, and 0.15 ns for a port buffer. A top register adds its
clock-to-output of 0.6 ns, and the two levels' clock trees may differ by the skew limit of
0.7 ns. For a port that faces a die pin, the quadrant's budget must be at least

   B = D + 0.45 ns/mm x L + 0.15 ns + E

where D is the top's budget at the die pin, L the wire length and E the balance tolerance
of the clock that D counts from (0.2 ns for ``conv_clk``, 0 for the others). For a port that
faces a top register, the outside must hold the register's clock-to-output, the wire and
the skew, 0.6 ns + 0.45 ns/mm x L + 0.7 ns, and the rest of the period is left to the
quadrant. The figure is then rounded up, to 0.5 ns in the core domain and 1 ns in the ring
domain.

The ring passes from one quadrant's ``ring_out_*`` across a 29.9 um channel straight into
its neighbour's ``ring_in_*``. That hop is register to register in one ring period, so the
two budgets that meet there must leave room for the hop H:

   B(ring_out) + B(ring_in) >= 40 ns - 0.35 ns + H

The floorplan distances used below are those of the floorplan script with the quadrant at
1,020 x 244.8 um: quadrants at x 54.74, 1,104.64, 2,154.54 and 3,204.44 um and y 24.48 um,
the element data pins of the die straight below their quadrant pins and the shared slot and
valid pins at x 2,174 um, the ring pins of the die level with the quadrants' ring pins, the
scan and reset pins of the die at the west edge above the PLL zone, the weight engines beside
their tables in the band and the crossbar at the band centre.

3. Budgets in mode func
=======================

3.1 Element bus
---------------

The data pins of the die lie straight below the quadrant's south pins, across the
24.48 um south strip, with one port buffer each. ``elem_slot`` and ``elem_valid`` are single
die pins at x 2,174 um that reach all four quadrants along the south strip. Their wire runs
from 505 um (``elem_valid`` to ``u_quad2``) to 1,643 um (``elem_valid`` to ``u_quad0``), and
the budget takes the longest.

.. list-table::
   :header-rows: 1
   :widths: 34 12 10 44

   * - Ports
     - Direction
     - Budget
     - Derivation
   * - ``elem_data[63:0]``
     - input
     - 5.0 ns
     - 4.4 + 0.45 x 0.03 + 0.15 + 0.2 = 4.76 ns
   * - ``elem_valid``, ``elem_slot``
     - input
     - 5.5 ns
     - 4.4 + 0.45 x 1.643 + 0.15 + 0.2 = 5.49 ns

The earliest arrival stays at 0 ns on every element pin. At the fast corner the nearest
quadrant's 505 um of wire adds about 0.1 ns, less than the 0.2 ns by which ``conv_clk`` may
lead its capture registers.

3.2 Partial bus
---------------

The partial leaves the quadrant's output register at its north edge and is taken by the
crossbar's input register at the band centre (x about 2,140 um). The farthest pins, Q0's at
58 to 90% of its width, lie about 1.8 mm from it.

.. list-table::
   :header-rows: 1
   :widths: 34 12 10 44

   * - Ports
     - Direction
     - Budget
     - Derivation
   * - ``part_data[41:0]``, ``part_valid``, ``part_beam``, ``part_slot``
     - output
     - 6.0 ns
     - 0.45 x 1.8 + 0.7 + 0.2 (crossbar setup) = 1.71 ns at least

The quadrant keeps 11.111 - 0.35 - 6.0 = 4.76 ns from its output register to the pin, which
is its clock-to-output and its own wire to the north edge.

3.3 Weight bus
--------------

Each weight engine writes from a register beside its tables, the beam 0 engine in the west
half of the band and the beam 1 engine in the east half. The farthest pair, the beam 0
engine and Q3's weight pins at 12 to 42% of its width, lies up to 3.6 mm apart.

.. list-table::
   :header-rows: 1
   :widths: 34 12 10 44

   * - Ports
     - Direction
     - Budget
     - Derivation
   * - ``wgt_valid``, ``wgt_beam``, ``wgt_elem[3:0]``, ``wgt_data[23:0]``
     - input
     - 5.5 ns
     - 0.6 + 0.45 x 3.6 + 0.7 = 2.92 ns at least

3.4 Register ring
-----------------

Q0 takes the ring from the die's west pins, 55 um away, and Q3 gives it to the die's east
pins, 56 um away. Between them every hop crosses one channel or passes the top's node at
the centre.

.. list-table::
   :header-rows: 1
   :widths: 34 12 10 44

   * - Ports
     - Direction
     - Budget
     - Derivation
   * - ``ring_in_data[7:0]``, ``ring_in_frame``
     - input
     - 17 ns
     - 16 + 0.45 x 0.06 + 0.15 = 16.18 ns
   * - ``ring_out_data[7:0]``, ``ring_out_frame``
     - output
     - 24 ns
     - 16.18 ns at least, and with 17 ns at the neighbour's input a hop of 41 - 39.65 = 1.35 ns

3.5 Resets
----------

The three resets of the quadrant come from the synchronisers in ``u_clock_reset`` beside the
PLL at the west end of the band. ``rst_n`` is the core reset, ``ring_rst_n`` the ring reset
and ``both_rst_n`` the both reset, which is asserted only while both reset pins are low.
Q3's reset pins at 47 to 53% of its width lie up to 4 mm from them. Each quadrant re-times
the release of each reset through one local stage, whose recovery and removal these
budgets time.

.. list-table::
   :header-rows: 1
   :widths: 34 12 10 44

   * - Ports
     - Direction
     - Budget
     - Derivation
   * - ``rst_n``
     - input
     - 5.5 ns
     - 0.6 + 0.45 x 4 + 0.7 = 3.1 ns at least
   * - ``ring_rst_n``, ``both_rst_n``
     - input
     - 17 ns
     - 3.1 ns at least, set as ``ring_in_*``

3.6 Scan
--------

Quadrant q's chains are the top's chains 2 + 2q (core) and 3 + 2q (ring), which run from the
scan pins on the west edge to the quadrant's north edge, up to 4 mm for Q3, and back.

.. list-table::
   :header-rows: 1
   :widths: 34 12 10 44

   * - Ports
     - Direction
     - Budget
     - Derivation
   * - ``scan_in[0]``
     - input
     - 5.5 ns
     - 3.0 + 0.45 x 4 + 0.15 = 4.95 ns
   * - ``scan_out[0]``
     - output
     - 5.5 ns
     - as ``scan_in[0]``
   * - ``scan_in[1]``
     - input
     - 18 ns
     - 16 + 0.45 x 4 + 0.15 = 17.95 ns
   * - ``scan_out[1]``
     - output
     - 24 ns
     - 17.95 ns at least, set as ``ring_out_*``

3.7 Static inputs
-----------------

``test_mode`` and ``scan_en`` are held by case analysis in each mode and have no budget.
``quad_id[1:0]`` is tied at the top and is bounded by one period of the mode's clock
(11.111 ns in func, 40 ns in shift) without a hold check.

4. Budgets in mode shift
========================

In mode shift ``scan_clk`` reaches both clock ports of the quadrant, and every port but the
clock and static pins has one budget, derived from the top's 16 ns at its west pins and up
to 4 mm of the top's wiring.

.. list-table::
   :header-rows: 1
   :widths: 34 12 10 44

   * - Ports
     - Direction
     - Budget
     - Derivation
   * - every data, ring, reset and scan port
     - both
     - 19 ns
     - 16 + 0.45 x 4 + 0.15 = 17.95 ns and 1 ns of margin

A ring hop between neighbouring quadrants gets 19 + 19 = 38 ns of outside delay in this
mode, short of the 39.65 ns + H that the hop rule of section 2 needs. The functional ring
paths are not used while ``scan_en`` is 1, because every capture flop then takes its scan
input, so the shortfall shows only in the timer's report of those paths.

5. Clocks
=========

The quadrant's clock ports are fed from the top's tree. The figures below are the
quadrant's share of the tree's budget at the slow corner (Cyclades-BF specification,
section 11), with the period and uncertainty that the quadrant's SDC gives each clock.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 20 42

   * - Port
     - Mode
     - Period
     - Uncertainty
     - Budget
   * - ``clk``
     - func
     - 11.111 ns
     - 0.35 ns setup, 0.05 ns hold
     - reached about 3.2 ns after the PLL output, insertion inside the quadrant 1.5 ns, skew inside 0.25 ns
   * - ``ring_clk``
     - func
     - 40 ns
     - as ``clk``
     - mean arrival within 0.1 ns of the core tree's, because both carry ``scan_clk`` in mode shift
   * - ``clk``, ``ring_clk``
     - shift
     - 40 ns
     - as ``clk``
     - one clock, ``scan_clk``, on both ports

6. Flat check of the budgets
============================

The budgets are checked against the routed top by the flat timing of both levels with their
own parasitics. ``make budget-slack`` reads the same inputs as the flat timing and gives,
for every interface of sections 3 and 4 and every copy of the quadrant, the worst flat slack
through its pins next to the slack that the quadrant alone keeps under its budgets, at
ss_100C_1v60 (setup and hold) and ff_n40C_1v95 (hold) in both modes. The margin is the
difference of the two. A negative margin shows a top whose side of the interface takes more
than the budget gives it, and the quadrant's sign-off then does not cover that interface.
The script judges nothing, because the flat timing and the sign-off of each level hold the
limits.
