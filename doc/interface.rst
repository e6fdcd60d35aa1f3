Interface
=========

Monazite-GSE (`gse`) moves vector elements between host memory and the
fabric. A gather descriptor names up to three-dimensional strided or indexed
element addresses. The engine reads the elements on four host read lanes and
sends them to the fabric as packets on the egress stream. A scatter
descriptor names the addresses for elements that arrive as packets on the
ingress stream. The engine writes them, with an atomic opcode, on four host
write lanes. This page gives everything that is visible at the ports, in
enough detail to build a testbench or a host model from it.

Unless stated otherwise, every signal is sampled at the rising edge of its
clock, multi-bit fields are little endian (byte 0 in bits 7:0), and a lane
``k`` of a packed lane bus occupies the ``k``-th slice of the bus
(for example ``host_rd_req_addr[64*k+63:64*k]``). Every field that travels
with a valid signal is ignored while that valid is low, and may take any
value then.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Core clock, 1.1 GHz (909 ps). Everything except the egress side.
   * - ``port_clk``
     - in
     - 1
     - Fabric port clock, 1.2 GHz (833 ps), asynchronous to ``core_clk``.
   * - ``core_rst_n``
     - in
     - 1
     - Core domain reset, active low, asynchronous at the port.
   * - ``port_rst_n``
     - in
     - 1
     - Port domain reset, active low, asynchronous at the port.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Hold low in functional operation.
   * - ``scan_mode``
     - in
     - 1
     - Test mode. Hold low in functional operation. When high, the reset
       ports drive the registers' resets directly.
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs.

Both clocks must run while either reset is asserted. Neither clock may run
faster than its rated frequency, at which the block is timed. Outside reset
``port_clk`` may stop or run slower, and egress then waits. Each reset is sampled
by its own domain through four register stages, for assertion and for
release alike. Let edge 1 be the first rising edge of the domain's clock at
which the reset port reads low:

* After edge 3 every ready of the domain (``cmd_ready``, ``ing_ready``,
  ``egr_valid`` for the port domain) and ``host_active`` are low, so no
  transfer is accepted at edge 4 or later.
* At edge 5 every register of the domain is reset.
* The other domain sees the reset three to four of its own clock cycles
  later.

Release is the mirror image: the domain leaves reset at the fourth rising edge
after the port reads high, and its readies and ``host_active`` rise no
earlier than that edge.

A reset must stay low for at least **16 cycles of core_clk and 16 cycles of
port_clk**, whichever is longer. This covers the four synchronizer stages
in each domain, the crossing of each reset into the other domain, and the
clearing of the crossing FIFO pointers on both sides. A reset pulse shorter
than this is not supported.

What each reset does to traffic in flight is given in `Resets with traffic
in flight`_.

Command stream
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``cmd_valid``
     - in
     - 1
     - Command beat valid.
   * - ``cmd_ready``
     - out
     - 1
     - Command beat accepted when both are high.
   * - ``cmd_data``
     - in
     - 128
     - Command beat.
   * - ``cmd_cpl_valid``
     - out
     - 1
     - Completion valid.
   * - ``cmd_cpl_ready``
     - in
     - 1
     - Completion taken when both are high.
   * - ``cmd_cpl_context``
     - out
     - 4
     - Context of the descriptor or ingress packet.
   * - ``cmd_cpl_id``
     - out
     - 16
     - Descriptor or configuration packet identifier, copied from the command.
   * - ``cmd_cpl_status``
     - out
     - 4
     - Completion status, see `Completions`_.
   * - ``cmd_cpl_data``
     - out
     - 16
     - Status detail or register read data.

Commands are sequences of 128-bit beats. The type field in bits 3:0 of the
first beat gives the length: a descriptor is four beats, a configuration
packet is one. A command holds ``cmd_valid`` across its beats in any
pattern; bubbles between beats are allowed.

