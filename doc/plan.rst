Plan
====

Monazite-GSE moves vector elements between host memory and the fabric. For a
gather, it takes a descriptor on the command stream, expands it into element
addresses, reads the elements on four host read lanes and packs them into
256-bit packets on the egress stream. For a scatter, it takes 256-bit packets
on the ingress stream, splits them into elements and writes them, with an
atomic opcode, on four host write lanes. The engine sustains four elements per
core cycle in either direction. Everything you can see at the ports is
specified on the *Interface* page. This page is the plan behind it: the units,
their pipelines, the clocks, the floorplan and the budgets that the
implementation is held to.

Data flow
---------

Commands enter on the west edge. The command unit checks each descriptor and
loads it into one of ``NUM_CONTEXTS`` descriptor contexts. The iterator picks
a context and produces one group a cycle, a group being up to four consecutive
elements of one descriptor with element ``k`` on lane ``k``. A strided group
goes straight to the address stages. An indexed group first reads its offsets
from the index ring, which the index fetch unit fills with offset lines from
the host index lane.

A gather group enters the address stages only after the tracker has reserved a
group slot and a credit on every lane that the group uses. The tracker then
issues the reads on the south edge, writes the responses into per-lane reorder
banks and retires groups in slot order. The packer aligns the returned
elements into payload beats and writes them into the crossing FIFO, and the
egress unit sends a header beat and the payload beats on the east edge in the
``port_clk`` domain.

A scatter group enters the address stages only with its write credits taken
and its ingress data captured by the unpacker. The unpacker turns it into four
64-bit element writes with byte masks on the south edge. Because neither
direction ever waits inside the shared stages, a gather that is blocked by the
egress stream never holds back a scatter.

Levels, clocks and modes
------------------------

The engine is closed as one flat block, ``gse``, with one sign-off
configuration (``signoff/gse.toml``) that includes the specification's limits
in ``signoff/gse.limits.toml``. A single level avoids budget splits between
partitions. At 172,000 to 192,000 cells the detailed router peaked at 26 to
29 GB, about 160 kB an instance, whatever its thread count
(``runs/routing.rst``, *Detailed route: memory, violations and restart*, and
the runs since run 25), which the machine can give one route at a time.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 909 ps (1.1 GHz)
     - Every unit except those below
   * - ``port_clk``
     - 833 ps (1.2 GHz)
     - Read side of the crossing FIFO and header queue, egress registers

The two clocks are asynchronous, and no timing relation between them is
assumed. In scan shift both clock ports run at 200 MHz (5 ns).

.. list-table:: Modes and derates
   :header-rows: 1

   * - Mode
     - Use
     - Late derate, cells
     - Late derate, macros
   * - ``func``
     - Functional, end of life (the sign-off grade)
     - 1.134 (1.05 x 1.08)
     - 1.188 (1.10 x 1.08)
   * - ``func_bol``
     - Functional, beginning of life
     - 1.05
     - 1.10
   * - ``shift``
     - Scan shift, end of life
     - 1.134
     - 1.188
   * - ``shift_bol``
     - Scan shift, beginning of life
     - 1.05
     - 1.10

The factor 1.08 is the long-life grade's aging derate, applied on top of 5%
on-chip variation. Early derates are 0.95 on cells and 0.90 on macros, and net
delays take 5% early and late, in every mode. The macro figures are set as
instance derates on the fakeram instances, where they replace the design-wide
cell derate. They carry the 10% derate for a typical-only timing view as well
as the aging, because the fakeram macros ship a single 0.7 V, 25 C view.
Every macro timing figure on this page is therefore an estimate.

Every mode is timed at three corners of the kit's libraries: SS (0.63 V,
100 C) for setup, TT (0.70 V, 25 C) for the typical clock slew, and FF
(0.77 V, 0 C) for hold. Because both ``func`` and ``func_bol`` are timed at
FF, hold is checked once with the aging derate on the late clock paths and
once without it. Setup uncertainty is 30 ps and hold uncertainty 10 ps in
every mode. The maximum transition is 100 ps on data nets and 60 ps on clock
nets. The SDC is written in ps and fF.

Resets
------

``core_rst_n`` and ``port_rst_n`` are asynchronous at the ports. Each passes
through a four-stage reset synchronizer (``gse_rst_sync``) in its own
domain, which synchronizes assertion as well as release. The synchronizer's
third and fourth stages together open the domain's readies and
``host_active``, and its fourth stage drives the domain's synchronous reset.
The readies therefore fall one cycle before the logic is reset. The first
stage feeds only the second, so that a metastable first stage has a whole
cycle to settle before any logic reads it. Every other
register uses a synchronous reset, because the ASAP7 scan flops have no
asynchronous reset, and every clock-gate wrapper opens while its domain's
reset is asserted so that gated registers see the reset. Datapath registers
that a valid bit guards need no reset. The cycle-by-cycle behaviour at the
ports, and what each reset alone does to traffic in flight, are in the
interface specification under *Clocks and resets* and *Resets with traffic in
flight*.

A reset was first planned to assert asynchronously. That was dropped because
an asynchronous assertion reaches data inputs and clock-gate enables at
different times around an edge (see *Design review*, case S3).

The minimum reset length is 16 cycles of ``core_clk`` and 16 cycles of
``port_clk``. The longest chain that a reset must complete is a reset of one
domain clearing the crossing on both sides:

.. list-table:: Reset chain for a port reset alone
   :header-rows: 1

   * - Step
     - Cycles
   * - Port synchronizer, then port registers reset (edge 5)
     - 5 ``port_clk``
   * - Reset crosses into the core domain
     - 3 to 4 ``core_clk``
   * - Core side clears its write pointer, header queue and open packet
     - 1 ``core_clk``
   * - Cleared write pointer crosses back to the port side
     - 3 ``port_clk``
   * - Total, 8 x 833 ps + 5 x 909 ps = 11.2 ns
     - about 12.3 ``core_clk``

A core reset alone is the mirror image and is no longer. Pipelines and
handshakes need no further time, since every register of a domain takes its
reset at the same edge with every clock gate open, and the readies are
already low one cycle earlier. Sixteen cycles of the slower clock cover the
chain with four cycles to spare, and asking for 16 cycles of each clock keeps
the rule independent of which clock is slower.

Scan
----

The block uses full scan with 16 chains (``scan_in[15:0]``,
``scan_out[15:0]``), ``scan_en`` and ``scan_mode``. Each chain lies in one
clock domain, and the chains of a domain are balanced. How many chains go to
each domain is set from the first synthesis' register count. Flops are
swapped to SDFH cells by script after floorplan, and the chains are stitched
in the CI flow after global placement, so that the chain check has chains to
read. SDFH has only a QN output, so every chain inverts at each stage, and the
scan shift simulation accounts for the chain's parity.

