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
the core, so a cross buffer never holds stale data. Its write pointer counts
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
reset. The strobe cycle ``t(n)`` of symbol n is observable at the port:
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

and c words are consumed (a skip for c = 2, a repeat for c = 0). This absorbs
up to 200 ppm between the receivers. The step is limited to less than one
sample, so c is never outside 0 to 2.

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

The timing detector of symbol n is the balance of tap energy between the
early and the late half of the filter, over the coefficients that symbol n
used:

    A[k] = |c_I[k]| + |c_Q[k]|
    et = sum of A[k] for k < TAPS/2  -  sum of A[k] for k >= TAPS/2

The rate term ``rt`` is +1 when the cross fill exceeds the cross target fill by
more than ``DEADBAND``, -1 when it is short by more than ``DEADBAND``, and 0
otherwise. The fill is sampled in the cycle in which the loop updates. Inside
the dead band the output is a function of the inputs, the registers and the
strobe times alone; outside it, it also depends on the arrival times of
words, and the cross buffer is recentred.

The loop filter, updated once for each symbol that the canceller processes:

    tf = sat24(tf + (et >>> TKI) + rt 2^RATE_SHIFT)
    s = (tf >>> 4) + (et >>> TKP), clamped to [-(2^20 - 1), 2^20 - 1]

Energy in the early taps advances the interpolator, so the cross stream is
read sooner and the energy moves toward the centre of the filter.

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
   * - timing and phase loop steps s and w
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
     - the flag is released
   * - FADE
     - P exceeds ``FADE_THRESHOLD`` in RUN, or at the end of SETTLE
     - ``RETRY_SYMBOLS`` strobes have passed in BYPASS
   * - REALIGN
     - the cross reader overflows or underflows
     - at once (the restart realigns it)

A reason that sets in RUN takes effect at the next strobe ``b``: symbols from b
on are bypassed, and the symbols already in flight finish as canceled. For
FADE, b is the first strobe that sees (by the table above) a value of P over
the threshold. The pipeline then drains and the regions close.

Restart
~~~~~~~

When the last reason clears, the direction restarts:

1. RELOAD: the ``TAPS`` coefficients of the set ``TAP_SET_x`` are read from the
   tap store into the accumulators (``acc = c * 2^8``). The update is frozen.
2. At the next strobe ``r`` at which the cross buffer holds at least the cross
   target fill of words written since its receiver's reset and since the
   core reset, the cross reader is realigned to its synchronized write
   pointer minus the cross target fill, the history and the delay line
   are cleared to zero, and the loop states (p, theta, tf, pf, s, w) and P are
   cleared. Symbol r is the first symbol of the restart. ``RESTART_SYMBOL_x``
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
direction and both main outputs are not disturbed.

Cross target fill
~~~~~~~~~~~~~~~~~

The cross target fill of direction x is ``MAIN_FILL_x + CROSS_OFFSET_x``,
clamped to [4, 480]. The margin of 32 words below the depth covers the
synchronizer delay, the word bursts of the receivers and the dead band.

Tap store
---------

The tap store is one 256 x 32 macro. Word ``{dir, set[2:0], tap[3:0]}``
holds tap ``tap`` of set ``set`` of direction ``dir`` (0 for H) as
``{c_Q, c_I}``. It serves, in this order of priority: reloads, saves and
register accesses. A save copies the current ``c[k]`` of one direction into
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
       at word 0, and the other direction restarts (CROSS_RESET)
   * - ``core_rst_n``
     - 4 ``reg_clk`` cycles
     - all core state cleared, both directions in BYPASS (FORCE default 1)
     - the register domain answers core accesses at once with the error
       status; writers keep writing
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - registers to their reset values
     - the core copy of the configuration returns to the reset values and a
       pending core access is dropped

A reset in one domain sets a flag in each other domain that it affects. The
flag comes from a reset synchronizer on the flag's clock, which the reset
input sets asynchronously and which releases on the second edge after the
input rises, and passes a two-stage synchronizer before any logic uses it.
Logic therefore sees the flag two edges after the reset falls and loses it
four edges after the reset rises. The receiver write pointers pass four stages, so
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
copy is also taken when the core leaves reset and when the register reset
flag is released. A configuration change thus takes effect at a core cycle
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
     - strobe; main read address; cross consumption, p and theta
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
     - update products and accumulation; loop filters update (25, steps
       ready 26); P updated (25)
   * - 28
     - both parts of the coefficients committed (29 when a strobe fell on
       cycle 11)

The LMS loop commits the update of symbol n within 13 cycles of its pair
entering the delay line (the limit is 14). At full rate (strobes every four
cycles) symbol n + 3 reads the coefficients in cycle 29, after the commit.
When a strobe falls on cycle 11, its real and imaginary products would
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

Sizing
------

``TAPS`` is set at the first synthesis to bring the block nearest 85,000
cells; runs/ records the count per unit and the choice.

The sizing record (runs, sizing at the first synthesis) found that no
``TAPS`` in the accepted range 6 to 14 reaches 85,000: each tap costs about
4,500 cells across canceller and update per direction, twice this plan's
first figure, and the cross paths do not depend on ``TAPS``. ``TAPS`` is 6,
and the planned size is the frozen netlist's: about 101,600 synthesized
cells. The locked limit on cells is a ceiling at twice the requirements'
estimate, not a planned size, and the block is held to no other bar.

RTL freeze
----------

The RTL is frozen at commit 4fbb1e9. A later change to rtl/ needs a reason
from a report, a review or a failing test, named in its commit message.
