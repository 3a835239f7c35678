# Etesian-XPIC

The dual-polarization cross-polar interference canceller of the modem, as
one flat block (`xpic`) in sky130hd at 106.25 MHz. Each polarization's
symbol stream is buffered twice in dual-clock SRAM buffers, the opposite
stream is resampled by a cubic Farrow interpolator, derotated, filtered by
an adaptive complex FIR filter (6 taps at T/2) and added into the main
stream. The block has nine SRAM macros, four asynchronous clocks, the modes
`func` and `shift`, and a core clock trunk with a root gate and five
regional gates. Release 1.2, commit 933d682, is the released block: release
1.1's RTL and clock distribution with spare cells and decap cells in the base
layers, so that a fix after tape-out needs metal masks only. It meets every
target of the specification (core clock insertion 3.61 ns against 4.0 ns),
and `make signoff` on a clean checkout and the run at the release bars on the
same layout both ended in SIGNOFF PASS (run r13, on the layout of run r12).
Release 1.1, commit 8a9cea8 (run r10), and release 1.0, commit d2a109a, stay
buildable from their own checkouts; 1.0 missed core insertion (4.80 ns). The
RTL is frozen at commit 4fbb1e9 and is the same in all releases.

Release 1.3 is in work and not yet released: a fix in metal only on release
1.2's layout that makes a save exact and reads revision 2 in `BUILD`. Its
layout is built, the whole sign-off run of its own configuration ended in
SIGNOFF PASS with 30 checks passed, frozen, equiv, rtl and goals among them,
and every own check passed (run r14, commit 60655ca). The clean `make
signoff` of both configurations and the run at the release bars have not
run yet, so release 1.2 stays the released block.

![routed layout: registers of each clock region in green (canc_h), yellow (canc_v), cyan (cross_h), magenta (cross_v) and red (tap), clock gates as white dots, drivers and group buffers as orange triangles, spare modules as blue squares, the clock nets from the hub in white and the trunk in orange](doc/layout.png)

The picture (`make layout_picture`, `flow/picture.tcl`) shows the routed
layout of release 1.2 (built in run r12, signed off in run r13). Only the
registers and clock gates carry their unit's name, so the coloured areas
show where each region's registers stand.

## Release 1.3, in work

The specification changes in two places (doc/interface.rst, Register map and
Saves while adapting). While a save of direction x copies its taps, the
update of x is skipped, so the stored set comes from one update, and
`BUILD` reads 0x0206. The frozen RTL, constraints and flow scripts still
build release 1.2's database. The RTL and testbench changes are patches in
`eco/` that `make eco` applies to a copy under `build/eco/`, resynthesizes
for the equivalence check, and the metal-only fix (`flow/metal_fix.tcl`)
joins spare cells found by their names to release 1.2's routed database
(doc/plan.rst, Release 1.3 fix; runs/r14_metal_fix.rst). Its sign-off
configuration `signoff/xpic_eco.toml` holds the same locked limits, keeps
release 1.2's base layers, pins, pin order, outline and clock tree frozen,
and sets its own goals: no cell added, removed, moved or resized, and at
most 38 nets routed again.

The fix uses 17 of the 1,375 spare cells (10 modules, no flop) and routes
38 nets: 17 new, 11 signal nets with new loads and 10 tie nets. The masks
of li1 (via landings), mcon, met1 to met4 and via to via3 change; met5,
via4 and the base layers do not. `make eco-picture` draws the layout with
the fix's cells as white stars.

