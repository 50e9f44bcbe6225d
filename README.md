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

Release 1.0 (runs/release_1_0.rst) is built from the sign-off runs below.

| Level | Verdict | Record |
|---|---|---|
| `bf_quadrant` | SIGNOFF PASS, 27 checks | runs/quadrant_50.rst, section 3 |
| `cyclades_bf` | SIGNOFF FAIL, 21 checks passed | runs/signoff_top_third.rst |

The top is not signed off. Its routing, LVS, DRC, parasitics, antennas, slack,
clocks and electrical checks are open, and so are three of the project's own
checks (flat skew, flat timing, `conv_clk` phase). Every miss stands in
`signoff/pending` with its figure and its cause where one is known.

Since release 1.0 the top was rebuilt a fourth time from placement, with a fix
for each class of the release's misses (runs/route_top_fourth.rst): the ECO
routes the double-width trunk nets again whole (the release's opens came from its
incremental route, runs/eco_trunk_reroute.rst), buffers stand at the bare ports
and at every SRAM signal pin, the ring registers and the quadrants' `ring_clk`
pins have a tree of their own balanced in mode shift, clock gates have taps of
their own, the sum port registers a tree, and `conv_clk` aims at the quadrant's
measured capture latency. The fourth rebuild's ECO stops in its detailed route
(`DRT-1231`, a register pin without access point, in five attempts; a likely
trigger is found but not settled), so it has no final layout of its own. Its routing stage's database,
put through the finish stage and signed off in full in a worktree (SIGNOFF
FAIL, 22 checks passed), passes routing, DRC, LVS, parasitics, clocks and func
setup (+0.203 ns) and hold, and misses antennas (100 nets, no diode round),
electrical (1,530 pins over 0.5 ns of slew at ss) and shift-mode hold and
removal (-0.709 and -0.396 ns at ss) (runs/route_top_fourth.rst, section 5;
picture runs/cyclades_bf_route_fourth.png). Release 1.0 stays the release, and
the figures in the tables below are its own.

The quadrant's figures come from the flow of commit `f75bc5b` (sign-off
configuration `dfdcde5`). The top's layout comes from the flow of commit
`b759811` to global routing, `133f2b0` for detailed routing and `d10487d` for the
ECO, and its sign-off from the configuration of `4d988a3`; these runs were made
stage by stage and check by check, and `make signoff` as one command was not run.
CI (`.ci/run`, `make test`) passes at commit `6ea70c2`, run from an empty build
folder with an empty HOME.

## Targets and results

Figures at the slow corner (ss, 1.60 V, 100 C) include 5% OCV derates and the
0.35 ns setup uncertainty; those that involve the SRAMs rest on their typical-only
view, derated 10%. Flat figures read both levels' final netlists with their
extracted parasitics. `runs/runs.csv` is the table of runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, cycles between sum triples of one beam | 2 | 2 | bench `test=workload` |
| Sum latency, element pins to channel-buffer write | 12 cycles or less | 9 cycles | bench `test=workload` |
| Quadrant setup and hold, both modes | no violation | setup +0.758 ns, hold +0.026 ns | runs/quadrant_50.rst |
| Quadrant DRC, LVS, antennas, routing, clock slew | clean | clean | runs/quadrant_50.rst |
| Quadrant utilisation | 45 to 50% placed, 48 to 52% final | 49.0%, 50.8% | floorplan check |
| Quadrant clock insertion | 1.6 ns share | 1.26 to 1.68 ns at ss, skew 0.42 ns | runs/quadrant_50.rst |
| Top global route | no overflow | 0 | runs/route_top_third.rst |
| Top placed setup, ss | +0.5 ns before detailed routing | +0.206 ns (missed) | runs/route_top_third.rst |
| Top setup, routed, ss | no violation | -0.058 ns, 1 endpoint (missed) | runs/signoff_top_third.rst |
| Top hold, routed | no violation | func -0.048 ns at ff; shift -1.205 ns removal and -0.728 ns hold at ss (missed) | runs/signoff_top_third.rst |
| Top routing, LVS, DRC | clean | 8 open trunk nets, 19 min-area markers, 2 ref_clk shorts (missed) | runs/signoff_top_third.rst |
| Top antennas | clean | 7 nets (missed) | runs/signoff_top_third.rst |
| Top static IR drop, VPWR/VGND | 1.2% | 0.762% at 149.9 mW | runs/signoff_top_third.rst |
| VDDA/VSSA drop from the west pins | 2% | 0.0088% | `make check-analog-ir` |
| Clock insertion, flat | 6.0 ns or less | 5.501 ns ss, 3.073 tt, 2.043 ff | `make check-clock-skew` |
| Clock skew, flat | 0.7 ns or less | 1.769 ns ss, 1.008 tt (missed), 0.682 ff | `make check-clock-skew` |
| Forwarded clock phase | within 0.2 ns | `modem_clk` 0.111 ns; `conv_clk` +0.362 ns at ss (missed) | `make check-forwarded-clocks` |
| Flat setup and hold | no violation | setup -0.441 ns at ss; shift hold -3.088 ns at ss (missed) | `make check-flat-timing` |
| South strip and clock layers | element bus and `conv_clk` only | pass | `make check-floorplan-top` |
| Outline | at most 4,579,600 um2 | 4,280 x 1,070 um | sign-off goals |

## Open items

* Eight double-width trunk nets are left in pieces by the ECO's incremental
  detailed route (routing, LVS, DRC, parasitics); the ECO now routes them again
  whole (tested on the release's database), and the fourth rebuild's routing
  stage has them whole, but neither is a signed-off release.
* The fourth rebuild's ECO stops in detailed routing with `DRT-1231` on
  `u_track/u_weight_engine/weight_i_full[16]/RESET_B` (five attempts: neighbours
  rerouted, padding, an in-session retry, `pin_access` first, trunk at default
  width). A fresh router session on the routing stage's database reads 149 met3
  spacing markers on the double-width ring spine's own wires, which the routing
  stage did not, and rips up nets around them; whether that is the whole cause
  is not settled. Without an ECO there is no antenna repair and no clock balance
  on extracted parasitics.
* The fourth rebuild's placement left the core clock mux south of the PLL zone
  and the tree stage put the trunk's first buffer north of it (1.13 ns of slew on
  the mux output); the ECO moves the mux, the tree stage does not yet.
* The flow repairs hold in mode func only; mode shift misses on ring-to-core
  paths and at the ring reset synchroniser.
* In the release the sum port registers hang on one clock buffer without a tree
  (680 ps of clock slew at tt, 0.87 ns after the core mean), and gated and free
  registers of a region are balanced on their mean only (flat skew). The fourth
  rebuild gives the sum port registers a tree and the clock gates taps of their
  own (its clocks check passes); flat skew has not been measured on it.
* The quadrants' `ring_clk` pins were leaves of the ring tree with 1.6 ns of slew
  in the release; the fourth rebuild gives them taps of their own on a ring spine
  (its clocks check passes).
* Antenna diodes on `ref_clk` route it through the PLL zone's obstruction in the
  release. With the PLL's declared gate area even a straight met3 wire breaks the
  side-area rule; the ECO draws the net on met2 (ratio 68 against 400), not yet in
  a signed-off layout.
* The placed setup (+0.206 ns in the release, +0.080 ns in the fourth rebuild) is
  under the +0.5 ns set before detailed routing.
* The forwarded clock check's bad-input case fails at +0.319 ns, less than the
  layout's own miss, so it no longer shows the check failing on a passing layout.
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
drop, and the bad-input cases of the layout checks. It runs every step and fails at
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
