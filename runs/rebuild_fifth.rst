=============================
Fifth rebuild, both levels
=============================

The fourth rebuild's sign-off left setup on ``elem_slot``, clock and data slew, antennas,
flat skew and flat shift hold open (Top fourth rebuild, ECO stage, section 5). Two of those
causes lie in the quadrant and one in the top's tree stage, so both levels are built again
from the quadrant's placement on, in a separate build folder, with the commits ``53d4259``
to ``9de718d``. Figures below are from the named logs and sign-off runs of that build.

1. Causes and changes
=====================

The table lists each change with the measured cause that it answers.

=====================================================  ==========================================
Change                                                 Cause
=====================================================  ==========================================
Quadrant budget of ``elem_slot`` and ``elem_valid``    The 5.0 ns budget took every element pin
5.5 ns (Quadrant port budgets, section 3.1)            to lie below its quadrant pin; the shared
                                                       pins run up to 1,643 um along the south
                                                       strip, and the top missed setup by 0.067
                                                       ns at ss into ``u_quad0`` (flat -0.376 ns)
A ``dlygate4sd3_1`` in front of the first stage of     Flat shift hold -0.082 ns at ff: the top's
each of the quadrant's four mute-link synchronisers    ring and core taps, balanced at ss, set a
(quadrant tree stage)                                  quadrant's ring and core registers up to
                                                       0.27 ns apart at ff, both ways round
Top trunk step 2.1 mm to 1.1 mm                        ``clock_trunk_0`` drove 2.2 mm of trunk:
                                                       0.69 ns of slew at ``clock_centre/A``
A node buffer at each inner spine node                 The inner spine buffers drove the wire to
                                                       the outer node and their own taps and pads
                                                       (0.53 to 0.57 ns)
The forwarded clock taps on a buffer of their own      ``clock_centre`` drove both spines and both
beside the splitter                                    forwarded taps over 1.8 mm (0.54 ns)
A twin for each clock buffer whose loads see over      Region taps and the builder's own levels
0.42 ns at ss on placement estimates, taking the       (the detector's gated trees, ``clock_tap_4``)
loads east of the median; padding moves the twins      at 0.51 to 0.63 ns
along with their buffer
The block views are inputs of every top stage from     The top's placement did not rerun after the
placement on (make)                                    quadrant's views changed, since its
                                                       floorplan came out the same
=====================================================  ==========================================

2. Quadrant
===========

The quadrant was built from its placement with the new budget and the crossing delay cells.
Its first two builds stopped or failed on the new step: ``insert_buffer`` stopped with
``EST-0104`` on stale parasitics, and the delay cells, made ``dont_touch`` before
``global_connect``, were left off the supplies (16 pins in the sign-off's grid check). The
third build's sign-off passes every check except ``record``, whose figures moved as below;
they are renewed by the next ``make signoff``.

======================  ===============  ===============
Figure                  Fourth rebuild   Fifth rebuild
======================  ===============  ===============
Setup slack at ss       0.758 ns         0.022 ns
Hold slack              0.026 ns         0.045 ns
Excepted endpoints      152              168
Cell area               115,895 um2      115,895 um2
Power                   10.999 mW        11.003 mW
======================  ===============  ===============

The worst setup path now runs from ``elem_slot`` at its 5.5 ns budget through the hold
repair's ``dlygate4sd3_1`` (1.161 ns at ss) into a weight stage clock gate enable, whose
clock arrives 0.99 ns before the registers' mean. The hold cell stays, since the earliest
arrival on the pin is still 0 ns.

3. Top tree stage on the fourth rebuild's placement
===================================================

The new tree stage was run up to its timing repair on the fourth rebuild's placement, four
threads, and compared with the stage as it was. Slews are the worst of both edges at ss on
placement estimates, over every pin of a clock net.

==============================  ===============  ===============
Figure                          Stage as it was  New stage
==============================  ===============  ===============
Balance target at ss            5.550 ns         5.172 ns
Clock pins over 0.45 ns         129              0
Worst clock pin slew            0.731 ns         0.414 ns
Clock buffers twinned           0                12 (one pass)
``conv_clk`` port against its   +0.002 ns        -0.090 ns
capture registers
==============================  ===============  ===============

The stage as it was is measured after its own repair (the database of the fourth rebuild),
the new stage before it. The inner node buffers take the place of the padding that the
inner quadrants' taps needed, and the shorter trunk stages drive less wire, so the target
fell by 0.378 ns. ``conv_clk`` is left 0.09 ns early by the pad search's smallest step and
is balanced again by the ECO stage.
