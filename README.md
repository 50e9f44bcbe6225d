# Cyclades-BF

Cyclades-BF is the quadrant monopulse auto-track beamformer of an intersatellite
crosslink terminal, in sky130 (sky130_fd_sc_hd) at 90 MHz. It forms two receive
beams from a 16-element planar array, measures each beam's pointing error once per
256-sample slot and steers the beam by rewriting the element weights before the
next slot. The die is a 4,280 x 1,070 um strip between the converter interface
(south) and the modem (north). It holds four copies of the hardened quadrant
partition `bf_quadrant`, the top level `cyclades_bf` with six SRAMs, and the
integer PLL `bf_pll` as a black box whose views are written here.

![Placed top level](runs/cyclades_bf_place.png)

## Targets and results

The figures below come from commit `PENDING` and name the run that gave them.
Runs are recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, cycles per sum triple of one beam | 2 | 2.000 | bench `test=workload` |
| Sum latency, element pins to channel-buffer write | 12 cycles or less | 9 cycles | bench `test=workload` |
| Quadrant setup at ss 1.60 V 100 C, placed, OCV and 0.35 ns uncertainty | within 5% of the period (-0.56 ns) | PENDING | runs/place_quadrant.rst |
| Top setup at ss, placed | within 5% of the period | PENDING | PENDING |
| Setup and hold, routed, extracted, both modes | no violation | not yet routed | |
| Clock insertion, PLL pin to any flop or SRAM clock pin | 6.0 ns or less | clock tree not built | |
| Skew across the quadrants and the top | 0.7 ns or less | clock tree not built | |
| Static IR drop, VPWR/VGND (top 1.2%, quadrant 0.8%) and VDDA/VSSA | 2% | not yet measured | |
| Quadrant utilisation | 50% final | PENDING | |
| Outline | 4:1 | 4,280 x 1,070 um | flow/cyclades_bf/floorplan.tcl |

## Status

PENDING

## Building and testing

The project needs the installed sign-off command `signoff` (version 1.6d), Yosys
with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3
and the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros under
`$PDK_ROOT`, and the sky130hd platform files of OpenROAD-flow-scripts under
`$FLOW_HOME`. `build/` holds every generated file and is never committed.

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model's own checks, `signoff run --only lock,design,bench` at both
levels, the quadrant's flow through placement with the floorplan, scan-shift and
four-state reset checks, and `signoff run --early` on every level.

Other targets:

| Target | Result |
|---|---|
| `make cases` | regenerates the bench's cases in `tests/cases/` from the reference model |
| `make synth` | both levels' netlists |
| `make place-quadrant`, `make place-top` | placed databases |
| `make views` | the SRAM run-time views and the quadrant's abstract and Liberty |
| `make check-scan-shift`, `make check-reset-x` | the project's own scan and reset simulations |

## Documents

The specification, the interface, the design review table, the integration
notes and the PLL views are in `doc/`.
