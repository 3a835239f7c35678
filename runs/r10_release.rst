Release 1.1, the whole sign-off run and the release run (r10)
=============================================================

r10 is the sign-off of commit 8a9cea8, the core clock distribution of r09
with a leaf buffer below each fine gate copy. A clean checkout built the
block from scratch and ran ``make signoff SIGNOFF_FLAGS=--record``; then
``signoff run signoff/xpic.toml --release`` ran on the same layout. The RTL
is the frozen one, and the layout equals r09's trial vd up to the clock
stage, where it starts from the same database.

Whole sign-off run
------------------

``make signoff`` took 2 hours 18 minutes on 15 cores and exited with 0: the flow to GDS and hand-off
views 14 minutes, the sign-off run 104 minutes (DRC the longest at
6,129 s), and the own checks about 25 minutes. The sign-off run ended::

    PASS  mutants      2 of 2 items passed, 1137 s
    PASS  electrical   19 of 19 items passed, 1435 s
    PASS  slack        45 of 45 items passed, 1455 s
    PASS  clocks       28 of 28 items passed, 1907 s
    PASS  rtl          7 of 7 items passed, 3496 s
    PASS  drc          3 of 3 items passed, 6129 s
    figures: ... power_mw=212.63 period_ns=9.411 setup_slack_ns=0.67014 hold_slack_ns=0.083899
    SIGNOFF PASS xpic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks passed, among them::

    figure (slow corner)                     ns    limit   result
    gate clock pin arrival                1.100    1.600   ok
    regional gate spread                  0.000    0.250   ok
    core_clk insertion                    3.730    4.000   ok
    core_clk skew                         0.443    0.600   ok
    rxh_clk insertion                     2.165    3.500   ok
    rxv_clk insertion                     2.011    3.500   ok
    trunk report (slow corner): passed
    idle standard-cell power: 11.82% of full load, limit 15.0%
    utilization: 58.42% of the core (cells, taps and macros)
    model slow: 590 slacks compared, 0 beyond 0.05 ns
    gds: xpic 3072.34 x 2056.32 um as in the abstract, 1636056 instances of 273 cells, 333548 fill cells, 8 sky130_sram_2kbyte_1rw1r_32x512_8, 1 sky130_sram_1kbyte_1rw1r_32x256_8, 52 layers drawn

The same own checks were also run by hand on this build while the sign-off
run was still at DRC, with the same figures.

Latest sink of each region, slow corner, flow extraction (ns):

.. list-table::
   :header-rows: 1

   * - region
     - trunk
     - root gate
     - regional gate
     - distribution
     - fine gate
     - leaf
     - total
   * - canc_h
     - 0.496
     - 0.604
     - 0.573
     - 1.097
     - 0.386
     - 0.324
     - 3.480
   * - canc_v
     - 0.496
     - 0.604
     - 0.510
     - 1.369
     - 0.374
     - 0.319
     - 3.672
   * - cross_h
     - 0.496
     - 0.604
     - 0.542
     - 1.092
     - 0.381
     - 0.290
     - 3.405
   * - cross_v
     - 0.496
     - 0.604
     - 0.611
     - 1.092
     - 0.364
     - 0.301
     - 3.467
   * - tap
     - 0.496
     - 0.604
     - 0.612
     - 1.143
     - 0.376
     - 0.315
     - 3.547
   * - budget, latest region (tap)
     - 0.548
     - 0.573
     - 0.595
     - 1.158
     - 0.382
     - 0.327
     - 3.583

The latest sink overall, at 3.730 ns, is a padded ``canc_v`` sink; the
``canc_v`` row's distribution includes a repeater that the ECO put on one
driver whose routed slew was 0.441 ns, above the 0.43 ns that clock nets are
held to, and that repeater is the segment that passed its budget. Without
it, the latest unpadded sink would be the tap's at 3.55 ns.

Run at the release bars
-----------------------

``signoff run signoff/xpic.toml --release`` then ran on the same checkout
and layout, with nothing rebuilt, in 95 minutes on 15 cores (DRC again the
longest, at 5,696 s). At the release bars the mutation score counts only the
design's own bench, and the record check compares every figure with
``runs/signoff.csv`` as the whole run wrote it. It ended::

    PASS  mutants      2 of 2 items passed, 704 s
            note: survivor 8 (all): rtl/sync_cell.sv:14: u_clock_ctrl.u_reg_flag.stage_q is never reset
            note: survivor 105 (control): rtl/reset_sync.sv:11: u_main_path_v.u_stream_reset.first_q stuck at 1
            note: survivor 107 (control): rtl/tap_store.sv:268: 'assign busy = |reload_request || |save_request || access_request' stuck at 1, in the logic of u_tap_store.busy
    PASS  lvs          11 of 11 items passed, 3107 s
    PASS  rtl          7 of 7 items passed, 3554 s
    PASS  drc          3 of 3 items passed, 5696 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_mbaud=26.56 ... power_mw=212.63 period_ns=9.411 setup_slack_ns=0.67014 hold_slack_ns=0.083899
    SIGNOFF PASS xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its mutation items read 29 of 30 caught (96.7%, at least 85) and 18 of 20
in the control logic (90%, at least 70); coverage 98.5% of lines and 97.9%
of branches, as in the whole run. Every recorded figure equalled the whole
run's.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``make signoff SIGNOFF_FLAGS=--record``, clean checkout of 8a9cea8
     - ``SIGNOFF PASS xpic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``, then the own checks, all passed
   * - ``signoff run signoff/xpic.toml --release``, same checkout and layout
     - ``SIGNOFF PASS xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults``

Not checked
-----------

Sign-off noted what it left out in both runs, and these stay unchecked: the
inside of the SRAM macros (black boxes in LVS and DRC, typical-only timing
and power views); metal density; about 3,200 of 31,480 compare points of the
RTL against the routed netlist (3,195 of 31,476 in the whole run, 3,199 of
31,479 in the release run), which rest on 20,000 random cycles and not on a
proof; glitch power; the shift mode in the crossing search.
