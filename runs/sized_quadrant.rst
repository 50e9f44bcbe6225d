=========================================
Sized quadrant and final ECO stage runs
=========================================

The final ECO stage's layout (Final ECO stage on the third ECO pass, section 4) left the
top open on one antenna net and one slew pin, and three of the project's checks: flat
setup of ``elem_slot`` into ``u_quad0``'s weight stage clock gate (-0.113 ns at ss), flat
skew (0.801 ns at ss) and ``conv_clk``'s phase (0.214 ns ahead of its registers at ss).
The last three share one cause, the weak gates inside the quadrant on the paths into the
weight stage's clock gate enables (review row W14): the ECO clocks the outer quadrants
0.12 and 0.2 ns late for them, which lifts the latest arrivals of the skew check and the
mean of ``conv_clk``'s capture registers. This record covers the quadrant's new sizing
stage and the runs of the final ECO stage on top of it. Every run used eight threads;
figures are from the stages' logs, the sign-off command's reports and the project's
checks, each named below.

1. Quadrant sizing stage
========================

A probe on the quadrant's final layout and extraction at ss, with 5% derates, read the
worst path into the weight stage's clock gate of beam 0 with 0.022 ns of slack; sizing
its ``nand2_1`` in front of the gate (0.86 ns, 1.03 ns of slew, 0.69 ns of gate setup)
to ``nand2_4`` and its ``buf_2`` with eight loads (0.58 ns) to ``buf_8`` gave 1.043 ns,
with the hold slack at the element capture register unchanged (1.129 ns). The stage
(``flow/bf_quadrant/eco.tcl``) sizes every cell over 0.4 ns of output slew on the worst
path into each of the weight stage's clock gate enables, and writes the quadrant into
``build/bf_quadrant_eco/``, whose finish, GDS and views follow as for the quadrant. The
top's layout stages keep the views of the quadrant before it; the sign-off of both levels,
the top's GDS, the flat checks and the hand-off take the sized quadrant, and ``make
signoff`` checks that both abstracts are equal (``check-quadrant-eco-abstract``).

==========  ==============================================  ===============================
Commit      Form                                            Quadrant sign-off
==========  ==============================================  ===============================
``8cfb0f0`` 3 cells on the paths into the two active        setup +0.898 ns at ss; electrical
            gates, sized on the tree database; the          failed: 48 pins over the
            routing stage run again                         library's 1.5 ns of slew on two
                                                            shadow gates' enable nets,
                                                            which the routing stage's
                                                            diodes loaded, and 202.4 fF on
                                                            a buffer (limit 198.7 fF)
``cd3914f`` 9 cells on the paths into all ten gate          setup +0.757 ns; electrical
            enables (two active, eight shadow), on the      passes; clocks failed: one gate
            tree database; the routing stage run again      leaf's net at 150.94 ps of
                                                            clock slew at tt (limit 150)
``c491790`` The same 9 cells sized on the routed            every check passes but the
            database, only their 20 nets routed again       figure record (setup +0.765 ns
            (0 markers, no antenna net)                     at ss against the recorded
                                                            +0.022 ns); hold +0.045 ns
==========  ==============================================  ===============================

The third form is the stage. Its sign-off ran with ``signoff run`` on the sized layout
(six threads, into ``build/signoff/bf_quadrant_sized``); the figure record is renewed by
``make signoff SIGNOFF_ARGS=--record`` (section 5). The sized quadrant's abstract equals
the one that the top was laid out with.

2. Flat timing with the released top
====================================

``make check-flat-timing`` with the sized quadrant's netlist and parasitics and the top of
release 1.1 (its ``make signoff`` at ``85e61e1``) passes in both modes at every corner:
func setup +0.509 ns at ss, where ``elem_slot`` is no longer among the worst paths (was
-0.113 ns), func hold +0.054 ns at ss and +0.045 ns at ff, shift hold +0.117 ns at ss and
+0.043 ns at ff.

3. Final ECO stage runs
=======================

With the quadrant's paths mended, the final ECO stage takes out the outer quadrants'
clock offsets, and its touch-up was changed for the two misses that the first run left.
Each run read the ECO's result (``6_2_eco.odb``) in a copy of the release's build folder
with the sized quadrant beside it, routed every net again from its guide and ran its
antenna rounds; the finish followed, and five checks of the sign-off command ran on its
layout (``signoff run --only routing,antenna,electrical,slack,clocks``).

======================  =================  =================  =================  =================
Run, commit             Second,            Third,             Fourth,            Fifth,
                        ``ce6e684``        ``26eed09``        ``52e961c``        ``e483e83``
======================  =================  =================  =================  =================
Touch-up                13 nets over 0.49  as the second,     107 nets over      13 nets over 0.49
                        ns; a second       and the outer      0.45 ns by every   ns by every means,
                        ``scan_out[0]``    quadrants'         means (42          66 drivers
                        repeater; a        offsets taken out  repeaters), and    between 0.45 and
                        ``buf_8`` ahead                       the offsets out    0.49 ns sized in
                        of                                                       place, the second
                        ``sram_buffer_                                           repeater below the
                        425``                                                    SRAM, offsets out
