===========================
gfast_fec integration notes
===========================

gfast_fec is the upstream FEC decoder of the four-line DPU chip: one flat hard
block on IHP SG13G2 with eight SRAMs, clocked at 105.984 MHz, which decodes
the four lines' upstream Reed-Solomon streams and tracks their
retransmissions. These notes are for the chip team that places it. They
describe the release database of run signoff-11, one ``make signoff`` of the
RTL of 98f982e from an empty build folder with flow run route-15. It ended
SIGNOFF PASS with 29 checks passed, with +0.1221 ns of setup slack at slow
and +0.0266 ns of hold slack at fast, and the same run built and checked
the hand-off views. Every figure below comes from that run and names it.
The ports, outline, pin positions, reserved tracks and supply straps are
those of the previous release database (run signoff-10), so a chip
floorplan made for that one still fits. The current RTL (3357aef) changes
the decoder lanes' scheduling and keeps the ports. Its layout is signed off
(run signoff-12, SIGNOFF PASS, flow run route-17), but these notes have not
yet been renewed from that database, so they stay with release 1.1's.

The rules check passes rules a, b and c on this database: 100.000% of the
clock trunk length (1,152 trunk nets) lies on Metal4 and Metal5, and no
shape stands on a reserved Metal5 track (rules check, run signoff-11).

Two requirements are still open for this database (gfast_fec
specification, Open items). At four lines of 400 Mb/s with D = 13 to 16 no
good DTU can wait behind a gap. On the RTL of this database, four lines
whose DTUs end together at D = 15, or held to exactly 400 Mb/s at D = 15
and 16, have good DTUs refused for room with WAIT = 0: 16 of 28 with the
DTUs ending together at R = 16 and the errors at random places, 12 to 22 of
28 at D = 15 and 10 to 20 of 24 at D = 16 at exactly 400 Mb/s, and none
with errors in 30% of the codewords at D = 16 (the bench of 3357aef run
on the RTL of 98f982e). The current RTL refuses none in
these cases, and at D = 14 leaves room for one DTU behind a gap.
These open items are why the sign-off command's release
mode (``signoff run --release``) was not run. The views below are rebuilt
whenever the database changes.


Hand-off views
==============

``make handoff`` builds every view from the final database
(``build/flow/final.odb``) and from the sign-off run that judged it
(``build/signoff/gfast_fec``), and ``make signoff`` runs it as its last step.
Nothing in ``build/handoff`` is committed. The target stops with a message
when an input is missing, when the sign-off report names another database or
GDS than the one in the flow folder, or when a check of a view fails. The
rules check alone may report a broken rule, and its report goes to the chip
as it is.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File in ``build/handoff``
     - Content
   * - ``gfast_fec.gds``
     - The routed block merged with the kit's standard cell and SRAM
       layouts, streamed by the flow and judged by DRC and LVS in the
       sign-off run. The kit's SRAM layouts hold their bit-cell array cells
       empty (the ``RM_IHPSG13_*P_BITKIT_16x2_*`` cells), and so does this GDS.
   * - ``gfast_fec.lef``
     - Abstract: the pins, and obstructions on Metal1 to Metal5 and TopMetal1
       that leave every reserved Metal5 track open. ``abstract_check.rpt`` is
       its check.
   * - ``netlist/gfast_fec.v``
     - The final Verilog without fill cells (the kit needs no taps).
   * - ``netlist/gfast_fec_lvs.v``
     - The sign-off run's export of the database that LVS compared, with
       ``VDD`` and ``VSS`` connections and without fill.
   * - ``sdc/gfast_fec_{func,shift}_CORNER.sdc``
     - Stand-alone constraints of each mode at each corner.
   * - ``lib/gfast_fec_CORNER.lib``
     - Timing model at slow, typical and fast, with ``liberty_check_CORNER.rpt``.
   * - ``spef/gfast_fec_{slow_1p08V_125C,fast_1p32V_m40C}.spef``
     - Parasitics as sign-off extracted them: the kit's nominal extraction
       rules with capacitance times 1.12 at slow and times 0.88 at fast.
   * - ``rules/``
     - ``check_manufacturing.py``, the two flow settings files it reads,
       and its report on the final database.
   * - ``SHA256SUMS``
     - Checksums of the views.

