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
| Quadrant setup and hold, modes func and shift | no violation | setup +1.027 ns, hold +0.026 ns | runs/signoff_quadrant.rst |
| Quadrant DRC, LVS, antennas, routing | clean | clean | runs/signoff_quadrant.rst |
| Quadrant static IR drop | 0.8% | 0.017% (11.76 mW) | runs/signoff_quadrant.rst |
| Top setup, routed, ss | no violation | -2.448 ns, 65 endpoints (missed) | runs/signoff_top.rst |
| Top hold, routed | no violation | -0.117 ns at tt in func, -2.088 ns at ss in shift (missed) | runs/signoff_top.rst |
| Flat setup and hold across both levels | no violation | setup -4.721 ns at ss, hold -3.952 ns at ss (missed) | `make check-flat-timing` |
| Reset release into every quadrant, flat | timed | recovery and removal met at ss and ff | `make check-flat-timing` |
| Clock insertion, PLL pin to any flop or SRAM clock pin | 6.0 ns or less | 7.508 ns at ss (missed), 4.194 ns at tt, 2.681 ns at ff | `make check-clock-skew` |
| Skew across the quadrants and the top | 0.7 ns or less | 1.697 ns at ss, 0.948 ns at tt (missed), 0.572 ns at ff | `make check-clock-skew` |
| Top static IR drop, VPWR/VGND | 1.2% (top's share of 2%) | 2.02% / 2.60% at 147.6 mW (missed, estimate) | runs/signoff_top.rst |
| Top DRC | clean | clean (macros inside by their own runs; density not checked) | runs/signoff_top.rst |
| Top LVS | clean | clean, macros as black boxes | runs/signoff_top.rst |
| Top antennas | clean | 213 nets over (missed) | runs/signoff_top.rst |
| Quadrant utilisation | 50% final | 42.2% routed | runs/signoff_quadrant.rst |
| Outline | 4:1 | 4,280 x 1,070 um | flow/cyclades_bf/floorplan.tcl |

## Status

The quadrant `bf_quadrant` is signed off: its full `signoff run` gives SIGNOFF
PASS. The top `cyclades_bf` is not signed off. Every open item stands in
`signoff/pending` with its figure, and the command gives SIGNOFF PASS only when
every check passes.

Closed:
- Specification, interface, review table, integration notes and PLL views in `doc/`.
- Bit-exact reference model with its own checks (`make model-test`) and the
  bench's cases in `tests/cases/`.
- RTL of both levels; the testbench passes all eleven runs at both levels;
  mutants and coverage pass at both levels and run in CI.
- RTL freeze: the RTL is frozen at commit `b61679a`. Later RTL changes need a
  reason from a report, a review or a failing test.
- The quadrant from RTL to GDS with its hand-off views, SIGNOFF PASS
  (runs/signoff_quadrant.rst); its placement rebuilt from the current scripts
  came out identical.
- The top placed, clock tree built, globally and detail routed with no router
  marker, filled and streamed to GDS; DRC and LVS clean, crossings listed and passing
  (runs/route_top.rst, runs/signoff_top.rst).
- Scan shift through every chain of both levels' final netlists, and the
  four-state reset simulation, pass.

Open (each in `signoff/pending`):
- The routed top was built from a netlist synthesised before the channel
  buffer's last RTL change, so `rtl` and `gatesim` (test=stalls) fail on it. A
  rebuild of the top from synthesis was started and had not finished.
- Top timing: setup -2.448 ns on nets that the router takes far around the band,
  hold in shift on the ring handshake synchronisers, and the data-path slew limit;
  the ECO stage on the routed database stops in the resizer (runs/eco_top.rst).
- Top antennas: 213 nets after detailed routing; both repairs after detailed
  routing stopped before a database was written.
- Clock insertion and skew flat at ss: the routed trunk is slower than its
  placement estimate (runs/eco_top.rst, section 1), and the quadrant's own tree
  takes 2.2 to 2.7 ns against the plan's 1.5 ns share (review row W4).
- Top static IR drop over its 1.2% share.
- The neighbours' clock phase at the element and sum ports is given in the
  integration notes from the routed top, and stays to be confirmed on a routed top
  that meets timing (review row S1).

Figures from the layouts and sign-off runs made with the scripts and
configuration of commit `5d9ba00` (the top's DRC result is recorded at
`d0a8d82`). The rebuild of the top from the current RTL had reached global
routing when these figures were committed (runs/signoff_top.rst, section 4).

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
