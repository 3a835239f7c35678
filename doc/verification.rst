Verification
============

The self-checking testbench ``xpic_tb`` (tb/xpic_tb.sv) drives the block at
its ports only and compares every output word of both directions with the
bit-exact symbol-level model (tb/xpic_model.sv). Both were written from the
block plan and the interface document, apart from the RTL. The model takes
the input word sequences, the register settings, the strobe cycles (24 core
cycles before each ``dm*_valid`` pulse) and, after each restart, the
``RESTART_SYMBOL``, ``CROSS_START`` and ``JOIN_SYMBOL`` registers read over the
register port. Where the plan says that a value depends on arrival times,
the bench checks counts, bounds and flags instead of words.

The interference that a receiver sees is the other transmitter's waveform
sampled on the receiver's own symbol clock. The stimulus therefore
interpolates the other stream at the ratio of the two receiver rates and
places it TAPS/4 symbols into the filter span.

The bench has eleven runs, each selected by ``+test=NAME`` and each with a
watchdog. They take about 20 s together in the simulator that the sign-off
command uses, half of it in ``idle``, after a build of about a minute. Every run passes on the RTL (sign-off
bench check, commit b1f471b).

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - ``sustained``
     - workload at 25 Mbaud with the receivers at -100 and +100 ppm, both
       directions joined and adapting, every symbol delivered and equal to
       the model, fills bounded, error power below 2,500; a 400-word burst
       at -100 ppm prints ``FIGURE mbaud``
   * - ``idle``
     - both directions bypassed with both streams flowing for more than
       65,536 symbols; outputs equal the main symbols, and each ``SYMBOLS_x``
       read lies between the outputs seen before and 40 cycles after it
   * - ``resets``
     - each reset alone in mid-traffic with an access in the first cycle
       after it, all four together at their minimum lengths; no error
       status after a register reset alone
   * - ``reset_transfer``
     - resets asserted in each cycle of a register transfer to the core and
       of a stream word; ``CONTROL`` written in each of the six register
       cycles after a core reset ends reaches the core
   * - ``loss``
     - one polarization down and back: MAIN_LOSS and CROSS_LOSS, no gap or
       repeat on the healthy stream, restart and join; both streams paused
       for 160 to 255 cycles, below ``MAIN_TIMEOUT`` x 16, leave both
       directions in RUN
   * - ``fade``
     - save, read back, fade, bypass symbol, retry, reload and join; a fade
       of V at a threshold of 5,000 under noise; V slicing 4-QAM from a
       16-QAM stream at ``MU_V`` = 1, so that at least 100 scaled errors
       saturate, every word equal to the model
   * - ``registers``
     - accesses that meet saves and reloads, accesses during a core reset,
       configuration writes while the core runs; tap sets 4 and 5, which
       differ only in set bit 0, written and read back; the words above the
       last tap unchanged by saves and auto-saves
   * - ``faults``
     - overflow of each main reader alone with strobes no more than 32 cycles
       apart around it, underflow, cross offset at both ends of its range;
       each main reader overflowed under a word on every receiver cycle,
       with strobes in step with the word arrivals and, after a
       configuration copy restarts them, between arrivals; the reader must
       move exactly 500 - ``MAIN_FILL`` words past its last word, with
       strobes four cycles apart
   * - ``bypass``
     - bypass entry and exit by register, with the symbols across the
       transition
   * - ``skew``
     - H 100 symbols later than V, with ``MAIN_FILL_V`` raised and
       ``CROSS_OFFSET_V`` negative
   * - ``lowrate``
     - one word every five receiver cycles and irregular spacings, the LMS
       visibility rule at spacings 11, 12, 26 and 27

Coverage and mutants
--------------------

A second testbench shares the top ``xpic_tb`` with ``tb/gate_monitor.sv``
and runs only ``gates``. The monitor is bound to every clock gate cell and
counts the edges it passes. The run requires the root gate and the five
regional gates to pass no edge in 200 symbols while both directions are
bypassed, after the core reset and after a bypass, and every one of them to
pass edges while both directions run. Because it reaches inside the block,
it counts for the coverage and mutation checks but not at a release, and it
is not run on the netlists.

The sign-off coverage check passes with 98.5% of lines and 97.9% of
branches (90% needed). The mutation check catches 29 of 30 mutants of the
full draw (85% needed) and 19 of 20 in control logic (70% needed), on the
bench of commit 687c647. Of the four survivors of the earlier bench, the H
main overflow held as a level moved the reader a second time, one word
later, and fails ``faults``; the tap store held busy kept the root and tap
gates open and fails ``gates``. Two survive:

- The core domain's register-reset flag left without reset. It only moves
  the configuration copy after a core reset two cycles earlier, before the
  main paths start and before a register request can reach the core, and
  the tap reload that it also moves is absorbed by the restart. The
  ``resets``, ``reset_transfer``, ``registers`` and ``gates`` runs traced
  identically with and without it. Mutant runs start from all ones, the
  flag's reset value, so power-up hides it too.
