Routing
=======

These runs took the block from the clock tree to a routed database. Run 15
is the global route of run 14 that did not converge (``runs/clock_tree.rst``)
and the probes that found why; run 16 is the first full pass, on RTL
84b5c76 with the flow of 9dea75a.

Run 15: where the overflow was
------------------------------

Three global routes with ``-allow_congestion`` and 20 iterations, without
pin access and without the constraints (so that clock nets route as
signals), found where the overflow lay:

.. list-table::
   :header-rows: 1

   * - Database
     - Total overflow after 20 iterations
     - Where
   * - run 10 placement, no tree, no hold buffers
     - 98 (43 on M3, 23 on M5)
     - all at x 30 to 50 um, y 100 to 115 um
   * - run 14 tree and hold padding, trunk rule removed
     - 75,402 (26,795 on M6)
     - x 0 to 80 um, y 100 to 160 um
   * - run 14 tree and hold padding, trunk rule kept
     - not finished; after 20 iterations the router dropped the rule on
       congested trunk nets (GRT-0273) and started 20 more
     -

The congestion report named the nets of every overflowing global cell::

   violation type: Horizontal congestion
     srcs: net:u_idx_addr.ring_odd_data[127] net:u_idx_addr.ring_odd_data[165] ...
     comment: capacity:6 usage:8 overflow:2
     bbox = (43.8900, 106.5900) - (44.4600, 107.1600) on Layer -

Of the nets named, 383 were ``ring_even_data``, 375 ``ring_odd_data`` and 230
the hold line of the index fetch unit. The two index ring macros
(fakeram7_64x256) stood at x 1.1 to 34.3 um and 44.3 to 77.6 um, y 106.6 um to
the core's top, with their pin edges facing each other across a 10 um
channel: about 1,060 data and address pins on M4, all leaving through the
channel's mouth at y 106.6 um. On the run 14 tree the hold chains of the
macros' inputs were added there too.

Fixes, all in run 16:

- The channel between the ring macros is 30 um (``ring_channel`` in
  ``flow/setup.tcl``).
- Hold padding uses a delay cell, HB4xp67 RVT (36 ps at FF against 14 ps for
  BUFx2), for whole multiples of its delay and BUFx2 for the rest, and lays
  each chain from the driver toward the pin. On the run 14 tree this gave
  13,409 cells in place of 19,298 buffers, hold +4.1 ps.
- Global routing starts without ``pin_access``, which took 17.5 minutes in
  run 15 and is done again by the detailed router.

Run 16: first full pass
-----------------------

RTL 84b5c76 (the index fetch hold line on an enable in place of a clock
gate, which missed setup by 280.5 ps after the tree of run 14). Synthesis
gave 136,430 cells; the outline stayed at a core of 304.56 x 152.28 um and a
die of 306.72 x 154.44 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS core_clk / port_clk (ps)
     - Hold WNS (ps)
     - Cells
     - Utilization
     - Minutes
   * - placed (ideal clocks)
     - -7.5 / +9.7
     - +27.9
     - 160,688
     - 57.0%
     - 20
   * - tree built (propagated, placement parasitics)
     - -101.5 / -41.0
     - -72.7
     - 162,617
     - 57.8%
     -
   * - tree and hold padding
     - -101.4 / -41.0
     - +4.7
     - 174,752
     - 59.9%
     - 16 with the tree
   * - global route, before repair (route parasitics)
     - -209.2 / -43.9
     - -67.7
     - 174,752
     - 59.9%
     - 10

With the constraints loaded, the global router restricts the 683 trunk nets
to M6 and M7 with their double rule. With 30 congestion iterations the
first attempt of run 16 was still iterating after 30 minutes and had dropped
the rule on one net; a probe with 3 iterations ended with no overflow in 105
seconds, having dropped it on 23 nets. The flow now runs 5 iterations, and
the router then drops the rule on the congested trunk nets itself::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_6_28_0_core_clk_regs
   [INFO GRT-0096] Final congestion report:
   Total          6114858       2017664           33.00%             0 /  0 /  0

22 of the 683 trunk nets lost the double rule. The worst setup path after
global routing runs from the iterator's picked element count to the header
beat count (28 cells, 747.6 ps of cell delay); the next are the stride
offsets into the index address unit and the ingress inputs into the
unpacker, as after the tree of run 14.

After the route, the stage reads the hold misses on the routed estimate:
hold was -67.7 ps there against +4.7 ps on placement parasitics after the
padding of the tree stage, at 576 pins under the 5 ps margin. Their chains
(712 cells) were inserted on placement parasitics inside the incremental
global route, which left hold at -7.4 ps on the routed estimate; the setup
figures did not move (-209.2 ps core_clk, -43.9 ps port_clk). An earlier
attempt ran ``repair_design`` on the routed estimate first, as the stock
flow does; it made no progress in 26 minutes on one thread at 171,467 nets
and was stopped.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS core_clk / port_clk (ps)
     - Hold WNS (ps)
     - Cells
     - Utilization
     - Minutes
   * - global route and hold chains (route parasitics)
     - -209.2 / -43.9
     - -7.4
     - 175,464
     - 60.0%
     - 19

``runs/placed.png`` is the placed database of run 16, drawn by
``flow/image.tcl`` and shrunk by ``flow/shrink_image.py`` (``make place``).
The routing heat map of this global route (drawn by
``flow/congestion_png.py`` from the map that ``make congestion`` dumps) had
no global cell over capacity. Its fullest areas were the south centre under
the host lanes' pins, the mouth of the index ring channel and a patch in the
east centre. ``runs/congestion.png`` now shows run 21's global route
(*Run 21*).

Detailed routing started from this database with timing not met, so that
the first full pass exists; the setup misses are the next work.

The first detailed route, on 14 threads, was killed by the kernel at 60% of
its first iteration, after 58 minutes (17 in pin access)::

       Completing 60% with 40987 violations.
       elapsed time = 00:29:49, memory = 43743.24 (MB).
   Out of memory: Killed process 14919 (openroad.bin) total-vm:46691752kB, anon-rss:45772568kB

