=============================
Clock skew balance record
=============================

The sixth final ECO stage run's layout (Sized quadrant and final ECO stage runs, section 6)
passes every check of the sign-off command at both levels and every project check but one:
flat skew at ss, 0.748 ns against the specification's 0.7 ns, measured by ``make
check-clock-skew`` as the largest difference in propagated arrival between two register or
SRAM clock pins of the core clock, with the 5% derates and the common path credited. This
record covers the cause, read from that run's flat arrivals, the balance by extremes that
the final ECO stage now runs (``flow/cyclades_bf/eco_skew.tcl``), its trials, and its run.
Every run used eight threads.

1. Cause
========

``make check-clock-skew`` on the sixth run (``build/flat/reports/cyclades_bf/``, written
by that run's ``make signoff``) put the worst pair between ``u_chbuf0``'s read data
registers (late edge 5.349 ns at ss) and a ``u_crossbar`` register (early edge 4.406 ns),
whose paths part at ``clock_centre`` with 0.195 ns credited. Its arrival list, joined with
each register's chain of tree buffers read from the final database, shows the ends of the
spread:

* The top's registers lie between 4.846 and 5.349 ns (late edge, ss), around a median of
  5.066 ns; the quadrants' registers between 4.87 and 5.24 ns, with early edges from
  4.409 ns (``u_quad1``).
* The latest 87 registers hang on three level-3 buffers of ``clock_tap_3``'s tree
  (``clkbuf_3_7__f``, ``_3_3__f`` and ``_3_1__f``), each of whose nets drives local leaves
  in the band and runs on to leaf buffers at y 1,017 to 1,020 um, north of ``u_chbuf0``'s
  SRAM, which clock the read data registers beside its data pins. The net of
  ``clkbuf_3_7__f`` carries 0.259 pF and 449 ohm in the extraction at ss, with about 580 um
  each of met3 and met4 for a 500 um span (the SRAM lies across the straight path); its
  buffer takes 0.52 ns, the far leaves see 0.46 ns of slew and take 0.415 ns. The local
  leaves on the same nets come as late as the far ones (5.30 to 5.33 ns).
* The earliest come from gated branches with an extra buffer level (``u_gate_gain1``, 4.846
  to 4.862 ns; the loop's ``g_pending`` gates, 4.87 to 4.93 ns), from leaves of
  ``clock_tap_4``'s tree (from 4.873 ns) and from two SRAM clock pins (4.891 and 4.903
  ns).
* The sum port registers, which the ECO's balance leaves to the tree stage for
  ``modem_clk``, lie at 5.21 to 5.22 ns, and pair with ``u_quad1``'s early registers over
  only 0.127 ns of common path (``clock_trunk_1``).

What-if runs of the flat measure answer how far each end must move: a scratch copy of
``scripts/clock_skew.tcl`` that shifts listed registers' late edges by a given amount (and
their early edges by 0.905 of it, the ratio of the derates) before the pairs are formed,
read on the same netlists and parasitics. It is a probe, not part of the flow.

