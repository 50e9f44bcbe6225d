=========================
Seventh rebuild, the top
=========================

The top was laid out again from placement, with the RTL, constraints and quadrant of the
sixth rebuild, to mend the misses of that rebuild's sign-off (Sixth rebuild, section 8).
The quadrant's layout and views are those of the sixth rebuild's second build, unchanged.
The run used one build folder on eight threads: placement to detailed routing at
``eb8953d``, the ECO stages from ``3fbb1a4``, and the slew stage again at ``e922093`` on a
copy of that folder (section 6). Figures below are from the stages' own
reports and logs of that build and from the sign-off runs named.

1. Causes and changes
=====================

=====================================================  ==========================================
Change                                                 Cause
=====================================================  ==========================================
Placement: the repair buffers on ``elem_valid`` and    The placed design read -0.416 ns at ss into
``elem_slot`` are taken out and each side is built     the outer quadrants, where the quadrant's
as two ``buf_16`` repeaters, one beside the port and   view asks 3.35 ns of setup; the repair's
one at the inner quadrant's pin driving the outer      buffer chains wandered along the band.
quadrant's; setup repair runs to a 0.55 ns margin      The plan asks +0.5 ns before routing
(``flow/cyclades_bf/place_repair.tcl``)
ECO stage: a leaf buffer for each register or SRAM     The twin drivers took a net's far loads
clock pin on a clock net that also feeds tree          with no leaf buffer, so those registers
buffers or gates, after the twins                      sat one buffer stage early (flat skew
                                                       1.035 ns) and one clock pin saw 185 ps at
                                                       tt
ECO stage: delay cells on every ring-to-core data      Hold in mode shift was repaired on the
pin of the setting, command and status links and the   status link's ``ring_value`` alone; the
quadrants' ring inputs                                 command link's ``core_data`` missed by
                                                       0.048 ns at ff
Final ECO stage: each antenna round's database is      The round put 33 to 44 diodes on nets
extracted and its nets over the slew limit counted;    that the slew repair had sized, and kept
between rounds with as many antennas, the one with     results by markers, antennas and open
fewer such nets is kept. A slow net driven by a clock  trunk nets only (0.862 ns at ss). A
buffer of drive 8 or 16 gets a ``buf_16`` halfway,     ``buf_8`` beside a clock buffer of drive
not a ``buf_8`` beside its driver                      8 or 16 drives the same wire weaker
New slew stage after the marker stage                  A net over the limit on the routed
(``flow/cyclades_bf/eco_slew.tcl``): nets over         extraction had no later repair
0.49 ns at ss on extraction get a larger driver,
kept only with no marker, no new antenna and no
open trunk net; from ``e922093`` clock tree nets,
with repeaters, and antenna pins too (section 6)
Final ECO stage's clock balance: a trial may not take  A quicker master for one late register
a branch's earliest register under the floor, and      took its 96-pin branch 0.29 ns under the
the earliest registers' pass repeats until it          floor; a slowed leaf moved its untouched
changes nothing                                        siblings earlier after they were visited
=====================================================  ==========================================

2. Placement to detailed routing
================================

=====================================  ================  ================
Figure                                 Sixth rebuild     Seventh rebuild
=====================================  ================  ================
Placement, setup after repair (ss)     -0.416 ns         +0.513 ns
Tree stage, setup (ss, estimate)       -0.459 ns         -0.203 ns
Global route overflow                  0                 0
Setup after global route, ss           -0.055 ns         -0.066 ns
Hold after global route, ff            +0.043 ns         +0.057 ns
Cells after global route               95,250            95,290
Routing: markers, nets over antenna    0, 78             0, 94
=====================================  ================  ================

The placement repair's log::

    place_repair: elem_valid west: buf_16 at x 2161.3 (port, feeding u_quad1 at 1604.4) and at 1604.4 (driving u_quad0 at 554.5 um)
    place_repair: elem_slot east: buf_16 at x 2186.2 (port, feeding u_quad2 at 2674.6) and at 2674.6 (driving u_quad3 at 3724.5 um)