| figure | release 1.2 (r13) | release 1.3 fix (r14) |
|---|---|---|
| setup, hold (sign-off) | +0.575 ns, +0.097 ns | +0.575 ns, +0.098 ns |
| power, full load (sign-off) | 213.96 mW | 213.97 mW |
| wire length (sign-off) | 4,730,010 um | 4,732,940 um |
| new commit terms, setup at slow and hold at fast corner (flow's extraction) | | +2.45 ns (H), +3.03 ns (V); +0.88 ns, +0.81 ns |
| core_clk insertion, skew (trunk report) | 3.610 ns, 0.412 ns | 3.610 ns, 0.411 ns |
| regional gate arrival, spread | 1.094 ns, 0.001 ns | 1.094 ns, 0.001 ns |
| idle standard-cell power | 12.2% | 12.2% |
| edge-fed IR drop, full load and default activity | 0.59%, 2.43% | 0.59%, 2.42% |
| timing models against the netlist | within 0.012 ns | within 0.012 ns |
| `reg_clk` minimum period in the slow model | 10.45 ns | 11.15 ns (period 40 ns) |
| spare cells used, nets routed again | none | 17, 38 |

The sign-off figures come from the whole sign-off run of the fix's
configuration in run r14, the rest from the fix's script and the own checks
of run r14.
Timing and power rest on the SRAMs' typical-only views and are estimates.

## What changed from release 1.1

The flow alone changes; the RTL and synthesis are release 1.1's (doc/plan.rst,
Spare cells and decoupling; runs/r11_spares.rst). A stage after scan
stitching places 125 spare modules of eleven cells (a tie cell, two reset
flops and a set flop of the scan kind, nand, nor, and, or, mux, inverter and
buffer) so that every register has a complete module within 150 um; their
inputs are tied, their outputs open, and they are on no scan chain. After
routing, decap cells take every free site that one fits and fill cells the
rest. The ECO splits a clock net over its slew target between its buffer
and a copy beside it, where release 1.1 added a repeater stage. The spare
check in CI holds the modules and the decap (`make floorplan_check`), and
`make spares-fault` shows it failing on a layout without the modules of one
clock region.

| figure | release 1.1 (r10) | release 1.2 (r12 layout, r13) |
|---|---|---|
| spare modules, cells | none | 125, 1,375 (0.95% of 144,680 placed cells) |
| decap cells | none | 192,954, 2.20 mm2 |
| core_clk insertion, skew (slow corner) | 3.730 ns, 0.443 ns | 3.610 ns, 0.412 ns |
| regional gate arrival, spread | 1.100 ns, 0.000 ns | 1.094 ns, 0.001 ns |
| setup, hold (sign-off) | +0.670 ns, +0.084 ns | +0.575 ns, +0.097 ns |
| power, full load (sign-off) | 212.63 mW | 213.96 mW |
| idle standard-cell power | 11.8% | 12.2% |
| utilization (cells, spares, taps and macros) | 58.42% | 58.72% |

## What changed from release 1.0

Release 1.1 changes the core clock distribution alone, from a budget
written from the slow-corner Liberty before any run (doc/plan.rst, Clock
structure; runs/r09_budgeted_distribution.rst). One buffer at the pin drives
the trunk. Each fine gate is copied for each cluster of up to 16 registers,
with a leaf buffer below each copy, in place of one gate per bank with a
tree of two or three levels below it. The tap gate has two copies at the hub.
Drivers beside each regional gate feed group buffers directly, with no feed
stages, and the clock nets are kept from the repairs. The equivalence run
folds the copies into their originals after checking them
(`checks/gate_copies.py`).

| figure | release 1.0 (r08) | release 1.1 (r10) |
|---|---|---|
| core_clk insertion, slow corner | 4.796 ns | 3.730 ns |
| core_clk skew | 0.391 ns | 0.443 ns |
| regional gate arrival, spread | 1.476 ns, 0.001 ns | 1.100 ns, 0.000 ns |
| setup, hold (sign-off) | +0.679 ns, +0.106 ns | +0.670 ns, +0.084 ns |
| power, full load (sign-off) | 211.15 mW | 212.63 mW |
| idle standard-cell power | 11.4% | 11.8% |
| clock gates, copies included | 176 | 715 |

## Targets and results

Figures come from run r13: `make signoff SIGNOFF_FLAGS=--record` on a clean
checkout of commit 933d682 ran the whole sign-off run and the own checks on
the layout of run r12 (the flow of commit c1ea70a, built from scratch on a
clean checkout in r12; its stages did not run again, since no input of
theirs changed), and `signoff run signoff/xpic.toml --release` then ran on
the same layout. The verdict lines are in `runs/r13_release.rst`; release
1.1's are in `runs/r10_release.rst`. Timing and power figures rest on the
SRAMs' typical-only views and are estimates.

