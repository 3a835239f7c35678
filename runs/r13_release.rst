Release 1.2, the whole sign-off run and the release run (r13)
=============================================================

r13 is the sign-off of commit 933d682, whose flow, constraints and RTL
equal those of run r12 (the flow of commit c1ea70a, with spare modules and
decap cells) and whose sign-off configuration sets ``patience = 4``
(runs/r12_signoff.rst, After the run). A clean checkout of 933d682 ran
``make signoff SIGNOFF_FLAGS=--record``; then
``signoff run signoff/xpic.toml --release`` ran on the same checkout and
layout.

The build folder of that checkout started as a copy of r12's, which a clean
checkout had built from scratch. Every layout stage is redone only when the
content of its inputs changes, and none had changed, so no stage ran: the
layout, the GDS and the hand-off views are r12's, file for file.

Whole sign-off run
------------------

``make signoff`` took 2 hours 28 minutes on 15 cores and exited with 0: the
sign-off run 109 minutes (DRC the longest at 6,557 s, the rtl check 4,577 s
against 3,617 s in r12 with the default time-outs), and the own checks 38
minutes, while the release run had started beside them. The sign-off run
ended::

    PASS  mutants      2 of 2 items passed, 796 s
    PASS  electrical   19 of 19 items passed, 893 s
    PASS  slack        45 of 45 items passed, 903 s
    PASS  equiv        6 of 6 items passed, 1122 s
    PASS  clocks       28 of 28 items passed, 1358 s
    PASS  lvs          11 of 11 items passed, 3299 s
    PASS  rtl          7 of 7 items passed, 4577 s
            note: not a full proof: 3180 of 31479 compare points rest on 20000 random cycles (...)
    PASS  drc          3 of 3 items passed, 6557 s
    figures: ... power_mw=213.96 period_ns=9.411 setup_slack_ns=0.57475 hold_slack_ns=0.097336 timed_endpoints=50387
    SIGNOFF PASS xpic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure equalled r12's, so ``runs/signoff.csv`` did not change. The own
checks all passed, with r12's figures, among them::

    gate clock pin arrival                1.094    1.600   ok
    regional gate spread                  0.001    0.250   ok
    core_clk insertion                    3.610    4.000   ok
    core_clk skew                         0.412    0.600   ok
    rxh_clk insertion                     2.632    3.500   ok
    rxv_clk insertion                     1.844    3.500   ok
    trunk report (slow corner): passed
    model slow: 590 slacks compared, 0 beyond 0.05 ns
    gds: xpic 3072.34 x 2056.32 um as in the abstract, 1560946 instances of 268 cells, 40556 fill and 192954 decap cells, ...
    utilization: 58.72% of the core (cells, spares, taps and macros, without fill and decap)
    XCHECK PASS (RTL, synthesized and routed netlists)
    SCAN SHIFT PASS
    idle standard-cell power: 12.20% of full load, limit 15.0%
    edge-fed IR drop: passed (0.589% and 0.590% at full load; 2.428% and 2.422% at default activity)

Run at the release bars
-----------------------

``signoff run signoff/xpic.toml --release`` then ran on the same checkout
and layout, with nothing rebuilt, in 97 minutes on 15 cores (DRC again the
longest, at 5,840 s; the own checks of the whole run shared the cores for
its first 38 minutes). At the release bars the mutation score counts only
the design's own bench, and the record check compares every figure with
``runs/signoff.csv`` as the whole run wrote it. It ended::

    PASS  coverage     3 of 3 items passed, 420 s
    PASS  mutants      2 of 2 items passed, 662 s
            note: survivor 8 (all): rtl/sync_cell.sv:14: u_clock_ctrl.u_reg_flag.stage_q is never reset
            note: survivor 105 (control): rtl/reset_sync.sv:11: u_main_path_v.u_stream_reset.first_q stuck at 1
            note: survivor 107 (control): rtl/tap_store.sv:268: 'assign busy = |reload_request || |save_request || access_request' stuck at 1, in the logic of u_tap_store.busy
    PASS  lvs          11 of 11 items passed, 3177 s
    PASS  rtl          7 of 7 items passed, 4499 s
    PASS  drc          3 of 3 items passed, 5840 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_mbaud=26.56 ... power_mw=213.96 period_ns=9.411 setup_slack_ns=0.57475 hold_slack_ns=0.097336
    SIGNOFF PASS xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its mutation items read 29 of 30 caught (96.7%, at least 85) and 18 of 20
in the control logic (90%, at least 70); coverage 98.5% of lines and 97.9%
of branches, as in the whole run and in release 1.1. The rtl check again
left 3,180 of 31,479 compare points to the random cycles. Every recorded
figure equalled the whole run's.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``make signoff SIGNOFF_FLAGS=--record``, clean checkout of 933d682
     - ``SIGNOFF PASS xpic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``, then the own checks, all passed
   * - ``signoff run signoff/xpic.toml --release``, same checkout and layout
     - ``SIGNOFF PASS xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults``

Not checked
-----------

As in release 1.1 (runs/r10_release.rst, Not checked): the inside of the
SRAM macros (black boxes in LVS and DRC, typical-only timing and power
views, so timing, power and IR figures are estimates), metal density, the
3,180 of 31,479 compare points of the rtl check that rest on random cycles,
glitch power, and the shift mode in the crossing search. No fix with the
spares on the routed database has been tried.
