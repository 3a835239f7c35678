Etesian-XPIC block plan
=======================

The block is the dual-polarization cross-polar interference canceller of the
modem. Each polarization's equalizer delivers its symbol stream as pairs of
T/2 samples on its own receiver clock. The block buffers each stream twice,
resamples and derotates the opposite polarization's stream, filters it with
an adaptive complex FIR filter and adds the result into its own stream. It
delivers one canceled symbol per polarization to the demapper at up to one
symbol every four core cycles (26.56 Mbaud at 106.25 MHz).

The block is one flat level, ``xpic`` (top module ``xpic``), in sky130hd with
nine SRAM macros. This document is the specification: the testbench and the
reference model are written from it, and the RTL implements it. The ports and
registers are specified in the interface document (doc/interface.rst).

Number formats
--------------

Every sample and symbol is a complex value of two 16-bit two's complement
parts. Within a 32-bit word the real part (I) is bits 15:0 and the imaginary
part (Q) is bits 31:16.

.. list-table::
   :header-rows: 1

   * - value
     - format
     - notes
   * - receiver word (``rx*_data``)
     - 64 bits
     - sample 0 (bits 31:0) is the symbol's on-time sample, sample 1
       (bits 63:32) the sample half a symbol later
   * - main symbol ``m``
     - 16 + 16 bits
     - sample 0 of the main word
   * - cross sample ``x``
     - 16 + 16 bits
     - after interpolation and derotation
   * - coefficient ``c``
     - 16 + 16 bits
     - bits 23:8 of a 24-bit accumulator
   * - output ``y`` (``dm*_data``)
     - 16 + 16 bits
     - saturated

In the formulas below ``>>>`` is an arithmetic right shift (rounding toward
minus infinity), ``satN`` clamps to the N-bit two's complement range,
``sgn(v)`` is +1 for v >= 0 and -1 otherwise, and all intermediate sums are
wide enough to hold their exact value.

Data flow
---------

Each polarization has a writer on its receiver clock that writes every valid
word into two buffers: its own main buffer and the cross buffer of the other
direction. Each buffer is 512 words of 64 bits, built from two 512 x 32
macros (sample 0 and sample 1).

.. list-table::
   :header-rows: 1

   * - buffer
     - written by
     - read by
   * - ``u_main_buf_h``
     - H writer
     - H main reader
   * - ``u_cross_buf_h``
     - V writer
     - H cross reader
   * - ``u_cross_buf_v``
     - H writer
     - V cross reader
   * - ``u_main_buf_v``
     - V writer
     - V main reader

A writer writes both of its buffers on every valid word, in every state of
the core, so a cross buffer never holds stale data. A word taken at a rising
edge of the receiver clock is written, and counted by the write pointer, at
the next one. Its write pointer counts
words modulo 1024 (nine address bits and a wrap bit) and crosses into the
core clock in Gray code through a four-stage synchronizer. A word is read
only after its pointer has been seen in the core, at least four core cycles
after its write. The fill of a buffer is the synchronized write pointer
minus the read pointer, modulo 1024.

Symbol strobes
~~~~~~~~~~~~~~

