# Etesian-XPIC

The dual-polarization cross-polar interference canceller of the modem, as
one flat block (`xpic`) in sky130hd at 106.25 MHz. Each polarization's
symbol stream is buffered twice in dual-clock SRAM buffers, the opposite
stream is resampled by a cubic Farrow interpolator, derotated, filtered by
an adaptive complex FIR filter (6 taps at T/2) and added into the main
stream. The block has nine SRAM macros, four asynchronous clocks, the modes
`func` and `shift`, and a core clock trunk with a root gate and five
regional gates.

The current design is that of commit 10efa1f. Its RTL, frozen at commit
eef1e3b, steers the cross path's interpolator by a rate term that holds the
cross fill at its target and a fine term from the tap energy, so both
directions cancel with the receivers up to 200 ppm apart. It also repairs
the register port, the tap store's order of service and the handling of a
receiver reset, and holds the exact save of the release 1.3 fix. It is laid
out anew with release 1.2's floorplan, power grid, clock distribution,
spares and decap, and the whole sign-off run on that layout ended in
SIGNOFF PASS with 29 checks passed (run r16). It is not released. Release 1.2, commit 933d682, is the released block
(runs r12 and r13). Release 1.1, commit 8a9cea8 (run r10), and release 1.0,
commit d2a109a, stay buildable from their own checkouts. The release 1.3 fix
in metal only on release 1.2's layout was built and signed off at commit
5b5e0d2 (run r14) and never released; its patches and scripts (`eco/`,
`flow/metal_fix.tcl`, `signoff/xpic_eco.toml`) stay in the tree outside the
build and CI, and run at that commit.

![routed layout: registers of each clock region in green (canc_h), yellow (canc_v), cyan (cross_h), magenta (cross_v) and red (tap), clock gates as white dots, drivers and group buffers as orange triangles, spare modules as blue squares, the clock nets from the hub in white and the trunk in orange](doc/layout.png)

The picture (`make layout_picture`, `flow/picture.tcl`) shows the routed
layout of run r16. Only the registers and clock gates carry their unit's
name, so the coloured areas show where each region's registers stand.

## What changed from release 1.2

The RTL changes in five places, each with a bench test that fails on the
RTL before the change (doc/verification.rst, Register port and tap store,
Timing loop and Long runs):

- The cross path's timing loop. Its rate term is a critically damped
  second-order loop on the cross fill error less the interpolator phase,
  taken at every strobe, and its fine term integrates the tap-energy
  balance into an offset of the fill's target of at most `FINE_RANGE`
  words, which a restart keeps. With 0.13 leakage both ways and the
  receivers at +100 and -100 ppm the residual is 624 and 634 rms over
  600,000 cycles (`drift_cancel`), where the dead-band loop before it lost
  the interference (2,079 and 2,385 rms), and the plan derives the bound on
  the cross fill from the loop (doc/plan.rst, Cross target fill).
  `TIMING_LOOP` now holds `TKI`, `RATE_SHIFT` and `FINE_RANGE` (reset
  0x010C_0800), and `BUILD` reads 0x0306 (revision 3).

- The tap store starts a waiting register access as soon as the job in
  progress ends, ahead of reloads and saves, so a tap store access is
  answered within 20 `reg_clk` cycles (9 seen) while both directions save
  at every strobe, where it was never answered before. A waiting V save
  goes before H's next one.
- The answer word of a core read has no reset, so a core reset that meets
  the answer gives the error status or the value read, never 0.
- The core takes the configuration through the register handshake alone. It
  leaves a core reset bypassed until the port's copy, which the port sends
  after every core reset, and a register reset clears the core's copy at
  once.
- A reset of a direction's own receiver sets its REALIGN reason, so the
  direction restarts with its cross reader realigned and cancels again
  (residual 441 rms after the reset, 3,367 before the change).

The exact save of the release 1.3 fix is now in the RTL (doc/interface.rst,
Saves while adapting). The specification also closes the gaps and false
statements found in it (doc/plan.rst, doc/interface.rst), and the review
of the new timing loop is in doc/design_review.rst (X1 to X8). The flow
changes in two places: its ECO stage buffers an input port that placement's
repair left driving logic (core_rst_n), and it puts a buffer beside an SRAM
input whose met4 wire sign-off's antenna check holds to the side-area limit
without the driver's diffusion (one pin on this layout).

