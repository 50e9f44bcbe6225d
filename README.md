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

![Routed top level of release 1.3](runs/cyclades_bf_route.png)

## Status

Cyclades-BF is not signed off. The RTL changed at commit `8a899b4` (the quadrants' both
reset, the acceptance of strobe sets and table writes across a core reset) and the
quadrant gained a port, so both levels are being laid out again from synthesis (the sixth
rebuild, runs/rebuild_sixth.rst), and `make signoff` has not yet run on the result. No
layout of the current RTL has a SIGNOFF PASS. Release 1.3 (runs/release_1_3.rst) and the
figures of the tables below, from `make signoff` at commit `e1e35ae`, are of the RTL
before that change, and that run also missed flat skew at ss (0.748 ns against 0.7 ns).

The state of the sixth rebuild at this commit:

| Level | Reached | Figures |
|---|---|---|
| `bf_quadrant` | final layout, sizing stage and views | SIGNOFF PASS, 27 checks (`make signoff-quadrant` with `--record`, the first step of `make signoff`, at commit `8d5b150`), and `signoff run --release` SIGNOFF PASS, 28 checks, on the same layout: setup +1.176 ns at ss, hold +0.033 ns, clock slew 137 ps at tt, 11.08 mW |
| `cyclades_bf` | ECO stage, antenna rounds | ECO stage's detailed route: 1 marker (met2 spacing at the PLL zone's north-east corner, x 221.4, y 525.4 um), 59 nets over the antenna ratio before its rounds; setup -0.117 ns at ss on its estimate (`elem_slot` into `u_quad0`, 2 endpoints, timed with the quadrant's views from before its sizing stage), hold +0.051 ns; the final ECO stage, finish and the top's sign-off are still to run |

CI (`.ci/run`, `make test`) passes at commit `e9c8e4b`, run from an empty build folder
with an empty HOME (27 min 11 s on six threads, beside a layout run on eight).

The bench's new sequences for the three faults fail on the RTL before `8a899b4` and pass
after it, at `NUM_CMUL` = 4 in the sign-off's bench and at 2 in `make test-bench-cmul2`
(runs/rebuild_sixth.rst, section 1). The PLL keep-out check now judges every wire, via and
patch against the zone and fails on its two bad cases. Run by hand on the rebuild's routing
stage database, it passes (857,652 wire shapes of 63,433 nets judged); its run on the final
layout in `make signoff` is still to come.

## Targets and results

The quadrant's figures are those of the sixth rebuild and its sign-off at `8d5b150`
(runs/rebuild_sixth.rst), on the current RTL. The top's and the flat figures are those of
the `make signoff` run at `e1e35ae` on release 1.3's layouts (runs/sized_quadrant.rst,
section 6), of the RTL before `8a899b4`, until the rebuild's top has been through it. Figures at the slow
corner (ss, 1.60 V, 100 C) include 5% OCV derates and the 0.35 ns setup uncertainty;
those that involve the SRAMs rest on their typical-only view, derated 10%. Flat figures
read both levels' final netlists with their extracted parasitics. `runs/runs.csv` is the
table of runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, cycles between sum triples of one beam | 2 | 2 | bench `test=workload` |
| Sum latency, element pins to channel-buffer write | 12 cycles or less | 9 cycles | bench `test=workload` |
| Quadrant setup and hold, both modes | no violation | setup +1.176 ns, hold +0.033 ns | runs/rebuild_sixth.rst, section 4 |
| Quadrant DRC, LVS, antennas, routing, clock slew | clean | clean (clock slew 137 ps at tt) | runs/rebuild_sixth.rst, section 4 |
| Quadrant utilisation | 45 to 50% placed, 48 to 52% final | 49.0%, 50.8% | stage reports of the sixth rebuild |
| Quadrant clock insertion | 1.6 ns share | 1.26 to 1.68 ns at ss, skew 0.42 ns (fifth rebuild) | runs/quadrant_50.rst |
| Top global route | no overflow | 0 | runs/rebuild_fifth.rst, section 5 |
| Top placed setup, ss | +0.5 ns before detailed routing | +0.083 ns (missed) | runs/rebuild_fifth.rst, section 5 |
| Top setup, routed, ss | no violation | +0.533 ns | runs/sized_quadrant.rst, section 6 |
| Top hold and removal, routed | no violation | +0.033 ns (shift, ff) | runs/sized_quadrant.rst, section 6 |
| Top routing, LVS, DRC | clean | clean | runs/sized_quadrant.rst, section 6 |
| Top antennas | clean | clean | runs/sized_quadrant.rst, section 6 |
| Top slew, 0.5 ns design limit | no violation | no violation | runs/sized_quadrant.rst, section 6 |
| Top static IR drop, VPWR/VGND | 1.2% | 0.77% at 151.0 mW | sign-off ir, runs/sized_quadrant.rst, section 6 |
| VDDA/VSSA drop from the west pins | 2% | 0.0088% | `make check-analog-ir` |
| Clock insertion, flat | 6.0 ns or less | 5.349 ns ss, 3.009 tt, 1.966 ff | `make check-clock-skew`, runs/sized_quadrant.rst, section 6 |
| Clock skew, flat | 0.7 ns or less | 0.748 ns ss (missed), 0.441 tt, 0.294 ff | `make check-clock-skew`, runs/sized_quadrant.rst, section 6 |
| Forwarded clock phase | within 0.2 ns | `conv_clk` -0.110 ns ss, -0.097 tt, -0.047 ff; `modem_clk` within 0.093 ns | `make check-forwarded-clocks`, runs/sized_quadrant.rst, section 6 |
| Flat setup and hold | no violation | func setup +0.532 ns at ss; hold passes in both modes (+0.031 ns, shift, ff) | `make check-flat-timing`, runs/sized_quadrant.rst, section 6 |
| South strip and clock layers | element bus and `conv_clk` only | pass | `make check-floorplan-top` |
| Outline | at most 4,579,600 um2 | 4,280 x 1,070 um | sign-off goals |

