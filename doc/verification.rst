Verification
============

The self-checking testbench ``xpic_tb`` (tb/xpic_tb.sv) drives the block at
its ports only and compares every output word of both directions with the
bit-exact symbol-level model (tb/xpic_model.sv). Both were written from the
block plan and the interface document, apart from the RTL. The model takes
the input word sequences, the register settings, the strobe cycles (24 core
cycles before each ``dm*_valid`` pulse) and, after each restart, the
``RESTART_SYMBOL``, ``CROSS_START`` and ``JOIN_SYMBOL`` registers read over the
register port. It also takes the core cycle of every receiver edge, so it
knows when each word is written and counts the cross fill that the timing
loop's rate term sees at each strobe (Timing loop, below). Where the plan
leaves an output free, the bench checks counts, bounds and flags instead of
words.

The interference that a receiver sees is the other transmitter's waveform
sampled on the receiver's own symbol clock. The stimulus therefore
interpolates the other stream at the ratio of the two receiver rates and
places it TAPS/4 symbols into the filter span.

The bench has twelve runs, each selected by ``+test=NAME`` and each with a
watchdog. A run may list several tests, separated by commas, which follow
each other in one simulation, each starting again from all four resets. The
twelve runs take 10 to 19 s together in the simulator that the sign-off
command uses, and the sign-off bench check six to seven minutes with its
build. Every run passes on the RTL of commit eef1e3b (sign-off bench check,
18 of 18 items). Two longer tests run outside this list (Long runs, below).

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
   * - ``resets,rx_realign``
     - each reset alone in mid-traffic with an access in the first cycle
       after it, all four together at their minimum lengths; no error
       status after a register reset alone; after a receiver reset both
       directions restart and join. Then ``rx_realign``: both directions
       cancel a leakage of 0.13 of the other polarization's symbol, each
       receiver is reset for 6 cycles while its transmitter goes on, and the
       stream's own direction must show REALIGN, enter BYPASS at its first
       strobe after the reset, restart, join and cancel again (residual
       under 1,000 rms against the symbols sent; 445 to 522 before and
       after each reset in the sign-off run)
   * - ``reset_transfer,reset_answer``
     - resets asserted in each cycle of a register transfer to the core and
       of a stream word; ``CONTROL`` written in each of the six register
       cycles after a core reset ends reaches the core. Then
       ``reset_answer``: a core reset falls at each 3 ns step between the
       take of a ``SYMBOLS_V`` read and its answer (67 steps), and of a tap
       store read (94 steps); each answer must be 0xFFFF_FFFF with
       ``CORE_ERROR`` or the value from before the reset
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
   * - ``registers,config_copy``
     - accesses that meet saves and reloads, accesses during a core reset,
       configuration writes while the core runs; tap sets 4 and 5, which
       differ only in set bit 0, written and read back; the words above the
       last tap unchanged by saves and auto-saves. Then ``config_copy``:
       ``TAP_SET_H`` written as a core reset ends must be the set that the
       frozen H reloads (saved into another set and read back, and every
       output against the model), ``BYPASS_V`` written as the next one ends
       must keep V from ever reloading, and ``REG_STATUS`` read in each of
       the first eight register cycles after a core reset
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
     - one word every five receiver cycles and irregular spacings, with the
       core clock 1% fast against the receivers so that odd strobe spacings
       occur at every phase; ``MAIN_FILL_x`` 16, ``CROSS_OFFSET`` +1 in H
       and -3 in V, ``RATE_SHIFT`` 7, ``TKI`` 0 and ``FINE_RANGE`` 2, so
       that the fine offset moves the read position at every adapting
       symbol and runs to +2 words in H and -2 words in V; strobe pairs at
       spacings 11, 12, 25, 26 and 27 (94, 832, 220, 685 and 243 in the
       sign-off run) for the visibility of the coefficients, the error
       power, the fine offset and the phase step. Then both directions
       save, bypass and restart from the saved taps, and the test fails
       unless each restart fill differs from the cross target fill (16 at
       17 in H and 15 at 13 in V in the sign-off run)
   * - ``saves,tap_access``
     - the exact save (Exact save, below). Then ``tap_access``: both
       directions frozen in RUN with automatic saves on every strobe
       (``SAVE_EXP`` 0), then every second one, with both receivers at 0.99
       of the full rate; 26 tap store reads and writes in each pass, each
       answered within 20 cycles (at most 9 seen), and the stored sets must
       follow the running taps

Timing loop
-----------

