=============
Release 1.3
=============

Release 1.3 is the hand-off of the sized quadrant and the top's final ECO stage layout
(sixth run), built by ``make handoff`` into ``build/handoff/`` (29 files, listed with size
and SHA-256 in its ``MANIFEST``) from the databases of one ``make signoff`` run: the run
from a checkout of commit ``e1e35ae`` (Sized quadrant and final ECO stage runs, section
6). The hand-off ran in the same checkout and build folder right after it. The quadrant's
files are those of the sized quadrant (``build/bf_quadrant_eco/``); its GDS in the
hand-off is the one that the top's GDS takes in.

======================  =============  ==========================================================
Level                   Verdict        Run
======================  =============  ==========================================================
``bf_quadrant``         SIGNOFF PASS   ``make signoff`` at ``e1e35ae``, 27 checks; ``signoff run
                                       --release`` on the same layout, 28 checks
``cyclades_bf``         SIGNOFF PASS   ``make signoff`` at ``e1e35ae``, 30 checks; ``signoff run
                                       --release`` on the same layout, 31 checks
======================  =============  ==========================================================

Both levels are signed off. Of the project's own checks, flat skew misses at ss (0.748 ns
against 0.7 ns; tt and ff pass) and stands in ``signoff/pending`` with its cause; flat
timing, insertion, both forwarded clocks, scan shift, the four-state reset, the floorplan
checks, the analog drop and the bad-input cases pass. ``make handoff-check`` (the sign-off
command's ``macros`` and ``corners`` checks on the views) passes, 19 and 12 items.

The SDC files source the sign-off command's ``sdc.tcl``, which the chip team must provide
or replace, and the views' arcs carry no OCV on the paths inside the block (Cyclades-BF
integration notes, open items).