The abstract is written by ``scripts/handoff_abstract.py`` and checked by
``scripts/check_abstract.py``, which fails when an obstruction or pin comes
within Metal5 spacing of a reserved track, when anything is on TopMetal2, or
when any metal of the GDS on Metal1 to Metal5 or TopMetal1 lies outside the
abstract's obstructions and pins. ``make abstract-check-selftest`` shows it
rejecting a bad abstract kept in ``tests/cases/abstract_bad.lef``. On the
abstract of run signoff-11 the check passes: 234 pins for 234 ports, 1,174
reserved tracks open, none of the 1,175 Metal5 strips within spacing of a
track, and no metal of the GDS outside the abstract.


Outline and layers
==================

The die is 3,159.36 x 1,973.16 um with its origin at the lower left corner,
long east-west. The core is 3,139.20 x 1,950.48 um and starts at
(10.08, 11.34) um, so the margins are 10.08 um at the west and east edges and
11.34 um at the south and north edges (run signoff-11). The block uses
Metal1 to Metal5 for signals and its grid, and TopMetal1 for its supply
straps and pins. It draws nothing on TopMetal2, which belongs to the chip.
Mirroring the block moves its reserved tracks, as given below.

Over the block, Metal1 to Metal4 and TopMetal1 are obstructed everywhere but
at the pins, so the chip can cross the block only on the reserved Metal5
tracks. Metal1 to Metal4 are cut exactly to the signal pins at the edges, and
TopMetal1 is cut around each supply strap by the layer's spacing (1.64 um),
because the chip reaches the straps from TopMetal2.


Reserved Metal5 tracks
======================

Every fourth Metal5 track across the block stays empty for the chip's AFE
control and vectoring buses. In block coordinates (R0) the tracks are the
horizontal lines

.. math::

   y_k = 11.34 + 1.68\,k \ \mathrm{um}, \qquad k = -6 \ldots 1167,

which is 1,174 tracks from y = 1.26 um to y = 1,971.90 um (run signoff-11), each
running the full width of the block. The pitch is four Metal5 routing pitches
(0.42 um), and the origin is the core's lower edge, so every reserved track
lies on the kit's Metal5 track grid counted from the block origin (y = 0.42 n
with n = 3, 7, 11 and so on). Each track takes a minimum-width wire of
0.20 um. The die height is 1,174.5 track pitches, so mirrored (MX) the tracks
fall on the same lines, y = 1.26 + 1.68 k from the block's lower edge.

The chip's track plan matches when the block origin sits on the chip's
Metal5 grid and one of the y\ :sub:`k` falls on a reserved track of the chip.
For example, with the chip's reserved tracks at 0.84 + 1.68 j um, an R0
block may be placed at y = 201.18 um, where its track k = 0 falls on
j = 126.

In the abstract, Metal5 is obstructed by 1,175 strips between and beside the
tracks (run signoff-11). Each strip ends 0.21 um (the minimum Metal5 spacing)
from the edge of the track's wire and carries ``DESIGNRULEWIDTH 0.2``, so a
router applies the minimum spacing to it and a minimum-width wire on the track
is legal. The block's own Metal5 shapes keep that spacing, and its 1.0 um
straps keep the wide-wire spacing of 0.24 um. The rules check finds none of
the 66,698 Metal5 shapes of the final database within spacing of a track, the
19,497 shapes of the power grid among them (rule c, run signoff-11). A wider
wire does not fit on a reserved track. Note that a router that merges a
macro's obstructions of one layer into their bounding box, as OpenROAD's
global router does, sees no free Metal5 across the block at all. Buses on
these tracks are therefore best drawn as fixed wires on the track centre
lines.


Pins
====

Signal pins are 0.20 x 1.00 um shapes at the die edge: the APB, clock,
reset and scan pins on Metal2 along the north edge, the input stream on
Metal3 along the west edge and the AXI4-Stream and acknowledgment pins on
Metal3 along the east edge. Budgets are in ``func`` against the mean
register clock arrival, as input or output delay outside the block, with
every input driven by ``sg13g2_buf_4`` and 20 fF on every output. In
``shift`` every port gets 25% of the 40 ns period. ``penable`` and
``pprot`` are not read. Chains 0 to 6 of ``scan_in`` and ``scan_out`` run
on ``clk`` (2.359 ns) and chain 7 on ``pclk`` (5 ns).

