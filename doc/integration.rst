Etesian-XPIC integration
========================

``xpic`` is the dual-polarization cross-polar interference canceller of the
modem, delivered as one flat, routed block in sky130hd. It contains nine SRAM
macros (eight 512 x 32 buffer macros in two columns in the west part and one
256 x 32 tap store on the midline near the east edge) and runs on four
asynchronous clocks. It is timed in two modes, ``func`` and ``shift``. The
function is specified in the Etesian-XPIC block plan, and the ports and
registers in the Etesian-XPIC interface.

Pins
----

Pins are placed on met3 on the west and east edges and on met2 on the north
and south edges. The equalizer streams enter on the west edge (H above the
midline, V below it), the demapper outputs leave on the east edge (H above
the tap store, V below it), the register port is on the north edge east of
the macro columns, and ``core_clk`` enters at the middle of the south edge,
with ``core_rst_n`` and the scan pins beside it. The position of a pin is its
centre along its edge, measured from the south-west corner. The abstract view
obstructs every layer from li1 to met5 over the whole outline, so the chip
routes nothing across the block.

.. include:: pin_map.rst

The budgets are the specification's and are set in the functional
constraints (``constraints/xpic_func.sdc``). An input budget is the time from
the launching clock edge to the pin, and an output budget is the time that
the chip's path from the pin to its capturing register may take. Both are counted from the
clock edge as it arrives at the block's registers, since the constraints
refer every budget to the register whose clock arrival lies nearest the
mean of its clock's sinks. The chip must therefore balance its launching and
capturing registers to the insertion given under Clocks. The scan ports
carry half the period of the clock of their chain. In the shift mode every
port budget is half the period of its clock. The budgets were closed with a
``sky130_fd_sc_hd__clkbuf_8`` driving each clock pin, a
``sky130_fd_sc_hd__buf_4`` driving every other input and 20 fF on every
output, and with every net of the block held to 0.5 ns of transition.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - function
     - period in ``func`` (ns)
     - period in ``shift`` (ns)
     - setup uncertainty (ns)
   * - ``core_clk``
     - core, 106.25 MHz
     - 9.411
     - 40.0
     - 0.3
   * - ``rxh_clk``, ``rxv_clk``
     - receivers, 53.125 MHz +/- 100 ppm
     - 18.821
     - 40.0
     - 0.6
   * - ``reg_clk``
     - register port, 25 MHz
     - 40.0
     - 40.0
     - 1.0

The four clocks are asynchronous to each other. The block crosses between
them internally, through synchronizers, held words and the dual-clock
buffers. Hold uncertainty is 0.05 ns on every clock. The chip must not
relate the clocks, and the receiver clocks may differ from each other by the
full ppm range.

Insertion
~~~~~~~~~

Each clock pin drives the block's own distribution. ``core_clk`` runs from
one buffer at the south edge pin, 1.3 mm to a hub on the midline, where it
splits into the ungated branch and the root gate. The receiver and
register clocks have no gates. The chip balances each clock pin to the
insertion below, which runs from the pin to the register and SRAM clock
pins.

.. include:: insertion.rst

The table is generated from the trunk report (``make trunk-report``, script
``checks/trunk_report.tcl``) on the routed layout of run r16 (commit
10efa1f, with spares and decap), with each corner read in a session of its
own. ``u_root_gate`` feeds only
the regional gates, so no sink sits behind it alone. The tap gate's two
copies count with ``u_gate_tap``.

Clock gating
~~~~~~~~~~~~

Every clock gate is a ``sky130_fd_sc_hd__sdlclkp_4`` cell whose test enable
(SCE) is ``scan_en``.

