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
lay at the same corner. The corner lies where the zone's north and east obstructions
meet the band's rows; the markers are between two signal nets there, not on the PLL's own
nets, and their cause is not yet read.
