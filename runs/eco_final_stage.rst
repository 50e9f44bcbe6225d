======================================
Final ECO stage on the third ECO pass
======================================

The third ECO pass's layout left three of the top's sign-off checks open: routing (8
met3 spacing markers) and DRC (11 ``m3.2`` markers) on three trunk nets, and electrical
(36 data pins over 0.5 ns of slew at ss on 8 nets) (Second ECO pass on the fifth
rebuild, sections 8 and 9). A final ECO stage (``flow/cyclades_bf/eco_final.tcl``)
reads the ECO's result in a session of its own, with an extraction of that result, and
was run on the third pass's database in a copy of its build folder, eight threads.
Figures are from the stage's logs and detailed-route reports.

1. Causes
=========

==============================  ==========================================================
Miss                            Cause, from the third pass's layout
==============================  ==========================================================
Slew, 8 nets over 0.5 ns        The ECO's electrical repair judges every net that it
                                changes on a placement estimate. ``net1748`` and
                                ``net17288``, which the ECO had routed again for a detour,
                                came back with it (620 um for a half perimeter of 217 um,
                                and 509 for 184), both driven by registers; ``scan_out[0]``
                                runs 1,919 um from a ``buf_16``, and ``net26300`` 1,152 um
                                from a ``buf_12``, long wires that sizing cannot mend; the
                                rest are weak buffers and one ``nand2_1`` just over the
                                limit. The stage's extraction reads the same 8 nets and
                                figures (``scan_out[0]`` 0.586 ns) as the sign-off's.
Trunk spacing markers           ``clock_east_node_net`` jogs from its track at y 528.70 um
                                to the one at 529.38 um through an off-track segment at
                                529.21 um, 0.21 um from its own wire; the router in the
                                ECO's session reported no marker. A detailed route in a
                                session of its own, on the same database, counted 7 to 9
                                violations in its first iteration before it stopped on two
                                register reset pins without an access point (DRT-1231).
==============================  ==========================================================

2. Trials
=========

==========  ==============================================  ===============================
Commit      Form of the stage                               Result
==========  ==============================================  ===============================
8616e62     Electrical repair at the 10% margin on the      Repair: 90 nets, 68 cells
            extraction, a ``buf_16`` halfway along each     resized, 5 buffers; 32
            net still over 0.45 ns, sizing-only setup       repeaters; 219 nets routed
            repair; only the touched nets routed again      again stalled at 1,226 markers
                                                            (shorts in the band at y 480
                                                            to 600 um); two trunk nets
                                                            open
ee214f3     Only the 13 nets over 0.49 ns, each at its      20 nets (and 91 around the two
            cause: 6 weak buffers and a ``nand2_1`` sized   reset pins) stalled at 190
            up, a ``buf_16`` halfway on 3 long wires, a     markers, shorts with the power
            ``buf_8`` beside 4 registers; the touched       straps and the PLL zone's
            nets routed again                               obstruction among them
4b0820c     The same touch-up; every signal and clock net   2 markers after 24 iterations
            routed again from its guide, as in the ECO      (two shorts at the PLL zone's
                                                            east edge, x 221 to 225 um);
                                                            stopped before its antenna
                                                            rounds, whose open-net test
                                                            misread five clock-gate nets
==========  ==============================================  ===============================

The first two trials show that the nets which this stage changes cannot be routed again
alone: the global route's incremental mode, opened in a session that has not routed
globally, gives new guides with no knowledge of the other nets' use, and the detailed
router, which keeps the other wires, could not fit the new nets into those guides. With
every net routed again, as in the ECO stage, the router converged as the ECO's did
(33,325 violations at its first iteration, 37 at its fourteenth, 2 from its
eighteenth). The third trial's open-net test took every clock net; the project's
connectivity test (``flow/net_pieces.tcl``) reads the nets to the clock gates' CLK
pins in as many pieces as pins (``clock_gate_tap_1_net``: 10) on the third pass's
layout, whose every net the sign-off's routing check found joined, so the test is held
to the trunk nets and the reference, as in the ECO stage (commit ``18a674d``). The
fourth run, of that form, is the subject of section 3.


3. Fourth run
=============

The stage as committed at ``18a674d`` ran in the same way. Its touch-up and detailed
route repeat the third trial's (13 nets: 6 cells sized up, 7 repeaters; 2 markers after
24 iterations, two shorts at the PLL zone's east edge, met1 at x 221.0 um and met2 at
x 224.7 um, y 529 um). 27 nets were over the antenna ratio after the route; the rounds
left 2, 1 and 1, with the 2 markers each time, and the second round's database is the
stage's result. The finish and GDS followed, and five of the sign-off command's checks
ran on that layout (``signoff run --only routing,antenna,slack,electrical,clocks``, six
threads), next to the third pass's ``make signoff``:

