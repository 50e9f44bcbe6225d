=====================================
Top clock trunk, stage-by-stage trials
=====================================

The top's tree (``flow/cyclades_bf/cts.tcl``) was built on a trial placement of the current
RTL with the quadrant views of its first 50% rebuild, and stopped before the tap balance, so
that each figure below is the tree as built. Arrivals are the rising edge at ss, midway
between early and late, from the PLL pin, with the placement's parasitic estimate and 5%
derates. The diagnostic scripts are not part of the flow.

1. Trials
=========

=====  =====================================================  ==========  ===========  =========
Trial  Change                                                 Outer node  Quadrant     Latest
                                                              (ns)        pins (ns)    register
=====  =====================================================  ==========  ===========  =========
1      trunk and spines in 500 um stages, four regions          4.40       3.93-4.65     7.14
2      1,050 um stages, two regions for each spine node         3.88       3.67-4.20     6.44
3      one trunk stage to the centre, builder's root            3.68       3.47-3.99     6.02
       buffer behind every region tap removed
4      clock gates on taps of their own, root buffer behind     3.68       3.47-3.99     9.05
       each gate removed
5      as 4, gates at their largest size                        3.68       3.47-3.99     6.20
6      as 3, gates at their largest size                        3.68       3.47-3.99     5.99
=====  =====================================================  ==========  ===========  =========

2. Findings
===========

At ss a ``clkbuf_16`` stage costs 0.49 ns on 0.23 pF (1 mm of wire) and 0.75 to 0.93 ns on
0.41 to 0.45 pF (a node with four or five loads), and the wire's own RC is a few
picoseconds. The chain's delay is therefore set by the number of stages and their loads,
not by the wire, so the trunk has one stage from the mux to the centre splitter and each
spine node one stage. Four 500 um stages cost 1.45 ns where one 2,080 um stage costs
0.69 ns.

The tree builder puts a root buffer of its own behind every net that it is given. The
script removed it only under the name ``clkbuf_regs_*``, which this version of the tool
uses for a few nets only, so three of the eight region taps drove one buffer that drove
the next level. Matching ``clkbuf_0_*`` too removed one stage from every region.

The registers behind clock gates are the latest of every region. A gate on a tap of its
own with the builder's root removed behind it drove 16 buffers (0.37 pF) straight: as an
``sdlclkp_1`` that took 3.9 ns (trial 4), and as an ``sdlclkp_4`` still more than the gate
on its region's tree (trial 5). Trial 6, the gates as leaves of their region's tree at
their largest size, went into the flow.

3. Result
=========

With trial 6 the outer spine nodes are reached at 3.68 ns and the quadrant clock pins at
3.47 to 3.99 ns before balancing. The top's registers arrive at 3.2 to 6.0 ns, the earliest
being the sum port registers on their own branch (balanced to ``modem_clk`` later) and the
latest the loop integrator behind its gate. The tap balance then brings every region's
mean and every quadrant's registers to the latest mean. The sign-off figures of the built
tree are in the top's sign-off record.

4. Third rebuild
================

On the third rebuild's placement and the signed-off quadrant views (tree path 1.23 to 1.50
ns at ss), the script balanced to 5.663 ns at ss. The quadrant pins came to 4.28 to 4.33 ns,
``modem_clk``'s buffer to 5.650 ns against 5.619 ns at the sum port registers, and
``conv_clk``'s buffer to 5.631 ns against 5.649 ns at the element capture registers. The
stage's own latency report gives the top's registers 4.78 to 6.08 ns at ss with early and
late derates (1.30 ns apart), the earliest in the detector and the latest the loop
integrator behind its gate, so the regions are balanced on their means and not within.
