=========================
Quadrant routing
=========================

1. Runs
=======

The routing stage (``flow/route.tcl``) routes the quadrant globally with layer adjustments of
0.6, 0.45, 0.2 and 0.15 on met1 to met4, repairs on the global routes, repairs antennas with
``sky130_fd_sc_hd__diode_2`` at a ratio margin of 30, and routes in detail on met1 to met4. The
finishing stage (``flow/finish.tcl``) adds fill cells, writes the database, DEF and netlist and
extracts parasitics at each corner with the kit's OpenRCX rules, and ``flow/gds.py`` streams the
GDS from the DEF with the cells' layouts.

The first attempt stopped at the detailed router::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The router now takes its layers from ``set_routing_layers``, as the other stages do.

The second run routed without overflow and ended with no router violation and no antenna
violation. The congestion report after repair gave::

    met1             31570         18204           57.66%             0 /  0 /  0
    met2             45326         19723           43.51%             0 /  0 /  0
    met3             48357         19838           41.02%             0 /  0 /  0
    met4             32004          3929           12.28%             0 /  0 /  0

Antenna repair on the global routes placed 644 diodes in five rounds, and detailed routing went
from 6,275 violations in its first pass to none. Its sign-off runs are described in
``signoff_quadrant.rst``. The first led to port buffers on the scan ports and to a delay at the
ring clock's root, and the third run rebuilt the quadrant from the clock tree with them. The
second led to a margin of 10% on slew and capacitance in the repair after global routing, and
the fourth run rebuilt the quadrant with it. Both ended with no overflow, no router violation
and no antenna violation. The fourth placed 598 diodes at global routing and 18 more after
detailed routing.

2. Results
==========

The figures below come from the final database with extracted parasitics (slow corner with the
maximum rules, fast corner with the minimum rules), 5% derates and the SDC's uncertainty.

=====================  ===========  ===========  ===========
Figure                 Second run   Third run    Fourth run
=====================  ===========  ===========  ===========
Setup WNS, ss          +1.022 ns    +0.909 ns    +1.026 ns
Setup TNS, ss          0.000 ns     0.000 ns     0.000 ns
Hold WNS, ff           +0.035 ns    +0.027 ns    +0.028 ns
Hold WNS, ss           +0.250 ns    +0.140 ns    +0.137 ns
Overflow               0            0            0
Router violations      0            0            0
Utilisation            42.2%        42.2%        42.2%
=====================  ===========  ===========  ===========

The fourth run's clock trees, at the same corners, are given below. Insertion is the latest
rising arrival at a register clock pin, and spread is the latest less the earliest.

=====================  ===========  ===========
Clock                  ss           ff
=====================  ===========  ===========
core_clk insertion     2.70 ns      0.99 ns
core_clk spread        0.55 ns      0.21 ns
ring_clk insertion     2.60 ns      0.99 ns
ring_clk spread        0.30 ns      0.12 ns
=====================  ===========  ===========

3. Not checked
==============

The summary that the routing stage writes after detailed routing estimates parasitics from the
global routes, which detailed routing has partly released (EST-0026), so its figures
(hold -0.061 ns at ff) are not used. Only the extracted figures of the finishing stage count.
No metal fill was added, since the quadrant's sign-off does not check density, so the DEF holds
no fill shapes to map to the fill layers.
