First pass to GDS and the first whole sign-off run (r03, r04)
==============================================================

r03 (commit 10ee67f) took the TAPS 6 netlist through clock trees, global
and detailed routing, the ECO stage and stream-out in about four minutes on
eight threads. The trunk reaches the hub at about 1.0 ns and the regional
gates at 1.53 ns with 0.001 ns of spread. Every gated sink then passes a
regional tree, a fine-grain gate and a leaf tree, and the shorter trees are
padded to the latest (the cross-path history and coefficient banks), which
puts the core clock insertion at 5.69 ns against the 4.0 ns limit. Skew over
flops and SRAM clock pins is 0.36 ns.

.. list-table::
   :header-rows: 1

   * - stage
     - setup, slow (ns)
     - hold, fast (ns)
     - core insertion / skew (ns)
   * - after the tree
     - +0.14
     - +0.15
     - 5.68 / 0.30
   * - global route, after repair
     - -0.10 (TNS -0.49)
     - +0.15
     - 5.94 / 0.40
   * - detailed route
     - +0.27
     - +0.11
     - 5.69 / 0.44
   * - ECO, extracted
     - +0.36
     - +0.10
     - 5.69 / 0.36

Global routing left no overflow; its tightest spot is 121% at the read
channel mouths. The closing notes' layer adjustments (0.45, 0.35, 0.1)
overflowed 37 to 1,542 gcell edges at those mouths, so none is used. The
router left 0 violations and no antenna fault after 56 diodes and 496 jumpers.

The whole sign-off run on r03 passed lock, design, size, placement, grid,
antenna, macros, routing, LVS, DRC (the kit deck, 0 markers), slack (45 items,
both modes, three corners),
corners, clocks, constrained, exceptions and sdc. It stopped every check that
reads the final netlist (rtl, structure, crossings, equiv, power, ir and the
final gate runs):

::

    ERROR: Cannot add cell `\scan_en_tree_1_0' because a signal with the
    same name was already created

and electrical failed with 6,242 pins over the 0.5 ns slew limit, worst
``scan_en_tree_1_304/A`` at 1.449 ns, with 305 nets of that tree without
parasitics. The scan enable tree gave each buffer and its output net one
name, and repair never saw the tree because the functional constraints hold
``scan_en`` at 0. r04 (commit 3a9c180) names the nets apart and leaves
``scan_en`` free in the flow: setup +0.25 ns, hold +0.09 ns after the ECO,
regional gates at 1.51 ns. The whole run has not been repeated on r04.

The bench, coverage and mutant checks fail on five bench runs, listed in
``signoff/pending``. Not run on this layout: idle power (the power check
stopped), static IR drop.
