// Ingress unpacker and host write lanes
`default_nettype none

module gse_unpacker #(
    parameter NUM_CONTEXTS = 4,
    parameter IDX_LATENCY = 3
) (
    input  wire                    clk,
    input  wire                    reset,
    input  wire                    open,

    // Ingress stream
    input  wire                    ing_valid,
    output wire                    ing_ready,
    input  wire [255:0]            ing_data,
    input  wire                    ing_first,
    input  wire                    ing_last,
    input  wire [3:0]              ing_context,
    input  wire [11:0]             ing_count,

    // Context status
    input  wire [NUM_CONTEXTS-1:0] scatter_active,
    input  wire [NUM_CONTEXTS-1:0] scatter_fence,
    input  wire [NUM_CONTEXTS-1:0] fence_wait,
    input  wire                    fence_begin,
    input  wire [7:0]              fence_credits,
    output wire                    fence_met,

    // Next-state terms of the scatter walker and its offsets
    input  wire                    gather_can,
    input  wire                    gather_fetch,
    input  wire [4*NUM_CONTEXTS-1:0] scatter_mode,
    input  wire                    load_valid,
    input  wire [3:0]              load_context,
    input  wire                    load_scatter,
    input  wire [47:0]             load_left,
    input  wire                    ring_running,
    input  wire                    ring_all_read,
    input  wire [2:0]              ring_start_entry,
    input  wire                    ring_grant,
    input  wire                    gather_demand,
    input  wire [1:0]              ring_hold_left,
    input  wire [1:0]              ring_owner_next,
    output reg                     index_demand,

    // Groups offered and taken
    output wire                    offer_valid,
    output wire [3:0]              offer_context,
    output wire                    next_valid,
    output wire [3:0]              next_context,
    output wire                    take_valid,
    output wire [2:0]              take_count,
    output wire                    take_desc_last,

    // Addresses from the address stages
    input  wire                    wr_valid,
    input  wire [255:0]            wr_addr,
    input  wire [3:0]              wr_lanes,
    input  wire [3:0]              wr_skip,
    input  wire [3:0]              wr_poison,
    input  wire [3:0]              wr_context,
    input  wire                    wr_desc_last,
    input  wire [1:0]              wr_size,
    input  wire [3:0]              wr_opcode,

    // Host write lanes
    output reg  [3:0]              host_wr_valid,
    output reg  [243:0]            host_wr_addr,
    output reg  [255:0]            host_wr_data,
    output reg  [31:0]             host_wr_mask,
    output wire [15:0]             host_wr_op,
    input  wire [3:0]              host_wr_credit,

    // Events for the command unit
    output reg                     sdone_valid,
    output reg  [3:0]              sdone_context,
    output reg  [11:0]             sdone_short,
    output reg  [11:0]             sdone_misaligned,
    output reg  [11:0]             sdone_read_errors,
    output reg                     sdone_desc_last,
    output wire                    idrop_valid,
    input  wire                    idrop_ready,
    output wire [3:0]              idrop_context,
    output wire [11:0]             idrop_count
);

    localparam MODE_IDLE = 2'd0;
    localparam MODE_DELIVER = 2'd1;
    localparam MODE_DISCARD = 2'd2;
    localparam DELAY = IDX_LATENCY + 2;

    genvar k;

    // Accept beats into the port stage, keeping those inside a packet
    // While any descriptor waits for its fence, no packet may start, because
    // the ready is registered and cannot depend on the context of the beat that
    // it would accept. Beats of a packet already started still go in, and the
    // wait ends on write credits alone, so egress never holds it.
    // A beat waits in the stage for at least one cycle before it enters the
    // two-beat buffer, so that its packet's count is settled against the
    // descriptor there and the context of the packet after the head is
    // known from registers.
    reg         ready_q;
    reg         room_q;
    reg         in_packet;
    reg         stage_valid;
    reg [1:0]   beat_count;
    reg         write_pointer;
    reg         read_pointer;
    reg         data_pointer_n;
    wire        accept = ing_valid & ing_ready;
    wire        arrive = accept & (ing_first | in_packet);
    wire        push = room_q & stage_valid;
    wire        pop;
    wire [1:0]  count_kept = beat_count + {1'b0, push};
    wire [1:0]  count_popped = count_kept - 2'd1;
    wire [1:0]  beat_count_next = pop ? count_popped : count_kept;
    wire        room_next = pop ? (count_popped != 2'd2) : (count_kept != 2'd2);
    wire        stage_valid_next = arrive | (stage_valid & ~push);
    wire        in_packet_next = accept ? (ing_first ? ~ing_last : (in_packet & ~ing_last)) : in_packet;
    wire        fence_hold = (|fence_wait & ~fence_met) | fence_begin;

    assign ing_ready = ready_q & open;

    always @(posedge clk) begin
        if (reset) begin
            ready_q <= 1'b0;
            room_q <= 1'b0;
            in_packet <= 1'b0;
            stage_valid <= 1'b0;
            beat_count <= 2'd0;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            data_pointer_n <= 1'b1;
        end else begin
            ready_q <= (~stage_valid_next | room_next) & (in_packet_next | ~fence_hold);
            room_q <= room_next;
            in_packet <= in_packet_next;
            stage_valid <= stage_valid_next;
            beat_count <= beat_count_next;
            if (push)
                write_pointer <= ~write_pointer;
            if (pop) begin
                read_pointer <= ~read_pointer;
                data_pointer_n <= read_pointer;
            end
        end
    end

    // Decode a context number, none for a number beyond the table
    function [NUM_CONTEXTS-1:0] context_decode;
        input [3:0] number;
        integer     j;
        begin
            for (j = 0; j < NUM_CONTEXTS; j = j + 1)
                context_decode[j] = (number == j[3:0]);
        end
    endfunction

    // Look up a context's scatter status: fenced, active
    function [1:0] context_status;
        input [3:0] number;
        reg   [NUM_CONTEXTS-1:0] select;
        begin
            select = context_decode(number);
            context_status = {|(scatter_fence & select), |(scatter_active & select)};
        end
    endfunction

    // Hold the arriving beat with its sideband. The stage is written whenever the stream is ready, so that
    // the late valid input only moves the flags and not the wide enables. A packet is dropped when its
    // context has no active or fenced scatter descriptor as its first beat is accepted.
    reg [255:0] stage_data;
    reg         stage_first;
    reg         stage_last;
    reg [3:0]   stage_context;
    reg [11:0]  stage_count;
    reg [11:0]  stage_elements;
    reg         stage_drop;
    wire        input_drop = (context_status(ing_context) == 2'b00);
    wire [11:0] input_elements = {(ing_count == 12'd0) | ing_count[11], ing_count[10:0]};

    always @(posedge clk) begin
        if (ready_q) begin
            stage_data <= ing_data;
            stage_first <= ing_first;
            stage_last <= ing_last;
            stage_context <= ing_context;
            stage_count <= ing_count;
            stage_elements <= input_elements;
            stage_drop <= input_drop;
        end
    end

    // Settle each packet's count against the elements that its descriptor has not yet had announced
    // The packets of a context are settled in arrival order, so a packet takes min(ing_count, elements
    // not announced), and one that finds none is dropped, because the packets ahead of it complete the
    // descriptor before it is reached. A packet that covers the rest ends the descriptor.
    // The stage holds its context's count and flags in registers of its own, so that the settle starts
    // from flops and not from a select by the stage context. The flags spare the stage a wide zero test.
    reg  [47:0]             announce_left [0:NUM_CONTEXTS-1];
    reg  [NUM_CONTEXTS-1:0] announce_none;
    reg  [NUM_CONTEXTS-1:0] announce_small;
    reg  [47:0]             stage_left;
    reg                     stage_none;
    reg                     stage_small;
    reg  [3:0]              stage_mode;
    integer                 n;

    always @(*) begin
        stage_mode = 4'd0;
        for (n = 0; n < NUM_CONTEXTS; n = n + 1) begin
            if (stage_context == n[3:0])
                stage_mode = stage_mode | scatter_mode[4*n +: 4];
        end
    end

    // Size the group offered for each outcome in parallel with the compare
    wire        stage_covers = stage_small & (stage_left[12:0] <= {1'b0, stage_elements});
    wire        stage_kill = stage_drop | (stage_first & stage_none);
    wire [12:0] stage_span = stage_kill ? {1'b0, stage_count} : stage_covers ? stage_left[12:0] : {1'b0, stage_elements};
    wire        stage_desc_end = stage_covers;
    wire [2:0]  count_offer = (stage_count[11:2] != 10'd0) ? 3'd4 : stage_count[2:0];
    wire [2:0]  left_offer = (stage_left[12:2] != 11'd0) ? 3'd4 : stage_left[2:0];
    wire [2:0]  elements_offer = (stage_elements[11:2] != 10'd0) ? 3'd4 : stage_elements[2:0];
    wire [2:0]  stage_offer = stage_kill ? count_offer : stage_covers ? left_offer : elements_offer;
    wire        stage_settle = push & stage_first & ~stage_kill;

    // Subtract the settled packet. A packet that does not cover the rest leaves a count above zero.
    wire [47:0] settle_left = stage_covers ? 48'd0 : stage_left - {36'd0, stage_elements};
    wire        settle_small = (settle_left[47:13] == 35'd0);

    // Decode a descriptor load
    wire        load_enable = load_valid & load_scatter;
    wire        load_none = (load_left == 48'd0);
    wire        load_small = (load_left[47:13] == 35'd0);

    // Form each entry as it stands after this edge, a load ahead of a settle
    reg  [47:0]             next_left [0:NUM_CONTEXTS-1];
    reg  [NUM_CONTEXTS-1:0] next_none;
    reg  [NUM_CONTEXTS-1:0] next_small;

    always @(*) begin
        for (n = 0; n < NUM_CONTEXTS; n = n + 1) begin
            if (load_enable & (load_context == n[3:0])) begin
                next_left[n] = load_left;
                next_none[n] = load_none;
                next_small[n] = load_small;
            end else if (stage_settle & (stage_context == n[3:0])) begin
                next_left[n] = settle_left;
                next_none[n] = stage_covers;
                next_small[n] = settle_small;
            end else begin
                next_left[n] = announce_left[n];
                next_none[n] = announce_none[n];
                next_small[n] = announce_small[n];
            end
        end
    end

    // Write the table
    always @(posedge clk) begin
        for (n = 0; n < NUM_CONTEXTS; n = n + 1) begin
            if (reset) begin
                announce_left[n] <= 48'd0;
                announce_none[n] <= 1'b1;
                announce_small[n] <= 1'b1;
            end else begin
                announce_left[n] <= next_left[n];
                announce_none[n] <= next_none[n];
                announce_small[n] <= next_small[n];
            end
        end
    end

    // Select the entry of the arriving context, and of the held one, from the values after this edge
    // A load or settle in this cycle then reaches the stage without a compare against the late ing_context,
    // which only drives a one-hot select. A number beyond the table selects nothing: no count, both flags set.
    wire [NUM_CONTEXTS-1:0] arrival_select = context_decode(ing_context);
    wire [NUM_CONTEXTS-1:0] held_select = context_decode(stage_context);
    reg  [47:0]             arrival_left;
    reg  [47:0]             held_left;

    always @(*) begin
        arrival_left = 48'd0;
        held_left = 48'd0;
        for (n = 0; n < NUM_CONTEXTS; n = n + 1) begin
            arrival_left = arrival_left | ({48{arrival_select[n]}} & next_left[n]);
            held_left = held_left | ({48{held_select[n]}} & next_left[n]);
        end
    end

    wire        arrival_none = ~|(arrival_select & ~next_none);
    wire        arrival_small = ~|(arrival_select & ~next_small);
    wire        held_none = ~|(held_select & ~next_none);
    wire        held_small = ~|(held_select & ~next_small);
    wire        take_arrival = ready_q & ~reset;

    // Load the stage count, the arriving entry last in the logic
    always @(posedge clk) begin
        if (take_arrival) begin
            stage_left <= arrival_left;
            stage_none <= arrival_none;
            stage_small <= arrival_small;
        end else if (reset) begin
            stage_left <= 48'd0;
            stage_none <= 1'b1;
            stage_small <= 1'b1;
        end else begin
            stage_left <= held_left;
            stage_none <= held_none;
            stage_small <= held_small;
        end
    end

    // Hold two beats with their sideband. The free entry is written whenever the stage may move, so that
    // the stage valid only moves the pointers and not the wide enables.
    reg [255:0] beat_data [0:1];
    reg [1:0]   beat_first;
    reg [1:0]   beat_last;
    reg [3:0]   beat_context [0:1];
    reg [12:0]  beat_elements [0:1];
    reg [2:0]   beat_offer [0:1];
    reg [1:0]   beat_drop;
    reg [1:0]   beat_desc_end;
    reg [3:0]   beat_mode [0:1];

    always @(posedge clk) begin
        if (room_q) begin
            beat_data[write_pointer] <= stage_data;
            beat_first[write_pointer] <= stage_first;
            beat_last[write_pointer] <= stage_last;
            beat_context[write_pointer] <= stage_context;
            beat_elements[write_pointer] <= stage_span;
            beat_offer[write_pointer] <= stage_offer;
            beat_drop[write_pointer] <= stage_kill;
            beat_desc_end[write_pointer] <= stage_desc_end;
            beat_mode[write_pointer] <= stage_mode;
        end
    end

    wire         head_valid = (beat_count != 2'd0);
    // Select the data with an inverted copy of the read pointer, so that the wide select does not load
    // the pointer of the offer logic and synthesis does not merge the two registers
    wire [255:0] head_data = beat_data[~data_pointer_n];

    // Keep a copy of the head entry's sideband, so that the offer starts from registers and not from a
    // select by the read pointer. The next head is the entry after a pop, or the stage beat written this
    // cycle when it lands where the head will be.
    reg          head_first;
    reg          head_last;
    reg  [3:0]   head_context;
    reg  [12:0]  head_elements;
    reg  [2:0]   head_offer;
    reg          head_drop;
    reg          head_desc_end;
    reg  [3:0]   head_mode;
    wire         stay_from_stage = room_q & (write_pointer == read_pointer);
    wire         pop_from_stage = room_q & (write_pointer != read_pointer);
    wire [27:0]  stage_fields = {stage_mode, stage_desc_end, stage_kill, stage_first, stage_last, stage_context,
                                 stage_span, stage_offer};
    wire [27:0]  head_fields = {head_mode, head_desc_end, head_drop, head_first, head_last, head_context,
                                head_elements, head_offer};
    wire [27:0]  entry_fields = {beat_mode[~read_pointer], beat_desc_end[~read_pointer], beat_drop[~read_pointer],
                                 beat_first[~read_pointer], beat_last[~read_pointer], beat_context[~read_pointer],
                                 beat_elements[~read_pointer], beat_offer[~read_pointer]};
    wire [27:0]  stay_fields = stay_from_stage ? stage_fields : head_fields;
    wire [27:0]  pop_fields = pop_from_stage ? stage_fields : entry_fields;
    wire         pop_drop = pop_fields[22];
    wire         pop_first = pop_fields[21];
    wire [3:0]   pop_context = pop_fields[19:16];
    wire         pop_exists = (count_kept == 2'd2);

    // Follow the packet at the head
    reg  [1:0]  mode;
    reg  [3:0]  packet_context;
    reg  [12:0] packet_left;
    reg  [2:0]  packet_offer;
    reg  [2:0]  packet_group;
    reg         packet_desc_end;
    reg  [3:0]  packet_mode;
    reg         mid_beat;

    // A beat that is partly taken is no longer a first beat
    wire        start = head_first & ~mid_beat;
    wire [3:0]  target = start ? head_context : packet_context;

    // Keep registered copies of the start flag, the target, the group size and the descriptor's element
    // size and kind for the offer, which the iterator's grant depends on. Each is loaded with the value
    // that the combined form takes next.
    reg         offer_start;
    reg  [3:0]  offer_target;
    reg  [2:0]  offer_size;
    reg  [3:0]  offer_mode;
    reg         context_active;
    reg         context_fence;
    wire [1:0]  element_size = offer_mode[1:0];
    wire        walker_indexed = offer_mode[2];

    wire [12:0] remaining = start ? head_elements : packet_left;
    wire [2:0]  group = start ? 3'd0 : packet_group;
    wire        desc_end = start ? head_desc_end : packet_desc_end;

    wire        delivering = head_valid & (offer_start ? context_active : (mode == MODE_DELIVER));
    wire        dropping = head_valid & offer_start & ~context_active & ~context_fence;
    wire        discarding = head_valid & ~offer_start & (mode != MODE_DELIVER);

    assign offer_valid = delivering;
    assign offer_context = offer_target;

    assign idrop_valid = dropping;
    assign idrop_context = head_context;
    assign idrop_count = head_elements[11:0];

    // End the descriptor with the group that takes the last of a covering packet's count. The count is
    // settled before the packet reaches the head, so the take needs no count of the descriptor's own.
    wire        take;
    wire        remaining_ends = (remaining[12:2] == 11'd0) | (remaining == 13'd4);
    wire        take_last = desc_end & remaining_ends;
    wire [2:0]  take_number = offer_size;
    wire [3:0]  idle_target;

    // Check the write credits for the offered count
    wire [3:0]  write_lane_ok;
    wire [3:0]  write_ok_by_count = {&write_lane_ok, &write_lane_ok[2:0], &write_lane_ok[1:0], write_lane_ok[0]};
    wire [1:0]  offer_index = (offer_size == 3'd1) ? 2'd0 : (offer_size == 3'd2) ? 2'd1 : (offer_size == 3'd3) ? 2'd2 : 2'd3;
    wire        lanes_ok = write_ok_by_count[offer_index];

    // Mirror the iterator's choice of context for its scatter walker
    // The iterator switches its walker, at the end of a cycle, to the context
    // given here in the cycle before, so a group is taken only when that is
    // the offered context. Each term crosses the die in a cycle of its own,
    // and the take crosses to the iterator's registers in another.
    reg         iter_valid;
    reg         walker_wide;
    reg  [3:0]  iter_target;
    reg         iter_loaded;
    reg  [3:0]  iter_served;
    reg  [4:0]  switch_recent;
    wire        iter_switch = iter_valid & ~(iter_loaded & (iter_served == iter_target));
    wire        scatter_ready = iter_valid & (iter_target == offer_target);

    // Track the scatter offsets flags
    reg  [1:0]  ring_moved;
    reg         offsets_ready;
    reg         offsets_pair;
    reg         take_q;
    reg  [2:0]  take_count_q;
    reg         take_last_q;
    reg         take_indexed_q;
    reg         read_q;
    reg  [2:0]  read_count_q;
    reg  [4:0]  entry;
    reg  [2:0]  lines;
    reg         all_read_q;
    wire        offsets_take = take_q & take_indexed_q;

    // Follow the index address unit's count of the scatter offsets
    // A group taken reaches that unit's grant input in the next cycle and reads
    // its window in the cycle after, and these terms repeat its own count of
    // the offsets read. The second test covers the two groups after a take, for
    // a take while a group of this unit is still on its way. A line counts in
    // the cycle of its grant, as in that unit, because a window of two lines
    // needs that cycle to give two elements a cycle. The grant comes from the
    // far side of the die, so every test is made with and without it, and the
    // grant only selects. The end of the offsets counts a cycle late, and a
    // flush of the ring is covered by holding indexed groups after a walker
    // fetch or switch and after an owner decision.
    wire [2:0]  read_count = read_q ? read_count_q : 3'd0;
    wire [2:0]  line_offset = walker_wide ? {1'b0, entry[1:0]} : entry[2:0];
    wire [3:0]  advanced = {1'b0, line_offset} + {1'b0, read_count};
    wire        line_done = walker_wide ? advanced[2] : advanced[3];
    wire [2:0]  lines_left = lines - {2'd0, line_done};
    wire [4:0]  fits;
    wire [4:0]  fits_granted;
    wire [4:0]  fits_pair;
    wire [4:0]  fits_pair_granted;

    generate
        for (k = 0; k < 5; k = k + 1) begin : g_fit
            localparam [4:0] LAST = k + 3;
            localparam [4:0] PAIR_LAST = k + 7;
            /* verilator lint_off UNUSEDSIGNAL */
            wire [4:0] reach = {1'b0, advanced} + LAST;
            wire [4:0] reach_pair = {1'b0, advanced} + PAIR_LAST;
            /* verilator lint_on UNUSEDSIGNAL */
            wire [3:0] needed = walker_wide ? {1'b0, reach[4:2]} : {2'b00, reach[4:3]};
            wire [3:0] needed_pair = walker_wide ? {1'b0, reach_pair[4:2]} : {2'b00, reach_pair[4:3]};

            assign fits[k] = needed < {1'b0, lines};
            assign fits_granted[k] = needed <= {1'b0, lines};
            assign fits_pair[k] = needed_pair < {1'b0, lines};
            assign fits_pair_granted[k] = needed_pair <= {1'b0, lines};
        end
    endgenerate

    // Pick by the count first and by the late grant last
    wire        ready_held = offsets_take ? fits[take_count_q] : fits[0];
    wire        ready_granted = offsets_take ? fits_granted[take_count_q] : fits_granted[0];
    wire        pair_held = offsets_take ? fits_pair[take_count_q] : fits_pair[0];
    wire        pair_granted = offsets_take ? fits_pair_granted[take_count_q] : fits_pair_granted[0];

    // Foresee an owner change of the index ring
    // The index fetch unit registers its next owners a cycle before they take
    // effect and flush the ring. The decision is repeated here from the same
    // registers, so that no path runs from this unit's demand through that
    // unit and back in one cycle.
    wire [1:0]  ring_want = {index_demand, gather_demand} | ring_hold_left;
    wire        owner_change_next = (ring_want != 2'b00) & (ring_want != ring_owner_next);

    always @(posedge clk) begin
        if (reset) begin
            iter_valid <= 1'b0;
            iter_loaded <= 1'b0;
            switch_recent <= 5'd0;
            ring_moved <= 2'b00;
            offsets_ready <= 1'b0;
            offsets_pair <= 1'b0;
            take_q <= 1'b0;
            read_q <= 1'b0;
            entry <= 5'd0;
            lines <= 3'd0;
            all_read_q <= 1'b0;
        end else begin
            iter_valid <= take ? next_valid : delivering;
            switch_recent <= {switch_recent[3:0], iter_switch};
            if (iter_switch)
                iter_loaded <= 1'b1;
            else if (take_q & take_last_q)
                iter_loaded <= 1'b0;
            ring_moved <= {ring_moved[0], gather_fetch | owner_change_next};
            all_read_q <= ring_all_read;
            offsets_ready <= ring_running & (all_read_q | (ring_grant ? ready_granted : ready_held));
            offsets_pair <= ring_running & (all_read_q | (ring_grant ? pair_granted : pair_held));
            take_q <= take;
            read_q <= offsets_take;
            if (ring_running) begin
                entry <= entry + {2'd0, read_count};
                lines <= ring_grant ? lines_left + 3'd1 : lines_left;
            end else begin
                entry <= {2'd0, ring_start_entry};
                lines <= 3'd0;
            end
        end
    end

    // Keep the offset width of the context served, which changes only with a switch that restarts the
    // ring, so that the count of the lines read does not follow an offer that is not delivered
    always @(posedge clk) begin
        if (delivering)
            walker_wide <= offer_mode[3];
    end

    always @(posedge clk) begin
        iter_target <= take ? next_context : offer_target;
        if (iter_switch)
            iter_served <= iter_target;
        take_indexed_q <= walker_indexed;
        take_count_q <= take_number;
        take_last_q <= take_last;
        read_count_q <= take_count_q;
    end

    // Take the offered group when the permit allows a scatter group in this cycle
    // The iterator works on the take in the next cycle, so every condition is
    // one that still holds then: its walker holds this context, because the
    // context was given to it in the cycle before, a descriptor that ended
    // with the last take is not taken again, and an indexed group finds its
    // offsets counted past the group still on its way. An indexed group is not
    // taken in the two cycles after a gather walker fetch or an owner decision
    // of the index fetch unit, because the ring flushes in the first of them,
    // and the group would reach the window only after the restart. Nor is it
    // taken in a scatter walker switch and the five cycles after, because the
    // index units see the scatter context leave two cycles after the switch
    // and come back two cycles later, and the offsets flags describe the ring
    // of the context left until then.
    reg         permit;
    wire        ended = take_q & take_last_q;
    wire        switch_hold = iter_switch | (|switch_recent);
    wire        offsets_ok = ~walker_indexed | (~(|ring_moved) & ~switch_hold & (take_q ? offsets_pair : offsets_ready));
    wire        take_but_offsets = delivering & scatter_ready & lanes_ok & ~ended;

    assign take = take_but_offsets & permit & offsets_ok;
    assign take_valid = take;

    // Alternate the directions when both are ready
    // A take withdraws the permit for the next cycle while a gather group
    // waits, so the gather has the stages at least every other cycle. A
    // permit left unused stays set, because the gather already has the
    // stages in the cycle after it, and withdrawing the permit too would
    // leave the stages idle whenever the gather cannot use them then.
    always @(posedge clk) begin
        if (reset)
            permit <= 1'b0;
        else
            permit <= ~(gather_can & take);
    end

    // Demand the index ring while an indexed group waits for nothing but its offsets
    always @(posedge clk) begin
        if (reset)
            index_demand <= 1'b0;
        else
            index_demand <= take_but_offsets & walker_indexed;
    end
    assign take_count = take_number;
    assign take_desc_last = take_last;

    // Advance through the beat on each group taken
    wire [2:0]  group_last = (element_size == 2'd0) ? 3'd7 :
                             (element_size == 2'd1) ? 3'd3 :
                             (element_size == 2'd2) ? 3'd1 : 3'd0;
    // A take is the whole offer, so the elements run out exactly when at most four remain
    wire [12:0] remaining_next = remaining - {10'd0, offer_size};
    wire        beat_done = ((group == group_last) & ~head_last) | remaining_ends;
    wire        packet_done = remaining_ends;

    // Skip the elements that a short packet announced but did not bring
    // The last beat stays at the head once its groups are used up, and the
    // groups that follow are taken as void groups up to the packet's count.
    // They step the walker and its offsets as usual and write nothing, so the
    // next packet continues after the announced elements. Each void group
    // counts its elements as short.
    reg         voiding;
    wire [2:0]  short_count = voiding ? take_number : 3'd0;

    always @(posedge clk) begin
        if (reset)
            voiding <= 1'b0;
        else if (take)
            voiding <= ~beat_done & (voiding | (head_last & (group == group_last)));
    end

    // A take and a pop without a take never meet, because a take needs an offer
    wire        pop_idle = (dropping & idrop_ready) | discarding;

    assign pop = take ? beat_done : pop_idle;

    // Form the next head and offer copies for a take and for no take, and let the take pick last
    wire [27:0] taken_fields = beat_done ? pop_fields : stay_fields;
    wire [27:0] idle_fields = pop_idle ? pop_fields : stay_fields;

    always @(posedge clk) begin
        {head_mode, head_desc_end, head_drop, head_first, head_last, head_context, head_elements, head_offer} <=
            take ? taken_fields : idle_fields;
    end

    wire        taken_start = beat_done & pop_first;

    // Tell the iterator which context its scatter walker must hold for a group taken in the next cycle:
    // the offered one, or after a take the one offered next. That is the next packet when the take ends
    // a beat before its first beat and that beat is already held. Otherwise the walker keeps the offered
    // context, so that a packet for the same context that arrives late costs no cycle.
    wire        next_known = taken_start & pop_exists & ~pop_drop;

    assign next_valid = delivering;
    assign next_context = next_known ? pop_context : offer_target;

    wire [3:0]  taken_target = taken_start ? pop_context : target;
    wire [2:0]  taken_size = taken_start ? pop_fields[2:0] :
                             (remaining_next[12:2] != 11'd0) ? 3'd4 : remaining_next[2:0];
    wire [3:0]  taken_mode = taken_start ? pop_fields[27:24] : offer_mode;
    wire        idle_start = idle_fields[21] & ~mid_beat;
    wire [2:0]  idle_size = idle_start ? idle_fields[2:0] : packet_offer;
    wire [3:0]  idle_mode = idle_start ? idle_fields[27:24] : packet_mode;

    assign idle_target = idle_start ? idle_fields[19:16] : packet_context;

    always @(posedge clk) begin
        offer_start <= ~reset & (take ? taken_start : idle_start);
        offer_target <= take ? taken_target : idle_target;
        offer_size <= take ? taken_size : idle_size;
        offer_mode <= take ? taken_mode : idle_mode;
    end

    // Look up the next target's status in the table a cycle ahead
    // The unpacker thus sees each context's status one cycle late. A context that turns active is served
    // from the next cycle. Each candidate context is looked up before the selects, so that the late take
    // only steers. A packet marked for dropping looks up as neither active nor fenced.
    wire [1:0] status_head = context_status(head_context) & {2{~head_drop}};
    wire [1:0] status_packet = context_status(packet_context);
    wire [1:0] status_stage = context_status(stage_context) & {2{~stage_kill}};
    wire [1:0] status_entry = context_status(beat_context[~read_pointer]) & {2{~beat_drop[~read_pointer]}};
    wire [1:0] status_stay = stay_from_stage ? status_stage : status_head;
    wire [1:0] status_pop = pop_from_stage ? status_stage : status_entry;
    wire [1:0] status_target = start ? status_head : status_packet;
    wire [1:0] status_taken = taken_start ? status_pop : status_target;
    wire [1:0] status_idle_head = pop_idle ? status_pop : status_stay;
    wire [1:0] status_idle = idle_start ? status_idle_head : status_packet;

    always @(posedge clk) begin
        if (reset)
            {context_fence, context_active} <= 2'b00;
        else
            {context_fence, context_active} <= take ? status_taken : status_idle;
    end

    always @(posedge clk) begin
        if (reset) begin
            mode <= MODE_IDLE;
            packet_context <= 4'd0;
            packet_left <= 13'd0;
            packet_offer <= 3'd0;
            packet_group <= 3'd0;
            packet_desc_end <= 1'b0;
            packet_mode <= 4'd0;
            mid_beat <= 1'b0;
        end else if (take) begin
            mid_beat <= ~beat_done;
            packet_context <= target;
            packet_left <= remaining_next;
            packet_offer <= (remaining_next[12:2] != 11'd0) ? 3'd4 : remaining_next[2:0];
            packet_group <= beat_done ? 3'd0 : group + 3'd1;
            packet_desc_end <= desc_end;
            packet_mode <= offer_mode;
            if (head_last & beat_done)
                mode <= MODE_IDLE;
            else if (packet_done)
                mode <= MODE_DISCARD;
            else
                mode <= MODE_DELIVER;
        end else if (dropping & idrop_ready) begin
            mode <= head_last ? MODE_IDLE : MODE_DISCARD;
        end else if (discarding & head_last) begin
            mode <= MODE_IDLE;
        end
    end

        // Capture the group's elements, element k right-aligned in lane k
    wire [255:0] elements;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_select
            wire [63:0] element8 = head_data[64*k +: 64];
            wire [31:0] element4 = head_data[128*group[0] + 32*k +: 32];
            wire [15:0] element2 = head_data[64*group[1:0] + 16*k +: 16];
            wire [7:0]  element1 = head_data[32*group + 8*k +: 8];

            assign elements[64*k +: 64] = (element_size == 2'd3) ? element8 :
                                          (element_size == 2'd2) ? {32'd0, element4} :
                                          (element_size == 2'd1) ? {48'd0, element2} : {56'd0, element1};
        end
    endgenerate

    // Delay the data to meet its addresses
    reg [255:0] delay_data [0:DELAY-1];
    reg [2:0]   delay_short [0:DELAY-1];

    // Clear the short count of a cycle without a take one stage on, to keep the late take off its bits
    always @(posedge clk) begin
        delay_data[0] <= elements;
        delay_short[0] <= short_count;
    end

    generate
        for (k = 1; k < DELAY; k = k + 1) begin : g_delay
            always @(posedge clk) begin
                delay_data[k] <= delay_data[k - 1];
                delay_short[k] <= (k == 1) ? (take_q ? delay_short[0] : 3'd0) : delay_short[k - 1];
            end
        end
    endgenerate

    wire [255:0] write_elements = delay_data[DELAY-1];
    wire [2:0]   write_short = delay_short[DELAY-1];
    wire         write_void = (write_short != 3'd0);

    // Place each element at its byte offset in the word
    wire [7:0] size_mask = (wr_size == 2'd0) ? 8'h01 :
                           (wr_size == 2'd1) ? 8'h03 :
                           (wr_size == 2'd2) ? 8'h0f : 8'hff;

    always @(posedge clk) begin
        if (reset)
            host_wr_valid <= 4'd0;
        else
            host_wr_valid <= {4{wr_valid}} & wr_lanes & ~wr_skip & ~{4{write_void}};
    end

    // One opcode register serves the four lanes, which carry the same operation. Synthesis merged four
    // copies into one and left the lane outputs without a register of their own name.
    reg  [3:0]  write_op;

    always @(posedge clk)
        write_op <= wr_opcode;

    assign host_wr_op = {4{write_op}};

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_lane
            wire [2:0] offset = wr_addr[64*k +: 3];

            always @(posedge clk) begin
                host_wr_addr[61*k +: 61] <= wr_addr[64*k + 3 +: 61];
                host_wr_data[64*k +: 64] <= write_elements[64*k +: 64] << {offset, 3'd0};
                host_wr_mask[8*k +: 8] <= size_mask << offset;
            end
        end
    endgenerate

    // Count write credits; a skipped lane returns its credit
    // A take is decided late in its cycle, so it only goes into a register here, and the counters
    // subtract it one cycle later. The lane flags count the registered take as already gone. A skipped
    // lane is registered too before it is counted, because its flags come from the far side of the die.
    reg  [3:0]  credit_in;
    reg  [3:0]  take_lanes_q;
    wire [3:0]  take_lanes = {4{take}} & ((take_number == 3'd1) ? 4'b0001 :
                                          (take_number == 3'd2) ? 4'b0011 :
                                          (take_number == 3'd3) ? 4'b0111 : 4'b1111);
    reg  [3:0]  skip_return;
    wire [3:0]  credits_full;

    always @(posedge clk) begin
        if (reset) begin
            credit_in <= 4'd0;
            take_lanes_q <= 4'd0;
            skip_return <= 4'd0;
        end else begin
            credit_in <= host_wr_credit;
            take_lanes_q <= take_lanes;
            skip_return <= {4{wr_valid}} & wr_lanes & (wr_skip | {4{write_void}});
        end
    end

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_credit
            reg  [7:0] credits;
            reg        credits_one;
            reg        credits_two;
            wire [7:0] credits_after = credits + {7'd0, credit_in[k]} + {7'd0, skip_return[k]} -
                                       {7'd0, take_lanes_q[k]};

            always @(posedge clk) begin
                if (reset) begin
                    credits <= 8'd0;
                    credits_one <= 1'b0;
                    credits_two <= 1'b0;
                end else begin
                    credits <= credits_after;
                    credits_one <= (credits_after != 8'd0);
                    credits_two <= (credits_after > 8'd1);
                end
            end

            assign write_lane_ok[k] = take_lanes_q[k] ? credits_two : credits_one;
            assign credits_full[k] = (credits >= fence_credits) & ~take_lanes_q[k];
        end
    endgenerate

    // Meet a fence with every credit home after this cycle's take. A group that is offered but not taken,
    // for instance while it waits for its offsets, does not hold the fence.
    assign fence_met = (&credits_full) & ~take;

    // Report short groups, skipped lanes and descriptor ends
    // A void group counts only as short, whatever its addresses would have given.
    wire [3:0] misaligned_lanes = wr_lanes & wr_skip & ~wr_poison & ~{4{write_void}};
    wire [3:0] poisoned_lanes = wr_lanes & wr_poison & ~{4{write_void}};

    always @(posedge clk) begin
        if (reset)
            sdone_valid <= 1'b0;
        else
            sdone_valid <= wr_valid & (wr_desc_last | write_void | ((wr_lanes & wr_skip) != 4'd0));
    end

    always @(posedge clk) begin
        sdone_context <= wr_context;
        sdone_short <= {9'd0, write_short};
        sdone_misaligned <= {11'd0, misaligned_lanes[0]} + {11'd0, misaligned_lanes[1]} +
                            {11'd0, misaligned_lanes[2]} + {11'd0, misaligned_lanes[3]};
        sdone_read_errors <= {11'd0, poisoned_lanes[0]} + {11'd0, poisoned_lanes[1]} +
                             {11'd0, poisoned_lanes[2]} + {11'd0, poisoned_lanes[3]};
        sdone_desc_last <= wr_desc_last;
    end

endmodule

`default_nettype wire
