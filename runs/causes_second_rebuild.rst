=====================================
Top second rebuild, causes of misses
=====================================

The second rebuild of the top was routed to GDS and signed off as SIGNOFF FAIL (Top sign-off,
second rebuild). This record gives the cause of each class of miss from the reports of that run
and the change made for the next one. No new layout run went into it. The figures come from the
run's own reports (routing log, ``congestion.rpt`` of global routing, the sign-off's timing and
clock reports at ss).

1. Routing, DRC, LVS and antennas
=================================

Global routing read the quadrants' met1 to met4 obstruction. Its congestion report lists 1,329
tiles over capacity, and 872 of them lie over the quadrants with a capacity of 0 there (the rest
are 179 beside the SRAMs, 197 in the band and 23 in the south strip). The resource table that
the router prints (GRT-0053) does not count instance obstructions, so it showed the same
capacity with and without the quadrants and gave no sign of this.

The band ran out of horizontal capacity first. It was packed between x 250 and 3,500 um at
about 40% density, with the east end almost empty. Because global routing was allowed to end
over capacity, 24 nets kept guides that crossed the quadrant row to reach the south strip.
Timing repair then put buffers on those detours in the strip. Detailed routing could not follow
the guides over the quadrants' met4 and left 345 markers, most of them met4 shorts over the
quadrants, one of them a short to the power grid (the LVS miss). The antenna misses are on the
same long detours.

Changes for the next run:

=====================================  ==============================================================
Change                                 Reason
=====================================  ==============================================================
No ``-allow_congestion``               global routing stops the stage on any overflow
Placement density 0.35                 spreads the band over its whole length
Obstructions on met5 and met4          nothing but the element bus and ``conv_clk`` may be
over the south strip                   routed in the strip
Hard placement blockage in the strip   no repair buffer may be put there
=====================================  ==============================================================

2. Setup
========

The routed setup misses at ss in mode func fall into a few groups of paths that cross the band
or run through one deep cone:

=====================================================  ==========  =========
Group                                                  Worst (ns)  Endpoints
=====================================================  ==========  =========
crossbar ``channel_az`` to the detector's products       -4.27        10
detector power products to ``power_term``                -3.08
detector elevation products to ``el_term``               -2.64
``sum_ready`` to the channel buffer queue                -1.16        92
``sum_ready`` to ``sum_data``                            -0.47
crossbar ``channel_sum`` to ``power_product``            -0.08
=====================================================  ==========  =========

Tight but met were the crossbar's pair terms to the channel registers (+0.06 ns) and the weight
engine's calibration words into the sine products (+0.24 to +0.90 ns), both over more than
1,000 um of band.

Changes in the RTL (a change after freeze, for the reasons in the table):

=========================================  =====================================================
Change                                     Reason
=========================================  =====================================================
Operand register at the detector           the crossbar's channels get a cycle for the wire
Byte products registered apart from        a 16 x 16 product and its sum no longer share one
their sums                                 cycle
Signs registered with the pair terms       the beam select no longer fans out into the sign stage
Table read register in the weight engine   the steering and calibration words cross the band in
                                           a cycle of their own
``sum_ready`` seen through a register      the queue and its count no longer hang on the port
                                           input, only the output register enables do
=========================================  =====================================================

3. Clock tree
=============

The quadrant pins were reached at 3.44 to 3.54 ns and the regions at about 5.0 ns at the tree
estimate, but the flat figure after routing was 6.53 ns with a skew of 1.756 ns at ss. The
difference is the detours of section 1: clock nets, too, were routed round the full band, and
the trunk was a single long wire buffered by the tree builder wherever it found room. The next
run builds the trunk, both spines and the ring trunk as planned buffer chains, one buffer for
each 500 um, puts a non-default rule (double width and spacing on met3 to met5) on them, and
keeps them off the south strip by the obstructions above. The forwarded clocks ``conv_clk`` and
``modem_clk`` are taps of the same tree, balanced to their interface registers.