The model steps the rate term at every processed strobe and the fine term
once for each symbol whose tap update is enabled, with the fine offset and
the phase step seen at the strobe spacings of the block plan (Loop
visibility). It counts the cross fill from the bench's log of each stream.
The bench notes the core cycle count at every receiver edge, and a word's
writing edge is the receiver edge after the one that took it. The bench's
clocks never share an edge, so a receiver edge between core edges c and
c + 1 sees the count c. The model uses the rules below, with t(n) the
strobe cycle of symbol n.

.. list-table::
   :header-rows: 1

   * - value
     - words counted
   * - fill f(n) of the rate term at strobe n
     - writing edge before rising core edge t(n) - 5, which is a count of
       at most t(n) - 6, less the words the cross reader has consumed
   * - cross fill of ``FILL_x`` in core cycle c
     - writing edge at a count of at most c - 6, less the reads done by
       cycle c - 1
   * - read of cycle t(n) + 1 or t(n) + 2
     - its word, when that word's writing edge was at a count of at most
       t(n) - 4 or t(n) - 3. Otherwise the strobe underflows, and the
       symbols up to the next restart are not predicted.
   * - ``CROSS_START`` of restart r, checked at every restart
     - writing edge at a count of at most t(r) - 5, less the restart fill

The integral tf and the fine offset g are cleared by the core reset alone.
The restart strobe r takes one word, sets p to g modulo 2^21 and drops its
own rate error, so the next processed strobe steps by tf >>> 16. The
restart fill is T - floor(g 2^-21), limited to 0 to 511, with g as it
stands at r. g holds over every symbol whose update is not enabled, so the
model carries it through bypassed, settling and frozen symbols. A symbol
that underflows in RUN still steps g from the coefficients it used, which
are known, although its own output and tap update are not. A
``RATE_SHIFT`` outside 7 to 15 is taken as the nearest end.

Each rule was changed in a scratch copy of the model, and the twelve runs
were run on each copy in the simulator:

.. list-table::
   :header-rows: 1

   * - change
     - runs that fail
   * - f(n) counted to t(n) - 5, or to t(n) - 7
     - 10 of 12 (all but ``idle`` and ``reset_transfer,reset_answer``)
   * - fine offset seen from spacing 26
     - 9 of 12 (all but ``idle``, ``reset_transfer,reset_answer`` and
       ``saves,tap_access``)
   * - fine offset seen from spacing 28
     - ``lowrate`` alone
   * - fine offset stepped on frozen taps too
     - ``fade``, ``registers,config_copy``, ``lowrate`` and
       ``saves,tap_access``
   * - no fine step for a symbol that underflows in RUN
     - ``faults`` alone
   * - phase step seen from spacing 26, or from 28
     - 10 of 12, or 4 of 12 (``sustained``, ``fade``,
       ``registers,config_copy`` and ``lowrate``)
   * - coefficients seen from spacing 11, or from 13
     - ``lowrate`` alone, or 10 of 12
   * - reads finding their words one cycle earlier or later
     - none
   * - restart with p = 0, with tf cleared or with g cleared
     - 7 of 12 each (``resets,rx_realign``, ``loss``, ``fade``,
       ``registers,config_copy``, ``faults``, ``bypass`` and ``lowrate``)
   * - restart step of 0 in place of tf >>> 16
     - 5 of 12 (``resets,rx_realign``, ``loss``, ``fade``, ``faults`` and
       ``lowrate``)
   * - restart fill taken as the cross target fill
     - ``lowrate`` alone, by its ``CROSS_START`` check

The outputs cannot show the restart fill, because the model takes the read
position from ``CROSS_START``. The ``CROSS_START`` check at every restart
covers it, and only ``lowrate`` restarts with g outside 0 to 2^21, where
the fill differs from T.

The register test writes ones to ``TIMING_LOOP`` and expects 0xFF1F_1F00,
reads the reset value 0x010C_0800 before that, and every run expects
revision 3 in ``BUILD``.

Long runs
---------

``make long-bench`` builds the bench with the simulator on the RTL and runs
two tests that are too long for the sign-off list. Each passes only when
the last line it prints is ``BENCH PASS``. The kit's SRAM models print every
access, so these runs take copies with those messages off.

