===========================
Quadrant clock tree
===========================

1. Runs
=======

The clock tree stage (``flow/cts.tcl``) builds the trees of ``core_clk`` and ``ring_clk`` on the
placed quadrant, reads the SDC again on the built tree, repairs setup and hold and legalises. The
first attempt stopped inside the tree builder::

    [ERROR CTS-0118] No phyiscal master cell found for dummy cell sky130_fd_sc_hd__clkinvlp_4.

The master is in the database, so the builder now runs with ``-dont_use_dummy_load``.

The second run built the trees, but ``core_clk`` reached the flops 2.58 to 3.27 ns after the pin
at ss_100C_1v60, against the 1.5 ns that the plan gives the inside of a quadrant. The builder had
split the clock into 25 nets, one for each ``buf_2`` that synthesis leaves on a clock net at a
module port, and balanced every piece with chains of ``clkbuf_16`` delay buffers::

    2    0.023    0.072    0.231    1.350 ^ delaybuf_17_core_clk/X (sky130_fd_sc_hd__clkbuf_16)
    1    0.070    0.540    0.561    1.911 ^ _16985_/X (sky130_fd_sc_hd__buf_2)
   16    0.247    0.383    0.707    2.618 ^ clkbuf_0_g_cmul[3].u_cmul/clk/X (sky130_fd_sc_hd__clkbuf_16)

The reset re-timing flop ``u_core_reset_stage`` sat behind eleven such buffers. The stage now
removes every buffer between a clock source and the flops, through the clock gates, before the
tree is built (41 buffers), and the builder sees one net for each clock and gate.

A third run, kept out of the flow, added ``-distance_between_buffers 100``,
``-sink_clustering_size 10`` and ``-sink_clustering_max_diameter 60``. The latest arrival rose to
3.52 ns and the spread to 0.94 ns, so the settings stayed at the builder's defaults.

The first sign-off run then added two steps after the tree (``signoff_quadrant.rst``). Every
port that does not meet a single buffer gets one, and ``clkbuf_16`` stages at the ring root
bring the ring tree's mean arrival within 0.1 ns of the core tree's at the slow corner, because
both trees carry ``scan_clk`` in shift mode. The fourth run of the stage added 10 port buffers
and eight ring stages.

2. Results
==========

The figures below are taken from the stage's reports with placement parasitics, 5% derates and
the SDC's uncertainty. Insertion is the latest arrival of a rising edge at a register clock pin,
and spread is the latest less the earliest.

=======================  ==============  ===============  ===============
Figure                   Buffers kept    Buffers removed  Ring root added
=======================  ==============  ===============  ===============
core_clk insertion, ss   3.27 ns         2.58 ns          2.66 ns
core_clk spread, ss      0.69 ns         0.56 ns          0.56 ns
core_clk insertion, ff   1.25 ns         1.02 ns          1.05 ns
core_clk spread, ff      0.28 ns         0.25 ns          0.25 ns
ring_clk insertion, ss   2.50 ns         1.11 ns          2.55 ns
ring_clk spread, ss      0.62 ns         0.14 ns          0.28 ns
Setup WNS, ss            +1.446 ns       +1.460 ns        +1.460 ns
Hold WNS, ff             +0.048 ns       +0.037 ns        +0.037 ns
Hold buffers             70              77               77
Utilisation              42.5%           41.5%            41.6%
=======================  ==============  ===============  ===============

3. Open points
==============

Section 5 replaces this tree. The core tree was 1.16 ns over the plan's 1.5 ns inside the quadrant and its spread is over
the 0.25 ns of one level. Of about 2.6 ns, 0.37 ns is the pin's own net behind the SDC's
``buf_2`` driver and 1.18 ns is one stage in which a ``clkbuf_16`` drives 19 leaf buffers over
0.354 pF (0.536 ns slew) and the leaves that follow it. The top's flat insertion figure has to
show whether the 6.0 ns limit of the specification still holds. Flat timing was not run here.

4. Own trunk trial
==================