==============================  ==========================  ==========================
Check                           Third ECO pass              Final ECO stage
==============================  ==========================  ==========================
Routing                         8 met3 spacing markers on   no marker (the two shorts
                                trunk nets                  that the router reported
                                                            are not among the sign-off's
                                                            markers)
Slew over 0.5 ns at ss          36 pins on 8 nets, worst    1 pin, ``scan_out[0]`` at
                                ``scan_out[0]`` 0.586 ns    0.508 ns
Antennas                        none                        1 net: ``net25956`` on met5
                                                            at ``sram_buffer_425/A``
                                                            (ratio 9,435.8, limit
                                                            5,755.8)
Setup at ss, func               +0.028 ns                   +0.113 ns
Hold, worst                     +0.035 ns (shift, ff)       +0.032 ns (shift, ff)
Clock slew at tt (150 ps)       119 ps                      117 ps
==============================  ==========================  ==========================

The routing and slack checks failed in that run only on the pending rows of the third
pass, which the pending list then still held. The trunk nets, routed again at single
width from their guides with every other net in this session, carry none of the
spacing markers that the ECO's rounds had left. ``scan_out[0]``'s repeater halves a
run that also turns round the PLL zone to the port on the west edge, and one repeater
is 8 ps short: a second one, or a repeater at each third, is the next change.
``net25956`` is the net that the second ECO pass's sign-off also found over the ratio;
the stage's antenna repair left it in each round.

A further stage that took up the wires of every net within 10 um of the router's two
shorts and routed them again in a session of its own (commit ``c8b3765``) took up 62
nets, counted 373 markers at its first iteration and 69 at its eleventh, and was
stopped once the sign-off's routing check had found no marker there; it was taken out
of the flow again (commit ``1551258``).

4. Sign-off
===========

One ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on the fourth run's layout in
its build folder, from a checkout of commit ``85e61e1`` (whose stages are those of
``18a674d``, with the pending list of this layout): nothing was rebuilt, the sign-off
command ran at both levels and every project check after it. The quadrant gives SIGNOFF
PASS (27 checks). The top gives SIGNOFF OPEN, not signed off: 28 checks pass, routing,
DRC and LVS among them, and antenna and electrical fail on exactly the misses that their
pending rows name. The make target failed on three project checks: flat timing, clock
skew and the forwarded clocks.

==============================  ==========================  ==========================
Check                           Third ECO pass              Final ECO stage
==============================  ==========================  ==========================
Top, sign-off command           SIGNOFF OPEN, 27 pass;      SIGNOFF OPEN, 28 pass;
                                open routing, DRC,          open antenna, electrical
                                electrical
Routing, DRC, LVS               8 markers, 11 ``m3.2``,     clean, clean, pass
                                pass
Antennas                        none                        1 net (``net25956``)
Slew over 0.5 ns at ss          36 pins                     1 pin (``scan_out[0]``
                                                            0.508 ns)
Setup at ss, hold               +0.028 ns, +0.035 ns        +0.113 ns, +0.032 ns
IR drop, power, clock slew      0.77%, 150.9 mW, 119 ps     0.77%, 150.9 mW, 117 ps
Flat setup, func, ss            -0.198 ns (one endpoint)    -0.113 ns (one endpoint,
                                                            ``elem_slot`` into
                                                            ``u_quad0``)
Flat hold                       pass                        pass (+0.055 ss, +0.045 ff
                                                            func; +0.117 ss, +0.043 ff
                                                            shift)
Flat insertion, ss, tt, ff      5.242, 2.939, 1.937 ns      5.417, 3.032, 1.980 ns
Flat skew, ss, tt, ff           0.814, 0.457, 0.308 ns      0.801 (missed), 0.456,
                                                            0.301 ns
``conv_clk`` against its        -0.112, -0.099, -0.055 ns   -0.214 (missed), -0.157,
registers, ss, tt, ff                                       -0.083 ns, both modes
``modem_clk``                   within 0.085 ns             within 0.092 ns
Scan shift, four-state reset,   pass                        pass
floorplans, analog drop, cases
==============================  ==========================  ==========================

The clock tree, routed again in whole at single width, lands later than in the ECO's
route: the mean arrival at ``conv_clk``'s 292 capture registers moved from 4.814 to
4.988 ns at ss and the pin from 4.702 to 4.774 ns, so that the 0.15 ns lead which the
ECO sets on its own estimate now reads 0.214 ns, 14 ps past the 0.2 ns window at ss;
tt and ff pass. The forwarded clock's pad is to be balanced again in this stage, on its
own extraction. The flat setup miss is the ``elem_slot`` path of review row W14, 0.085
ns better than on the third pass.
