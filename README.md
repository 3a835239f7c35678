# Etesian-XPIC

The dual-polarization cross-polar interference canceller of the modem, as
one flat block (`xpic`) in sky130hd at 106.25 MHz. Each polarization's
symbol stream is buffered twice in dual-clock SRAM buffers, the opposite
stream is resampled by a cubic Farrow interpolator, derotated, filtered by
an adaptive complex FIR filter (6 taps at T/2) and added into the main
stream. The block has nine SRAM macros, four asynchronous clocks, the modes
`func` and `shift`, and a core clock trunk with a root gate and five
regional gates. The sign-off command passes it (SIGNOFF PASS); one target
that the command does not measure, core clock insertion, is missed and
listed below and in `signoff/pending`. The RTL is frozen at commit 4fbb1e9.

![routed layout, macros and clock wiring](doc/layout.png)

## Targets and results

Figures come from commit 5da9227: `make final` (its layout inputs are
those of 55b143b, and make found every stage up to date), the whole
sign-off run `signoff run signoff/xpic.toml` on that layout (run r07, recorded in
`runs/signoff.csv`) and the own checks after it, as `make signoff` runs
them. The runs are described in `runs/r07_insertion_floorplan.rst`. Timing
and power figures rest on the SRAMs' typical-only views and are estimates.

| target | limit | measured | source |
|---|---|---|---|
| setup, slow corner, both modes | >= 0 ns | +0.679 ns (estimate) | sign-off slack |
| hold, fast corner | >= 0 ns | +0.106 ns (estimate) | sign-off slack |
| regional gate arrival, spread | <= 1.6 ns, <= 0.25 ns | 1.476 ns, 0.001 ns | trunk report |
| core_clk insertion | <= 4.0 ns | 4.80 ns (missed) | trunk report |
| core_clk skew, flops and SRAM clock pins | <= 0.6 ns | 0.39 ns | trunk report |
| receiver clock insertion, skew | <= 3.5 ns, <= 0.6 ns | 2.17 ns, 0.12 ns | trunk report |
| throughput (bench burst) | >= 26.5 Mbaud | 26.56 Mbaud | bench run `sustained` |
| router violations, DRC, LVS | 0 | 0, passed, passed | flow; sign-off drc and lvs |
| slew | <= 0.5 ns | 0.315 ns worst pin, 0.377 ns worst clock pin | sign-off electrical; r07 record |
| die area (outline goal) | 6,100,000 to 6,350,000 um2 | 6,317,700 um2 | sign-off |
| cells (synthesis) | <= 170,000 | 101,638 at TAPS 6 | sign-off size |
| idle standard-cell power | <= 15% of full load | 11.5% (15.6 of 134.8 mW) | idle-power check, typical corner, sign-off parasitics |
| static IR drop | <= 3% per rail | 0.044% VDD, 0.046% VSS | sign-off ir, ideal supplies on every met5 pin |
| coverage, mutants | 90%; 85% and 70% | passed; 29 of 30, 19 of 20 | sign-off coverage and mutants |
| core utilization | | 58.4% after placement | utilization check |

The sign-off run ended in SIGNOFF PASS (29 checks passed, the rest not
applicable). Core insertion is not one of its checks: the trunk report
misses it. The IR figure treats every met5 pin shape as an ideal source, so
it shows little of the grid; the real bump positions are not known to the
block.

## What is closed and open

Closed: the specification, the interface and the review table (doc/); the
RTL, frozen; the reference model, an eleven-run testbench and a clock gate testbench,
all runs passing, with coverage and mutation checks in CI; constraints for both
modes; synthesis, floorplan, power grid, scan insertion and stitching,
placement, clock trees, routing, ECO stage, GDS and hand-off views; the
whole sign-off run on the routed block, SIGNOFF PASS; the own checks
(trunk report, utilization, four-state check on the RTL and both netlists, scan shift,
idle power) and the equivalence of the routed netlist with the RTL. The
clock net that broke the slew limit in r06 is fixed in the clock stage.

Open (in `signoff/pending` with its figure):

- Core clock insertion is 4.80 ns against 4.0 ns after four attempts, the
  last at the floorplan and placement (runs/r07_insertion_floorplan.rst).
  The trunk, root gate and regional gate take 1.9 ns, and the latest sinks
  then pass seven or eight buffer and gate stages of 0.3 to 0.45 ns each,
  because the gated logic spreads over the full height of the logic region,
  1.2 to 1.6 mm from any hub on the midline.

Two mutants survive the bench (doc/verification.rst, coverage and
mutants): the core's register-reset flag without a reset and the V
receiver-reset flag released one cycle early. Neither changes an output, a
register value or a strobe in any run; the mutation bars are met.

Flat timing across a hierarchy does not apply: the block is one level.

## Use

Needed tools: the `signoff` command (the project's sign-off), and the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, with OpenROAD, KLayout, Verilator and the sky130A kit.

| command | does |
|---|---|
| `make ci` | the test command: bench on the RTL with the lock, coverage and mutants, the flow to GDS, the early constraint check, floorplan, utilization, scan shift, four-state and equivalence checks; prints `N passed, N failed` |
| `make final` | synthesis to the routed, filled layout, GDS and hand-off views in `build/xpic/final/` |
| `make signoff` | the whole sign-off run and the project's own checks (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make coverage` | the sign-off coverage and mutation checks |
| `make early` | constraints and taps on the placed design |
| `make trunk-report`, `idle-power`, `utilization`, `xcheck`, `scan-shift` | the own checks |

Layout: `rtl/` (RTL), `tb/` (model and bench), `constraints/` (SDC by clock
and interface), `flow/` (layout stages), `checks/` (own checks), `tools/`
(tool set-up), `signoff/` (configuration, locked limits, open items),
`doc/` (plan, interface, review, verification), `runs/` (run table and
records).