| target | limit | measured | source |
|---|---|---|---|
| setup, slow corner, both modes | >= 0 ns | +0.575 ns (estimate) | sign-off slack |
| hold, fast corner | >= 0 ns | +0.097 ns (estimate) | sign-off slack |
| regional gate arrival, spread | <= 1.6 ns, <= 0.25 ns | 1.094 ns, 0.001 ns | trunk report |
| core_clk insertion | <= 4.0 ns | 3.610 ns | trunk report |
| core_clk skew, flops and SRAM clock pins | <= 0.6 ns | 0.412 ns | trunk report |
| receiver clock insertion, skew | <= 3.5 ns, <= 0.6 ns | 2.63 ns, 0.15 ns (rxh); 1.84 ns, 0.07 ns (rxv) | trunk report |
| clock-pin slew, typical corner | <= 0.15 ns | passed | sign-off clocks |
| throughput (bench burst) | >= 26.5 Mbaud | 26.56 Mbaud | bench run `sustained` |
| router violations, DRC, LVS | 0 | 0, 0, passed | sign-off routing, drc and lvs |
| slew | <= 0.5 ns | 0.298 ns worst pin (SRAM address) | sign-off electrical |
| die area (outline goal) | 6,100,000 to 6,350,000 um2 | 6,317,714 um2 | sign-off |
| cells (synthesis) | <= 170,000 | 101,638 at TAPS 6 | sign-off size |
| idle standard-cell power | <= 15% of full load | 12.2% (17.0 of 139.3 mW) | idle-power check, typical corner |
| static IR drop, sources on every met5 pin | <= 3% per rail | 0.046% | sign-off ir |
| static IR drop, met5 fed at the edges only | <= 3% per rail | 0.59% per rail at full load, 2.43% at default activity | edge-fed IR check |
| coverage, mutants | 90%; 85% and 70% | 98.5% lines, 97.9% branches; 29 of 30, 19 of 20 (at release 1.1's release bars, the design's own bench alone: 29 of 30, 18 of 20) | sign-off coverage and mutants |
| core utilization | | 58.72% after placement, spares included (58.42% without) | utilization check |
| spare modules, decap | every register within 150 um of a complete module | 125 modules, all 10,284 registers; 192,954 decap cells | spare check |

The first IR figure treats every met5 pin shape as an ideal source and
shows little of the grid. The edge-fed figure feeds each met5 strap only at
its two ends, as the chip will, and is the bound that integration must keep
(doc/integration.rst, Power).

## Hand-off views

`make final` builds them from a clean checkout in `build/xpic/final/`, and
`make views-check` reads each one back with OpenROAD or KLayout, which did
not write it. None is committed.

| file | view |
|---|---|
| `xpic.gds` | routed layout with spare, decap and fill cells, the cell and SRAM layouts merged |
| `xpic.lef` | abstract: outline, pins, blockages on every layer, VDD and VSS pins on met5 |
| `xpic_slow.lib`, `xpic_typ.lib`, `xpic_fast.lib` | timing models of the `func` mode at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, each written with that corner alone |
| `xpic.v` | routed gate netlist with the spare cells, without fill, decap and tap cells |
| `xpic.slow.spef`, `xpic.typ.spef`, `xpic.fast.spef` | parasitics at the same corners |
| `xpic_func.sdc`, `xpic_shift.sdc` | the constraints of each mode as read for the routed block |
| `xpic.def` | routed layout database |

`make model-check` times each timing model in a chip top against the routed
netlist with the same corner's parasitics. On the views of release 1.2 (run
r13) every data port's setup and hold slack agreed within 0.012 ns. The reset inputs were
not compared, because the models give them up to 2.8 ns more slack than the
netlist, and the chip must time them on the netlist.

The integration notes (doc/integration.rst) give the pin map, the insertion
of every clock at both corners, the clock gates, resets, power grid and
drop, scan chains and what the timing models leave out.

## What is closed and open

Closed: the specification, the interface and the review tables (doc/),
with the clock insertion budget and the spare and decoupling section and
their reviews; the RTL, frozen; the reference model, an eleven-run testbench
and a clock gate testbench, all runs passing, with coverage and mutation
checks in CI; constraints for both modes; synthesis, floorplan, power grid,
scan insertion and stitching, placement, spare modules, the clock
distribution, routing, decap and fill, ECO stage, GDS and hand-off views,
each view read back; the integration notes; release 1.1 (run r10) and
release 1.2 (run r13), each signed off by the whole sign-off run and the run
at the release bars. On the layout of release 1.2, besides sign-off: every
own check (trunk report, utilization, four-state check on the RTL and both
netlists, scan shift, idle power, edge-fed IR drop, view read-back, timing
models against the netlist); the spare and decap check and its fault
injection; and the project's equivalence run of the routed netlist against
the RTL, with the spare flops in the netlist (CI on a clean clone).

The sign-off comparison of the routed netlist with the RTL (`rtl`) failed
in run r12 with the default time-outs: on this layout its proof of the RTL
as written ran out of time, and the check fell back to a reading that
renames the RTL's two-dimensional array registers, which it could not pair.
The configuration now sets `patience = 4` (four times every sign-off tool's
time-out), with which the check passed on the same layout, alone and in
both runs of r13 (runs/r12_signoff.rst, After the run).

