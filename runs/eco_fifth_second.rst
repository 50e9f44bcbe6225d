====================================
Second ECO pass on the fifth rebuild
====================================

The fifth rebuild's top left routing, DRC, antennas, setup, shift hold and removal,
slew and clock slew open (Fifth rebuild, both levels, sections 7 to 9). Each of those
misses has its cause in the ECO stage or can be mended there, so the ECO stage was
changed (commits ``2897b09`` to ``9d1ddb6``) and run again on the fifth rebuild's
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
A delay cell at the root of each buffer tree that      Shift removal -0.444 ns at ss (36
drives a reset pin of ``u_top_regs`` (the nets         endpoints): registers behind the ring
``top_rst_n``, ``both_rst_n`` and                      tree's clock gates, clocked up to 0.96 ns
``ring_sync_rst_n``)                                   after the mean ``scan_clk`` arrival; func
                                                       recovery has 4.2 ns or more at ss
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

Three runs of the stage were started on the same routed database. The first two were
stopped in their detailed route; the table gives what each changed and why it stopped.
Three earlier starts (commits ``2897b09``, ``4ad65c1`` and ``b66253c``) ended within
minutes on errors of the new script lines (a pattern that missed the database's escaped
names, and a '$' that the estimated parasitics did not escape) and are not counted.

===========  ============================================  ==========================================
Commit       Content beyond the changes above              Outcome
===========  ============================================  ==========================================
``e79128d``  A diode beside each load of a trunk net       Stopped after 14 iterations of the
             ahead of the detailed route (30 diodes); a    detailed route at 227 markers (section 3)
             delay cell in front of each of the 52
             buffers that drive ``u_top_regs``'s reset
             pins and each of the status link's 69
             ``ring_value`` data pins; electrical repair
             margin 25%
``48f4828``  As ``e79128d`` without the trunk diodes       Detailed route at 139 markers from its
                                                           14th iteration on, 8 to 10 minutes an
                                                           iteration (section 4)
``9d1ddb6``  Reset cells at the three tree roots, none on  See section 5
             ``ring_value``, electrical repair margin 10%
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

The second run, without the trunk diodes, stalled too: 139 markers from its 14th
iteration on. Its log shows where its changes differ from the fifth rebuild's ECO. The
electrical repair at a 25% margin resized 1,555 cells and added 228 buffers (333 and 70
at 10%), and the legalisation of all new, resized and moved cells then moved 1,961 cells
(444 in the fifth rebuild's ECO), among them 795 placement buffers and 228 long-wire
buffers; the delay cells added here were 149. The third run keeps the 10% margin and
puts the reset delay cells at the three tree roots (3 cells in place of 49 in that run)
with none on the status link's data pins, which leaves that miss (-0.072 ns at ff in
shift) open.
