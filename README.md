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

`bf_quadrant` is signed off: its full `signoff run` gives SIGNOFF PASS on the 50%
floorplan (runs/quadrant_50.rst, section 3). `cyclades_bf` is not signed off.
The top's third rebuild (forwarded clocks, new register stages, the
quadrant's 50% views) has been placed, clock tree built and globally routed
without overflow; its detailed routing, ECO, GDS and sign-off run are recorded in
`runs/` as they complete. The second rebuild's sign-off (SIGNOFF FAIL) is kept in
runs/signoff_top.rst for reference. Every open item stands in `signoff/pending`.

The quadrant's figures come from the scripts and configuration of commit
`f75bc5b` (sign-off record at `dfdcde5`), and the top's third rebuild from those
of commit `b759811` up to global routing. CI (`.ci/run`, `make test`) passes at
commit `bb16c55`.

## Targets and results

The figures below name the run that gave them; `runs/` holds the records and
`runs/runs.csv` the table of runs. Figures at the slow corner (ss, 1.60 V, 100 C)
include 5% OCV derates and the 0.35 ns setup uncertainty; those that involve the
SRAMs rest on their typical-only view, derated 10%, and are estimates. Flat figures
read both levels' final netlists with their extracted parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, cycles between sum triples of one beam | 2 | 2 | bench `test=workload` |
| Sum latency, element pins to channel-buffer write | 12 cycles or less | 9 cycles | bench `test=workload` |
| Quadrant setup and hold, modes func and shift | no violation | setup +0.758 ns, hold +0.026 ns | runs/quadrant_50.rst, section 3 |
| Quadrant DRC, LVS, antennas, routing, clock slew | clean | clean, SIGNOFF PASS | runs/quadrant_50.rst, section 3 |
| Quadrant utilisation | 48 to 52% final (45 to 50% placed) | 50.8% final, 49.0% placed | floorplan check, runs/quadrant_50.rst |
| Quadrant clock insertion (plan share 1.6 ns) | 1.6 ns | 1.26 to 1.68 ns at ss, skew 0.42 ns | runs/quadrant_50.rst, run 4 |
| Top global route | no overflow | 0 tiles over | runs/route_top_third.rst, section 2 |
| Top placed setup, ss | +0.5 ns before detailed routing | +0.206 ns (missed) | runs/route_top_third.rst, section 1 |
| Top setup and hold after global-route repair | no violation | setup +0.064 ns, hold +0.053 ns (estimate) | runs/route_top_third.rst, section 1 |
| Outline | 4:1, at most 4,579,600 um2 | 4,280 x 1,070 um (4,579,600 um2) | flow/cyclades_bf/floorplan.tcl |

## Open items

Every open item stands in `signoff/pending` with its figure.

The top is not signed off. Its detailed routing and sign-off figures follow in
`runs/` and `signoff/pending`. Known defects of its clock tree are listed in
runs/route_top_third.rst, section 3.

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
