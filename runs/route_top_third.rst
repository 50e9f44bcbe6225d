==============================
Top third rebuild, to routing
==============================

The third rebuild of the top took the current RTL (forwarded clocks and the new register
stages) and the quadrant's signed-off 50% views through synthesis, floorplan, grid,
placement, the clock tree and global routing. Figures are from the stages' own reports at
ss and ff with the flow's parasitic estimates; the sign-off figures are in the top's
sign-off record.

1. Stages
=========

==========================  ==========  ==========  =========  =========  ==========
Stage                       Setup ss    Hold ff     Overflow   Cells      Area (um2)
                            (ns)        (ns)
==========================  ==========  ==========  =========  =========  ==========
Placement                     +0.206      -0.450                 77,028   2,949,873
Clock tree                    -0.029      -3.534                 80,855   3,031,092
Global route and repair       +0.064      +0.053        0        90,321   3,061,586
==========================  ==========  ==========  =========  =========  ==========

The placed slack is below the +0.5 ns that was set as the condition for detailed routing.
The worst placed paths are the loop's gain select into its multipliers
(``ratio_index`` to ``integral_product``, +0.206 ns), ``sum_ready`` into the output
register enables and the slot timer into the second steering table's address. Detailed
routing was started nonetheless, because global routing ended without overflow and its
repair met setup and hold; this is recorded as a deviation.

The clock tree stage's hold figure is not a hold miss. With the slow and fast corners in
one session, the generated clock ``modem_clk`` took its latency from the slow corner in
the fast hold check (5.86 ns against 2.00 ns for the launching register), and the check of
the sum port read -3.55 ns. From global routing on, the flow times the forwarded-clock
ports from the core clock's mean arrival (``flow/cyclades_bf/ports.tcl``); sign-off and the
forwarded clock check read one corner a session.

2. Global routing
=================

Two trial routes on an earlier placement had 42 and then 26 tiles over capacity. They lay
in the Q1-Q2 channel, where two 10 um power straps took the middle's met4 from the ring
hops and ``conv_clk``, and in the SRAM gaps. With 5 um straps at the quarter points of
every narrow opening between macros and met2 holding back 0.25, global routing ended with
no overflow on every layer (met2 28.7%, met3 34.5%, met4 7.3%, met5 20.9% used).

Antenna repair with layer jumpers (843 on 745 nets) made the incremental route after it
overflow (GRT-0232), so the stage repairs by diodes only; 11 nets remain over the ratio
on the global routes, for the routing stage's rounds.

A trial of the repair step stopped in detailed placement (DPL-0036) on two buffers that the
resizer had put on routes over the first steering table's top edge, where the north strip
has no rows. Legalisation in the repair rounds and the ECO may now move a cell 600 um.

3. Known defects of this run
============================

* The clock tree script reuses the name ``stage`` as a loop variable, so the stage writes
  its reports as ``2_*.txt`` instead of ``5_cts_*.txt``.
* The 35 sum port registers hang on one ``clkbuf_16`` (``clock_port_modem``) without a tree:
  0.76 ns of clock slew at ss at global routing.
* The quadrants' ``ring_clk`` pins are leaves of the ring tree's long wires, with antenna
  diodes on them: 1.41 to 1.47 ns of slew at ss at global routing.
* The top's registers arrive at 4.60 to 5.89 ns at ss at global routing (early and late
  derates included). The registers behind clock gates are the latest of their regions.