With its context free and the beats back to back, the command unit accepts a
strided descriptor every 48 core cycles and an indexed one every 13, because
``cmd_ready`` stays low for 44 and 9 core cycles after the last beat while the
descriptor is loaded. A strided descriptor of fewer than 192 elements cannot
keep four elements a cycle.

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
     - Description
   * - 0
     - 3:0
     - type
     - ``1`` (descriptor).
   * - 0
     - 4
     - scatter
     - 0 gather, 1 scatter.
   * - 0
     - 5
     - indexed
     - 0 strided, 1 indexed.
   * - 0
     - 7:6
     - size
     - Element size: 0 is 1 byte, 1 is 2, 2 is 4, 3 is 8.
   * - 0
     - 11:8
     - opcode
     - Scatter opcode, see `Host write lanes`_. Must be 0 for gather.
   * - 0
     - 12
     - fence
     - Start only after every earlier write has been performed.
   * - 0
     - 15:13
     - scale
     - Indexed: left shift applied to each offset (0 to 7). Ignored for
       strided descriptors.
   * - 0
     - 16
     - wide
     - Indexed: 0 for 32-bit offsets, 1 for 64-bit offsets. Ignored for
       strided descriptors.
   * - 0
     - 17
     - signed
     - Indexed: 1 sign-extends offsets, 0 zero-extends them. Ignored for
       strided descriptors.
   * - 0
     - 19:18
     - reserved
     - Must be 0.
   * - 0
     - 23:20
     - context
     - Context that runs the descriptor, below ``NUM_CONTEXTS``.
   * - 0
     - 31:24
     - reserved
     - Must be 0.
   * - 0
     - 47:32
     - id
     - Identifier, returned in the completion and in each packet header.
   * - 0
     - 63:48
     - reserved
     - Must be 0.
   * - 0
     - 127:64
     - base
     - Base byte address.
   * - 1
     - 15:0
     - count0
     - Elements in a row (strided), or number of offsets (indexed).
   * - 1
     - 31:16
     - count1
     - Rows in a plane. Ignored for indexed descriptors.
   * - 1
     - 47:32
     - count2
     - Planes. Ignored for indexed descriptors.
   * - 1
     - 63:48
     - reserved
     - Must be 0.
   * - 1
     - 127:64
     - index
     - Indexed: byte address of the offset array. Ignored for strided.
   * - 2
     - 63:0
     - stride0
     - Signed byte distance between elements of a row. Ignored for indexed
       descriptors.
   * - 2
     - 127:64
     - stride1
     - Signed byte distance between rows. Ignored for indexed descriptors.
   * - 3
     - 63:0
     - stride2
     - Signed byte distance between planes. Ignored for indexed
       descriptors.
   * - 3
     - 127:64
     - route
     - Gather: copied into every packet header. Ignored for scatter.

A strided descriptor has ``count0 * count1 * count2`` elements. Element
``(i0, i1, i2)`` has the address
``base + i0*stride0 + i1*stride1 + i2*stride2`` (modulo 2^64), and elements
are taken with ``i0`` fastest, then ``i1``, then ``i2``.

An indexed descriptor has ``count0`` elements. Element ``j`` reads offset
``j`` of the offset array, which starts at ``index`` and has 4 or 8 bytes
an entry. The offset is extended to 64 bits (signed or unsigned), shifted
left by ``scale`` and added to ``base`` (modulo 2^64).

Descriptors are checked when their last beat is accepted. A descriptor is
rejected, with no host access, when any of the following holds:

.. list-table::
   :header-rows: 1

   * - Check
     - ``cmd_cpl_data``
   * - A reserved field is not 0
     - 1
   * - The opcode is above 8, or not 0 on a gather
     - 2
   * - count0 is 0, or (strided) count1 or count2 is 0
     - 3
   * - Strided: base, stride0, stride1 or stride2 is not a multiple of the
       element size
     - 4
   * - Indexed: index is not a multiple of the offset width
     - 5
   * - context is not below ``NUM_CONTEXTS``
     - 6

Where several checks fail, the first in the table gives the data. A
rejected descriptor completes at once with status ``REJECTED``. A
descriptor that passes waits, with ``cmd_ready`` low, until its context is
free. A context is free from reset and from the cycle after its previous
descriptor's completion is taken. The command stream is therefore in order:
a descriptor for a busy context holds back every later command.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 3:0
     - type
     - ``2`` (register write) or ``3`` (register read).
   * - 15:4
     - reserved
     - Must be 0.
   * - 23:16
     - register
     - Register address.
   * - 31:24
     - reserved
     - Must be 0.
   * - 47:32
     - id
     - Identifier, returned in the completion.
   * - 63:48
     - reserved
     - Must be 0.
   * - 79:64
     - value
     - Write data. Ignored for a read.
   * - 127:80
     - reserved
     - Must be 0.