Once the clock tree is built, each chain is threaded again through the same
flops, leaf buffer by leaf buffer, so that a shift path crosses from one leaf
net to another only where the chain moves on to the next leaf. Its ends,
length and domain stay as stitched. On the run 16 placement this cut the shift
paths between leaf nets from 16,049 to 1,834, and those paths are the ones
that need hold buffers. The flow writes the final chain record to
``build/flow/cts/scan_chains.txt``, which the scan shift simulation reads.

No chain ends on a synchronizer's first stage, because that stage must feed
only the next stage in functional mode, and a scan-out port is not cut by the
``scan_en`` case analysis. Clock gates are ICG cells behind ``gse_icg``, with
the test enable on ``scan_en``. ``scan_mode`` bypasses the reset synchronizers
so that the tester drives the resets directly, and the crossing entries for
the reset therefore differ in the shift modes. The flow's SDC leaves
``scan_en`` free, so that shift paths get hold repair.

Microarchitecture
-----------------

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - Command
     - ``gse_cmd``
     - core
     - Decodes and checks commands, allocates contexts, owns the registers,
       sends completions
   * - Contexts
     - ``gse_ctx``
     - core
     - ``NUM_CONTEXTS`` descriptor contexts and their state
   * - Iterator
     - ``gse_iter``
     - core
     - Picks a context, produces one group a cycle, opens gather packets
   * - Position walker
     - ``gse_walker``
     - core
     - Narrow position counters of the iterator's next-state loop
   * - Strided address
     - ``gse_addr_gen``
     - core
     - Forms the four element addresses of a strided group
   * - Index fetch
     - ``gse_idx_fetch``
     - core
     - Requests offset lines on the index lane and writes them into the
       index ring
   * - Index address
     - ``gse_idx_addr``
     - core
     - Reads four offsets, extends and scales them, adds the base, checks
       alignment
   * - Tracker
     - ``gse_tracker``
     - core
     - Reserves slots and credits, issues reads, reorders responses,
       retires groups in order
   * - Packer
     - ``gse_packer``
     - core
     - Running byte offset, 256-bit byte crossbar, payload beats, headers
   * - Crossing
     - ``gse_xfifo``
     - both
     - 64-beat payload FIFO, header queue, tail queue, Gray pointers, reset
       bridging
   * - Egress
     - ``gse_egress``
     - port
     - Header beat, then payload beats, on the egress stream
   * - Unpacker
     - ``gse_unpacker``
     - core
     - Ingress packets, scatter group take, 256-bit byte crossbar, write
       credits, four element writes a cycle

Three operations must complete in one cycle because their next state depends
on their own result. Adding pipeline stages does not help a loop of this kind
(*Pipelining*, sections Throughput and Latency and Pipelined MAC), so each
loop is cut down to the narrowest state that closes it, and everything wider
is pipelined behind it. A fourth loop, the scatter take, is kept inside the
unpacker, so that it never crosses the die.

Iterator next state
~~~~~~~~~~~~~~~~~~~

At descriptor load the iterator computes the row length, the plane length
and the stride multiples (1, 2, 3 and 4 times each stride). The loop then
holds only the narrow position counters of the served context (element in
row, row in plane, plane) and the elements left in the packet. In one cycle
it subtracts the group's element count from these counters and wraps them at
row and plane ends, so groups cross row and plane ends without a bubble. The
four addresses are formed in the following stages from running row and plane
bases and the stride multiples. Each 64-bit sum has a stage of its own, or is
split into halves with a registered carry. The strided address stages are
padded to the latency of the indexed path, so that both kinds of group reach
the tracker and the unpacker in reservation order.

The gather walker serves one context. While its packet runs, a standby
register set is fetched from the context table for the context of the next
packet. At the end of the packet the walker takes over the standby in two
copies: the fields that a grant uses at the edge that ends the last grant, and
the fields that the address stages read one edge later, under a clock gate. The
next packet's first group is therefore granted in the next cycle. The scatter
walker switches at the edge after its last grant and picks its start cursor by
context in the address stages.

The standby is requested as if the walker had already taken over a standby
that holds the next packet's context. A context that the walker has just left
can therefore be fetched again in the next cycle, before its saved positions
and the cursor write-back of its last groups have reached the table. This is
the case whenever a context returns after one short packet of another. The
fetch then takes the positions from the save registers and each cursor half
from the write-back in the same cycle, and a loaded standby takes every later
write-back of its context. The second copy takes the high cursor half from the
write-back when the last group of the copied context writes it back on that
edge. All of these selects are decoded from registers.

Tracker credit check and slot allocation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tracker presents registered flags: the ring tail's slot is free, and each
lane holds at least one credit. In the same cycle the iterator decides to
reserve, from those flags and its group's lanes, and the tracker advances the
tail and takes one credit from each lane used. Each lane's credit counter
adds the credit returned by the host in that cycle. The loop is the reserve
decision, four 8-bit counter updates and the next cycle's flags. Issue,
metadata write and response handling follow in later stages and are not in
the loop.

Each group slot is the tag on every lane, and each lane's reorder bank is
indexed by it. A response sets its lane's done bit. The oldest group retires
when all of its lanes are done, one group a cycle.

Scatter take
~~~~~~~~~~~~

The unpacker sits in the south-west, between the ingress pins and the write
lanes, and the iterator near the middle of the block. Their offer and take
loop crossed the die twice in one cycle and missed setup by 129 ps at the
global route of run 17. The unpacker therefore takes each scatter group
itself, from its own registers: the offered group, the write credits, the
count left of the descriptor, a permit, and copies of the iterator's scatter
walker state and of the scatter offsets flags. The copies load from the same
next-state terms as the iterator's registers, or a cycle after them where no
group can be taken in between, so every term crosses the die in a cycle of
its own. The iterator registers the take and works on the group in the next
cycle: it steps the scatter walker, enters the address stages, and keeps a
gather group out of them in that cycle.

Ingress beats wait one cycle in a port stage before they enter the two-beat
buffer ahead of the take. There the first beat of each packet is settled
against the elements that its context has not yet announced. The packet takes
the smaller of its ``ing_count`` and that remainder, a packet that finds none
is dropped, and a packet that covers the remainder ends the descriptor. The
remainders are kept per context, with two flags that spare the stage a wide
zero test, and the stage holds a registered copy of its own context's entry.

