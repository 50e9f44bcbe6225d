=================================
Quadrant placement, first cut
=================================

1. Outline
==========

The first cut of 1,020 x 370 um was sized for 157,000 um2 of cells with scan. Synthesis gives
108,900 um2, scan flops add about 6,600 um2 (1,070 flops at 6.26 um2 each from ``dfrtp_1`` to
``sdfrtp_1``) and 3,942 taps add 4,900 um2, so about 120,000 um2 are placed before repair. At 42%
that needs a core of 286,000 um2. The width stays at 1,020 um, which the quadrant row of the die
fixes, so the height falls to 300 um (core 1,008.96 x 288.3 um inside a 5.44 um margin, 106 rows).
The outline is 1,020 x 300 um, and the 70 um left in the die's height goes to the band.

2. Runs
=======

The three placement runs below decided the constraints and the flow around ``scan_en``. All are
timing-driven global placement, scan stitching, ``repair_design`` and detailed placement, timed at
ss_100C_1v60 with 5% derates, 0.35 ns setup uncertainty and ideal clocks.

===================  ============  ===========  ============  ================  ==============
Run                  WNS (ns)      TNS (ns)     Hold (ns)     Slew violations   Utilisation
===================  ============  ===========  ============  ================  ==============
place_quadrant_1     -10.278       -688.106     -0.161        0                 40.0%
place_quadrant_2     +1.797        0.000        -0.158        1,073             39.9%
place_quadrant_3     +1.781        0.000        -0.167        0                 40.2%
===================  ============  ===========  ============  ================  ==============

In the first run ``scan_en`` had an input delay on ``core_clk`` in the functional mode. It also
reaches the scan enable of the 66 ring flops, so the timer checked it from ``core_clk`` to
``ring_clk`` at a separation of a few picoseconds::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_regs/u_ring_node/reg_write$_DFF_PN0_
    -10.278   slack (VIOLATED)

The resizer had also built its fan-out of 1,070 pins as a chain of eleven ``buf_12`` cells (5 ns).
The functional mode now holds ``scan_en`` low by case analysis, as the shift mode holds it high.

The second run showed that a constant net gets no buffers: every scan enable pin saw a slew of
43.85 ns. The placement script now lifts the ``scan_en`` case after reading the constraints, so
the net is repaired and has no input delay in that session. The third run is clean electrically.

3. Worst path
=============

The worst setup path of the third run starts at ``u_capture/operand_beam``, which selects the beam
of all 192 weight bits, goes through the weight mux, the Booth rows and the first carry-save levels
of ``g_cmul[1].u_cmul``, and ends at ``sum_q[16]`` with 1.781 ns to spare. About 2.3 ns of it is the
select's fan-out. No RTL stage is long at this point. In the shift mode the same database has
16.1 ns of setup slack at the slow corner. A rebuild from synthesis gave the same figures.

4. Not checked
==============

Hold is not repaired before the clock tree. The misses of up to 0.167 ns are removal checks from
``rst_n`` and ``ring_rst_n`` with a minimum input delay of 0 ns. The shift-mode timing and the scan
paths' hold were not reported at placement. Global routing was not run, so there is no overflow
figure yet.

The placed quadrant is shown in ``bf_quadrant_place.png`` (supply nets hidden).
