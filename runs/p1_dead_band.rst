Probe P1: the rate term's dead band, the write edge and the reload's last tap
=============================================================================

P1 is a set of probe simulations, not a flow run. It measured the rate
term's hold on the cross fill, from which the block plan (Cross target
fill) states its rule for ``DEADBAND``, and the cycle of a reload's last tap
(block plan, Restart). It ran on the RTL of commit a3e0599, unchanged since,
in the simulator at two threads a run, seven runs side by side.

Set-up
------

The probe is a copy of the bench with one added test and monitors; it is
not in the repository and no bench run uses it. Each run resets the block,
writes zero taps into every tap set of both directions, sets
``FADE_THRESHOLD`` to 0xFFFF and ``TIMING_LOOP`` to the given ``DEADBAND`` and
``RATE_SHIFT`` with the reset ``TKI`` and ``TKP``, sets ``MAIN_FILL_H`` and
``MAIN_FILL_V`` to the given target (8 is the reset value), starts both
receivers at 0.99 of one word every four core cycles (99 words in 200
receiver cycles) with H at +100 ppm and V at -100 ppm (+200 and -200 in one
set), waits a random 0 to 2,000 core cycles, writes ``CONTROL`` = 0x0C and
runs the given number of core cycles (1,000k core cycles are 9.4 ms at
106.25 MHz). The seed sets the four clocks' start
phases. The monitors read, in each direction, the cross fill at every loop
update in a state other than BYPASS, ``tf``, and each underflow. H's cross
stream (V) is the slower one.

Rate term
---------

The level is the highest fill at which the rate term pulls up (cross target
fill minus ``DEADBAND`` minus 1); the lowest fill is the lowest read at a
loop update in any run of the row. 282 distinct runs:

.. list-table::
   :header-rows: 1

   * - ``RATE_SHIFT``
     - target
     - ``DEADBAND``
     - core cycles
     - runs
     - runs with an underflow
     - level
     - lowest fill
     - largest abs(tf)
   * - 0
     - 8
     - 2
     - 1,000k
     - 6
     - 0
     - 5
     - 2
     - 19,198
   * - 2
     - 8
     - 2
     - 1,000k
     - 6
     - 0
     - 5
     - 3
     - 29,152
   * - 3
     - 8
     - 3
     - 400k
     - 6
     - 0
     - 4
     - 3
     - 23,888
   * - 4
     - 8
     - 3
     - 1,000k
     - 6
     - 0
     - 4
     - 2
     - 44,000
   * - 4
     - 8
     - 2
     - 1,000k
     - 6
     - 0
     - 5
     - 3
     - 45,072
   * - 4
     - 8
     - 1
     - 1,000k
     - 6
     - 0
     - 6
     - 4
     - 53,504
   * - 4
     - 8
     - 0
     - 1,000k
     - 6
     - 0
     - 7
     - 4
     - 53,264
   * - 5
     - 8
     - 3
     - 1,000k
     - 6
     - 0
     - 4
     - 1
     - 82,144
   * - 5
     - 8
     - 2
     - 1,000k
     - 6
     - 0
     - 5
     - 3
     - 77,760
   * - 5
     - 8
     - 1
     - 1,000k
     - 6
     - 0
     - 6
     - 4
     - 53,344
   * - 5
     - 8
     - 0
     - 1,000k
     - 6
     - 0
     - 7
     - 4
     - 86,112
   * - 6
     - 8
     - 7
     - 200k
     - 12
     - 12
     - 0
     - 0
     - 62,720
   * - 6
     - 8
     - 6
     - 200k
     - 12
     - 3
     - 1
     - 0
     - 63,104
   * - 6
     - 8
     - 5
     - 200k
     - 12
     - 9
     - 2
     - 0
     - 90,880
   * - 6
     - 8
     - 4
     - 200k
     - 12
     - 0
     - 3
     - 1
     - 90,048
   * - 6
     - 8
     - 4
     - 1,000k
     - 18
     - 2
     - 3
     - 0
     - 121,152
   * - 6
     - 8
     - 3
     - 200k
     - 12
     - 0
     - 4
     - 2
     - 84,288
   * - 6
     - 8
     - 3
     - 400k, 400 ppm
     - 6
     - 0
     - 4
     - 2
     - 113,792
   * - 6
     - 8
     - 3
     - 1,000k
     - 18
     - 0
     - 4
     - 2
     - 100,352
   * - 6
     - 8
     - 2
     - 1,000k
     - 18
     - 0
     - 5
     - 3
     - 99,904
   * - 6
     - 8
     - 2
     - 4,000k
     - 6
     - 0
     - 5
     - 1
     - 131,456
   * - 6
     - 8
     - 1
     - 1,000k
     - 6
     - 0
     - 6
     - 3
     - 114,496
   * - 6
     - 8
     - 0
     - 1,000k
     - 6
     - 0
     - 7
     - 2
     - 154,816
   * - 6
     - 16
     - 11
     - 1,000k
     - 6
     - 0
     - 4
     - 1
     - 114,880
   * - 6
     - 16
     - 10
     - 1,000k
     - 6
     - 0
     - 5
     - 2
     - 105,856
   * - 6
     - 32
     - 26
     - 1,000k
     - 6
     - 0
     - 5
     - 4
     - 83,200
   * - 6
     - 32
     - 20
     - 1,000k
     - 6
     - 0
     - 11
     - 9
     - 86,208
   * - 6
     - 32
     - 12
     - 1,000k
     - 6
     - 0
     - 19
     - 17
     - 84,416
   * - 6
     - 32
     - 4
     - 1,000k
     - 6
     - 0
     - 27
     - 23
     - 135,168
   * - 7
     - 8
     - 3
     - 1,000k
     - 6
     - 0
     - 4
     - 0
     - 176,896
   * - 7
     - 8
     - 2
     - 1,000k
     - 6
     - 0
     - 5
     - 3
     - 145,920
   * - 7
     - 8
     - 1
     - 1,000k
     - 6
     - 1
     - 6
     - 0
     - 220,672
   * - 7
     - 8
     - 0
     - 1,000k
     - 6
     - 3
     - 7
     - 0
     - 243,072
   * - 9
     - 8
     - 3
     - 400k
     - 6
     - 1
     - 4
     - 0
     - 335,872
   * - 9
     - 8
     - 2
     - 1,000k
     - 6
     - 3
     - 5
     - 0
     - 418,304
   * - 9
     - 8
     - 1
     - 1,000k
     - 6
     - 5
     - 6
     - 0
     - 470,016