## Open items

* The sixth rebuild's layouts have not been through `make signoff`, so no figure of the
  current RTL's layout is signed off, and the tables above are of release 1.3.
* Flat skew at ss missed on release 1.3 (0.748 ns, limit 0.7; tt 0.441 and ff 0.294 ns
  pass), between the late edge of `u_chbuf0`'s read data registers and the early edge of
  `u_crossbar`'s. The final ECO stage now carries the masters-only clock balance by
  extremes (`flow/cyclades_bf/eco_skew.tcl`), which passed it on the release 1.3 layout
  (0.640 ns at ss) in a run whose top failed electrical on one `buf_2` net
  (runs/clock_skew_balance.rst, sections 6 and 7); the stage now sizes such buffers before
  its route. Both are untried on the rebuild's layout.
* Slew at the top passes, but narrowly by construction: each run of the final ECO stage
  routes every net again, and its first five runs each left a few nets over the limit
  that its extraction had read under it (runs/sized_quadrant.rst, section 3).
* Trunk nets: the ECO takes the trunk nets' double-width rule off before its antenna
  rounds (with it on, the rounds' global route stopped with `GRT-0183` once), and the
  final stage routes them again at single width, so the final trunk has no
  double-width wire, against the plan's non-default rule (review row R10).
* The tree stage places the trunk's first buffer beside the mux on the trunk's line,
  which crosses the PLL zone; the ECO moves both to the zone's east edge.
* The placed setup is under the +0.5 ns set before detailed routing, on `elem_valid` and
  `elem_slot` into the outer quadrants (-0.416 ns at ss with ideal clocks on the sixth
  rebuild, -0.055 ns after global routing); the ECO stage has closed these paths on
  earlier rebuilds.
* The quadrant's sizing stage comes after the layout from which the top's stages took
  the quadrant's views: the top's placement, tree, routing and ECO stages timed the
  quadrant before it, and its sign-off, flat checks and GDS take the quadrant after it,
  whose abstract is the same (checked in `make signoff`).
* The table write path now takes the table reset while the engine's read flag, which
  holds a write back, takes the core reset. A core reset asserted within a setup window of
  a core edge can therefore reach the table port registers asynchronously (a reset-domain
  crossing, which the sign-off's crossing check does not judge), which could lose that
  write or perform it twice. Reasoned, not simulated (review row W15).
* The bench's `table_reset` trials time the `TABLE_DATA` write against the engine's reads
  with a lead measured once on the current RTL (41 cycles); a change of the ring or link
  latency could move the write out of the read window, and those trials would then pass
  without the fault's window. Its scoreboard for the three new sequences covers gradient
  0 and the settings' reset values only.
* The specification's quadrant IR drop (section 12) was measured on an earlier, taller
  quadrant outline.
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
at both levels, the bench at `NUM_CMUL` = 2 (`make test-bench-cmul2`), the quadrant's flow
through placement with the floorplan check (45 to 50% placed) and its bad-input cases, the scan-shift and four-state reset checks, and
`signoff run --early` on every level.

The full sign-off, which takes hours and runs outside CI, is

    make signoff

It builds both levels from the RTL to GDS, with the ECO stages between routing and
finish at the top, runs `signoff run` in full on the quadrant and then on the top,
and runs the project's own checks on the final layouts: flat timing, clock insertion
and skew, and the forwarded clocks' phase across both levels, scan shift through
every chain, the four-state reset simulation, the floorplan checks (the quadrant's
48 to 52% final window, the top's south strip, clock layers and PLL keep-out, and the
keep-out's bad cases), the analog supply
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
| `make eco-quadrant`, `make finish-quadrant-eco`, `make quadrant-eco-views` | the quadrant's sizing stage, its final database and GDS, and its abstract and Liberty |
| `make check-quadrant-eco-abstract` | the sized quadrant's abstract against the one that the top was laid out with |
| `make finish-top`, `make gds-top` | the top's final database, netlist, SPEF and GDS |
| `make top-views` | the top's LEF abstract and its Liberty at each corner |

## Documents

The specification, the interface, the design review table, the integration notes,
the quadrant's port budgets and the PLL views are in `doc/`.
