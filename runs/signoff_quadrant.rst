=========================
Quadrant sign-off
=========================

1. First run
============

The first full run of ``signoff run signoff/bf_quadrant.toml`` on the routed quadrant passed
placement, grid, routing, antenna, drc, lvs, equiv, rtl and structure, and failed the checks
below::

    fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[1], scan_out[0], scan_out[1]
    fail hold/shift/ss_100C_1v60: -0.62316 ns (at least 0), u_regs/u_mute_link/request$_DFF_PN0_/Q
         to u_regs/u_mute_link/u_request_sync/stage$_DFF_P_/D; 6 of 2159 endpoints miss
    fail output_hold/shift/ss_100C_1v60: -0.066585 ns (at least 0), u_regs/u_mute_link/g_replay.replay_acknowledge$_DFF_PN0_/Q to scan_out[1]
    fail port_skew/shift/ss_100C_1v60/scan_clk: 1.2881 ns (at most 0.8), u_regs/u_mute_link/ring_dirty$_DFF_PN1_/CLK at 0.9245, mean 2.213
    fail unlisted/func: 32 crossings with no [[crossing]] entry

The scan stitch joins the scan ports straight to the first and last flops of each chain, after
the placement's repair has buffered the other ports. The clock tree stage now gives every port
that does not meet a single buffer a buffer of its own (10 ports, ``quad_id`` and ``test_mode``
among them).

The three timing misses have one cause. In shift mode ``scan_clk`` enters at both clock ports,
and the ring tree (1.11 ns at ss) arrived 1.3 ns before the core tree's mean. The ring's port
registers then lay outside the 0.8 ns window, and the synchronisers that take ring levels into
the core domain saw a hold check with the capture clock 1.4 ns late. The clock tree stage now
measures both trees' mean arrival at the slow corner and puts ``clkbuf_16`` stages at the ring
root until the ring is within 0.1 ns of the core (eight stages). The ring tree has 40 ns in
function, so the added latency costs nothing there.

The crossings were listed from the check's drafts: two synchroniser entries for the levels of
the mute handshake in each direction, a qualified entry for the held mute payload, the core
reset into the both-reset synchroniser (mode func only) and ``quad_id`` as static. Shift mode is
not searched by the check, so it has no entry of its own.

The bench, coverage, mutants, gatesim, power and ir checks could not build the top's testbench,
because the configuration had no entries for the SRAMs and the PLL that it instantiates. Those
now stand under the bench macros of the configuration.

2. Second run
=============

The second run, on the quadrant rebuilt from the clock tree, passed slack, clocks and crossings
in every mode and corner, and failed one pin at the slow corner::

    fail slew/func/ss_100C_1v60: 1 pins over; worst _17895_/X 1.491 ns (at most 1.486)
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst _17895_/X 46.6 fF (at most 45.79)

The ``xor2_1`` drives one flop over a long wire, and extraction reads 1.8% more capacitance than
the global routes that the last repair saw. The repair after global routing now keeps a margin
of 10% on slew and capacitance.

3. Results
==========

The figures below are those of the sign-off runs, with extracted parasitics at each corner.

===========================  ============  ============  ============
Figure                       First run     Second run    Third run
===========================  ============  ============  ============
Setup slack (worst mode)     +1.023 ns     +0.909 ns     +1.027 ns
Hold slack (worst mode)      -0.623 ns     +0.026 ns     +0.026 ns
Port skew, shift, ss         1.288 ns      passed        passed
Electrical misses            3 ports       1 pin         0
Unlisted crossings           32            0             0
DRC markers                  0             0             0
LVS, routing, antenna        pass          pass          pass
Static drop                  not run       not run       0.017%
Power                        not run       not run       11.76 mW
===========================  ============  ============  ============

In the third run the top's testbench had been finished, and bench, coverage, mutants (29 of 30
and 16 of 20), power and ir passed. The drop of 0.31 mV is fed at the 245 points where the top's
met5 straps cross the quadrant's met4 straps, against the quadrant's limit of 0.8%.

4. Fourth run
=============

Gatesim had failed from the first random start because the top's reset chain, which the
quadrant's bench simulates as RTL, clears only on a reset edge, and the PLL lock term held the
core reset low from time 0. The bench now lowers both reset pins 1 ns after time 0 in test
mode, whose bypass takes that edge to every register with an asynchronous reset, and leaves
test mode 1 ns later. Every event from 200 ns on is unchanged.

The fourth run, on the same layout, ended::

    PASS  gatesim      22 of 22 items passed, 536 s
    SIGNOFF PASS bf_quadrant: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

Its figures equal the third run's (setup +1.027 ns, hold +0.026 ns, 11.76 mW).

5. Fifth run, own clock tree
===========================

The quadrant was rebuilt from synthesis with its own clock tree (Quadrant clock tree, section
5) on a new build folder, and ``signoff run signoff/bf_quadrant.toml -j 6 --record`` ended::

    PASS  ir           2 of 2 items passed, 300 s
    PASS  mutants      2 of 2 items passed, 463 s
    SIGNOFF PASS bf_quadrant: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

with setup +1.224 ns and hold +0.041 ns in the worst mode and corner, 11.73 mW in the workload,
and a static drop of 0.015% on VPWR (0.273 mV at ``clock_spine_0``) and 0.012% on VGND. The
figures equal those of the run on the same scripts in an earlier build folder, and are in
``runs/signoff.csv``. The run was repeated after the bench gained the cases ``reset_mute`` and
the longer ``arming`` (review row W12), with the same verdict and figures and three
survivors in the mutants check.

6. Not checked
==============

Shift mode is not searched for crossings by the check. The quadrant's flat timing with the
top is in the top's records.