Each direction has a strobe scheduler in its main path. It issues a strobe
when the main fill exceeds the main target fill (register ``MAIN_FILL_x``)
and at least four core cycles have passed since the previous strobe. Each
strobe reads one main word and starts one symbol through the pipeline, so
the main stream waits in its buffer for as many words as the target fill.
The symbol index of a direction counts its strobes from the end of the core
reset, the first being symbol 0. When at least four cycles have passed
since the previous strobe, the strobe register is set by the seventh rising
edge of ``core_clk`` after the receiver clock edge that writes the word
lifting the main fill above the target (the eighth when the two edges come
closer than the pointer synchronizer's setup time). The strobe cycle ``t(n)`` of symbol n is observable at the port:
``dm*_valid`` is high for exactly one core cycle, 24 cycles after the strobe.

Because the target fill is programmable up to 480 words, each direction can
delay its own stream by up to 480 symbols to meet the other stream. This
covers a delay difference between the two radios in either direction.

Main path and output
~~~~~~~~~~~~~~~~~~~~

The main symbol ``m(n)`` is sample 0 of the word that strobe n reads. Sample 1
of the main buffers is written with every word but not read, because each
buffer keeps the organization of two 512 x 32 macros that the cross buffers
need. When the
direction is joined (state RUN), the output is the canceled symbol

    y_I = sat16(m_I + ((Z_r + 2^14) >>> 15)),
    y_Q = sat16(m_Q + ((Z_i + 2^14) >>> 15)),

with ``Z`` the filter sum below. In every other state the output is ``m(n)``
unchanged. Every strobe gives exactly one output word, in every state, so the
output never has a gap when the direction enters or leaves bypass.

Cross path
~~~~~~~~~~

The cross path of direction H reads the V stream from ``u_cross_buf_h`` and
produces one pair of T/2 samples per strobe, aligned to the H symbol. The
V direction is the mirror image.

*History and consumption.* The path keeps a history of six samples
``h[0..5]`` (``h[0]`` oldest). Consuming a word shifts its sample 0 and then its
sample 1 in at ``h[5]``. The interpolator phase ``p`` is a 21-bit unsigned
number in units of 2^-20 sample, so it covers [0, 2) samples. At each
strobe n, with ``s`` the loop step visible at that strobe (see Loop visibility):

    r = p + s
    if r >= 2^21:  c = 2, p = r - 2^21
    elif r < 0:    c = 0, p = r + 2^21
    else:          c = 1, p = r

and c words are consumed (a skip for c = 2, a repeat for c = 0). The timing
loop holds the cross fill at its target (Cross target fill), so this absorbs
up to 200 ppm between the receivers, whichever is faster. The step is
limited to less than one sample, so c is never outside 0 to 2.

*Cubic Farrow interpolator.* Both samples of the pair use the same fraction
``mu = p[19:8]`` (12 bits, unit 2^-12). Sample 0 is interpolated at position
``1 + p`` in the history and sample 1 at ``2 + p``. For a sample whose integer
position is ``b`` (``b = 1 + p[20]`` for sample 0, ``2 + p[20]`` for sample 1),
with ``a, b0, c0, d`` = ``h[b-1], h[b], h[b+1], h[b+2]`` and each part computed
separately:

    k3 = -a + 3 b0 - 3 c0 + d
    k2 = 3 a - 6 b0 + 3 c0
    k1 = -2 a - 3 b0 + 6 c0 - d
    mu2 = (mu * mu) >>> 12
    mu3 = (mu2 * mu) >>> 12
    v = 6 b0 + ((k1 * mu) >>> 12) + ((k2 * mu2) >>> 12) + ((k3 * mu3) >>> 12)
    u = sat16((v * 10923 + 2^15) >>> 16)

This is the cubic Lagrange interpolator in Farrow form, with the factor 1/6
applied once at the end (10923 / 2^16).

*Derotation.* The NCO phase ``theta`` is 16 bits for a full turn. The sine
table holds ``T[i] = round(32767 sin(2 pi (i + 0.5) / 1024))`` for i = 0 to
255. With ``j = theta[15:6]``, quadrant ``q = j[9:8]`` and ``i = j[7:0]``:

.. list-table::
   :header-rows: 1

   * - q
     - S
     - C
   * - 0
     - T[i]
     - T[255 - i]
   * - 1
     - T[255 - i]
     - -T[i]
   * - 2
     - -T[i]
     - -T[255 - i]
   * - 3
     - -T[255 - i]
     - T[i]

Each interpolated sample u is derotated by the same theta:

    x_I = sat16((u_I C + u_Q S + 2^14) >>> 15)
    x_Q = sat16((u_Q C - u_I S + 2^14) >>> 15)

*Phase advance.* At each strobe, after the consumption step,
``theta = theta + w`` (modulo 2^16) with ``w`` the phase step visible at that
strobe. The pair of strobe n uses the new history, the new p and the new
theta.

Canceller
~~~~~~~~~

The delay line ``L`` holds ``TAPS + 2`` cross samples. When the pair of symbol
n enters, the line shifts by two: ``L[0]`` = sample 1, ``L[1]`` = sample 0, and
the older samples move up by two. The filter sum is

    Z_r = sum over k of (c_I[k] L_I[k] - c_Q[k] L_Q[k])
    Z_i = sum over k of (c_I[k] L_Q[k] + c_Q[k] L_I[k])

for k = 0 to TAPS - 1, exact. ``TAPS`` is even, from 6 to 14.

*Slicer.* The register ``QAM_x`` gives b, the bits per axis (1 to 4, so
4-QAM to 256-QAM). For each part v of y, with q = 2 (v >>> (16 - b)) + 1,
the decision is ``d = q * 2^(15 - b)``. The error is ``e = d - y`` (17 bits per
part).

*Scaled error.* ``es = sat12(e >>> MU_x)``, per part.

Tap update
~~~~~~~~~~

For a symbol n whose update is enabled, each tap k takes the product of the
scaled error and the conjugate of the sample that the filter of symbol n
used at that tap:

    g_r = es_I L_I[k] + es_Q L_Q[k]
    g_i = es_Q L_I[k] - es_I L_Q[k]
    acc_I[k] = sat24(acc_I[k] + (g_r >>> 8))
    acc_Q[k] = sat24(acc_Q[k] + (g_i >>> 8))

and ``c[k] = acc[k][23:8]``. The update of symbol n is enabled when the
direction is in state RUN at strobe n and its ``FREEZE`` bit is 0.

Timing loop
~~~~~~~~~~~

The timing loop steers the interpolator with two terms. The rate term holds
the cross fill at the cross target fill ``T``, so the cross stream is read
at the rate at which it arrives and keeps its place against the main
stream. The fine term moves that place by up to ``FINE_RANGE`` words, so
that the interference stays at the centre of the filter.

*Rate term.* At each strobe n of a processed symbol the loop takes the cross
fill ``f(n)`` and the phase p in the strobe's own cycle, before its
consumption step. ``f(n)`` counts the words whose writing receiver edge
comes before rising core edge ``t(n) - 5`` (in silicon one edge later when
the two edges come closer than the synchronizer's setup time), less the
words that the reader has consumed. With ``g`` the fine offset visible at
strobe n (Loop visibility) and R = ``RATE_SHIFT``, taken as 7 below 7 and as
15 above 15, in units of 2^-21 word:

    E = (f(n) - T) 2^21 - p + g
    tf = tf + (E >>> (2R - 14)), clamped to [-(2^36 - 1), 2^36 - 1]
    s = (tf >>> 16) + (E >>> R), clamped to [-(2^20 - 1), 2^20 - 1]

The step s computed at strobe n is the step of the next strobe that the
cross path processes. This is a second-order loop with a proportional gain
of 2^-R and an integral gain of 2^-(2R + 2) per strobe, so it is critically
damped, and tf settles at the rate difference of the streams (about
419 x 2^16 for 200 ppm). A restart strobe leaves tf as it is, and the step
it computes is tf >>> 16 alone.

*Fine term.* The timing detector of symbol n is the balance of tap energy
between the early and the late half of the filter, over the coefficients
that symbol n used:

    A[k] = |c_I[k]| + |c_Q[k]|
    et = sum of A[k] for k < TAPS/2  -  sum of A[k] for k >= TAPS/2

Once for each symbol whose tap update is enabled (Tap update), a symbol
whose strobe underflows included:

    g = g + ((et + 2^(TKI - 1)) >>> TKI), clamped to [-FINE_RANGE 2^21, FINE_RANGE 2^21]

with no rounding term when ``TKI`` is 0. Energy in the early taps raises g,
so the rate term lowers the fill: the cross stream is read sooner and the
energy moves toward the centre of the filter. While the taps are frozen
the detector cannot see the effect of g, so g holds. et swings from -A to
+A, A the sum of A[k], as the interference moves by half a word across the
centre, so the fine term's gain is up to 4 A 2^-(TKI + 21) per strobe. It
stays below a quarter of the rate term's 2^-R when 2^TKI >= A 2^(R - 17);
A is at most about 2^15.5 times the leakage (taps in Q15, both parts), so
at ``RATE_SHIFT`` 12 a leakage of 0.13 needs ``TKI`` 8 (the reset value)
and stronger leakage more. The output depends on the arrival times of the
cross words through ``f(n)``.

tf and g are cleared by the core reset alone. They describe the streams'
rate difference and the place of the interference, which a bypass does not
change, so a restart keeps them and the reloaded taps find the interference
near where they were saved. The restart takes the write count of one strobe,
which lies up to about half a word from the average that the rate term
held, so the read position can come back that far off and the rate term
then returns it over about 2^(R + 1) strobes while the taps adapt.

Phase loop
~~~~~~~~~~

The phase detector of symbol n uses the signs of the rounded filter output
``z_I = (Z_r + 2^14) >>> 15`` and ``z_Q = (Z_i + 2^14) >>> 15``:

    pd = e_I sgn(z_Q) - e_Q sgn(z_I)

    pf = sat24(pf + (pd >>> PKI))
    w = sat16((pf >>> 8) + (pd >>> PKP))

A positive pd means that the estimate leads the interference, so the
derotation increases.

Loop visibility
~~~~~~~~~~~~~~~

Every loop commits its update at a fixed cycle after the strobe of its
symbol, and strobes are at least four cycles apart. What symbol m sees of
symbol n's updates therefore depends only on the strobe cycles, which the
testbench reads from ``dm*_valid``:

.. list-table::
   :header-rows: 1

   * - update of symbol n
     - seen by symbol m when
   * - coefficients (LMS)
     - t(m) - t(n) >= 12
   * - timing step s
     - m is the next processed strobe after n
   * - fine offset g
     - t(m) - t(n) >= 27
   * - phase step w
     - t(m) - t(n) >= 27
   * - error power P
     - t(m) - t(n) >= 26

Error power
~~~~~~~~~~~

Each processed symbol updates the error power, a 16-bit leaky average of the
error magnitude:

    ep = min(|e_I| + |e_Q|, 65535)
    P = P + ((ep - P) >>> 4)

Direction states
----------------

``clock_ctrl`` keeps the state of each direction on the ungated core clock,
so bypass, loss and fade work while the regions they control are closed.

.. list-table::
   :header-rows: 1

   * - state
     - canceller
     - output
   * - RUN
     - filters and adapts
     - y
   * - BYPASS
     - stopped, its regions closed
     - m
   * - RELOAD
     - taps loaded from the tap store
     - m
   * - SETTLE
     - filters, loops run, taps frozen
     - m

A direction is in BYPASS while any of its bypass reasons is set:

.. list-table::
   :header-rows: 1

   * - reason
     - set when
     - cleared when
   * - FORCE
     - ``CONTROL.BYPASS_x`` is 1
     - the bit is 0
   * - MAIN_LOSS
     - no strobe for ``MAIN_TIMEOUT`` x 16 core cycles
     - a strobe is issued
   * - CROSS_LOSS
     - the cross write pointer has not moved for ``LOSS_STROBES`` strobes
     - the cross write pointer moves
   * - CROSS_RESET
     - the cross stream's receiver reset flag is set
     - the flag is released and the direction is in BYPASS
   * - FADE
     - P exceeds ``FADE_THRESHOLD`` in RUN, also at a strobe where another
       reason takes effect, or at the end of SETTLE
     - ``RETRY_SYMBOLS`` (as it stood when FADE set) strobes have passed in
       BYPASS
   * - REALIGN
     - the cross reader overflows or underflows, or the direction's own
       receiver reset flag is set
     - at the next strobe, at which the direction enters BYPASS

A reason that sets in RUN takes effect at the next strobe ``b``: symbols from b
on are bypassed, and the symbols already in flight finish as canceled. For
FADE, b is the first strobe that sees (by the table above) a value of P over
the threshold. The pipeline then drains and the regions close. A reason that
sets in RELOAD or SETTLE also takes effect at the next strobe, which
``BYPASS_SYMBOL_x`` records, and ``STATE_x`` shows the old state until then.
A reason that clears again before the next strobe has no effect, except
REALIGN and CROSS_RESET, which are held until the direction has entered
BYPASS. ``STATE_x`` moves from BYPASS to RELOAD in the cycle after the last
reason clears.

Restart
~~~~~~~

When the last reason clears, the direction restarts:

1. RELOAD: the ``TAPS`` coefficients of the set ``TAP_SET_x`` are read from the
   tap store into the accumulators (``acc = c * 2^8``). The update is frozen.
   Its request reaches the tap store in the cycle after RELOAD's first
   cycle, but not before cycle 31 after the last processed strobe, when the
   cross region's window has closed. The tap store starts the reload in
   cycle ``S``, the cycle after the request when it is free and otherwise
   when the reload's turn comes (Tap store), and the last tap is loaded at
   the end of cycle ``S + TAPS + 3``.
2. At the first strobe ``r`` after the last tap is loaded (from cycle
   ``S + TAPS + 4`` on) at which the cross buffer holds at least the restart
   fill of words written since its receiver's reset and since the core
   reset, the cross reader is realigned to its synchronized write pointer
   minus the restart fill, p is set to g modulo 2^21, the history and the
   delay line are cleared to zero, and theta, pf, w and P are cleared. The
   restart fill is T - floor(g 2^-21), limited to 0 to 511, so the rate
   term's error starts at zero with the fine offset that the taps were
   saved with. Symbol r is the first symbol of the restart. ``RESTART_SYMBOL_x``
   records r and ``CROSS_START_x`` the realigned read pointer.
3. SETTLE: symbols r to r + ``ACQ_SYMBOLS`` + 7 are filtered with the loops
   running and the taps frozen; their outputs are m.
4. At strobe ``J = r + ACQ_SYMBOLS + 8`` the direction joins (RUN) when P, as
   it stood after the updates of symbols r to r + ``ACQ_SYMBOLS`` - 1 (the
   value is latched after the last of them), is at most
   ``FADE_THRESHOLD``; otherwise it returns to BYPASS with reason FADE.
   ``JOIN_SYMBOL_x`` records J.

Taps are reloaded before the realignment, so that every symbol of the restart
sees one complete set of coefficients. The reloaded taps stay frozen until J.

Reader faults
~~~~~~~~~~~~~

A reader that is stopped (its direction in BYPASS or RELOAD, or its stream's
receiver in reset) ignores its fill. A main reader whose fill reaches 500
words overflows: ``EVENTS`` flags it and that reader alone moves to its
synchronized write pointer minus its target fill. A running cross reader
overflows at 500 words and underflows when a strobe needs more words than
its fill holds; either sets REALIGN for its direction only. The other
direction and both main outputs are not disturbed. The output of the symbol
whose strobe underflows is free.

Cross target fill
~~~~~~~~~~~~~~~~~

The cross target fill of direction x is the main target fill as it acts
(``MAIN_FILL_x``, 0 as 1 and above 480 as 480) plus ``CROSS_OFFSET_x``,
clamped to [4, 480]. The margin of 32 words below the depth covers the
synchronizer delay and the word bursts of the receivers.

The rate term holds the fill, and its bound follows from the loop's
formulas. Let q(n) be the count of written words that strobe n sees, less
the count of an evenly spaced stream at the cross stream's rate, and let
q(n) stay within a range of width ``W`` words. W is 1 for whole words, plus
0.5 for the clock crossings of the cross pointer and of the strobe, plus
twice the largest deviation of each receiver's words from even spacing, in
word periods. Words offered evenly on receiver edges deviate by up to a
quarter of a word period, which gives W = 2.5. A restart sets the fill to T,
so the error starts at zero.

The rate term is linear apart from the truncation of its shifts, which adds
less than 0.05 word, and ``doc/loop_bound.py`` evaluates it strobe by
strobe. The error E follows q(n) - q(r) (r the restart) through an impulse
response whose absolute sum ||S|| is 2.27 and whose step response peaks at
1, and it follows the rate difference with a peak ``D(R)``. The fine offset
reaches the fill through an impulse response whose absolute sum ||T|| is
1.27. A restart starts the error at zero with g unchanged (Restart). At a
strobe f = T + E - g + p with p from 0 to 1, so

    T - B - 1.27 G  <=  f  <  T + B + 1.27 G + 1,    B = D(R) + 1.64 W

with G = ``FINE_RANGE`` and 1.64 W = (||S|| + 1) W / 2.

.. list-table::
   :header-rows: 1

   * - ``RATE_SHIFT``
     - D(R) at 200 ppm, words
     - B at W = 2.5, words
   * - 7
     - 0.02
     - 4.12
   * - 10
     - 0.15
     - 4.25
   * - 12 (reset)
     - 0.60
     - 4.70
   * - 13
     - 1.21
     - 5.31
   * - 15
     - 4.82
     - 8.92

A strobe reads up to two words and a reader overflows at 500 words, so the
fill stays in the buffer when T - B - 1.27 G >= 2 and T + B + 1.27 G <= 498.
The reset values (T = 8, ``RATE_SHIFT`` 12, ``FINE_RANGE`` 1) meet this for
W up to 2.5. The registers also accept settings that meet it for no W (a
cross target fill below 7, or ``FINE_RANGE`` above 191); such settings can
underflow or overflow the cross reader, which then realigns. A smaller ``RATE_SHIFT`` follows a rate difference more
closely but passes more of q(n) into the read position, where the filter
must follow it.

Tap store
---------

The tap store is one 256 x 32 macro. Word ``{dir, set[2:0], tap[3:0]}``
holds tap ``tap`` of set ``set`` of direction ``dir`` (0 for H) as
``{c_Q, c_I}``. When a job ends it starts, in this order of priority, a
waiting register access, reloads (H before V) and saves (H before V, but a
save of V that waited while a save of H started goes next), so a register
access waits for one job at most and saves of one direction cannot hold
off those of the other. A save copies the current ``c[k]`` of one direction into
its set ``TAP_SET_x``. Saves are started by ``COMMAND`` and, when
``CONTROL.AUTO_SAVE_x`` is 1, every 2^``SAVE_EXP`` strobes while the direction
is in RUN with P at most half of ``FADE_THRESHOLD``.

Resets
------

Each clock domain has its own active-low reset input. Each is asserted
asynchronously and released through a two-stage synchronizer in its own
domain, which ``scan_mode`` bypasses. A port accepts a transfer from the third
rising edge of its clock after its reset input rises.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect in its own domain
     - effect on the other domains
   * - ``rxh_rst_n``, ``rxv_rst_n``
     - 4 receiver cycles
     - writer pointer to 0, offered words dropped
     - the core flag stops the stream's two readers; on release both restart
       at word 0, the stream's own direction restarts with its cross reader
       realigned (REALIGN), and the other direction restarts (CROSS_RESET)
   * - ``core_rst_n``
     - 4 ``reg_clk`` cycles
     - all core state cleared, both directions in BYPASS (FORCE default 1);
       each main reader starts at its synchronized write pointer, so words
       buffered before the reset are not read
     - the register domain answers core accesses at once with the error
       status and sends the core a copy of the configuration once its flag
       drops; writers keep writing
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - registers to their reset values
     - the core copy of the configuration returns to the reset values at
       once, and a pending core access is dropped

A reset in one domain sets a flag in each other domain that it affects. The
flag comes from a reset synchronizer on the flag's clock, which the reset
input sets asynchronously and which releases on the second edge after the
input rises, and passes a two-stage synchronizer before any logic uses it.
Logic therefore sees the flag two edges after the reset falls and loses it
four edges after the reset rises. The receiver flags start set after a
core reset, so ``STATE_x`` shows REALIGN until the first strobe of x. The
output of a symbol strobed in RUN
while its cross stream's receiver reset flag is set, before CROSS_RESET
takes effect, is free. The receiver write pointers pass four stages, so
the flag stops both readers before the pointer's jump to zero can be seen.

The minimum lengths follow from the slowest clock that must see each reset.
A core reset must last until the register domain has seen its flag and
cleared its half of the core handshake (three ``reg_clk`` cycles), so that the
core never sees a stale request when it leaves reset. A receiver reset must
outlast the four-stage pointer synchronizer and its own synchronizer.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

The configuration registers live in the register domain. A write toggles a
request that crosses into the core, which then copies all fields at once
into its own registers and toggles the acknowledge; ``reg_ack`` follows. The
core takes the configuration through this handshake alone. It leaves a core
reset with the reset values, both directions in BYPASS, until the register
port has sent it a copy of all registers, which the port does after every
core reset once its flag drops, ahead of any access. The register reset
clears the configuration registers and the core's copy together, so no copy
in flight can take a word that the reset is changing. The answer word of a
core read has no reset and changes only with its toggle, so a core reset
cannot change it while the register side takes it. A configuration change thus takes effect at a core cycle
that is asynchronous to the streams; the testbench changes loop and
direction settings only while the direction is in BYPASS, and changes
``CONTROL`` bits at any time.

Pipeline and loop budget
------------------------

Cycles are counted from the strobe of symbol n (cycle 0).

.. list-table::
   :header-rows: 1

   * - cycles
     - step
   * - 0
     - strobe; main read address; cross consumption, p and theta; rate
       error E taken
   * - 1 to 2
     - rate term: tf (1), step s (2)
   * - 1 to 2
     - main word and cross words captured (read data after the falling edge)
   * - 3 to 15
     - history shift, interpolation, derotation; main symbol delayed
   * - 16
     - cross pair enters the delay line, main symbol registered
   * - 17 to 19
     - filter products, real part (coefficients read in 17) then imaginary
       part (coefficients read in 18), two-stage multipliers
   * - 19 to 22
     - adder trees in two stages, main plus filter, round and saturate
   * - 23
     - output register loaded; slicer and error
   * - 24
     - ``dm*_valid``; error scaled and distributed; detectors
   * - 25 to 28
     - update products and accumulation; phase filter (25, w ready 26);
       detector rounded (25), fine offset g (26); P updated (25)
   * - 28
     - both parts of the coefficients committed (29 when the strobe of a
       filtered symbol fell on cycle 11)

The LMS loop commits the update of symbol n within 13 cycles of its pair
entering the delay line (the limit is 14). At full rate (strobes every four
cycles) symbol n + 3 reads the coefficients in cycle 29, after the commit.
When the strobe of a filtered symbol falls on cycle 11, its real and imaginary products would
straddle a commit in cycle 28, so the commit waits one cycle; both parts of
every symbol always use the same coefficients. The update reads the samples
that the filter of symbol n used, wherever later strobes have shifted them.
They are taken from the line at the end of cycle 24, when at most one later
pair has entered (the next strobe comes four or more cycles later and its
pair enters at the end of its cycle 16), so the line holds ``TAPS + 2``
positions and the update reads position k or k + 2.

Clock structure
---------------

The core clock enters at the middle of the south edge. One buffer at the pin
drives the trunk, 1.3 mm of met3 and met4, to a hub on the midline of the logic
region. The trunk ends on the root gate and on the buffer of the ungated branch
and on nothing else, so that its slew at the root gate stays near 0.42 ns at
the slow corner (0.39 ns routed). The
ungated branch clocks the main paths, the output registers, the register
crossings, ``clock_ctrl`` and the main buffers' read ports. The root gate feeds
five regional gates beside it: ``canc_h``, ``canc_v``, ``cross_h``, ``cross_v``
and ``tap``. The ``tap`` region holds the update logic of both directions and
the tap store. Its two halves lie about 1 mm apart on either side of the
midline, and the northern half alone needed ten drivers, whose load left
0.43 ns of slew at one gate. The layout therefore gives the tap gate two
copies on the same enable, which stand beside it at the hub and clock the
western and eastern parts of the northern half. All three count as regional
gates for arrival and spread.

The regional enables are registers at the hub on the ungated branch, decided
one cycle ahead from the strobe schedule, because the gates see the clock
more than 2 ns before the leaves. Inside each region each pipeline stage group
has its own fine gate enabled by the strobe delayed to that stage, so each
of its registers sees one edge per symbol. Every clock gate is a
``sky130_fd_sc_hd__sdlclkp_4`` cell whose test enable is ``scan_en``.

The regional gates stay beside the root gate because their clock pins must
see the clock within 1.6 ns, and the port, trunk and root gate already take
1.1 ns.
The distance from the hub to the regions is covered after the regional gate:

* The layout gives each fine gate one copy on the same clock and enables for
  each cluster of up to 16 of its registers that the cluster's centre reaches
  with 300 um of wire, and places the copy there with one leaf buffer, which
  drives the cluster. The banks of the datapath spread over up to 0.9 mm, and
  a tree below a single gate cost two or three more stages. A gate driving
  its cluster directly saved the leaf buffer's 0.17 ns but left up to
  0.23 ns of slew at the registers at the typical corner, where sign-off
  allows 0.15 ns.
* A register that a regional gate or the ungated branch clocks directly
  stands behind a leaf buffer of such a cluster, and each SRAM clock pin
  behind a buffer at the pin.
* These loads are grouped by place, up to eight in a group that its centre
  reaches with 600 um of wire, each group behind a buffer at its centre.
* Drivers beside the gate take the groups by direction, at most four each
  and as many as keep each driver's wire within 1200 um. That wire on a
  ``clkbuf_16`` leaves about 0.42 ns of slew, the most that the clock nets are
  held to. A group buffer farther than 1200 um from the hub stands at that
  reach if its loads lie within 600 um of it, and otherwise gets a feed buffer
  every 1200 um, a stage that the budget below does not include. The placed
  block needs no feed in any region.

The ungated branch is built the same way from its buffer at the hub. The
receiver and register clocks get trees from the tree builder.

The latest sinks are those behind the gates. Leaf clusters near the hub, the
ungated branch and the SRAM clock pins arrive earlier and are padded with
delay cells. The ungated branch, which lacks the two gate stages, is padded
first as a whole ahead of its buffer at the hub, and then every place whose
sinks lie more than 0.2 ns before the latest unpadded sink gets a cell ahead
of its cluster, one per round. Each cell is chosen at 1.6 times its nominal
delay, the most that a delay cell was seen to take on a slow net, so that no
padded sink passes the latest unpadded one at placement. Routed clock wires
come out faster than the placement estimate, so on the routed block each
delay cell whose sinks now lie after the latest unpadded sink is swapped for
a smaller one. The insertion delay is therefore that of the latest unpadded
sink. The window of 0.2 ns leaves 0.4 ns of the 0.6 ns skew limit for the
change from placement to routing, seen up to 0.25 ns, and keeps the skew
between the pipeline stages of the cross paths, whose setup slack is the
block's smallest, below what a wider window cost at global route.

The budget below takes each stage's delay from the slow-corner Liberty at its
planned load and input slew, with the wire's capacitance and resistance from
the kit's extraction rules at the routing pitch and its Elmore delay to the
farthest load. It counts the total load, so it reads a little slower than
timing with effective capacitance. The port's driving cell counts only for
the delay that its load adds, as timing and sign-off count it, because the
cell itself belongs to the chip's clock source. The planned loads follow from the rules
above and the placed layout of release 1.0: drivers drive four group buffers
over 1200 um of wire, group buffers eight fine gates over 600 um, a fine
gate its leaf buffer beside it, and a leaf buffer 16 registers over 300 um. Each region has six or seven drivers at its
gate, and the ungated buffer ten.

.. clock budget: begin
   generated by doc/clock_budget.py from sky130_fd_sc_hd__ss_100C_1v60.lib and rules.openrcx.sky130A.max.calibre

Stages of the latest sink (tap), slow corner:

.. list-table::
   :header-rows: 1

   * - segment
     - cell
     - wire (um)
     - load (pF)
     - delay (ns)
     - arrival (ns)
   * - pin to root gate
     - clkbuf_8
     - 20
     - 0.011
     - 0.032
     - 0.032
   * - pin to root gate
     - clkbuf_16
     - 1324
     - 0.271
     - 0.516
     - 0.548
   * - root gate
     - sdlclkp_4
     - 100
     - 0.048
     - 0.573
     - 1.122
   * - regional gate
     - sdlclkp_4
     - 105
     - 0.073
     - 0.595
     - 1.717
   * - distribution
     - clkbuf_16
     - 1200
     - 0.265
     - 0.635
     - 2.352
   * - distribution
     - clkbuf_16
     - 600
     - 0.149
     - 0.523
     - 2.874
   * - fine gate
     - sdlclkp_4
     - 20
     - 0.011
     - 0.382
     - 3.256
   * - leaf tree
     - clkbuf_16
     - 300
     - 0.096
     - 0.327
     - 3.583

Insertion of the latest sink of each region by segment (ns), slow corner:

.. list-table::
   :header-rows: 1

   * - region
     - pin to root gate
     - root gate
     - root gate to regional gate
     - regional gate
     - ungated buffer
     - distribution
     - fine gate
     - leaf tree
     - total
   * - canc_h
     - 0.548
     - 0.573
     -
     - 0.561
     -
     - 1.140
     - 0.382
     - 0.327
     - 3.531
   * - canc_v
     - 0.548
     - 0.573
     -
     - 0.561
     -
     - 1.138
     - 0.382
     - 0.327
     - 3.529
   * - cross_h
     - 0.548
     - 0.573
     -
     - 0.595
     -
     - 1.154
     - 0.382
     - 0.327
     - 3.580
   * - cross_v
     - 0.548
     - 0.573
     -
     - 0.595
     -
     - 1.154
     - 0.382
     - 0.327
     - 3.580
   * - tap
     - 0.548
     - 0.573
     -
     - 0.595
     -
     - 1.158
     - 0.382
     - 0.327
     - 3.583
   * - ungated branch
     - 0.548
     -
     -
     -
     - 0.474
     - 1.117
     -
     - 0.410
     - 2.550
   * - SRAM clock pins
     - 0.548
     - 0.573
     -
     - 0.595
     -
     - 1.158
     -
     - 0.331
     - 3.205

.. clock budget: end

.. list-table::
   :header-rows: 1

   * - segment (slow corner)
     - budget
     - limit
   * - pin to regional gate clock pin
     - 1.2 ns
     - 1.6 ns, spread 0.25 ns
   * - regional gate to sink
     - 2.4 ns
     -
   * - core pin to any flop or SRAM clock pin, flow extraction
     - 3.7 ns
     - 4.0 ns, skew 0.6 ns
   * - receiver pin to any flop or SRAM clock pin
     - 3.0 ns
     - 3.5 ns, skew 0.6 ns

Floorplan
---------

The core is 1.5:1 wide and sized for 55% utilization of cells, taps and
macros. The macros take 2.47 mm2: eight 683.1 x 416.5 um and one
479.8 x 397.5 um. The buffer macros stand in the west part in two columns and
four rows, north to south ``u_main_buf_h``, ``u_cross_buf_h``,
``u_cross_buf_v``, ``u_main_buf_v``, with sample 0 in the west column. Rows 1
and 3 are mirrored about the x axis so that the read pins of rows 1 and 2
face one read channel and those of rows 3 and 4 another.

.. list-table::
   :header-rows: 1

   * - channel
     - width
     - carries
   * - west edge
     - 60 um
     - input registers, write buses entering the block
   * - north and south edge
     - 50 um
     - one row's write port
   * - read channels
     - 80 um
     - four macros' read data (128 bits) and read addresses
   * - middle write channel
     - 100 um
     - two rows' write ports and the buses that cross between the halves
   * - column gap
     - 60 um
     - side pins of both columns

The stack is 4 x 416.54 + 2 x 50 + 2 x 80 + 100 = 2026.2 um tall, so the core
is at least 2.03 mm tall and 3.04 mm wide. The middle write channel carries
up to 172 horizontal nets at its west mouth, about 1.7 nets per micron on
met1 and met3 after rails, which sets its width at 100 um. The read capture
registers stand at the east end of their read channel. The half cycle after
the falling edge leaves about 3.5 ns at the slow corner for 1.4 mm of
buffered wire.

The logic region fills the east part: the H half north of the midline and
the V half south of it, each entered from its read channel and ending at its
demapper pins. The tap store sits on the midline toward the east edge. The
clock hub lies on the midline where the farthest core sinks on either side
are about 2 mm away.

The power grid uses met1 rails, met4 vertical stripes and met5 horizontal
straps, which are the block's supply pins. The straps run to the west and
east edges, where the chip's met5 straps meet them end to end. Macro rings on
met4 are strapped from met5. For drop analysis the macros dissipate 5 mW (512 x 32) and 3 mW
(256 x 32); the limit is 3% per rail.

Scan
----

The block has eight scan chains. Chains 0 to 4 hold the core clock's
registers, chain 5 the H writer's, chain 6 the V writer's and chain 7 the
register port's. No chain mixes clocks or ends on a synchronizer's first
stage. Flops are replaced by their scan twins after the floorplan and
stitched by location after the first global placement. Each chain ends on a
flop with a reset, so ``scan_out`` is known after reset. ``scan_out`` is tied
low in the RTL.

Spare cells and decoupling
--------------------------

Release 1.2 adds spare cells and decoupling cells to the base layers, so that
a fix after tape-out needs new metal masks only. The RTL is unchanged, and
only the layout flow places the new cells. The figures in this section come
from a trial build of the flow at commit 071dd17 with the spare and
decoupling stages added (the flow of release 1.2 before its sign-off run).
The release run's figures will replace them.

Spare modules
~~~~~~~~~~~~~

A module is one tie cell and ten cells of sky130_fd_sc_hd, one for each role
below. The flops are the scan twins that the registers use. Areas and leakage
are the Liberty's, leakage being the cell leakage of each corner's view
(ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95) averaged over input states.

.. list-table::
   :header-rows: 1

   * - role
     - cell
     - area (um2)
     - leakage ss / tt / ff (nW)
   * - ``tie``
     - ``conb_1``
     - 3.75
     - 0.0030 / 0.0032 / 0.0038
   * - ``flop_r0``, ``flop_r1``
     - ``sdfrtp_1``
     - 31.28 each
     - 20.69 / 0.0147 / 0.0121 each
   * - ``flop_s``
     - ``sdfstp_1``
     - 33.78
     - 24.66 / 0.0129 / 0.0253
   * - ``nand``
     - ``nand2_2``
     - 6.26
     - 3.00 / 0.0025 / 0.0091
   * - ``nor``
     - ``nor2_2``
     - 6.26
     - 2.69 / 0.0019 / 0.0065
   * - ``and``
     - ``and2_2``
     - 7.51
     - 5.37 / 0.0034 / 0.0094
   * - ``or``
     - ``or2_2``
     - 6.26
     - 4.14 / 0.0024 / 0.0032
   * - ``mux``
     - ``mux2_2``
     - 11.26
     - 6.32 / 0.0039 / 0.0164
   * - ``inv``
     - ``inv_2``
     - 3.75
     - 4.57 / 0.0042 / 0.0062
   * - ``buf``
     - ``buf_4``
     - 7.51
     - 6.94 / 0.0048 / 0.0156
   * - module
     - 11 cells
     - 148.9
     - 99.07 / 0.0686 / 0.1197
   * - 125 modules, trial build
     - 1,375 cells, 0.95% of the 144,680 standard cells of the routed block
     - 18,613
     - 12,384 / 8.58 / 14.96

Instances are named ``spare_<index>_<role>`` (for example
``spare_17_flop_r0``), and the tie nets ``spare_<index>_lo`` and
``spare_<index>_hi``. Each ``conb_1`` ties the inputs of its own module only.
RESET_B and SET_B are tied high and every other input low, the flops' clock
pins included, which makes 25 inputs low and 3 high in a module (3,125 and
375 in the trial). The outputs are open. The clock reports and the clock tree
builder count no register clock pin that a tie cell drives as a clock sink,
so no tree reaches a spare flop. The gates and the tie cell are marked
dont_touch, so that no repair removes or resizes them, but the flops are not,
because the clock tree builder stops at a flop marked dont_touch.

Placement of the modules
~~~~~~~~~~~~~~~~~~~~~~~~

Every register must have a complete module within 150 um, that is, every
cell of the module within 150 um of the register (Manhattan distance between
cell centres). The modules are placed after the scan chains are stitched and
before the clock plan, and detailed placement legalizes them with the rest.
They stand on a lattice turned by 45 degrees with a pitch of 120 um. Its rows
are 120 um apart, its points 240 um apart along a row, and every other row is
shifted by 120 um, so every place lies within 120 um of a lattice point. The
other 30 um of the reach are left for the module's extent and for
legalization. A module stands in two rows, the tie cell and the flops in
38.2 um and the gates in 20.7 um, and its farthest cell centre lies 18.4 um
from its place. At a pitch of 130 um an earlier trial left 5 of the 10,284
registers 150.1 to 151.2 um from their nearest module after legalization.

A lattice point that no register has for its nearest is left out. The
keep-outs are each macro with its 4 um halo widened by 12 um, and a margin of
12 um inside the core edge. A point inside a keep-out moves to the nearest
free place, which in a channel between macros points from both sides share,
so a moved point that lands within 240 um of a module is left out. The read
channels hold capture registers of the cross paths and the receive writers,
and every module there displaces cells of the read paths: with every moved
point kept, 25 modules stood in the read channels and global routing read
-0.38 ns of setup on the H cross path, against +0.18 ns with the moved points
thinned.

A register still more than 120 um from every module gets a module at its
nearest free place, unless one already stands within 24 um of that place.
Registers that global placement leaves in a keep-out share one free place,
and without this rule a trial placed 458 extra modules. Every clock region
must also have a module whose nearest register belongs to it, and a region
without one gets one at its register nearest to the centre of its registers.

.. list-table::
   :header-rows: 1

   * - modules, trial build
     - count
   * - on the lattice
     - 91
   * - beside registers far from the lattice
     - 34
   * - added for clock regions
     - 0
   * - by the region of the nearest register, routed block
     - ``canc_h`` 13, ``canc_v`` 16, ``cross_h`` 20, ``cross_v`` 17,
       ``reg`` 4, ``rx_h`` 8, ``rx_v`` 8, ``tap`` 26, ungated 13

On the routed trial layout every one of the 10,284 registers has a complete
module within 150 um, by the spare check of the floorplan and scan step.

Decoupling and fill
~~~~~~~~~~~~~~~~~~~

After detailed routing, and again after each ECO round, one filler pass fills
the free sites with ``decap_12``, ``decap_8``, ``decap_6``, ``decap_4``,
``decap_3``, ``fill_2`` and ``fill_1``, the widest first. Decap takes every
gap that it fits, and fill cells take gaps of one or two sites and the rest
of a wider gap (a gap of 5 sites gets ``decap_4`` and ``fill_1``). Release
1.1 filled with ``fill_8`` to ``fill_1`` only. An ECO round first removes
the fill with the router's filler command and the decap cells by their
masters, because decap cells are core cells, which that command leaves. The
decap cells' abstracts obstruct only li1 and the met1 rails, and in the trial
the router's check found no violation after either filler pass.

The tie cells keep one free site on either side at every legalization
(placement padding), because ``conb_1`` breaks npc.2 where it abuts
``o21ai_0``, ``and3_1`` and a few other cells. The placement check counts
decap cells as core cells, so this padding is dropped once decap and fill
have taken the free sites. A DRC run of the kit's KLayout deck (front and
back end) on a test layout with ``decap_3`` between two copies of each of 142
sky130_fd_sc_hd cells (every _0 and _1 logic cell) found no violation, where
``conb_1`` in the same places broke npc.2 beside ``a2111oi_0``, ``a21boi_0``,
``and2_0``, ``and3_1`` and ``o21ai_0``.

.. list-table::
   :header-rows: 1

   * - cell
     - placed, trial build
     - area (um2)
   * - ``decap_12``
     - 109,646
     - 1,646,229
   * - ``decap_8``
     - 30,572
     - 306,014
   * - ``decap_6``
     - 9,399
     - 70,560
   * - ``decap_4``
     - 13,194
     - 66,033
   * - ``decap_3``
     - 30,143
     - 113,145
   * - ``fill_2`` and ``fill_1``
     - 40,556
     -

The 192,954 decap cells cover 2.20 mm2 (35% of the core) and leak 0.68 uW at
the slow corner, 0.63 uW at the typical and 0.73 uW at the fast. The Liberty
gives no capacitance for them, so no decoupling figure is stated. Like fill
and taps they are physical-only cells, which the hand-off netlist leaves out
because LVS compares the layout with the database.

Clock cells get no placement padding. A trial that kept 3 free sites on both
sides of every clock gate, clock buffer and clock delay cell read -1.06 ns of
setup at global route on the cross path reads at the mouth of the H read
channel, where the clock gates and leaf buffers are dense, against +0.25 ns
for the same placement without it. Decap therefore stands beside a clock cell
only where a gap is. The spare check reports the share: of the 7,610 cells of
the clock gate, clock buffer and clock delay masters on the routed trial
layout (repair buffers of clock masters among them), 3,899 have a decap cell
within 2 sites on their row. Of the 2,492 clock gates and tree buffers alone,
1,271 have one within 5 um and 2,427 (97%) one within 10 um (Manhattan,
centre to centre).

Effect on the budgets
~~~~~~~~~~~~~~~~~~~~~

The power figures are estimates, because the SRAMs have typical views only
and the full-load figure adds their specified power.

.. list-table::
   :header-rows: 1

   * - budget
     - release 1.1 (run r10)
     - release 1.2, trial build
   * - utilization (cells, taps and macros)
     - 58.42%
     - about 58.7% (the spares add 18,613 um2, 0.30 point of the 6.21 mm2 core)
   * - full-load power, typical corner
     - 212.6 mW
     - plus 0.63 uW (spares 8.6 nW, decap 625 nW), 3 parts per million
   * - standard cells idle, typical corner
     - 16.3 mW, 11.8% of the standard cells' 137.7 mW at full load
     - plus 0.63 uW, unchanged to 0.01 point
   * - leakage of spares and decap, slow corner
     -
     - 13.1 uW (spares 12.38 uW, decap 0.68 uW)
   * - scan chains
     - 8
     - 8, unchanged

Utilization counts the spares but not decap and fill, as sign-off's figure
does. After the flow's own ECO the trial read a worst setup slack of
+0.42 ns, a latest core sink of 3.610 ns and a core skew of 0.412 ns (the
block's trunk report). These are trial figures from the flow's extraction,
not sign-off, and the release run replaces them.

The scan chains are unchanged, because the spares are placed after the
stitching, and the scan check expects no spare on any chain. With constant
inputs and open outputs the spare flops reach no port and no register, so the
equivalence run, which matches registers freely, is expected to pass without
naming them. The flow's spares report gives their number.

Fixes with the spares
~~~~~~~~~~~~~~~~~~~~~

A metal-only fix joins spare cells to the design with new wires and vias. It
is not an ECO round of the flow, which places decap and fill again: it
reconnects cells and routes metal only, with no placement, filler, resizing
or repair, and its sign-off holds the base layers frozen against the released
database. Antennas are repaired by layer changes only. A spare input leaves
its tie net only when it takes a signal. A used spare flop takes RESET_B or
SET_B from the synchronized reset of its clock domain and its clock from a
leaf net of that domain, and recovery and removal are timed. A replaced cell stays in the base layers with its
output cut from its loads. A fix that needs more cells than the nearest
module holds takes them from the next, about 240 um away at most (254 um on
the trial's placed layout, read channels aside). In the trial 138 of the
register port's 252 registers share one nearest module, which three of the
cases below use. A fix is timed at all corners and checked for equivalence
against the changed RTL before its masks are made, and its sign-off runs the
gate-level bench, DRC, LVS and the antenna check; the sticky and BUILD cases
also change the interface document and the bench. The cases below are worked
on paper, with distances from a register to the farthest cell of a module on
the trial's placed layout.

.. list-table::
   :header-rows: 1

   * - case
     - spare cells
     - module used, next module
   * - enable term of a fine gate
     - ``and``, or ``inv`` and ``nor``
     - 82 um, 192 um from ``u_canceller_h.at_cycle[23]``
   * - reset value of a configuration bit
     - ``flop_s`` and ``or``, or ``inv`` and ``nor``, for each of the two
       registers
     - 110 um and 115 um (one module for each), 169 um and 175 um
   * - sticky status bit
     - ``flop_r0``, ``nand``, ``and``, ``or``, ``mux``
     - 49 um to 154 um, 131 um to 294 um
   * - changed constant
     - ``or``, ``inv``, ``and``
     - 38 um and 122 um, 147 um and 234 um

*Enable term of a fine gate.* ``u_canceller_h.u_gate_error`` clocks the H
canceller's error stage, enabled by ``u_canceller_h.at_cycle[23]``. A term
that must be high to open the gate enters through the ``and``, and one that
must be low through the ``nor`` with the enable inverted by the ``inv``. The
new gate's output takes over the GATE pins of the gate and of all its
copies, and ``at_cycle[24]`` keeps the old net. A strobe enable, such as
``strobe[0]`` of ``u_clock_ctrl.g_symbol[0].u_gate_symbol``, is changed the
same way, and because strobe enables are decided a cycle ahead, its new term
must be registered a cycle ahead too. The latch sees the clock about 0.7 ns
before the registers, and the new gate with up to 300 um of extra wire must
fit in that path's slack at the slow corner, which the release 1.1 review put
at 5.3 ns for the regional and 6.2 ns for the fine gates. No clock, reset or
scan connection changes.

*Reset value of a configuration bit.* Example: ``CONTROL.FREEZE_H`` from 0
to 1. The bit is held by ``u_reg_if.config_bus[154]`` and its core copy
``u_clock_ctrl.settings_q[151]``, which resets to the same value and reloads
it while the register reset flag is set (Configuration crossing), so both
registers change. In the trial each has its own nearest module.

* With set flops, each register's ``flop_s`` takes the old flop's data net,
  clock leaf net and loads, and SET_B from its domain's reset. The new sinks
  join the register tree (25 MHz) and the ungated branch, and hold to and
  from them is checked at the fast corner. The core copy's ``or`` forces its
  reload to 1 while the register reset flag is set. The old flops keep their
  places on chains 7 and 0 to 4 unless the new flops take them.
* With the complement, each flop keeps its place, with an ``inv`` on its new
  data (ahead of its hold path) and a ``nor`` with its second input low on
  its output, so reset and reload give 0 in the flop and 1 at its loads.
  On the core copy the ``inv`` goes on the crossing data ahead of the reload
  gating, so that the reload also stores the complement. Clock and scan are
  unchanged.

The reset value in the interface document (Register map) changes with the
fix.

*Sticky status bit.* Example: a new bit 2 of ``REG_STATUS``, set while the
core reset flag (``u_reg_if.u_core_flag.stage_q[1]``, the live
``CORE_IN_RESET``) is high and cleared by writing 1 to it, as ``CORE_ERROR``
is. One module holds the whole bit:

* ``flop_r0`` holds it, with RESET_B on the register reset and its clock on
  the leaf net of ``u_reg_if.core_error_q``, a new sink of the register tree.
* The ``nand`` of the ``REG_STATUS`` write decode and ``core_write_data[2]``
  gives the inverted clear, and the ``and`` of it and the bit holds the bit.
* The ``or`` of that and the set term drives the flop's D.
* The ``mux`` selects the bit into the read data of bit 2 ahead of
  ``u_reg_if.reg_rdata[2]`` under the ``REG_STATUS`` read select, with the
  other addresses' data on its other input.

The module lies 66 um from ``core_error_q``, 49 um from ``reg_rdata[2]`` and
154 um from the core reset flag. Where the netlist holds no net for the write
decode or the read select alone, the next module's gates build them. The flop
stays off scan, or joins chain 7 between two of its flops.

*Changed constant.* ``BUILD`` reads 0x0106 (revision 1, ``TAPS`` 6), and
revision 2 reads 0x0206, so bit 8 clears and bit 9 sets. Ahead of
``u_reg_if.reg_rdata[9]`` the ``or`` adds the ``BUILD`` select to the read
data, and ahead of ``reg_rdata[8]`` the ``and`` masks it with the select
inverted by the ``inv``. One module lies 38 um from ``reg_rdata[8]`` and
122 um from ``reg_rdata[9]``. No flop, clock or scan connection changes.
Where the netlist holds no net for the select alone, it is decoded again from
``core_address`` with the gates of several modules.

*Spare flops in scan.* A spare flop stays out of scan until a fix stitches it
into a chain of the same clock: SCE to the chain's ``scan_en`` net, SCD from
the previous flop's Q and its Q to the next flop's SCD. A spare that takes a
scan flop's place keeps the chain's length, and the replaced flop leaves the
chain with SCD and SCE tied low. A flop added between two flops makes its
chain one longer. The scan check must then expect the used spares on their
chains and the replaced flop and the unused spares on none, and the shift
test the new lengths. Hold on the new shift path is checked at the fast
corner, and the module's ``buf`` can serve as its delay.

*Spare flop behind a regional gate.* Such a flop takes its clock from the
nearest leaf net of the region: the leaf buffer below the copy of the fine
gate whose enable loads it, or a leaf of the registers that the regional gate
clocks directly. A module holds no clock gate, so a flop that must load on
fewer edges than its leaf gives uses the ``mux`` as its hold path (Q on A0,
the new data on A1 and the enable on S). The new sink lies up to 150 um from
the cluster, and its wire and pin add to the leaf buffer's load of 16
registers over 300 um of wire. Its arrival must stay within the 0.6 ns skew
limit. A later sink shortens the hold margin of the paths into it and an
earlier one that of the paths out of it, so hold is checked at the fast
corner and a ``buf`` in the data path mends a miss. Its RESET_B takes the
core reset, and for scan it joins one of chains 0 to 4.

Release 1.3 fix
---------------

The exact save and revision 2 in ``BUILD`` (interface document, Saves while
adapting and Register map) were first made as a metal-only fix on the
routed database of release 1.2, built and signed off at commit 5b5e0d2 (run
r14). There the frozen RTL, constraints and flow scripts rebuilt that
database unchanged, the RTL change was a patch that the build applied to a
copy, and a script joined spare cells to the routed design and routed only
the nets whose pins changed. The base layers, the fill and decap, the pins,
the outline and the clock tree stayed as release 1.2 has them. The RTL now
holds the same change and the layout is built from it, so the fix's patches
and scripts (``eco/``, ``flow/metal_fix.tcl``, ``signoff/xpic_eco.toml``) run
at that commit alone. The sections below describe the fix as it was made
there.

Logic change
~~~~~~~~~~~~

The tap store gives each direction a hold signal, ``job_save_q`` with
``job_direction_q`` 0 for H and 1 for V, which is high in exactly the
``TAPS`` cycles in which a save copies that direction's taps. Each
``tap_update`` drops its commit while its hold is high, so the accumulators
keep their values and the update's step is lost. A reload and a save never
run together, so the reload term of the accumulator gates' enable is
unchanged. ``REVISION`` becomes 2.

In the routed netlist both changes sit between existing registers:

* Commit. The commit of each direction is the output of one ``a21o`` cell
  that reads ``update_at[28]``, ``update_at[29]`` and the inverted filter
  read strobe (H: ``_097023_`` driving ``_001245_``; V: ``_097011_`` driving
  ``_001233_``). Its loads, the inverters and buffers ahead of the 18
  accumulator gate cells of the direction (``g_tap[0..5].u_gate_accumulator``
  with ``u_cell``, ``u_cell_clone1`` and ``u_cell_clone2``), move to the
  output of a spare ``and`` whose inputs are the old commit net and the hold
  term. The hold term is low while a save of its direction copies: an ``or``
  of the inverted ``job_save_q`` (net ``net54487``, from an ``inv_8``) and of
  ``job_direction_q`` for H or its inverse (``net4112``) for V.
* ``BUILD``. ``reg_rdata[8]`` and ``reg_rdata[9]`` load in the decode cycle of
  a read, and for address 0x0001 their old data inputs (``_054160_`` and
  ``net26300``) are 1 and 0. The select of that load is ``state_q[0]`` and not
  ``state_q[1]`` (the decode state) with the address 0x0001. Release 1.2's
  netlist has no net for the address alone. A simulation of the cone of
  ``reg_rdata[8]`` found ``_030073_`` (a ``nor2b_1``, copied by the buffer
  that drives ``net10054``) high for addresses 0 and 1 alone, so the select is
  that net with ``core_address[0]``. A ``mux`` clears bit 8 under the select
  and an ``or`` sets bit 9.

Spare cells and wires
~~~~~~~~~~~~~~~~~~~~~

Each cell is the free spare of its role nearest to the place that it serves,
and a net longer than 350 um gets spare buffers as repeaters, each the free
one within 350 um of the last driver that lies nearest to the net's end. A
source whose nearest copy is driven from more than 150 um away gets a spare
buffer beside that driver first. The distances are Manhattan, between cell
centres, on the layout of run r14.

.. list-table::
   :header-rows: 1

   * - function
     - spare cells (distance)
   * - V hold term and its driver
     - ``spare_52_or`` (62 um from ``job_save_q``), ``spare_52_buf``
   * - H hold term and its driver
     - ``spare_63_or`` (166 um from ``job_save_q``), ``spare_63_buf``
   * - H hold net repeaters
     - ``spare_64_buf``, ``spare_77_buf`` (240 um and 252 um apart)
   * - V hold net repeater
     - ``spare_46_buf`` (241 um from the driver)
   * - H commit
     - ``spare_85_and`` (100 um from the commit cell)
   * - V commit
     - ``spare_40_and`` (76 um from the commit cell)
   * - ``BUILD`` select and data
     - ``spare_62_nand``, ``nor``, ``and``, ``inv``, ``mux`` and ``or`` (45 um
       to 75 um from the middle of ``reg_rdata[8]`` and ``reg_rdata[9]``)
   * - ``core_address[0]`` driver and repeater
     - ``spare_98_buf`` (77 um from the register), ``spare_75_buf``

The fix uses 17 of the 1,375 spare cells, in 10 modules, and no spare flop.
It routes 38 nets: 17 new nets, 11 signal nets that gain or lose loads, and
the tie nets of the 10 modules, whose used inputs leave them. No other net
changes. The new nets are 1.7 um to 262 um long, 2,084 um in all, and the
changed nets gain 848 um. The hold nets run 732 um (H) and 475 um (V) from
their drivers, and ``core_address[0]`` reaches the ``BUILD`` select over
509 um of new wire.
The changed masks are li1 (via landings on the cell pins), mcon, met1 to
met4 and via to via3. met5, via4 and every base layer are unchanged.

Timing of the new paths
~~~~~~~~~~~~~~~~~~~~~~~

The hold term is combinational from ``job_save_q`` and ``job_direction_q``,
so it is low in the copy cycles themselves, and it must reach the accumulator
gates' enable latches within the cycle. Both ends are clocked by the tap
region's clock. In the flow's
extraction of run r14 the worst setup slack through the new terms at the
slow corner is +2.45 ns (H, from ``job_direction_q``) and +3.03 ns (V), and
the worst hold slack at the fast corner +0.88 ns (H) and +0.81 ns (V), on
the paths from ``update_at[29]`` through the new ``and``. The ``BUILD``
paths are on the 25 MHz register clock, with +28.9 ns of setup and +0.46 ns
of hold. No pin on the changed nets has a slew over 0.47 ns. Sign-off's
figures replace these in the release record.

What the checks expect
~~~~~~~~~~~~~~~~~~~~~~

* Equivalence compares the fix's netlist with the patched RTL resynthesized:
  every register keeps its name and its next-state function is the patched
  one, and the accumulator gates' enables are proved as enables. The rtl
  check compares it with the patched RTL.
* The testbench, with the exact save check and the ``saves`` run, runs on
  the patched RTL and, in sign-off's gate-level check, on the resynthesized
  netlist and on the fix's netlist. It fails on release 1.2's RTL
  (verification document). A wrong hold, such as one a cycle late or one that
  holds both directions, or a wrong ``BUILD``, fails it, and equivalence then
  holds the fix's netlist to the RTL that passed.
* Scan: no spare flop is used and no chain changes, so the scan check and the
  shift test expect release 1.2's eight chains.
* The spare check reports the 17 used cells as used, each taking a signal and
  driving a load with its other inputs tied, and every other spare input
  still tied and output open. Its reach rule counts modules by their cells,
  which are all still placed, so every register keeps a complete module
  within 150 um. It also reports how many registers are left without a
  module that is wholly unused within 150 um, as a figure for a later fix
  (1,269 of 10,284 on the layout of run r14).
* The frozen check holds the base layers, pins, pin order, outline and clock
  tree to release 1.2's DEF, and the goals allow no cell added, removed,
  moved or resized, and at most the 38 nets above.

Sizing
------

``TAPS`` is set at the first synthesis to bring the block nearest 85,000
cells; runs/ records the count per unit and the choice.

The sizing record (runs, sizing at the first synthesis) found that no
``TAPS`` in the accepted range 6 to 14 reaches 85,000: each tap costs about
4,500 cells across canceller and update per direction, twice this plan's
first figure, and the cross paths do not depend on ``TAPS``. ``TAPS`` is 6,
and the planned size is the frozen netlist's: about 101,800 synthesized
cells. The locked limit on cells is a ceiling at twice the requirements'
estimate, not a planned size, and the block is held to no other bar.

RTL freeze
----------

The RTL is frozen at commit eef1e3b. A later change to rtl/ needs a reason
from a report, a review or a failing test, named in its commit message.