=========================================================  ==========  ========================
Shift (sixth run's flat arrivals at ss)                     Flat skew   Worst pair
=========================================================  ==========  ========================
none                                                        0.748 ns    ``u_chbuf0``, ``u_crossbar``
``clock_tap_3``'s three late branches to 5.12 ns            0.710 ns    sum port, ``u_gate_gain1``
and ``u_gate_gain1``'s branch 0.15 ns later                 0.689 ns    sum port, ``g_pending``
top registers into 4.92 to 5.20 ns, sum port left           0.683 ns    sum port, ``u_quad1``
top registers into 4.92 to 5.17 ns, sum port with them      0.634 ns    sum port, ``u_quad1``
only a floor of 4.95 ns, no late branch moved               0.691 ns    ``u_chbuf0``, ``u_quad3``
=========================================================  ==========  ========================

So the late branches under ``clock_tap_3`` and the early gated branches both have to move,
and the sum port registers set the next limit.

2. Balance by extremes and its trials
=====================================

The stage's session reads the ECO result with its own extraction, on which the late edge of
every top register lies 0.389 ns (standard deviation 0.016 ns) before its flat arrival on
the sixth run's final layout, so that the session's arrivals order the registers as the flat
measure does. The balance (``flow/cyclades_bf/eco_skew.tcl``, whose header gives the
rules) sets a window around the session's median (0.146 ns under, 0.104 ns over) and moves
only tree buffers whose branch holds top registers or SRAM clock pins alone. Each trial ran
the stage's session up to its legalisation (a scratch copy of ``eco_final.tcl`` that stops
there and writes each register's arrival before and after), and the change that it read
was added to the sixth run's flat arrivals in the what-if run of section 1.

* First trial, masters only: a quicker master on the pad in front of ``clock_tap_3``
  (``clkbuf_2`` to ``clkbuf_16``) moved its latest register by 4 ps, since the far leaves'
  lateness lies below it; 39 slower masters raised the early branches, but each also
  lightened its parent's net, and siblings that the pass had already raised came earlier
  again, by up to 55 ps. What-if: 0.783 ns, worse.
* The balance then took its present form: the latest register's leaf's parent is lifted
  one level, its input moved to its grandparent's net through a new delay element
  (``clock_lift_N``) whose master is chosen nearest the window's top; a trial is refused
  where the rest of its parent's branch moves past its ends by more than 8 ps; the floor
  pass runs twice; SRAM clock pins count as registers.
* Second trial: six lifts (``clkbuf_3_7__f``, ``_3_3__f`` and ``_3_1__f`` of
  ``clock_tap_3``'s tree up to ``clock_tap_3``; ``clkbuf_2_2__f`` of ``clock_tap_0`` and
  ``clkbuf_2_0__f`` of ``clock_tap_1`` up to their taps' pads; the sum port registers'
  ``clkbuf_0`` up to ``clock_tap_modem``) and 28 masters, among them the pad in front of
  ``clock_tap_3`` and slower masters on the gated branches and on ``clock_tap_4``'s and
  ``clock_tap_5``'s level-2 buffers and leaves. The top's registers came from 4.463 to
  4.945 ns in the session to 4.516 to 4.839 ns (window 4.536 to 4.786 ns); ``u_chbuf0``'s
  far registers moved up to 0.114 ns earlier and ``u_gate_gain1``'s 0.200 ns later. Worst
  hold at ff in the session went from +0.056 to +0.072 ns; a scratch timing session on the
  trial's database with the stage's extraction read the worst hold at ff in mode shift in
  group ``scan_clk`` at +0.04 ns (+0.03 before) and in mode func in group ``core_clk`` at
  +0.07 ns (+0.06 before). What-if: 0.663 ns, the sum port registers against ``u_quad1``.

3. First run
============

The stage ran in a copy of the sixth run's build folder, from commit ``87f3c33``: the ECO
result and everything before it were kept, and the stage, the finish and the GDS ran again.
Its balance took the same six lifts and 28 masters as the second trial (55 cells new,
resized or moved), its detailed route reached 0 markers at its 21st iteration, and its
second antenna round left no net over the ratio (the first left ``net28794``, met3 side
ratio 571.7 against 400). Before the sign-off, ``make check-clock-skew
FLAT_TOP_ODB=./build/cyclades_bf/final.odb`` read the top with the flow's own extraction
of its final database (the quadrant's netlist and parasitics from the release 1.2 sign-off
folder of the same quadrant, since the running sign-off had emptied the newer one):

=======================  ==========================  ===========================
Corner                   Flat insertion              Flat skew
=======================  ==========================  ===========================
ss                       5.538 ns                    0.875 ns (missed)
tt                       3.112 ns                    0.514 ns
ff                       2.025 ns                    0.334 ns
=======================  ==========================  ===========================

The latest registers were now ``u_top_regs/u_setting_link``'s, under ``clock_tap_0``.
Against the trial's arrivals, the registers below most taps came within 0.02 ns of the
what-if (0.012 ns later on average, the quadrants' too, which is the difference between
the two extractions), but those below ``clock_tap_0`` came 0.32 ns later, those below
``clock_tap_1`` and ``clock_twin_3`` 0.24 to 0.26 ns later, three SRAM clock pins fed from
there 0.24 to 0.31 ns later, and ``clock_tap_3``'s registers 0.07 ns later. A probe of the
tree on the final database and that extraction found the cause: the lifts of
``clock_tap_0``'s and ``clock_tap_1``'s branches had hung their new elements, placed
beside the lifted buffers 150 um away, on the nets of the delay elements in front of the
taps (``clock_pad_18``, a ``clkdlybuf4s25_2``, and ``clock_pad_26``, a ``clkbuf_4``).
``clock_pad_18`` went from 0.63 to 0.85 ns and the slew at ``clock_tap_0`` from 0.09 to
0.37 ns; ``clock_pad_26`` from 0.34 to 0.50 ns. The session had not seen that wire: the
grandparent's net kept its extraction, which lacks the new branch, and the new nets had no
parasitics at all. The sign-off that had started on this layout was stopped in its top's
checks, since the layout would not be kept.

4. Second run
=============

The balance now lifts only to a strong clock buffer (``clkbuf_8`` or ``clkbuf_16``), puts
the new element beside that buffer so that the new wire lies on the element's own net, and
estimates the lifted nets from the placement before the floor pass (commit ``f41842f``).
A trial of it (the first two of these changes, without the estimate) took four lifts (the three of
``clock_tap_3``'s tree and the sum port registers') and 32 masters; its what-if read
0.663 ns at ss, the sum port registers against ``u_quad1``. The stage ran again in the same
folder from that commit: four lifts and 32 masters (57 cells new, resized or moved), 0
markers at its 18th iteration, no net over the antenna ratio after its first round; the
finish and the GDS followed. The same flat check as in section 3, now with the quadrant's
current sign-off folder, read:

=======================  ==========================  ===========================
Corner                   Flat insertion              Flat skew
=======================  ==========================  ===========================
ss                       5.413 ns                    0.807 ns (missed)
tt                       3.042 ns                    0.465 ns
ff                       1.987 ns                    0.337 ns
=======================  ==========================  ===========================

The worst pair is the sum port registers (late edge 5.367 ns, 0.149 ns later than on the
sixth run) against ``u_quad1``'s early registers. Below the other taps the registers came
within 0.04 ns of the what-if; below ``clock_tap_3`` 0.06 ns later on average and up to
0.24 ns later on the branch lifted through ``clock_lift_2``. A probe of the tree on the final
database found why the lifts gave back what the trials read:

* A lift keeps the number of stages: the new element takes the place of the parent for
  the lifted branch, and gains only where the parent was slow. ``clock_lift_0``
  (``clkbuf_16``) took 0.337 ns where ``clkbuf_2_3_0`` had taken 0.377 ns, and
  ``u_chbuf0``'s far leaf came 0.033 ns earlier (5.316 ns at its output), not the 0.1 ns
  that the session read with the new nets unrouted.
* The element sits beside its grandparent, so that its net carries the whole distance to
  the lifted buffer. ``clock_lift_2`` (a ``clkbuf_8``, chosen on an ideal wire) drives 250
  um to ``clkbuf_3_1__f`` and took 0.445 ns. The sum port registers' grandparent,
  ``clock_tap_modem``, lies in the north strip at y 1,014 um and their buffers in the band
  at y 536 um: the old path ran that distance on the tap's net and then through
  ``clock_port_modem`` beside the buffers (0.27 ns), and ``clock_lift_3`` now drives the 470
  um itself (0.42 ns), 0.15 ns later at ``clkbuf_0``.
* The placement estimate of the new nets, read before the floor pass, did not show
  either: the session's latest register moved by 3 ps.

5. Conclusion
=============

The balance by extremes missed at ss in both runs (0.875 and 0.807 ns, against 0.748 ns on
the signed-off layout), and the final ECO stage goes back to its sixth run's form: the flow
at this record's commit builds the layout of release 1.3 again, and
``flow/cyclades_bf/eco_skew.tcl`` stays in the history at ``87f3c33`` and ``f41842f``.
What the runs show for a next attempt:

* The master changes of the floor pass moved the registers as the session read them,
  within 0.045 ns after the full route (0.016 ns of it the difference between the
  extractions, seen on the quadrants' registers too), so the early side can be raised by
  such changes alone. The guards held the session's worst setup and hold at or above
  their values before the balance; neither run's layout went through the sign-off, so
  their timing after the full route was not measured.
* The late side is set by wire, not by buffer stages: the branches to the read data
  registers north of ``u_chbuf0``'s SRAM (about 1,160 um of met3 and met4 round the SRAM
  for a 500 um span, 0.46 ns of slew at the far leaves) and the sum port registers'
  branch between the north strip and the band. Changes that move wire, such as new
  branch points or lifts, can be judged only on routed and extracted wires, which takes
  a route and an extraction in the loop, or a tree stage that gives those registers a
  branch of their own from the tap, built before routing.
* With the late side as it is, the what-if runs of section 1 put the floor alone at 0.691
  ns, within reach of the limit only with the sum port registers and ``u_chbuf0``'s far
  leaves moved too.

6. Third run: masters only
==========================

A probe on the sixth run's final layout and sign-off extraction at ss found buffers with
more drive than ``clkbuf_16`` quicker on the late branches' long wires: ``buf_16`` on
``clkbuf_3_7__f_clock_tap_3_net`` brought its far leaf 0.049 ns earlier, ``buf_12`` on
``clock_port_modem`` the sum port registers' ``clkbuf_0`` 0.055 ns earlier, and ``buf_16``
on that ``clkbuf_0`` its leaves 0.043 ns earlier; ``clkbuf_8`` there made them 0.08 to
0.32 ns later. The balance's third form (commit ``15fee89``) drops the lifts, takes
``buf_16`` and ``buf_12`` among its masters, and changes masters only, so that every trial
is read on extracted wires. It ran without a trial, in the same build folder, while the
flow at the following commit went back to the sixth run's form. In its session it changed
42 masters: the latest registers' leaves under ``clock_tap_3`` and ``clock_tap_0`` to
``buf_12``, the pads in front of ``clock_tap_3``, ``clock_tap_0`` and ``clock_tap_1`` and
``clock_port_modem`` to quicker masters, and 32 slower masters on the early branches; the
top's registers came from 4.463 to 4.945 ns to 4.527 to 4.832 ns late at ss (window 4.536
to 4.786 ns), the latest being ``u_chbuf0``'s SRAM clock pin, with no quicker choice left
on its path.