A command whose type is not 1, 2 or 3 is a one-beat command and completes
with status ``REJECTED`` and data 1. So does a configuration packet with a
non-zero reserved field, an unknown register or an out-of-range value, and
it changes nothing. Every configuration packet completes with status
``CONFIG`` and, for a read, the register value in ``cmd_cpl_data`` (0 for
a write). Completions of configuration packets and of one-beat commands of
unknown type name context 0 and carry the id from bits 47:32.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``MAX_PAYLOAD``
     - RW
     - 64
     - Largest gather packet payload in beats, 1 to 64.
   * - 0x01
     - ``FENCE_CREDITS``
     - RW
     - 16
     - Credits that the host grants each write lane, 1 to 255. A fence
       waits until every write lane holds this many.
   * - 0x02
     - ``STRAY_RESPONSES``
     - RC
     - 0
     - Host responses dropped because their tag was not in flight on that
       lane, read and index lanes together. Saturates at 0xFFFF. A read
       returns the count and clears it.
   * - 0x03
     - ``INGRESS_DROPS``
     - RC
     - 0
     - Ingress packets dropped for a context without an active scatter
       descriptor. Saturates at 0xFFFF. A read clears it. A drop is counted
       when its ``INGRESS_DROP`` completion is queued.
   * - 0x04
     - ``CONTEXTS``
     - RO
     - ``NUM_CONTEXTS``
     - Number of descriptor contexts.

A write to ``MAX_PAYLOAD`` applies to every packet opened after the write's
completion. A packet opens 4 core cycles before the first element read of the
gather packet before it, of any context, or later if its context was not yet
ready, and at least 6 core cycles before its own first element read. A packet that is already open keeps the length in its header.
Writing a read-only or read-clear register, a value of 0 to
``MAX_PAYLOAD`` or ``FENCE_CREDITS``, or a value above their range, is
rejected.

Completions
~~~~~~~~~~~

Each descriptor, configuration packet and dropped ingress packet produces
exactly one completion.

.. list-table::
   :header-rows: 1

   * - Status
     - Name
     - ``cmd_cpl_data``
     - Meaning
   * - 0
     - ``OK``
     - 0
     - Descriptor finished with no error.
   * - 1
     - ``READ_ERROR``
     - elements
     - A host read or index read returned an error. Data counts the
       elements affected, saturating at 0xFFFF.
   * - 2
     - ``MISALIGNED``
     - elements
     - Indexed elements whose address was not a multiple of the size were
       dropped. Data counts them.
   * - 3
     - ``PORT_RESET``
     - 0
     - A gather lost packets, or part of one, to a port reset.
   * - 4
     - ``REJECTED``
     - check
     - The command failed a check. Nothing was done.
   * - 5
     - ``INGRESS_SHORT``
     - elements
     - A scatter packet ended before it delivered the elements that its
       header announced. Data counts the elements not written.
   * - 6
     - ``INGRESS_DROP``
     - elements
     - An ingress packet named a context without an active scatter
       descriptor, and was dropped. ``cmd_cpl_id`` is 0; data is the
       packet's element count, saturating at 0xFFFF.
   * - 7
     - ``CONFIG``
     - read data
     - A configuration packet was applied.
   * - 8
     - ``CORE_RESET``
     - 0
     - Not sent. A core reset discards every descriptor, and no
       completion is sent for them.

Where a descriptor meets several errors, the lowest non-zero status of
``READ_ERROR``, ``MISALIGNED``, ``PORT_RESET`` and ``INGRESS_SHORT`` is
reported, and ``cmd_cpl_data`` counts that kind.

A strided or indexed scatter completes when its last element write has been
issued. A gather completes when the port side has accepted the last beat of
its last packet on the egress stream, or when that packet was lost to a port
reset. Completions of different contexts may come in any order. Completions
of configuration packets, rejected descriptors and unknown commands come in
command order. Completions queue inside the engine; while ``cmd_cpl_ready`` is low and the queue is
full, the engine stops accepting commands and ingress packets.