.. list-table:: Port stage count registers
   :header-rows: 1

   * - Register
     - Width
     - Content
   * - ``announce_left``
     - 48 per context
     - Elements of the scatter descriptor not yet announced, loaded by a
       descriptor load and lowered by each settle
   * - ``announce_none``
     - 1 per context
     - Set when ``announce_left`` is zero
   * - ``announce_small``
     - 1 per context
     - Set when bits 47 to 13 of ``announce_left`` are zero
   * - ``stage_left``, ``stage_none``, ``stage_small``
     - 48, 1, 1
     - The entry of the context in the stage
   * - ``stage_elements``
     - 12
     - The packet's element count (2,048 for an ``ing_count`` of zero)

The table forms each entry's value after the coming edge, a descriptor load
ahead of a settle, from registers. In every cycle in which the ingress stream
is ready, the stage registers load that value for ``ing_context`` through a
one-hot select, and otherwise the value for their own context. A load or a
settle of the arriving context in that cycle therefore reaches the stage,
and back-to-back packets of one context see each other's settle, while the
late ingress inputs (450 ps into the cycle) drive only the select. The
settle compares and subtracts registered values, and no path runs from the
stage context through a select of the table into the size of the offered
group.

Gather and scatter still alternate when both are ready. The iterator sends
``gather_can``, which is set while a gather group could enter the stages. A
take in a cycle with ``gather_can`` set withdraws the permit for the next
cycle, so a scatter group is taken in every other cycle while a gather group
waits, and in every cycle otherwise. A permit that the unpacker leaves unused
gives the next cycle's stages to a gather group and stays set. Withdrawing it
as well would leave the stages idle whenever the gather cannot use them, and
in the split ring the two directions then settle into pairs of groups with an
idle cycle after each pair, 1.6 elements a cycle each.

An indexed scatter group reaches the index address unit a cycle after its
take, so the unpacker keeps its own count of the scatter offsets read and
flags for the next group and for the next two groups. Its count of lines in
the window equals that unit's in every cycle. A line counts in the cycle of
its read grant, because the line reaches the window a cycle before the group
that the flag allows. The offsets loop, from a take through the line that
replaces the one it used to the next take, is then four cycles. Each
direction of a split ring holds two or three lines in the window, by where its
next group starts in its line, and the owner of a joined ring up to six (see
*Indexed element path*). In the cycle after a take, the flag for the next two
groups counts the offsets of the group being read and of the three groups
after it, up to sixteen. Sixteen 64-bit offsets that start inside a line
span five lines, and the joined window holds six, so that the flag finds all
five while the line after them is read. That keeps two elements a cycle for
each direction of a split ring and four in the joined ring, wherever the
offset array starts in a line. The grant crosses the die alone, and every test is formed with and
without it, so that the grant only selects. No indexed group is taken in the
two cycles after a gather change of context that restarts the index units
(``gather_fetch``) or after an owner decision of the index fetch unit (see
*Index ring*), because the ring can flush in the first of them. Nor is one
taken in the cycle of a scatter walker switch and the five cycles after it,
because the index units see the scatter context leave two cycles after the
switch and return two cycles later. The iterator works on a take in the cycle
after it, so a group taken in cycle 0 has its writes on the host lanes in
cycle 6, and holds its write credits from cycle 0.

Packer byte offset
~~~~~~~~~~~~~~~~~~

The running byte offset within the current payload beat is six bits wide.
Each cycle it adds the retired group's byte count (0 to 32). The low five bits
are the next offset, and bit 5 marks a full beat. The per-element offsets,
the crossbar selects and the byte crossbar itself follow in at least two
further stages, and the assembled beat is registered before it is written
into the crossing FIFO.

Indexed element path
~~~~~~~~~~~~~~~~~~~~

An indexed element takes at most five core cycles, without contention, from
the index buffer read to its request on the host lane. The table counts from
the read grant, the cycle in which the macro address and enable are presented.
The grant itself is decided a cycle earlier from registers. The index buffer
read of the requirement is cycle 1, in which the macro drives its data, and
the lane register is loaded at the end of cycle 5. The request is therefore on
the host lane in cycle 6, five cycles after the read, and six after the grant.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Loaded at the end of the cycle
   * - 0
     - Read grant, counted by the offsets-ready flag
     - Macro address, offsets-ready flag
   * - 1
     - Index buffer read through one 2:1 mux. Group granted on the flag
     - Window slot, group register (``ixg_*``)
   * - 2
     - Offset select from the window, extend
     - Stage 1
   * - 3
     - Scale (shift by 0 to 7), low half of the base add, alignment check
     - Stage 2
   * - 4
     - High half of the base add
     - Address out (``ixo_*``)
   * - 5
     - Tracker issue, or the scatter write
     - Lane register, which drives ``host_rd_req_*`` or ``host_wr_*``

The macro read data (about 260 ps derated, an estimate from the typical-only
view) goes into the window register through at most one mux level. The offset
select of cycle 1 picks the line that the group starts in and the line after
it by one-hot selects, and rotates the two to the group's first word. The
selects are registered in the grant cycle, from the entry and line counters
and the direction of the group granted, so that neither the iterator's walker
mode nor the entry counters reach the window in the read cycle. A misaligned
element keeps its place in the group and sends no read. The tracker returns
its reserved credit and marks the lane done with zero data.

The owner of a joined ring holds up to six lines in the window, line n of
its restart in slot n mod 6, so each slot is loaded from one macro. A
direction of a split ring holds up to three lines in the window while its
next group starts inside a line, and up to two while it starts on one. A group
of four 64-bit offsets that starts inside a line reads two lines, and the third
is read from the macro while the group reads them. A group that starts on a
line reads one, and a third line would let the direction take a line in every
cycle that the other direction leaves free, faster than its 64 rows refill at
L = 120. The rows freed in such a burst are requested again at once, so a
round trip later the lines return in a burst with a gap behind it, which the
other direction fills with a burst of its own, and the two directions would
pass gaps back and forth every round trip. Where the next group starts comes
from the entry counter, so only the compare of the line count is late.

Index ring
~~~~~~~~~~

The two 64x256 index buffers form one ring of 128 rows of 32 bytes, even rows
in one macro and odd rows in the other. A row is freed as soon as its offsets
are read, and its next line is requested at once. At full rate each macro is
read every other cycle, and responses are written in the cycles between
through a write queue of six lines for each macro.

Each row belongs to one direction and to the context that the direction
serves. Only the context that each direction is serving is fetched. When the
served context changes, rows that were not read are discarded and their
offsets are fetched again later. A discarded row whose request is still in
flight is reused only after its response has returned. A scatter serves the
context of its last packet until that descriptor's last element, so between
packets it keeps its lines fetched ahead. A gather serves no context from the
last group of one descriptor until the first packet of the next opens.

