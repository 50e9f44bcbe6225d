===========================
Top sign-off
===========================

1. Run
======

The first sign-off of the routed top ran ``signoff run signoff/cyclades_bf.toml`` in four
groups side by side, each with its own output folder: layout and timing checks, drc and lvs,
equiv and rtl, and the bench checks with power and IR drop. The layout is the routing
stage's database without the ECO (Top ECO), finished with fill and streamed by KLayout. The
quadrant is the one that passed its own sign-off (Quadrant sign-off, section 4).

2. Results
==========

The checks ended as listed below.

============  ==========  ====================================================================
Check         Result      Figure or cause
============  ==========  ====================================================================
lock          pass
design        pass
size          pass        52,551 cells synthesised, 58,757 placed with fill aside
placement     pass
structure     pass
crossings     pass        11 entries, 173 crossings
grid          pass
macros        pass
parasitics    pass
corners       pass
sdc           pass
constrained   pass
exceptions    pass
levels        pass        the quadrant's own run passed on the same GDS
lvs           pass        the PLL, the quadrant and the SRAMs as black boxes
equiv         pass        final netlist against the synthesised one
bench         pass        triple interval 2 cycles, sum latency 9 cycles
coverage      pass
mutants       pass
power         pass        147.6 mW in the workload (estimate: SRAMs and PLL from their figures)
routing       fail        only on a stale pending row, which was removed
antenna       fail        213 nets over the ratio (net9583 at an SRAM address pin, 14,533)
slack         fail        setup -2.448 ns at ss; hold -0.117 ns at tt; shift hold -2.088 ns
electrical    fail        1,730 pins over the 0.5 ns data slew at ss; 11 over capacitance
clocks        fail        scan_clk port registers 1.677 ns from their mean in shift at ss
ir            fail        2.02% on VPWR and 2.60% on VGND against 1.2%
rtl           fail        5 registers of the channel buffer differ from the RTL
gatesim       fail        test=stalls on both netlists; 20 of 22 runs pass
goals         error       bench figures measured in another group
record        error       no row for the top in runs/signoff.csv
drc           pass        823 s; macros inside by their own runs, density not checked
============  ==========  ====================================================================

3. Causes
=========

The rtl and gatesim failures have one cause. The top's netlist was synthesised at 01:21,
before the channel buffer's last change (a half that the writer reaches before its first
read is dropped), so the whole routed top carries the older channel buffer. The RTL runs of
the bench pass, and equiv passes, since it compares the final netlist with that older
synthesised one. A rebuild of the top from synthesis was started; the quadrant's placement,
rebuilt on the way, came out identical to the signed-off one.

Setup fails on paths that the router took far from their half-perimeter across the band,
and the ECO that was to repair them stopped in the resizer (Top ECO). The slew failures are
mostly behind antenna diodes on such nets, since the repair that holds the 0.5 ns limit ran
before antenna repair and detailed routing. The shift-mode hold misses lie on the ring
handshake synchronisers, whose launch and capture trees differ by the ring tree's root
delay, and the same spread fails the port-register window in shift.

The drop is worst at the spine drivers beside the centre and over the west quadrant. The
top feeds only at the met4 strap ends on the long edges, and the workload draws 147.6 mW.

4. Rebuild from the current RTL
===============================

``make gds-top`` was started on the current checkout. Synthesis gave a new netlist of the
top, and the quadrant's placement, rebuilt because the placement script had changed since
the quadrant was laid out, came out identical, so the quadrant's later stages and its
sign-off stand. The top's stages reached global routing before these records were
committed, with the figures below.

============================  =====================  =====================
Figure                        Stale netlist          Current netlist
============================  =====================  =====================
Placed setup, ss              -0.093 ns              +0.130 ns
Clock tree setup, ss          +0.415 ns              -0.022 ns
Clock tree hold, ff           +0.043 ns              +0.036 ns
Balance target                5.140 ns               5.136 ns
Global route repair, setup    +0.001 ns              -2.354 ns (38 endpoints)
============================  =====================  =====================

The current netlist's first repair at global route ended on the weight engine's sine
products (``sin_i_lower[17]``), the same family of paths as the routed top's misses, and
the second round had not ended.

5. Second rebuild
=================

The top rebuilt from synthesis of the current RTL (Top routing, sections 9 to 11) was signed
off in one run, ``signoff run signoff/cyclades_bf.toml -j 10 --record``, on the final
database of the routing stage without the ECO. It ended::

    SIGNOFF FAIL cyclades_bf (not signed off): 19 passed; failed: gatesim, rtl, routing, ir,
    drc, lvs, goals, record; open: antenna, slack, clocks, electrical

Five of the failures were stale pending rows over checks that now pass, and the rows were
removed. The run was repeated with the pending list brought up to date, on the same layout,
and ended::

    SIGNOFF OPEN cyclades_bf (not signed off): 23 passed; open: routing, antenna, drc, lvs,
    slack, clocks, electrical; not applicable: frozen, rebuilt, faults, record

so every miss stands in the pending list. The checks ended as listed below.

============  ==========  ====================================================================
Check         Result      Figure or cause
============  ==========  ====================================================================
lock          pass
design        pass
size          pass
structure     pass
crossings     pass        11 entries
placement     pass
grid          pass
macros        pass
parasitics    pass
corners       pass
sdc           pass
constrained   pass
exceptions    pass
equiv         pass
rtl           pass        failed only on its stale pending row, now removed
gatesim       pass        22 runs on both netlists; failed only on its stale pending row
bench         pass        triple interval 2 cycles, sum latency 9 cycles
coverage      pass
mutants       pass        one survivor at the top (review row W12)
power         pass        149.9 mW in the workload (estimate: SRAMs and PLL from their figures)
ir            pass        0.570% on VPWR and 0.581% on VGND against 1.2%, at the east spine's
                          tap; failed only on its stale pending row
antenna       fail        167 nets over the ratio (worst ``_05753_`` on met3, 1,125.5)
routing       fail        413 markers (345 in the router's report), 128 shorts, most on met4
                          over the quadrants
slack         fail        setup -4.272 ns at ss; hold -0.030 ns at ff; shift hold -1.621 ns
electrical    fail        1,864 pins over the 0.5 ns data slew at ss; 16 over capacitance
clocks        fail        core_clk port registers 0.610 ns from their mean of 5.433 ns
drc           fail        82 markers (m1.2, m2.2, m4.2, m4.7, m5.2, via4.2), at the router's
                          shorts; 1,707 s
lvs           fail        one short, VPWR and VGND joined through net7278
goals         pass        failed only on its stale pending row, now removed
record        pass        figures written to ``runs/signoff.csv``; failed only on its stale
                          pending row
============  ==========  ====================================================================

Setup fails on the detector's products behind the crossbar (``channel_az[19]`` to
``az_product[83]``), and the slew and capacitance misses lie on the nets that global routing
took through the quadrant row to the south strip, the ring tree's net to the quadrants'
``ring_clk`` pins among them (1,245 fF). That net puts the ring side of each quadrant about
11 ns behind the ring clock port, which is the cause of the hold misses in shift. The grid
meets its share with the met4 straps in every channel and the met5 bus along the long edges.

6. Not checked
==============

The ECO stage and the antenna rounds of the routing stage did not run on the second rebuild.
The flat scripts' figures are in the README and ``signoff/pending``.
