Design review
=============

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it. They worked concrete cases through the plan
and reported only the faults that they could show. Cases O1 to O7 concern
ordinary operation, L1 to L8 limits, errors and mode changes, and B1 to B6 the
area, timing and power budgets. Each fix is now in the *Plan* or the
*Interface* page.

A run of the testbench ``tb/gse_tb.sv`` is named by its plusargs (for example
``+test=workload``). A flow run is named by its make target or its sign-off
check. The last column names the run that covers each case. Every bench run named
here passes on the frozen RTL of commit 1e6d1bc under ``signoff run --only bench``.
Flow runs and their results are recorded in ``runs/``; the routed checks
named for some budget cases have not been run yet.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A header beat on ingress costs one cycle in 65 for a 64-beat scatter
       packet of 8-byte elements. That is 3,938 elements per 1,000 cycles,
       under the 3,960 asked, and the core clock has no headroom to hide it.
     - Serious
     - The ingress header travels on a sideband (``ing_first``,
       ``ing_context``, ``ing_count``), so scatter takes four elements a
       cycle for any packet length.
     - ``+test=workload`` (scatter figure, 64-beat packets).
       ``+test=scatter`` runs one- to three-element packets for function.
       The rate with short ingress packets is not covered yet.
   * - O2
     - Ping-pong index buffers swapped by halves give 4 x 64 / (64 + L)
       elements a cycle with 64-bit offsets, 1,333 per 1,000 cycles at a
       128-cycle index round trip.
     - Serious
     - One 128-row ring, even rows in one macro and odd rows in the other.
       Each row is freed when read and refetched at once, and responses are
       written through a short queue in the macro's free cycles.
     - ``+test=workload`` (indexed gather, 64-bit offsets, 100-cycle index
       round trip). It prints the figure, but no locked goal bounds it yet.
   * - O3
     - A row of three elements either ends a group at each row end, giving
       3,000 elements per 1,000 cycles, or needs a one-cycle next-state loop
       that the plan did not list.
     - Serious
     - Groups cross row and plane ends. The loop holds only narrow counters,
       with row lengths and stride multiples computed at load, and the
       addresses are formed in later stages.
     - ``+test=gather_strided`` (inner counts 1, 3 and 5, function only).
       The loop's slack shows in the placed timing report of ``make place``
       and in the sign-off setup check. The rate with an inner count of 3 is
       not covered yet.
   * - O4
     - A gather held back by egress fills the shared index and address
       stages. Ingress for a scatter context then stalls, and two engines
       that exchange packets deadlock.
     - Serious
     - A gather group enters the shared stages only with its slot and read
       credits reserved, and a scatter group only with its write credits and
       data. With both directions indexed, each holds one index macro.
     - ``+test=concurrency`` (strided and indexed scatters finish while
       ``egr_ready`` is held low).
   * - O5
     - An 8-byte atomic at a 12-byte stride spans two words, and one masked
       write lane loses bytes or the carry.
     - Serious
     - Elements are aligned to their size. Misaligned strided descriptors
       are rejected at decode, and misaligned indexed elements are handled
       as in S2.
     - ``+test=commands`` (each rejection code). ``+test=gather_indexed``
       and ``+test=scatter`` (misaligned indexed elements).
   * - O6
     - Gather packets under 12 payload beats cannot hold four elements a
       cycle through one egress header beat per packet.
     - Minor
     - No hardware change. The limit is stated in the interface
       specification under *Throughput*, and the workload uses full packets.
     - ``+test=workload`` (64-beat packets). The rate of short egress
       packets is not covered yet.
   * - O7
     - Writes to one word from two lanes, and a gather reading what an
       earlier scatter writes, had no stated outcome.
     - Minor
     - The order is free across lanes and groups. Atomics commute, a plain
       store leaves either value, and the fence bit waits for the write
       credits. The interface specification states each case under *Where
       requests meet*.
     - ``+test=scatter`` (every opcode with elements meeting on one address,
       fenced gather and fenced scatter). ``+test=gather_strided`` (repeated
       reads of one address).
   * - L1
     - After a core reset alone with reads in flight, a stale response for
       tag 0 completes a new group with old data, and the returned credits
       overrun the host.
     - Serious
     - ``host_active`` output. While it is low the host drops its responses
       and holds its credits, then grants credits afresh. The credit
       counters reset to zero, and a response whose tag is not in flight is
       dropped and counted.
     - ``+test=reset_core`` (a core reset at each of 36 points of a gather).
       ``+test=commands`` (stray responses on every lane).
   * - L2
     - A reset of one domain alone leaves the packer and egress out of step
       by the beats lost, and every later packet is misframed.
     - Serious
     - On a port reset the write side shows full and the packer drops the
       rest of its open packet. On a core reset egress ends the open packet
       with fill beats, ``egr_last`` and ``egr_error``. The packet length is
       latched in each header.
     - ``+test=reset_core``, ``+test=reset_port`` and ``+test=reset_both``
       (each reset swept over the beats of two-beat packets, and in
       mid-traffic).
   * - L3
     - An ingress packet cut by a core reset makes its next beat read as a
       header, and the engine scatters to random addresses.
     - Serious
     - ``ing_first`` marks each packet. After a reset, beats are discarded up
       to the next first beat. A packet for a context with no active scatter
       is dropped and reported.
     - ``+test=reset_core`` (ingress offered across the reset).
       ``+test=scatter`` (stray beats between packets, packets for a free
       context).
   * - L4
     - A synchronous reset does not reach registers behind a closed clock
       gate, so a context can stay active through a reset.
     - Serious
     - Every clock-gate wrapper opens while its domain's reset is asserted.
     - ``+test=reset_core`` and ``+test=reset_both`` reset in mid-traffic,
       but no bench run makes sure that a gate is closed at the reset. The
       four-state reset simulation (``make reset-sim``, run by ``make
       signoff``) starts the layout netlist with every register and gate
       latch unknown and fails on a control output that is still unknown
       after the reset, which a register behind a gate that stayed closed
       would leave.
   * - L5
     - Host read errors and illegal descriptors had no report and no check,
       and an error input left unread fails the structure check.
     - Serious
     - ``egr_error`` on the last beat of a poisoned packet, the ``cmd_cpl_``
       completion stream with a status, and checks at decode.
     - ``+test=gather_strided`` (read errors mid-packet).
       ``+test=gather_indexed`` (offset line and element read errors).
       ``+test=commands`` (each illegal descriptor). The sign-off structure
       check.
   * - L6
     - A ready driven by a register with a synchronous reset is still high
       at the first edge of a reset.
     - Minor
     - First fixed by asserting the reset synchronizer asynchronously. That
       fix was replaced by S3, in which the readies fall one cycle before the
       logic is reset.
     - ``+test=reset_core``, ``+test=reset_port`` and ``+test=reset_both``
       (the bench fails any ready, ``host_active`` or ``egr_valid`` that is
       high from the third edge of a reset).
   * - L7
     - Scan traps at sign-off: a chain ending on a synchronizer's first
       stage, a reset crossing that needs its own entries in the shift
       modes, and ``scan_en`` held in the flow SDC, which leaves gated flops
       without hold repair in shift.
     - Minor
     - All three are rules in the plan's *Scan* section.
     - ``make check-floorplan`` in CI (no chain ends on a synchronizer's
       first stage), and the sign-off crossing and hold checks in the shift
       modes. The scan shift simulation (``make scan-sim``, run by ``make
       signoff``) shifts a random stream through every chain of the layout
       netlist and compares each ``scan_out`` with its traced chain.
   * - L8
     - The Murphi models left out resets in flight, error responses, the
       index rows, and the header queue with its FIFO.
     - Minor
     - The message model now holds each of them, and each counterexample
       becomes a testbench case.
     - ``make model`` (the Murphi models, run outside CI).
   * - B1
     - Sign-off adds the macro power to what the fakeram Liberty already
       charges (about 3 mW a clock pin), about 85 mW against the 17.5 mW
       that the specification gives. No grid within M1 to M9 closes 2% at
       that current.
     - Serious
     - Sign-off reads run-time copies of the macro Liberty files without
       their power groups, so that each macro counts 2 or 1.5 mW. The M5
       straps are dense over the macros, and static IR runs on the first
       placed database.
     - ``make ir`` on the first placed database, then the sign-off power
       and IR checks.
   * - B2
     - With 5 um halos on every edge and the data-flow regions in the west,
       the strip under the index buffers is near 80% full before hold
       buffers.
     - Serious
     - Halos of 5 um on pin edges and 2 um elsewhere, none against the core
       edge. Register files abutted in pairs. A region-by-region area check
       at floorplan, with no region over 60%.
     - The region check that ``make floorplan`` runs.
   * - B3
     - The pins were summed as 1,850 where the port list gives about 2,260,
       and 226 x 113 um was 52% of the whole core rather than of the core
       less the keep-out.
     - Minor
     - Corrected. Utilization is counted over the core less the keep-out,
       with scan flop area. The port list in the interface specification
       now gives 2,226 pins.
     - ``make check-floorplan`` in CI (outline and utilization over the
       core less the keep-out).
   * - B4
     - Swapping flops to SDFH after floorplan adds about 875 um2, and chains
       stitched after global placement left the CI chain check nothing to
       read.
     - Minor
     - The outline is sized with SDFH area, and the chains are stitched
       within the CI flow.
     - ``make check-floorplan`` in CI (chains stitched and balanced after
       global placement).
   * - B5
     - A 1.10 instance derate on the macros would replace the 1.134 aging
       derate, and the 60 ps typical clock-slew check needs a TT corner.
     - Minor
     - A macro derate of 1.188 in the end-of-life modes, and every mode
       timed at SS, TT and FF.
     - The sign-off SDC, corner and clock checks.
   * - B6
     - The cover for the index latency was missing.
     - Minor
     - As O2.
     - As O2.

