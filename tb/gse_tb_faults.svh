// Ingress counts, early and short packets, egress after a core reset

  // Compare a finished descriptor's completion with the prediction
  task automatic expect_completion(Desc d, string what, string check);
    int st;
    int sd;
    sb.expected_status(d, st, sd);
    sd = sb.expectation(check, sd, sd + 1);
    sb.note_check();
    $display("BENCH progress: %s: completion status %0d data %0d, expected status %0d data %0d", what, d.cpl_status,
             d.cpl_data, st, sd);
    if (!d.completed)
      sb.fail($sformatf("%s: scatter id %0d did not complete", what, d.id));
    else if (d.cpl_status != st || d.cpl_data != sd)
      sb.fail($sformatf("%s: completion status %0d data %0d, expected status %0d data %0d", what, d.cpl_status,
                        d.cpl_data, st, sd));
  endtask

  // Strided scatter of adjacent elements, fed by the given packets (a beat count of 0 takes the packet's own)
  function automatic Desc packet_scatter(int szc, int ctx, int n, int counts[$], int beats[$]);
    Desc d;
    IngBeat ing[$];
    d = sb.make_desc(1'b1, 1'b0, szc, ctx);
    d.count0 = n;
    d.stride0 = d.szb;
    d.opcode = sb.urange(0, 8);
    d.base = sb.alloc_region(longint'(n) * d.szb);
    sb.submit_scatter(d, counts, beats, ing);
    foreach (ing[i])
      sb.ing_q.push_back(ing[i]);
    return d;
  endfunction

  // Run scatters to their completions and check each one
  task automatic finish_scatters(Desc list[$], string names[$], string check);
    foreach (list[i])
      wait_completed(list[i], names[i], 8000);
    drain(names[0], 8000);
    foreach (list[i])
      expect_completion(list[i], names[i], check);
  endtask

  // Packets of 2,048 elements, written as an ing_count of 0, at every element size
  task automatic test_scatter_full_count();
    Desc list[$];
    string names[$];
    int tail;
    int whole;
    sb.host_profile(1, 20, 32, 100, 100);
    sb.wr_lat_min = 1;
    sb.wr_lat_max = 12;
    power_up(40 * core_period_ns);

    // One-byte elements, where 64 beats bring the full count
    list.push_back(packet_scatter(0, 0, 2048, '{2048}, '{64}));
    names.push_back("count 0 packet of 1-byte elements, whole descriptor");
    list.push_back(packet_scatter(0, 1, 1000, '{2048}, '{64}));
    names.push_back("count 0 packet of 1-byte elements, more than the descriptor has left");
    list.push_back(packet_scatter(0, 2, 3000, '{2048, 952}, '{64, 30}));
    names.push_back("count 0 packet of 1-byte elements, then 952");
    list.push_back(packet_scatter(0, 3, 2200, '{100, 2048, 52}, '{0, 64, 0}));
    names.push_back("count 0 packet of 1-byte elements in the middle");
    finish_scatters(list, names, "full_count");

    // Wider elements, where a full count is always short
    for (int szc = 1; szc < 4; szc++) begin
      whole = 2048 >> szc;
      tail = (szc == 1) ? 952 : 240;
      list.delete();
      names.delete();
      list.push_back(packet_scatter(szc, 0, whole, '{2048}, '{64}));
      names.push_back($sformatf("count 0 packet of %0d-byte elements, whole descriptor", 1 << szc));
      list.push_back(packet_scatter(szc, 1, whole / 2, '{2048}, '{64}));
      names.push_back($sformatf("count 0 packet of %0d-byte elements, more than the descriptor has left", 1 << szc));
      list.push_back(packet_scatter(szc, 2, 2048 + tail, '{2048, tail}, '{64, 0}));
      names.push_back($sformatf("count 0 packet of %0d-byte elements, then %0d", 1 << szc, tail));
      list.push_back(packet_scatter(szc, 3, 100 + 2048 + 52, '{100, 2048, 52}, '{0, 32, 0}));
      names.push_back($sformatf("count 0 packet of %0d-byte elements in 32 beats, in the middle", 1 << szc));
      finish_scatters(list, names, "full_count");
    end

    // One-byte elements again, in a short full-count packet
    list.delete();
    names.delete();
    list.push_back(packet_scatter(0, 0, 2200, '{100, 2048, 52}, '{0, 32, 0}));
    names.push_back("count 0 packet of 1-byte elements in 32 beats, in the middle");
    finish_scatters(list, names, "full_count");
    sb.check_memory("scatter_full_count");
  endtask

  // A packet for a context without a descriptor waits behind slow writes, and a descriptor for that
  // context is accepted before the packet is looked at. The packet must be dropped all the same.
  task automatic early_round(string what, int ctx, bit with_desc, bit fenced, int drop_count, int drop_size);
    Desc a;
    Desc b;
    IngBeat held[$];
    longint start;
    longint accepted;
    sb.wr_lat_min = 400;
    sb.wr_lat_max = 400;

    // Slow scatter ahead, one 16-beat packet
    a = packet_scatter(3, 0, 64, '{64}, '{0});

    // Early packet for the other context, straight behind it
    sb.drop_packet(ctx, drop_count, drop_size);
    start = sb.core_cycle;
    while (sb.drop_expect[ctx].size() == 0) begin
      @(posedge core_clk);
      if (sb.core_cycle - start > 20000) begin
        sb.fail($sformatf("%s: the early packet was never accepted", what));
        sb.report_pending();
        finish_bench();
      end
    end
    accepted = sb.core_cycle;
    $display("BENCH progress: %s: early packet accepted at %0d, %0d writes of scatter id %0d issued", what, accepted,
             a.wr_planned - a.wr_left, a.id);

    // Descriptor for that context, with its own packets 300 cycles later
    if (with_desc) begin
      b = sb.make_desc(1'b1, 1'b0, 3, ctx);
      b.count0 = 64;
      b.stride0 = 8;
      b.fence = fenced;
      b.opcode = 1;
      b.base = sb.alloc_region(64 * 8);
      sb.scatter_held(b, 16, held);
      sb.release_packets(held, 4, accepted + 300);
    end
    while (sb.core_cycle < accepted + 300)
      @(posedge core_clk);
    sb.wr_lat_min = 1;
    sb.wr_lat_max = 3;
    drain(what, 40000);
    if (with_desc) begin
      $display("BENCH progress: %s: scatter id %0d accepted at %0d, first write at %0d", what, b.id, b.accept_cycle,
               b.first_req_cycle);
      expect_completion(b, what, "");
    end

    // Count of dropped packets
    if (sb.wrong_is("early_drop"))
      sb.reg_drops++;
    sb.cfg_read(REG_INGRESS_DROPS, "early packet drops");
    drain($sformatf("%s, INGRESS_DROPS", what), 2000);
  endtask

  task automatic test_scatter_early_drop();
    sb.host_profile(1, 20, 32, 100, 100);
    sb.cmd_bubble_pct = 0;
    sb.cpl_ready_pct = 100;
    sb.ing_gap_pct = 0;

    // The host grants one write credit a lane
    sb.wr_cap = 1;
    power_up(40 * core_period_ns);
    sb.cfg_write(REG_FENCE_CREDITS, 1);
    drain("FENCE_CREDITS", 2000);

    early_round("early packet behind slow writes, no descriptor", 1, 1'b0, 1'b0, 40, 8);
    early_round("early packet, then a scatter", 1, 1'b1, 1'b0, 40, 8);
    early_round("early packet, then a fenced scatter", 2, 1'b1, 1'b1, 40, 8);
    early_round("early packet of 2,048 elements, then a scatter", 3, 1'b1, 1'b0, 0, 1);
    sb.check_memory("scatter_early_drop");
  endtask

  // Short packets: the elements that they miss are skipped and never written
  task automatic test_scatter_short();
    Desc d;
    Desc list[$];
    string names[$];
    IngBeat ing[$];
    sb.host_profile(1, 20, 32, 100, 100);
    sb.wr_lat_min = 1;
    sb.wr_lat_max = 12;
    power_up(40 * core_period_ns);

    // A short packet that brings every element that its descriptor has left
    list.push_back(packet_scatter(3, 0, 20, '{16, 10}, '{0, 1}));
    names.push_back("short packet that brings the last 4 elements");
    finish_scatters(list, names, "short_continue");

    // A short packet that ends a descriptor, and one followed by more than is left
    list.delete();
    names.delete();
    list.push_back(packet_scatter(3, 1, 20, '{10, 16}, '{2, 0}));
    names.push_back("short packet, then one that brings more than is left");
    list.push_back(packet_scatter(3, 2, 30, '{20, 10}, '{0, 2}));
    names.push_back("short last packet");
    finish_scatters(list, names, "short_continue");

    // The case of the fault report, then short packets in the middle at every size
    list.delete();
    names.delete();
    list.push_back(packet_scatter(3, 0, 20, '{10, 10}, '{2, 3}));
    names.push_back("8-byte packets of 10 in 2 and 3 beats");
    list.push_back(packet_scatter(2, 1, 60, '{10, 20, 5, 17, 8}, '{0, 1, 0, 2, 0}));
    names.push_back("4-byte short packets in the middle");
    list.push_back(packet_scatter(1, 2, 90, '{30, 20, 40}, '{1, 1, 0}));
    names.push_back("2-byte short packets in a row");
    list.push_back(packet_scatter(0, 3, 100, '{40, 60}, '{1, 1}));
    names.push_back("1-byte short packets");
    finish_scatters(list, names, "short_continue");

    // Skipped elements across a row end, and in an indexed scatter
    list.delete();
    names.delete();
    d = sb.make_desc(1'b1, 1'b0, 3, 0);
    d.count0 = 5;
    d.count1 = 4;
    d.count2 = 2;
    d.stride0 = 8;
    d.stride1 = 80;
    d.stride2 = 800;
    d.opcode = 1;
    d.base = sb.alloc_region(2048);
    sb.submit_scatter(d, '{7, 33}, '{1, 0}, ing);
    foreach (ing[i])
      sb.ing_q.push_back(ing[i]);
    ing.delete();
    list.push_back(d);
    names.push_back("short packet across a row end");
    d = sb.ring_indexed(1'b1, 1, 24);
    sb.submit_scatter(d, '{12, 12}, '{2, 0}, ing);
    foreach (ing[i])
      sb.ing_q.push_back(ing[i]);
    ing.delete();
    list.push_back(d);
    names.push_back("indexed short packet");
    finish_scatters(list, names, "short_continue");

    // The context is free again for a later descriptor
    d = sb.make_desc(1'b0, 1'b0, 3, 0);
    d.count0 = 16;
    d.stride0 = 8;
    d.base = sb.alloc_region(256);
    sb.submit_gather(d);
    drain("gather after short packets", 8000);
    sb.check_memory("scatter_short");
  endtask

  // Stop egr_ready with the given number of beats left in one packet of a gather, then reset. Packets whose
  // header was on egr_valid are finished after a core reset, and no other packet starts.
  task automatic egress_round(int payload, int left, bit do_core, bit do_port);
    Desc d;
    string what;
    int stop_packet;
    int expected;
    longint start;
    stop_packet = 2;
    what = $sformatf("%s reset, MAX_PAYLOAD %0d, egr_ready low with beats of packet %0d left: %0d",
                     do_core ? (do_port ? "both" : "core") : "port", payload, stop_packet, left);
    sb.cfg_write(REG_MAX_PAYLOAD, payload);
    drain($sformatf("%s, set-up", what), 4000);

    // Gather of six packets, egr_ready stopping inside packet 2
    sb.egr_ready_force = 1;
    sb.egr_stop_at = sb.egr_beats_seen + longint'((stop_packet + 1) * (payload + 1) - left);
    d = sb.make_desc(1'b0, 1'b0, 3, 0);
    d.count0 = 4 * payload * (stop_packet + 4);
    d.stride0 = 8;
    d.base = sb.alloc_region(d.count0 * 8);
    sb.submit_gather(d);
    start = sb.core_cycle;
    while (!(egr_valid === 1'b1 && sb.egr_beats_seen == sb.egr_stop_at)) begin
      @(posedge core_clk);
      if (sb.core_cycle - start > 8000) begin
        sb.fail($sformatf("%s: egress never reached the stop", what));
        sb.report_pending();
        finish_bench();
      end
    end
    core_wait(300);
    $display("BENCH progress: %s: %0d of %0d packets delivered, %0d reads left", what, d.pkts_done, d.npkt, d.rd_left);

    // Reset at its minimum length, then let egress run
    pulse_resets(do_core, do_port, min_reset_ns);
    wait_out_of_reset();
    core_wait(20);
    sb.egr_stop_at = -1;
    drain(what, 8000);

    // Packets delivered in all
    sb.note_check();
    if (do_core) begin
      if (do_port)
        expected = (left == 0) ? stop_packet + 1 : stop_packet;
      else
        expected = (left == 0) ? stop_packet + 2 : stop_packet + 1;
      expected = sb.expectation("egress_discard", expected, expected - 1);
      $display("BENCH progress: %s: %0d packets delivered, expected %0d", what, d.pkts_done, expected);
      if (d.pkts_done != expected)
        sb.fail($sformatf("%s: %0d packets delivered, expected %0d", what, d.pkts_done, expected));
    end else begin
      expected = sb.expectation("egress_port_reset", ST_PORT_RESET, ST_OK);
      $display("BENCH progress: %s: %0d of %0d packets delivered, completion status %0d", what, d.pkts_done, d.npkt,
               d.cpl_status);
      if (!d.completed || d.cpl_status != expected)
        sb.fail($sformatf("%s: gather id %0d completion status %0d, expected %0d", what, d.id, d.cpl_status, expected));
    end
    sb.egr_ready_force = -1;
  endtask

  task automatic test_egress_core_reset();
    int sizes[5] = '{1, 2, 3, 8, 64};
    sb.host_profile(1, 20, 32, 100, 100);
    power_up(40 * core_period_ns);
    for (int left = 0; left <= 2; left++) begin
      egress_round(1, left, 1'b0, 1'b1);
      egress_round(4, left, 1'b0, 1'b1);
    end
    foreach (sizes[i])
      for (int left = 0; left <= 2; left++)
        egress_round(sizes[i], left, 1'b1, 1'b0);
    for (int left = 0; left <= 2; left++) begin
      egress_round(1, left, 1'b1, 1'b1);
      egress_round(4, left, 1'b1, 1'b1);
    end
    sb.egr_ready_pct = 80;
    after_reset_check("after the egress resets");
  endtask