| figure | release 1.2 (r13) | current design (r16) |
|---|---|---|
| setup, hold (sign-off) | +0.575 ns, +0.097 ns | +0.143 ns, +0.117 ns |
| power, full load (sign-off) | 213.96 mW | 218.19 mW |
| core_clk insertion, skew (trunk report) | 3.610 ns, 0.412 ns | 3.709 ns, 0.328 ns |
| regional gate arrival, spread | 1.094 ns, 0.001 ns | 1.082 ns, 0.001 ns |
| idle standard-cell power | 12.2% | 11.9% |
| edge-fed IR drop, full load and default activity | 0.59%, 2.43% | 0.60%, 1.87% |
| cells (synthesis) | 101,638 | 105,207 |
| spare modules, decap cells | 125, 192,954 | 133, 189,286 |

## Targets and results

Figures come from run r16: `make signoff SIGNOFF_FLAGS=--record` on a clean
checkout of commit 10efa1f built the layout from scratch and ran the whole
sign-off run and the own checks on it. The verdict lines are in
`runs/r16_timing_loop.rst`. Timing and power figures rest on the SRAMs'
typical-only views and are estimates.

| target | limit | measured | source |
|---|---|---|---|
| setup, slow corner, both modes | >= 0 ns | +0.143 ns (estimate) | sign-off slack |
| hold, fast corner | >= 0 ns | +0.117 ns (estimate) | sign-off slack |
| regional gate arrival, spread | <= 1.6 ns, <= 0.25 ns | 1.082 ns, 0.001 ns | trunk report |
| core_clk insertion | <= 4.0 ns | 3.709 ns | trunk report |
| core_clk skew, flops and SRAM clock pins | <= 0.6 ns | 0.328 ns | trunk report |
| receiver clock insertion, skew | <= 3.5 ns, <= 0.6 ns | 2.28 ns, 0.14 ns (rxh); 2.41 ns, 0.15 ns (rxv) | trunk report |
| clock-pin slew, typical corner | <= 0.15 ns | passed | sign-off clocks |
| throughput (bench burst) | >= 26.5 Mbaud | 26.56 Mbaud | bench run `sustained` |
| router violations, DRC, LVS | 0 | 0, 0, passed | sign-off routing, drc and lvs |
| slew | <= 0.5 ns | 0.397 ns worst pin (SRAM address) | sign-off electrical |
| die area (outline goal) | 6,100,000 to 6,350,000 um2 | 6,317,714 um2 | sign-off |
| cells (synthesis) | <= 170,000 | 105,207 at TAPS 6 | sign-off size |
| idle standard-cell power | <= 15% of full load | 11.9% (16.9 of 142.4 mW) | idle-power check, typical corner |
| static IR drop, sources on every met5 pin | <= 3% per rail | 0.046% | sign-off ir |
| static IR drop, met5 fed at the edges only | <= 3% per rail | 0.60% per rail at full load, 1.87% at default activity | edge-fed IR check |
| coverage, mutants | 90%; 85% and 70% | 98.2% lines, 97.3% branches; 29 of 30, 18 of 20 (the design's own bench alone) | sign-off coverage and mutants |
| core utilization | | 59.18% after placement, spares included (58.86% without) | utilization check |
| spare modules, decap | every register within 150 um of a complete module | 133 modules, all 10,490 registers; 189,286 decap cells | spare check |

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
netlist with the same corner's parasitics. On the views of run r16 every
data port's setup and hold slack agreed within 0.029 ns. The reset inputs
were not compared, because the models give them up to 3.7 ns more slack
than the netlist, and the chip must time them on the netlist.

The integration notes (doc/integration.rst) give the pin map, the insertion
of every clock at both corners, the clock gates, resets, power grid and
drop, scan chains, what the timing models leave out, and what changed for
software and the chip from release 1.2.

## What is closed and open

Closed: the specification, the interface and the review tables (doc/),
with the clock insertion budget and the spare and decoupling section; the
RTL, frozen at eef1e3b; the reference model, a twelve-run testbench with
two long tests beside it, and a clock gate testbench, all runs passing,
with coverage and mutation checks in CI; constraints for both modes; synthesis, floorplan, power grid, scan
insertion and stitching, placement, spare modules, the clock distribution,
routing, decap and fill, ECO stage, GDS and hand-off views, each view read
back; the integration notes; release 1.1 (run r10) and release 1.2 (run
r13), each signed off by the whole sign-off run and the run at the release
bars; the current design's layout, signed off by the whole sign-off run
(SIGNOFF PASS, 29 checks passed), and every own check on it (trunk
report, utilization, four-state check on the RTL and both netlists, scan
shift, idle power, edge-fed IR drop, view read-back, timing models against
the netlist), run r16, with the spare and decap check run on the same
layout and its fault injection in CI.

Open:

- The current design is not released: no run at the release bars has been
  made on the layout of run r16.
- Bench weaknesses (doc/verification.rst, Exact save and Register port and
  tap store): no run places a save behind a reload or a register access, a
  commit delayed to cycle 29 never falls in a copy window, the `COMMAND`
  copy cycle is exact only without clock delays (no timing simulation is
  run), the automatic save's P condition is not checked at its boundary, a
  core reset or a register reset in mid-save has a stated outcome that no
  run tests (doc/design_review.rst, W2 and W3), the tear of a configuration
  copy at a core reset's end cannot be shown without delays, `rx_realign`
  would fail on a strobe in the receiver flag's second cycle, and the order
  between a waiting V save and H's next save was seen in a probe
  simulation alone.
- The timing loop's checks (doc/verification.rst, Timing loop and Long
  runs): the bound on the cross fill rests on the plan's definition of the
  streams' spread W and is checked on the model's fill; no run operates the
  fine term above a leakage of 0.13 or with `TKI` other than 0, 6 and 8, so
  the `TKI` rule (doc/plan.rst, Timing loop) is derived and not run; a
  restart brings the read position back from one strobe's write count, up
  to about half a word from the loop's average, and with `MU_x` 8 a scratch
  run left 2,059 rms over the 2,000 symbols after the join, which the
  bench's 500-symbol window at `MU_x` 6 does not show; `rx_realign` and
  `faults` run at cross target fills below the plan's rule.