Findings:

- The fill falls below the level by up to 5 words at ``RATE_SHIFT`` 6 and
  below (target 8, ``DEADBAND`` 0: level 7, lowest fill 2). The formula of
  the block plan, (tf - tb)^2 2^-(26 + ``RATE_SHIFT``) with the largest
  abs(tf) of the row, gives 5.1 words there, 3.0 for the row of ``DEADBAND``
  4 at 1,000k cycles that underflowed from level 3, and 3.6 for the
  4,000k-cycle row whose lowest fill was 1 from level 5.
- At ``RATE_SHIFT`` 6 the largest abs(tf) of a row is 9 to 23 times the
  6,711 that 200 ppm needs, and it does not follow the difference: 400 ppm
  gave the same lowest fill as 200 ppm. It rises and falls from one window
  of 25,000 cycles to the next (window maxima from 64 to 131,456 in the
  4,000k-cycle runs) and was larger in the longer runs (99,904 in 1,000k
  cycles, 131,456 in 4,000k at the same setting), so the figures are what
  these runs reached, not a bound.
- The direction whose cross stream is faster underflows as well as the
  slower one: of the 26 runs of ``RATE_SHIFT`` 6 and target 8 with an
  underflow, V, whose cross stream is the faster, underflowed in 24 and H
  in 4 (both in 2).
- At ``RATE_SHIFT`` 7 the buffer emptied from level 7 and 6 (``DEADBAND``
  0 and 1), and at 9 from level 6, so the rule of the block plan holds for
  6 and below alone.
- A very narrow band does not help: at ``RATE_SHIFT`` 6 the largest
  abs(tf) was found at ``DEADBAND`` 0.

The same set-up at target 480 (``MAIN_FILL`` 480, six runs of 1,000k core
cycles each) tested the overflow side: with ``DEADBAND`` 4, 8 and 12 the fill
rose at most 4, 2 and 2 words above the level at which the rate term pulls
down (target plus ``DEADBAND`` plus 1), and with ``DEADBAND`` 16, the reset
value, one run of six overflowed (``EVENTS`` 0x08). The block plan's upper
limit, 493 minus the target, takes the same 5-word overshoot as the lower
one; this side was not run at other targets or ``RATE_SHIFT`` values.

Reload timing
-------------

The same runs logged each reload of the tap store (436 that ended in a
restart; ``TAPS`` 6). The store started the reload in the cycle after the
request when it was free (254) and 8 cycles after it when H's reload went
first (182), wrote the last tap to the accumulators at the end of cycle
S + 9 = S + ``TAPS`` + 3 in every one, and the restart strobe r was the
first strobe from cycle S + 10 on in all 436; a strobe in cycle S + 9
never restarted (149). The target 480 runs also hold four reloads that
ended without a restart: no strobe came for 1,813 cycles after the last
tap while the main buffer filled, the strobe that then came did not
restart, and the direction requested a new reload later; the probe did not
log why. That the last tap takes ``TAPS`` + 3 cycles for other ``TAPS``
values rests on a reading of the tap store's RTL (job, request, read data
and reload bus stages) alone.

Write edge
----------

That a word taken at a receiver edge is written, and counted by the write
pointer, at the next edge was read from the writer's RTL (it registers the
valid flag and the word at the taking edge and writes both buffers and
advances the pointer from that register); P1 did not measure it.