The machine has 47 GB and no swap; a niced CI run in a second checkout held
about 5 GB at the time. The router's memory grew with the routed share of
the block (18.6 GB at 10%, 32.5 GB at 20%, 43.7 GB at 60%), which points to the
size of the block more than to the thread count; a run on fewer threads was
not tried. A 32 GB swap file was
added to the machine and the route started again on the same database.

The second detailed route took 14 minutes for pin access and 76 minutes for
its first iteration, at up to 48.6 GB resident and 7 GB of swap::

       Completing 100% with 72473 violations.
   [INFO DRT-0199]   Number of violations = 84528.
   [INFO DRT-0195] Start 1st optimization iteration.

It was in its second iteration when the session ended, which stopped it.

The third detailed route, on the same database and 14 threads, ran the
router's first iteration alone (``GSE_ROUTE_ITERATIONS=0``), so that a routed
database exists within a session: 7 minutes of pin access and 74 of routing,
peak 47.8 GB (with under 4 GB of swap in use). The router repeats exactly at
a fixed thread count: it ended with the same 84,528 violations as the second
route. By type and layer::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    729      0    256      0     49      0     74      0
   EOL                  0   2944      0   1024      0    383      0     19      0     12      0      2
   Metal Spacing      553   4176      0   5785      0   2158      0    549      0    436      0    109
   NS Metal             0     21      0      1      0      8      0      5      0     17      0     23
   Recheck             22   6587      0   4127      0   1093      0    179      0     41      0      6
   Rect Only            0   5382      0   2319      0   3264      0   7469      0   1087      0    242
   Short                0   6588    239   2790     37    809     13    112     10    262     10     35
   eolKeepOut           0  16634      0   3646      0   1962      0    157      0     62      0     11

Half of them (47,332) are on M2, where the cells' pins are reached: the
end-of-line keep-out, shorts and spacing there come from the pin density of
175,464 cells in 46,378 um2 more than from the global route, which had no
overflow. The route has 1,169,503 um of wire (M3 463,857 um, M4 277,411 um,
M2 248,345 um) and 1,867,484 vias.

Filler placement after the route then stopped, and the route was lost with
it, since the stage wrote its database only at the end::

   [ERROR DPL-0050] No fillers found for RVTN.

The hold delay cells are RVT, and the stage offered only the LVT fillers.
The stage now writes ``routed_unfilled.odb`` straight after the router, and
fills with the fillers of all three threshold voltages; on the global route
database that placed 614,277 fillers with ``check_placement`` clean. The
fourth route (flow f8246de) ran the same single iteration: 4,723 s in all,
peak 49.0 GB resident, the same 84,528 violations, no antenna violation from
``check_antennas`` (the kit has no antenna rules) and 614,277 fillers.

Run 16: ECO, views and the project's checks
-------------------------------------------

The ECO stage (``flow/eco.tcl``, 474 s, 5.1 GB) extracted the routed wires
with the kit's rules and timed them at SS and FF in one session::

   gse: route/routed.summary: setup_wns_core_clk_ps 20.1, setup_wns_port_clk_ps 84.8, hold_wns_ps -30.0
   gse: hold round 0: 574 endpoints under 0 ps, 583 cells swapped to RVT
   gse: hold round 1: 522 endpoints under 0 ps, 315 cells swapped to RVT
   gse: hold round 2: 397 endpoints under 0 ps, 7 cells swapped to RVT
   gse: slew: 26 drivers of pins over the limit, 26 swapped to SLVT
   gse: route/final.summary: setup_wns_core_clk_ps 20.1, setup_wns_port_clk_ps 84.8, hold_wns_ps -17.8

Setup on the extracted route reads 230 ps better than on the global route
estimate (-209.2 ps). That estimate and the extraction were not compared
path by path; a route with 84,528 violations, shorts among them, is no fair
measure of wire load, so this figure is not taken as closure. It was later
found to rest on no wire load at all (*Run 16: misses traced*). The stage
summary counts the fillers in its cell count and utilization (789,741 cells,
97.2%); without them the block has 175,464 cells, as at global route.

