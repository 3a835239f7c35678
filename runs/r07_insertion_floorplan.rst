Core clock insertion at the floorplan, and the clock net over the slew limit (r07)
==================================================================================

r07 is the layout of the frozen RTL after a fourth attempt at the core clock
insertion and a fix for the one clock net that failed sign-off's slew check
on r06. Insertion still misses its limit. The slew fault is gone.

Where the insertion goes
------------------------

The trunk report now splits the latest sink of each region into segments.
At the tree stage of the r06 flow, with placement parasitics, every region
was padded up to its latest unpadded trees, which lay in the tap region.
The table gives the latest sink without padding of each region (ns, slow
corner). ``canc_v`` and the ungated branch had no unpadded sink.

.. list-table::
   :header-rows: 1

   * - region
     - trunk
     - root gate
     - regional gate
     - distribution
     - fine gate
     - tree
     - total
   * - cross_h
     - 1.095
     - 0.441
     - 0.375
     - 1.210
     - 0.353
     - 1.051
     - 4.524
   * - canc_h
     - 1.095
     - 0.441
     - 0.381
     - 1.374
     - 0.330
     - 0.980
     - 4.600
   * - tap
     - 1.095
     - 0.441
     - 0.383
     - 1.727
     - 0.356
     - 0.704
     - 4.706
   * - cross_v
     - 1.095
     - 0.441
     - 0.375
     - 1.207
     - 0.331
     - 1.020
     - 4.469

Every stage after the regional gate is a clkbuf_16 or a clock gate of 0.3 to
0.45 ns at the slow corner. The latest tap path passed nine of them: the
driver, a feed at the hub, the group buffer at the group's centre 1.1 mm
away, two padding cells, the fine gate, the tree's root buffer and one more
level. The driver alone took 0.53 ns, because it carried all 31 of the tap
region's groups at 0.41 ns of slew. The trunk, root gate and regional gate
take 1.9 ns before any of it, so the 4.0 ns limit leaves about 2 ns for
distribution and trees where these paths use 2.8.

Attempts at the floorplan and placement
---------------------------------------

Each change was judged at the tree stage against the r06 flow's latest
unpadded tree of 4.80 ns.

.. list-table::
   :header-rows: 1

   * - change
     - latest tree (ns)
     - result
   * - tap store on the midline beside the hub, hub at its west edge, drivers
       by direction (commit 31fc58b)
     - 5.66
     - The regions stayed as spread as before (tap sinks 1.17 mm from the hub
       at the median), and the V cross path spread into the west channel,
       with trees of 1.86 ns.
   * - the same with placement boxes for the five regions, registers found
       by their clock and logic by the one region that it feeds
     - 6.21
     - The tap region came within 1.08 mm of the hub (1.63 mm before), but
       the ungated control banks were pushed out and their trees took
       2.56 ns. The gated regions' own latest trees were 4.65 to 4.99 ns.
   * - drivers by direction alone, at most 12 groups each, r06 floorplan
     - 4.64
     - kept
   * - drivers, and feeds every 800 um from the hub
     - 4.85
     - kept for slew (below)
   * - the tree builder's root buffer removed below each fine gate
     - 5.08
     - A fine gate then drove up to eight leaf buffers at 0.84 ns of slew.
   * - far groups driven from the drivers without the feed at the hub, a far
       group counting three toward a driver's 12
     - 4.80
     - The regional gates drove up to seven drivers and slowed by up to
       0.13 ns, which ate the stage saved; insertion with padding 4.869 ns
       against 4.876. Not kept.
   * - tree builder: sink clusters of up to 32 sinks and 150 um
     - 5.10
     - Slower leaves. Not kept.
   * - tree builder: no balancing between trees, or a skew limit of 0.45 ns
       for 0.2
     - 4.85
     - No change at all.

The placement spreads the gated logic over the whole 2 mm height of the
logic region, so any hub on the midline lies at least 0.9 mm from the
farthest banks. Moving the hub east within the 1.6 ns arrival budget
changes little: with r07's placement the 90th percentile of gated sinks
lies 1.29 mm from the hub at x = 1812 um, 1.19 mm at 2000 um and 1.20 mm at
2100 um, and the farthest lies 1.55 to 1.71 mm away at each. Compact boxes
bring the gated area (0.83 mm2 of cells, 1.5 mm2 at placement density, with
the store) no closer than about 1 mm from a hub beside the macro columns.

Slew on the clock distribution
------------------------------

On r06 a feed at the hub drove the wire to a group 1.5 mm away, global-route
repair added a repeater beside the feed, and that repeater's 1.6 mm wire
ended at 0.454 ns in the flow's extraction and at 0.5043 ns in sign-off's.
Far groups now get a feed every 800 um from the hub, and no hand-built clock
wire is longer. The ECO also splits any clock net over 0.42 ns with a
repeater halfway to its loads and then repairs hold.

Results
-------

Routed block of commit d7c5541, flow extraction, slow corner:

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r07
   * - core insertion (ns)
     - 4.872
     - 4.796
   * - core skew (ns)
     - 0.546
     - 0.391
   * - regional gate arrival (ns)
     - 1.479
     - 1.476
   * - worst clock slew, flow extraction (ns)
     - 0.459
     - below 0.36
   * - worst clock slew, sign-off's extraction (ns)
     - 0.5043
     - 0.377 (``reg_clk`` tree)
   * - worst data slew, sign-off's extraction (ns)
     - not read
     - 0.315 (SRAM address pin)

The slews in sign-off's extraction were read on every routed input pin of
the preview run's slow-corner parasitics. With the case analysis on
``scan_mode`` lifted, its fanout reads 0.436 ns, below the limit.

Whole sign-off run
------------------

The whole run of ``make signoff SIGNOFF_FLAGS=--record`` on commit 5da9227
(layout inputs as in 55b143b, every stage up to date) took 105 minutes,
DRC the longest at 104. A preview run on 55b143b with the earlier bench had
failed only because the two slew rows of the open list no longer matched a
fault. The final run ended::

    PASS  mutants      2 of 2 items passed, 947 s
    PASS  electrical   19 of 19 items passed, 1278 s
    PASS  slack        45 of 45 items passed, 1287 s
    PASS  gatesim      22 of 22 items passed, 2199 s
    PASS  ir           2 of 2 items passed, 2429 s
    PASS  lvs          11 of 11 items passed, 3761 s
    PASS  drc          3 of 3 items passed, 6255 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... power_mw=211.15 period_ns=9.411 setup_slack_ns=0.6793 hold_slack_ns=0.10636
    SIGNOFF PASS xpic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks that ``make signoff`` runs after it gave the same figures
as on the preview: the trunk report misses core insertion (4.796 ns) and
meets every other limit, and utilization (58.42%), the four-state check on
the RTL and both netlists, scan shift through all eight chains and idle
power (11.54% of full load) pass. Timing and power rest on the SRAMs'
typical-only views and are estimates.
