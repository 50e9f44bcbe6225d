===================================
Top ECO, trunk nets routed again
===================================

This record finds the cause of the third rebuild's open trunk nets and tests the fix on
that rebuild's routed database, before the fourth rebuild.

1. Cause
========

The eight nets that sign-off found open (``clock_trunk_0``, ``clock_centre``,
``clock_west_1/2``, ``clock_east_1/2``, ``ring_trunk_0/1``) all carry the double-width,
double-spacing rule. Their wire lengths were read from each stage's database:

=====================  ==============  ==============  ===================
Net                    Routing stage   After the ECO   ECO, rule nets
                       (um)            (um)            rerouted (um)
=====================  ==============  ==============  ===================
``clock_centre``         1,807.6         1,187.7         1,804.7
``clock_east_1``         1,870.2         1,754.9         1,870.8
``clock_east_2``           589.0           546.8           587.1
``clock_trunk_0``        2,226.0         2,158.1         2,224.2
``clock_west_1``         1,832.6         1,460.9         1,836.0
``clock_west_2``           748.7           644.8           748.8
``ring_trunk_0``         1,970.6         1,939.0         1,966.8
``ring_trunk_1``         1,900.2         1,846.4         1,899.5
=====================  ==============  ==============  ===================

The routing stage's database holds each net whole (``clock_centre`` has its met4 run from
y 439.6 to 1,014.9 um to the modem tap); the ECO's incremental detailed route took pieces
of all eight away without a marker, and none of the ECO's own 25 rerouted nets was among
them. The DEF written from the final database shows the via stacks left behind at the cut
ends, which are the 19 minimum-area markers of the routing and DRC checks.

2. Fix and test
===============

The ECO stage (``flow/cyclades_bf/eco.tcl``) now destroys the wires of every net with a
non-default rule along with the nets that the repair changed, so that the detailed router
routes them whole, and it reports any net that keeps its wires but loses more than 1% of
their length. It was run once on the third rebuild's routed database (36 nets rerouted),
then the finish stage and ``signoff run signoff/cyclades_bf.toml --only
routing,lvs,antenna,parasitics`` in a worktree of commit ``0c9ec83`` with this change:

* Every trunk net came back at its full length (third column above).
* parasitics: every item passed; the pending row for it no longer fails.
* routing: the opens and the minimum-area markers are gone. The two met2 shorts of
  ``ref_clk`` with the PLL zone's obstruction remain; they come from the routing stage's
  diodes on that net.
* lvs: 12 of 13 items passed, with no open and no short. The one left asks for the
  quadrant's own sign-off, which this partial run did not have in its folder.
* antenna: 8 nets, among them ``clock_trunk_0`` at ``clock_centre/A`` on met3 (ratio 1,203
  against 400), since this test took the ECO's database from before its antenna rounds.

The run was not a sign-off and its database is not the release's. The fourth rebuild
carries the change.
