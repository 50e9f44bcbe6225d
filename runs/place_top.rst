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

4. Not checked
==============

Hold is not repaired before the clock tree, and the shift mode was not timed at
placement. Global routing of the top was not run, so there is no overflow
figure yet. The picture is ``runs/cyclades_bf_place.png``.
