==============================
Top fourth rebuild, ECO stage
==============================

This record covers the ECO stage on the fourth rebuild's routed database (Top fourth
rebuild, layout, sections 3 and 4), with the flow of commits ``36db742`` to ``2a8cee4``,
and the sign-off of its result. The routing stage's database and everything before it are
unchanged from that record.

1. Changes to the stage
=======================

=====================================================  ========================================
Change                                                 Reason
=====================================================  ========================================
Every signal net taken up after the repairs and        ``DRT-1231`` on an untouched register's
routed again from its guide (``ref_clk``'s drawn       ``RESET_B`` in five attempts of the
wire kept); the trunk nets keep their double-width     incremental route (Top fourth rebuild,
rule for this route                                    layout, section 4)
The core clock mux's nets re-estimated after its       the extraction still held the mux's old
move (a star over the Manhattan distance, at the       141 fF detour, so the clock balance
mean of met2's and met3's wire values), put in         measured the old tree
place of their extracted nets in each corner's
parasitics, before the clock balance
Shift balance: a ``scan_clk`` probe with test_mode     65 shift hold misses, ring registers
at 1; the ring registers' root pads resized to the     launching 1.4 ns before the core
core registers' mean, each quadrant's ring tap to      synchronisers capture
its core registers
A ``dlygate4sd3_1`` in front of each reset             shift removal -0.396, -0.289 and -0.030
synchroniser's reset pins                              ns at ss (mode func has no hold check
                                                       on these paths)
Electrical repair (``repair_design``) on the           1,530 pins over 0.5 ns of slew at ss
extracted parasitics, with the pin buffers'
do-not-touch mark lifted around it
Trunk nets lose their rule before the antenna          ``GRT-0183`` (heap underflow) in the
rounds, wires kept                                     first round's global route
A round is kept only with no routing marker and        routing, DRC and LVS pass on the first
fewer antenna nets; trunk nets that a round            route and must not be traded for
shortens by more than 1% reject it                     antennas
=====================================================  ========================================

2. Runs
=======

Four runs of the stage from the same routed database, eight threads each. Each
detailed route of all signal nets ended with zero markers at its 17th iteration.

=============  ===========================================================================
Run            Outcome
=============  ===========================================================================
eco_top_10     Stopped in the first antenna round: ``repair_antennas``'s global route
               dropped the rule on ``clock_trunk_0_net`` for congestion and then stopped
               with ``GRT-0183`` (heap underflow) on ``clknet_3_7_0_clock_tap_4_net``. The
               trunk nets now lose their rule before the rounds, and a round whose repair
               stops is not kept.
eco_top_11     Round 1 (134 diodes) routed to zero markers with 5 nets left over the
               ratio; the stage then stopped in its shrink check, since the database's
               wire length reaches Tcl only as a handle (``_p_uint64_t``). The check now
               sums the trunk nets' segments, and a round is kept only with no routing
               marker.
eco_top_12     Stopped by hand once the trial sign-off below had read the first two
               runs' detailed route.
eco_top_13     The run inside ``make signoff`` (section 4).
=============  ===========================================================================

The trial sign-off (``signoff_top_5``): the detailed route of ``eco_top_11``, written before
its antenna rounds, was put through the finish stage and signed off in full in a worktree
of commit ``2a8cee4``. Its findings, each fixed in commit ``ccf21eb`` before ``eco_top_13``:

* ``ref_clk`` open and shorted: the detailed router had moved the drawn reference's last
  stretch over the PLL's pin from met3 to met2, into the PLL's met2 obstruction and off its
  met3 pin, and reported no marker (routing, LVS, parasitics and DRC's m3.6); the via
  beside the port left a 0.01 um notch against the port's corners (m3.2). The reference is
  now drawn again on every database that the stage writes, its port via inside the port.
* Setup -2.066 ns at ss from ``elem_slot`` into ``u_quad0`` (3 endpoints), and the worst
  slews (2.9 ns): the electrical repair had sized its new buffers on wire load models
  (``EST-0027``), since the session had extracted parasitics but no estimate, and hung
  159 fF on a ``clkbuf_1``. Changed nets are now estimated from placement, with the
  extraction read over the estimates, and setup is repaired after the electrical repair.
  In a trial of the repairs the worst slack at ``elem_slot`` then went from -0.091 to
  +0.010 ns and the pins over their slew limit from 1,528 to 125.
* Shift removal -0.017 ns at ss on ``ring_rst_n`` into ring registers (7 endpoints), through
  the reset stage's test bypass, and shift hold -0.106 ns at tt and -0.088 ns at ff into the
  setting link's replay acknowledge and request synchronisers. The ring reset's delay
  cell now sits on the whole net behind the port's buffer, and each ring-to-core
  synchroniser's first stage gets a delay cell.
* Passed there: clocks (both modes), crossings, IR drop, power (150.4 mW), macros,
  gate-level simulation, equivalence, mutants, coverage and the bench; func hold at every
  corner. The antenna check read the 76 nets of the route before the rounds.

3. Figures of the stage
=======================

From ``build/cyclades_bf/logs/eco.log`` of ``eco_top_13`` (commit ``ccf21eb``, inside
``make signoff``), at ss with the extracted parasitics and, for the mux's nets, the
estimate above:

* Mux move: core_clk at ``clock_trunk_0/A`` from 1.028 to 0.293 ns; mean of the regions'
  free registers from 6.110 ns to 5.028 ns.
* Clock balance: groups from 4.927 to 5.272 ns before, 4.927 to 5.144 ns after
  (10 delay elements resized).
* Shift: core registers at 5.698 ns; ring registers from 6.232 to 5.694 ns; each
  quadrant's ``ring_clk`` pin within 0.18 ns of its aim.
* Delay cells: one on the ring reset net behind its port buffer, one in front of each of
  the core and both-trees reset synchronisers, one in front of each of the four
  ring-to-core synchronisers' first stages.
* Electrical repair: pins over their transition limit at ss from 1,528 to 125 (332 cells
  resized, 54 buffers).
* Setup repair: one cell resized, worst setup from -0.021 to +0.010 ns at ``elem_slot``
  (``RSZ-0062``: the 0.05 ns margin was not reached). Hold repair: 7 buffers, worst hold
  from +0.020 to +0.050 ns.
* 416 cells new, resized or moved, legalised with at most 168 um of displacement.
* Detailed route of all 62,024 signal nets: it did not converge to zero within its 24
  iterations and left one met2 spacing marker between the mux's select net and the
  corner of the PLL zone's routing obstruction at (220.24, 523.80) um, next to the mux's
  new place. The first two runs, before the delay cells and the placement estimates,
  had routed to zero markers at the 17th iteration.
* Antennas: 74 nets over the ratio before the rounds. Round 1 (144 diodes) left one
  marker and 3 nets over the ratio, and its incremental route took ``clock_trunk_0_net``
  from 3,199.6 to 2,268.4 um of wire. The stage's shrink rule rejected the round, so the
  result is the database before the rounds (``6_2_eco_timing.odb``). Whether that
  shorter route was whole was not checked; the shrink rule cannot tell a cut net from a
  shorter route.

4. Sign-off
===========

``make signoff SIGNOFF_ARGS=--record`` at commit ``ccf21eb`` ran the quadrant's sign-off
(layout unchanged since release 1.0), the ECO above, the finish stage and GDS, the top's
sign-off and the project's own checks, one after the other
(``build/signoff/*/report.json``, ``build/flat/reports/``).

========================  ===================================================================
Step                      Result
========================  ===================================================================
``bf_quadrant``           SIGNOFF PASS, 27 checks
``cyclades_bf``           SIGNOFF FAIL, 22 passed. DRC, LVS, parasitics and clocks failed
                          only on pending rows with no miss left under them. Open: routing
                          (1 marker, section 3), antenna (74 nets), slack (setup -0.201 ns
                          at ss, ``elem_slot`` into ``u_quad0``, 1 endpoint), electrical
                          (slew over 0.5 ns on 143 pins at ss, 6 at tt, 3 at ff; worst
                          ``place28404/A`` 1.282 ns). Hold and removal pass in both modes at
                          every corner (worst +0.005 ns); IR drop 0.770% at 150.5 mW
flat timing               func setup -0.497 ns at ss (``elem_slot`` into the quadrants' clock
                          gate enables, 6 endpoints); shift hold -0.060 ns at ff (the
                          quadrants' mute-link synchronisers, 5 endpoints); func hold, shift
                          setup and every reset item pass
clock skew                insertion 5.676 ns at ss, 3.140 at tt, 2.042 at ff (pass); skew
                          1.139 ns at ss (fail), 0.625 at tt, 0.397 at ff
forwarded clocks          ``conv_clk`` +0.242 ns at ss in both modes (fail), +0.139 at tt,
                          +0.109 at ff; ``modem_clk`` within 0.078 ns
forwarded cases           failed: the bad-input case passed (below)
scan shift, reset,        pass: every chain of both levels, the four-state reset, the
floorplans, analog IR     quadrant's windows, the top's south strip and clock layers, VDDA
                          and VSSA at 0.0088%
========================  ===================================================================

The forwarded clock case put its delay cell ahead of ``conv_clk`` by renaming the port's
driver connection, but this netlist drives the port through an ``assign``, so the cell
became a second driver and the check passed (+0.200 ns). The case now edits the assign as
well; run alone afterwards it fails at +1.132 ns, as it should.

Against the routing stage's layout signed off without an ECO (Top fourth rebuild,
layout, section 5): routing, DRC and LVS stay clean but for the one marker; shift hold
and removal go from -0.709 and -0.396 ns to passing; slew from 1,530 pins to 143; the
mean core arrival from 6.12 ns at ss to 5.09 and 5.21 ns at the two forwarded clocks' registers; antennas from 100 nets to 74; and
func setup from +0.203 ns to -0.201 ns on the one ``elem_slot`` path.

The pending list was then brought up to date (rows for DRC, LVS, parasitics and clocks
taken out, the open rows given this run's figures), and the top's sign-off was run again
on the same layout into a separate folder: SIGNOFF OPEN, 27 checks passed, open on
routing, antenna, slack and electrical with the figures above, record passing against
``runs/signoff.csv``.

5. Second pass of the stage
===========================

Commit ``7e5d118`` changed the stage after the findings of section 4; the routing stage's
database is the same.

=====================================================  ========================================
Change                                                 Reason
=====================================================  ========================================
The core clock mux stands two rows above the trunk     the one routing marker of section 3:
buffer's row; the select's buffer moves beside it      the select net came back round the PLL
and takes ``test_mode`` from the net behind the        zone from the clock and reset unit's
port's first buffer, north of the zone                 cells south of it (118 fF, 0.93 ns of
                                                       slew at the mux's select) and turned
                                                       west at the zone's corner
Each net of at most three pins routed over 500 um      the worst slews of section 4 are on
and over 2.5 times its half perimeter is marked for    nets that detour round the steering
the incremental global route (a pin taken off and      SRAM of beam 0 (2,543 um routed for
put back)                                              553 um between the pins)
``conv_clk``'s pads resized to the element capture     forwarded clock check +0.242 ns at ss;
registers (quadrant pins plus the routed quadrant's    finer steps (the single-drive delay
capture latency), with the single-drive delay cells    cells) since no step of the common list
as extra steps                                         came nearer a target 0.17 ns earlier
A ``buf_16`` halfway between the last buffer and       setup -0.201 ns at ``elem_slot``; the
each quadrant's ``elem_slot`` pin that lies over       stage's setup repair cannot time the
600 um from it                                         path (its launch clock mixes corners)
Antenna rounds judged by a connectivity test of the    the length rule refused a round that
trunk nets and ``ref_clk`` (``flow/net_pieces.tcl``)   cleared 71 of 74 nets for a trunk net
in place of the length rule, and against the first     that came out shorter; a shorter route
route's marker count rather than zero                  is no sign of a cut
=====================================================  ========================================

The connectivity test joins the wire's segments, vias and pin shapes of a net on each
layer and counts the pieces that its pins fall into. Its case
(``tests/cases/net_pieces_moved_load``, ``make check-net-pieces-cases``) reads every trunk
net of the ECO's database as one piece, then finds two pieces after one load of
``clock_west_1_net`` moves 40 um and after ``clock_trunk_0_net`` loses its wire.

Runs, eight threads each, from the same routed database:

=============  ===========================================================================
Run            Outcome
=============  ===========================================================================
eco_top_14     Stopped by hand during its detailed route, to add the ``elem_slot``
               repeater before the route.
eco_top_15     The run of ``make eco-top`` at ``7e5d118``, signed off below.
=============  ===========================================================================

Figures of ``eco_top_15`` (``build/cyclades_bf/logs/eco.log``), at ss with the extracted
parasitics:

* Mux and select: the select net estimated at 0.75 fF after the move (it had 118 fF
  extracted); ``clock_trunk_0/A`` at 0.300 ns.
* The five nets marked as detoured were routed again by the incremental global route
  along the same path: ``net2653`` has 2,545 um of wire in the result (2,543 before).
* Clock balance as in section 3 (10 delay elements); ``conv_clk``'s buffer output from
  5.330 to 5.160 ns, on the capture registers' 5.160 ns; shift balance as before (17
  delay elements in all).
* Repeaters: one ``buf_16`` between ``wire3352`` and ``u_quad0/elem_slot`` (1,634 um apart)
  and one between ``wire3359`` and ``u_quad3/elem_slot`` (1,442 um).
* Electrical repair: 1,527 to 125 pins over their limit (332 cells resized, 53 buffers).
  Setup repair: no violation on the stage's estimates. Hold repair: 7 buffers, worst
  hold from +0.020 to +0.050 ns. 419 cells new, resized or moved.
* Detailed route of all 62,015 signal nets: no marker, within the 24-iteration cap.
* Antennas: 64 nets over the ratio before the rounds. Round 1 (130 diodes) left 3 nets
  over the ratio and one met1 short at (228.69, 527.10) um beside the PLL zone's north-east
  corner, between ``net12869`` and a clock net of ``u_top_regs``; its route had also taken
  up the drawn ``ref_clk``, which the connectivity test then read in two pieces. The round
  was not kept and the stage ended, so the result is the detailed route before the rounds
  (``6_2_eco_timing.odb``). The stage draws the reference again before it writes a
  database, but judged the round before that drawing.

``make signoff SIGNOFF_ARGS=--record`` at ``7e5d118`` (``signoff_top_8``):

========================  ===================================================================
Step                      Result
========================  ===================================================================
``bf_quadrant``           SIGNOFF PASS, 27 checks
``cyclades_bf``           SIGNOFF FAIL, 26 passed. Routing passes (no marker, no open, no
                          short) and failed only on its pending row, which no longer had a
                          miss under it. Open: antenna (64 nets), slack (setup -0.067 ns at
                          ss, ``elem_slot`` into ``u_quad0``, 1 endpoint), electrical (slew
                          over 0.5 ns on 150 pins at ss, 4 at tt, 3 at ff). Hold and removal
                          pass in both modes at every corner (worst +0.012 ns); DRC, LVS,
                          clocks, IR drop and power (150.47 mW) pass
flat timing               func setup -0.376 ns at ss (``elem_slot`` into the clock gate
                          enables of ``u_quad0`` and ``u_quad3``, 4 endpoints); shift hold
                          -0.082 ns at ff (the quadrants' mute-link synchronisers, 5
                          endpoints); func hold, shift setup and every reset item pass
clock skew                insertion 5.707 ns at ss, 3.152 at tt, 2.046 at ff (pass); skew
                          1.143 ns at ss (fail), 0.623 at tt, 0.394 at ff
forwarded clocks          pass at every corner in both modes: ``conv_clk`` +0.075 ns at ss,
                          +0.125 at tt, +0.101 at ff; ``modem_clk`` -0.075, -0.067, -0.055
scan shift, reset,        pass, as in section 4; the forwarded clock case fails at
floorplans, cases,        +0.965 ns, the floorplan case at 54.8%, and the connectivity case
analog IR                 finds both opens, as they should
========================  ===================================================================

Against section 4: routing from one marker to none, forwarded clocks from a miss at ss
to passing everywhere, setup at ``elem_slot`` from -0.201 to -0.067 ns and flat from -0.497
to -0.376 ns, antennas from 74 to 64 nets; slew from 143 to 150 pins at ss (from 6 to 4 at
tt), and flat shift hold at ff from -0.060 to -0.082 ns.

Causes of what stays open, from the reports of this run:

* Antennas: the one round was refused for a short and for a ``ref_clk`` that the stage
  would have drawn again before writing. The next change judges a round after that
  drawing, and goes on to the next round after one that is not kept.
* ``elem_slot``: the quadrant's own path from its ``elem_slot`` pin to the weight
  stage's clock gate enables takes 3.34 ns of the period at ss (the quadrant view's setup
  time), 1.446 ns of it in a ``dlygate4sd3_1`` that the quadrant's hold repair put behind
  the pin (``u_quad0/hold738`` in the flat path), and the top's path to ``u_quad0``
  crosses 1,634 um of the south strip on met1 to met3. The quadrant's element budget
  (5.0 ns) takes each element pin to lie straight below its quadrant pin, which holds
  for ``elem_data`` but not for the shared ``elem_slot`` and ``elem_valid`` pins (review
  row W14). The halfway repeater and the earlier ``conv_clk`` took 0.134 ns off the
  miss; the fix is a budget for the two shared pins from their real runs, and the
  quadrant closed again against it.
* Slew: 122 of the 150 pins at ss are clock buffer pins and antenna diodes on tree nets
  that the tree stage loaded with 330 to 400 fF per ``clkbuf_16`` on placement estimates;
  the ECO changes no clock net's loads. The worst three data pins are the detoured nets
  above, which the global route, asked again, routed the same way round the steering
  SRAM rather than along the rows between the PLL zone and the SRAM row; why it avoids
  those rows (their congestion was not read) is not yet known.
* Flat skew at ss: the detector's registers (earliest, 4.376 ns early arrival) against
  the channel buffer's read registers (latest, 5.707 ns late arrival), with 0.188 ns of
  common path credited at ``clock_centre``.
* Flat shift hold at ff: the ECO aims each quadrant's ``ring_clk`` pin so that the mean
  ring register meets the mean core register, which puts it 0.09 ns at ss ahead of the
  ``clk`` pin (from the quadrant view's tree paths), while the quadrant's own shift
  constraints time both pins on one edge. This is reasoned from the aim, not measured
  path by path.

With the pending list brought up to date (the routing and forwarded clock rows taken out,
the other rows given this run's figures), the top's routing, antenna, slack and electrical
checks were run again on the same layout into a separate folder (``signoff_top_9``,
``signoff run --only routing,antenna,slack,electrical``): routing passes, and antenna,
slack and electrical stay open with the figures above (SIGNOFF PARTIAL, since the other
checks were not run there).

6. Trial of the next round logic
================================

After ``make signoff`` at ``7e5d118``, the stage was run once more by ``make eco-top`` in a
separate worktree with its own copy of the build folder (``eco_top_16``, commit
``86fdc4f`` there, eight threads, the same routed database). It differs from ``7e5d118``
in two points: each antenna round is judged after ``ref_clk`` is drawn again and a round
that is not kept no longer ends the rounds (taken into the flow by commit ``653ed81``),
and ``elem_slot`` gets one ``buf_16`` for every 600 um instead of one halfway (not taken
into the flow). Its layout was not finished or signed off.

* With two repeaters on each of the two long ``elem_slot`` runs, the stage's own setup
  estimate at ``u_quad0/elem_slot`` read -0.245 ns, where one repeater had read no
  violation; the estimate mixes corners on this path, but the chain was not kept.
* Detailed route: no marker; 73 nets over the antenna ratio before the rounds.
* Round 1 (144 diodes): no marker, 3 nets over the ratio, every trunk net and
  ``ref_clk`` in one piece: kept.
* Round 2 (25 diodes): no marker, 1 net over the ratio: kept.
* Round 3 (11 diodes): no marker, no net over the ratio: kept; the stage's result is
  ``6_2_eco_round_3.odb``. The whole stage took 1 h 46 min (``make eco-top`` started at
  16:42, ended at 18:28).

Its layout was then finished, streamed and signed off in the worktree
(``signoff_trial_16``, ``signoff run`` without a record, with this section's pending
list), to see what the rounds cost:

* Antenna: no net over the ratio (the check failed only on its pending row).
* Routing: one met3 spacing marker on ``ring_trunk_2_net`` at (2353.82, 414.89) um. The
  rounds route the trunk nets again without their double-width rule, and the router's
  own checker reported no marker there.
* Slack: setup -0.261 ns at ``elem_slot`` into ``u_quad0`` (2 endpoints), worse than the
  one repeater's -0.067 ns, as the stage's estimate had shown; shift hold -0.099 ns at tt
  (33 endpoints) and -0.088 ns at ff (58 endpoints) from the command link's ring
  registers into its core registers, which passed (+0.012 ns at worst) before the
  rounds. The rounds route the clock trunks again after the clock balance, without
  their rule, which moves the arrivals that the balance set; the hold paths were not
  read one by one.
* Electrical: slew over 0.5 ns on 171 pins at ss, 11 at tt, 10 at ff, among them new
  antenna diodes (``ANTENNA_8893/DIODE`` 1.126 ns at ss).
* DRC: two m3.2 spacing markers at the same spot of ``ring_trunk_2_net``. LVS passed
  12 of its 13 items; the thirteenth, and the levels and record checks (power 106.52 mW
  against 150.47 recorded), failed because the worktree's build folder held no sign-off
  of the quadrant, whose power and clean LVS the top's run reads from it, not on the
  layout.

So the round logic clears the antennas, but, as the rounds stand, at the price of a
routing marker and shift hold misses. The next step keeps the trunk nets' wires
through the rounds, or balances the clock and repairs hold again after them.

A first attempt at this trial, a script that read the stage's written database in a
fresh session and ran only the rounds, was stopped by hand: its copy of the stage also
ran the first detailed route again, which stopped twice on ``DRT-1231`` (pins without
access points on registers that no change came near) and took up 127 nets around them.
A stage of its own for the rounds would meet the same error, so the rounds stay in the
ECO's session.