``drift_cancel`` cancels as ``rx_realign`` does (0.13 of the other
polarization's symbol both ways, channel {0, 1, 0}, both directions adapting
from zero taps with ``CONTROL`` 0), with the receivers at +100 and -100 ppm,
``MAIN_FILL_x`` 17 and ``CROSS_OFFSET_x`` -1 (cross target fill 16),
``TIMING_LOOP`` at its reset value and 4-QAM symbols of +/-16384 per axis.
From 40,000 cycles after both directions join it measures the residual
against the symbols sent in six windows of 100,000 cycles and over all
six, with every output compared with the model. Each figure must be at most
1,000 rms, and every symbol of the windows must be canceled. The main
symbols, which carry the uncanceled leakage, are measured the same way for
comparison.

After the six windows both directions save their taps by ``COMMAND`` (each
stored set checked against the model) and are bypassed by ``CONTROL`` for
20,000 cycles while the streams go on at 200 ppm. Released, both reload the
saved set, restart, settle and join. The residual over the 500 symbols from
each join must be at most 1,000 rms, again with every output compared with
the model and every symbol canceled. The window is short because the taps
adapt to a misplaced interference within a few hundred symbols. Over 2,000
symbols the RTL of commit f9b7fb0, which clears g and tf at a restart, gave
458 and 697 rms and passed.

``fill_bound`` keeps zero taps in every tap set of both directions, with
``FADE_THRESHOLD`` 0xFFFF, the reset fills (cross target fill 8),
``TIMING_LOOP`` 0x000C_0600 (``FINE_RANGE`` 0) and ``CONTROL`` 0x0C, so both
directions run with their updates frozen. Both receivers offer 99 words in
200 receiver cycles, in bursts of two words on successive edges, and the V
receiver runs 200 ppm slower than the H receiver. For 4,000,000 cycles the
test fails on any bit of ``EVENTS``, on a second restart of either
direction and on a processed strobe whose fill f(n) lies outside the bound
of the block plan (Cross target fill). The words of each stream spread over
1.465 word periods around even spacing, so W = 1 + 0.5 + 2 x 1.465 = 4.43,
B = D(12) + 1.64 W = 7.87 with D(12) = 0.60, and the bound is
0.13 <= f(n) < 16.87. The bound is checked on the model's f(n), because the
zero taps keep the read position out of the outputs. ``FILL_H`` and
``FILL_V`` are read every 20,000 cycles instead, and each read must equal
the model's fill of the cycle in which the core takes the read, three cycles
after the forwarding edge.

Both tests pass on the RTL of commit eef1e3b:

.. list-table::
   :header-rows: 1

   * - test
     - figures
     - run time
   * - ``drift_cancel``
     - residual 510 to 696 rms in the windows of H and 546 to 673 of V,
       624 and 634 over the whole run, 2,463 without cancellation; after
       the restart 596 rms in H and 602 in V, 2,496 and 2,526 without
       cancellation
     - 17 s
   * - ``fill_bound``
     - f(n) from 7 to 10 in both directions at 995,241 (H) and 995,040 (V)
       strobes; ``FILL_x`` reads from 7 to 10
     - 79 s

The same tests in the simulator of the sign-off command give a whole-run
residual of 623 and 640 rms, 521 and 576 rms after the restart, and the
same fills, in 16 s and 91 s. Both restarts find g between 0 and 2^21, so
they leave the cross target fill of 16.

On the RTL of commit f9b7fb0 the windows pass (616 and 632 rms over the
whole run) and the restart fails. Its outputs differ from the model from H
symbol 543 on, and the fine offset and restart fill in these lines are the
model's:

.. code-block:: text

   H restart at symbol 155676 with fine offset 142047, restart fill 16 at cross target 16: residual 587 rms over 500 symbols from the join at 155748, 2496 without cancellation
   V restart at symbol 155647 with fine offset 1547586, restart fill 16 at cross target 16: residual 1194 rms over 500 symbols from the join at 155719, 2526 without cancellation
   ERROR: 6278526120: V residual 1194 rms over the 500 symbols from its join at symbol 155719 after the restart, above 1000

On the RTL of commit b162e22, where the ``TIMING_LOOP`` that ``fill_bound``
writes gives ``TKP`` 0 and ``DEADBAND`` 0 and ``drift_cancel`` runs the old
reset values, both fail by their own checks:

.. code-block:: text

   H cycles 141545 to 241545: residual 2487 rms over 23533 symbols, 2473 without cancellation
   ERROR: 6278526120: H residual 2487 rms from symbol 33098 to 56630, above 1000
   ERROR: 6278526120: H residual 2079 rms from symbol 9565 to 150762, above 1000
   ERROR: 6278526120: V residual 2385 rms from symbol 9563 to 150732, above 1000
   ERROR: 2128422303: EVENTS 100000 (cross underflow V) after 221099 cycles
   ERROR: 2507062303: EVENTS 010000 (cross underflow H) after 261332 cycles
   ERROR: 37701382303: EVENTS set in 34 of the reads
   ERROR: 37701702303: H restarted at symbol 986833 after its first restart at 52
   ERROR: 37702022303: V restarted at symbol 946606 after its first restart at 54

