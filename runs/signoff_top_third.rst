=============================
Top third rebuild, sign-off
=============================

The third rebuild (Top third rebuild, to routing) was routed to zero markers, passed
through the ECO stage and streamed to GDS, and ``signoff run signoff/cyclades_bf.toml``
was run on it once, with the project's own checks beside it. The layout comes from the
scripts of commit ``b759811`` up to global routing, ``133f2b0`` for routing and ``3b9fcaa``
with the ECO rule of the next commit for the ECO (section 2). The sign-off read the
configuration of commit ``4d988a3`` and later, in a worktree outside this checkout, so its
lock item was not applicable there; ``make signoff`` as one command was not run.

1. Verdict
==========

SIGNOFF FAIL, with 21 checks passed (design, size, structure, crossings, placement,
equivalence, RTL, bench, gate-level simulation, coverage, mutants, grid, corners, power,
IR drop 0.762%, macros, constraints, exceptions, SDC and the goals). The rest:

============  ==================================================================================
Check         Result
============  ==================================================================================
routing       8 trunk nets open, each in 2 to 4 pieces, 19 minimum-area markers on them, and
              2 met2 shorts of ``ref_clk`` with the PLL zone's obstruction
lvs           the same 8 opens; no short
drc           19 minimum-area markers on the trunk nets (m3.6 10, m4.4a 9)
parasitics    the 8 open nets are partly annotated at every corner
antenna       7 nets over their ratio (``ref_clk``, ``clock_east_1_net`` and 5 more)
slack         setup -0.058 ns at ss (``elem_slot`` to Q0); hold -0.048 ns at ff on one scan
              input; in mode shift removal -1.205 ns and hold -0.728 ns at ss on the resets
clocks        sum port registers: 680 ps of clock pin slew at tt, port skew 0.867 ns at ss
electrical    1,739 pins over the data slew at ss, most the SRAM address pins against their
              0.04 ns view limit; the quadrants' ``ring_clk`` pins at 1.618 ns in shift
record        the figures of the second rebuild; this run's are now in ``runs/signoff.csv``
============  ==================================================================================

Against the second rebuild, setup went from -4.272 ns to -0.058 ns, the routing markers
from 413 to 21, and the short to the grid is gone.

2. Routing and ECO
==================

Detailed routing reached zero markers in 18 iterations. Each of the routing stage's three
antenna rounds then added diodes whose routes ran ``ref_clk`` through the PLL zone's
obstruction: 28, 49 and 51 markers after the rounds. The ECO repaired one setup endpoint
and 8 hold endpoints, rerouted 25 nets and came back to 2 markers; its first antenna
round took them to 64. The ECO now keeps its database from before its antenna rounds
when a round leaves more markers than it found. The run above was stopped in that round
and its result taken from the saved database, which is what the committed rule selects.

The trunk nets carry the double width and spacing rule. They were reported routed, but
sign-off finds each in pieces, and a fresh extraction of the final database gives
``clock_centre_net`` 0.013 pF against 0.239 pF in the finish stage's own extraction. The
cause is not yet found.

3. Project checks
=================

=============================  ======  ==========================================================
Check                          Result  Figures
=============================  ======  ==========================================================
``check-clock-skew``           fail    insertion 5.501 / 3.073 / 2.043 ns at ss / tt / ff (limit 6.0);
                                       skew 1.769 / 1.008 / 0.682 ns (limit 0.7)
``check-flat-timing``          fail    func setup -0.441 ns at ss, hold -0.048 ns at ff; shift hold
                                       -3.088 ns at ss at the quadrants' mute-link synchronisers
``check-forwarded-clocks``     fail    ``conv_clk`` +0.362 ns at ss (limit 0.2), +0.197 tt, +0.140 ff;
                                       ``modem_clk`` within 0.111 ns at every corner and mode
``check-forwarded-cases``      pass    the case fails at +0.319 ns, which is less than the real miss
``check-floorplan-top``        pass    south strip (270 nets) and clock layers (748 clock nets)
``check-floorplan-quadrant*``  pass    49.0% placed, 50.8% final
``check-analog-ir`` and cases  pass    VDDA and VSSA 0.0088%; both bad inputs fail
``check-scan-shift-final``     pass    every chain of both levels
``make handoff``               done    29 files with their manifest
=============================  ======  ==========================================================

4. Causes and next steps
========================

* Trunk opens: take the double-width rule off the trunk nets or find why the router splits
  them, and check every clock net's connectivity after routing.
* Skew and port skew: the sum port registers hang on one ``clkbuf_16`` behind delay cells
  and arrive 0.87 ns after the core mean; they need a small tree, and the gated registers
  of each region a balance against the free ones (the loop's registers are the earliest).
* ``conv_clk``: balanced to the quadrants' capture registers through the view's mean tree
  path at the tree stage, which reads 0.36 ns later than the flat figure at ss.
* Shift hold and removal: the ring tree reaches the quadrants' ``ring_clk`` pins with
  1.6 ns of slew; the quadrant pins need taps of their own on the ring tree.
* Antenna rounds: keep diodes off ``ref_clk`` inside the PLL zone.