Global routing used 38% of met1, 29% of met2, 33% of met3, 6% of met4 and 21% of met5.
After it, the two paths short of setup run from ``u_crossbar``'s ``az_signs`` to
``channel_az`` and from ``elem_slot`` into ``u_quad0`` (-0.051 ns). Detailed routing took
23 minutes.

3. ECO stages
=============

ECO stage (``6_2_eco.odb``). Six clock buffers were twinned for slew, and two registers
that hung on upper tree nets got leaf buffers of their own::

    eco: clock_leaf_eco_1 (clkbuf_4) takes 1 register clock pins off clock_twin_eco_6_net, beside 5 tree buffers and gates: u_chbuf1/read_data1[1]$_DFF_P_
    eco: clock_leaf_eco_2 (clkbuf_4) takes 1 register clock pins off clock_twin_eco_5_net, beside 2 tree buffers and gates: u_track/u_detector/power_bytes[68]$_DFF_PN0_

Delay cells (``dlygate4sd3_1``) went in front of every ring-to-core data pin: 69
``ring_value`` pins of the status link, 32 ``core_data`` and 3 ``core_index`` pins of the
setting link, 43 ``core_data`` and 1 ``core_index`` pin of the command link and 9 of
``u_quad0``'s ring inputs, and in front of the links' synchronisers. The electrical
repair took 2,017 pins over their transition limit at ss to 22 on the stage's estimate;
681 cells were new, resized or moved, the detailed route of 61,939 nets left 0 markers
and 73 nets over the antenna ratio, and three antenna rounds left 0.

Final ECO stage (``6_3_eco_final.odb``). On its extraction it sized 141 weak buffers in
place and put 28 repeaters on 36 nets over 0.49 ns at ss, took ``u_quad3``'s clock pad to
``clkbuf_2`` (its clock pin from 3.444 to 3.300 ns at ss, aim 3.266 ns) and ran the
clock balance by extremes. Setup read -0.162 ns at ss and hold +0.061 ns at ff on the
extraction and estimates before its route. Its detailed route of 63,153 nets left 0
markers. The antenna rounds, each judged on its own extraction:

========================  ========  ===============  =======================
Database                  Markers   Antenna nets     Nets over 0.5 ns at ss
========================  ========  ===============  =======================
Before the rounds         0         39               2
Round 1                   0         2                3
Round 2 (not kept)        0         2                3
Round 3 (kept)            0         1                3
========================  ========  ===============  =======================

The marker stage found no marker and wrote the database unchanged. The slew stage read
five nets over its aim of 0.49 ns at ss on its extraction (``net26571`` 0.522 ns, a
``buf_2`` repeater with the round's diodes; ``_09288_``, ``_18258_``, ``_35927_``,
``_07742_``), sized their drivers (``buf_2`` to ``buf_4``, ``nor2_4`` to ``nor2_8``,
``a21oi_1`` to ``a21oi_2``, ``xor2_1`` to ``xor2_2``, ``nor2_1`` to ``nor2_2``) and
routed 15 nets again::

    eco_slew: the route left 0 markers, 1 nets over the antenna ratio (from 1) and 0 open trunk nets
    eco_slew: 0 signal nets over 0.500 ns at ss on the extraction of the result; setup -0.128 ns at ss, hold 0.064 ns at ff

The net left over the antenna ratio is ``net26601`` (the input of ``place26600``, a
``buf_4``), at a side-area ratio of 555 against 400.

4. Clock balance by extremes
============================

The balance (``flow/cyclades_bf/eco_skew.tcl``) reads the top's registers on the
stage's extraction at ss and keeps a master change only where setup at ss, hold at ff
and the clock slew ceilings hold. Three forms were run on this layout's ECO database
and extraction:

==========================================  ===========================  ===============
Form                                        Top registers at ss (ns)     Pins under the
                                                                         floor
==========================================  ===========================  ===============
Before the balance                          4.289 to 4.899               
Trial refused where the branch's earliest   4.461 to 4.815 (window       55
register goes under the floor; earliest     4.497 to 4.721)
registers' pass repeated until it changes
nothing (the stage as run, four passes)
As above, with the leaves of one parent     4.437 to 4.815               114
under the floor also tried together on one
master (what-if, not kept; branch
``skew-group``, ``84fbfc3``)
==========================================  ===========================  ===============

