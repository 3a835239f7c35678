Etesian-XPIC interface
======================

This document specifies what is seen at the block's ports and registers. The
function behind them is specified in the block plan (doc/plan.rst).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 106.25 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rxh_clk``, ``rxv_clk``
     - in
     - 1
     -
     - receiver clocks, 53.125 MHz +/- 100 ppm
   * - ``rxh_rst_n``, ``rxv_rst_n``
     - in
     - 1
     - async
     - receiver resets, active low
   * - ``rxh_valid``, ``rxv_valid``
     - in
     - 1
     - receiver
     - word valid
   * - ``rxh_data``, ``rxv_data``
     - in
     - 64
     - receiver
     - sample 1 in bits 63:32, sample 0 in bits 31:0
   * - ``dmh_valid``, ``dmv_valid``
     - out
     - 1
     - core
     - symbol valid, one cycle per symbol
   * - ``dmh_data``, ``dmv_data``
     - out
     - 32
     - core
     - Q in bits 31:16, I in bits 15:0
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 25 MHz
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register reset, active low
   * - ``reg_req``, ``reg_write``
     - in
     - 1
     - register
     - request, write (1) or read (0)
   * - ``reg_addr``
     - in
     - 16
     - register
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - register
     - write data
   * - ``reg_ack``
     - out
     - 1
     - register
     - acknowledge, one cycle
   * - ``reg_rdata``
     - out
     - 32
     - register
     - read data, valid with ``reg_ack``
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - scan shift enable, test mode; 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     -
     - scan chains; ``scan_out`` is 0 until the chains are stitched

Receiver streams
----------------

A word is taken at a rising edge of the receiver clock where ``rx*_valid`` is
1. There is no backpressure. Words may come on consecutive cycles, but the
sustained rate must stay below one word every four core cycles, and a burst
must not exceed the buffer's room above the target fill. Words offered while
the receiver reset is asserted, or in the first two receiver cycles after it
rises, are dropped.

Demapper outputs
----------------

``dm*_valid`` is 1 for one core cycle per symbol, exactly 24 core cycles after
the strobe of that symbol, with at least four cycles between pulses. The data
is the canceled symbol while the direction is in RUN and the main symbol
otherwise. Both outputs are 0 during a core reset. ``dm*_data`` holds its last
value between pulses.

Register port
-------------

A transfer starts at a rising edge of ``reg_clk`` where ``reg_req`` is 1 and
the port is idle. The requester keeps ``reg_req``, ``reg_write``, ``reg_addr``
and ``reg_wdata`` stable until it sees ``reg_ack``, and drops ``reg_req`` in the
cycle after. The port raises ``reg_ack`` for exactly one cycle, with
``reg_rdata`` valid in that cycle for a read, and takes no new request until it
has seen ``reg_req`` low. Reads of the configuration registers, and all
accesses to ``ID``, ``BUILD``, ``REG_STATUS`` and unlisted addresses, answer
in two cycles. A configuration write is answered once the core has copied
it, within 12 cycles, or in two cycles while ``REG_STATUS.CORE_IN_RESET`` is
1. Accesses marked core below take up to 20 ``reg_clk`` cycles, whatever
the tap store serves, because it serves a register access as soon as its
job in progress ends.

After every core reset the port sends the core a copy of all configuration
registers once ``CORE_IN_RESET`` drops, before it takes another access, and
the core keeps both directions in BYPASS until that copy has arrived. A
configuration write answered in two cycles after ``core_rst_n`` rises thus
reaches the core before any direction leaves BYPASS. An access whose
``reg_req`` is first seen while the port sends the copy waits up to five
cycles more, so it is answered up to 7 cycles after that edge, or 11 for a
core access.

While the core is in reset, and for at least two and at most four
``reg_clk`` cycles after ``core_rst_n`` rises, a core access is answered at
once with ``reg_rdata`` = 0xFFFF_FFFF; the write is dropped and
``REG_STATUS.CORE_ERROR`` is set. An access that is waiting for the core when
the core reset is asserted is answered the same way, or, for a read that
the core had answered before the reset, with the value it read. Addresses
not listed read 0 and ignore writes.

Register map
------------

