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

The bench has eleven runs, each selected by ``+test=NAME`` and each with a
watchdog. They take about 6 s together in the simulator that the sign-off
command uses.

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - result
   * - ``sustained``
     - workload at 25 Mbaud with the receivers at -100 and +100 ppm, both
       directions joined and adapting, every symbol delivered and equal to
       the model, fills bounded, error power below a bound; a 400-word burst
       at -100 ppm prints ``FIGURE mbaud``
     - words equal the model, 26.56 Mbaud; fails its error power bound
   * - ``idle``
     - both directions bypassed with both streams flowing; outputs equal the
       main symbols
     - passes
   * - ``resets``
     - each reset alone in mid-traffic with an access in the first cycle
       after it, all four together at their minimum lengths
     - passes
   * - ``reset_transfer``
     - resets asserted in each cycle of a register transfer to the core and
       of a stream word
     - passes
   * - ``loss``
     - one polarization down and back: MAIN_LOSS and CROSS_LOSS, no gap or
       repeat on the healthy stream, restart and join
     - passes
   * - ``fade``
     - save, read back, fade, bypass symbol, retry, reload and join
     - fails: the direction stays in BYPASS with FADE
   * - ``registers``
     - accesses that meet saves and reloads, accesses during a core reset,
       configuration writes while the core runs
     - fails: a status read answered with the error status
   * - ``faults``
     - overflow of one reader only, underflow, cross offset at both ends of
       its range
     - passes
   * - ``bypass``
     - bypass entry and exit by register, with the symbols across the
       transition
     - passes
   * - ``skew``
     - H 100 symbols later than V, with ``MAIN_FILL_V`` raised and
       ``CROSS_OFFSET_V`` negative
     - words equal the model; fails its error power bound
   * - ``lowrate``
     - one word every five receiver cycles and irregular spacings, the LMS
       visibility rule at spacings 11, 12, 26 and 27
     - words equal the model; fails its error power bound