**Owners.** The register ``ring_owner`` has one bit for each direction (bit 0
gather, bit 1 scatter), set while the direction owns a macro. With one bit
set, that direction owns both macros (the joined ring) and reads them
alternately, so that line n of its restart lies in row (start + n) mod 128.
With both bits set, the gather owns the even macro and the scatter the odd one
(the split ring), and each reads every other row as a 64-row ring. A direction
whose bit is clear is parked. It may be served, but it fetches nothing, holds
no row and flushes nothing, so a change of its context discards nothing. A
core reset leaves the gather's bit alone set.

**Demand.** A direction demands the ring in every cycle in which it would
take an indexed group if its offsets were ready. The iterator forms the
gather's demand from every term of its grant except the offsets-ready flag,
and the unpacker forms the scatter's in the same way from the terms of its
take, since the scatter take is decided there. Each registers its own.

.. list-table:: Demand terms, all required
   :header-rows: 1

   * - Direction
     - Terms
   * - Gather
     - The walker holds an indexed context and is past the two cycles after
       its load. That context has an open packet. The tracker's tail slot is
       free. Every read lane of the group holds a credit.
   * - Scatter
     - The unpacker offers a group of an indexed context. The walker holds
       that context or switches to it at the end of the cycle. The group does
       not follow the last take of its descriptor. Every write lane of the
       group holds a credit.

No term depends on the ring, so a parked direction demands exactly as an
owner does. A gather held back by egress fills its tracker slots or cannot
open its next packet, a fenced gather opens no packet before its fence is
met, and a scatter waiting for ingress has no offer, so none of them demands.
Every term can turn off only through a group that the direction takes, so
a direction's demand ends with its last indexed group.

**Want.** A direction wants the ring while it demands it and for 1,024 cycles
after its last demand. Each direction has a 10-bit count (``ring_hold``) that
is loaded with 1,023 in every cycle with a registered demand and otherwise
runs down to zero, and the want is the demand or a count above zero. When the
ring splits, both counts are loaded, so a split lasts at least 1,024 cycles. A
descriptor load leaves the counts alone.

**Changes.** In every cycle the owners of the next cycle (``owner_next``)
take the value of the want bits, unless neither direction wants the ring, in
which case they keep their value, and ``ring_owner`` follows a cycle later.
Both wanting splits the ring. One wanting joins the ring for it, from the
split ring or from the other direction's joined ring. A ring that neither
wants stays as it is. A direction that pauses in its own joined ring
therefore keeps the rows that it has fetched. In a split ring that neither
wants, the first direction to demand again gets the joined ring, and that
change discards its rows. There is no other condition, so a direction that demands the ring
owns a macro three cycles later and keeps it for as long as it demands. Nothing
in the rule waits for the other direction to make progress, which keeps a
scatter's access to the ring independent of egress (*Design review*, cases O4
and S1).

.. list-table:: Ring control
   :header-rows: 1

   * - Signal
     - Source
     - Reset
     - Meaning
   * - ``ixg_demand[1:0]``
     - ``gse_iter``, registered
     - 0
     - The direction would take an indexed group if its offsets were ready
   * - ``ring_hold``, 2 x 10 bits
     - ``gse_idx_fetch``, registered
     - 0
     - Cycles of want left after the last demand
   * - ``ring_want[1:0]``
     - ``gse_idx_fetch``
     - 0
     - Demand, or a count above zero
   * - ``owner_next[1:0]``
     - ``gse_idx_fetch``, registered
     - 01
     - Directions that own a macro from the next cycle on
   * - ``ring_owner[1:0]``
     - ``gse_idx_fetch``, registered
     - 01
     - Directions that own a macro

The owners are decided a cycle before they take effect because an owner
change flushes the ring in the cycle that ``ring_owner`` changes, and the
unpacker must hold its indexed takes from that cycle on. The unpacker forms
the same decision from ``owner_next``, the hold bits and both registered
demands, each of which crosses the die to it in a cycle of its own.

**Restart.** Every change of ``ring_owner`` discards the unread rows of both
directions, and each direction that owns a macro afterwards and serves an
indexed context restarts from its current element, as after a change of
context. Rows are not kept across a
change for two reasons. A joined ring holds its owner's lines alternately in
both macros, so the lines left in one macro after a split have gaps in their
order. A join would also change the layout of the owner's offset window in
the middle of a stream.

A change acts on rows and never on groups. A group that has been taken reads
the window in the layout it was taken under, even when the change takes
effect in the next cycle, and so does a line granted in that cycle. A line
read into the window for a group that has not been taken is dropped with the
window, and the restart reads it again. A row whose line is in flight or
waits in the write queue when the change takes effect is marked discarded.
Its queued line is still written into the macro but never read, and the row
stays busy until that write or the response (*Design review*, case M8). Every
line presented up to the cycle in which the change takes effect is therefore
discarded, in whichever cycle it arrives, and the restart requests no line
before it has formed its first address.

A restart takes the following time, where L is the longest index line round
trip, from request to response, with the credit returned within that time:

.. list-table:: Restart after a change
   :header-rows: 1

   * - Step
     - Cycles
   * - Demand registered, next owners, owner and flush registered
     - 3
   * - First and last lines, line address in three parts
     - 4
   * - Line request presented
     - 1
   * - Index round trip
     - L
   * - Response capture, write queue, macro write, read grant
     - 3
   * - First row read granted, when its row is free
     - L + 11
   * - First row read granted, when its row still waits for a discarded
       response (due L after the change, then the request and its own round
       trip)
     - 2L + 9
   * - Bound R, with one cycle of index lane arbitration and two of margin
     - 2L + 12

The start row comes from the direction's own allocation pointer, in the
parity of its macro, and is not chosen among the free rows. It can therefore
wait for a line that either direction requested before the change, so every
bound below uses R = 2L + 12. At L = 120, R is 252 core cycles.

**Write queue.** Responses have no backpressure, and a direction that
requests its lines back to back can get them back on one macro in
consecutive cycles. That happens in the split ring whenever the other
direction requests no lines, and in the joined ring when the host returns
one macro's lines together. Each macro therefore has a queue of six lines
in front of it. A read goes ahead of the queued lines unless the queue is
full and a response for that macro arrives in the same cycle, which then
forces the oldest line into the macro. Nothing reads a macro for the
restarting direction between the change and the arrival of its first line,
so the queue holds at most one line when that line arrives and writes it in
the next cycle. The first read leaves the queue at most two lines deep, and
the second read of a group that starts inside a line finds room for a third.
Both reads therefore keep to R in whatever order and at whatever spacing
the responses come.