Extraction (``flow/extract.tcl``, 163 s) gave the SPEF and the abstract LEF,
the three timing views took a session each, and KLayout streamed the GDS
(337 MB) with the fakeram cells left empty. The project's own checks on the
routed database and netlist (``make check-clocks check-final scan-sim
reset-sim``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - clock slew, 60 ps at every clock pin
     - fail in all 12 corner and mode sessions
     - core_clk worst 643.1 ps at SS (clkbuf_leaf_172_core_clk_regs/A,
       120 pins over); port_clk 256.2 ps at SS (29 pins over); at FF 615.5
       and 228.1 ps
   * - skew, 80 ps a domain
     - fail in all 12
     - core_clk 283.1 ps late at SS (insertion 439.4 to 722.5 ps);
       port_clk 141.6 ps (153.5 to 295.1 ps)
   * - clock trunk on M6 and M7, 95% of length
     - fail
     - 82.0% of 11,082.7 um on 281 trunk nets (M5 652.2, M4 626.4, M3
       455.4, M2 264.3 um)
   * - SLVT share, 35% of cells
     - pass
     - 2.8% of 170,097 cells
   * - utilization of the core less the keep-out
     - recorded
     - 59.7% (+7.7 points from the floorplan's 52%)
   * - keep-out empty on M1 to M7, routing layers, pin sides, macros
     - pass
     - 171,727 nets wired, none unwired, none above M7
   * - scan shift simulation
     - pass
     - 16 chains, 22,832 flops, 2,512 bits checked at scan_out over 1,583
       shift cycles
   * - four-state reset simulation
     - pass
     - 10 control outputs known from edge 4 of their clock

The worst clock slews stand at the inputs of leaf buffers, at the ends of
trunk nets: clkbuf_leaf_172 and 171 hang on ``clknet_6_29_0_core_clk_regs``,
which a BUFx12f at (108.7, 121.2) um drives to 14 leaf buffers up to 35 um
away, on the trunk rule. The placement estimate of the same net showed no
slew miss. Why its slew reached 643 ps on this route was not traced: the
route with its 84,528 violations, the 18% of trunk length below M6 and the
extraction are the candidates.

Run 16: sign-off
----------------

``signoff run signoff/gse.toml --record`` on the routed block with its ECO,
all four modes at SS, TT and FF, 14 cores (build/signoff/full). Verdicts
and the figures of the misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures
   * - lock, size, design, bench, coverage, mutants
     - pass
     - bench 15 of 15; mutants with the same three survivors as before
   * - antenna, structure, equiv, placement, gatesim, grid, parasitics,
       corners
     - pass but for their stale pending rows, removed since
     - the kit has no antenna rules; equiv compared with scan_en = 0
   * - drc
     - open, 2 of 34 items pass (100 of 496 windows drawn)
     - M3.S.6 3,752, M2.S.6 707, M4.S.1 348, M4.AUX.3 290 markers; 54
       database shapes on M2 near the south edge missing from the GDS
   * - lvs (metal and vias traced to the cells' pins; the kit has no deck)
     - open, 5 of 7
     - 3,796 shorts, VDD to VSS among them
   * - rtl (final netlist against the RTL)
     - open, 3 of 6
     - 12 outputs, 2,326 of 22,808 registers and 4 macro inputs not proved;
       81 RTL and 74 netlist registers without a partner
   * - electrical
     - open, 13 of 25
     - slew over 100 ps at 9,242 pins at SS (worst 643.1 ps at a clock leaf
       buffer), 182 at TT, 139 at FF
   * - slack
     - open, 60 of 72
     - setup at SS -296.3 ps in func (1,669 endpoints), -217.7 ps in
       func_bol, -11.5 ps at TT; hold -115.7 ps at FF and -54.9 ps at TT
       into a reorder macro's write enable (929 endpoints at FF; estimates
       on the typical fakeram views)

The sign-off's setup figure (-296.3 ps at SS) is 316 ps worse than the ECO
stage's own reading of the same route (+20.1 ps); the ECO stage had read no
parasitics (*Run 16: misses traced*). The rtl misses follow from registers
that synthesis merged or re-encoded (the context state machines,
``host_wr_op``), which leave the
proof without partners; the synthesized and final netlists are equivalent
(equiv passes, with scan_en held at 0 and the scan outputs left out).

The run had not ended when the session landed, 2.7 hours after it started:
crossings, macros, routing, power, ir, sdc, constrained, exceptions and
clocks had not reported, the constraint audit of the shift mode at SS had
run for over 45 minutes on one core with three more modes queued behind it,
and so there is no verdict and no ``runs/signoff.csv`` record for run 16.
The figures above are the run's own lines as printed; their reports are in
build/signoff/full of that run, which is not committed.

Run 16: full sign-off run
-------------------------

``signoff run signoff/gse.toml --record -j 10`` ran again on the same routed
block and views, from 10:20 UTC on 2026-12-25, beside the work on run 17,
and ended after 6 hours 41 minutes with ``SIGNOFF FAIL`` and its figures in
``runs/signoff.csv``. It runs one timing session at a time (about 10
minutes each at 175,000 cells), its constraint audit takes about 46 minutes
a mode at SS, and its routing check about 18 minutes a tile. The checks
that fail do so only on pending rows that no miss stood under any longer;
the misses are all open items::

   SIGNOFF FAIL gse (not signed off): 14 passed; failed: macros, power, ir, sdc, constrained,
   exceptions, record; open: rtl, crossings, routing, drc, lvs, slack, clocks, electrical



.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures
   * - lock, size, design, structure, bench, coverage, equiv, placement,
       mutants, gatesim, grid, parasitics, corners
     - pass
     - bench 15 of 15; mutants with the same three survivors; equiv with
       scan_en held at 0
   * - power, ir, sdc, constrained, exceptions, macros
     - fail, each only on its pending row, which no miss stood under any
       longer (rows removed since)
     - static IR drop from the 144 bump points of each rail, 1.13% on VDD
       and 0.83% on VSS (estimate on the fakeram power); 77.2 mW; the reset
       ports are timed by set_max_delay alone
   * - clocks
     - open, 20 of 32
     - port skew in every mode and corner: core_clk 244.5 ps at SS against
       45.5 ps (u_idx_addr.stage1_pass[16] at 663.5 ps, mean 419 ps),
       port_clk 87.4 ps against 41.7 ps (u_egress.egr_data[248])
   * - crossings
     - open, 4 of 8
     - 1,027 crossings without an entry in func and func_bol, and the
       reset synchronizers' first stages feed more than the next stage
   * - routing
     - open, 4 of 61
     - on the sampled tiles, corner spacing on M3 17,062, M4 4,988, M2
       3,253 and M1 553, cut spacing on V3 709, from the route of one
       router iteration
   * - record
     - fail, only on its pending row
     - 16 figures in ``runs/signoff.csv``
   * - lvs, drc, electrical, slack
     - open, with the figures of the earlier run (the same database)
     - see *Run 16: sign-off*
   * - rtl
     - open, 3 of 6
     - 12 outputs (host_wr_op[15:4]) differ; 2,322 registers without a
       proof, 11 undecided, 4 differing (context state, fetch_kind,
       s0_select0, packet_offer); 81 RTL and 74 netlist registers without a
       partner, from recoded state machines and merged registers

The ``points.txt`` of the rtl check names the registers without a partner:
on the RTL side ``host_wr_op[15:4]``, ``save_context``, ``ixg_pass[10:8]``,
the top bits of the Gray pointers and the state registers of the contexts,
``u_egress.fetch_kind``, ``u_unpacker.mode`` and ``u_iter.last_pick``; on the
netlist side their one-hot recodings. Synthesis now keeps the encodings and
every flop (flow ca1fdd3), and the unpacker keeps one opcode register (RTL
0073bca).

The crossings check named two more faults. The header and tail queue words
of the crossing FIFO are read in port_clk behind the synchronized write
pointers, and had no entry; ``signoff/gse.toml`` now lists them as a
qualified crossing. The top bits of the three Gray write pointers were
merged with the top bits of the binary pointers, so the synchronizers
appeared to take a binary bit; merging is off since flow ca1fdd3. And each
reset synchronizer's first stage also feeds the ``open_q`` copies
(``open_q <= r1 & r2``, one cycle ahead of ``r2 & r3``), which the
synchroniser scheme forbids: this needs an RTL change, not yet made.

Run 16: misses traced
---------------------

Four of the misses above were traced on the run 16 databases in scratch
sessions, and each has a fix in the flow of run 17.

The 643 ps clock slew and most of the setup miss come from the macro clock
pins. The tree stage hung the clock pins of two tracker macros on
``clknet_6_29_0_core_clk_regs``, the input net of the leaf buffers near them.
A register clock pin makes a net a leaf net to the global router, so this
trunk net lost the M6 and M7 layer range but kept the double-width rule, and
it was routed on M2 to M4::

   clknet_6_29_0_core_clk_regs: M2 23.2, M3 42.2, M4 15.9, M5 3.6, M6 11.8 um
   Pin capacitance: 106.175-108.235 (four macro pins of 25 fF)
   clkbuf_leaf_171_core_clk_regs/Y (BUFx8_ASAP7_75t_L)  delay 305.6 ps

At SS that leaf buffer alone takes 305.6 ps, so every register under leaves
166 to 181 is clocked about 270 ps late. The worst setup path launches there
(``u_iter.picked_left``) and is captured on a normal leaf. The trunk nets
with macro pins hold 557 um of the 1,990 um of trunk wire below M6. The macro
clock pins now join the output net of the nearest leaf buffer, as registers
do.

The ECO stage timed the route without its wires. ``extract_parasitics`` fills
the database, and OpenSTA sees the parasitics only once a SPEF is read. In a
scratch session on the final database::

   after extract_parasitics:  clknet_6_29_0_core_clk_regs  Wire capacitance: 0.000
   after read_spef:           Wire capacitance: 12.092

So the stage's +20.1 ps of setup slack and its hold swaps rested on
wire-less nets, and its rows in ``runs/runs.csv`` are marked so. The stage now
writes the SPEF and reads it into each corner. Read so at SS alone, the final
database gives -296.3 ps, the sign-off figure.

The 54 shapes missing from the GDS are M2 wire ends. KLayout's DEF reader
joined 115 M2 paths whose first or last segment is shorter than half the wire
width (``Joining path (or parts of it) because of short-edged begin or end
segments`` in ``gds.log``), and the joined path does not cover the database's
rectangle exactly. The printed locations were sorted by y, so the five named
lie near the south edge; the others were not listed. No fix is in place yet.

Of the 12,689 hold cells, 6,789 chains end on a scan input (SI), 1,538 on a
flop's D pin and the rest on macro inputs. The chains were stitched by
location before the tree existed, and 16,049 of the 22,832 shift paths ran
between two leaf nets. The tree stage now threads each chain again through
the same flops leaf by leaf, which leaves 1,834 such paths on the run 16
tree.

The global route also left the upper layers nearly empty, which crowds the
pin layers::

   M2  53.07%   M3  55.32%   M4  34.31%   M5  16.86%   M6  15.37%   M7  2.36%

The adjustment is now 0.5 on M2, 0.4 on M3 and 0.2 above.

Run 17: the fixes to global route
---------------------------------

Run 17 is RTL 0073bca (the iterator's packet sizing side by side, one
opcode register in the unpacker) with the flow of 57215c0 and later
commits: synthesis without state recoding or register merging, placement
repair with a 20 ps slew margin, macro clock pins on leaf nets, chains
threaded by leaf, SLVT swaps and setup-aware hold padding after the tree,
and the new global-route adjustments. Figures at SS in func, on placement
parasitics up to the tree and on the routed estimate after global route:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 16
     - Run 17
   * - synthesized cells, flops
     - 136,137; 22,808
     - 138,154; 22,829
   * - placed setup WNS, TNS (ideal clocks)
     - -7.5 ps, -0.2 ns
     - -31.9 ps, -0.2 ns
   * - placement buffers for slew and capacitance
     - 15,412 in 6,120 nets
     - 23,071 in 8,271 nets (20 ps margin)
   * - placed cells, utilization
     - 160,688, 57.0%
     - 170,372, 58.6%
   * - shift paths between leaf nets
     - 16,049
     - 1,791
   * - setup after the tree and its swaps, before hold padding
     - -101.4 ps (no swaps)
     - -85.7 ps before the swaps; 1,684 cells to SLVT
   * - hold cells at the tree stage
     - 11,977
     - 5,425 padded at the endpoint (setup then -205.6 ps); 4,215
       padded where setup has room (setup -94.9 ps, hold -9.0 ps)
   * - cells, utilization after the tree
     - 174,752, 59.9%
     - 176,831, 60.2%

The setup misses left after the tree are deep paths in the unpacker and
between the unpacker, the tracker and the iterator (depth 28 to 36)::

   -94.8 u_unpacker.take_lanes_q[2] -> u_unpacker.idrop_context[3]   depth 32
   -66.6 u_tracker.take_q -> u_unpacker.offer_count[1]               depth 28
   -66.3 u_unpacker.take_lanes_q[2] -> u_iter.g_walker[1].u_walker.position1[1]
   -58.9 u_iter.served_context[1] -> u_iter.g_walker[0].u_walker.near0  depth 36

Padding hold at the endpoint put a 113 ps delay cell on the first of these
paths, since the endpoint also has a short path. The hold stage now pads at
the pin of the short path nearest the endpoint whose setup slack covers the
pad with a 20 ps guard.

The global route with the new adjustments moved wire up from M2 and M3::

   demand      M2       M3       M4       M5       M6       M7
   run 16   533,824  788,369  377,985  182,841  117,291   17,354
   run 17   405,393  641,318  481,811  263,637  157,643   34,378

Its final congestion table shows no overflow on any layer, but the
congestion report lists global cells far over capacity, each beside a
cluster of the contexts' clock gates and their root buffers::

   violation type: Vertical congestion
     srcs: net:u_ctx.fetch_vectors_... net:u_ctx.g_context\[7\].g_gate\[3\].u_icg.gated_clk ...
     comment: capacity:23 usage:214 overflow:191

Placement padding around the gates and large tree buffers moved the spot
but did not remove it (three such cells, usage 207 to 213), nor did taking
the trunk rule off the 65 gates' output nets (a scratch route of the same
database left the first cell as it was). The guides do not bear the report
out: the first cell holds 18 guides on its vertical layers (M3 13, M5 5)
against its 23 tracks, and the final table, from the layer-assigned route
that the detailed router follows, shows no overflow on any layer. The
flow therefore judges the final table's total overflow, read from the
router's own output, and keeps the report file for reading. A gate's
output net, which reaches only the root buffer beside it, keeps the
default rule.

With these, the global route of run 17 (flow ca1fdd3) left no overflow in
the final table and wrote no congestion report. Its hold padding on the
routed estimate found 13 pins (26 cells), against 712 cells in run 16.
Its heat map (one pixel a global cell of
0.57 um; dark blue empty, green 70%, yellow 85%, red 100%, white over
capacity; macros and the keep-out show as full). The fullest areas are
again the south centre under the host lanes' pins and the mouth of the
index ring channel.

.. list-table::
   :header-rows: 1

   * - At global route, SS func (routed estimate)
     - Run 16
     - Run 17
   * - setup WNS core_clk, port_clk
     - -209.2 ps, -43.9 ps
     - -129.8 ps, -4.7 ps
   * - setup TNS
     - not recorded
     - -25.4 ns
   * - hold WNS
     - -7.4 ps
     - -8.9 ps
   * - pins over the slew limit
     - 22,815
     - 982
   * - cells, utilization
     - 175,464, 60.0%
     - 176,861, 60.2%

``scripts/check_clocks.tcl`` on the global route (placement estimate for
the clock wires, guides for the trunk layers, SS func only)::

   ok   trunk_layers  96.7% of 10686.2 um on M6 and M7 (limit 95%), read from global-route guides, 282 trunk nets
   FAIL skew core_clk 128.5 ps late (insertion 451.6 to 580.2 ps, the latest at u_tracker.u_reorder2.u_macro/rclk)
   ok   skew port_clk 61.1 ps late
   FAIL clock_slew core_clk worst 256.6 ps at u_tracker.u_reorder2.u_macro/rclk, 210 pins over 60 ps
   FAIL clock_slew port_clk worst 126.1 ps at clkbuf_2_1__f_port_clk/A, 78 pins over 60 ps

The macros now sit on leaf nets, but the two far tracker macros hung on a
leaf buffer 37 to 40 um away and loaded it with 100 fF of clock pins. The
tree stage now gives each macro further than 20 um from the nearest leaf of
its clock a BUFx8 of its own beside its clock pins, on that leaf's trunk net
(flow 2aacc1c; nine macro clock groups). The tree and global route were run
again::

   ok   skew core_clk   70.2 ps late (insertion 453.0 to 523.2 ps)
   ok   skew port_clk   29.1 ps late
   ok   trunk_layers    96.4% of 10894.2 um on M6 and M7, read from global-route guides
   FAIL clock_slew core_clk worst 121.3 ps at u_iter.u_addr_gen.out_control[17]$_DFF_P_/CLK, 161 pins over 60 ps
   FAIL clock_slew port_clk worst 126.1 ps at clkbuf_2_1__f_port_clk/A, 77 pins over 60 ps

Setup at SS is -128.7 ps (core_clk) and +1.4 ps (port_clk), hold -8.8 ps,
682 pins over the slew limit, 3,900 hold cells at the tree stage and 30 at
global route; the final congestion table has no overflow (the report file
lists three global cells at 11 of 10 tracks). This global route is the
starting point of run 17's detailed route. It was not routed in this
session: the sign-off run of run 16 held 16 GB of memory beside it, and a
detailed route of this size takes about 49 GB and more than the rest of
the session.

Detailed route: memory, violations and restart
----------------------------------------------

No detailed route of this block has gone past the router's first
iteration. This section traces why that iteration needs 48 GB, where its
violations lie, and how the flow now routes in steps that can start again.
The figures come from run 16's route logs, its ``route_drc.rpt``, the
marker list of its sign-off run (``routing/violations.txt``), and a probe at
3 threads on a window of run 17's global route (x 160 to 200 um, y 40 to
70 um, the contexts' gated registers: 6,341 instances). The window was cut
out of ``grt_2aacc1c.odb``, its ports and outside cells deleted, and routed
again globally, so its violation counts are not those of the block.

Memory
~~~~~~

The router held 5.1 GB after track assignment, and its memory then grew
with the share of the block routed::

       Completing 10% with 0 violations.
       elapsed time = 00:03:29, memory = 18448.41 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:07:59, memory = 32605.53 (MB).
       Completing 30% with 20761 violations.
       elapsed time = 00:11:25, memory = 38755.06 (MB).
       Completing 40% with 20761 violations.
       elapsed time = 00:18:54, memory = 38919.39 (MB).
   [INFO DRT-0267] cpu time = 16:07:45, elapsed time = 01:13:49, memory = 47257.29 (MB), peak = 47843.20 (MB)

The router cuts the block into tiles of 7 x 7 global cells (538 x 270
global cells of 0.57 um here, 3,003 tiles) and routes them in four
checkerboard passes. It builds every tile of a pass before the pass starts,
and a finished tile keeps its result until the whole pass is committed,
which is when the violation count first moves. The first pass (780 tiles)
took the memory from 5.1 to about 38 GB, and the later passes reused it. The
window shows the same at 3 threads: memory rises through each pass and
falls back a little when the pass is committed (2,132 MB at 20%, 1,817 MB
at 30%, 2,609 MB at 50%, 2,278 MB at 60%).

.. list-table::
   :header-rows: 1

   * - First router iteration
     - Run 16, whole block, 14 threads
     - Run 17 window, 3 threads
   * - pin access
     - 7 to 17 minutes (1.6 to 2.4 h of CPU)
     - 1.9 minutes (5.8 minutes of CPU), 0.65 GB
   * - track assignment
     - 1.1 minutes
     - 7 seconds
   * - first iteration
     - 64 to 79 minutes (13.8 to 17.3 h of CPU)
     - 24.0 minutes (1.2 h of CPU)
   * - memory before routing
     - 5.1 GB (29 kB an instance)
     - 0.97 GB
   * - growth over the first pass
     - 33.6 GB for 780 tiles
     - 1.16 GB for its 24 tiles
   * - per tile of a pass
     - 43 to 55 MB
     - 48 MB
   * - peak
     - 47.8 GB, with 4 to 7 GB of swap
     - 3.34 GB

A tile costs about the same at 3 and at 14 threads, so the peak follows the
tiles of one pass, that is the block's area, and barely the thread count.
The window bounds what each running thread adds: its whole rise over the
first pass, three threads included, was 1.16 GB. Fewer threads, the usual
advice for the router's memory, would save little here. The expected peak
is about 29 kB an instance plus 55 MB a tile of the largest pass:

.. list-table::
   :header-rows: 1

   * - Outline
     - Global cells
     - Tiles in a pass
     - Expected peak
   * - runs 16 and 17, die 306.72 x 154.44 um
     - 538 x 270
     - 780
     - 48 GB (47.8 GB measured)
   * - synthesis of this checkout (4 contexts, 124,564 cells), die 298.08 x
       150.12 um
     - 523 x 263
     - 722
     - about 44 GB at 160,000 instances

The machine has 47 GB and 15 cores. The first outline does not fit at any
thread count, and the second only on an otherwise idle machine, so the
route stage runs on 14 threads (``ROUTE_THREADS`` in the Makefile) for
speed, and ``flow/route.tcl`` compares the expected peak with the memory
free before it routes. It stops there when the peak would
not fit within 2 GB of it, since the first route of run 16 was killed by the
kernel after an hour::

   gse: router memory: 780 tiles a pass, expected peak 48.0 GB, 29.4 GB free
   [ERROR FLW-0007] the detailed route would need about 48.0 GB with 29.4 GB free; free memory or set GSE_ROUTE_SWAP=1

With ``GSE_ROUTE_SWAP=1`` it runs into swap, as run 16's second route did
(7 GB of swap, 79 minutes for the first iteration against 74 without).

Violations
~~~~~~~~~~

Sign-off's routing check listed 131,692 markers on run 16. The largest group,
40,084 M2 minimum-area markers, is not the router's: the router's last table
has no minimum-area row, and its database kept 291,116 patch rectangles
that the final database has none of. The ECO stage's ``extract_parasitics``
drops them, which the window shows as well::

   patches before extraction: 10977
   patches after extraction: 0

The other markers follow local cell density. Binned in 10 um windows, with
the cells' area taken over each window's area less the macros:

.. list-table::
   :header-rows: 1

   * - Cell utilization of the window
     - Windows
     - Markers a window (minimum area aside)
     - Share of the markers
   * - under 60%
     - 294
     - 100
     - 35%
   * - 60 to 70%
     - 126
     - 235
     - 35%
   * - 70 to 80%
     - 34
     - 379
     - 15%
   * - over 80%
     - 18
     - 731
     - 15%

The rank correlation of a window's markers with its pin density is 0.88,
with its utilization 0.84, with its clock buffers 0.59, its flops 0.54, its
hold cells 0.46, its HB4 delay cells 0.20, and with its crossbar cells
(packer and unpacker) -0.09. The congestion map's full areas are not where
the markers are:

.. list-table::
   :header-rows: 1

   * - Region (um)
     - Windows
     - Mean utilization
     - Markers (share)
     - Hold cells
     - Crossbar cells
   * - contexts, x 100 to 220, y 20 to 80
     - 72
     - 71%
     - 30,728 (36%)
     - 4,784
     - 5
   * - south centre under the lanes, x 90 to 230, y 0 to 20
     - 28
     - 56%
     - 8,008 (9%)
     - 354
     - 116
   * - packer, east centre, x 230 to 275, y 40 to 110
     - 35
     - 53%
     - 4,485 (5%)
     - 332
     - 4,973
   * - index ring channel and its mouth, x 30 to 70, y 90 to 154
     - 28
     - 40%
     - 3,347 (4%)
     - 1,053
     - 0

The densest window, at x 180 um, y 40 um, held 537 cells at 93%: 298 of the
contexts, 115 hold cells, 23 clock buffers and 127 flops, and 1,103 markers
(M2 and M5 rectangle-only, M4 spacing, M2 end-of-line keep-out). The tenth of
the windows with the most markers held 34% of the clock buffers, 29% of the
12,689 hold cells and 2% of the crossbar cells. Most markers are on the pin
layers (M2 end-of-line keep-out 16,690, shorts 5,953, M3 corner spacing
17,062), where a cell's pins are reached. In run 17's global route, with
3,930 hold cells in place of 12,689, the densest windows are the index ring
channel (x 50 um, y 130 um: 86%, 171 hold cells) and the contexts (76 to
83%, beside their clock gates).

Fixes
~~~~~

- The ECO stage times on a SPEF that ``flow/extract.tcl`` writes in a
  session of its own, and writes the final database from the routed one, so
  the router's patches reach sign-off and the GDS.
- Pin access runs alone (``flow/access.tcl``) into ``route/access.odb``, and
  the detailed route starts from it with ``-no_pin_access``. The router
  saves the database after every iteration (``set_debug_level DRT snapshot
  1`` with ``detailed_route_debug -snapshot_dir``) into ``route/iterations``,
  and ``make route`` run again starts from the newest of those, or from
  ``routed_unfilled.odb`` when only fill failed. Track assignment is not
  kept: the router has no way to write it.
- A route started again begins the router's schedule at iteration 0. With
  wires present, the router takes its first three iterations as incremental
  and then repairs from the schedule's fourth. In the window this was no lost
  time: the second session, from the first session's saved database, had
  1,526 violations when its first pass was committed, where the first
  session had 2,284, and reached 40% of its first iteration in 8.4 minutes
  at 3.44 GB (stopped there, at 10 minutes).
- Hold cells are legalized with a site of room on each side, after the tree
  and after global route. The global route stage prints its five densest
  10 um windows, so that a placement can be judged before a route of hours.

Not proven: no detailed route of the block ran with these changes. The
hold-cell room was not placed, and the ECO stage was not run. On run 17's
whole database, ``flow/access.tcl`` ran with pin access left out, and
``flow/route.tcl`` with the router and fill left out (the memory check, the
start from a saved iteration, the routed database written and the saved
iterations removed); pin access alone, the saved iterations and the start
again ran with the router itself on the window only. The separate
extraction for the ECO ran on the window's routed database. The expected
peaks rest on the two measurements above.

Stream-out
~~~~~~~~~~

KLayout's DEF reader warned 115 times on run 16's DEF::

   Warning: Joining path (or parts of it) because of short-edged begin or end segments (layer M2 (20/0), first point 64116,126972)

That path is ``( 16029 31743 ) ( 15960 * ) ( 15957 * 0 )`` on M2 (net
``hold_pad_2185_net20765``, DEF units of 1 nm): a closing segment of 3 nm
that ends with an extension of 0. The database holds it as two shapes, x
15951 to 16038 (the first segment with its half-width ends) and 15957 to
15969 nm. The reader merges the short segment into the path and gives the
whole path the closing extension of 0, so the GDS path runs from 15957 to
16038 nm, and the 6 nm end of the first shape is lost.

``flow/wire_shapes.tcl`` now lists every shape of the database (signal
wires, patches, vias and supply wires), and ``flow/gds_wires.py`` compares
it, layer by layer, with the wires and vias of the streamed GDS, cells
aside, adds the pieces that the GDS lacks and fails if any shape is still not
wholly covered. On run 16's final database and GDS (every other layer
matched in count and cover):

