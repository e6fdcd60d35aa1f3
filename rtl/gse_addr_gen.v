// Strided address stages
`default_nettype none

module gse_addr_gen #(
    parameter PAD = 0,
    parameter CONTROL_WIDTH = 24
) (
    input  wire                     clk,
    input  wire                     reset,

    // Group entering, with the step codes and counts of both directions
    input  wire                     enter_valid,
    input  wire                     enter_direction,
    input  wire [3:0]               enter_context,
    input  wire [5:0]               enter_count,
    input  wire                     enter_reload,
    input  wire                     enter_last,
    input  wire [15:0]              enter_type,
    input  wire [CONTROL_WIDTH-1:0] enter_control,

    // Walker steps and start cursors of both directions
    input  wire [383:0]             steps0,
    input  wire [383:0]             steps1,
    input  wire [63:0]              start0,
    input  wire [63:0]              start1,

    // Lane addresses
    output wire                     out_valid,
    output wire                     out_direction,
    output wire [255:0]             out_address,
    output wire [CONTROL_WIDTH-1:0] out_control,

    // Cursor write-back
    output wire                     cursor_low_valid,
    output wire [3:0]               cursor_low_context,
    output wire [31:0]              cursor_low_data,
    output wire                     cursor_high_valid,
    output wire [3:0]               cursor_high_context,
    output wire [31:0]              cursor_high_data
);

    // Lane k sits at cursor + (sum of the first k steps), and the cursor moves by the sum of all the
    // group's steps. Every sum is split into 32-bit halves, the high half one stage behind the low half.
    // The walker registers are read in stage 1: a walker is refetched at the earliest in the cycle after
    // a grant, so they still hold the group's context then.
    // Scatter groups of several contexts interleave, so direction 1 picks its start cursor by context: the
    // result of the group one stage ahead, the running cursor when the last scatter group to pass it was
    // of the same context, or else the start cursor, whose low half is read for the context in the grant
    // cycle and whose high half in stage 1.

    genvar k;

    // Decode the step codes into one-hot operand selects: per direction three single steps (stride0,
    // row wrap, plane wrap) and six pairs (twice stride0, stride0 + row wrap, stride0 + plane wrap,
    // twice row wrap, row wrap + plane wrap, twice plane wrap).
    function [5:0] single_select;
        input       direction;
        input [1:0] code;
        reg   [2:0] one;
        begin
            one = (code == 2'd0) ? 3'b001 : (code == 2'd1) ? 3'b010 : 3'b100;
            single_select = direction ? {one, 3'b000} : {3'b000, one};
        end
    endfunction

    function [11:0] pair_select;
        input       direction;
        input [3:0] codes;
        reg   [5:0] one;
        begin
            case (codes)
                4'b0000: one = 6'b000001;
                4'b0001, 4'b0100: one = 6'b000010;
                4'b0010, 4'b1000: one = 6'b000100;
                4'b0101: one = 6'b001000;
                4'b0110, 4'b1001: one = 6'b010000;
                default: one = 6'b100000;
            endcase
            pair_select = direction ? {one, 6'b000000} : {6'b000000, one};
        end
    endfunction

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

    // Stage 0: register the entering group
    reg                     s0_valid;
    reg                     s0_direction;
    reg [3:0]               s0_context;
    reg                     s0_reload;
    reg                     s0_last;
    reg                     s0_follow;
    reg [5:0]               s0_select0;
    reg [11:0]              s0_select01;
    reg [5:0]               s0_select2;
    reg [11:0]              s0_select23;
    reg [17:0]              s0_advance_x;
    reg [17:0]              s0_advance_y;
    reg [CONTROL_WIDTH-1:0] s0_control;

    // Decode the selects of both directions, so that the late direction only picks one
    wire [5:0]  select0 [0:1];
    wire [11:0] select01 [0:1];
    wire [5:0]  select2 [0:1];
    wire [11:0] select23 [0:1];
    wire [17:0] advance_x_select [0:1];
    wire [17:0] advance_y_select [0:1];

    generate
        for (k = 0; k < 2; k = k + 1) begin : g_decode
            localparam [0:0] DIRECTION = k;
            wire [7:0] codes = enter_type[8*k +: 8];
            wire [2:0] count = enter_count[3*k +: 3];

            assign select0[k] = single_select(DIRECTION, codes[1:0]);
            assign select01[k] = pair_select(DIRECTION, codes[3:0]);
            assign select2[k] = single_select(DIRECTION, codes[5:4]);
            assign select23[k] = pair_select(DIRECTION, codes[7:4]);
            assign advance_x_select[k] = (count == 3'd1) ? {12'd0, select0[k]} : {select01[k], 6'd0};
            assign advance_y_select[k] = (count == 3'd3) ? {12'd0, select2[k]} :
                                         (count == 3'd4) ? {select23[k], 6'd0} : 18'd0;
        end
    endgenerate

    // Find where a scatter group's start cursor is. The running cursor holds the last scatter group
    // to leave stage 1, tagged with its context and cleared by the last group of a descriptor.
    reg  [3:0]  scatter_tag;
    reg         scatter_tag_valid;
    reg         s1_valid;
    reg         s1_direction;
    reg  [3:0]  s1_context;
    reg         s1_last;
    wire        tag_moves = s1_valid & s1_direction;
    wire [3:0]  tag_next = tag_moves ? s1_context : scatter_tag;
    wire        tag_next_valid = tag_moves ? ~s1_last : scatter_tag_valid;
    wire        scatter_follow = s0_valid & s0_direction & ~s0_last & (s0_context == enter_context);
    wire        scatter_tagged = tag_next_valid & (tag_next == enter_context);
    wire        scatter_start = ~scatter_follow & ~scatter_tagged;

    always @(posedge clk) begin
        if (reset)
            s0_valid <= 1'b0;
        else
            s0_valid <= enter_valid;
    end

    always @(posedge clk) begin
        if (reset) begin
            scatter_tag <= 4'd0;
            scatter_tag_valid <= 1'b0;
        end else begin
            scatter_tag <= tag_next;
            scatter_tag_valid <= tag_next_valid;
        end
    end

    always @(posedge clk) begin
        s0_direction <= enter_direction;
        s0_context <= enter_context;
        s0_reload <= enter_direction ? scatter_start : enter_reload;
        s0_last <= enter_last;
        s0_follow <= scatter_follow;
        s0_select0 <= select0[enter_direction];
        s0_select01 <= select01[enter_direction];
        s0_select2 <= select2[enter_direction];
        s0_select23 <= select23[enter_direction];
        s0_advance_x <= advance_x_select[enter_direction];
        s0_advance_y <= advance_y_select[enter_direction];
        s0_control <= enter_control;
    end

    // Stage 1: select the step operands, low halves of the prefix sums and of the advance. The advance,
    // the sum of the group's steps, is a first operand (one step or a pair) plus a second (none, one
    // step or a pair), so that no select follows an adder.
    wire [1151:0] candidates;

    generate
        for (k = 0; k < 2; k = k + 1) begin : g_candidates
            wire [383:0] steps = (k == 0) ? steps0 : steps1;

            assign candidates[192*k +: 192] = steps[191:0];
            assign candidates[384 + 384*k +: 384] = {steps[190:128], 1'b0, steps[383:320], steps[126:64], 1'b0,
                                                     steps[319:256], steps[255:192], steps[62:0], 1'b0};
        end
    endgenerate

    reg  [63:0]  step0;
    reg  [63:0]  pair01;
    reg  [63:0]  step2;
    reg  [63:0]  pair23;
    reg  [63:0]  advance_x;
    reg  [63:0]  advance_y;
    integer      i;

    always @(*) begin
        step0 = 64'd0;
        step2 = 64'd0;
        pair01 = 64'd0;
        pair23 = 64'd0;
        advance_x = 64'd0;
        advance_y = 64'd0;
        for (i = 0; i < 6; i = i + 1) begin
            step0 = step0 | ({64{s0_select0[i]}} & candidates[64*i +: 64]);
            step2 = step2 | ({64{s0_select2[i]}} & candidates[64*i +: 64]);
        end
        for (i = 0; i < 12; i = i + 1) begin
            pair01 = pair01 | ({64{s0_select01[i]}} & candidates[384 + 64*i +: 64]);
            pair23 = pair23 | ({64{s0_select23[i]}} & candidates[384 + 64*i +: 64]);
        end
        for (i = 0; i < 18; i = i + 1) begin
            advance_x = advance_x | ({64{s0_advance_x[i]}} & candidates[64*i +: 64]);
            advance_y = advance_y | ({64{s0_advance_y[i]}} & candidates[64*i +: 64]);
        end
    end

    wire [32:0] prefix3_low = {1'b0, pair01[31:0]} + {1'b0, step2[31:0]};
    wire [32:0] advance_low = {1'b0, advance_x[31:0]} + {1'b0, advance_y[31:0]};

    reg                     s1_reload;
    reg                     s1_follow;
    reg [31:0]              s1_cursor_high;
    reg [31:0]              s1_offset1_low;
    reg [31:0]              s1_offset2_low;
    reg [31:0]              s1_offset3_low;
    reg [31:0]              s1_advance_low;
    reg                     s1_advance_carry;
    reg [31:0]              s1_advance_x_high;
    reg [31:0]              s1_advance_y_high;
    reg                     s1_carry3;
    reg [31:0]              s1_step0_high;
    reg [31:0]              s1_pair01_high;
    reg [31:0]              s1_step2_high;
    reg [CONTROL_WIDTH-1:0] s1_control;
    reg [31:0]              s1_base_low;

    always @(posedge clk) begin
        if (reset)
            s1_valid <= 1'b0;
        else
            s1_valid <= s0_valid;
    end

    // Pick the cursor that the group starts from: a fresh one after a fetch, the result of the group one
    // stage ahead when it has the same direction, else the direction's running cursor
    reg  [31:0] cursor_low [0:1];
    wire [31:0] next_low;
    wire        follow_low = s0_direction ? s0_follow : (s1_valid & ~s1_direction);
    wire [63:0] start = s0_direction ? start1 : start0;

    always @(posedge clk) begin
        if (s0_reload)
            s1_base_low <= start[31:0];
        else if (follow_low)
            s1_base_low <= next_low;
        else
            s1_base_low <= cursor_low[s0_direction];
    end

    always @(posedge clk) begin
        s1_direction <= s0_direction;
        s1_context <= s0_context;
        s1_last <= s0_last;

        s1_reload <= s0_reload;
        s1_follow <= s0_follow;
        s1_cursor_high <= start[63:32];
        s1_offset1_low <= step0[31:0];
        s1_offset2_low <= pair01[31:0];
        s1_offset3_low <= prefix3_low[31:0];
        s1_carry3 <= prefix3_low[32];

        s1_step0_high <= step0[63:32];
        s1_pair01_high <= pair01[63:32];
        s1_step2_high <= step2[63:32];

        s1_advance_low <= advance_low[31:0];
        s1_advance_carry <= advance_low[32];
        s1_advance_x_high <= advance_x[63:32];
        s1_advance_y_high <= advance_y[63:32];
        s1_control <= s0_control;
    end

    // Stage 2: high halves of the prefix sums, low halves of the lanes from the running cursor
    wire [31:0] prefix3_high = add_carry(s1_pair01_high, s1_step2_high, s1_carry3);
    wire [31:0] advance_high = add_carry(s1_advance_x_high, s1_advance_y_high, s1_advance_carry);
    wire [32:0] sum_low1 = {1'b0, s1_base_low} + {1'b0, s1_offset1_low};
    wire [32:0] sum_low2 = {1'b0, s1_base_low} + {1'b0, s1_offset2_low};
    wire [32:0] sum_low3 = {1'b0, s1_base_low} + {1'b0, s1_offset3_low};
    wire [32:0] sum_next = {1'b0, s1_base_low} + {1'b0, s1_advance_low};

    assign next_low = sum_next[31:0];

    reg                     s2_valid;
    reg                     s2_direction;
    reg [3:0]               s2_context;
    reg [31:0]              s2_base_high;
    reg [127:0]             s2_low;
    reg [2:0]               s2_carry;
    reg                     s2_advance_carry;
    reg [31:0]              s2_high1;
    reg [31:0]              s2_high2;
    reg [31:0]              s2_high3;
    reg [31:0]              s2_advance_high;
    reg [CONTROL_WIDTH-1:0] s2_control;

    always @(posedge clk) begin
        if (reset)
            s2_valid <= 1'b0;
        else
            s2_valid <= s1_valid;
    end

    always @(posedge clk) begin
        s2_direction <= s1_direction;
        s2_context <= s1_context;

        s2_low <= {sum_low3[31:0], sum_low2[31:0], sum_low1[31:0], s1_base_low};
        s2_carry <= {sum_low3[32], sum_low2[32], sum_low1[32]};
        s2_advance_carry <= sum_next[32];
        s2_high1 <= s1_step0_high;
        s2_high2 <= s1_pair01_high;
        s2_high3 <= prefix3_high;
        s2_advance_high <= advance_high;
        s2_control <= s1_control;
        if (s1_valid)
            cursor_low[s1_direction] <= next_low;
    end

    // Pick the high half of the start cursor in the same way, one stage later
    reg  [31:0] cursor_high [0:1];
    wire [31:0] next_high;
    wire        follow_high = s1_direction ? s1_follow : (s2_valid & ~s2_direction);

    always @(posedge clk) begin
        if (s1_reload & s1_direction)
            s2_base_high <= start1[63:32];
        else if (s1_reload)
            s2_base_high <= s1_cursor_high;
        else if (follow_high)
            s2_base_high <= next_high;
        else
            s2_base_high <= cursor_high[s1_direction];
    end

    assign cursor_low_valid = s1_valid;
    assign cursor_low_context = s1_context;
    assign cursor_low_data = next_low;

    // Stage 3: high halves of the lanes with the registered carries
    wire [31:0] sum_high1 = add_carry(s2_base_high, s2_high1, s2_carry[0]);
    wire [31:0] sum_high2 = add_carry(s2_base_high, s2_high2, s2_carry[1]);
    wire [31:0] sum_high3 = add_carry(s2_base_high, s2_high3, s2_carry[2]);

    assign next_high = add_carry(s2_base_high, s2_advance_high, s2_advance_carry);

    reg                     s3_valid;
    reg                     s3_direction;
    reg [255:0]             s3_address;
    reg [CONTROL_WIDTH-1:0] s3_control;

    always @(posedge clk) begin
        if (reset)
            s3_valid <= 1'b0;
        else
            s3_valid <= s2_valid;
    end

    always @(posedge clk) begin
        s3_direction <= s2_direction;
        s3_address <= {sum_high3, s2_low[127:96], sum_high2, s2_low[95:64],
                       sum_high1, s2_low[63:32], s2_base_high, s2_low[31:0]};
        s3_control <= s2_control;
        if (s2_valid)
            cursor_high[s2_direction] <= next_high;
    end

    assign cursor_high_valid = s2_valid;
    assign cursor_high_context = s2_context;
    assign cursor_high_data = next_high;

    // Pad to the index address latency
    generate
        if (PAD == 0) begin : g_direct
            assign out_valid = s3_valid;
            assign out_direction = s3_direction;
            assign out_address = s3_address;
            assign out_control = s3_control;
        end else begin : g_pad
            reg                     pad_valid [0:PAD];
            reg                     pad_direction [0:PAD];
            reg [255:0]             pad_address [0:PAD];
            reg [CONTROL_WIDTH-1:0] pad_control [0:PAD];

            always @(*) begin
                pad_valid[0] = s3_valid;
                pad_direction[0] = s3_direction;
                pad_address[0] = s3_address;
                pad_control[0] = s3_control;
            end

            for (k = 1; k <= PAD; k = k + 1) begin : g_stage
                always @(posedge clk) begin
                    if (reset)
                        pad_valid[k] <= 1'b0;
                    else
                        pad_valid[k] <= pad_valid[k - 1];
                end

                always @(posedge clk) begin
                    pad_direction[k] <= pad_direction[k - 1];
                    pad_address[k] <= pad_address[k - 1];
                    pad_control[k] <= pad_control[k - 1];
                end
            end

            assign out_valid = pad_valid[PAD];
            assign out_direction = pad_direction[PAD];
            assign out_address = pad_address[PAD];
            assign out_control = pad_control[PAD];
        end
    endgenerate

endmodule

`default_nettype wire
