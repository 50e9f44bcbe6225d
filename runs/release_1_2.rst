=============
Release 1.2
=============

Release 1.2 is the hand-off of the sized quadrant and the top's final ECO stage layout,
built by ``make handoff`` into ``build/handoff/`` (29 files, listed with size and SHA-256
in its ``MANIFEST``) from the databases of one ``make signoff`` run: the run from a
checkout of commit ``03410ff``, whose files are those of ``e637f54`` (Sized quadrant and
final ECO stage runs, section 5). The hand-off ran in the same checkout and build folder
right after it. The quadrant's files are those of the sized quadrant
(``build/bf_quadrant_eco/``); its GDS in the hand-off is the one that the top's GDS takes
in. It goes out from the best routed database of the top, which is not signed off.

======================  =============  ==========================================================
Level                   Verdict        Run
======================  =============  ==========================================================
``bf_quadrant``         SIGNOFF PASS   ``make signoff`` at ``03410ff``, 27 checks
``cyclades_bf``         SIGNOFF OPEN   ``make signoff`` at ``03410ff``: 29 checks pass, routing,
                                       DRC, LVS and antennas among them; open electrical
======================  =============  ==========================================================

The top's miss is slew over 0.5 ns at ss at 6 pins on two nets (``net27035`` at 0.547 ns
and the wire between ``scan_out[0]``'s two repeaters at 0.508 ns), and of the project's
own checks the flat skew at ss (0.737 ns against 0.7 ns); each stands in
``signoff/pending`` with its cause. Flat timing and both forwarded clocks pass. Because
the top is not signed off, ``signoff run --release`` was not run at either level. ``make
handoff-check`` (the sign-off command's ``macros`` and ``corners`` checks on the views)
passes, 19 and 12 items.

The SDC files source the sign-off command's ``sdc.tcl``, which the chip team must provide
or replace, and the views' arcs carry no OCV on the paths inside the block (Cyclades-BF
integration notes, open items).