.. list-table::
   :header-rows: 1

   * - M2
     - Database shapes
     - GDS shapes
     - Database shapes not wholly in the GDS
   * - GDS of run 16
     - 2,212,356
     - 2,212,241
     - 54
   * - with the pieces added
     - 2,212,356
     - 2,212,295
     - 0

The 115 fewer GDS shapes are the joined paths, and the 54 are the shapes
that sign-off's ``gds/wires`` item named. The step took 8 to 9 minutes and
7 GB on the 12.9 million shapes of run 16. The final database of run 16 had
already lost the router's patches, so the new stream-out was not run on a
database that holds them.

Next run
--------

- Route the next global route with ``make route`` at the start of a
  session, alone on the machine and with ``GSE_ROUTE_SWAP=1`` unless the
  block has shrunk below the memory check, then the ECO, extraction, views
  and the project's checks. A route that stops starts again with ``make
  route``. Judge the hold-cell room first by the densest windows that the
  global route stage prints (86% in run 17).
- Clock slew: the leaf nets reach 121 ps and the upper port_clk tree 126 ps
  at SS against 60 ps; smaller clusters or larger leaf buffers, judged at
  the tree stage.
- Pipeline the deep paths that miss setup after the tree (the unpacker's
  take and drop counters, the unpacker to walker position path, the
  iterator's packet sizing): 28 to 36 cells deep, -130 to -60 ps at global
  route.
- The hold delay cells drive long wires at the slew limit
  (``hold_pad_0_*/Y`` at 250 ps): place them nearer their loads or use a
  buffer as the last cell of a chain.

Run 18: four contexts through global route, and a route started on it
-----------------------------------------------------------------------

Run 18 took the RTL at ``NUM_CONTEXTS`` = 4 (f354199, before the last RTL
changes) through the flow at 6 threads, as a trial of the smaller block. The
outline shrank to a core of 295.92 x 147.96 um, and the region check first
failed::

   centre_south       9176       5896    64.3% FAIL

The south centre holds the index fetch, the index address unit and the
tracker, and the unpacker's region beside it was 24% full. The south centre
now reaches west to the end of the write-lane pins, at a quarter of the
core's width, and the check passes at 56.1% (flow 3a38805).

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 17 (eight contexts)
     - Run 18 (four contexts)
   * - Placed cells, utilization
     - 170,372, 58.6%
     - 153,400, 57.3%
   * - Setup after the tree, core_clk / port_clk (SS)
     - -94.9 / +1.8 ps
     - -76.1 / +12.0 ps
   * - Global route overflow, setup core_clk / port_clk
     - 0, -128.7 / +1.4 ps
     - 0, -96.9 / +3.9 ps
   * - Cells at global route
     - 176,553
     - 158,972

The worst paths at global route were the same deep unpacker, iterator and
command paths as in run 17, which the RTL frozen at 1e6d1bc cuts.

A detailed route of run 18 was started at 8 threads to measure the router at
this size. Its memory grew as on run 16, through the first checkerboard pass,
and it was stopped at 30% of the first iteration, when the machine had no
memory left beside the other work::

       Completing 10% with 0 violations.
       elapsed time = 00:03:23, memory = 16175.54 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:07:23, memory = 29573.69 (MB).
       Completing 30% with 12038 violations.
       elapsed time = 00:11:20, memory = 33110.82 (MB).

Pin access took 13 minutes at 8 threads. The memory at 8 threads follows the
same curve as at 14, which agrees with the tile model above: the route of the
frozen block needs the machine to itself.

Run 20: the frozen RTL through global route
-------------------------------------------

Run 20 takes the RTL frozen at 1e6d1bc, with the clock tree of run 19,
through placement, the tree, hold padding and global route at 10 threads,
in 41 minutes. The deep-path cuts of the freeze took the worst setup path at
global route from -96.9 ps (run 18) to -70.7 ps, and the total from -12.8 ns
to -3.2 ns. The clock check on the global route (``scripts/check_clocks.tcl``
on ``grt.odb``, parasitics estimated from placement, func mode) passes at SS
and FF::

   ok   clock_slew core_clk    SS func: worst 53.2 ps at clkbuf_4_10_0_u_cmd.g_stage_gate[0].u_icg.gated_clk/A over 23017 pins, 0 over 60 ps
   ok   clock_slew port_clk    SS func: worst 46.0 ps at clkbuf_leaf_17_port_clk/A over 1130 pins, 0 over 60 ps
   ok   skew core_clk          SS func: 41.6 ps late, 33.1 ps early over 20263 sinks (limit 80)
   ok   skew port_clk          SS func: 19.1 ps late, 17.2 ps early over 1017 sinks (limit 80)
   ok   trunk_layers           97.6% of 9709.5 um on M6 and M7 (limit 95%), read from global-route guides, 209 trunk nets

.. list-table::
   :header-rows: 1

   * - Stage (SS, func)
     - Run 18
     - Run 20
   * - Placed cells, utilization
     - 153,400, 57.3%
     - 156,456, 58.0%
   * - Setup after the tree and hold padding, core_clk / port_clk
     - -76.1 / +12.0 ps
     - -40.0 / +10.7 ps
   * - Global route: overflow, setup core_clk / port_clk, total
     - 0, -96.9 / +3.9 ps, -12.8 ns
     - 0, -70.7 / -8.8 ps, -3.2 ns
   * - Worst clock slew, core_clk / port_clk
     - 128.8 ps (global-route parasitics)
     - 53.2 / 46.0 ps (placement estimate)

The worst paths left at global route are an iterator path from the prepared
context into a walker's near flag (26 cells, -70.7 ps), the tracker's stray
check (25 cells, -39.3 ps), the ingress inputs into the unpacker's offer
(14 cells behind 450 ps of input delay, -38.4 ps), the index address unit
into the write masks (-36.6 ps) and the tracker's take into a walker
position (-36.3 ps). The densest 10 um windows are 80 to 85% full, at x 180,
y 40 to 50 um and x 100, y 120 um. The detailed route of run 20 starts from
this database.

The detailed route of run 20 started from its own pin-access database (12.6
minutes at 8 threads, 1.4 GB) at 14 threads, with the machine otherwise
idle but for a bench run. Its first iteration took 39.6 minutes, against 64
to 79 on run 16, and left 54,923 violations, against 84,528, and the router
saved the database after it::

   [INFO DRT-0199]   Number of violations = 54923.
   [INFO DRT-0267] cpu time = 08:11:36, elapsed time = 00:39:38, memory = 44027.14 (MB), peak = 46999.80 (MB)

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    392      0    122      0     63      0     86      0
   EOL                  0      0   1877      0    362      0    242      0     17      0     18      0      2
   Metal Spacing      333      0   1566      0   2581      0   1377      0    470      0    348      0     87
   Short                0      1   2863     81    846     22    670     10     97     12    275      4     29

The peak of 47.0 GB matched the flow's estimate of 44.4 GB within 6%. The
second iteration took 52.7 minutes, with up to 8 GB in swap while a bench
check ran beside it, and left 20,143 violations; it was saved too::

   [INFO DRT-0199]   Number of violations = 20143.
   [INFO DRT-0267] cpu time = 11:15:54, elapsed time = 00:52:45, memory = 45305.74 (MB), peak = 47693.12 (MB)

The third iteration was running when this record was written. A route
started again runs from the newest saved iteration.

Run 21: setup met at global route, and the route again
------------------------------------------------------

The build cache of run 20 did not survive into the next session, so run 21
builds the same frozen RTL (1e6d1bc) again from synthesis (18 minutes to the
tree's hold padding), with the flow of
c204f00 and 066489b. Synthesis (126,441 cells), placement (-11.9 / +5.9 ps,
156,456 cells) and the clock tree with hold padding (-40.0 / +10.7 ps,
161,943 cells) repeat run 20's figures at 10 threads. Only the global-route
stage changed.

Run 20's global route left -70.7 ps with 3.4% of the cells in SLVT: its
only threshold-voltage swaps were made on the placement estimate after the
tree. The global-route stage now repairs setup on the routed estimate before
the hold padding. Swaps of the slowest cells alone (a first attempt of run
21) took the worst path from -70.5 to -35.3 ps, and left the ingress inputs
into the unpacker's offer, whose cells were all SLVT already; a trial of the
resizer's size-up and pin-swap moves on that database took 2 minutes and
left -10.4 ps at one endpoint. The stage runs the resizer first (after the
swaps it stopped with EST-0104, an inconsistent parasitics state) and the
swaps after it:

.. list-table::
   :header-rows: 1

   * - Global route, SS func, routed estimate
     - setup core_clk / port_clk
     - total
     - hold
     - SLVT
   * - after the router
     - -70.5 / -8.8 ps
     - -3.2 ns
     - -13.8 ps
     - 3.4%
   * - resizer: 508 cells resized (359 up, 149 to another threshold voltage), pins swapped on 88
     - +2.3 / +13.0 ps
     - 0
     - -25.6 ps
     - 3.5%
   * - swaps (one cell), then 54 hold cells on 27 pins
     - +3.0 / +13.0 ps
     - 0
     - -9.8 ps
     - 3.5%

The stage took 17.1 minutes at 8 threads (7.1 GB), pin access 7.1 minutes
(1.5 GB). The router ended with no overflow and 1,300,232 um of wire. The
worst paths left are the ingress inputs into the unpacker's offer (+3.0 ps
behind 450 ps of input delay) and an iterator path into a walker's near flag
(+6.3 ps, 25 cells). The clock check on the global route
(``scripts/check_clocks.tcl`` on ``grt.odb``, func mode) passes at SS and
FF::

   ok   clock_slew core_clk    SS func: worst 53.2 ps at clkbuf_4_10_0_u_cmd.g_stage_gate[0].u_icg.gated_clk/A over 23017 pins, 0 over 60 ps
   ok   clock_slew port_clk    SS func: worst 46.0 ps at clkbuf_leaf_17_port_clk/A over 1130 pins, 0 over 60 ps
   ok   skew core_clk          SS func: 41.6 ps late, 33.1 ps early over 20263 sinks (limit 80)
   ok   skew port_clk          SS func: 19.1 ps late, 17.2 ps early over 1017 sinks (limit 80)
   ok   trunk_layers           98.2% of 9702.7 um on M6 and M7 (limit 95%), read from global-route guides, 209 trunk nets
   ok   clock_slew core_clk    FF func: worst 43.6 ps
   ok   skew core_clk          FF func: 27.3 ps late, 23.7 ps early over 20263 sinks (limit 80)

``runs/congestion.png`` is the heat map of this global route, drawn as for
run 17 (one pixel a global cell of 0.57 um; dark blue empty, green 70%,
yellow 85%, red 100%, white over capacity; macros and the keep-out show as
full). No global cell is over capacity; the fullest areas are the south
centre under the host lanes' pins, the mouth of the index ring channel
and a patch in the east centre, as in run 17.

A first attempt of the detailed route passed ``THREADS=8`` on make's
command line, which overrode the route's own thread count; it was stopped
in track assignment, and the route rule now overrides the command line. The
detailed route started at 02:41 UTC at 14 threads, alone on the machine.
