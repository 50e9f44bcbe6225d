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
through the third pass of its ECO stage and the final ECO stage, from a checkout of
commit `85e61e1` whose stages are those of `18a674d` (runs/eco_final_stage.rst, section
4): both levels from their stamped stages, the sign-off command on each, and the
project's own checks on the final layouts.

| Level | Verdict | Record |
|---|---|---|
| `bf_quadrant` | SIGNOFF PASS, 27 checks | runs/eco_final_stage.rst, section 4 |
| `cyclades_bf` | SIGNOFF OPEN, not signed off: 28 checks pass; open: antenna, electrical | runs/eco_final_stage.rst, section 4 |

The top is not signed off. Routing, DRC and LVS are clean, slack passes in both modes at
every corner (setup +0.113 ns at ss, hold and removal +0.032 ns at worst), and so do
clocks (clock slew 117 ps at tt), IR drop (0.77%), power (150.9 mW), crossings,
equivalence, the bench, gate-level simulation, mutants and the rest. Open are one
antenna net (`net25956` on met5 at an SRAM pin buffer, ratio 9,435.8 against 5,755.8)
and one slew pin (`scan_out[0]` at 0.508 ns at ss, limit 0.5 ns). Of the project's own
checks, flat timing misses func setup by 0.113 ns at ss at one endpoint (`elem_slot`
into `u_quad0`'s weight stage clock gate), flat skew is 0.801 ns at ss (limit 0.7 ns),
and `conv_clk` leads its capture registers by 0.214 ns at ss (limit 0.2 ns); flat hold,
insertion, `modem_clk`, scan shift, the four-state reset, the floorplan checks, the
analog drop and the bad-input cases pass. Every miss stands in `signoff/pending` with
its figure and cause.

The layouts come from the fifth rebuild of both levels (runs/rebuild_fifth.rst): the
quadrant from the flow of `6c082b4` and the top up to detailed routing from `6b62764` to
`3486e2e`. The top's ECO stage is that of `44dd0ec` (third pass, runs/eco_fifth_second.rst,
section 8): it twins crowded clock buffers on the routed extraction, adds delay cells for
the shift-mode misses between the core and ring trees, clocks `u_quad0` 0.12 ns and
`u_quad3` 0.2 ns late for `elem_slot`, leads `conv_clk` by 0.15 ns and repairs on the
routing stage's extraction. The final ECO stage (`flow/cyclades_bf/eco_final.tcl`) and
the finish and GDS are those of `18a674d`: in a session of its own, on an extraction of
the ECO's result, it mends the 13 nets within 2% of the slew limit (6 cells sized up, 7
repeaters) and routes every net again from its guide, which leaves the trunk nets none
of the spacing markers that the ECO's antenna rounds had left, then runs the antenna
rounds again (runs/eco_final_stage.rst).

| Figure | `7e5d118`, `make signoff` | Second ECO pass, `make signoff` | Third ECO pass, `make signoff` | Final ECO stage, `make signoff` |
|---|---|---|---|---|
| Routing markers | none | 2 | 8 | none |
| DRC | clean | 2 `m3.2`, 2 `m4.2` | 11 `m3.2` | clean |
| Antennas | 64 nets | 1 net | none | 1 net |
| Slew over 0.5 ns at ss | 150 pins, worst 1.288 ns | 21 pins, worst 0.586 ns | 36 pins, worst 0.586 ns | 1 pin, 0.508 ns |
| Clock slew at tt (150 ps) | pass | 114 ps | 119 ps | 117 ps |
| Setup at ss, func | -0.067 ns (`elem_slot`) | -0.029 ns (`elem_slot`); recovery -0.086 ns | +0.028 ns | +0.113 ns |
| Hold and removal, shift | pass | hold pass; removal -0.0135 ns at ss | pass (+0.035 ns) | pass (+0.032 ns) |
| LVS, IR drop, power | pass, 0.749/0.771%, 150.5 mW | pass, 0.77%, 151.2 mW | pass, 0.77%, 150.9 mW | pass, 0.77%, 150.9 mW |
| Flat insertion, ss | 5.707 ns | 5.187 ns | 5.242 ns | 5.417 ns |
| Flat skew, ss | 1.143 ns | 0.809 ns | 0.814 ns | 0.801 ns |
| Flat setup, func, ss | -0.376 ns | -0.232 ns | -0.198 ns | -0.113 ns |
| `conv_clk` against its registers, ss | +0.075 ns | -0.130 ns | -0.112 ns | -0.214 ns |

