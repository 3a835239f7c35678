# Etesian-XPIC

The dual-polarization cross-polar interference canceller of the modem, as
one flat block (`xpic`) in sky130hd at 106.25 MHz. Each polarization's
symbol stream is buffered twice in dual-clock SRAM buffers, the opposite
stream is resampled by a cubic Farrow interpolator, derotated, filtered by
an adaptive complex FIR filter (6 taps at T/2) and added into the main
stream. The block has nine SRAM macros, four asynchronous clocks, the modes
`func` and `shift`, and a core clock trunk with a root gate and five
regional gates. Release 1.0, commit d2a109a, is not signed off: the
sign-off command passes it (SIGNOFF PASS, also at the release bars), but
core clock insertion, a target that the command does not measure, is
4.80 ns against the specification's 4.0 ns after four attempts, so the
trunk report fails. That item stays open in `signoff/pending`, and the
hand-off views are built from this routed layout. The RTL is frozen at
commit 4fbb1e9.

![routed layout, macros and clock wiring](doc/layout.png)

## Targets and results

Figures come from run r08, the release runs on commit d2a109a in a clean
checkout: `make signoff`, which built the layout from scratch, ran the
whole sign-off run `signoff run signoff/xpic.toml` and then the own checks,
and the release run `signoff run signoff/xpic.toml --release` on the same
layout. Their verdicts and report lines are in `runs/r08_release.rst`.
Timing and power figures rest on the SRAMs' typical-only views and are
estimates.

| target | limit | measured | source |
|---|---|---|---|
| setup, slow corner, both modes | >= 0 ns | +0.679 ns (estimate) | sign-off slack |
| hold, fast corner | >= 0 ns | +0.106 ns (estimate) | sign-off slack |
| regional gate arrival, spread | <= 1.6 ns, <= 0.25 ns | 1.476 ns, 0.001 ns | trunk report |
| core_clk insertion | <= 4.0 ns | 4.80 ns (missed) | trunk report |
| core_clk skew, flops and SRAM clock pins | <= 0.6 ns | 0.39 ns | trunk report |
| receiver clock insertion, skew | <= 3.5 ns, <= 0.6 ns | 2.17 ns, 0.12 ns | trunk report |
| throughput (bench burst) | >= 26.5 Mbaud | 26.56 Mbaud | bench run `sustained` |
| router violations, DRC, LVS | 0 | 0, passed, passed | sign-off routing, drc and lvs |
| slew | <= 0.5 ns | 0.315 ns worst pin (SRAM address) | sign-off electrical |
| die area (outline goal) | 6,100,000 to 6,350,000 um2 | 6,317,700 um2 | sign-off |
| cells (synthesis) | <= 170,000 | 101,638 at TAPS 6 | sign-off size |
| idle standard-cell power | <= 15% of full load | 11.4% (15.4 of 135.9 mW) | idle-power check, typical corner |
| static IR drop, sources on every met5 pin | <= 3% per rail | 0.044% VDD, 0.046% VSS | sign-off ir |
| static IR drop, met5 fed at the edges only | <= 3% per rail | 0.578% per rail at full load, 2.41% at default activity | edge-fed IR check |
| coverage, mutants | 90%; 85% and 70% | 98.5% lines, 97.9% branches; 29 of 30, 19 of 20 (18 of 20 at the release) | sign-off coverage and mutants |
| core utilization | | 58.4% after placement | utilization check |

Both sign-off runs ended in SIGNOFF PASS. Core insertion is not one of the
command's checks, and the trunk report misses it, so `make signoff` exits
with an error. The first IR figure treats every met5 pin shape as an ideal
source and shows little of the grid. The edge-fed figure feeds each met5
strap only at its two ends, as the chip will, and is the bound that
integration must keep (doc/integration.rst, Power).

## Hand-off views

`make final` builds them from a clean checkout in `build/xpic/final/`, and
`make views-check` reads each one back with OpenROAD or KLayout, which did
not write it. None is committed.

| file | view |
|---|---|
| `xpic.gds` | routed layout with fill cells, the cell and SRAM layouts merged |
| `xpic.lef` | abstract: outline, pins, blockages on every layer, VDD and VSS pins on met5 |
| `xpic_slow.lib`, `xpic_typ.lib`, `xpic_fast.lib` | timing models of the `func` mode at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, each written with that corner alone |
| `xpic.v` | routed gate netlist, without fill and tap cells |
| `xpic.slow.spef`, `xpic.typ.spef`, `xpic.fast.spef` | parasitics at the same corners |
| `xpic_func.sdc`, `xpic_shift.sdc` | the constraints of each mode as read for the routed block |
| `xpic.def` | routed layout database |

`make model-check` times each timing model in a chip top against the routed
netlist with the same corner's parasitics. On the release's views every data
port's setup and hold slack agreed within 0.016 ns. The reset inputs were
not compared, because the models give them up to 2.5 ns more slack than the
netlist, and the chip must time them on the netlist.

The integration notes (doc/integration.rst) give the pin map, the insertion
of every clock at both corners, the clock gates, resets, power grid and
drop, scan chains and what the timing models leave out.

## What is closed and open

Closed: the specification, the interface and the review table (doc/); the
RTL, frozen; the reference model, an eleven-run testbench and a clock gate testbench,
all runs passing, with coverage and mutation checks in CI; constraints for both
modes; synthesis, floorplan, power grid, scan insertion and stitching,
placement, clock trees, routing, ECO stage, GDS and hand-off views, each
view read back; the integration notes; both whole sign-off runs of the
release, SIGNOFF PASS; the own checks other than the trunk report's
insertion limit (utilization, four-state check on the RTL and both netlists,
scan shift, idle power, edge-fed IR drop, view read-back) and the
equivalence of the routed netlist with the RTL; the timing models against
the netlist, a check added after the release and run on its views.

Open (in `signoff/pending` with its figure):

- Core clock insertion is 4.80 ns against 4.0 ns after four attempts, the
  last at the floorplan and placement (runs/r07_insertion_floorplan.rst),
  so the block is not signed off.
  The trunk, root gate and regional gate take 1.9 ns, and the latest sinks
  then pass seven or eight buffer and gate stages of 0.3 to 0.45 ns each,
  because the gated logic spreads over the full height of the logic region,
  1.2 to 1.6 mm from any hub on the midline.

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
| `make ci` | the test command: bench on the RTL with the lock, coverage and mutants beside the flow to GDS, then the early constraint check, floorplan, utilization, scan shift, four-state and equivalence checks side by side; prints each step's log and `N passed, N failed` |
| `make final` | synthesis to the routed, filled layout, GDS and hand-off views in `build/xpic/final/` |
| `make signoff` | the whole sign-off run and the project's own checks (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars) |
| `make coverage` | the sign-off coverage and mutation checks |
| `make early` | constraints and taps on the placed design |
| `make trunk-report`, `views-check`, `model-check`, `idle-power`, `ir-edges`, `utilization`, `xcheck`, `scan-shift` | the own checks |

Layout: `rtl/` (RTL), `tb/` (model and bench), `constraints/` (SDC by clock
and interface), `flow/` (layout stages), `checks/` (own checks), `tools/`
(tool set-up), `signoff/` (configuration, locked limits, open items),
`doc/` (plan, interface, review, verification, integration notes), `runs/`
(run table and records).
