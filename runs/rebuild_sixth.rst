=============================
Sixth rebuild, both levels
=============================

Three RTL faults and a weak keep-out check were mended together, and both levels were laid
out again from synthesis, since the quadrant gained a port. The rebuild ran from an empty
build folder on eight threads, from the commits ``8a899b4`` (RTL), ``06f45dc`` (final ECO
stage), ``90e53dd`` (PLL corridors and keep-out check) and ``9c4b42d`` (quadrant sizing
stage). Figures below are from the stages' own reports and logs of that build and from the
sign-off runs named.

1. Causes and changes
=====================

The table lists each change with the fault that it answers.

=====================================================  ==========================================
Change                                                 Cause
=====================================================  ==========================================
Each quadrant takes the top's both reset on a port     The quadrants formed their both reset from
of its own (``both_rst_n``), re-timed by one local     their reset ports, which carry the
stage                                                  synchronised core reset with the lock term
                                                       and the synchronised ring reset. A core
                                                       reset next to a ring reset, or a loss of
                                                       lock during a ring reset, cleared ``MUTE``
                                                       with neither pin pair low together
A strobe set is always accepted and restarts the       At ``NUM_CMUL`` = 2 a set takes four steps
capture's steps                                        and sets come every second cycle. After a
                                                       core release at (E - c0) mod 4 of 1 or 2
                                                       every strobe fell on a dropped set, so no
                                                       slot ever started
The core side of the command link, the pending table   A core reset cleared a write that the core
write and the table ports take the table reset (both   had taken after the ring side had seen the
pins low, released on the core clock)                  acknowledge, with ``table_busy`` at 0 and
                                                       the old word in the table
PLL zone open only in one corridor per pin; the        Bands 2 um either side of every PLL pin
floorplan check judges every wire, via and patch       ran the whole zone width on met1 to met4,
                                                       and the check skipped every net that was
                                                       not special
Quadrant sizing stage also sizes drivers over 1.2 ns   The new quadrant's product register of
on the routing stage's extraction                      ``g_cmul[0]`` bit 9 drove 320 um and ten
                                                       antenna diodes at 1.648 ns (limit 1.5) and
                                                       127.8 fF (limit 115.4) at ss; the stage's
                                                       estimate read it at 0.96 ns
Final ECO stage: masters-only clock balance by         Flat skew at ss missed (0.748 ns) on the
extremes, and buffers of drive 1 or 2 over 80% of      release 1.3 layout; the balance passed it
the slew limit taken to ``buf_4`` before the route     on its own run, whose one electrical miss
                                                       was a ``buf_2`` over 232 um
=====================================================  ==========================================

The bench gained three sequences, each of which fails on ``8b0e18c`` and passes on
``8a899b4`` as separate runs (``both_reset``, ``acceptance``, ``table_reset``), at
``NUM_CMUL`` = 4 in the sign-off's bench and at 2 in ``make test-bench-cmul2``. In the
sign-off's bench the first and third run on after ``resets`` and ``tables``, since its
design check allows twelve runs at each level.

2. Quadrant
===========

The quadrant ran from synthesis to its views in 20 minutes. Its figures at each stage, at
ss on the stage's own estimate or extraction, are shown below.

======================  ===========  ===========  ===========
Stage                   Setup (ns)   Hold (ns)    Utilisation
======================  ===========  ===========  ===========
Placement               0.586 (tree  0.048 (tree  49.0%
                        stage)       stage, ff)
Routing                 0.341        0.051 (ff)   50.7%
Final                   0.050        0.059 (ff)   50.7%
Sizing stage, final     1.177        0.058 (ff)   50.8%
======================  ===========  ===========  ===========

The first layout checks of the sized quadrant (``signoff run --only`` slack, clocks,
electrical, routing, antenna, DRC, LVS, crossings, equivalence, grid and IR) failed
electrical on the product register above, 14 pins over at ss. With the sizing stage's new
rule (eleven cells sized, ``check-quadrant-eco-abstract`` passing) the same checks pass:
setup +1.176 ns, hold +0.033 ns.

3. Top up to global routing
===========================

The top's placement left ``elem_valid`` and ``elem_slot`` into the outer quadrants short
of setup, as in the fifth rebuild: -0.416 ns at ss into ``u_quad3`` with ideal clocks,
where the quadrant's view asks 3.35 ns of setup behind 1.21 ns of its own tree. After the
tree stage and global routing only two paths stay short, both from those pins into
``u_quad0``.

==================================  ================  ================
Figure                              Fifth rebuild     Sixth rebuild
==================================  ================  ================
Placement, setup after repair       +0.083 ns         -0.416 ns
Global route overflow               0                 0
Setup after global route, ss        -0.200 ns         -0.055 ns
Hold after global route (ss, ff)    +0.358, +0.057    +0.386, +0.053
Cells after global route            94,381            95,266
==================================  ================  ================