Release 1.1 (runs/release_1_1.rst) is the hand-off built by `make handoff` from the
databases of that `make signoff` run at `85e61e1`: `bf_quadrant` SIGNOFF PASS,
`cyclades_bf` SIGNOFF OPEN and not signed off, with the misses above. Release 1.0
(runs/release_1_0.rst, the third rebuild, top SIGNOFF FAIL) came before it.
CI (`.ci/run`, `make test`) passes at commit `f9a66ab`, run from an empty build folder
with an empty HOME (12 min 24 s); the commits after it change the pending list, records
and documents, none of which `make test` runs.

## Targets and results

The top's figures are those of the `make signoff` run on the final ECO stage's layout
(runs/eco_final_stage.rst, section 4), the quadrant's those of its records of the fifth
rebuild and of the same run. Figures at the slow corner (ss, 1.60 V, 100 C)
include 5% OCV derates and the 0.35 ns setup uncertainty; those that involve the
SRAMs rest on their typical-only view, derated 10%. Flat figures read both levels' final netlists with their
extracted parasitics. `runs/runs.csv` is the table of runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, cycles between sum triples of one beam | 2 | 2 | bench `test=workload` |
| Sum latency, element pins to channel-buffer write | 12 cycles or less | 9 cycles | bench `test=workload` |
| Quadrant setup and hold, both modes | no violation | setup +0.022 ns, hold +0.045 ns | runs/rebuild_fifth.rst, section 2; runs/eco_final_stage.rst, section 4 |
| Quadrant DRC, LVS, antennas, routing, clock slew | clean | clean | runs/quadrant_50.rst |
| Quadrant utilisation | 45 to 50% placed, 48 to 52% final | 49.0%, 50.8% | floorplan check |
| Quadrant clock insertion | 1.6 ns share | 1.26 to 1.68 ns at ss, skew 0.42 ns | runs/quadrant_50.rst |
| Top global route | no overflow | 0 | runs/rebuild_fifth.rst, section 5 |
| Top placed setup, ss | +0.5 ns before detailed routing | +0.083 ns (missed) | runs/rebuild_fifth.rst, section 5 |
| Top setup, routed, ss | no violation | +0.113 ns | runs/eco_final_stage.rst, section 4 |
| Top hold and removal, routed | no violation | +0.032 ns (shift, ff) | runs/eco_final_stage.rst, section 4 |
| Top routing, LVS, DRC | clean | clean | runs/eco_final_stage.rst, section 4 |
| Top antennas | clean | 1 net, `net25956` on met5 (missed) | runs/eco_final_stage.rst, section 4 |
| Top slew, 0.5 ns design limit | no violation | 1 pin at ss, `scan_out[0]` 0.508 ns; tt and ff pass (missed) | runs/eco_final_stage.rst, section 4 |
| Top static IR drop, VPWR/VGND | 1.2% | 0.77% at 150.9 mW | sign-off ir, runs/eco_final_stage.rst, section 4 |
| VDDA/VSSA drop from the west pins | 2% | 0.0088% | `make check-analog-ir` |
| Clock insertion, flat | 6.0 ns or less | 5.417 ns ss, 3.032 tt, 1.980 ff | `make check-clock-skew`, runs/eco_final_stage.rst, section 4 |
| Clock skew, flat | 0.7 ns or less | 0.801 ns ss (missed), 0.456 tt, 0.301 ff | `make check-clock-skew`, runs/eco_final_stage.rst, section 4 |
| Forwarded clock phase | within 0.2 ns | `conv_clk` -0.214 ns ss (missed), -0.157 tt, -0.083 ff; `modem_clk` within 0.092 ns | `make check-forwarded-clocks`, runs/eco_final_stage.rst, section 4 |
| Flat setup and hold | no violation | func setup -0.113 ns at ss, one endpoint (missed); hold passes in both modes | `make check-flat-timing`, runs/eco_final_stage.rst, section 4 |
| South strip and clock layers | element bus and `conv_clk` only | pass | `make check-floorplan-top` |
| Outline | at most 4,579,600 um2 | 4,280 x 1,070 um | sign-off goals |