Gather
------

A gather descriptor's elements are sent in packets. A packet opens with
``min(MAX_PAYLOAD * 32, bytes left)`` payload bytes, where ``bytes left``
is the descriptor's element count times the element size, less what earlier
packets carried. The length is fixed in the header when the packet opens (see
`Registers`_).

Each packet is one header beat followed by its payload beats. Elements are
packed densely in descriptor order: element ``j`` of a packet takes bytes
``j*size`` to ``j*size + size - 1`` of the payload, and payload byte ``b`` is
bits ``8*(b mod 32) + 7 : 8*(b mod 32)`` of payload beat ``b / 32``. The
unused bytes of the last beat are 0.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - route, from the descriptor
   * - 79:64
     - id, from the descriptor
   * - 83:80
     - context
   * - 87:84
     - 0
   * - 94:88
     - payload beats, 1 to 64
   * - 95
     - 1 on the descriptor's last packet
   * - 107:96
     - payload bytes, 1 to 2048 (2048 is written as 0)
   * - 111:108
     - 0
   * - 127:112
     - packet number within the descriptor, from 0
   * - 255:128
     - 0

An element whose read returned an error, and an indexed element that was
dropped as misaligned, keeps its place in the packet with zero data. A packet
with an element read error, or with an offset line read error, has
``egr_error`` on its last beat.

The iterator moves to another gather context only at a packet boundary, so
packets never interleave. Active gather contexts take turns in context order.
The context of each packet is picked 4 core cycles before the first element
read of the packet two places before it, so a context that becomes active can
wait for two more packets of the others after the one in progress, or N + 1
with N other contexts active. A gather descriptor with the fence bit starts only when
every write lane holds ``FENCE_CREDITS`` credits. While it waits, no ingress
packet starts, as for a fenced scatter (see `Scatter`_), so the writes already
issued drain even under steady scatter traffic and the host can return their
credits. The wait depends only on write credits, never on egress. Once the
fence is met the gather is active, and writes that start after that point are
later than the gather in order. With no other gather context active, a
strided gather issues its first element read no later than the 64th core
cycle after the latest of its last command beat being accepted, its context
becoming free and its fence being met. A fenced indexed gather requests no offset line before its fence
is met, because an earlier scatter may be writing the offset array. With no
other gather context active, it issues its first element read no later than
2L + 80 core cycles after that same time (L as in `Host index lane`_) if no
indexed scatter descriptor is active from 2,048 core cycles before that time
until the read, and no later than 6L + 104 core cycles after it otherwise.

Scatter
-------

A scatter descriptor writes its elements as ingress packets for its context
bring them. It is active, and takes packets, no later than the 64th core cycle after
its last command beat is accepted or after its context becomes free,
whichever is later, or after its fence is met if that is later still. A
packet's fate is decided by its context's state when its first beat is
accepted. A packet that arrives before the descriptor's last command beat is
accepted is never written by that descriptor, and one that arrives after that
beat but before that bound may be dropped.
Packets for one context are taken in order, and their elements
are written in descriptor order. The ingress packet format is the gather
payload format with the header on the sideband.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ing_valid``
     - in
     - 1
     - Ingress beat valid.
   * - ``ing_ready``
     - out
     - 1
     - Beat accepted when both are high.
   * - ``ing_data``
     - in
     - 256
     - Payload beat.
   * - ``ing_first``
     - in
     - 1
     - First beat of a packet. The sideband is read on this beat.
   * - ``ing_last``
     - in
     - 1
     - Last beat of a packet.
   * - ``ing_context``
     - in
     - 4
     - Sideband: context that the packet is for.
   * - ``ing_count``
     - in
     - 12
     - Sideband: elements in the packet, 1 to 2048 (2048 is 0).

A packet is the beats from one with ``ing_first`` to the next with
``ing_last``, both on one beat for a single-beat packet, at most 64 beats.
Beats that arrive outside a packet are consumed and discarded. A packet
delivers ``min(ing_count, 32 / size * beats)`` elements. The elements that a
short packet misses are not written, and the next packet continues after the
elements that its ``ing_count`` announced. The descriptor completes with
``INGRESS_SHORT`` once the counts of its packets cover it, and data counts its
elements not written. A short packet that still brings every element that its
descriptor has left completes it with ``OK``. An element that a short packet
misses counts only as short, even if its address is misaligned or its offset
line returned an error. Elements
beyond ``ing_count`` in the last beats are ignored. If a packet brings more
elements than the descriptor has left, the excess is ignored and the
descriptor completes when its last element is written.

