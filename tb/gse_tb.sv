// Gather-scatter engine testbench
`timescale 1ns/1ps

module gse_tb;

  // Clocks and resets
  real core_period_ns = 0.909;
  real port_period_ns = 0.833;
  logic core_clk = 1'b0;
  logic port_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic port_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = 16'd0;
  wire  [15:0] scan_out;

  // Command and completion streams
  logic         cmd_valid = 1'b0;
  wire          cmd_ready;
  logic [127:0] cmd_data = 128'd0;
  wire          cmd_cpl_valid;
  logic         cmd_cpl_ready = 1'b0;
  wire  [3:0]   cmd_cpl_context;
  wire  [15:0]  cmd_cpl_id;
  wire  [3:0]   cmd_cpl_status;
  wire  [15:0]  cmd_cpl_data;

  // Ingress and egress streams
  logic         ing_valid = 1'b0;
  wire          ing_ready;
  logic [255:0] ing_data = 256'd0;
  logic         ing_first = 1'b0;
  logic         ing_last = 1'b0;
  logic [3:0]   ing_context = 4'd0;
  logic [11:0]  ing_count = 12'd0;
  wire          egr_valid;
  logic         egr_ready = 1'b0;
  wire  [255:0] egr_data;
  wire          egr_last;
  wire          egr_error;

  // Host lanes
  wire          host_active;
  wire  [3:0]   host_rd_req_valid;
  wire  [255:0] host_rd_req_addr;
  wire  [7:0]   host_rd_req_size;
  wire  [27:0]  host_rd_req_tag;
  logic [3:0]   host_rd_req_credit = 4'd0;
  logic [3:0]   host_rd_rsp_valid = 4'd0;
  logic [27:0]  host_rd_rsp_tag = 28'd0;
  logic [255:0] host_rd_rsp_data = 256'd0;
  logic [3:0]   host_rd_rsp_error = 4'd0;
  wire          host_idx_req_valid;
  wire  [58:0]  host_idx_req_addr;
  wire  [6:0]   host_idx_req_tag;
  logic         host_idx_req_credit = 1'b0;
  logic         host_idx_rsp_valid = 1'b0;
  logic [6:0]   host_idx_rsp_tag = 7'd0;
  logic [255:0] host_idx_rsp_data = 256'd0;
  logic         host_idx_rsp_error = 1'b0;
  wire  [3:0]   host_wr_valid;
  wire  [243:0] host_wr_addr;
  wire  [255:0] host_wr_data;
  wire  [31:0]  host_wr_mask;
  wire  [15:0]  host_wr_op;
  logic [3:0]   host_wr_credit = 4'd0;

  gse dut (
    .core_clk            (core_clk),
    .port_clk            (port_clk),
    .core_rst_n          (core_rst_n),
    .port_rst_n          (port_rst_n),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_data            (cmd_data),
    .cmd_cpl_valid       (cmd_cpl_valid),
    .cmd_cpl_ready       (cmd_cpl_ready),
    .cmd_cpl_context     (cmd_cpl_context),
    .cmd_cpl_id          (cmd_cpl_id),
    .cmd_cpl_status      (cmd_cpl_status),
    .cmd_cpl_data        (cmd_cpl_data),
    .ing_valid           (ing_valid),
    .ing_ready           (ing_ready),
    .ing_data            (ing_data),
    .ing_first           (ing_first),
    .ing_last            (ing_last),
    .ing_context         (ing_context),
    .ing_count           (ing_count),
    .egr_valid           (egr_valid),
    .egr_ready           (egr_ready),
    .egr_data            (egr_data),
    .egr_last            (egr_last),
    .egr_error           (egr_error),
    .host_active         (host_active),
    .host_rd_req_valid   (host_rd_req_valid),
    .host_rd_req_addr    (host_rd_req_addr),
    .host_rd_req_size    (host_rd_req_size),
    .host_rd_req_tag     (host_rd_req_tag),
    .host_rd_req_credit  (host_rd_req_credit),
    .host_rd_rsp_valid   (host_rd_rsp_valid),
    .host_rd_rsp_tag     (host_rd_rsp_tag),
    .host_rd_rsp_data    (host_rd_rsp_data),
    .host_rd_rsp_error   (host_rd_rsp_error),
    .host_idx_req_valid  (host_idx_req_valid),
    .host_idx_req_addr   (host_idx_req_addr),
    .host_idx_req_tag    (host_idx_req_tag),
    .host_idx_req_credit (host_idx_req_credit),
    .host_idx_rsp_valid  (host_idx_rsp_valid),
    .host_idx_rsp_tag    (host_idx_rsp_tag),
    .host_idx_rsp_data   (host_idx_rsp_data),
    .host_idx_rsp_error  (host_idx_rsp_error),
    .host_wr_valid       (host_wr_valid),
    .host_wr_addr        (host_wr_addr),
    .host_wr_data        (host_wr_data),
    .host_wr_mask        (host_wr_mask),
    .host_wr_op          (host_wr_op),
    .host_wr_credit      (host_wr_credit)
  );

  `include "tb/gse_tb_types.svh"

  class Bench;
    `include "tb/gse_tb_util.svh"
    `include "tb/gse_tb_score.svh"
    `include "tb/gse_tb_host.svh"
    `include "tb/gse_tb_ring.svh"
    `include "tb/gse_tb_stream.svh"
    `include "tb/gse_tb_check.svh"
    `include "tb/gse_tb_steps.svh"
  endclass

  Bench sb = new();

  real core_half_ns = 0.4545;
  real port_half_ns = 0.4165;
  real min_reset_ns = 14.555;

  task automatic finish_bench();
    if (sb.fail_count == 0) begin
      $display("BENCH checks=%0d failures=0", sb.check_count);
      $display("BENCH PASS");
    end else begin
      $display("BENCH checks=%0d failures=%0d", sb.check_count, sb.fail_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Wait for core cycles
  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Watchdog for every run
  initial begin
    #1;
    forever begin
      @(posedge core_clk);
      if (sb.core_cycle > sb.watchdog_cycles) begin
        sb.fail($sformatf("watchdog: run exceeded %0d core cycles", sb.watchdog_cycles));
        finish_bench();
      end
    end
  end

  // Core domain models: sample at the edge, drive just after it
  always @(posedge core_clk) begin
    sb.core_rst_n = core_rst_n;
    sb.port_rst_n = port_rst_n;
    sb.cmd_ready = cmd_ready;
    sb.cmd_cpl_valid = cmd_cpl_valid;
    sb.cmd_cpl_context = cmd_cpl_context;
    sb.cmd_cpl_id = cmd_cpl_id;
    sb.cmd_cpl_status = cmd_cpl_status;
    sb.cmd_cpl_data = cmd_cpl_data;
    sb.ing_ready = ing_ready;
    sb.host_active = host_active;
    sb.host_rd_req_valid = host_rd_req_valid;
    sb.host_rd_req_addr = host_rd_req_addr;
    sb.host_rd_req_size = host_rd_req_size;
    sb.host_rd_req_tag = host_rd_req_tag;
    sb.host_idx_req_valid = host_idx_req_valid;
    sb.host_idx_req_addr = host_idx_req_addr;
    sb.host_idx_req_tag = host_idx_req_tag;
    sb.host_wr_valid = host_wr_valid;
    sb.host_wr_addr = host_wr_addr;
    sb.host_wr_data = host_wr_data;
    sb.host_wr_mask = host_wr_mask;
    sb.host_wr_op = host_wr_op;
    sb.core_edge();

    // The host acts on host_active as it is after the edge
    #(0.001);
    sb.host_active = host_active;
    sb.next_rd_req_valid = host_rd_req_valid;
    sb.next_rd_req_tag = host_rd_req_tag;
    sb.core_drive();
    cmd_valid = sb.cmd_valid;
    cmd_data = sb.cmd_data;
    cmd_cpl_ready = sb.cmd_cpl_ready;
    ing_valid = sb.ing_valid;
    ing_data = sb.ing_data;
    ing_first = sb.ing_first;
    ing_last = sb.ing_last;
    ing_context = sb.ing_context;
    ing_count = sb.ing_count;
    host_rd_req_credit = sb.host_rd_req_credit;
    host_rd_rsp_valid = sb.host_rd_rsp_valid;
    host_rd_rsp_tag = sb.host_rd_rsp_tag;
    host_rd_rsp_data = sb.host_rd_rsp_data;
    host_rd_rsp_error = sb.host_rd_rsp_error;
    host_idx_req_credit = sb.host_idx_req_credit;
    host_idx_rsp_valid = sb.host_idx_rsp_valid;
    host_idx_rsp_tag = sb.host_idx_rsp_tag;
    host_idx_rsp_data = sb.host_idx_rsp_data;
    host_idx_rsp_error = sb.host_idx_rsp_error;
    host_wr_credit = sb.host_wr_credit;
  end

  // Egress fabric
  always @(posedge port_clk) begin
    sb.port_rst_n = port_rst_n;
    sb.egr_valid = egr_valid;
    sb.egr_data = egr_data;
    sb.egr_last = egr_last;
    sb.egr_error = egr_error;
    sb.port_edge();
    #(0.001);
    sb.port_drive();
    egr_ready = sb.egr_ready;
  end

  // Drive reset ports between clock edges
  realtime last_port_edge = 0;

  always @(port_clk)
    last_port_edge = $realtime;

  function automatic bit port_clk_edge_near();
    return ($realtime - last_port_edge) < 0.05 || ($realtime - last_port_edge) > port_half_ns - 0.05;
  endfunction

  task automatic drive_resets(bit core_value, bit port_value, bit set_core, bit set_port);
    @(negedge core_clk);
    if (port_clk_edge_near())
      #(0.2);
    if (set_core)
      core_rst_n = core_value;
    if (set_port)
      port_rst_n = port_value;
  endtask

  `include "tb/gse_tb_rates.svh"
  `include "tb/gse_tb_turns.svh"
  `include "tb/gse_tb_tests.svh"
  `include "tb/gse_tb_faults.svh"

  // Generate both clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    if (!$value$plusargs("port_period_ns=%f", port_period_ns))
      port_period_ns = core_period_ns * 0.833 / 0.909;
    core_half_ns = core_period_ns / 2.0;
    port_half_ns = port_period_ns / 2.0;
    min_reset_ns = 16.0 * ((core_period_ns > port_period_ns) ? core_period_ns : port_period_ns) + 0.011;
    forever #(core_half_ns) core_clk = ~core_clk;
  end

  initial begin
    #(0.137);
    forever #(port_half_ns) port_clk = ~port_clk;
  end

  // Run the selected test
  initial begin
    string test;
    int seed;
    seed = 1;
    test = "workload";
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("contexts=%d", sb.built_contexts));
    void'($value$plusargs("wrong=%s", sb.wrong_name));
    sb.rng_state = 64'h5DEECE66D ^ (longint'(seed) << 20);
    sb.mem_seed = sb.mix64(longint'(seed) * 64'h2545F4914F6CDD1D);
    sb.trace = $test$plusargs("trace");
    $display("BENCH start test=%s seed=%0d core_period_ns=%0.3f port_period_ns=%0.3f", test, seed,
             core_period_ns, port_period_ns);
    #(0.01);
    run_test(test);
    finish_bench();
  end

endmodule