## Open items

The items below are those of the `make signoff` run on the final ECO stage's layout
(runs/eco_final_stage.rst, section 4).

* Slew: `scan_out[0]` reads 0.508 ns at ss (limit 0.5 ns). Its run from a buf_16 to
  the port on the west edge is 1,919 um and turns round the PLL zone; the final ECO
  stage's one repeater halfway leaves it 8 ps over, and a second repeater, or one at
  each third, is the next change.
* Antennas: `net25956` on met5 at `sram_buffer_425/A` (ratio 9,435.8 against 5,755.8),
  the net that the second ECO pass also left over the ratio; the final stage's antenna
  rounds left it in each round.
* `conv_clk`: the final stage routes the whole clock tree again, which moved the mean
  arrival at `conv_clk`'s 292 capture registers 0.174 ns later at ss and the pin 0.072
  ns, so the ECO's 0.15 ns lead now reads 0.214 ns at ss (limit 0.2 ns); tt and ff
  pass. The pad that sets the lead is to be balanced again in the final stage, on its
  own extraction.
* Setup at `elem_slot`: the top's sign-off passes and the flat check misses by 0.113 ns
  at one endpoint, `u_quad0`'s weight stage clock gate enable. The quadrant's Liberty
  view gives the pin a setup arc 0.226 ns shorter than the flat path needs: the view
  carries no OCV on the paths inside the block, so the top's sign-off reads a long path
  into a quadrant about 5% of its inside length optimistic, and the flat check is the
  one that judges it. Inside the quadrant the hold repair puts a delay cell (1.255 ns at
  ss) behind the pin, since the earliest arrival there is 0 ns, and a `nand2_1` with
  1.03 ns of slew drives the clock gate enable (0.694 ns of setup); mending either needs
  a new quadrant layout and with it a new top (review row W14).
* Flat skew at ss: 0.801 ns (limit 0.7) between the late edge of `u_quad3`'s registers
  (with the ECO's offset for `elem_slot`) and the early edge of `u_core_regs`'s; the 5%
  derates alone set the two edges of one register 0.5 ns apart at 5 ns of insertion.
  tt (0.456 ns) and ff (0.301 ns) pass. The offset that helps `elem_slot` costs skew:
  the two misses pull against each other at the top, and both point to the quadrant.
* Trunk nets: the ECO takes the trunk nets' double-width rule off before its antenna
  rounds (with it on, the rounds' global route stopped with `GRT-0183` once), and the
  final stage routes them again at single width, so the final trunk has no
  double-width wire, against the plan's non-default rule (review row R10). The spacing
  markers that the ECO's rounds had left on them (8 on the third pass's layout, which
  the router in the ECO's session did not report) are gone.
* Final ECO stage: its touch-up changes only 13 nets, and yet every net is routed again
  (about 70 minutes at eight threads), since those nets routed alone stalled at 190
  markers on guides from a session with no global route. Its detailed route reported
  two shorts at the PLL zone's east edge that the sign-off's routing check, DRC and LVS
  do not find.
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

It builds both levels from the RTL to GDS, with the ECO stages between routing and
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
