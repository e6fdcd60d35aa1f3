// Gather packet packer
`default_nettype none

module gse_packer #(
    parameter NUM_CONTEXTS = 4
) (
    input  wire         clk,
    input  wire         reset,

    input  wire         ret_valid,
    output wire         ret_ready,
    input  wire [255:0] ret_data,
    input  wire [3:0]   ret_lanes,
    input  wire [1:0]   ret_size,
    input  wire [3:0]   ret_context,
    input  wire [3:0]   ret_error,
    input  wire [3:0]   ret_misaligned,
    input  wire         ret_packet_first,
    input  wire         ret_packet_last,
    input  wire         ret_desc_last,
    input  wire [39:0]  ret_header,

    input  wire         hdr_valid,
    output wire         hdr_ready,
    input  wire [63:0]  hdr_route,
    input  wire [15:0]  hdr_id,
    input  wire [3:0]   hdr_context,
    input  wire [6:0]   hdr_beats,
    input  wire [11:0]  hdr_bytes,
    input  wire         hdr_desc_last,
    input  wire [15:0]  hdr_number,

    output wire [39:0]  header_head,
    input  wire         header_issue,

    input  wire         port_in_reset,

    output wire         pay_valid,
    input  wire         pay_ready,
    output wire [255:0] pay_data,

    output wire         head_valid,
    input  wire         head_ready,
    output wire [127:0] head_data,

    output wire         tail_valid,
    output wire         tail_error,
    output wire [3:0]   tail_context,
    output wire         tail_desc_last,
    output wire [11:0]  tail_read_errors,
    output wire [11:0]  tail_misaligned,
    output wire         tail_dropped
);

    localparam CONTEXT_BITS = (NUM_CONTEXTS > 8) ? 4 : (NUM_CONTEXTS > 4) ? 3 : 2;

    genvar j;

    // Header queue, eight entries of a packet's own fields
    // An entry leaves when the packet's first group is issued, and the fields
    // then ride in that group's tracker row, so the queue covers only the few
    // cycles from opening to issue and not the read round trip.
    reg [39:0]  header_entry [0:7];
    reg [2:0]   header_write;
    reg [2:0]   header_read;
    reg [3:0]   header_count;
    wire        header_push = hdr_valid & ~header_count[3];
    wire [3:0]  header_count_next = header_count + {3'd0, header_push} - {3'd0, header_issue};

    // Drive hdr_ready from a flop of its own
    // Its only load is the iterator, so placement can put it next to the
    // iterator's pick logic instead of in the packer.
    reg         header_room;

    assign hdr_ready = header_room;

    always @(posedge clk) begin
        if (reset)
            header_room <= 1'b1;
        else
            header_room <= ~header_count_next[3];
    end

    always @(posedge clk) begin
        if (header_push)
            header_entry[header_write] <= {hdr_number, hdr_bytes, hdr_desc_last, hdr_beats, hdr_context};
    end

    always @(posedge clk) begin
        if (reset) begin
            header_write <= 3'd0;
            header_read <= 3'd0;
            header_count <= 4'd0;
        end else begin
            if (header_push)
                header_write <= header_write + 3'd1;
            if (header_issue)
                header_read <= header_read + 3'd1;
            header_count <= header_count_next;
        end
    end

    assign header_head = header_entry[header_read];

    // Keep the route and id of each context
    // They stay the same for every packet of a context until its descriptor
    // completes, which is after its last header has gone to the crossing.
    reg [79:0]  header_route [0:NUM_CONTEXTS-1];

    always @(posedge clk) begin
        if (header_push)
            header_route[hdr_context[CONTEXT_BITS-1:0]] <= {hdr_id, hdr_route};
    end

    // Output beat register and stall
    reg          out_valid;
    reg          out_drop;
    reg          flush_pending;
    wire         out_drop_now = out_drop | port_in_reset;
    wire         out_free = ~out_valid | out_drop_now | pay_ready;
    wire         advance = out_free & ~flush_pending;

    // Entry stage
    reg         s0_valid;
    reg [255:0] s0_data;
    reg [5:0]   s0_bytes;
    reg [1:0]   s0_size;
    reg [3:0]   s0_context;
    reg [3:0]   s0_error;
    reg [3:0]   s0_misaligned;
    reg         s0_first;
    reg         s0_last;
    reg         s0_desc_last;
    reg [39:0]  s0_header;

    // Open a packet only when its header can go to the crossing
    wire header_ok = head_ready;
    wire s0_move = s0_valid & advance & (~s0_first | header_ok);

    assign ret_ready = ~s0_valid | s0_move;
    assign head_valid = s0_move & s0_first;

    // Expand the packet's header into the header beat layout
    wire [79:0] header_fixed = header_route[s0_header[CONTEXT_BITS-1:0]];

    assign head_data = {s0_header[39:24], 4'd0, s0_header[23:4], 4'd0, s0_header[3:0], header_fixed};

    // Count the group bytes from its lanes and size
    wire [2:0] ret_count = ret_lanes[3] ? 3'd4 : ret_lanes[2] ? 3'd3 : ret_lanes[1] ? 3'd2 : {2'd0, ret_lanes[0]};

    always @(posedge clk) begin
        if (reset)
            s0_valid <= 1'b0;
        else if (ret_ready)
            s0_valid <= ret_valid;
    end

    always @(posedge clk) begin
        if (ret_ready) begin
            s0_data <= ret_data;
            s0_bytes <= {3'd0, ret_count} << ret_size;
            s0_size <= ret_size;
            s0_context <= ret_context;
            s0_error <= ret_error & ret_lanes;
            s0_misaligned <= ret_misaligned & ret_lanes;
            s0_first <= ret_packet_first;
            s0_last <= ret_packet_last;
            s0_desc_last <= ret_desc_last;
            s0_header <= ret_header;
        end
    end

    // Mark groups of a packet open during a port reset as dropped
    reg  entry_open;
    reg  entry_drop;
    wire s0_drop = port_in_reset | (entry_drop & ~s0_first);

    always @(posedge clk) begin
        if (reset) begin
            entry_open <= 1'b0;
            entry_drop <= 1'b0;
        end else if (s0_move) begin
            entry_open <= ~s0_last;
            entry_drop <= s0_drop & ~s0_last;
        end else begin
            entry_drop <= entry_drop | (port_in_reset & entry_open);
        end
    end

    // Running byte offset within the beat
    reg  [4:0] offset;
    wire [4:0] start = s0_first ? 5'd0 : offset;
    wire [5:0] finish = {1'b0, start} + s0_bytes;

    always @(posedge clk) begin
        if (reset)
            offset <= 5'd0;
        else if (s0_move)
            offset <= finish[4:0];
    end

    // Pack the elements densely by size
    wire [255:0] packed_data;

    generate
        for (j = 0; j < 32; j = j + 1) begin : g_pack
            wire [7:0] byte8 = s0_data[8*j +: 8];
            wire [7:0] byte4;
            wire [7:0] byte2;
            wire [7:0] byte1;

            if (j < 16) begin : g_four
                assign byte4 = s0_data[8*(8*(j/4) + j%4) +: 8];
            end else begin : g_four_none
                assign byte4 = 8'd0;
            end

            if (j < 8) begin : g_two
                assign byte2 = s0_data[8*(8*(j/2) + j%2) +: 8];
            end else begin : g_two_none
                assign byte2 = 8'd0;
            end

            if (j < 4) begin : g_one
                assign byte1 = s0_data[8*(8*j) +: 8];
            end else begin : g_one_none
                assign byte1 = 8'd0;
            end

            assign packed_data[8*j +: 8] = (s0_size == 2'd3) ? byte8 :
                                           (s0_size == 2'd2) ? byte4 :
                                           (s0_size == 2'd1) ? byte2 : byte1;
        end
    endgenerate

    // Stage 1, packed group with its offsets
    reg         s1_valid;
    reg [255:0] s1_data;
    reg [4:0]   s1_start;
    reg [5:0]   s1_finish;
    reg [3:0]   s1_context;
    reg [2:0]   s1_errors;
    reg [2:0]   s1_misaligned;
    reg         s1_first;
    reg         s1_last;
    reg         s1_desc_last;
    reg         s1_drop;

    always @(posedge clk) begin
        if (reset) begin
            s1_valid <= 1'b0;
            s1_drop <= 1'b0;
        end else if (advance) begin
            s1_valid <= s0_move;
            s1_drop <= s0_drop;
        end else begin
            s1_drop <= s1_drop | port_in_reset;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            s1_data <= packed_data;
            s1_start <= start;
            s1_finish <= finish;
            s1_context <= s0_context;
            s1_errors <= {2'd0, s0_error[0]} + {2'd0, s0_error[1]} + {2'd0, s0_error[2]} + {2'd0, s0_error[3]};
            s1_misaligned <= {2'd0, s0_misaligned[0]} + {2'd0, s0_misaligned[1]} +
                             {2'd0, s0_misaligned[2]} + {2'd0, s0_misaligned[3]};
            s1_first <= s0_first;
            s1_last <= s0_last;
            s1_desc_last <= s0_desc_last;
        end
    end

    // Rotate the packed bytes to their offset in the beat
    wire [255:0] rotate1 = s1_start[0] ? {s1_data[247:0], s1_data[255:248]} : s1_data;
    wire [255:0] rotate2 = s1_start[1] ? {rotate1[239:0], rotate1[255:240]} : rotate1;
    wire [255:0] rotate4 = s1_start[2] ? {rotate2[223:0], rotate2[255:224]} : rotate2;
    wire [255:0] rotate8 = s1_start[3] ? {rotate4[191:0], rotate4[255:192]} : rotate4;
    wire [255:0] rotate16 = s1_start[4] ? {rotate8[127:0], rotate8[255:128]} : rotate8;

    // Mark the bytes at or above the offset, which stay in the current beat
    wire [31:0] start_mask;

    generate
        for (j = 0; j < 32; j = j + 1) begin : g_mask
            assign start_mask[j] = (s1_start <= j);
        end
    endgenerate

    // Stage 2, group in beat position
    reg         s2_valid;
    reg [255:0] s2_data;
    reg [31:0]  s2_mask;
    reg [5:0]   s2_finish;
    reg [3:0]   s2_context;
    reg [2:0]   s2_errors;
    reg [2:0]   s2_misaligned;
    reg         s2_first;
    reg         s2_last;
    reg         s2_desc_last;
    reg         s2_drop;

    always @(posedge clk) begin
        if (reset) begin
            s2_valid <= 1'b0;
            s2_drop <= 1'b0;
        end else if (advance) begin
            s2_valid <= s1_valid;
            s2_drop <= s1_drop | port_in_reset;
        end else begin
            s2_drop <= s2_drop | port_in_reset;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            s2_data <= rotate16;
            s2_mask <= start_mask;
            s2_finish <= s1_finish;
            s2_context <= s1_context;
            s2_errors <= s1_errors;
            s2_misaligned <= s1_misaligned;
            s2_first <= s1_first;
            s2_last <= s1_last;
            s2_desc_last <= s1_desc_last;
        end
    end

    // Split the group between the current and the next beat
    wire [255:0] current_part;
    wire [255:0] spill_part;

    generate
        for (j = 0; j < 32; j = j + 1) begin : g_split
            assign current_part[8*j +: 8] = s2_data[8*j +: 8] & {8{s2_mask[j]}};
            assign spill_part[8*j +: 8] = s2_data[8*j +: 8] & {8{~s2_mask[j]}};
        end
    endgenerate

    // Accumulate the beat and the packet counts
    reg  [255:0] beat;
    reg  [11:0]  packet_errors;
    reg  [11:0]  packet_misaligned;
    reg          packet_drop;
    reg  [3:0]   packet_context;
    reg          packet_desc_last;

    wire [255:0] beat_next = (s2_first ? 256'd0 : beat) | current_part;
    wire         beat_full = s2_finish[5];
    wire         beat_spill = s2_finish[5] & (s2_finish[4:0] != 5'd0);
    wire [11:0]  errors_next = (s2_first ? 12'd0 : packet_errors) + {9'd0, s2_errors};
    wire [11:0]  misaligned_next = (s2_first ? 12'd0 : packet_misaligned) + {9'd0, s2_misaligned};
    wire         drop_next = (~s2_first & packet_drop) | s2_drop | port_in_reset;
    wire         group_take = advance & s2_valid;

    always @(posedge clk) begin
        if (reset)
            flush_pending <= 1'b0;
        else if (out_free)
            flush_pending <= group_take & s2_last & beat_spill;
    end

    always @(posedge clk) begin
        if (reset) begin
            packet_drop <= 1'b0;
        end else if (group_take) begin
            packet_drop <= drop_next;
        end else begin
            packet_drop <= packet_drop | port_in_reset;
        end
    end

    always @(posedge clk) begin
        if (group_take) begin
            packet_errors <= errors_next;
            packet_misaligned <= misaligned_next;
            packet_context <= s2_context;
            packet_desc_last <= s2_desc_last;
        end
    end

    // Start each packet from an empty beat, so the beat needs no reset
    always @(posedge clk) begin
        if (group_take)
            beat <= beat_full ? spill_part : beat_next;
    end

    // Output beat with the tail of its packet
    reg [255:0] out_data;
    reg         out_tail;
    reg [11:0]  out_errors;
    reg [11:0]  out_misaligned;
    reg [3:0]   out_context;
    reg         out_desc_last;

    always @(posedge clk) begin
        if (reset) begin
            out_valid <= 1'b0;
            out_drop <= 1'b0;
            out_tail <= 1'b0;
        end else if (flush_pending & out_free) begin
            out_valid <= 1'b1;
            out_drop <= packet_drop | port_in_reset;
            out_tail <= 1'b1;
        end else if (out_free) begin
            out_valid <= group_take & (beat_full | s2_last);
            out_drop <= drop_next;
            out_tail <= s2_last & ~beat_spill;
        end else begin
            out_drop <= out_drop_now;
        end
    end

    always @(posedge clk) begin
        if (flush_pending & out_free) begin
            out_data <= beat;
            out_errors <= packet_errors;
            out_misaligned <= packet_misaligned;
            out_context <= packet_context;
            out_desc_last <= packet_desc_last;
        end else if (out_free) begin
            out_data <= beat_next;
            out_errors <= errors_next;
            out_misaligned <= misaligned_next;
            out_context <= s2_context;
            out_desc_last <= s2_desc_last;
        end
    end

    // Push the beat, and the tail with the last beat
    assign pay_valid = out_valid & ~out_drop_now;
    assign pay_data = out_data;
    assign tail_valid = out_valid & out_tail & out_free;
    assign tail_error = (out_errors != 12'd0);
    assign tail_context = out_context;
    assign tail_desc_last = out_desc_last;
    assign tail_read_errors = out_errors;
    assign tail_misaligned = out_misaligned;
    assign tail_dropped = out_drop_now;

endmodule

`default_nettype wire
