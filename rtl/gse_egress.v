// Egress packet stream
`default_nettype none

module gse_egress (
    input  wire         clk,
    input  wire         reset,
    input  wire         core_in_reset,

    input  wire         beat_available,
    output wire         beat_take,
    input  wire [255:0] beat_data,

    input  wire         header_available,
    output wire         header_take,
    input  wire [127:0] header_data,

    input  wire         tail_available,
    output wire         tail_take,
    input  wire         tail_poisoned,

    output reg          packet_sent,

    output reg          egr_valid,
    input  wire         egr_ready,
    output reg  [255:0] egr_data,
    output reg          egr_last,
    output reg          egr_error
);

    localparam KIND_FILL = 2'd0;
    localparam KIND_HEADER = 2'd1;
    localparam KIND_PAYLOAD = 2'd2;

    genvar s;

    // Beat in flight from the payload banks
    reg         fetch_valid;
    reg [1:0]   fetch_kind;
    reg         fetch_last;
    reg         fetch_error;
    reg         fetch_report;
    reg [127:0] fetch_header;

    // Two held beats behind the output register
    reg         hold_read;
    reg         hold_write;
    reg [1:0]   hold_count;
    reg [255:0] hold_data [0:1];
    reg [1:0]   hold_last;
    reg [1:0]   hold_error;
    reg [1:0]   hold_header;
    reg [1:0]   hold_report;
    reg         output_report;

    // Start a beat only while a register is free for it, counted from registers alone
    // Three beat registers cover the beat in flight, so the read pointer and
    // the bank read enable never wait for egr_ready.
    wire egress_pop = egr_valid & egr_ready;
    wire output_free = ~egr_valid | egr_ready;
    wire hold_empty = (hold_count == 2'd0);
    wire room = ({2'd0, egr_valid} + {1'b0, hold_count} + {2'd0, fetch_valid}) <= 3'd2;

    // Find a header that has not reached the output register
    // At most one header is behind the output, since every packet has a payload beat.
    wire fetch_is_header = fetch_valid & (fetch_kind == KIND_HEADER);
    wire head_is_header = ~hold_empty & hold_header[hold_read];
    wire header_behind = fetch_is_header | head_is_header | (hold_count[1] & hold_header[~hold_read]);

    // Drop a packet that has not started when the core side goes into reset
    // Its header and every beat behind it leave the held beats and the fetch stage
    // in that cycle, so that none of them reaches egr_valid, even after the reset.
    wire discard = core_in_reset & header_behind;

    // Packet sequence
    reg       busy;
    reg       filling;
    reg [6:0] remaining;
    wire      final_beat = (remaining == 7'd1);
    wire      fill_mode = busy & (core_in_reset | filling);
    wire      send_fill = room & fill_mode & ~header_behind;
    wire      send_header = room & ~core_in_reset & ~busy & header_available;
    wire      send_payload = room & ~fill_mode & busy & beat_available & (~final_beat | tail_available);

    assign beat_take = send_payload;
    assign header_take = send_header;
    assign tail_take = send_payload & final_beat;

    always @(posedge clk) begin
        if (reset) begin
            busy <= 1'b0;
            remaining <= 7'd0;
        end else if (discard) begin
            busy <= 1'b0;
        end else if (send_header) begin
            busy <= 1'b1;
            remaining <= header_data[94:88];
        end else if (send_fill | send_payload) begin
            busy <= ~final_beat;
            remaining <= remaining - 7'd1;
        end
    end

    // Finish a packet cut by a core reset with fill beats, even after that reset ends
    always @(posedge clk) begin
        if (reset)
            filling <= 1'b0;
        else
            filling <= fill_mode & ~header_behind & ~(send_fill & final_beat);
    end

    always @(posedge clk) begin
        if (reset)
            fetch_valid <= 1'b0;
        else
            fetch_valid <= send_fill | send_header | send_payload;
    end

    // Reset the flags so that egr_last and egr_error are never unknown
    always @(posedge clk) begin
        if (reset) begin
            fetch_last <= 1'b0;
            fetch_error <= 1'b0;
        end else begin
            fetch_last <= (send_fill | send_payload) & final_beat;
            fetch_error <= final_beat & (send_fill | (send_payload & tail_poisoned));
        end
    end

    always @(posedge clk) begin
        fetch_kind <= send_payload ? KIND_PAYLOAD : send_header ? KIND_HEADER : KIND_FILL;
        if (send_header)
            fetch_header <= header_data;
    end

    // Select the beat that leaves the fetch stage
    wire [255:0] fetch_data = (fetch_kind == KIND_PAYLOAD) ? beat_data :
                              (fetch_kind == KIND_HEADER) ? {128'd0, fetch_header} : 256'd0;

    // Move beats between the fetch stage, the held beats and the output register
    wire head_dropped = core_in_reset & head_is_header;
    wire hold_pop = output_free & ~hold_empty & ~head_dropped;

    // Keep only the oldest held beat on a drop, if it belongs to the packet on egress
    wire head_kept = ~hold_empty & ~hold_header[hold_read];

    // Work out both outcomes of egr_ready, which arrives late, and select at the end
    wire [1:0] count_held = discard ? {1'b0, head_kept} : hold_count + {1'b0, fetch_valid};
    wire [1:0] count_free = (discard | hold_empty) ? 2'd0 : hold_count + {1'b0, fetch_valid} - 2'd1;
    wire       write_held = discard ? hold_read ^ head_kept : hold_write ^ fetch_valid;
    wire       write_free = discard ? hold_read ^ head_kept : hold_write ^ (fetch_valid & ~hold_empty);

    always @(posedge clk) begin
        if (reset) begin
            hold_read <= 1'b0;
            hold_write <= 1'b0;
            hold_count <= 2'd0;
        end else begin
            hold_read <= hold_read ^ hold_pop;
            hold_write <= output_free ? write_free : write_held;
            hold_count <= output_free ? count_free : count_held;
        end
    end

    // Write every fetched beat into the free held slot
    // The slot at the write pointer is free whenever a beat is in the fetch
    // stage, and it only counts as held when the pointer moves.
    always @(posedge clk) begin
        if (fetch_valid) begin
            hold_data[hold_write] <= fetch_data;
            hold_last[hold_write] <= fetch_last;
            hold_error[hold_write] <= fetch_error;
        end
    end

    always @(posedge clk) begin
        if (reset)
            hold_header <= 2'b00;
        else if (fetch_valid)
            hold_header[hold_write] <= (fetch_kind == KIND_HEADER);
    end

    // Output register, refilled from the oldest held beat first
    wire load_valid = hold_empty ? (fetch_valid & ~discard) : ~head_dropped;

    always @(posedge clk) begin
        if (reset)
            egr_valid <= 1'b0;
        else if (output_free)
            egr_valid <= load_valid;
    end

    always @(posedge clk) begin
        if (reset) begin
            egr_last <= 1'b0;
            egr_error <= 1'b0;
        end else if (output_free) begin
            egr_last <= hold_empty ? fetch_last : hold_last[hold_read];
            egr_error <= hold_empty ? fetch_error : hold_error[hold_read];
        end
    end

    // Load the output data in four slices, each with its own copy of the empty flag
    // egr_ready arrives late in the cycle, so it meets four small enable trees
    // instead of one tree over the whole beat.
    reg  [3:0]   slice_empty;
    wire [3:0]   slice_load = slice_empty | {4{egr_ready}};
    wire [255:0] next_beat = hold_empty ? fetch_data : hold_data[hold_read];

    generate
        for (s = 0; s < 4; s = s + 1) begin : g_slice
            (* keep *)
            always @(posedge clk) begin
                if (reset)
                    slice_empty[s] <= 1'b1;
                else if (slice_load[s])
                    slice_empty[s] <= ~load_valid;
            end

            always @(posedge clk) begin
                if (slice_load[s])
                    egr_data[64*s +: 64] <= next_beat[64*s +: 64];
            end
        end
    endgenerate

    // Report a packet as sent only when its last beat left before any core reset.
    // A beat held by egr_ready can outlive the reset, and the core side must not count it.
    always @(posedge clk) begin
        if (reset | core_in_reset) begin
            fetch_report <= 1'b0;
            hold_report <= 2'd0;
            output_report <= 1'b0;
        end else begin
            fetch_report <= send_payload & final_beat;
            if (fetch_valid)
                hold_report[hold_write] <= fetch_report;
            if (output_free)
                output_report <= hold_empty ? fetch_report : hold_report[hold_read];
        end
    end

    // Report each packet's last beat accepted
    always @(posedge clk) begin
        if (reset)
            packet_sent <= 1'b0;
        else
            packet_sent <= egress_pop & output_report;
    end

endmodule

`default_nettype wire
