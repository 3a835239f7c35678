Release 1.2 layout, the whole sign-off run (r12)
================================================

r12 is the sign-off of the flow of commit c1ea70a, with spare modules and
decap cells, on the frozen RTL. A clean checkout of commit 320d395 (whose
flow files equal c1ea70a's) built the block from scratch and ran
``make signoff SIGNOFF_FLAGS=--record``. Its layout is the same, database for
database, as that of trial t5 of r11. The check scripts that count the spare
flops apart (commit 97486f4) were pulled into the checkout while the sign-off
run was at DRC, so the own checks ran with them on the same layout; no
layout stage ran again.

Whole sign-off run
------------------

``make signoff`` took 2 hours 29 minutes on 15 cores and exited with 2: the
flow to GDS and hand-off views 13 minutes, the sign-off run about 105 minutes
(DRC the longest at 6,294 s, against 6,129 s in r10 with fill only), and the
own checks about 30 minutes. The sign-off run ended::

    PASS  mutants      2 of 2 items passed, 859 s
    PASS  electrical   19 of 19 items passed, 916 s
    PASS  slack        45 of 45 items passed, 924 s
    PASS  equiv        6 of 6 items passed, 1156 s
    PASS  clocks       28 of 28 items passed, 1426 s
    PASS  lvs          11 of 11 items passed, 3289 s
    FAIL  rtl          4 of 6 items passed, 3617 s
            fail registers: 2140 of 9692 registers' next states differ from the RTL: u_canceller_h.filter_sum_q[15], ...
            fail macros: 1 of 529 macro inputs differ from the RTL: u_tap_store.u_ram.u_sram/clk1
            note: 588 registers of the RTL have no partner: symbol_restart_16_v, symbol_restart_16_h, u_clock_ctrl.process_pipe_q[14], ...
            note: 589 registers of the final netlist have no partner: u_canceller_h.energy_q[0][0], u_canceller_h.energy_q[0][10], ...
    PASS  drc          3 of 3 items passed, 6294 s
    figures: ... power_mw=213.96 period_ns=9.411 setup_slack_ns=0.57475 hold_slack_ns=0.097336 timed_endpoints=50387
    SIGNOFF FAIL xpic (not signed off): 28 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults, record

The own checks all passed, among them::

    figure (slow corner)                     ns    limit   result
    gate clock pin arrival                1.094    1.600   ok
    regional gate spread                  0.001    0.250   ok
    core_clk insertion                    3.610    4.000   ok
    core_clk skew                         0.412    0.600   ok
    rxh_clk insertion                     2.632    3.500   ok
    rxv_clk insertion                     1.844    3.500   ok
    375 spare flops in 125 modules, left out of the count below
    10284 of 10284 scan flops on the chains
    SCAN SHIFT PASS
    idle standard-cell power: 12.20% of full load, limit 15.0%
    utilization: 58.72% of the core (cells, spares, taps and macros, without fill and decap)
    model slow: 590 slacks compared, 0 beyond 0.05 ns
    gds: xpic 3072.34 x 2056.32 um as in the abstract, 1560946 instances of 268 cells, 40556 fill and 192954 decap cells, ...

The figures were written to runs/signoff.csv.

The rtl failure
---------------

The registers without a partner are bits of two-dimensional arrays, which
the final netlist names ``energy_q[0][0]`` and the check's reading of the RTL
``energy_q[0]`` or a flattened index, 127 in each canceller, 40 in each main
path's write pointer and about 250 in ``clock_ctrl``. In r10 the same
registers were paired and the check passed with 3,199 of 31,479 compare
points on random cycles. Every difference it reports comes through the
unpaired registers. Runs of the check alone (``--only rtl``), each in a
scratch copy of the configuration:

.. list-table::
   :header-rows: 1

   * - layout
     - result
   * - r10 (release 1.1), rerun on the same day
     - PASS, 3,199 of 31,479 points on random cycles
   * - r12
     - FAIL, 588 and 589 registers without a partner, 2,140 next states
   * - r12 with the 1,375 spare cells removed from the DEF
     - FAIL, the same figures
   * - trial t3 of r11 (spares, no driver copy in the ECO)
     - FAIL, the same figures
   * - r12 with the 192,954 decap cells removed from the DEF
     - FAIL, the same figures
   * - r12, with the unpaired array registers listed under ``[[retimed]]``
     - FAIL, the same figures; the tap store's ``clk1``, which no listed
       register reaches, must still be proved

The project's equivalence run (``make equiv``, CI on a clean clone of
97486f4) proved the routed netlist of the same flow equal to the RTL, with
the spare flops in the netlist.
It counted 1,375 spare cells in 125 modules, 375 of them flops, each
loading only its module's tie nets and driving nothing, and 10,548
registers and latches in the RTL against 10,835 in the netlist, and passed;
and sign-off's own ``equiv`` check proved the final netlist equal to the
synthesized one, which is byte for byte release 1.1's.

So neither the spare cells, nor the decap cells, nor the ECO's driver copy
brings the failure on: the check fails alike without each of them, and
passes on release 1.1's layout. In every failing netlist it also leaves the
tap gate's second copy (``u_clock_ctrl.u_gate_tap.u_cell_clone2``) without a
partner, the one register more on the netlist's side, although that copy
has the same cell and the same pins as in release 1.1's netlist. What else
of the new layouts it reacts to was not found in that session. The rtl
item stayed open as ``xpic:rtl`` in signoff/pending, with a reason that
started with ``tool:``, and the equivalence run stood in for it.

Not run
-------

The run at the release bars (``signoff run signoff/xpic.toml --release``) was
not started, since the rtl check failed.

After the run: the cause
------------------------

Three reruns of the rtl check alone (``--only rtl``) on r12's layout, as
built, each in a scratch copy of the configuration:

.. list-table::
   :header-rows: 1

   * - rerun
     - what it showed
   * - as configured, the check's work folder copied every 10 s
     - The check reads the RTL in up to three ways in turn (the script of
       each stays in its folder): with Yosys's own reader, which stops on
       the package's syntax; with the slang front end as written; and with
       the slang front end after a coarse synthesis. On release 1.1's layout
       it passed with the second. On r12 it left the second after 18
       minutes without a list of points and reported the third, whose
       renamed array registers are the 588 without a partner. FAIL as in
       the run.
   * - the buffer of the tap store's ``clk1`` moved from the tree of the tap
       gate's second copy to the gate's own tree (a diagnostic DEF, not a
       layout of the flow)
     - The macros item passed and the copy had its partner, but the
       registers item failed alike (588 registers without a partner): the
       copy was not the cause. FAIL.
   * - ``patience = 4`` (sign-off's setting that multiplies every tool's
       time-out, meant for a large design)
     - PASS, 7 of 7 items, 2,984 s; 3,180 of 31,479 compare points rest on
       the 20,000 random cycles (release 1.1's layout: 3,199), every macro
       input proved, the copy paired.

So the check was not wrong: its proofs on the design as written need more
than the default time at this size (about 140,000 placed cells), and
release 1.1's layout had passed within it. The configuration now sets
``patience = 4`` with that reason, and the row ``xpic:rtl`` is removed. The
layout is unchanged; run r13 is the whole sign-off on it.