Routing markers         0                  0                  0                  stopped at 181
                                                                                 violations in its
                                                                                 15th iteration
Antenna nets            none               none               none               not reached
Slew over 0.5 ns, ss    6 pins: net27035   6 pins: net27035   22 pins, up to     not reached
                        0.517 ns, the      0.547 ns, the      0.627 ns
                        second repeater's  second repeater's
                        pin 0.510 ns       pin 0.508 ns
Setup, hold (ss, ff)    +0.499, +0.029 ns  +0.494, +0.033 ns  +0.558, +0.030 ns  not reached
Clock slew at tt        117.5 ps           116.3 ps           117.1 ps           not reached
======================  =================  =================  =================  =================

The antenna net of the first run is gone in every run: the ``buf_8`` made ahead of the
pin buffer ends the met5 run on a gate 4.7 times larger. ``scan_out[0]``'s second
repeater, two thirds of the way beyond the SRAM at x 226 um, got a wire of 1,228 um from
the first, which the router took round the SRAM on met1 (713 um) and met2 (515 um).
``net27035``, driven by a ``buf_4``, read 0.477 ns on the stage's extraction and came
back over the limit with a diode of the antenna rounds on it. Mending every net over
0.45 ns (fourth run) moved so many routes that 22 pins went over instead. The fifth run
kept the repeaters and buffers for the nets over 0.49 ns, sized the weaker drivers of
the nets between 0.45 and 0.49 ns in place (66 cells), and put the second ``scan_out[0]``
repeater halfway to the port, on the row below the SRAM. Its detailed route did not
converge: 181 violations from its 12th to its 15th iteration, where the third run had
come down from 122 to 5, and it was stopped there. The third run's form is the stage
(commit ``e637f54`` puts it back), and its layout is the one signed off in section 5.

A sixth run (commit ``99b893d``) kept the third run's form and added two changes only:
the 9 buffers under drive 8 whose nets read between 0.47 and 0.49 ns on the extraction,
``net27035``'s ``buf_4`` among them, sized to ``buf_8`` in place, and ``scan_out[0]``'s
second repeater halfway to the port, on the row below the SRAM (x 374 um). Its detailed
route came down more slowly than the third run's (166 violations at its 12th iteration,
against 78) and reached 0 at its 19th; one antenna round left no net over the ratio.
While it ran, the flow went back to the third run's form (commit ``34e280e``); once its
layout had passed the sign-off's electrical check, the stage took the sixth run's form
again (commit ``e1e35ae``), and its layout is the one signed off in section 6.

