=============
Release 1.0
=============

Release 1.0 is the hand-off of the top's third rebuild and the quadrant's 50% layout,
built by ``make handoff`` into ``build/handoff/`` (29 files, listed with size and SHA-256 in
its ``MANIFEST``) from the databases of the sign-off runs below. It goes out from the best
routed database of the top, which is not signed off.

======================  =============  ==========================================================
Level                   Verdict        Run
======================  =============  ==========================================================
``bf_quadrant``         SIGNOFF PASS   Quadrant at 50%, rebuild and tree, section 3
``cyclades_bf``         SIGNOFF FAIL   Top third rebuild, sign-off; each miss in ``signoff/pending``
======================  =============  ==========================================================

The top's misses are eight open trunk nets (routing, LVS, DRC, parasitics), seven antenna
nets, setup -0.058 ns at ss on ``elem_slot``, hold misses on one scan input and on the
resets in mode shift, the sum port registers' clock slew and port skew, SRAM address slew
against the views' 0.04 ns limit, and the flat skew (1.769 ns at ss) and ``conv_clk`` phase
(+0.362 ns at ss) of the project's own checks. Because the top is not signed off,
``signoff run --release`` was not run at either level.

The views were built from the worktree of the sign-off runs, at the commits named in the
top's sign-off record. The SDC files source the sign-off command's ``sdc.tcl``, which the
chip team must provide or replace (Cyclades-BF integration notes, open items).
