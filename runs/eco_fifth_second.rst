====================================
Second ECO pass on the fifth rebuild
====================================

The fifth rebuild's top left routing, DRC, antennas, setup, shift hold and removal,
slew and clock slew open (Fifth rebuild, both levels, sections 7 to 9). Each of those
misses has its cause in the ECO stage or can be mended there, so the ECO stage was
changed (commits ``2897b09`` to ``6acac18``) and run again on the fifth rebuild's
routed database, eight threads; the routing stage and everything before it are those of
the fifth rebuild. Figures below are from the named logs and runs.

1. Causes and changes
=====================

The table lists each change with the measured cause that it answers.

=====================================================  ==========================================
Change                                                 Cause
=====================================================  ==========================================
A trunk net that an antenna round draws again, in      The first antenna round put a diode on
part or whole, is taken up and routed again in         ``clock_centre_net`` and routed it and its
whole                                                  neighbours ``clock_east_node_net`` and
                                                       ``clock_east_1_net`` again at single width
                                                       around pieces of their double-width wire:
                                                       14 ``m3.2`` markers at the jogs; a net
                                                       drawn again in whole has no piece of its
                                                       old wire to jog round
Two delay cells in series on the ring reset net        Removal into the ring synchroniser -0.339,
(one before)                                           -0.172, -0.105 ns at ss, tt, ff: the ring
                                                       tree's delay pads hold the ring registers
                                                       later at tt and ff than at ss, where the
                                                       shift balance sets them
A delay cell in front of each buffer that drives a     Shift removal -0.444 ns at ss (36
reset pin of ``u_top_regs`` (49 cells)                 endpoints): registers behind the ring
                                                       tree's clock gates, clocked up to 0.96 ns
                                                       after the mean ``scan_clk`` arrival; func
                                                       recovery had 4.2 ns or more at ss
A delay cell in front of each ``ring_value`` data      Shift hold -0.072 ns at ff (43 endpoints)
pin of the status link (69 cells)
Electrical repair margin 25% (10% before)              21 data pins at 0.50 to 0.59 ns at ss
                                                       after the stage's own route
A delay cell in front of the first stage of all        Shift hold -0.086 ns at ss (status link
eight synchronisers of the three links (four           request) and -0.048 ns at ff (command link
before)                                                acknowledge)
A delay cell in front of each ring input pin of        Shift hold -0.038 ns at ff (9 endpoints)
``u_quad0``
A twin for each clock buffer whose loads see over      Six ``clock_tap_4`` tree pins at 0.53 to
0.45 ns at ss on the routing stage's extraction, or    0.55 ns at ss; one register clock pin at
over 0.24 ns where it clocks registers                 164 ps at tt (limit 150 ps)
The outer quadrants' taps aimed 0.12 ns after the      ``elem_slot`` setup -0.066 ns at ss into
balance target, with a pad put in front of a tap       ``u_quad0``; every other path into or out
that has none; ``conv_clk`` led by 0.15 ns (0.1        of the outer quadrants had 0.3 ns or more
before)                                                to spare
=====================================================  ==========================================

2. Runs of the changed stage
============================

Three runs of the stage were started on the same routed database; the table gives what
each changed and how it ended. The stage at the head of the repository is that of the
second run (commit ``6acac18`` restores it).
Three earlier starts (commits ``2897b09``, ``4ad65c1`` and ``b66253c``) ended within
minutes on errors of the new script lines (a pattern that missed the database's escaped
names, and a '$' that the estimated parasitics did not escape) and are not counted.

===========  ============================================  ==========================================
Commit       Content                                       Outcome
===========  ============================================  ==========================================
``e79128d``  The changes of section 1, and a diode beside  Stopped after 14 iterations of the
             each load of a trunk net ahead of the         detailed route at 227 markers (section 3)
             detailed route (30 diodes)
``48f4828``  The changes of section 1                      No marker at the detailed route's 20th
                                                           iteration, after four at 139; 1 net over
                                                           the antenna ratio after three rounds; the
                                                           stage's result (section 5)
``9d1ddb6``  As ``48f4828``, with the reset cells at the   Started while the second run stood at 139
             three tree roots (3 in place of 49), none on  markers (section 4); stopped in its
             ``ring_value`` and an electrical repair       detailed route once the second run had
             margin of 10%                                 ended
===========  ============================================  ==========================================

3. Diodes at the trunk nets' loads
==================================

