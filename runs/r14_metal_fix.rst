Release 1.3 metal-only fix (r14)
================================

r14 builds the release 1.3 fix (block plan, Release 1.3 fix) on the routed
database of release 1.2. The base build is run r12's layout, whose stages
did not run again because none of their inputs had changed, and the patched
RTL was resynthesized for the equivalence check. ``make eco`` then ran the
fix script and the flow's view stages on its database. The script takes
about 30 s and the views about 3 minutes, on 8 threads.

First versions of the script
----------------------------

The first version took every source from its register's own output and built
both hold terms as ``nand`` cells beside the tap store. The router then moved
five wires of neighbouring nets by a few tracks around the ``BUILD`` module
(41 nets changed where the fix had changed 36), and three sources broke the
0.5 ns slew limit::

    u_reg_if.core_address[0]$_DFFE_PP_/Q    0.50    0.93   -0.43 (VIOLATED)
    u_tap_store.job_save_q$_DFFE_PP0P_/Q    0.50    0.84   -0.34 (VIOLATED)
    _099747_/Y                              0.50    0.53   -0.03 (VIOLATED)

``core_address[0]`` is 465 um from the module that builds the ``BUILD``
select, and its ``sdfxtp_1`` drove 590 um of wire. ``job_save_q`` drove both
``nand`` cells, one of them 160 um away, from an ``sdfrtp_1``, and the
inverter of ``state_q[0]`` (``inv_1``) took a load 108 um away.

The script now takes each source from the copy nearest to its new load, and
a source driven from farther than 150 um gets a spare buffer beside its
driver and repeaters on the way (``core_address[0]``: ``spare_98_buf`` and
``spare_75_buf``). The hold terms became ``or`` cells of the inverted
``job_save_q``, whose ``inv_8`` drives them, and of the direction bit. The
``BUILD`` select takes ``state_q[0]`` itself through the module's ``and``, so
no inverter takes a far load. With these sources the router moved no
neighbour.

.. list-table::
   :header-rows: 1

   * - figure
     - first version
     - r14
   * - spare cells used
     - 16
     - 17
   * - nets whose pins change
     - 36
     - 38
   * - nets changed in the DEF
     - 41
     - 38
   * - worst slew on a changed net (flow extraction)
     - 0.93 ns
     - 0.47 ns
   * - setup slack of the new commit terms (slow corner)
     - +2.12 ns (H)
     - +2.45 ns (H), +3.03 ns (V)

No router violation remained after either version, the antenna check found
none, and no cell was added, moved, resized or removed.

Sign-off of the fix
-------------------

A first sign-off run of ``signoff/xpic_eco.toml`` on the r14 layout, with
``--only`` and every check but the function group, ran while the bench patch
was written, so its power and IR checks failed on the old bench's ``BUILD``
read (``ERROR: 1022756: BUILD revision 2``). It passed frozen, equiv, rtl,
slack, clocks, electrical, lvs, routing and the rest, and was stopped before
DRC finished. Its figures::

    PASS  slack        45 of 45 items passed, 544 s
    PASS  frozen       5 of 5 items passed, 866 s
    PASS  equiv        6 of 6 items passed, 1070 s
    PASS  lvs          11 of 11 items passed, 2681 s
    PASS  rtl          7 of 7 items passed, 4027 s
            note: not a full proof: 3181 of 31479 compare points rest on 20000 random cycles (...)

    worst slack (sign-off, func)   setup +0.575 ns (slow)   hold +0.098 ns (fast)

With the bench patch in place, a whole run with ``--record`` (commit 60655ca)
passed every check up to and including rtl (4,736 s), among them bench,
coverage, mutants, gatesim (24 of 24), power, ir, frozen, equiv and lvs.
While its DRC ran, a dry run of ``make signoff`` (``make -n``, which still
runs recipe lines that call make) started a second whole sign-off run, and
the machine's memory did not hold both DRC runs: the first run was killed
(exit 137) after 110 minutes and wrote no report. A third whole run
(``signoff run signoff/xpic_eco.toml --record``, commit 60655ca) then ran
alone on the same layout, the CI beside it for its first 25 minutes, and
ended in SIGNOFF PASS after about 90 minutes::

    PASS  bench        18 of 18 items passed, 674 s
    PASS  coverage     3 of 3 items passed, 884 s
    PASS  slack        45 of 45 items passed, 1025 s
    PASS  frozen       5 of 5 items passed, 1146 s
    PASS  mutants      2 of 2 items passed, 1238 s
    PASS  equiv        6 of 6 items passed, 1308 s
    PASS  gatesim      24 of 24 items passed, 2127 s
    PASS  lvs          11 of 11 items passed, 2910 s
    PASS  rtl          7 of 7 items passed, 4379 s
    PASS  drc          3 of 3 items passed, 5340 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: bench_mbaud=26.56 synth_cells=1.0018e+05 ... wire_length_um=4.7329e+06 power_mw=213.97 period_ns=9.411 setup_slack_ns=0.57475 hold_slack_ns=0.097633 ...
    SIGNOFF PASS xpic_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The goals held no cell added, removed, moved or resized, and at most 38
nets routed again. The run wrote the configuration's figures to
``runs/signoff.csv`` (rows ``xpic_eco``). Against release 1.2's run r13 the
setup and hold slack are unchanged to 1 ps, power rises by 0.01 mW and wire
length by 2,930 um (2,084 um of new nets and 848 um added to changed ones).
The resynthesized patched RTL has 100,175 cells against 101,638 for the
frozen RTL; it serves only as the reference of the equivalence check, since
the layout keeps release 1.2's cells.

The own checks on the fix's layout (``make eco-own-checks``) all passed:
trunk report (insertion 3.610 ns, skew 0.411 ns, gate arrival 1.094 ns,
spread 0.001 ns), view read-back, timing models within 0.012 ns of the
netlist, four-state check on the RTL and both netlists, scan shift through
the eight chains, idle power 12.20% of full load, edge-fed IR drop 0.589% and
0.590% at full load and 2.422% and 2.413% at default activity, and the spare
check with the 17 used cells (1,269 of 10,284 registers without a wholly
unused module within 150 um).

CI (``bash .ci/run``) on a clean clone of commit fc71578 passed 13 steps of
13 in 25 minutes, beside the third sign-off run. Its build from scratch gave
release 1.2's DEF and the fix's DEF unchanged, net for net and cell for cell
(``eco/route_changes.py`` between its DEF files and r14's found no change).
