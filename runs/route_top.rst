===========================
Top routing, first attempt
===========================

1. Run
======

The routing stage (``flow/cyclades_bf/route.tcl``) read the clock tree database of
``runs/cts_top.rst`` and ran global routing on met1 to met5, with capacity held back by 0.45 on
met1, 0.35 on met2 and 0.1 on met3 to met5. After 50 extra iterations the router stopped::

    Layer    Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    met1       280416   122630      43.73%       1 /  0 /  21
    met2       300702   110980      36.91%       0 /  2 / 135
    met3       327822   137221      41.86%       2 /  0 / 101
    met4       213669    25588      11.98%       1 /  1 / 187
    met5        37611    11257      29.93%       1 /  0 /   1
    Total     1160220   407676      35.14%       5 /  3 / 445
    [ERROR GRT-0116] Global routing finished with congestion.

No repair, antenna work, detailed routing, fill or GDS followed, so there is no routed
database yet.

2. Cause
========

The die is far from full (35% of the derated capacity), and the overflow is local. Of the 445
overflows, 315 are vertical and lie over ``u_chbuf0`` (x 1,960 to 2,084 um, y 600 to 1,014 um),
where the macro leaves no vertical capacity. Five nets cross it, each overflowing every one of
the 60 cells that it passes. They join cells in the band to cells in the north strip:

=================  ==========================================================================
Net                Ends
=================  ==========================================================================
``_38641_``        ``u_track/u_weight_engine/cal_q[10]`` (band) to the scan input of
                   ``u_chbuf0/read_data1[28]`` (north strip), a scan hop across the SRAM row
``_39948_``        an inverter at y 566 driving NAND gates at y 559 and y 1,021
``_40059_``        an inverter at y 1,026 driving NAND gates at y 1,027 and y 521
``net9697``        a ``buf_12`` at y 1,023 driving NAND gates at y 1,021 and y 477
``_00786_``        a NAND gate at x 2,299 driving a gate at x 1,990, both in the north strip
=================  ==========================================================================

The rest is spread thinly over the band near the centre (29 horizontal overflows) and the north
strip above the channel buffers (17). The centre gap between the channel buffers, which carries
both read ports' address pins, shows a few overflows too, so the crossing nets found no detour
there.

3. Next steps
=============

The placer shares gates between the read capture in the north strip and the logic in the
band, and scan stitching by location links the two sides of the SRAM row. Keeping the north
strip's cells in a region of their own, and ending each scan stripe at the SRAM row, should
take the five crossings away. Global routing is then to be run again before any change to the
layer adjustments.

4. Second attempt
=================

The region for the north strip failed detailed placement (Top placement, first cuts, section
3) and was taken out. With the north strip's scan flops stitched as one segment at the end of
each chain, the top was placed again (-0.042 ns), the tree rebuilt (setup +0.052 ns at ss,
hold +0.051 ns at ff), and global routing ended with 76 overflows instead of 445::

    met1            280486        118698           42.32%             1 /  0 / 10
    met3            327822        139009           42.40%             2 /  0 / 57
    Total          1160290        402768           34.71%             4 /  2 / 76
    [ERROR GRT-0116] Global routing finished with congestion.

No tile is over by more than one track. Most lie in the band centre between x 1,946 and 2,208
um, where the crossbar and the detector meet the channel buffers' write path, and a few at the
north-east corner of ``u_chbuf0``. The third attempt gives met1 0.35 of adjustment in place of
0.45 and lets detailed routing clear the remaining tiles (``-allow_congestion``), a departure
from routing only with no overflow that this record states; the result is in section 5.

5. Third attempt
================

With met1's adjustment at 0.35 in place of 0.45, global routing of the same clock-tree
database ended in two minutes with no overflow::

    met1            340145        135455           39.82%             0 /  0 /  0
    met3            327822        125452           38.27%             0 /  0 /  0
    Total          1219949        385803           31.62%             0 /  0 /  0

so ``-allow_congestion`` was not needed, and it was taken out of the flow again: global
routing of the top fails on any overflow. Repair on the global routes fixed 1,549
slew and 15 capacitance violations and took setup from -1.180 ns to -0.030 ns at ss on one
endpoint (``u_track/u_weight_engine/sin_q_lower[15]``), with 124 hold buffers. Antenna repair
found 1,344 violations, inserted 1,003 jumpers on 854 nets and then 2,865 diodes. Detailed
routing had not finished when these records were committed, so there is no routed database,
DRC count or GDS of the top yet.