Detailed routing started with setup short of the +0.5 ns set for it, on those two paths
alone, which the ECO stage has closed before.

The routing stage took 1 h 23 min on eight threads and ended with 3 markers, all at the
PLL zone's north-east corner (two met1 shorts at x 220 to 226 um, y 526 to 529 um, and a
met2 spacing to the zone's obstruction), and 71 nets over the antenna ratio. The ECO stage
routes every net again. Its first run stopped before its clock balance::

    Error: eco.tcl, 420 eco: no parasitics of net u_clock_reset\/test_mode (*48136) in build/cyclades_bf/eco_slow.spef

In this netlist the clock mux's select buffer already took ``test_mode`` from the net
behind the port's buffer, so the stage's move left the net unchanged and listed it twice
among the nets that it estimates. It now lists it once (``73a9d60``).

4. Quadrant sign-off
====================

``make signoff-quadrant`` with ``--record`` (the first step of ``make signoff``) ran on the
sized quadrant at ``9c4b42d``: SIGNOFF FAIL, 26 passed, gatesim failed on
``test=acceptance`` at both netlists and every seed::

    BENCH FAIL run acceptance, after: [15.960 us] MISMATCH scoreboard word 0 of case reset_mute: expected 0, got fbccf511

The bench's self-check of its scoreboard ran before the zero weight set was written, and
the gate-level runs start the bench's variables at random values. With the set cleared in
the check (``8d5b150``) the same step gives SIGNOFF PASS, 27 checks: setup +1.176 ns at ss,
hold +0.033 ns, clock slew 137.45 ps at tt, 11.082 mW, 18,468 cells after synthesis.
``signoff run --release`` on the same layout and commit gives SIGNOFF PASS, 28 checks.

5. Floorplan checks so far
==========================

The floorplan script run by hand on the routing stage's database (``6_route.odb``, which
the script names as not a final stage) gives for the PLL keep-out::

    PASS keep_out: nothing within 20.0 um of u_pll but its own nets in their corridors (zone x 0.240 to 220.240 um, y 343.800 to 523.800 um; 95266 instances, 41188 supply shapes and 857652 wire shapes of 63433 nets judged)

and passes macros, south strip, clock layers, pins and chains there. The quadrant's placed
(49.0%) and final (50.8%) checks, the quadrant's final bad case, both top keep-out cases
and the abstract comparison pass (``make check-floorplan-quadrant
check-floorplan-quadrant-final check-floorplan-cases-final check-floorplan-cases-top
check-quadrant-eco-abstract``). The check on the top's final layout runs in ``make
signoff``.

6. ECO stage
============

The ECO stage's second run (``73a9d60``) repaired 1,776 pins over their transition limit at
ss to 27 on its estimate, left setup -0.117 ns at ss on ``elem_slot`` into ``u_quad0`` (2
endpoints, from -0.275 ns before its repair, with the quadrant's views from before its
sizing stage) and hold +0.051 ns, rerouted 62,096 nets from their guides and ended its
detailed route with one marker, again at the PLL zone's north-east corner::

    violation type: Metal Spacing
        srcs: net:net19594 net:net29263
        bbox = (221.4200, 525.3700) - (221.5600, 525.4000) on Layer met2

and 59 nets over the antenna ratio before its rounds. The routing stage's three markers
lay at the same corner. The build folder was lost with its machine while this stage's
antenna rounds ran, so the stage did not finish; section 7 gives the build that followed.

7. Second build from an empty folder
====================================

The rebuild ran again from an empty build folder on a new machine, on eight threads, at
``90422db`` (the commits above and the documents since), and at ``50a2a6e`` from the final
ECO stage on.

Quadrant. The quadrant ran from synthesis to its views in 15 minutes, with the same
figures as in section 2 (the sizing stage again sized the product register of
``g_cmul[0]`` bit 9, read at 1.648 ns). ``make signoff-quadrant`` with ``--record`` gave
SIGNOFF PASS, 27 checks, and left ``runs/signoff.csv`` unchanged: setup +1.1761 ns,
hold +0.032512 ns, 11.082 mW. The abstract comparison, the quadrant's placed and final
floorplan checks, its final bad case, both top keep-out cases and ``check-reset-x`` pass.

Top. Placement (setup -0.416 ns), the tree stage (-0.459 ns) and global routing (no
overflow, setup -0.055 ns, hold +0.043 ns at ff, 95,250 cells) repeat section 3's
figures. From detailed routing on, the runs differ from the first build:

