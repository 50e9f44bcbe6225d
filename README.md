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

The latest full run is one `make signoff` at commit `7e5d118` (runs/eco_top_fourth.rst,
section 5): both levels from their stamped stages, the sign-off command on each, and the
project's own checks on the final layouts.

| Level | Verdict | Record |
|---|---|---|
| `bf_quadrant` | SIGNOFF PASS, 27 checks | runs/eco_top_fourth.rst, section 5 |
| `cyclades_bf` | SIGNOFF FAIL, 26 checks passed; routing failed only on a stale pending row, and passes when run again with the pending list up to date | runs/eco_top_fourth.rst, section 5 |

The top is not signed off. Its routing check passes (no marker, open or short) and
failed in that run only on its pending row, which no longer had a miss under it; run
again with the row taken out (`signoff run --only routing,antenna,slack,electrical`),
routing passes. Three checks stay open: antennas (64 nets),
slack (setup -0.067 ns at ss on `elem_slot` into `u_quad0`, one endpoint) and electrical
(150 pins over 0.5 ns of slew at ss, 4 at tt, 3 at ff). DRC, LVS, clocks, IR drop and
power pass; hold and removal pass in both modes at every corner. Two of the project's
own checks miss: flat skew at ss (1.143 ns) and flat timing (func setup -0.376 ns at ss on
`elem_slot`, shift hold -0.082 ns at ff inside the quadrants). The forwarded clock check
now passes at every corner. Every miss stands in `signoff/pending` with its figure and
cause.

This layout is the fourth rebuild of the top (runs/route_top_fourth.rst) with the second
pass of its ECO (runs/eco_top_fourth.rst, section 5): the ECO routes every signal net
again from its guide, moves the core clock mux two rows above the trunk's first buffer
and feeds its select from north of the PLL zone, balances the tree and `conv_clk` on
extracted parasitics in both modes, repairs slew, setup and hold, adds a repeater on
`elem_slot`'s two long runs and draws `ref_clk` on met2. Its placed setup (+0.080 ns)
was below the +0.5 ns gate set for detailed routing, recorded as a deviation. Release
1.0 (runs/release_1_0.rst, the third rebuild, top SIGNOFF FAIL with 8 open trunk nets)
stays the last tagged release; no hand-off was built from this run.

A fifth rebuild of both levels followed, with the flow of commits `53d4259` to `663ad07`
(runs/rebuild_fifth.rst). It changes the quadrant's `elem_slot` and `elem_valid` budget
(5.5 ns, derived from their shared die pin), puts a delay cell in front of each of the
quadrant's mute-link synchronisers, rebuilds the top's tree stage (a 1.1 mm trunk step,
node buffers at the inner spine nodes, twins for crowded clock buffers) and moves the
trunk's first buffer to the PLL zone's east edge in the ECO. Its quadrant is signed off
(SIGNOFF PASS, 26 checks, setup +0.022 ns, hold +0.045 ns; `runs/signoff.csv` holds its
figures). Its top was routed and put through the ECO, and then checked by nine of the
sign-off command's checks (`signoff run --only routing,antenna,slack,electrical,clocks`
and `--only lvs,drc,ir,power`) and by the project's flat checks; the full `make signoff`
has not run on it.

| Figure | `7e5d118`, `make signoff` | Fifth rebuild, partial checks |
|---|---|---|
| Antennas | 64 nets | 1 net |
| Slew over 0.5 ns at ss | 150 pins, worst 1.288 ns | 27 pins, worst 0.586 ns |
| Setup at ss, func | -0.067 ns (`elem_slot`) | -0.066 ns (`elem_slot`) |
| Hold and removal, shift | pass | hold -0.086 ns, removal -0.444 ns at ss (missed) |
| Routing markers | none | 13 met3 spacing markers on two trunk nets (missed) |
| DRC | clean | 14 `m3.2` markers at the same places (missed) |
| LVS, IR drop, power | pass, 0.749/0.771%, 150.5 mW | pass, 0.741/0.764%, 150.7 mW |
| Clock slew at tt (150 ps) | pass | 164 ps on one pin (missed) |
| Flat insertion, ss | 5.707 ns | 5.205 ns |
| Flat skew, ss | 1.143 ns | 0.799 ns (missed) |
| Forwarded clocks | pass, up to +0.125 ns | pass, -0.046 to -0.107 ns |
| Flat setup, func, ss | -0.376 ns | -0.291 ns |

`signoff/pending` lists the fifth rebuild's misses, each with its figure and cause. The
targets table below keeps the figures of the last full run, `7e5d118`.

