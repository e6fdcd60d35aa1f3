// Index line fetch and ring
`default_nettype none

module gse_idx_fetch (
  input  wire         clk,
  input  wire         reset,

  input  wire [1:0]   served_valid,
  input  wire [7:0]   served_context,
  input  wire [31:0]  served_start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [127:0] served_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [31:0]  served_count,
  input  wire [1:0]   served_wide,
  input  wire [1:0]   ixg_demand,

  output reg          host_idx_req_valid,
  output reg  [58:0]  host_idx_req_addr,
  output reg  [6:0]   host_idx_req_tag,
  input  wire         host_idx_req_credit,
  input  wire         host_idx_rsp_valid,
  input  wire [6:0]   host_idx_rsp_tag,
  input  wire [255:0] host_idx_rsp_data,
  input  wire         host_idx_rsp_error,
  output reg          stray_idx,

  output wire         ring_flush,
  output wire [1:0]   ring_owner_next,
  output wire [1:0]   ring_hold_left,
  output wire         ring_split,
  output wire         ring_split_next,
  output wire [1:0]   ring_running,
  output wire [5:0]   ring_start_entry,
  output wire [1:0]   ring_all_read,
  input  wire [1:0]   ring_room_next,
  output wire [1:0]   ring_grant,
  output wire [1:0]   ring_read_error,
  output wire [255:0] ring_even_data,
  output wire [255:0] ring_odd_data
);

  genvar d;
  genvar m;
  genvar r;

  // Track the served contexts
  reg  [1:0] served_valid_q;
  reg  [7:0] served_context_q;
  wire [1:0] served_change;
  wire [1:0] flush;

  assign ring_flush = flush[0];

  always @(posedge clk) begin
    if (reset)
      served_valid_q <= 2'b00;
    else
      served_valid_q <= served_valid;
  end

  always @(posedge clk) begin
    served_context_q <= served_context;
  end

  // Give the macros to the directions that want them
  // Each owner bit copies its direction's want, and both bits keep their
  // value while neither direction wants the ring. Entering the split loads
  // both hold counts, so a split lasts at least 1,024 cycles. The owners are
  // decided a cycle before they take effect and flush the ring, so that the
  // unpacker can form the same decision from these registers and hold an
  // indexed take in the flush cycle.
  reg  [1:0] ring_owner;
  reg  [1:0] owner_next;
  reg  [1:0] hold_left;
  wire [1:0] ring_want = ixg_demand | hold_left;
  wire [1:0] owner_chosen = (ring_want == 2'b00) ? owner_next : ring_want;
  wire       owner_change = owner_next != ring_owner;
  wire       split_enter = (&owner_chosen) & ~(&owner_next);

  assign ring_split = &ring_owner;
  assign ring_split_next = &owner_next;
  assign ring_owner_next = owner_next;
  assign ring_hold_left = hold_left;

  always @(posedge clk) begin
    if (reset) begin
      ring_owner <= 2'b01;
      owner_next <= 2'b01;
    end else begin
      ring_owner <= owner_next;
      owner_next <= owner_chosen;
    end
  end

  // Count 1,024 cycles of want after the last demand
  generate
    for (d = 0; d < 2; d = d + 1) begin : g_hold
      reg  [9:0] ring_hold;
      wire       count_load = ixg_demand[d] | split_enter;
      wire [9:0] hold_next = count_load ? 10'd1023 : ring_hold - {9'd0, hold_left[d]};

      always @(posedge clk) begin
        if (reset) begin
          ring_hold <= 10'd0;
          hold_left[d] <= 1'b0;
        end else begin
          ring_hold <= hold_next;
          hold_left[d] <= hold_next != 10'd0;
        end
      end
    end
  endgenerate

  // Register the index lane inputs
  reg         response_valid_q;
  reg [6:0]   response_tag_q;
  reg [255:0] response_data_q;
  reg         response_error_q;
  reg         credit_return_q;

  always @(posedge clk) begin
    if (reset) begin
      response_valid_q <= 1'b0;
      credit_return_q <= 1'b0;
    end else begin
      response_valid_q <= host_idx_rsp_valid;
      credit_return_q <= host_idx_req_credit;
    end
  end

  always @(posedge clk) begin
    response_tag_q <= host_idx_rsp_tag;
    response_data_q <= host_idx_rsp_data;
    response_error_q <= host_idx_rsp_error;
  end

  // Row state
  reg [127:0] row_inflight;
  reg [127:0] row_pending;
  reg [127:0] row_present;
  reg [127:0] row_stale;
  reg [127:0] row_error;

  // Per-direction signals between the generate blocks
  wire [1:0]   flush_q;
  wire [13:0]  alloc_pointer;
  wire [13:0]  read_pointer;
  wire [117:0] fetch_address;
  wire [1:0]   alloc_want;
  wire [1:0]   read_want;
  wire [1:0]   read_want_next;
  wire [1:0]   read_macro;
  wire [13:0]  read_pointer_next;
  wire [6:0]   row_step = ring_split ? 7'd2 : 7'd1;

  // Issue one line request a cycle
  reg  [7:0] credit_count;
  reg        request_turn;
  wire       credit_ok = credit_count != 8'd0;
  wire       request_fire = (alloc_want[0] | alloc_want[1]) & credit_ok;
  wire       request_direction = (alloc_want[0] & alloc_want[1]) ? request_turn : alloc_want[1];
  wire [6:0] request_row = request_direction ? alloc_pointer[13:7] : alloc_pointer[6:0];

  always @(posedge clk) begin
    if (reset) begin
      credit_count <= 8'd0;
      request_turn <= 1'b0;
      host_idx_req_valid <= 1'b0;
    end else begin
      credit_count <= credit_count + {7'd0, credit_return_q} - {7'd0, request_fire};
      host_idx_req_valid <= request_fire;
      if (request_fire) begin
        request_turn <= ~request_direction;
      end
    end
  end

  always @(posedge clk) begin
    if (request_fire) begin
      host_idx_req_addr <= request_direction ? fetch_address[117:59] : fetch_address[58:0];
      host_idx_req_tag <= request_row;
    end
  end

  // Decode the response tag as it is sampled
  // Each row then checks its own state, with no row select on the tag.
  reg [127:0] response_row_q;

  always @(posedge clk) begin
    if (reset)
      response_row_q <= 128'd0;
    else
      response_row_q <= {127'd0, host_idx_rsp_valid} << host_idx_rsp_tag;
  end

  // Check the response tag
  // A row turns in flight from the request register, at the end of the cycle
  // in which its request is presented. A response is checked one cycle after
  // it was sampled, so the request presented in the response's own cycle is
  // already marked, and it is excluded because its tag is not yet in flight.
  // The exclusion compares the two tags instead of decoding the request's,
  // which keeps a 128-row decode off the enable of the write queue.
  reg        request_before_valid;
  reg  [6:0] request_before_tag;

  always @(posedge clk) begin
    if (reset)
      request_before_valid <= 1'b0;
    else
      request_before_valid <= host_idx_req_valid;
  end

  always @(posedge clk) begin
    request_before_tag <= host_idx_req_tag;
  end

  wire         young_match = request_before_valid & (request_before_tag == response_tag_q);
  wire [127:0] expected_rows = response_row_q & row_inflight;
  wire [127:0] arrive_rows = expected_rows & {128{~young_match}};
  wire [127:0] forward_rows = arrive_rows & ~row_stale;
  wire         response_arrive = (|expected_rows) & ~young_match;

  always @(posedge clk) begin
    if (reset) begin
      stray_idx <= 1'b0;
    end else begin
      stray_idx <= response_valid_q & ~response_arrive;
    end
  end

  // Write queue of QUEUE_LINES lines for each macro
  // A read goes ahead of the queued lines unless the queue is full and a
  // response for the macro arrives, which then forces the oldest line in.
  // Responses have no backpressure and can reach one macro in consecutive
  // cycles. At four elements a cycle with 64-bit offsets the reads and writes
  // of a line take every cycle of both macros, so a forced write costs a read
  // that is never made up. A run of 2 x QUEUE_LINES responses to one macro,
  // among reads that alternate between the macros, is absorbed without one,
  // and the queue never overflows.
  localparam QUEUE_LINES = 6;
  wire [1:0]   ring_write;
  wire [1:0]   ring_read;
  wire [11:0]  ring_address;
  wire [511:0] hold_data;
  wire [11:0]  hold_address;
  wire [1:0]   hold_error;

  // Decide the read side of each macro a cycle ahead
  // The macro address then comes from registers through one mux. Only the
  // owner of a macro reads it, so the address is selected by the owner bits
  // of the next cycle, and the late room and head terms enable the read
  // without reaching the 12 address registers.
  reg  [1:0]   read_wanted_q;
  reg  [1:0]   forced_q;
  reg  [11:0]  read_address_q;

  generate
    for (m = 0; m < 2; m = m + 1) begin : g_read_ahead
      localparam [0:0] MACRO = m;

      wire gather_next = read_want_next[0] & (read_pointer_next[0] == MACRO);
      wire scatter_next = read_want_next[1] & (read_pointer_next[7] == MACRO);
      wire gather_side = owner_next[0] & ~(owner_next[1] & MACRO);

      always @(posedge clk) begin
        if (reset) begin
          read_wanted_q[m] <= 1'b0;
          forced_q[m] <= 1'b0;
        end else begin
          read_wanted_q[m] <= gather_next | scatter_next;
          forced_q[m] <= host_idx_rsp_valid & (host_idx_rsp_tag[0] == MACRO);
        end
      end

      always @(posedge clk) begin
        read_address_q[6*m +: 6] <= gather_side ? read_pointer_next[6:1] : read_pointer_next[13:8];
      end
    end
  endgenerate

  generate
    for (m = 0; m < 2; m = m + 1) begin : g_macro
      localparam [0:0] MACRO = m;

      reg  [QUEUE_LINES-1:0]     queue_valid;
      reg  [6*QUEUE_LINES-1:0]   queue_row;
      reg  [256*QUEUE_LINES-1:0] queue_line;
      reg  [QUEUE_LINES-1:0]     queue_failed;

      wire [63:0] live_here;

      for (r = 0; r < 64; r = r + 1) begin : g_forward
        assign live_here[r] = expected_rows[2*r + m] & ~row_stale[2*r + m];
      end

      wire hold_load = (|live_here) & ~young_match;
      wire read_by_gather = ring_grant[0] & (read_macro[0] == MACRO);

      assign ring_write[m] = queue_valid[0] & (~read_wanted_q[m] | (forced_q[m] & queue_valid[QUEUE_LINES-1]));
      assign ring_read[m] = read_by_gather | (ring_grant[1] & (read_macro[1] == MACRO));
      assign ring_address[6*m +: 6] = ring_write[m] ? queue_row[5:0] : read_address_q[6*m +: 6];
      assign hold_data[256*m +: 256] = queue_line[255:0];
      assign hold_address[6*m +: 6] = queue_row[5:0];
      assign hold_error[m] = queue_failed[0];

      // Shift the queue on a write and load the first free entry
      // Every response for the macro is copied into the free entry, and the
      // late row check only sets its valid bit, which keeps the 64-row
      // lookup off the enables of the line registers.
      wire [QUEUE_LINES-1:0] shifted_valid = ring_write[m] ? {1'b0, queue_valid[QUEUE_LINES-1:1]} : queue_valid;
      wire [QUEUE_LINES-1:0] free_entry = ~shifted_valid & {shifted_valid[QUEUE_LINES-2:0], 1'b1};
      wire [QUEUE_LINES-1:0] load_entry = {QUEUE_LINES{forced_q[m]}} & free_entry;

      always @(posedge clk) begin
        if (reset) begin
          queue_valid <= {QUEUE_LINES{1'b0}};
        end else begin
          queue_valid <= shifted_valid | ({QUEUE_LINES{hold_load}} & free_entry);
        end
      end

      // Load each entry through an enable, not a clock gate
      // A gate for one line's 263 flops stood at the root of its own subtree,
      // about 220 ps ahead of the registers that compute its enable, and
      // missed setup by 280 ps after the clock tree.
      wire [6*QUEUE_LINES-1:0]   row_behind = {6'd0, queue_row[6*QUEUE_LINES-1:6]};
      wire [256*QUEUE_LINES-1:0] line_behind = {256'd0, queue_line[256*QUEUE_LINES-1:256]};
      wire [QUEUE_LINES-1:0]     failed_behind = {1'b0, queue_failed[QUEUE_LINES-1:1]};

      for (r = 0; r < QUEUE_LINES; r = r + 1) begin : g_entry
        wire from_behind = ring_write[m] & (r < QUEUE_LINES - 1);

        always @(posedge clk) begin
          if (load_entry[r]) begin
            queue_row[6*r +: 6] <= response_tag_q[6:1];
            queue_line[256*r +: 256] <= response_data_q;
            queue_failed[r] <= response_error_q;
          end else if (from_behind) begin
            queue_row[6*r +: 6] <= row_behind[6*r +: 6];
            queue_line[256*r +: 256] <= line_behind[256*r +: 256];
            queue_failed[r] <= failed_behind[r];
          end
        end
      end
    end
  endgenerate

  gse_ram_64x256 u_ring_even (
    .clk        (clk),
    .enable     (ring_write[0] | ring_read[0]),
    .write      (ring_write[0]),
    .address    (ring_address[5:0]),
    .write_data (hold_data[255:0]),
    .read_data  (ring_even_data)
  );

  gse_ram_64x256 u_ring_odd (
    .clk        (clk),
    .enable     (ring_write[1] | ring_read[1]),
    .write      (ring_write[1]),
    .address    (ring_address[11:6]),
    .write_data (hold_data[511:256]),
    .read_data  (ring_odd_data)
  );

  // Grant line reads into the window
  // Both macros may be read in one cycle, one for each direction.
  assign ring_grant[0] = read_want[0] & ~ring_write[read_macro[0]];
  assign ring_grant[1] = read_want[1] & ~ring_write[read_macro[1]] & ~(read_want[0] & (read_macro[0] == read_macro[1]));

  // Decode row events
  wire [127:0] alloc_rows = {127'd0, host_idx_req_valid} << host_idx_req_tag;
  wire [127:0] write_rows = ({127'd0, ring_write[0]} << {hold_address[5:0], 1'b0}) | ({127'd0, ring_write[1]} << {hold_address[11:6], 1'b1});
  wire [127:0] read_rows = ({127'd0, ring_grant[0]} << read_pointer[6:0]) | ({127'd0, ring_grant[1]} << read_pointer[13:7]);

  // Flush the rows of each restarting direction
  // Rows carry no direction. While split, a row belongs to the direction of
  // its parity, and while joined, to the owner. A parked direction holds no
  // row, so its own flush leaves the rows alone. A change of owners flushes
  // both directions and so every row.
  wire [1:0]   flush_owned = flush_q & ring_owner;
  wire [127:0] flush_rows = ring_split ? {64{flush_owned[1], flush_owned[0]}} : {128{|flush_owned}};
  wire         joined_flush = ~ring_split & (|flush_owned);

  // Update row state
  // A flushed row with a request in flight turns stale. It stays busy until
  // its response is dropped or its queued line is written, and only then
  // is it requested again.
  wire [127:0] inflight_next = alloc_rows | (row_inflight & ~arrive_rows);
  wire [127:0] pending_next = (row_pending & ~write_rows) | forward_rows;
  wire [127:0] present_arrived = row_present | (write_rows & ~row_stale);
  wire [127:0] present_kept = ~flush_rows & present_arrived;
  wire [127:0] present_next = present_kept & ~read_rows;
  wire [127:0] stale_next = (inflight_next | pending_next) & (row_stale | flush_rows);
  wire [127:0] row_busy = row_inflight | row_pending | row_present;

  always @(posedge clk) begin
    if (reset) begin
      row_inflight <= 128'd0;
      row_pending <= 128'd0;
      row_present <= 128'd0;
      row_stale <= 128'd0;
    end else begin
      row_inflight <= inflight_next;
      row_pending <= pending_next;
      row_present <= present_next;
      row_stale <= stale_next;
    end
  end

  integer row;

  always @(posedge clk) begin
    for (row = 0; row < 128; row = row + 1) begin
      if (write_rows[row]) begin
        row_error[row] <= hold_error[row % 2];
      end
    end
  end

  // Fetch and read each direction's lines in order
  generate
    for (d = 0; d < 2; d = d + 1) begin : g_direction
      localparam [0:0] DIRECTION = d;

      wire [63:2] index_address = served_index[64*d+2 +: 62];
      wire [15:0] start_element = served_start[16*d +: 16];
      wire [15:0] element_count = served_count[16*d +: 16];
      wire        wide = served_wide[d];
      wire [2:0]  index_entry = wide ? {1'b0, index_address[4:3]} : index_address[4:2];

      reg         flush_pending;
      reg         start1_q;
      reg         start2_q;
      reg         start3_q;
      reg         running_q;
      reg [16:0]  first_entry_q;
      reg [14:0]  final_line_q;
      reg [58:0]  index_line_q;
      reg         wide_q;
      reg         low_carry_q;
      reg         middle_carry_q;
      reg         middle_next_carry_q;
      reg [15:0]  line_low;
      reg [42:0]  line_high;
      reg [42:0]  line_high_next;
      reg [14:0]  fetch_line;
      reg [14:0]  read_line;
      reg [14:0]  last_line;
      reg [6:0]   alloc_row;
      reg [6:0]   read_row;
      reg         read_error_q;
      reg         read_want_q;

      wire [14:0] first_line = wide_q ? first_entry_q[16:2] : {1'b0, first_entry_q[16:3]};
      /* verilator lint_off UNUSEDSIGNAL */
      wire [16:0] last_entry = {14'd0, index_entry} + {1'b0, element_count} - 17'd1;
      /* verilator lint_on UNUSEDSIGNAL */
      wire [16:0] low_sum = {1'b0, index_line_q[15:0]} + {2'd0, first_line};
      wire [21:0] middle_sum = {1'b0, index_line_q[36:16]} + {21'd0, low_carry_q};
      wire [21:0] middle_next_sum = {1'b0, index_line_q[36:16]} + {20'd0, low_carry_q, ~low_carry_q};
      wire        request_here = request_fire & (request_direction == DIRECTION);
      // Start a joined ring on an even row, so that each window slot is
      // loaded from one macro in either ring mode.
      wire [6:0]  start_row = {alloc_row[6:1], ring_split & DIRECTION};
      wire [6:0]  next_read_row = read_row + row_step;
      wire        running_next = ~reset & ~flush[d] & (start3_q | running_q);
      wire [6:0]  read_row_next = reset ? 7'd0 : (flush_pending ? start_row : (ring_grant[d] ? next_read_row : read_row));
      // Look the head row up before the flush, and apply the flush as one bit
      // A direction's own rows are flushed with its flush_pending, and a
      // joined ring is flushed whole by its owner. The line written in this
      // cycle is matched by comparing the queue's row with the head row, so
      // that the write queue does not reach the read decision through a
      // 128-row decode and lookup.
      wire        head_written = ring_write[read_row[0]] & (hold_address[6*read_row[0] +: 6] == read_row[6:1]);
      wire        after_written = ring_write[next_read_row[0]] & (hold_address[6*next_read_row[0] +: 6] == next_read_row[6:1]);
      wire        head_present = row_present[read_row] | (head_written & ~row_stale[read_row]);
      wire        after_present = row_present[next_read_row] | (after_written & ~row_stale[next_read_row]);
      wire        head_present_next = ~reset & ~flush_pending & ~joined_flush & (ring_grant[d] ? after_present : head_present);

      assign flush_q[d] = flush_pending;
      assign ring_running[d] = running_q;
      assign alloc_pointer[7*d +: 7] = alloc_row;
      assign read_pointer[7*d +: 7] = read_row;
      assign fetch_address[59*d +: 59] = {line_high, line_low};
      assign alloc_want[d] = running_q & (fetch_line <= last_line) & ~row_busy[alloc_row] & ~(|flush_owned);
      assign read_want[d] = read_want_q;
      assign read_want_next[d] = running_next & ring_room_next[d] & head_present_next;
      assign read_pointer_next[7*d +: 7] = read_row_next;
      assign read_macro[d] = read_row[0];
      assign ring_all_read[d] = read_line > last_line;
      assign ring_start_entry[3*d +: 3] = wide_q ? {1'b0, first_entry_q[1:0]} : first_entry_q[2:0];
      assign ring_read_error[d] = read_error_q;

      // Restart on a change of served context or of owners
      // A parked direction is flushed like the others but starts only once
      // it owns a macro again.
      assign served_change[d] = (served_valid[d] != served_valid_q[d]) | (served_valid[d] & (served_context[4*d +: 4] != served_context_q[4*d +: 4]));
      assign flush[d] = served_change[d] | owner_change;

      always @(posedge clk) begin
        if (reset) begin
          flush_pending <= 1'b0;
          start1_q <= 1'b0;
          start2_q <= 1'b0;
          start3_q <= 1'b0;
          running_q <= 1'b0;
        end else begin
          flush_pending <= flush[d];
          start1_q <= flush_pending & served_valid[d] & ring_owner[d] & ~flush[d];
          start2_q <= start1_q & ~flush[d];
          start3_q <= start2_q & ~flush[d];
          running_q <= ~flush[d] & (start3_q | running_q);
        end
      end

      // Register the read request for the next cycle
      always @(posedge clk) begin
        read_want_q <= read_want_next[d];
      end

      // Locate the first and last lines
      always @(posedge clk) begin
        if (flush_pending) begin
          first_entry_q <= {14'd0, index_entry} + {1'b0, start_element};
          final_line_q <= wide ? last_entry[16:2] : {1'b0, last_entry[16:3]};
          index_line_q <= index_address[63:5];
          wide_q <= wide;
        end
      end

      // Form the first line address over three cycles
      // An offset array spans fewer than 2^16 lines, so the low 16 bits of
      // the line address wrap at most once. The upper bits and their
      // successor are both formed here, and a wrap only selects the successor.
      always @(posedge clk) begin
        if (start1_q) begin
          line_low <= low_sum[15:0];
          low_carry_q <= low_sum[16];
        end else if (request_here) begin
          line_low <= line_low + 16'd1;
        end
        if (start2_q) begin
          line_high[20:0] <= middle_sum[20:0];
          line_high_next[20:0] <= middle_next_sum[20:0];
          middle_carry_q <= middle_sum[21];
          middle_next_carry_q <= middle_next_sum[21];
        end else if (start3_q) begin
          line_high[42:21] <= index_line_q[58:37] + {21'd0, middle_carry_q};
          line_high_next[42:21] <= index_line_q[58:37] + {21'd0, middle_next_carry_q};
        end else if (request_here && line_low == 16'hFFFF) begin
          line_high <= line_high_next;
        end
      end

      // Advance line counters and ring pointers
      always @(posedge clk) begin
        if (reset) begin
          fetch_line <= 15'd0;
          read_line <= 15'd0;
          last_line <= 15'd0;
          alloc_row <= 7'd0;
        end else begin
          if (flush_pending) begin
            alloc_row <= start_row;
          end else if (request_here) begin
            alloc_row <= alloc_row + row_step;
          end
          if (start1_q) begin
            fetch_line <= first_line;
            read_line <= first_line;
            last_line <= final_line_q;
          end else begin
            if (request_here) begin
              fetch_line <= fetch_line + 15'd1;
            end
            if (ring_grant[d]) begin
              read_line <= read_line + 15'd1;
            end
          end
        end
      end

      always @(posedge clk) begin
        read_row <= read_row_next;
      end

      // Note the error bit of each granted read
      always @(posedge clk) begin
        read_error_q <= row_error[read_row];
      end
    end
  endgenerate

endmodule

`default_nettype wire
