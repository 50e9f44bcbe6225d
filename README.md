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

The figures below name the run that gave them; `runs/` holds the records
and `runs/runs.csv` the table of runs. They come from the commit named at the
end of this section. Figures at the slow corner (ss, 1.60 V, 100 C) include 5%
OCV derates and the 0.35 ns setup uncertainty; those that involve the SRAMs
rest on their typical-only view, derated 10%, and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, cycles between sum triples of one beam | 2 | 2.000 | bench `test=workload` |
| Sum latency, element pins to channel-buffer write | 12 cycles or less | 9 cycles | bench `test=workload` |
| Quadrant setup, placed | within 5% of the period (-0.56 ns) | +1.781 ns | runs/place_quadrant.rst |
| Top setup, placed | within 5% of the period (-0.56 ns) | -0.042 ns | runs/place_top.rst, runs/route_top.rst |
| Top global route | no overflow | 0 overflows; setup -0.030 ns after repair, estimated wires | runs/route_top.rst |
| Quadrant setup and hold, routed, extracted, modes func and shift | no violation | setup +1.027 ns, hold +0.026 ns (worst over modes and corners) | runs/signoff_quadrant.rst |
| Quadrant DRC, LVS, antennas, routing | clean | clean | runs/signoff_quadrant.rst |
| Quadrant static IR drop | 0.8% | 0.017% (11.76 mW) | runs/signoff_quadrant.rst |
| Top setup and hold, routed, extracted | no violation | detailed routing not finished | |
| Clock insertion, PLL pin to any flop or SRAM clock pin | 6.0 ns or less | 6.77 ns, placement estimate at an SRAM clock pin (missed); quadrant's own tree 2.15 to 2.70 ns | runs/cts_top.rst, runs/cts_quadrant.rst |
| Skew across the quadrants and the top | 0.7 ns or less | not measured on a routed top; mean arrivals of the top's register regions 5.94 to 6.20 ns (estimate) | runs/cts_top.rst |
| Static IR drop at the top, VPWR/VGND 1.2%, VDDA/VSSA 2% | | not measured (top not routed) | |
| Quadrant utilisation | 50% final | 42.2% routed | runs/signoff_quadrant.rst |
| Outline | 4:1 | 4,280 x 1,070 um | flow/cyclades_bf/floorplan.tcl |

Figures from the design and flow at commit `b017d9a`.

## Status

Neither level is signed off. The command `signoff` gives SIGNOFF PASS only when
every check passes; each open item stands in `signoff/pending` with its figure.

Closed:
- Specification, interface, review table, integration notes and PLL views in `doc/`.
- Bit-exact reference model with its own checks (`make model-test`) and the
  bench's cases in `tests/cases/`.
- RTL of both levels; the testbench passes all eleven runs at both levels and
  catches 29 of 30 mutants (19 of 20 in control logic).
- Synthesis of both levels (`NUM_CMUL` = 4; runs/synth_trial.rst), constraints
  for modes func and shift, `signoff run --early` PARTIAL at both levels.
- Both levels placed on the designed floorplan within 5% of the period.
- The quadrant routed to GDS with its hand-off views; its sign-off run passes
  every check except gatesim, which fails from one random start of three
  (`signoff/pending` gives the cause; runs/signoff_quadrant.rst).
- The project's own checks: floorplan and scan targets, four-state reset
  simulation, scan shift through every chain of the placed quadrant, flat timing
  and clock skew scripts, each seen to fail on a bad input.

Open:
- The top is not routed to GDS: global routing passes with no overflow since the
  north strip's scan flops form one segment (runs/route_top.rst), and detailed
  routing had not finished at the figures' commit. The top's sign-off has not
  run, so its timing, DRC, LVS, IR drop and power are not measured.
- Clock insertion and skew across both levels: the placement estimate of the
  designed tree reaches the SRAM clock pins at 6.77 ns against 6.0 ns
  (runs/cts_top.rst). The quadrant's own tree takes 2.15 to 2.70 ns against the
  plan's 1.5 ns share.
- The neighbours' clock phase at the element and sum ports is open until the
  top's tree is final (Cyclades-BF design review, row S1).
- RTL freeze is not declared and coverage is not yet in CI.

## Building and testing

The project needs the installed sign-off command `signoff` (version 1.6d), Yosys
with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3
and the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros under
`$PDK_ROOT`, and the sky130hd platform files of OpenROAD-flow-scripts under
`$FLOW_HOME`. `build/` holds every generated file and is never committed.

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model's own checks, `signoff run --only lock,design,bench,mutants,coverage`
at both levels, the quadrant's flow through placement with the floorplan, scan-shift
and four-state reset checks, and `signoff run --early` on every level.

The full sign-off, which takes hours and runs outside CI, is

    make signoff

It builds both levels from the RTL to GDS, runs `signoff run` in full on the
quadrant and then on the top, and runs the project's own checks on the final
layouts: flat timing and clock insertion and skew across both levels, scan shift
through every chain, the four-state reset simulation and the floorplan checks. It
runs every step and fails at the end if any step failed.

Other targets:

| Target | Result |
|---|---|
| `make cases` | regenerates the bench's cases in `tests/cases/` from the reference model |
| `make synth` | both levels' netlists |
| `make place-quadrant`, `make place-top` | placed databases |
| `make views` | the SRAM run-time views and the quadrant's abstract and Liberty |
| `make check-scan-shift`, `make check-reset-x` | the project's own scan and reset simulations |
| `make check-flat-timing`, `make check-clock-skew` | flat setup and hold, clock insertion and skew across both levels |
| `make finish-top`, `make gds-top` | the top's final database, views and GDS |

## Documents

The specification, the interface, the design review table, the integration
notes and the PLL views are in `doc/`.