The table is generated by ``scripts/pin_table.py`` from the abstract of run
signoff-11 and from ``constraints/func.sdc``. The positions are the pin
centres along their edge, in block coordinates.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 10 20 12 18

   * - Port
     - Dir
     - Edge
     - Layer
     - Centre along the edge (um)
     - Clock
     - Budget
   * - ``paddr[11:0]``
     - in
     - north
     - Metal2
     - 1464.96 to 1551.36
     - ``pclk``
     - 9 ns
   * - ``psel``
     - in
     - north
     - Metal2
     - 1559.04
     - ``pclk``
     - 9 ns
   * - ``penable``
     - in
     - north
     - Metal2
     - 1567.20
     - ``pclk``
     - 9 ns
   * - ``pwrite``
     - in
     - north
     - Metal2
     - 1574.88
     - ``pclk``
     - 9 ns
   * - ``pwdata[31:0]``
     - in
     - north
     - Metal2
     - 1582.56 to 1825.92
     - ``pclk``
     - 9 ns
   * - ``pstrb[3:0]``
     - in
     - north
     - Metal2
     - 1833.60 to 1857.12
     - ``pclk``
     - 9 ns
   * - ``pprot[2:0]``
     - in
     - north
     - Metal2
     - 1865.28 to 1881.12
     - ``pclk``
     - 9 ns
   * - ``clk``
     - in
     - north
     - Metal2
     - 1888.80
     - clock
     - 
   * - ``rst_n``
     - in
     - north
     - Metal2
     - 1896.48
     - ``clk``
     - 2.359 ns
   * - ``pclk``
     - in
     - north
     - Metal2
     - 1904.64
     - clock
     - 
   * - ``presetn``
     - in
     - north
     - Metal2
     - 1912.32
     - ``pclk``
     - 5 ns
   * - ``scan_en``
     - in
     - north
     - Metal2
     - 1920.00
     - ``clk``
     - 2.359 ns
   * - ``test_mode``
     - in
     - north
     - Metal2
     - 1928.16
     - ``clk``
     - 2.359 ns
   * - ``scan_in[7:0]``
     - in
     - north
     - Metal2
     - 1935.84 to 1990.56
     - ``clk``, ``pclk``
     - 2.359 ns / 5 ns
   * - ``scan_out[7:0]``
     - out
     - north
     - Metal2
     - 1998.72 to 2053.44
     - ``clk``, ``pclk``
     - 2.359 ns / 5 ns
   * - ``prdata[31:0]``
     - out
     - north
     - Metal2
     - 2061.60 to 2304.48
     - ``pclk``
     - 9 ns
   * - ``pready``
     - out
     - north
     - Metal2
     - 2312.64
     - ``pclk``
     - 9 ns
   * - ``pslverr``
     - out
     - north
     - Metal2
     - 2320.32
     - ``pclk``
     - 9 ns
   * - ``fin_data[15:0]``
     - in
     - west
     - Metal3
     - 462.84 to 1247.40
     - ``clk``
     - 3.8 ns
   * - ``fin_valid[1:0]``
     - in
     - west
     - Metal3
     - 1299.90 to 1351.98
     - ``clk``
     - 3.8 ns
   * - ``fin_line[1:0]``
     - in
     - west
     - Metal3
     - 1404.48 to 1456.56
     - ``clk``
     - 3.8 ns
   * - ``fin_start``
     - in
     - west
     - Metal3
     - 1509.06
     - ``clk``
     - 3.8 ns
   * - ``m_axis_tdata[31:0]``
     - out
     - east
     - Metal3
     - 441.84 to 779.10
     - ``clk``
     - 4.7 ns
   * - ``m_axis_tkeep[3:0]``
     - out
     - east
     - Metal3
     - 790.02 to 822.78
     - ``clk``
     - 4.7 ns
   * - ``m_axis_tlast``
     - out
     - east
     - Metal3
     - 833.70
     - ``clk``
     - 4.7 ns
   * - ``m_axis_tready``
     - in
     - east
     - Metal3
     - 844.62
     - ``clk``
     - 4.7 ns
   * - ``m_axis_tuser[1:0]``
     - out
     - east
     - Metal3
     - 855.12 to 866.04
     - ``clk``
     - 4.7 ns
   * - ``m_axis_tvalid``
     - out
     - east
     - Metal3
     - 876.96
     - ``clk``
     - 4.7 ns
   * - ``ack_valid[3:0]``
     - out
     - east
     - Metal3
     - 887.88 to 920.64
     - ``clk``
     - 4.7 ns
   * - ``ack_good[3:0]``
     - out
     - east
     - Metal3
     - 931.56 to 963.90
     - ``clk``
     - 4.7 ns
   * - ``ack_sid_valid[3:0]``
     - out
     - east
     - Metal3
     - 974.82 to 1007.58
     - ``clk``
     - 4.7 ns
   * - ``ack_sid[47:0]``
     - out
     - east
     - Metal3
     - 1018.50 to 1529.64
     - ``clk``
     - 4.7 ns