Its stage changed 64 cells (new, resized or moved, the antenna split and the touch-up's
among them), its detailed route reached 0 markers at its 21st iteration, and its first
antenna round left no net over the ratio; the finish and the GDS followed. The flat check
of section 3, with the quadrant's current sign-off folder, read:

=======================  ==========================  ===========================
Corner                   Flat insertion              Flat skew
=======================  ==========================  ===========================
ss                       5.261 ns                    0.638 ns
tt                       2.932 ns                    0.352 ns
ff                       1.926 ns                    0.251 ns
=======================  ==========================  ===========================

The worst pair at ss is ``u_chbuf0``'s SRAM clock pin ``clk1`` (latest) against
``u_quad1``'s early registers, with 0.195 ns credited at ``clock_centre``.

One ``make signoff THREADS=8`` then ran on that layout from a checkout of ``15fee89``
(nothing before the final ECO stage rebuilt; the quadrant's sign-off ran again on its
unchanged layout). The quadrant passed again (SIGNOFF PASS, 27 checks). The top failed on
the electrical check alone (29 passed): four pins over the 0.5 ns slew limit at ss in both
modes, on ``net27837``, a ``buf_2`` (``place27837``) driving 232 um to a ``buf_8``
(``place27836``), worst 0.5087 ns at the load and 0.5084 ns at the driver. The stage's
touch-up sizes weak buffers whose nets read 0.47 ns or more on its extraction, and this
net read under that before the full route, the same class as the misses of the stage's
earlier runs (Sized quadrant and final ECO stage runs, section 3). ``make signoff`` ended
failed on that step alone: every other check of the command and every project step passed
(flat timing, insertion and skew, the forwarded clocks, scan shift, the four-state reset,
the floorplan checks, the analog drop and the bad-input cases).

