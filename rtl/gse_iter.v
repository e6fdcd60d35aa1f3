// Descriptor iterator
`default_nettype none

module gse_iter #(
    parameter NUM_CONTEXTS = 4,
    parameter IDX_LATENCY = 3
) (
    input  wire                    clk,
    input  wire                    reset,
    input  wire                    scan_en,

    input  wire [6:0]              max_payload,
    input  wire [NUM_CONTEXTS-1:0] gather_ready,

    // Context table fetch
    output wire [3:0]              fetch_context,
    input  wire                    fetch_indexed,
    input  wire [1:0]              fetch_size,
    input  wire [3:0]              fetch_opcode,
    input  wire [2:0]              fetch_scale,
    input  wire                    fetch_wide,
    input  wire                    fetch_signed,
    input  wire [15:0]             fetch_count0,
    input  wire [15:0]             fetch_count1,
    input  wire [15:0]             fetch_position0,
    input  wire [15:0]             fetch_position1,
    input  wire [63:0]             fetch_cursor,
    input  wire [191:0]            fetch_vectors,

    // Context table reads of the scatter walker
    output wire [3:0]              switch_context,
    input  wire                    switch_indexed,
    input  wire [1:0]              switch_size,
    input  wire [3:0]              switch_opcode,
    input  wire [2:0]              switch_scale,
    input  wire                    switch_wide,
    input  wire                    switch_signed,
    input  wire [15:0]             switch_count0,
    input  wire [15:0]             switch_count1,
    input  wire [15:0]             switch_position0,
    input  wire [15:0]             switch_position1,
    output wire [3:0]              steps_context,
    input  wire [383:0]            steps_vectors,
    input  wire [31:0]             steps_cursor_low,
    output wire [3:0]              start_high_context,
    input  wire [31:0]             start_cursor_high,

    // Packet preparation
    output wire [3:0]              header_context,
    input  wire [47:0]             header_left,
    input  wire [15:0]             header_number,
    input  wire [63:0]             header_route,
    input  wire [15:0]             header_id,
    input  wire [1:0]              header_size,
    input  wire                    header_fits,
    output wire                    prepare_valid,
    output wire [3:0]              prepare_context,
    output wire [47:0]             prepare_left,
    output wire [15:0]             prepare_number,
    output wire                    prepare_done,

    // Context table updates
    output reg  [1:0]              save_valid,
    output reg  [7:0]              save_context,
    output reg  [31:0]             save_position0,
    output reg  [31:0]             save_position1,
    output wire                    cursor_low_valid,
    output wire [3:0]              cursor_low_context,
    output wire [31:0]             cursor_low_data,
    output wire                    cursor_high_valid,
    output wire [3:0]              cursor_high_context,
    output wire [31:0]             cursor_high_data,
    output reg  [1:0]              finish_valid,
    output reg  [7:0]              finish_context,

    // Packet headers
    output reg                     hdr_valid,
    input  wire                    hdr_ready,
    output reg  [63:0]             hdr_route,
    output reg  [15:0]             hdr_id,
    output reg  [3:0]              hdr_context,
    output reg  [6:0]              hdr_beats,
    output reg  [11:0]             hdr_bytes,
    output reg                     hdr_desc_last,
    output reg  [15:0]             hdr_number,

    // Tracker reservation and issue
    input  wire                    rsv_slot_ok,
    input  wire [3:0]              rsv_lane_ok,
    input  wire [6:0]              rsv_slot,
    output wire                    rsv_take,
    output wire [3:0]              rsv_lanes,
    output wire                    iss_valid,
    output wire [6:0]              iss_slot,
    output wire [3:0]              iss_lanes,
    output wire [3:0]              iss_skip,
    output wire [3:0]              iss_poison,
    output wire [255:0]            iss_addr,
    output wire [1:0]              iss_size,
    output wire [3:0]              iss_context,
    output wire                    iss_packet_first,
    output wire                    iss_packet_last,
    output wire                    iss_desc_last,

    // Unpacker
    input  wire                    offer_valid,
    input  wire [3:0]              offer_context,
    input  wire                    next_valid,
    input  wire [3:0]              next_context,
    input  wire                    take_valid,
    input  wire [2:0]              take_count,
    input  wire                    take_desc_last,
    output wire                    gather_can,
    output wire                    gather_fetch,
    output wire                    wr_valid,
    output wire [255:0]            wr_addr,
    output wire [3:0]              wr_lanes,
    output wire [3:0]              wr_skip,
    output wire [3:0]              wr_poison,
    output wire [3:0]              wr_context,
    output wire                    wr_desc_last,
    output wire [1:0]              wr_size,
    output wire [3:0]              wr_opcode,

    // Index units
    output reg                     ixg_valid,
    output reg  [3:0]              ixg_lanes,
    output reg                     ixg_direction,
    output wire                    ixg_next_direction,
    output wire [63:0]             ixg_pass,
    output wire                    ixg_take,
    output wire [2:0]              ixg_take_count,
    output reg                     ixg_demand,
    input  wire                    ixg_offsets_ready,
    input  wire                    ixo_valid,
    input  wire                    ixo_direction,
    input  wire [255:0]            ixo_addr,
    input  wire [3:0]              ixo_skip,
    input  wire [3:0]              ixo_poison,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0]             ixo_pass,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [1:0]              served_valid,
    output wire [7:0]              served_context,
    output wire [31:0]             served_start,
    output wire [127:0]            served_index,
    output wire [127:0]            served_base,
    output wire [31:0]             served_count,
    output wire [1:0]              served_wide,
    output wire [1:0]              served_signed,
    output wire [5:0]              served_scale,
    output wire [3:0]              served_size
);

    // Direction 0 is gather, 1 is scatter. Each direction has a walker loaded with the context it serves;
    // the table keeps the others.

    localparam [4:0] CONTEXT_COUNT = NUM_CONTEXTS[4:0];
    localparam [3:0] LAST_CONTEXT = CONTEXT_COUNT[3:0] - 4'd1;

    genvar d;
    integer i;

    // Add with a carry in, written as one wider sum so that it maps to a single adder
    function [31:0] add_carry;
        input [31:0] a;
        input [31:0] b;
        input        carry;
        /* verilator lint_off UNUSEDSIGNAL */
        reg   [32:0] total;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            total = {a, 1'b1} + {b, carry};
            add_carry = total[32:1];
        end
    endfunction

    function [3:0] lane_mask;
        input [2:0] count;
        begin
            case (count)
                3'd1: lane_mask = 4'b0001;
                3'd2: lane_mask = 4'b0011;
                3'd3: lane_mask = 4'b0111;
                default: lane_mask = 4'b1111;
            endcase
        end
    endfunction

    // Walker state of each direction
    reg  [1:0]   loaded;
    reg  [3:0]   served [0:1];
    reg  [1:0]   reload;
    reg          gather_fresh;
    reg  [1:0]   mode_indexed;
    wire [1:0]   mode_size [0:1];
    wire [3:0]   mode_opcode [0:1];
    wire [2:0]   mode_scale [0:1];
    wire [1:0]   mode_wide;
    wire [1:0]   mode_signed;
    wire [15:0]  mode_count0 [0:1];
    wire [63:0]  start_cursor [0:1];
    wire [383:0] vectors [0:1];

    wire [1:0]   fetch_go;
    wire [1:0]   step_go;
    wire [2:0]   step_count [0:1];
    wire [1:0]   walker_load;
    wire [1:0]   walker_indexed;
    wire [15:0]  walker_count0 [0:1];
    wire [15:0]  walker_count1 [0:1];
    wire [15:0]  walker_position0 [0:1];
    wire [15:0]  walker_position1 [0:1];
    wire [15:0]  position0 [0:1];
    wire [15:0]  position1 [0:1];
    wire [15:0]  stepped_position0 [0:1];
    wire [15:0]  stepped_position1 [0:1];
    wire [7:0]   step_type [0:1];

    // Gather standby, fetched from the table while the current packet runs. The gather walker takes
    // it over in two copies: first what a grant uses, then what the address stages read a cycle later.
    reg          standby_loaded;
    reg  [3:0]   standby_served;
    reg          standby_indexed;
    wire         copy_early;
    reg          copy_late;
    wire         fetch_saved;
    wire         low_fetched;
    wire         high_fetched;
    wire         low_held;
    wire         high_held;
    wire         high_copied;

    // Take the gather mode from the fetch read, the scatter mode and counts from the switch read
    wire [15:0]  scatter_position0;
    wire [15:0]  scatter_position1;
    wire [1:0]   load_size [0:1];
    wire [3:0]   load_opcode [0:1];
    wire [2:0]   load_scale [0:1];
    wire         load_wide [0:1];
    wire         load_signed [0:1];
    wire [15:0]  load_count0 [0:1];

    assign load_size[0] = fetch_size;
    assign load_opcode[0] = fetch_opcode;
    assign load_scale[0] = fetch_scale;
    assign load_wide[0] = fetch_wide;
    assign load_signed[0] = fetch_signed;
    assign load_count0[0] = fetch_count0;
    assign load_size[1] = switch_size;
    assign load_opcode[1] = switch_opcode;
    assign load_scale[1] = switch_scale;
    assign load_wide[1] = switch_wide;
    assign load_signed[1] = switch_signed;
    assign load_count0[1] = switch_count0;

    generate
        for (d = 0; d < 2; d = d + 1) begin : g_walker
            gse_walker u_walker (
                .clk               (clk),
                .reset             (reset),
                .load              (walker_load[d]),
                .load_indexed      (walker_indexed[d]),
                .load_count0       (walker_count0[d]),
                .load_count1       (walker_count1[d]),
                .load_position0    (walker_position0[d]),
                .load_position1    (walker_position1[d]),
                .step              (step_go[d]),
                .step_count        (step_count[d]),
                .position0         (position0[d]),
                .position1         (position1[d]),
                .stepped_position0 (stepped_position0[d]),
                .stepped_position1 (stepped_position1[d]),
                .step_type         (step_type[d])
            );

            // Keep the fetched descriptor under a clock gate
            wire         fetch_clk;
            reg  [1:0]   size;
            reg  [3:0]   opcode;
            reg  [2:0]   scale;
            reg          wide;
            reg          sign;
            reg  [15:0]  count0;

            gse_icg u_icg (
                .clk         (clk),
                .enable      (fetch_go[d]),
                .test_enable (scan_en),
                .reset       (reset),
                .gated_clk   (fetch_clk)
            );

            always @(posedge fetch_clk) begin
                size <= load_size[d];
                opcode <= load_opcode[d];
                scale <= load_scale[d];
                wide <= load_wide[d];
                sign <= load_signed[d];
                count0 <= load_count0[d];
            end

            if (d == 0) begin : g_standby
                // Keep the standby's steps, counts and positions for the gather walker. A context that the
                // walker left at the edge before is still being saved, so its positions come from the save
                // registers.
                reg  [191:0] steps;
                reg  [15:0]  count1;
                reg  [15:0]  start_position0;
                reg  [15:0]  start_position1;

                always @(posedge fetch_clk) begin
                    steps <= fetch_vectors;
                    count1 <= fetch_count1;
                    start_position0 <= fetch_saved ? save_position0[15:0] : fetch_position0;
                    start_position1 <= fetch_saved ? save_position1[15:0] : fetch_position1;
                end

                // Keep the standby's cursor halves in step with the table. Groups of a context that the walker
                // has just left are still in the address stages, so each half takes the write-back of the
                // standby's context, at the fetch and while the standby is loaded.
                wire         low_clk;
                wire         high_clk;
                reg  [63:0]  cursor;

                gse_icg u_low_icg (
                    .clk         (clk),
                    .enable      (fetch_go[d] | low_held),
                    .test_enable (scan_en),
                    .reset       (reset),
                    .gated_clk   (low_clk)
                );

                gse_icg u_high_icg (
                    .clk         (clk),
                    .enable      (fetch_go[d] | high_held),
                    .test_enable (scan_en),
                    .reset       (reset),
                    .gated_clk   (high_clk)
                );

                always @(posedge low_clk)
                    cursor[31:0] <= (fetch_go[d] & ~low_fetched) ? fetch_cursor[31:0] : cursor_low_data;

                always @(posedge high_clk)
                    cursor[63:32] <= (fetch_go[d] & ~high_fetched) ? fetch_cursor[63:32] : cursor_high_data;

                assign walker_load[d] = copy_early;
                assign walker_indexed[d] = standby_indexed;
                assign walker_count0[d] = count0;
                assign walker_count1[d] = count1;
                assign walker_position0[d] = start_position0;
                assign walker_position1[d] = start_position1;

                // Add the step pairs, low halves in the cycle after a fetch, high halves with their carries
                reg  [95:0] low_sums;
                reg  [2:0]  pair_carry;
                wire [32:0] low01 = {1'b0, steps[31:0]} + {1'b0, steps[95:64]};
                wire [32:0] low02 = {1'b0, steps[31:0]} + {1'b0, steps[159:128]};
                wire [32:0] low12 = {1'b0, steps[95:64]} + {1'b0, steps[159:128]};
                wire [95:0] high_sums = {add_carry(steps[127:96], steps[191:160], pair_carry[2]),
                                         add_carry(steps[63:32], steps[191:160], pair_carry[1]),
                                         add_carry(steps[63:32], steps[127:96], pair_carry[0])};

                always @(posedge clk) begin
                    low_sums <= {low12[31:0], low02[31:0], low01[31:0]};
                    pair_carry <= {low12[32], low02[32], low01[32]};
                end

                // Copy the grant's mode with the walker positions
                reg [1:0] running_size;
                reg [3:0] running_opcode;

                always @(posedge clk) begin
                    if (copy_early) begin
                        running_size <= size;
                        running_opcode <= opcode;
                    end
                end

                // Copy the steps, sums and cursor one cycle later under a clock gate. The high halves of
                // the sums are added on that edge, so that the standby can be fetched again in the cycle
                // of the second copy.
                wire         copy_clk;
                reg  [2:0]   running_scale;
                reg          running_wide;
                reg          running_sign;
                reg  [15:0]  running_count0;
                reg  [63:0]  running_cursor;
                reg  [191:0] running_steps;
                reg  [191:0] running_sums;

                gse_icg u_copy_icg (
                    .clk         (clk),
                    .enable      (copy_late),
                    .test_enable (scan_en),
                    .reset       (reset),
                    .gated_clk   (copy_clk)
                );

                always @(posedge copy_clk) begin
                    running_scale <= scale;
                    running_wide <= wide;
                    running_sign <= sign;
                    running_count0 <= count0;
                    running_cursor[31:0] <= cursor[31:0];
                    running_cursor[63:32] <= high_copied ? cursor_high_data : cursor[63:32];
                    running_steps <= steps;
                    running_sums <= {high_sums[95:64], low_sums[95:64], high_sums[63:32], low_sums[63:32],
                                     high_sums[31:0], low_sums[31:0]};
                end

                assign mode_size[d] = running_size;
                assign mode_opcode[d] = running_opcode;
                assign mode_scale[d] = running_scale;
                assign mode_wide[d] = running_wide;
                assign mode_signed[d] = running_sign;
                assign mode_count0[d] = running_count0;
                assign start_cursor[d] = running_cursor;
                assign vectors[d] = {running_sums, running_steps};
            end else begin : g_switched
                assign walker_load[d] = fetch_go[d];
                assign walker_indexed[d] = switch_indexed;
                assign walker_count0[d] = switch_count0;
                assign walker_count1[d] = switch_count1;
                assign walker_position0[d] = scatter_position0;
                assign walker_position1[d] = scatter_position1;

                assign mode_size[d] = size;
                assign mode_opcode[d] = opcode;
                assign mode_scale[d] = scale;
                assign mode_wide[d] = wide;
                assign mode_signed[d] = sign;
                assign mode_count0[d] = count0;

                // Read the steps, their sums and the low start cursor of the served context in every
                // cycle, so that stage 1 finds those of the group granted in the cycle before. The high
                // start cursor is read one cycle later for the same context, because stage 2 takes it
                // and the table gets it from a group one cycle later than the low half.
                reg  [383:0] steps;
                reg  [31:0]  cursor_low;
                reg  [31:0]  cursor_high;
                reg  [3:0]   cursor_context;

                always @(posedge clk) begin
                    steps <= steps_vectors;
                    cursor_low <= steps_cursor_low;
                    cursor_context <= served[1];
                    cursor_high <= start_cursor_high;
                end

                assign steps_context = served[1];
                assign start_high_context = cursor_context;
                assign start_cursor[d] = {cursor_high, cursor_low};
                assign vectors[d] = steps;
            end
        end
    endgenerate

    // Prepare gather packets: pick a context round robin, then open its next packet
    reg        pick_valid;
    reg [3:0]  pick_context;
    reg [3:0]  last_pick;
    reg        prep_valid;
    reg [3:0]  prep_context;
    reg [12:0] prep_elements;
    reg [2:0]  prep_count;
    reg [3:0]  prep_lanes;
    reg        prep_last;
    reg        prep_desc_last;
    wire       prep_use;
    reg        prep_match;

    // Look for the first ready context after the last one picked
    reg        pick_found;
    reg [3:0]  pick_next;
    reg        pick_above;

    always @(*) begin
        pick_found = 1'b0;
        pick_above = 1'b0;
        pick_next = 4'd0;
        for (i = NUM_CONTEXTS - 1; i >= 0; i = i - 1) begin
            if (gather_ready[i] & (i[3:0] > last_pick)) begin
                pick_above = 1'b1;
                pick_next = i[3:0];
            end
        end
        for (i = NUM_CONTEXTS - 1; i >= 0; i = i - 1) begin
            if (gather_ready[i] & ~pick_above)
                pick_next = i[3:0];
        end
        pick_found = |gather_ready;
    end

    // Check that the picked context still wants a packet
    // The check is registered. A context leaves gather_ready only when its last packet is opened, and no
    // packet opens in the cycle after an opening, so the value from the previous cycle is current.
    reg         pick_live;

    always @(posedge clk) begin
        pick_live <= 1'b0;
        if (~reset) begin
            for (i = 0; i < NUM_CONTEXTS; i = i + 1)
                if (gather_ready[i] & (pick_context == i[3:0]))
                    pick_live <= 1'b1;
        end
    end

    // Register the picked context's header fields. They are current from the second cycle after a pick
    // or a packet opening, which is when the table has written the opened packet's count back.
    reg         picked_current;
    reg  [47:0] picked_left;
    reg  [15:0] picked_number;
    reg  [63:0] picked_route;
    reg  [15:0] picked_id;
    reg  [1:0]  picked_size;
    reg  [12:0] picked_elements_max;
    reg  [6:0]  picked_payload;
    reg         picked_fits;
    wire [11:0] packet_bytes_max = {max_payload[6:0], 5'd0};

    always @(posedge clk) begin
        picked_left <= header_left;
        picked_number <= header_number;
        picked_route <= header_route;
        picked_id <= header_id;
        picked_size <= header_size;
        picked_elements_max <= {1'b0, packet_bytes_max >> header_size};
        picked_payload <= max_payload;
        picked_fits <= header_fits;
    end

    // Open the next packet once the prepared one has started and the last header has gone. The header
    // register must be empty, not merely leaving, so that the packer's ready stays off the table write.
    wire        header_free = ~hdr_valid;
    wire        compute = pick_valid & picked_current & ~prep_valid & header_free;
    wire [12:0] packet_elements_max = picked_elements_max;
    wire        packet_fits = picked_fits;
    wire [12:0] packet_elements = packet_fits ? picked_left[12:0] : packet_elements_max;

    // Size a short last packet and a full one side by side, and select by the fit, which the table compares
    // for each context. The compare, the shift and the beat count in a row missed the core period at the
    // slow corner. A full packet is the payload setting, because its element count is a whole number of beats.
    wire [11:0] left_bytes = picked_left[11:0] << picked_size;
    wire [11:0] full_bytes = {picked_payload, 5'd0};
    wire [6:0]  left_beats = left_bytes[11:5] + {6'd0, (left_bytes[4:0] != 5'd0)};
    wire [6:0]  full_beats = picked_payload;
    wire [2:0]  left_count = (picked_left[12:2] != 11'd0) ? 3'd4 : picked_left[2:0];
    wire [2:0]  full_count = (packet_elements_max[12:2] != 11'd0) ? 3'd4 : packet_elements_max[2:0];
    wire [11:0] packet_bytes = packet_fits ? left_bytes : full_bytes;
    wire [6:0]  packet_beats = packet_fits ? left_beats : full_beats;
    wire [2:0]  open_count = packet_fits ? left_count : full_count;
    wire        packet_short = packet_fits ? (picked_left[12:0] <= 13'd4) : (packet_elements_max <= 13'd4);
    wire        compute_open = compute & pick_live;

    assign header_context = pick_context;
    assign prepare_valid = compute_open;
    assign prepare_context = pick_context;
    assign prepare_left = packet_fits ? 48'd0 : picked_left - {35'd0, packet_elements_max};
    assign prepare_number = picked_number + 16'd1;
    assign prepare_done = packet_fits;

    always @(posedge clk) begin
        if (reset) begin
            pick_valid <= 1'b0;
            picked_current <= 1'b0;
            last_pick <= LAST_CONTEXT;
        end else begin
            picked_current <= pick_valid & ~compute;
            if (~pick_valid | compute) begin
                pick_valid <= pick_found;
                if (pick_found)
                    last_pick <= pick_next;
            end
        end
    end

    always @(posedge clk) begin
        if (~pick_valid | compute)
            pick_context <= pick_next;
    end

    always @(posedge clk) begin
        if (reset) begin
            prep_valid <= 1'b0;
            hdr_valid <= 1'b0;
        end else begin
            if (compute_open)
                prep_valid <= 1'b1;
            else if (prep_use)
                prep_valid <= 1'b0;
            if (compute_open)
                hdr_valid <= 1'b1;
            else if (hdr_ready)
                hdr_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (compute_open) begin
            prep_context <= pick_context;
            prep_elements <= packet_elements;
            prep_count <= open_count;
            prep_lanes <= lane_mask(open_count);
            prep_last <= packet_short;
            prep_desc_last <= packet_fits;
            hdr_route <= picked_route;
            hdr_id <= picked_id;
            hdr_context <= pick_context;
            hdr_beats <= packet_beats;
            hdr_bytes <= packet_bytes[11] ? 12'd0 : packet_bytes;
            hdr_desc_last <= packet_fits;
            hdr_number <= picked_number;
        end
    end

    // Switch the gather walker to another context, saving the one it leaves. The walker takes the step
    // sums from its standby.
    reg  [12:0] packet_left;
    reg  [2:0]  packet_count;
    reg  [3:0]  packet_lanes;
    reg         packet_last;
    reg         packet_empty;
    reg         packet_desc_last;

    // Ask for the gather standby with the prepared packet's context, or else with the picked one, when
    // neither the walker nor the standby holds it. The request is registered from next-cycle terms, so
    // that the table read is steered by registers. A picked context is taken only while it is ready,
    // because a context that has opened its last packet can finish and be loaded again before it is
    // prepared.
    // A standby that holds the prepared or picked context empties only into the walker, so the request
    // is formed as if that copy had been made. It is used only once the standby is empty, and the context
    // that the walker leaves can then be fetched again in the next cycle.
    reg         gather_request;
    reg  [3:0]  gather_target;
    reg         pick_ready;

    always @(*) begin
        pick_ready = 1'b0;
        for (i = 0; i < NUM_CONTEXTS; i = i + 1)
            if (pick_context == i[3:0])
                pick_ready = gather_ready[i];
    end

    wire        pick_move = ~pick_valid | compute;
    wire        ask_prep_valid = prep_valid | compute_open;
    wire [3:0]  ask_prep = compute_open ? pick_context : prep_context;
    wire        ask_pick_valid = pick_move ? pick_found : (pick_valid & pick_ready);
    wire [3:0]  ask_pick = pick_move ? pick_next : pick_context;
    wire        standby_prep = prep_valid & (prep_context == standby_served);
    wire        standby_pick = pick_valid & (pick_context == standby_served);
    wire        walker_stays = loaded[0] & ~(standby_loaded & (standby_prep | standby_pick));
    wire        prep_running = walker_stays & (served[0] == ask_prep);
    wire        prep_standby = standby_loaded & (standby_served == ask_prep);
    wire        pick_running = walker_stays & (served[0] == ask_pick);
    wire        pick_standby = standby_loaded & (standby_served == ask_pick);
    wire        ask_for_prep = ask_prep_valid & ~prep_running & ~prep_standby;
    wire        ask_for_pick = ~ask_for_prep & ask_pick_valid & ~pick_running & ~pick_standby;

    always @(posedge clk) begin
        if (reset)
            gather_request <= 1'b0;
        else
            gather_request <= ask_for_prep | ask_for_pick;
    end

    always @(posedge clk)
        gather_target <= ask_for_prep ? ask_prep : ask_pick;

    // Fetch only into an empty standby. The standby empties with the first copy, and a fetch then lands
    // at the earliest on the edge of the second copy, which still reads the old values.
    wire        want_fetch = gather_request & ~standby_loaded;

    assign fetch_context = gather_target;

    // Take what the table does not hold yet from the save registers and the cursor write-back. The
    // write-back also keeps a loaded standby current, and reaches the walker in the cycle of the second
    // copy.
    assign fetch_saved = save_valid[0] & (save_context[3:0] == gather_target);
    assign low_fetched = cursor_low_valid & (cursor_low_context == gather_target);
    assign high_fetched = cursor_high_valid & (cursor_high_context == gather_target);
    assign low_held = standby_loaded & cursor_low_valid & (cursor_low_context == standby_served);
    assign high_held = standby_loaded & cursor_high_valid & (cursor_high_context == standby_served);
    assign high_copied = cursor_high_valid & (cursor_high_context == served[0]);

    // Switch the scatter walker to the context of the group that the unpacker offers, at the edge after
    // which that group is granted. The unpacker gives the offer and the one that follows a take, and the
    // take picks between them here a cycle later, so the table read starts from registers. A context
    // saved at the previous edge is not yet in the table and is taken from the save registers.
    reg         offer_valid_q;
    reg  [3:0]  offer_context_q;
    reg         next_valid_q;
    reg  [3:0]  next_context_q;
    reg         scatter_dirty;
    reg  [1:0]  switch_settle;
    wire        grant_scatter;
    wire        scatter_desc_last;

    always @(posedge clk) begin
        if (reset) begin
            offer_valid_q <= 1'b0;
            next_valid_q <= 1'b0;
        end else begin
            offer_valid_q <= offer_valid;
            next_valid_q <= next_valid;
        end
    end

    always @(posedge clk) begin
        offer_context_q <= offer_context;
        next_context_q <= next_context;
    end

    wire        switch_valid = grant_scatter ? next_valid_q : offer_valid_q;
    wire [3:0]  switch_target = grant_scatter ? next_context_q : offer_context_q;
    wire        scatter_switch = switch_valid & ~(loaded[1] & (served[1] == switch_target));
    wire        switch_saved = save_valid[1] & (save_context[7:4] == switch_target);
    wire        scatter_save = scatter_switch & (grant_scatter ? ~scatter_desc_last : scatter_dirty);

    assign switch_context = switch_target;
    assign scatter_position0 = switch_saved ? save_position0[31:16] : switch_position0;
    assign scatter_position1 = switch_saved ? save_position1[31:16] : switch_position1;

    always @(posedge clk) begin
        if (reset) begin
            scatter_dirty <= 1'b0;
            switch_settle <= 2'b00;
        end else begin
            switch_settle <= {switch_settle[0], scatter_switch};
            if (scatter_switch)
                scatter_dirty <= 1'b0;
            else if (grant_scatter)
                scatter_dirty <= ~scatter_desc_last;
        end
    end

    // Start a gather fetch from the registered request, and a scatter switch from its own table read
    assign fetch_go[0] = want_fetch;
    assign fetch_go[1] = scatter_switch;

    // Save the position of the context that a walker leaves one cycle later, so that the grant does not
    // reach the table in its own cycle. Either walker can leave a context with the step of its last
    // group, so the position after that step is saved, and a descriptor that ends there is not saved.
    // A context fetched or switched to in the cycle after its save takes its positions from the save
    // registers.
    wire        save_gather;

    always @(posedge clk) begin
        if (reset)
            save_valid <= 2'b00;
        else
            save_valid <= {scatter_save, save_gather};
    end

    always @(posedge clk) begin
        save_context <= {served[1], served[0]};
        save_position0 <= {step_go[1] ? stepped_position0[1] : position0[1],
                           step_go[0] ? stepped_position0[0] : position0[0]};
        save_position1 <= {step_go[1] ? stepped_position1[1] : position1[1],
                           step_go[0] ? stepped_position1[0] : position1[0]};
    end

    // Offer a gather group. The group size and the packet end are kept
    // registered beside the element counts, so that no wide compare sits in
    // the walker loop.
    wire        gather_first = packet_empty;
    wire [12:0] gather_elements = gather_first ? prep_elements : packet_left;
    wire        gather_in_packet = gather_first ? (prep_valid & prep_match) : 1'b1;
    wire        gather_last_packet = gather_first ? prep_desc_last : packet_desc_last;
    wire [2:0]  gather_count = gather_first ? prep_count : packet_count;
    wire        gather_packet_last = gather_first ? prep_last : packet_last;
    wire [12:0] gather_left = gather_elements - {10'd0, gather_count};
    wire        gather_desc_last = gather_packet_last & gather_last_packet;
    // Keep the lane masks registered beside the counts
    wire [3:0]  gather_lanes = gather_first ? prep_lanes : packet_lanes;

    assign gather_can = loaded[0] & ~gather_fresh & gather_in_packet & rsv_slot_ok &
                        ((rsv_lane_ok & gather_lanes) == gather_lanes) &
                        (~mode_indexed[0] | ixg_offsets_ready);

    // Work on the scatter group that the unpacker took in the cycle before
    // The unpacker takes a group from its own registers, knowing which context
    // the scatter walker holds, so the offer and take close their loop inside
    // the unpacker, and the take reaches these registers in a cycle of its own.
    // The group then has the address stages in this cycle, and a gather group
    // waits. The count and descriptor end come with the take. The unpacker
    // alternates the two directions from gather_can.
    reg         taken;
    reg  [2:0]  taken_count;
    reg         taken_last;

    always @(posedge clk) begin
        if (reset)
            taken <= 1'b0;
        else
            taken <= take_valid;
    end

    always @(posedge clk) begin
        taken_count <= take_count;
        taken_last <= take_desc_last;
    end

    assign grant_scatter = taken;
    wire [2:0]  scatter_count = taken_count;
    assign scatter_desc_last = taken_last;
    wire        grant_gather = gather_can & ~grant_scatter;

    assign prep_use = grant_gather & gather_first;
    assign step_go = {grant_scatter, grant_gather};
    assign step_count[0] = gather_count;
    assign step_count[1] = scatter_count;

    assign rsv_take = grant_gather;
    assign rsv_lanes = gather_lanes;

    // Copy the standby into the gather walker when it holds the next packet's context. Between strided
    // contexts the first copy comes with the last grant of a packet, so that the next packet's first
    // group is granted in the next cycle. The terms beside the grant are registers. Where either
    // context is indexed, the copy waits for the packet end and the walker then waits two cycles, as
    // after a fetch, because the index units read the old mode in the cycle after a grant and restart
    // on a change of the served context.
    wire        standby_next = standby_loaded & (standby_prep | (compute_open & standby_pick));
    wire        copy_indexed = standby_indexed | (loaded[0] & mode_indexed[0]);
    wire        copy_at_grant = standby_next & ~copy_indexed & ~packet_empty & packet_last;
    wire        copy_idle = standby_next & packet_empty;
    wire        copy_slow = copy_idle & copy_indexed;
    reg         copy_slow_late;

    assign copy_early = (grant_gather & copy_at_grant) | copy_idle;
    assign save_gather = copy_early & loaded[0] & ~(grant_gather & gather_desc_last);

    // Empty a standby that holds neither the prepared nor the picked context, which a picked context
    // that is no longer ready can leave
    wire        standby_spare = standby_loaded & ~standby_prep & ~standby_pick;

    always @(posedge clk) begin
        if (reset) begin
            standby_loaded <= 1'b0;
            copy_late <= 1'b0;
            copy_slow_late <= 1'b0;
        end else begin
            if (fetch_go[0])
                standby_loaded <= 1'b1;
            else if (copy_early | standby_spare)
                standby_loaded <= 1'b0;
            copy_late <= copy_early;
            copy_slow_late <= copy_slow;
        end
    end

    always @(posedge clk) begin
        if (fetch_go[0]) begin
            standby_served <= gather_target;
            standby_indexed <= fetch_indexed;
        end
    end

    // Tell the unpacker when the served gather context changes for the index units
    assign gather_fetch = copy_slow;

    // Mark finished descriptors in the table one cycle after their last grant
    always @(posedge clk) begin
        if (reset)
            finish_valid <= 2'b00;
        else
            finish_valid <= {grant_scatter & scatter_desc_last, grant_gather & gather_desc_last};
    end

    always @(posedge clk)
        finish_context <= {served[1], served[0]};

    // Track walker ownership and packet progress
    always @(posedge clk) begin
        if (reset) begin
            loaded <= 2'b00;
            reload <= 2'b00;
            gather_fresh <= 1'b0;
            mode_indexed <= 2'b00;
            packet_left <= 13'd0;
            packet_count <= 3'd0;
            packet_lanes <= 4'b1111;
            packet_last <= 1'b0;
            packet_empty <= 1'b1;
            packet_desc_last <= 1'b0;
        end else begin
            gather_fresh <= copy_slow | copy_slow_late;
            if (copy_early) begin
                loaded[0] <= 1'b1;
                reload[0] <= 1'b1;
                mode_indexed[0] <= standby_indexed;
            end else if (grant_gather) begin
                reload[0] <= 1'b0;
                if (gather_desc_last)
                    loaded[0] <= 1'b0;
            end
            if (fetch_go[1]) begin
                loaded[1] <= 1'b1;
                reload[1] <= 1'b1;
                mode_indexed[1] <= switch_indexed;
            end else if (grant_scatter) begin
                reload[1] <= 1'b0;
                if (scatter_desc_last)
                    loaded[1] <= 1'b0;
            end
            if (grant_gather) begin
                packet_left <= gather_left;
                packet_count <= (gather_left[12:2] != 11'd0) ? 3'd4 : gather_left[2:0];
                packet_lanes <= lane_mask((gather_left[12:2] != 11'd0) ? 3'd4 : gather_left[2:0]);
                packet_last <= (gather_left <= 13'd4);
                packet_empty <= gather_packet_last;
                packet_desc_last <= gather_last_packet;
            end
        end
    end

    always @(posedge clk) begin
        if (copy_early)
            served[0] <= standby_served;
        if (fetch_go[1])
            served[1] <= switch_target;
    end

    // Compare the prepared packet's context with the gather walker's a cycle ahead, with both contexts
    // that the walker can hold then, and select by the copy last
    wire [3:0] prep_context_next = compute_open ? pick_context : prep_context;
    wire       prep_running_next = (prep_context_next == served[0]);
    wire       prep_standby_next = (prep_context_next == standby_served);

    always @(posedge clk) begin
        prep_match <= copy_early ? prep_standby_next : prep_running_next;
    end

    // Carry the group's control fields alongside its addresses: slot, lanes, size, context, packet
    // first and last, descriptor last, opcode
    wire        grant_direction = grant_scatter;
    wire [2:0]  grant_count = grant_direction ? scatter_count : gather_count;
    wire [3:0]  grant_lanes = lane_mask(grant_count);
    wire [3:0]  grant_context = served[grant_direction];
    wire [23:0] grant_control = {mode_opcode[grant_direction],
                                 grant_direction ? scatter_desc_last : gather_desc_last,
                                 ~grant_direction & gather_packet_last,
                                 ~grant_direction & gather_first,
                                 grant_context,
                                 mode_size[grant_direction],
                                 grant_lanes,
                                 rsv_slot};
    wire        grant_any = grant_gather | grant_scatter;

    wire         strided_valid;
    wire         strided_direction;
    wire [255:0] strided_address;
    wire [23:0]  strided_control;

    gse_addr_gen #(
        .PAD           (IDX_LATENCY - 3),
        .CONTROL_WIDTH (24)
    ) u_addr_gen (
        .clk                 (clk),
        .reset               (reset),
        .enter_valid         (grant_any & ~mode_indexed[grant_direction]),
        .enter_direction     (grant_direction),
        .enter_context       (grant_context),
        .enter_count         ({scatter_count, gather_count}),
        .enter_reload        (reload[grant_direction]),
        .enter_last          (grant_direction ? scatter_desc_last : gather_desc_last),
        .enter_type          ({step_type[1], step_type[0]}),
        .enter_control       (grant_control),
        .steps0              (vectors[0]),
        .steps1              (vectors[1]),
        .start0              (start_cursor[0]),
        .start1              (start_cursor[1]),
        .out_valid           (strided_valid),
        .out_direction       (strided_direction),
        .out_address         (strided_address),
        .out_control         (strided_control),
        .cursor_low_valid    (cursor_low_valid),
        .cursor_low_context  (cursor_low_context),
        .cursor_low_data     (cursor_low_data),
        .cursor_high_valid   (cursor_high_valid),
        .cursor_high_context (cursor_high_context),
        .cursor_high_data    (cursor_high_data)
    );

    // Send indexed groups to the index address unit
    // The gather take goes out in the grant cycle, so that the offsets ready
    // flag registered in the index address unit already counts this group.
    reg [23:0] ixg_control;

    assign ixg_take = grant_gather & mode_indexed[0];
    assign ixg_next_direction = grant_direction;
    assign ixg_take_count = gather_count;

    assign ixg_pass = {40'd0, ixg_control};

    // Demand the index ring for gather
    // The terms are those of the gather grant with the offsets-ready flag left
    // out, so that a gather waiting for its offsets still asks for a macro, and
    // nothing here depends on the ring. The unpacker demands for scatter.
    wire gather_demand = loaded[0] & ~gather_fresh & mode_indexed[0] & gather_in_packet & rsv_slot_ok &
                         ((rsv_lane_ok & gather_lanes) == gather_lanes);

    always @(posedge clk) begin
        if (reset)
            ixg_demand <= 1'b0;
        else
            ixg_demand <= gather_demand;
    end

    always @(posedge clk) begin
        if (reset)
            ixg_valid <= 1'b0;
        else
            ixg_valid <= grant_any & mode_indexed[grant_direction];
    end

    always @(posedge clk) begin
        ixg_lanes <= grant_lanes;
        ixg_direction <= grant_direction;
        ixg_control <= grant_control;
    end

    // Merge strided and indexed groups, which arrive in grant order with equal latency
    wire [23:0]  out_control = ixo_valid ? ixo_pass[23:0] : strided_control;
    wire [255:0] out_address = ixo_valid ? ixo_addr : strided_address;
    wire [3:0]   out_skip = ixo_valid ? ixo_skip : 4'd0;
    wire [3:0]   out_poison = ixo_valid ? ixo_poison : 4'd0;

    assign iss_valid = (strided_valid & ~strided_direction) | (ixo_valid & ~ixo_direction);
    assign iss_slot = out_control[6:0];
    assign iss_lanes = out_control[10:7];
    assign iss_size = out_control[12:11];
    assign iss_context = out_control[16:13];
    assign iss_packet_first = out_control[17];
    assign iss_packet_last = out_control[18];
    assign iss_desc_last = out_control[19];
    assign iss_skip = out_skip;
    assign iss_poison = out_poison;
    assign iss_addr = out_address;

    assign wr_valid = (strided_valid & strided_direction) | (ixo_valid & ixo_direction);
    assign wr_addr = out_address;
    assign wr_lanes = out_control[10:7];
    assign wr_skip = out_skip;
    assign wr_poison = out_poison;
    assign wr_context = out_control[16:13];
    assign wr_desc_last = out_control[19];
    assign wr_size = out_control[12:11];
    assign wr_opcode = out_control[23:20];

    // Tell the index units what each direction serves
    // The scatter walker switches at the edge after its last grant, a cycle earlier than a fetch, so its
    // context and mode reach the index units a cycle later, when the last indexed group of the context
    // it left has passed them. A switched context is shown as none until its steps and start cursor
    // are in place.
    reg         index_valid;
    reg  [3:0]  index_context;
    reg  [15:0] index_count;
    reg         index_wide;
    reg         index_signed;
    reg  [2:0]  index_scale;
    reg  [1:0]  index_size;

    always @(posedge clk) begin
        if (reset)
            index_valid <= 1'b0;
        else
            index_valid <= loaded[1] & mode_indexed[1] & ~switch_settle[0] & ~switch_settle[1];
    end

    always @(posedge clk) begin
        index_context <= served[1];
        index_count <= mode_count0[1];
        index_wide <= mode_wide[1];
        index_signed <= mode_signed[1];
        index_scale <= mode_scale[1];
        index_size <= mode_size[1];
    end

    assign served_valid = {index_valid, loaded[0] & mode_indexed[0]};
    assign served_context = {index_context, served[0]};
    assign served_start = {position1[1], position1[0]};
    assign served_index = {vectors[1][127:64], vectors[0][127:64]};
    assign served_base = {start_cursor[1], start_cursor[0]};
    assign served_count = {index_count, mode_count0[0]};
    assign served_wide = {index_wide, mode_wide[0]};
    assign served_signed = {index_signed, mode_signed[0]};
    assign served_scale = {index_scale, mode_scale[0]};
    assign served_size = {index_size, mode_size[0]};

endmodule

`default_nettype wire