The old RTL also reads revision 2 in ``BUILD``, and its outputs and fill
registers differ from the model.

Weaknesses of the timing loop checks:

- In ``fill_bound`` the bound rests on the model's fill. The outputs do not
  check it there, and the register reads, about 200 in each direction,
  check it at their own cycles alone. The other runs check the same rate
  term through the outputs.
- W and the bound follow the plan's definitions, and D(12) is the plan's
  figure for 200 ppm, not one the bench derives.
- The stimulus of ``fill_bound`` gives T - B = 0.13, below the 2 words
  that the plan asks for to keep the fill in the buffer, so the plan does
  not promise that it never underflows. The test asks for no underflow all
  the same, and the lowest fill seen was 7.
- ``rx_realign`` runs with a cross target fill of 7 and ``faults`` clamps one
  to 4. With the ``sustained`` words (W = 2.32) the plan's margin needs at
  least 7.7, so both lie outside the plan's rule. Neither underflowed apart
  from the underflow that ``faults`` makes on purpose.
- No run operates with ``RATE_SHIFT`` outside 7 to 15, ``TKI`` other than
  0, 6 and 8 or ``FINE_RANGE`` above 2, and no run reaches the saturation
  of tf or the clamp of the step. Only ``lowrate`` reaches the clamps of g
  and restarts with g outside 0 to 2^21, and no restart fill reaches 0 or
  511. Moving the reads' rule by a cycle fails no run, so the underflow
  edge is not checked.
- ``lowrate`` runs ``TKI`` 0 at ``RATE_SHIFT`` 7, which breaks the plan's
  rule for the fine term's gain (2^TKI >= A 2^(R - 17)) at its leakage. The
  setting is there to move g at every adapting symbol, not to settle it.
- A restart sets the read position from the write count of one strobe,
  while the saved taps were adapted at the loop's average over many
  strobes, and the fill moves by about a word as the words arrive. In a
  scratch copy of ``drift_cancel`` that logged the read position against
  the main stream, the restart left H 0.36 word and V 0.11 word from their
  averages over the 3,000 symbols before the bypass, and the residual over
  the first 100 symbols after H's join was 1,243 rms. With ``MU_x`` 8 in
  place of 6 the same restart moved H by 0.34 word and left 2,059 rms over
  the 2,000 symbols after the join (4,293 over the first 250), because the
  slower taps do not follow the interference in time. The 500-symbol
  window at ``MU_x`` 6 passes with this error included.
- The two simulators give ``drift_cancel`` residuals that differ by a few
  rms, and the ``lowrate`` spacings and fine offsets differ between them
  too, with every output equal to the model in each. Some stimulus timing
  therefore differs between them. The cause was not found.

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

The sign-off coverage check passes with 98.2% of lines (1,276 of 1,299)
and 97.3% of branches (653 of 671) by the design's own bench (90% needed),
on the RTL of commit eef1e3b with the bench described here. The mutation
check catches 29 of 30 mutants of the full draw (85% needed) and 18 of 20
in control logic (70% needed) with the design's own bench alone, and the
``gates`` run catches one more in control logic. The two checks took 28
minutes on three cores. Among the branches not reached are the clamps of
the restart fill at 0 and 511, of tf and of the timing and phase steps.
Two mutants survive, and neither changes an output, a register value or a
strobe:

- The core domain's register-reset flag left without reset. After a core
  reset it keeps its value from before for two cycles in place of 1. In
  those cycles the core's settings, acknowledge toggle and request
  synchronizer are held by the core reset itself, and no request can be
  seen before the synchronizer's three stages have passed, so nothing reads
  the flag. Mutant runs start from all ones, the flag's reset value, so
  power-up hides it too.
- The first stage of the V receiver's reset synchronizer in the core stuck
  at 1, which releases the flag one core cycle early. The first word after
  the reset reaches the core fill at least 11 core cycles after the reset
  rises, and the first strobe of V after the reset 47 cycles or more, so
  neither the readers nor V's REALIGN reason change.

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

Exact save
----------

