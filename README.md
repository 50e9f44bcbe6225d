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

![Routed top level of the seventh rebuild](runs/cyclades_bf_route.png)

## Status

Cyclades-BF is not signed off. One `make signoff` with `--record` on the seventh
rebuild's layouts, at commit `e922093`, gave SIGNOFF PASS for the quadrant (27 checks)
and for the top (30 checks), and every project check that it runs passed but one: `make
check-clock-skew` reads 0.852 ns of flat skew at ss, over the 0.7 ns limit and over the
0.748 ns of release 1.3, so `make signoff` fails. The latest registers are
`u_chbuf1`'s read data registers (5.391 ns at ss), behind the two clock repeaters that
the slew stage put on their branches to meet the slew limit; on the same layout before
those repeaters the check passed with 0.688 ns, and the top failed sign-off on slew at
those two clock nets and on one antenna (runs/rebuild_seventh.rst, sections 5 to 7).
The miss stands in `signoff/pending`. The quadrant's layout is that of the sixth
rebuild; the top was laid out again from placement. Release 1.3 (runs/release_1_3.rst)
is of the RTL before commit `8a899b4`.

Since that layout, the slew stage feeds each clock repeater from the slow net's
driver's input net, so that the far registers keep their stage count (commit
`9ea3a87`), and the ECO stage takes the trunk nets' double-width rule off before its
repair, whose global route stopped with `GRT-0183` without that (commit `3f4d986`). No
layout with these changes has finished, and `make signoff` has not run on one: a
rebuild from an empty folder had reached the final ECO stage's antenna rounds when
this README was written, with routing markers at the PLL zone's corner left by each of
its routes (runs/rebuild_seventh.rst, section 9). The figures below are
therefore those of the last finished layout, of commit `e922093`.

| Level | Sign-off | Figures |
|---|---|---|
| `bf_quadrant` | SIGNOFF PASS, 27 checks (`make signoff` with `--record` at `e922093`) | setup +1.176 ns at ss, hold +0.033 ns, clock slew 137 ps at tt, 11.08 mW |
| `cyclades_bf` | SIGNOFF PASS, 30 checks (the same run) | setup +0.140 ns at ss, hold +0.065 ns, clock slew 103 ps at tt, 151.7 mW, IR drop 0.77% |

CI (`.ci/run`, `make test`) passes at commit `9ea3a87`, run from an empty build folder
with an empty HOME (15 min 56 s on six threads).

