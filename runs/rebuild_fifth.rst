=============================
Fifth rebuild, both levels
=============================

The fourth rebuild's sign-off left setup on ``elem_slot``, clock and data slew, antennas,
flat skew and flat shift hold open (Top fourth rebuild, ECO stage, section 5). Two of those
causes lie in the quadrant and one in the top's tree stage, so both levels are built again
from the quadrant's placement on, in a separate build folder, with the commits ``53d4259``
to ``9de718d``. Figures below are from the named logs and sign-off runs of that build.

1. Causes and changes
=====================

The table lists each change with the measured cause that it answers.

=====================================================  ==========================================
Change                                                 Cause
=====================================================  ==========================================
Quadrant budget of ``elem_slot`` and ``elem_valid``    The 5.0 ns budget took every element pin
5.5 ns (Quadrant port budgets, section 3.1)            to lie below its quadrant pin; the shared
                                                       pins run up to 1,643 um along the south
                                                       strip, and the top missed setup by 0.067
                                                       ns at ss into ``u_quad0`` (flat -0.376 ns)
A ``dlygate4sd3_1`` in front of the first stage of     Flat shift hold -0.082 ns at ff: the top's
each of the quadrant's four mute-link synchronisers    ring and core taps, balanced at ss, set a
(quadrant tree stage)                                  quadrant's ring and core registers up to
                                                       0.27 ns apart at ff, both ways round
Top trunk step 2.1 mm to 1.1 mm                        ``clock_trunk_0`` drove 2.2 mm of trunk:
                                                       0.69 ns of slew at ``clock_centre/A``
A node buffer at each inner spine node                 The inner spine buffers drove the wire to
                                                       the outer node and their own taps and pads
                                                       (0.53 to 0.57 ns)
