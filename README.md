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

![Routed top level of the sixth rebuild](runs/cyclades_bf_route.png)

## Status

Cyclades-BF is not signed off. Both levels of the current RTL have been laid out again
from synthesis (the sixth rebuild, runs/rebuild_sixth.rst), and every step of `make
signoff` has run on the result, each as its own make target: the quadrant's at commit
`90422db` and the top's at `50a2a6e`, which changes only the top's stages. The quadrant
has SIGNOFF PASS, the top has SIGNOFF FAIL.
The top misses three of the sign-off's checks and two of the project's own:

* electrical: slew over 0.5 ns at ss (164 pins) and tt (45 pins), 152 of them on four
  nets on which the final ECO stage's antenna round put 33 to 44 diodes each behind a
  `buf_8` repeater (0.862 ns at ss);
* slack: hold in mode shift, -0.048 ns at ff on 17 endpoints and -0.019 ns at tt on 1,
  all on the command link's payload to core data registers, a crossing whose hold the
  flow does not repair since it is false in mode func;
* clocks: one register's clock pin at 185 ps at tt (limit 150 ps), hanging with no leaf
  buffer on a tree net of the ECO stage;
* `make check-clock-skew`: flat skew 1.035 ns at ss (limit 0.7 ns; tt and ff pass), whose
  earliest registers hang the same way on the ECO stage's tree nets;
* `make check-flat-timing`: the same shift-mode hold paths at ff.

