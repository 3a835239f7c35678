Core clock distribution from the insertion budget (r09)
======================================================

r09 is the set of layouts that took core clock insertion from release 1.0's
4.80 ns to 3.52 ns. Each started from release 1.0's database after scan
stitching (same netlist and floorplan), with the trunk buffer moved to the
pin, and was judged at the tree stage with placement parasitics before it
was routed. The budget in the plan (Clock structure) was written first, from
the slow-corner Liberty and the placed layout of release 1.0, and each
segment was read against it.

Where release 1.0 lost the time
-------------------------------

The routed path of release 1.0's latest unpadded ``canc_h`` sink passed
twelve stages. The port drove 650 um of trunk wire itself (0.24 ns, 0.31 ns
of slew), two trunk buffers took 0.79 ns, and after the regional gate came a
driver, two feeds, a group buffer, the fine gate and a tree of three levels
that the tree builder had built below it. The banks behind a fine gate
spread over up to 0.9 mm (a 64-register bank over 870 um of half-perimeter),
so every tree had two or three levels.

What was built
--------------

* One ``clkbuf_16`` at the pin drives the whole trunk. The trunk ends on the
  root gate and the ungated buffer alone.
* Each fine gate has a copy on the same clock and enables for each cluster of
  up to 16 registers, with one leaf buffer below it.
* Loads go in groups of eight behind a buffer, and drivers at the gate take
  up to four groups within 1200 um of wire. No region needed a feed.
* The tap gate has two copies at the hub for the western and eastern parts
  of the northern half.
* The clock nets are kept from the repairs, which had buffered the trunk and
  the drivers' wires like data nets.
* Padding keeps a window of 0.2 ns, the ungated branch is padded first as a
  whole, and the ECO trims or removes delay cells that routing left after
  the latest unpadded sink.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - tree stage (ns)
     - routed, flow extraction
   * - t1
     - first build: fine gate copies of 16 registers, drivers at the gate,
       padding window 0.3 ns
     - 4.18
     - not routed; the tap gate drove 12 drivers at 0.72 ns
   * - t1
     - tap gate split at the midline, trunk buffer driving the root gate and
       one ungated buffer, copies of 12 registers within 250 um
     - 3.65
     - 3.95 ns, skew 0.59 ns; global-route repair put repeaters on the trunk
       and on three driver wires
   * - t2
     - copies of 8 registers within 150 um
     - 3.59
     - setup -0.56 ns at global route, not kept
   * - t2
     - clock nets kept from repairs, driver wires 1200 um, window 0.2 ns
     - 3.73
     - 3.85 ns, skew 0.59 ns; padded sinks 0.25 ns after the latest unpadded
       one; setup +0.22 ns
   * - t3
     - clusters and groups bounded by wire, ungated branch padded whole
     - 3.98
     - not routed; far tap groups got feeds
   * - va
     - groups up to 600 um beyond the drivers' reach at that reach
     - 3.62
     - 3.67 ns with the ECO's trim, skew 0.61 ns; a clock net of 0.422 ns
       got a repeater
   * - vb
     - driver wires of 1300 um
     - 3.60
     - drivers at 0.45 to 0.46 ns of slew, not kept
   * - vc
     - tap gate in three parts, clock nets held to 0.43 ns
     - 3.61
     - 3.517 ns, skew 0.301 ns; sign-off's clock check failed (below)
   * - vd
     - a leaf buffer below each fine gate copy, clusters of 16 registers
     - 3.71
     - 3.730 ns, skew 0.443 ns; typical clock-pin slew 0.104 ns

Segments
--------

Latest unpadded sink of each region, slow corner (ns). Release 1.0 from its
routed layout and sign-off's parasitics (trunk report of r08), vc from its
routed layout and the flow's extraction. The trunk includes the port.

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
   * - canc_h, release 1.0
     - 1.030
     - 0.445
     - 0.425
     - 1.464
     - 0.331
     - 0.994
     - 4.690
   * - canc_h, vc
     - 0.539
     - 0.617
     - 0.565
     - 1.054
     - 0.636
     -
     - 3.410
   * - tap, release 1.0
     - 1.030
     - 0.445
     - 0.464
     - 1.563
     - 0.360
     - 0.764
     - 4.626
   * - tap, vc
     - 0.539
     - 0.617
     - 0.606
     - 1.136
     - 0.582
     -
     - 3.479
   * - cross_h, release 1.0
     - 1.030
     - 0.445
     - 0.416
     - 1.361
     - 0.315
     - 1.075
     - 4.642
   * - cross_h, vc
     - 0.539
     - 0.616
     - 0.601
     - 1.105
     - 0.655
     -
     - 3.516
   * - budget before the leaf buffers, latest region
     - 0.548
     - 0.560
     - 0.589
     - 1.193
     - 0.642
     -
     - 3.550

The table's vc rows come from the layout before the leaf buffers. A whole
sign-off run on that layout (clean checkout of 894ebf6, whose flow is
acc0a63's) was stopped during DRC, once the fault was known. Its clock check
failed: the copies drove their registers at up to 0.227 ns of slew at the
typical corner, on 1,721 of 10,284 clock pins, against 0.15 ns. The 26
other checks that had ended passed, among them equivalence, RTL, structure,
crossings, slack, electrical, power, IR, gate-level simulation, routing, LVS,
bench, coverage and mutants. DRC, goals and record did not end. vd put a leaf buffer below
each copy, which costs about 0.17 ns on the budget and gave a worst typical
clock-pin slew of 0.104 ns in the flow's extraction. On vd the latest sink
(3.730 ns, ``canc_v``) lies behind a repeater that the ECO put on a driver
whose routed slew was 0.441 ns; the other regions' latest unpadded sinks lie
at 3.41 to 3.55 ns.

The root gate came out 0.06 ns over its budget, because it drives seven
regional gates where the budget counted six, and the distribution 0.05 to
0.15 ns under it, since routed clock wires are faster than the budget's
total-load figure. On vc the whole insertion was 3.517 ns with padding, the
skew 0.301 ns and the regional gates 1.156 ns, with setup +0.56 ns and hold
+0.09 ns in the flow's extraction.

Equivalence
-----------

With a single copy of one fine gate in release 1.0's netlist, the
equivalence checker found no relation between the registers behind it and
the RTL's within its 1800 s budget. The project's run therefore folds every
copy into its original after checking that it is the same cell on the same
signals (``checks/gate_copies.py``, which failed on a copy with its enable
on another net); on t2's netlist, with 735 copies, it passed in 326 s.
Sign-off's own equivalence, RTL, structure and crossing checks passed on
t2's layout with the copies unfolded.

Not checked
-----------

Only the slow corner was read for the trials. Timing and the budget rest on
the SRAMs' typical-only views.
