# Cyclades-BF

Cyclades-BF is the quadrant monopulse auto-track beamformer of an intersatellite
crosslink terminal, in sky130 (sky130_fd_sc_hd) at 90 MHz. It forms two receive
beams from a 16-element planar array, measures each beam's pointing error once per
256-sample slot and steers the beam by rewriting the element weights before the
next slot. The die is a 4,280 x 1,070 um strip between the converter interface
(south) and the modem (north). It holds four copies of the hardened quadrant
partition `bf_quadrant`, the top level `cyclades_bf` with six SRAMs, and the
integer PLL `bf_pll` as a black box whose views are written here. The core clock
leaves the block on two forwarded clocks, `conv_clk` to the converter interface and
`modem_clk` to the modem.

![Routed top level](runs/cyclades_bf_route.png)

## Status

The latest full run is one `make signoff` on the fifth rebuild's layouts, with the top
through the second pass of its ECO, from the flow of commit `6acac18` (runs/eco_fifth_second.rst,
section 6): both levels from their stamped stages, the sign-off command on each, and the
project's own checks on the final layouts.

| Level | Verdict | Record |
|---|---|---|
| `bf_quadrant` | SIGNOFF PASS, 26 checks | runs/eco_fifth_second.rst, section 6 |
| `cyclades_bf` | SIGNOFF FAIL, 23 checks passed; open: routing, antenna, DRC, slack, electrical; clocks failed only on a stale pending row | runs/eco_fifth_second.rst, section 6 |

The top is not signed off. Its open checks: routing (2 spacing markers) and DRC (4
markers) at two places on two trunk nets, antennas (1 net), slack (func recovery -0.086
ns at ss on 7 registers of `u_top_regs`'s setting link, setup -0.029 ns at ss on
`elem_slot` into `u_quad3`, shift removal -0.0135 ns at ss at the both-trees reset
synchroniser) and electrical (21 data pins over 0.5 ns of slew at ss, worst
`scan_out[0]` at 0.586 ns). Clocks passes on its own figures (clock slew 114 ps at tt)
and failed in that run on its pending row, which has since been taken out (run again
with the present pending list, `signoff run --only clocks` passes, 13 of 13); LVS, IR
drop, power, crossings, equivalence, the bench, gate-level simulation, mutants and the
rest pass; hold passes in both modes at every corner. Of the project's own checks, flat
skew at ss (0.809 ns) and flat timing (func setup -0.232 ns at ss on `elem_slot` into
the outer quadrants' weight stage clock gates) miss, and the connectivity case of the
ECO's trunk test failed on its own premise (it looked for trunk nets by a rule that the
ECO takes off before its antenna rounds); the case was corrected after the run and
passes on this layout (runs/eco_fifth_second.rst, section 7). Every miss stands in
`signoff/pending` with its figure and cause.

The layouts come from the fifth rebuild of both levels (runs/rebuild_fifth.rst): the
quadrant from the flow of `6c082b4` and the top up to detailed routing from `6b62764` to
`3486e2e`. The top's ECO stage, finish and GDS are those of `6acac18` (the same stage
as `48f4828`, whose checkout ran them). Against the fifth rebuild's first ECO pass, the
second pass routes every trunk net that an antenna round touches again in whole, twins
crowded clock buffers on the routed extraction, adds delay cells for the shift-mode
misses between the core and ring trees, clocks the outer quadrants 0.12 ns late for
`elem_slot` and leads `conv_clk` by 0.15 ns.

| Figure | `7e5d118`, `make signoff` | Fifth rebuild, first ECO pass, partial checks | Fifth rebuild, second ECO pass, `make signoff` |
|---|---|---|---|
| Routing markers | none | 13 | 2 |
| DRC | clean | 14 `m3.2` | 2 `m3.2`, 2 `m4.2` |
| Antennas | 64 nets | 1 net | 1 net |
| Slew over 0.5 ns at ss | 150 pins, worst 1.288 ns | 27 pins, worst 0.586 ns | 21 pins, worst 0.586 ns |
| Clock slew at tt (150 ps) | pass | 164 ps | 114 ps |
| Setup at ss, func | -0.067 ns (`elem_slot`) | -0.066 ns (`elem_slot`) | -0.029 ns (`elem_slot`); recovery -0.086 ns |
| Hold and removal, shift | pass | hold -0.086 ns, removal -0.444 ns at ss | hold pass; removal -0.0135 ns at ss |
| LVS, IR drop, power | pass, 0.749/0.771%, 150.5 mW | pass, 0.741/0.764%, 150.7 mW | pass, 0.77%, 151.2 mW |
| Flat insertion, ss | 5.707 ns | 5.205 ns | 5.187 ns |
| Flat skew, ss | 1.143 ns | 0.799 ns | 0.809 ns |
| Flat setup, func, ss | -0.376 ns | -0.291 ns | -0.232 ns |

