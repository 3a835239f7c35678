Runs
====

Each row is one run of the flow at full size. Slack is the worst setup slack
(WNS) and its total (TNS) at the slow corner on core_clk, hold the worst hold
slack at the fast corner, overflow the global-route overflow in tracks, and
cells and area the synthesized netlist's standard cells and their area,
unless the row says placed. Clocks are ideal until the tree is built. A
record of each run that decided something follows the table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - cells
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (mm2)
   * - r01
     - d49af13, TAPS 12
     - detailed placement
     - 171,736
     - -0.708
     - -282
     - not timed
     - 1
     - not routed
     - 1.399
   * - r02
     - ee4e042, TAPS 6
     - detailed placement
     - 106,578
     - -0.142
     - -0.261
     - not timed
     - 0
     - not routed
     - 0.878
   * - r03
     - 10ee67f
     - GDS, whole sign-off
     - 134,237 placed
     - +0.36
     - 0
     - +0.10
     - 0
     - 0
     - 1.098
   * - r04
     - 3a9c180
     - GDS
     - 100,985
     - +0.25
     - 0
     - +0.09
     - 0
     - 0
     - 0.853
   * - r05
     - 502b235
     - GDS, sign-off stopped after timing
     - 101,638
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 0
     - 0.854
   * - r06
     - 88a91b4
     - GDS, whole sign-off
     - 101,638
     - +0.40
     - 0
     - +0.115
     - 0
     - 0
     - 0.854 (1.216 placed)
   * - r07
     - 55b143b
     - GDS, whole sign-off
     - 101,638
     - +0.68
     - 0
     - +0.106
     - 0
     - 0
     - 0.854 (1.279 routed)
   * - r08
     - d2a109a, release 1.0
     - GDS, whole sign-off and release run
     - 101,638
     - +0.68
     - 0
     - +0.106
     - 0
     - 0
     - 0.854 (1.279 routed)
   * - r09
     - trials ahead of acc0a63, the last on its scripts
     - routed, flow extraction
     - 101,638
     - +0.56
     - 0
     - +0.09
     - 1
     - 0
     - 0.854 (1.233 at global route)
   * - r10
     - 8a9cea8, release 1.1
     - GDS, whole sign-off and release run
     - 101,638
     - +0.67
     - 0
     - +0.084
     - 1
     - 0
     - 0.854
   * - r11
     - trials t1 to t5 ahead of c1ea70a, t5 on its scripts
     - routed, flow extraction
     - 101,638
     - +0.42
     - 0
     - +0.10
     - 0
     - 0
     - 0.854
   * - r12
     - 320d395 (flow of c1ea70a), release 1.2 layout
     - GDS, whole sign-off (rtl failed at the default time-outs)
     - 101,638
     - +0.575
     - 0
     - +0.097
     - 0
     - 0
     - 0.854
   * - r13
     - 933d682 (layout of r12), release 1.2
     - whole sign-off and release run, both passed
     - 101,638
     - +0.575
     - 0
     - +0.097
     - 0
     - 0
     - 0.854
   * - r14
     - 60655ca, release 1.3 fix
     - metal-only fix on r12's layout, whole sign-off of the fix passed, own checks passed
     - 101,638 (fix: 17 spare cells joined)
     - +0.575
     - 0
     - +0.098
     - 0
     - 0 (router)
     - 0.854
   * - r15
     - ab79edc, repaired RTL of a3e0599
     - GDS from scratch, whole sign-off passed, own checks passed, not released
     - 101,776
     - +0.559
     - 0
     - +0.101
     - 0
     - 0
     - 1.358 (sign-off cell area)

   * - r16
     - 10efa1f, two-term timing loop of eef1e3b
     - GDS from scratch, whole sign-off passed, own checks passed, not released
     - 105,207
     - +0.143
     - 0
     - +0.117
     - 0
     - 0
     - 1.362 (sign-off cell area)

Records
-------

- r01, r02: sizing at the first synthesis (runs/r01_sizing.rst)
- r03, r04: first pass to GDS and the first whole sign-off run (runs/r03_first_pass.rst)
- r05, r06: regional clock nets, bench convergence and the second whole sign-off run (runs/r05_clock_closure.rst)
- r07: core clock insertion at the floorplan, and the clock net over the slew limit (runs/r07_insertion_floorplan.rst)
- r08: release 1.0, the clean ``make signoff`` and the release run (runs/r08_release.rst)
- r09: core clock distribution from the insertion budget (runs/r09_budgeted_distribution.rst)
- r10: release 1.1, the clean ``make signoff`` and the release run (runs/r10_release.rst)
- r11: spare modules and decap cells, trials (runs/r11_spares.rst)
- r12: the release 1.2 layout, the clean ``make signoff`` and the rtl check's failure and its cause (runs/r12_signoff.rst)
- r13: release 1.2, the clean ``make signoff`` and the release run (runs/r13_release.rst)
- r14: the release 1.3 metal-only fix, its first versions and its sign-off runs (runs/r14_metal_fix.rst)
- r15: the repaired RTL, its layout trials and the clean ``make signoff`` (runs/r15_repairs.rst)
- r16: the two-term timing loop, the antenna fix in the ECO stage and the clean ``make signoff`` (runs/r16_timing_loop.rst)

Probe simulations are not flow runs and have no row in the table:

- P1: the rate term's dead band, the write edge and the reload's last tap (runs/p1_dead_band.rst)