An indexed element whose address is not a multiple of its size is not
written. Its data is consumed, its write credit is returned, and the
descriptor completes with ``MISALIGNED``.

A scatter descriptor is active until its last element write is issued. A
packet for a context that has no active scatter descriptor when its first
beat is accepted, or whose descriptor completes before the packet is reached,
is consumed at full rate, written nowhere, counted in ``INGRESS_DROPS`` and reported by an
``INGRESS_DROP`` completion. A packet for a scatter descriptor that is
waiting for its fence waits, with ``ing_ready`` low, until the fence is
met; this depends only on write credits, never on egress. Because the ready
is decided before the packet's context is seen, no packet of any context
starts while a scatter waits for its fence, or while the first group of a
fenced gather waits for it (see `Gather`_). Beats of a packet already started
are still taken.

The engine consumes ingress beats whatever the egress stream does; a gather
blocked by ``egr_ready`` never holds back a scatter.

Egress stream
-------------

All egress signals are in the ``port_clk`` domain.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``egr_valid``
     - out
     - 1
     - Beat valid.
   * - ``egr_ready``
     - in
     - 1
     - Beat accepted when both are high.
   * - ``egr_data``
     - out
     - 256
     - Header or payload beat.
   * - ``egr_last``
     - out
     - 1
     - Last beat of a packet.
   * - ``egr_error``
     - out
     - 1
     - With ``egr_last``: the packet is poisoned or truncated.

Once ``egr_valid`` is high, the beat and its flags stay unchanged until
accepted. A port reset is the only exception: it drops ``egr_valid`` after
edge 3, and the beat is lost.

Host read lanes
---------------

There are four read lanes. Element ``k`` of a group (see `Throughput`_)
always travels on lane ``k``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``host_active``
     - out
     - 1
     - High while the core domain is out of reset. See below.
   * - ``host_rd_req_valid``
     - out
     - 4
     - Read request, one a lane per cycle.
   * - ``host_rd_req_addr``
     - out
     - 4 x 64
     - Element byte address, a multiple of the size.
   * - ``host_rd_req_size``
     - out
     - 4 x 2
     - Size code, as in the descriptor.
   * - ``host_rd_req_tag``
     - out
     - 4 x 7
     - Tag, 0 to 127.
   * - ``host_rd_req_credit``
     - in
     - 4
     - Returns one request credit to the lane.
   * - ``host_rd_rsp_valid``
     - in
     - 4
     - Read response.
   * - ``host_rd_rsp_tag``
     - in
     - 4 x 7
     - Tag of the request answered.
   * - ``host_rd_rsp_data``
     - in
     - 4 x 64
     - The element in its low ``size`` bytes. Higher bytes are ignored.
   * - ``host_rd_rsp_error``
     - in
     - 4
     - The read failed. Data is ignored.

A lane sends a request only while it holds a credit, and each request uses
one. The engine's credit counters are zero after reset and count up to 255.
The host returns a credit when it has room for another request on that lane.
It must never hold more than 255 credits outstanding on a lane.

Each request carries a tag, and at most one request of a lane with a given
tag is in flight. The host answers every request once, with the request's
tag, on the same lane, in any order and after any delay. A tag is in
flight from the cycle after the request is presented. A response with a tag
that is not in flight on its lane, including one presented in the same
cycle as the request with that tag, is dropped and counted in
``STRAY_RESPONSES``.

Host index lane
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``host_idx_req_valid``
     - out
     - 1
     - Offset line request.
   * - ``host_idx_req_addr``
     - out
     - 59
     - Bits 63:5 of the 32-byte line address.
   * - ``host_idx_req_tag``
     - out
     - 7
     - Tag, 0 to 127.
   * - ``host_idx_req_credit``
     - in
     - 1
     - Returns one request credit.
   * - ``host_idx_rsp_valid``
     - in
     - 1
     - Line response.
   * - ``host_idx_rsp_tag``
     - in
     - 7
     - Tag of the request answered.
   * - ``host_idx_rsp_data``
     - in
     - 256
     - The 32 bytes of the line, byte 0 in bits 7:0.
   * - ``host_idx_rsp_error``
     - in
     - 1
     - The read failed. Data is ignored.