The earliest registers left (``u_track/sram_write_data``, ``u_core_regs/table_write_data``
and the command link's ``core_data``, 4.461 to 4.48 ns) hang on five leaves of
``clock_twin_eco_2``, a twin under ``clock_tap_0``. A slower master for one of them takes
load off the twin's net and moves the other four earlier, past the trial's tolerance,
and the twin itself cannot go from ``clkbuf_8`` to ``clkbuf_4`` within the slew ceiling;
a slower ``clock_tap_0`` (291 pins) takes setup at ss from -0.162 to -0.306 ns on the
estimate. The latest, ``u_chbuf1``'s read data registers at 4.822 ns, have no quicker
master on their path. The first two forms, run as what-ifs on the new ECO stage's
database built from the sixth rebuild's routed top, gave 4.504 to 4.777 ns (two passes)
and 4.517 to 4.776 ns (passes repeated).

5. First sign-off, at ``3fbb1a4``
=================================

``make signoff`` with ``--record`` ran on this build at ``3fbb1a4``. The quadrant gave
SIGNOFF PASS, 27 checks, with the sixth rebuild's figures. The top gave SIGNOFF FAIL, 26
checks passed: setup +0.139 ns at ss, hold +0.065 ns, 151.7 mW. Every project check
passed, among them:

==================================  =============================================
Check                               Result
==================================  =============================================
``make check-flat-timing``          PASS in both modes at ss and ff
``make check-clock-skew``           PASS: skew 0.688 ns at ss (late
                                    ``u_quad2/u_weights/active[78]``, early
                                    ``u_quad1``'s shadow weight registers, 0.192 ns
                                    credited), 0.390 ns at tt, 0.273 ns at ff;
                                    insertion 5.242, 2.923 and 1.915 ns
==================================  =============================================

The top's misses::

    fail nets: 1 nets break an antenna rule: net26601 on met1 at place26600/A (ratio 555.16, at most 400.00)
    fail slew/func/ss_100C_1v60: 8 pins over; worst clkbuf_leaf_14_clock_tap_4_net/A 0.6096 ns (at most 0.5), ANTENNA_8980/DIODE 0.6093 ns (at most 0.5)
    fail pending/hold/shift/*: nothing fails under the pending row cyclades_bf:slack:hold/shift/*: remove the row
    fail pending/slew/*/tt_025C_1v80: nothing fails under the pending row cyclades_bf:clocks:slew/*/tt_025C_1v80: remove the row

and the same slew item in mode shift, read OPEN under the sixth rebuild's pending row.
Hold in mode shift and the clock pins' slew at tt were mended, so their rows went. The
eight slew pins lie on two upper nets of ``clock_tap_4``'s branch:
``clknet_3_7__leaf_clock_tap_4_net`` (0.610 ns at ``clkbuf_leaf_14``'s input and its
diode) and ``clock_twin_eco_3_net`` (0.518 to 0.536 ns at ``clkbuf_leaf_15``, 20, 21 and
22, its diode and its driver). Each drives leaves within 60 um of its driver and one far
leaf beside ``u_chbuf1``'s read data registers, reached through about 1,240 um of guides:
west along the band to the channel beside ``u_chbuf1``'s SRAM, up it on met2 and back
east on met1 above the SRAM. The slew stage judged signal nets only.

6. Slew stage, second run, at ``e922093``
=========================================

The slew stage now takes clock tree nets (the trunk excepted) and gate pins over the
antenna ratio. On the same input database:

* both clock nets' drivers were tried as ``buf_16``; the far end moved by 1 ps (0.607
  ns), so each net's two far loads (its far leaf and its diode) went onto a
  ``clkbuf_16`` at the halfway point of its guide path, in the channel::

      eco_slew: clock_slew_eco_0 (clkbuf_16) at 2265.50 715.36 um for 2 far loads of clknet_3_7__leaf_clock_tap_4_net
      eco_slew: clock_slew_eco_1 (clkbuf_16) at 2259.06 854.08 um for 2 far loads of clock_twin_eco_3_net

* ``place26600`` went from ``buf_4`` to ``buf_8`` (6.4 um east and one row up, the nearest free
  slot) for the antenna on its input;
* the five signal nets of section 3 were sized as before.

The route of the 20 nets left 0 markers and one net over the antenna ratio, the input
of ``clock_slew_eco_1`` (737.6 against 400), which took the long wire; one antenna
round left 0 markers and 0 nets over the ratio, and the result's extraction reads no
signal or clock net over 0.5 ns at ss (setup -0.128 ns at ss and hold +0.064 ns at ff
on it).

7. Sign-off at ``e922093``
==========================

``make signoff`` with ``--record`` ran on this build at ``e922093``, from the slew
stage's new database on: it failed on ``check-clock-skew`` alone.

Quadrant: SIGNOFF PASS, 27 checks, with the sixth rebuild's figures.

Top: SIGNOFF PASS, 30 checks: setup +0.140 ns at ss, hold +0.065 ns, no pin over the
slew limit in either mode, clock slew 102.84 ps at tt, 151.7 mW, IR drop 0.77% (13.9
mV), DRC, LVS, antennas, routing, crossings, equivalence, gate-level and bench.

==================================  =============================================
Check                               Result
==================================  =============================================
``make check-flat-timing``          PASS: func setup +0.140 ns at ss, func hold
                                    +0.058 ns at ff, shift hold +0.039 ns at ff
``make check-clock-skew``           FAIL at ss: 0.852 ns (late
                                    ``u_chbuf1/read_data1[18]`` at 5.391 ns, early
                                    ``u_quad1``'s shadow weight registers, 0.192 ns
                                    credited); tt 0.505 ns and ff 0.323 ns pass,
                                    insertion 5.391, 3.027 and 1.967 ns
``make check-forwarded-clocks``     PASS: ``conv_clk`` -0.105 ns at ss, -0.092 tt,
                                    -0.040 ff; ``modem_clk`` -0.130, -0.100, -0.075
``make check-scan-shift-final``     PASS
``make check-reset-x``              PASS
``make check-floorplan-top``        PASS, keep-out among its items (850,896 wire
                                    shapes of 63,739 nets judged)
``make check-analog-ir``            PASS: VDDA and VSSA 0.0088%
Other steps                         PASS (abstract comparison, floorplan checks
                                    and their bad cases, forwarded and net-piece
                                    cases)
==================================  =============================================

The two clock repeaters put one buffer stage on the way to ``u_chbuf1``'s read data
registers, the top's latest before them, and took them 0.15 ns past the quadrants'
latest (5.242 ns at ss on the layout of section 5). The skew therefore went from
0.688 ns (section 5) to 0.852 ns, over the 0.748 ns of release 1.3. Neither layout
meets every target: the one of section 5 breaks the slew limit on two clock nets and
the antenna rule on one net, this one the skew limit. The repeaters are needed while
each far leaf hangs at the end of about 1,240 um of route; a repeater that takes the
place of a tree level (fed from the nets' common parent, ``clknet_2_3_0_clock_tap_4_net``)
or a far leaf fed from a branch that reaches the SRAM's north side would keep the stage
count. The first was tried (section 8); the second has not been.

CI (``.ci/run``) passed at ``e922093`` from an empty build folder with an empty HOME in
15 min 53 s on six threads.

8. Slew stage with one repeater fed from the common parent (not kept)
=====================================================================

Both slow clock nets are fed by ``clknet_2_3_0_clock_tap_4_net``. A form of the slew
stage (branch ``repeater-level``, ``d49ce95``) put their four far loads on one
``clkbuf_16`` in the channel (2265.5, 786.1 um), fed from that net, so that it takes the
place of the two drivers on the far registers' path and keeps their stage count: setup
-0.129 ns at ss and hold +0.060 ns at ff on the session's estimate, 0.070 ns of slew on
the new net's estimate. Run on a copy of the build folder, its route of the 20 nets
left one met2 spacing marker at the PLL zone's north-east corner::

    violation type: Metal Spacing
        srcs: net:net28695 net:net25753
        bbox = (220.8700, 524.1800) - (220.9000, 524.2900) on Layer met2

and a second run of the router left two at the same place, so the stage wrote its
input database unchanged, and no sign-off ran on it. Neither net was taken up; the
sized ``nor2_8`` on ``_09288_`` stands 11 um from that corner. The form is not merged.

9. Second build from an empty folder (not finished)
===================================================

The build folder was laid anew and empty, and ``make`` rebuilt both levels from the RTL
at ``77c81df`` on eight threads, with the ECO stage's fix below from ``3f4d986``. The
figures are from the stages' own reports and logs of that build. No sign-off has run on
it.

* Quadrant: every stage ran again; the routing stage ended with 0 markers and the
  sizing stage sized 22 cells, as on the sixth rebuild.
* Top placement and tree stage: the same figures as the first build (placed setup
  +0.513 ns at ss, 3,023,039 um2; the same element bus repeaters at 2161.3, 1604.4,
  2186.2 and 2674.6 um; tree stage -0.203 ns at ss, 3,045,782 um2).
* Global routing differs from the first build: setup -0.051 ns at ss (first build
  -0.066), hold +0.057 ns at ff, 95,355 cells (95,290), overflow 0 (38% of met1, 29% of
  met2, 33% of met3, 6% of met4, 21% of met5). The layout from here on is therefore a
  new one, not the first build's.
* Detailed routing left 19 markers after its 24 iterations, every one at the PLL
  zone's north-east corner (met1 to met3, x 219.1 to 225.6 um, y 523.3 to 529.5 um),
  and 84 nets over the antenna ratio.
* The ECO stage at ``77c81df`` stopped in its first incremental global route::

      [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_west_node_net
      [ERROR GRT-0183] Net net28514: heap underflow during 3D maze routing.

  The stage took the trunk nets' double-width rule off only before its antenna
  rounds, where the same error had been met; from ``3f4d986`` the rule comes off before
  the repair. Run again: 676 cells new, resized or moved, 1,898 pins over their
  transition limit at ss before the electrical repair and 39 after on the stage's
  estimate, and the route of 61,942 nets left 2 markers, again at the zone's corner
  (``_09371_`` against the zone's met1 obstruction at 220.04, 523.80 um), and 56 nets
  over the antenna ratio before the rounds. Round 1 left 3 markers and 3 nets over the
  ratio, round 2 3 markers and none, so neither was kept (a round may not leave more
  markers than the stage's route), and the stage's result is its database before the
  rounds.
* Final ECO stage (scripts of ``3f4d986``): 12 repeaters on its extraction, the inner
  quadrants' clock pins at 3.368 and 3.446 ns at ss (aim 3.407 ns), and the clock
  balance by extremes, three passes of the earliest registers, 61 masters changed:
  top registers from 4.455 to 4.935 ns at ss before it to 4.608 to 4.892 ns (window
  4.645 to 4.869 ns; one pin under the floor, ``u_track/u_detector/power_bytes[68]`` on
  ``clock_leaf_eco_2``), setup -0.196 ns at ss and hold +0.062 ns at ff on the
  extraction and estimates before its route of 63,151 nets. That route left 7 markers,
  all at the PLL zone's north-east corner (met1 shorts and met2 shorts and spacing at
  y 523.5 to 528.9 um), 64 nets over the antenna ratio and, on its own extraction, 4
  signal nets over 0.5 ns at ss (worst ``_12015_`` at 1.148 ns, a ``nand2_8`` at about
  244, 684 um with the stage's ``buf_8`` repeater beside it). Antenna round 1 left 9
  markers and was not kept; the later rounds were running when this section was
  written, and the marker and slew stages had not run.

The PLL zone's corner set every marker of this build's routes. The zone's routing
obstruction ends at x 220.24 um and the rows above it start flush with its north edge,
so the routes from the logic above the zone turn east along the obstruction there. A
margin of the placement at that corner, or of the rows along the zone's north edge, is
the next change for the floorplan; it has not been tried, and it needs the top laid out
again from the floorplan.

The slew stage's new form (``9ea3a87``) feeds each repeater from the slow net's
driver's input net instead of putting it on the net itself, so that the far registers
keep their stage count (section 7), and follows a route that leaves markers with the
marker stage's take-up attempts. It has not yet run on a layout.

The corner of the PLL zone has now given markers in every routed stage of this build
and in the sixth rebuild; the floorplan still leaves cells flush with it.
