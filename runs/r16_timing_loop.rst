Run r16: the two-term timing loop laid out and signed off
=========================================================

The RTL of commit eef1e3b replaces the cross path's timing loop. Its layout
is built anew by the flow, with one addition to the ECO stage, and signed
off on a clean checkout of commit 10efa1f by ``make signoff
SIGNOFF_FLAGS=--record``, which built the layout from scratch, ran the whole
sign-off run and then the own checks.

Cause and fix
-------------

The old rate term added a fixed step to the loop integrator whenever the
cross fill left a dead band around its target, and nothing else acted on
the rate, because the tap-energy term's shift by ``TKI`` 18 left 0 or -1 at
the leakage of the bench. The fill, and with it the place of the
interference, wandered over the dead band, so with the receivers apart the
interference left the filter's three symbols. With the taps at zero the
undamped integrator let the fill swing without a bound and a buffer ran dry.

A probe simulation of the RTL with the bench's stimulus (0.13 leakage both
ways, both directions adapting from zero taps, cross target fill 16,
600,000 core cycles from the join) measured the residual against the sent
symbols:

.. list-table::
   :header-rows: 1

   * - receivers
     - before (``TIMING_LOOP`` 0x0806_120C)
     - after (``TIMING_LOOP`` 0x080C_0800)
   * - equal rates
     - 603 and 647 rms (H, V)
     - 624 and 661 rms
   * - +100 and -100 ppm
     - 2,139 and 2,364 rms
     - 617 and 630 rms
   * - -100 and +100 ppm
     - not run
     - 629 and 628 rms

The rate term is now a critically damped second-order loop on the fill
error less the phase, taken at every processed strobe, and the tap-energy
term, rounded, integrates a fine offset of the target that ``FINE_RANGE``
bounds. A review of that loop found that a restart cleared the offset that
the saved taps were adapted with, that clearing tf let the read position
drift while the taps were frozen, and that the fine term had no rule for
its gain. tf and g are now kept across restarts, the reader restarts at the
fill that g holds, g holds on frozen taps and ``TKI`` resets to 8
(Design review, X1 to X8). In the same probe a save, 20,000 cycles of
bypass at 200 ppm and a restart gave 383 and 363 rms over the first 2,000
cycles after the joins.

The fine offset's update first ran in one cycle from the configuration
register through the rounding shifter, the adder and the clamp, and the
ECO stage read -0.44 ns on it. The rounding became one short shift and g
moved one cycle later (seen from t(n) + 27), and the flow met timing.

The two tests that the bench adds fail on the RTL before the change:

.. code-block:: text

   ERROR: H residual 2079 rms from symbol 9565 to 150762, above 1000
   ERROR: V residual 2385 rms from symbol 9563 to 150732, above 1000
   ERROR: EVENTS 100000 (cross underflow V) after 221099 cycles
   ERROR: H restarted at symbol 986833 after its first restart at 52

Layout
------

Synthesis gave 105,207 cells, about 3,400 more than run r15, most of them in
the rate term's 34-bit error, 38-bit integral and shifters. The first
complete layout passed every layout check of sign-off but one: antenna
failed on the met4 wire into ``u_main_buf_h``'s sample-0 SRAM at
``din0[2]``, side-area ratio 434.5 against 400. The router's check reads
the same wire at 440 but allows 3,312, because it credits the driver's
diffusion (an ``inv_8``), which sign-off does not for a met4 piece that ends
on the macro's met4 pin. The ECO stage now puts a buffer beside each SRAM
pin of a list in the flow's settings (commit 7dd016c), and antenna passed.

Sign-off
--------

