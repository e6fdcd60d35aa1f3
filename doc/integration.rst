Integration
===========

The NIC carries two instances of ``gse``, one for each network port. The
block is hardened once as a flat ASAP7 block, and both instances use the same
views. The two instances share nothing. Each has its own clocks, resets, scan
ports, host lanes, command, ingress and egress streams, and its own keep-out
for the chip's aging and thermal monitor. The behaviour at the ports is
specified on the *Interface* page, and the floorplan and budgets behind it
are on the *Plan* page.

The views are written by ``make views`` from the routed database. The last
layout to pass the sign-off command (``SIGNOFF PASS``) is run 38 (RTL
0769d0c, flow 546bda6), and the figures on this page are its own unless
they say otherwise. The RTL of this commit adds the index ring's write queue
of three lines a macro. Its layout, run 40, misses the data slew limit on 14
pins and has not been through the sign-off command, so no views of it are
handed off yet. The block also misses its clock trunk target and is
therefore not signed off as a whole. The items still open are listed in
*Open items* at the end of this page.

Outline
-------

The block is a rectangle of 298.08 x 150.12 um (44,748 um2). Its core is
295.92 x 147.96 um, inset by 1.08 um on every side, at a 2:1 aspect ratio.
The outline was fixed when the RTL was frozen, and later repairs of the RTL
are placed into it. Pin edges, layers
and the keep-out below hold for the block in its own orientation (R0). A
mirrored or rotated instance moves them with it.

Pins
----

.. list-table:: Pins by edge (run 21 layout, RTL 1e6d1bc)
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
   * - South
     - ``host_*``, from west to east: write lanes, index lane, read lanes 0
       to 3, each lane's request and response together, and
       ``host_active``
     - 1,482
     - M5
   * - West
     - ``cmd_*``, ``ing_*``
     - 448
     - M4
   * - East
     - ``egr_*``
     - 260
     - M4
   * - North
     - ``core_clk``, ``port_clk``, ``core_rst_n``, ``port_rst_n``,
       ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 38
     - M5

The floorplan script may also put south pins on M7, and west or east pins on
M6, where an edge runs short of tracks. In the run 21 layout no edge needed
that. Signals route inside the block on M1 to M7, and M8 and M9 carry only
the block's power mesh. The LEF abstract blocks M1 to M9 over the whole
outline, except M1 to M7 over the keep-out, so you route no top-level signal
over the block.

Keep-out
--------

A 20 x 20 um square at the north-east corner of the core is kept free for the
chip's aging and thermal monitor. Together with the core's inset, the open
area runs from (277.00, 129.04) um to the north-east corner of the die at
(298.08, 150.12) um, in block coordinates. The block puts no cell, macro,
pin or wire on M1 to M7 there, and no north or east pin lies within 20 um of
the corner. Its LEF leaves M1 to M7 unblocked over that area.

You place the monitor in the square as a fixed instance, and route its
signals and supply on M1 to M7 into the square from the north or the east.
The block's M8 and M9 power mesh passes over the square, and one VSS bump
landing point lies above it. Both instances carry the keep-out, because the
block is hardened once.

Power
-----

The block has one supply, ``VDD`` at 0.70 V typical, and ground ``VSS``.
Both are pins of the LEF abstract on the block's M9 straps (2 um wide, each
rail on a 6 um pitch), where the chip's bumps land. The block's IR analysis assumes
one bump of each rail at every point of a 50 um lattice, the two rails
staggered by 25 um, with 16 um pads. In block coordinates the lattice starts
at (12.5, 12.5) um for VDD and at (37.5, 37.5) um for VSS, which puts 18
bumps of each rail on one instance. If the chip's bump map lands elsewhere,
the block's drop must be analysed again.

The specification's limit on static drop is 2% of each rail (14 mV at
0.70 V), and it is shared between the levels because their drops add. The
block holds its own drop, from the M9 landing points down to the cells,
within that 2%. The sign-off run of run 38 measures 1.07% on VDD and
1.26% on VSS at 81.7 mW with the bench workload's activity
(``runs/signoff_run38.txt``), and ``make report-ir`` on the same layout
1.03% and 1.11% at 81.4 mW (``runs/routed_ir.txt``). These figures are
estimates, since they include the macro power. The package, the bumps and the
chip's grid above M9 must fit in what the chip's own budget leaves after the
block's share.

.. list-table:: Power figures used by the block (estimates)
   :header-rows: 1

   * - Item
     - Figure
   * - ``fakeram7_64x256``, 2 instances
     - 2 mW each
   * - ``fakeregfile_128x64`` and ``fakeregfile_64x64``, 9 instances
     - 1.5 mW each
   * - Macros in all
     - 17.5 mW
   * - Whole block, run 38, sign-off run (``make report-ir``)
     - 81.7 mW (81.4 mW)