The queue also sets the full rate with 64-bit offsets. At four elements a
cycle each line is written once and read once, so the two macros are busy in
every cycle, and a write forced ahead of a read costs a read that is never
made up. While the reads alternate between the macros, a run of k responses
to one macro has k/2 of them written in the cycles in which that macro is
not read, and the other k/2 wait in its queue. They are written while the
other macro's responses come, whose own queue then fills in the same way.
Six lines therefore hold full rate for runs of up to twelve lines of one
macro, such as blocks of 16 requests whose answers bring one macro's eight
lines first. The host rules allow longer runs, up to about L/2 lines at
L + 3 credits, and the lines beyond twelve cost reads. Holding full rate
for every order the rules allow would take about L/4 lines a macro, 30 at
L = 120 (about 16,000 flops), which the outline does not hold. The indexed
rates of the interface specification are therefore met only while the host
returns at most twelve of one macro's lines in a row. Blocks of 32, 64 and
56 requests (L = 120, 120 and 119) give 3,096, 2,448 and 2,464 elements per
1,000 cycles, and these rows are listed misses of the testbench
(``make bench-misses``).

The bounds need four index credits, for the first two lines of each
direction. Every line discarded at a change returns its credit within L of
the change, which is also when its row is free again, so a restart's first
lines wait no longer for a credit than for a busy row. The rates need L + 3
credits, because the request that a returned credit carries is presented
three cycles after the return. That is 243 at L = 240, within the 255 that a
host may hold. No more than 128 lines are in flight, one for each tag.

**Restarts before a first group.** A direction that starts to demand can meet
more than one restart before its first group, but never more than three. Its
own bit is set within three cycles and stays set while it demands, so a later
change can only clear the other direction's bit (a join) or set it (a split),
and nothing changes for 1,024 cycles after a split. The argument needs R and
the six cycles to the first group to fit in 1,024, so the bounds hold for L
up to 500.

.. list-table:: Restarts before the first group
   :header-rows: 1

   * - Ring when the direction starts to demand
     - Restarts, at most
   * - Joined for the other direction, which still wants it: the split
     - 1
   * - Joined for the other direction, which no longer wants it: the join,
       then a split if the other direction starts to demand
     - 2
   * - Its own joined ring: its context, then a split
     - 2
   * - Split: its context, a join when the other direction's count runs out,
       then a split if the other direction demands again
     - 3
   * - Split, neither direction wanting: its context if it is new, then the
       join for it
     - 2

In the last row a gather's context restart starts four cycles before the
join, and it presents no line before the join discards it. A scatter's join is
decided in the cycle of its demand, three cycles before its context reaches
the index units, and starts nothing, because the direction is served by no
context in between. Either way the two cost one restart, which for a scatter
counts from two cycles after its demand (see *Scatter packet start*).

**Scatter packet start.** Count the cycle in which the first beat of an
indexed scatter packet is accepted as cycle 0. The beat waits in the port
stage in cycle 1 and is offered from the two-beat buffer in cycle 2. In cycle
3 the iterator switches the scatter walker to the packet's context, and the
unpacker registers the demand for cycle 4, since the offer lacks only its
offsets. The context reaches the index units in cycle 7, after the two settle
cycles of the switch, which is where a restart flushes when its demand is
registered in cycle 6. The restart that serves the packet therefore counts
from cycle 6, and the read of the last line that the first group needs is
granted by cycle 5 + R. That includes the second line of a group that starts
inside a line, which is requested one or two cycles after the first and read
at most two cycles after it. A gather has no term before the demand, because
the scatter walker reads its context from a table port of its own.

The take follows the grant in the next cycle, or up to two cycles later when a
gather change of context holds indexed takes (see *Scatter take*), and
``host_wr_valid`` rises six cycles after the take. A later restart must be
decided by the cycle before the take, so each adds at most R + 1. The first
element write therefore leaves by cycle kR + k + 13 after k restarts, which is
2L + 26 for one restart and 6L + 52 for three. In a simulation at L = 60 a
packet of a new context alone took 83 cycles, exactly L + 23 from the count
above, and 84 when its first group needed two lines.

Every restart keeps to R in the split and in the joined ring, whatever the
order of the responses (see *Write queue*), so the interface
specification's 2L + 32 is met with 6 cycles to spare and its 6L + 56 with
4. The testbench case ``scatter_split_restart`` holds an indexed gather back
by egress so that the ring stays split, and offers a packet of a new scatter
context whose 64 lines return to the scatter's macro back to back, at L = 10,
11 and 12 with 128 index credits. In ``make bench-16`` its first write
leaves at most 25, 26 and 27 cycles after the later of its first beat and
the previous packet's last write, against 116, 122 and 128. The case
``indexed_block_answers`` runs one indexed direction alone in the joined ring
while the host answers each block of 16 offset lines one macro's lines first,
within L = 120, and keeps 4,000 elements per 1,000 cycles in either
direction. With blocks of 32, 64 and 56 (``indexed_long_block_answers``) it
keeps 3,096, 2,448 and 2,464, below the 3,960 of the interface
specification (see *Write queue*).

Without an indexed gather a packet waits for one restart: its
context restart, the join for it, or both in the split ring that neither
wants. The gather's want outlasts its last demand by at most 2,048
cycles, 1,024 from its count and 1,024 more if a split loads the count
again, so the 2L + 32 bound needs no indexed gather within 2,048 cycles.

**Fenced indexed gather.** A fenced gather is not served before its fence
is met, so it fetches no offset line before then. Its walker is loaded no
later than 56 cycles after the fence is met or its last command beat is
accepted, because a strided gather issues its first element read 8 cycles
after the load and the interface specification gives it 64. An indexed gather
demands the ring three cycles after the load. It then meets k restarts of R
each, and its first element read leaves 6 cycles after the first row read is
granted. The first read therefore follows at most 65 + kR cycles after the
later of the fence and the last command beat. The count is on the first element read, not the first line request,
because a later change can discard that request.

The start row can wait for a line that the scatter requested just before the
change, so the bound uses R and not L + 11. Without an indexed scatter for
2,048 cycles, k is 1 (its context, the join for it, or both as in the last
row above), and 65 + R = 2L + 77, which the interface specification rounds
up to 2L + 80. With an indexed scatter active, k is at most 3, and
65 + 3R = 6L + 101, rounded up to 6L + 104.

**Hold time.** A split cannot wait, so the hysteresis goes on the join. The
hold sets the cost of two patterns of traffic. When the other direction stops
for good, the direction left streaming runs split for up to 1,024 cycles, at
half rate with 64-bit offsets, and then restarts once. It reads the first row
of its joined ring no later than 1,024 + R cycles after the other direction's
last group, whose requests or writes reach the host lanes five cycles after
the group. The want ends 1,024 cycles after that group, so the macros change
hands 1,022 cycles after its requests or writes, and the interface
specification starts the full-rate window 1,024 + 2L + 20 cycles after them.
When the other
direction wakes briefly and stops again, over and over, the survivor restarts
at each split and at each join. A split lasts at least 1,024 cycles and each
change costs the survivor at most R, so on average it keeps at least
2 x (1,024 - R) / (1,024 + R) elements a cycle:

.. list-table:: Survivor rate with the other direction waking and stopping
   :header-rows: 1

   * - Hold (cycles)
     - L = 100, R = 212
     - L = 120, R = 252
     - Half-rate time after the other direction stops
   * - 1,024
     - 1.31
     - 1.21
     - 1,024
   * - 2,048
     - 1.62
     - 1.56
     - 2,048

A ring that stays split while both directions have an indexed descriptor
keeps 2 elements a cycle in this pattern, so the demand rule loses up to 0.8
elements a cycle to it. The loss appears when the other direction wakes about
every 1,000 to 2,000 cycles (1,024 + R to 1,024 + 4R with a short burst). Two
directions that both stream steadily keep 2 elements a cycle each. The hold
is set to 1,024 cycles for a short return to full rate, and a longer hold
would trade that for a higher floor.

**Rates.** In a joined ring the owner reads a row every cycle and holds four
elements a cycle, as in *Throughput*. In the split ring the address stages
alternate between the directions, so each takes at most one group every second
cycle, two elements a cycle. With 64-bit offsets that is one row every second
cycle, which one single-port macro supplies with a write in each cycle
between. Its 64 rows last 128 cycles, so the split ring holds that rate for
the same round trips as the joined one. Both restarts of a split end within
R + 2 of the later direction's demand while each keeps to R, the 2 being the
cycles by which a scatter's context follows its demand. That direction's first
request or write comes no earlier than 18 cycles after its demand (three to
the change, four restart cycles, the request, a round trip of one cycle, three
to the read grant and six to the lane), so a window that starts 2L + 20
cycles after it starts after both restarts have ended.

.. list-table:: Indexed rate of each direction
   :header-rows: 1

   * - Case
     - Ring
     - Elements a cycle
     - Round trip, 64-bit offsets
     - Round trip, 32-bit offsets
   * - One direction streams indexed, the other takes no indexed group
     - Joined for it
     - 4
     - Up to 120
     - Up to 240
   * - One direction streams indexed, the other strided
     - Joined for it
     - 2 each
     - Up to 120
     - Up to 240
   * - Both directions stream indexed
     - Split
     - 2 each
     - Up to 120
     - Up to 240

The owner bits and the wants act only on fetch, on the restart and on the
read decision, which is made a cycle ahead of the macro from registers. The
macro read data still reaches the window register through one mux, so the
indexed element path keeps its five cycles from the index buffer read to the
request on the host lane.

Crossing
~~~~~~~~

The crossing carries payload beats in a 64-entry FIFO built from four 64x64
register files, each holding 64 bits of every beat. The write side runs on
``core_clk`` and the read side on ``port_clk``, and the pointers cross in
Gray code through synchronizer wrappers. Packet headers do not use the
payload FIFO. The packer pushes the header fields, with the length latched
when the packet opens, into a flop-based header queue, and the egress unit
expands them into a 256-bit header beat on the port side. Until then a
packet's own header fields (number, length, beats, last flag and context)
ride in the metadata row of its first group, and the packer keeps the route
and id once a context. The packer's eight-entry queue therefore holds a
packet only from its opening to the issue of its first group, and the number
of open packets does not limit short packets across the read round trip.

With the last payload beat of each packet the packer pushes a tail entry
(context, error counts, last packet of the descriptor). The poison flag goes
to the port side, which raises ``egr_error`` with the packet's last beat. The
rest waits in an eight-entry core-side queue until the port side confirms the
packet. The port side counts the packets whose last beat was accepted on the
egress stream and returns that count to the core side in Gray code. A packet
also leaves the queue when a port reset empties the crossing, and it is then
marked lost. Only then does the command unit count the packet toward its
descriptor's completion, so a gather completes only after its data has left
the block. By the planning estimate the confirmation round trip, from the
header push to the returned count, is about 10 ns. One-beat packets leave at
most every second port cycle (1.67 ns), so about six are in flight, and eight
entries cover them. Each domain's reset is bridged into the other
domain by the crossing, which shows the write side full while the port side
is in reset.

Every path between the two clocks is bounded by a maximum delay of at most
one ``port_clk`` period (833 ps), the specification's bound, and is not
checked for hold.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Use
     - Clocks
   * - 2
     - ``fakeram7_64x256``
     - 33.25 x 46.80
     - Index ring, even and odd rows
     - ``core_clk``
   * - 1
     - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - Group metadata, one row per slot, with the header fields of a
       packet's first group
     - ``core_clk`` on both ports
   * - 4
     - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - Reorder banks, one per lane, indexed by slot
     - ``core_clk`` on both ports
   * - 4
     - ``fakeregfile_64x64``
     - 8.36 x 28.00
     - Crossing FIFO, 64 bits of each beat
     - write ``core_clk``, read ``port_clk``

The macro area is 2 x 1,556.1 + 5 x 280.9 + 4 x 234.1 = 5,453 um2, taken
from the abstract views and so an estimate. Each macro sits behind a wrapper
module (``gse_ram_64x256``, ``gse_rf_128x64``, ``gse_rf_64x64``) with its
own behavioural model, since the kit ships none that fits.

The fakeram Liberty files charge about 3 mW of clock power to each clock pin,
and sign-off adds the specification's macro power on top of what Liberty
gives. The flow therefore hands sign-off run-time copies of those Liberty
files with the power groups removed and the timing untouched, so that each
macro counts exactly the specification's 2 mW (64x256) or 1.5 mW (the
others). The eleven macros count 2 x 2 + 9 x 1.5 = 17.5 mW.

Floorplan
---------

The outline comes from the first area estimate:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Scan flops, about 12,000 SDFH at 0.36 um2
     - 4,320
   * - Other standard cells, about 38,000
     - 4,380
   * - Macros (estimate)
     - 5,453
   * - Total placed area
     - 14,153
   * - Core less the keep-out at 52% utilization (14,153 / 0.52)
     - 27,217
   * - Core, with the 20 x 20 um keep-out (27,217 + 400)
     - 27,617

A 2:1 core of 27,617 um2 has a height of sqrt(27,617 / 2) = 117.5 um and a
width of 235 um, so the core is about 235 x 118 um. It is wider than tall
because the south edge carries most of the pins. Utilization counts scan
flops at their SDFH area and is measured over the core less the keep-out.
These figures are the planning estimate. The outline is computed again from
the first synthesis, with SDFH area, and is fixed at RTL freeze.