.. list-table:: Clock gates of ``core_clk``
   :header-rows: 1

   * - gate
     - fed by
     - covers
     - enable
   * - root gate (``u_clock_ctrl.u_root_gate``)
     - trunk, at the hub
     - the five regional gates and the tap gate's two copies
     - any regional enable, registered
   * - ``u_gate_canc_h``, ``u_gate_canc_v``
     - root gate
     - the canceller of the direction (``u_canceller_h``, ``u_canceller_v``)
     - a register at the hub, set one cycle ahead from the strobe schedule
       and held for the canceller's window
   * - ``u_gate_cross_h``, ``u_gate_cross_v``
     - root gate
     - the cross path of the direction and the read port of its cross
       buffer (``u_cross_path_x``, ``u_cross_buf_x``)
     - as above, for the cross path's window after each processed strobe
   * - ``u_gate_tap``
     - root gate
     - the tap update of both directions and the tap store
       (``u_tap_update_h``, ``u_tap_update_v``, ``u_tap_store``)
     - as above, also while a reload, save or register access to the tap
       store is pending. Two copies of the gate on the same enable
       (``u_cell_clone1`` and ``u_cell_clone2``) stand beside it at the hub
       and clock the northern half.
   * - fine gates
     - a regional gate or the ungated branch, through a driver and a group
       buffer
     - one pipeline stage group, in copies of the gate on the same enables
       (``u_cell_cloneN``), each driving a cluster of up to 12 registers
     - the strobe delayed to that stage, so each register sees one edge
       per symbol

The ungated branch clocks the main paths, the output registers, the register
crossings, ``clock_ctrl`` (direction states, error power, loss and fade) and
the read ports of the main buffers. While both directions are bypassed and
the tap store is idle, the root gate and the five regional gates pass no
edge.

When ``scan_en`` is 1, every gate passes every edge, whatever its enable, so
each scan flop receives its clock in shift. ``scan_mode`` does not act on the
gates. In functional use both pins are held at 0.

Resets
------

Each clock domain has its own active-low reset pin. A reset is asserted
asynchronously and released through a two-stage synchronizer in its own
domain. A port accepts a transfer from the third rising edge of its clock
after its reset pin rises. The reset pins are asynchronous to every clock.
They carry no port budget, only the bound inside the block that the pin
table gives.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - domain
     - minimum length
     - in its own domain
     - in the other domains
   * - ``core_rst_n``
     - ``core_clk``
     - 4 ``reg_clk`` cycles
     - all core state cleared, both directions in BYPASS (``FORCE`` by
       default), ``dm*_valid`` and ``dm*_data`` at 0
     - core accesses are answered at once with 0xFFFF_FFFF and
       ``CORE_ERROR``, and after the reset the port sends the core a copy of
       the configuration; the writers keep writing
   * - ``rxh_rst_n``, ``rxv_rst_n``
     - ``rxh_clk``, ``rxv_clk``
     - 4 receiver cycles
     - write pointer to 0, words offered during the reset and in the two
       cycles after it dropped
     - both readers of the stream stop and restart at word 0 on release,
       the stream's own direction restarts realigned (``REALIGN``) and the
       other direction restarts (``CROSS_RESET``)
   * - ``reg_rst_n``
     - ``reg_clk``
     - 4 ``reg_clk`` cycles
     - registers at their reset values
     - the core's copy of the configuration returns to the reset values at
       once, a pending core access is dropped

A reset of one domain reaches each domain it affects as a flag, set
asynchronously by the reset and released through a reset synchronizer and a
two-stage synchronizer on that domain's clock. Logic sees the flag two edges
after the reset falls and loses it four edges after the reset rises. The
minimum lengths follow from the slowest clock that must see each reset. A
core reset must last until the register domain has seen its flag and cleared
its half of the core handshake, and a receiver reset must outlast the
four-stage write pointer synchronizer and its own synchronizer.

No release order is required. After a core reset the register port sends
the core a copy of the configuration, and the core keeps both directions
bypassed until it arrives. A register reset clears the registers and the
core's copy together, so any order of release leaves the core with the
register values. The testbench
releases each reset alone and all four together, and steps through no other
orders. Any one reset may be
asserted alone while the others run, with the effects in the table. While
``scan_mode`` is 1, the synchronizers are bypassed and each reset pin drives
its flops directly.

Power
-----

.. list-table:: Power grid
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - use
   * - met1
     - horizontal
     - 0.48
     - one rail per row edge
     - cell rails
   * - met4
     - vertical
     - 1.6
     - 27.14, VDD and VSS alternating at half the pitch
     - stripes, strapped to the rails and to the SRAM rings
   * - met5
     - horizontal
     - 1.6
     - 27.2, VDD and VSS alternating at half the pitch
     - straps across the core, the block's supply pins

The SRAM macros bring their own supply rings with met4 sides, which the met5
straps cross and connect to. The supply pin table above gives the met5 pin
shapes of each net.

