// Descriptor context table
`default_nettype none

module gse_ctx #(
    parameter NUM_CONTEXTS = 4
) (
    input  wire                      clk,
    input  wire                      reset,
    input  wire                      scan_en,
    input  wire [6:0]                max_payload,

    // Loader field writes
    input  wire                      field_valid,
    input  wire [3:0]                field_context,
    input  wire [2:0]                field_select,
    input  wire [63:0]               field_data,

    // Loader activation
    input  wire                      load_valid,
    input  wire [3:0]                load_context,
    input  wire                      load_scatter,
    input  wire                      load_indexed,
    input  wire [1:0]                load_size,
    input  wire [3:0]                load_opcode,
    input  wire                      load_fence,
    input  wire [2:0]                load_scale,
    input  wire                      load_wide,
    input  wire                      load_signed,
    input  wire [15:0]               load_id,
    input  wire [15:0]               load_count0,
    input  wire [15:0]               load_count1,
    input  wire [47:0]               load_left,
    input  wire [15:0]               load_position0,
    input  wire [15:0]               load_position1,

    // Gather packet preparation
    input  wire                      prepare_valid,
    input  wire [3:0]                prepare_context,
    input  wire [47:0]               prepare_left,
    input  wire [15:0]               prepare_number,
    input  wire                      prepare_done,

    // Walker saves, gather then scatter
    input  wire [1:0]                save_valid,
    input  wire [7:0]                save_context,
    input  wire [31:0]               save_position0,
    input  wire [31:0]               save_position1,

    // Address cursor write-back
    input  wire                      cursor_low_valid,
    input  wire [3:0]                cursor_low_context,
    input  wire [31:0]               cursor_low_data,
    input  wire                      cursor_high_valid,
    input  wire [3:0]                cursor_high_context,
    input  wire [31:0]               cursor_high_data,

    // State changes
    input  wire                      fence_met,
    input  wire [1:0]                finish_valid,
    input  wire [7:0]                finish_context,
    input  wire                      release_valid,
    input  wire [3:0]                release_context,

    // Walker fetch
    input  wire [3:0]                fetch_context,
    output wire                      fetch_indexed,
    output wire [1:0]                fetch_size,
    output wire [3:0]                fetch_opcode,
    output wire [2:0]                fetch_scale,
    output wire                      fetch_wide,
    output wire                      fetch_signed,
    output wire [15:0]               fetch_count0,
    output wire [15:0]               fetch_count1,
    output wire [15:0]               fetch_position0,
    output wire [15:0]               fetch_position1,
    output wire [63:0]               fetch_cursor,
    output wire [191:0]              fetch_vectors,

    // Scatter walker switch, step reads and start cursor halves
    input  wire [3:0]                switch_context,
    output wire                      switch_indexed,
    output wire [1:0]                switch_size,
    output wire [3:0]                switch_opcode,
    output wire [2:0]                switch_scale,
    output wire                      switch_wide,
    output wire                      switch_signed,
    output wire [15:0]               switch_count0,
    output wire [15:0]               switch_count1,
    output wire [15:0]               switch_position0,
    output wire [15:0]               switch_position1,
    input  wire [3:0]                steps_context,
    output wire [383:0]              steps_vectors,
    output wire [31:0]               steps_cursor_low,
    input  wire [3:0]                start_high_context,
    output wire [31:0]               start_cursor_high,

    // Packet header fields
    input  wire [3:0]                header_context,
    output wire [47:0]               header_left,
    output wire [15:0]               header_number,
    output wire [63:0]               header_route,
    output wire [15:0]               header_id,
    output wire [1:0]                header_size,
    output wire                      header_fits,

    // Status
    output wire [NUM_CONTEXTS-1:0]   context_free,
    output wire [NUM_CONTEXTS-1:0]   gather_ready,
    output wire [NUM_CONTEXTS-1:0]   scatter_active,
    output wire [NUM_CONTEXTS-1:0]   scatter_fence,
    output wire [NUM_CONTEXTS-1:0]   fence_wait,
    output wire [4*NUM_CONTEXTS-1:0] scatter_mode,
    output wire [16*NUM_CONTEXTS-1:0] id_all
);

    // Field codes: 0 cursor, 1 stride0, 2 row wrap step (index address when indexed), 3 plane wrap
    // step, 7 route. Vectors leave in field order 1 to 3.
    localparam STATE_FREE = 2'd0;
    localparam STATE_FENCE = 2'd1;
    localparam STATE_ACTIVE = 2'd2;
    localparam STATE_FINISH = 2'd3;

    genvar c;
    genvar g;

    wire [NUM_CONTEXTS-1:0]     mode_indexed;
    wire [2*NUM_CONTEXTS-1:0]   mode_size;
    wire [4*NUM_CONTEXTS-1:0]   mode_opcode;
    wire [3*NUM_CONTEXTS-1:0]   mode_scale;
    wire [NUM_CONTEXTS-1:0]     mode_wide;
    wire [NUM_CONTEXTS-1:0]     mode_signed;
    wire [16*NUM_CONTEXTS-1:0]  count0_all;
    wire [16*NUM_CONTEXTS-1:0]  count1_all;
    wire [16*NUM_CONTEXTS-1:0]  position0_all;
    wire [16*NUM_CONTEXTS-1:0]  position1_all;
    wire [48*NUM_CONTEXTS-1:0]  left_all;
    wire [16*NUM_CONTEXTS-1:0]  number_all;
    wire [64*NUM_CONTEXTS-1:0]  cursor_all;
    wire [192*NUM_CONTEXTS-1:0] vectors_all;
    wire [192*NUM_CONTEXTS-1:0] sums_all;
    wire [64*NUM_CONTEXTS-1:0]  route_all;
    wire [NUM_CONTEXTS-1:0]     fits_all;

    // Add the step pairs of a strided descriptor once, as its fields are written, so that a scatter walker
    // can take them with the steps at any change of context. The row and plane wrap steps are written
    // before stride0. The low halves are added in the cycle after the stride0 write and the high halves
    // one cycle later, and the context is activated after that.
    reg  [63:0]  row_step;
    reg  [63:0]  plane_step;
    reg  [63:0]  first_step;
    reg  [3:0]   sum_context;
    reg  [1:0]   sum_phase;
    reg  [2:0]   sum_carry;
    reg  [95:0]  sum_low;
    wire         step_write = field_valid & (field_select == 3'd1);
    wire [32:0]  low01 = {1'b0, first_step[31:0]} + {1'b0, row_step[31:0]};
    wire [32:0]  low02 = {1'b0, first_step[31:0]} + {1'b0, plane_step[31:0]};
    wire [32:0]  low12 = {1'b0, row_step[31:0]} + {1'b0, plane_step[31:0]};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [32:0]  high01 = {first_step[63:32], 1'b1} + {row_step[63:32], sum_carry[0]};
    wire [32:0]  high02 = {first_step[63:32], 1'b1} + {plane_step[63:32], sum_carry[1]};
    wire [32:0]  high12 = {row_step[63:32], 1'b1} + {plane_step[63:32], sum_carry[2]};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [191:0] sums_new = {high12[32:1], sum_low[95:64], high02[32:1], sum_low[63:32], high01[32:1], sum_low[31:0]};

    always @(posedge clk) begin
        if (reset)
            sum_phase <= 2'b00;
        else
            sum_phase <= {sum_phase[0], step_write};
    end

    always @(posedge clk) begin
        if (field_valid & (field_select == 3'd2))
            row_step <= field_data;
        if (field_valid & (field_select == 3'd3))
            plane_step <= field_data;
        if (step_write) begin
            first_step <= field_data;
            sum_context <= field_context;
        end
        if (sum_phase[0]) begin
            sum_low <= {low12[31:0], low02[31:0], low01[31:0]};
            sum_carry <= {low12[32], low02[32], low01[32]};
        end
    end

    generate
        for (c = 0; c < NUM_CONTEXTS; c = c + 1) begin : g_context
            reg [1:0]   state;
            reg         scatter;
            reg         indexed;
            reg [1:0]   size;
            reg [3:0]   opcode;
            reg [2:0]   scale;
            reg         wide;
            reg         sign;
            reg [15:0]  id;
            reg [15:0]  count0;
            reg [15:0]  count1;
            reg [15:0]  position0;
            reg [15:0]  position1;
            reg [47:0]  left;
            reg [15:0]  number;
            reg         prepared;
            reg [31:0]  cursor_low;
            reg [31:0]  cursor_high;
            wire [191:0] vectors;
            reg [63:0]  route;

            wire field_hit = field_valid & (field_context == c);
            wire load_hit = load_valid & (load_context == c);
            wire prepare_hit = prepare_valid & (prepare_context == c);
            wire gather_save_hit = save_valid[0] & (save_context[3:0] == c);
            wire scatter_save_hit = save_valid[1] & (save_context[7:4] == c);
            wire finish_hit = (finish_valid[0] & (finish_context[3:0] == c)) |
                              (finish_valid[1] & (finish_context[7:4] == c));
            wire release_hit = release_valid & (release_context == c);

            // Step through free, fence wait, active and finishing
            always @(posedge clk) begin
                if (reset) begin
                    state <= STATE_FREE;
                end else begin
                    case (state)
                        STATE_FREE:
                            if (load_hit)
                                state <= load_fence ? STATE_FENCE : STATE_ACTIVE;
                        STATE_FENCE:
                            if (fence_met)
                                state <= STATE_ACTIVE;
                        STATE_ACTIVE:
                            if (finish_hit)
                                state <= STATE_FINISH;
                        default:
                            if (release_hit)
                                state <= STATE_FREE;
                    endcase
                end
            end

            // Hold the descriptor mode
            always @(posedge clk) begin
                if (reset) begin
                    scatter <= 1'b0;
                    indexed <= 1'b0;
                end else if (load_hit) begin
                    scatter <= load_scatter;
                    indexed <= load_indexed;
                end
            end

            // Gate the clocks of fields that are written rarely
            wire       cursor_low_hit = cursor_low_valid & (cursor_low_context == c);
            wire       cursor_high_hit = cursor_high_valid & (cursor_high_context == c);
            wire [6:0] gate_enable = {field_hit & (field_select == 3'd7),
                                      field_hit & (field_select == 3'd3),
                                      field_hit & (field_select == 3'd2),
                                      field_hit & (field_select == 3'd1),
                                      (field_hit & (field_select == 3'd0)) | cursor_high_hit,
                                      (field_hit & (field_select == 3'd0)) | cursor_low_hit,
                                      load_hit};
            wire [6:0] gated_clk;

            for (g = 0; g < 7; g = g + 1) begin : g_gate
                gse_icg u_icg (
                    .clk         (clk),
                    .enable      (gate_enable[g]),
                    .test_enable (scan_en),
                    .reset       (reset),
                    .gated_clk   (gated_clk[g])
                );
            end

            always @(posedge gated_clk[0]) begin
                size <= load_size;
                opcode <= load_opcode;
                scale <= load_scale;
                wide <= load_wide;
                sign <= load_signed;
                id <= load_id;
                count0 <= load_count0;
                count1 <= load_count1;
            end

            // Track progress
            always @(posedge clk) begin
                if (reset) begin
                    position0 <= 16'd0;
                    position1 <= 16'd0;
                end else if (load_hit) begin
                    position0 <= load_position0;
                    position1 <= load_position1;
                end else if (gather_save_hit) begin
                    position0 <= save_position0[15:0];
                    position1 <= save_position1[15:0];
                end else if (scatter_save_hit) begin
                    position0 <= save_position0[31:16];
                    position1 <= save_position1[31:16];
                end
            end

            always @(posedge clk) begin
                if (reset) begin
                    left <= 48'd0;
                    number <= 16'd0;
                    prepared <= 1'b0;
                end else if (load_hit) begin
                    left <= load_left;
                    number <= 16'd0;
                    prepared <= 1'b0;
                end else if (prepare_hit) begin
                    left <= prepare_left;
                    number <= prepare_number;
                    prepared <= prepare_done;
                end
            end

            // Write loader fields and cursor halves
            wire cursor_field = field_hit & (field_select == 3'd0);

            always @(posedge gated_clk[1])
                cursor_low <= cursor_field ? field_data[31:0] : cursor_low_data;

            always @(posedge gated_clk[2])
                cursor_high <= cursor_field ? field_data[63:32] : cursor_high_data;

            for (g = 0; g < 3; g = g + 1) begin : g_vector
                reg [63:0] word;

                always @(posedge gated_clk[3 + g])
                    word <= field_data;

                assign vectors[64*g +: 64] = word;
            end

            always @(posedge gated_clk[6])
                route <= field_data;

            // Keep the step pair sums
            wire        sums_clk;
            reg [191:0] sums;

            gse_icg u_sums_icg (
                .clk         (clk),
                .enable      (sum_phase[1] & (sum_context == c)),
                .test_enable (scan_en),
                .reset       (reset),
                .gated_clk   (sums_clk)
            );

            always @(posedge sums_clk)
                sums <= sums_new;

            // Compare the elements left with one full packet beside the count, so that the iterator reads the result
            // through the header select and sizes a packet from registers
            wire [11:0] packet_elements = {max_payload, 5'd0} >> size;

            assign fits_all[c] = (left[47:12] == 36'd0) & (left[11:0] <= packet_elements);

            assign context_free[c] = (state == STATE_FREE);
            assign gather_ready[c] = (state == STATE_ACTIVE) & ~scatter & ~prepared;
            assign scatter_active[c] = (state == STATE_ACTIVE) & scatter;
            assign scatter_fence[c] = (state == STATE_FENCE) & scatter;
            assign fence_wait[c] = (state == STATE_FENCE);
            assign scatter_mode[4*c +: 4] = {wide, indexed, size};
            assign id_all[16*c +: 16] = id;

            assign mode_indexed[c] = indexed;
            assign mode_size[2*c +: 2] = size;
            assign mode_opcode[4*c +: 4] = opcode;
            assign mode_scale[3*c +: 3] = scale;
            assign mode_wide[c] = wide;
            assign mode_signed[c] = sign;
            assign count0_all[16*c +: 16] = count0;
            assign count1_all[16*c +: 16] = count1;
            assign position0_all[16*c +: 16] = position0;
            assign position1_all[16*c +: 16] = position1;
            assign left_all[48*c +: 48] = left;
            assign number_all[16*c +: 16] = number;
            assign cursor_all[64*c +: 64] = {cursor_high, cursor_low};
            assign vectors_all[192*c +: 192] = vectors;
            assign sums_all[192*c +: 192] = sums;
            assign route_all[64*c +: 64] = route;
        end
    endgenerate

    // Read the fetched context and the header fields
    reg          fetch_indexed_q;
    reg [1:0]    fetch_size_q;
    reg [3:0]    fetch_opcode_q;
    reg [2:0]    fetch_scale_q;
    reg          fetch_wide_q;
    reg          fetch_signed_q;
    reg [15:0]   fetch_count0_q;
    reg [15:0]   fetch_count1_q;
    reg [15:0]   fetch_position0_q;
    reg [15:0]   fetch_position1_q;
    reg [63:0]   fetch_cursor_q;
    reg [191:0]  fetch_vectors_q;
    reg [47:0]   header_left_q;
    reg [15:0]   header_number_q;
    reg [63:0]   header_route_q;
    reg [15:0]   header_id_q;
    reg [1:0]    header_size_q;
    reg          header_fits_q;
    integer      i;

    always @(*) begin
        fetch_indexed_q = 1'b0;
        fetch_size_q = 2'd0;
        fetch_opcode_q = 4'd0;
        fetch_scale_q = 3'd0;
        fetch_wide_q = 1'b0;
        fetch_signed_q = 1'b0;
        fetch_count0_q = 16'd0;
        fetch_count1_q = 16'd0;
        fetch_position0_q = 16'd0;
        fetch_position1_q = 16'd0;
        fetch_cursor_q = 64'd0;
        fetch_vectors_q = 192'd0;
        header_left_q = 48'd0;
        header_number_q = 16'd0;
        header_route_q = 64'd0;
        header_id_q = 16'd0;
        header_size_q = 2'd0;
        header_fits_q = 1'b0;
        for (i = 0; i < NUM_CONTEXTS; i = i + 1) begin
            if (fetch_context == i[3:0]) begin
                fetch_indexed_q = fetch_indexed_q | mode_indexed[i];
                fetch_size_q = fetch_size_q | mode_size[2*i +: 2];
                fetch_opcode_q = fetch_opcode_q | mode_opcode[4*i +: 4];
                fetch_scale_q = fetch_scale_q | mode_scale[3*i +: 3];
                fetch_wide_q = fetch_wide_q | mode_wide[i];
                fetch_signed_q = fetch_signed_q | mode_signed[i];
                fetch_count0_q = fetch_count0_q | count0_all[16*i +: 16];
                fetch_count1_q = fetch_count1_q | count1_all[16*i +: 16];
                fetch_position0_q = fetch_position0_q | position0_all[16*i +: 16];
                fetch_position1_q = fetch_position1_q | position1_all[16*i +: 16];
                fetch_cursor_q = fetch_cursor_q | cursor_all[64*i +: 64];
                fetch_vectors_q = fetch_vectors_q | vectors_all[192*i +: 192];
            end
            if (header_context == i[3:0]) begin
                header_left_q = header_left_q | left_all[48*i +: 48];
                header_number_q = header_number_q | number_all[16*i +: 16];
                header_route_q = header_route_q | route_all[64*i +: 64];
                header_id_q = header_id_q | id_all[16*i +: 16];
                header_size_q = header_size_q | mode_size[2*i +: 2];
                header_fits_q = header_fits_q | fits_all[i];
            end
        end
    end

    assign fetch_indexed = fetch_indexed_q;
    assign fetch_size = fetch_size_q;
    assign fetch_opcode = fetch_opcode_q;
    assign fetch_scale = fetch_scale_q;
    assign fetch_wide = fetch_wide_q;
    assign fetch_signed = fetch_signed_q;
    assign fetch_count0 = fetch_count0_q;
    assign fetch_count1 = fetch_count1_q;
    assign fetch_position0 = fetch_position0_q;
    assign fetch_position1 = fetch_position1_q;
    assign fetch_cursor = fetch_cursor_q;
    assign fetch_vectors = fetch_vectors_q;
    assign header_left = header_left_q;
    assign header_number = header_number_q;
    assign header_route = header_route_q;
    assign header_id = header_id_q;
    assign header_size = header_size_q;
    assign header_fits = header_fits_q;

    // Read the scatter walker's fields at a change of context, its steps and sums and the low start
    // cursor for the context it serves, and the high start cursor one cycle later
    reg          switch_indexed_q;
    reg [1:0]    switch_size_q;
    reg [3:0]    switch_opcode_q;
    reg [2:0]    switch_scale_q;
    reg          switch_wide_q;
    reg          switch_signed_q;
    reg [15:0]   switch_count0_q;
    reg [15:0]   switch_count1_q;
    reg [15:0]   switch_position0_q;
    reg [15:0]   switch_position1_q;
    reg [383:0]  steps_vectors_q;
    reg [31:0]   steps_cursor_low_q;
    reg [31:0]   start_cursor_high_q;

    always @(*) begin
        switch_indexed_q = 1'b0;
        switch_size_q = 2'd0;
        switch_opcode_q = 4'd0;
        switch_scale_q = 3'd0;
        switch_wide_q = 1'b0;
        switch_signed_q = 1'b0;
        switch_count0_q = 16'd0;
        switch_count1_q = 16'd0;
        switch_position0_q = 16'd0;
        switch_position1_q = 16'd0;
        steps_vectors_q = 384'd0;
        steps_cursor_low_q = 32'd0;
        start_cursor_high_q = 32'd0;
        for (i = 0; i < NUM_CONTEXTS; i = i + 1) begin
            if (switch_context == i[3:0]) begin
                switch_indexed_q = switch_indexed_q | mode_indexed[i];
                switch_size_q = switch_size_q | mode_size[2*i +: 2];
                switch_opcode_q = switch_opcode_q | mode_opcode[4*i +: 4];
                switch_scale_q = switch_scale_q | mode_scale[3*i +: 3];
                switch_wide_q = switch_wide_q | mode_wide[i];
                switch_signed_q = switch_signed_q | mode_signed[i];
                switch_count0_q = switch_count0_q | count0_all[16*i +: 16];
                switch_count1_q = switch_count1_q | count1_all[16*i +: 16];
                switch_position0_q = switch_position0_q | position0_all[16*i +: 16];
                switch_position1_q = switch_position1_q | position1_all[16*i +: 16];
            end
            if (steps_context == i[3:0]) begin
                steps_vectors_q = steps_vectors_q | {sums_all[192*i +: 192], vectors_all[192*i +: 192]};
                steps_cursor_low_q = steps_cursor_low_q | cursor_all[64*i +: 32];
            end
            if (start_high_context == i[3:0])
                start_cursor_high_q = start_cursor_high_q | cursor_all[64*i + 32 +: 32];
        end
    end

    assign switch_indexed = switch_indexed_q;
    assign switch_size = switch_size_q;
    assign switch_opcode = switch_opcode_q;
    assign switch_scale = switch_scale_q;
    assign switch_wide = switch_wide_q;
    assign switch_signed = switch_signed_q;
    assign switch_count0 = switch_count0_q;
    assign switch_count1 = switch_count1_q;
    assign switch_position0 = switch_position0_q;
    assign switch_position1 = switch_position1_q;
    assign steps_vectors = steps_vectors_q;
    assign steps_cursor_low = steps_cursor_low_q;
    assign start_cursor_high = start_cursor_high_q;

endmodule

`default_nettype wire
