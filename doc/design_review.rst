Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Findings R1 to R12 came from the first
review and S1 to S6 from a second one. T1 to T6 came from a review of the
changed clock structure and floorplan sections alone, when the tap store was
to move beside the hub (runs/r07_insertion_floorplan.rst). U1 to U9 came
from a review of the rewritten clock structure section with its insertion
budget, for release 1.1. V1 to V23 came from a review of the spare cells and
decoupling section alone, for release 1.2, which worked the four fixes, a
spare flop behind a regional gate, the placement rule and the budgets. That review also worked the enable timing of the
regional gates and of the fine gate copies at both corners (5.3 and 6.2 ns of
setup slack, 1.0 and 0.32 ns of hold slack), skew at the fast corner
(0.17 ns), scan shift within ``core_clk``, the added cells (about 2,600, two
points of utilization), the SRAMs' half-cycle reads and the gating hierarchy,
and found them passing. W1 to W9 came from a review of the release 1.3
changes alone (the interface document's saves while adapting and ``BUILD``,
and the plan's Release 1.3 fix), which worked saves that meet an update, a
reload, the other direction's save, each direction state, automatic saves,
resets in mid-save, the other direction adapting, the new paths' timing and
the ``BUILD`` select, and found the hold's cycles, the other direction, the
states, the ``BUILD`` select and the plan's counts sound. X1 and X2 are
faults of the dead-band timing loop, found in simulation, and X3 to X8 came
from a review of the two-term timing loop that replaced it (plan, Timing
loop, Loop visibility, Cross target fill and Restart), which also checked
the bound's derivation, the reset values against the rule, the widths at
the extremes, the rate term's pipeline and the sign of the fine term, and
found them sound. Each row gives
the failing case, the fix now in the specification or the reason for none,
and what covers it. Bench runs are named by
their ``+test`` value (doc/verification.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - After 100 us of idle the cross reader cancelled against words written
       before idle, and loops and in-flight symbols resumed from frozen state.
     - high
     - Writers write both buffers in every state; leaving bypass runs the
       restart sequence (reload, realign, clear, settle, join).
     - ``bypass``, ``idle``
   * - R2
     - With V stopped, H strobes stopped because they waited for cross data,
       and ``u_main_buf_h`` overflowed.
     - high
     - Strobes depend on the direction's own main buffer alone; a cross
       stream that stops sets CROSS_LOSS.
     - ``loss``
   * - R3
     - Fade detection sat under the gates it controls, so bypass was never
       left once both directions were bypassed.
     - high
     - Direction states, P, loss and fade live in ``clock_ctrl`` on the
       ungated branch.
     - ``fade``, ``loss``
   * - R4
     - A register read of the tap store during bypass never got ``reg_ack``,
       and a core in reset accepted requests.
     - high
     - ``clock_ctrl`` opens the root and region gates for an access; a core
       reset flag in the register domain answers core accesses at once with
       an error.
     - ``tapstore``, ``resets``
   * - R5
     - A receiver reset at pointer 682 dropped all ten Gray bits at once and
       the core read 342 stale words.
     - high
     - A receiver reset flag stops both readers of the stream before the
       pointer jump can pass the four-stage synchronizer.
     - ``resets``
   * - R6
     - An offset kept as a pointer difference drifted by 531 words in 0.1 s
       at 200 ppm.
     - medium
     - Readers keep target fills and realign to the synchronized write
       pointer minus the target.
     - ``delay``, ``faults``
   * - R7
     - A Gardner detector on the cross stream never saw the rate difference,
       and the cross buffer overflowed within 0.1 s.
     - high
     - The interpolator is steered by a rate term that holds the cross fill
       and a fine term from the tap-energy balance (X1).
     - ``sustained`` (opposite ppm ends)
   * - R8
     - At full rate the update for symbol n read delay-line positions that
       later strobes had shifted past.
     - high
     - The update reads the samples that the filter of symbol n used, at
       position k + 2s (s is 0 or 1) of a line of TAPS + 2, captured at a
       fixed cycle after strobe n.
     - ``sustained``, ``lowrate``
   * - R9
     - Regional gates were enabled on every cycle while symbols flowed.
     - medium
     - Fine-grain gates per stage group, enabled by the delayed strobe;
       regional gates close for bypass and gaps.
     - ``idle`` power run against ``sustained``
   * - R10
     - A 512-flop line behind one gate, separate macro trees and a far hub
       broke skew and insertion.
     - high
     - Bounded gate loads with trees below them, one insertion target, SRAM
       clock pins joined to leaf nets, hub on the midline.
     - trunk report on the routed layout
   * - R11
     - The middle write channel had room for about 175 tracks against 172
       nets before rails.
     - medium
     - Channels of 50, 80, 100 and 60 um with blockages; the core is at least
       2.03 mm tall.
     - floorplan check, global route
   * - R12
     - One word every two receiver cycles at +100 ppm exceeded the core's
       capacity, and regular strobes hid R8.
     - medium
     - The workload runs at 25 Mbaud with the receivers at opposite ppm ends;
       the capacity figure comes from a burst below capacity.
     - ``sustained``
   * - S1
     - With H 100 symbols later than V, the V canceller needed a cross
       target of -92 words, and a fixed main fill could not wait for H.
     - high
     - The main target fill is programmable up to 480 words, and strobes
       issue only while the fill exceeds it.
     - ``delay``
   * - S2
     - A direction in fade bypass saw no new errors behind its closed gate
       and never left bypass.
     - high
     - A retry counter in ``clock_ctrl`` restarts the direction after
       ``RETRY_SYMBOLS``; the settle phase measures P with the reloaded taps
       and joins or returns to bypass.
     - ``fade``
   * - S3
     - With H down, the overflow of ``u_cross_buf_h`` realigned the V main
       reader every 20 us, and H never bypassed.
     - high
     - Only the reader that overflowed realigns, overflow is ignored while
       a reader is stopped, and MAIN_LOSS bypasses a direction whose own
       stream stops.
     - ``loss``, ``faults``
   * - S4
     - Starting the update on strobe n + 2 used the wrong error at low rates
       and committed after 14 cycles.
     - high
     - The update starts at a fixed cycle after strobe n and commits by
       cycle 28 (29), 13 cycles after the pair enters; visibility is a rule
       on strobe cycles, which the bench reads from ``dm*_valid``.
     - ``lowrate``, ``sustained``
   * - S5
     - Asynchronously set reset flags reached clocked logic without a
       synchronizer, and a flag synchronized like the pointer would race it.
     - high
     - Every flag passes a two-stage synchronizer before use, and the write
       pointers pass four stages.
     - ``resets``; the crossings check
   * - S6
     - The output depended on clock phase through the fill error and the
       restart position, so a bit-exact model could not predict it.
     - medium
     - Restart position and symbols are registers that the bench reads and
       gives the model. The fill that the rate term uses depends on clock
       phase, and the model computes it exactly from the receiver and core
       edges, which the bench's clocks never share (X1).
     - ``sustained``, ``fade``
   * - T1
     - A register under a fine gate in a far group passes the regional gate,
       driver, feed, group buffer, fine gate and one tree level, about
       2.1 ns, and 2.4 ns with a second tree level, against the 2.0 ns
       budget from regional gate to sink.
     - high
     - None in the structure: dropping the feed was tried in r05 (group
       reach 900 um) and lost setup and slew. The budget is missed, and the
       trunk report gives the segments of each region's latest sink.
     - trunk report; core insertion stays an open item
   * - T2
     - The ungated branch needs about 1.3 ns of padding, and the 5% derate on
       about 4.5 ns of unshared clock path takes 0.23 ns of the 0.6 ns skew
       limit beside the 0.3 ns padding window.
     - medium
     - None: the ECO pads only sinks more than 0.55 ns early, and skew is
       measured at sign-off with derate.
     - trunk report skew; sign-off timing
   * - T3
     - The plan said SRAM clock pins join the trees after padding, yet
       counted their buffers as group loads, so their delay would fall
       outside the balanced window.
     - medium
     - Wording fixed: each SRAM clock pin gets its buffer at the pin before
       the trees are built, and that buffer is an ordinary sink of the
       trees and groups that are padded.
     - trunk report skew over SRAM clock pins
   * - T4
     - 146 read nets plus chip selects and clocks at 1.7 nets per micron
       need 88 um, and the read channels are 80 um.
     - medium
     - None: the read channels carry data on two horizontal layers and
       routed with no overflow and no violations in r03 to r06.
     - global route overflow and router violations of every full run
   * - T5
     - The middle write channel's 172 nets need 101 um at 1.7 nets per
       micron, in a 100 um channel.
     - medium
     - None, for the same reason as T4.
     - global route overflow and router violations of every full run
   * - T6
     - With the store beside the hub, a group 600 um east of the hub counts
       as near but its net must go around the store, about 1 mm.
     - low
     - The store stays at the east edge, since the move did not shorten
       insertion (r07).
     - runs/r07_insertion_floorplan.rst
   * - U1
     - The budget gives the port's ``clkbuf_8`` 0.032 ns where its Liberty
       table gives 0.206 ns, which would put the latest sink at 3.71 ns.
     - medium
     - None to the structure. Timing and sign-off count a port's driving
       cell only for the delay that its load adds (0.03 ns on the routed
       block), because the cell belongs to the chip's clock source. The plan
       now says so.
     - trunk report, pin to root gate
   * - U2
     - A driver's wire of 1300 um leaves 0.44 ns of slew, above the 0.42 ns
       that the clock nets are held to.
     - medium
     - Driver and feed wires are limited to 1200 um (0.42 ns in the
       placement estimate). Clock nets above 0.42 ns on the routed block get
       a repeater in the ECO.
     - ECO clock slew count, sign-off electrical
   * - U3
     - Half-perimeter bounds let a cluster of 12 registers need 500 um of
       wire and a group of eight loads 1000 um, which gives a fine gate
       0.78 ns and the latest sink about 4.15 ns.
     - medium
     - Clusters and groups are bounded by the spanning-tree wire from their
       centre (300 and 600 um), the budget's loads.
     - trunk report, fine gate and distribution segments
   * - U4
     - A gated group beyond 1600 um of the hub gets a feed buffer, a stage
       that the budget lacks, and would arrive at 4.2 to 4.4 ns.
     - medium
     - None to the rules. The tree stage reports the feeds of each region,
       and the placed block has none in a gated region.
     - tree stage log, trunk report
   * - U5
     - Scan shift across clocks fails hold at the fast corner by 0.2 to
       0.9 ns, since the receiver and register trees are not balanced
       against the core tree.
     - medium
     - None needed: no chain mixes clocks (Scan).
     - floorplan and scan check, sign-off slack in the ``shift`` mode
   * - U6
     - The plan did not say where the tap gate's copy stands. At the
       northern half it would raise the root gate's load to 0.14 pF and the
       regional gates to the 1.6 ns limit.
     - low
     - The copies (two, since a single one needed ten drivers) stand beside
       the tap gate at the hub, and only their outputs run north.
     - trunk report, gate arrival and spread
   * - U7
     - Padding each cluster of the ungated branch on its own adds about 640
       delay cells, 13% more switched clock capacitance in idle.
     - low
     - The ungated branch is padded first as a whole, ahead of its buffer at
       the hub.
     - idle-power check
   * - U8
     - The text said that one buffer drives the trunk where the budget has two
       cells, and put the trunk and root gate at 1.1 ns.
     - low
     - Wording fixed: the port's driving cell and the trunk buffer, 1.1 ns
       with the port.
     - plan, clock structure
   * - U9
     - At the fast corner padded sinks can lie up to 0.08 ns after the
       latest unpadded one, so a direct path between them has 0.22 ns of
       hold requirement against 0.22 ns of clock-to-output.
     - low
     - None to the structure: hold is repaired at the fast corner.
     - sign-off hold slack
   * - V1
     - The flow's ECO removes and places decap and fill again and legalizes,
       so a fix after tape-out run through it would change the base layers.
     - high
     - A fix after tape-out is not an ECO round of the flow: it reconnects
       spares and routes metal only, with no placement, filler, resizing or
       repair, and its sign-off holds [frozen] base_layers against the
       released database (Fixes with the spares).
     - sign-off frozen (base_layers) in the fix's own run; not yet exercised
   * - V2
     - The four fixes are worked on paper only; none was routed, timed or
       checked for DRC, antenna, LVS or equivalence.
     - high
     - None for release 1.2. The fixes are examples of capacity and reach,
       and a trial fix on the routed database is left open.
     - open item (README)
   * - V3
     - A module holds no diode, and a spare input joined to 300 um of new
       wire can break the antenna rule.
     - medium
     - The fix's router repairs antennas by layer change only, and its sign-
       off runs the antenna check; the next module's gates can split a long
       net.
     - sign-off antenna in the fix's run; not yet exercised
   * - V4
     - Three register-port fixes in one revision need two and and two or
       gates from the module that 138 of the 252 register-port registers
       share.
     - medium
     - None: the next module is 131 to 294 um away, and the plan says that a
       fix needing more cells takes them from it.
     - spare check (4 modules among the reg registers)
   * - V5
     - The fallback decode of the BUILD select or the REG_STATUS decodes from
       core_address needs about 15 two-input gates, three modules.
     - medium
     - The plan states it as the fallback; whether the netlist keeps those
       nets is not yet checked.
     - open item
   * - V6
     - The enable-term case gives no slack figure, and a strobe enable
       decided a cycle ahead needs its new term a cycle early too.
     - medium
     - The plan requires the fix to fit the enable path's slack at the slow
       corner (release 1.1's review found 5.3 and 6.2 ns for regional and
       fine gates); a strobe term is registered a cycle ahead like the
       strobe.
     - sign-off slack (gating checks) in the fix's run
   * - V7
     - A spare flop on a leaf adds up to 150 um of wire to a leaf of 16
       registers and delays all of them.
     - medium
     - None in the base layers; the fix's sign-off times every sink of the
       changed leaf.
     - sign-off slack, clocks and electrical in the fix's run
   * - V8
     - One buf_4 mends only tens of ps of hold at the fast corner.
     - medium
     - A larger hold miss takes the buf of the next module, or the mux as a
       hold path; hold is checked at the fast corner in both modes.
     - sign-off hold slack in the fix's run
   * - V9
     - The section did not say which reset a used spare flop takes, nor that
       recovery and removal are checked.
     - low
     - A used flop takes the synchronized reset of its domain (the plan,
       Fixes with the spares), and sign-off times recovery and removal.
     - sign-off slack (recovery, removal)
   * - V10
     - Equivalence of the base release with spares was only expected, and a
       complement fix needs inverted register matching.
     - medium
     - The release run's rtl and equiv checks compare the routed netlist with
       its spares; a fix is compared with the changed RTL.
     - sign-off equiv and rtl, runs r12 and r13 (rtl passed in r13, with
       four times the default time-outs); project equivalence run
   * - V11
     - The 375 spare flops with tied clocks could fail the checks for
       unclocked or unconstrained registers.
     - medium
     - None needed: sign-off's constrained and clocks checks passed on the
       trial layout with spares, with no setting for them.
     - sign-off constrained and clocks (trial t3, run r12)
   * - V12
     - The hand-off netlist leaves out 192,954 decap cells that hold
       transistors, which a chip LVS from netlists would miss.
     - medium
     - The integration notes say that decap, like fill and taps, is in the
       DEF and GDS and not in the netlist, so chip LVS takes the block from
       its layout.
     - sign-off lvs, run r12
   * - V13
     - DRC evidence for decap was a test layout with decap_3 only.
     - medium
     - The whole block's GDS with every decap cell goes through the kit's DRC
       deck in the release run.
     - sign-off drc, run r12
   * - V14
     - The placement rule guarantees the reach only before legalization;
       after clock tree, repair and the ECO only a check holds it.
     - medium
     - The spare check runs on the final database in CI's floorplan and scan
       step and fails on any register out of reach; the fix is a module at
       the nearest free place in the spares stage.
     - spare check in CI; spares-fault
   * - V15
     - A channel narrower than about 37 um between macros has no free place
       for a module, and its middle registers would lose the reach.
     - medium
     - None needed: the channels are 50 to 101 um wide (Floorplan), and the
       read channels hold 21 modules.
     - spare check (every register within 150 um, t5 and run r12)
   * - V16
     - Leaving the spare flops without dont_touch rests on a reason that no
       longer applies, and tie nets are not checked.
     - low
     - None: a repair that touched a spare flop or a tie net would fail the
       spare check's ties, outputs and completeness rules on the final
       database.
     - spare check
   * - V17
     - Two figures in the budget table were off (0.64 uW for 0.63, and the
       idle ratio's base).
     - low
     - Fixed: 0.63 uW, and the idle figure is a share of the standard cells'
       full load (137.7 mW).
     - plan, Effect on the budgets
   * - V18
     - The decap's purpose is not quantified, and the Liberty gives no
       capacitance.
     - low
     - None: the plan states counts and area only and makes no claim on
       capacitance; the edge-fed IR check measures the static drop with decap
       in place.
     - edge-fed IR check, run r12
   * - V19
     - The trial timing gave setup, insertion and skew only.
     - low
     - The release run gives setup and hold in both modes at every corner,
       and the trunk report gives gate arrival and spread.
     - sign-off slack and clocks, trunk report, run r12
   * - V20
     - Several trial figures named no run.
     - low
     - The trials are recorded as r11 (runs/r11_spares.rst).
     - runs/r11_spares.rst
   * - V21
     - The fix procedure listed timing and equivalence only.
     - low
     - The plan lists the fix's checks: gate-level bench, DRC, LVS, antenna,
       frozen base layers, and the interface and bench changes of the sticky
       and BUILD cases.
     - plan, Fixes with the spares
   * - V22
     - The complement option on the core copy of a configuration bit needs
       its inverter on the crossing data, ahead of the reload gating.
     - low
     - The plan's case says so.
     - plan, Fixes with the spares
   * - V23
     - The routed cell count is close to the machine's limit, and the clock
       region rule added no module.
     - low
     - None: the region rule is a guard for a floorplan where a small domain
       lies outside the lattice's reach; it costs nothing when unused.
     - spare check (modules per region)
   * - W1
     - The checks listed for the fix were all structural: a patch whose hold
       came a cycle late, held both directions or put the revision in the
       wrong bits would pass equivalence, scan, spare and frozen checks.
     - high
     - The bench checks each stored set exactly against the model, with the
       other direction adapting, and reads ``BUILD``; it runs on the patched
       RTL and on both netlists, and was seen failing on release 1.2's RTL.
       Timing simulation with delays is not run: static timing covers the
       paths.
     - ``saves``, ``registers``, sign-off bench, gatesim and mutants
       (release 1.3 configuration)
   * - W2
     - A core reset in mid-copy leaves a set with some taps new and some
       old, which the interface did not state.
     - medium
     - The interface document states the outcome: the save must be asked for
       again. The behaviour is release 1.2's.
     - not tested by a bench run
   * - W3
     - A register reset while a tap store write waits behind a save: the
       documents did not say whether the write is still made.
     - medium
     - The interface document states that an access passed to the tap store
       is carried out there. The behaviour is release 1.2's.
     - not tested by a bench run
   * - W4
     - The ``COMMAND`` save's first copy cycle moves by one when the
       ``reg_clk`` and ``core_clk`` edges nearly meet, so "the third edge"
       was not exact.
     - medium
     - The interface document says third or fourth edge. The bench computes
       the take from the clock edges, which is exact in the RTL and in
       netlists without delays; no timing simulation with delays is run.
     - ``saves`` (RTL and netlists without delays)
   * - W5
     - The order of requests that reach the tap store together was not
       given, and "saves of both directions" did not say in the same cycle.
     - medium
     - The interface document gives the order (reloads, saves with H first,
       accesses; a started job finishes first) and rewords the row.
     - ``saves`` (both directions together), ``registers``; saves queued
       behind a reload or an access are not placed by the bench
   * - W6
     - Lost updates were not bounded: at ``SAVE_EXP`` 1 a direction that
       saves at full rate loses every update.
     - medium
     - The interface document gives the loss per save and the share for
       automatic saves, and asks for ``SAVE_EXP`` of 6 or more. The register
       still takes every value, since a metal-only fix cannot change it.
     - ``saves`` (loss per save)
   * - W7
     - The note on releases 1.0 to 1.2 said two consecutive updates, where a
       six-cycle copy at full rate can meet two commits and so three sets.
     - low
     - Reworded to up to three.
     - interface document
   * - W8
     - The plan said the hold reaches the latches in the cycle after
       ``job_save_q`` changes, which reads as a late hold.
     - low
     - The plan says the term is combinational and acts in the copy cycles,
       and the interface document defines the commit cycle.
     - plan, Release 1.3 fix
   * - W9
     - The spare check's reach could only rise after the fix and had no
       expected value.
     - low
     - The reach rule counts modules by their placed cells and is unchanged;
       the count of registers without a wholly unused module is reported as
       a figure.
     - spare check, run r14
   * - X1
     - With 0.13 leakage both ways and the receivers 20 to 200 ppm apart,
       the residual stayed at 1,750 to 2,400 rms (600 to 650 at equal
       rates), while both directions stayed in RUN. The tap-energy term was
       too weak to hold the rate (its shift gave 0 or -1), so the dead band
       let the cross fill, and with it the interference, wander by up to
       ``DEADBAND`` words, beyond the filter's three symbols.
     - high
     - The rate term holds the fill at every strobe as a critically damped
       second-order loop on the fill error less the phase. The tap-energy
       term, rounded, moves the fill's target by at most ``FINE_RANGE``.
     - ``drift_cancel`` (long runs)
   * - X2
     - With zero taps and 200 ppm between the receivers, the dead band's
       undamped integrator let the fill swing without a bound, and a cross
       buffer ran dry within 4 million core cycles in 6 of 8 runs under the
       plan's own rule.
     - high
     - As X1. The plan derives the bound on the fill from the loop
       (``doc/loop_bound.py``) and states the rule for ``FINE_RANGE`` and
       ``RATE_SHIFT``.
     - ``fill_bound`` (long runs)
   * - X3
     - A restart cleared the fine offset g that the saved taps were adapted
       with, so the reloaded taps met the interference up to ``FINE_RANGE``
       words from where they were saved (0.5 word leaves -2 dB of the
       interference), and the direction could fade at every retry.
     - high
     - g and tf are cleared by the core reset alone. The reader restarts at
       T - floor(g) words with p = g modulo 2^21, so the rate term starts at
       zero error with the saved offset.
     - ``drift_cancel`` (restart after bypass)
   * - X4
     - With tf cleared at a restart and 200 ppm between the receivers, the
       read position drifted by 0.6 word at ``RATE_SHIFT`` 12 (4.8 words at
       15) while the taps were frozen.
     - medium
     - As X3: tf keeps the rate difference across restarts.
     - ``drift_cancel`` (restart after bypass)
   * - X5
     - The fine term had no rule for ``TKI``: at small ``TKI`` it oscillated
       against the tap update, and on frozen taps it ran open-loop.
     - medium
     - g holds while the tap update is off. The plan gives the rule for
       ``TKI`` from the tap energy, and ``TKI`` resets to 8.
     - plan, Timing loop; not run at strong leakage
   * - X6
     - The plan gave tf at 200 ppm as 6,711 x 2^16, where the step is 419.
     - low
     - Corrected to 419 x 2^16.
     - plan, Timing loop
   * - X7
     - ``sat38`` named a 38-bit range while the text gave +/-(2^36 - 1).
     - low
     - The limit is stated as a clamp to +/-(2^36 - 1).
     - plan, Timing loop
   * - X8
     - Cross target fills below 7 and ``FINE_RANGE`` above 191 meet the fill
       rule for no stream.
     - low
     - None in the registers: the plan states these settings and that the
       reader then realigns.
     - plan, Cross target fill
