==========================================
Trial synthesis and the multiplier count
==========================================

1. Runs
=======

The quadrant was synthesised alone at ``NUM_CMUL`` = 4 (the RTL as committed) and at
``NUM_CMUL`` = 2 (a copy of the RTL under ``build/trial_cmul2`` with the package changed). The top
was synthesised with ``bf_quadrant`` and ``bf_pll`` as black boxes and the SRAMs from their
Liberty. Every run maps to sky130_fd_sc_hd at ss_100C_1v60 with the delay-oriented ABC script of
``flow/synth.tcl``, keeps the hierarchy through mapping and flattens afterwards. The trial at 2 was
run as::

    cp -r rtl build/trial_cmul2/rtl
    sed -i 's/NUM_CMUL      = 4/NUM_CMUL      = 2/' build/trial_cmul2/rtl/bf_pkg.sv
    DESIGN=bf_quadrant OUT=build/trial_cmul2 RTL_DIR=build/trial_cmul2/rtl yosys -c flow/synth.tcl

2. Results
==========

The counts below are taken from ``synth_stat.txt`` of each run. Buffers and ties are the
``buf``, ``clkbuf`` and ``conb`` cells that ABC and ``insbuf`` add.

===============  ============  =======  ==============  ===========
Level            ``NUM_CMUL``  Cells    Buffers, ties   Area (um2)
===============  ============  =======  ==============  ===========
``bf_quadrant``  4             18,470   1,551           108,884
``bf_quadrant``  2             10,730   1,110           69,837
``cyclades_bf``  4             50,929   not counted     1,831,279
===============  ============  =======  ==============  ===========

The quadrant at 4 lies 3,470 cells above 15,000 and at 2 it lies 4,270 below, so 4 is the value
nearer the planned size. Without buffers and ties the counts are 16,919 and 9,620, which leads to
the same choice. The throughput of one triple per beam every two cycles also needs 4, because at 2
a set is taken every fourth cycle. ``NUM_CMUL`` stays at 4.

Each ``bf_cmul`` maps to about 3,560 cells, so the four multipliers are about 14,200 of the
quadrant's cells. An area-oriented mapping (``map -a``) gave 2,339 cells for one multiplier with a
path of 5.1 ns against 3.8 ns, which would bring the quadrant near 13,600 cells.

The top's own logic is 50,929 cells (SRAM area included), three times the plan's 17,000. Before
flattening the largest modules are the ratio detector (16,685 cells), the weight engine (11,600),
the crossbar (5,538) and the tracking loop (4,894). The top's limit of 34,000 planned cells allows
51,000 in the synthesised netlist, so the top is at the bar.

3. Not checked
==============

Timing of the top was not run beyond the early sign-off of its constraints. Cell counts move with
the RTL, which was still changing during these runs; the quadrant went from 18,056 to 18,470 cells
between two RTL versions.