======================================  =========================================
Stage                                   Result
======================================  =========================================
Routing (28 min)                        0 markers, 78 nets over the antenna ratio
ECO stage                               1,801 pins over their transition limit at
                                        ss, 38 after repair; setup -0.125 ns at ss
                                        on its estimate (``elem_slot`` into
                                        ``u_quad0``, 4 endpoints), hold +0.050 ns;
                                        555 cells new, resized or moved; 0 markers,
                                        74 nets over the antenna ratio, 0 after
                                        its first round
Final ECO stage                         23 repeaters (4 pins over their limit on
                                        the estimates); clock balance of 47
                                        masters, top registers 4.095 to 4.757 ns
                                        at ss; setup -0.215 ns at ss and hold
                                        +0.058 ns at ff on the extraction and
                                        estimates; 11 markers after its detailed
                                        route, 43 nets over the antenna ratio, 0
                                        after its first round, which it kept with
                                        the same 11 markers
======================================  =========================================

The final ECO stage's eleven markers lay again at the PLL zone's north-east corner
(x 219.6 to 224.8 um, y 523.4 to 527.0 um): met1 and met2 shorts between signal nets
of the top's register logic (``_09288_``, ``_09289_``, ``_09295_``, ``_09305_``,
``_09640_``, ``both_rst_n``, ``net20501``, ``net29203``) and one met2 spacing between
``_09288_`` and the zone's obstruction. Rows above the zone start at x 2.76 um with
their lower rail 0.92 um above the zone's met1 obstruction, rows beside it start at
x 221.72 um, and the cells at the corner (a ``nand2_1`` on the first site east of the
zone, whose inputs are ``_09288_`` and ``_09289_``, and eleven more within 10 um) take
their inputs from the logic above the zone, so that such routes turn at the corner,
where the met2 markers lie on one track 1.25 um east of the zone's obstruction.

The new marker stage (``flow/cyclades_bf/eco_markers.tcl``, ``50a2a6e``) runs the router
on the routed database. Three trials on copies of the final ECO stage's databases show
what it can do:

=========================================  ========================================
Trial                                      Router's markers
=========================================  ========================================
Router alone, six threads, on the database  13 at its first iteration, 3 after 16
before the antenna round
The wires of 71 nets within 10 um of a      434 at the first iteration, 105 after 12
marker taken up, eight threads, kept
database
Router alone, eight threads, kept           2 at its first iteration, 0 after 10
database (the stage as committed)
=========================================  ========================================

The stage, run in the build, repeated the last trial: 0 markers, 0 nets over the antenna
ratio, every trunk net and the reference in one piece. Its database's wires, compared
net by net with the final ECO stage's, are the same (no net's wire length or shape
count differs), so the router's two markers of its first iteration were cleared
without a change that the database keeps, and the other nine of the final ECO stage's
eleven were not found in a session of its own. Whether the layout is clean at the
corner is therefore the sign-off's DRC and routing checks' to say (section 8).

The flow's final summary of the top (``reports/final_summary.txt``) reads setup
-0.118 ns at ss and hold -2.812 ns at ff. The hold figure is that of ``sum_data`` into
the forwarded ``modem_clk``, whose latency in that two-corner session takes the slow
corner's delays (5.027 ns at ff); the sign-off and ``make check-forwarded-clocks``
judge one corner at a time.

8. Sign-off of the sixth rebuild
================================

Every step of ``make signoff`` ran on this build, each as its own make target: the
quadrant's steps at ``90422db`` and the top's (``make signoff-top`` with ``--record``, then
the flat checks) at ``50a2a6e``.

Quadrant: SIGNOFF PASS, 27 checks (section 7), and ``signoff run --release`` on the same
layout at ``c378d8f`` SIGNOFF PASS, 28 checks.

Top: SIGNOFF FAIL, 27 checks passed, electrical, slack and clocks failed. Setup +0.220 ns
at ss, hold +0.059 ns at ff in mode func, 151.7 mW, IR drop 0.77% (13.9 mV), DRC (236
rules), LVS, antennas (0 nets), routing (0 opens, 0 shorts, 0 router violations),
crossings, equivalence, gate-level and bench pass. The misses::

    fail slew/func/ss_100C_1v60: 164 pins over; worst ANTENNA_4908/DIODE 0.862 ns (at most 0.5)
    fail slew/func/tt_025C_1v80: 45 pins over; worst ANTENNA_4908/DIODE 0.5418 ns (at most 0.5)
    fail hold/shift/ff_n40C_1v95: -0.047827 ns (at least 0), u_top_regs/u_command_link/payload_data[31]$_DFFE_PP_/Q
         to u_top_regs/u_command_link/core_data[31]$_DFFE_PN0P_/D; 17 of 9409 endpoints miss
    fail hold/shift/tt_025C_1v80: -0.018562 ns, the same path; 1 of 9409 endpoints miss
    fail slew/func/tt_025C_1v80 (clocks): 185.44 ps (at most 150), u_chbuf1/read_data1[1]$_DFF_P_/CLK

