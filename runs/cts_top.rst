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

4. Spine drivers at the centre
==============================

The latency report of the second run showed where the time went. The outer quadrants' nodes
hung behind the inner nodes, and each spine stage drove 0.32 pF, so the outer quadrant pins were
reached 0.5 ns after the inner ones::

    3    0.317    0.486    0.710    2.721 ^ clock_west_1/X (sky130_fd_sc_hd__clkbuf_16)
    2    0.066    0.133    0.459    3.229 ^ clock_west_2/X (sky130_fd_sc_hd__clkbuf_16)

The balance step then delayed everything else to the outer quadrants' registers. Its delay
element, ``clkdlybuf4s50_2``, takes 1.0 to 1.15 ns at the slow corner where the step assumed
0.4 ns, so a region that was 0.5 ns early came out 0.6 ns late (``clock_pad_7`` in front of the
region tap at x 1,620 um, 1.145 ns), and each SRAM clock pin took two of them.

Each spine node now has a ``clkbuf_16`` of its own beside the centre splitter, which drives the
node's wire directly, so every quadrant pin lies the same four stages from the clock mux. The
balance step tries ``clkdlybuf4s50_2``, ``clkdlybuf4s25_2``, ``clkdlybuf4s15_2`` and
``clkbuf_4`` in that order, measures the arrival after each insertion and takes an element out
again when it overshoots the target by more than 50 ps.

The same run showed the ring clock mux 1.7 mm from its port, with a 2.98 ns slew at its output.
The tree builder moves the driver of every net that it is given to the centre of the net's
sinks, and it had moved the mux. Two ``clkbuf_16`` now stand between the mux and the ring
tree, one beside the mux and one near the band's centre, and the builder is given the second
one's net.

Figures from the stage's reports, with placement parasitics at ss_100C_1v60, are shown below.
Arrivals at the quadrants' registers add the view's clock tree path (2.22 to 2.53 ns).

======================================  ===================  ===================
Figure                                  Second run           Spine drivers
======================================  ===================  ===================
Quadrant ``clk`` pins                   3.42 to 3.86 ns      2.76 to 2.80 ns
Balance target (mean arrival)           5.80 ns              5.14 ns
Region means of the top's registers     5.76 to 6.22 ns      5.10 to 5.16 ns
SRAM clock pins                         6.11 to 6.52 ns      4.97 to 5.21 ns
Latest register or SRAM pin, late       6.85 ns              5.66 ns
Earliest register, early                5.40 ns              4.59 ns
Ring clock latency                      7.04 to 9.95 ns      4.53 to 6.17 ns
Setup WNS, ss                           +0.052 ns            +0.415 ns
Hold WNS, ff                            +0.051 ns            +0.043 ns
Utilisation                             69.7%                70.9%
======================================  ===================  ===================

The repair in this stage and in global routing now also holds the core data nets to the SDC's
0.5 ns slew limit. The resizer does not read a limit that is set for one clock's data paths,
and after the second run 19,714 pins were over it at global route, with a median of 0.61 ns.
The limit is given to the resizer as a design limit while it repairs, and the test mode pin is
freed from case analysis for that step, since its net (8.5 ns) was skipped. A trial on the
second run's global routes took the count from 25,758 pins (every net against 0.5 ns) to 4,055
in 354 s.

The latest arrival is 0.34 ns inside the specification's 6.0 ns. The spread between the
earliest and the latest register, 1.07 ns before common-path credit, is mostly the gated
registers of the detector against the ungated SRAM read registers of the same region, which
the tree builder balances only coarsely. Flat figures on extracted parasitics follow from the
routed top.

5. Rebuild with the quadrant's own tree
=======================================

The top was rebuilt from synthesis on the quadrant whose own tree reaches its registers 1.34
to 1.65 ns after its ``clk`` pin at the slow corner (Quadrant clock tree, section 5), and on
the floorplan that keeps band logic out of the strips (Top placement, section 4). The tree
builder put a root buffer of its own (``clkbuf_regs_*``) behind two of the register taps, each
driving only the next level; the stage now takes such buffers out, so that the tap drives that
level itself (``cts: 2 root buffers behind the region taps removed``).

Figures from the stage's log and reports, with placement parasitics at ss_100C_1v60:

======================================  ===================
Figure                                  Rebuild
======================================  ===================
Quadrant ``clk`` pins                   3.44 to 3.54 ns
Quadrant registers (pin + own tree)     4.93 to 5.04 ns
Balance target (mean arrival)           5.03 ns
Region means of the top's registers     4.86 to 5.03 ns
SRAM clock pins                         4.80 to 5.03 ns
Top registers, earliest and latest      4.21 and 5.71 ns
Ring clock latency                      4.59 to 6.20 ns
Setup WNS, ss                           +0.097 ns
Hold WNS, ff                            +0.048 ns (411 hold buffers)
Utilisation                             71.0%
======================================  ===================

The mean arrivals of the quadrants, regions and SRAMs now lie within 0.18 ns of each other,
where the previous tree spread them from 5.80 to 6.46 ns. The spread between single registers
of the top is still 1.50 ns, between the weight engine's gated registers (earliest) and
``u_core_regs`` (latest), which the tree builder balances only coarsely; it is the open part of
the skew, and the flat figures on extracted parasitics are in the routing record.