- The V receiver-reset flag in the core released one core cycle early. The
  first word after the reset reaches the core fill at least 11 core cycles
  after the reset rises, and the flag releases after 4 (3 with the mutant),
  so no word, register value or strobe changes. The same runs were traced.

Weaknesses found while writing these checks: the plan's reset section
described a cross-domain reset flag as released through a two-stage
synchronizer (3 edges), while the RTL has a reset synchronizer ahead of it
(4 edges), so the second survivor matched the plan's text; the plan now
describes the RTL, and no bench run checks the release edge; before this
bench any landing word was accepted after a main overflow, and the
strobes were always locked to the word arrivals; the overflow check assumes
words two core cycles apart and fails with a message, rather than passing,
if a receiver clock step falls at the overflow; and the reset check in
``rx_reset_with_words`` counts the bench's own log, so only the output
comparison sees whether the block took the word.

Spare modules and decap cells
-----------------------------

The routed block carries spare modules for metal-only fixes, and decap cells
in the free sites of its rows. The spare check (``checks/spares_check.tcl``)
reads the final layout database and holds the rules below. It takes the
module's roles and masters, the reach, the tie levels and the decap and fill
cells from the flow's settings. Each broken rule prints a line that begins
with ``FAULT:`` and the check ends with status 1. A check that cannot run ends
with status 2.

.. list-table::
   :header-rows: 1

   * - rule
     - holds
   * - modules
     - There is at least one module. Every module has each role once with its
       planned master, and no other cell is named ``spare_*``.
   * - reach
     - Every register (a standard cell with a ``CLK`` or ``CLK_N`` pin, clock
       gates and spare flops aside) has every cell of one complete module
       within 150 um, measured as the Manhattan distance between cell centres.
   * - clock regions
     - Each of the nine clock regions has a module. A module belongs to the
       region of the register nearest to its centre, and a register's region
       is traced through clock buffers, clock delay cells, inverters and clock
       gates up to a regional gate or a clock port.
   * - ties and outputs
     - Every spare input is on its own module's tie net, ``RESET_B`` and
       ``SET_B`` high and every other input low. No spare output drives a
       load.
   * - dont_touch
     - Gates and tie cells are dont_touch and flops are not.
   * - scan
     - No ``SCD``, ``SCE`` or ``Q`` pin of a spare flop reaches a scan chain.
   * - decap and fill
     - Decap cells are present and only the planned decap and fill masters
       are used, so no ``fill_4`` or ``fill_8``. Every run of adjacent fill
       cells is narrower than the narrowest decap cell (3 sites), and no site
       of a row is empty outside the macros and hard blockages.
   * - clock cells
     - Reported, not held: the count of clock gate, clock buffer and clock
       delay cells and how many have a decap cell within 2 sites on their row
       (the plan keeps no sites free beside them).

``make floorplan_check`` runs the floorplan and scan check on the floorplan
and placement DEF files, then the spare check on ``11_eco.odb``
(``SPARES_DB`` names another database), and fails if either fails. The CI
runs it in its floorplan and scan step. The floorplan and scan check leaves
spare flops out of its count of scan flops and fails if a chain runs through
one.

``make spares-fault`` is the fault injection. It copies the routed block
without the modules whose nearest register is in one clock region
(``SPARES_FAULT_REGION``, ``canc_h`` by default), runs the spare check on the
copy, and passes only if the check fails and names that region.

Results
~~~~~~~

On the routed block of the flow at commit c1ea70a (the build that came before
the release run) the spare check passed. It printed, besides its region and decap counts:

.. code-block:: text

   ok: 125 spare modules, 1375 spare cells, 0.95% of 144680 standard cells (fill, decap, taps and macros aside)
   ok: every spare input on its own module's tie net at the planned level, every output open
   ok: gates and ties dont_touch, flops not
   ok: 375 spare flops, SCD, SCE and Q off every scan chain
   ok: 10284 registers, each with a complete module within 150.0 um
   ok: every clock region has a spare module
   decap cells: 192954, 2202020.7 um2; fill cells: 40556
   ok: no empty site in the rows
   ok: every run of fill cells narrower than 3 sites
   clock gates, clock buffers and delay cells: 7610, 3899 with a decap cell within 2 sites on their row
   spares check: passed

An earlier trial, whose spare placement kept modules out of the read
channels, failed the reach rule for 437 registers in those channels (the
nearest module 403 um away). The check caught it, and the placement now puts
modules in the channels where registers need them.

``make spares-fault`` removed the 13 modules of ``canc_h`` and passed. The
check on the copy printed, cut here after the first names:

.. code-block:: text

   FAULT: registers without a complete module within 150.0 um (1268 of 10284): u_canceller_h.at_cycle\[18\]$_DFF_PP0_, ...
   region canc_h    1363 registers    0 modules
   FAULT: clock regions without a spare module: canc_h
   FAULT: gaps in the rows with 1547 empty sites in all (107): 6 sites at (2544.72, 1172.32), ...
   spares check: 3 faults