6. Antenna repair on the third attempt
======================================

The routing stage did not reach detailed routing. After 1,003 jumpers and 2,865 diodes, the
router's own reroute inside the antenna repair stopped::

    [INFO GRT-0015] Inserted 2865 diodes.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The stage was split in two, so that a change to antenna repair or detailed routing no longer
repeats global routing and repair. With ``-allow_congestion`` on the repair, five rounds took
the violations from 1,375 to 34 (5,613 diodes and 1,456 jumpers in all), and the incremental
pass that follows still ended on overflow (GRT-0116). The figures of that run were taken on the
clock tree database that section 4 of the clock tree record replaced.

7. Global routes against the repair's view
==========================================

On the new clock tree, repair at global route ended at setup -0.014 ns and hold +0.050 ns, but
the same routes, read again after the incremental pass, gave::

    setup_wns_slow_ns -0.277
    hold_wns_fast_ns  -0.562
    hold_tns_fast_ns  -78.586

and a fresh global route of the repaired database gave setup -1.35 ns on the crossbar's
channel registers and the weight engine's cosine products, and hold misses on 251 endpoints,
mostly removal checks of the ring clock's gated registers. The resizer times each net that it
changes on an estimated wire, and the router takes many of these nets around the SRAM row, so
the estimate is short. A ring tree net from x 2,157 um to sinks at x 1,801 and at the south
edge read 0.53 pF of wire for 718 um of half-perimeter.

The detailed router now follows the guides that the global routing stage saves, instead of a
second global route, and the stage repairs setup and hold twice, the second time on the routes
that the first repair produced, before antenna repair.

8. Detailed routing
===================

The second round of repair on the new clock tree ended at setup +0.001 ns and hold +0.051 ns
(300 hold buffers), and antenna repair took the violations from 1,219 to 22 in five rounds
(3,431 diodes and 1,091 jumpers). The reroutes of the antenna repair lengthened some critical
nets, and the stage's reports then read::

    setup_wns_slow_ns -1.093
    setup_tns_slow_ns -18.655
    hold_wns_fast_ns  -0.111

The worst paths run from the calibration register ``cal_q[0]`` into the weight engine's sine
products, through an ``inv_16`` that drives 1.12 pF. These are left to the ECO stage, which
repairs on extracted parasitics.

Detailed routing of that database, on eight threads, ended without a violation after ten
iterations and 18 minutes::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 41991.
    ...
    [INFO DRT-0195] Start 10th guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.

The antenna check that followed found 213 nets over the ratio, against 12 after global
routing, and the diodes' reroute stopped on congestion (GRT-0232) before the database was
written. With the reroute allowed to leave tiles over capacity, a second run inserted the same
1,170 diodes and routed them in again. That pass started from 17,924 violations, was down to 2
by its 51st iteration, and the process then ended with status 1 and no message in the middle
of the 53rd, again before the antenna-repaired database was written.

The routing stage now ends with detailed routing and writes the database. Antenna repair
moved to the ECO stage, where one detailed routing pass after the timing repair and one
after the diodes serve both (Top ECO).

9. Second rebuild
=================

The top was rebuilt from synthesis on the quadrant with its own tree, the floorplan that
keeps band logic out of the strips and the new grid (``make THREADS=8 gds-top``). Global
routing needed all 50 extra rounds and ended with 248 tiles over, none by more than two
tracks::

    met1            355162        142138           40.02%             2 /  0 / 17
    met2            280266        105728           37.72%             0 /  2 / 92
    met3            327091        135301           41.36%             2 /  0 / 119
    Total          1195539        423850           35.45%             5 /  3 / 248
    [WARNING GRT-0115] Global routing finished with congestion.

The stage now lets global routing end on such tiles (``-allow_congestion``) and leaves them
to the detailed router, a departure from routing only with no overflow that this record
states. Repair on the routes fixed 1,845 slew and 16 capacitance violations and took setup
to -0.045 ns, but the incremental reroute of its changes read -2.257 ns on 163 endpoints,
and the second round ended at -1.055 ns. After five rounds of antenna repair (636 jumpers
and 2,422 diodes in the first) the stage's own reports read::

    setup_wns_slow_ns -1.660
    setup_tns_slow_ns -15.958
    hold_wns_fast_ns  -0.167
    utilisation       71.6