In the `7e5d118` run the quadrant's layout came from the flow of commit `f75bc5b` and the
top's from commits `4aba59c` to `18f71d4` up to detailed routing
(runs/route_top_fourth.rst) and `7e5d118` for the ECO, finish and GDS. The fifth
rebuild's layouts come from the flow of `6c082b4` (quadrant), `6b62764` to `3486e2e`
(top up to detailed routing) and `663ad07` (ECO, finish and GDS), which is the flow at
the head of the repository; its partial checks ran with the sign-off configuration of
that commit, and the pending list describes its misses.
CI (`.ci/run`, `make test`) passes at commit `d1996aa`, run from an empty build folder
with an empty HOME (16 min 36 s); the commits after it change records only.

## Targets and results

The top's figures are those of the `make signoff` run at commit `7e5d118`, the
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
| Top setup, routed, ss | no violation | -0.067 ns, 1 endpoint, `elem_slot` (missed) | runs/eco_top_fourth.rst, section 5 |
| Top hold and removal, routed | no violation | +0.012 ns at worst, both modes, every corner | runs/eco_top_fourth.rst, section 5 |
| Top routing, LVS, DRC | clean | clean | runs/eco_top_fourth.rst, section 5 |
| Top antennas | clean | 64 nets (missed) | runs/eco_top_fourth.rst, section 5 |
| Top slew, 0.5 ns design limit | no violation | 150 pins at ss, 4 at tt, 3 at ff (missed) | runs/eco_top_fourth.rst, section 5 |
| Top static IR drop, VPWR/VGND | 1.2% | 0.749% VPWR, 0.771% VGND at 150.5 mW | sign-off ir, runs/eco_top_fourth.rst, section 5 |
| VDDA/VSSA drop from the west pins | 2% | 0.0088% | `make check-analog-ir` |
| Clock insertion, flat | 6.0 ns or less | 5.707 ns ss, 3.152 tt, 2.046 ff | `make check-clock-skew` |
| Clock skew, flat | 0.7 ns or less | 1.143 ns ss (missed), 0.623 tt, 0.394 ff | `make check-clock-skew` |
| Forwarded clock phase | within 0.2 ns | `conv_clk` +0.075 ns ss, +0.125 tt, +0.101 ff; `modem_clk` within 0.075 ns | `make check-forwarded-clocks` |
| Flat setup and hold | no violation | func setup -0.376 ns at ss; shift hold -0.082 ns at ff (missed) | `make check-flat-timing` |
| South strip and clock layers | element bus and `conv_clk` only | pass | `make check-floorplan-top` |
| Outline | at most 4,579,600 um2 | 4,280 x 1,070 um | sign-off goals |

## Open items

The items below are those of the fifth rebuild's layout (runs/rebuild_fifth.rst,
sections 7 and 8).

* Trunk nets in the antenna rounds: the ECO takes the trunk nets' double-width rule off
  before its antenna rounds (with it on, the rounds' global route stopped with
  `GRT-0183` once, and in a trial the detailed route cut five trunk nets), so the rounds
  route them again at single width. On the fifth rebuild that left 13 met3 spacing
  markers (14 `m3.2` in DRC) on `clock_east_node_net` and `clock_east_1_net`, in jogs
  off the met3 track pitch that the router did not report, and it moves the clock arrivals after the ECO's clock balance. Holding the
  trunk nets as special wiring through the rounds kept their wires but crashed the router
  or left a marker that a held net cannot clear (section 4). A diode at each trunk
  buffer's input from the tree stage on would leave the trunks nothing to repair.
* Antennas: 1 net over the ratio (`net18303`, met3), which all three rounds left.
* Setup at `elem_slot`: -0.066 ns at ss into `u_quad0` and -0.291 ns flat into the weight
  stage clock gate enables of `u_quad0` and `u_quad3`. The quadrant now takes its derived
  5.5 ns for the outside of the pin (review row W14) and the top's run from the shared die
  pin needs 0.066 ns more. The quadrant's hold repair still puts a delay cell of 1.161 ns
  at ss behind the pin, since the earliest arrival there is 0 ns; a smaller cell would
  give the path the time it lacks.
* Shift mode at the top: hold -0.086 ns at ss at the status link's request synchroniser
  and removal -0.444 ns at ss from `rst_n` into `u_top_regs` through the reset stage's
  bypass (also -0.457 ns flat). The ECO's shift balance and delay cells were sized on the
  fourth rebuild's tree.
* Slew: 27 pins over 0.5 ns at ss (`scan_out[0]` at 0.586 ns, six pins of the
  `clock_tap_4` tree at up to 0.550 ns), and one clock pin at 164 ps at tt against the
  clocks check's 150 ps.
* Flat skew at ss: 0.799 ns between the channel buffer's read registers and the
  crossbar's (limit 0.7 ns); tt and ff pass.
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

It builds both levels from the RTL to GDS, with the ECO stage between routing and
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