The forwarded clock taps on a buffer of their own      ``clock_centre`` drove both spines and both
beside the splitter                                    forwarded taps over 1.8 mm (0.54 ns)
A twin for each clock buffer whose loads see over      Region taps and the builder's own levels
0.42 ns at ss on placement estimates, taking the       (the detector's gated trees, ``clock_tap_4``)
loads east of the median; padding moves the twins      at 0.51 to 0.63 ns
along with their buffer
The block views are inputs of every top stage from     The top's placement did not rerun after the
placement on (make)                                    quadrant's views changed, since its
                                                       floorplan came out the same
=====================================================  ==========================================

2. Quadrant
===========

The quadrant was built from its placement with the new budget and the crossing delay cells.
Its first two builds stopped or failed on the new step: ``insert_buffer`` stopped with
``EST-0104`` on stale parasitics, and the delay cells, made ``dont_touch`` before
``global_connect``, were left off the supplies (16 pins in the sign-off's grid check). The
third build's sign-off passes every check except ``record``, whose figures moved as below;
they are renewed by the next ``make signoff``.

======================  ===============  ===============
Figure                  Fourth rebuild   Fifth rebuild
======================  ===============  ===============
Setup slack at ss       0.758 ns         0.022 ns
Hold slack              0.026 ns         0.045 ns
Excepted endpoints      152              168
Cell area               115,895 um2      115,895 um2
Power                   10.999 mW        11.003 mW
======================  ===============  ===============

The worst setup path now runs from ``elem_slot`` at its 5.5 ns budget through the hold
repair's ``dlygate4sd3_1`` (1.161 ns at ss) into a weight stage clock gate enable, whose
clock arrives 0.99 ns before the registers' mean. The hold cell stays, since the earliest
arrival on the pin is still 0 ns.

3. Top tree stage on the fourth rebuild's placement
===================================================

The new tree stage was run up to its timing repair on the fourth rebuild's placement, four
threads, and compared with the stage as it was. Slews are the worst of both edges at ss on
placement estimates, over every pin of a clock net.

==============================  ===============  ===============
Figure                          Stage as it was  New stage
==============================  ===============  ===============
Balance target at ss            5.550 ns         5.172 ns
Clock pins over 0.45 ns         129              0
Worst clock pin slew            0.731 ns         0.414 ns
Clock buffers twinned           0                12 (one pass)
``conv_clk`` port against its   +0.002 ns        -0.090 ns
capture registers
==============================  ===============  ===============

The stage as it was is measured after its own repair (the database of the fourth rebuild),
the new stage before it. The inner node buffers take the place of the padding that the
inner quadrants' taps needed, and the shorter trunk stages drive less wire, so the target
fell by 0.378 ns. ``conv_clk`` is left 0.09 ns early by the pad search's smallest step and
is balanced again by the ECO stage.

4. Antenna rounds with the trunk nets held
==========================================

The fourth rebuild's ECO trial cleared all 73 antenna nets in three rounds, but its rounds
routed every trunk net again at single width, since the stage takes their rule off before
the rounds: the sign-off then found a met3 spacing marker on ``ring_trunk_2_net`` and shift
hold -0.099 ns at tt (Top fourth rebuild, ECO stage, section 6). Ways to keep the trunk
nets' wires through the rounds were tried on copies of that trial's database before its
rounds (0 markers, 73 nets over the ratio, 14 trunk nets), with two or four threads.

Four of the trunk nets are over the ratio themselves, so no method can leave every trunk
wire untouched and end with no net over the ratio.

===================  ===================  ==============  ==========================
Net                  Gate pin             Layer           Ratio (limit 400)
===================  ===================  ==============  ==========================
clock_centre_net     clock_west_1/A       met3            989
clock_trunk_0_net    clock_centre/A       met3            1,184
ring_trunk_1_net     ring_trunk_2/A       met3            1,988
clock_east_1_net     clock_pad_47/A       met2            704
===================  ===================  ==============  ==========================

The tries and their outcomes are listed below.

=====================================================  ==========================================
Try                                                    Outcome
=====================================================  ==========================================
Rule kept through the rounds                           No ``GRT-0183`` in two repairs, but round 1
                                                       took 90 minutes on two threads, ended with
                                                       2 markers and 4 nets over the ratio, and
                                                       left 5 trunk nets cut in two or three
                                                       pieces; stopped in round 2
Trunk nets held as special wiring through the repair   The global router crashed inside
                                                       ``repair_antennas``
Held around the detailed route only, guides kept       ``DRT-0218`` on a held net's guides
Held, guides lifted                                    Routed to 1 marker (met1 spacing between a
                                                       signal net and the held
                                                       ``clock_east_1_net``), then the router
                                                       crashed while writing its access points;
                                                       no database
Held, guides lifted and stored access points           Round 1 in 41 minutes: 1 marker (the same),
removed; one diode joined under each of the four       3 nets over the ratio, every trunk wire
trunk nets by a via stack                              identical to the held one; the try also
                                                       removed 22 diodes of the routing stage on
                                                       ``clock_west_1_net``, which then read in 3
                                                       pieces
=====================================================  ==========================================

None of these is in the stage. A held trunk cannot give way to a neighbour, so a round can
end on a marker that a free trunk would have cleared, and the last method rests on one
round. The diodes under the trunk nets point to the simpler cure: a diode at each trunk
buffer's input from the tree stage on, so that the trunks need no repair of their own.

5. Top layout up to global routing
==================================

The top was built from placement on the new quadrant views, eight threads. The tree
stage's first run stopped in its hold repair with ``RSZ-3009``: the resizer tried to put a
hold buffer between an element pin and its fixed port buffer, on a hold figure that mixes
the two corners through the forwarded clock. The stage now leaves the element and sum ports
out of its own hold repair (the routed stages repair them), and its second run went
through. The figures below are from the stages' own reports at ss on their estimates,
next to the fourth rebuild's at the same stages.

==================================  ================  ================
Figure                              Fourth rebuild    Fifth rebuild
==================================  ================  ================
Placement, setup repair at          -0.535 ns before  -0.716 ns before
``u_quad0/elem_slot``               repair, +0.061    repair, +0.083
                                    after             after
Tree stage balance target           5.550 ns          5.172 ns
Clock buffers twinned               0                 12
Global route overflow               0                 0
Setup after global route            +0.050 ns         -0.200 ns
                                                      (``elem_slot``
                                                      into ``u_quad3``
                                                      and ``u_quad0``
                                                      only)
Hold after global route (ss, ff)    +0.398, +0.048    +0.358, +0.057
Top register latency, global route  5.91 to 7.14 ns   5.75 to 6.91 ns
Cells after global route            94,886            94,381
==================================  ================  ================

The only paths short of setup after global routing are ``elem_slot``'s to the two outer
quadrants, which this session times against a forwarded clock whose latency mixes the
corners; the sign-off, with one corner loaded, will give their figure. Detailed routing
was started with setup short of the +0.5 ns set for it, on those two paths alone. The
latency above still holds the core clock mux where placement left it, with 1.16 ns of slew
at its output, which the ECO stage moves beside the trunk's first buffer.

The global route's guides were searched for nets that start in the band's west end below
the SRAM row and reach the north strip. None of the data nets that detoured in the fourth
rebuild does so now; one net does, ``clock_trunk_0_net``. The tree stage puts the trunk's
first buffer beside the mux on the trunk's line, which crosses the PLL zone where placement
left the mux (x 53 um), so the buffer was legalised at the zone's top edge (63, 525 um) and
its net to the next trunk stage (1,095, 436 um) went north over the steering SRAM of beam 0
and back (0.39 pF on global-route estimates). The ECO stage now moves the mux and that
buffer to the zone's east edge, level with the PLL's clock pin at the end of its corridor
(222, 432 um), ahead of its clock balance. The tree stage keeps its placement of the two
cells in this rebuild, since changing it would rebuild everything from the tree stage on.

6. ECO stage, first figures
===========================

The ECO stage of commit ``663ad07`` ran on the routed top, eight threads. The figures below
are from its log, on the routing stage's extraction with the moved cells' nets estimated,
next to the fourth rebuild's second pass.

=================================================  ================  ================
Figure                                             Fourth rebuild    Fifth rebuild
=================================================  ================  ================
Clock balance target at ss (mean of the regions'   5.037 ns          4.687 ns
free registers)
``conv_clk`` buffer against its capture registers  0.000 ns          -0.131 ns (aim
after the balance, ss                                                -0.1 ns)
Core and ring registers in shift at ss, before     5.706, 6.232 ns   5.750, 5.772 ns
the shift balance
Pins over their slew limit at ss, before and       1,528 and 125     1,424 and 22
after the electrical repair
Setup after the sizing repair (this session's      no violation      -0.201 ns
mixed-corner estimate)                                               (``elem_slot``
                                                                     into ``u_quad0``)
Hold buffers added                                 7                 14
Markers after the detailed route of every          0                 0
signal net
Nets over the antenna ratio before the rounds      73                57
=================================================  ================  ================

The setup figure of ``elem_slot`` in this session rests on a forwarded clock whose latency
mixes the corners; its sign-off figure is the one that counts. The antenna rounds, the
finish and the sign-off of this layout had not ended when this record was written.

7. Top layout, first sign-off checks
====================================

The ECO stage kept its first antenna round (0 markers, 1 net over the ratio; rounds 2 and
3 left the same net and were not kept), and the finish and GDS followed. The sign-off
command was run on that layout for five checks only (``signoff run --only
routing,antenna,slack,electrical,clocks``, eight threads); the rest of ``make signoff`` has
not run on it. Its figures, next to the fourth rebuild's ``make signoff``:

==============================  ==========================  ==========================
Check                           Fourth rebuild (7e5d118)    Fifth rebuild (663ad07)
==============================  ==========================  ==========================
Antennas                        64 nets                     1 net (``net18303`` on met3
                                                            at a detector register)
Slew over 0.5 ns at ss          150 pins, worst 1.288 ns    27 pins, worst 0.586 ns
                                (122 on clock nets)         (``scan_out[0]``; 6 on the
                                                            ``clock_tap_4`` tree at up
                                                            to 0.550 ns)
Clock slew at tt (limit 150     pass                        1 pin at 164 ps
ps)                                                         (``u_top_regs/u_node``)
Setup at ss, func               -0.067 ns (``elem_slot``    -0.066 ns (``elem_slot``
                                into ``u_quad0``)           into ``u_quad0``)
Hold, shift                     pass                        -0.086 ns ss, -0.064 tt,
                                                            -0.077 ff (status link's
                                                            request synchroniser; 31
                                                            endpoints at ff)
Removal, shift                  pass                        -0.444 ns ss, -0.184 tt,
                                                            -0.130 ff (``rst_n`` into
                                                            ``u_top_regs``; 36
                                                            endpoints at ss)
Routing                         pass                        13 met3 spacing markers on
                                                            ``clock_east_node_net`` (12)
                                                            and ``clock_east_1_net``
==============================  ==========================  ==========================

The tree stage's changes and the ECO's move of the trunk's first buffer took the slew
misses from 150 to 27 pins and the detoured data nets out of the list. ``elem_slot`` is
where it was: the quadrant now takes 5.5 ns for the outside and keeps the rest to itself,
so the top's path into ``u_quad0`` still has to fit in 5.5 ns after ``conv_clk``, and
does to within 0.066 ns. The new misses come from the antenna rounds and the shift
balance. The rounds route the trunk nets again without their rule, and the 13 spacing
markers lie on two of those nets, along one met3 run at y 529 um beside the east node
buffer. The shift misses sit at the top's own ring-to-core synchroniser and reset pins,
whose delay cells and shift balance were sized on the fourth rebuild's tree.

The worst shift removal path was read in the sign-off's report. ``rst_n`` counts from
the mean ``scan_clk`` arrival (5.190 ns at ss) and reaches ``u_top_regs/gain1[1]``
through the reset stage's bypass at 6.443 ns; that register sits behind the ring tree's
clock gate ``u_top_regs/u_gate_gain1`` and is clocked at 6.151 ns, 0.96 ns after the mean,
and wants the release 0.687 ns after its edge. The ring tree's gated registers are not
balanced against its free ones, as the core tree's are at their own taps.

The final database was read at the markers. ``clock_east_node_net`` has no rule left, and
its met3 run along y 529 um steps between y 528.70, 528.87, 529.21 and 529.38 um in jogs
of 0.17 to 0.51 um, off the met3 track pitch of 0.68 um: the round routed the net again
around pieces of its double-width wire, and the sign-off's spacing check reads the
notches of those jogs.

8. Flat checks on the fifth rebuild
===================================

The project's flat checks were run on the same layout (``make check-clock-skew
check-forwarded-clocks check-flat-timing``), with the quadrant's and the top's sign-off
extractions, the top's from a run of the command's parasitics check alone.

===================================  ==========================  ==========================
Figure                               Fourth rebuild (7e5d118)    Fifth rebuild (663ad07)
===================================  ==========================  ==========================
Flat insertion, ss / tt / ff         5.707 / 3.152 / 2.046 ns    5.205 / 2.925 / 1.925 ns
Flat skew, ss / tt / ff (limit 0.7)  1.143 / 0.623 / 0.394 ns    0.799 / 0.466 / 0.314 ns
``conv_clk`` against its registers,  +0.075 / +0.125 / +0.101    -0.107 / -0.090 / -0.046
ss / tt / ff (limit 0.2)             ns                          ns
``modem_clk`` against its           within 0.075 ns             -0.086 / -0.073 / -0.059
registers                                                        ns
Flat setup, func, ss                 -0.376 ns (4 endpoints)     -0.291 ns (3 endpoints)
Flat hold, func, ss / ff             pass                        pass (+0.055 / +0.036 ns)
Flat hold, shift, ss / ff            pass / -0.082 ns (mute-     -0.457 / -0.133 ns (removal
                                     link synchronisers)         at ``u_top_regs`` from
                                                                 ``rst_n``)
===================================  ==========================  ==========================

The tree stage's changes took 0.5 ns off the insertion at ss and 0.34 ns off the skew,
which now misses at ss only, between the channel buffer's read registers and the
crossbar's. The quadrants' mute-link synchronisers no longer appear among the shift hold
misses. The flat setup miss is ``elem_slot`` into the weight stage clock gates of the two
outer quadrants, the same path as the top's sign-off figure.

9. DRC, LVS, power and IR drop on the fifth rebuild
===================================================

Four more of the sign-off command's checks were run on the same layout (``signoff run
--only lvs,drc,ir,power``, eight threads). LVS passes (12 items), power is 150.7 mW on the
workload at tt, and static IR drop is 0.741% on VPWR, 0.764% on VGND and 0.005% on VDDA and
VSSA (limit 1.2%). DRC fails on 14 ``m3.2`` spacing markers at the places of the routing
check's 13, on the two trunk nets that the antenna rounds routed again. Every other check
of ``make signoff`` on this layout (bench, equivalence, crossings, scan, and the rest) has
not run.

The routed top's picture (``runs/cyclades_bf_route.png``) is now drawn from this layout's
final database by ``make picture-top``.
