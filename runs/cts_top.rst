===========================
Top clock tree
===========================

1. Tree
=======

The clock tree stage (``flow/cyclades_bf/cts.tcl``) builds the core clock as placed buffers and
leaves only the local trees to the tree builder. Synthesis left 81 buffers on the clock nets at
module ports, and they are removed first. The core clock then runs from the mux in
``u_clock_reset`` along the middle of the band (y 461.5 um) on three ``clkbuf_16`` stages to a
splitter at x 2,144.6 um, midway between the clock pins of Q1 and Q2. Each spine has a node
above its inner and its outer quadrant's pin. A node feeds a ``clkbuf_8`` just above the
quadrant's pin and a register tap beside it, whose region holds every register and clock gate
nearer to that node than to any other. ``clock_tree_synthesis -clk_nets`` built the four
register taps, the ring clock and the outputs of the 18 clock gates. Each SRAM clock pin has a
``clkbuf_8`` of its own beside it, fed from its region's tap, because the builder would otherwise
put the SRAMs on a macro tree of their own.

The first trial placed the trunk buffers 376 um apart, with a midway node on each spine and the
register taps at the centre of their sinks. Placement parasitics then gave 0.34 ns a trunk stage
and up to 0.55 ns a spine stage, and the quadrant pins were reached at 4.4 ns::

    clock_trunk_1/A  0.639    clock_centre/A 2.022    clock_west_1/X 3.077
    clock_tap_u_quad3/X 4.343

With the regions' trees 1.7 to 2.5 ns deep, every register would have been reached after more
than 6.1 ns. A ``clkbuf_16`` costs far more at the slow corner than the wire that it drives, so
the stages were lengthened to about 940 um, the midway nodes were dropped, and the register taps
moved beside their nodes, so that the spines carry only short stubs.

2. Results
==========

The figures below were read in the stage with placement parasitics at ss_100C_1v60, 5% derates
and the SDC's uncertainty. Arrivals are the mean of early and late, and a quadrant's registers lie
its view's clock tree path (2.22 to 2.53 ns) behind its pin.

=================================  =========================
Figure                             After the tree
=================================  =========================
Quadrant pins                      3.43 to 3.87 ns
Quadrant registers                 5.80 to 6.24 ns
Top registers, region means        5.94 to 6.20 ns
SRAM clock pins                    6.27 to 6.46 ns
Setup WNS, ss                      +0.108 ns
Setup TNS, ss                      0.000 ns
Hold WNS, ff                       +0.029 ns
Hold buffers                       174
Utilisation                        69.7%
=================================  =========================

3. Open points
==============

The balance step was meant to delay the earlier taps until the quadrants' registers and the
regions' registers arrive together. Its first reading set the target at 5.80 ns, below what the
later readings of the same, unchanged tree gave, so no delay was added. The figures above are
therefore those of the tree's structure alone, and the step's readings need to be refreshed
before it can be trusted.

Insertion is the main risk. The late arrival at the latest SRAM pin read 6.77 ns in the stage's
latency report, against the specification's limit of 6.0 ns, and the regions' own trees take
about 2.3 ns of it. The flat figures on extracted parasitics are in the routing record. The ring
tree needed no delay at its root, and the trunk has no non-default rule.
