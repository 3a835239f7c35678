Release 1.0 (r08)
=================

r08 is the release of commit d2a109a. A clean checkout built the block from
scratch and ran ``make signoff``, then ``signoff run signoff/xpic.toml
--release`` on the same layout. The RTL is the frozen one, and the layout
differs from r07's only in the met5 straps, which now reach the west and
east edges of the outline. The DEF's components and nets equal r07's.

Whole sign-off run
------------------

``make signoff`` took 2 hours 10 minutes on 15 cores: the flow to GDS and
hand-off views 14 minutes, the sign-off run 92 minutes (DRC the longest at
5,525 s), and the own checks 23 minutes. The sign-off run ended::

    PASS  mutants      2 of 2 items passed, 848 s
    PASS  slack        45 of 45 items passed, 1130 s
    PASS  electrical   19 of 19 items passed, 1121 s
    PASS  ir           2 of 2 items passed, 1943 s
    PASS  lvs          11 of 11 items passed, 2926 s
    PASS  drc          3 of 3 items passed, 5525 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=211.15 period_ns=9.411 setup_slack_ns=0.6793 hold_slack_ns=0.10636
    SIGNOFF PASS xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every recorded figure equals r07's. The own checks that followed gave::

    core_clk insertion                    4.796    4.000   FAIL
    trunk report (slow corner): 1 limits missed
    trunk report (fast corner): figures only, no limits at this corner
    gds: xpic 3072.34 x 2056.32 um as in the abstract, 1649671 instances of 268 cells, ...
    utilization: 58.42% of the core (cells, taps and macros)
    XCHECK PASS                   (RTL, synthesized and layout netlists)
    SCAN SHIFT PASS               (eight chains, 10284 of 10284 scan flops)
    idle standard-cell power: 11.36% of full load, limit 15.0%
    VDD        148     0.0994     10.41   0.578    1155.29     772.33   u_cross_buf_v.u_ram_s1.u_sram/vccd1
    VSS        150     0.0994     10.41   0.578    1155.29     275.53   u_main_buf_v.u_ram_s1.u_sram/vssd1
    make: *** [Makefile:29: signoff] Error 1

so ``make signoff`` failed on the trunk report alone, as the open item in
signoff/pending says. Every other own check passed.

View read-back
--------------

``make views-check`` in that run read each hand-off view with a tool that
did not write it::

    abstract: VDD POWER, 222 met5 shapes
    abstract: VSS GROUND, 225 met5 shapes
    abstract: xpic 3072.34 x 2056.32 um, 305 signal pins, blockages on li1 met1 met2 met3 met4 met5 nwell pwell
    model slow: setup 196, hold 188, clock to output 214 arcs; clock pins 0.1127/0.0245/0.0252/0.0999 pF; ...
    model typ: setup 196, hold 188, clock to output 214 arcs; clock pins 0.1028/0.0231/0.0236/0.0905 pF; ...
    model fast: setup 196, hold 188, clock to output 214 arcs; clock pins 0.0947/0.0221/0.0226/0.0855 pF; ...
    netlist, slow parasitics, func constraints: 140716 cells, 145813 nets, every loaded driver annotated, ...
    netlist, typ parasitics, shift constraints: 140716 cells, 145813 nets, every loaded driver annotated, ...
    netlist, fast parasitics, func constraints: 140716 cells, 145813 nets, every loaded driver annotated, ...
    gds: ... 337025 fill cells, 8 sky130_sram_2kbyte_1rw1r_32x512_8, 1 sky130_sram_1kbyte_1rw1r_32x256_8, 52 layers drawn

Clock-to-output of ``dmh_valid`` in the first table entry reads 5.76 ns in
the slow model, 3.14 ns in the typical one and 2.07 ns in the fast one, so
each model carries its own corner's delays. Before this release the mode
views had lost the case analysis on ``scan_en``, and the functional model
carried setup and hold arcs on it against all four clocks. The read-back
first failed on that and on the reset inputs, which have no hold check by
the constraints. The reset inputs are now expected, and ``scan_en`` is held.

Release run
-----------

``signoff run signoff/xpic.toml --release`` on the same checkout and layout
took 82 minutes (DRC 4,890 s). At the release only the design's own bench
counts for mutants, and mutant 107 (the tap store held busy), which the clock
gate testbench catches, survives there with 8 and 105::

    PASS  mutants      2 of 2 items passed, 622 s
            note: survivor 107 (control): rtl/tap_store.sv:268: 'assign busy = ...' stuck at 1, in the logic of u_tap_store.busy
    PASS  drc          3 of 3 items passed, 4890 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=211.15 period_ns=9.411 setup_slack_ns=0.6793 hold_slack_ns=0.10636
    SIGNOFF PASS xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults

That is 29 of 30 and 18 of 20 mutants, above the bars of 85% and 70%. The
figures equal those of the whole run and of r07.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``make signoff``, clean checkout of d2a109a
     - ``SIGNOFF PASS xpic: 30 passed; not applicable: frozen, rebuilt,
       levels, faults``, then the own checks: trunk report failed on core
       clock insertion (4.796 ns, limit 4.0 ns), every other own check
       passed; make exited with an error
   * - ``signoff run signoff/xpic.toml --release``
     - ``SIGNOFF PASS xpic: 30 passed; not applicable: frozen, rebuilt,
       levels, faults``

The block is therefore not signed off: the command passes it, and the one
target that it does not measure, core clock insertion, stays open in
signoff/pending.

Not checked
-----------

Sign-off noted what it left out, and these stay unchecked: the inside of
the SRAM macros (black boxes in LVS and DRC, typical-only timing and power
views); metal density; 3,198 of 31,475 compare points of the RTL against
the routed netlist, which rest on 20,000 random cycles and not on a proof;
glitch power; the shift mode in the crossing search. The testbench was not
run on the timing models, and the models were timed only in a chip top that
wires the ports straight through (below), not in a chip.

Timing models against the netlist
---------------------------------

The model check was added after the release, at commit c00a1c5, and run on
the views of this run (``make model-check`` with this run's build folder).
Each corner's model in a chip top and the routed netlist with that corner's
parasitics gave the same worst setup and hold slack at every data port
within 0.05 ns::

    model slow: largest setup difference -0.016 ns at dmh_data[24]
    model slow: largest hold difference -0.010 ns at reg_addr[14]
    model slow: 590 slacks compared, 0 beyond 0.05 ns
    model typ: 590 slacks compared, 0 beyond 0.05 ns
    model fast: 590 slacks compared, 0 beyond 0.05 ns

The four reset inputs were not compared. Their only check is the crossing's
maximum delay, which ignores clock latency, and the slow model gives them up
to 2.5 ns more slack than the netlist (``rxh_rst_n``, 9.975 against
7.443 ns). The integration notes tell the chip to time them on the netlist.
The check was seen to fail once on a bad input: the fast model against the
slow netlist's slacks gave 572 differences beyond 0.05 ns and a FAULT line.
