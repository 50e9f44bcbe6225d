# Cyclades-BF

Cyclades-BF is the quadrant monopulse auto-track beamformer of an intersatellite
crosslink terminal, in sky130 (sky130_fd_sc_hd) at 90 MHz. It forms two receive
beams from a 16-element planar array, measures each beam's pointing error once per
256-sample slot and steers the beam by rewriting the element weights before the
next slot. The die is a 4,280 x 1,070 um strip between the converter interface
(south) and the modem (north). It holds four copies of the hardened quadrant
partition `bf_quadrant`, the top level `cyclades_bf` with six SRAMs, and the
integer PLL `bf_pll` as a black box whose views are written here.

![Routed top level](runs/cyclades_bf_route.png)

## Targets and results

The figures below name the run that gave them; `runs/` holds the records
and `runs/runs.csv` the table of runs. Figures at the slow corner (ss, 1.60 V,
100 C) include 5% OCV derates and the 0.35 ns setup uncertainty; those that
involve the SRAMs rest on their typical-only view, derated 10%, and are estimates.
Flat figures read both levels' final netlists with their extracted parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, cycles between sum triples of one beam | 2 | 2.000 | bench `test=workload` |
| Sum latency, element pins to channel-buffer write | 12 cycles or less | 9 cycles | bench `test=workload` |
| Quadrant setup and hold, modes func and shift | no violation | setup +1.224 ns, hold +0.041 ns | runs/signoff_quadrant.rst, section 5 |
| Quadrant DRC, LVS, antennas, routing | clean | clean | runs/signoff_quadrant.rst, section 5 |
| Quadrant static IR drop | 0.8% | 0.015% (11.73 mW) | runs/signoff_quadrant.rst, section 5 |
| Top setup, routed, ss | no violation | -4.272 ns, 57 endpoints (missed) | runs/signoff_top.rst, section 5 |
| Top hold, routed | no violation | -0.030 ns at ff in func, -1.621 ns at ss in shift (missed) | runs/signoff_top.rst, section 5 |
| Flat setup and hold across both levels | no violation | setup -4.272 ns at ss, hold -0.790 ns at ss in func and -6.141 ns at ss in shift (missed) | `make check-flat-timing` |
| Reset release into every quadrant, flat | timed | recovery and removal met at ss and ff | `make check-flat-timing` |
| Clock insertion, PLL pin to any flop or SRAM clock pin | 6.0 ns or less | 6.530 ns at ss (missed), 3.666 ns at tt, 2.395 ns at ff | `make check-clock-skew` |
| Skew across the quadrants and the top | 0.7 ns or less | 1.756 ns at ss, 1.005 ns at tt (missed), 0.656 ns at ff | `make check-clock-skew` |
| Top static IR drop, VPWR/VGND | 1.2% (top's share of 2%) | 0.570% / 0.581% at 149.9 mW (estimate) | runs/signoff_top.rst, section 5 |
| Top DRC | clean | 82 markers on met1, met2, met4, met5 and via4 (missed; macros inside by their own runs, density not checked) | runs/signoff_top.rst, section 5 |
| Top LVS | clean | one short, VPWR to VGND through net7278 (missed; macros as black boxes) | runs/signoff_top.rst, section 5 |
| Top routing | no marker | 413 markers in the sign-off's check, 128 shorts (missed) | runs/route_top.rst, section 11 |
| Top antennas | clean | 167 nets over (missed) | runs/signoff_top.rst, section 5 |
| Quadrant utilisation | 50% final | 42.0% routed | runs/signoff_quadrant.rst |
| Outline | 4:1 | 4,280 x 1,070 um | flow/cyclades_bf/floorplan.tcl |

## Status

The quadrant `bf_quadrant` is signed off: its full `signoff run` gives SIGNOFF
PASS. The top `cyclades_bf` is not signed off: its full run gives SIGNOFF OPEN,
with routing, antennas, DRC, LVS, slack, clocks and electrical open. Every open item stands in
`signoff/pending` with its figure, and the command gives SIGNOFF PASS only when
every check passes.

Closed:
- Specification, interface, review table, integration notes and PLL views in `doc/`.
- Bit-exact reference model with its own checks (`make model-test`) and the
  bench's cases in `tests/cases/`.
- RTL of both levels; the testbench passes all eleven runs at both levels;
  mutants and coverage pass at both levels and run in CI. Four mutants survive
  and are listed with their reasons (review row W12).
- RTL freeze: the RTL is frozen at commit `b61679a`. Later RTL changes need a
  reason from a report, a review or a failing test.
- The quadrant from RTL to GDS with its own clock tree and its hand-off views,
  SIGNOFF PASS (runs/signoff_quadrant.rst, section 5).
- The top rebuilt from synthesis of the current RTL, placed, clock tree built,
  routed, filled and streamed to GDS; rtl, equiv, gatesim, bench, coverage,
  mutants, crossings, grid, power and IR drop pass on it, and the sign-off's
  figures are recorded in `runs/signoff.csv` (runs/signoff_top.rst,
  section 5).
- Scan shift through every chain of both levels' final netlists, and the
  four-state reset simulation, pass.

Open (each in `signoff/pending`):
- Top routing: global routing ends with 248 tiles over capacity, and detailed
  routing, stopped after 16 iterations, leaves 345 markers. Most lie over the
  quadrants on nets whose guides drop through the quadrant row to the empty
  south strip, the clock spines and the ring trunk among them, although the
  quadrant's abstract blocks met4 over its whole area. The cause is not yet found
  (runs/route_top.rst, sections 9 to 11).
- Top timing and slew: the same detours make setup -4.272 ns at ss and the
  shift-mode hold misses of the ring side, and the antenna rounds did not run
  on the unclean routes (167 nets). The ECO stage was not run on this database
  (runs/eco_top.rst, section 4).
- Clock insertion and skew flat at ss: the detoured spines and the spread of the
  top's local trees (1.50 ns between registers) put insertion at 6.530 ns and
  skew at 1.756 ns (review rows W4 and R10).
- The core clock's port registers spread 0.610 ns from their mean at ss (limit 0.5 ns).
- Top DRC (82 markers) and LVS (one short to the grid), both from the router's
  markers.
- The neighbours' clock phase at the element and sum ports is given in the
  integration notes, and stays to be confirmed on a routed top that meets timing
  (review row S1).

The quadrant's figures come from the scripts and configuration of commit
`fb7184e`, the top's layout and sign-off from those of commit `745bcee`, and the
flat timing figures from `scripts/flat_timing.tcl` of commit `31c5e1e`.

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
| `make finish-top`, `make gds-top` | the top's final database, netlist, SPEF and GDS |
| `make top-views` | the top's LEF abstract and its Liberty at each corner |

## Documents

The specification, the interface, the design review table, the integration
notes and the PLL views are in `doc/`.
