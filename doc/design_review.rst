Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Findings R1 to R12 came from the first
review and S1 to S6 from a second one. T1 to T6 came from a review of the
changed clock structure and floorplan sections alone, when the tap store was
to move beside the hub (runs/r07_insertion_floorplan.rst). U1 to U9 came
from a review of the rewritten clock structure section with its insertion
budget, for release 1.1. That review also worked the enable timing of the
regional gates and of the fine gate copies at both corners (5.3 and 6.2 ns of
setup slack, 1.0 and 0.32 ns of hold slack), skew at the fast corner
(0.17 ns), scan shift within ``core_clk``, the added cells (about 2,600, two
points of utilization), the SRAMs' half-cycle reads and the gating hierarchy,
and found them passing. Each row gives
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
     - The interpolator is steered by the tap-energy balance and a rate term
       from the cross fill error.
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
     - The rate term acts only outside a dead band; restart position and
       symbols are registers that the bench reads and gives the model.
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
