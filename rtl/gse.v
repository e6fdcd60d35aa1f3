// Monazite-GSE gather-scatter engine
`default_nettype none

module gse #(
    parameter NUM_CONTEXTS = `ifdef GSE_NUM_CONTEXTS `GSE_NUM_CONTEXTS `else 4 `endif
) (
    // Clocks, resets and scan
    input  wire         core_clk,
    input  wire         port_clk,
    input  wire         core_rst_n,
    input  wire         port_rst_n,
    input  wire         scan_en,
    input  wire         scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0]  scan_out,

    // Command and completion streams
    input  wire         cmd_valid,
    output wire         cmd_ready,
    input  wire [127:0] cmd_data,
    output wire         cmd_cpl_valid,
    input  wire         cmd_cpl_ready,
    output wire [3:0]   cmd_cpl_context,
    output wire [15:0]  cmd_cpl_id,
    output wire [3:0]   cmd_cpl_status,
    output wire [15:0]  cmd_cpl_data,

    // Ingress stream
    input  wire         ing_valid,
    output wire         ing_ready,
    input  wire [255:0] ing_data,
    input  wire         ing_first,
    input  wire         ing_last,
    input  wire [3:0]   ing_context,
    input  wire [11:0]  ing_count,

    // Egress stream
    output wire         egr_valid,
    input  wire         egr_ready,
    output wire [255:0] egr_data,
    output wire         egr_last,
    output wire         egr_error,

    // Host read lanes
    output wire         host_active,
    output wire [3:0]   host_rd_req_valid,
    output wire [255:0] host_rd_req_addr,
    output wire [7:0]   host_rd_req_size,
    output wire [27:0]  host_rd_req_tag,
    input  wire [3:0]   host_rd_req_credit,
    input  wire [3:0]   host_rd_rsp_valid,
    input  wire [27:0]  host_rd_rsp_tag,
    input  wire [255:0] host_rd_rsp_data,
    input  wire [3:0]   host_rd_rsp_error,

    // Host index lane
    output wire         host_idx_req_valid,
    output wire [58:0]  host_idx_req_addr,
    output wire [6:0]   host_idx_req_tag,
    input  wire         host_idx_req_credit,
    input  wire         host_idx_rsp_valid,
    input  wire [6:0]   host_idx_rsp_tag,
    input  wire [255:0] host_idx_rsp_data,
    input  wire         host_idx_rsp_error,

    // Host write lanes
    output wire [3:0]   host_wr_valid,
    output wire [243:0] host_wr_addr,
    output wire [255:0] host_wr_data,
    output wire [31:0]  host_wr_mask,
    output wire [15:0]  host_wr_op,
    input  wire [3:0]   host_wr_credit
);

    localparam IDX_LATENCY = 3;

    // Chains are stitched by the flow
    assign scan_out = 16'd0;

    // Synchronize the resets
    wire       core_reset;
    wire [3:0] core_reset_copy;
    wire [2:0] core_open;
    wire       port_reset;
    wire       port_reset_copy;
    wire       port_open;

    gse_rst_sync #(
        .RESET_COPIES (4),
        .OPEN_COPIES  (3)
    ) u_core_rst (
        .clk        (core_clk),
        .rst_n_in   (core_rst_n),
        .scan_mode  (scan_mode),
        .reset      (core_reset),
        .reset_copy (core_reset_copy),
        .open       (core_open)
    );

    gse_rst_sync u_port_rst (
        .clk        (port_clk),
        .rst_n_in   (port_rst_n),
        .scan_mode  (scan_mode),
        .reset      (port_reset),
        .reset_copy (port_reset_copy),
        .open       (port_open)
    );

    assign host_active = core_open[2];

    // Command unit and context table
    wire                      field_valid;
    wire [3:0]                field_context;
    wire [2:0]                field_select;
    wire [63:0]               field_data;
    wire                      load_valid;
    wire [3:0]                load_context;
    wire                      load_scatter;
    wire                      load_indexed;
    wire [1:0]                load_size;
    wire [3:0]                load_opcode;
    wire                      load_fence;
    wire [2:0]                load_scale;
    wire                      load_wide;
    wire                      load_signed;
    wire [15:0]               load_id;
    wire [15:0]               load_count0;
    wire [15:0]               load_count1;
    wire [47:0]               load_left;
    wire [15:0]               load_position0;
    wire [15:0]               load_position1;
    wire                      release_valid;
    wire [3:0]                release_context;
    wire [NUM_CONTEXTS-1:0]   context_free;
    wire [NUM_CONTEXTS-1:0]   gather_ready;
    wire [NUM_CONTEXTS-1:0]   scatter_active;
    wire [NUM_CONTEXTS-1:0]   scatter_fence;
    wire [NUM_CONTEXTS-1:0]   fence_wait;
    wire [16*NUM_CONTEXTS-1:0] id_all;
    wire [6:0]                max_payload;
    wire [7:0]                fence_credits;
    wire [2:0]                stray_rd;
    wire                      stray_idx;
    wire                      gpkt_valid;
    wire [3:0]                gpkt_context;
    wire                      gpkt_desc_last;
    wire [11:0]               gpkt_read_errors;
    wire [11:0]               gpkt_misaligned;
    wire                      gpkt_port_reset;
    wire                      sdone_valid;
    wire [3:0]                sdone_context;
    wire [11:0]               sdone_short;
    wire [11:0]               sdone_misaligned;
    wire [11:0]               sdone_read_errors;
    wire                      sdone_desc_last;
    wire                      idrop_valid;
    wire                      idrop_ready;
    wire [3:0]                idrop_context;
    wire [11:0]               idrop_count;

    gse_cmd #(
        .NUM_CONTEXTS (NUM_CONTEXTS)
    ) u_cmd (
        .clk               (core_clk),
        .reset             (core_reset_copy[3]),
        .scan_en           (scan_en),
        .open              (core_open[0]),
        .cmd_valid         (cmd_valid),
        .cmd_ready         (cmd_ready),
        .cmd_data          (cmd_data),
        .cmd_cpl_valid     (cmd_cpl_valid),
        .cmd_cpl_ready     (cmd_cpl_ready),
        .cmd_cpl_context   (cmd_cpl_context),
        .cmd_cpl_id        (cmd_cpl_id),
        .cmd_cpl_status    (cmd_cpl_status),
        .cmd_cpl_data      (cmd_cpl_data),
        .field_valid       (field_valid),
        .field_context     (field_context),
        .field_select      (field_select),
        .field_data        (field_data),
        .load_valid        (load_valid),
        .load_context      (load_context),
        .load_scatter      (load_scatter),
        .load_indexed      (load_indexed),
        .load_size         (load_size),
        .load_opcode       (load_opcode),
        .load_fence        (load_fence),
        .load_scale        (load_scale),
        .load_wide         (load_wide),
        .load_signed       (load_signed),
        .load_id           (load_id),
        .load_count0       (load_count0),
        .load_count1       (load_count1),
        .load_left         (load_left),
        .load_position0    (load_position0),
        .load_position1    (load_position1),
        .release_valid     (release_valid),
        .release_context   (release_context),
        .context_free      (context_free),
        .id_all            (id_all),
        .max_payload       (max_payload),
        .fence_credits     (fence_credits),
        .stray_rd          (stray_rd),
        .stray_idx         (stray_idx),
        .gpkt_valid        (gpkt_valid),
        .gpkt_context      (gpkt_context),
        .gpkt_desc_last    (gpkt_desc_last),
        .gpkt_read_errors  (gpkt_read_errors),
        .gpkt_misaligned   (gpkt_misaligned),
        .gpkt_port_reset   (gpkt_port_reset),
        .sdone_valid       (sdone_valid),
        .sdone_context     (sdone_context),
        .sdone_short       (sdone_short),
        .sdone_misaligned  (sdone_misaligned),
        .sdone_read_errors (sdone_read_errors),
        .sdone_desc_last   (sdone_desc_last),
        .idrop_valid       (idrop_valid),
        .idrop_ready       (idrop_ready),
        .idrop_context     (idrop_context),
        .idrop_count       (idrop_count)
    );

    wire [3:0]   fetch_context;
    wire         fetch_indexed;
    wire [1:0]   fetch_size;
    wire [3:0]   fetch_opcode;
    wire [2:0]   fetch_scale;
    wire         fetch_wide;
    wire         fetch_signed;
    wire [15:0]  fetch_count0;
    wire [15:0]  fetch_count1;
    wire [15:0]  fetch_position0;
    wire [15:0]  fetch_position1;
    wire [63:0]  fetch_cursor;
    wire [191:0] fetch_vectors;
    wire [3:0]   switch_context;
    wire         switch_indexed;
    wire [1:0]   switch_size;
    wire [3:0]   switch_opcode;
    wire [2:0]   switch_scale;
    wire         switch_wide;
    wire         switch_signed;
    wire [15:0]  switch_count0;
    wire [15:0]  switch_count1;
    wire [15:0]  switch_position0;
    wire [15:0]  switch_position1;
    wire [3:0]   steps_context;
    wire [383:0] steps_vectors;
    wire [31:0]  steps_cursor_low;
    wire [3:0]   start_high_context;
    wire [31:0]  start_cursor_high;
    wire [4*NUM_CONTEXTS-1:0] scatter_mode;
    wire [3:0]   header_context;
    wire [47:0]  header_left;
    wire [15:0]  header_number;
    wire [63:0]  header_route;
    wire [15:0]  header_id;
    wire [1:0]   header_size;
    wire         header_fits;
    wire         prepare_valid;
    wire [3:0]   prepare_context;
    wire [47:0]  prepare_left;
    wire [15:0]  prepare_number;
    wire         prepare_done;
    wire [1:0]   save_valid;
    wire [7:0]   save_context;
    wire [31:0]  save_position0;
    wire [31:0]  save_position1;
    wire         cursor_low_valid;
    wire [3:0]   cursor_low_context;
    wire [31:0]  cursor_low_data;
    wire         cursor_high_valid;
    wire [3:0]   cursor_high_context;
    wire [31:0]  cursor_high_data;
    wire         fence_met;
    wire [1:0]   finish_valid;
    wire [7:0]   finish_context;

    gse_ctx #(
        .NUM_CONTEXTS (NUM_CONTEXTS)
    ) u_ctx (
        .clk                 (core_clk),
        .reset               (core_reset),
        .scan_en             (scan_en),
        .max_payload         (max_payload),
        .field_valid         (field_valid),
        .field_context       (field_context),
        .field_select        (field_select),
        .field_data          (field_data),
        .load_valid          (load_valid),
        .load_context        (load_context),
        .load_scatter        (load_scatter),
        .load_indexed        (load_indexed),
        .load_size           (load_size),
        .load_opcode         (load_opcode),
        .load_fence          (load_fence),
        .load_scale          (load_scale),
        .load_wide           (load_wide),
        .load_signed         (load_signed),
        .load_id             (load_id),
        .load_count0         (load_count0),
        .load_count1         (load_count1),
        .load_left           (load_left),
        .load_position0      (load_position0),
        .load_position1      (load_position1),
        .prepare_valid       (prepare_valid),
        .prepare_context     (prepare_context),
        .prepare_left        (prepare_left),
        .prepare_number      (prepare_number),
        .prepare_done        (prepare_done),
        .save_valid          (save_valid),
        .save_context        (save_context),
        .save_position0      (save_position0),
        .save_position1      (save_position1),
        .cursor_low_valid    (cursor_low_valid),
        .cursor_low_context  (cursor_low_context),
        .cursor_low_data     (cursor_low_data),
        .cursor_high_valid   (cursor_high_valid),
        .cursor_high_context (cursor_high_context),
        .cursor_high_data    (cursor_high_data),
        .fence_met           (fence_met),
        .finish_valid        (finish_valid),
        .finish_context      (finish_context),
        .release_valid       (release_valid),
        .release_context     (release_context),
        .fetch_context       (fetch_context),
        .fetch_indexed       (fetch_indexed),
        .fetch_size          (fetch_size),
        .fetch_opcode        (fetch_opcode),
        .fetch_scale         (fetch_scale),
        .fetch_wide          (fetch_wide),
        .fetch_signed        (fetch_signed),
        .fetch_count0        (fetch_count0),
        .fetch_count1        (fetch_count1),
        .fetch_position0     (fetch_position0),
        .fetch_position1     (fetch_position1),
        .fetch_cursor        (fetch_cursor),
        .fetch_vectors       (fetch_vectors),
        .switch_context      (switch_context),
        .switch_indexed      (switch_indexed),
        .switch_size         (switch_size),
        .switch_opcode       (switch_opcode),
        .switch_scale        (switch_scale),
        .switch_wide         (switch_wide),
        .switch_signed       (switch_signed),
        .switch_count0       (switch_count0),
        .switch_count1       (switch_count1),
        .switch_position0    (switch_position0),
        .switch_position1    (switch_position1),
        .steps_context       (steps_context),
        .steps_vectors       (steps_vectors),
        .steps_cursor_low    (steps_cursor_low),
        .start_high_context  (start_high_context),
        .start_cursor_high   (start_cursor_high),
        .header_context      (header_context),
        .header_left         (header_left),
        .header_number       (header_number),
        .header_route        (header_route),
        .header_id           (header_id),
        .header_size         (header_size),
        .header_fits         (header_fits),
        .context_free        (context_free),
        .gather_ready        (gather_ready),
        .scatter_active      (scatter_active),
        .scatter_fence       (scatter_fence),
        .fence_wait          (fence_wait),
        .scatter_mode        (scatter_mode),
        .id_all              (id_all)
    );

    // Iterator and address stages
    wire         hdr_valid;
    wire         hdr_ready;
    wire [63:0]  hdr_route;
    wire [15:0]  hdr_id;
    wire [3:0]   hdr_context;
    wire [6:0]   hdr_beats;
    wire [11:0]  hdr_bytes;
    wire         hdr_desc_last;
    wire [15:0]  hdr_number;
    wire         rsv_slot_ok;
    wire [3:0]   rsv_lane_ok;
    wire [6:0]   rsv_slot;
    wire         rsv_take;
    wire [3:0]   rsv_lanes;
    wire         iss_valid;
    wire [6:0]   iss_slot;
    wire [3:0]   iss_lanes;
    wire [3:0]   iss_skip;
    wire [3:0]   iss_poison;
    wire [255:0] iss_addr;
    wire [1:0]   iss_size;
    wire [3:0]   iss_context;
    wire         iss_packet_first;
    wire         iss_packet_last;
    wire         iss_desc_last;
    wire         offer_valid;
    wire [3:0]   offer_context;
    wire         take_valid;
    wire [2:0]   take_count;
    wire         take_desc_last;
    wire         gather_can;
    wire         gather_fetch;
    wire         next_valid;
    wire [3:0]   next_context;
    wire         wr_valid;
    wire [255:0] wr_addr;
    wire [3:0]   wr_lanes;
    wire [3:0]   wr_skip;
    wire [3:0]   wr_poison;
    wire [3:0]   wr_context;
    wire         wr_desc_last;
    wire [1:0]   wr_size;
    wire [3:0]   wr_opcode;
    wire         ixg_valid;
    wire [3:0]   ixg_lanes;
    wire         ixg_direction;
    wire         ixg_next_direction;
    wire [63:0]  ixg_pass;
    wire         ixg_take;
    wire [2:0]   ixg_take_count;
    wire         gather_index_demand;
    wire         scatter_index_demand;
    wire         ixg_offsets_ready;
    wire         ixo_valid;
    wire         ixo_direction;
    wire [255:0] ixo_addr;
    wire [3:0]   ixo_skip;
    wire [3:0]   ixo_poison;
    wire [63:0]  ixo_pass;
    wire [1:0]   served_valid;
    wire [7:0]   served_context;
    wire [31:0]  served_start;
    wire [127:0] served_index;
    wire [127:0] served_base;
    wire [31:0]  served_count;
    wire [1:0]   served_wide;
    wire [1:0]   served_signed;
    wire [5:0]   served_scale;
    wire [3:0]   served_size;

    gse_iter #(
        .NUM_CONTEXTS (NUM_CONTEXTS),
        .IDX_LATENCY  (IDX_LATENCY)
    ) u_iter (
        .clk                 (core_clk),
        .reset               (core_reset_copy[0]),
        .scan_en             (scan_en),
        .max_payload         (max_payload),
        .gather_ready        (gather_ready),
        .fetch_context       (fetch_context),
        .fetch_indexed       (fetch_indexed),
        .fetch_size          (fetch_size),
        .fetch_opcode        (fetch_opcode),
        .fetch_scale         (fetch_scale),
        .fetch_wide          (fetch_wide),
        .fetch_signed        (fetch_signed),
        .fetch_count0        (fetch_count0),
        .fetch_count1        (fetch_count1),
        .fetch_position0     (fetch_position0),
        .fetch_position1     (fetch_position1),
        .fetch_cursor        (fetch_cursor),
        .fetch_vectors       (fetch_vectors),
        .switch_context      (switch_context),
        .switch_indexed      (switch_indexed),
        .switch_size         (switch_size),
        .switch_opcode       (switch_opcode),
        .switch_scale        (switch_scale),
        .switch_wide         (switch_wide),
        .switch_signed       (switch_signed),
        .switch_count0       (switch_count0),
        .switch_count1       (switch_count1),
        .switch_position0    (switch_position0),
        .switch_position1    (switch_position1),
        .steps_context       (steps_context),
        .steps_vectors       (steps_vectors),
        .steps_cursor_low    (steps_cursor_low),
        .start_high_context  (start_high_context),
        .start_cursor_high   (start_cursor_high),
        .header_context      (header_context),
        .header_left         (header_left),
        .header_number       (header_number),
        .header_route        (header_route),
        .header_id           (header_id),
        .header_size         (header_size),
        .header_fits         (header_fits),
        .prepare_valid       (prepare_valid),
        .prepare_context     (prepare_context),
        .prepare_left        (prepare_left),
        .prepare_number      (prepare_number),
        .prepare_done        (prepare_done),
        .save_valid          (save_valid),
        .save_context        (save_context),
        .save_position0      (save_position0),
        .save_position1      (save_position1),
        .cursor_low_valid    (cursor_low_valid),
        .cursor_low_context  (cursor_low_context),
        .cursor_low_data     (cursor_low_data),
        .cursor_high_valid   (cursor_high_valid),
        .cursor_high_context (cursor_high_context),
        .cursor_high_data    (cursor_high_data),
        .finish_valid        (finish_valid),
        .finish_context      (finish_context),
        .hdr_valid           (hdr_valid),
        .hdr_ready           (hdr_ready),
        .hdr_route           (hdr_route),
        .hdr_id              (hdr_id),
        .hdr_context         (hdr_context),
        .hdr_beats           (hdr_beats),
        .hdr_bytes           (hdr_bytes),
        .hdr_desc_last       (hdr_desc_last),
        .hdr_number          (hdr_number),
        .rsv_slot_ok         (rsv_slot_ok),
        .rsv_lane_ok         (rsv_lane_ok),
        .rsv_slot            (rsv_slot),
        .rsv_take            (rsv_take),
        .rsv_lanes           (rsv_lanes),
        .iss_valid           (iss_valid),
        .iss_slot            (iss_slot),
        .iss_lanes           (iss_lanes),
        .iss_skip            (iss_skip),
        .iss_poison          (iss_poison),
        .iss_addr            (iss_addr),
        .iss_size            (iss_size),
        .iss_context         (iss_context),
        .iss_packet_first    (iss_packet_first),
        .iss_packet_last     (iss_packet_last),
        .iss_desc_last       (iss_desc_last),
        .offer_valid         (offer_valid),
        .offer_context       (offer_context),
        .next_valid          (next_valid),
        .next_context        (next_context),
        .take_valid          (take_valid),
        .take_count          (take_count),
        .take_desc_last      (take_desc_last),
        .gather_can          (gather_can),
        .gather_fetch        (gather_fetch),
        .wr_valid            (wr_valid),
        .wr_addr             (wr_addr),
        .wr_lanes            (wr_lanes),
        .wr_skip             (wr_skip),
        .wr_poison           (wr_poison),
        .wr_context          (wr_context),
        .wr_desc_last        (wr_desc_last),
        .wr_size             (wr_size),
        .wr_opcode           (wr_opcode),
        .ixg_valid           (ixg_valid),
        .ixg_lanes           (ixg_lanes),
        .ixg_direction       (ixg_direction),
        .ixg_next_direction  (ixg_next_direction),
        .ixg_pass            (ixg_pass),
        .ixg_take            (ixg_take),
        .ixg_take_count      (ixg_take_count),
        .ixg_demand          (gather_index_demand),
        .ixg_offsets_ready   (ixg_offsets_ready),
        .ixo_valid           (ixo_valid),
        .ixo_direction       (ixo_direction),
        .ixo_addr            (ixo_addr),
        .ixo_skip            (ixo_skip),
        .ixo_poison          (ixo_poison),
        .ixo_pass            (ixo_pass),
        .served_valid        (served_valid),
        .served_context      (served_context),
        .served_start        (served_start),
        .served_index        (served_index),
        .served_base         (served_base),
        .served_count        (served_count),
        .served_wide         (served_wide),
        .served_signed       (served_signed),
        .served_scale        (served_scale),
        .served_size         (served_size)
    );

    // Index fetch and index address units
    wire         ring_flush;
    wire [1:0]   ring_owner_next;
    wire [1:0]   ring_hold_left;
    wire         ring_split;
    wire [1:0]   ring_running;
    wire [5:0]   ring_start_entry;
    wire [1:0]   ring_all_read;
    wire         ring_split_next;
    wire [1:0]   ring_room_next;
    wire [1:0]   ring_grant;
    wire [1:0]   ring_read_error;
    wire [255:0] ring_even_data;
    wire [255:0] ring_odd_data;

    gse_idx_fetch u_idx_fetch (
        .clk                 (core_clk),
        .reset               (core_reset_copy[0]),
        .served_valid        (served_valid),
        .served_context      (served_context),
        .served_start        (served_start),
        .served_index        (served_index),
        .served_count        (served_count),
        .served_wide         (served_wide),
        .ixg_demand          ({scatter_index_demand, gather_index_demand}),
        .host_idx_req_valid  (host_idx_req_valid),
        .host_idx_req_addr   (host_idx_req_addr),
        .host_idx_req_tag    (host_idx_req_tag),
        .host_idx_req_credit (host_idx_req_credit),
        .host_idx_rsp_valid  (host_idx_rsp_valid),
        .host_idx_rsp_tag    (host_idx_rsp_tag),
        .host_idx_rsp_data   (host_idx_rsp_data),
        .host_idx_rsp_error  (host_idx_rsp_error),
        .stray_idx           (stray_idx),
        .ring_flush          (ring_flush),
        .ring_owner_next     (ring_owner_next),
        .ring_hold_left      (ring_hold_left),
        .ring_split          (ring_split),
        .ring_split_next     (ring_split_next),
        .ring_running        (ring_running),
        .ring_start_entry    (ring_start_entry),
        .ring_all_read       (ring_all_read),
        .ring_room_next      (ring_room_next),
        .ring_grant          (ring_grant),
        .ring_read_error     (ring_read_error),
        .ring_even_data      (ring_even_data),
        .ring_odd_data       (ring_odd_data)
    );

    gse_idx_addr u_idx_addr (
        .clk               (core_clk),
        .reset             (core_reset_copy[1]),
        .scan_en           (scan_en),
        .ixg_valid         (ixg_valid),
        .ixg_direction     (ixg_direction),
        .ixg_next_direction(ixg_next_direction),
        .ixg_lanes         (ixg_lanes),
        .ixg_pass          (ixg_pass),
        .ixg_take          (ixg_take),
        .ixg_take_count    (ixg_take_count),
        .ixg_offsets_ready (ixg_offsets_ready),
        .served_wide       (served_wide),
        .served_signed     (served_signed),
        .served_scale      (served_scale),
        .served_size       (served_size),
        .served_base       (served_base),
        .ring_flush        (ring_flush),
        .ring_split        (ring_split),
        .ring_split_next   (ring_split_next),
        .ring_running      (ring_running),
        .ring_start_entry  (ring_start_entry),
        .ring_all_read     (ring_all_read[0]),
        .ring_room_next    (ring_room_next),
        .ring_grant        (ring_grant),
        .ring_read_error   (ring_read_error),
        .ring_even_data    (ring_even_data),
        .ring_odd_data     (ring_odd_data),
        .ixo_valid         (ixo_valid),
        .ixo_direction     (ixo_direction),
        .ixo_addr          (ixo_addr),
        .ixo_skip          (ixo_skip),
        .ixo_poison        (ixo_poison),
        .ixo_pass          (ixo_pass)
    );

    // Request tracker
    wire         ret_valid;
    wire         ret_ready;
    wire [255:0] ret_data;
    wire [3:0]   ret_lanes;
    wire [1:0]   ret_size;
    wire [3:0]   ret_context;
    wire [3:0]   ret_error;
    wire [3:0]   ret_misaligned;
    wire         ret_packet_first;
    wire         ret_packet_last;
    wire         ret_desc_last;
    wire [39:0]  ret_header;
    wire [39:0]  header_head;
    wire         header_issue;

    gse_tracker u_tracker (
        .clk               (core_clk),
        .reset             (core_reset_copy[1]),
        .rsv_slot_ok       (rsv_slot_ok),
        .rsv_lane_ok       (rsv_lane_ok),
        .rsv_slot          (rsv_slot),
        .rsv_take          (rsv_take),
        .rsv_lanes         (rsv_lanes),
        .iss_valid         (iss_valid),
        .iss_slot          (iss_slot),
        .iss_lanes         (iss_lanes),
        .iss_skip          (iss_skip),
        .iss_poison        (iss_poison),
        .iss_addr          (iss_addr),
        .iss_size          (iss_size),
        .iss_context       (iss_context),
        .iss_packet_first  (iss_packet_first),
        .iss_packet_last   (iss_packet_last),
        .iss_desc_last     (iss_desc_last),
        .header_head       (header_head),
        .header_issue      (header_issue),
        .host_rd_req_valid (host_rd_req_valid),
        .host_rd_req_addr  (host_rd_req_addr),
        .host_rd_req_size  (host_rd_req_size),
        .host_rd_req_tag   (host_rd_req_tag),
        .host_rd_req_credit(host_rd_req_credit),
        .host_rd_rsp_valid (host_rd_rsp_valid),
        .host_rd_rsp_tag   (host_rd_rsp_tag),
        .host_rd_rsp_data  (host_rd_rsp_data),
        .host_rd_rsp_error (host_rd_rsp_error),
        .ret_valid         (ret_valid),
        .ret_ready         (ret_ready),
        .ret_data          (ret_data),
        .ret_lanes         (ret_lanes),
        .ret_size          (ret_size),
        .ret_context       (ret_context),
        .ret_error         (ret_error),
        .ret_misaligned    (ret_misaligned),
        .ret_packet_first  (ret_packet_first),
        .ret_packet_last   (ret_packet_last),
        .ret_desc_last     (ret_desc_last),
        .ret_header        (ret_header),
        .stray_rd          (stray_rd)
    );

    // Packer
    wire         port_in_reset;
    wire         pay_valid;
    wire         pay_ready;
    wire [255:0] pay_data;
    wire         head_valid;
    wire         head_ready;
    wire [127:0] head_data;
    wire         tail_valid;
    wire         tail_error;
    wire [3:0]   tail_context;
    wire         tail_desc_last;
    wire [11:0]  tail_read_errors;
    wire [11:0]  tail_misaligned;
    wire         tail_dropped;

    gse_packer #(
        .NUM_CONTEXTS (NUM_CONTEXTS)
    ) u_packer (
        .clk              (core_clk),
        .reset            (core_reset_copy[2]),
        .ret_valid        (ret_valid),
        .ret_ready        (ret_ready),
        .ret_data         (ret_data),
        .ret_lanes        (ret_lanes),
        .ret_size         (ret_size),
        .ret_context      (ret_context),
        .ret_error        (ret_error),
        .ret_misaligned   (ret_misaligned),
        .ret_packet_first (ret_packet_first),
        .ret_packet_last  (ret_packet_last),
        .ret_desc_last    (ret_desc_last),
        .ret_header       (ret_header),
        .hdr_valid        (hdr_valid),
        .hdr_ready        (hdr_ready),
        .hdr_route        (hdr_route),
        .hdr_id           (hdr_id),
        .hdr_context      (hdr_context),
        .hdr_beats        (hdr_beats),
        .hdr_bytes        (hdr_bytes),
        .hdr_desc_last    (hdr_desc_last),
        .hdr_number       (hdr_number),
        .header_head      (header_head),
        .header_issue     (header_issue),
        .port_in_reset    (port_in_reset),
        .pay_valid        (pay_valid),
        .pay_ready        (pay_ready),
        .pay_data         (pay_data),
        .head_valid       (head_valid),
        .head_ready       (head_ready),
        .head_data        (head_data),
        .tail_valid       (tail_valid),
        .tail_error       (tail_error),
        .tail_context     (tail_context),
        .tail_desc_last   (tail_desc_last),
        .tail_read_errors (tail_read_errors),
        .tail_misaligned  (tail_misaligned),
        .tail_dropped     (tail_dropped)
    );

    // Crossing and egress
    wire         core_in_reset;
    wire         beat_available;
    wire         beat_take;
    wire [255:0] beat_data;
    wire         header_available;
    wire         header_take;
    wire [127:0] header_data;
    wire         tail_available;
    wire         tail_take;
    wire         tail_poisoned;
    wire         packet_sent;
    wire         egress_valid;

    gse_xfifo u_xfifo (
        .core_clk         (core_clk),
        .core_reset       (core_reset),
        .port_clk         (port_clk),
        .port_reset       (port_reset),
        .port_in_reset    (port_in_reset),
        .pay_valid        (pay_valid),
        .pay_ready        (pay_ready),
        .pay_data         (pay_data),
        .head_valid       (head_valid),
        .head_ready       (head_ready),
        .head_data        (head_data),
        .tail_valid       (tail_valid),
        .tail_error       (tail_error),
        .tail_context     (tail_context),
        .tail_desc_last   (tail_desc_last),
        .tail_read_errors (tail_read_errors),
        .tail_misaligned  (tail_misaligned),
        .tail_dropped     (tail_dropped),
        .gpkt_valid       (gpkt_valid),
        .gpkt_context     (gpkt_context),
        .gpkt_desc_last   (gpkt_desc_last),
        .gpkt_read_errors (gpkt_read_errors),
        .gpkt_misaligned  (gpkt_misaligned),
        .gpkt_port_reset  (gpkt_port_reset),
        .core_in_reset    (core_in_reset),
        .beat_available   (beat_available),
        .beat_take        (beat_take),
        .beat_data        (beat_data),
        .header_available (header_available),
        .header_take      (header_take),
        .header_data      (header_data),
        .tail_available   (tail_available),
        .tail_take        (tail_take),
        .tail_poisoned    (tail_poisoned),
        .packet_sent      (packet_sent)
    );

    gse_egress u_egress (
        .clk              (port_clk),
        .reset            (port_reset_copy),
        .core_in_reset    (core_in_reset),
        .beat_available   (beat_available),
        .beat_take        (beat_take),
        .beat_data        (beat_data),
        .header_available (header_available),
        .header_take      (header_take),
        .header_data      (header_data),
        .tail_available   (tail_available),
        .tail_take        (tail_take),
        .tail_poisoned    (tail_poisoned),
        .packet_sent      (packet_sent),
        .egr_valid        (egress_valid),
        .egr_ready        (egr_ready),
        .egr_data         (egr_data),
        .egr_last         (egr_last),
        .egr_error        (egr_error)
    );

    // Hold egress valid low while the port domain is in reset
    assign egr_valid = egress_valid & port_open;

    // Unpacker and host write lanes
    wire fence_begin = load_valid & load_fence;

    gse_unpacker #(
        .NUM_CONTEXTS (NUM_CONTEXTS),
        .IDX_LATENCY  (IDX_LATENCY)
    ) u_unpacker (
        .clk               (core_clk),
        .reset             (core_reset_copy[2]),
        .open              (core_open[1]),
        .ing_valid         (ing_valid),
        .ing_ready         (ing_ready),
        .ing_data          (ing_data),
        .ing_first         (ing_first),
        .ing_last          (ing_last),
        .ing_context       (ing_context),
        .ing_count         (ing_count),
        .scatter_active    (scatter_active),
        .scatter_fence     (scatter_fence),
        .fence_wait        (fence_wait),
        .fence_begin       (fence_begin),
        .fence_credits     (fence_credits),
        .fence_met         (fence_met),
        .gather_can        (gather_can),
        .gather_fetch      (gather_fetch),
        .scatter_mode      (scatter_mode),
        .load_valid        (load_valid),
        .load_context      (load_context),
        .load_scatter      (load_scatter),
        .load_left         (load_left),
        .ring_running      (ring_running[1]),
        .ring_all_read     (ring_all_read[1]),
        .ring_start_entry  (ring_start_entry[5:3]),
        .ring_grant        (ring_grant[1]),
        .gather_demand     (gather_index_demand),
        .ring_hold_left    (ring_hold_left),
        .ring_owner_next   (ring_owner_next),
        .index_demand      (scatter_index_demand),
        .offer_valid       (offer_valid),
        .offer_context     (offer_context),
        .next_valid        (next_valid),
        .next_context      (next_context),
        .take_valid        (take_valid),
        .take_count        (take_count),
        .take_desc_last    (take_desc_last),
        .wr_valid          (wr_valid),
        .wr_addr           (wr_addr),
        .wr_lanes          (wr_lanes),
        .wr_skip           (wr_skip),
        .wr_poison         (wr_poison),
        .wr_context        (wr_context),
        .wr_desc_last      (wr_desc_last),
        .wr_size           (wr_size),
        .wr_opcode         (wr_opcode),
        .host_wr_valid     (host_wr_valid),
        .host_wr_addr      (host_wr_addr),
        .host_wr_data      (host_wr_data),
        .host_wr_mask      (host_wr_mask),
        .host_wr_op        (host_wr_op),
        .host_wr_credit    (host_wr_credit),
        .sdone_valid       (sdone_valid),
        .sdone_context     (sdone_context),
        .sdone_short       (sdone_short),
        .sdone_misaligned  (sdone_misaligned),
        .sdone_read_errors (sdone_read_errors),
        .sdone_desc_last   (sdone_desc_last),
        .idrop_valid       (idrop_valid),
        .idrop_ready       (idrop_ready),
        .idrop_context     (idrop_context),
        .idrop_count       (idrop_count)
    );

endmodule

`default_nettype wire