met5 is the top metal of the kit, and the abstract view obstructs it over
the whole block, so the chip reaches the straps only from the side. The
straps run to the west and east edges of the outline, and every VDD and VSS
strap must be met there, end to end, by a chip met5 strap of the same width
at the same position. The chip runs no other met5 over the block.

.. list-table:: Power and drop
   :header-rows: 1

   * - figure
     - value
     - source
   * - total, full load
     - 218.2 mW, of which 81.6 mW is the SRAMs
     - sign-off power, run r16, typical corner, bench run ``sustained``
       over its whole length
   * - standard cells, full load and idle
     - 142.4 mW and 16.9 mW (11.9%, limit 15%)
     - ``make idle-power`` in run r16, typical corner, bench runs
       ``sustained`` and ``idle`` from 40 us to 80 us
   * - static drop, a source on every met5 pin shape
     - 0.046% at most
     - sign-off IR, run r16
   * - static drop, met5 straps fed only at the west and east edges, full load
     - 0.596% VDD, 0.600% VSS (10.8 mV), at 0.103 A
     - ``make ir-edges`` in run r16, bench run ``sustained`` from 40 us
       to 80 us
   * - the same, default activity
     - 1.87% VDD, 1.86% VSS (33.6 mV), at 0.322 A
     - ``make ir-edges`` in run r16

The sign-off power adds the specified 5 mW for each 512 x 32 SRAM and 3 mW
for the 256 x 32 one to what their typical-only Liberty views give, so the
full-load figure is an estimate. The standard-cell figures leave the SRAMs
out. The edge-fed analysis replaces the SRAMs' own power with the specified
figures and uses the kit's sheet resistances. Its default activity gives
about three times the testbench's full load, so that drop is a margin over
any workload the testbench runs.

The drop with a source on every met5 pin shape is an idealisation, because
it holds every strap at the supply along its whole length. The chip feeds
the straps only at their ends, so the edge-fed figure is the bound that
integration must keep. The specification's limit of 3% per rail covers the
block and the chip's grid together, so the chip's own drop to the block's
edges must stay below 3% less the block's.

Scan
----

Every flop is replaced by its scan twin after the floorplan, and the chains
are stitched by location after the first global placement. Each chain runs in
a serpentine through columns 40 um wide, with its falling-edge flops first,
and ends on a flop with a reset outside the synchronizers' first stages, so
``scan_out`` is known after reset. No chain mixes clocks.

.. list-table:: Scan chains on the routed layout of run r16
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0, 1 and 3
     - ``core_clk``
     - 2013 each
   * - 2 and 4
     - ``core_clk``
     - 2014 each
   * - 5
     - ``rxh_clk``
     - 87
   * - 6
     - ``rxv_clk``
     - 87
   * - 7
     - ``reg_clk``
     - 249

The lengths are those of the scan-shift check on that layout, which shifted a
pattern through all eight chains. ``scan_en`` selects the scan input of every
scan flop through a buffer tree and opens every clock gate. ``scan_mode``
bypasses the four reset synchronizers, so the tester holds the reset pins
inactive while the chains shift. The shift mode holds both pins at 1 and
runs every clock at its shift period (Clocks). No capture mode is
constrained.

The chains exist only in the layout. The RTL ties ``scan_out`` to 0, and the
sign-off comparison of the routed netlist with the RTL (runs r13, r15 and r16)
held
``scan_en`` at 0 and left ``scan_out`` out. Chip-level scan simulation must
use the routed netlist.

Registers
---------

The register port protocol and the register map are specified in the
interface document (Etesian-XPIC interface, sections Register port and
Register map).

Spare cells and decap
---------------------

The base layers carry spare modules for fixes in metal only. A module is one
tie cell and ten cells, and every register has a complete module within
150 um (Manhattan distance between cell centres). Every input is tied through
the module's own ``conb_1``, ``RESET_B`` and ``SET_B`` high and all others
low, the flops' clock pins included, and every output is open. The gates and
the tie cell are dont_touch. The spare flops are out of every scan chain.