Second review
-------------

A second review of the plan found cases S1 to S4. Case S5 was added with the
fenced gather's hold on ingress. Each held against the plan, and its fix is now
in the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Index rows prefetched for one context fill the ring while the
       iterator waits on another context's scatter packet, and ingress
       hangs. In the same way, an indexed gather that has filled both
       macros blocks a later indexed scatter while egress is stalled.
     - Serious
     - Rows are tagged by direction and context, and only the context being
       served is fetched. Rows that were not read are discarded and fetched
       again later, and a row is reused only after its outstanding response
       has returned. See *Where requests meet* in the interface
       specification.
     - ``+test=concurrency`` (indexed scatter finishing while an indexed
       gather is held by ``egr_ready``, interleaved indexed scatter contexts,
       indexed gather and scatter at once).
   * - S2
     - Dropping a misaligned indexed element leaves its lane without a
       response, so the group never retires and the tracker hangs, or the
       packet comes out shorter than its header says.
     - Serious
     - The element keeps its place and sends no request. Its reserved credit
       is returned, and its lane is marked done with zero data. The
       descriptor completes with ``MISALIGNED``. In a scatter the element's
       data is consumed and not written. See *Gather* and *Completions* in
       the interface specification.
     - ``+test=gather_indexed`` (misaligned elements in every round, and
       with an offset line error). ``+test=scatter`` (misaligned indexed
       scatters).
   * - S3
     - A reset asserted asynchronously reaches data inputs and clock-gate
       enables at different times around a clock edge. A host write can
       leave with a changed address, a gated clock can give a runt pulse,
       and a command accepted at that edge is lost.
     - Serious
     - The reset synchronizer synchronizes assertion as well as release, and
       the readies fall one cycle before the logic is reset. See *Clocks and
       resets* in the interface specification.
     - ``+test=reset_core``, ``+test=reset_port`` and ``+test=reset_both``
       (transfers offered around each reset, at the minimum length).
   * - S4
     - A port reset loses finished packets that are still in the crossing,
       while their descriptors have already completed with ``OK``.
     - Serious
     - A gather completes only after the port side confirms the last beat of
       its last packet. On a port reset, every descriptor with an
       unconfirmed packet completes with ``PORT_RESET``. See *Completions*
       and *Resets with traffic in flight* in the interface specification.
     - ``+test=reset_port`` (a port reset while finished packets wait in the
       crossing with ``egr_ready`` low).
   * - S5
     - Fence under steady scatter. A fenced gather waits until every write
       lane holds ``FENCE_CREDITS`` credits, but only a fenced scatter held
       ingress. Steady scatter from another context keeps writes in flight, so
       the gather never starts.
     - Serious
     - While any descriptor waits for its fence, no ingress packet starts, so
       the packets already started drain and the host returns every write
       credit. The wait ends on write credits alone, so egress never holds
       back a scatter through it. Writes that start once the fence is met are
       later than the gather in order. A fenced indexed gather requests no
       offset line before its fence is met. See *Gather* in the interface
       specification.
     - ``+test=fence`` (steady scatter from one context, a fenced gather of
       elements just written, the start bound and the data read).

