===========================
Top fourth rebuild, layout
===========================

The fourth rebuild of the top took the third rebuild's synthesis and floorplan, with the
flow of commits ``4aba59c`` to ``d11efa4`` from placement on (placement with the SDC of
``4aba59c``, the clock tree with ``278fca2``, global and detailed routing with
``18f71d4``, the routing stage's database written again by the last lines of ``5cd052b``
(section 3), and the ECO attempts with ``5cd052b`` to ``d11efa4``). Each change answers a
miss of the third rebuild's sign-off (Top third rebuild, sign-off, section 4):

=================================================  ============================================
Change                                             Miss it answers
=================================================  ============================================
ECO reroutes the double-width trunk nets whole     8 open trunk nets (routing, LVS, DRC,
                                                   parasitics); cause in Top ECO, trunk nets
                                                   routed again
Buffer beside each bare port and each SRAM         port_buffers (265 ports), SRAM input slew
signal pin (``flow/cyclades_bf/pin_buffers.tcl``)  (0.81 ns), 65 diodes on one address net,
                                                   dout0 load 29.3 fF
0.5 ns max transition on the whole design, SRAM    SRAM pins against their 0.04 ns view limit
inputs listed as macro pins
Ring registers on a root beside them, quadrant     scan_clk port skew 1.254 ns, quadrant
``ring_clk`` pins on a ring spine with taps,       ``ring_clk`` slew 1.618 ns, shift hold and
balanced in shift by a ``scan_clk`` probe          removal, flat shift hold -3.088 ns
Clock gates on gate taps; gated and free           flat skew 1.769 ns at ss
registers balanced apart
Sum port registers on a tree of their own          clock slew 680 ps at tt, port skew 0.867 ns
``conv_clk`` aimed at the quadrant's measured      ``conv_clk`` +0.362 ns
capture latency (1.521 ns, against the view's
1.367 ns mean tree path)
Diodes taken off ``ref_clk``                       2 met2 shorts with the PLL zone, antenna
ECO balance of the delay elements on extracted     region spread of 0.33 ns after routing
parasitics (``flow/cyclades_bf/eco_clock.tcl``)
=================================================  ============================================

1. Stages
=========

Figures are the stages' own, at ss and ff with the flow's parasitic estimates. The clock
tree stage's setup and hold figures are those of the forwarded-clock ports, read with the
two corners mixed (Top third rebuild, to routing, section 1); from global routing on the
flow times those ports from the core clock's mean arrival.

==========================  ==========  ==========  =========  =========  ==========
Stage                       Setup ss    Hold ff     Overflow   Cells      Area (um2)
                            (ns)        (ns)
==========================  ==========  ==========  =========  =========  ==========
Placement                     +0.080      -0.461                 84,425   3,019,827
Clock tree                    (-0.058)    (-3.409)               85,932   3,042,705
Global route and repair       +0.050      +0.048        0        94,886   3,069,308
==========================  ==========  ==========  =========  =========  ==========

Placement now meets the 0.5 ns design transition limit, so it buffers earlier what the
clock tree stage buffered before (7,400 more cells at placement, 66.4% against 64.9%), and
its slack fell from +0.206 to +0.080 ns, again below the +0.5 ns set as the condition for
detailed routing. Detailed routing was started nonetheless, since global routing ended
without overflow with its repair meeting setup and hold; this is recorded as a deviation.