Size and outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit 1e6d1bc, with ``NUM_CONTEXTS`` at 4. Synthesis
of that commit (``make synth``) gives the cells and flops below, counted by
unit before the hierarchy is flattened. The flat netlist has 126,441 cells,
21,260 of them flops, because flattening removes 1,562 flops that are
constant or equal to another.

.. list-table:: Synthesized cells by unit, NUM_CONTEXTS = 4
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Share of cells
   * - Iterator, with strided address and walkers
     - 25,770
     - 4,364
     - 20%
   * - Tracker
     - 17,431
     - 3,013
     - 14%
   * - Packer
     - 14,949
     - 2,427
     - 12%
   * - Index fetch
     - 14,252
     - 2,225
     - 11%
   * - Index address
     - 13,084
     - 2,163
     - 10%
   * - Unpacker
     - 11,081
     - 2,657
     - 9%
   * - Command
     - 10,081
     - 1,557
     - 8%
   * - Contexts
     - 8,459
     - 1,920
     - 7%
   * - Crossing
     - 6,870
     - 1,549
     - 5%
   * - Egress
     - 4,688
     - 930
     - 4%
   * - Reset synchronizers and top level
     - 76
     - 17
     - 0%
   * - Total
     - 126,741
     - 22,822
     - 100%

The planning estimate of 50,000 cells assumed about 12,000 flops and three
cells of logic for each. The design has about 21,000 flops and five cells of
logic for each, and the difference lies in the four-wide datapaths rather
than in the contexts. The strided and indexed address units form four 64-bit
addresses a cycle with their scaling and alignment checks, pipelined for a
909 ps cycle under the aging derate (24,000 cells together). The packer and
unpacker are the two 256-bit byte crossbars (26,000 cells). The tracker
keeps the tags, credits and reorder state of 512 reads on four lanes, and the
index fetch keeps five state bits for each of the 128 ring rows with their
line queue. The contexts hold 480 flops each, close to the estimate of 600.

The corrected planned size is therefore about 127,000 synthesized cells and
about 155,000 placed cells at ``NUM_CONTEXTS`` = 4, with the clock tree, hold
padding and repair buffers. A trial of the flow on this RTL placed 153,400
cells and had 158,459 after the clock tree and hold padding. The context
count moves about 2,000 cells a context (138,154 synthesized cells at 8).

The outline was sized from the synthesis of this commit, with every flop
counted at its SDFH area:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells, SDFH area counted
     - 17,107 um2
   * - Macros
     - 5,453 um2
   * - Core less the keep-out at 52% starting utilization
     - 43,385 um2 needed, 43,384 um2 given by whole rows
   * - Core (2:1)
     - 295.92 x 147.96 um, 43,784 um2
   * - Die (1.08 um margin)
     - 298.08 x 150.12 um, 44,748 um2

The outline is about 1.6 times the planning estimate's area. The earlier
freeze at commit 84b5c76, at eight contexts, gave a die of 306.72 x 154.44 um
(47,370 um2). From this freeze on, an RTL change needs a reason from a
report, a review or a failing test, and the outline stays as it is.
``flow/setup.tcl`` holds the die at 298.08 x 150.12 um. The repairs made
since then, with the index ring's three-line write queue (commit 9aae381),
synthesize to 139,239 cells with 19,190 um2 of standard cells, which start
at 56.8% utilization of the same core.

Macros stand along the north edge, which has few pins, and at the east edge:

* The two index buffers are in the north-west, above the index logic, with
  their pin edges facing each other across a 30 um channel. With 10 um, the
  channel's mouth overflowed in global routing (``runs/routing.rst``).
* The group metadata and the four reorder banks stand in a row in the north
  centre above the tracker. The register files are abutted back to back in
  pairs, so that their pin edges face routing channels.
* The four crossing FIFO macros stand as a 2 x 2 group at the east edge,
  below the keep-out. The packer's write stage is on their west side, and the
  egress registers are between them and the east pins.

Halos are 5 um on pin edges and 2 um on other edges, with none on an edge
against the core boundary. Each pin edge keeps room for about five hold
buffers per input. The free area is checked region by region at floorplan,
and no region may be over 60% full before timing repair. The contexts are
a large unit (1,920 flops at four contexts) and may move away
from the west pins if the region under the index buffers is short of room.