Index ring review
-----------------

The change that gives the index buffers to the directions that demand them
(*Index ring* in the plan) was reviewed in the same way, twice. The first
review found R1 to R12 in the change as proposed. The second found N1 to N7 in
the answers to the first. The fixes are in the plan's *Index ring* and
*Indexed element path* sections and in the interface specification under
*Indexed elements*, *Host index lane*, *Gather* and *Where requests meet*.
Here L is the longest index line round trip and R = 2L + 12 is the bound on a
restart.

On the RTL frozen at commit 1e6d1bc every bench run named in the table
passes, and ``indexed_gather_open_scatter_elements_per_kcycle`` reads 4,000
against 3,960 (1,992 before the change).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A join that waited for the keeping direction to read one row could
       discard a waking scatter's first group, so its first write came at
       about 390 cycles against the stated 2L + 32 = 272, and a third change
       gave about 640 against 4L + 44.
     - Serious
     - No join guard. The owner bits copy the wants, and a split loads both
       hold counts, so nothing changes for 1,024 cycles after it. A change
       never touches a group that has been taken. At most three restarts
       come before a first group, so the bound is 6L + 56, and 2L + 32
       without an indexed gather within 2,048 cycles.
     - ``+test=concurrency`` (an indexed scatter finishes while
       ``egr_ready`` holds the gathers back). In the index ring cases of the
       same run every indexed scatter packet is held to 2L + 32 or 6L + 56
       from the later of its first beat and the previous packet's last
       write, at L = 60.
   * - R2
     - The want dropped while a direction served a strided context or none,
       so a gather alternating indexed and strided packets restarted the
       scatter twice per packet, 837 elements per 1,000 cycles against
       1,980.
     - Serious
     - The want is the demand, or a count loaded with 1,023 on each demand.
       Plan and interface specification give one definition.
     - ``+test=concurrency`` (the gather alternates indexed and strided
       64-beat packets while an indexed scatter streams. In a 1,000-cycle
       window none of the scatter's offset lines is fetched again, so the
       ring keeps its owners, while the gather's own lines are discarded at
       each change of its served context). The scatter's rate (1,972
       elements per 1,000 cycles with 4 contexts, 1,856 with 16) is printed
       but not bounded, because the rate table assumes one descriptor in
       each direction. The gather's refetches after each context change
       take index credits from the scatter.
   * - R3
     - With ``egr_ready`` low and the scatter paused for more than 1,024
       cycles, a guarded change from one joined ring to the other never came,
       and the scatter never got a row.
     - Serious
     - The owner follows the wants with no condition, so a demanding
       direction owns a macro three cycles later whatever the other does.
     - ``+test=concurrency`` (both directions stream, then egress and
       ingress stop together. The gather stops last, and the scatter resumes
       2,048 cycles after both with ``egr_ready`` still low: first write 77
       cycles after the packet's first beat against 6L + 56 = 416).
   * - R4
     - The rate while both stream had no window, and a scatter that wakes
       about every 1,500 cycles leaves the gather 1.34 elements a cycle,
       where the always-split ring gave 2.
     - Serious
     - Windows are given for each rate, with a floor of
       2 x (1,024 - R) / (1,024 + R), 1.21 at L = 120, and the loss against
       the always-split ring is stated. The 1,024-cycle hold is kept.
     - ``+test=workload`` (indexed gather beside an idle indexed scatter,
       ``indexed_gather_open_scatter_elements_per_kcycle``, 4,000 against
       3,960 in the stated window) and ``+test=concurrency`` (both
       directions streaming, 2,000 elements per 1,000 cycles each against
       1,980, and a scatter waking every 1,400 cycles, 1,960 against the
       floor of 1,543 at L = 60).
   * - R5
     - No index credit count was stated. With one credit the first write
       came at about 507 cycles, and 16 credits give 530 elements per 1,000
       cycles.
     - Serious
     - The index lane needs L + 3 credits for the rates and 4 for the
       bounds (see N2).
     - ``+test=workload`` (128 index credits at L = 99). The bounds with four
       credits are covered under N2.
   * - R6
     - A fenced indexed gather cannot request a line within 64 cycles,
       and fetching its offsets before the fence would read a stale array.
     - Serious
     - No offset line is requested before the fence is met, and the bound
       includes the index round trip (see N1).
     - ``+test=fence`` (fenced indexed gathers whose offsets a strided and
       then an indexed scatter has just written: no line before the fence,
       and the first read against 2L + 80 and 6L + 104). The run is a listed
       miss for the fence hold stated above.
   * - R7
     - The listed terms of the held flag left out the fence and the packet
       opening, so a fenced gather waiting for its fence would split the
       ring.
     - Minor
     - The demand is the iterator's grant without the offsets-ready term,
       with every term listed. A gather with no open packet does not demand.
     - ``+test=concurrency`` (a fenced indexed gather waits about 60 cycles
       for its fence while an indexed scatter streams alone. None of the
       scatter's offset lines is fetched again before the fence is met).
   * - R8
     - The state at a change of a row in flight, of a line in the write
       queue, and of a response in the change cycle was not defined.
     - Minor
     - Such a row is marked discarded and stays busy until its write or
       response. Every line presented up to the change is discarded, and a
       line read for a group not yet taken is dropped with the window.
     - ``+test=concurrency`` and ``+test=random`` (owners change with
       offset lines in flight, checked through data and stray counts).
   * - R9
     - Reset values of the mode, the counts and the flags were not given.
     - Minor
     - After a core reset the owner is the gather alone, both counts are 0
       and neither direction demands. A descriptor load leaves the counts.
     - *Index ring* in the plan. Not yet covered by a run.
   * - R10
     - The bounds counted from internal events that the ports do not show.
     - Minor
     - Every bound counts from host-lane requests and writes or ingress
       beats. A change caused by a lapsed want takes effect 1,022 cycles
       after the direction's last request or write.
     - *Indexed elements* in the interface specification.
   * - R11
     - The hold figure at L = 100 used a restart of L + 10, where a busy
       start row gives 2L + 12.
     - Minor
     - Every figure uses R = 2L + 12.
     - *Index ring* in the plan.
   * - R12
     - The interface's ownership sentence did not match the plan.
     - Minor
     - Rewritten from the rule.
     - *Where requests meet* in the interface specification.
   * - N1
     - Scatter ingress resumes as a fenced indexed gather's fence is met.
       The scatter requests lines in the cycles before the split, and one
       of their rows is the gather's start row, so its first line leaves
       about L - 66 cycles after the stated 72. The first request can also
       be discarded by a later split.
     - Serious
     - The bound is on the first element read and uses R, because the start
       row is not chosen among the free rows: 2L + 80 without an indexed
       scatter within 2,048 cycles, and 6L + 104 otherwise.
     - ``+test=fence`` (an indexed scatter writes the fenced gather's
       offsets, 6L + 104) and ``+test=concurrency`` (after both directions
       stop, 2L + 80). Ingress does not yet pause for the fence, so the
       scatter has finished before the fence is met.
   * - N2
     - The bounds were stated for L up to 500 with L + 3 credits, more than
       the 255 that a host may hold.
     - Minor
     - Rates with L + 3 credits (243 at L = 240), bounds with 4, because a
       discarded line returns its credit when its row is free again.
     - *Host index lane* in the interface specification.
       ``+test=concurrency`` with four index credits at L = 200: two scatter
       packets beside an indexed gather (355 and 201 cycles against
       6L + 56 = 1,256), a scatter packet of a new context after a stop
       (222 against 2L + 32 = 432) and a fenced indexed gather after a stop
       (234 against 2L + 80 = 480).
   * - N3
     - The restart count of 6 cycles from the first row read to the host
       lane disagreed with the five-cycle path table.
     - Minor
     - One stage table from the read grant to the lane register. The
       index buffer read is cycle 1, the lane register is loaded at the end
       of cycle 5, and the grant is 6 cycles ahead of the host lane.
     - *Indexed element path* in the plan. Not yet covered by a run.
   * - N4
     - The rate windows rested on internal conditions and an undefined first
       request, so a scatter that streamed throughout could measure 1,492
       in a window that the text allowed.
     - Minor
     - The windows are defined by port conditions and start from a
       direction's first request or write after more than 1,024 cycles
       without one. A packet boundary does not end a window.
     - *Indexed elements* in the interface specification.
   * - N5
     - An error response on a discarded line had no stated outcome.
     - Minor
     - It affects nothing. Only the response to the line that is read for an
       element counts.
     - ``+test=concurrency`` (the gather's lines in flight when the
       scatter's lapsed want joins the ring are answered with errors. The
       gather completes with ``OK`` and its data, and
       ``STRAY_RESPONSES`` stays 0).
   * - N6
     - The order of the two directions' line requests on the index lane was
       not given.
     - Minor
     - They alternate while both have a line to request, and the order is
       otherwise free.
     - *Where requests meet* in the interface specification.
   * - N7
     - In a split ring that neither wants, three statements were false: a
       pausing direction does not keep its rows, a scatter packet of a new
       context meets two restarts, and a first request can come about 20
       cycles after the demand. The bounds still held.
     - Minor
     - The statements are reworded, and the restart table has a row for
       this state, which costs one R from the demand.
     - *Index ring* in the plan. ``+test=concurrency`` stops both
       directions after a split and then starts a scatter packet of a new
       context (80 cycles against 2L + 32 = 152) and a fenced indexed
       gather (90 against 2L + 80 = 200). The state itself is not reached,
       because it needs the last groups of both directions in one cycle and
       the groups of the two directions alternate.

Protocol model findings
-----------------------

The Murphi models in ``model/murphi`` (``make model``) found the cases
below. Each rule is now in the interface specification or the RTL. A
directed bench case for each counterexample is still to be written where
the last column says so.

.. list-table::
   :header-rows: 1
   :widths: 5 45 30 20

   * - Case
     - Counterexample
     - Rule
     - Bench case
   * - M1
     - Retire counts a response that arrives in its own cycle and reads the
       reorder bank at the edge that writes it, so the regfile returns old
       data.
     - Retire reads only on registered done bits, a cycle after the bank
       write.
     - ``+test=gather_strided`` (a gather of 1,024 elements whose lane 3
       answers three cycles after the others, so that every group completes
       on a lone response while its slot's bank still holds the group
       before. A second gather has every lane answer in the cycle after its
       request. The data is checked at egress.)
   * - M2
     - A stray response with tag 0 arrives while the tag-0 request sits in
       the lane register, is matched, and the real answer is then dropped.
     - A response in its request's own cycle is stray.
     - ``+test=commands`` (every tag 0 request of a 1,024-element gather
       meets a response with its tag in the request's own cycle, with an
       error on lanes 1 and 3. The data is checked at egress, and
       ``STRAY_RESPONSES`` counts each such response.)
   * - M3
     - After a core reset the port side discards for a few cycles, so a
       packet written then is lost and the next one misframed.
     - The write side stays full after a core reset until the port side
       has seen the release.
     - ``+test=reset_core`` (random timing only)
   * - M4
     - A last beat held by ``egr_ready`` through a core reset is accepted
       afterwards and confirms a new descriptor's packet.
     - A packet cut by a core reset is never confirmed.
     - ``+test=reset_core`` (random timing only)
   * - M5
     - A header held through a whole core reset is filled with the next
       descriptor's payload.
     - A cut packet is always finished with fill, even after the reset ends.
     - ``+test=reset_core`` (random timing only)
   * - M6
     - Both packets are accepted on egress, then a port reset hits while
       their confirmation is crossing, and the descriptor reports
       ``PORT_RESET``.
     - Stated in *Resets with traffic in flight* as allowed.
     - ``+test=reset_port`` (a two-packet gather has its last beat taken
       from four port cycles before a port reset to the reset's third edge,
       one case a cycle. Each completes with ``OK`` or ``PORT_RESET`` and
       data 0 after both packets went out whole. ``PORT_RESET`` comes when
       the beat is taken at the second or third edge.)
   * - M7
     - A write issued before a core reset is performed after the fresh
       credit grant, and its credit pushes the counter past the grant.
     - The host settles every earlier write, without a credit, before it
       grants write credits afresh.
     - ``+test=reset_core`` (the host holds the writes in flight at a core
       reset and performs them after ``host_active`` rises, before its fresh
       grant and without a credit. A fenced scatter and a fenced gather then
       find exactly ``FENCE_CREDITS`` on every lane.) The rule binds the
       host, so the case shows the engine beside a host that keeps it at the
       latest moment allowed.
   * - M8
     - Reusing an index row whose discarded request is still in flight
       gives two requests with one tag.
     - A discarded row is reused only after its response returns.
     - ``+test=concurrency``

Surviving mutants
-----------------

``signoff run --only mutants`` on the RTL of 1e6d1bc, on the repaired RTL
of 91bac64 with the bench of 62fab1e, and on the RTL and bench of c7d91bf
leaves the same four mutants alive (27 of 30 caught, 19 of 20 in control
logic). They stay listed here as weaknesses of
the bench, not as proofs.

The gather's want count with bit 1 stuck at 1 (``gse_idx_fetch.v``,
``g_hold[0].ring_hold[1]``) never runs down, so the gather never gives up
the index buffers. It is caught by the gather lapse case of
``+test=concurrency +seed=5``. Both directions stream indexed elements until
the gather ends. The scatter's first offset line fetched again must then be
requested exactly 1,027 cycles after the gather's last request (the change
of hands at 1,022 cycles and five cycles of restart), and the scatter must
reach the joined rate of 3,960 elements per 1,000 cycles.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the bench does not see it
   * - ``gse_packer.v``, ``flush_pending`` stuck at 0
     - Only a packet's last group can be short, and its bytes end below the
       beat boundary, so a group never spills into a second beat and the
       flush never fires. The two flush branches are the only packer
       branches that no run reaches. The flush logic is unreachable.
   * - ``gse_egress.v``, ``~final_beat`` stuck at 1
     - A packet's last beat and its tail entry are pushed at the same core
       edge and cross through identical synchronizers, so in zero-delay
       simulation the tail is always present with the last beat. In silicon
       the two synchronizers may resolve a port cycle apart, which the bench
       cannot show without modelling metastability.
   * - ``gse_unpacker.v``, ``g_fit[0].needed[0]`` stuck at 1 in
       ``needed < {1'b0, lines}``
     - After a cycle without a scatter take, the mutant counts one offset
       line more than a group needs when the group ends in the first or
       third line of the offset window, for example exactly at the end of a
       line. The group then waits for the next line, and is never taken
       early. The next line is usually in the window already, and is late
       only when the index lane has fewer credits than its round trip has
       cycles. Then a packet can start up to one index round trip later,
       which stays inside its start bound of 2L + 32 (6L + 56 beside an
       indexed gather). The specification states no tighter figure for such
       a packet, so no check can fail on the mutant.

       On a copy of the RTL with the mutant, the twelve bench runs give the
       same element writes and offset line requests, in the same cycles,
       as on the real RTL. 308 directed scatters were also run, with 4, 64
       and L + 3 index credits, L from 60 to 500 cycles, 32 and 64-bit
       offsets starting at entries 0, 3 and 5, packets of 1 to 256 elements
       and ingress gaps of 0 to 150 cycles. In 39 of them, all with four
       credits, some writes came later, by up to 487 cycles at L = 500, and
       every packet met its start bound. No run with L + 3 credits, as the
       rates assume, showed a difference.
   * - ``gse_iter.v``, ``pick_valid`` reset to 1
     - The stale pick after reset is retired in the second cycle, before
       any context can become ready, which takes a four-beat descriptor
       after ``cmd_ready`` rises. This mutant also survives the bench as it
       stood before the gather lapse case.

Layout findings
---------------

The first full pass (run 16, ``runs/routing.rst``) found these weaknesses of
the flow. Each stays listed until a run shows it gone.

.. list-table::
   :header-rows: 1

   * - Finding
     - What the flow does now, and what is left
   * - The index ring macros faced each other across a 10 um channel, and
       global routing overflowed at its mouth (run 15 probes).
     - The channel is 30 um. The mouth is still among the fullest areas of
       the congestion map, with no global cell over capacity.
   * - The global router restricts the trunk nets to M6 and M7 with their
       double rule and drops the rule on congested trunk nets only after its
       last iteration.
     - Five iterations; 22 of 683 trunk nets lost the double rule in run 16
       (GRT-0273). Their width and spacing are the default ones.
   * - ``repair_design`` on global route parasitics made no progress in 26
       minutes at 171,467 nets.
     - Slew is repaired after the tree on placement parasitics, and run 21's
       sign-off run still found 33 pins over 100 ps at SS on the reset and
       scan_mode distribution. Run 22 repairs it again on the routed
       estimate with a tenth of the limit to spare (97 pins, 143 buffers);
       the routed ECO repairs what is left and routes it again.
   * - Hold padding by buffers on a routed database: on a small trial
       (the flow's own gcd example for ASAP7, routed with this flow's route
       stage), detailed routing after the insertion left nets near the new
       cell open (DRT-0206), with and without their wires removed.
     - Hold chains go in at the global route stage from the routed estimate,
       to 10 ps and including misses under one buffer (run 21 left those,
       and its sign-off run read -13.4 ps at FF). The routed ECO swaps
       threshold voltages first; where misses remain it inserts cells,
       destroys the wires of every net on a changed cell and routes them
       again. On run 22 that part changed 211 cells for nine slew misses
       and six hold pads, and its route worked on the whole block: the
       router's first iteration found 6,242 violations in 28 minutes at
       47 GB, and its second 4,469. In its third iteration it stopped with DRT-1231 on 15 scan pins of untouched flops, and the stage's retry started the router again from its first iteration,
       so an ECO that changes cells costs about as much as a route.
   * - Global placement left six cells over the keep-out's hard blockage;
       legalization moved them out (none in the placed database), but the
       floorplan check of CI failed on the globally placed database.
     - Global placement moves such cells straight below the keep-out. Run 16
       was placed before this change.
   * - Detailed routing of 175,000 cells needs more than the machine's 47 GB
       (killed at 45.8 GB, 60% through its first iteration).
     - The router keeps every tile of a checkerboard pass until the pass
       ends, so its peak follows the block's area, not the thread count
       (run 18 held 33 GB at 8 threads 30% into its first iteration). The
       block is smaller at four contexts, the route runs alone on the
       machine, and it is saved after every iteration so that it can be
       started again.
   * - The macros' clock pins, hung on the input net of a leaf buffer, made
       that trunk net a leaf net to the global router, which routed it on M2
       to M4 with the double rule: 643 ps of clock slew and 305.6 ps through
       one leaf buffer at SS.
     - Each macro clock pin gets a buffer of its own beside it, fed from the
       input net of the nearest leaf buffer (run 19). Run 20's global route
       reads 53.2 ps of clock slew at SS on the placement estimate.
   * - The routed ECO stage timed the route without parasitics: extraction
       fills the database, and the timer reads none until a SPEF is read.
     - The stage writes the SPEF and reads it into both corners.
   * - KLayout's DEF reader joins M2 paths whose end segment is shorter
       than half the wire width, and 54 database shapes were not covered in
       the GDS.
     - The stream-out lists every database shape, adds from the database
       the pieces that the reader dropped, and fails if one is still not
       covered; on run 16's database the 54 shapes are then all in the GDS
       (``tests/cases/gds``, run by CI).
   * - Scan chains stitched by location before the tree crossed between
       leaf nets at 16,049 of 22,832 shift paths, and 6,789 scan inputs
       took hold buffers.
     - The chains are threaded again leaf by leaf after the tree (1,834
       crossings on the run 16 tree).
   * - Run 17's global route missed setup on eight deep RTL paths, the
       worst by 128.7 ps through 32 cells: the unpacker's offer and take
       crossed the die twice in one cycle, and the iterator's packet
       sizing, the index window selects, the command unit's outcome merge
       and stray count, and the command unit's reset each had a long wire
       and deep logic in one cycle.
     - The RTL cuts each. The unpacker takes scatter groups itself and the
       iterator works on them a cycle later (*Scatter take* in the plan);
       the packet fit is compared in the context table; the window selects
       are registered in the grant cycle; the command unit registers its
       events and stray counts beside its counters; and the command unit
       has a reset copy of its own. Run 20, on the frozen RTL, reads -70.7 ps
       at global route, on an iterator path into a walker flag (26 cells)
       that was not among the eight.
   * - The global router's congestion report listed three global cells
       beside clusters of the contexts' clock gates at over 200 of about
       20 tracks, while its final table showed no overflow and the guides
       in one of them fitted its tracks (run 17).
     - The flow judges the final table's total overflow and keeps the
       report for reading. The detailed route of run 17 will show whether
       those spots route clean.
   * - Run 20's global route missed setup by 70.7 ps (3.2 ns in all) with
       3.4% of the cells in SLVT: the only swaps were made on the placement
       estimate after the tree.
     - The global-route stage runs the resizer's size-up and pin swaps, then
       SLVT swaps, on the routed estimate before the hold padding: +3.0 /
       +13.0 ps at SS in run 21, total 0, hold -9.8 ps before the routed
       ECO (``runs/routing.rst``, *Run 21*).
   * - No detailed route of the block converged (runs 16, 18, 20). In run
       21, 10,354 of the 11,559 violations left after four router
       iterations were Rect Only markers, every one checked on two windows
       on a clock trunk net: the trunk rule doubled the width, which is in
       no width table of M2 to M7, and its unions with default-width vias
       and pins were not rectangles. Run 16's sign-off drc found the same as
       M4.AUX.3.
     - The route stage draws the trunks at the default width with the
       double spacing kept; the global router keeps both. Run 21's route
       converged to no violation in 2 hours 33 minutes, and the sign-off
       run's routing, DRC and LVS checks pass on it.
   * - The sign-off run of run 21 left 534 registers unproved by the RTL
       check: synthesis copied read-address registers into the register
       arrays' read ports and removed flops that only ever load a constant.
     - Synthesis maps the arrays to flops first and starts every flop at
       zero, as the check does; the check proves all 21,299 registers of
       the new netlist (``runs/rtl_check.rst``). Run 22 is built from it.
   * - Run 21's clock slew reached 65.1 ps at SS where one BUFx24 of each
       command stage gate drives 16 tree buffers over 90 um; the global
       route estimate had read 53.2 ps.
     - The global-route stage makes the driver of every clock pin over 47 ps
       on the routed estimate stronger, or splits its net in halves where
       the driver is already the strongest buffer (run 22: 11 drivers, 2
       nets).
   * - Run 22's new netlist read 37 ps worse setup after the tree than run
       21's, and size-up and pin swaps on the routed estimate left -20.9 ps.
     - The global-route stage lets the resizer use all of its moves: +10.1
       ps, and +8.2 ps at the end of the stage.
   * - A route started again from a saved iteration stopped with DRT-1231
       (a pin with no access point) on a net that the restart had not
       touched, with the saved access points and with pin access computed
       again (run 21).
     - Open: the restart of the route is not proved on the whole block;
       a route that stops must start again from the pin access database.