The DRC, LVS, antenna, routing, IR, power, equivalence, crossings, gate-level and bench
checks of the top pass, as do every other project check, the PLL keep-out check among
them. Each miss stands in `signoff/pending` with its cause, and none has been mended.
With those rows the top's three failed checks read OPEN (`signoff run --only
slack,clocks,electrical` on the same layout), so a whole run of the top now ends SIGNOFF
OPEN, which is not signed off, and `make signoff` still fails on the two project checks.
Release 1.3 (runs/release_1_3.rst) is of the RTL before commit `8a899b4`.

| Level | Sign-off | Figures |
|---|---|---|
| `bf_quadrant` | SIGNOFF PASS, 27 checks (`make signoff-quadrant` with `--record`); `signoff run --release` SIGNOFF PASS, 28 checks, on the same layout at `c378d8f` | setup +1.176 ns at ss, hold +0.033 ns, clock slew 137 ps at tt, 11.08 mW |
| `cyclades_bf` | SIGNOFF FAIL, 27 checks passed; electrical, slack and clocks failed (`make signoff-top` with `--record`) | setup +0.220 ns at ss, hold -0.048 ns (shift, ff; func +0.059 ns), clock slew 185 ps at tt, 151.7 mW, IR drop 0.77% |

CI (`.ci/run`, `make test`) passes at commit `72be788`, run from an empty build folder
with an empty HOME (18 min 28 s on six threads).

The bench's sequences for the three faults mended at `8a899b4` fail on the RTL before it
and pass after it, at `NUM_CMUL` = 4 in the sign-off's bench and at 2 in `make
test-bench-cmul2` (runs/rebuild_sixth.rst, section 1). The PLL keep-out check judges
every wire, via and patch against the zone, fails on its two bad cases, and passes on
the top's final layout in `make signoff` (852,057 wire shapes of 63,634 nets judged;
review row R5).

## Targets and results

Figures are those of the steps of `make signoff` on the sixth rebuild's layouts
(runs/rebuild_sixth.rst, section 8), except where a row names another run. Figures at the
slow corner (ss, 1.60 V, 100 C) include 5% OCV derates and the 0.35 ns setup
uncertainty; those that involve the SRAMs rest on their typical-only view, derated 10%.
Flat figures read both levels' final netlists with their extracted parasitics.
`runs/runs.csv` is the table of runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, cycles between sum triples of one beam | 2 | 2 | bench `test=workload` |
| Sum latency, element pins to channel-buffer write | 12 cycles or less | 9 cycles | bench `test=workload` |
| Quadrant setup and hold, both modes | no violation | setup +1.176 ns, hold +0.033 ns | `make signoff-quadrant` |
| Quadrant DRC, LVS, antennas, routing, clock slew | clean | clean (clock slew 137 ps at tt) | `make signoff-quadrant` |
| Quadrant utilisation | 45 to 50% placed, 48 to 52% final | 49.0%, 50.8% | `make check-floorplan-quadrant check-floorplan-quadrant-final` |
| Quadrant clock insertion | 1.6 ns share | 1.26 to 1.68 ns at ss, skew 0.42 ns (fifth rebuild) | runs/quadrant_50.rst |
| Top global route | no overflow | 0 | runs/rebuild_sixth.rst, section 7 |
| Top placed setup, ss | +0.5 ns before detailed routing | -0.416 ns (missed; -0.055 ns after global routing) | runs/rebuild_sixth.rst, section 3 |
| Top setup, routed, ss | no violation | +0.220 ns | `make signoff-top` |
| Top hold and removal, routed | no violation | -0.048 ns (missed: shift, ff, 17 endpoints); func +0.059 ns at ff | `make signoff-top` |
| Top routing, LVS, DRC | clean | clean | `make signoff-top` |
| Top antennas | clean | clean | `make signoff-top` |
| Top slew, 0.5 ns design limit | no violation | 164 pins over at ss, 0.862 ns worst (missed) | `make signoff-top` |
| Top clock slew, tt | 150 ps | 185 ps, one register (missed) | `make signoff-top` |
| Top static IR drop, VPWR/VGND | 1.2% | 0.77% at 151.7 mW | `make signoff-top` |
| VDDA/VSSA drop from the west pins | 2% | 0.0088% | `make check-analog-ir` |
| Clock insertion, flat | 6.0 ns or less | 5.300 ns ss, 2.960 tt, 1.936 ff | `make check-clock-skew` |
| Clock skew, flat | 0.7 ns or less | 1.035 ns ss (missed), 0.559 tt, 0.366 ff | `make check-clock-skew` |
| Forwarded clock phase | within 0.2 ns | `conv_clk` -0.180 ns ss, -0.135 tt, -0.066 ff; `modem_clk` within 0.032 ns | `make check-forwarded-clocks` |
| Flat setup and hold | no violation | func setup +0.218 ns at ss, func hold +0.058 ns at ff; shift hold -0.046 ns at ff (missed) | `make check-flat-timing` |
| South strip, clock layers and PLL keep-out | element bus and `conv_clk` only; 20 um keep-out | pass | `make check-floorplan-top` |
| Outline | at most 4,579,600 um2 | 4,280 x 1,070 um | sign-off goals |

## Open items

* Top slew (sign-off electrical, missed). The final ECO stage puts a `buf_8` repeater
  beside the driver of a long net and then, in its antenna round, diodes on the same
  net: four such nets carry 33 to 44 diodes each and reach 0.862 ns at ss. The round
  judges markers, antennas and open trunk nets, not slew. The address pins of
  `u_steer1`'s SRAM and four logic nets are over as well. Not mended.
* Shift-mode hold (sign-off slack and `make check-flat-timing`, missed). The command
  link's `core_data` registers take `payload_data` across the ring-to-core crossing,
  whose hold is false in mode func; in mode shift both run on `scan_clk`, and 17 paths
  miss by up to 0.048 ns at ff. The ECO stage puts delay cells in front of the status
  link's `ring_value` pins for this reason, but not in front of these. Not mended.
* Clock slew and flat skew (sign-off clocks, `make check-clock-skew`, missed). Two of the
  top's registers, `u_chbuf1/read_data1[1]` and `u_track/u_detector/power_bytes[68]`,
  hang with no leaf buffer on the ECO stage's twin nets (`clock_twin_eco_5_net`,
  `clock_twin_eco_3_net`), as they already hung on the tree stage's upper nets beside
  its leaf buffers: the first's clock pin is at 185 ps at tt, and both are the
  earliest of the die, one buffer stage early (4.179 and 4.028 ns at ss against the
  quadrants' latest 5.300 ns; skew 1.035 ns). Without them the next earliest top
  registers (4.343 ns) would still leave about 0.76 ns. The final ECO stage's balance
  (`flow/cyclades_bf/eco_skew.tcl`), held to keep setup at its figure before the
  balance (-0.215 ns on its estimate), lifted none of them into its window. Not mended.
* PLL zone corner. The routing, ECO and final ECO stages' detailed routes reported 0 to
  11 markers at the zone's north-east corner, where the rows above the zone and beside
  it meet the zone's obstructions; the marker stage (`flow/cyclades_bf/eco_markers.tcl`)
  found 2 of the final ECO stage's 11 in a session of its own and ended with none and no
  wire changed, and the sign-off's DRC and routing checks pass. The floorplan leaves
  cells flush with the corner; a margin there is untried.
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