==============================  ==========================  ==========================
Check                           Sixth run (release 1.3)     Third balance run
==============================  ==========================  ==========================
Top, sign-off command           SIGNOFF PASS, 30 checks     SIGNOFF FAIL, 29 pass;
                                                            electrical: 4 pins, 0.5087
                                                            ns at ss
Routing, DRC, LVS, antennas     clean, clean, pass, clean   clean, clean, pass, clean
Setup at ss, hold (worst)       +0.533 ns, +0.033 ns        +0.530 ns, +0.076 ns
IR drop, power, clock slew      0.77%, 151.0 mW, 113 ps     0.77%, 150.8 mW, 117 ps
Flat insertion, ss, tt, ff      5.349, 3.009, 1.966 ns      5.263, 2.932, 1.926 ns
Flat skew, ss, tt, ff           0.748 (missed), 0.441,      0.640, 0.354, 0.252 ns
                                0.294 ns
Flat timing                     pass                        pass (func hold +0.045 ns
                                                            at ff)
``conv_clk``, ``modem_clk``     -0.110 ns, within 0.093 ns  -0.127 ns, -0.036 ns at ss
                                at ss
==============================  ==========================  ==========================

7. State
========

The third form of the balance closes flat skew (0.640 ns at ss) with setup, hold, clock
slew, IR drop and the forwarded clocks as good as or better than on the signed-off layout,
but its full route pushed one net over the slew limit, so its top is not signed off. The
flow at this record's commit keeps the final ECO stage of release 1.3, whose layout is
signed off by the command at both levels and misses flat skew; the third form stays at
commit ``15fee89``. Its layout would be signed off once ``net27837``'s driver is sized
before the route (the touch-up's weak-driver rule taken to long wires from ``buf_1`` and
``buf_2`` cells whatever their extracted slew, or a mend of that net on the routed
database); that change and a full ``make signoff`` are the next step.