Reset values are those after ``reg_rst_n``. Fields not listed read 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields (reset value)
   * - 0x0000
     - ``ID``
     - RO
     - 0x5850_4943
   * - 0x0001
     - ``BUILD``
     - RO
     - 7:0 ``TAPS``; 15:8 revision (3 with the rate term on the cross fill,
       2 in release 1.3, 1 in releases 1.0 to 1.2)
   * - 0x0002
     - ``CONTROL``
     - RW
     - 0 ``BYPASS_H`` (1); 1 ``BYPASS_V`` (1); 2 ``FREEZE_H`` (0);
       3 ``FREEZE_V`` (0); 4 ``AUTO_SAVE_H`` (0); 5 ``AUTO_SAVE_V`` (0)
   * - 0x0003
     - ``QAM``
     - RW
     - 2:0 bits per axis H (2); 6:4 bits per axis V (2); values outside 1
       to 4 act as 4
   * - 0x0004
     - ``MU``
     - RW
     - 3:0 ``MU_H`` (6); 7:4 ``MU_V`` (6)
   * - 0x0005
     - ``MAIN_FILL_H``
     - RW
     - 8:0 (8); values 0 and above 480 act as 1 and 480
   * - 0x0006
     - ``MAIN_FILL_V``
     - RW
     - 8:0 (8); as ``MAIN_FILL_H``
   * - 0x0007
     - ``CROSS_OFFSET_H``
     - RW
     - 9:0, signed (0)
   * - 0x0008
     - ``CROSS_OFFSET_V``
     - RW
     - 9:0, signed (0)
   * - 0x0009
     - ``TIMING_LOOP``
     - RW
     - 12:8 ``TKI`` (8); 20:16 ``RATE_SHIFT`` (12); 31:24 ``FINE_RANGE`` (1)
   * - 0x000A
     - ``PHASE_LOOP``
     - RW
     - 4:0 ``PKP`` (4); 12:8 ``PKI`` (10)
   * - 0x000B
     - ``FADE_THRESHOLD``
     - RW
     - 15:0 (0x2000)
   * - 0x000C
     - ``LOSS``
     - RW
     - 7:0 ``LOSS_STROBES`` (32); 15:8 ``MAIN_TIMEOUT`` in units of 16 core
       cycles (16). ``MAIN_TIMEOUT`` 0 bypasses every symbol. ``LOSS_STROBES``
       0 must not be used, since CROSS_LOSS then sets after every cycle in
       which the cross write pointer did not move
   * - 0x000D
     - ``RESTART``
     - RW
     - 7:0 ``ACQ_SYMBOLS`` (64); 23:8 ``RETRY_SYMBOLS`` (4096)
   * - 0x000E
     - ``TAP_SET``
     - RW
     - 2:0 ``TAP_SET_H`` (0); 6:4 ``TAP_SET_V`` (0); 11:8 ``SAVE_EXP`` (12)
   * - 0x000F
     - ``COMMAND``
     - WO, core
     - 0 ``SAVE_H``; 1 ``SAVE_V``; writing 1 queues a save; reads 0
   * - 0x0010
     - ``REG_STATUS``
     - RO, W1C
     - 0 ``CORE_ERROR`` sticky; 1 ``CORE_IN_RESET`` (live)
   * - 0x0100, 0x0101
     - ``STATE_H``, ``STATE_V``
     - RO, core
     - 1:0 state (0 RUN, 1 BYPASS, 2 RELOAD, 3 SETTLE); 8 FORCE;
       9 MAIN_LOSS; 10 CROSS_LOSS; 11 CROSS_RESET; 12 FADE; 13 REALIGN
   * - 0x0102, 0x0103
     - ``FILL_H``, ``FILL_V``
     - RO, core
     - 9:0 main fill; 25:16 cross fill, free while the cross reader is
       stopped
   * - 0x0104, 0x0105
     - ``ERROR_POWER_H``, ``_V``
     - RO, core
     - 15:0 P
   * - 0x0106, 0x0107
     - ``SYMBOLS_H``, ``_V``
     - RO, core
     - 31:0 strobes since the core reset
   * - 0x0108, 0x0109
     - ``RESTART_SYMBOL_H``, ``_V``
     - RO, core
     - 31:0 first symbol r of the last restart
   * - 0x010A, 0x010B
     - ``JOIN_SYMBOL_H``, ``_V``
     - RO, core
     - 31:0 symbol J of the last join
   * - 0x010C, 0x010D
     - ``BYPASS_SYMBOL_H``, ``_V``
     - RO, core
     - 31:0 first bypassed symbol b of the last bypass entry
   * - 0x010E, 0x010F
     - ``CROSS_START_H``, ``_V``
     - RO, core
     - 9:0 cross read pointer set at the last restart
   * - 0x0110
     - ``EVENTS``
     - RO, W1C, core
     - 0 main overflow H; 1 main overflow V; 2 cross overflow H; 3 cross
       overflow V; 4 cross underflow H; 5 cross underflow V
   * - 0x1000 to 0x10FF
     - ``TAP_STORE``
     - RW, core
     - word ``{dir, set[2:0], tap[3:0]}`` of the tap store, ``{c_Q, c_I}``