The pin buffer script put 274 buffers at bare ports (the 256 element bus inputs, the
ring's 9 inputs and 9 outputs) and 472 at SRAM signal pins.

2. Clock tree
=============

The tree stage's balance at ss on placement estimates (``build/cyclades_bf/logs/cts.log``):

* Target 5.550 ns, set by the gated registers of the region at x 832 um. Free registers by
  region before their taps were delayed: 4.608 to 5.223 ns; gated: 4.868 to 5.550 ns.
* After the taps: regions 5.428 to 5.570 ns, gated groups 5.513 to 5.542 ns, quadrant
  registers (pin and the view's mean tree path) 5.475 to 5.570 ns, SRAM clock pins 5.343 to
  5.613 ns.
* ``modem_clk`` at 5.412 ns against its sum port registers at 5.467 ns; ``conv_clk`` at
  5.635 ns against the capture registers at 5.637 ns.
* Shift (``scan_clk`` probe): core registers at 6.241 ns; the ring registers came from
  3.016 ns to 6.217 ns behind the delay elements at their root; each quadrant's
  ``ring_clk`` pin within 0.075 ns of its aim (its ``clk`` pin plus the difference of the
  view's two mean tree paths).

3. Routing
==========

Global routing ended without overflow after 14 extra rounds; its two repair rounds left
setup at +0.050 ns and hold at +0.048 ns (section 1). Its electrical repair had first
stopped on the pin buffers' do-not-touch mark (``RSZ-3006``, failed to insert a buffer
before ``sram_buffer_252/A``); the mark is now lifted around electrical and hold repair.

Detailed routing reached zero markers at its 16th iteration (32,834 markers at the first;
2,927,903 um of wire). The stage's antenna rounds then ran as follows:

=======  ======  ==========================================================================
Round    Diodes  Detailed route after it
=======  ======  ==========================================================================
1        171     3,063 markers at the first iteration, 1 left after 24
2        5       2 left after 24
3        1       stopped at its 6th iteration, each taking two to three minutes, with a
                 worker stuck on ``ref_clk``, whose diode the round had taken off again
=======  ======  ==========================================================================

The run was stopped in the third round. The routing stage now leaves the antenna rounds to
the ECO (commit ``5cd052b``), and its database is the detailed route before the rounds,
written again by the revised stage's last lines from ``6_route_wires.odb``: zero markers,
100 nets over the antenna ratio (111 pins). The stage's content stamp was renewed for the
revised script by ``make build/cyclades_bf/route.stamp`` before that database was written,
so that make takes it as the stage's result; the detailed route itself was not run again.

The antenna repair kept asking for a diode on ``ref_clk``. With the PLL's declared gate
area of 0.06 um2, even a straight met3 wire across the 20 um keep-out breaks the side-area
rule (ratio 541 against 400), and the nearest row for a diode lies outside the zone, which
is what drew the detours of the third rebuild. The ECO now draws the net on met2 from pin
to pin, with met3 only over the two pins, before either router opens; OpenROAD's antenna
check reads it at 68 against 400.

4. ECO
======

The ECO stage reads the routed database with its extracted parasitics, balances the
tree's delay elements (``flow/cyclades_bf/eco_clock.tcl``), repairs setup by sizing and
hold by buffers, reroutes what changed and repairs antennas. Its clock balance at ss,
with the target at the mean of the regions' free registers (6.110 ns), took the groups'
arrivals from 6.010 to 6.354 ns to 6.010 to 6.227 ns with 10 delay elements resized.

Every core register arrived about 1 ns later than the tree stage had estimated. Placement
had left the core clock mux south of the PLL zone (y 340 um) and the tree stage put the
trunk's first buffer north of it (y 525 um), so the mux drove 141 fF around the zone with
1.13 ns of slew, and the first trunk stage took 1.25 ns. The ECO now moves the mux beside
that buffer. The tree stage should place the two together; that change waits for the
next tree run.

Attempts, each stopped:

1. The balance script's own variable ``before`` overwrote the ECO's snapshot of cells, so
   every net looked changed (``eco: 63171 nets rerouted``). Renamed.
2. The detailed router stopped at its first iteration with ``DRT-1231``: pin
   ``u_track/u_weight_engine/weight_i_full[16]/RESET_B`` has no access point. None of the
   16 new, resized or moved cells lies near that register. Taking up the nets of cells
   beside those 16 changed nothing, nor did a site of padding around them.
3. With the nets within 10 um of that register taken up and the router run again in the
   same session, it did not converge (1,604 markers, then 566 after 14 iterations).

In its incremental mode the router computes access points only for the pins of nets that
it has to route (3,484 pins of 180,544 in the third rebuild's ECO). When its first
iteration rips up a net that it was not given, a pin of that net has none, and the run
stops. The fourth attempt takes up, besides the changed nets, the nets of every cell
within 3 um of any pin of a changed net (4,115 nets).
4. ``DRT-1231`` again with access points computed for every pin (``pin_access``) first, and
   again with the trunk nets routed at default width and spacing. The error therefore does
   not come from the neighbours' wires, from missing access points of untouched nets or
   from the trunk rule; its cause is not found. The ECO stage does not complete on this
   database, and the fourth rebuild has no ECO result.

5. Sign-off of the routing stage's layout
=========================================

To see what the fourth rebuild's layout gives without its ECO, the routing stage's
database (``6_route.odb``) was put in place of the ECO's result in a worktree of commit
``eba1419``, taken through that commit's finish stage, streamed to GDS and signed off in
full with ``signoff run signoff/cyclades_bf.toml`` (quadrant views and sign-off from
release 1.0, unchanged). This
layout has no antenna repair, no ECO clock balance and its core clock mux still south of
the PLL zone. It is not the release's layout.

============  ========================================================================
Check         Result
============  ========================================================================
routing       pass (no open, no short; the pending row for it is stale)
drc           pass (the pending row is stale)
lvs           pass (12 of 13; the pending row is stale)
parasitics    pass (the pending row is stale)
clocks        pass in both modes: clock slew 126 ps at tt, port skew 0.166 ns for
              core_clk and 0.032 ns for ring_clk at ss, 0.713 ns for scan_clk in shift
              (the pending row is stale). Mean core arrival 6.12 ns at ss, about 1 ns
              of it from the core clock mux's detour (section 4)
antenna       100 nets over the ratio (no diode round: the ECO's job)
electrical    1,530 pins over 0.5 ns of slew at ss (worst ``place28404/A``, 1.291 ns,
              the output of a long repair chain); 6 at tt and 3 at ff
slack         func: every item passes, setup and hold at every corner. Shift: removal
              -0.396 ns at ss on ``ring_rst_n`` into the ring reset synchroniser (6
              endpoints), hold -0.709 ns at ss from the setting link's
              ``replay_acknowledge`` into its synchroniser (65 endpoints)
passed        IR drop 0.771% (VGND) and 0.750% (VPWR) at 150.4 mW, func setup +0.203 ns
              and hold +0.024 ns (ff) at worst, and design, size, structure,
              equivalence, corners, crossings, placement, bench,
              coverage, constraints, exceptions, SDC, grid, RTL, power, macros,
              gate-level simulation, mutants, levels, goals, record
============  ========================================================================

The verdict is SIGNOFF FAIL with 22 checks passed; routing, DRC, LVS, parasitics and
clocks fail only on their stale pending rows. Against the third rebuild's sign-off,
routing, DRC, LVS, parasitics and clocks now pass, func
setup and hold pass, and the shift misses fell from -1.205 ns (removal) and -0.728 ns
(hold) to -0.396 and -0.709 ns. The shift-mode misses are paths that only mode shift
times, between the ring registers and the core registers; the flow repairs hold in
mode func only.

A test after these attempts narrowed the cause. In a fresh session on the routing
stage's database, with only the register's 10-pin reset net taken up and routed again,
the detailed router routed that net without error but reported 149 met3 spacing
markers, every one on the double-width ring spine's own wires (``ring_trunk_2`` at y
414.6 um, from x 1,650 to 2,236 um), which the routing stage's own session had ended
without; two iterations did not clear them. In the ECO those markers make the router
rip up the nets around the spine, among them the reset net of a register that the ECO
never gave it. The attempt with the trunk nets at default width still stopped, so the
markers may not be the only cause; this is not settled.

6. Next steps
=============

The ECO items below were taken up afterwards; their runs and the layout's sign-off are in
Top fourth rebuild, ECO stage. The list stands as it was written.

* ECO: clear the double-width rule's self-spacing markers that a fresh router session
  reads on the ring spine (route the trunk nets without the rule from the routing stage
  on, or find the rule's fault), then find what else leaves
  ``weight_i_full[16]/RESET_B`` without an access point; until then the antenna repair
  and the clock balance have no stage to run in.
* Tree stage: place the trunk's first buffer beside the core clock mux.
* Hold repair in mode shift (a second SDC in the ECO's session), for the ring-to-core
  paths and the ring reset synchroniser's removal.
* Electrical repair on extracted parasitics for the 1,530 pins over 0.5 ns at ss.