with 7 nets over the antenna ratio.

10. Detours through the south strip
===================================

The guides of the clock spines show why the reroutes lengthen nets. ``clock_west_2`` stands
at the centre (x 2,117 um) and drives Q0's tap at x 668 um, but its guides run down a met4
column to the die's south edge, 2,000 um west along met3 at y 7 to 14 um and up the die's
west end, 4,000 um of guide for 1,450 um of distance. ``clock_east_2`` runs the same way
east to the die's east end and back, and carries 18 antenna diodes. Its load reads 0.734 pF
at global route against 0.372 pF at the clock tree stage. The south strip holds no cells
since the floorplan change, so its met3 is free, and the router's extra rounds move nets out
of the band's tiles into it. Twenty-four nets use it, 31 mm of met3 guides in all, among
them both spines, the ring trunk and 20 long signal nets.

A trial gave global routing no met3 or met5 capacity in the south strip
(``set_global_routing_region_adjustment`` to 1.0 below y 25.16 um), on the same clock tree
database. It ended with 794 tiles over, 662 of them on met3, where the band now takes the
nets. Its repair rounds compare with the baseline's as follows.

==============================  ===================  ===================
Setup at ss                     Baseline             No met3 south
==============================  ===================  ===================
First round, start              -1.609 ns (110)      -1.917 ns (109)
First round, end                -0.045 ns (1)        -0.899 ns (8)
Second round, start             -2.257 ns (163)      -1.806 ns (57)
Second round, end               -1.055 ns (12)       -1.009 ns (6)
After antenna repair, setup     -1.660 ns            -2.347 ns
After antenna repair, TNS       -15.958 ns           -7.073 ns
After antenna repair, hold ff   -0.167 ns            +0.036 ns
Global route overflow           248                  794
==============================  ===================  ===================

Both spines still ran along the south edge in the trial (``clock_west_2`` on met3 at y 0 to
6.9 um from x 2,125 um to x 48 um), now through tiles with no capacity, which is where most
of its met3 overflow lies, so capacity on met3 alone cannot keep the spines in the band. Their
guides reach the strip on met4 straight through the quadrants (section 11), as if the router
saw the quadrant row as free. The trial was not taken into the flow. A spine driven from the centre is a single net of 1,450 um, and the
next step is to keep each spine's stages spread along the band, as in the first trial of the
tree (Top clock tree, section 1), or to route the spines before the signal nets.

11. Detailed routing of the second rebuild
==========================================

Detailed routing of that database on eight threads did not converge. A first run fell from
49,417 markers to 421 by its 14th iteration and then by about ten an iteration at four
minutes each (209 at the 23rd), and was stopped. The stage now stops the router after 16
iterations, and runs its antenna rounds only on clean routes, since each round repeats the
router's iterations on every marker left. The run of the committed stage ended::

    Viol/Layer        met1   met2   met4   via4   met5
    Cut Spacing          0      0      0      6      0
    Metal Spacing        2      5     21      0     25
    Short               15     87    162      0     22
    route: 345 markers after detailed routing
    [INFO ANT-0002] Found 167 net violations.

Of the 345 markers, 180 are met4 shorts over the quadrants, against the quadrant's blockage
(71 name ``u_quad2``) and its met4 straps (``VPWR`` and ``VGND`` in 217), and 43 more are on
met5 and via4 over them. The nets are those of section 10 that drop through the quadrant row
to the south strip (``clock_west_2_net`` in 19, ``net12303``, ``ring_trunk_1_net``). The
guides cross a quadrant on met4, although its abstract blocks met4 over its whole area, and
a global route of the clock tree database with explicit met1 to met4 obstructions over the
quadrants printed the same resource table, so why the router plans through the quadrants is
not yet found. Most of the other markers are met2 shorts in the band's centre (x 2,000 to
2,500 um).

The routed picture (``runs/cyclades_bf_route.png``) shows the band's cells packed from the
west end to about x 3,450 um, with the band's east end nearly empty, while the markers and
the overflow gather at the centre. Spreading the band's cells over its whole length was not
tried.

The final database was filled and streamed to GDS. Its stage reports, on extracted
parasitics, read setup -4.217 ns at ss (TNS -26.9 ns) and hold -0.007 ns at ff.

12. Not checked
===============

The ECO stage was not run on this database (Top ECO, section 4).