The write pointer of a buffer counts the words written since its receiver's
reset, modulo 1024. The word that the cross reader takes first after a
restart is therefore the word whose count modulo 1024 is
``CROSS_START_x``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - register access to the tap store during a reload or save
     - waits for the job in progress alone, and is served before any reload
       or save that waits
   * - register write to a tap store word that a save also writes
     - the access is served before a waiting save, so the save's value
       stays; a save that is copying finishes first, so the register's value
       stays
   * - save of a direction while a save of it waits
     - merged with it when the waiting save's first copy cycle is cycle
       a + 2 of the new save or later, else served after it as a save of its
       own; a is the cycle in which the core takes the ``COMMAND`` write, or
       the strobe cycle of an automatic save
   * - reload and save of the same direction
     - the reload is served first; the save then stores the reloaded taps
   * - saves of both directions asked in the same cycle
     - H first, then V
   * - ``COMMAND`` save while the direction is not in RUN
     - the save is done and stores the current coefficients
   * - save while the direction adapts (RUN, update not frozen)
     - from release 1.3, the update of that direction is held while its taps
       are copied, so the stored set comes from one update (Saves while
       adapting); in releases 1.0 to 1.2 the stored set can hold taps from
       up to three consecutive updates (at ``TAPS`` 6 and full rate)
   * - core access during a core reset
     - answered at once with 0xFFFF_FFFF and ``CORE_ERROR``
   * - core reset while the answer of a core read crosses to the port
     - 0xFFFF_FFFF with ``CORE_ERROR``, or the value that the core read
   * - core access during a register reset
     - the transfer is dropped; the port is in reset and answers nothing. A
       tap store access that the core has passed to the tap store is still
       carried out there
   * - core reset during a save's copy
     - the save stops; the stored set holds the taps copied before the
       reset and the previous contents for the rest, so the save must be
       asked for again
   * - write to a configuration register while the core uses it
     - the core takes all fields at once, in one cycle before ``reg_ack``, and
       every copied value acts from the cycle after the core takes the write
   * - ``CONTROL.BYPASS_x`` cleared while a restart of x is running
     - no effect; set during a restart, the restart stops and x bypasses at
       the next strobe

Saves while adapting
--------------------

From release 1.3 a save stores one set of coefficients even while its
direction adapts. The tap store copies tap k of direction x in core cycle
c + k, for k = 0 to ``TAPS`` - 1. An update of x whose commit falls in one of
the cycles c to c + ``TAPS`` - 1 is skipped: no coefficient of x changes in
that cycle, and the update's step is lost, not applied later. The stored set
is therefore the coefficients of x as they stand in cycle c. The commit cycle
is the cycle in which the accumulators are enabled, and their new values
appear after its closing edge. It is cycle 28 of the symbol's schedule, or
29 when the strobe of a filtered symbol fell on cycle 11 (block plan,
Pipeline and loop budget). Updates of the other direction, reloads,
register accesses and the output rate are not affected, and a save from a
frozen or bypassed direction stores the same set as before.

Cycle c follows from the cycle in which the save reaches the tap store:

.. list-table::
   :header-rows: 1

   * - save
     - first copy cycle c
   * - automatic save of x
     - cycle 3 of the symbol whose strobe starts it, which is the strobe
       J + k * 2^``SAVE_EXP`` of x (k = 1, 2, ...) counted in RUN from the
       last join J (``JOIN_SYMBOL_x``), where P is at most half of
       ``FADE_THRESHOLD``
   * - ``COMMAND`` save
     - 3 cycles after the cycle in which the core takes the write
   * - behind a reload or save that is being served
     - 2 cycles after the last cycle of that job, in which it reads or copies
       its last tap
   * - behind a register access to the tap store
     - 2 cycles after the cycle in which the tap store serves the access

The core takes a write in the cycle that starts at the third rising edge of
``core_clk`` after the rising edge of ``reg_clk`` at which the port forwards
it, or at the fourth when the two edges come closer than the first
synchronizer stage's setup and clock-to-output time. With the port idle, the
forwarding edge is the second ``reg_clk`` edge at which ``reg_req`` is seen
high. A register access to the tap store that the core takes in cycle T is
served in cycle T + 4 when the store is free, and the core answers it in
cycle T + 7. When a job ends, the tap store starts a waiting register
access first, then reloads (H before V), then saves (H before V, except that
a save of V that waited while a save of H started goes before the next save
of H). Saves of both directions asked for together are
served H first, so V's copy starts 2 cycles after H's last copy cycle. A save
whose copy cycles hold no commit of its direction stores the same set as in
release 1.2.

Each save while its direction adapts loses the updates whose commits fall in
its copy cycles. With strobes every four cycles that is one or two updates at
``TAPS`` 6. An automatic save loses two, because its copy covers cycles 3 to 8
after its strobe, which hold the commits of the symbols strobed 24 and 20
cycles earlier. Automatic saves every 2^``SAVE_EXP`` strobes therefore lose
at most 2 in 2^``SAVE_EXP`` updates, 0.05% at the reset value of 12.
``SAVE_EXP`` should be 6 or more (at most 3% lost). At 1, a direction that
saves at full rate loses every update.

