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

The latest full run is one `make signoff` at commit `ccf21eb` (runs/eco_top_fourth.rst,
section 4): both levels from their stamped stages, the sign-off command on each, and the
project's own checks on the final layouts.

| Level | Verdict | Record |
|---|---|---|
| `bf_quadrant` | SIGNOFF PASS, 27 checks | runs/eco_top_fourth.rst, section 4 |
| `cyclades_bf` | SIGNOFF FAIL, 22 checks passed; SIGNOFF OPEN, 27 passed, when signed off again with the pending list up to date | runs/eco_top_fourth.rst, section 4 |

The top is not signed off. In that run its DRC, LVS, parasitics and clocks checks
failed only on pending rows that no longer had a miss under them; with those rows
taken out, the same layout signed off again gives SIGNOFF OPEN with 27 checks passed
and four open: routing (one met2 spacing marker between the
core clock mux's select net and the corner of the PLL zone's routing obstruction),
antennas (74 nets), slack (setup -0.201 ns at ss on `elem_slot`, one endpoint) and
electrical (143 pins over 0.5 ns of slew at ss). Hold and removal pass in both modes at
every corner. Three of the project's own checks miss: flat skew at ss (1.139 ns), the
`conv_clk` phase at ss (+0.242 ns) and flat timing (func setup -0.497 ns at ss on
`elem_slot`, shift hold -0.060 ns at ff inside the quadrants), and in that run the
forwarded clock check's bad-input case passed, which is fixed since (Open items).
Every miss stands in `signoff/pending` with its figure and cause.

This layout is the fourth rebuild of the top (runs/route_top_fourth.rst) with its ECO
(runs/eco_top_fourth.rst): the ECO routes every signal net again from its guide, moves
the core clock mux beside the trunk, balances the tree on extracted parasitics in both
modes, repairs slew, setup and hold, and draws `ref_clk` on met2. Its placed setup
(+0.080 ns) was below the +0.5 ns gate set for detailed routing, recorded as a
deviation. Release 1.0 (runs/release_1_0.rst, the third rebuild, top SIGNOFF FAIL with
8 open trunk nets) stays the last tagged release; no hand-off was built from this run.

The quadrant's layout comes from the flow of commit `f75bc5b`. The top's comes from the
flow of commits `4aba59c` to `18f71d4` up to detailed routing (runs/route_top_fourth.rst)
and `ccf21eb` for the ECO, finish and GDS. `make signoff` ran with the sign-off
configuration of `ccf21eb`; the pending list and the forwarded clock case were brought
up to date afterwards, and the second sign-off of the top ran with that pending list. CI (`.ci/run`, `make test`) passes at commit `ccf21eb`, run from
an empty build folder with an empty HOME (13 min 43 s).

## Targets and results