.. list-table:: Spare module
   :header-rows: 1

   * - role
     - cell
     - count in the block
   * - ``tie``
     - ``sky130_fd_sc_hd__conb_1``
     - 133
   * - ``flop_r0``, ``flop_r1``
     - ``sky130_fd_sc_hd__sdfrtp_1``
     - 266
   * - ``flop_s``
     - ``sky130_fd_sc_hd__sdfstp_1``
     - 133
   * - ``nand``, ``nor``, ``and``, ``or``
     - ``nand2_2``, ``nor2_2``, ``and2_2``, ``or2_2``
     - 133 each
   * - ``mux``
     - ``mux2_2``
     - 133
   * - ``inv``
     - ``inv_2``
     - 133
   * - ``buf``
     - ``buf_4``
     - 133

.. list-table:: Spare modules by clock region (region of the nearest register), run r16
   :header-rows: 1

   * - region
     - registers
     - modules
   * - ``canc_h``
     - 1,363
     - 14
   * - ``canc_v``
     - 1,363
     - 11
   * - ``cross_h``
     - 1,573
     - 23
   * - ``cross_v``
     - 1,573
     - 20
   * - ``tap``
     - 2,592
     - 29
   * - ungated branch
     - 1,603
     - 15
   * - ``reg`` (``reg_clk``)
     - 249
     - 5
   * - ``rx_h`` (``rxh_clk``)
     - 87
     - 7
   * - ``rx_v`` (``rxv_clk``)
     - 87
     - 9

Instances are named ``spare_<index>_<role>`` and tie nets
``spare_<index>_lo`` and ``spare_<index>_hi``, so an ECO script finds the
nearest spare of a kind by a query on ``spare_*_<role>`` and the instance
locations. A used flop takes its clock from a leaf net of its domain and its
reset or set from that domain's reset, and is timed as a new sink. The
Etesian-XPIC block plan (Spare cells and decoupling) works four fixes through
a module.

Every free site of the rows holds a decap cell where one fits and a fill cell
elsewhere. In run r16 the block holds 189,286 decap cells (``decap_12``
107,665, ``decap_8`` 29,610, ``decap_6`` 9,296, ``decap_4`` 12,947,
``decap_3`` 29,768) over 2.16 mm2, and 40,447 ``fill_2`` and ``fill_1``
cells. The Liberty leakage of the decap cells at the typical corner was
0.63 uW in run r15, with 218 cells more, and that of the spares 8.6 nW for
127 modules, so about 9 nW for these 133 (scaled, not computed anew). Decap, fill and taps are left out of
the hand-off netlist and are in the DEF and GDS.

Changes from release 1.2
------------------------

The views of run r16 come from RTL changed in the register port, the tap
store, the core's reset handling and the cross path's timing loop, laid out
anew. Software and the chip see these changes (Etesian-XPIC interface,
Register port, Register map, Requests that meet and Saves while adapting;
block plan, Timing loop and Cross target fill):

* ``BUILD`` reads 0x0306 (revision 3 in bits 15:8) where releases 1.0 to 1.2
  read 0x0106 and release 1.3 0x0206. Software tells the designs apart by
  this field.
* ``TIMING_LOOP`` holds ``TKI`` (12:8, reset 8), ``RATE_SHIFT`` (20:16, reset
  12) and ``FINE_RANGE`` (31:24, reset 1). ``TKP`` and ``DEADBAND`` are gone
  and bits 7:0 read 0. The rate term holds the cross fill at its target, so
  software sets ``MAIN_FILL_x``, ``CROSS_OFFSET_x``, ``RATE_SHIFT`` and
  ``FINE_RANGE`` by the plan's rule for the fill, and ``TKI`` by the
  leakage.
* A save of a direction that adapts stores one set of coefficients: the
  update of that direction is skipped in the cycles in which its taps are
  copied. Each such save loses one or two updates at full rate, so
  ``TAP_SET.SAVE_EXP`` should be 6 or more while automatic saves are on.
* A register access to the tap store waits for the job in progress alone,
  so every core access is answered within 20 ``reg_clk`` cycles whatever
  the saves, and it goes before a waiting save of the same word.
* After a core reset the port first sends the core a copy of the
  configuration, so an access whose request meets that copy waits up to
  five cycles more, and both directions stay bypassed until it arrives.
* A core read whose answer meets a core reset returns the error status or
  the value read before the reset.
* A receiver reset restarts both directions, its own with REALIGN.

The pins, the pin order, the outline, the power grid and the clock structure
are those of release 1.2, but every cell is placed and routed again, so the
chip must take the new views, insertion and reset figures below.

Hand-off views
--------------

``make final`` builds the views in ``build/xpic/final/``.