The supply pins are the TopMetal1 straps described under Power.


Clocks
======

``clk`` is the core clock, 105.984 MHz (9.435 ns), half the AFE's
211.968 MHz sample clock. ``pclk`` is the APB clock, 50 MHz, asynchronous to
``clk``. The block synchronizes every crossing between them itself, so the
chip needs no phase relation and no balancing between the two. In ``shift``
both run at 25 MHz from the tester, again with no phase relation needed.

The chip's clock tree ends at the block's clock pins. Behind them, the
block's own tree adds the insertion delays below, the propagated arrival of
the rising edge at the registers, taken midway between early and late (run
signoff-11, sign-off's SPEF). The chip balances its own sinks against these.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Mean register arrival
     - slow
     - typical
     - fast
   * - ``clk``
     - 3.382 ns
     - 2.122 ns
     - 1.430 ns
   * - ``pclk``
     - 0.913 ns
     - 0.572 ns
     - 0.382 ns

Skew over the ``clk`` registers is 0.585 ns at slow and 0.238 ns at fast,
and the ``clk`` registers at the ports stay within 0.336 ns of the mean at
slow, the ``pclk`` ones within 0.026 ns (run signoff-11). The clock pins load
the chip's driver with 219 fF (``clk``) and 136 fF (``pclk``), as the slow
model of run signoff-11 gives them.


Constraints and timing model
============================

Each SDC in ``sdc/`` stands alone. It is the project's ``constraints/func.sdc``
or ``shift.sdc`` with the mean register clock arrival written in as a
number, taken from the sign-off run and named in the file's header, so that
nothing is sourced from the sign-off install. An input budget B becomes an
input delay of B plus the arrival and an output budget B an output delay of B
less the arrival, both against the ideal clock edge at the pin. The sign-off
run counts the same budgets from a register's clock pin, whose late
arrival carries the 5% OCV derate. At slow, with a mean ``clk`` arrival of
3.382 ns, the numbers therefore time inputs 0.17 ns more optimistically and
outputs 0.17 ns more pessimistically than sign-off does (run signoff-11,
``m_axis_tready`` and ``ack_valid[0]``).

The Liberty models are written by ``write_timing_model`` from the final
database with sign-off's SPEF, one session per corner, under the
functional SDC without driving cells. A driving cell on a clock port would
enter every arc of the model. The model carries no OCV derate of its own.
The chip's 5% derate then applies to its clock-to-output arcs, but not to
its setup and hold arcs, which hold the block's internal paths and clock
tree at nominal delay.

``scripts/check_liberty.py`` places the model alone in a wrapper netlist and
times its ports in sta under the same SDC, with propagated clocks and the
SDC's 5% derates. It compares them with the block's own timing of the same
ports, on its netlist with sign-off's SPEF under the same SDC, from the
session that wrote the model. The worst slacks at slow, in ns (hand-off of
run signoff-11), as ``scripts/liberty_table.py`` generates the table from the
check's report:

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 14 16

   * - Ports
     - Budget
     - Check
     - Block
     - Model
     - Model less block
   * - ``fin_*`` in
     - 3.8 ns
     - setup
     - 3.803
     - 3.939
     - 0.136
   * - ``fin_*`` in
     -
     - hold
     - 0.464
     - 0.702
     - 0.238
   * - ``m_axis_tready`` in
     - 4.7 ns
     - setup
     - 0.343
     - 0.626
     - 0.283
   * - ``m_axis_tready`` in
     -
     - hold
     - 0.742
     - 0.978
     - 0.236
   * - ``m_axis_*``, ``ack_*`` out
     - 4.7 ns
     - setup
     - 2.416
     - 2.478
     - 0.062
   * - ``m_axis_*``, ``ack_*`` out
     -
     - hold
     - 0.568
     - 0.511
     - -0.057
   * - APB in
     - 9.0 ns
     - setup
     - 6.409
     - 6.596
     - 0.187
   * - APB in
     -
     - hold
     - 0.488
     - 0.587
     - 0.099
   * - APB out
     - 9.0 ns
     - setup
     - 9.153
     - 9.213
     - 0.060
   * - APB out
     -
     - hold
     - 0.733
     - 0.678
     - -0.055

Every budget is met both in the block's own timing and through the model, at
slow, typical and fast. The model is at most 0.28 ns more optimistic than
the block at slow, 0.20 ns at typical and 0.14 ns at fast (run signoff-11).
The check allows 10% of the clock period and fails beyond it. So the chip
should hold the block to the port budgets above, and count the model's slack
at the block's inputs as up to 0.28 ns optimistic at slow.

The narrowest budget is ``m_axis_tready``, which sign-off itself times at
0.173 ns of setup slack at slow (run signoff-11).

The resets are not compared. Their worst paths are the crossing bounds
(``set_max_delay -ignore_clock_latency``) into the other domain's reset
synchronizer, which leave the clock latency out, while the model's arcs hold
it. Through the model, ``rst_n`` shows 2.769 ns at slow against 2.002 ns in
the block (run signoff-11).


Power
=====

The block's supply pins are its TopMetal1 straps, 4.0 um wide and running from
y = 11.12 to y = 1,962.04 um: 41 ``VDD`` straps at x = 67.88 + 75.6 k um and
42 ``VSS`` straps at x = 30.08 + 75.6 k um (strap centres, run signoff-11). The
chip's grid lands on them from TopMetal2 with TopVia2, and every strap must be
connected, because the block's static drop was computed with every strap fed.
Below TopMetal1 the block has its own Metal5 straps between the reserved
tracks, Metal2 stripes under each TopMetal1 strap and Metal1 rails (gfast_fec
specification, Clock tree and manufacturability rules).

On the workload run (``test=workload``, four lines at 400 Mb/s, 1,600.9 Mb/s
coded) the block takes an estimated 103.3 mW at typical, 1.20 V and 25 C,
in ``func``: 81.8 mW internal, 21.5 mW switching and 0.03 mW leakage, of
which the clock tree is 35.3 mW and the SRAMs 2.8 mW (run signoff-11). That
is an average of 86 mA on each rail.

The block's own static drop at that power, fed at its TopMetal1 pins, is
2.61 mV (0.22%) on ``VDD`` and 2.40 mV (0.20%) on ``VSS`` (run signoff-11).
Of the chip's 3% (36 mV) per rail, the block uses 7.3% on ``VDD`` and 6.7%
on ``VSS``, which leaves 33.4 mV and 33.6 mV for the chip's grid down to the
straps. Every grid segment stays within the DC current limits of the kit's
LEF, and the most loaded one, a Metal1 rail of ``VDD``, carries 21.5% of its
limit (current density check, run signoff-11).


Scan
====

Both domains have full scan with muxed-D flops, in eight chains from
``scan_in[i]`` to ``scan_out[i]``. The lengths are those stitched in the
database of run signoff-11.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20

   * - Chain
     - Clock
     - Flops
   * - 0 to 5
     - ``clk``
     - 2,175
   * - 6
     - ``clk``
     - 2,176
   * - 7
     - ``pclk``
     - 86

For shift, ``test_mode`` and ``scan_en`` are held high and both clocks run
at 25 MHz, so a load takes 2,176 cycles. ``test_mode`` opens every clock
gate and passes ``rst_n`` and ``presetn`` straight to the flops, so both
must be held high while shifting. In normal operation ``test_mode`` and
``scan_en`` are held low. Chains never change clock, so no lock-up latches
are needed, and no chain ends on a synchronizer's first stage. A scan shift
simulation of a pattern through every chain of the final netlist passes
(run signoff-11). The constraints have the two modes ``func`` and ``shift``,
so capture (``scan_en`` low with ``test_mode`` high) is not timed as a mode
of its own.


Estimates
=========

These figures rest on an abstract, or on a typical corner alone, and are
estimates:

* Power and static drop are at the typical corner only, and without
  glitches, because the activity comes from a run without cell delays.
* The SRAMs' power (2.8 mW) comes from the kit's Liberty tables, and the
  drop analysis sees each SRAM only at its supply pins, not its inner grid.
* Port timing through the Liberty model is nominal inside the block, as
  above.

DRC and LVS treat the SRAMs as black boxes, so their insides were not
checked here.


Resets and start-up
===================

Both resets are active low, asserted asynchronously and released
synchronously inside the block, and each is also synchronized into the
other domain. The clocks must run while a reset is released. ``rst_n``
must stay low for at least 4 ``pclk`` cycles (80 ns). A reset of one domain
alone does the following (gfast_fec specification, Reset of one domain):

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Core domain (``clk``)
     - APB domain (``pclk``)
   * - ``rst_n`` alone
     - Every line is disabled, every register returns to its reset value,
       and every DTU in the block is discarded without acknowledgment. A
       packet in progress is cut off without ``m_axis_tlast``. ``ack_valid``
       and ``m_axis_tvalid`` stay low until the lines are enabled again.
     - The bridge keeps running. An access in flight ends with ``pslverr``
       once the bridge sees the core in reset. Accesses are refused for 10
       to 11 ``pclk`` edges after the release (below).
   * - ``presetn`` alone
     - Traffic and registers are unaffected. A request that the core took
       before it saw the APB reset is carried out exactly once, and any
       other is not.
     - The bridge is cleared. Accesses are refused for 10 to 11 ``pclk``
       edges after the release (below).

Since each reset alone leaves the block in a defined state, the two may be
asserted and released in either order. An access whose setup cycle ends at
one of the first 10 ``pclk`` edges after ``presetn`` or ``rst_n`` rises is
refused. From the 12th edge on it is carried out, and at the 11th either can
happen. A refused access ends with ``pslverr`` and no effect in the first
cycle of its access phase, or at the 4th ``pclk`` edge after ``presetn``
rises if that is later. Software may also repeat a read of ID (0x000) until
it ends without ``pslverr``.

Programming at start-up and after a retrain
===========================================

All per-line registers are written while the line is disabled and idle, and
the enable bit is set last. At start-up, after the first access succeeds:

1. Write CODE (N, R, D) and DTU_PERIOD for each line from its training
   result, then read PAYLOAD, whose PAGES field gives the pool pages of one
   DTU, ceil(P/256).
2. Write DINT_DELAY. The reset value, 34,314 cycles, is safe for any legal
   traffic at the standard configuration (four lines at 400 Mb/s, D = 16,
   N = 255, R = 16), with an acknowledgment 34,864 cycles (329.0 us) after a
   DTU's last byte. Any other mix needs the value from the cycle model,
   ``python3 -m model.report``, for that configuration. Steady-traffic
   values (15,378 at the standard configuration, 2,491 for four D = 1 lines)
   are safe only where the sender is known to spread every DTU over its
   period. A D = 1 line at 400 Mb/s fits its eight tags only with the steady
   value, because the tag contract needs
   7 DTU_PERIOD + ceil(D N/2) - 1 > DINT_DELAY + 2N + 40.
3. Write BUF (WAIT) by the capacity rule of the specification (Reorder pool
   and capacity): the sum over the lines of WAIT x PAGES plus the steady need
   S of the configuration must not exceed 64 pages. For the RTL of this
   database (98f982e), S = 4 PAGES + 10 held at every point of the cycle
   model, S is 60 pages at the standard configuration, so WAIT stays 0 on
   every line and a good DTU ahead of a gap is acknowledged bad (NOROOM),
   and four lines at D = 8, N = 255, R = 16 need S = 36 pages, so one of
   them may hold three DTUs of 8 pages behind a gap (WAIT = 3). The
   specification's table now gives the current RTL's figures, which are
   smaller at several depths and do not apply to this database.
4. Write START_SID with the SID of the far end's first DTU, and GIVEUP with
   the number of cycles after which a gap is given up (about the far end's
   retransmission round trip, 0 for never).
5. Set the line's bit in LINE_EN. The enable is refused with ``pslverr`` and
   CFG_ERR set when the code is invalid (N < 32, R < 2 or R > 16, D < 1 or
   D > 16).

For a retrain, clear the line's enable bit, then poll STATUS until the line's
busy bit falls. The line is busy while it has an incomplete DTU, a DTU that
awaits its decision or its acknowledgment, a tag that still owes codeword
reports, or a slot in use, so a cleared line becomes idle about one
acknowledgment latency after its last DTU. Waiting DTUs are released in SID
order once nothing is pending, and EXP_SID moves past each with the skipped
SIDs counted in LOST. Then write the new configuration as at start-up,
including START_SID, which the enable loads into EXP_SID. To resume a link
that kept its SID sequence, copy EXP_SID into START_SID before the enable.
Setting the enable bit while the line is still busy resumes intake with the
old configuration and EXP_SID, and stops the release of waiting DTUs.

The stream receiver on ``m_axis_*`` must be reset with ``rst_n``, because a
core reset cuts a packet in progress without ``m_axis_tlast``.