The top's figures are those of the `make signoff` run at commit `ccf21eb`, the
quadrant's those of its own records. Figures at the slow corner (ss, 1.60 V, 100 C)
include 5% OCV derates and the 0.35 ns setup uncertainty; those that involve the
SRAMs rest on their typical-only view, derated 10%. Flat figures read both levels' final netlists with their
extracted parasitics. `runs/runs.csv` is the table of runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, cycles between sum triples of one beam | 2 | 2 | bench `test=workload` |
| Sum latency, element pins to channel-buffer write | 12 cycles or less | 9 cycles | bench `test=workload` |
| Quadrant setup and hold, both modes | no violation | setup +0.758 ns, hold +0.026 ns | runs/quadrant_50.rst |
| Quadrant DRC, LVS, antennas, routing, clock slew | clean | clean | runs/quadrant_50.rst |
| Quadrant utilisation | 45 to 50% placed, 48 to 52% final | 49.0%, 50.8% | floorplan check |
| Quadrant clock insertion | 1.6 ns share | 1.26 to 1.68 ns at ss, skew 0.42 ns | runs/quadrant_50.rst |
| Top global route | no overflow | 0 | runs/route_top_fourth.rst |
| Top placed setup, ss | +0.5 ns before detailed routing | +0.080 ns (missed) | runs/route_top_fourth.rst |
| Top setup, routed, ss | no violation | -0.201 ns, 1 endpoint, `elem_slot` (missed) | runs/eco_top_fourth.rst |
| Top hold and removal, routed | no violation | +0.005 ns at worst, both modes, every corner | runs/eco_top_fourth.rst |
| Top routing, LVS, DRC | clean | LVS and DRC clean; 1 router spacing marker against the PLL zone's obstruction (missed) | runs/eco_top_fourth.rst |
| Top antennas | clean | 74 nets (missed) | runs/eco_top_fourth.rst |
| Top slew, 0.5 ns design limit | no violation | 143 pins at ss, 6 at tt, 3 at ff (missed) | runs/eco_top_fourth.rst |
| Top static IR drop, VPWR/VGND | 1.2% | 0.770% at 150.5 mW | runs/eco_top_fourth.rst |
| VDDA/VSSA drop from the west pins | 2% | 0.0088% | `make check-analog-ir` |
| Clock insertion, flat | 6.0 ns or less | 5.676 ns ss, 3.140 tt, 2.042 ff | `make check-clock-skew` |
| Clock skew, flat | 0.7 ns or less | 1.139 ns ss (missed), 0.625 tt, 0.397 ff | `make check-clock-skew` |
| Forwarded clock phase | within 0.2 ns | `modem_clk` 0.078 ns; `conv_clk` +0.242 ns at ss (missed), +0.139 tt, +0.109 ff | `make check-forwarded-clocks` |
| Flat setup and hold | no violation | func setup -0.497 ns at ss; shift hold -0.060 ns at ff (missed) | `make check-flat-timing` |
| South strip and clock layers | element bus and `conv_clk` only | pass | `make check-floorplan-top` |
| Outline | at most 4,579,600 um2 | 4,280 x 1,070 um | sign-off goals |

## Open items

* Antennas: 74 nets over the ratio. The ECO's diode round left 3 nets and one marker,
  but its incremental route shortened `clock_trunk_0_net` from 3,200 to 2,268 um, and
  the stage's shrink rule, written after release 1.0's trunk nets were cut, rejects any
  such round; it cannot tell a cut net from a shorter route. A connectivity test in
  place of the length rule is the next step.
* One router spacing marker (met2) between the core clock mux's select net and the
  corner of the PLL zone's routing obstruction, beside the mux's new place. The tree
  stage still leaves the mux south of the PLL zone; the ECO moves it. Placing it in the
  tree stage needs a new tree run.
* Setup at `elem_slot`: -0.201 ns at ss into `u_quad0` (the sign-off's port budget) and
  -0.497 ns flat into the quadrants' clock gate enables. The input fans out to all four
  quadrants across the band.
* Slew: 143 pins over 0.5 ns at ss, worst at the end of a long repair chain
  (`place28404/A`, 1.282 ns).
* Flat skew at ss (1.139 ns) between the channel buffer's read registers and the
  detector's, both below the clock centre; `conv_clk` +0.242 ns from its capture
  registers at ss; flat shift hold -0.060 ns at ff at the quadrants' mute-link
  synchronisers (their ring taps are balanced at ss only).
* The placed setup (+0.080 ns) is under the +0.5 ns set before detailed routing.
* In the ECO's first two runs the detailed route ended with zero markers at its 17th
  iteration; with the delay cells and placement estimates of `ccf21eb` it did not
  converge within 24 iterations (one marker).
* In the `make signoff` run the forwarded clock check's bad-input case passed: this
  layout's netlist drives `conv_clk` through an assign, which the case's edit did not
  take, so the delay cell became a second driver. The case now also edits the assign
  and fails as it should (+1.132 ns against the layout's +0.242 ns, `make
  check-forwarded-cases` run on its own after the fix).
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