- The ECO stage's antenna buffer names its SRAM pin in the flow's settings,
  because the router's antenna check credits the driver's diffusion where
  sign-off's does not; a layout that changes must have that list checked
  against sign-off's antenna report (runs/r16_timing_loop.rst, Layout).
- The probe simulations behind the timing loop's figures in the run record
  r16 (20 and 50 ppm, late leakage, the restart at `MU_x` 8) used a scratch
  bench that is not in the repository.
- Not checked by sign-off in any run (`runs/r10_release.rst`, Not checked):
  the inside of the SRAM macros, which are black boxes in LVS and DRC and
  have typical-only timing and power views, so timing, power and IR figures
  are estimates; metal density; part of the compare points of the RTL
  against the routed netlist (3,142 of 32,103 in run r16), which rest on
  20,000 random cycles; glitch power;
  the shift mode in the crossing search.
- Decap stands beside a clock cell only where placement left a gap (3,602 of
  7,593 cells of clock masters in run r16), since keeping sites free beside
  them cost setup (runs/r11_spares.rst).

Two mutants survive the bench (doc/verification.rst, Coverage and
mutants): the core's register-reset flag without a reset and the V
receiver's reset synchronizer released one cycle early. Neither changes an
output, a register value or a strobe; the mutation bars are met.

Flat timing across a hierarchy does not apply: the block is one level.

## Use

Needed tools: the `signoff` command (the project's sign-off), and the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, with OpenROAD, KLayout, Verilator and the sky130A kit.

| command | does |
|---|---|
| `make ci` | the test command: bench on the RTL with the lock, coverage and mutants, and the long bench tests, beside the flow to GDS and views; as soon as the flow is built, the early constraint check, floorplan, spare and decap checks with the spare fault injection, utilization, scan shift, four-state and equivalence checks side by side; prints each step's log and `N passed, N failed` |
| `make final` | synthesis to the routed layout with spares, decap and fill, GDS and hand-off views in `build/xpic/final/` |
| `make floorplan_check`, `spares-fault` | floorplan, scan and spare checks; the spare check on a copy without one clock region's modules, which must fail |
| `make signoff` | the whole sign-off run and the project's own checks (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars) |
| `make coverage` | the sign-off coverage and mutation checks |
| `make long-bench` | the bench's two long tests on the RTL: cancellation with the receivers 200 ppm apart and after a restart (`drift_cancel`), and the cross fill against its bound (`fill_bound`) |
| `make early` | constraints and taps on the placed design |
| `make trunk-report`, `views-check`, `model-check`, `idle-power`, `ir-edges`, `utilization`, `xcheck`, `scan-shift` | the own checks |

Layout: `rtl/` (RTL), `tb/` (model and bench), `constraints/` (SDC by clock
and interface), `flow/` (layout stages), `checks/` (own checks), `tools/`
(tool set-up), `eco/` (the release 1.3 fix's patches and build, run at
commit 5b5e0d2), `signoff/` (configurations and locked limits), `doc/`
(plan, interface, review, verification, integration notes), `runs/` (run
table and records).
