=========================
Cyclades-BF design review
=========================

The plan was reviewed against the specification before design work started, by reviewers
who had no part in it. They worked concrete cases through the plan, recomputed its budgets
and reported the faults they could show. Rows R1 to R12 come from the review of the first
plan, rows S1 to S5 from the review of the revised plan, and rows R13 to R17 from the review
at RTL freeze and the routed top's records. Rows W1 to W14 are weaknesses of the design as
it stands, found since. Each row below gives the failing case, its severity,
the fix now in the design or the reason for none, and the test or run that covers it.

Bench runs are named by their ``test=`` plusarg. Model checks are those of Reference model,
section 7, run by ``make model-test``. The floorplan check is ``scripts/check_floorplan.tcl``,
and ``check-reset-x`` and ``check-scan-shift`` are the four-state reset and scan shift
simulations. A run that does not exist yet is marked planned.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With identical quadrants a pointing error is a phase between the two halves, so the
       difference times the conjugate sum is purely imaginary. Its real part, which the
       detector accumulates, is zero for every error and the loop never moves.
     - high
     - Each difference channel is rotated by a quarter turn in the crossbar. The ratio is
       then tan of the residual phase per column, and the loop sign follows from it
       (Cyclades-BF specification, section 3.6).
     - Model checks "ratio equals tan of residual", "unrotated ratio is zero" and "closed
       loop converges", ``test=tracking``
   * - R2
     - A toggle handshake replays or drops settings by write parity after a ring reset
       alone. A ring reset returns the PLL configuration to its default, the PLL loses lock
       and the core is reset. A core reset alone leaves the core on defaults while the ring
       reads back programmed values.
     - high
     - Four-phase level handshake for every setting group, full replay after a core reset
       with nothing applied before the next strobe, and setting registers and PLL
       configuration cleared only while both resets are asserted.
     - ``test=resets`` (each reset alone after three and after two writes, readback and
       ``PLL_CFG`` checked), ``test=reset_length``
   * - R3
     - In scan shift the reference may be idle, so the lock-qualified reset holds every
       core flop, and a synchroniser flop on a chain pulses the resets behind it.
     - high
     - In ``test_mode`` every reset comes from its pin through a mux after its
       synchroniser, the lock term is masked and synchroniser flops stay off the chains.
     - ``check-scan-shift`` (passed on the quadrant, planned on the placed top with
       ``ref_clk`` idle), ``test=test_mode`` (reference stopped), the floorplan check
       (synchronisers on no chain), sign-off timing in mode shift
   * - R4
     - Five independent synchronisers on a reset net 3.5 mm long release up to one cycle
       apart, so Q3 can miss the first element set that Q0 to Q2 take.
     - high
     - One synchroniser at the top, and one local release stage in each quadrant and in
       the top's core logic, so all levels leave reset at the same edge. A strobe set is
       always accepted and restarts the capture's steps, so at ``NUM_CMUL`` = 2 every
       strobe starts a slot at either phase of the stream against the core's release.
     - ``test=release`` (release 0 to 6 cycles before the strobe, early and late in the
       cycle), the bench at two multipliers, ``check-reset-x``, flat recovery timing
       (planned)
   * - R5
     - The PLL keep-out lies under 23 south-edge pins of ``u_steer0``, with at most 15 um of
       routing room, and the port-0 pins were wrongly placed all on the south edge.
     - high
     - The SRAM row starts east of the keep-out at x 250.24, pin sides are stated
       correctly, and orientations face every pin side to a gap or the band.
     - Floorplan check on the top's final layout in ``make signoff``
       (``make check-floorplan-top``). Its item ``keep_out`` judges every instance, supply
       shape and wire, via and patch of every net against the PLL zone, and passes a PLL
       net only inside its own corridor. Two cases must fail it, a foreign wire in the zone
       and a PLL net outside its corridor (``make check-floorplan-cases-top``). On the
       sixth rebuild's final layout it passes (852,057 wire shapes of 63,634 nets judged),
       and both cases fail it (Sixth rebuild, section 8). The same check covers
       orientations, pins and chains. Global route of the
       top (no overflow at the third attempt, W7)
   * - R6
     - A band register on the outer partial buses alone adds beam 0 of one set to beam 1
       of the previous set, because each bus changes beam every cycle.
     - medium
     - Any band stage goes on all four buses with their tags, and the crossbar checks that
       the tags agree.
     - Tag assertion in the crossbar in every bench run, ``tag_error`` checked in
       ``STATUS`` at the end of every case, sign-off mutants
   * - R7
     - ``NUM_CMUL`` = 3 takes sets at uneven spacing or at the rate of 2, and at 2 the
       latency reached 12 with no room for a band stage.
     - medium
     - ``NUM_CMUL`` is 2 or 4. The adder tree feeds the partial register and the crossbar
       adds and rounds in one stage, which leaves 3 spare cycles at 4 and 1 at 2.
     - ``FIGURE sum_latency_cycles`` of ``test=workload`` (9), Trial synthesis and the
       multiplier count (both values)
   * - R8
     - The drain has no slack at ``NUM_CMUL`` = 4, so a cycle with ``sum_ready`` low is
       never made up and data is overwritten from then on.
     - medium
     - The drain may fall 509 cycles behind before a loss, a loss sets the sticky flag
       ``overflow``, and ``sum_ready`` must be 1 in steady traffic. The recovery is
       revised under S4 and W1.
     - ``test=stalls`` (cases ``stall`` with stalls of 100 and 600 cycles and
       ``stall_510``, every word checked), model checks "stall cuts and drops a slot" and
       "short stalls absorbed"
   * - R9
     - An early strobe swaps in a half-written weight set, so the array is steered by two
       gradients for a slot.
     - medium
     - A beam swaps only when armed by a complete write of its set (S5).
     - ``test=strobes`` (slots of 55, 300 and 88 sets, a missing strobe, and the case
       ``arming`` with a slot of 84 sets that leaves a set half written and slots of 94
       and 84 sets after which beam 1 swaps one strobe late), model checks of the 55-,
       84-, 88- and 96-set slots
   * - R10
     - A clock trunk branched at the west end shares 0.4 ns between Q0 and the far end.
       OCV on the 4.6 ns left spreads arrivals by 0.46 ns, and with 0.25 ns inside a level
       the skew is 0.71 ns, over the limit of 0.7 ns.
     - medium
     - Unbranched trunk to the band centre, then symmetric spines, about 1.5 ns shared, and
       OCV in the clock budget (Cyclades-BF specification, section 11). The trunk is built
       as designed, two ``clkbuf_16`` stages along the band to the split at x 2,139.5 um,
       with one spine driver for each quadrant beside it (Top clock tree, section 4).
     - ``make check-clock-skew`` on the routed top of the second rebuild: skew 1.756 ns at
       ss, 1.005 ns at tt and 0.656 ns at ff (missed at ss and tt, W4); on the fifth
       rebuild with the ECO's second pass 0.809 ns at ss and 0.453 ns at tt. That pass
       routes every trunk net that an antenna round touches again in whole at single
       width (18 of 19), so the final trunk carries no double-width wire (Second ECO pass
       on the fifth rebuild, section 5); on the third pass 0.814 ns at ss and 0.457 ns at
       tt, where the 5% derates alone set the two edges of one register 0.5 ns apart
       (section 9); on the final ECO stage's layout, whose trunk is routed again in whole,
       0.801 ns at ss (Final ECO stage on the third ECO pass, section 4); with the outer
       quadrants' offsets taken out on the sized quadrant, 0.737 ns at ss, 0.436 ns at
       tt and 0.292 ns at ff, late ``u_chbuf0``'s read data registers against early
       ``u_crossbar`` registers (Sized quadrant and final ECO stage runs, section 5), and
       on the signed-off layout 0.748, 0.441 and 0.294 ns (section 6). Two runs of a
       balance by extremes in the final ECO stage missed at ss, 0.875 and 0.807 ns, and
       were not kept: the late branches are set by wire round ``u_chbuf0``'s SRAM and from
       the north strip to the sum port registers (Clock skew balance record, sections 3
       to 5). A third form, masters only, with ``buf_16`` and ``buf_12`` on the late
       branches' long wires, read 0.640, 0.354 and 0.252 ns in ``make signoff`` at
       ``15fee89``, but that layout's top failed the electrical check on one net and is not
       kept (sections 6 and 7). On the seventh rebuild, with leaf buffers under the
       ECO stage's twins and the balance's floor pass repeated, 0.688 ns at ss before the
       slew stage's two clock repeaters and 0.852 ns at ss (missed), 0.505 ns at tt and
       0.323 ns at ff after them, late ``u_chbuf1``'s read data registers behind the
       repeaters (Seventh rebuild, sections 5 and 7). The slew stage now feeds each such
       repeater from the slow net's driver's input net, which keeps the stage count; no
       layout with it has finished (Seventh rebuild, section 9)
   * - R11
     - The first quadrant outline (975 x 323 um) is 49.9% full at synthesis, and taps,
       repair and the tree add 7 to 10 points, so it would end near 58%.
     - medium
     - The outline is sized from the utilisation windows (45 to 50% placed, 48 to 52%
       final). With the synthesised area it is 1,020 x 244.8 um (Cyclades-BF
       specification, section 10.2).
     - Floorplan check (utilisation of the placed quadrant at most 50%), Quadrant placement,
       first cut, sign-off utilisation of the quadrant
   * - R12
     - With bottom edges aligned, the top edges of the 2 kB macros sit at an offset from
       the 6.9 um grid that overflowed global routing in the kit's notes.
     - medium
     - Every macro's top edge lies at 147 x 6.9 + 0.8 um, so the two sizes sit at
       different heights.
     - Floorplan check on the top's clock-tree database (macro top edges and rows),
       global route of the top (no overflow at the third attempt, W7)
   * - R13
     - No port gives the neighbours the core clock, which is made inside the block. The
       sum output register's clock arrives about 5 ns after the PLL pin, so a modem clocked
       at the PLL's phase keeps 0.76 ns for clock-to-output, and element data that change
       at 0 ns fail hold at a capture register clocked 5 ns later.
     - high
     - Forwarded clocks ``conv_clk`` (south edge) and ``modem_clk`` (north edge), each a
       tap of the core tree after the clock mux through a ``bf_clock_buffer``, balanced by
       the tree script to the mean arrival of its interface registers. ``elem_*`` is
       constrained against ``conv_clk`` and ``sum_*`` against ``modem_clk`` in both modes.
     - Every bench run at start-up (both clocks follow the core clock in func) and
       ``test=test_mode`` (``scan_clk`` in shift, then func again), sign-off port budgets, ``make
       check-forwarded-clocks`` (0.2 ns at every corner and mode, seen to fail with the
       case ``forwarded_conv_clk_delay``). On the fourth rebuild's second ECO pass, which
       balances ``conv_clk`` to its capture registers on extracted parasitics, both
       clocks pass at every corner in both modes (``conv_clk`` +0.075 ns at ss, Top fourth
       rebuild, ECO stage, section 5). On the final ECO stage's layout ``conv_clk`` leads
       its registers by 0.214 ns at ss, 14 ps past the window, after that stage routed
       the whole tree again (Final ECO stage on the third ECO pass, section 4). With the
       outer quadrants' clock offsets taken out on the sized quadrant, it passes at every
       corner in both modes (Sized quadrant and final ECO stage runs, sections 5 and 6)
   * - R14
     - ``conv_clk``'s pin lies in the south strip, which is reserved for the element bus,
       and at x 2,140 um it falls in the 30 um channel between Q1 and Q2.
     - medium
     - ``conv_clk`` leaves on met4 through the middle of the Q1-Q2 channel, whose power
       straps stand at its quarter points, and is the one net besides the element bus that
       the floorplan check allows in the strip. met4 and met5 are obstructed over the rest
       of the strip.
     - Floorplan check, items south strip and clock layers, on the routed top (seen to
       fail on the second rebuild's layout with 54 lines)
   * - R15
     - A 48 to 52% window cannot hold at both placement and the final layout if cells
       grow more than 8.3% in between.
     - medium
     - The quadrant is 86 rows (1,020 x 244.8 um). The placed window is 45 to 50% and the
       final window 48 to 52%.
     - Floorplan check on the placed quadrant in CI and on the final quadrant in ``make
       signoff`` (cases ``floorplan_utilisation_low`` and
       ``floorplan_final_utilisation_high`` seen to fail)
   * - R16
     - The clock spines and the ring tree were left to the global router, which ran
       ``clock_west_2`` 4,000 um through the south strip and put guides on met4 over the
       quadrants. Insertion reached 6.53 ns and skew 1.756 ns at ss.
     - high
     - Trunk, spines, taps and ring trunk are placed buffer chains with a double width
       and spacing rule on met3 to met5, the south strip is obstructed on met4 and met5,
       and global routing must end without overflow. The quadrant's tree was rebuilt to
       three cells below its pin.
     - ``make check-clock-skew``, the sign-off clocks check in both modes and the
       floorplan check's clock-layer item (Top clock trunk, stage-by-stage trials)
   * - R17
     - The top had +0.13 ns of placed slack with its band cells packed west of x 3,450
       um. Routing detours then took setup to -4.27 ns on the crossbar-to-detector
       products and the weight engine's table paths.
     - high
     - Placement density 0.35 spreads the band. Register stages on the detector's operands
       and byte products, on the signs beside the crossbar's pair terms and on the weight
       engine's table reads; ``sum_ready`` reaches only the output enables and a register.
       Sum latency stays at 9 cycles.
     - Placed and routed setup at ss in the top's records, ``make check-flat-timing``,
       the sign-off electrical check (Top second rebuild, causes of misses)
   * - S1
     - The port budgets ignore about 5 ns of clock insertion, and no port gives the
       neighbours the core clock, so the budgets do not say against which edge the
       neighbours are timed.
     - medium
     - Budgets count from the mean clock arrival at the port registers, as sign-off
       measures them, and the integration notes state the phase the neighbours must use.
       The routed top of the second rebuild gives the core clock's port registers a mean
       arrival of 5.43 ns at ss, 3.04 ns at tt and 1.98 ns at ff (Top sign-off, section 5), to be confirmed once the top meets
       timing.
     - Sign-off clocks check and ``make check-flat-timing`` on the routed top
   * - S2
     - A short loss of PLL lock resets the core for less time than the ring handshake needs
       to clear, so the core leaves reset while the ring side still waits on the old
       transfer.
     - high
     - The replay handshake is self-timed and works for a core reset of any length
       (Cyclades-BF interface, section 8).
     - ``test=reset_length`` (minimum-length resets from a random state),
       ``test=reset_transfer``, ``test=resets`` (loss of lock)
   * - S3
     - A ring reset clears the held setting data while the core still sees the request, so
       the core takes a cleared value.
     - high
     - Payload registers have no reset and load only while request and acknowledge are
       both low, in both directions. W5 remains for the status link.
     - ``test=reset_transfer`` (core, ring and both resets at ten points across a setting
       transfer), ``check-reset-x``
   * - S4
     - After an overflow the sum output lost up to two slots and its slot alignment.
     - medium
     - The unread rest of the slot is sent as zero words, so every slot keeps 256 words
       per beam, and the drain continues with the next complete half. A slot that waits
       while a further one completes is dropped and flagged, which lets the drain regain
       its slack (Cyclades-BF interface, section 6.3).
     - ``test=stalls`` (case ``stall``: the 600-cycle stall cuts one slot and drops the
       next, every word checked)
   * - S5
     - The arming rule could swap in weights from two gradients.
     - medium
     - The first write of a set (element 0) clears a beam's armed bit in every quadrant and
       the last (element 15) sets it, observed on the broadcast weight bus, so no extra
       port is needed.
     - ``test=strobes`` (case ``arming``), model checks "84-set slot keeps weights",
       "85-set slot arms beam 0 late" and "78-set slot keeps two writes"
   * - W1
     - When the drain was 510 + 512k cycles behind the writer, it took each half one cycle
       before the writer returned to it. Every later slot then collided at its first word
       and was sent as zeros, until the slot length changed or traffic paused. A stall of
       510 cycles, a slot of one set, or two slots of 128 and 129 sets led there.
     - high
     - Fixed. A half that collides before its first read is dropped, and the drain takes
       the next complete half, so the drain leaves this phase after one lost slot
       (Cyclades-BF interface, section 6.3).
     - Model checks "510-cycle stall recovers" and "128 + 129 slot pair recovers", a
       block co-simulation of ``bf_chbuf`` against the model (stalls of 1 to 2,100
       cycles, short-slot pairs), ``test=stalls`` with the case ``stall_510``
   * - W2
     - A quadrant that formed its both reset from its own core reset port, which carries
       the lock term, would clear ``MUTE`` on a loss of lock while ``ring_rst_n`` is low,
       while the top's settings stay.
     - low
     - Fixed. The quadrants take the top's both reset, formed from the two pins alone, on
       their port ``both_rst_n``, so ``MUTE`` keeps its value whenever the pins are not
       low together, whatever the PLL's lock does, exactly as the top's settings do
       (Cyclades-BF specification, section 8).
     - The bench's reset runs (loss of lock during a ring reset, ``MUTE`` read back)
   * - W3
     - The PLL's views give ``clk_out`` no output slew, so the first stage of the core tree
       is timed with an ideal edge and its delay is optimistic.
     - medium
     - None until the analog team supplies the output drive. The insertion budget keeps
       1.0 ns below the limit, but the placement estimate of the built tree already misses
       the limit (W4).
     - Flat insertion and skew with the delivered PLL view (planned)
   * - W4
     - The quadrant's tree as finally built reaches its registers 2.15 to 2.70 ns after
       its ``clk`` pin at the slow corner, 1.20 ns over its 1.5 ns share, with 0.55 ns of
       spread against 0.25 ns for one level (Quadrant routing, section 2). With the top's
       tree, the placement estimate reaches the latest SRAM clock pin at 6.77 ns, over the
       6.0 ns insertion limit, and the mean arrivals spread from 5.80 to 6.46 ns (Top clock
       tree, sections 2 and 3).
     - high
     - Open. Synthesis buffers on the clock nets are removed before the tree is built,
       which took the quadrant's tree from 3.27 to 2.58 ns (Quadrant clock tree, section
       2), and the top's tree follows the designed trunk and spines. Neither level has yet
       given up the excess. The top's tree with a spine driver for each quadrant reached
       5.66 ns on placement estimates, but the routed trunk reads twice the wire
       capacitance, and flat insertion at ss was 7.508 ns (Top ECO, section 1). The
       quadrant's own trunk is now in the flow and reaches its registers 1.34 to 1.65 ns
       after its pin (Quadrant clock tree, section 5). On the second rebuild flat insertion
       at ss is 6.530 ns and skew 1.756 ns, set by the spines' detour through the south strip
       and by 1.50 ns between the top's own registers (Top clock tree, section 5; Top
       routing, section 10). The fourth rebuild balances gated and free registers at taps
       of their own, gives the sum port registers a tree and resizes the delay elements on
       extracted parasitics in the ECO; its routing stage's layout passes the sign-off
       clocks check in both modes (Top fourth rebuild, layout, sections 2, 4 and 5).
       With its ECO, which also moves the core clock mux beside the trunk, flat
       insertion is 5.676 ns at ss and skew 1.139 ns at ss (0.625 ns at tt, 0.397 ns at
       ff), and the sign-off clocks check passes in both modes (Top fourth rebuild, ECO
       stage, section 4). Its second pass leaves flat insertion at 5.707 ns and skew at
       1.143 ns at ss (0.623 ns at tt, 0.394 ns at ff), between the channel buffer's read
       registers and the detector's (section 5), and 122 clock pins over 0.5 ns of slew at
       ss. The fifth rebuild's tree stage halves the trunk step, puts node buffers at the
       inner spine nodes and twins every crowded clock buffer: on the fourth rebuild's
       placement its balance target fell from 5.550 to 5.172 ns and no clock pin stayed
       over 0.45 ns (Fifth rebuild, both levels, section 3). The fifth rebuild's routed
       top reads flat insertion 5.205 ns and skew 0.799 ns at ss (0.466 ns at tt, 0.314 ns
       at ff), and 6 clock pins over 0.5 ns of slew at ss (section 8).
     - Quadrant routing, Top clock tree, ``make check-clock-skew`` (missed at ss)
   * - W5
     - A core reset drops the status link's request at once, and the core reloads its
       payload while the ring side may still take a snapshot. That snapshot can hold each
       bit at its value before the reset or at its reset value.
     - low
     - None. The first snapshot after the reset replaces it (Cyclades-BF interface,
       section 9.1).
     - ``test=resets`` (eight core resets spread over the snapshot cycle)
   * - W6
     - The top synthesises to 50,929 cells, three times the plan's 17,000, and the
       quadrant to 18,470, 23% over 15,000. The band and the quadrant outline were sized
       from the plan's figures.
     - medium
     - The quadrant outline was re-derived from its synthesised area. The band, 274 um high,
       holds the top's cells at about 28% before placement.
     - Trial synthesis and the multiplier count, Top placement, first cuts
   * - W7
     - The first global route of the top stopped with 445 overflows, 315 of them vertical
       over ``u_chbuf0`` (x 1,960 to 2,084 um), where the macro leaves no vertical capacity.
       Five nets cross it from the band to the north strip, one of them a scan hop (Top
       routing, first attempt, section 2).
     - high
     - Open. Each scan chain now ends with the north strip's flops as one segment, which
       removes the chains' hops across the SRAM row without moving a cell (Cyclades-BF
       specification, section 9). A placement region that kept the north strip's read
       capture and output queue together made detailed placement fail and was taken out
       (Top placement, first cuts, section 3). With the scan change the second global
       route ended with 76 tiles one track over, and with met1's adjustment at 0.35 the
       third ended with none (Top routing, first attempt, sections 4 and 5). Detailed
       routing then ended with no marker in ten iterations (section 8). On the second rebuild
       global routing ends with 248 tiles over after 50 extra rounds, its guides take 24 nets
       through the quadrant row to the empty south strip, and detailed routing leaves 345
       markers after 16 iterations, most of them met4 shorts over the quadrants (sections 9
       to 11).
     - Top routing, first attempt
   * - W8
     - The routed top was synthesised before the channel buffer's last RTL change, and
       its later stages were run from that placed database, so the layout carries the
       older channel buffer.
     - high
     - Fixed. The top was rebuilt from synthesis of the current RTL, and rtl and gatesim
       pass on it (Top sign-off, section 5).
     - Sign-off rtl, gatesim (test=stalls)
   * - W9
     - Detailed routing leaves 213 nets over the antenna ratio where global routing
       showed 12, many at SRAM address pins and quadrant inputs.
     - high
     - Open. The routing stage repairs antennas after detailed routing only on clean
       routes, and the second rebuild left 345 markers, so 167 nets stay over the ratio
       (Top routing, section 11). The SRAM inputs drew the most diodes (65 on one address
       net in the third rebuild); the fourth rebuild puts a buffer beside each SRAM signal
       pin and draws ``ref_clk`` on met2, and leaves the diode rounds to the ECO. Its ECO
       now completes; its one diode round left 3 nets and one marker but shortened a
       trunk net, which the stage's rule rejects, so the final layout has 74 nets over
       the ratio (Top fourth rebuild, ECO stage, sections 3 and 4). A connectivity test
       of the trunk nets and ``ref_clk`` now replaces the length rule; in the second pass
       the round left 3 nets but one short, and ``ref_clk`` in two pieces before the stage
       draws it again, so it was not kept and 64 nets stay over the ratio (section 5).
     - Sign-off antenna
   * - W10
     - Nets that cross the band are routed far beyond their half-perimeter (0.935 pF on
       one detector net), so setup misses by 2.448 ns at ss after routing, and the
       resizer's estimates do not see it.
     - high
     - Open. Repair at global route is done twice on the router's own routes, and the
       ECO now repairs setup by sizing alone (Top ECO, section 4). On the second rebuild
       the detours through the south strip leave setup at -4.272 ns (Top routing, section
       10). On the fourth rebuild's second ECO pass three data nets still detour round the
       steering SRAM of beam 0 from the band's west end (2,350 to 2,550 um routed for 550
       to 675 um between their pins; slew up to 1.288 ns at ss), and the global route,
       asked again, routes them the same way (Top fourth rebuild, ECO stage, section 5).
     - Sign-off slack, ``make check-flat-timing``
   * - W11
     - In mode shift the ring handshake synchronisers see hold misses up to 2.088 ns at
       ss, and the scan_clk port registers spread 1.677 ns, because the ring tree's root
       delay sets the ring registers apart from the core registers.
     - medium
     - Open. On the second rebuild the ring tree's net to the quadrants detours through
       the south strip (1,245 fF), and shift hold misses by 1.621 ns at ss in the top's
       sign-off and by 6.141 ns flat. The fourth rebuild gives the ring registers a root
       beside them and the quadrants' ``ring_clk`` pins a spine with taps, balanced in mode
       shift with a ``scan_clk`` probe; its routing stage's layout passes the clocks check
       in shift and misses shift hold by 0.709 ns and removal by 0.396 ns at ss, on paths
       that the flow, which repairs hold in mode func only, does not see (Top fourth
       rebuild, layout, section 5). Its ECO balances the ring registers to the core
       registers with a ``scan_clk`` probe on extracted parasitics and puts delay cells on
       the reset synchronisers, the ring reset's test bypass and the ring-to-core
       synchronisers' inputs: the top's sign-off then passes hold and removal in mode
       shift at every corner, and flat shift hold misses by 0.060 ns at ff inside the
       quadrants only (Top fourth rebuild, ECO stage, section 4); 0.082 ns after its
       second pass (section 5). The quadrant's tree stage now puts a delay cell in front
       of each mute-link synchroniser's first stage, for the top's two taps that differ by
       up to 0.27 ns at ff (Fifth rebuild, both levels, section 1). On the fifth rebuild
       the mute-link synchronisers pass flat shift hold, and the top's own shift checks
       miss instead: hold -0.086 ns at its status link's synchroniser and removal -0.444
       ns at ss from ``rst_n`` into ``u_top_regs`` (sections 7 and 8). The ECO's second
       pass adds delay cells on every synchroniser of the three links, the ring reset,
       the reset trees of ``u_top_regs`` and the status link's crossing data: the top's
       sign-off then passes shift hold at every corner and misses shift removal by
       0.0135 ns at ss at the both-trees synchroniser, and the reset cells, five in series
       along a chain of reset buffers, cost func recovery on the setting link (-0.086 ns
       at ss) (Second ECO pass on the fifth rebuild, section 6). The third pass puts
       those cells at the trees' roots and a second cell at the both-trees
       synchroniser: the top's slack check then passes in both modes at every corner,
       and flat hold passes in both modes at ss and ff (sections 8 and 9). The ECO
       stage now puts delay cells in front of every ring-to-core data pin of the three
       links as well; on the seventh rebuild the top's sign-off passes hold in mode
       shift at every corner and flat shift hold passes with +0.039 ns at ff (Seventh
       rebuild, sections 3 and 7).
     - Sign-off slack and clocks in mode shift, ``make check-flat-timing``
   * - W12
     - Four mutants survive the benches. In the top, a ring reset stage's test mode
       bypass stuck off (``bf_reset_stage``, line 25) holds Q3's ring side in reset for one
       more ``scan_clk`` edge. In the quadrant, ``mute_staged`` loaded one cycle late
       (``bf_quad_regs``, line 132), the arming bits never reset (``bf_weights``, line 84)
       and an inverted first term of ``replay_done`` (``bf_setting_link``, line 173).
     - low
     - None in the design. The first three change nothing that the specification
       constrains from the top's pins: Q3's ring node sees only reset values at that edge,
       the late copy is ready before the first strobe that can apply it, and a stale armed
       bit copies a zero shadow set over zero weights, since every sequence clears it with
       element 0. The fourth is equivalent: both forms are false in the only branch that
       sets ``replay_done``. The arming bits' reset can be reached only by a weight bus
       driven straight into a quadrant, which the top never produces.
     - Sign-off mutants at both levels (the other mutants of both draws are caught;
       survivors 108 and 9 of the earlier draws are caught by ``test=resets`` with the case
       ``reset_mute``, and 106 by ``test=strobes`` with the longer case ``arming``)
   * - W13
     - The specification's reset section says that the core applies no setting before the
       first strobe after the replay is complete. When a ring reset follows a core reset, the
       replay never completes, yet each quadrant applies the ``MUTE`` payload that it took
       at the core's release.
     - low
     - The specification now states the interface's rule (every group received since the
       core reset), which is what the design does and what ``test=resets`` expects.
     - ``test=resets`` (case ``reset_mute``)
   * - W14
     - The quadrant's element bus budget (5.0 ns after the core clock's mean arrival, Quadrant
       port budgets, section 3.1) takes each element pin of the die to lie straight below
       its quadrant pin. ``elem_slot`` and ``elem_valid`` are single die pins at x 2,174 um
       that reach all four quadrants: ``u_quad0``'s pin lies 1,634 um away along the south
       strip. The quadrant was closed against 5.0 ns, and its hold repair put a
       ``dlygate4sd3_1`` of 1.446 ns at ss behind its ``elem_slot`` pin, ahead of the weight
       stage's clock gate enables.
     - high
     - Closed by the quadrant's sizing stage, below. The fourth rebuild's second ECO pass
       missed setup by 0.067 ns at ss at the top
       and by 0.376 ns flat into those enables (Top fourth rebuild, ECO stage, section 5).
       The two shared pins now have a budget of their own, 5.5 ns from their longest run
       (Quadrant port budgets, section 3.1), and the quadrant closed against it with 0.022
       ns of setup slack at ss; the earliest arrival stays at 0 ns, so the hold cell
       stays (Fifth rebuild, both levels, section 2). The top built on the new views misses
       by 0.066 ns at ss in the sign-off's slack check and by 0.291 ns flat (sections 7
       and 8). The ECO's second pass clocks the outer quadrants 0.12 ns late and leads
       ``conv_clk`` by 0.15 ns: ``u_quad0`` passes, ``u_quad3`` misses by 0.029 ns at ss
       and the flat check by 0.232 ns (Second ECO pass on the fifth rebuild, section 6).
       With ``u_quad3`` aimed 0.2 ns late, the third pass's top passes setup at ss by
       0.028 ns, and the flat check misses by 0.198 ns at one endpoint, ``u_quad0``'s
       weight stage clock gate enable (section 8). The two figures come from one layout:
       the quadrant's Liberty view gives the pin a setup arc of 3.574 ns at ss, where the
       flat path needs 3.80 ns (3.578 ns of data path inside the quadrant with its 5% late
       derate, 0.694 ns of gate setup behind a ``nand2_1`` with 1.03 ns of slew, less 0.472
       ns of internal clock with its early derate). The view's arcs carry no OCV on the
       paths inside the block, so the top's sign-off reads a long path into a quadrant
       about 5% of its inside length optimistic; the flat check is the one that judges
       such paths. The cause lies inside the quadrant (the 1.255 ns hold cell behind the
       pin and the weak gate in front of the clock gate). On the final ECO stage's layout
       the top passes by 0.113 ns and the flat check misses by 0.113 ns (Final ECO stage
       on the third ECO pass, section 4). The quadrant's sizing stage
       (``flow/bf_quadrant/eco.tcl``) sizes the cells over 0.4 ns of output slew on the
       paths into the weight stage's ten clock gate enables on the quadrant's routed
       database (nine cells, a ``buf_2`` to ``buf_8`` and eight ``nand2`` to ``nand2_4``)
       and routes their 20 nets again; its abstract is the same, so the top keeps its
       layout and takes the sized quadrant's views, GDS and parasitics. The sized
       quadrant signs off with setup +0.765 ns at ss (was +0.022 ns), and flat timing
       with the released top then passes with +0.509 ns at ss, ``elem_slot`` no longer
       among the worst paths (Sized quadrant and final ECO stage runs, sections 1 and 2).
       The final ECO stage then takes the outer quadrants' clock offsets out, and flat
       timing on its layout passes in both modes (sections 5 and 6).
     - Sign-off slack, ``make check-flat-timing``
   * - W15
     - The table write path (the command link's core side, the pending write and the table
       ports) takes the table reset, while the engine's read flag, which holds a write back
       for the cycle of a read of its beam, takes the core reset. The core reset asserts
       asynchronously, so an assertion within a setup window of a core edge can reach the
       table port registers through that flag, a reset-domain crossing.
     - low
     - None in the design. At worst a write's enable and its done flag could settle apart
       at that one edge, which would lose that write or perform it twice. The sign-off's crossing check judges clock domains, not reset
       domains, and no simulation covers the window. Found by reasoning.
     - None