The first run put a diode beside each load of a trunk net that had none within 10 um (30
diodes), ahead of the detailed route that draws the trunks with their rule, so that the
antenna rounds would find nothing to repair on them. The incremental global route then
routed those nets again for their new pins and took the double-width rule off five of
them for congestion (``GRT-0273`` on ``clock_trunk_1_net``, ``clock_centre_net``,
``clock_tap_modem_net``, ``clock_tap_conv_net`` and ``clock_forward_net``; none in the
fifth rebuild's ECO), and the detailed route stalled: 236 markers after 12 iterations
and 227 after 14 (shorts and spacing on met1 and met2, iterations of 8 to 10 minutes on
one or two threads), against 235 and 141 at the same iterations in the fifth rebuild's
ECO, which ended with none. The diodes were taken out of the stage; trunk nets that an
antenna round touches are routed again in whole.

4. Electrical repair margin
===========================

The second run's detailed route stood at 139 markers from its 14th to its 17th
iteration, 8 to 10 minutes each, and its log shows where its changes differ from the
fifth rebuild's ECO: the electrical repair at a 25% margin resized 1,555 cells and added
228 buffers (333 and 70 at 10%), and the legalisation of all new, resized and moved cells
moved 1,961 cells (444 in the fifth rebuild's ECO); the delay cells added here were 139.
A third run was started with a 10% margin, the reset delay cells at the three tree roots
(``top_rst_n``, ``both_rst_n`` and ``ring_sync_rst_n``; 3 cells in place of 49) and none on
the status link's data pins; its legalisation moved 465 cells. The second run then
cleared its markers (205, 15 and 0 at iterations 18 to 20) and went through its antenna
rounds, and the third was stopped.

5. Result of the second run
===========================

The figures below are from the stage's log (commit ``48f4828``), next to the fifth
rebuild's ECO (commit ``663ad07``). Setup and hold are the stage's own figures on the
routing stage's extraction with its changed nets estimated, whose forwarded clock
mixes the two corners loaded; the sign-off's figures are those that count.

=================================================  ================  ================
Figure                                             Fifth rebuild     Second run
=================================================  ================  ================
Clock buffers twinned for slew                     none              4
``clock_tap_u_quad0`` against the balance target   +0.039 ns         +0.208 ns (aim
at ss                                                                +0.12 ns)
``conv_clk`` buffer against its capture            -0.131 ns         -0.183 ns (aim
registers, ss                                                        -0.15 ns)
Pins over their slew limit at ss, before and       1,424 and 22      1,418 and 14
after the electrical repair
Setup after the sizing repair (mixed corners)      -0.201 ns         -0.216 ns
                                                   (``u_quad0``)     (``u_quad3``)
Hold buffers added                                 14                15
Cells new, resized or moved                        444               1,961
Markers after the detailed route                   0                 0 (20 iterations)
Nets over the antenna ratio before the rounds      57                78
Trunk nets routed again in whole by a round        not done          18 of 19 (round 1)
Rounds kept; nets over the ratio after them        round 1; 1        rounds 1 to 3; 8,
                                                                     4, 1
Markers after each round                           0                 0, 0, 0
=================================================  ================  ================

The first antenna round, with the trunk nets' double-width rule taken off, changed the
wires of 18 of the 19 trunk nets, and the stage routed each of them again in whole: the
trunk nets now carry single-width wires from end to end, with no jog between widths,
and none of them has the double-width rule left in the final layout. That took away the
jogs that the fifth rebuild's markers sat on (two spacing markers remain, section 6),
but not the plan's non-default rule for the trunk (review row R10), which stays open.

6. Sign-off
===========

One ``make signoff SIGNOFF_ARGS=--record`` ran on the second run's layout in the build
folder of the fifth rebuild, from a checkout of commit ``48f4828`` (whose stages are
those of ``6acac18``), eight threads: the quadrant's layout of the fifth rebuild, the
top's through this ECO, finish and GDS. The quadrant's sign-off gives SIGNOFF PASS (26
checks). The top's gives SIGNOFF FAIL: 23 checks pass; routing, antenna, DRC, slack and
electrical are open, and clocks failed only on its pending row, which no longer had a
miss under it (the clock slew at tt is now 114 ps); run again with the row taken out
(``signoff run --only clocks``, four threads), clocks passes (13 of 13 items). Its
figures, next to the fifth rebuild's partial checks:

==============================  ==========================  ==========================
Check                           Fifth rebuild (663ad07)     Second ECO pass (48f4828)
==============================  ==========================  ==========================
Routing                         13 met3 spacing markers on  2 markers: met3 on
                                two trunk nets              ``clock_trunk_1_net``, met4
                                                            on ``clock_centre_net``
DRC                             14 ``m3.2``                 2 ``m3.2`` and 2 ``m4.2`` at
                                                            the same two places
Antennas                        1 net                       1 net (``net25956`` on met5
                                                            at ``sram_buffer_425/A``)
Slew over 0.5 ns at ss          27 pins (6 on the clock     21 data pins, worst
                                tree), worst 0.586 ns       ``scan_out[0]`` 0.586 ns
Clock slew at tt (150 ps)       164 ps                      114 ps (pass)
Setup at ss, func               -0.066 ns (``elem_slot``    -0.029 ns (``elem_slot``
                                into ``u_quad0``)           into ``u_quad3``)
Recovery at ss, func            pass                        -0.086 ns (7 endpoints,
                                                            ``u_top_regs``'s setting
                                                            link)
Hold, shift                     -0.086 ns ss, -0.064 tt,    pass (+0.0003 ns at tt,
                                -0.077 ff                   +0.006 at ff)
Removal, shift                  -0.444 ns ss, -0.184 tt,    -0.0135 ns at ss (2
                                -0.130 ff                   endpoints, the both-trees
                                                            synchroniser); tt and ff
                                                            pass
LVS                             pass                        pass
IR drop, power                  0.741/0.764%, 150.7 mW      0.77%, 151.2 mW
==============================  ==========================  ==========================

The two routing markers and four DRC markers lie on two trunk nets that the first
antenna round's global route had routed again and the stage then drew again in whole at
single width: the jogs between widths are gone, and the markers that remain are
spacing at a single place on each net, which the detailed router did not report. The
shift misses are down to one synchroniser's removal by 0.0135 ns. The stage puts a delay cell
in front of each buffer that drives a reset pin of ``u_top_regs``, for shift removal.
The sign-off's worst recovery path shows those buffers in a chain from the core reset
stage (``place21742`` to ``place21737``), each driving registers and the next buffer, so
that the cells add up: five in series, 1.15 to 1.19 ns each at ss, take the setting
link's registers 0.086 ns past their recovery. The third run's cell at each tree's root
(section 4) gives every pin one cell; the stage's note that func recovery had 4.2 ns or
more at ss held for paths through one cell. ``u_quad0``'s ``elem_slot`` now passes, and ``u_quad3``'s, whose tap stayed
within the balance's tolerance of its aim while ``conv_clk`` followed the later
``u_quad0``, misses by 0.029 ns.

7. The project's own checks in the same run
===========================================

The same ``make signoff`` ran the project's own checks on the final layouts. Its
figures:

====================================  ==========================================
Check                                 Result
====================================  ==========================================
Flat timing, func, ss                 setup -0.232 ns (``elem_slot`` into the
                                      weight stage clock gate enables of
                                      ``u_quad3`` and ``u_quad0``) and -0.086 ns
                                      (the top's recovery miss), 10 endpoints;
                                      hold passes
Flat timing, shift, ss and ff         hold -0.003 ns at ss (``rst_n`` into the
                                      both-trees reset synchroniser, 2
                                      endpoints); ff passes; the quadrants'
                                      resets pass
Flat insertion and skew               5.187 / 2.899 / 1.908 ns; skew 0.809 ns at
                                      ss (missed), 0.453 at tt, 0.313 at ff
Forwarded clocks, both modes          ``conv_clk`` -0.130 / -0.103 / -0.056 ns,
                                      ``modem_clk`` -0.087 / -0.075 / -0.060 ns
                                      against their registers (limit 0.2 ns)
Scan shift, reset X, floorplans,      pass; the floorplan and forwarded-clock
analog IR drop (0.0088%)              checks' bad cases fail as they should
Connectivity cases of the ECO's       failed: the case looked for trunk nets by
trunk test                            their non-default rule, which the ECO takes
                                      off before its antenna rounds and which no
                                      kept round had left in a database that this
                                      case read before
====================================  ==========================================

The connectivity case now takes the trunk nets by the tree stage's names where no net
has the rule, and passes on this layout (17 trunk nets one piece each; a load moved 40
um away and a wire taken off each read as two pieces). The other checks were not run
again.

8. Third pass of the ECO stage
==============================

The stage was changed once more (commit ``44dd0ec``) and run on the same routed
database in a copy of the build folder, eight threads: the reset delay cells of
``u_top_regs`` go at the roots of the reset buffer trees (3 cells in place of 49, see
section 6), the electrical repair keeps the 10% margin (section 4), a second delay cell
follows the first at the both-trees synchroniser, and ``u_quad3``'s tap aims 0.2 ns after
the balance target; the status link's 69 cells and everything else of the second pass
stay. Its legalisation moved 536 cells, the detailed route ended with no marker after 19
iterations, the first antenna round took 59 nets to 3 and routed 19 trunk nets again in
whole, and the second took them to none (2 more trunk nets routed again in whole) and
ended the rounds. The finish and GDS followed, and five of the sign-off command's checks
ran on that layout (``signoff run --only routing,antenna,slack,electrical,clocks``);
every other check, ``make signoff`` and the project's flat checks have not run on it.

==============================  ==========================  ==========================
Check                           Second pass, ``make         Third pass, five checks
                                signoff``
==============================  ==========================  ==========================
Slack, both modes, every        setup -0.029 ns,            pass: setup +0.028 ns at
corner                          recovery -0.086 ns, shift   ss, hold and removal
                                removal -0.0135 ns at ss    +0.035 ns at worst (ff,
                                                            shift)
Antennas                        1 net                       none
Clocks (clock slew at tt)       pass on its figures, 114    pass, 119 ps
                                ps
Routing                         2 markers                   8 met3 spacing markers: 6
                                                            on ``clock_east_node_net``
                                                            at y 529 um and one each on
                                                            ``clock_east_1_net`` and
                                                            ``clock_trunk_1_net``
Slew over 0.5 ns at ss          21 pins                     36 pins, worst
                                                            ``scan_out[0]`` 0.586 ns
==============================  ==========================  ==========================

The slack and antenna checks fail in that run only on their pending rows, which then
described the second pass's misses. LVS and DRC were run on the layout too (``signoff run --only
drc,lvs``): LVS passes (12 items), and DRC finds 11 ``m3.2`` spacing markers at the
routing check's places (``clock_east_node_net`` along y 529 um between x 2,703 and 2,802
um, and the others). The project's flat checks ran on it as well (``make
check-flat-timing check-clock-skew check-forwarded-clocks``, with the five checks'
extraction): flat func setup misses by 0.198 ns at ss at one endpoint (``elem_slot``
into ``u_quad0``'s weight stage clock gate enable; -0.232 ns and 10 endpoints on the
second pass's layout), flat hold passes in both modes at ss and ff, flat skew is 0.814 ns
at ss (missed), 0.457 at tt and 0.308 at ff, insertion 5.242, 2.939 and 1.937 ns, and the
forwarded clocks pass (``conv_clk`` -0.112, -0.099 and -0.055 ns against its registers,
``modem_clk`` within 0.085 ns). The routing markers sit where the fifth rebuild's
did, on trunk nets that the stage routed again in whole at single width, so they do not
come from jogs between widths alone. The repository's flow is that of the third pass
from commit ``44dd0ec`` on, and the build folder that ``make`` reuses holds its layout.

9. Sign-off of the third pass
=============================

One ``make signoff THREADS=7 SIGNOFF_ARGS=--record`` ran on the third pass's layout in
its build folder, from a checkout of commit ``55124ae`` (whose stages are those of
``44dd0ec``): nothing was rebuilt, the sign-off command ran at both levels and every
project check after it. The quadrant gives SIGNOFF PASS (27 checks, ``record``
included). The top gives SIGNOFF OPEN, not signed off: 27 checks pass, and routing, DRC
and electrical fail on exactly the misses that their pending rows name. The make target
failed on two project checks, flat timing and clock skew; every other step passed.

==============================  ==========================================================
Check                           Third pass, ``make signoff``
==============================  ==========================================================
Quadrant                        SIGNOFF PASS, 27 checks
Top, sign-off command           SIGNOFF OPEN: 27 pass; open routing, DRC, electrical
Slack, both modes               setup +0.028 ns at ss (``elem_slot`` into ``u_quad0``),
                                hold and removal +0.035 ns at ff in shift
Routing                         8 met3 spacing markers on ``clock_east_node_net`` (6),
                                ``clock_east_1_net`` and ``clock_trunk_1_net``
DRC                             11 ``m3.2`` at the routing markers' places
Electrical                      36 data pins over 0.5 ns at ss on 8 nets, worst
                                ``scan_out[0]`` 0.586 ns
Antennas, LVS, clocks, IR, and  pass; IR drop 0.77% (13.8 mV), power 150.9 mW, clock slew
the rest                        119 ps at tt
Flat timing                     func setup -0.198 ns at ss (one endpoint, ``elem_slot``
                                into ``u_quad0``'s weight stage clock gate); func hold
                                +0.055 ns at ss and +0.045 ns at ff; shift setup +10.5 ns,
                                hold +0.147 ns at ss and +0.035 ns at ff
Clock insertion and skew        insertion 5.242, 2.939, 1.937 ns; skew 0.814 ns at ss
                                (missed), 0.457 at tt, 0.308 at ff
Forwarded clocks                ``conv_clk`` -0.112, -0.099, -0.055 ns; ``modem_clk``
                                -0.085, -0.073, -0.059 ns (both modes alike)
Scan shift, four-state reset,   pass (chains of 3,878 and 449 flops at the top, 1,004 and
floorplans, analog drop, cases  66 in the quadrant; quadrant 49.0% placed, 50.8% final;
                                VDDA and VSSA 0.0088%)
==============================  ==========================================================

The flat skew at ss is the late edge of ``u_quad0``'s weight registers (5.242 ns, with
the ECO's offset for ``elem_slot``) against the early edge of the crossbar's (4.241 ns,
with the 5% early derate), less 0.187 ns of common path to ``clock_centre``: the derates
alone set the two edges of one register 0.5 ns apart at this insertion.