and the same slew and clock slew items in mode shift.

The slew pins were read back to their nets on the final database. 152 of the 164 at ss
are on four nets, each driven by a ``buf_8`` that the final ECO stage put beside the
net's driver, and each with 33 to 44 antenna diodes from that stage's antenna round:

==========  ==========================  ===============  =======
Net         Driver                      Pins over (ss)   Diodes
==========  ==========================  ===============  =======
net26555    slew_repeater_329539        46               44
net27161    slew_repeater_629542        37               35
net18934    slew_repeater_1229548       34               33
net27179    slew_repeater_1629552       35               33
==========  ==========================  ===============  =======

The others are the address pins of ``u_steer1``'s SRAM and four logic nets
(``_01667_``, ``_01811_``, ``_07737_``, ``_35927_``). The antenna round keeps a result
by its markers, antennas and open trunk nets, and does not judge slew.

The shift-mode hold paths run from the command link's ring-side payload registers to its
core-side data registers. In mode func the constraints bound them by a maximum delay of
one core period and leave their hold unchecked, as the clocks are asynchronous; in mode
shift both ends run on ``scan_clk`` and hold is checked. The flow repairs hold in mode
func only, and the ECO stage's delay cells in front of the status link's ``ring_value``
pins, there for the same reason, do not reach these.

The project's flat checks on the same layouts:

==================================  =============================================
Check                               Result
==================================  =============================================
``make check-flat-timing``          FAIL: shift hold at ff -0.046 ns, 17 endpoints
                                    (the command link paths above); func setup
                                    +0.218 ns at ss, func hold +0.058 ns at ff,
                                    shift at ss and resets pass
``make check-clock-skew``           FAIL at ss: skew 1.035 ns (limit 0.7), late
                                    ``u_quad2/u_weights/active[78]`` (5.300 ns),
                                    early ``u_track/u_detector/power_bytes[68]``
                                    (4.028 ns); tt 0.559 ns, ff 0.366 ns and
                                    insertion (5.300, 2.960, 1.936 ns) pass
``make check-forwarded-clocks``     PASS: ``conv_clk`` -0.180 ns at ss, -0.135 tt,
                                    -0.066 ff; ``modem_clk`` within 0.032 ns
``make check-scan-shift-final``     PASS at both levels
``make check-reset-x``              PASS
``make check-floorplan-top``        PASS, keep-out among its items (below)
``make check-floorplan-cases-top``  PASS (both bad cases fail the check)
``make check-forwarded-cases``      PASS
``make check-analog-ir``            PASS: VDDA and VSSA 0.0088%
``make check-net-pieces-cases``     PASS
==================================  =============================================

The keep-out item on the final layout::

    PASS keep_out: nothing within 20.0 um of u_pll but its own nets in their corridors (zone x 0.240 to 220.240 um, y 343.800 to 523.800 um; 280458 instances, 41188 supply shapes and 852057 wire shapes of 63634 nets judged)

The skew's two earliest registers, ``power_bytes[68]`` (4.028 ns early at ss) and
``u_chbuf1/read_data1[1]`` (4.179 ns), hang with no leaf buffer on the ECO stage's twin
nets ``clock_twin_eco_3_net`` (with two ``clkbuf_4`` leaves) and
``clock_twin_eco_5_net`` (with four leaves, about 430 um from y 590 to 1020 um round
``u_chbuf1``'s SRAM); the second is also the clock slew miss. On the routing stage's
database both already hung on upper nets of the tree stage, beside leaf buffers:
``power_bytes[68]`` on ``clknet_3_3__leaf_clock_tap_3_net`` (driven by
``clkbuf_3_3__f_clock_tap_3_net``, 7 loads) and ``read_data1[1]`` on
``clknet_2_3_0_clock_tap_5_net`` (15 loads). The ECO stage then twinned those two
drivers for slew and moved each net's far loads, these registers among them, onto the
twins. The next earliest top
registers (``u_track/u_detector`` products, 4.343 ns) would still leave about 0.76 ns
against the quadrants' latest. The final ECO stage's balance left the top's registers
at 4.095 to 4.757 ns at ss against its window of 4.509 to 4.759 ns, with its trials
held to setup of -0.215 ns and hold of 0.030 ns on its estimate; which of its trials
reached these two branches is not yet read.

None of these misses has been mended; each stands in the pending list with its cause.
