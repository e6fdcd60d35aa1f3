// Strided position walker
`default_nettype none

module gse_walker (
    input  wire        clk,
    input  wire        reset,

    input  wire        load,
    input  wire        load_indexed,
    input  wire [15:0] load_count0,
    input  wire [15:0] load_count1,
    input  wire [15:0] load_position0,
    input  wire [15:0] load_position1,

    input  wire        step,
    input  wire [2:0]  step_count,

    output reg  [15:0] position0,
    output reg  [15:0] position1,
    output wire [15:0] stepped_position0,
    output wire [15:0] stepped_position1,
    output wire [7:0]  step_type
);

    // Position0 counts the elements after the current one in its row, position1 the rows after the
    // current one in its plane. Indexed descriptors keep the element number in position1.

    genvar j;

    // Keep the row and plane lengths of the loaded descriptor
    // The lengths are formed from the load inputs, because either walker can be stepped in the cycle
    // after its load. Those inputs must come from registers through no more than one table read.
    reg        indexed;
    reg [15:0] last0;
    reg [15:0] last1;
    reg [1:0]  short0;
    reg [1:0]  short1;

    always @(posedge clk) begin
        if (load) begin
            indexed <= load_indexed;
            last0 <= load_count0 - 16'd1;
            last1 <= load_count1 - 16'd1;
            short0 <= (load_count0 < 16'd4) ? load_count0[1:0] : 2'd0;
            short1 <= (load_count1 < 16'd4) ? load_count1[1:0] : 2'd0;
        end
    end

    // Step along a short dimension: wrap test and position after some steps
    function wrap_short;
        input [1:0] length;
        input [1:0] position;
        input [1:0] offset;
        reg   [1:0] distance;
        begin
            distance = offset - position;
            if (offset < position)
                wrap_short = 1'b0;
            else if (length == 2'd2)
                wrap_short = ~distance[0];
            else if (length == 2'd3)
                wrap_short = (distance == 2'd0) | (distance == 2'd3);
            else
                wrap_short = 1'b1;
        end
    endfunction

    function [1:0] next_short;
        input [1:0] length;
        input [1:0] position;
        input [2:0] count;
        reg   [3:0] ahead;
        begin
            ahead = {2'd0, position} + 4'd12 - {1'd0, count};
            if (length == 2'd2)
                next_short = {1'b0, ahead[0]};
            else if (length == 2'd3)
                next_short = (ahead == 4'd9 || ahead == 4'd12) ? 2'd0 :
                             (ahead == 4'd10 || ahead == 4'd13) ? 2'd1 : 2'd2;
            else
                next_short = 2'd0;
        end
    endfunction

    // Mark the row ends among the four steps
    reg         near0;
    reg         near1;
    wire [3:0]  row_wrap;

    generate
        for (j = 0; j < 4; j = j + 1) begin : g_row
            assign row_wrap[j] = (short0 != 2'd0) ? wrap_short(short0, position0[1:0], j[1:0]) :
                                 (near0 & (position0[1:0] == j[1:0]));
        end
    endgenerate

    // Count the row ends before each step
    wire [1:0] before1 = {1'b0, row_wrap[0]};
    wire [1:0] before2 = {1'b0, row_wrap[0]} + {1'b0, row_wrap[1]};
    wire [1:0] before3 = {1'b0, row_wrap[0]} + {1'b0, row_wrap[1]} + {1'b0, row_wrap[2]};

    // Mark the plane ends among the row ends
    wire [3:0] plane_at;

    generate
        for (j = 0; j < 4; j = j + 1) begin : g_plane
            assign plane_at[j] = (short1 != 2'd0) ? wrap_short(short1, position1[1:0], j[1:0]) :
                                 (near1 & (position1[1:0] == j[1:0]));
        end
    endgenerate

    wire [3:0] plane_wrap;

    assign plane_wrap[0] = row_wrap[0] & plane_at[0];
    assign plane_wrap[1] = row_wrap[1] & plane_at[before1];
    assign plane_wrap[2] = row_wrap[2] & plane_at[before2];
    assign plane_wrap[3] = row_wrap[3] & plane_at[before3];

    // Code each step: 0 along the row, 1 to the next row, 2 to the next plane
    generate
        for (j = 0; j < 4; j = j + 1) begin : g_type
            assign step_type[2*j +: 2] = {plane_wrap[j], row_wrap[j] & ~plane_wrap[j]};
        end
    endgenerate

    // Candidate positions, shared by every step count
    wire [15:0] row_less1 = position0 - 16'd1;
    wire [15:0] row_less2 = position0 - 16'd2;
    wire [15:0] row_less3 = position0 - 16'd3;
    wire [15:0] row_less4 = position0 - 16'd4;
    wire [15:0] row_end1 = last0 - 16'd1;
    wire [15:0] row_end2 = last0 - 16'd2;
    wire [15:0] row_end3 = last0 - 16'd3;
    wire [15:0] plane_less1 = position1 - 16'd1;
    wire [15:0] plane_less2 = position1 - 16'd2;
    wire [15:0] plane_less3 = position1 - 16'd3;
    wire [15:0] plane_less4 = position1 - 16'd4;
    wire [15:0] plane_end1 = last1 - 16'd1;
    wire [15:0] plane_end2 = last1 - 16'd2;
    wire [15:0] plane_end3 = last1 - 16'd3;

    // Tell whether each candidate position is below four, beside the position select
    wire [15:0] candidate_near = {~|row_less1[15:2], ~|row_less2[15:2], ~|row_less3[15:2], ~|row_less4[15:2],
                            ~|last0[15:2], ~|row_end1[15:2], ~|row_end2[15:2], ~|row_end3[15:2],
                            ~|plane_less1[15:2], ~|plane_less2[15:2], ~|plane_less3[15:2], ~|plane_less4[15:2],
                            ~|last1[15:2], ~|plane_end1[15:2], ~|plane_end2[15:2], ~|plane_end3[15:2]};

    // Form the next position for each step count, then pick one by the late count
    wire [63:0] row_choice;
    wire [63:0] plane_choice;
    wire [3:0]  row_choice_near;
    wire [3:0]  plane_choice_near;

    generate
        for (j = 0; j < 4; j = j + 1) begin : g_count
            localparam [2:0] COUNT = j + 1;
            localparam [1:0] COUNT_LOW = (j == 3) ? 2'd3 : j + 1;

            // Move the row position by the step count
            wire [3:0]  step_mask = (COUNT == 3'd1) ? 4'b0001 :
                                    (COUNT == 3'd2) ? 4'b0011 :
                                    (COUNT == 3'd3) ? 4'b0111 : 4'b1111;
            wire [3:0]  used_wrap = row_wrap & step_mask;
            wire [2:0]  wraps = {2'd0, used_wrap[0]} + {2'd0, used_wrap[1]} + {2'd0, used_wrap[2]} + {2'd0, used_wrap[3]};
            wire        row_stays = ~near0 | (position0[1:0] >= COUNT_LOW && COUNT != 3'd4);
            wire [1:0]  row_back = COUNT[1:0] - 2'd1 - position0[1:0];
            wire [15:0] row_same = (COUNT == 3'd1) ? row_less1 :
                                   (COUNT == 3'd2) ? row_less2 :
                                   (COUNT == 3'd3) ? row_less3 : row_less4;
            wire [15:0] row_new = (row_back == 2'd0) ? last0 :
                                  (row_back == 2'd1) ? row_end1 :
                                  (row_back == 2'd2) ? row_end2 : row_end3;
            wire [15:0] row_next = (short0 != 2'd0) ? {14'd0, next_short(short0, position0[1:0], COUNT)} :
                                   row_stays ? row_same : row_new;

            // Move the plane position by the row ends passed
            wire        plane_stays = ~near1 | (position1[1:0] >= wraps[1:0] && wraps != 3'd4);
            wire [1:0]  plane_back = wraps[1:0] - 2'd1 - position1[1:0];
            wire [15:0] plane_same = (wraps == 3'd0) ? position1 :
                                     (wraps == 3'd1) ? plane_less1 :
                                     (wraps == 3'd2) ? plane_less2 :
                                     (wraps == 3'd3) ? plane_less3 : plane_less4;
            wire [15:0] plane_new = (plane_back == 2'd0) ? last1 :
                                    (plane_back == 2'd1) ? plane_end1 :
                                    (plane_back == 2'd2) ? plane_end2 : plane_end3;
            wire [15:0] plane_next = (wraps == 3'd0) ? position1 :
                                     (short1 != 2'd0) ? {14'd0, next_short(short1, position1[1:0], wraps)} :
                                     plane_stays ? plane_same : plane_new;

            wire        row_same_near = (COUNT == 3'd1) ? candidate_near[15] :
                                        (COUNT == 3'd2) ? candidate_near[14] :
                                        (COUNT == 3'd3) ? candidate_near[13] : candidate_near[12];
            wire        row_new_near = (row_back == 2'd0) ? candidate_near[11] :
                                       (row_back == 2'd1) ? candidate_near[10] :
                                       (row_back == 2'd2) ? candidate_near[9] : candidate_near[8];
            wire        plane_same_near = (wraps == 3'd0) ? near1 :
                                          (wraps == 3'd1) ? candidate_near[7] :
                                          (wraps == 3'd2) ? candidate_near[6] :
                                          (wraps == 3'd3) ? candidate_near[5] : candidate_near[4];
            wire        plane_new_near = (plane_back == 2'd0) ? candidate_near[3] :
                                         (plane_back == 2'd1) ? candidate_near[2] :
                                         (plane_back == 2'd2) ? candidate_near[1] : candidate_near[0];

            assign row_choice[16*j +: 16] = row_next;
            assign plane_choice[16*j +: 16] = plane_next;
            assign row_choice_near[j] = (short0 != 2'd0) | (row_stays ? row_same_near : row_new_near);
            assign plane_choice_near[j] = (wraps == 3'd0) ? near1 :
                                          (short1 != 2'd0) | (plane_stays ? plane_same_near : plane_new_near);
        end
    endgenerate

    wire [1:0]  count_index = step_count[2] ? 2'd3 : step_count[1:0] - 2'd1;
    wire [15:0] row_next = row_choice[16*count_index +: 16];
    wire [15:0] plane_next = plane_choice[16*count_index +: 16];
    wire        row_next_near = row_choice_near[count_index];
    wire        plane_next_near = plane_choice_near[count_index];

    // Count indexed elements
    wire [63:0] element_choice = {position1 + 16'd4, position1 + 16'd3, position1 + 16'd2, position1 + 16'd1};
    wire [15:0] element_next = element_choice[16*count_index +: 16];

    // Give the position that a step leaves, for the save of a context that the walker leaves. The step
    // is applied outside, because a tap behind the step select here takes the register's enable away.
    assign stepped_position0 = indexed ? position0 : row_next;
    assign stepped_position1 = indexed ? element_next : plane_next;

    // Update the position
    always @(posedge clk) begin
        if (reset) begin
            position0 <= 16'd0;
            position1 <= 16'd0;
            near0 <= 1'b1;
            near1 <= 1'b1;
        end else if (load) begin
            position0 <= load_position0;
            position1 <= load_position1;
            near0 <= (load_position0[15:2] == 14'd0);
            near1 <= (load_position1[15:2] == 14'd0);
        end else if (step) begin
            if (indexed) begin
                position1 <= element_next;
            end else begin
                position0 <= row_next;
                position1 <= plane_next;
                near0 <= row_next_near;
                near1 <= plane_next_near;
            end
        end
    end

endmodule

`default_nettype wire