The index lane follows the rules of the read lanes. Offsets are little
endian, four or eight bytes each, and an offset array may start anywhere in a
line that its width allows. An error response affects every element whose
offset lies in that line: it is not read or written, a gather packet
carries zero data in its place and is poisoned, and the descriptor completes
with ``READ_ERROR``.

L is the longest time from an offset line request to its response, with the
request's credit returned within that time. The indexed rates under
`Indexed elements`_ assume that the host grants the index lane at least
L + 3 credits, because the engine presents the request that a returned
credit carries three cycles after the return. That is 243 credits at L = 240.
The indexed bounds, and the fenced indexed gather bound under `Gather`_,
assume at least 4 credits. At most 128 offset lines are in flight.

When the served context of a direction changes, or the index buffer macros
change hands (see `Indexed elements`_), offset lines that have been
requested but not answered are discarded on arrival. Their responses are
expected and are not counted in ``STRAY_RESPONSES``, and their tags are not
reused until those responses have arrived. The response to a discarded line
affects nothing, even when it carries ``host_idx_rsp_error``. Only the
response to the request whose line is read for an element counts, and the
line is requested again after it was discarded.

Host write lanes
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``host_wr_valid``
     - out
     - 4
     - Element write, one a lane per cycle.
   * - ``host_wr_addr``
     - out
     - 4 x 61
     - Bits 63:3 of the 8-byte word address.
   * - ``host_wr_data``
     - out
     - 4 x 64
     - Element at its byte position in the word. Unmasked bytes are 0.
   * - ``host_wr_mask``
     - out
     - 4 x 8
     - Bytes written: ``size`` adjacent bytes, aligned to ``size``.
   * - ``host_wr_op``
     - out
     - 4 x 4
     - Opcode, from the descriptor.
   * - ``host_wr_credit``
     - in
     - 4
     - Returns one write credit: a write of this lane has been performed.

.. list-table:: Opcodes
   :header-rows: 1

   * - Code
     - Name
     - Result in memory
   * - 0
     - ``STORE``
     - the element
   * - 1
     - ``ADD``
     - old + element, modulo 2^(8 x size)
   * - 2
     - ``AND``
     - old & element
   * - 3
     - ``OR``
     - old | element
   * - 4
     - ``XOR``
     - old ^ element
   * - 5
     - ``SMIN``
     - signed minimum
   * - 6
     - ``SMAX``
     - signed maximum
   * - 7
     - ``UMIN``
     - unsigned minimum
   * - 8
     - ``UMAX``
     - unsigned maximum

The operand width is the element size, which the mask gives. Atomic writes
return nothing. The write lanes use credits as the read lanes do, with one
difference that the fence relies on: the host returns a write credit only
once the write has been performed and is seen by any later read on any lane.
The host grants each write lane ``FENCE_CREDITS`` credits after
``host_active`` rises. Change ``FENCE_CREDITS`` only to match a new grant,
and only while no scatter is active.

``host_active``
---------------