The bench's sequences for the three faults mended at `8a899b4` fail on the RTL before it
and pass after it, at `NUM_CMUL` = 4 in the sign-off's bench and at 2 in `make
test-bench-cmul2` (runs/rebuild_sixth.rst, section 1). The PLL keep-out check judges
every wire, via and patch against the zone, fails on its two bad cases, and passes on
the top's final layout in `make signoff` (850,896 wire shapes of 63,739 nets judged; review row R5).

## Targets and results

Figures are those of the steps of `make signoff` at `e922093` on the seventh rebuild's
layouts (runs/rebuild_seventh.rst, section 7), except where a row names another run.
Figures at the slow corner (ss, 1.60 V, 100 C) include 5% OCV derates and the 0.35 ns
setup uncertainty; those that involve the SRAMs rest on their typical-only view, derated
10%. Flat figures read both levels' final netlists with their extracted parasitics.
`runs/runs.csv` is the table of runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, cycles between sum triples of one beam | 2 | 2 | bench `test=workload` |
| Sum latency, element pins to channel-buffer write | 12 cycles or less | 9 cycles | bench `test=workload` |
| Quadrant setup and hold, both modes | no violation | setup +1.176 ns, hold +0.033 ns | `make signoff-quadrant` |
| Quadrant DRC, LVS, antennas, routing, clock slew | clean | clean (clock slew 137 ps at tt) | `make signoff-quadrant` |
| Quadrant utilisation | 45 to 50% placed, 48 to 52% final | 49.0%, 50.8% | `make check-floorplan-quadrant check-floorplan-quadrant-final` |
| Quadrant clock insertion | 1.6 ns share | 1.26 to 1.68 ns at ss, skew 0.42 ns (fifth rebuild) | runs/quadrant_50.rst |
| Top global route | no overflow | 0 | runs/rebuild_seventh.rst, section 2 |
| Top placed setup, ss | +0.5 ns before detailed routing | +0.513 ns (-0.066 ns after global routing) | runs/rebuild_seventh.rst, section 2 |
| Top setup, routed, ss | no violation | +0.140 ns | `make signoff-top` |
| Top hold and removal, routed, both modes | no violation | +0.065 ns | `make signoff-top` |
| Top routing, LVS, DRC | clean | clean | `make signoff-top` |
| Top antennas | clean | clean | `make signoff-top` |
| Top slew, 0.5 ns design limit | no violation | none over, both modes, every corner | `make signoff-top` |
| Top clock slew, tt | 150 ps | 103 ps | `make signoff-top` |
| Top static IR drop, VPWR/VGND | 1.2% | 0.77% at 151.7 mW | `make signoff-top` |
| VDDA/VSSA drop from the west pins | 2% | 0.0088% | `make check-analog-ir` |
| Clock insertion, flat | 6.0 ns or less | 5.391 ns ss, 3.027 tt, 1.967 ff | `make check-clock-skew` |
| Clock skew, flat | 0.7 ns or less | 0.852 ns ss (missed), 0.505 tt, 0.323 ff | `make check-clock-skew` |
| Forwarded clock phase | within 0.2 ns | `conv_clk` -0.105 ns ss, -0.092 tt, -0.040 ff; `modem_clk` -0.130, -0.100, -0.075 ns | `make check-forwarded-clocks` |
| Flat setup and hold | no violation | func setup +0.140 ns at ss, func hold +0.058 ns at ff; shift hold +0.039 ns at ff | `make check-flat-timing` |
| South strip, clock layers and PLL keep-out | element bus and `conv_clk` only; 20 um keep-out | pass | `make check-floorplan-top` |
| Outline | at most 4,579,600 um2 | 4,280 x 1,070 um | sign-off goals |

## Open items

* Flat skew (`make check-clock-skew`, missed): 0.852 ns at ss between `u_chbuf1`'s read
  data registers (late, 5.391 ns) and `u_quad1`'s shadow weight registers (early). Those
  registers hang on two far leaves that the slew stage's clock repeaters
  (`clock_slew_eco_0` and `_1`) now drive, one buffer stage later than before; without
  the repeaters the skew read 0.688 ns, and their two clock nets broke the slew limit
  (0.610 ns at ss). The top's earliest registers also lie under the final ECO stage's
  balance window (4.461 ns at ss on its estimate, floor 4.497 ns): five leaves of one
  twin under `clock_tap_0` hold each other there, and a trial of them together on one
  master did worse (runs/rebuild_seventh.rst, sections 4 and 7). One repeater for both
  far leaves, fed from the two nets' common parent so that the stage count stays, was
  tried on that layout and not kept: its route left a marker at the PLL zone's corner
  (section 8). The slew stage now builds that form, with the marker stage's take-up
  attempts after its route (`9ea3a87`); it has not yet run on a layout.
* Two upper clock nets of `clock_tap_4`'s branch each reach one far leaf beside
  `u_chbuf1`'s read data registers through about 1,240 um of guides round the SRAM; the
  slew stage puts a `clkbuf_16` repeater in the channel on each (`clock_slew_eco_0` and
  `_1`). The tree stage's clustering put each far leaf on a driver beside the near leaves.
* PLL zone corner. The rows above the PLL zone and beside it meet the zone's
  obstructions at its north-east corner, where the sixth rebuild's routes reported up to
  11 markers; the seventh rebuild's detailed routes reported none, but its rebuild from
  an empty folder, whose global route differs, left 19 there after detailed routing and
  2 after the ECO stage's route and 7 after the final ECO stage's (runs/rebuild_seventh.rst, section 9). The floorplan
  leaves cells flush with the corner; a margin there is untried.
* Global routing of the top does not repeat exactly: the rebuild from an empty folder
  on the same eight threads matched the first build through the tree stage and then
  read -0.051 ns against -0.066 ns at ss and 95,355 cells against 95,290.
* Trunk nets: the ECO takes the trunk nets' double-width rule off before its repair
  (with it on, the rounds' global route stopped with `GRT-0183` once, and the repair's
  global route once more on the rebuild from an empty folder), and the
  final stage routes them again at single width, so the final trunk has no
  double-width wire, against the plan's non-default rule (review row R10).
* The tree stage places the trunk's first buffer beside the mux on the trunk's line,
  which crosses the PLL zone; the ECO moves both to the zone's east edge.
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