The macro figures are the specification's and replace what the fakeram
Liberty files give.

Clocks and resets
-----------------

``core_clk`` (1.1 GHz) and ``port_clk`` (1.2 GHz) are asynchronous. The block
assumes no frequency or phase relation between them, so you can drive
``port_clk`` from the network port's clock and ``core_clk`` from the NIC's
core clock. Each instance's clocks are its own. Both clocks must run whenever
either reset is asserted. Outside reset ``port_clk`` may stop or run slower,
and egress then waits.

``core_rst_n`` and ``port_rst_n`` are active low and asynchronous at the
ports. Each passes through a four-stage synchronizer in its own domain, for
assertion and for release. Counting from the first rising edge at which a
domain's clock reads its reset port low (edge 1), every ready of that domain
and ``host_active`` are low after edge 3, so no transfer is accepted at edge
4 or later, and every register of the domain is reset at edge 5. The other
domain sees the reset three to four of its own cycles later. On release the
domain leaves reset at the fourth rising edge after the port reads high.

Hold each reset low for at least 16 cycles of ``core_clk`` and 16 cycles of
``port_clk``, whichever is longer. The resets are independent, and either
may be asserted alone. At power-up, start both clocks and then assert both
resets together.

.. list-table:: What a reset alone does at the ports
   :header-rows: 1

   * - Reset
     - Core side (host lanes, command and ingress streams)
     - Egress stream
   * - ``core_rst_n``
     - ``cmd_ready``, ``ing_ready`` and ``host_active`` fall. Every
       descriptor, group and credit is discarded without a completion. The
       ingress packet in progress is discarded, with every beat up to the
       next ``ing_first``. While ``host_active`` is low the host drops the
       responses it owes this instance and returns no credit.
     - A packet whose header is on ``egr_valid``, or has been accepted, is
       finished to its length with ``egr_last``, and with ``egr_error`` if
       any of its beats is zeroed. Up to three beats already fetched keep
       their data, and every later beat is zero. Every other packet is
       dropped, and egress stays idle until the core side is out
       of reset.
   * - ``port_rst_n``
     - The open packet's remaining beats are dropped. Every gather descriptor
       with a packet in the crossing or open in the packer completes with
       ``PORT_RESET`` once its last element is read. Descriptors whose
       packets all open after the reset complete with ``OK``.
     - ``egr_valid`` is low, and the crossing FIFO and header queue are
       emptied.

Both resets together act as a core reset on the core side and a port reset
on the egress side. The *Interface* page, section *Resets with traffic in
flight*, gives the full rules.

Scan
----

Each instance has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
with ``scan_en`` and ``scan_mode``. Chains 0 to 14 are clocked by
``core_clk`` and chain 15 by ``port_clk``.

.. list-table:: Scan chains (run 21 netlist, RTL 1e6d1bc)
   :header-rows: 1

   * - Chains
     - Clock
     - Length (flops)
   * - 0 to 2
     - ``core_clk``
     - 1,349
   * - 3 to 14
     - ``core_clk``
     - 1,350
   * - 15
     - ``port_clk``
     - 1,013

Shift runs at 200 MHz on both clock ports, so a full load takes 1,350 cycles
(6.75 us). ``scan_en`` selects shift and also enables every clock gate.
``scan_mode`` connects the reset ports straight to the registers' resets, so
that the tester controls reset, and it must stay high for the whole test.
Every chain inverts at each flop (SDFH cells have only QN), so the value at
``scan_out`` depends on the chain's length. The chain record
(``gse_scan_chains.txt``) comes with the netlist and gives each chain's
clock, length, first and last flop. In functional operation tie ``scan_en``
and ``scan_mode`` low. The chip's test controller can chain or multiplex the
32 chains of the two instances as it likes.

Timing views and modes
----------------------

``make views`` builds the hand-off views from the routed database and writes
them to ``build/flow/views/``, and ``make check-views`` reads each one back.
Nothing there is committed.

.. list-table:: Views
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``gse.gds``
     - Kit cells merged in. The fakeram macros are empty cells, because the
       kit has no layout for them.
   * - Abstract
     - ``gse.lef``
     - Signal pins, ``VDD`` and ``VSS`` on M9, obstructions on M1 to M7
       except over the keep-out, and on M8 and M9 over the whole outline
   * - Timing
     - ``gse_MODE_CORNER.lib``
     - ``func`` and ``func_bol`` at SS, TT and FF, each written in a session
       with only that corner loaded
   * - Netlist
     - ``gse.v``, ``gse_scan_chains.txt``
     - Final netlist with fillers and taps, and the scan chain record
   * - Parasitics
     - ``gse_CORNER.spef``
     - SS, TT and FF. The kit has one extraction corner, so the three files
       hold the same extraction.
   * - Constraints
     - ``gse_MODE.sdc``
     - ``func``, ``func_bol``, ``shift``, ``shift_bol``, as the timer holds
       them after reading the project's SDC. They read no other file.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Use
     - Late derate, cells and macros
   * - ``func``
     - Functional, end of life (the sign-off grade)
     - 1.134 and 1.188
   * - ``func_bol``
     - Functional, beginning of life
     - 1.05 and 1.10
   * - ``shift``
     - Scan shift at 200 MHz, end of life
     - 1.134 and 1.188
   * - ``shift_bol``
     - Scan shift at 200 MHz, beginning of life
     - 1.05 and 1.10

