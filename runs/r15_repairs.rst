Run r15: the repaired RTL laid out and signed off
=================================================

The RTL of commit a3e0599 repairs four faults of the register port, the tap
store and the core's reset handling, and holds the exact save and revision 2
in ``BUILD`` that run r14 had made in metal on release 1.2's layout. Its
layout is built anew by the unchanged flow, apart from one addition to the
ECO stage, and signed off on a clean checkout of commit ab79edc by ``make
signoff SIGNOFF_FLAGS=--record``, which built the layout from scratch, ran
the whole sign-off run and then the own checks.

Cause and fix
-------------

A tap store register access waited until no reload or save was pending, and
automatic saves of both directions at ``SAVE_EXP`` 0 or 1 kept one pending,
so the access was never answered and the control processor hung. The store
now starts a waiting access when the job in progress ends. A probe of the
same pattern showed V's saves held off the same way by H's saves at every
strobe (one waited 1,677 cycles), so a V save that waited while an H save
started now goes next.

The core reset cleared the answer word of a core read while the register
side, which sees the reset two edges late, could still take it, and a read
answered 0 without the error status. The word has no reset now. The core
also copied the configuration bus unqualified in its first cycle out of
reset and when the register reset flag dropped. It now takes the
configuration through the toggle handshake alone, stays bypassed after a
core reset until the port's copy, and the register reset clears its copy at
once. A reset of a direction's own receiver left its cross reader where it
was while its main reader moved to word 0, so the direction cancelled
against samples from another time; the receiver's flag now sets REALIGN.

Each fault has a test in the bench. On the RTL before the repair the bench
check failed 4 of 18 items:

.. code-block:: text

   access to 1010 not answered
   read of 0107 with a core reset 121.002 ns after the edge that took it answered 00000000
     with REG_STATUS 00000000, expected FFFFFFFF with CORE_ERROR or 0000007e to 0000008c
   H restarted with set 1 from before the core reset, not with set 2 written as it ended
   H did not restart, RESTART_SYMBOL_H still 41

On the repaired RTL it passed 18 of 18.

Layout
------

A first trial on an intermediate version of the RTL (an extra request flag,
later dropped because the specified minimum core reset length already
covers its case, and without the V save order) placed the H cross region
worse: global routing left an overflow of 2,485 tracks after its repairs and
rerouted everything, setup at global route was -1.51 ns on
``u_cross_path_h.g_lane[0].k1_high[24]``, and the ECO stage read -0.81 ns with
14 clock nets of the region over their slew target and did not converge (15
router violations left in each pass). It was stopped. The final RTL synthesized to
101,785 cells against the trial's 102,327, placed the region much as
release 1.2 does and met at global route (+0.04 ns beyond the flow's
margin), with no overflow left.

An early partial sign-off run on that layout failed electrical on
``port_buffers``: timing repair during placement had rebuffered core_rst_n's
input buffer and left the two flops of the register side's core-reset
synchronizer on the port net. The ECO stage now buffers every input port
that drives logic (commit a93f87f); it found core_rst_n alone, and electrical
passed 19 of 19 items. Two builds of the same inputs at 8 threads gave the
same DEF and netlist.

Sign-off
--------

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 468 s
   PASS  slack        45 of 45 items passed, 469 s
   PASS  bench        18 of 18 items passed, 628 s
   PASS  routing      6 of 6 items passed, 1059 s
   PASS  lvs          11 of 11 items passed, 1097 s
   PASS  mutants      2 of 2 items passed, 1192 s
   PASS  rtl          7 of 7 items passed, 1782 s
           note: not a full proof: 3198 of 31482 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 1936 s
   figures: bench_mbaud=26.56 synth_cells=1.0178e+05 die_area_um2=6.3177e+06 core_area_um2=6.2097e+06
     cell_area_um2=1.3579e+06 wire_length_um=5.03e+06 power_mw=216.93 period_ns=9.411
     setup_slack_ns=0.55907 hold_slack_ns=0.10065 timed_endpoints=50254 exceptions=16
     excepted_endpoints=7876 max_delays_ns=66
   SIGNOFF PASS xpic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks passed on the same layout: trunk report, views read back,
timing models against the netlist, utilization, four-state check on the RTL
and both netlists, scan shift through all eight chains, idle power and
edge-fed IR drop. The spare and decap check ran in the CI and by hand on a
build of the same commit.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r13)
     - r15
   * - setup, hold (sign-off)
     - +0.575 ns, +0.097 ns
     - +0.559 ns, +0.101 ns
   * - power, full load (sign-off)
     - 213.96 mW
     - 216.93 mW
   * - wire length (sign-off)
     - 4,730,010 um
     - 5,029,975 um
   * - cells (synthesis)
     - 101,638
     - 101,776
   * - core_clk insertion, skew (trunk report, slow)
     - 3.610 ns, 0.412 ns
     - 3.709 ns, 0.267 ns
   * - regional gate arrival, spread
     - 1.094 ns, 0.001 ns
     - 1.167 ns, 0.001 ns
   * - idle standard-cell power
     - 12.2%
     - 11.6% (16.6 of 142.9 mW)
   * - edge-fed IR drop, full load and default activity
     - 0.59%, 2.43%
     - 0.60%, 2.05%
   * - timing models against the netlist
     - within 0.012 ns
     - within 0.013 ns
   * - spare modules, decap cells
     - 125, 192,954
     - 127, 189,504
   * - utilization after placement
     - 58.72%
     - 58.73%

Not run or not checked
----------------------

No run at the release bars was made on this layout, so it is not released.
The sign-off run did not check the inside of the SRAMs, metal density, the
shift mode in the crossing search or glitch power, and 3,198 of 31,482 compare
points of the RTL against the routed netlist rest on random cycles. The
tear that the old configuration copy could take in silicon needs delays and
was argued, not simulated.