.. code-block:: text

   PASS  slack        45 of 45 items passed, 747 s
   PASS  electrical   19 of 19 items passed, 744 s
   PASS  bench        18 of 18 items passed, 885 s
   PASS  coverage     3 of 3 items passed, 1138 s
   PASS  lvs          11 of 11 items passed, 1292 s
   PASS  power        6 of 6 items passed, 1384 s
   PASS  routing      6 of 6 items passed, 1494 s
   PASS  mutants      2 of 2 items passed, 1745 s
   PASS  gatesim      24 of 24 items passed, 1819 s
   PASS  rtl          7 of 7 items passed, 2329 s
   PASS  drc          3 of 3 items passed, 2364 s
   figures: bench_mbaud=26.56 synth_cells=1.0521e+05 power_mw=218.19 setup_slack_ns=0.14347 hold_slack_ns=0.11658
   SIGNOFF PASS xpic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks that ``make signoff`` runs after it all passed (``sign-off:
signoff run 0, own checks 0``, 56 minutes in all at 8 threads):

.. code-block:: text

   core_clk insertion                    3.709    4.000   ok
   core_clk skew                         0.328    0.600   ok
   gate clock pin arrival                1.082    1.600   ok
   abstract: xpic 3072.34 x 2056.32 um, 305 signal pins, blockages on li1 met1 met2 met3 met4 met5 nwell pwell
   model slow: setup 196, hold 188, clock to output 214 arcs; clock pins 0.0097/0.0269/0.0265/0.1280 pF; none on scan_en and scan_mode, no hold on resets
   gds: xpic 3072.34 x 2056.32 um as in the abstract, 1649620 instances of 270 cells, 40447 fill and 189286 decap cells, 8 sky130_sram_2kbyte_1rw1r_32x512_8, 1 sky130_sram_1kbyte_1rw1r_32x256_8, 52 layers drawn
   model slow: 590 slacks compared, 0 beyond 0.05 ns
   utilization: 59.18% of the core (cells, spares, taps and macros, without fill and decap)
   XCHECK PASS
   SCAN SHIFT PASS
   idle standard-cell power: 11.86% of full load, limit 15.0%
   VDD        148     0.1028     10.73   0.596    1155.29    1289.83   u_cross_buf_h.u_ram_s1.u_sram/vccd1
   edge-fed IR drop: passed

The spare and decap check, run afterwards on the same layout with ``make
spares-check``, passed: 133 modules, every one of the 10,490 registers
within 150 um of a complete module, 189,286 decap cells. The layout
picture (``doc/layout.png``) is of this layout.

.. list-table::
   :header-rows: 1

   * - figure
     - r15
     - r16
   * - setup, hold (sign-off)
     - +0.559 ns, +0.101 ns
     - +0.143 ns, +0.117 ns
   * - power, full load (sign-off)
     - 216.93 mW
     - 218.19 mW
   * - cells (synthesis)
     - 101,776
     - 105,207
   * - core_clk insertion, skew
     - 3.709 ns, 0.267 ns
     - 3.709 ns, 0.328 ns
   * - regional gate arrival
     - 1.167 ns
     - 1.082 ns
   * - idle standard-cell power
     - 11.6%
     - 11.9%
   * - edge-fed IR drop, full load and default activity
     - 0.60%, 2.05%
     - 0.60%, 1.87%
   * - utilization after placement
     - 58.73%
     - 59.18%
   * - spare modules, decap cells
     - 127, 189,504
     - 133, 189,286
   * - coverage, lines and branches
     - 98.4%, 97.7%
     - 98.2%, 97.3%

Not checked
-----------

The bound on the fill rests on the plan's definition of W and on the
model's fill in ``fill_bound``. No run operates the fine term at a leakage
above 0.13 or with ``TKI`` other than 0, 6 and 8. A restart brings the read
position back from the write count of one strobe, up to about half a word
from the loop's average; at ``MU_x`` 8 a scratch run of ``drift_cancel``
left 2,059 rms over the 2,000 symbols after the join, which the bench's
window of 500 symbols at ``MU_x`` 6 does not show. The insides of the SRAM
macros, metal density and glitch power are not checked by sign-off, as in
run r10.
