Spare modules and decap cells, trials (r11)
===========================================

r11 holds the trials that put spare modules and decap cells into the layout of
release 1.1 (commit 071dd17) and led to the flow of commit c1ea70a. Each trial
ran the whole flow from the floorplan at 8 threads; the RTL and the synthesis
are release 1.1's, so the placement up to the scan chains is the same in all
of them. Slack is the worst setup slack on ``core_clk`` at the slow corner in
the flow's own reports: after the repairs at global route, and after the
flow's ECO on extracted wires.

.. list-table::
   :header-rows: 1

   * - trial
     - spare placement
     - clock cell padding
     - modules
     - slack at global route (ns)
     - slack on the routed block (ns)
   * - r10 (release 1.1)
     - none
     - none
     - 0
     - +0.17
     - +0.67
   * - t1
     - lattice of 130 um, modules in the read channels
     - 3 sites each side
     - 123
     - -2.07
     - not routed
   * - t2
     - lattice of 130 um, read channels kept free
     - 3 sites each side
     - 120
     - -1.06
     - -0.35 on the routed block before the ECO's edits; the ECO's router stalled at 49 violations and was stopped
   * - t3
     - lattice of 120 um, read channels kept free
     - none
     - 130
     - +0.25
     - +0.53
   * - t4
     - lattice of 120 um, every moved point kept
     - none
     - 131
     - -0.38
     - not routed
   * - t5
     - lattice of 120 um, moved points thinned
     - none
     - 125
     - +0.18
     - +0.43 on the routed block before the ECO's edits, +0.42 after them (driver copy)

Padding
-------

t1 and t2 kept 3 free sites on both sides of every clock gate, clock buffer
and clock delay cell at every legalization, so that decap would stand beside
them. At the mouth of the H read channel, where the fine gate copies and leaf
buffers are dense, the padding pushed the cross path's read logic apart: one
net of t1 (``rebuffer11494``, 4 loads within 70 um) read 0.56 pF and 1.70 ns of
slew at global route, and t2 still lost 1.06 ns there. t3, the same spare
placement as t2 without padding, read +0.25 ns. The flow keeps no sites free
beside clock cells; on t5's routed layout 3,899 of 7,610 cells of clock masters
have a decap cell within 2 sites on their row.

Read channels
-------------

The read channels hold capture registers of the cross paths and the receive
writers (about 220 and 50 in each channel). t3 kept modules out of the
channels and their mouths, and the spare check then found 437 registers with
no complete module within 150 um, the farthest module 403 um away. t4 let the
lattice points that fall on macros move into the channels, which put 25
modules there, about two for every 240 um, and cost 0.6 ns against t3 on the
H cross path. t5 leaves out a moved point that lands within 240 um of a
module, and lets the far-register rule fill the gaps: 21 modules stand in the
read channels, every register has a module within 150 um, and global route
read +0.18 ns.

A first version of the far-register rule placed 458 extra modules on t2,
since registers that global placement leaves in a keep-out share one free
place. The rule now skips a place that already has a module within 24 um.

Clock nets over their slew target
---------------------------------

t5's ECO found one clock net over the 0.43 ns that clock nets are held to
(``u_gate_tap_driver51542`` at 0.430 ns) and gave it a repeater, which delayed
the sinks behind it by a buffer stage: the tap region's latest sink moved to
3.815 ns and the core skew to 0.556 ns, against 0.6 ns allowed. The ECO now
splits such a net between its buffer and a copy of that buffer beside it on
the same input, which takes the farther half of the loads. A first try that
placed the copy at the far loads' centre added 1 mm of wire to the tap gate's
output net and put the latest sink at 4.677 ns; beside the driver it gave:

.. list-table::
   :header-rows: 1

   * - t5, flow extraction, slow corner
     - repeater
     - driver copy
   * - core_clk insertion (ns)
     - 3.815
     - 3.610
   * - core_clk skew (ns)
     - 0.556
     - 0.412
   * - tap region, latest sink (ns)
     - 3.815
     - 3.610
   * - worst setup slack after the ECO (ns)
     - not kept
     - +0.42
   * - worst hold slack after the ECO, fast corner (ns)
     - not kept
     - +0.10
   * - nets routed again by the ECO
     - 96
     - 57

The spare check of the floorplan and scan step passed on t5 with 125 modules
(1,375 cells), every register within 150 um of a complete module, and 192,954
decap cells (2.20 mm2). Before the release run, a sign-off run limited to
structure, grid, placement, antenna, electrical, slack, clocks, constrained
and routing passed on t3's layout, which showed that sign-off takes the tied
spare flops and the decap cells without settings.

Not checked in the trials: DRC and LVS with decap cells on the whole block
(only a test layout of 142 cell pairs, see the plan), power and IR drop, and
equivalence. The release run covers them.
