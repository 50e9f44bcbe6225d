=============
Release 1.1
=============

Release 1.1 is the hand-off of the top's final ECO stage layout and the quadrant's 50%
layout, built by ``make handoff`` (147 s) into ``build/handoff/`` (29 files, listed with
size and SHA-256 in its ``MANIFEST``) from the databases of one ``make signoff`` run: the
run at commit ``85e61e1`` on the fifth rebuild's layouts with the top through its ECO's
third pass and the final ECO stage (Final ECO stage on the third ECO pass, section 4).
The hand-off target ran from a checkout of commit ``be9e5b0``, whose flow, constraints
and views are those of ``85e61e1``. It goes out from the best routed database of the
top, which is not signed off.

======================  =============  ==========================================================
Level                   Verdict        Run
======================  =============  ==========================================================
``bf_quadrant``         SIGNOFF PASS   ``make signoff`` at ``85e61e1``, 27 checks
``cyclades_bf``         SIGNOFF OPEN   ``make signoff`` at ``85e61e1``: 28 checks pass, routing,
                                       DRC and LVS among them; open antenna and electrical
======================  =============  ==========================================================

The top's misses are one antenna net (``net25956`` on met5 at ``sram_buffer_425/A``,
ratio 9,435.8 against 5,755.8) and one slew pin (``scan_out[0]``, 0.508 ns at ss against
0.5 ns), and of the project's own checks the flat setup of ``elem_slot`` into
``u_quad0`` (-0.113 ns at ss), the flat skew (0.801 ns at ss against 0.7 ns) and
``conv_clk``'s phase (0.214 ns ahead of its registers at ss against 0.2 ns); each stands
in ``signoff/pending`` with its cause. Because the top is not signed off, ``signoff run
--release`` was not run at either level. ``make handoff-check`` (the sign-off command's
``macros`` and ``corners`` checks on the views) passes, 19 and 12 items.

The SDC files source the sign-off command's ``sdc.tcl``, which the chip team must provide
or replace, and the views' arcs carry no OCV on the paths inside the block (Cyclades-BF
integration notes, open items).