``host_active`` is high while the core domain is out of reset. It falls
after edge 3 of a core reset, together with the readies. While it is low the
host must drop every response it still owes for this engine's reads (read and
index lanes), send no response and return no credit. Writes issued before
the reset may be performed or dropped, but the host must settle every one of
them, and return no credit for them, before it grants write credits afresh.
Reads and writes presented while ``host_active`` is low are treated as those
issued before the reset: the host drops the reads and performs or drops the
writes. After ``host_active`` rises, the host grants every lane its credits
afresh, with tags starting unused.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two writes of one scatter to one address, on any lanes or groups
     - The order is free. Atomic opcodes commute, so the result is
       defined. With ``STORE`` the word holds either value.
   * - Writes of different scatter descriptors to one address
     - The order is free, unless the later descriptor has the fence bit,
       which makes it start after every earlier write has been performed.
   * - A gather read of an address that an earlier scatter writes
     - The order is free, unless the gather has the fence bit, in which
       case it reads the written value.
   * - Two gather reads of one address
     - Both return the memory value; the engine does not merge them.
   * - Gather and scatter groups wanting the address stages in one cycle
     - They alternate cycle by cycle. A group enters only with everything
       it needs reserved, so neither waits inside the stages or holds back
       the other.
   * - Several gather contexts ready at a packet boundary
     - Round robin in context order, starting after the last context picked.
       Each packet's context is picked when the packet two places before it
       starts.
   * - Several scatter contexts: ingress packets interleave contexts
     - Packets are processed in arrival order, each for its own context.
   * - Indexed gather and indexed scatter at once
     - The index buffer macros go to the directions that want them, one
       each while both do, both to a direction that alone wants them, and
       no change while neither does (see `Indexed elements`_). Each time
       they change hands, the offset lines of both directions that have not
       been read are discarded, and they are fetched again. An indexed
       scatter that can take a group gets a macro whatever the gather does,
       so a gather held back by ``egr_ready`` never keeps it from its
       offsets.
   * - Offset line requests of both directions on the index lane
     - While both directions have a line to request, their requests
       alternate, one a cycle. The order is otherwise free.
   * - Two indexed contexts of one direction
     - Index rows are fetched only for the context being served. A row
       fetched for another context is discarded unread when the served
       context changes, and its offsets are fetched again later. A change of
       context in a direction that holds no macro discards nothing.
   * - A response and a credit return on one lane in one cycle
     - Both are taken.
   * - A completion and a command beat in one cycle
     - Both are taken; a freed context is usable by a descriptor whose last
       beat arrives in the next cycle.

Resets with traffic in flight
-----------------------------

.. list-table::
   :header-rows: 1

   * - Event
     - Core side
     - Port side
   * - Core reset alone
     - Every descriptor, group and credit is discarded, and no completion
       is sent for them. ``host_active`` falls. The ingress packet in
       progress is discarded, and so are beats up to the next
       ``ing_first`` after reset.
     - A packet whose header is on ``egr_valid``, or has been accepted,
       when the port side sees the reset is finished up to its length, with
       ``egr_last``, and with ``egr_error`` if any of its beats is zeroed. Up
       to three payload beats that the port side had already fetched go out
       with their data, and every later beat of the packet is zero. Every
       other packet is dropped. Egress then stays idle until the core side is
       out of reset.
   * - Port reset alone
     - The crossing reads full while the port side is in reset. The open
       packet's remaining beats are dropped. Every gather descriptor with a
       packet in the crossing or open in the packer when the core side sees
       the reset completes with ``PORT_RESET``, once its last element has
       been read. Packets opened later are sent normally, so a descriptor
       whose packets all open after the reset completes with ``OK``.
     - ``egr_valid`` is low. The crossing FIFO and header queue are
       emptied.
   * - Note
     - At the rated clocks the last beat of a packet accepted before edge 1
       of a port reset is always confirmed, one accepted at edge 1 may not
       be, and one accepted at edge 2 or 3 never is, so its gather completes
       with ``PORT_RESET`` even if every later packet was sent. At any
       clocks, with the beat accepted at port edge e (0 for the edge before
       edge 1, -1 for the one before that) and D = 3 - e port clock periods,
       the beat is confirmed when D is at least two core clock periods and
       never when D is at most one, up to a synchronizer's setup window.
     - Both sides of the crossing hold their pointers at zero while
       either side is in reset, as each side sees it. The minimum reset
       length lets both sides settle before the reset ends.
   * - Both
     - As a core reset.
     - As a port reset.

Throughput
----------

A group is up to four consecutive elements of one descriptor, element ``k``
of the group on lane ``k``. Groups cross row and plane ends, so a group is
short only at the end of a descriptor, of a gather packet, or of a scatter
packet.

* A strided gather or scatter issues a group every core cycle, four elements
  a cycle, when every lane it needs has a credit and, for gather, the egress
  stream takes one beat a port cycle.
* Egress sends one header beat for each packet. At 1.2 GHz against 1.1 GHz
  this keeps four 8-byte elements a core cycle for packets of 12 payload
  beats or more. Shorter packets are limited by the header beat. A packet
  opens at most every second core cycle, so one-beat packets of 8-byte
  elements keep 2 elements a cycle (2,000 per 1,000 core cycles), below the
  header beat's 2,182.