Logic follows the data from west to east. The command decoder and the
index address unit sit between the west pins and the index ring, the
unpacker in the south-west between the ingress pins and the write lanes,
the index fetch logic under the ring, the iterator in the south centre,
and the tracker logic, the contexts and the packer in the east, between
the reorder banks and the crossing FIFO. The region check's five regions
follow where a global placement of the RTL puts each unit.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
   * - South
     - ``host_*`` (west to east: write lanes, index lane, read lanes 0 to
       3, each lane's request and response together)
     - 1,482
     - M5, and M7 where spacing requires it
   * - West
     - ``cmd_*``, ``ing_*``
     - 448
     - M4, M6
   * - East
     - ``egr_*``
     - 260
     - M4, M6
   * - North
     - clocks, resets, ``scan_*``
     - 36
     - M5

At two M5 tracks (96 nm) per pin, the south pins need about 142 um of the
235 um edge. The keep-out is a 20 x 20 um square at the north-east corner of
the core. It holds no cell, macro, pin or wire on M1 to M7, so no north or
east pin lies within 20 um of that corner. Only the M8 and M9 power mesh
passes over it.

Power grid and IR budget
------------------------

The grid has rails on M1 and M2, straps on M5 and M6, and a mesh on M8 and
M9, which carry power alone. The M5 and M6 straps are dense over each macro,
whose supply pins are M4 stripes. The chip's bumps land VDD and VSS on the M9
straps at a 50 um pitch for each rail, the two rails staggered by 25 um, with
16 um pads, and those landing points are the sources of the IR analysis.
About ten bumps of each rail fall on the block.

Static drop stays within 2% per rail, which is 14 mV at the typical 0.70 V
supply. The macros count the specification's 2 mW per 64x256 macro and
1.5 mW per other macro, 17.5 mW in all, and the standard cells count the
power of the workload run. Both macro power and macro current are estimates
resting on the abstract SRAM models. Static IR is run on the first placed
database, before the grid is taken as final.

Clock plan
----------

Each clock has its own tree. The trunks, from the clock pin to the inputs of
the leaf buffers, route on M6 and M7 with double spacing at the default
width (twice the default width is in no width table of the layers; the
global router reserves it all the same, which leaves the trunks room), and
at least 95% of their wire length lies on those layers, as measured by
the project's own script. The trunk rule holds on M6 and M7 only, so the via
stacks down to the buffers' pins are drawn at the default spacing. Leaf nets
use M2 to M5. No register hangs on a trunk net, since the global router
routes a clock net that reaches a register as a leaf net on the signal
layers: the tree stage moves any register that the tree builder left on a
trunk net to the nearest leaf net below it. At the end of the global-route
stage, every trunk net whose guides still run below M6 gets them raised to
M6 (horizontal) and M7 (vertical), with via stacks in the global cells of
its pins, so that the detailed route takes the trunks there together with
every other net. Macro clock pins hang on the
register tree, so that the macros' insertion delay matches that of the
registers they talk to. The ``port_clk`` tree is small and local to the east
side.

Skew is at most 80 ps in each domain. Clock slew is at most 60 ps at every
corner and mode, and the tree is built to meet it at SS, where slew is worst.
On placement parasitics the tree is held to 45 ps at SS, which leaves 15 ps
for the routed wires. Leaf clusters hold at most 24 registers within 30 um,
every clock gate is an ICGx3, and each tree buffer whose net still passes
45 ps after the tree is built is upsized (BUFx8 to BUFx12f, BUFx12f to
BUFx24, which has the input load of a BUFx12f). Each clock's root buffer is
moved beside its port, so that the port's driver sees a short net, and the
run from there to the tree gets a BUFx12f repeater every 60 um at most.

The tree builder treats the clock gates (37 at four contexts) as sinks of a
tree of their own and balances their branches against the register tree only
coarsely. On the trial placement that left some gated registers 200 ps ahead of the others.
The flow therefore measures, after the tree is built, the mean clock arrival
at the registers behind each gate, and delays each gate that is early by more
than 15 ps with buffers ahead of its clock pin. The macros' clock pins are
taken off the clock nets before the tree is built. Each macro then gets a
BUFx24 of its own for each of its clocks, beside its clock pins and driven
from the input net of the nearest leaf buffer of that clock, so that the
macro is clocked at the level of the registers. A macro clock pin of 25 fF
loads a leaf buffer as much as 54 register clock pins, so macro pins hung on
leaf nets took those leaves to 123 ps of clock slew at SS. Joined to the input
net of a leaf buffer directly (run 16), they turned that trunk net into a leaf
net for the global router, which routed it on M2 to M4 with the trunk rule,
and the far leaf buffer saw 643 ps of clock slew at SS.

Threshold voltages
------------------

LVT is the base flavour for flops, clock buffers and logic. SLVT is used on
critical paths only, such as the three single-cycle loops and the port paths,
and stays at or under 35% of cells. After the tree, and again in the ECO on
the routed block, the slowest cells of each failing setup path are swapped to
their SLVT twins, which share footprint and pins. RVT is used for hold buffers and may be
used for logic with slack to spare.

Timing budgets
--------------

The table shows how much of each period is left for logic and wire after
uncertainty, flop overhead and the end-of-life derate. The flop overhead
takes the kit's SDFHx1 LVT figures at SS (about 75 ps clock to output and
40 ps setup).

.. list-table::
   :header-rows: 1

   * - Item (ps)
     - ``core_clk``
     - ``port_clk``
   * - Period
     - 909
     - 833
   * - Setup uncertainty
     - 30
     - 30
   * - Flop overhead, 115 x 1.134
     - 130
     - 130
   * - Left for logic and wire, derated
     - 749
     - 673
   * - Same, as SS delay before the derate (divided by 1.134)
     - 660
     - 593

The aging part of the derate is the factor 1.08. A path that just fits the
879 ps (909 less 30) at beginning of life takes 8% more at end of life, about
70 ps, so each single-cycle loop is designed to the end-of-life column. In the
three loops the launching and capturing registers are mostly the same, so
common path pessimism removal takes the clock derate back out of those paths.

Port budgets count from the mean clock arrival at the registers. Every output
is driven from a register, every input reaches a register through little
logic, and those registers stand close to their pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - External delay
     - Left inside, derated (ps)
   * - South, ``host_*``
     - 360 ps of ``core_clk``
     - 909 - 360 - 30 = 519
   * - West, ``cmd_*`` and ``ing_*``
     - 450 ps of ``core_clk``
     - 909 - 450 - 30 = 429
   * - East, ``egr_*``
     - 400 ps of ``port_clk``
     - 833 - 400 - 30 = 403

Each inside figure covers the input buffer, the wire and the register setup
for an input, or the clock to output, the wire and the output buffer for an
output. Every port is driven by ``BUFx4_ASAP7_75t_R`` and loads 4 fF.

Throughput
----------

Four elements per core cycle is 4.4 billion elements per second. With 8-byte
elements that is 32 bytes, one full 256-bit beat, every core cycle. The
workload run measures elements issued on the host lanes per 1,000 core cycles,
and the specification asks at least 3,960 (99% of 4,000) in each direction.

**Egress header beat.** A gather packet of N payload beats takes N core cycles
to write and N + 1 port cycles to send. The egress side keeps up when (N + 1)
x 833 ps <= N x 909 ps, which is N >= 833 / 76 = 10.96. At N = 11 both sides
take 10.0 ns (12 / 1.2 GHz against 11 / 1.1 GHz), with no margin. At N = 12
the port side takes 13 x 833 = 10.83 ns against 12 x 909 = 10.91 ns, so 12
payload beats is the first packet length with margin, and the interface
specification states that figure. At the default 64 beats the egress stream is
busy 65 x 833 / (64 x 909) = 93% of the time. Scatter has no header beat,
because its header travels on the ingress sideband.

**Reads in flight.** The tracker has 128 group slots, and each slot is the
tag on all four lanes, so 128 x 4 = 512 reads can be in flight. At four reads
a cycle that holds full rate for a read round trip of up to 128 core cycles
(116 ns), provided each lane holds about as many credits as its round trip has
cycles.

**Index round trip.** With 64-bit offsets, four elements take 32 bytes of
offsets, one ring row a cycle. A row is refetched the cycle it is read, so the
ring must hold every row that is on its way back. That is the index round trip
L plus about eight cycles of request, response capture, write queue and read
pipeline. The 128-row ring therefore holds full rate for L up to
128 - 8 = 120 core cycles. With 32-bit offsets a row lasts two cycles, and L
may reach 240 cycles. While both directions stream indexed elements, they
alternate in the address stages and each takes two elements a cycle. One
64-row macro per direction then supplies a row every other cycle with 64-bit
offsets, which matches that rate. A direction that streams alone has the
joined ring and its full rate (see *Index ring*).

Sizing parameter
----------------

``NUM_CONTEXTS`` is the parameter that moves the size most among the
parameters. It was planned at 8 and is accepted from 4 to 16, and throughput
does not depend on it. Each context holds about 480 flops of descriptor
fields and running state, about 2,000 cells with its logic. The block is
built at 4, the accepted value nearest the planned size, and the bench passes
at 4 and at 16 (``make bench-16``).
