// Gather request tracker
`default_nettype none

module gse_tracker (
    input  wire         clk,
    input  wire         reset,

    output wire         rsv_slot_ok,
    output wire [3:0]   rsv_lane_ok,
    output wire [6:0]   rsv_slot,
    input  wire         rsv_take,
    input  wire [3:0]   rsv_lanes,

    input  wire         iss_valid,
    input  wire [6:0]   iss_slot,
    input  wire [3:0]   iss_lanes,
    input  wire [3:0]   iss_skip,
    input  wire [3:0]   iss_poison,
    input  wire [255:0] iss_addr,
    input  wire [1:0]   iss_size,
    input  wire [3:0]   iss_context,
    input  wire         iss_packet_first,
    input  wire         iss_packet_last,
    input  wire         iss_desc_last,

    input  wire [39:0]  header_head,
    output wire         header_issue,

    output reg  [3:0]   host_rd_req_valid,
    output reg  [255:0] host_rd_req_addr,
    output reg  [7:0]   host_rd_req_size,
    output reg  [27:0]  host_rd_req_tag,
    input  wire [3:0]   host_rd_req_credit,
    input  wire [3:0]   host_rd_rsp_valid,
    input  wire [27:0]  host_rd_rsp_tag,
    input  wire [255:0] host_rd_rsp_data,
    input  wire [3:0]   host_rd_rsp_error,

    output wire         ret_valid,
    input  wire         ret_ready,
    output wire [255:0] ret_data,
    output wire [3:0]   ret_lanes,
    output wire [1:0]   ret_size,
    output wire [3:0]   ret_context,
    output wire [3:0]   ret_error,
    output wire [3:0]   ret_misaligned,
    output wire         ret_packet_first,
    output wire         ret_packet_last,
    output wire         ret_desc_last,
    output wire [39:0]  ret_header,

    output reg  [2:0]   stray_rd
);

    genvar k;

    // Input registers for the host lanes
    reg [3:0]   credit_in;
    reg [3:0]   rsp_valid;
    reg [27:0]  rsp_tag;
    reg [255:0] rsp_data;
    reg [3:0]   rsp_error;

    always @(posedge clk) begin
        if (reset) begin
            credit_in <= 4'd0;
            rsp_valid <= 4'd0;
        end else begin
            credit_in <= host_rd_req_credit;
            rsp_valid <= host_rd_rsp_valid;
        end
    end

    always @(posedge clk) begin
        rsp_tag <= host_rd_rsp_tag;
        rsp_data <= host_rd_rsp_data;
        rsp_error <= host_rd_rsp_error;
    end

    // Retire control, declared early for the slot count
    wire        read_issue;
    reg         read_pending;
    reg [127:0] head_onehot;
    reg [6:0]   head;

    // Apply each reservation one cycle after it is made
    // The reservation is decided late in its cycle, so it only goes into a register here. The flags and
    // the tail below count the registered reservation as taken, which gives them the same values as if
    // the counters had moved in the reservation cycle.
    reg       take_q;
    reg [3:0] take_lanes_q;

    always @(posedge clk) begin
        if (reset) begin
            take_q <= 1'b0;
            take_lanes_q <= 4'd0;
        end else begin
            take_q <= rsv_take;
            take_lanes_q <= {4{rsv_take}} & rsv_lanes;
        end
    end

    // Count the slots in use. A retired slot is freed one cycle after its read,
    // which keeps the retire path out of this single-cycle loop.
    reg  [7:0] slots_used;
    reg        slots_below127;
    reg        slots_below128;
    reg        slots_ready;
    reg  [6:0] tail;
    reg  [6:0] tail_next;
    wire [7:0] slots_after = slots_used - {7'd0, read_pending} + {7'd0, take_q};

    assign rsv_slot = take_q ? tail_next : tail;

    always @(posedge clk) begin
        if (reset) begin
            slots_used <= 8'd0;
            slots_below127 <= 1'b1;
            slots_below128 <= 1'b1;
            slots_ready <= 1'b0;
            tail <= 7'd0;
            tail_next <= 7'd1;
        end else begin
            slots_used <= slots_after;
            slots_below127 <= (slots_after < 8'd127);
            slots_below128 <= (slots_after < 8'd128);
            slots_ready <= 1'b1;
            tail <= rsv_slot;
            tail_next <= rsv_slot + 7'd1;
        end
    end

    assign rsv_slot_ok = slots_ready & (take_q ? slots_below127 : slots_below128);


    // Copy the issue fields near the slot state, two cycles deep
    // Only the lane request registers load from iss_* directly. The metadata
    // row and the slot state load from these copies, which also keeps a tag
    // out of flight until the cycle after its request is presented.
    reg        issue1_valid;
    reg [6:0]  issue1_slot;
    reg [3:0]  issue1_lanes;
    reg [3:0]  issue1_skip;
    reg [3:0]  issue1_poison;
    reg [1:0]  issue1_size;
    reg [3:0]  issue1_context;
    reg [2:0]  issue1_flags;
    reg [39:0] issue1_header;
    reg        issue2_valid;
    reg [6:0]  issue2_slot;
    reg [3:0]  issue2_done;
    reg [3:0]  issue2_flag;

    always @(posedge clk) begin
        if (reset) begin
            issue1_valid <= 1'b0;
            issue2_valid <= 1'b0;
        end else begin
            issue1_valid <= iss_valid;
            issue2_valid <= issue1_valid;
        end
    end

    always @(posedge clk) begin
        issue1_slot <= iss_slot;
        issue1_lanes <= iss_lanes;
        issue1_skip <= iss_skip;
        issue1_poison <= iss_poison;
        issue1_size <= iss_size;
        issue1_context <= iss_context;
        issue1_flags <= {iss_desc_last, iss_packet_last, iss_packet_first};
        issue1_header <= header_head;
        issue2_slot <= issue1_slot;
        issue2_done <= ~issue1_lanes | issue1_skip;
        issue2_flag <= issue1_lanes & (~issue1_skip | issue1_poison);
    end

    // Return skipped lanes' credits two cycles after issue, from the issue copy
    reg [3:0] skip_return;

    always @(posedge clk) begin
        if (reset)
            skip_return <= 4'd0;
        else if (issue1_valid)
            skip_return <= issue1_lanes & issue1_skip;
        else
            skip_return <= 4'd0;
    end

    // Keep one credit counter a lane, with flags for one and two credits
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

            assign rsv_lane_ok[k] = take_lanes_q[k] ? credits_two : credits_one;
        end
    endgenerate

    // Load the lane request registers
    always @(posedge clk) begin
        if (reset)
            host_rd_req_valid <= 4'd0;
        else if (iss_valid)
            host_rd_req_valid <= iss_lanes & ~iss_skip;
        else
            host_rd_req_valid <= 4'd0;
    end

    // Give each lane its own size and tag register
    // The fields are zeroed on a lane without an element, so that synthesis
    // keeps one register set a lane next to that lane's pins.
    always @(posedge clk) begin
        host_rd_req_addr <= iss_addr;
    end

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_request
            always @(posedge clk) begin
                host_rd_req_size[2*k +: 2] <= iss_size & {2{iss_lanes[k]}};
                host_rd_req_tag[7*k +: 7] <= iss_slot & {7{iss_lanes[k]}};
            end
        end
    endgenerate

    // Write the group metadata row, with the packet header in a packet's first group
    // The packer's header queue is read in the issue cycle and popped from
    // issue1, so a first group finds its own header at the head, because first
    // groups are at least two cycles apart.
    wire [63:0] meta_write = {7'd0, issue1_header, issue1_flags, issue1_context, issue1_size,
                              issue1_skip & ~issue1_poison, issue1_lanes};

    assign header_issue = issue1_valid & issue1_flags[0];

    // Bits 63:57 of the row are spare
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] meta_read;
    /* verilator lint_on UNUSEDSIGNAL */

    gse_rf_128x64 u_meta (
        .clk           (clk),
        .write_enable  (issue1_valid),
        .write_address (issue1_slot),
        .write_data    (meta_write),
        .read_enable   (read_issue),
        .read_address  (head),
        .read_data     (meta_read)
    );

    // Decode the issue slot
    wire [127:0] issue_select = {127'd0, issue2_valid} << issue2_slot;

    // Clear the slot retired in the previous cycle, one behind the head
    wire [127:0] clear_select = {128{read_pending}} & {head_onehot[0], head_onehot[127:1]};

    // Response write stage
    // A response is looked up in one cycle and written into the bank and the
    // slot state in the next, so the bank write enables come from flops. A
    // second response for a tag still in this stage is not in flight.
    reg  [3:0]   write_hit;
    reg  [27:0]  write_tag;
    reg  [255:0] write_data;
    reg  [3:0]   write_error;

    // Lane state a slot: done, and in flight or error
    wire [127:0] lane_done [0:3];
    wire [127:0] lane_flag [0:3];
    wire [3:0]   lane_hit;
    wire [63:0]  bank_read [0:3];

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_lane
            reg  [127:0] done;
            reg  [127:0] flag;
            wire [127:0] response_select = {127'd0, rsp_valid[k]} << rsp_tag[7*k +: 7];
            wire [127:0] response_hit = response_select & flag & ~done;
            wire         response_again = write_hit[k] & (write_tag[7*k +: 7] == rsp_tag[7*k +: 7]);
            wire [127:0] write_select = {127'd0, write_hit[k]} << write_tag[7*k +: 7];
            wire         issue_done = issue2_done[k];
            wire         issue_flag = issue2_flag[k];

            assign lane_done[k] = done;
            assign lane_flag[k] = flag;
            assign lane_hit[k] = (|response_hit) & ~response_again;

            // Update issue, response and clear per slot
            always @(posedge clk) begin
                if (reset) begin
                    done <= 128'd0;
                    flag <= 128'd0;
                end else begin
                    done <= ~clear_select & ((issue_select & {128{issue_done}}) |
                                             (~issue_select & (done | write_select)));
                    flag <= ~clear_select & ((issue_select & {128{issue_flag}}) |
                                             (~issue_select & write_select & {128{write_error[k]}}) |
                                             (~issue_select & ~write_select & flag));
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (reset)
            write_hit <= 4'd0;
        else
            write_hit <= lane_hit;
    end

    always @(posedge clk) begin
        write_tag <= rsp_tag;
        write_data <= rsp_data;
        write_error <= rsp_error;
    end

    // Write accepted response data into the lane's reorder bank
    gse_rf_128x64 u_reorder0 (
        .clk           (clk),
        .write_enable  (write_hit[0]),
        .write_address (write_tag[6:0]),
        .write_data    (write_data[63:0]),
        .read_enable   (read_issue),
        .read_address  (head),
        .read_data     (bank_read[0])
    );

    gse_rf_128x64 u_reorder1 (
        .clk           (clk),
        .write_enable  (write_hit[1]),
        .write_address (write_tag[13:7]),
        .write_data    (write_data[127:64]),
        .read_enable   (read_issue),
        .read_address  (head),
        .read_data     (bank_read[1])
    );

    gse_rf_128x64 u_reorder2 (
        .clk           (clk),
        .write_enable  (write_hit[2]),
        .write_address (write_tag[20:14]),
        .write_data    (write_data[191:128]),
        .read_enable   (read_issue),
        .read_address  (head),
        .read_data     (bank_read[2])
    );

    gse_rf_128x64 u_reorder3 (
        .clk           (clk),
        .write_enable  (write_hit[3]),
        .write_address (write_tag[27:21]),
        .write_data    (write_data[255:192]),
        .read_enable   (read_issue),
        .read_address  (head),
        .read_data     (bank_read[3])
    );

    // Count dropped responses a cycle later, off the lookup path
    reg [3:0] stray;

    always @(posedge clk) begin
        if (reset) begin
            stray <= 4'd0;
            stray_rd <= 3'd0;
        end else begin
            stray <= rsp_valid & ~lane_hit;
            stray_rd <= {2'd0, stray[0]} + {2'd0, stray[1]} + {2'd0, stray[2]} + {2'd0, stray[3]};
        end
    end

    // Find whether the head slot is complete
    wire [127:0] slot_done = lane_done[0] & lane_done[1] & lane_done[2] & lane_done[3];
    wire         head_done = |(head_onehot & slot_done);
    wire [3:0]   head_error;

    assign head_error[0] = |(head_onehot & lane_flag[0]);
    assign head_error[1] = |(head_onehot & lane_flag[1]);
    assign head_error[2] = |(head_onehot & lane_flag[2]);
    assign head_error[3] = |(head_onehot & lane_flag[3]);

    // Issue the head read while the output queue has room for it
    reg  [1:0] queue_count;
    wire       queue_room = ({1'b0, queue_count} + {2'd0, read_pending}) < 3'd3;

    assign read_issue = head_done & queue_room;

    always @(posedge clk) begin
        if (reset) begin
            read_pending <= 1'b0;
            head_onehot <= 128'd1;
            head <= 7'd0;
        end else begin
            read_pending <= read_issue;
            if (read_issue) begin
                head_onehot <= {head_onehot[126:0], head_onehot[127]};
                head <= head + 7'd1;
            end
        end
    end

    reg [3:0] read_error;

    always @(posedge clk) begin
        read_error <= head_error;
    end

    // Zero the bytes above the element, and lanes without data
    wire [3:0]  meta_lanes = meta_read[3:0];
    wire [3:0]  meta_misaligned = meta_read[7:4];
    wire [1:0]  meta_size = meta_read[9:8];
    wire [63:0] size_mask = {{32{meta_size == 2'd3}}, {16{meta_size[1]}}, {8{meta_size != 2'd0}}, 8'hff};
    wire [3:0]  lane_keep = meta_lanes & ~meta_misaligned & ~read_error;
    wire [255:0] read_data;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_mask
            assign read_data[64*k +: 64] = bank_read[k] & size_mask & {64{lane_keep[k]}};
        end
    endgenerate

    // Hold retired groups in a three-entry output queue
    reg [255:0] queue_data [0:2];
    reg [60:0]  queue_info [0:2];
    reg [1:0]   queue_write;
    reg [1:0]   queue_read;
    wire        queue_pop = ret_valid & ret_ready;

    always @(posedge clk) begin
        if (read_pending) begin
            queue_data[queue_write] <= read_data;
            queue_info[queue_write] <= {meta_read[56:8], read_error & meta_lanes, meta_misaligned, meta_lanes};
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            queue_count <= 2'd0;
            queue_write <= 2'd0;
            queue_read <= 2'd0;
        end else begin
            queue_count <= queue_count + {1'b0, read_pending} - {1'b0, queue_pop};
            if (read_pending)
                queue_write <= (queue_write == 2'd2) ? 2'd0 : queue_write + 2'd1;
            if (queue_pop)
                queue_read <= (queue_read == 2'd2) ? 2'd0 : queue_read + 2'd1;
        end
    end

    // Present the oldest retired group
    wire [60:0] ret_info = queue_info[queue_read];

    assign ret_valid = (queue_count != 2'd0);
    assign ret_data = queue_data[queue_read];
    assign ret_lanes = ret_info[3:0];
    assign ret_misaligned = ret_info[7:4];
    assign ret_error = ret_info[11:8];
    assign ret_size = ret_info[13:12];
    assign ret_context = ret_info[17:14];
    assign ret_packet_first = ret_info[18];
    assign ret_packet_last = ret_info[19];
    assign ret_desc_last = ret_info[20];
    assign ret_header = ret_info[60:21];

endmodule

`default_nettype wire