On the third run's layout, with the sized quadrant, the project's flat checks gave: flat
setup +0.494 ns at ss and hold +0.054 (ss) and +0.045 ns (ff) in func, +0.083 and +0.030
ns in shift, all passing; ``conv_clk`` 0.116 ns ahead of its registers at ss (0.100 at
tt, 0.048 at ff) and ``modem_clk`` 0.092 ns, both passing in both modes; flat insertion
5.365 ns at ss; flat skew 0.737 ns at ss (limit 0.7 ns; late ``u_chbuf0``'s read data
registers, early ``u_crossbar``'s), with tt and ff passing.

4. Mend trial
=============

A mend stage after the final ECO stage (commit ``0e8f8af``, taken out at ``30afe12``)
read the third run's layout with an extraction of it, found 5 nets over 0.49 ns (net27035
0.547 ns, the second repeater's net 0.508 ns and three at 0.492 to 0.498 ns), sized three
drivers in place and put two repeaters, and routed only the touched nets after a global
route of every net. Its detailed route stalled at 78 markers (63 shorts, 16 of them on
net27035 and 13 on the new repeater's net in the band), so that nets in the band can
still be routed again only with every other net.

5. Sign-off
===========

One ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on the third run's layout in its
build folder, from a checkout of commit ``03410ff``, whose files are those of ``e637f54``
(the final ECO stage as of ``26eed09``, the quadrant's sizing stage as of ``c491790``,
and the pending list of this layout). Nothing before the sign-off was rebuilt but the
top's GDS, which takes in the sized quadrant. The figure record was renewed
(``runs/signoff.csv``), since the quadrant's setup figure moved from +0.022 to +0.765 ns
and the top's from +0.113 to +0.494 ns. The target failed on one project check, clock
skew; every other step passed.

==============================  ==========================  ==========================
Check                           Final ECO stage (release    Sized quadrant, third run
                                1.1)
==============================  ==========================  ==========================
Quadrant, sign-off command      SIGNOFF PASS, 27 checks     SIGNOFF PASS, 27 checks
                                (setup +0.022 ns)           (setup +0.765 ns, hold
                                                            +0.045 ns, clock slew 130
                                                            ps at tt)
Quadrant abstract               (no sizing stage)           equal to the top's
Top, sign-off command           SIGNOFF OPEN, 28 pass;      SIGNOFF OPEN, 29 pass;
                                open antenna, electrical    open electrical
Routing, DRC, LVS, antennas     clean, clean, pass, 1 net   clean, clean, pass, clean
Slew over 0.5 ns at ss          1 pin (0.508 ns)            6 pins on net27035 (0.547
                                                            ns) and the second
                                                            ``scan_out[0]`` repeater's
                                                            net (0.508 ns)
Setup at ss, hold               +0.113 ns, +0.032 ns        +0.494 ns, +0.033 ns
IR drop, power, clock slew      0.77%, 150.9 mW, 117 ps     0.77%, 151.0 mW, 116 ps
Flat setup, func, ss            -0.113 ns                   +0.494 ns
Flat hold, func (ss, ff)        +0.055, +0.045 ns           +0.054, +0.045 ns
Flat hold, shift (ss, ff)       +0.117, +0.043 ns           +0.083, +0.030 ns
Flat insertion, ss, tt, ff      5.417, 3.032, 1.980 ns      5.365, 3.019, 1.970 ns
Flat skew, ss, tt, ff           0.801, 0.456, 0.301 ns      0.737 (missed), 0.436,
                                                            0.292 ns
``conv_clk`` against its        -0.214 (missed), -0.157,    -0.116, -0.100, -0.048 ns
registers, ss, tt, ff           -0.083 ns                   in both modes
``modem_clk``                   within 0.092 ns             within 0.092 ns
Scan shift, four-state reset,   pass                        pass (quadrant final 50.8%)
floorplans, analog drop, cases
==============================  ==========================  ==========================

The top passes every check of the sign-off command but electrical, whose two nets stand
in ``signoff/pending`` (section 3 gives their causes). Of the project's checks only flat
skew misses, at ss by 0.037 ns, between ``u_chbuf0``'s read data registers (latest) and
``u_crossbar``'s (earliest), where the 5% derates alone set one register's two edges
about 0.5 ns apart; the outer quadrants' offsets, taken out, had set the latest arrivals
before (0.801 ns). Review rows W14 (``elem_slot``) and R13 (``conv_clk``'s phase) close
with this run.

6. Sixth run and sign-off
=========================

The sixth run (section 3) ended its antenna rounds with no net over the ratio after one
round and no marker, and its layout passed the sign-off command's electrical and antenna
checks (``signoff run --only electrical,antenna``, which failed only on the pending row
of the third run's slew, then taken out). The final ECO stage went back to that run's
form (commit ``e1e35ae``, whose flow is that of ``99b893d``), and one ``make signoff
THREADS=8 SIGNOFF_ARGS=--record`` ran on its layout from a checkout of that commit.
Nothing before the sign-off was rebuilt but the top's GDS. Beside it, ``signoff run
--release`` ran at both levels on the same layouts (six threads, into folders of their
own). The target failed on one project check, clock skew; every other step passed.

==============================  ==========================  ==========================
Check                           Third run (release 1.2)     Sixth run
==============================  ==========================  ==========================
Quadrant, sign-off command      SIGNOFF PASS, 27 checks     SIGNOFF PASS, 27 checks;
                                                            ``--release`` SIGNOFF PASS,
                                                            28 checks
Top, sign-off command           SIGNOFF OPEN, 29 pass;      SIGNOFF PASS, 30 checks;
                                open electrical             ``--release`` SIGNOFF PASS,
                                                            31 checks
Routing, DRC, LVS, antennas     clean, clean, pass, clean   clean, clean, pass, clean
Slew over 0.5 ns at ss          6 pins on 2 nets            none
Setup at ss, hold               +0.494 ns, +0.033 ns        +0.533 ns, +0.033 ns
IR drop, power, clock slew      0.77%, 151.0 mW, 116 ps     0.77%, 151.0 mW, 113 ps
Flat setup, func, ss            +0.494 ns                   +0.532 ns
Flat hold, func (ss, ff)        +0.054, +0.045 ns           +0.054, +0.045 ns
Flat hold, shift (ss, ff)       +0.083, +0.030 ns           +0.085, +0.031 ns
Flat insertion, ss, tt, ff      5.365, 3.019, 1.970 ns      5.349, 3.009, 1.966 ns
Flat skew, ss, tt, ff           0.737 (missed), 0.436,      0.748 (missed), 0.441,
                                0.292 ns                    0.294 ns
``conv_clk`` against its        -0.116, -0.100, -0.048 ns   -0.110, -0.097, -0.047 ns
registers, ss, tt, ff
``modem_clk``                   within 0.092 ns             within 0.093 ns
Scan shift, four-state reset,   pass                        pass
floorplans, analog drop, cases
==============================  ==========================  ==========================

Both levels are signed off by the sign-off command. Of the project's checks only flat
skew misses, at ss by 0.048 ns, between ``u_chbuf0``'s read data registers (latest) and
``u_crossbar``'s (earliest); tt and ff pass. It stays in ``signoff/pending`` as a listed
miss with its cause: the 5% derates alone set one register's two edges about 0.5 ns
apart at 5.3 ns of insertion, which leaves about 0.2 ns for the real spread, and the
top's regions are balanced by their means (eco_clock), not by their extremes.
