// Indexed element address stages
`default_nettype none

module gse_idx_addr (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         ixg_valid,
  input  wire         ixg_direction,
  input  wire         ixg_next_direction,
  input  wire [3:0]   ixg_lanes,
  input  wire [63:0]  ixg_pass,
  input  wire         ixg_take,
  input  wire [2:0]   ixg_take_count,
  output wire         ixg_offsets_ready,

  input  wire [1:0]   served_wide,
  input  wire [1:0]   served_signed,
  input  wire [5:0]   served_scale,
  input  wire [3:0]   served_size,
  input  wire [127:0] served_base,

  input  wire         ring_flush,
  input  wire         ring_split,
  input  wire         ring_split_next,
  input  wire [1:0]   ring_running,
  input  wire [5:0]   ring_start_entry,
  input  wire         ring_all_read,
  output wire [1:0]   ring_room_next,
  input  wire [1:0]   ring_grant,
  input  wire [1:0]   ring_read_error,
  input  wire [255:0] ring_even_data,
  input  wire [255:0] ring_odd_data,

  output reg          ixo_valid,
  output reg          ixo_direction,
  output reg  [255:0] ixo_addr,
  output reg  [3:0]   ixo_skip,
  output reg  [3:0]   ixo_poison,
  output reg  [63:0]  ixo_pass
);

  // Cycles from ixg_valid to ixo_valid
  /* verilator lint_off UNUSEDPARAM */
  localparam IDX_LATENCY = 3;
  /* verilator lint_on UNUSEDPARAM */

  genvar d;
  genvar s;
  genvar k;

  // Count the elements of the group
  wire [2:0] group_count = {2'd0, ixg_lanes[0]} + {2'd0, ixg_lanes[1]} + {2'd0, ixg_lanes[2]} + {2'd0, ixg_lanes[3]};

  // Window of six lines, three for each direction while the ring is split
  // A joined ring keeps line n in slot n mod 6. A split ring keeps line n of
  // the gather in slot 0, 1 or 4 and line n of the scatter in slot 2, 3 or 5,
  // by n mod 3. A group of four offsets that starts inside a line reads two
  // lines, so the third line is loaded while the group reads.
  wire [1535:0] window_data;
  wire [5:0]    window_error;
  wire [1:0]    load_pending;
  wire [5:0]    load_slot;
  wire [11:0]   first_bus;
  wire [11:0]   second_bus;
  wire [3:0]    word_bus;
  wire [1:0]    half_bus;

  // Decode the slot of a direction's window line
  function [5:0] slot_select(input direction, input split, input [2:0] index);
    if (!split)
      slot_select = 6'b000001 << index;
    else if (index == 3'd2)
      slot_select = direction ? 6'b100000 : 6'b010000;
    else if (direction)
      slot_select = {2'b00, index[0], ~index[0], 2'b00};
    else
      slot_select = {4'b0000, index[0], ~index[0]};
  endfunction

  // Track each direction's position in the window
  generate
    for (d = 0; d < 2; d = d + 1) begin : g_direction
      localparam [0:0] DIRECTION = d;

      reg [4:0] entry;
      reg [2:0] lines;
      reg [2:0] next_line;
      reg [2:0] line_index;
      reg       load_q;
      reg [2:0] load_slot_q;

      wire       group_here = ixg_valid & (ixg_direction == DIRECTION);
      wire [2:0] taken = group_here ? group_count : 3'd0;
      wire       wide = served_wide[d];
      wire [2:0] line_offset = wide ? {1'b0, entry[1:0]} : entry[2:0];
      wire       line_done = ({1'b0, line_offset} + {1'b0, taken}) >= (wide ? 4'd4 : 4'd8);
      wire [2:0] lines_after = lines + {2'd0, ring_grant[d]} - {2'd0, line_done};
      wire [2:0] lines_next = ring_running[d] ? lines_after : 3'd0;

      // Read one line beyond those that the next group reads
      // A split direction whose groups start on a line holds two lines. With
      // a third it would take a line every cycle while the other direction is
      // idle, faster than its 64 rows refill, and its lines would then return
      // in bursts with gaps between them, one round trip apart. The owner of
      // a joined ring holds six, because the unpacker admits a scatter group
      // in the cycle after a take only once the offsets of that group and of
      // the one before it are counted in, which is five lines for 64-bit
      // offsets that start inside a line.
      wire inside_line = |line_offset;
      wire room_split = inside_line ? (lines_next < 3'd3) : (lines_next < 3'd2);

      assign ring_room_next[d] = ring_split_next ? room_split : (lines_next < 3'd6);
      assign load_pending[d] = load_q;
      assign load_slot[3*d +: 3] = load_slot_q;

      // Count window lines modulo the lines held
      wire [2:0] index_last = ring_split ? 3'd2 : 3'd5;
      wire [2:0] line_after = (line_index == index_last) ? 3'd0 : line_index + 3'd1;
      wire [2:0] load_after = (next_line == index_last) ? 3'd0 : next_line + 3'd1;

      // Work out the window selects of this direction's next group
      wire [4:0] entry_next = ring_running[d] ? entry + {2'd0, taken} : {2'd0, ring_start_entry[3*d +: 3]};
      wire [2:0] index_next = ~ring_running[d] ? 3'd0 : (line_done ? line_after : line_index);
      wire [2:0] index_second = (index_next == index_last) ? 3'd0 : index_next + 3'd1;

      assign first_bus[6*d +: 6] = slot_select(DIRECTION, ring_split, index_next);
      assign second_bus[6*d +: 6] = slot_select(DIRECTION, ring_split, index_second);
      assign word_bus[2*d +: 2] = wide ? entry_next[1:0] : entry_next[2:1];
      assign half_bus[d] = entry_next[0];

      always @(posedge clk) begin
        if (reset) begin
          entry <= 5'd0;
          lines <= 3'd0;
          next_line <= 3'd0;
          line_index <= 3'd0;
          load_q <= 1'b0;
        end else begin
          entry <= entry_next;
          lines <= lines_next;
          line_index <= index_next;
          if (~ring_running[d]) begin
            next_line <= 3'd0;
          end else if (ring_grant[d]) begin
            next_line <= load_after;
          end
          load_q <= ring_grant[d];
        end
      end

      // Place the granted line by the ring mode of its grant
      wire [2:0] split_slot = (next_line == 3'd2) ? (DIRECTION ? 3'd5 : 3'd4) : {1'b0, DIRECTION, next_line[0]};

      always @(posedge clk) begin
        load_slot_q <= ring_split ? split_slot : next_line;
      end

      // Flag the gather's offsets for its next group
      // The unpacker keeps its own flags for the scatter. The flag counts the
      // group granted in this cycle, which reads the window in the next
      // cycle, and a line granted in this cycle, which reaches the window one
      // cycle before the group that the flag allows.
      if (d == 0) begin : g_ready
        reg        ready_q;
        wire [3:0] lines_seen = {1'b0, lines} + {3'd0, ring_grant[d]};
        wire [4:0] fits;

        for (k = 0; k < 5; k = k + 1) begin : g_fit
          localparam [4:0] LAST = k + 3;
          /* verilator lint_off UNUSEDSIGNAL */
          wire [4:0] reach = {2'b00, line_offset} + {2'b00, taken} + LAST;
          /* verilator lint_on UNUSEDSIGNAL */
          wire [3:0] lines_needed = wide ? {1'b0, reach[4:2]} : {2'b00, reach[4:3]};

          assign fits[k] = lines_needed < lines_seen;
        end

        // Pick by the count first and by the late take last
        wire fits_taken = fits[ixg_take_count];
        wire fits_next = ixg_take ? fits_taken : fits[0];

        always @(posedge clk) begin
          if (reset)
            ready_q <= 1'b0;
          else
            ready_q <= ring_running[d] & ~ring_flush & (ring_all_read | fits_next);
        end

        assign ixg_offsets_ready = ready_q;
      end
    end
  endgenerate

  // Keep the ring mode of the cycle before
  // A group granted in the cycle that flushes the ring for a mode change
  // still reads the window in the next cycle, and so does a line granted in
  // that cycle, both in the layout they were granted under.
  reg window_split;

  always @(posedge clk) begin
    if (reset)
      window_split <= 1'b0;
    else
      window_split <= ring_split;
  end

  // Load granted lines into the window
  // Slots 0 and 4 always take the even macro, and slots 3 and 5 the odd one.
  // Slots 1 and 2 swap macros between the joined and the split ring.
  generate
    for (s = 0; s < 6; s = s + 1) begin : g_slot
      localparam [2:0] SLOT = s;

      wire take_gather = load_pending[0] & (load_slot[2:0] == SLOT);
      wire take_scatter = load_pending[1] & (load_slot[5:3] == SLOT);
      wire from_odd = (s == 3) | (s == 5) | ((s == 1) & ~window_split) | ((s == 2) & window_split);
      wire slot_clock;
      reg [255:0] slot_line;
      reg         slot_failed;

      assign window_data[256*s +: 256] = slot_line;
      assign window_error[s] = slot_failed;

      gse_icg u_slot_clock_gate (
        .clk         (clk),
        .enable      (take_gather | take_scatter),
        .test_enable (scan_en),
        .reset       (reset),
        .gated_clk   (slot_clock)
      );

      always @(posedge slot_clock) begin
        slot_line <= from_odd ? ring_odd_data : ring_even_data;
        slot_failed <= take_gather ? ring_read_error[0] : ring_read_error[1];
      end
    end
  endgenerate

  // Register the window selects of the next group a cycle ahead
  // The direction of the group granted in this cycle comes from a register, so
  // the selects leave registers beside the window, and neither the iterator's
  // mode nor this unit's entry counters reach the window in the read cycle. A
  // walker that fetches in this cycle has no group in the next, so its mode is
  // current.
  reg  [5:0]  first_selected;
  reg  [5:0]  second_selected;
  reg  [1:0]  word_position;
  reg         half_selected;
  reg         wide_selected;
  reg         signed_selected;

  always @(posedge clk) begin
    first_selected <= ixg_next_direction ? first_bus[11:6] : first_bus[5:0];
    second_selected <= ixg_next_direction ? second_bus[11:6] : second_bus[5:0];
    word_position <= ixg_next_direction ? word_bus[3:2] : word_bus[1:0];
    half_selected <= half_bus[ixg_next_direction];
    wide_selected <= served_wide[ixg_next_direction];
    signed_selected <= served_signed[ixg_next_direction];
  end

  // Select the group's parameters
  wire [2:0]  scale_selected = ixg_direction ? served_scale[5:3] : served_scale[2:0];
  wire [1:0]  size_selected = ixg_direction ? served_size[3:2] : served_size[1:0];
  wire [63:0] base_selected = ixg_direction ? served_base[127:64] : served_base[63:0];

  // Rotate the group's two lines to its first word
  // Each word carries its line's error bit above bit 63. The one-hot selects
  // pick the line that the group starts in and the line after it, and only
  // the first three words of the second line can be reached.
  wire [64:0] line_word [0:6];
  wire [64:0] rotate_two [0:4];
  wire [64:0] group_word [0:3];

  generate
    for (k = 0; k < 7; k = k + 1) begin : g_line_word
      wire [5:0] chosen = (k < 4) ? first_selected : second_selected;
      wire [64:0] slot_word [0:5];
      wire [64:0] picked [0:5];

      for (s = 0; s < 6; s = s + 1) begin : g_pick
        assign slot_word[s] = {window_error[s], window_data[256*s + 64*(k % 4) +: 64]};
        assign picked[s] = slot_word[s] & {65{chosen[s]}};
      end

      assign line_word[k] = picked[0] | picked[1] | picked[2] | picked[3] | picked[4] | picked[5];
    end
    for (k = 0; k < 5; k = k + 1) begin : g_rotate_two
      assign rotate_two[k] = word_position[1] ? line_word[k + 2] : line_word[k];
    end
    for (k = 0; k < 4; k = k + 1) begin : g_rotate_one
      assign group_word[k] = word_position[0] ? rotate_two[k + 1] : rotate_two[k];
    end
  endgenerate

  // Split the first three words into 32-bit offsets
  wire [32:0] group_half [0:5];

  generate
    for (k = 0; k < 6; k = k + 1) begin : g_half
      assign group_half[k] = {group_word[k / 2][64], group_word[k / 2][32*(k % 2) +: 32]};
    end
  endgenerate

  // Stage 1 registers
  reg         stage1_valid;
  reg         stage1_direction;
  reg [3:0]   stage1_lanes;
  reg [63:0]  stage1_pass;
  reg [255:0] stage1_offset;
  reg [3:0]   stage1_error;
  reg [2:0]   stage1_scale;
  reg [1:0]   stage1_size;
  reg [63:0]  stage1_base;

  // Stage 2 registers
  reg         stage2_valid;
  reg         stage2_direction;
  reg [3:0]   stage2_lanes;
  reg [63:0]  stage2_pass;
  reg [127:0] stage2_low;
  reg [127:0] stage2_shifted_high;
  reg [3:0]   stage2_carry;
  reg [31:0]  stage2_base_high;
  reg [3:0]   stage2_error;
  reg [3:0]   stage2_misaligned;

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_lane
      // Extend the lane's offset
      wire [32:0] narrow = half_selected ? group_half[k + 1] : group_half[k];
      wire [63:0] offset = wide_selected ? group_word[k][63:0] : {{32{signed_selected & narrow[31]}}, narrow[31:0]};
      wire        failed = wide_selected ? group_word[k][64] : narrow[32];

      always @(posedge clk) begin
        stage1_offset[64*k +: 64] <= offset;
        stage1_error[k] <= failed;
      end

      // Scale and add the low half of the base
      wire [63:0] shifted = stage1_offset[64*k +: 64] << stage1_scale;
      wire [32:0] low_sum = {1'b0, stage1_base[31:0]} + {1'b0, shifted[31:0]};
      wire        misaligned = (stage1_size == 2'd1 && low_sum[0]) || (stage1_size == 2'd2 && low_sum[1:0] != 2'd0) || (stage1_size == 2'd3 && low_sum[2:0] != 3'd0);

      always @(posedge clk) begin
        stage2_low[32*k +: 32] <= low_sum[31:0];
        stage2_carry[k] <= low_sum[32];
        stage2_shifted_high[32*k +: 32] <= shifted[63:32];
        stage2_misaligned[k] <= misaligned;
      end

      // Add the high half with the registered carry
      wire [31:0] high_sum = stage2_base_high + stage2_shifted_high[32*k +: 32] + {31'd0, stage2_carry[k]};

      always @(posedge clk) begin
        ixo_addr[64*k +: 64] <= {high_sum, stage2_low[32*k +: 32]};
      end
    end
  endgenerate

  // Move group fields down the stages
  always @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      ixo_valid <= 1'b0;
    end else begin
      stage1_valid <= ixg_valid;
      stage2_valid <= stage1_valid;
      ixo_valid <= stage2_valid;
    end
  end

  always @(posedge clk) begin
    stage1_direction <= ixg_direction;
    stage1_lanes <= ixg_lanes;
    stage1_pass <= ixg_pass;
    stage1_scale <= scale_selected;
    stage1_size <= size_selected;
    stage1_base <= base_selected;
    stage2_direction <= stage1_direction;
    stage2_lanes <= stage1_lanes;
    stage2_pass <= stage1_pass;
    stage2_base_high <= stage1_base[63:32];
    stage2_error <= stage1_error;
    ixo_direction <= stage2_direction;
    ixo_pass <= stage2_pass;
    ixo_skip <= stage2_lanes & (stage2_error | stage2_misaligned);
    ixo_poison <= stage2_lanes & stage2_error;
  end

endmodule

`default_nettype wire