.. list-table:: Views
   :header-rows: 1

   * - file
     - view
   * - ``xpic.gds``
     - routed layout with fill cells, with the cell and SRAM layouts merged
   * - ``xpic.lef``
     - abstract: outline, pins and obstructions
   * - ``xpic.def``
     - routed layout database
   * - ``xpic.v``
     - routed gate netlist, without fill and tap cells
   * - ``xpic_slow.lib``, ``xpic_typ.lib``, ``xpic_fast.lib``
     - timing models of the ``func`` mode at ss_100C_1v60, tt_025C_1v80 and
       ff_n40C_1v95
   * - ``xpic.slow.spef``, ``xpic.typ.spef``, ``xpic.fast.spef``
     - parasitics at the same three corners
   * - ``xpic_func.sdc``, ``xpic_shift.sdc``
     - the constraints of each mode as read for the routed block, with the
       mode's case analysis on ``scan_en`` and ``scan_mode``

The timing models contain the boundary arcs of the ``func`` mode alone. They
leave out the shift mode, which the chip times from the netlist, parasitics
and ``xpic_shift.sdc``, and every path inside the block. Any arc that passes
an SRAM rests on the SRAMs' typical-only views, scaled by a wider derate, and
is an estimate. The models are written without driving cells on the inputs,
because a driving cell would be counted into every arc from its pin, so the
chip supplies its own drivers.

The constraint views name the block's ports, and its register clock pins as
the reference of each port budget, so they serve timing of the chip with the
block's netlist and parasitics. With the timing models, the chip times the
ports against the models' arcs, which already contain the block's insertion.

``make views-check`` reads every view back with tools that did not write it.
OpenROAD reads the abstract with the technology LEF and the three timing
models, and checks that every signal pin of the abstract has its boundary
arcs in each model (setup and hold on inputs, clock to output on outputs),
except that ``scan_en`` and ``scan_mode`` have none and the reset inputs no
hold check, as the functional constraints state. It then links the netlist
with the kit's Liberty and LEF, and reads each corner's parasitics with one
of the two constraint views, finding parasitics on every loaded driver and
the four clocks. KLayout reads the GDS and finds one top cell with the
abstract's outline, both SRAM layouts merged and the fill cells. The
figures of that read-back on the layout of r16 are in its run record
(run record r16, in runs/).

``make model-check`` times each model in a chip top that wires the block's
ports straight through, and the routed netlist with the same corner's
parasitics, under the functional boundary constraints with the port delays
taken from the clock edge at the pin. Exceptions that name registers inside
the block are left out on both sides. The model must give every data port's
worst setup and hold slack within 0.05 ns of the netlist. On the views of
r16 the largest difference was 0.029 ns at the slow corner, 0.019 ns at the
typical and 0.010 ns at the fast one (each a hold slack at ``reg_req``),
over 590 slacks per corner.

The reset inputs are the exception. They are timed only by the crossing's
maximum delay of 9.0 ns from the pin, which ignores clock latency, and the
models' recovery arcs cannot carry it. The models give the resets up to
3.7 ns more slack than the netlist, so the chip must time the reset paths
into the block with the netlist and ``xpic_func.sdc``, or hold them to the
netlist's figures below (setup slack in ns under the maximum delay, from
``make model-check``, run r16).

.. list-table::
   :header-rows: 1

   * - reset
     - slow, model
     - slow, netlist
     - fast, model
     - fast, netlist
   * - ``core_rst_n``
     - 10.603
     - 6.944
     - 9.569
     - 8.278
   * - ``reg_rst_n``
     - 10.707
     - 7.625
     - 9.581
     - 8.508
   * - ``rxh_rst_n``
     - 10.174
     - 7.482
     - 9.410
     - 8.451
   * - ``rxv_rst_n``
     - 10.239
     - 7.791
     - 9.435
     - 8.549

Open items
----------

Every limit of the specification is met on the routed layout of run r16,
with spares and decap, core clock insertion at 3.71 ns of 4.0 ns included.
The chip balances to the insertion in the table under Clocks, which it must
rebalance to when it moves from release 1.2's views (3.61 ns) to these.

The layout of run r16 is not released. Release 1.2 (commit 933d682, runs
r12 and r13) stays the released block, and these notes describe the views
that ``make final`` builds from the current RTL.
