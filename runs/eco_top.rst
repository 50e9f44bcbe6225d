===========================
Top ECO
===========================

1. Purpose
==========

The routed top missed setup by 2.432 ns at ss_100C_1v60 on 67 endpoints (TNS -29.6 ns) and
hold by 0.015 ns at ff_n40C_1v95, read on parasitics extracted from the routed database
(``flow/extract.tcl``) with the kit's max and min rules. Its antenna check after detailed
routing found 213 nets over the ratio. The ECO stage (``flow/cyclades_bf/eco.tcl``) is to
repair setup and hold on those parasitics, legalise only new and resized cells, take the
wires off every net whose cells or pins changed, route those again, and then repair the
antennas.

The worst path ends in a net that the router took far from its half-perimeter::

     2    0.935    0.260    0.513   14.648 v place8247/X (sky130_fd_sc_hd__clkbuf_16)
                   4.410    2.316   16.963 v u_track/u_detector/el_term[23]$_DFF_PN0_/D

The next worst run from ``u_track/u_weight_engine/cal_q[0]`` into the sine products (-1.52
ns). The clock trunk also reads longer wires than placement estimated: ``clock_trunk_1``
drives 0.427 pF where the clock tree stage saw 0.209 pF, and the centre splitter's input
arrives 0.7 ns later through that wire.

2. Attempts
===========

Three runs of the stage on the routed database failed before any change was routed.

=====  ==========================================================================================
Run    Result
=====  ==========================================================================================
1      Extraction in the same session reordered the wires, and detailed routing of a test on
       a copy of the quadrant stopped with ``DRT-1010 Unsupported non-orthogonal wire``.
       Extraction now runs in a session of its own, after which the test on the quadrant
       inserted 17 hold buffers, rerouted 313 nets and ended with no violation.
2      On the top, the resizer crashed (signal 11) in ``grt::GlobalRouter::addDirtyNet``
       on its first size change, because the router's callbacks were live without routes.
3      With ``global_route -start_incremental`` opened before the repair, the resizer
       stopped with ``RSZ-0074 Failed to build tree from global routes`` on net6169, since
       the database holds only the guides and not the router's own routes.
=====  ==========================================================================================

The final database is therefore written from the routed database without the ECO, and its
setup, hold and antenna misses stand in the sign-off's pending list. A fourth attempt, which
builds fresh global routes before opening the incremental mode, was started on a copy and is
reported in section 3.

3. Fourth attempt
=================

With a fresh ``global_route -allow_congestion`` ahead of the incremental mode, on a copy of
the routed database, the resizer stopped on the same net::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_track\/u_detector\/el_product\[53\]$_DFF_PN0_/Q' and net 'net6169' at grid
    (3101550, 451950): found route to 1 pins, expected 2

4. Fifth attempt, sizing only
=============================

The resizer builds trees from the global routes only when it adds buffers. With setup
repaired by sizing and pin swaps alone (``-skip_buffering -skip_gate_cloning
-skip_buffer_removal``) and hold repaired as before, the stage ran on a copy of the same
routed database without RSZ-0074. Setup went from -2.432 ns to -1.546 ns at ss on two
endpoints, 36 hold buffers went in and 697 nets lost their wires. Detailed routing of those
nets started from 2,986 violations and was down to 2 when the session that ran it ended, so
no repaired database was written and the stage's antenna part did not run.

The stage is kept in this form, but the final database of the second rebuild is still
written from the routing stage's database, because the detailed routing of that rebuild
took most of the time available (Top routing, section 11).

5. Not checked
==============

The ECO's result was never routed, so the final database carries the misses of section 1.
A repair that avoids the router's trees (placement estimates for the changed nets only) and
a placement that keeps the detector's product and term registers together were not tried.