Release 1.3 (run r14): the changed interface and plan sections and their
review (doc/design_review.rst, W1 to W9), the RTL and bench patches, with
the bench seen failing on release 1.2's RTL (doc/verification.rst, Release
1.3), the metal-only fix and its views, the whole sign-off run of
`signoff/xpic_eco.toml` on the fix's layout, which ended in SIGNOFF PASS
with 30 checks passed (run r14), and every
own check on that layout: trunk report, view read-back, timing models
against the netlist, four-state check, scan shift, idle power, edge-fed IR
drop and the spare check with the 17 used spares.

Open:

- Release 1.3 is not released: the clean `make signoff
  SIGNOFF_FLAGS=--record`, which runs both configurations and the own checks
  on both layouts, and `signoff run signoff/xpic_eco.toml --release` have not
  run, and the hand-off views of the fix have no release record yet. The README's
  release 1.3 figures come from run r14.
- Release 1.3 bench weaknesses (doc/verification.rst, Release 1.3): no run
  places a save behind a reload or a register access, a commit delayed to
  cycle 29 never falls in a copy window, the `COMMAND` copy cycle is exact
  only without clock delays (no timing simulation is run), and the automatic
  save's P condition is not checked at its boundary. A core reset or a
  register reset in mid-save has a stated outcome that no run tests
  (doc/design_review.rst, W2 and W3).
- Not checked by sign-off in any run (`runs/r10_release.rst`, Not checked):
  the inside of the SRAM macros, which are black boxes in LVS and DRC and
  have typical-only timing and power views, so timing, power and IR figures
  are estimates; metal density; about 3,200 of 31,480 compare points of the
  RTL against the routed netlist, which rest on 20,000 random cycles; glitch
  power; the shift mode in the crossing search.
- Decap stands beside a clock cell only where placement left a gap (3,899 of
  7,610 cells of clock masters), since keeping sites free beside them cost
  setup (runs/r11_spares.rst).

Two mutants survive the bench (doc/verification.rst, coverage and
mutants): the core's register-reset flag without a reset and the V
receiver-reset flag released one cycle early. Neither changes an output, a
register value or a strobe in any run; the mutation bars are met. At the
release only the design's own bench counts, and a third mutant (the tap
store held busy) survives there, since only the clock gate testbench
catches it: 29 of 30 and 18 of 20, still above the bars.

Flat timing across a hierarchy does not apply: the block is one level.

## Use

Needed tools: the `signoff` command (the project's sign-off), and the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, with OpenROAD, KLayout, Verilator and the sky130A kit.

| command | does |
|---|---|
| `make ci` | the test command: bench on the RTL with the lock, coverage and mutants, and the release 1.3 bench on the patched copy, beside the flow to GDS and the release 1.3 fix with its views; then the early constraint check, floorplan, spare and decap checks with the spare fault injection, the spare check of the fix, utilization, scan shift, four-state and equivalence checks side by side; prints each step's log and `N passed, N failed` |
| `make final` | synthesis to the routed layout with spares, decap and fill, GDS and hand-off views in `build/xpic/final/` |
| `make floorplan_check`, `spares-fault` | floorplan, scan and spare checks; the spare check on a copy without one clock region's modules, which must fail |
| `make signoff` | the whole sign-off run and the project's own checks on release 1.2's layout, then on the release 1.3 fix (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars) |
| `make eco` | the release 1.3 fix: patched RTL and bench in `build/eco/src/`, resynthesis, the metal-only fix on release 1.2's routed database, GDS and views in `build/eco/xpic/final/` |
| `make eco-function`, `eco-own-checks`, `eco-spares`, `eco-picture` | the patched bench with the lock; the own checks on the fix's layout; the spare check with the used spares; the layout picture with the fix marked |
| `make coverage` | the sign-off coverage and mutation checks |
| `make early` | constraints and taps on the placed design |
| `make trunk-report`, `views-check`, `model-check`, `idle-power`, `ir-edges`, `utilization`, `xcheck`, `scan-shift` | the own checks |

Layout: `rtl/` (RTL), `tb/` (model and bench), `constraints/` (SDC by clock
and interface), `flow/` (layout stages), `checks/` (own checks), `tools/`
(tool set-up), `eco/` (release 1.3 patches and their build), `signoff/`
(configurations, locked limits, open items),
`doc/` (plan, interface, review, verification, integration notes), `runs/`
(run table and records).
