# Etesian-XPIC

The dual-polarization cross-polar interference canceller of the modem, as
one flat block (`xpic`) in sky130hd at 106.25 MHz. Each polarization's
symbol stream is buffered twice in dual-clock SRAM buffers, the opposite
stream is resampled by a cubic Farrow interpolator, derotated, filtered by
an adaptive complex FIR filter (6 taps at T/2) and added into the main
stream. The block has nine SRAM macros, four asynchronous clocks, the modes
`func` and `shift`, and a core clock trunk with a root gate and five
regional gates. It is not signed off: the open items are listed below and
in `signoff/pending`. The RTL is frozen at commit 4fbb1e9.

![routed layout, macros and clock wiring](doc/layout.png)

## Targets and results

Figures come from commit 88a91b4: `make final`, the whole sign-off run
`signoff run signoff/xpic.toml` on that layout (run r06, recorded in
`runs/signoff.csv`) and the own checks after it. The runs are described in
`runs/r05_clock_closure.rst`; figures resting on the SRAMs' typical-only
views are estimates.

| target | limit | measured | source |
|---|---|---|---|
| setup, slow corner, both modes | >= 0 ns | +0.354 ns | sign-off slack, 45 items passed |
| hold, fast corner | >= 0 ns | +0.118 ns | sign-off slack |
| regional gate arrival, spread | <= 1.6 ns, <= 0.25 ns | 1.479 ns, 0.001 ns | trunk report |
| core_clk insertion | <= 4.0 ns | 4.87 ns (missed) | trunk report |
| core_clk skew, flops and SRAM clock pins | <= 0.6 ns | 0.55 ns | trunk report |
| receiver clock insertion, skew | <= 3.5 ns, <= 0.6 ns | 2.17 ns, 0.12 ns | trunk report |
| throughput (bench burst) | >= 26.5 Mbaud | 26.56 Mbaud | bench run `sustained` |
| router violations, DRC, LVS | 0 | 0, passed, passed | flow; sign-off drc and lvs |
| slew | <= 0.5 ns | 0.5043 ns on one clock net (missed) | sign-off electrical |
| cells (synthesis) | about 85,000 | 101,640 at TAPS 6 | sign-off size |
| idle standard-cell power | <= 15% of full load | 11.6% (15.6 of 133.8 mW) | idle-power check, typical corner, sign-off parasitics |
| static IR drop | <= 3% per rail | 0.04% VDD, 0.05% VSS | sign-off ir, ideal supplies on every met5 pin |
| coverage, mutants | 90%; 85% and 70% | passed; 29 of 30, 17 of 20 | sign-off coverage and mutants |
| core utilization | | 58.4% after placement | utilization check |

The sign-off run passed 28 checks and failed only electrical, on the one
clock net listed below. The IR figure treats every met5 pin shape as an ideal source, so it shows
little of the grid; the real bump positions are not known to the block.

## What is closed and open

Closed: the specification, the interface and the review table (doc/); the
RTL, frozen; the reference model and an eleven-run testbench, all runs
passing, with coverage and mutation checks in CI; constraints for both
modes; synthesis, floorplan, power grid, scan insertion and stitching,
placement, clock trees, routing, ECO stage, GDS and hand-off views; the
whole sign-off run on the routed block; the own checks (trunk report,
utilization, four-state check on the RTL and both netlists, scan shift,
idle power) and the equivalence of the routed netlist with the RTL.

Open (each in `signoff/pending` with its figure):

- Core clock insertion is 4.87 ns against 4.0 ns after three clock
  structures (runs/r05_clock_closure.rst). Three gates in series cost about
  1.3 ns at the slow corner and the farthest gated banks lie 1.1 to 1.2 mm
  from the hub.
- One clock net reaches 0.5043 ns of slew in sign-off's extraction, against
  0.5 ns; the ECO does not yet split clock nets.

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
