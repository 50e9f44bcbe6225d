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

From ``build/cyclades_bf/logs/eco.log``, at ss with the extracted parasitics and, for the
mux's nets, the estimate above:

* Mux move: core_clk at ``clock_trunk_0/A`` from 1.028 to 0.293 ns; mean of the regions'
  free registers from 6.110 ns to 5.028 ns.
* Clock balance: groups from 4.927 to 5.272 ns before, 4.927 to 5.144 ns after
  (10 delay elements resized).
* Shift: core registers at 5.698 ns; ring registers from 6.232 to 5.694 ns; each
  quadrant's ``ring_clk`` pin within 0.18 ns of its aim.
* Electrical repair: pins over their transition limit at ss from 1,528 to 138 (338 cells
  resized, 58 buffers).
* Hold repair: 7 buffers, worst hold from +0.024 to +0.050 ns; worst setup +0.31 ns.
* 422 cells new, resized or moved, legalised with at most 165 um of displacement.
* Detailed route of all 62,026 signal nets: 33,778 markers at the first iteration, zero at
  the 17th (2,915,620 um of wire).
* Antennas: 76 nets over the ratio (97 pins) before the rounds.
