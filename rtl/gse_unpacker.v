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
    input  wire                    scatter_fetch,
    input  wire                    gather_fetch,
    input  wire [3:0]              scatter_target,
    input  wire                    served_indexed,
    input  wire [1:0]              served_size,
    input  wire                    served_wide,
    input  wire [47:0]             scatter_left,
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

    // Accept beats, keeping those inside a packet
    // While any descriptor waits for its fence, no packet may start, because
    // the ready is registered and cannot depend on the context of the beat that
    // it would accept. Beats of a packet already started still go in, and the
    // wait ends on write credits alone, so egress never holds it.
    reg        ready_q;
    reg        in_packet;
    reg [1:0]  beat_count;
    reg        write_pointer;
    reg        read_pointer;
    reg        data_pointer_n;
    wire       accept = ing_valid & ing_ready;
    wire       push = accept & (ing_first | in_packet);
    wire       pop;
    wire [1:0] count_kept = beat_count + {1'b0, push};
    wire [1:0] count_popped = count_kept - 2'd1;
    wire [1:0] beat_count_next = pop ? count_popped : count_kept;
    wire       room_next = pop ? (count_popped != 2'd2) : (count_kept != 2'd2);
    wire       in_packet_next = accept ? (ing_first ? ~ing_last : (in_packet & ~ing_last)) : in_packet;
    wire       fence_hold = (|fence_wait & ~fence_met) | fence_begin;

    assign ing_ready = ready_q & open;

    always @(posedge clk) begin
        if (reset) begin
            ready_q <= 1'b0;
            in_packet <= 1'b0;
            beat_count <= 2'd0;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            data_pointer_n <= 1'b1;
        end else begin
            ready_q <= room_next & (in_packet_next | ~fence_hold);
            in_packet <= in_packet_next;
            beat_count <= beat_count_next;
            if (push)
                write_pointer <= ~write_pointer;
            if (pop) begin
                read_pointer <= ~read_pointer;
                data_pointer_n <= read_pointer;
            end
        end
    end

    // Hold two beats with their sideband. The free entry is written whenever the stream is ready, so
    // that the late valid input only moves the pointers and not the wide enables.
    reg [255:0] beat_data [0:1];
    reg [1:0]   beat_first;
    reg [1:0]   beat_last;
    reg [3:0]   beat_context [0:1];
    reg [11:0]  beat_elements [0:1];
    reg [2:0]   beat_offer [0:1];
    reg [1:0]   beat_drop;
    wire [2:0]  input_offer = ((ing_count == 12'd0) | (ing_count[11:2] != 10'd0)) ? 3'd4 : ing_count[2:0];

    always @(posedge clk) begin
        if (ready_q) begin
            beat_data[write_pointer] <= ing_data;
            beat_first[write_pointer] <= ing_first;
            beat_last[write_pointer] <= ing_last;
            beat_context[write_pointer] <= ing_context;
            beat_elements[write_pointer] <= ing_count;
            beat_offer[write_pointer] <= input_offer;
        end
    end

    // Decide a packet's fate on its first beat
    // A packet is dropped when its context has no active or fenced scatter descriptor as the first beat is
    // accepted, or when that descriptor ends before the packet is taken. The flag is sticky in both entries,
    // so that a descriptor loaded while the packet waits behind the head never takes it.
    wire [1:0] status_input;
    wire [1:0] status_entry;
    wire       input_drop = (status_input == 2'b00);
    wire       entry_drop = beat_drop[~read_pointer] | (status_entry == 2'b00);

    always @(posedge clk) begin
        if (ready_q)
            beat_drop[write_pointer] <= input_drop;
        if (~ready_q | (write_pointer == read_pointer))
            beat_drop[~read_pointer] <= entry_drop;
    end

    wire         head_valid = (beat_count != 2'd0);
    // Select the data with an inverted copy of the read pointer, so that the wide select does not load
    // the pointer of the offer logic and synthesis does not merge the two registers
    wire [255:0] head_data = beat_data[~data_pointer_n];

    // Keep a copy of the head entry's sideband, so that the offer starts from registers and not from a
    // select by the read pointer. The next head is the entry after a pop, or the beat written this cycle
    // when it lands where the head will be.
    reg          head_first;
    reg          head_last;
    reg  [3:0]   head_context;
    reg  [11:0]  head_elements;
    reg  [2:0]   head_offer;
    reg          head_drop;
    wire         stay_from_input = ready_q & (write_pointer == read_pointer);
    wire         pop_from_input = ready_q & (write_pointer != read_pointer);
    wire         stay_first = stay_from_input ? ing_first : head_first;
    wire         stay_last = stay_from_input ? ing_last : head_last;
    wire [3:0]   stay_context = stay_from_input ? ing_context : head_context;
    wire [11:0]  stay_elements = stay_from_input ? ing_count : head_elements;
    wire [2:0]   stay_offer = stay_from_input ? input_offer : head_offer;
    wire         stay_drop;
    wire         pop_first = pop_from_input ? ing_first : beat_first[~read_pointer];
    wire         pop_last = pop_from_input ? ing_last : beat_last[~read_pointer];
    wire [3:0]   pop_context = pop_from_input ? ing_context : beat_context[~read_pointer];
    wire [11:0]  pop_elements = pop_from_input ? ing_count : beat_elements[~read_pointer];
    wire [2:0]   pop_offer = pop_from_input ? input_offer : beat_offer[~read_pointer];
    wire         pop_drop = pop_from_input ? input_drop : entry_drop;


    // Follow the packet at the head
    reg  [1:0]  mode;
    reg  [3:0]  packet_context;
    reg  [12:0] packet_left;
    reg  [2:0]  packet_offer;
    reg  [2:0]  packet_group;
    reg         mid_beat;

    // A beat that is partly taken is no longer a first beat
    wire        start = head_first & ~mid_beat;
    wire [3:0]  target = start ? head_context : packet_context;

    // Keep registered copies of the start flag, the target and the group size for the offer, which the
    // iterator's grant depends on. Each is loaded with the value that the combined form takes next.
    reg         offer_start;
    reg  [3:0]  offer_target;
    reg  [2:0]  offer_size;
    reg         context_active;
    reg         context_fence;

    // Decode a context number, none for a number beyond the table
    function [NUM_CONTEXTS-1:0] context_decode;
        input [3:0] number;
        integer     j;
        begin
            for (j = 0; j < NUM_CONTEXTS; j = j + 1)
                context_decode[j] = (number == j[3:0]);
        end
    endfunction

    // Read a count of 0 as 2048
    wire [12:0] start_elements = {1'b0, head_elements[11] | (head_elements == 12'd0), head_elements[10:0]};
    wire [12:0] remaining = start ? start_elements : packet_left;
    wire [2:0]  group = start ? 3'd0 : packet_group;

    wire        delivering = head_valid & (offer_start ? context_active : (mode == MODE_DELIVER));
    wire        dropping = head_valid & offer_start & ~context_active & ~context_fence;
    wire        discarding = head_valid & ~offer_start & (mode != MODE_DELIVER);

    assign offer_valid = delivering;
    assign offer_context = offer_target;

    assign idrop_valid = dropping;
    assign idrop_context = head_context;
    assign idrop_count = head_elements;

    // Keep the scatter descriptor's count left beside the take
    // It is loaded from the iterator in the cycle after a fetch and then falls
    // with each take. The count falls by at most four a cycle, so a flag
    // registered from its previous value bounds it below 16 and keeps the wide
    // zero test out of the loop; at a load the flag is formed from the new count.
    wire        take;
    reg         walker_fetched;
    reg  [47:0] left;
    reg         few;
    wire        near = few & (left[3:0] <= {1'b0, offer_size});
    wire        take_last = near;
    wire [2:0]  take_number = near ? left[2:0] : offer_size;

    always @(posedge clk) begin
        if (reset) begin
            left <= 48'd0;
            few <= 1'b0;
        end else begin
            if (walker_fetched)
                left <= scatter_left;
            else if (take)
                left <= left - {45'd0, take_number};
            few <= walker_fetched ? ((scatter_left[47:4] == 44'd0) & (scatter_left[3:0] <= 4'd8)) :
                                    ((left[47:4] == 44'd0) & (left[3:0] <= 4'd8));
        end
    end

    // Check the write credits for both possible counts. The group takes the smaller count, and lanes
    // that suffice for a count suffice for any smaller one, so either check passing is enough and the
    // near compare stays out of the take.
    wire [3:0]  write_lane_ok;
    wire [3:0]  write_ok_by_count = {&write_lane_ok, &write_lane_ok[2:0], &write_lane_ok[1:0], write_lane_ok[0]};
    wire [1:0]  near_index = (left[2:0] == 3'd1) ? 2'd0 : (left[2:0] == 3'd2) ? 2'd1 : (left[2:0] == 3'd3) ? 2'd2 : 2'd3;
    wire [1:0]  offer_index = (offer_size == 3'd1) ? 2'd0 : (offer_size == 3'd2) ? 2'd1 : (offer_size == 3'd3) ? 2'd2 : 2'd3;
    wire        lanes_ok = write_ok_by_count[offer_index] | (few & write_ok_by_count[near_index]);

    // Mirror the iterator's scatter walker and the scatter offsets flags
    // The walker state loads from the same terms as the iterator's own
    // registers, so it holds the same values in every cycle, and the take
    // reads only registers of this unit. Each term crosses the die
    // in a cycle of its own, and the take crosses to the iterator's registers
    // in another. The walker's mode is copied from the iterator's registers a
    // cycle later, which is early enough because no group is taken in the
    // cycle after a fetch.
    reg         walker_loaded;
    reg  [3:0]  walker_context;
    reg         walker_indexed;
    reg         walker_wide;
    reg  [1:0]  element_size;
    reg  [1:0]  ring_moved;
    reg         offsets_ready;
    reg         offsets_pair;
    reg         take_q;
    reg  [2:0]  take_count_q;
    reg         take_last_q;
    reg         read_q;
    reg  [2:0]  read_count_q;
    reg  [4:0]  entry;
    reg  [2:0]  lines;
    reg         all_read_q;
    wire        offsets_take = take_q & walker_indexed;

    // Follow the index address unit's count of the scatter offsets
    // A group taken reaches that unit's grant input in the next cycle and reads
    // its window in the cycle after, and these terms repeat its own count of
    // the offsets read. The second test covers the two groups after a take, for
    // a take while a group of this unit is still on its way. A line counts in
    // the cycle of its grant, as in that unit, because a window of two lines
    // needs that cycle to give two elements a cycle. The grant comes from the
    // far side of the die, so every test is made with and without it, and the
    // grant only selects. The end of the offsets counts a cycle late, and a
    // flush of the ring is covered by holding indexed groups in the two
    // cycles after a walker fetch or an owner decision.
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
            walker_loaded <= 1'b0;
            walker_fetched <= 1'b0;
            ring_moved <= 2'b00;
            offsets_ready <= 1'b0;
            offsets_pair <= 1'b0;
            take_q <= 1'b0;
            read_q <= 1'b0;
            entry <= 5'd0;
            lines <= 3'd0;
            all_read_q <= 1'b0;
        end else begin
            walker_fetched <= scatter_fetch;
            ring_moved <= {ring_moved[0], gather_fetch | scatter_fetch | owner_change_next};
            all_read_q <= ring_all_read;
            if (scatter_fetch)
                walker_loaded <= 1'b1;
            else if (take_q & take_last_q)
                walker_loaded <= 1'b0;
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

    always @(posedge clk) begin
        if (scatter_fetch)
            walker_context <= scatter_target;
        walker_indexed <= served_indexed;
        element_size <= served_size;
        walker_wide <= served_wide;
        take_count_q <= take_number;
        take_last_q <= take_last;
        read_count_q <= take_count_q;
    end

    // Take the offered group when the permit allows a scatter group in this cycle
    // The iterator works on the take in the next cycle, so every condition is
    // one that still holds then: its walker holds this context and has had its
    // fetch cycle, a descriptor that ended with the last take is not taken
    // again, and an indexed group finds its offsets counted past the group
    // still on its way. An indexed group is not taken in the two cycles after
    // a walker fetch or an owner decision of the index fetch unit, because the
    // ring flushes in the first of them, and the group would reach the window
    // only after the restart.
    reg         permit;
    wire        walker_ok = walker_loaded & ~walker_fetched & (offer_target == walker_context);
    wire        ended = take_q & take_last_q;
    wire        offsets_ok = ~walker_indexed | (~(|ring_moved) & (take_q ? offsets_pair : offsets_ready));
    wire        take_but_offsets = delivering & walker_ok & lanes_ok & ~ended;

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
    // A take is the whole offer unless it ends the descriptor, so the elements run out exactly when at
    // most four remain or the take ends the descriptor. This keeps the clipped count out of the pop.
    // For the same reason the count left is formed from the offered size: the two differ only on a take
    // that ends the descriptor, after which the count is not used.
    wire [12:0] remaining_next = remaining - {10'd0, offer_size};
    wire        remaining_ends = (remaining[12:2] == 11'd0) | (remaining == 13'd4) | take_last;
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
    wire [21:0] stay_fields = {stay_drop, stay_first, stay_last, stay_context, stay_elements, stay_offer};
    wire [21:0] pop_fields = {pop_drop, pop_first, pop_last, pop_context, pop_elements, pop_offer};
    wire [21:0] taken_fields = beat_done ? pop_fields : stay_fields;
    wire [21:0] idle_fields = pop_idle ? pop_fields : stay_fields;

    always @(posedge clk) begin
        {head_drop, head_first, head_last, head_context, head_elements, head_offer} <= take ? taken_fields : idle_fields;
    end

    wire        taken_start = beat_done & pop_first;
    wire [3:0]  taken_target = taken_start ? pop_context : target;
    wire [2:0]  taken_size = taken_start ? pop_offer :
                             (remaining_next[12:2] != 11'd0) ? 3'd4 : remaining_next[2:0];
    wire        idle_start = idle_fields[20] & ~mid_beat;
    wire [3:0]  idle_target = idle_start ? idle_fields[18:15] : packet_context;
    wire [2:0]  idle_size = idle_start ? idle_fields[2:0] : packet_offer;

    always @(posedge clk) begin
        offer_start <= ~reset & (take ? taken_start : idle_start);
        offer_target <= take ? taken_target : idle_target;
        offer_size <= take ? taken_size : idle_size;
    end

    // Look up the next target's status in the table a cycle ahead
    // The unpacker thus sees each context's status one cycle late. A context that turns active is served
    // from the next cycle, and the iterator fetches no scatter context in the three cycles after it
    // works on a descriptor's last group, while the finished context may still look active here. Each candidate
    // context is looked up before the selects, so that the late first flag of the input only steers.
    function [1:0] context_status;
        input [3:0] number;
        reg   [NUM_CONTEXTS-1:0] select;
        begin
            select = context_decode(number);
            context_status = {|(scatter_fence & select), |(scatter_active & select)};
        end
    endfunction

    // A packet marked for dropping looks up as neither active nor fenced
    wire [1:0] status_head = context_status(head_context);
    wire [1:0] status_packet = context_status(packet_context);
    wire [1:0] status_stay = stay_from_input ? status_input : (status_head & {2{~head_drop}});
    wire [1:0] status_pop = pop_from_input ? status_input : (status_entry & {2{~beat_drop[~read_pointer]}});

    assign status_input = context_status(ing_context);
    assign status_entry = context_status(beat_context[~read_pointer]);
    assign stay_drop = stay_from_input ? input_drop : (head_drop | (status_head == 2'b00));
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
            mid_beat <= 1'b0;
        end else if (take) begin
            mid_beat <= ~beat_done;
            packet_context <= target;
            packet_left <= remaining_next;
            packet_offer <= (remaining_next[12:2] != 11'd0) ? 3'd4 : remaining_next[2:0];
            packet_group <= beat_done ? 3'd0 : group + 3'd1;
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

    // Meet a fence with every credit home. A group taken in the same cycle is issued after the fence, as are
    // the rest of a packet already started, so an offered group does not hold the fence.
    assign fence_met = &credits_full;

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
