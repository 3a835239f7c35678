# Etesian-XPIC

The dual-polarization cross-polar interference canceller of the modem, as
one flat block (`xpic`) in sky130hd at 106.25 MHz. Each polarization's
symbol stream is buffered twice in dual-clock SRAM buffers, the opposite
stream is resampled by a cubic Farrow interpolator, derotated, filtered by
an adaptive complex FIR filter (6 taps at T/2) and added into the main
stream. The block has nine SRAM macros, four asynchronous clocks, the modes
`func` and `shift`, and a core clock trunk with a root gate and five
regional gates. It is not signed off: the open items are listed below and
in `signoff/pending`.

![routed layout](doc/layout.png)

## Targets and results

Figures come from commit 10ee67f (flow) and b831a9a (bench, open items),
from `make final` and the sign-off run `signoff run signoff/xpic.toml` on
that layout; the run is recorded in `runs/r03_first_pass.rst`.

| target | limit | measured | source |
|---|---|---|---|
| core_clk setup, slow corner, func | >= 0 ns | +0.36 ns | flow after ECO; sign-off slack passed |
| hold, fast corner | >= 0 ns | +0.10 ns | flow after ECO; sign-off slack passed |
| core_clk insertion | <= 4.0 ns | 5.69 ns (missed) | trunk report |
| core_clk skew, flops and SRAM clock pins | <= 0.6 ns | 0.36 ns | trunk report |
| regional gate arrival, spread | <= 1.6 ns, <= 0.25 ns | 1.53 ns, 0.001 ns | trunk report |
| receiver clock insertion, skew | <= 3.5 ns, <= 0.6 ns | 2.26 ns, 0.19 ns | trunk report |
| throughput (bench burst) | >= 26.5 Mbaud | 26.56 Mbaud | bench run `sustained` |
| router violations, DRC, LVS | 0 | 0, 0, clean | flow; sign-off run on r03 |
| cells (synthesis) | about 85,000 | 106,578 at TAPS 6 | runs/r01_sizing.rst |
| idle standard-cell power | <= 15% of full load | not measured on this layout | open |
| static IR drop | <= 3% per rail | not judged (power run failed) | open |

## What is closed and open

Closed: the specification, the interface and the review table (doc/); the
full RTL; the reference model and an eleven-run testbench; constraints for
both modes; synthesis, floorplan, power grid, scan insertion and stitching,
placement, clock trees, routing, ECO stage, GDS and hand-off views; the
early constraint check, the floorplan and scan check, the scan shift
simulation, the four-state check and the equivalence of the routed netlist
with the RTL.

Open (each in `signoff/pending` with its figure):

- Five bench runs fail: the error power bound in `sustained`, `skew` and
  `lowrate` (words still equal the model), the fade restart in `fade`, and a
  status read answered with the error status in `registers`. Mutants and
  coverage therefore do not run in CI yet.
- Core clock insertion is 5.69 ns against 4.0 ns.
- The locked limits give a planned size of 170,000 cells, twice the
  specification's 85,000; the project keeps to 85,000.
- The first whole sign-off run found a name clash in the scan enable tree of
  the netlist (a net and a cell of one name), which stopped the netlist-based
  checks, and slews over the 0.5 ns limit on that tree. Both are fixed in the
  flow since; the whole run has not been repeated on the fixed layout.

Flat timing across a hierarchy does not apply: the block is one level.

## Use

Needed tools: the `signoff` command (the project's sign-off), and the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, with OpenROAD, KLayout, Verilator and the sky130A kit.

| command | does |
|---|---|
| `make ci` | the test command: bench on the RTL with the lock, the flow to GDS, the early constraint check, floorplan, utilization, scan shift, four-state and equivalence checks; prints `N passed, N failed` |
| `make final` | synthesis to the routed, filled layout, GDS and hand-off views in `build/xpic/final/` |
| `make signoff` | the whole sign-off run and the project's own checks |
| `make early` | constraints and taps on the placed design |
| `make trunk-report`, `idle-power`, `utilization`, `xcheck`, `scan-shift` | the own checks |

Layout: `rtl/` (RTL), `tb/` (model and bench), `constraints/` (SDC by clock
and interface), `flow/` (layout stages), `checks/` (own checks), `tools/`
(tool set-up), `signoff/` (configuration, locked limits, open items),
`doc/` (plan, interface, review, verification), `runs/` (run table and
records).