* Scatter keeps four elements a cycle for any packet length, because the
  header is on the sideband.
* At most 128 groups (512 reads) are in flight; a lane needs about as many
  credits as its round trip has cycles to hold full rate.
* An indexed element takes at most five core cycles, without contention,
  from the index buffer read to its request on the host lane.

Indexed elements
~~~~~~~~~~~~~~~~

The indexed rates below hold for index line round trips L (see `Host index
lane`_) up to 120 core cycles with 64-bit offsets and up to 240 with 32-bit
offsets, with L + 3 index credits. The bounds hold for L up to 500 core
cycles, with at least 4 index credits.

The two index buffer macros go to the indexed directions that want them. A
direction wants them from the first cycle in which it can take an indexed
group, apart from its offsets, until 1,024 core cycles after the last such
cycle. A gather can take a group while the packet that it is filling is for an
indexed descriptor, fewer than 128 groups are in flight and every read lane of
the group holds a credit. A scatter can take a group while the oldest ingress
packet that it has not finished is for an indexed descriptor, elements of that
packet have arrived, and every write lane of the group holds a credit. A
gather held back by ``egr_ready`` can take groups only until 128 are in
flight, and a scatter waiting for ingress can take none. A direction stops
being able to take a group only with the last group that it takes. The
requests or writes of that group appear on the host lanes five core cycles
later, and the bounds below count from that cycle, or from where they would
have appeared if every element of the group is misaligned. The direction's
want ends 1,019 core cycles after that cycle, and a change of hands that this
causes takes effect 1,022 core cycles after it.

* While both directions want the buffers, each has one of them (split).
  While one alone wants them, it has both (joined). While neither wants them,
  they stay as they are.
* A split lasts at least 1,024 core cycles. After a core reset the gather has
  both buffers and neither direction wants them.
* Each time the buffers change hands, the offset lines that have not been read
  are discarded, and each direction that has a buffer afterwards takes no
  indexed group for up to 2L + 12 core cycles while its lines are fetched
  again.

The rates hold in windows of at least 1,000 core cycles, under these
conditions:

* Each direction that streams runs one indexed descriptor with 64-beat
  packets. A packet boundary does not end a window, and the end of the
  descriptor does.
* The host returns every credit within its lane's round trip. It grants the
  index lane L + 3 credits, and every read or write lane as many credits as
  the lane's round trip has core cycles.
* For a gather that streams, ``egr_ready`` is high in every port cycle. For a
  scatter that streams, a beat of its packets is offered on ingress in every
  core cycle.

A window starts at the cycle that the table gives, counted from element
requests and writes on the host lanes, and ends when its traffic changes. A
direction's first indexed element request or write is its first after a
core reset or after more than 1,024 core cycles without one.

.. list-table:: Indexed rates
   :header-rows: 1

   * - Traffic
     - Buffers
     - Each indexed direction
     - Window starts
   * - One direction streams indexed elements, the other takes no indexed
       group
     - Joined
     - 4 elements a cycle, at least 3,960 per 1,000 core cycles
     - 1,024 + 2L + 20 core cycles after the later of the other direction's
       last indexed element request or write and this direction's first
   * - One direction streams indexed elements, the other strided ones
     - Joined
     - 2 elements a cycle, at least 1,980 per 1,000 core cycles
     - As in the row above
   * - Both directions stream indexed elements
     - Split
     - 2 elements a cycle, at least 1,980 per 1,000 core cycles
     - 2L + 20 core cycles after the later direction's first indexed element
       request or write
   * - One direction streams indexed elements, the other starts and stops
       again and again
     - Split and joined in turn
     - On average at least 2 x (1,024 - R) / (1,024 + R) elements a cycle,
       where R = 2L + 12, which is 1.2 at L = 120
     - Averaged over whole periods of the other direction, each from its
       first indexed element request or write to its next first one

The first element write of an indexed scatter packet leaves no later than
6L + 56 core cycles after the later of its first beat being accepted and the
previous packet's last element write, whatever ``egr_ready`` does, provided
that the write lanes of its first group hold credits. If no indexed gather
descriptor is active from 2,048 core cycles before that time until the
write, the bound is 2L + 32.
