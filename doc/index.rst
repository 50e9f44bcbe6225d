===========
Cyclades-BF
===========

Cyclades-BF is the monopulse auto-track beamformer of the crosslink terminal, built in
sky130 at 90 MHz. Its documents are listed below.

1. `Cyclades-BF specification <specification.rst>`_ gives the function, arithmetic,
   pipeline, loop, memories, clocks, resets, floorplan and budgets.
2. `Cyclades-BF interface <interface.rst>`_ gives every port, bus protocol and register,
   and the outcome wherever requests meet.
3. `Cyclades-BF design review <design_review.rst>`_ lists the review findings and the known
   weaknesses, their fixes and the tests that cover them.
4. `Cyclades-BF integration notes <integration.rst>`_ gives the hand-off views, pins,
   forwarded clocks, supplies, resets and test settings for chip integration.
5. `PLL macro bf_pll <pll.rst>`_ gives the PLL's footprint, pins, supplies, views and
   behavioural model.
6. `Quadrant port budgets <budgets.rst>`_ derives the budget of every quadrant port from the
   top's budgets and the floorplan.
