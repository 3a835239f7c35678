Regional clock nets, bench convergence and the second whole sign-off run (r05, r06)
===================================================================================

r05 (commit 502b235) is the first layout of the frozen RTL, and r06 (commit
88a91b4) the same layout after an ECO that the sign-off run on r05 asked for. It carries three
RTL-side fixes that the bench and the first whole sign-off run asked for, a
new structure below the regional gates, and two flow repairs that the run on
r04 found.

Bench and RTL
-------------

Five bench runs failed on r03. In ``sustained``, ``skew`` and ``lowrate`` every
output word equalled the model's while the error power stayed near 6,000.
The stimulus had placed the interference at the other stream's own symbol
rate and four symbols into a six-tap span. Interpolating the other stream at
the ratio of the receiver rates and placing it TAPS/4 symbols in made all
three converge below their bounds, and ``fade`` with them. ``registers`` read
``STATE_V`` two cycles after a register reset alone and got 0xFFFF_FFFF::

    ERROR: 129942894: read of 0101 answered with the error status outside a core reset

The register domain's core-reset flag was reset to 1 with the register
domain, so a core access in the next two cycles was refused. It now starts
from 0. The sign-off RTL comparison reported the two unread sample 1 macros
of the main buffers as present only in the final netlist; they now carry a
keep attribute. The mutation check then caught 24 of 30 mutants, and new
bench checks raised that to 29 of 30 (doc/verification.rst).

Clock structure
---------------

On r03 the latest gated sinks passed a tree on their regional net, which
balanced the fine gates against the regional registers and the cross
buffers' SRAM clocks, and took 2.6 ns from the regional gate to a fine gate
(cross-path coefficient bank, 5 buffer levels). Three structures were
tried, judged at the tree stage with placement parasitics:

.. list-table::
   :header-rows: 1

   * - structure
     - latest sink after the tree (ns)
     - what limited it
   * - regional trees (r03, r04)
     - 5.68
     - the regional tree, 2.6 ns
   * - fine gates moved beside their regional gate
     - 6.20
     - the ``tap`` gate with 65 loads (1.3 ns), trees of 2 ns from the hub
   * - regional registers and SRAM buffers on a buffer of their own
     - 6.58
     - the tree to the tap store still followed the regional tree
   * - regional nets buffered by hand in groups
     - 4.91
     - kept

In the kept structure each regional gate drives one buffer beside it, which
feeds one buffer for each group of loads, by place. Without a centre buffer
for far groups, group nets of 1.1 mm ended at 0.54 ns slew and the ECO's
repair buffered them, which moved the core skew to 0.83 ns. With one, the
routed block had no clock slew fault. The ECO's pads had overshot their
nominal delay by 0.3 ns, so it now pads only sinks that would break the
0.6 ns skew limit. A buffer at the clock pin ahead of the trunk was also
tried and made the regional gates later (1.66 ns against 1.61), so it was
not kept.

The root gate's wire to the regional gates (50 fF of 65 fF) put them at
1.605 ns. At 12 um spacing they see the clock at 1.479 ns. The cross-path
lanes then ended at -0.07 ns after the ECO, launched from a padded stage
register and captured by a fine-gate tree that routing had made 0.6 ns
earlier, so the repairs aim 0.35 ns above zero.

.. list-table::
   :header-rows: 1

   * - figure (slow corner, routed)
     - r04
     - r06
   * - setup, worst (ns)
     - +0.25
     - +0.40
   * - hold, fast corner (ns)
     - +0.09
     - +0.115
   * - regional gate arrival (ns)
     - 1.51
     - 1.479
   * - core insertion (ns)
     - 5.69
     - 4.87
   * - core skew (ns)
     - 0.36
     - 0.55

Core insertion still misses 4.0 ns. Three gates in series (root, regional
and fine) cost about 1.3 ns at the slow corner, the trunk reaches the hub at
1.05 ns, and the farthest gated banks and the tap store lie 1.1 to 1.2 mm
from the hub, which takes two buffered segments and a leaf tree.

Flow repairs
------------

The whole run on r04 failed ``electrical`` on ``core_rst_n``, which reached two
reset pins with no buffer, and on 8 pins whose routed slew passed 0.5 ns
(worst 0.716 ns). Every data input now gets a buffer at its pin before
global placement, and the ECO runs a design repair when the extracted
parasitics show a slew fault. Each scan chain now ends on a flop with a
reset, so ``scan_out`` is known after reset and the four-state check passes on
the layout netlist too.

The sign-off run on r05 (stopped after its timing checks) measured 1.04 ns
of slew on the ``scan_mode`` fanout, which both modes hold by case analysis, so
the flow never saw it. r06 frees ``scan_mode`` for the ECO's slew count and
repair, which aims at 0.45 ns. One clock net, a repair buffer on the V
cross feed, still reads 0.5043 ns in sign-off's extraction.

The whole sign-off run on r06 (about 55 minutes, DRC the longest at 55)
ended::

    PASS  slack        45 of 45 items passed, 576 s
    PASS  power        6 of 6 items passed, 1113 s
    PASS  gatesim      22 of 22 items passed, 1166 s
    PASS  ir           2 of 2 items passed, 1236 s
    PASS  lvs          11 of 11 items passed, 1742 s
    PASS  drc          3 of 3 items passed, 3289 s
    FAIL  electrical   17 of 19 items passed, 572 s
            fail slew/func/ss_100C_1v60: 2 pins over; worst clock_pad50577/A 0.5043 ns (at most 0.5)
    figures: ... power_mw=210.21 period_ns=9.411 setup_slack_ns=0.35437 hold_slack_ns=0.11806
    SIGNOFF FAIL xpic (not signed off): 28 passed; failed: electrical

The own checks after it: trunk report as in the table above (insertion the
one miss), utilization 58.42% of the core, four-state check clean on the
RTL and both netlists, every scan chain shifted without error, idle
standard-cell power 11.63% of full load.