The CI runs ``make spares-fault`` after the floorplan and scan step, so the
check is seen to fail on this input at every run.

On the earlier trial, ``SPARES_FAULT_REGION=rx_v`` removed 11 modules and the
check named ``rx_v``. Two faults were also made by hand in copies of that
trial's database.
With one spare input moved to the high tie, the check printed
``FAULT: spare inputs off their own tie net or level (1): spare_0_nand/A on spare_0_hi``.
With one ``decap_4`` swapped for a ``fill_4``, it printed these two lines:

.. code-block:: text

   FAULT: sky130_fd_sc_hd__fill_4 is not among the planned fill and decap cells (1 placed)
   FAULT: runs of fill cells 3 sites or wider (2): FILLER_0_55 at (35.42, 10.88), FILLER_0_59 at (37.26, 10.88)

Release 1.3
-----------

The release 1.3 bench is the bench above with a patch (``eco/tb.patch``)
that the build applies to a copy, beside the patch of the RTL. The model
gives each update its exact commit cycle and drops every update of the saved
direction whose commit falls in a copy cycle of that direction's save, so
every output word of both directions checks that a lost step is never
applied later and that the other direction is not held. The save check
compares the stored set as a whole with the model's set in force in the
save's first copy cycle c. On a mismatch it names a torn set tap by tap or a
whole set of a later update. ``BUILD`` must read 0x0206 in every run.

The bench places each copy from the ports as the interface document states
(Saves while adapting). For a ``COMMAND`` save it takes the second
``reg_clk`` edge with ``reg_req`` high, three core cycles to the take and
three more to c; for an automatic save it predicts the starting strobe from
the join, ``SAVE_EXP``, the state and P. A twelfth run, ``saves``, joins both
directions at full rate so that every copy meets one or two commits. It saves
each direction eight times by ``COMMAND`` alone, twice together with the
other direction and four times automatically at ``SAVE_EXP`` 7, and reads
every stored set back over the register port. It fails unless some copy met
a commit in each of the cycles c - 1, c, c + ``TAPS`` - 1 and c + ``TAPS``,
and some met the other direction's commits. The ``registers`` and ``fade``
runs use the exact check too.

.. list-table::
   :header-rows: 1

   * - run, RTL
     - result
   * - all twelve, patched RTL
     - pass (sign-off bench check, 18 of 18 items, 18.3 s of simulation,
       commit e8efd34); ``saves`` reports 17 updates of H and 18 of V lost,
       commits in c - 1 (3), c (4), c + 5 (11), c + 6 (2), and 35 commits of
       the other direction inside copies
   * - ``saves``, release 1.2's RTL with the bench patch alone
     - fails: ``BUILD reads 00000106, expected 00000206`` and ``H save from
       cycle 2208 stored a torn set, taps 0 as in cycle 2208, taps 1 2 3 4
       after the update committed in cycle 2208, taps 5 after the update
       committed in cycle 2212``
   * - ``registers``, the same
     - fails: ``BUILD revision 1, expected 2`` and ``H save from cycle 11245
       stored a torn set, taps 0 1 2 3 as in cycle 11245, taps 4 5 after the
       update committed in cycle 11248``

While the patch was written, wrong models in a scratch copy were each seen to
fail ``saves``: a lost step applied later, the other direction held as well,
a queued V save taken as not queued, a save judged before the model reached
it, no ``COMMAND`` saves and no automatic saves.

Weaknesses of the release 1.3 bench:

- The starting strobe of an automatic save is predicted from the join, as
  the interface document now states; runs keep P far below half the
  threshold, so that boundary is not checked.
- The ``COMMAND`` copy cycle is computed from the clock edges, which holds
  for the RTL and for netlists without delays. A netlist with clock
  insertion delays could move the take by a cycle, and no timing simulation
  with delays is run.
- Saves queued behind a reload or a register access are flagged and not
  placed, so no run makes one. A commit in cycle 29 is modelled but never
  falls in a copy window in the runs.

On a clean clone of commit fc71578 the CI passed all 13 steps, the three
release 1.3 steps among them (run r14). The CI builds the patched copy and runs ``signoff run
signoff/xpic_eco.toml --only lock,design,bench`` on it (``make
eco-function``), and it runs the fix's stage itself (``make eco``): the
metal-only fix on the base database that the CI has just built, with its
views, and the spare check with the fix's list of used spares. The whole
sign-off of the fix and its own checks run outside the CI, in ``make
signoff``.

The spare check takes the fix's list of used spare cells (``SPARES_USED``).
A listed cell must take a signal on at least one input, keep its other
inputs on its tie net at the planned level and drive a load, and every
unlisted spare keeps the rules of the table above. The check also reports
how many registers have no wholly unused module within 150 um. On the fix's
layout of run r14 it passed with the 17 cells listed, failed without the
list (26 spare inputs off their tie nets and 17 outputs driving loads), and
failed with a list naming ``spare_1_nand``, which the fix does not use
(``spare_1_nand takes no signal, spare_1_nand drives nothing``).

