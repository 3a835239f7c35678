Sizing at the first synthesis (r01, r02)
=========================================

The plan expected about 85,000 cells at ``TAPS`` = 12. The first full
synthesis at the slow corner, with registers kept by name, gave 171,736 cells
(r01, commit d49af13). A run that keeps the module boundaries, used only for
counting, split them as follows.

.. list-table::
   :header-rows: 1

   * - unit
     - plan at TAPS 12
     - TAPS 12
     - TAPS 6 (r02)
   * - two cancellers
     - 40,000
     - 65,204
     - 30,529
   * - two tap updates
     - 28,000
     - 57,004
     - 24,436
   * - two cross paths
     - 16,000
     - 28,436
     - 27,031
   * - main paths, writers, tap store, register port, clock control
     - 9,000
     - 9,305
     - 8,802

Each tap costs about 2,500 cells in the canceller and 2,000 in the update per
direction, twice the plan's figure, because every 16 x 16 and 12 x 16
multiplier is split into two register stages for the slow corner and the
adder trees are carry-save in two stages. The cross path does not depend on
``TAPS``. Trial synthesis gave 96,895 cells (kept boundaries) at ``TAPS`` = 6
and 118,402 at ``TAPS`` = 8, so no value of the accepted range 6 to 14 reaches
85,000 and 6 is the nearest. r02 (commit ee4e042) is the flat synthesis at
``TAPS`` = 6: 106,578 cells, 0.878 mm2 of standard cells.

The placed worst setup slack with ideal clocks, scan flops, clock gates, 5%
OCV and uncertainty went from -0.708 ns (TNS -282 ns, worst endpoint in a
tap update product) to -0.142 ns (TNS -0.261 ns, worst endpoint the NCO
phase ``u_cross_path_v.theta``), within the 5% of the period that the trial
allows. Global routing of r02 left no overflow; its tightest spot is 119% of
the detailed router's capacity at the mouth of the upper read channel.

Not run at this stage: clock trees, routing, the bench on the netlist.
