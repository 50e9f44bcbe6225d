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

Both levels are signed off. The latest full run is one `make signoff` on the fifth
rebuild's layouts, with the quadrant through its sizing stage and the top through the
third pass of its ECO stage and the final ECO stage, from a checkout of commit `e1e35ae`
(runs/sized_quadrant.rst, section 6): both levels from their stamped stages, the sign-off
command on each, and the project's own checks on the final layouts. `signoff run
--release` ran at both levels on the same layouts beside it.

| Level | Verdict | Record |
|---|---|---|
| `bf_quadrant` | SIGNOFF PASS, 27 checks; `--release` SIGNOFF PASS, 28 checks | runs/sized_quadrant.rst, section 6 |
| `cyclades_bf` | SIGNOFF PASS, 30 checks; `--release` SIGNOFF PASS, 31 checks | runs/sized_quadrant.rst, section 6 |

At the top, routing, DRC, LVS, antennas and electrical are clean, slack passes in both
modes at every corner (setup +0.533 ns at ss, hold and removal +0.033 ns at worst), and so
do clocks (clock slew 113 ps at tt), IR drop (0.77%), power (151.0 mW), crossings,
equivalence, the bench, gate-level simulation, mutants and the rest. Of the project's own
checks, flat skew misses at ss (0.748 ns, limit 0.7 ns; tt and ff pass) and stands in
`signoff/pending` with its cause; flat timing, insertion, both forwarded clocks, scan
shift, the four-state reset, the floorplan checks, the analog drop and the bad-input
cases pass. `make signoff` therefore ends failed on that one check. A clock balance by
extremes in the final ECO stage then ran three times (runs/clock_skew_balance.rst): the
first two forms missed flat skew by more (0.875 and 0.807 ns at ss); the third, masters
only (commit `15fee89`), passes it (0.640 ns at ss, 0.354 at tt, 0.252 at ff) with every
other project check, but its full route left one net over the slew limit (4 pins, 0.5087
ns at ss), so that its top failed the sign-off command's electrical check, and it is not
kept. The layout stages at this commit are those of `e1e35ae`, the layout of release 1.3.

The layouts come from the fifth rebuild of both levels (runs/rebuild_fifth.rst): the
quadrant from the flow of `6c082b4` and the top up to detailed routing from `6b62764` to
`3486e2e`. The quadrant's sizing stage (`flow/bf_quadrant/eco.tcl`, commit `c491790`)
sizes the nine weak cells on the paths into the weight stage's clock gate enables on the
routed quadrant and routes their 20 nets again; its abstract equals the one that the top
was laid out with, so the top keeps its layout and its sign-off, GDS and flat checks take
the sized quadrant (runs/sized_quadrant.rst, sections 1 and 2). The top's ECO stage is
that of `44dd0ec` (third pass, runs/eco_fifth_second.rst, section 8). The final ECO stage
(`flow/cyclades_bf/eco_final.tcl`, as of `99b893d`), in a session of its own on an
extraction of the ECO's result, mends the 13 nets within 2% of the slew limit, sizes the
weak buffers of nets within 6% in place, puts two repeaters on `scan_out[0]`, ends the
met5 run of an antenna net on a larger gate, takes out the outer quadrants' clock
offsets that the sized quadrant made needless, routes every net again and runs its
antenna rounds (runs/sized_quadrant.rst, sections 3 and 6).

| Figure | Final ECO stage (release 1.1), `make signoff` | Sized quadrant, third run (release 1.2), `make signoff` | Sized quadrant, sixth run (release 1.3), `make signoff` |
|---|---|---|---|
| Top verdict | SIGNOFF OPEN (antenna, electrical) | SIGNOFF OPEN (electrical) | SIGNOFF PASS |
| Routing markers, DRC | none, clean | none, clean | none, clean |
| Antennas | 1 net | none | none |
| Slew over 0.5 ns at ss | 1 pin, 0.508 ns | 6 pins on 2 nets, worst 0.547 ns | none |
| Clock slew at tt (150 ps) | 117 ps | 116 ps | 113 ps |
| Setup at ss, func | +0.113 ns | +0.494 ns | +0.533 ns |
| Hold and removal | +0.032 ns | +0.033 ns | +0.033 ns |
| LVS, IR drop, power | pass, 0.77%, 150.9 mW | pass, 0.77%, 151.0 mW | pass, 0.77%, 151.0 mW |
| Quadrant setup at ss | +0.022 ns | +0.765 ns | +0.765 ns |
| Flat insertion, ss | 5.417 ns | 5.365 ns | 5.349 ns |
| Flat skew, ss | 0.801 ns | 0.737 ns | 0.748 ns |
| Flat setup, func, ss | -0.113 ns | +0.494 ns | +0.532 ns |
| `conv_clk` against its registers, ss | -0.214 ns | -0.116 ns | -0.110 ns |

Release 1.3 (runs/release_1_3.rst) is the hand-off built by `make handoff` from the
databases of that `make signoff` run: both levels SIGNOFF PASS, with `signoff run
--release` passing at both. Releases 1.2, 1.1 and 1.0 (runs/release_1_2.rst,
runs/release_1_1.rst, runs/release_1_0.rst) came before it. CI (`.ci/run`, `make test`)
passes at commit `30afe12`, run from an empty build folder with an empty HOME (11 min 2
s); the commits after it change the final ECO stage, the pending list, records and
documents, none of which `make test` runs.

## Targets and results

The figures are those of the `make signoff` run at `e1e35ae` on the sized quadrant and the
final ECO stage's sixth run (runs/sized_quadrant.rst, section 6), and the quadrant's
placement and tree figures those of its records of the fifth rebuild. Figures at the slow
corner (ss, 1.60 V, 100 C) include 5% OCV derates and the 0.35 ns setup uncertainty;
those that involve the SRAMs rest on their typical-only view, derated 10%. Flat figures
read both levels' final netlists with their extracted parasitics. `runs/runs.csv` is the
table of runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, cycles between sum triples of one beam | 2 | 2 | bench `test=workload` |
| Sum latency, element pins to channel-buffer write | 12 cycles or less | 9 cycles | bench `test=workload` |
| Quadrant setup and hold, both modes | no violation | setup +0.765 ns, hold +0.045 ns | runs/sized_quadrant.rst, section 6 |
| Quadrant DRC, LVS, antennas, routing, clock slew | clean | clean (clock slew 130 ps at tt) | runs/sized_quadrant.rst, section 6 |
| Quadrant utilisation | 45 to 50% placed, 48 to 52% final | 49.0%, 50.8% | floorplan check |
| Quadrant clock insertion | 1.6 ns share | 1.26 to 1.68 ns at ss, skew 0.42 ns | runs/quadrant_50.rst |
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

The items below are those of the `make signoff` run at `e1e35ae` (runs/sized_quadrant.rst,
section 6).

* Flat skew at ss: 0.748 ns (limit 0.7) between the late edge of `u_chbuf0`'s read data
  registers and the early edge of `u_crossbar`'s; the 5% derates alone set the two edges
  of one register about 0.5 ns apart at 5.3 ns of insertion. tt (0.441 ns) and ff (0.294
  ns) pass. Taking out the outer quadrants' clock offsets brought it from 0.801 ns. A
  balance of the top's registers by their extremes in the final ECO stage then ran twice
  and missed (0.875 and 0.807 ns at ss on the flow's own extraction) and was not kept
  (runs/clock_skew_balance.rst): its master changes raised the early branches as
  predicted, but the late branches are set by wire, the read data registers' branches
  round `u_chbuf0`'s SRAM (0.46 ns of slew at their leaves) and the sum port registers'
  branch from the north strip. A third, masters-only form (`15fee89`, with `buf_16` and
  `buf_12` on those branches' long wires) passes the check (0.640 ns at ss), but its
  layout's top failed the electrical check on `net27837` (a `buf_2` driving 232 um, 0.5087
  ns at ss), which the touch-up had read under its 0.47 ns threshold before the route.
  Sizing that driver before the route, with that form, and a full `make signoff` are the
  next step. `make signoff` on the release 1.3 layout ends failed on this check alone.
* Slew at the top passes, but narrowly by construction: each run of the final ECO stage
  routes every net again, and its first five runs each left a few nets over the limit
  that its extraction had read under it (runs/sized_quadrant.rst, section 3). Nets in the
  band can be routed again only with every other net: a mend of five nets alone stalled
  at 78 markers (section 4).
* Trunk nets: the ECO takes the trunk nets' double-width rule off before its antenna
  rounds (with it on, the rounds' global route stopped with `GRT-0183` once), and the
  final stage routes them again at single width, so the final trunk has no
  double-width wire, against the plan's non-default rule (review row R10).
* The tree stage places the trunk's first buffer beside the mux on the trunk's line,
  which crosses the PLL zone; the ECO moves both to the zone's east edge. The tree stage
  itself is not yet changed, since that would rebuild everything from it on.
* The placed setup is under the +0.5 ns set before detailed routing, on `elem_slot`; the
  quadrant's sizing stage, which comes after the top's layout, has since given that path
  about 0.75 ns.
* The quadrant's sizing stage comes after the layout from which the top's stages took
  the quadrant's views: the top's placement, tree, routing and ECO stages timed the
  quadrant before it, and its sign-off, flat checks and GDS take the quadrant after it,
  whose abstract is the same (checked in `make signoff`).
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
| `make eco-quadrant`, `make finish-quadrant-eco`, `make quadrant-eco-views` | the quadrant's sizing stage, its final database and GDS, and its abstract and Liberty |
| `make check-quadrant-eco-abstract` | the sized quadrant's abstract against the one that the top was laid out with |
| `make finish-top`, `make gds-top` | the top's final database, netlist, SPEF and GDS |
| `make top-views` | the top's LEF abstract and its Liberty at each corner |

## Documents

The specification, the interface, the design review table, the integration notes,
the quadrant's port budgets and the PLL views are in `doc/`.