A third pass of the ECO stage followed (commit `44dd0ec`, runs/eco_fifth_second.rst,
section 8): reset delay cells at the roots of the reset buffer trees, the electrical
repair's 10% margin, a second cell at the both-trees synchroniser and a later aim for
`u_quad3`'s tap. Its layout is the one that the repository's flow and build folder now
hold. Five of the sign-off command's checks ran on it (`signoff run --only
routing,antenna,slack,electrical,clocks`): slack passes in both modes at every corner
(setup +0.028 ns at ss, hold and removal +0.035 ns at worst), antennas pass (none),
clocks pass (119 ps at tt); routing has 8 met3 spacing markers on three trunk nets and
36 data pins are over 0.5 ns of slew at ss. LVS passes on it, and DRC finds 11 `m3.2`
markers at the routing markers' places. Of the project's flat
checks, flat func setup misses by 0.198 ns at ss at one endpoint (`elem_slot` into
`u_quad0`), flat hold passes in both modes, flat skew is 0.814 ns at ss (missed) and the
forwarded clocks pass. The rest of `make signoff` has not run on it, so the table above
and the targets below keep the second pass's full run.

Release 1.0 (runs/release_1_0.rst, the third rebuild, top SIGNOFF FAIL) stays the last
tagged release; no hand-off was built from the later runs.
CI (`.ci/run`, `make test`) passes at commit `e79128d`, run from an empty build folder
with an empty HOME (17 min 7 s); the commits after it change the ECO stage, the ECO's
connectivity case, the pending list and records, none of which `make test` runs.

## Targets and results

The top's figures are those of the `make signoff` run on the second ECO pass of the fifth
rebuild (runs/eco_fifth_second.rst, section 6), the quadrant's those of its records of
the fifth rebuild. Figures at the slow corner (ss, 1.60 V, 100 C)
include 5% OCV derates and the 0.35 ns setup uncertainty; those that involve the
SRAMs rest on their typical-only view, derated 10%. Flat figures read both levels' final netlists with their
extracted parasitics. `runs/runs.csv` is the table of runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, cycles between sum triples of one beam | 2 | 2 | bench `test=workload` |
| Sum latency, element pins to channel-buffer write | 12 cycles or less | 9 cycles | bench `test=workload` |
| Quadrant setup and hold, both modes | no violation | setup +0.022 ns, hold +0.045 ns | runs/rebuild_fifth.rst, section 2 |
| Quadrant DRC, LVS, antennas, routing, clock slew | clean | clean | runs/quadrant_50.rst |
| Quadrant utilisation | 45 to 50% placed, 48 to 52% final | 49.0%, 50.8% | floorplan check |
| Quadrant clock insertion | 1.6 ns share | 1.26 to 1.68 ns at ss, skew 0.42 ns | runs/quadrant_50.rst |
| Top global route | no overflow | 0 | runs/rebuild_fifth.rst, section 5 |
| Top placed setup, ss | +0.5 ns before detailed routing | +0.083 ns (missed) | runs/rebuild_fifth.rst, section 5 |
| Top setup, routed, ss | no violation | -0.029 ns, 1 endpoint, `elem_slot`; recovery -0.086 ns, 7 endpoints (missed) | runs/eco_fifth_second.rst, section 6 |
| Top hold and removal, routed | no violation | hold passes; shift removal -0.0135 ns at ss, 2 endpoints (missed) | runs/eco_fifth_second.rst, section 6 |
| Top routing, LVS, DRC | clean | LVS clean; 2 routing markers, 4 DRC markers on two trunk nets (missed) | runs/eco_fifth_second.rst, section 6 |
| Top antennas | clean | 1 net (missed) | runs/eco_fifth_second.rst, section 6 |
| Top slew, 0.5 ns design limit | no violation | 21 pins at ss; tt and ff pass (missed) | runs/eco_fifth_second.rst, section 6 |
| Top static IR drop, VPWR/VGND | 1.2% | 0.77% at 151.2 mW | sign-off ir, runs/eco_fifth_second.rst, section 6 |
| VDDA/VSSA drop from the west pins | 2% | 0.0088% | `make check-analog-ir` |
| Clock insertion, flat | 6.0 ns or less | 5.187 ns ss, 2.899 tt, 1.908 ff | `make check-clock-skew` |
| Clock skew, flat | 0.7 ns or less | 0.809 ns ss (missed), 0.453 tt, 0.313 ff | `make check-clock-skew` |
| Forwarded clock phase | within 0.2 ns | `conv_clk` -0.130 ns ss, -0.103 tt, -0.056 ff; `modem_clk` within 0.087 ns | `make check-forwarded-clocks` |
| Flat setup and hold | no violation | func setup -0.232 ns at ss; shift hold -0.003 ns at ss (missed) | `make check-flat-timing` |
| South strip and clock layers | element bus and `conv_clk` only | pass | `make check-floorplan-top` |
| Outline | at most 4,579,600 um2 | 4,280 x 1,070 um | sign-off goals |

## Open items

The items below are those of the fifth rebuild's layouts with the top's second ECO pass,
which had the full `make signoff` (runs/eco_fifth_second.rst, sections 5 to 7), and of
the third pass where its five checks say otherwise (section 8).

* Full sign-off of the third pass's layout: `make signoff` (the sign-off command at both
  levels and the project's own checks) has not run on it.
* Trunk nets: the ECO takes the trunk nets' double-width rule off before its antenna
  rounds (with it on, the rounds' global route stopped with `GRT-0183` once, and in a
  trial the detailed route cut five trunk nets), and routes every trunk net that a round
  touches again in whole, at single width. The first round touches nearly all of them,
  so the final trunk has no double-width wire left, against the plan's non-default rule
  (review row R10). Spacing markers remain on trunk nets that the detailed router does
  not report: 2 routing and 4 DRC markers on the second pass's layout, 8 routing and 11
  DRC markers on the third pass's (most on `clock_east_node_net` along y 529 um, where the fifth
  rebuild's also were), so they do not come from jogs between widths alone. A diode at
  each trunk buffer's input from the tree stage on would leave the trunks nothing to
  repair; put in by the ECO ahead of its detailed route, such diodes made the global
  route drop the rule on five trunk nets and the detailed route stall (section 3).
* Slew: 36 data pins over 0.5 ns at ss on the third pass's layout (21 on the second
  pass's, whose repair used a 25% margin), worst `scan_out[0]` at 0.586 ns (a buf_16
  driving 1,919 um to its port), which the ECO's electrical repair did not change at
  either margin.
* Setup at `elem_slot`: the third pass's top passes (setup +0.028 ns at ss), and the
  flat check misses by 0.198 ns at one endpoint, `u_quad0`'s weight stage clock gate
  enable (-0.232 ns at three such endpoints on the second pass's layout).
  The quadrant's hold repair still puts a delay cell of 1.161 ns at ss behind the pin,
  since the earliest arrival there is 0 ns; a smaller cell would give the path the time
  it lacks (review row W14).
* Flat skew at ss: 0.814 ns on the third pass's layout (0.809 on the second's) between
  `u_quad0`'s registers (latest, with the ECO's offset for `elem_slot`) and the
  crossbar's (limit 0.7 ns); tt and ff pass.
* The tree stage places the trunk's first buffer beside the mux on the trunk's line,
  which crosses the PLL zone; the ECO moves both to the zone's east edge. The tree stage
  itself is not yet changed, since that would rebuild everything from it on.
* The placed setup is under the +0.5 ns set before detailed routing, on `elem_slot`.
* Four mutants survive and are listed with their reasons (review row W12).

## Building and testing

The project needs the installed sign-off command `signoff` (version 1.6d), which is
the project's sign-off: only its SIGNOFF PASS counts as signed off. It also needs
Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3 and the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros under
`$PDK_ROOT`, and the sky130hd platform files of OpenROAD-flow-scripts under
`$FLOW_HOME`. `build/` holds every generated file and is never committed. Each
stage reruns when the content of its inputs changes.

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model's own checks, `signoff run --only lock,design,bench,mutants,coverage`
at both levels, the quadrant's flow through placement with the floorplan check (45 to
50% placed) and its bad-input cases, the scan-shift and four-state reset checks, and
`signoff run --early` on every level.

The full sign-off, which takes hours and runs outside CI, is

    make signoff

It builds both levels from the RTL to GDS, with the ECO stage between routing and
finish at the top, runs `signoff run` in full on the quadrant and then on the top,
and runs the project's own checks on the final layouts: flat timing, clock insertion
and skew, and the forwarded clocks' phase across both levels, scan shift through
every chain, the four-state reset simulation, the floorplan checks (the quadrant's
48 to 52% final window, the top's south strip and clock layers), the analog supply
drop, and the bad-input cases of the layout checks and of the ECO stage's connectivity
test (`make check-net-pieces-cases`). It runs every step and fails at
the end if any step failed.

The hand-off for chip integration is built by

    make handoff

into `build/handoff/`: GDS, LEF, Liberty at three corners, netlist, SPEF and SDC of
both levels, the PLL views and a manifest (Cyclades-BF integration notes).

Other targets:

| Target | Result |
|---|---|
| `make cases` | regenerates the bench's cases in `tests/cases/` from the reference model |
| `make synth` | both levels' netlists |
| `make place-quadrant`, `make place-top` | placed databases |
| `make views` | the SRAM run-time views and the quadrant's abstract and Liberty |
| `make check-scan-shift`, `make check-reset-x` | the project's own scan and reset simulations |
| `make check-flat-timing`, `make check-clock-skew` | flat setup and hold, clock insertion and skew across both levels |
| `make check-forwarded-clocks` | each forwarded clock's pin against its interface registers, every corner and mode |
| `make check-analog-ir` | static drop on VDDA and VSSA from the west-edge pins |
| `make budget-slack` | the quadrant's flat slack next to its budgeted slack, by interface |
| `make finish-top`, `make gds-top` | the top's final database, netlist, SPEF and GDS |
| `make top-views` | the top's LEF abstract and its Liberty at each corner |

## Documents

The specification, the interface, the design review table, the integration notes,
the quadrant's port budgets and the PLL views are in `doc/`.