A trial of the stage, kept out of the flow, built the top of the quadrant's tree by hand
before the tree builder ran. It read the latest register's clock path first::

     2 0.052 0.407 0.449 0.478 ^ port_buffer_1/X (buf_2)
     1 0.025 0.078 0.397 0.874 ^ delaybuf_3_core_clk/X (clkbuf_16)
    19 0.354 0.536 0.686 2.148 ^ clkbuf_2_2_0_clk_regs/X
     7 0.064 0.130 0.508 2.655 ^ clkbuf_leaf_43_clk_regs/X

The port-buffer step had put a ``buf_2`` on ``clk`` because the pin's net fed two roots, the
builder balanced the register tree against the 11 gates' tree with 0.62 ns of delay buffers,
and one stage drove 19 leaves across the block's width. The trial put a ``clkbuf_16`` root
under the pin, a west and an east spine beside it, and eight branch buffers that each take
an eighth of the ungated registers in x order. The three large gates stay on the root with
trees of their own. The eight shadow gates, 24 registers each, were upsized to
``sdlclkp_4`` and drive their registers with no tree.

The figures below are the stage's own, with placement parasitics.

=========================  ============  ============
Figure                     Stage         Trial
=========================  ============  ============
Latest arrival, ss         2.66 ns       1.80 ns
Earliest arrival, ss       2.10 ns       1.36 ns
Spread, ss                 0.56 ns       0.44 ns
Latest arrival, ff         1.05 ns       0.73 ns
Setup WNS, ss              +1.460 ns     +1.699 ns
Hold WNS, ff               +0.037 ns     +0.050 ns
Hold buffers               77            48
=========================  ============  ============

The trial was not taken into the flow in this pass. The shadow registers' clock slew rose
to 0.63 ns at the slow corner behind the gates that drive them directly, which the sign-off's
clock-pin slew check at the typical corner may not pass, and a new view would have sent the
top back through placement with the top's routing already under way. Twelve and sixteen
branches gave 1.82 and 1.86 ns, and ``sdlclkp_4`` on the large gates took 1.15 ns into their
trees, so neither was kept.

5. Own trunk in the flow
========================

The trial went into the stage with one change. Each shadow gate, upsized to ``sdlclkp_4``, drives
two ``clkbuf_16`` leaf buffers, each placed at the centre of 12 of its group's registers in x
order, in place of the 24 registers straight from the gate. The builder's own root buffer behind
each branch buffer is taken out, so that the branch drives the level below it. The quadrant was
rebuilt from synthesis with the stage (placement came out as before) and went through the full
sign-off again::

    SIGNOFF PASS bf_quadrant: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

The table gives the routed figures, read from the extracted layouts one corner and one mode a
session, against the layout signed off in section 4.

=============================================  ================  ================
Figure                                         Section 4         Own trunk
=============================================  ================  ================
Latest / earliest arrival, ss                  2.70 / 2.15 ns    1.84 / 1.37 ns
Spread, ss                                     0.55 ns           0.47 ns
Latest / earliest arrival, ff                  0.99 / 0.78 ns    0.69 / 0.51 ns
Worst register clock-pin slew, tt              102 ps            105 ps
Shadow registers' clock-pin slew, ss           138 ps            137 ps
Setup WNS, ss, func (sign-off)                 +1.027 ns         +1.224 ns
Hold WNS, ff, func (sign-off)                  +0.026 ns         +0.041 ns
Hold buffers at the tree stage                 77                42
Power (sign-off)                               11.76 mW          11.73 mW
=============================================  ================  ================

The view's clock tree path at ss is now 1.34 to 1.65 ns, against 2.1 to 2.7 ns before. The tree
is still 0.34 ns over the plan's 1.5 ns inside a quadrant at its latest register. A ``clkbuf_8``
in place of the ``clkbuf_16`` stages was read off the Liberty tables at each stage's routed load
and input slew and would be 0.04 to 0.14 ns slower a stage, so the trunk keeps ``clkbuf_16``.