Use the SS views for setup and the FF views for hold, in both ``func`` and
``func_bol``, so that hold is checked with and without the aging derate. The
Liberty views leave out the driving cell that the block's own constraints
put on each input, because your netlist drives the port. Their arcs count the
block's clock tree from the clock port, so the top's tree must allow for the
clock-to-output and setup figures that the views give.

The block's constraints assume an external delay of 360 ps on the south edge
and 450 ps on the west edge, both of ``core_clk``, and 400 ps of ``port_clk``
on the east edge, with every input driven by ``BUFx4_ASAP7_75t_R`` and every
output loading 4 fF. The external delays count from the mean clock arrival
at the block's registers. In the written SDC each budget refers to the clock
pin of one register near that mean at all three corners (``-reference_pin``).
The top level must meet those figures on its side of each port. Every data
output of the block is driven from a register, and every data input reaches
a register through little logic.

Estimates
---------

The 11 SRAM macros are modelled by the kit's abstract fakeram views, which
have a single typical timing view, no layout and no power model of their
own. Every figure that rests on them is an estimate:

* the macro timing inside the Liberty views, and every path into or out of
  a macro, such as the hold path into the reorder banks' write enable;
* the macro area (5,453 um2) and the outline sized from it;
* the macro power of 17.5 mW, and the block's power and IR drop that
  include it.

Open items
----------

Run 38 (RTL 0769d0c, flow 546bda6) passes the sign-off command: its run
gave ``SIGNOFF PASS`` with 28 checks passing and six not applicable
(``runs/signoff_run38.txt``). The project's own checks and reports pass on
it but for the trunk share. The RTL of this commit (commit 2e61617: the
write queue of six lines a macro and the joined index window of six lines)
passes the sign-off command's function groups. It has no routed layout:
run 42 is recorded in ``runs/routing.rst``.

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - Every check of the sign-off command
     - Run 38: pass (``SIGNOFF PASS``). Not run on this RTL.
   * - Layout of the RTL of this commit
     - Open: no routed layout. Run 42's first global route stopped with
       routing congestion after hold pads on 12,003 pins
       (``runs/routing.rst``, *Run 42*). The previous RTL's layouts (runs
       40 and 41) left 14 pins over the 100 ps data slew limit after the
       routed ECO, up to 116.2 ps.
   * - Slack
     - Run 38: setup and hold met in every mode and corner on the
       extraction (setup +3.5 ps at SS ``func``, hold +2.7 ps at FF
       ``func``), by ``make report-timing``.
   * - Slew (``electrical``)
     - Run 38: no pin over 100 ps; the sign-off command's electrical check
       passes every item.
   * - Clock slew and skew (project's clock check)
     - Run 38, every mode and corner: slew 54.2 ps on ``core_clk`` and
       45.4 ps on ``port_clk`` at SS (limit 60); skew 61.5 and 18.0 ps
       (limit 80).
   * - Clock trunk layers (project's clock check)
     - Open: 91.8% of the trunk wire on M6 and M7 in run 38 (limit 95%). The flow moves registers off trunk nets in the
       tree stage, keeps the trunk rule on M6 and M7 only, and raises every
       trunk guide to M6 and M7 before the detailed route. The rest is the
       climb from each tree buffer's pin to the trunk, about 0.5 um of M2
       to M5 wire a pin (``runs/routing.rst``, *Run 25*).
   * - Hold margin for flat timing at the top
     - Run 38 holds +2.7 ps at FF in ``func`` and +2.2 ps in ``shift``, and
       +7.6 ps in ``func_bol`` and ``shift_bol``, on its extraction, with
       the worst paths at input ports of the south edge. A top that times
       the block flat should expect up to about 5 ps less hold at the
       block's registers (*closing traps of the sign-off command*, asap7 at
       size), which is more than this margin in ``func`` and ``shift``.
   * - Block size
     - 166,315 placed cells (runs 37 and 38) against the 50,000 of the
       specification's estimate; the plan's corrected size is about 155,000
       placed (*Plan*, *Size and outline at RTL freeze*). The repairs since
       RTL freeze start at 55.2% utilization of the fixed outline.
