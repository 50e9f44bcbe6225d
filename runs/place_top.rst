===========================
Top placement, first cuts
===========================

1. Runs
=======

Each run is timing-driven global placement, scan stitching, electrical repair
and detailed placement of the top on the floorplan of ``flow/cyclades_bf``,
timed at ss_100C_1v60 with 5% derates, 0.35 ns setup uncertainty, ideal clocks
and the quadrant's placed timing view. The table gives the figures of
``build/cyclades_bf/reports/place_summary.txt``; area counts the macros, so the
utilisation of 69% is the core's, macros included.

============  ==========  ===========  =========  ==========================================
Run           WNS (ns)    TNS (ns)     Hold (ns)  Change before the run
============  ==========  ===========  =========  ==========================================
place_top_1   -3.228      -54.475      +0.131     first cut
place_top_2   -3.191      -67.411      +0.131     top reset re-timed through a local stage
place_top_3   -1.518      -46.652      +0.130     core reset into the quadrants bounded
place_top_4   -0.701      -0.921       +0.117     table select and crossbar signs pipelined
place_top_5   -0.093      -0.195       +0.117     setup repair added to the placement stage
============  ==========  ===========  =========  ==========================================

2. Causes and fixes
===================

The first two runs were dominated by four paths of about -3.2 ns from the core
reset synchroniser into each quadrant, checked against ``ring_clk``::

    Startpoint: u_clock_reset/u_core_reset_sync/stage[1]$_DFF_PN0_
    Endpoint: u_quad3 (rising edge-triggered flip-flop clocked by ring_clk)
    -3.191   slack (VIOLATED)

The quadrant forms its both-reset from its ``rst_n`` and ``ring_rst_n`` ports
and releases it through a ring-clock synchroniser, so its timing view carries a
``ring_clk`` setup check on ``rst_n``. This is a crossing, now bounded by
``set_max_delay`` from the synchroniser's flops to ``ring_clk`` with its hold
not checked. The second run also stopped on ``check_setup``: the ring-domain
lock synchroniser had no constrained start, because the PLL's lock pin had no
arc. The PLL views now give lock an arc from the reference edge, and the lock
paths are bounded from ``ref_clk``.

The third run showed two RTL stages. The weight engine's beam select drove a
mux between the two beams' table words, whose SRAMs lie 3.3 mm apart at the
two ends of the SRAM row, straight into its first product stage (-1.52 ns),
and the crossbar selected the beam's signs inside its output adder stage
(-0.73 ns). The engine now registers the selected words first and reads one
cycle earlier; the crossbar forms each quadrant pair's sign patterns in the
stage before. Every port timing is unchanged, and the bench passes.

The fourth run left six endpoints in the engine's product stage, led by a
``sdfrtp_1`` driving 0.11 pF with a 1.41 ns slew. The placement stage had only
electrical repair; it now runs ``repair_timing -setup`` after it, which upsized
four cells and left -0.093 ns, within the 0.56 ns (5% of the period) allowed
before routing.

3. North strip region, abandoned
================================

After global routing stopped on nets that cross the SRAM row
(runs/route_top.rst), a sixth run kept the channel buffers' read capture and
the output queue (169 named flops) inside an inclusive region over the north
strip, and stitched the north strip's scan flops as one segment at the end of
each chain. Repair then inserted 3,242 buffers, many on long wires between the
region and the band over the SRAMs, and detailed placement failed::

    [INFO DPL-0034] Detailed placement failed on the following 61 instances:
    [INFO DPL-0035]  wire18108
    [ERROR DPL-0036] Detailed placement failed.

The region was taken out again. The scan change stays, since it removes the
chain's hops across the SRAM row without moving any cell.

4. Cells outside the band
=========================

On the rebuild from the current RTL, global routing took setup from -0.02 ns after the clock
tree to -3.79 ns at ss, with no overflow left but 48 extra rounds to remove it. The worst path
ran from the weight engine's ``sine[2]`` through a ``buf_16`` that drove 1.16 pF::

    18    1.159    1.097    1.049    8.358 ^ wire13166/X (sky130_fd_sc_hd__buf_16)
     1    0.003    0.451    2.767   11.125 v _85446_/Y (sky130_fd_sc_hd__nand2_1)

Its 18 loads sat at y 1,018 to 1,053 um, in the north strip above the SRAM row, and its
driver in the band, so the route went around the macros through a gap (603 um of
half-perimeter, 7,600 um of guides). The placer had spread 24,800 um2 of band logic into the
north strip and 248 cells into the 25 um strip south of the quadrants, whose nets cross a
quadrant. A global route of that placement without extra rounds read 9,203 tiles of overflow,
most of it vertical over the macro rows.

The floorplan now keeps only the three lowest rows of the north strip, over the two channel
buffers, for their read registers and the sum port, and puts a soft blockage over the south
strip, where only the buffers and hold delays of the element inputs may go. A first cut with
hard blockages over the north strip failed the placement check on the tap cells under them,
so the rows themselves are removed there. A cut without rows in the south strip put the
element inputs' hold delays into the band, a quadrant's height away from their pins, and was
not kept.

On that floorplan the placement ended at setup -0.104 ns at ss and 69.3% of the band's rows,
with 6 cells in the south strip and 5,600 um2 in the north strip. A global route of its clock
tree without extra rounds read 9,352 tiles of overflow, about as many as before, but the
vertical overflow over the quadrant row fell from 1,932 to 101 tiles. Most of what is left lies
on about 95 nets that must cross the SRAM row (the sum port, the channel buffers' read data and
the north strip's clock leaves) and in the band itself, which the router's extra rounds take
out (Top routing, second rebuild).

5. Not checked
==============

Hold is not repaired before the clock tree, and the shift mode was not timed at
placement. Global routing of the top was not run, so there is no overflow
figure yet. The picture is ``runs/cyclades_bf_place.png``.