The model gives each update its exact commit cycle and drops every update of
the saved direction whose commit falls in a copy cycle of that direction's
save, so every output word of both directions checks that a lost step is
never applied later and that the other direction is not held. The save check
compares the stored set as a whole with the model's set in force in the
save's first copy cycle c. On a mismatch it names a torn set tap by tap or a
whole set of a later update. ``BUILD`` must read 0x0306 in ``saves``.

The bench places each copy from the ports as the interface document states
(Saves while adapting). For a ``COMMAND`` save it takes the second
``reg_clk`` edge with ``reg_req`` high, three core cycles to the take and
three more to c; for an automatic save it predicts the starting strobe from
the join, ``SAVE_EXP``, the state and P. The ``saves`` test joins both
directions at full rate so that every copy meets one or two commits. It
saves each direction eight times by ``COMMAND`` alone, twice together with
the other direction and four times automatically at ``SAVE_EXP`` 7, and
reads every stored set back over the register port. It fails unless some
copy met a commit in each of the cycles c - 1, c, c + ``TAPS`` - 1 and
c + ``TAPS``, and some met the other direction's commits. The
``registers`` and ``fade`` runs use the exact check too. On release 1.2's
RTL the ``saves`` test failed with ``BUILD reads 00000106, expected
00000206`` and a torn H set (verification at commit 5b5e0d2), and wrong
models in a scratch copy were each seen to fail it: a lost step applied
later, the other direction held as well, a queued V save taken as not
queued, a save judged before the model reached it, no ``COMMAND`` saves and
no automatic saves.

Register port and tap store
---------------------------

Each of the four tests added with the repaired RTL fails on the RTL before
the repair (the RTL of commit 9518785) and passes on the repaired RTL:

.. list-table::
   :header-rows: 1

   * - test
     - first failing line before the repair
   * - ``tap_access``
     - ``access to 1010 not answered`` (the bench gives up after 400
       register cycles)
   * - ``reset_answer``
     - ``read of 0107 with a core reset 121.002 ns after the edge that took
       it answered 00000000 with REG_STATUS 00000000``, in 27 of 67 steps,
       and the tap store word answered 0 in 27 of 94
   * - ``config_copy``
     - ``H restarted with set 1 from before the core reset, not with set 2
       written as it ended``
   * - ``rx_realign``
     - ``H never showed STATE bit 13``, ``H did not restart``, ``H residual
       3367 rms after the rxH reset, above 1000 (464 before it)``

The bench allows any access up to 12 cycles more in the 16 register cycles
after a core reset, since the port sends its configuration copy first.

Weaknesses of these checks:

- The starting strobe of an automatic save is predicted from the join, as
  the interface document states; runs keep P far below half the threshold,
  so that boundary is not checked.
- The ``COMMAND`` copy cycle is computed from the clock edges, which holds
  for the RTL and for netlists without delays. A netlist with clock
  insertion delays could move the take by a cycle, and no timing simulation
  with delays is run.
- Saves queued behind a reload or a register access are flagged and not
  placed, so no run checks their copy cycle. A commit in cycle 29 is
  modelled but never falls in a copy window in the runs.
- The tear that a configuration copy could take in silicon at a core reset's
  end, with the bits of one write arriving apart, cannot be shown in a
  simulation without delays. ``config_copy`` shows the race that a
  simulation can show (the old set reloaded), and the bypass until the
  port's copy is seen only through V's stored taps, since no core access is
  answered before that copy.
- ``rx_realign`` expects the bypass at the first strobe after the receiver
  reset's release. At the run's phases no strobe falls while the receiver's
  flag is set; a strobe in the flag's second cycle, which the plan allows,
  would take the bypass there and fail the check.
- The tap store's order between a waiting V save and H's next save is not
  checked by any run; it was seen in a probe simulation alone.

The CI runs the whole bench on the RTL with the lock (``make function``).
The fix in metal only on release 1.2's layout, its patches and its spare
check run at commit 5b5e0d2, whose verification document describes them.

The spare check takes a fix's list of used spare cells (``SPARES_USED``).
A listed cell must take a signal on at least one input, keep its other
inputs on its tie net at the planned level and drive a load, and every
unlisted spare keeps the rules of the table above. The check also reports
how many registers have no wholly unused module within 150 um. On the fix's
layout of run r14 it passed with the 17 cells listed, failed without the
list (26 spare inputs off their tie nets and 17 outputs driving loads), and
failed with a list naming ``spare_1_nand``, which the fix does not use
(``spare_1_nand takes no signal, spare_1_nand drives nothing``).

