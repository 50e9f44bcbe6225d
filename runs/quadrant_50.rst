==================================
Quadrant at 50%, rebuild and tree
==================================

The quadrant was floorplanned again at 86 rows (1,020 x 244.8 um) so that its final layout
reads about 50% and the top's band gains 55 um. Each run below went from the same
synthesised netlist through placement, the clock tree, routing and the final views; the
figures are from the flow's own reports at ss and ff and, where named, from the sign-off
run of that commit.

1. Runs
=======

=====  =======================================  ===========  ==========  ========  ======  ======
Run    Tree                                     core_clk     Skew (ns)   Setup     Hold    Util.
                                                at ss (ns)               ss (ns)   ff (ns) final
=====  =======================================  ===========  ==========  ========  ======  ======
1      first script, two spines, large gated      1.45-2.17     0.72      +0.257    +0.063  51.3%
       groups with trees of their own
2      one root, five branches and every gate     1.33-1.66     0.32      +0.616    +0.048  50.3%
       on it, gates at their registers, early
       leaves downsized to ``clkbuf_2``
3      as 2, leaves downsized to ``clkbuf_8``     1.26-1.65     0.38      +0.694    +0.037  50.3%
       only, port names moved with the port
4      as 3, no downsizing, 16 registers for      1.26-1.68     0.42      +0.769    +0.038  50.8%
       each gate leaf
=====  =======================================  ===========  ==========  ========  ======  ======

2. Findings
===========

In run 1 the latest registers were the weight shadow groups. Their gates sat beside their
enable logic, about 280 um from the registers, and drove the long wire with an
``sdlclkp`` output. Run 2 moved each gate to the centre of its registers, upsized it and
gave it leaf buffers beside it, and hung every gate and branch on one root buffer under
the pin, so that every register is three cells below the pin.

The sign-off run of run 2 failed structure, equivalence, LVS and gate-level simulation on
one net. The port buffer of an output left the port's name on the inner net, which also
fed the mute link's request synchroniser, and the netlist writer joined the two under the
name ``scan_out[1]`` (a loop and two drivers). The port's name now moves with the port.
The same run had 361 ps of clock pin slew at tt on leaves downsized to ``clkbuf_2`` and
``clkbuf_4``; run 3 stopped the downsizing at ``clkbuf_8`` and still had 161 ps on 187 of
1,082 pins, all on gate leaves that carried 24 capture registers spread along the
element pins. Run 4 keeps every leaf at ``clkbuf_16`` and gives each gate leaf 16
registers. The sign-off run of run 3 passed every other check, IR drop included, once its
feed points were generated again for the lower die.

3. Sign-off
===========

The sign-off run of run 4 (``signoff run signoff/bf_quadrant.toml``) gave SIGNOFF PASS with
27 checks passed: setup +0.758 ns and hold +0.026 ns over both modes and every corner, IR
drop within its share, DRC, LVS and antennas clean, clock pin slew within 150 ps at tt. Its
figures are in ``runs/signoff.csv``. The floorplan check reads 49.0% on the placed quadrant
and 50.8% on the final one (run 4's reports).
